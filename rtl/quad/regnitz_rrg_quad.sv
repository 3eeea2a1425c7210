// Regnitz-RRG row of four slots

module regnitz_rrg_quad (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [3:0]  composite_valid,
  input  logic [3:0]  composite_start,
  input  logic [15:0] composite_link,
  input  logic [95:0] composite_sample,

  input  logic [3:0]  symbol_valid,
  output logic [3:0]  symbol_ready,
  input  logic [19:0] symbol_index,
  input  logic [15:0] symbol_link,

  output logic [3:0]  residual_valid,
  output logic [3:0]  residual_start,
  output logic [15:0] residual_link,
  output logic [95:0] residual_sample,

  input  logic [13:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [3:0]  irq,

  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Synchronize the reset of the symbol slices
  logic core_rst_n;

  rrg_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // Slot pins
  logic [3:0]       slot_composite_valid;
  logic [3:0]       slot_composite_start;
  logic [3:0][3:0]  slot_composite_link;
  logic [3:0][23:0] slot_composite_sample;
  logic [3:0]       slot_symbol_valid;
  logic [3:0]       slot_symbol_ready;
  logic [3:0][4:0]  slot_symbol_index;
  logic [3:0][3:0]  slot_symbol_link;
  logic [3:0]       slot_residual_valid;
  logic [3:0]       slot_residual_start;
  logic [3:0][3:0]  slot_residual_link;
  logic [3:0][23:0] slot_residual_sample;
  logic [3:0]       slot_psel;
  logic [3:0][31:0] slot_prdata;
  logic [3:0]       slot_pready;
  logic [3:0]       slot_pslverr;
  logic [3:0][15:0] slot_scan_in;
  logic [3:0][15:0] slot_scan_out;

  // Register the sample and symbol ports of each slot
  for (genvar s = 0; s < 4; s++) begin : g_port
    rrg_quad_sample_stage u_composite_stage (
      .clk        (clk),
      .in_valid   (composite_valid[s]),
      .in_start   (composite_start[s]),
      .in_link    (composite_link[4*s +: 4]),
      .in_sample  (composite_sample[24*s +: 24]),
      .out_valid  (slot_composite_valid[s]),
      .out_start  (slot_composite_start[s]),
      .out_link   (slot_composite_link[s]),
      .out_sample (slot_composite_sample[s])
    );

    rrg_quad_sample_stage u_residual_stage (
      .clk        (clk),
      .in_valid   (slot_residual_valid[s]),
      .in_start   (slot_residual_start[s]),
      .in_link    (slot_residual_link[s]),
      .in_sample  (slot_residual_sample[s]),
      .out_valid  (residual_valid[s]),
      .out_start  (residual_start[s]),
      .out_link   (residual_link[4*s +: 4]),
      .out_sample (residual_sample[24*s +: 24])
    );

    rrg_quad_symbol_slice u_symbol_slice (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .port_valid (symbol_valid[s]),
      .port_ready (symbol_ready[s]),
      .port_index (symbol_index[5*s +: 5]),
      .port_link  (symbol_link[4*s +: 4]),
      .slot_valid (slot_symbol_valid[s]),
      .slot_ready (slot_symbol_ready[s]),
      .slot_index (slot_symbol_index[s]),
      .slot_link  (slot_symbol_link[s])
    );
  end

  // Decode the APB slot
  rrg_quad_apb_decoder u_apb_decoder (
    .paddr        (paddr[13:12]),
    .psel         (psel),
    .slot_psel    (slot_psel),
    .slot_prdata  (slot_prdata),
    .slot_pready  (slot_pready),
    .slot_pslverr (slot_pslverr),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr)
  );

  // Chain the slots for scan
  // Each chain passes a lock-up latch at every slot boundary. A bit then reaches the next
  // slot's first flop half a cycle after its launch, so the skew between the slots' trees
  // cannot break hold.
  assign slot_scan_in[0] = scan_in;
  assign scan_out = slot_scan_out[3];

  for (genvar k = 0; k < 16; k++) begin : g_chain
    for (genvar s = 1; s < 4; s++) begin : g_boundary
      // Chain 0 holds the pclk flops, the others the clk flops
      rrg_quad_lockup_latch u_latch (
        .clk (k == 0 ? pclk : clk),
        .d   (slot_scan_out[s-1][k]),
        .q   (slot_scan_in[s][k])
      );
    end
  end

  // Slot 0
  regnitz_rrg u_slot0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .composite_valid  (slot_composite_valid[0]),
    .composite_start  (slot_composite_start[0]),
    .composite_link   (slot_composite_link[0]),
    .composite_sample (slot_composite_sample[0]),
    .symbol_valid     (slot_symbol_valid[0]),
    .symbol_ready     (slot_symbol_ready[0]),
    .symbol_index     (slot_symbol_index[0]),
    .symbol_link      (slot_symbol_link[0]),
    .residual_valid   (slot_residual_valid[0]),
    .residual_start   (slot_residual_start[0]),
    .residual_link    (slot_residual_link[0]),
    .residual_sample  (slot_residual_sample[0]),
    .paddr            (paddr[11:0]),
    .psel             (slot_psel[0]),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (slot_prdata[0]),
    .pready           (slot_pready[0]),
    .pslverr          (slot_pslverr[0]),
    .irq              (irq[0]),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (slot_scan_in[0]),
    .scan_out         (slot_scan_out[0])
  );

  // Slot 1
  regnitz_rrg u_slot1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .composite_valid  (slot_composite_valid[1]),
    .composite_start  (slot_composite_start[1]),
    .composite_link   (slot_composite_link[1]),
    .composite_sample (slot_composite_sample[1]),
    .symbol_valid     (slot_symbol_valid[1]),
    .symbol_ready     (slot_symbol_ready[1]),
    .symbol_index     (slot_symbol_index[1]),
    .symbol_link      (slot_symbol_link[1]),
    .residual_valid   (slot_residual_valid[1]),
    .residual_start   (slot_residual_start[1]),
    .residual_link    (slot_residual_link[1]),
    .residual_sample  (slot_residual_sample[1]),
    .paddr            (paddr[11:0]),
    .psel             (slot_psel[1]),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (slot_prdata[1]),
    .pready           (slot_pready[1]),
    .pslverr          (slot_pslverr[1]),
    .irq              (irq[1]),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (slot_scan_in[1]),
    .scan_out         (slot_scan_out[1])
  );

  // Slot 2
  regnitz_rrg u_slot2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .composite_valid  (slot_composite_valid[2]),
    .composite_start  (slot_composite_start[2]),
    .composite_link   (slot_composite_link[2]),
    .composite_sample (slot_composite_sample[2]),
    .symbol_valid     (slot_symbol_valid[2]),
    .symbol_ready     (slot_symbol_ready[2]),
    .symbol_index     (slot_symbol_index[2]),
    .symbol_link      (slot_symbol_link[2]),
    .residual_valid   (slot_residual_valid[2]),
    .residual_start   (slot_residual_start[2]),
    .residual_link    (slot_residual_link[2]),
    .residual_sample  (slot_residual_sample[2]),
    .paddr            (paddr[11:0]),
    .psel             (slot_psel[2]),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (slot_prdata[2]),
    .pready           (slot_pready[2]),
    .pslverr          (slot_pslverr[2]),
    .irq              (irq[2]),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (slot_scan_in[2]),
    .scan_out         (slot_scan_out[2])
  );

  // Slot 3
  regnitz_rrg u_slot3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .composite_valid  (slot_composite_valid[3]),
    .composite_start  (slot_composite_start[3]),
    .composite_link   (slot_composite_link[3]),
    .composite_sample (slot_composite_sample[3]),
    .symbol_valid     (slot_symbol_valid[3]),
    .symbol_ready     (slot_symbol_ready[3]),
    .symbol_index     (slot_symbol_index[3]),
    .symbol_link      (slot_symbol_link[3]),
    .residual_valid   (slot_residual_valid[3]),
    .residual_start   (slot_residual_start[3]),
    .residual_link    (slot_residual_link[3]),
    .residual_sample  (slot_residual_sample[3]),
    .paddr            (paddr[11:0]),
    .psel             (slot_psel[3]),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (slot_prdata[3]),
    .pready           (slot_pready[3]),
    .pslverr          (slot_pslverr[3]),
    .irq              (irq[3]),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (slot_scan_in[3]),
    .scan_out         (slot_scan_out[3])
  );

endmodule
