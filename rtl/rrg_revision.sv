// Metal-programmable revision
//
// Each bit of the revision byte has two tie cells side by side, one of each value, and the bit
// reads the net of the one that matches REVISION. The other stays open as the bit's twin. The
// cells are kept as instances through synthesis and layout, so the read logic takes their nets
// and no constant of the revision reaches it. A metal-only ECO changes a bit by moving its net's
// sink from one tie to its twin, in the lower metal layers only.

module rrg_revision #(
  parameter logic [7:0] REVISION = 8'h03
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    // Each bit reads one of its two ties; the other is its open twin
    /* verilator lint_off UNUSEDSIGNAL */
    logic high;
    logic low;
    /* verilator lint_on UNUSEDSIGNAL */

    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
