// APB bridge

module rrg_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        scan_mode,
  // Byte lanes are not decoded and a transfer starts on psel alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error,
  input  logic        irq_level
);

  logic apb_reset_n;
  logic core_reset_n;
  logic core_running;
  logic acknowledge_seen;
  logic irq_seen;
  logic busy;
  logic start;

  // Synchronize APB reset
  rrg_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // The reset synchronizer asserts at once, so a core reset shorter than a pclk period is still
  // caught. Its output is then resynchronized because it is released on pclk but asserted at any time.
  rrg_reset_sync u_core_reset_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  rrg_sync #(
    .WIDTH (1)
  ) u_core_reset_stage (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_running)
  );

  // Synchronize core levels
  rrg_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  rrg_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (irq_seen)
  );

  // Start on select, also in the access phase after a reset of this side alone
  assign start = psel && !busy && !pready;

  // Run one access at a time, an answer that has arrived wins over a core reset
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (start && !core_running) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (start) begin
        busy <= 1'b1;
        request <= !acknowledge_seen;
      end else if (busy && request && acknowledge_seen) begin
        busy <= 1'b0;
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= acknowledge_error;
      end else if (busy && !core_running) begin
        busy <= 1'b0;
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (busy && !request && !acknowledge_seen) begin
        request <= 1'b1;
      end
    end
  end

  // Hold the access while it runs
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= pwrite;
      request_address <= paddr[11:2];
      request_data <= pwdata;
    end
  end

  // Take read data with the acknowledge. The core keeps its answer until the next one, also
  // through a core reset, so the data is stable when a reset has already cleared the acknowledge.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      prdata <= '0;
    end else if (busy && request && acknowledge_seen) begin
      prdata <= acknowledge_data;
    end
  end

  // Register the interrupt
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

endmodule
