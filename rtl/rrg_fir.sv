// Polyphase FIR

module rrg_fir
  import rrg_pkg::sample_info_t;
#(
  parameter int LANES = rrg_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                issue_valid,
  input  sample_info_t        issue_info,

  input  logic [191:0]        window_symbols,
  // The FIR reads the upper 12 bits of each tap
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1023:0]       bank0_taps,
  input  logic [1023:0]       bank1_taps,
  // verilator lint_on UNUSEDSIGNAL

  output logic                operand_valid,
  output logic [1:0]          operand_beat,
  output logic [LANES*12-1:0] operand_symbols,

  output logic                sum_valid,
  output logic [23:0]         sum_i,
  output logic [23:0]         sum_q,
  output sample_info_t        sum_info
);

  localparam int BEATS = rrg_pkg::beats_for(LANES);
  localparam int GROUPS = (LANES + 3) / 4;

  // Step through the beats
  logic         beat_valid;
  logic [1:0]   beat;
  sample_info_t beat_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (issue_valid) begin
      beat_valid <= 1'b1;
    end else if (beat == 2'(BEATS - 1)) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      beat <= 2'd0;
      beat_info <= issue_info;
    end else if (beat_valid) begin
      beat <= beat + 2'd1;
    end
  end

  // Register the operands
  logic               op_valid;
  logic               op_first;
  logic               op_last;
  logic [1:0]         op_beat;
  sample_info_t       op_info;
  logic signed [11:0] op_tap_i [LANES];
  logic signed [11:0] op_tap_q [LANES];
  logic signed [5:0]  op_symbol_i [LANES];
  logic signed [5:0]  op_symbol_q [LANES];
  logic [8:0]         op_digits_i [LANES];
  logic [8:0]         op_digits_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      op_first <= beat == 2'd0;
      op_last <= beat == 2'(BEATS - 1);
      op_beat <= beat;
      op_info <= beat_info;
    end
  end

  // Select taps and symbols per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [23:0] tap_choice [4][2][2];
    logic [11:0] symbol_choice [4];
    logic [23:0] tap_word;

    for (genvar b = 0; b < 4; b++) begin : g_beat
      if (b < BEATS && b * LANES + lane < rrg_pkg::TAPS) begin : g_used
        localparam int LOW = 32 * (b * LANES + lane);
        localparam int HIGH = 32 * (rrg_pkg::TAPS + b * LANES + lane);

        assign tap_choice[b][0][0] = {bank0_taps[LOW + 20 +: 12], bank0_taps[LOW + 4 +: 12]};
        assign tap_choice[b][0][1] = {bank1_taps[LOW + 20 +: 12], bank1_taps[LOW + 4 +: 12]};
        assign tap_choice[b][1][0] = {bank0_taps[HIGH + 20 +: 12], bank0_taps[HIGH + 4 +: 12]};
        assign tap_choice[b][1][1] = {bank1_taps[HIGH + 20 +: 12], bank1_taps[HIGH + 4 +: 12]};
        assign symbol_choice[b] = window_symbols[12 * (b * LANES + lane) +: 12];
      end else begin : g_unused
        assign tap_choice[b][0][0] = '0;
        assign tap_choice[b][0][1] = '0;
        assign tap_choice[b][1][0] = '0;
        assign tap_choice[b][1][1] = '0;
        assign symbol_choice[b] = '0;
      end
    end

    assign tap_word = tap_choice[beat][beat_info.phase][beat_info.bank];

    always_ff @(posedge clk) begin
      if (beat_valid) begin
        op_tap_i[lane] <= tap_word[11:0];
        op_tap_q[lane] <= tap_word[23:12];
        op_symbol_i[lane] <= symbol_choice[beat][5:0];
        op_symbol_q[lane] <= symbol_choice[beat][11:6];
        op_digits_i[lane] <= rrg_pkg::booth_digits(symbol_choice[beat][5:0]);
        op_digits_q[lane] <= rrg_pkg::booth_digits(symbol_choice[beat][11:6]);
      end
    end

    assign operand_symbols[12 * lane +: 12] = {op_symbol_q[lane], op_symbol_i[lane]};
  end

  assign operand_valid = op_valid;
  assign operand_beat = op_beat;

  // Multiply the parts, symbols recoded a stage early
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  sample_info_t       product_info;
  logic signed [17:0] product_ii [LANES];
  logic signed [17:0] product_qq [LANES];
  logic signed [17:0] product_iq [LANES];
  logic signed [17:0] product_qi [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      product_first <= op_first;
      product_last <= op_last;
      product_info <= op_info;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    always_ff @(posedge clk) begin
      if (op_valid) begin
        product_ii[lane] <= rrg_pkg::booth_product(op_tap_i[lane], op_digits_i[lane]);
        product_qq[lane] <= rrg_pkg::booth_product(op_tap_q[lane], op_digits_q[lane]);
        product_iq[lane] <= rrg_pkg::booth_product(op_tap_i[lane], op_digits_q[lane]);
        product_qi[lane] <= rrg_pkg::booth_product(op_tap_q[lane], op_digits_i[lane]);
      end
    end
  end

  // Combine into complex products
  logic               lane_valid;
  logic               lane_first;
  logic               lane_last;
  sample_info_t       lane_info;
  logic signed [18:0] lane_i [LANES];
  logic signed [18:0] lane_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      lane_first <= product_first;
      lane_last <= product_last;
      lane_info <= product_info;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_combine
    always_ff @(posedge clk) begin
      if (product_valid) begin
        lane_i[lane] <= 19'(product_ii[lane]) - 19'(product_qq[lane]);
        lane_q[lane] <= 19'(product_iq[lane]) + 19'(product_qi[lane]);
      end
    end
  end

  // Add lanes in groups of four
  logic               group_valid;
  logic               group_first;
  logic               group_last;
  sample_info_t       group_info;
  logic signed [20:0] group_i [GROUPS];
  logic signed [20:0] group_q [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      group_first <= lane_first;
      group_last <= lane_last;
      group_info <= lane_info;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [20:0] partial_i;
    logic signed [20:0] partial_q;

    always_comb begin
      partial_i = '0;
      partial_q = '0;
      for (int lane = 4 * g; lane < 4 * g + 4; lane++) begin
        if (lane < LANES) begin
          partial_i = partial_i + 21'(lane_i[lane]);
          partial_q = partial_q + 21'(lane_q[lane]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_valid) begin
        group_i[g] <= partial_i;
        group_q[g] <= partial_q;
      end
    end
  end

  // Accumulate the beats
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_i = total_i + 24'(group_i[g]);
      total_q = total_q + 24'(group_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= group_valid && group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      sum_i <= (group_first ? 24'd0 : sum_i) + total_i;
      sum_q <= (group_first ? 24'd0 : sum_q) + total_q;
      sum_info <= group_info;
    end
  end

endmodule
