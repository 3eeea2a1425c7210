// Simulation model of fakeram7_64x28

module fakeram7_64x28 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [5:0]  addr_in,
  input      [27:0] wd_in,
  output reg [27:0] rd_out
);

  reg [27:0] memory [0:63];

  // Read old data on a read; a write replaces the word and leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 28'bx;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
