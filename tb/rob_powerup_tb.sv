// Register port after power-up from a forced or random start, with every reset at its minimum length.
`timescale 1ns/1ps

module rob_powerup_tb;

  // CLOCKS
  // The phases are those of the top-level testbench; tck stays stopped
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.37;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #1.13;
    forever #2.0 rp_clk = ~rp_clk;
  end

  // DUT
  logic rst_n = 1'b1;
  logic rp_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [11:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic [3:0] al_ready;
  logic [3:0] sr_ready;
  logic [3:0] cp_ready;
  logic [3:0] bo_valid;
  logic [165:0] bo_data [4];
  logic tdo;
  logic [19:0] scan_out;

  rob_top dut (
    .clk (clk), .rst_n (rst_n),
    .al0_valid (1'b0), .al1_valid (1'b0), .al2_valid (1'b0), .al3_valid (1'b0),
    .al0_ready (al_ready[0]), .al1_ready (al_ready[1]), .al2_ready (al_ready[2]), .al3_ready (al_ready[3]),
    .al0_data (40'd0), .al1_data (40'd0), .al2_data (40'd0), .al3_data (40'd0),
    .sr0_valid (1'b0), .sr1_valid (1'b0), .sr2_valid (1'b0), .sr3_valid (1'b0),
    .sr0_ready (sr_ready[0]), .sr1_ready (sr_ready[1]), .sr2_ready (sr_ready[2]), .sr3_ready (sr_ready[3]),
    .sr0_data (79'd0), .sr1_data (79'd0), .sr2_data (79'd0), .sr3_data (79'd0),
    .bo0_valid (bo_valid[0]), .bo1_valid (bo_valid[1]), .bo2_valid (bo_valid[2]), .bo3_valid (bo_valid[3]),
    .bo0_ready (1'b1), .bo1_ready (1'b1), .bo2_ready (1'b1), .bo3_ready (1'b1),
    .bo0_data (bo_data[0]), .bo1_data (bo_data[1]), .bo2_data (bo_data[2]), .bo3_data (bo_data[3]),
    .cp0_valid (1'b0), .cp1_valid (1'b0), .cp2_valid (1'b0), .cp3_valid (1'b0),
    .cp0_ready (cp_ready[0]), .cp1_ready (cp_ready[1]), .cp2_ready (cp_ready[2]), .cp3_ready (cp_ready[3]),
    .cp0_data (8'd0), .cp1_data (8'd0), .cp2_data (8'd0), .cp3_data (8'd0),
    .rp_clk (rp_clk), .rp_rst_n (rp_rst_n), .rp_req (rp_req), .rp_ack (rp_ack), .rp_we (rp_we),
    .rp_addr (rp_addr), .rp_wdata (rp_wdata), .rp_rdata (rp_rdata),
    .tck (tck), .tms (tms), .tdi (1'b0), .tdo (tdo), .trst_n (trst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (20'd0), .scan_out (scan_out)
  );

  // LIMITS
  localparam bit [31:0] BLOCK_IDENTITY = 32'h524F_4201;
  // The first access after the resets may wait one rp_clk cycle beyond the two of the reset
  // synchronizer. The core side's request synchronizer can hold the power-up request until 2 ns
  // before rp_rst_n rises, so an access of the power-up state can start that late. No release
  // reads a table after rst_n, so even a table access ends 5 clk cycles later, and the busy level
  // has crossed back by the fourth rp_clk edge after the rise. The access then takes at most the
  // 8 rp_clk cycles of a status access.
  localparam int FIRST_BOUND = 12;
  localparam int STATUS_BOUND = 8;
  // 8 rp_clk cycles and 20 clk cycles of waiting for the table
  localparam int TABLE_BOUND = 13;
  // 2,000 clk cycles
  localparam int WATCH = 500;

  int errors = 0;
  int edges_high = 0;

  task automatic fail(string text);
    $display("POWERUP FAIL at %0.2f ns: %s", $realtime, text);
    errors++;
  endtask

  // rp_clk edges since rp_rst_n rose
  always @(posedge rp_clk) begin
    if (rp_rst_n)
      edges_high++;
    else
      edges_high = 0;
  end

  // Once rp_rst_n has acted, rp_ack rises only for a request
  int edges_low = 0;
  bit last_ack = 1'b0;
  bit last_req = 1'b0;

  always @(negedge rp_clk) begin
    if (!rp_rst_n)
      edges_low++;
    if (edges_low >= 4 && rp_ack !== 1'b0 && !last_ack && !last_req)
      fail("rp_ack rose without a request");
    last_ack = rp_ack === 1'b1;
    last_req = rp_req;
  end

  // FORCED START
  // The request high and the core side busy with no stage active. Held by that request through
  // rst_n, the core side must still fall idle. The register side's synchronizers hold their inputs'
  // levels, so that the request lasts until rp_rst_n acts. The forces last over the first rising
  // edge of both clocks, since Verilator's release does not keep the forced value of every flop.
  // The flops then hold the forced state themselves, except a busy level taken from the stages.
  bit forced;

  initial begin
    forced = $test$plusargs("forced");
    if (forced) begin
      force dut.u_regs.port_request = 1'b1;
      force dut.u_regs.u_request_sync.first_stage = 1'b1;
      force dut.u_regs.u_request_sync.second_stage = 1'b1;
      force dut.u_regs.core_busy = 1'b1;
      force dut.u_regs.core_ack = 1'b0;
      force dut.u_regs.execute = 1'b0;
      force dut.u_regs.table_wait = 1'b0;
      force dut.u_regs.u_ack_sync.first_stage = 1'b0;
      force dut.u_regs.u_ack_sync.second_stage = 1'b0;
      force dut.u_port_reset_sync.first_stage = 1'b1;
      force dut.u_port_reset_sync.second_stage = 1'b1;
      #3.5;
      release dut.u_regs.port_request;
      release dut.u_regs.u_request_sync.first_stage;
      release dut.u_regs.u_request_sync.second_stage;
      release dut.u_regs.core_busy;
      release dut.u_regs.core_ack;
      release dut.u_regs.execute;
      release dut.u_regs.table_wait;
      release dut.u_regs.u_ack_sync.first_stage;
      release dut.u_regs.u_ack_sync.second_stage;
      release dut.u_port_reset_sync.first_stage;
      release dut.u_port_reset_sync.second_stage;
      #0.1;
      if (dut.u_regs.port_request !== 1'b1 || dut.u_regs.request_seen !== 1'b1 || dut.u_regs.core_ack !== 1'b0
          || dut.u_regs.execute !== 1'b0 || dut.u_regs.table_wait !== 1'b0)
        fail("bench: the forced start state did not hold after its release");
    end
  end

  // REGISTER HOST
  // Drives after a falling edge of rp_clk and counts the rising edges to the acknowledge
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, input int bound,
                        input bit from_rise, output bit [31:0] read_data);
    int waited;
    int edges;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    waited = 0;
    while (rp_ack !== 1'b1 && waited < WATCH) begin
      @(negedge rp_clk);
      waited++;
    end
    read_data = rp_rdata;
    edges = from_rise ? edges_high : waited;
    if (rp_ack !== 1'b1) begin
      fail($sformatf("no rp_ack for the %s of %h within %0d rp_clk cycles", kind, address, WATCH));
      finish();
    end
    if (from_rise)
      $display("rp_ack %0d rp_clk cycles after rp_rst_n rose", edges);
    if (edges > bound)
      fail($sformatf("rp_ack for the %s of %h after %0d rp_clk cycles, beyond %0d", kind, address, edges, bound));
    rp_req = 1'b0;
    waited = 0;
    while (rp_ack !== 1'b0 && waited < STATUS_BOUND) begin
      @(negedge rp_clk);
      waited++;
    end
    if (rp_ack !== 1'b0)
      fail($sformatf("rp_ack stays high %0d rp_clk cycles after rp_req fell", waited));
  endtask

  task automatic finish();
    if (errors == 0)
      $display("POWERUP PASS");
    else
      $display("POWERUP FAIL: %0d errors", errors);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    string order;
    bit [31:0] value;
    if (!$value$plusargs("order=%s", order))
      order = "together";
    if (order != "together" && order != "core_first") begin
      fail($sformatf("bench: unknown order %s", order));
      finish();
    end
    $display("power-up %s, resets %s", forced ? "forced" : "random", order);

    // trst_n for 10 ns, released with tms high
    #1.0;
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;

    // The fall is clear of every clk and rp_clk edge
    @(posedge rp_clk);
    @(posedge clk);
    repeat ($urandom_range(2))
      @(posedge clk);
    #(0.15 + 0.7 * $urandom_range(999) / 1000.0);
    rst_n = 1'b0;
    if (order == "together")
      rp_rst_n = 1'b0;
    #4.0;
    rst_n = 1'b1;
    if (order == "together") begin
      #12.0;
    end else begin
      @(posedge rp_clk);
      #(0.5 + 3.0 * $urandom_range(999) / 1000.0);
      rp_rst_n = 1'b0;
      #16.0;
    end
    rp_rst_n = 1'b1;

    // Reads in the first rp_clk cycle after the resets
    @(negedge rp_clk);
    if (rp_ack !== 1'b0)
      fail("rp_ack high after rp_rst_n");
    access(1'b0, 12'h000, 32'd0, FIRST_BOUND, 1'b1, value);
    if (value !== BLOCK_IDENTITY)
      fail($sformatf("ID reads %h, expected %h", value, BLOCK_IDENTITY));
    @(negedge rp_clk);
    access(1'b0, 12'hAAA, 32'd0, TABLE_BOUND, 1'b0, value);

    // A table word written and read back
    @(negedge rp_clk);
    access(1'b1, 12'hA12, 32'h0123_4567, TABLE_BOUND, 1'b0, value);
    @(negedge rp_clk);
    access(1'b1, 12'hA13, 32'h89AB_CDEF, TABLE_BOUND, 1'b0, value);
    @(negedge rp_clk);
    access(1'b0, 12'hA12, 32'd0, TABLE_BOUND, 1'b0, value);
    if (value !== 32'h0123_4567)
      fail($sformatf("ATTR_LO 1, 9 reads %h, expected 01234567", value));
    @(negedge rp_clk);
    access(1'b0, 12'hA13, 32'd0, TABLE_BOUND, 1'b0, value);
    if (value !== 32'h89AB_CDEF)
      fail($sformatf("ATTR_HI 1, 9 reads %h, expected 89abcdef", value));
    @(negedge rp_clk);
    access(1'b0, 12'h000, 32'd0, STATUS_BOUND, 1'b0, value);
    if (value !== BLOCK_IDENTITY)
      fail($sformatf("ID reads %h, expected %h", value, BLOCK_IDENTITY));
    finish();
  end

  // WATCHDOG
  initial begin
    #10000.0;
    fail("watchdog: the sequence did not finish within 10 us");
    finish();
  end

endmodule
