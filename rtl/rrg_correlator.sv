// Correlation accumulators

module rrg_correlator
#(
  parameter int LANES = rrg_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_enable,

  input  logic                term_valid,
  input  logic [1:0]          term_beat,
  input  logic [3:0]          term_link,
  input  logic                term_phase,
  input  logic [1:0]          term_tag,
  input  logic [LANES*22-1:0] terms,

  input  logic                accumulator_request,
  input  logic [8:0]          accumulator_index,
  output logic                accumulator_acknowledge,
  output logic [31:0]         accumulator_data,

  output logic                active
);

  localparam int BEATS = rrg_pkg::beats_for(LANES);
  localparam logic [4:0] HOLD_LIMIT = 5'd16;

  // Collect the terms of one sample
  logic [21:0] collect [rrg_pkg::TAPS];

  for (genvar j = 0; j < rrg_pkg::TAPS; j++) begin : g_collect
    localparam int BEAT = j / LANES;
    localparam int LANE = j % LANES;

    always_ff @(posedge clk) begin
      if (term_valid && term_beat == 2'(BEAT)) begin
        collect[j] <= terms[22 * LANE +: 22];
      end
    end
  end

  // Held samples, one slot a phase
  logic [21:0] hold [2][rrg_pkg::TAPS];
  logic [1:0]  hold_valid;
  logic [3:0]  hold_link [2];
  logic [1:0]  hold_tag [2];
  logic [4:0]  hold_age [2];
  logic [1:0]  copy_pending;
  logic [1:0]  expired;

  // Decide the job of a completed sample
  logic       completing;
  logic       phase;
  logic       match;
  logic       pair_now;
  logic       flush_now;
  logic       store_now;
  logic       timeout_now;
  logic       timeout_slot;
  logic       job_second;
  logic       second_slot;
  logic       second_pair;
  logic [3:0] second_link;
  logic       job_start;
  logic       start_slot;
  logic [3:0] start_link;

  assign completing = term_valid && term_beat == 2'(BEATS - 1);
  assign phase = term_phase;
  assign match = hold_valid[phase] && hold_link[phase] == term_link && hold_tag[phase] == term_tag;
  assign pair_now = completing && match;
  assign flush_now = completing && hold_valid[phase] && !match;
  assign store_now = completing && !match;

  for (genvar p = 0; p < 2; p++) begin : g_expired
    assign expired[p] = hold_valid[p] && !copy_pending[p] && hold_age[p] == HOLD_LIMIT;
  end

  // A timeout flush waits for a cycle with no term arriving, so no completion can take its reads
  assign timeout_now = !term_valid && !job_second && (expired[0] || expired[1]);
  assign timeout_slot = !expired[0];

  assign job_start = pair_now || flush_now || timeout_now;
  assign start_slot = timeout_now ? timeout_slot : phase;
  assign start_link = pair_now ? term_link : hold_link[start_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_second <= 1'b0;
    end else begin
      job_second <= job_start;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      second_slot <= start_slot;
      second_pair <= pair_now;
      second_link <= start_link;
    end
  end

  // Update the held slots
  for (genvar p = 0; p < 2; p++) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[p] <= 1'b0;
        copy_pending[p] <= 1'b0;
      end else begin
        copy_pending[p] <= store_now && phase == 1'(p);
        if (store_now && phase == 1'(p)) begin
          hold_valid[p] <= 1'b1;
        end else if (pair_now && phase == 1'(p)) begin
          hold_valid[p] <= 1'b0;
        end else if (timeout_now && timeout_slot == 1'(p)) begin
          hold_valid[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (store_now && phase == 1'(p)) begin
        hold_link[p] <= term_link;
        hold_tag[p] <= term_tag;
        hold_age[p] <= '0;
      end else if (hold_age[p] != HOLD_LIMIT) begin
        hold_age[p] <= hold_age[p] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (copy_pending[p]) begin
        hold[p] <= collect;
      end
    end
  end

  // Accept a firmware access
  logic       armed;
  logic       sweep_active;
  logic       firmware_now;
  logic [1:0] firmware_memory;
  logic [5:0] firmware_address;

  assign firmware_now = accumulator_request && armed && !sweep_active && !job_start && !job_second;
  assign firmware_memory = accumulator_index[2:1];
  assign firmware_address = {accumulator_index[8:4], accumulator_index[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!accumulator_request) begin
      armed <= 1'b1;
    end else if (firmware_now) begin
      armed <= 1'b0;
    end
  end

  // Clear all words after reset
  logic [63:0] cleared;
  logic [5:0]  sweep_word;
  logic        sweep_write;
  logic [3:0]  write_busy;

  assign sweep_write = sweep_active && (write_busy == '0) && !cleared[sweep_word];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_active && write_busy == '0) begin
      sweep_word <= sweep_word + 6'd1;
      if (sweep_word == 6'd63) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Words that the datapath reads before the sweep reaches them start from zero, and the sweep
  // then passes them by. A word swept at the edge of its read still returns the old contents.
  logic       datapath_read;
  logic [5:0] datapath_address;
  logic [3:0] read_busy;
  logic [5:0] stage_word [4];
  logic       swept;
  logic [5:0] swept_word;

  assign datapath_read = job_start || job_second;
  assign datapath_address = job_start ? {start_link, start_slot, 1'b0} : {second_link, second_slot, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swept <= 1'b0;
    end else begin
      swept <= sweep_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_write) begin
      swept_word <= sweep_word;
    end
  end

  for (genvar w = 0; w < 64; w++) begin : g_cleared
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cleared[w] <= 1'b0;
      end else if (sweep_write && sweep_word == 6'(w)) begin
        cleared[w] <= 1'b1;
      end else if (sweep_active && read_busy[0] && stage_word[0] == 6'(w)) begin
        cleared[w] <= 1'b1;
      end
    end
  end

  // Add two terms in order, saturating after each. Both sums are formed at once and the first
  // overflow picks the result, to keep the path after the SRAM short.
  function automatic logic [15:0] add_twice(input logic [15:0] total, input logic [10:0] first,
                                            input logic [10:0] second);
    logic signed [17:0] partial;
    logic signed [17:0] both;
    logic signed [17:0] result;
    partial = 18'($signed(total)) + 18'($signed(first));
    both = 18'($signed(total)) + 18'($signed(first)) + 18'($signed(second));
    if (partial > 18'sd32767) begin
      result = 18'sd32767 + 18'($signed(second));
    end else if (partial < -18'sd32768) begin
      result = -18'sd32768 + 18'($signed(second));
    end else begin
      result = both;
    end
    if (result > 18'sd32767) begin
      return 16'h7fff;
    end else if (result < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return result[15:0];
    end
  endfunction

  // Run one read-modify-write pipeline per SRAM
  logic        acknowledge_next [4];
  logic [31:0] data_next [4];
  logic [3:0]  forward_busy;
  logic        read_half;

  always_ff @(posedge clk) begin
    if (firmware_now) begin
      read_half <= accumulator_index[0];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_memory
    localparam int EVEN_LOW = 2 * s;
    localparam int EVEN_HIGH = 8 + 2 * s;

    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_mask;
    logic [63:0] write_data;
    logic        firmware_here;
    logic [21:0] second_even;
    logic [21:0] second_odd;
    logic [21:0] first_even;
    logic [21:0] first_odd;
    logic        pair;
    logic        slot;

    // Pick the terms of this memory's two taps
    assign firmware_here = firmware_now && firmware_memory == 2'(s);
    assign pair = job_start ? pair_now : second_pair;
    assign slot = job_start ? start_slot : second_slot;

    always_comb begin
      if (job_start) begin
        second_even = pair ? collect[EVEN_LOW] : hold[slot][EVEN_LOW];
        second_odd = pair ? collect[EVEN_LOW + 1] : hold[slot][EVEN_LOW + 1];
        first_even = pair ? hold[slot][EVEN_LOW] : '0;
        first_odd = pair ? hold[slot][EVEN_LOW + 1] : '0;
      end else begin
        second_even = pair ? collect[EVEN_HIGH] : hold[slot][EVEN_HIGH];
        second_odd = pair ? collect[EVEN_HIGH + 1] : hold[slot][EVEN_HIGH + 1];
        first_even = pair ? hold[slot][EVEN_HIGH] : '0;
        first_odd = pair ? hold[slot][EVEN_HIGH + 1] : '0;
      end
    end

    assign read_enable = datapath_read || firmware_here;
    assign read_address = datapath_read ? datapath_address : firmware_address;

    // Register the read stage
    logic        stage_valid;
    logic        stage_clear;
    logic [5:0]  stage_address;
    logic [21:0] stage_first_even;
    logic [21:0] stage_second_even;
    logic [21:0] stage_first_odd;
    logic [21:0] stage_second_odd;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
        stage_clear <= 1'b0;
      end else begin
        stage_valid <= read_enable;
        stage_clear <= !datapath_read && firmware_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        stage_address <= read_address;
        stage_first_even <= first_even;
        stage_second_even <= second_even;
        stage_first_odd <= first_odd;
        stage_second_odd <= second_odd;
      end
    end

    // Forward words that are not yet written
    logic        near_valid;
    logic [5:0]  near_address;
    logic [63:0] near_data;
    logic [63:0] near_mask;
    logic        far_valid;
    logic [5:0]  far_address;
    logic [63:0] far_data;
    logic        unswept;
    logic [63:0] base;
    logic [63:0] updated;
    logic [63:0] mask;

    assign unswept = !cleared[stage_address] || (swept && swept_word == stage_address);

    always_comb begin
      if (near_valid && near_address == stage_address) begin
        base = near_data;
      end else if (far_valid && far_address == stage_address) begin
        base = far_data;
      end else if (unswept) begin
        base = '0;
      end else begin
        base = read_data;
      end
    end

    // Add the terms, or clear the named accumulator
    always_comb begin
      if (stage_clear && read_half) begin
        updated = {32'd0, base[31:0]};
        mask = {32'hffff_ffff, 32'd0};
      end else if (stage_clear) begin
        updated = {base[63:32], 32'd0};
        mask = {32'd0, 32'hffff_ffff};
      end else begin
        updated[15:0] = add_twice(base[15:0], stage_first_even[10:0], stage_second_even[10:0]);
        updated[31:16] = add_twice(base[31:16], stage_first_even[21:11], stage_second_even[21:11]);
        updated[47:32] = add_twice(base[47:32], stage_first_odd[10:0], stage_second_odd[10:0]);
        updated[63:48] = add_twice(base[63:48], stage_first_odd[21:11], stage_second_odd[21:11]);
        mask = '1;
      end
    end

    assign acknowledge_next[s] = stage_valid && stage_clear;
    assign data_next[s] = read_half ? base[63:32] : base[31:0];

    // Register the write stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_valid <= 1'b0;
        far_valid <= 1'b0;
      end else begin
        near_valid <= stage_valid;
        far_valid <= near_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid) begin
        near_address <= stage_address;
        near_data <= updated;
        near_mask <= mask;
      end
      if (near_valid) begin
        far_address <= near_address;
        far_data <= near_data;
      end
    end

    assign read_busy[s] = stage_valid;
    assign stage_word[s] = stage_address;
    assign write_busy[s] = near_valid;
    assign forward_busy[s] = far_valid;
    assign write_enable = near_valid || sweep_write;
    assign write_address = near_valid ? near_address : sweep_word;
    assign write_data = near_valid ? near_data : '0;
    assign write_mask = near_valid ? near_mask : '1;

    // Each port's clock gate opens at that port's accesses, and throughout core reset
    rrg_sram_64x64_1r1w u_memory (
      .clk           (clk),
      .clock_force   (!rst_n),
      .test_enable   (scan_enable),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_mask    (write_mask),
      .write_data    (write_data)
    );
  end

  // Acknowledge a firmware read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_acknowledge <= 1'b0;
    end else begin
      accumulator_acknowledge <= acknowledge_next[0] || acknowledge_next[1] || acknowledge_next[2]
                                 || acknowledge_next[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (acknowledge_next[s]) begin
        accumulator_data <= data_next[s];
      end
    end
  end

  assign active = (hold_valid != '0) || (copy_pending != '0) || job_second || (read_busy != '0)
                  || (write_busy != '0) || (forward_busy != '0) || sweep_active || !armed
                  || accumulator_acknowledge;

endmodule
