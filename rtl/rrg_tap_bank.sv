// Tap bank

module rrg_tap_bank
#(
  parameter int LANES = rrg_pkg::LANES
) (
  input  logic                clk,

  input  logic                load_valid,
  input  logic [3:0]          load_word,
  input  logic [63:0]         load_data,
  input  logic                load_fresh,

  input  logic                update_valid,
  input  logic                update_phase,
  input  logic [1:0]          update_beat,
  input  logic [LANES*32-1:0] update_taps,

  input  logic [3:0]          word_select,
  output logic [63:0]         word_data,
  output logic [1023:0]       taps
);

  logic [31:0] tap [32];

  // Each tap has one load half, one update lane and one start value
  for (genvar k = 0; k < 32; k++) begin : g_tap
    localparam int INDEX = k % rrg_pkg::TAPS;
    localparam int PHASE = k / rrg_pkg::TAPS;
    localparam int BEAT = INDEX / LANES;
    localparam int LANE = INDEX % LANES;
    localparam logic [31:0] START = (k == rrg_pkg::CENTER_TAP) ? {16'd0, rrg_pkg::TAP_ONE} : 32'd0;

    always_ff @(posedge clk) begin
      if (load_fresh) begin
        tap[k] <= START;
      end else if (load_valid && load_word == 4'(k / 2)) begin
        tap[k] <= load_data[32 * (k % 2) +: 32];
      end else if (update_valid && update_phase == 1'(PHASE) && update_beat == 2'(BEAT)) begin
        tap[k] <= update_taps[32 * LANE +: 32];
      end
    end

    assign taps[32 * k +: 32] = tap[k];
  end

  // Select a word for the write-back
  always_comb begin
    word_data = '0;
    for (int w = 0; w < 16; w++) begin
      if (word_select == 4'(w)) begin
        word_data = {tap[2 * w + 1], tap[2 * w]};
      end
    end
  end

endmodule
