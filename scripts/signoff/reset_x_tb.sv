`timescale 1ns/1ps
module reset_x_tb;

  // CLOCKS
  // tck never toggles, so trst_n alone must reset the TAP
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic tck = 1'b0;
  always #0.5 clk = ~clk;
  always #2 rp_clk = ~rp_clk;

  // RESETS
  // Unknown at power-up. The TAP flops reset on the fall of trst_n, so it must fall from the
  // unknown level rather than start low.
  logic rst_n = 1'bx;
  logic rp_rst_n = 1'bx;
  logic trst_n = 1'bx;

  // PORTS
  // Every valid and request is low, as after the neighbours' own reset, while data stays unknown
  logic [39:0] al_data [4];
  logic [78:0] sr_data [4];
  logic [7:0] cp_data [4];
  logic [3:0] al_ready;
  logic [3:0] sr_ready;
  logic [3:0] cp_ready;
  logic [3:0] bo_valid;
  logic [165:0] bo_data [4];
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic tdo;
  logic [19:0] scan_out;

  initial begin
    for (int view = 0; view < 4; view++) begin
      al_data[view] = 'x;
      sr_data[view] = 'x;
      cp_data[view] = 'x;
    end
  end

  rob_top dut (
    .clk (clk), .rst_n (rst_n),
    .al0_valid (1'b0), .al1_valid (1'b0), .al2_valid (1'b0), .al3_valid (1'b0),
    .al0_ready (al_ready[0]), .al1_ready (al_ready[1]), .al2_ready (al_ready[2]), .al3_ready (al_ready[3]),
    .al0_data (al_data[0]), .al1_data (al_data[1]), .al2_data (al_data[2]), .al3_data (al_data[3]),
    .sr0_valid (1'b0), .sr1_valid (1'b0), .sr2_valid (1'b0), .sr3_valid (1'b0),
    .sr0_ready (sr_ready[0]), .sr1_ready (sr_ready[1]), .sr2_ready (sr_ready[2]), .sr3_ready (sr_ready[3]),
    .sr0_data (sr_data[0]), .sr1_data (sr_data[1]), .sr2_data (sr_data[2]), .sr3_data (sr_data[3]),
    .bo0_valid (bo_valid[0]), .bo1_valid (bo_valid[1]), .bo2_valid (bo_valid[2]), .bo3_valid (bo_valid[3]),
    .bo0_ready (1'b1), .bo1_ready (1'b1), .bo2_ready (1'b1), .bo3_ready (1'b1),
    .bo0_data (bo_data[0]), .bo1_data (bo_data[1]), .bo2_data (bo_data[2]), .bo3_data (bo_data[3]),
    .cp0_valid (1'b0), .cp1_valid (1'b0), .cp2_valid (1'b0), .cp3_valid (1'b0),
    .cp0_ready (cp_ready[0]), .cp1_ready (cp_ready[1]), .cp2_ready (cp_ready[2]), .cp3_ready (cp_ready[3]),
    .cp0_data (cp_data[0]), .cp1_data (cp_data[1]), .cp2_data (cp_data[2]), .cp3_data (cp_data[3]),
    .rp_clk (rp_clk), .rp_rst_n (rp_rst_n), .rp_req (1'b0), .rp_ack (rp_ack), .rp_we (1'bx),
    .rp_addr (12'hxxx), .rp_wdata (32'hxxxxxxxx), .rp_rdata (rp_rdata),
    .tck (tck), .tms (1'bx), .tdi (1'bx), .tdo (tdo), .trst_n (trst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (20'hxxxxx), .scan_out (scan_out)
  );

  // CONTROL OUTPUTS
  function automatic string unknown_outputs();
    string names = "";
    for (int view = 0; view < 4; view++) begin
      if ($isunknown(al_ready[view])) names = {names, $sformatf(" al%0d_ready", view)};
      if ($isunknown(sr_ready[view])) names = {names, $sformatf(" sr%0d_ready", view)};
      if ($isunknown(cp_ready[view])) names = {names, $sformatf(" cp%0d_ready", view)};
      if ($isunknown(bo_valid[view])) names = {names, $sformatf(" bo%0d_valid", view)};
    end
    if ($isunknown(rp_ack)) names = {names, " rp_ack"};
    if ($isunknown(tdo)) names = {names, " tdo"};
    return names;
  endfunction

  // SCAN OUTPUTS
  // Reported, not judged: each bit is the last flop of a chain, which may have no reset
  function automatic string unknown_scan_bits();
    string bits = "";
    for (int chain = 0; chain < 20; chain++) begin
      if ($isunknown(scan_out[chain])) bits = {bits, $sformatf(" %0d", chain)};
    end
    if (bits == "") bits = " none";
    return bits;
  endfunction

  // SEQUENCE
  // Each reset at its minimum length: rst_n for 4 clk cycles and rp_rst_n for 4 rp_clk
  // cycles, with trst_n low from the start and never released
  string unknown;
  int checked = 0;
  int failed = 0;
  initial begin
    #0.25 trst_n = 1'b0;
    #3 rst_n = 1'b0;
    rp_rst_n = 1'b0;
    #4 rst_n = 1'b1;
    #12 rp_rst_n = 1'b1;

    repeat (40) begin
      @(negedge clk);
      checked++;
      unknown = unknown_outputs();
      if (unknown != "") begin
        failed++;
        if (failed <= 5) $display("UNKNOWN at %0.2f ns:%s", $realtime, unknown);
      end
    end
    $display("SCAN_OUT unknown bits at the end:%s", unknown_scan_bits());
    $display("RESULT checked %0d cycles, %0d with an unknown control output", checked, failed);
    $finish;
  end

endmodule
