// AHB-Lite slave and register file on hclk. Register accesses decode the
// address phase straight from the pins into the registered response, so
// they take no wait state, and a read returns the value that the register
// holds once any write in the same cycle has landed. A vector read waits
// on the vector crossing. A transfer that arrives while the synchronized
// reset is still asserted is held and served at the release.
module rmsc_ahb_regs
  import rmsc_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  output config_t     register_config,
  input  status_t     status,
  input  logic        status_update,

  output logic        vector_start,
  output logic [7:0]  vector_address,
  input  logic        vector_done,
  input  logic        vector_fail,
  input  logic [31:0] vector_data
);

  localparam logic [31:0] ID_VALUE = 32'h524D5343;
  localparam logic [1:0]  NONSEQ   = 2'b10;
  localparam logic [1:0]  SEQ      = 2'b11;

  // register numbers, address[5:2]
  localparam int ID          = 0;
  localparam int CTRL        = 1;
  localparam int GEOMETRY    = 2;
  localparam int RATIO_INIT  = 3;
  localparam int MERGE       = 4;
  localparam int PREV_BASE   = 5;
  localparam int PREV_STRIDE = 6;
  localparam int STATUS      = 7;
  localparam int IRQ_ENABLE  = 8;
  localparam int RATIO       = 9;
  localparam int FRAME_COUNT = 10;

  // address phase, captured whenever HREADY is high, reset or not
  logic        phase_select_reg;
  logic [11:0] phase_address_reg;
  logic        phase_write_reg;
  logic [2:0]  phase_size_reg;
  logic        deferred_reg;
  logic        transfer_type;
  logic        pin_transfer;
  logic        deferred_next;

  // decode
  logic        accept;
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;
  logic        is_vector;
  logic        is_register;
  logic [3:0]  index;
  logic        read_only;
  logic        legal;
  logic [10:0] write_decode;

  // response
  logic [10:0] write_select_reg;
  logic        hreadyout_reg;
  logic        hresp_reg;
  logic        error_second_reg;
  logic        vector_wait_reg;
  logic        irq_reg;
  logic        read_load;
  logic        hrdata_clock;
  logic [31:0] hrdata_reg;
  logic [31:0] read_value;

  // registers and their next values
  logic [2:0]  ctrl_reg;
  logic [5:0]  bands_m1_reg;
  logic [5:0]  stripes_m1_reg;
  logic [10:0] ratio_init_reg;
  logic [7:0]  short_weight_reg;
  logic [3:0]  cost_shift_reg;
  logic [11:0] sat_log_reg;
  logic [22:0] prev_base_reg;
  logic [22:0] prev_stride_reg;
  logic [3:0]  status_reg;
  logic [3:0]  irq_enable_reg;

  logic [2:0]  ctrl_next;
  logic [5:0]  bands_m1_next;
  logic [5:0]  stripes_m1_next;
  logic [10:0] ratio_init_next;
  logic [7:0]  short_weight_next;
  logic [3:0]  cost_shift_next;
  logic [11:0] sat_log_next;
  logic [22:0] prev_base_next;
  logic [22:0] prev_stride_next;
  logic [3:0]  status_next;
  logic [3:0]  irq_enable_next;
  logic [3:0]  status_events;
  logic [3:0]  status_clear;

  logic        geometry_clock;
  logic        ratio_init_clock;
  logic        merge_clock;
  logic        prev_base_clock;
  logic        prev_stride_clock;

  // address phase capture
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_select_reg  <= ahb_hsel & transfer_type;
      phase_address_reg <= ahb_haddr;
      phase_write_reg   <= ahb_hwrite;
      phase_size_reg    <= ahb_hsize;
    end
  end

  // A transfer taken in reset stalls its data phase until the release.
  assign transfer_type = ahb_htrans == NONSEQ || ahb_htrans == SEQ;
  assign pin_transfer  = ahb_hsel & transfer_type & ahb_hready;
  assign deferred_next = pin_transfer | (deferred_reg & ~ahb_hready);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      deferred_reg <= deferred_next;
    end else begin
      deferred_reg <= 1'b0;
    end
  end

  // decode
  assign accept  = rst_n & (deferred_reg ? phase_select_reg : pin_transfer);
  assign address = deferred_reg ? phase_address_reg : ahb_haddr;
  assign write   = deferred_reg ? phase_write_reg : ahb_hwrite;
  assign size    = deferred_reg ? phase_size_reg : ahb_hsize;

  assign index       = address[5:2];
  assign is_vector   = address[11:10] == 2'b01;
  assign is_register = address[11:6] == 6'd0 && index <= 4'(FRAME_COUNT);
  assign read_only   = is_vector || index == 4'(ID) || index == 4'(RATIO) || index == 4'(FRAME_COUNT);
  assign legal       = size == 3'b010 && address[1:0] == 2'b00 && (is_vector || is_register) && !(write && read_only);

  always_comb begin
    write_decode = 11'd0;
    if (accept && legal && write) begin
      write_decode[index] = 1'b1;
    end
  end

  assign vector_start   = accept & legal & is_vector;
  assign vector_address = phase_address_reg[9:2];

  // register next values
  assign ctrl_next         = write_select_reg[CTRL] ? ahb_hwdata[2:0] : ctrl_reg;
  assign bands_m1_next     = write_select_reg[GEOMETRY] ? ahb_hwdata[5:0] : bands_m1_reg;
  assign stripes_m1_next   = write_select_reg[GEOMETRY] ? ahb_hwdata[13:8] : stripes_m1_reg;
  assign ratio_init_next   = write_select_reg[RATIO_INIT] ? ahb_hwdata[10:0] : ratio_init_reg;
  assign short_weight_next = write_select_reg[MERGE] ? ahb_hwdata[7:0] : short_weight_reg;
  assign cost_shift_next   = write_select_reg[MERGE] ? ahb_hwdata[11:8] : cost_shift_reg;
  assign sat_log_next      = write_select_reg[MERGE] ? ahb_hwdata[27:16] : sat_log_reg;
  assign prev_base_next    = write_select_reg[PREV_BASE] ? ahb_hwdata[31:9] : prev_base_reg;
  assign prev_stride_next  = write_select_reg[PREV_STRIDE] ? ahb_hwdata[31:9] : prev_stride_reg;
  assign irq_enable_next   = write_select_reg[IRQ_ENABLE] ? ahb_hwdata[3:0] : irq_enable_reg;

  // An event in the cycle of a W1C write of its bit wins.
  assign status_events = status_update ? {status.frame_start, status.frame_done, status.read_error, status.tag_error} : 4'b0000;
  assign status_clear  = write_select_reg[STATUS] ? ahb_hwdata[3:0] : 4'b0000;
  assign status_next   = (status_reg & ~status_clear) | status_events;

  // small registers
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ctrl_reg       <= 3'd0;
      status_reg     <= 4'd0;
      irq_enable_reg <= 4'd0;
      irq_reg        <= 1'b0;
    end else begin
      ctrl_reg       <= ctrl_next;
      status_reg     <= status_next;
      irq_enable_reg <= irq_enable_next;
      irq_reg        <= |(status_next & irq_enable_next);
    end
  end

  // wide registers
  rmsc_icg u_geometry_gate (
    .clk_in      (hclk),
    .enable      (write_select_reg[GEOMETRY]),
    .force_on    (~rst_n),
    .test_enable (scan_en),
    .clk_out     (geometry_clock)
  );

  always_ff @(posedge geometry_clock) begin
    if (!rst_n) begin
      bands_m1_reg   <= 6'd0;
      stripes_m1_reg <= 6'd0;
    end else begin
      bands_m1_reg   <= bands_m1_next;
      stripes_m1_reg <= stripes_m1_next;
    end
  end

  rmsc_icg u_ratio_init_gate (
    .clk_in      (hclk),
    .enable      (write_select_reg[RATIO_INIT]),
    .force_on    (~rst_n),
    .test_enable (scan_en),
    .clk_out     (ratio_init_clock)
  );

  always_ff @(posedge ratio_init_clock) begin
    if (!rst_n) begin
      ratio_init_reg <= 11'h100;
    end else begin
      ratio_init_reg <= ratio_init_next;
    end
  end

  rmsc_icg u_merge_gate (
    .clk_in      (hclk),
    .enable      (write_select_reg[MERGE]),
    .force_on    (~rst_n),
    .test_enable (scan_en),
    .clk_out     (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    if (!rst_n) begin
      short_weight_reg <= 8'h80;
      cost_shift_reg   <= 4'h4;
      sat_log_reg      <= 12'hbc0;
    end else begin
      short_weight_reg <= short_weight_next;
      cost_shift_reg   <= cost_shift_next;
      sat_log_reg      <= sat_log_next;
    end
  end

  rmsc_icg u_prev_base_gate (
    .clk_in      (hclk),
    .enable      (write_select_reg[PREV_BASE]),
    .force_on    (~rst_n),
    .test_enable (scan_en),
    .clk_out     (prev_base_clock)
  );

  always_ff @(posedge prev_base_clock) begin
    if (!rst_n) begin
      prev_base_reg <= 23'd0;
    end else begin
      prev_base_reg <= prev_base_next;
    end
  end

  rmsc_icg u_prev_stride_gate (
    .clk_in      (hclk),
    .enable      (write_select_reg[PREV_STRIDE]),
    .force_on    (~rst_n),
    .test_enable (scan_en),
    .clk_out     (prev_stride_clock)
  );

  always_ff @(posedge prev_stride_clock) begin
    if (!rst_n) begin
      prev_stride_reg <= 23'd0;
    end else begin
      prev_stride_reg <= prev_stride_next;
    end
  end

  // read mux over the next values
  always_comb begin
    read_value = 32'd0;
    case (index)
      4'(ID):          read_value = ID_VALUE;
      4'(CTRL):        read_value[2:0] = ctrl_next;
      4'(GEOMETRY):    read_value = {18'd0, stripes_m1_next, 2'd0, bands_m1_next};
      4'(RATIO_INIT):  read_value[10:0] = ratio_init_next;
      4'(MERGE):       read_value = {4'd0, sat_log_next, 4'd0, cost_shift_next, short_weight_next};
      4'(PREV_BASE):   read_value = {prev_base_next, 9'd0};
      4'(PREV_STRIDE): read_value = {prev_stride_next, 9'd0};
      4'(STATUS):      read_value[3:0] = status_next;
      4'(IRQ_ENABLE):  read_value[3:0] = irq_enable_next;
      4'(RATIO):       read_value[10:0] = status.ratio;
      4'(FRAME_COUNT): read_value[15:0] = status.frame_count;
      default:         read_value = 32'd0;
    endcase
  end

  // read data
  assign read_load = (accept & legal & ~write & ~is_vector) | vector_done;

  // HRDATA has no reset, so this gate is not forced on in reset.
  rmsc_icg u_hrdata_gate (
    .clk_in      (hclk),
    .enable      (read_load),
    .force_on    (1'b0),
    .test_enable (scan_en),
    .clk_out     (hrdata_clock)
  );

  always_ff @(posedge hrdata_clock) begin
    hrdata_reg <= vector_done ? vector_data : read_value;
  end

  // response
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      write_select_reg <= 11'd0;
      hreadyout_reg    <= ~deferred_next;
      hresp_reg        <= 1'b0;
      error_second_reg <= 1'b0;
      vector_wait_reg  <= 1'b0;
    end else begin
      write_select_reg <= write_decode;

      if (accept) begin
        hreadyout_reg    <= legal & ~is_vector;
        hresp_reg        <= ~legal;
        error_second_reg <= ~legal;
        vector_wait_reg  <= legal & is_vector;
      end else if (error_second_reg) begin
        hreadyout_reg    <= 1'b1;
        error_second_reg <= 1'b0;
      end else if (vector_wait_reg) begin
        if (vector_done) begin
          hreadyout_reg   <= 1'b1;
          vector_wait_reg <= 1'b0;
        end else if (vector_fail) begin
          hresp_reg        <= 1'b1;
          error_second_reg <= 1'b1;
          vector_wait_reg  <= 1'b0;
        end
      end else begin
        hreadyout_reg <= 1'b1;
        hresp_reg     <= 1'b0;
      end
    end
  end

  assign ahb_hreadyout = hreadyout_reg;
  assign ahb_hresp     = hresp_reg;
  assign ahb_hrdata    = hrdata_reg;
  assign irq           = irq_reg;

  // register view for the core
  always_comb begin
    register_config.enable       = ctrl_reg[0];
    register_config.prev_enable  = ctrl_reg[1];
    register_config.ratio_load   = ctrl_reg[2];
    register_config.bands_m1     = bands_m1_reg;
    register_config.stripes_m1   = stripes_m1_reg;
    register_config.ratio_init   = ratio_init_reg;
    register_config.short_weight = short_weight_reg;
    register_config.cost_shift   = cost_shift_reg;
    register_config.sat_log      = sat_log_reg;
    register_config.prev_base    = prev_base_reg;
    register_config.prev_stride  = prev_stride_reg;
  end

endmodule
