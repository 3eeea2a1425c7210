// Symbol intake

module rrg_symbol_intake (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        symbol_valid,
  output logic        symbol_ready,
  input  logic [4:0]  symbol_index,
  input  logic [3:0]  symbol_link,
  input  logic [31:0] link_select,
  input  logic        constellation_request,
  input  logic        constellation_write,
  input  logic [5:0]  constellation_address,
  input  logic [23:0] constellation_write_data,
  output logic        constellation_acknowledge,
  output logic [23:0] constellation_read_data,
  output logic        symbol_accept,
  output logic [3:0]  symbol_accept_link,
  output logic        ring_write,
  output logic [3:0]  ring_write_link,
  output logic [7:0]  ring_write_slot,
  output logic [11:0] ring_write_symbol,
  input  logic        ring_write_ready,
  output logic        clock_enable
);

  logic             ready;
  logic             accepted;
  logic [4:0]       accept_index;
  logic             lookup_valid;
  logic [3:0]       lookup_link;
  logic [7:0]       lookup_slot;
  logic             lookup_odd;
  logic [15:0][7:0] write_pointer;
  logic [1:0]       select;
  logic             access_start;
  logic             access_hold;
  logic             access_run;
  logic             access_capture;
  logic             sram_enable;
  logic             sram_write;
  logic [5:0]       sram_address;
  logic [27:0]      sram_write_data;
  // Bits 27:24 of a constellation word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]      sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Accept at the port
  assign symbol_ready = ready && rst_n;
  assign accepted = symbol_valid && symbol_ready;

  // A constellation access takes the SRAM two edges after it starts. Ready drops for one cycle to keep
  // that edge free, because a symbol reads the SRAM one edge after it is accepted. A request still high
  // while the acknowledge is out belongs to the access that has just ended.
  assign access_start = constellation_request && !access_hold && !access_run && !access_capture && !constellation_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ring_write_ready && !access_start;
    end
  end

  // Capture the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_accept <= 1'b0;
    end else begin
      symbol_accept <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      symbol_accept_link <= symbol_link;
      accept_index <= symbol_index;
    end
  end

  // Open the intake clock for the edge after each acceptance, at which the symbol is counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= accepted;
    end
  end

  // Sequence a constellation access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_hold <= 1'b0;
      access_run <= 1'b0;
      access_capture <= 1'b0;
      constellation_acknowledge <= 1'b0;
    end else begin
      access_hold <= access_start;
      access_run <= access_hold;
      access_capture <= access_run;
      constellation_acknowledge <= access_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (access_capture) begin
      constellation_read_data <= sram_read_data[23:0];
    end
  end

  // Look up the point, two points a word
  assign select = link_select[2*symbol_accept_link +: 2];
  assign sram_enable = symbol_accept || access_run;
  assign sram_write = access_run && constellation_write;
  assign sram_address = access_run ? constellation_address : {select, accept_index[4:1]};
  assign sram_write_data = {4'h0, constellation_write_data};

  // The SRAM's own gate passes exactly its accesses, so it takes the free clock like the ring's.
  rrg_sram_64x28 u_constellation (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (sram_enable),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data)
  );

  // Count symbols per link
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (symbol_accept) begin
      write_pointer[symbol_accept_link] <= write_pointer[symbol_accept_link] + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (symbol_accept) begin
      lookup_link <= symbol_accept_link;
      lookup_slot <= write_pointer[symbol_accept_link];
      lookup_odd <= accept_index[0];
    end
  end

  // Hand the point to the ring
  // These stages run on the free clock, so that the intake clock passes one edge a symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      ring_write <= 1'b0;
    end else begin
      lookup_valid <= symbol_accept;
      ring_write <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      ring_write_link <= lookup_link;
      ring_write_slot <= lookup_slot;
      ring_write_symbol <= lookup_odd ? sram_read_data[23:12] : sram_read_data[11:0];
    end
  end

endmodule
