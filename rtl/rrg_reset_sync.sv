// Reset synchronizer

module rrg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  logic normal_mode;

  // Bypass in scan so that the reset is controlled from the pin
  // The select is built from kit cells so that synthesis cannot add a consensus term, which
  // would leave a path from the raw reset past the synchronizer with scan_mode at 0.
  INVx1_ASAP7_75t_L u_mode_invert (
    .A (scan_mode),
    .Y (normal_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass_select (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (normal_mode),
    .B2 (second_stage),
    .Y  (rst_n_out)
  );

endmodule
