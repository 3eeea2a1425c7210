// Symbol ring

module rrg_symbol_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_write,
  input  logic [3:0]   ring_write_link,
  input  logic [7:0]   ring_write_slot,
  input  logic [11:0]  ring_write_symbol,
  output logic         ring_write_ready,
  input  logic         window_request,
  input  logic [3:0]   window_link,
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
  logic [15:0][35:0]         staging;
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

  // SRAM ports
  logic [3:0]                memory_enable;
  logic [3:0]                memory_write;
  logic [3:0][7:0]           memory_address;
  logic [3:0][63:0]          memory_write_data;
  logic [3:0][63:0]          memory_read_data;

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

  always_ff @(posedge clk) begin
    if (ring_write && write_position != 2'd3) begin
      staging[ring_write_link][12*write_position +: 12] <= ring_write_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= '0;
    end else if (ring_write) begin
      next_slot[ring_write_link] <= ring_write_slot + 8'd1;
    end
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

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    rrg_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (memory_enable[memory]),
      .write      (memory_write[memory]),
      .address    (memory_address[memory]),
      .write_data (memory_write_data[memory]),
      .read_data  (memory_read_data[memory])
    );
  end

  // Register the request and the first read addresses. The window starts at word w in SRAM w mod 4,
  // which is read a second time for word w + 4 when the window is not word aligned.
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

  always_ff @(posedge clk) begin
    if (window_request) begin
      first_link <= window_link;
      first_word <= window_start[7:2];
      first_offset <= window_start[1:0];
      for (int memory = 0; memory < 4; memory++) begin
        first_address[memory] <= {window_link, request_word[memory][5:2]};
      end
    end
  end

  // Step the window pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      assemble <= 1'b0;
      finish <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      read_second <= read_first && first_offset != 2'd0;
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

  // Hold the first four words in window order
  always_ff @(posedge clk) begin
    if (assemble) begin
      for (int q = 0; q < 4; q++) begin
        held_word[q] <= word_hit[q] ? word_data[q] : memory_read_data[2'(second_word[1:0] + 2'(q))][47:0];
      end
      last_hit <= word_hit[4];
      last_data <= word_data[4];
      last_memory <= second_word[1:0];
      last_offset <= second_offset;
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
