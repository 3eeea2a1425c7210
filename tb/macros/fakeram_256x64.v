// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // Read old data on a read; a write replaces the word and leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 64'bx;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
