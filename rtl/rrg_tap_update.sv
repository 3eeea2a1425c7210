// Tap update lanes

module rrg_tap_update
  import rrg_pkg::sample_info_t;
#(
  parameter int LANES = rrg_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                error_valid,
  input  logic [11:0]         error_i,
  input  logic [11:0]         error_q,
  input  sample_info_t        error_info,

  input  logic                operand_valid,
  input  logic [1:0]          operand_beat,
  input  logic [LANES*12-1:0] operand_symbols,

  input  logic [1023:0]       bank0_taps,
  input  logic [1023:0]       bank1_taps,

  output logic [1:0]          update_valid,
  output logic                update_phase,
  output logic [1:0]          update_beat,
  output logic [LANES*32-1:0] update_taps,

  output logic                term_valid,
  output logic [1:0]          term_beat,
  output logic [3:0]          term_link,
  output logic                term_phase,
  output logic [1:0]          term_tag,
  output logic [LANES*22-1:0] terms
);

  localparam int BEATS = rrg_pkg::beats_for(LANES);
  localparam int SYMBOL_DELAY = BEATS + 5;

  // Carry the beat symbols to the update stage, recoded in the last step
  logic                symbol_valid [SYMBOL_DELAY];
  logic [1:0]          symbol_beat [SYMBOL_DELAY];
  logic [LANES*12-1:0] symbol_line [SYMBOL_DELAY-1];
  logic [8:0]          digits_i [LANES];
  logic [8:0]          digits_q [LANES];

  for (genvar stage = 0; stage < SYMBOL_DELAY; stage++) begin : g_symbol_line
    logic                source_valid;
    logic [1:0]          source_beat;
    logic [LANES*12-1:0] source_symbols;

    if (stage == 0) begin : g_first
      assign source_valid = operand_valid;
      assign source_beat = operand_beat;
      assign source_symbols = operand_symbols;
    end else begin : g_next
      assign source_valid = symbol_valid[stage - 1];
      assign source_beat = symbol_beat[stage - 1];
      assign source_symbols = symbol_line[stage - 1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        symbol_valid[stage] <= 1'b0;
      end else begin
        symbol_valid[stage] <= source_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (source_valid) begin
        symbol_beat[stage] <= source_beat;
      end
    end

    if (stage < SYMBOL_DELAY - 1) begin : g_raw
      always_ff @(posedge clk) begin
        if (source_valid) begin
          symbol_line[stage] <= source_symbols;
        end
      end
    end else begin : g_recoded
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        always_ff @(posedge clk) begin
          if (source_valid) begin
            digits_i[lane] <= rrg_pkg::booth_digits(source_symbols[12 * lane +: 6]);
            digits_q[lane] <= rrg_pkg::booth_digits(source_symbols[12 * lane + 6 +: 6]);
          end
        end
      end
    end
  end

  // Fan the residual out to the lanes
  logic signed [11:0] fan_i [LANES];
  logic signed [11:0] fan_q [LANES];
  sample_info_t       fan_info;

  always_ff @(posedge clk) begin
    if (error_valid) begin
      fan_info <= error_info;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fan
    always_ff @(posedge clk) begin
      if (error_valid) begin
        fan_i[lane] <= error_i;
        fan_q[lane] <= error_q;
      end
    end
  end

  // Multiply by the conjugate symbol
  logic                product_valid;
  logic [1:0]          product_beat;
  sample_info_t        product_info;
  logic signed [17:0]  product_ii [LANES];
  logic signed [17:0]  product_qq [LANES];
  logic signed [17:0]  product_qi [LANES];
  logic signed [17:0]  product_iq [LANES];
  logic                line_valid;
  logic [1:0]          line_beat;

  assign line_valid = symbol_valid[SYMBOL_DELAY - 1];
  assign line_beat = symbol_beat[SYMBOL_DELAY - 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      product_beat <= line_beat;
      product_info <= fan_info;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    always_ff @(posedge clk) begin
      if (line_valid) begin
        product_ii[lane] <= rrg_pkg::booth_product(fan_i[lane], digits_i[lane]);
        product_qq[lane] <= rrg_pkg::booth_product(fan_q[lane], digits_q[lane]);
        product_qi[lane] <= rrg_pkg::booth_product(fan_q[lane], digits_i[lane]);
        product_iq[lane] <= rrg_pkg::booth_product(fan_i[lane], digits_q[lane]);
      end
    end
  end

  // Shift by the step and fetch the old taps. The taps are read a cycle before the add, which is
  // safe because the next update of the same tap lands at least BEATS cycles later.
  logic               shift_valid;
  logic [1:0]         shift_beat;
  logic               shift_bank;
  logic               shift_phase;
  logic [3:0]         shift_link;
  logic [1:0]         shift_tag;
  logic signed [10:0] shift_i [LANES];
  logic signed [10:0] shift_q [LANES];
  logic signed [15:0] old_i [LANES];
  logic signed [15:0] old_q [LANES];
  logic [3:0]         shift_amount;

  assign shift_amount = 4'd8 + {1'b0, product_info.step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      shift_beat <= product_beat;
      shift_bank <= product_info.bank;
      shift_phase <= product_info.phase;
      shift_link <= product_info.link;
      shift_tag <= product_info.tag;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shift
    logic signed [18:0] real_part;
    logic signed [18:0] imaginary_part;
    logic [31:0]        tap_choice [4][2][2];
    logic [31:0]        tap_word;

    assign real_part = 19'(product_ii[lane]) + 19'(product_qq[lane]);
    assign imaginary_part = 19'(product_qi[lane]) - 19'(product_iq[lane]);

    for (genvar b = 0; b < 4; b++) begin : g_beat
      if (b < BEATS && b * LANES + lane < rrg_pkg::TAPS) begin : g_used
        localparam int INDEX = b * LANES + lane;

        assign tap_choice[b][0][0] = bank0_taps[32 * INDEX +: 32];
        assign tap_choice[b][0][1] = bank1_taps[32 * INDEX +: 32];
        assign tap_choice[b][1][0] = bank0_taps[32 * (rrg_pkg::TAPS + INDEX) +: 32];
        assign tap_choice[b][1][1] = bank1_taps[32 * (rrg_pkg::TAPS + INDEX) +: 32];
      end else begin : g_unused
        assign tap_choice[b][0][0] = '0;
        assign tap_choice[b][0][1] = '0;
        assign tap_choice[b][1][0] = '0;
        assign tap_choice[b][1][1] = '0;
      end
    end

    assign tap_word = tap_choice[product_beat][product_info.phase][product_info.bank];

    always_ff @(posedge clk) begin
      if (product_valid) begin
        shift_i[lane] <= 11'(real_part >>> shift_amount);
        shift_q[lane] <= 11'(imaginary_part >>> shift_amount);
        old_i[lane] <= tap_word[15:0];
        old_q[lane] <= tap_word[31:16];
      end
    end

    assign terms[22 * lane +: 22] = {shift_q[lane], shift_i[lane]};
  end

  // Add into the taps with saturation
  function automatic logic [15:0] add_saturated(input logic signed [15:0] tap, input logic signed [10:0] term);
    logic signed [16:0] total;
    total = 17'(tap) + 17'(term);
    if (total > 17'sd32767) begin
      return 16'h7fff;
    end else if (total < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return total[15:0];
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_add
    assign update_taps[32 * lane +: 16] = add_saturated(old_i[lane], shift_i[lane]);
    assign update_taps[32 * lane + 16 +: 16] = add_saturated(old_q[lane], shift_q[lane]);
  end

  assign update_valid[0] = shift_valid && !shift_bank;
  assign update_valid[1] = shift_valid && shift_bank;
  assign update_phase = shift_phase;
  assign update_beat = shift_beat;

  assign term_valid = shift_valid;
  assign term_beat = shift_beat;
  assign term_link = shift_link;
  assign term_phase = shift_phase;
  assign term_tag = shift_tag;

endmodule
