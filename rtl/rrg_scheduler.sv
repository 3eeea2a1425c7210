// Burst scheduler

module rrg_scheduler
  import rrg_pkg::sample_info_t;
#(
  parameter int LANES = rrg_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         composite_valid,
  input  logic         composite_start,
  input  logic [3:0]   composite_link,
  input  logic [23:0]  composite_sample,

  input  logic [15:0]  link_enable,
  input  logic [47:0]  link_step,
  input  logic [127:0] link_delay,
  input  logic         link_toggle,
  input  logic [3:0]   link_toggle_id,

  input  logic         symbol_accept,
  input  logic [3:0]   symbol_accept_link,

  output logic [5:0]   status_set,

  output logic [4:0]   delay_write_slot,
  output logic [28:0]  delay_write_data,
  output logic         delay_read,
  output logic [4:0]   delay_read_slot,

  output logic         window_request,
  output logic [3:0]   window_link,
  output logic         window_bank,
  output logic [7:0]   window_newest,

  output logic         issue_valid,
  output sample_info_t issue_info,

  output logic         tap_sram_enable,
  output logic         tap_sram_write,
  output logic [7:0]   tap_sram_address,
  output logic [1:0]   bank_load,
  output logic [3:0]   bank_load_word,
  output logic [1:0]   bank_fresh,
  output logic         writeback_bank,
  output logic [3:0]   writeback_word,

  input  logic         correlator_active,
  input  logic         accumulator_request,
  output logic         pipe_clock_enable,
  output logic [1:0]   bank_clock_enable,
  output logic         correlator_clock_enable
);

  localparam int BEATS = rrg_pkg::beats_for(LANES);

  // Clock hold times after the starting edge
  localparam int PIPE_HOLD = rrg_pkg::FIR_START + 2 * BEATS + 7;
  localparam int BANK_HOLD = rrg_pkg::FIR_START + 2 * BEATS + 3;
  localparam int CORRELATOR_HOLD = rrg_pkg::FIR_START + 2 * BEATS + 5;

  // Cycles from a burst's close until its last update has landed
  localparam int DRAIN_CYCLES = rrg_pkg::FIR_START + 2 * BEATS + 3;

  // Slot offsets of delay line and descriptors
  localparam int READ_OFFSET = rrg_pkg::LATENCY - 3;
  localparam logic [3:0] DESCRIPTOR_WRITE = 4'd3;
  localparam logic [3:0] DESCRIPTOR_WINDOW = 4'(rrg_pkg::FIR_START - rrg_pkg::WINDOW_LATENCY - 3);
  localparam logic [3:0] DESCRIPTOR_ISSUE = 4'(rrg_pkg::FIR_START - 3);
  localparam logic [4:0] LAST_POSITION = 5'(rrg_pkg::BURST_LENGTH - 1);

  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_OPEN = 2'd1;
  localparam logic [1:0] BANK_DRAIN = 2'd2;
  localparam logic [1:0] BANK_WRITEBACK = 2'd3;

  // Count slots while samples are in flight. The descriptor and read slots are counters of
  // their own, a fixed distance behind, to keep subtractors off the buffer paths.
  logic [4:0] time_slot;
  logic [3:0] descriptor_in;
  logic [3:0] descriptor_window;
  logic [3:0] descriptor_issue;
  logic [4:0] read_slot;
  logic [5:0] pipe_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_slot <= '0;
      descriptor_in <= -DESCRIPTOR_WRITE;
      descriptor_window <= -DESCRIPTOR_WINDOW;
      descriptor_issue <= -DESCRIPTOR_ISSUE;
      read_slot <= -5'(READ_OFFSET);
    end else if (pipe_hold != '0) begin
      time_slot <= time_slot + 5'd1;
      descriptor_in <= descriptor_in + 4'd1;
      descriptor_window <= descriptor_window + 4'd1;
      descriptor_issue <= descriptor_issue + 4'd1;
      read_slot <= read_slot + 5'd1;
    end
  end

  // Capture the composite input
  logic        in_valid;
  logic        in_start;
  logic [3:0]  in_link;
  logic [23:0] in_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= composite_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (composite_valid) begin
      in_start <= composite_start;
      in_link <= composite_link;
      in_sample <= composite_sample;
    end
  end

  assign delay_write_slot = time_slot;
  assign delay_write_data = {in_start, in_link, in_sample};

  // Check the sample rate
  logic [1:0] gap;
  logic       rate_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= 2'(BEATS);
    end else if (in_valid) begin
      gap <= 2'd1;
    end else if (gap != 2'(BEATS)) begin
      gap <= gap + 2'd1;
    end
  end

  assign rate_error = in_valid && (gap < 2'(BEATS));

  // Frame bursts
  logic       burst_open;
  logic [3:0] burst_link;
  logic [4:0] burst_next;
  logic       counted;
  logic       opens;
  logic       continues;
  logic       orphan;

  assign counted = in_valid && !rate_error;
  assign opens = counted && in_start;
  assign continues = counted && !in_start && burst_open && (in_link == burst_link);
  assign orphan = counted && !in_start && !continues;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
    end else if (opens) begin
      burst_open <= 1'b1;
    end else if (continues && burst_next == LAST_POSITION) begin
      burst_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (opens) begin
      burst_link <= in_link;
      burst_next <= 5'd1;
    end else if (continues) begin
      burst_next <= burst_next + 5'd1;
    end
  end

  // Register the framed sample
  logic       f_valid;
  logic       f_member;
  logic       f_start;
  logic       f_close;
  logic       f_last;
  logic [4:0] f_position;
  logic [3:0] f_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_member <= 1'b0;
      f_start <= 1'b0;
      f_close <= 1'b0;
      f_last <= 1'b0;
    end else begin
      f_valid <= in_valid;
      f_member <= opens || continues;
      f_start <= opens;
      f_close <= opens && burst_open;
      f_last <= continues && burst_next == LAST_POSITION;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      f_position <= opens ? 5'd0 : burst_next;
      f_link <= in_link;
    end
  end

  // Bank and engine state
  logic [1:0] bank_state [2];
  logic [1:0] tag_valid;
  logic [3:0] tag_link [2];
  logic [5:0] drain_count [2];
  logic       load_active;
  logic       load_bank;
  logic [3:0] load_link;
  logic [3:0] load_word;
  logic       writeback_active;
  logic       writeback_target;
  logic [3:0] writeback_next;
  logic       read_bank;

  // Current burst
  logic        b_enable;
  logic        b_has_bank;
  logic        b_bank;
  logic [2:0]  b_step;
  logic [1:0]  b_tag;
  logic [15:0] b_base;

  // Per-link state
  logic [15:0] symbol_count [rrg_pkg::LINKS];
  logic [7:0]  symbol_fill [rrg_pkg::LINKS];
  logic [15:0] link_base [rrg_pkg::LINKS];
  logic [15:0] fresh;

  // Look up a starting link
  logic [15:0] toggled;
  logic        link_on;
  logic [2:0]  link_step_now;
  logic        fresh_now;
  logic [1:0]  claim;
  logic [1:0]  can_take;

  assign toggled = link_toggle ? (16'd1 << link_toggle_id) : 16'd0;
  assign link_on = link_enable[f_link];
  assign link_step_now = link_step[3 * f_link +: 3];
  assign fresh_now = fresh[f_link] || toggled[f_link];

  // A start that needs the SRAM gets no free bank while another load runs, because one port
  // cannot finish both loads before the FIR reads the taps.
  for (genvar k = 0; k < 2; k++) begin : g_bank_match
    assign claim[k] = tag_valid[k] && (tag_link[k] == f_link) && !toggled[f_link];
    assign can_take[k] = (bank_state[k] == BANK_FREE) && (fresh_now || !load_active);
  end

  // Choose the bank of a start
  logic start_now;
  logic claimed;
  logic taking;
  logic chosen;
  logic got_bank;
  logic load_start;
  logic close_now;

  assign start_now = f_valid && f_start;

  always_comb begin
    claimed = 1'b0;
    taking = 1'b0;
    chosen = 1'b0;
    if (start_now && link_on) begin
      if (claim[0]) begin
        claimed = 1'b1;
      end else if (claim[1]) begin
        claimed = 1'b1;
        chosen = 1'b1;
      end else if (can_take[0]) begin
        taking = 1'b1;
      end else if (can_take[1]) begin
        taking = 1'b1;
        chosen = 1'b1;
      end
    end
  end

  assign got_bank = claimed || taking;
  assign load_start = taking && !fresh_now;
  assign close_now = f_valid && (f_close || f_last) && b_has_bank;

  // Write back drained banks, pausing whenever a start may load
  logic writeback_ok;
  logic writeback_writes;
  logic writeback_finish;
  logic port_for_load;

  assign port_for_load = start_now || load_active;
  assign writeback_ok = writeback_active && (bank_state[writeback_target] == BANK_WRITEBACK)
                        && tag_valid[writeback_target];
  assign writeback_writes = writeback_ok && !port_for_load;
  assign writeback_finish = writeback_writes && (writeback_next == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
    end else if (!writeback_ok) begin
      writeback_active <= 1'b0;
      if (bank_state[0] == BANK_WRITEBACK && tag_valid[0]) begin
        writeback_active <= 1'b1;
        writeback_target <= 1'b0;
        writeback_next <= 4'd0;
      end else if (bank_state[1] == BANK_WRITEBACK && tag_valid[1]) begin
        writeback_active <= 1'b1;
        writeback_target <= 1'b1;
        writeback_next <= 4'd0;
      end
    end else if (writeback_writes) begin
      writeback_next <= writeback_next + 4'd1;
      if (writeback_next == 4'd15) begin
        writeback_active <= 1'b0;
      end
    end
  end

  // Load banks from the tap SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
    end else if (load_start) begin
      load_active <= 1'b1;
    end else if (load_active && load_word == 4'd15) begin
      load_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_bank <= chosen;
      load_link <= f_link;
      load_word <= 4'd1;
    end else if (load_active) begin
      load_word <= load_word + 4'd1;
    end
  end

  // Drive the tap SRAM. A start reads its first word before its bank is chosen, and the word is
  // kept only if the start took a bank that loads.
  logic read_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_sram_enable <= 1'b0;
      tap_sram_write <= 1'b0;
    end else begin
      tap_sram_enable <= port_for_load || writeback_writes;
      tap_sram_write <= !port_for_load && writeback_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (load_active) begin
      tap_sram_address <= {load_link, load_word};
      read_first <= 1'b0;
      read_bank <= load_bank;
    end else if (start_now) begin
      tap_sram_address <= {f_link, 4'd0};
      read_first <= 1'b1;
    end else if (writeback_writes) begin
      tap_sram_address <= {tag_link[writeback_target], writeback_next};
      writeback_bank <= writeback_target;
      writeback_word <= writeback_next;
    end
  end

  // Write loaded words and start values
  logic [1:0] load_next;
  logic [1:0] fresh_next;

  for (genvar k = 0; k < 2; k++) begin : g_bank_load
    assign load_next[k] = tap_sram_enable && !tap_sram_write
                          && (read_first ? load_active && load_bank == 1'(k) : read_bank == 1'(k));
    assign fresh_next[k] = taking && fresh_now && (chosen == 1'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_load <= '0;
      bank_fresh <= '0;
    end else begin
      bank_load <= load_next;
      bank_fresh <= fresh_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_load_word <= tap_sram_address[3:0];
  end

  // Track bank states and owner tags
  for (genvar k = 0; k < 2; k++) begin : g_bank_state
    logic mine;

    assign mine = got_bank && (chosen == 1'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid[k] <= 1'b0;
      end else if (taking && chosen == 1'(k)) begin
        tag_valid[k] <= 1'b1;
      end else if (toggled[tag_link[k]]) begin
        tag_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (taking && chosen == 1'(k)) begin
        tag_link[k] <= f_link;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[k] <= BANK_FREE;
      end else if (mine) begin
        bank_state[k] <= BANK_OPEN;
      end else if (close_now && b_bank == 1'(k)) begin
        bank_state[k] <= BANK_DRAIN;
      end else if (bank_state[k] == BANK_DRAIN && drain_count[k] == '0) begin
        bank_state[k] <= tag_valid[k] ? BANK_WRITEBACK : BANK_FREE;
      end else if (bank_state[k] == BANK_WRITEBACK) begin
        if (!tag_valid[k] || (writeback_finish && writeback_target == 1'(k))) begin
          bank_state[k] <= BANK_FREE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (close_now && b_bank == 1'(k)) begin
        drain_count[k] <= 6'(DRAIN_CYCLES);
      end else if (drain_count[k] != '0) begin
        drain_count[k] <= drain_count[k] - 6'd1;
      end
    end
  end

  // Mark fresh links
  for (genvar link = 0; link < rrg_pkg::LINKS; link++) begin : g_fresh
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh[link] <= 1'b1;
      end else if (taking && fresh_now && f_link == 4'(link)) begin
        fresh[link] <= 1'b0;
      end else if (toggled[link]) begin
        fresh[link] <= 1'b1;
      end
    end
  end

  // Count accepted symbols
  for (genvar link = 0; link < rrg_pkg::LINKS; link++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        symbol_count[link] <= '0;
        symbol_fill[link] <= '0;
      end else if (symbol_accept && symbol_accept_link == 4'(link)) begin
        symbol_count[link] <= symbol_count[link] + 16'd1;
        if (symbol_fill[link] != 8'(rrg_pkg::RING_SPAN)) begin
          symbol_fill[link] <= symbol_fill[link] + 8'd1;
        end
      end
    end
  end

  // Latch the burst at its start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
      b_has_bank <= 1'b0;
      b_tag <= '0;
    end else if (start_now) begin
      b_enable <= link_on;
      b_has_bank <= got_bank;
      b_tag <= b_tag + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      b_bank <= chosen;
      b_step <= link_step_now;
    end
  end

  // Register burst fields and counts
  logic [15:0] offset_now;

  assign offset_now = f_start ? 16'd16 : 16'(f_position[4:1]);

  logic        p2_valid;
  logic        p2_member;
  logic        p2_start;
  logic        p2_phase;
  logic [3:0]  p2_link;
  logic        p2_enable;
  logic        p2_has_bank;
  logic        p2_bank;
  logic [2:0]  p2_step;
  logic [1:0]  p2_tag;
  logic        p2_fresh;
  logic [15:0] p2_count;
  logic [15:0] p2_reach;
  logic [15:0] p2_offset;
  logic [7:0]  p2_fill;
  logic [7:0]  p2_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_member <= 1'b0;
      p2_start <= 1'b0;
    end else begin
      p2_valid <= f_valid;
      p2_member <= f_member;
      p2_start <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid) begin
      p2_phase <= f_position[0];
      p2_link <= f_link;
      p2_enable <= f_start ? link_on : b_enable;
      p2_has_bank <= f_start ? got_bank : b_has_bank;
      p2_bank <= f_start ? chosen : b_bank;
      p2_step <= f_start ? link_step_now : b_step;
      p2_tag <= f_start ? b_tag + 2'd1 : b_tag;
      p2_fresh <= fresh_now;
      p2_count <= symbol_count[f_link];
      p2_reach <= symbol_count[f_link] - 16'd1 - offset_now;
      p2_offset <= offset_now;
      p2_fill <= symbol_fill[f_link];

      // Take DELAY at the stage that takes ENABLE and STEP, so that a LINK write meeting a start
      // gives the burst all old or all new settings.
      p2_delay <= link_delay[8 * f_link +: 8];
    end
  end

  // Compute the window distance
  logic [15:0] base_previous;
  logic [15:0] base_selected;

  logic        p3_valid;
  logic        p3_member;
  logic        p3_start;
  logic [3:0]  p3_link;
  logic        p3_phase;
  logic        p3_enable;
  logic        p3_has_bank;
  logic        p3_bank;
  logic [2:0]  p3_step;
  logic [1:0]  p3_tag;
  logic        p3_fresh;
  logic [7:0]  p3_fill;
  logic        p3_realign_short;
  logic [15:0] p3_newest;
  logic [15:0] p3_distance;
  logic [15:0] p3_realign_base;

  assign base_previous = link_base[p2_link];
  assign base_selected = p2_start ? base_previous : b_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_member <= 1'b0;
      p3_start <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_member <= p2_member;
      p3_start <= p2_start;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_link <= p2_link;
      p3_phase <= p2_phase;
      p3_enable <= p2_enable;
      p3_has_bank <= p2_has_bank;
      p3_bank <= p2_bank;
      p3_step <= p2_step;
      p3_tag <= p2_tag;
      p3_fresh <= p2_fresh;
      p3_fill <= p2_fill;
      p3_realign_short <= {1'b0, p2_delay} + 9'd16 > {1'b0, p2_fill};
      p3_newest <= base_selected + p2_offset;
      p3_distance <= p2_reach - base_selected;
      p3_realign_base <= p2_count - 16'd1 - 16'(p2_delay);
    end
  end

  // Check the window and realign
  logic        ring_full;
  logic        negative;
  logic        short_window;
  logic        under;
  logic        over;
  logic        realign;
  logic        final_under;
  logic        final_over;
  logic [15:0] final_newest;
  logic        checked;
  logic        banked;
  logic        cancellable;

  assign ring_full = p3_fill == 8'(rrg_pkg::RING_SPAN);
  assign negative = p3_distance[15];
  assign short_window = !negative && ({1'b0, p3_distance} + 17'd16 > 17'(p3_fill));
  assign under = negative || (short_window && !ring_full);
  assign over = short_window && ring_full;
  assign realign = p3_fresh || under || over;

  always_comb begin
    if (p3_start && realign) begin
      final_newest = p3_realign_base;
      final_under = p3_realign_short && !ring_full;
      final_over = p3_realign_short && ring_full;
    end else if (p3_start) begin
      final_newest = p3_newest;
      final_under = 1'b0;
      final_over = 1'b0;
    end else begin
      final_newest = p3_newest;
      final_under = under;
      final_over = over;
    end
  end

  // A start sets the base with or without a bank. A sample without a bank has set no_bank
  // already, so only a banked one reports its window.
  assign checked = p3_valid && p3_member && p3_enable;
  assign banked = checked && p3_has_bank;
  assign cancellable = banked && !final_under && !final_over;

  // Keep the base of each link
  always_ff @(posedge clk) begin
    if (checked && p3_start) begin
      link_base[p3_link] <= final_newest;
      b_base <= final_newest;
    end
  end

  // Pulse the status bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_set <= '0;
    end else begin
      status_set[0] <= f_valid && f_member && !(f_start ? link_on : b_enable);
      status_set[1] <= (opens && burst_open) || orphan;
      status_set[2] <= rate_error;
      status_set[3] <= f_valid && f_member && (f_start ? link_on && !got_bank : b_enable && !b_has_bank);
      status_set[4] <= banked && final_under;
      status_set[5] <= banked && final_over;
    end
  end

  // Store descriptors by acceptance slot
  logic [15:0]  descriptor_valid;
  sample_info_t descriptor_info [16];
  logic [7:0]   descriptor_newest [16];
  sample_info_t stage_info;

  assign stage_info.tag = p3_tag;
  assign stage_info.link = p3_link;
  assign stage_info.step = p3_step;
  assign stage_info.phase = p3_phase;
  assign stage_info.bank = p3_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= '0;
    end else begin
      if (cancellable || descriptor_valid[descriptor_in]) begin
        descriptor_valid[descriptor_in] <= cancellable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cancellable) begin
      descriptor_info[descriptor_in] <= stage_info;
      descriptor_newest[descriptor_in] <= final_newest[7:0];
    end
  end

  // Request the window from the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_request <= 1'b0;
    end else begin
      window_request <= descriptor_valid[descriptor_window];
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_valid[descriptor_window]) begin
      window_link <= descriptor_info[descriptor_window].link;
      window_bank <= descriptor_info[descriptor_window].bank;
      window_newest <= descriptor_newest[descriptor_window];
    end
  end

  // Issue the sample to the FIR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= descriptor_valid[descriptor_issue];
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_valid[descriptor_issue]) begin
      issue_info <= descriptor_info[descriptor_issue];
    end
  end

  // Read the delay line
  logic [READ_OFFSET-1:0] sample_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_line <= '0;
      delay_read <= 1'b0;
    end else if (in_valid || sample_line != '0 || delay_read) begin
      sample_line <= {sample_line[READ_OFFSET-2:0], in_valid};
      delay_read <= sample_line[READ_OFFSET-1];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_line[READ_OFFSET-1]) begin
      delay_read_slot <= read_slot;
    end
  end

  // Hold the root clock-gate enables, counted from a registered copy of the decision
  logic issued;
  logic issued_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= cancellable;
    end
  end

  always_ff @(posedge clk) begin
    if (cancellable) begin
      issued_bank <= p3_bank;
    end
  end

  logic [5:0] pipe_hold_next;
  logic [5:0] bank_hold [2];
  logic [5:0] bank_hold_next [2];
  logic [5:0] correlator_hold;
  logic [5:0] correlator_hold_next;

  assign pipe_hold_next = composite_valid ? 6'(PIPE_HOLD)
                          : (pipe_hold != '0) ? pipe_hold - 6'd1 : '0;
  assign correlator_hold_next = issued ? 6'(CORRELATOR_HOLD)
                                : (correlator_hold != '0) ? correlator_hold - 6'd1 : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_hold <= '0;
      correlator_hold <= '0;
      pipe_clock_enable <= 1'b1;
      correlator_clock_enable <= 1'b1;
    end else begin
      pipe_hold <= pipe_hold_next;
      correlator_hold <= correlator_hold_next;
      pipe_clock_enable <= pipe_hold_next != '0;
      correlator_clock_enable <= (correlator_hold_next != '0) || correlator_active || accumulator_request;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank_clock
    assign bank_hold_next[k] = (issued && issued_bank == 1'(k)) ? 6'(BANK_HOLD)
                               : (bank_hold[k] != '0) ? bank_hold[k] - 6'd1 : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_hold[k] <= '0;
        bank_clock_enable[k] <= 1'b1;
      end else begin
        bank_hold[k] <= bank_hold_next[k];
        bank_clock_enable[k] <= (bank_hold_next[k] != '0) || load_next[k] || fresh_next[k];
      end
    end
  end

endmodule
