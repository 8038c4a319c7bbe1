// Stage A behind a gate that is always open, against the RTL's where the
// readers on their own enables use it. This is no proof: a core reset opens
// every gate, and the ports job finds the descriptor apart in a second reset.
module stage_a_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        pop,
  input logic [27:0] skid_head,
  input logic [23:0] prefetch_head,
  input logic        ratio_load,
  input logic [6:0]  pop_word,
  input logic        pop_short,
  input logic [1:0]  pop_row,
  input logic [9:0]  pop_band,
  input logic        stage_a_valid,
  input logic [11:0] stage_a_white,
  input logic [11:0] stage_a_partner,
  input logic [11:0] stage_a_long_white,
  input logic [6:0]  stage_a_word,
  input logic        stage_a_short,
  input logic [1:0]  stage_a_row,
  input logic [9:0]  stage_a_band,
  input logic        stage_a_band_first,
  input logic        stage_a_stripe_first,
  input logic        stage_a_frame_first,
  input logic        stage_a_last_band,
  input logic        stage_a_load,
  input logic        fetch_push,
  input logic        fetch_parity
);

  // Skid head fields
  logic [23:0] head_sites;
  logic        head_band_first;
  logic        head_stripe_first;
  logic        head_frame_first;
  logic        head_last_band;

  assign {head_sites, head_band_first, head_stripe_first, head_frame_first, head_last_band} = skid_head;

  // The mutant's stage A, behind the same cell with SE tied high
  logic mutated_clk;

  ICGx1_ASAP7_75t_R u_mutated_gate (
    .CLK  (clk),
    .ENA  (pop || !rst_n),
    .SE   (1'b1),
    .GCLK (mutated_clk)
  );

  logic [11:0] mutated_white = '0;
  logic [11:0] mutated_partner = '0;
  logic [11:0] mutated_long_white = '0;
  logic [6:0]  mutated_word = '0;
  logic        mutated_short = 1'b0;
  logic [1:0]  mutated_row = '0;
  logic [9:0]  mutated_band = '0;
  logic        mutated_band_first = 1'b0;
  logic        mutated_stripe_first = 1'b0;
  logic        mutated_frame_first = 1'b0;
  logic        mutated_last_band = 1'b0;
  logic        mutated_load = 1'b0;
  logic        mutated_fetch_parity = 1'b0;

  always_ff @(posedge mutated_clk) begin
    mutated_white        <= pop_row[0] ? head_sites[23:12] : head_sites[11:0];
    mutated_partner      <= pop_row[0] ? head_sites[11:0] : head_sites[23:12];
    mutated_long_white   <= pop_word[0] ? prefetch_head[23:12] : prefetch_head[11:0];
    mutated_word         <= pop_word;
    mutated_short        <= pop_short;
    mutated_row          <= pop_row;
    mutated_band         <= pop_band;
    mutated_band_first   <= head_band_first;
    mutated_stripe_first <= head_stripe_first;
    mutated_frame_first  <= head_frame_first;
    mutated_last_band    <= head_last_band;
    mutated_load         <= head_frame_first && ratio_load;
  end

  always_ff @(posedge clk) begin
    mutated_fetch_parity <= mutated_band[0];
  end

  // Readers
  // Stage B, the descriptor slots, the fetch push and the address sums load
  // only with stage_a_valid. The fetch slots load fetch_parity one cycle
  // later, with fetch_push.
  logic [60:0] stage_a;
  logic [60:0] mutated_stage_a;

  assign stage_a = {stage_a_white, stage_a_partner, stage_a_long_white, stage_a_word,
                    stage_a_short, stage_a_row, stage_a_band, stage_a_band_first,
                    stage_a_stripe_first, stage_a_frame_first, stage_a_last_band, stage_a_load};

  assign mutated_stage_a = {mutated_white, mutated_partner, mutated_long_white, mutated_word,
                            mutated_short, mutated_row, mutated_band, mutated_band_first,
                            mutated_stripe_first, mutated_frame_first, mutated_last_band, mutated_load};

  always @* begin
    mutant_agrees: assert ((!stage_a_valid || mutated_stage_a == stage_a)
                           && (!fetch_push || mutated_fetch_parity == fetch_parity));
  end

endmodule

bind rmsc_pix_in stage_a_gate_check u_mutant_check (.*, .ratio_load(pending_config.ratio_load));
