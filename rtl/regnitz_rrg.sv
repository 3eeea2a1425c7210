// Regnitz-RRG reference regenerator

module regnitz_rrg
  import rrg_pkg::sample_info_t;
#(
  parameter int LANES = rrg_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        composite_valid,
  input  logic        composite_start,
  input  logic [3:0]  composite_link,
  input  logic [23:0] composite_sample,

  input  logic        symbol_valid,
  output logic        symbol_ready,
  input  logic [4:0]  symbol_index,
  input  logic [3:0]  symbol_link,

  output logic        residual_valid,
  output logic        residual_start,
  output logic [3:0]  residual_link,
  output logic [23:0] residual_sample,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Synchronize the core reset
  logic core_rst_n;

  rrg_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // Root clock gates, forced on during core reset
  logic       pipe_clock_enable;
  logic [1:0] bank_clock_enable;
  logic       correlator_clock_enable;
  logic       intake_clock_enable;
  logic       pipe_clk;
  logic       bank0_clk;
  logic       bank1_clk;
  logic       intake_clk;
  logic       correlator_clk;

  rrg_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_clock_enable || !core_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (pipe_clk)
  );

  rrg_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (bank_clock_enable[0] || !core_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (bank0_clk)
  );

  rrg_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (bank_clock_enable[1] || !core_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (bank1_clk)
  );

  rrg_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (intake_clock_enable || !core_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (intake_clk)
  );

  rrg_clock_gate u_correlator_gate (
    .clk         (clk),
    .enable      (correlator_clock_enable || !core_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (correlator_clk)
  );

  // APB bridge
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;
  logic        irq_level;

  rrg_apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .presetn           (presetn),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .irq_level         (irq_level)
  );

  // Registers
  logic [15:0]  link_enable;
  logic [47:0]  link_step;
  logic [31:0]  link_select;
  logic [127:0] link_delay;
  logic         link_toggle;
  logic [3:0]   link_toggle_id;
  logic [5:0]   status_set;
  logic         residual_clipped;
  logic         accumulator_request;
  logic [8:0]   accumulator_index;
  logic         accumulator_acknowledge;
  logic [31:0]  accumulator_data;
  logic         constellation_request;
  logic         constellation_write;
  logic [5:0]   constellation_address;
  logic [23:0]  constellation_write_data;
  logic         constellation_acknowledge;
  logic [23:0]  constellation_read_data;

  rrg_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .request                   (request),
    .request_write             (request_write),
    .request_address           (request_address),
    .request_data              (request_data),
    .acknowledge               (acknowledge),
    .acknowledge_data          (acknowledge_data),
    .acknowledge_error         (acknowledge_error),
    .irq_level                 (irq_level),
    .link_enable               (link_enable),
    .link_step                 (link_step),
    .link_select               (link_select),
    .link_delay                (link_delay),
    .link_toggle               (link_toggle),
    .link_toggle_id            (link_toggle_id),
    .status_set                (status_set),
    .clipped_set               (residual_clipped),
    .accumulator_request       (accumulator_request),
    .accumulator_index         (accumulator_index),
    .accumulator_acknowledge   (accumulator_acknowledge),
    .accumulator_data          (accumulator_data),
    .constellation_request     (constellation_request),
    .constellation_write       (constellation_write),
    .constellation_address     (constellation_address),
    .constellation_write_data  (constellation_write_data),
    .constellation_acknowledge (constellation_acknowledge),
    .constellation_read_data   (constellation_read_data)
  );

  // Symbol intake and ring
  logic         symbol_accept;
  logic [3:0]   symbol_accept_link;
  logic         ring_write;
  logic [3:0]   ring_write_link;
  logic [7:0]   ring_write_slot;
  logic [11:0]  ring_write_symbol;
  logic         ring_write_ready;
  logic         window_request;
  logic [3:0]   window_link;
  logic         window_bank;
  logic [7:0]   window_newest;
  logic [191:0] window_symbols;

  rrg_symbol_intake u_symbol_intake (
    .clk                       (clk),
    .gated_clk                 (intake_clk),
    .rst_n                     (core_rst_n),
    .scan_enable               (scan_enable),
    .symbol_valid              (symbol_valid),
    .symbol_ready              (symbol_ready),
    .symbol_index              (symbol_index),
    .symbol_link               (symbol_link),
    .link_select               (link_select),
    .constellation_request     (constellation_request),
    .constellation_write       (constellation_write),
    .constellation_address     (constellation_address),
    .constellation_write_data  (constellation_write_data),
    .constellation_acknowledge (constellation_acknowledge),
    .constellation_read_data   (constellation_read_data),
    .symbol_accept             (symbol_accept),
    .symbol_accept_link        (symbol_accept_link),
    .ring_write                (ring_write),
    .ring_write_link           (ring_write_link),
    .ring_write_slot           (ring_write_slot),
    .ring_write_symbol         (ring_write_symbol),
    .ring_write_ready          (ring_write_ready),
    .clock_enable              (intake_clock_enable)
  );

  // The window arrives at a fixed distance from its request, so its valid pulse is not needed
  // verilator lint_off PINCONNECTEMPTY
  rrg_symbol_ring u_symbol_ring (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_enable),
    .ring_write        (ring_write),
    .ring_write_link   (ring_write_link),
    .ring_write_slot   (ring_write_slot),
    .ring_write_symbol (ring_write_symbol),
    .ring_write_ready  (ring_write_ready),
    .window_request    (window_request),
    .window_link       (window_link),
    .window_bank       (window_bank),
    .window_newest     (window_newest),
    .window_valid      (),
    .window_symbols    (window_symbols)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Scheduler
  logic [4:0]   delay_write_slot;
  logic [28:0]  delay_write_data;
  logic         delay_read;
  logic [4:0]   delay_read_slot;
  logic         issue_valid;
  sample_info_t issue_info;
  logic         tap_sram_enable;
  logic         tap_sram_write;
  logic [7:0]   tap_sram_address;
  logic [63:0]  tap_sram_read_data;
  logic [63:0]  tap_sram_write_data;
  logic [1:0]   bank_load;
  logic [3:0]   bank_load_word;
  logic [1:0]   bank_fresh;
  logic         writeback_bank;
  logic [3:0]   writeback_word;
  logic         correlator_active;

  rrg_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .composite_valid         (composite_valid),
    .composite_start         (composite_start),
    .composite_link          (composite_link),
    .composite_sample        (composite_sample),
    .link_enable             (link_enable),
    .link_step               (link_step),
    .link_delay              (link_delay),
    .link_toggle             (link_toggle),
    .link_toggle_id          (link_toggle_id),
    .symbol_accept           (symbol_accept),
    .symbol_accept_link      (symbol_accept_link),
    .status_set              (status_set),
    .delay_write_slot        (delay_write_slot),
    .delay_write_data        (delay_write_data),
    .delay_read              (delay_read),
    .delay_read_slot         (delay_read_slot),
    .window_request          (window_request),
    .window_link             (window_link),
    .window_bank             (window_bank),
    .window_newest           (window_newest),
    .issue_valid             (issue_valid),
    .issue_info              (issue_info),
    .tap_sram_enable         (tap_sram_enable),
    .tap_sram_write          (tap_sram_write),
    .tap_sram_address        (tap_sram_address),
    .bank_load               (bank_load),
    .bank_load_word          (bank_load_word),
    .bank_fresh              (bank_fresh),
    .writeback_bank          (writeback_bank),
    .writeback_word          (writeback_word),
    .correlator_active       (correlator_active),
    .accumulator_request     (accumulator_request),
    .pipe_clock_enable       (pipe_clock_enable),
    .bank_clock_enable       (bank_clock_enable),
    .correlator_clock_enable (correlator_clock_enable)
  );

  // Tap SRAM
  logic [63:0] bank0_word;
  logic [63:0] bank1_word;

  assign tap_sram_write_data = writeback_bank ? bank1_word : bank0_word;

  // The scheduler registers the tap SRAM's enable, so its clock gate takes the same register. It is
  // forced on during core reset, like the root clock gates.
  rrg_sram_256x64 u_tap_memory (
    .clk          (clk),
    .clock_enable (tap_sram_enable || !core_rst_n),
    .test_enable  (scan_enable),
    .enable       (tap_sram_enable),
    .write        (tap_sram_write),
    .address      (tap_sram_address),
    .write_data   (tap_sram_write_data),
    .read_data    (tap_sram_read_data)
  );

  // Tap banks
  logic [1:0]          update_valid;
  logic                update_phase;
  logic [1:0]          update_beat;
  logic [LANES*32-1:0] update_taps;
  logic [1023:0]       bank0_taps;
  logic [1023:0]       bank1_taps;

  rrg_tap_bank #(
    .LANES (LANES)
  ) u_bank0 (
    .clk          (bank0_clk),
    .load_valid   (bank_load[0]),
    .load_word    (bank_load_word),
    .load_data    (tap_sram_read_data),
    .load_fresh   (bank_fresh[0]),
    .update_valid (update_valid[0]),
    .update_phase (update_phase),
    .update_beat  (update_beat),
    .update_taps  (update_taps),
    .word_select  (writeback_word),
    .word_data    (bank0_word),
    .taps         (bank0_taps)
  );

  rrg_tap_bank #(
    .LANES (LANES)
  ) u_bank1 (
    .clk          (bank1_clk),
    .load_valid   (bank_load[1]),
    .load_word    (bank_load_word),
    .load_data    (tap_sram_read_data),
    .load_fresh   (bank_fresh[1]),
    .update_valid (update_valid[1]),
    .update_phase (update_phase),
    .update_beat  (update_beat),
    .update_taps  (update_taps),
    .word_select  (writeback_word),
    .word_data    (bank1_word),
    .taps         (bank1_taps)
  );

  // FIR
  logic                operand_valid;
  logic [1:0]          operand_beat;
  logic [LANES*12-1:0] operand_symbols;
  logic                sum_valid;
  logic [23:0]         sum_i;
  logic [23:0]         sum_q;
  sample_info_t        sum_info;

  rrg_fir #(
    .LANES (LANES)
  ) u_fir (
    .clk             (pipe_clk),
    .rst_n           (core_rst_n),
    .issue_valid     (issue_valid),
    .issue_info      (issue_info),
    .window_symbols  (window_symbols),
    .bank0_taps      (bank0_taps),
    .bank1_taps      (bank1_taps),
    .operand_valid   (operand_valid),
    .operand_beat    (operand_beat),
    .operand_symbols (operand_symbols),
    .sum_valid       (sum_valid),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .sum_info        (sum_info)
  );

  // Residual
  logic         error_valid;
  logic [11:0]  error_i;
  logic [11:0]  error_q;
  sample_info_t error_info;

  rrg_residual u_residual (
    .clk              (pipe_clk),
    .rst_n            (core_rst_n),
    .delay_write_slot (delay_write_slot),
    .delay_write_data (delay_write_data),
    .delay_read       (delay_read),
    .delay_read_slot  (delay_read_slot),
    .sum_valid        (sum_valid),
    .sum_i            (sum_i),
    .sum_q            (sum_q),
    .sum_info         (sum_info),
    .error_valid      (error_valid),
    .error_i          (error_i),
    .error_q          (error_q),
    .error_info       (error_info),
    .residual_valid   (residual_valid),
    .residual_clipped (residual_clipped),
    .residual_start   (residual_start),
    .residual_link    (residual_link),
    .residual_sample  (residual_sample)
  );

  // Tap update
  logic                term_valid;
  logic [1:0]          term_beat;
  logic [3:0]          term_link;
  logic                term_phase;
  logic [1:0]          term_tag;
  logic [LANES*22-1:0] terms;

  rrg_tap_update #(
    .LANES (LANES)
  ) u_tap_update (
    .clk             (pipe_clk),
    .rst_n           (core_rst_n),
    .error_valid     (error_valid),
    .error_i         (error_i),
    .error_q         (error_q),
    .error_info      (error_info),
    .operand_valid   (operand_valid),
    .operand_beat    (operand_beat),
    .operand_symbols (operand_symbols),
    .bank0_taps      (bank0_taps),
    .bank1_taps      (bank1_taps),
    .update_valid    (update_valid),
    .update_phase    (update_phase),
    .update_beat     (update_beat),
    .update_taps     (update_taps),
    .term_valid      (term_valid),
    .term_beat       (term_beat),
    .term_link       (term_link),
    .term_phase      (term_phase),
    .term_tag        (term_tag),
    .terms           (terms)
  );

  // Correlator
  rrg_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                     (correlator_clk),
    .rst_n                   (core_rst_n),
    .scan_enable             (scan_enable),
    .term_valid              (term_valid),
    .term_beat               (term_beat),
    .term_link               (term_link),
    .term_phase              (term_phase),
    .term_tag                (term_tag),
    .terms                   (terms),
    .accumulator_request     (accumulator_request),
    .accumulator_index       (accumulator_index),
    .accumulator_acknowledge (accumulator_acknowledge),
    .accumulator_data        (accumulator_data),
    .active                  (correlator_active)
  );

endmodule
