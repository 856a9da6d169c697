// Power-up of the register port from any start state, with the resets at their minimum lengths.
module regs_powerup (
  input  wire        grant_free,
  input  wire [31:0] read_data_free,
  input  wire [3:0]  events_free,
  input  wire [6:0]  used_free,
  input  wire [9:0]  credits_free
);

  // ORDER 0: rst_n and rp_rst_n fall together; 1: rst_n over before rp_rst_n falls;
  // 2: rp_rst_n over before rst_n falls
  parameter ORDER = 0;

  // CLOCKS
  // One step is 0.5 ns: clk toggles every step, rp_clk every four. The phase of rp_clk against clk
  // is free at the start.
  reg        clk = 1'b0;
  reg  [2:0] phase;
  reg  [9:0] step = 10'd0;
  wire       rp_clk = phase[2];

  always @($global_clock) begin
    clk <= !clk;
    phase <= phase + 3'd1;
    if (step != 10'h3FF)
      step <= step + 10'd1;
  end

  // RESETS
  localparam integer RST_FALL = (ORDER == 2) ? 40 : 0;
  localparam integer RST_RISE = RST_FALL + 8;
  localparam integer RP_FALL = (ORDER == 1) ? 16 : 0;
  localparam integer RP_RISE = RP_FALL + 32;
  localparam integer BOTH_HIGH = (RST_RISE > RP_RISE) ? RST_RISE : RP_RISE;

  wire rst_n = !(step >= RST_FALL && step < RST_RISE);
  wire rp_rst_n = !(step >= RP_FALL && step < RP_RISE);

  wire clk_rst_n;
  wire port_rst_n;

  rob_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (clk_rst_n)
  );

  rob_sync u_port_reset_sync (
    .clk      (rp_clk),
    .data_in  (rp_rst_n),
    .data_out (port_rst_n)
  );

  // HOST
  // An ID read eight clk cycles after both resets are high, then an attribute read
  localparam integer REQUEST_AT = BOTH_HIGH + 16;
  reg  [2:0]  host_state = 3'd0;
  reg  [9:0]  attribute_at = 10'd0;
  wire        rp_ack;
  wire [31:0] rp_rdata;
  wire        rp_req = (host_state == 3'd1) || (host_state == 3'd3);
  wire [11:0] rp_addr = (host_state == 3'd3) ? 12'h802 : 12'h000;

  always @(posedge rp_clk) begin
    case (host_state)
      3'd0: if (step >= REQUEST_AT) host_state <= 3'd1;
      3'd1: if (rp_ack) host_state <= 3'd2;
      3'd2: if (!rp_ack) begin host_state <= 3'd3; attribute_at <= step; end
      3'd3: if (rp_ack) host_state <= 3'd4;
      default: ;
    endcase
  end

  // ATTRIBUTE WINDOW
  // The access handshake of rob_attr, with the table's grant free but never held back for more
  // than 17 cycles of waiting, the forced release stop
  wire        access_request;
  wire        access_write;
  wire        access_high;
  wire [1:0]  access_view;
  wire [7:0]  access_index;
  wire [63:0] access_data;
  reg         access_taken;
  reg         granted;
  reg         done_q;
  reg  [4:0]  pending_cycles;
  wire        access_pending = access_request && !access_taken;
  wire        access_grant = access_pending && grant_free;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      access_taken <= 1'b0;
      granted <= 1'b0;
      done_q <= 1'b0;
      pending_cycles <= 5'd0;
    end else begin
      access_taken <= access_request && (access_taken || access_grant);
      granted <= access_grant;
      done_q <= granted;
      pending_cycles <= (access_pending && !access_grant) ? pending_cycles + 5'd1 : 5'd0;
    end
  end

  always @* begin
    if (clk_rst_n && access_pending && pending_cycles >= 5'd17)
      assume (grant_free);
  end

  // DESIGN
  rob_regs u_regs (
    .rp_clk             (rp_clk),
    .rp_rst_n           (port_rst_n),
    .rp_req             (rp_req),
    .rp_we              (1'b0),
    .rp_addr            (rp_addr),
    .rp_wdata           (32'h0),
    .rp_ack             (rp_ack),
    .rp_rdata           (rp_rdata),
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (1'b0),
    .core_held          (1'b0),
    .view_busy          (events_free),
    .return_dropped     (events_free),
    .completion_dropped (events_free),
    .corrected          (events_free),
    .released           (events_free),
    .released_primitive ({4{used_free, 1'b0}}),
    .scoreboard_used    ({4{used_free}}),
    .credits            ({4{credits_free}}),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_high        (access_high),
    .access_view        (access_view),
    .access_index       (access_index),
    .access_data        (access_data),
    .access_done        (done_q),
    .access_read_data   (read_data_free)
  );

  // CHECKS
  // The ID read is answered within DEADLINE steps of the rise of rp_rst_n with the block identity,
  // the attribute read within 8 rp_clk and 20 clk cycles of its request, and rp_ack stays low
  // between the end of rp_rst_n and the first request.
  parameter integer DEADLINE = 148;
  localparam integer ATTRIBUTE_DEADLINE = 64 + 40;

  always @* begin
    if (step >= RP_RISE && host_state == 3'd0)
      assert (!rp_ack);
    if (host_state == 3'd1 && rp_ack)
      assert (rp_rdata == 32'h524F4201);
    if (step == RP_RISE + DEADLINE)
      assert (host_state >= 3'd2);
    if (host_state == 3'd3 && step == attribute_at + ATTRIBUTE_DEADLINE)
      assert (rp_ack);
  end

endmodule
