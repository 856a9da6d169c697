// Multiview fragment retire buffer: four view slices with their crossbars, tables and test access.
module rob_top (
  input  logic         clk,
  input  logic         rst_n,

  // ALLOCATION
  input  logic         al0_valid,
  input  logic         al1_valid,
  input  logic         al2_valid,
  input  logic         al3_valid,
  output logic         al0_ready,
  output logic         al1_ready,
  output logic         al2_ready,
  output logic         al3_ready,
  input  logic [39:0]  al0_data,
  input  logic [39:0]  al1_data,
  input  logic [39:0]  al2_data,
  input  logic [39:0]  al3_data,

  // SHADER RETURNS
  input  logic         sr0_valid,
  input  logic         sr1_valid,
  input  logic         sr2_valid,
  input  logic         sr3_valid,
  output logic         sr0_ready,
  output logic         sr1_ready,
  output logic         sr2_ready,
  output logic         sr3_ready,
  input  logic [78:0]  sr0_data,
  input  logic [78:0]  sr1_data,
  input  logic [78:0]  sr2_data,
  input  logic [78:0]  sr3_data,

  // BLEND OUTPUTS
  output logic         bo0_valid,
  output logic         bo1_valid,
  output logic         bo2_valid,
  output logic         bo3_valid,
  input  logic         bo0_ready,
  input  logic         bo1_ready,
  input  logic         bo2_ready,
  input  logic         bo3_ready,
  output logic [165:0] bo0_data,
  output logic [165:0] bo1_data,
  output logic [165:0] bo2_data,
  output logic [165:0] bo3_data,

  // COMPLETIONS
  input  logic         cp0_valid,
  input  logic         cp1_valid,
  input  logic         cp2_valid,
  input  logic         cp3_valid,
  output logic         cp0_ready,
  output logic         cp1_ready,
  output logic         cp2_ready,
  output logic         cp3_ready,
  input  logic [7:0]   cp0_data,
  input  logic [7:0]   cp1_data,
  input  logic [7:0]   cp2_data,
  input  logic [7:0]   cp3_data,

  // REGISTER PORT
  input  logic         rp_clk,
  input  logic         rp_rst_n,
  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_we,
  input  logic [11:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESETS
  logic       clk_rst_n;
  logic       port_rst_n;
  logic       core_hold;
  logic       core_rst_n;
  logic [3:0] slice_rst_n;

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

  // MBIST holds the core in reset from the start of a run until the next rst_n
  assign core_rst_n = clk_rst_n & ~core_hold;

  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
  end

  // SLICE CONNECTIONS
  logic [3:0]        slice_al_valid;
  logic [3:0][33:0]  slice_al_fields;
  logic [3:0]        slice_rel_credit;
  logic [3:0]        slice_ret_valid;
  logic [3:0]        slice_ret_ready;
  logic [3:0][8:0]   slice_ret_slot;
  logic [3:0][3:0]   slice_ret_mask;
  logic [3:0][63:0]  slice_ret_color;
  logic [3:0]        slice_iss_valid;
  logic [3:0]        slice_iss_ready;
  logic [3:0][107:0] slice_iss_data;
  logic [3:0][3:0]   slice_cmp_valid;
  logic [23:0]       slice_cmp_tag;
  logic [3:0]        slice_ret_drop;
  logic [3:0]        slice_cmp_drop;
  logic [3:0]        slice_busy;
  logic [3:0][6:0]   slice_sb_used;
  logic [3:0]        slice_mbist_done;
  logic [3:0][5:0]   slice_mbist_fail;
  logic              mbist_running;

  // ALLOCATION
  logic [3:0]        corrected;
  logic [3:0][9:0]   credits;

  rob_alloc_in u_alloc_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    ({al3_valid, al2_valid, al1_valid, al0_valid}),
    .lane_ready    ({al3_ready, al2_ready, al1_ready, al0_ready}),
    .lane_data     ({al3_data, al2_data, al1_data, al0_data}),
    .slice_valid   (slice_al_valid),
    .slice_fields  (slice_al_fields),
    .slice_release (slice_rel_credit),
    .corrected     (corrected),
    .credits       (credits)
  );

  // SHADER RETURNS
  rob_return_xbar u_return_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_valid  ({sr3_valid, sr2_valid, sr1_valid, sr0_valid}),
    .port_ready  ({sr3_ready, sr2_ready, sr1_ready, sr0_ready}),
    .port_data   ({sr3_data, sr2_data, sr1_data, sr0_data}),
    .slice_valid (slice_ret_valid),
    .slice_ready (slice_ret_ready),
    .slice_slot  (slice_ret_slot),
    .slice_mask  (slice_ret_mask),
    .slice_color (slice_ret_color)
  );

  // ATTRIBUTE TABLES
  logic [3:0]         hold_valid;
  logic [3:0]         hold_blend;
  logic [3:0][163:0]  hold_data;
  logic [3:0]         hold_accept;
  logic               access_request;
  logic               access_write;
  logic               access_high;
  logic [1:0]         access_view;
  logic [7:0]         access_index;
  logic [63:0]        access_data;
  logic               access_done;
  logic [31:0]        access_read_data;
  logic [3:0]         released;
  logic [3:0][7:0]    released_primitive;
  logic [3:0]         attr_busy;
  logic [3:0]         table_enable;
  logic [3:0]         table_write;
  logic [3:0][7:0]    table_address;
  logic [3:0][63:0]   table_write_data;
  logic [3:0][63:0]   table_read_data;

  rob_attr u_attr (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .access_rst_n       (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .issue_valid        (slice_iss_valid),
    .issue_ready        (slice_iss_ready),
    .issue_data         (slice_iss_data),
    .hold_valid         (hold_valid),
    .hold_blend         (hold_blend),
    .hold_data          (hold_data),
    .hold_accept        (hold_accept),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_high        (access_high),
    .access_view        (access_view),
    .access_index       (access_index),
    .access_data        (access_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .released           (released),
    .released_primitive (released_primitive),
    .view_busy          (attr_busy),
    .mbist_select       (mbist_running),
    .mbist_enable       (table_enable),
    .mbist_write        (table_write),
    .mbist_address      (table_address),
    .mbist_write_data   (table_write_data),
    .table_read_data    (table_read_data)
  );

  // BLEND OUTPUTS
  logic [3:0] blend_busy;

  rob_blend_xbar u_blend_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hold_valid  (hold_valid),
    .hold_blend  (hold_blend),
    .hold_data   (hold_data),
    .hold_accept (hold_accept),
    .out_valid   ({bo3_valid, bo2_valid, bo1_valid, bo0_valid}),
    .out_ready   ({bo3_ready, bo2_ready, bo1_ready, bo0_ready}),
    .out_data    ({bo3_data, bo2_data, bo1_data, bo0_data}),
    .view_busy   (blend_busy)
  );

  // COMPLETIONS
  rob_cmpl u_cmpl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_valid  ({cp3_valid, cp2_valid, cp1_valid, cp0_valid}),
    .port_ready  ({cp3_ready, cp2_ready, cp1_ready, cp0_ready}),
    .port_data   ({cp3_data, cp2_data, cp1_data, cp0_data}),
    .slice_valid (slice_cmp_valid),
    .slice_tag   (slice_cmp_tag)
  );

  // REGISTER PORT
  rob_regs u_regs (
    .rp_clk             (rp_clk),
    .rp_rst_n           (port_rst_n),
    .rp_req             (rp_req),
    .rp_we              (rp_we),
    .rp_addr            (rp_addr),
    .rp_wdata           (rp_wdata),
    .rp_ack             (rp_ack),
    .rp_rdata           (rp_rdata),
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .core_held          (~core_rst_n),
    .view_busy          (slice_busy | attr_busy | blend_busy),
    .return_dropped     (slice_ret_drop),
    .completion_dropped (slice_cmp_drop),
    .corrected          (corrected),
    .released           (released),
    .released_primitive (released_primitive),
    .scoreboard_used    (slice_sb_used),
    .credits            (credits),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_high        (access_high),
    .access_view        (access_view),
    .access_index       (access_index),
    .access_data        (access_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

  // TEST ACCESS
  logic        run_level;
  logic        status_done;
  logic [27:0] status_fail;

  rob_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .run_level   (run_level),
    .status_done (status_done),
    .status_fail (status_fail)
  );

  rob_mbist_seq u_mbist_seq (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .tck              (tck),
    .run_level        (run_level),
    .status_done      (status_done),
    .status_fail      (status_fail),
    .core_hold        (core_hold),
    .running          (mbist_running),
    .slice_done       (slice_mbist_done),
    .slice_fail       (slice_mbist_fail),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data)
  );

  // SLICES
  rob_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .al_valid      (slice_al_valid[0]),
    .al_fields     (slice_al_fields[0]),
    .rel_credit    (slice_rel_credit[0]),
    .ret_valid     (slice_ret_valid[0]),
    .ret_ready     (slice_ret_ready[0]),
    .ret_slot      (slice_ret_slot[0]),
    .ret_mask      (slice_ret_mask[0]),
    .ret_color     (slice_ret_color[0]),
    .iss_valid     (slice_iss_valid[0]),
    .iss_ready     (slice_iss_ready[0]),
    .iss_data      (slice_iss_data[0]),
    .cmp_valid     (slice_cmp_valid[0]),
    .cmp_tag       (slice_cmp_tag),
    .stat_ret_drop (slice_ret_drop[0]),
    .stat_cmp_drop (slice_cmp_drop[0]),
    .stat_busy     (slice_busy[0]),
    .stat_sb_used  (slice_sb_used[0]),
    .mbist_run     (mbist_running),
    .mbist_done    (slice_mbist_done[0]),
    .mbist_fail    (slice_mbist_fail[0])
  );

  rob_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .al_valid      (slice_al_valid[1]),
    .al_fields     (slice_al_fields[1]),
    .rel_credit    (slice_rel_credit[1]),
    .ret_valid     (slice_ret_valid[1]),
    .ret_ready     (slice_ret_ready[1]),
    .ret_slot      (slice_ret_slot[1]),
    .ret_mask      (slice_ret_mask[1]),
    .ret_color     (slice_ret_color[1]),
    .iss_valid     (slice_iss_valid[1]),
    .iss_ready     (slice_iss_ready[1]),
    .iss_data      (slice_iss_data[1]),
    .cmp_valid     (slice_cmp_valid[1]),
    .cmp_tag       (slice_cmp_tag),
    .stat_ret_drop (slice_ret_drop[1]),
    .stat_cmp_drop (slice_cmp_drop[1]),
    .stat_busy     (slice_busy[1]),
    .stat_sb_used  (slice_sb_used[1]),
    .mbist_run     (mbist_running),
    .mbist_done    (slice_mbist_done[1]),
    .mbist_fail    (slice_mbist_fail[1])
  );

  rob_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .al_valid      (slice_al_valid[2]),
    .al_fields     (slice_al_fields[2]),
    .rel_credit    (slice_rel_credit[2]),
    .ret_valid     (slice_ret_valid[2]),
    .ret_ready     (slice_ret_ready[2]),
    .ret_slot      (slice_ret_slot[2]),
    .ret_mask      (slice_ret_mask[2]),
    .ret_color     (slice_ret_color[2]),
    .iss_valid     (slice_iss_valid[2]),
    .iss_ready     (slice_iss_ready[2]),
    .iss_data      (slice_iss_data[2]),
    .cmp_valid     (slice_cmp_valid[2]),
    .cmp_tag       (slice_cmp_tag),
    .stat_ret_drop (slice_ret_drop[2]),
    .stat_cmp_drop (slice_cmp_drop[2]),
    .stat_busy     (slice_busy[2]),
    .stat_sb_used  (slice_sb_used[2]),
    .mbist_run     (mbist_running),
    .mbist_done    (slice_mbist_done[2]),
    .mbist_fail    (slice_mbist_fail[2])
  );

  rob_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .al_valid      (slice_al_valid[3]),
    .al_fields     (slice_al_fields[3]),
    .rel_credit    (slice_rel_credit[3]),
    .ret_valid     (slice_ret_valid[3]),
    .ret_ready     (slice_ret_ready[3]),
    .ret_slot      (slice_ret_slot[3]),
    .ret_mask      (slice_ret_mask[3]),
    .ret_color     (slice_ret_color[3]),
    .iss_valid     (slice_iss_valid[3]),
    .iss_ready     (slice_iss_ready[3]),
    .iss_data      (slice_iss_data[3]),
    .cmp_valid     (slice_cmp_valid[3]),
    .cmp_tag       (slice_cmp_tag),
    .stat_ret_drop (slice_ret_drop[3]),
    .stat_cmp_drop (slice_cmp_drop[3]),
    .stat_busy     (slice_busy[3]),
    .stat_sb_used  (slice_sb_used[3]),
    .mbist_run     (mbist_running),
    .mbist_done    (slice_mbist_done[3]),
    .mbist_fail    (slice_mbist_fail[3])
  );

  // TOP SCAN CHAINS
  // Chains 16 to 19 are stitched through the top's own flops on the database, so RTL ties them low
  assign scan_out[19:16] = '0;

endmodule
