`timescale 1ns/1ps
module mbist_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h1B07_E54B;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b0010;
  localparam logic [3:0] MBIST_STATUS = 4'b0011;
  localparam int RUN_CYCLES = 3000;

  // CLOCKS
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b0;
  always #0.5 clk = ~clk;
  always #2 rp_clk = ~rp_clk;
  always #10 if (tck_running) tck = ~tck;

  int clk_cycles = 0;
  always @(posedge clk) clk_cycles++;

  // TOP
  logic rst_n = 1'bx;
  logic rp_rst_n = 1'bx;
  logic trst_n = 1'bx;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [3:0] al_ready;
  logic [3:0] sr_ready;
  logic [3:0] cp_ready;
  logic [3:0] bo_valid;
  logic [165:0] bo_data [4];
  logic rp_ack;
  logic [31:0] rp_rdata;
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
    .rp_clk (rp_clk), .rp_rst_n (rp_rst_n), .rp_req (1'b0), .rp_ack (rp_ack), .rp_we (1'b0),
    .rp_addr (12'd0), .rp_wdata (32'd0), .rp_rdata (rp_rdata),
    .tck (tck), .tms (tms), .tdi (tdi), .tdo (tdo), .trst_n (trst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (20'd0), .scan_out (scan_out)
  );

  // TAP ACCESS
  // The tester changes tms and tdi at the falling edge of tck and samples tdo at the rising edge
  task automatic step(input logic mode, input logic data, output logic seen);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    seen = tdo;
  endtask

  task automatic idle(input int count);
    logic seen;
    repeat (count) step(1'b0, 1'b0, seen);
  endtask

  // From Run-Test/Idle through Shift, Update and back to Run-Test/Idle, least significant bit first
  task automatic scan(input logic ir, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic seen;
    data_out = '0;
    step(1'b1, 1'b0, seen);
    if (ir) begin
      step(1'b1, 1'b0, seen);
    end
    step(1'b0, 1'b0, seen);
    step(1'b0, 1'b0, seen);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], seen);
      data_out[i] = seen;
    end
    step(1'b1, 1'b0, seen);
    step(1'b0, 1'b0, seen);
  endtask

  // SEQUENCE
  logic [31:0] captured;
  int errors = 0;
  int started;
  int finished;
  initial begin
    #0.25 trst_n = 1'b0;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    #20 trst_n = 1'b1;
    rp_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    tck_running = 1'b1;

    idle(1);
    scan(1'b0, 32, '0, captured);
    $display("IDCODE %08h", captured);
    if (captured !== IDCODE_VALUE) begin
      errors++;
    end

    scan(1'b1, 4, {28'd0, MBIST_CTRL}, captured);
    scan(1'b0, 1, 32'd1, captured);
    started = clk_cycles;
    scan(1'b1, 4, {28'd0, MBIST_STATUS}, captured);

    // Done alone is polled with one shifted bit, the whole status is read once it is set
    captured = '0;
    while (captured[0] !== 1'b1 && clk_cycles - started < 2 * RUN_CYCLES) begin
      scan(1'b0, 1, '0, captured);
    end
    finished = clk_cycles;
    scan(1'b0, 29, '0, captured);
    $display("STATUS done %b fail %07h after %0d clk cycles", captured[0], captured[28:1], finished - started);
    $display("RESULT errors %0d", errors);
    $finish;
  end

endmodule
