// Symbol ring

module rrg_symbol_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         ring_write,
  input  logic [3:0]   ring_write_link,
  input  logic [7:0]   ring_write_slot,
  input  logic [11:0]  ring_write_symbol,
  output logic         ring_write_ready,
  input  logic         window_request,
  input  logic [3:0]   window_link,
  input  logic         window_bank,
  input  logic [7:0]   window_newest,
  output logic         window_valid,
  output logic [191:0] window_symbols
);

  localparam int ENTRIES = 6;

  // Words waiting for their SRAM
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][3:0]   entry_link;
  logic [ENTRIES-1:0][5:0]   entry_word;
  logic [ENTRIES-1:0][47:0]  entry_data;

  // Word being filled, per link
  logic [15:0][2:0][11:0]    staging;
  logic [15:0][7:0]          next_slot;

  // Window pipeline
  logic                      read_first;
  logic                      read_second;
  logic                      assemble;
  logic                      finish;
  logic [7:0]                window_start;
  logic [3:0][1:0]           memory_step;
  logic [3:0][5:0]           request_word;
  logic [3:0]                first_link;
  logic [5:0]                first_word;
  logic [1:0]                first_offset;
  logic [3:0][7:0]           first_address;
  logic [7:0]                second_address;
  logic [1:0]                second_memory;
  logic [3:0]                second_link;
  logic [5:0]                second_word;
  logic [1:0]                second_offset;
  logic [3:0][47:0]          held_word;
  logic                      last_hit;
  logic [47:0]               last_data;
  logic [1:0]                last_memory;
  logic [1:0]                last_offset;

  // Word of the doubled SRAM kept for each tap bank
  logic [1:0]                kept_valid;
  logic [1:0][3:0]           kept_link;
  logic [1:0][5:0]           kept_word;
  logic [1:0][47:0]          kept_data;
  logic [1:0]                kept_overwritten;
  logic                      pending_load;
  logic                      expected_valid;
  logic [3:0]                expected_link;
  logic [5:0]                expected_word;
  logic                      take_first;
  logic                      take_last;
  logic                      first_bank;
  logic                      first_take_first;
  logic                      first_take_last;
  logic                      second_bank;
  logic                      second_take_first;
  logic                      second_take_last;
  logic                      load_second;
  logic                      keep_load;
  logic [3:0]                keep_link;
  logic [5:0]                keep_word;
  logic                      keep_drained;

  // SRAM ports
  logic [3:0]                memory_enable;
  logic [3:0]                memory_write;
  logic [3:0][7:0]           memory_address;
  logic [3:0][63:0]          memory_write_data;
  logic [3:0][63:0]          memory_read_data;
  logic [3:0]                memory_clock_enable;
  logic [3:0]                memory_clock_enable_next;
  logic [ENTRIES-1:0][1:0]   entry_memory_next;

  // Write and drain selection
  logic [1:0]                write_position;
  logic                      word_complete;
  logic [47:0]               complete_data;
  logic [ENTRIES-1:0]        free_select;
  logic [3:0][ENTRIES-1:0]   drain_select;
  logic [3:0]                memory_busy;
  logic [ENTRIES-1:0]        entry_valid_next;
  logic [3:0]                occupancy;

  // Window lookup
  logic [35:0]               link_staging;
  logic [5:0]                link_word;
  logic [4:0][5:0]           window_word;
  logic [4:0]                word_hit;
  logic [4:0][47:0]          word_data;
  logic [19:0][11:0]         window_line;

  // Take a symbol, completing the word at position 3
  assign write_position = ring_write_slot[1:0];
  assign word_complete = ring_write && write_position == 2'd3;
  assign complete_data = {ring_write_symbol, staging[ring_write_link]};

  // Clock each link's word and slot only when a symbol of that link arrives
  // Each 12-bit position loads on its own, too few bits for a gate from synthesis, so without these
  // gates the words and slots would take every edge of the free clock. Like the root gates, each gate
  // is forced on during core reset, so that the slots clear.
  for (genvar link = 0; link < 16; link++) begin : g_link
    logic             link_clk;
    logic [2:0][11:0] word;
    logic [7:0]       slot;

    rrg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((ring_write && ring_write_link == 4'(link)) || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (ring_write && ring_write_link == 4'(link) && write_position != 2'd3) begin
        word[write_position] <= ring_write_symbol;
      end
    end

    always_ff @(posedge link_clk) begin
      if (!rst_n) begin
        slot <= '0;
      end else if (ring_write && ring_write_link == 4'(link)) begin
        slot <= ring_write_slot + 8'd1;
      end
    end

    assign staging[link] = word;
    assign next_slot[link] = slot;
  end

  // Pick a free entry for a completed word
  always_comb begin
    free_select = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_select = '0;
        free_select[i] = 1'b1;
      end
    end
  end

  // Mark the SRAMs that the window reads at the next edge
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      memory_busy[memory] = read_first || (read_second && second_memory == 2'(memory));
    end
  end

  // Pick one waiting word per idle SRAM
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      drain_select[memory] = '0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (entry_valid[i] && entry_word[i][1:0] == 2'(memory) && !memory_busy[memory]) begin
          drain_select[memory] = '0;
          drain_select[memory][i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    entry_valid_next = entry_valid;
    for (int memory = 0; memory < 4; memory++) begin
      entry_valid_next = entry_valid_next & ~drain_select[memory];
    end
    if (word_complete) begin
      entry_valid_next = entry_valid_next | free_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (word_complete && free_select[i]) begin
        entry_link[i] <= ring_write_link;
        entry_word[i] <= ring_write_slot[7:2];
        entry_data[i] <= complete_data;
      end
    end
  end

  // Ready is a credit, and every write is taken even while it is low. It stays high only while five
  // entries are free, because the intake sees it one edge late with four symbols already in its
  // pipeline, and each of them may complete a word.
  always_comb begin
    occupancy = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupancy = occupancy + 4'(entry_valid_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write_ready <= 1'b1;
    end else begin
      ring_write_ready <= occupancy <= 4'(ENTRIES - 5);
    end
  end

  // Drive the SRAMs, reads first
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      memory_enable[memory] = 1'b0;
      memory_write[memory] = 1'b0;
      memory_address[memory] = first_address[memory];
      memory_write_data[memory] = '0;
      if (read_first) begin
        memory_enable[memory] = 1'b1;
      end else if (read_second && second_memory == 2'(memory)) begin
        memory_enable[memory] = 1'b1;
        memory_address[memory] = second_address;
      end else begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (drain_select[memory][i]) begin
            memory_enable[memory] = 1'b1;
            memory_write[memory] = 1'b1;
            memory_address[memory] = {entry_link[i], entry_word[i][5:2]};
            memory_write_data[memory] = {16'h0000, entry_data[i]};
          end
        end
      end
    end
  end

  // Clock enables of the SRAMs, a cycle ahead
  // An SRAM is enabled at an edge for the first window read (all four), for the second window read
  // (one), and otherwise for the drain of a word waiting for it. The drain is refused only while a
  // window read holds the same SRAM, so the SRAM is enabled exactly when a read is due or a word for
  // it waits. All three are known from the next state a cycle ahead, so each clock gate takes its
  // enable straight from a register.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_memory_next[i] = (word_complete && free_select[i]) ? ring_write_slot[3:2] : entry_word[i][1:0];
    end
    for (int memory = 0; memory < 4; memory++) begin
      memory_clock_enable_next[memory] = window_request
        || (read_first && first_offset != 2'd0 && !first_take_first && !first_take_last
            && first_word[1:0] == 2'(memory));
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid_next[i] && entry_memory_next[i] == 2'(memory)) begin
          memory_clock_enable_next[memory] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_clock_enable <= '0;
    end else begin
      memory_clock_enable <= memory_clock_enable_next;
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    // Forced on during core reset, like the root clock gates
    rrg_sram_256x64 u_sram (
      .clk          (clk),
      .clock_enable (memory_clock_enable[memory] || !rst_n),
      .test_enable  (scan_enable),
      .enable       (memory_enable[memory]),
      .write        (memory_write[memory]),
      .address      (memory_address[memory]),
      .write_data   (memory_write_data[memory]),
      .read_data    (memory_read_data[memory])
    );
  end

  // Register the request and the first read addresses. The window starts at word w in SRAM w mod 4,
  // which is read a second time for word w + 4 when the window is not word aligned, unless the
  // bank's kept word is one of the two. The SRAM then reads the other one with the rest.
  assign window_start = window_newest - 8'd15;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      memory_step[memory] = 2'(memory) - window_start[3:2];
      request_word[memory] = window_start[7:2] + {4'h0, memory_step[memory]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
    end else begin
      read_first <= window_request;
    end
  end

  // Find the word that the bank will hold when this window assembles
  // The window before may still be loading it: at this edge, or at the next from its second read.
  // A kept word that a drain overwrites at this edge is dropped, because the window would miss the
  // drained word in the buffer.
  assign pending_load = keep_load || read_second;

  always_comb begin
    if (pending_load && second_bank == window_bank) begin
      expected_valid = !(keep_load && keep_drained);
      expected_link = keep_link;
      expected_word = keep_word;
    end else begin
      expected_valid = kept_valid[window_bank] && !kept_overwritten[window_bank];
      expected_link = kept_link[window_bank];
      expected_word = kept_word[window_bank];
    end
    take_first = window_start[1:0] != 2'd0 && expected_valid && expected_link == window_link
      && expected_word == window_start[7:2];
    take_last = window_start[1:0] != 2'd0 && expected_valid && expected_link == window_link
      && expected_word == window_start[7:2] + 6'd4;
  end

  always_ff @(posedge clk) begin
    if (window_request) begin
      first_link <= window_link;
      first_bank <= window_bank;
      first_word <= window_start[7:2];
      first_offset <= window_start[1:0];
      first_take_first <= take_first;
      first_take_last <= take_last;
      for (int memory = 0; memory < 4; memory++) begin
        if (take_first && memory_step[memory] == 2'd0) begin
          first_address[memory] <= {window_link, request_word[memory][5:2] + 4'd1};
        end else begin
          first_address[memory] <= {window_link, request_word[memory][5:2]};
        end
      end
    end
  end

  // Step the window pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      load_second <= 1'b0;
      assemble <= 1'b0;
      finish <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      read_second <= read_first && first_offset != 2'd0 && !first_take_first && !first_take_last;
      load_second <= read_second;
      assemble <= read_first;
      finish <= assemble;
      window_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (read_first) begin
      second_memory <= first_word[1:0];
      second_address <= {first_link, first_word[5:2] + 4'd1};
      second_link <= first_link;
      second_word <= first_word;
      second_offset <= first_offset;
      second_bank <= first_bank;
      second_take_first <= first_take_first;
      second_take_last <= first_take_last;
    end
  end

  // Find window words still being filled or waiting for their SRAM
  assign link_staging = staging[second_link];
  assign link_word = next_slot[second_link][7:2];

  always_comb begin
    for (int q = 0; q < 5; q++) begin
      window_word[q] = second_word + 6'(q);
      word_hit[q] = 1'b0;
      word_data[q] = '0;
      if (window_word[q] == link_word) begin
        word_hit[q] = 1'b1;
        word_data[q] = {12'h000, link_staging};
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid[i] && entry_link[i] == second_link && entry_word[i] == window_word[q]) begin
          word_hit[q] = 1'b1;
          word_data[q] = entry_data[i];
        end
      end
    end
  end

  // Hold the first four words in window order, and the fifth when it needs no second read
  always_ff @(posedge clk) begin
    if (assemble) begin
      for (int q = 0; q < 4; q++) begin
        if (word_hit[q]) begin
          held_word[q] <= word_data[q];
        end else if (q == 0 && second_take_first) begin
          held_word[q] <= kept_data[second_bank];
        end else begin
          held_word[q] <= memory_read_data[2'(second_word[1:0] + 2'(q))][47:0];
        end
      end
      last_hit <= word_hit[4] || second_take_first || second_take_last;
      if (word_hit[4]) begin
        last_data <= word_data[4];
      end else if (second_take_last) begin
        last_data <= kept_data[second_bank];
      end else begin
        last_data <= memory_read_data[second_word[1:0]][47:0];
      end
      last_memory <= second_word[1:0];
      last_offset <= second_offset;
    end
  end

  // Keep word w + 4 of the doubled SRAM for the bank
  // It is on the SRAM's output in the cycle after its read, which is the first read when word w was
  // kept and the second read otherwise, and the window's registers still name it then.
  assign keep_load = (assemble && second_take_first) || load_second;
  assign keep_link = second_link;
  assign keep_word = second_word + 6'd4;

  // Drop a kept word that a drain overwrites, and skip a load at the edge of its drain
  always_comb begin
    keep_drained = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain_select[keep_word[1:0]][i] && entry_link[i] == keep_link && entry_word[i] == keep_word) begin
        keep_drained = 1'b1;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      kept_overwritten[bank] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (drain_select[kept_word[bank][1:0]][i] && entry_link[i] == kept_link[bank]
            && entry_word[i] == kept_word[bank]) begin
          kept_overwritten[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (keep_load && !keep_drained && second_bank == 1'(bank)) begin
          kept_valid[bank] <= 1'b1;
        end else if (kept_overwritten[bank]) begin
          kept_valid[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (keep_load && !keep_drained && second_bank == 1'(bank)) begin
        kept_link[bank] <= keep_link;
        kept_word[bank] <= keep_word;
        kept_data[bank] <= memory_read_data[second_word[1:0]][47:0];
      end
    end
  end

  // Place symbol newest - j at position j
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        window_line[4*q + p] = held_word[q][12*p +: 12];
      end
    end
    for (int p = 0; p < 4; p++) begin
      window_line[16 + p] = last_hit ? last_data[12*p +: 12] : memory_read_data[last_memory][12*p +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int j = 0; j < 16; j++) begin
        window_symbols[12*j +: 12] <= window_line[5'(last_offset) + 5'(15 - j)];
      end
    end
  end

endmodule
