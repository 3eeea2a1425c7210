// Register file

module rrg_registers #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  // Write data outside every register field is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         acknowledge,
  output logic [31:0]  acknowledge_data,
  output logic         acknowledge_error,
  output logic         irq_level,
  output logic [15:0]  link_enable,
  output logic [47:0]  link_step,
  output logic [31:0]  link_select,
  output logic [127:0] link_delay,
  output logic         link_toggle,
  output logic [3:0]   link_toggle_id,
  input  logic [5:0]   status_set,
  input  logic         clipped_set,
  output logic         accumulator_request,
  output logic [8:0]   accumulator_index,
  input  logic         accumulator_acknowledge,
  input  logic [31:0]  accumulator_data,
  output logic         constellation_request,
  output logic         constellation_write,
  output logic [5:0]   constellation_address,
  output logic [23:0]  constellation_write_data,
  input  logic         constellation_acknowledge,
  input  logic [23:0]  constellation_read_data
);

  localparam int BEATS = (16 + LANES - 1) / LANES;
  // The revision byte of ID comes from the metal-programmable tie cells of rrg_revision
  localparam logic [23:0] IDENTIFIER_HIGH = 24'h52_5247;
  localparam logic [31:0] LANES_WORD = {24'h0, 4'(BEATS), 4'(LANES)};
  localparam logic [11:0] TIMEOUT = 12'd4095;
  // A read taken at the edge that withdraws it is answered two cycles later
  localparam logic [11:0] CLOSING_WAIT = 12'd1;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] EXECUTE = 3'd1;
  localparam logic [2:0] CONSTELLATION = 3'd2;
  localparam logic [2:0] ACCUMULATOR = 3'd3;
  localparam logic [2:0] ANSWER = 3'd4;
  localparam logic [2:0] CLOSING = 3'd5;

  logic        request_seen;
  logic        armed;
  logic [2:0]  state;
  logic        access_write;
  logic [9:0]  access_address;
  logic [11:0] access_low;
  logic [11:0] access_high;
  logic [11:0] wait_count;
  logic [7:0]  status;
  logic [7:0]  irq_mask;
  logic [7:0]  revision;
  logic [5:0]  status_pending;
  logic        timeout_set;

  logic        select_id;
  logic        select_status;
  logic        select_mask;
  logic        select_lanes;
  logic        select_link;
  logic        select_constellation;
  logic        select_accumulator;
  logic        access_error;
  logic [3:0]  link;
  logic [31:0] link_value;
  logic [31:0] read_value;
  logic        execute;
  logic [7:0]  status_clear;

  // Read the revision from its tie cells
  rrg_revision u_revision (
    .revision (revision)
  );

  // Synchronize the request
  rrg_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Decode the held address
  assign link = access_address[3:0];
  assign select_id = access_address == 10'h000;
  assign select_status = access_address == 10'h001;
  assign select_mask = access_address == 10'h002;
  assign select_lanes = access_address == 10'h003;
  assign select_link = access_address[9:4] == 6'b000100;
  assign select_constellation = access_address[9:6] == 4'b0100;
  assign select_accumulator = access_address[9];

  always_comb begin
    access_error = 1'b1;
    if (select_status || select_mask || select_link || select_constellation) begin
      access_error = 1'b0;
    end
    if ((select_id || select_lanes || select_accumulator) && !access_write) begin
      access_error = 1'b0;
    end
  end

  // Select read data
  assign link_value = {8'h00,
                       link_delay[8*link +: 8],
                       6'h00,
                       link_select[2*link +: 2],
                       1'b0,
                       link_step[3*link +: 3],
                       3'h0,
                       link_enable[link]};

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = {IDENTIFIER_HIGH, revision};
    end
    if (select_status) begin
      read_value = {24'h0, status};
    end
    if (select_mask) begin
      read_value = {24'h0, irq_mask};
    end
    if (select_lanes) begin
      read_value = LANES_WORD;
    end
    if (select_link) begin
      read_value = link_value;
    end
  end

  // Carry out a register access only while its request still stands
  assign execute = state == EXECUTE && !armed && !access_error;

  // Arm on a low request so that a request left high across a reset is ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (state == IDLE) begin
      armed <= 1'b0;
    end
  end

  // Latch the access as the request arrives
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && armed) begin
      access_write <= request_write;
      access_address <= request_address;
      access_low <= request_data[11:0];
      access_high <= request_data[27:16];
    end
  end

  // Step the handshake. The answer is loaded only as the acknowledge rises and is kept through a
  // core reset, because the bridge can still take it after the reset has cleared the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      constellation_request <= 1'b0;
      accumulator_request <= 1'b0;
      timeout_set <= 1'b0;
      wait_count <= '0;
    end else begin
      timeout_set <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen && armed) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (armed) begin
            state <= IDLE;
          end else if (access_error) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
            acknowledge_error <= 1'b1;
            acknowledge_data <= '0;
          end else if (select_constellation) begin
            state <= CONSTELLATION;
            constellation_request <= 1'b1;
          end else if (select_accumulator) begin
            state <= ACCUMULATOR;
            accumulator_request <= 1'b1;
            wait_count <= '0;
          end else begin
            state <= ANSWER;
            acknowledge <= 1'b1;
            acknowledge_error <= 1'b0;
            acknowledge_data <= access_write ? 32'h0 : read_value;
          end
        end
        CONSTELLATION: begin
          if (constellation_acknowledge) begin
            constellation_request <= 1'b0;
            state <= armed ? IDLE : ANSWER;
            acknowledge <= !armed;
            if (!armed) begin
              acknowledge_error <= 1'b0;
              acknowledge_data <= '0;
              if (!access_write) begin
                acknowledge_data <= {4'h0,
                                     constellation_read_data[23:12],
                                     4'h0,
                                     constellation_read_data[11:0]};
              end
            end
          end
        end
        ACCUMULATOR: begin
          if (accumulator_acknowledge) begin
            accumulator_request <= 1'b0;
            state <= armed ? IDLE : ANSWER;
            acknowledge <= !armed;
            if (!armed) begin
              acknowledge_error <= 1'b0;
              acknowledge_data <= accumulator_data;
            end
          end else if (armed || wait_count == TIMEOUT) begin
            // Withdraw the read when its request has fallen or the count expires. The correlator
            // may have taken it in this cycle or the one before, so wait for its answer.
            accumulator_request <= 1'b0;
            state <= CLOSING;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 12'd1;
          end
        end
        CLOSING: begin
          if (accumulator_acknowledge) begin
            state <= armed ? IDLE : ANSWER;
            acknowledge <= !armed;
            if (!armed) begin
              acknowledge_error <= 1'b0;
              acknowledge_data <= accumulator_data;
            end
          end else if (wait_count == CLOSING_WAIT) begin
            // Time out only a read whose request still stands
            timeout_set <= !armed;
            state <= armed ? IDLE : ANSWER;
            acknowledge <= !armed;
            if (!armed) begin
              acknowledge_error <= 1'b1;
              acknowledge_data <= '0;
            end
          end else begin
            wait_count <= wait_count + 12'd1;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the port addresses and data
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      constellation_write <= access_write;
      constellation_address <= access_address[5:0];
      constellation_write_data <= {access_high, access_low};
      accumulator_index <= access_address[8:0];
    end
  end

  // Write the link table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= '0;
      link_step <= '0;
      link_select <= '0;
      link_delay <= '0;
      link_toggle <= 1'b0;
      link_toggle_id <= '0;
    end else begin
      link_toggle <= 1'b0;
      if (execute && select_link && access_write) begin
        link_enable[link] <= access_low[0];
        link_toggle <= link_enable[link] != access_low[0];
        link_toggle_id <= link;

        // Loop over the links so that every field is written at a constant offset. A write at
        // a variable offset becomes a shift by a negative amount in the netlist, which simulates
        // as zero.
        for (int i = 0; i < 16; i++) begin
          if (link == 4'(i)) begin
            link_step[3*i +: 3] <= access_low[6:4];
            link_select[2*i +: 2] <= access_low[9:8];
            link_delay[8*i +: 8] <= access_high[7:0];
          end
        end
      end
    end
  end

  // Write the interrupt mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_mask <= '0;
    end else if (execute && select_mask && access_write) begin
      irq_mask <= access_low[7:0];
    end
  end

  // Collect status, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= '0;
    end else begin
      status_pending <= status_set;
    end
  end

  assign status_clear = (execute && select_status && access_write) ? access_low[7:0] : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | {clipped_set, timeout_set, status_pending};
    end
  end

  // Register the interrupt level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(status & irq_mask);
    end
  end

endmodule
