// Symbol register slice

module rrg_quad_symbol_slice (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       port_valid,
  output logic       port_ready,
  input  logic [4:0] port_index,
  input  logic [3:0] port_link,

  output logic       slot_valid,
  input  logic       slot_ready,
  output logic [4:0] slot_index,
  output logic [3:0] slot_link
);

  logic       ready;
  logic       accepted;
  logic       output_free;
  logic       skid_valid;
  logic [4:0] skid_index;
  logic [3:0] skid_link;

  // Hand over at both sides
  assign port_ready = ready;
  assign accepted = port_valid && ready;
  assign output_free = !slot_valid || slot_ready;

  // Fill the output register, from the skid buffer first
  // The control flops clear as soon as the synchronized reset asserts, so that ready falls with
  // rst_n and a symbol held here is dropped with the slot's own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (output_free) begin
      slot_valid <= skid_valid || accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      slot_index <= skid_valid ? skid_index : port_index;
      slot_link <= skid_valid ? skid_link : port_link;
    end
  end

  // Park a symbol that arrives while the slot stalls
  // Ready falls at the edge that fills the skid buffer and rises at the edge that empties it, so
  // symbol_ready leaves a flop with no gate after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      skid_valid <= !output_free && (skid_valid || accepted);
      ready <= output_free || (!skid_valid && !accepted);
    end
  end

  // Follow the port while the skid buffer is empty, so that it holds the symbol that fills it
  always_ff @(posedge clk) begin
    if (ready) begin
      skid_index <= port_index;
      skid_link <= port_link;
    end
  end

endmodule
