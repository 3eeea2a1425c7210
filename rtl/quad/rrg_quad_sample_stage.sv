// Sample port register stage

module rrg_quad_sample_stage (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [3:0]  in_link,
  input  logic [23:0] in_sample,
  output logic        out_valid,
  output logic        out_start,
  output logic [3:0]  out_link,
  output logic [23:0] out_sample
);

  // Copy the port at every edge
  // The stage has no reset and no enable, so that it only delays the port by one cycle. The block
  // behind it or in front of it decides what a sample during reset means.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_start <= in_start;
    out_link <= in_link;
    out_sample <= in_sample;
  end

endmodule
