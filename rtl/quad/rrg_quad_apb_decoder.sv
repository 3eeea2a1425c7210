// APB slot decoder

module rrg_quad_apb_decoder (
  input  logic [13:12]     paddr,
  input  logic             psel,
  output logic [3:0]       slot_psel,
  input  logic [3:0][31:0] slot_prdata,
  input  logic [3:0]       slot_pready,
  input  logic [3:0]       slot_pslverr,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr
);

  // Select one slot
  for (genvar s = 0; s < 4; s++) begin : g_select
    assign slot_psel[s] = psel && (paddr == 2'(s));
  end

  // Return the selected slot's answer
  assign prdata = slot_prdata[paddr];
  assign pready = slot_pready[paddr];
  assign pslverr = slot_pslverr[paddr];

endmodule
