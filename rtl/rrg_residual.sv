// Residual and output port

module rrg_residual
  import rrg_pkg::sample_info_t;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [4:0]   delay_write_slot,
  input  logic [28:0]  delay_write_data,
  input  logic         delay_read,
  input  logic [4:0]   delay_read_slot,

  input  logic         sum_valid,
  input  logic [23:0]  sum_i,
  input  logic [23:0]  sum_q,
  input  sample_info_t sum_info,

  output logic         error_valid,
  output logic [11:0]  error_i,
  output logic [11:0]  error_q,
  output sample_info_t error_info,

  output logic         residual_valid,
  output logic         residual_clipped,
  output logic         residual_start,
  output logic [3:0]   residual_link,
  output logic [23:0]  residual_sample
);

  // Delay the composite. A slot is written on every pipe clock, with or without a sample, and
  // is read back before the slot counter wraps.
  logic [28:0] line [32];

  always_ff @(posedge clk) begin
    line[delay_write_slot] <= delay_write_data;
  end

  // Read the delayed composite
  logic        held_valid;
  logic [28:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= delay_read;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_read) begin
      held <= line[delay_read_slot];
    end
  end

  // Subtract and round half up
  function automatic logic signed [19:0] round_difference(input logic [11:0] composite,
                                                          input logic [23:0] reference);
    logic signed [24:0] scaled;
    scaled = 25'($signed(composite)) * 25'sd32 + 25'sd16 - 25'($signed(reference));
    return 20'(scaled >>> 5);
  endfunction

  // Saturate to 12 bits
  function automatic logic [11:0] saturate(input logic signed [19:0] rounded);
    if (rounded > 20'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -20'sd2048) begin
      return 12'h800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // Out of the 12-bit range, so that saturate() clips
  function automatic logic out_of_range(input logic signed [19:0] rounded);
    return rounded > 20'sd2047 || rounded < -20'sd2048;
  endfunction

  logic [23:0]        reference_i;
  logic [23:0]        reference_q;
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;
  logic [11:0]        next_i;
  logic [11:0]        next_q;

  assign reference_i = sum_valid ? sum_i : 24'd0;
  assign reference_q = sum_valid ? sum_q : 24'd0;
  assign rounded_i = round_difference(held[11:0], reference_i);
  assign rounded_q = round_difference(held[23:12], reference_q);
  assign next_i = saturate(rounded_i);
  assign next_q = saturate(rounded_q);

  // Register the error for the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= held_valid && sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && sum_valid) begin
      error_i <= next_i;
      error_q <= next_q;
      error_info <= sum_info;
    end
  end

  // Register the output port
  // residual_clipped marks a residual whose I or Q was saturated. It is registered with the
  // residual, so that STATUS.clipped is set at the next edge. A sample that passes through has a
  // reference of 0 and is never out of range.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_clipped <= 1'b0;
      residual_start <= 1'b0;
      residual_link <= '0;
      residual_sample <= '0;
    end else begin
      residual_valid <= held_valid;
      residual_clipped <= held_valid && (out_of_range(rounded_i) || out_of_range(rounded_q));
      if (held_valid) begin
        residual_start <= held[28];
        residual_link <= held[27:24];
        residual_sample <= {next_q, next_i};
      end
    end
  end

endmodule
