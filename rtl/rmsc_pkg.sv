// Shared types of the remosaic engine
package rmsc_pkg;

  localparam int SITE_BITS  = 12;
  localparam int LOG_BITS   = 12;
  localparam int WHITE_BITS = 16;
  localparam int COST_BITS  = 15;
  localparam logic [COST_BITS-1:0] COST_INVALID = 15'h7fff;

  // Register view crossing from hclk to core_clk
  typedef struct packed {
    logic        enable;
    logic        prev_enable;
    logic        ratio_load;
    logic [5:0]  bands_m1;
    logic [5:0]  stripes_m1;
    logic [10:0] ratio_init;
    logic [7:0]  short_weight;
    logic [3:0]  cost_shift;
    logic [11:0] sat_log;
    logic [22:0] prev_base;
    logic [22:0] prev_stride;
  } config_t;

  // Status crossing from core_clk to hclk
  typedef struct packed {
    logic        frame_start;
    logic        tag_error;
    logic        read_error;
    logic        frame_done;
    logic [10:0] ratio;
    logic [15:0] frame_count;
  } status_t;

  // Band descriptor, made by the pixel input at a band's first word and
  // carried with the band. It holds the frame settings that later stages
  // need, so each stage switches settings exactly at the frame boundary.
  typedef struct packed {
    logic        frame_first;
    logic        frame_last;
    logic        stripe_first;
    logic [1:0]  frame_band_mod4;
    logic [7:0]  short_weight;
    logic [3:0]  cost_shift;
    logic [11:0] sat_log;
    logic        prev_enable;
  } band_info_t;

  // Previous-frame fetch request for one band
  typedef struct packed {
    logic        parity;
    logic [31:0] row0_address;
    logic [22:0] stride;
  } fetch_t;

  // One merged block, from the merge to the infill. Index i = 2 r + c, where
  // r is the row in the band and c selects white column 2j (0) or 2j+1 (1).
  // color[i] is the long partner site of white[i].
  typedef struct packed {
    logic [7:0][WHITE_BITS-1:0] white;
    logic [7:0][SITE_BITS-1:0]  color;
    logic                       band_first;
    logic                       band_last;
    band_info_t                 info;
  } block_t;

endpackage
