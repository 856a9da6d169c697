// Register port: four-phase handshake in rp_clk, register map and attribute window in clk.
module rob_regs (
  // REGISTER PORT
  input  logic              rp_clk,
  input  logic              rp_rst_n,
  input  logic              rp_req,
  input  logic              rp_we,
  input  logic [11:0]       rp_addr,
  input  logic [31:0]       rp_wdata,
  output logic              rp_ack,
  output logic [31:0]       rp_rdata,

  // CORE
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_held,

  // EVENTS AND STATUS
  input  logic [3:0]        view_busy,
  input  logic [3:0]        return_dropped,
  input  logic [3:0]        completion_dropped,
  input  logic [3:0]        corrected,
  input  logic [3:0]        released,
  input  logic [3:0][7:0]   released_primitive,
  input  logic [3:0][6:0]   scoreboard_used,
  input  logic [3:0][9:0]   credits,

  // ATTRIBUTE WINDOW
  output logic              access_request,
  output logic              access_write,
  output logic              access_high,
  output logic [1:0]        access_view,
  output logic [7:0]        access_index,
  output logic [63:0]       access_data,
  input  logic              access_done,
  input  logic [31:0]       access_read_data
);

  localparam logic [31:0] BlockIdentity = 32'h524F_4201;

  // REGISTER SIDE
  logic        port_request;
  logic        port_ack;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [31:0] port_read_data;
  logic        port_capture;
  logic        port_finish;
  logic        held_clock;
  logic        port_read_clock;
  logic        core_ack_seen;
  logic        core_busy_seen;

  // CORE SIDE
  logic        request_seen;
  logic        core_busy;
  logic        core_ack;
  logic        execute;
  logic        table_wait;
  logic        start;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_data;
  logic [31:0] core_read_data;
  logic [31:0] read_value;
  logic        table_access;
  logic        capture_clock;
  logic        core_read_clock;
  logic [31:0] staging;
  logic [2:0]  group;
  logic [1:0]  index;

  // REGISTER SIDE HANDSHAKE
  // A new request is taken only when the core side reports idle, which also covers a core access
  // that is still finishing after rp_rst_n
  rob_sync u_ack_sync (
    .clk      (rp_clk),
    .data_in  (core_ack),
    .data_out (core_ack_seen)
  );

  rob_sync u_busy_sync (
    .clk      (rp_clk),
    .data_in  (core_busy),
    .data_out (core_busy_seen)
  );

  assign port_capture = rp_req & ~port_request & ~port_ack & ~core_ack_seen & ~core_busy_seen;
  assign port_finish = port_request & core_ack_seen;

  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      port_request <= 1'b0;
      port_ack <= 1'b0;
    end else begin
      port_request <= port_capture | (port_request & ~core_ack_seen);
      port_ack <= port_finish | (port_ack & rp_req);
    end
  end

  rob_clock_gate u_held_gate (
    .clk       (rp_clk),
    .enable    (port_capture),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write <= rp_we;
    held_address <= rp_addr;
    held_data <= rp_wdata;
  end

  rob_clock_gate u_port_read_gate (
    .clk       (rp_clk),
    .enable    (port_finish),
    .scan_en   (scan_en),
    .gated_clk (port_read_clock)
  );

  always_ff @(posedge port_read_clock) begin
    port_read_data <= core_read_data;
  end

  assign rp_ack = port_ack;
  assign rp_rdata = port_read_data;

  // CORE SIDE HANDSHAKE
  // While its synchronized request is high the core side ignores rst_n, so an access in flight
  // completes once; a request that comes during the reset starts after it. Until rp_rst_n has
  // acted, that request is the register side's power-up value and may be high through the whole of
  // rst_n, so the core side may keep any power-up state. Its stages then run out on their own: an
  // access stage ends (a table access within the attribute window's bound), the acknowledge falls
  // with the request, and the busy level is taken afresh each cycle from the stages, so it is never
  // high with no stage active. Once the cleared request has crossed, no access starts until the
  // register side takes a request, and it takes none until the busy level has crossed back low.
  rob_sync u_request_sync (
    .clk      (clk),
    .data_in  (port_request),
    .data_out (request_seen)
  );

  assign start = ~core_busy & request_seen & rst_n;
  assign table_access = core_address[11] & ~(core_write & ~core_address[0]);

  always_ff @(posedge clk) begin
    if (!rst_n && !request_seen) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      execute <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      execute <= start;
      table_wait <= (execute & table_access) | (table_wait & ~access_done);
      core_ack <= (execute & ~table_access) | (table_wait & access_done) | (core_ack & request_seen);
      core_busy <= start | execute | table_wait | (core_ack & request_seen);
    end
  end

  rob_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  // The held fields stay unchanged while the synchronized request is high
  always_ff @(posedge capture_clock) begin
    core_write <= held_write;
    core_address <= held_address;
    core_data <= held_data;
  end

  rob_clock_gate u_core_read_gate (
    .clk       (clk),
    .enable    ((execute & ~table_access) | (table_wait & access_done)),
    .scan_en   (scan_en),
    .gated_clk (core_read_clock)
  );

  always_ff @(posedge core_read_clock) begin
    core_read_data <= table_wait ? access_read_data : read_value;
  end

  // ATTRIBUTE WINDOW
  assign access_request = table_wait;
  assign access_write = core_write;
  assign access_high = core_address[0];
  assign access_view = core_address[10:9];
  assign access_index = core_address[8:1];
  assign access_data = {core_data, staging};

  always_ff @(posedge clk) begin
    if (execute & core_write & (core_address[11] & ~core_address[0])) begin
      staging <= core_data;
    end
  end

  // EVENT INPUTS
  logic [3:0]      busy_q;
  logic            held_q;
  logic [3:0]      return_dropped_q;
  logic [3:0]      completion_dropped_q;
  logic [3:0]      corrected_q;
  logic [3:0][6:0] used_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      held_q <= 1'b1;
      return_dropped_q <= '0;
      completion_dropped_q <= '0;
      corrected_q <= '0;
      used_q <= '0;
    end else begin
      busy_q <= view_busy;
      held_q <= core_held;
      return_dropped_q <= return_dropped;
      completion_dropped_q <= completion_dropped;
      corrected_q <= corrected;
      used_q <= scoreboard_used;
    end
  end

  // ERROR FLAGS
  // An event in the cycle of a clearing write stays flagged
  logic [11:0] error_flags;
  logic [11:0] error_clear;

  assign error_clear = (execute & core_write & (core_address == 12'h002)) ? core_data[11:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {corrected_q, completion_dropped_q, return_dropped_q};
    end
  end

  // COUNTERS
  // The peak loads from the same input and edge as the held count, so a read never sees the count above it
  logic [3:0][15:0] corrected_count;
  logic [3:0][15:0] return_drop_count;
  logic [3:0][15:0] completion_drop_count;
  logic [3:0]       primitive_valid;
  logic [3:0][7:0]  released_index;
  logic [3:0][6:0]  used_peak;

  for (genvar view = 0; view < 4; view++) begin : g_view
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        corrected_count[view] <= '0;
        return_drop_count[view] <= '0;
        completion_drop_count[view] <= '0;
        primitive_valid[view] <= 1'b0;
        released_index[view] <= '0;
        used_peak[view] <= '0;
      end else begin
        if (corrected_q[view] && (corrected_count[view] != '1)) begin
          corrected_count[view] <= corrected_count[view] + 16'd1;
        end
        if (return_dropped_q[view] && (return_drop_count[view] != '1)) begin
          return_drop_count[view] <= return_drop_count[view] + 16'd1;
        end
        if (completion_dropped_q[view] && (completion_drop_count[view] != '1)) begin
          completion_drop_count[view] <= completion_drop_count[view] + 16'd1;
        end
        if (released[view]) begin
          primitive_valid[view] <= 1'b1;
          released_index[view] <= released_primitive[view];
        end
        if (scoreboard_used[view] > used_peak[view]) begin
          used_peak[view] <= scoreboard_used[view];
        end
      end
    end
  end

  // READ MULTIPLEXER
  assign group = core_address[4:2];
  assign index = core_address[1:0];

  always_comb begin
    read_value = '0;
    if (core_address[11:5] == '0) begin
      case (group)
        3'd0: begin
          case (index)
            2'd0: read_value = BlockIdentity;
            2'd1: read_value = {27'd0, held_q, busy_q};
            2'd2: read_value = {20'd0, error_flags};
            default: read_value = '0;
          endcase
        end
        3'd1: read_value = {16'd0, corrected_count[index]};
        3'd2: read_value = {16'd0, return_drop_count[index]};
        3'd3: read_value = {16'd0, completion_drop_count[index]};
        3'd4: read_value = {23'd0, primitive_valid[index], released_index[index]};
        3'd5: read_value = {9'd0, used_peak[index], 9'd0, used_q[index]};
        3'd6: read_value = {22'd0, credits[index]};
        default: read_value = '0;
      endcase
    end
  end

endmodule
