// One view's slice: the 512-slot reorder store, its pixel scoreboard and the issue buffer.
module rob_slice #(
  parameter int SB_DEPTH = 51
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // ALLOCATION
  input  logic         al_valid,
  input  logic [33:0]  al_fields,
  output logic         rel_credit,

  // RETURN
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [8:0]   ret_slot,
  input  logic [3:0]   ret_mask,
  input  logic [63:0]  ret_color,

  // ISSUE
  output logic         iss_valid,
  input  logic         iss_ready,
  output logic [107:0] iss_data,

  // COMPLETION
  input  logic [3:0]   cmp_valid,
  input  logic [23:0]  cmp_tag,

  // STATUS
  output logic         stat_ret_drop,
  output logic         stat_cmp_drop,
  output logic         stat_busy,
  output logic [6:0]   stat_sb_used,

  // MBIST
  input  logic         mbist_run,
  output logic         mbist_done,
  output logic [5:0]   mbist_fail
);

  logic             reset_n;

  logic [9:0]       head_slot;
  logic [9:0]       tail_slot;
  logic [9:0]       fields_committed;
  logic             fields_read;
  logic [8:0]       fields_read_slot;
  logic [1:0][33:0] fields_read_data;

  logic [3:0]       color_read;
  logic [3:0][6:0]  color_row;
  logic [3:0]       color_returned;
  logic [3:0][3:0]  color_mask;
  logic [3:0][63:0] color_read_data;

  logic             head_valid;
  logic             head_zero;
  logic [33:0]      head_fields;
  logic [3:0]       head_mask;
  logic [63:0]      head_color;
  logic [21:0]      head_key;

  logic             issue;
  logic [5:0]       issue_tag;
  logic [107:0]     issue_data;
  logic             issue_room;
  logic             issue_busy;

  logic [1:0]       field_enable;
  logic [1:0]       field_write;
  logic [1:0][7:0]  field_address;
  logic [1:0][33:0] field_write_data;

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][6:0]  bank_address;
  logic [3:0][63:0] bank_write_data;

  logic             mbist_select;
  logic [1:0]       mbist_field_enable;
  logic [1:0]       mbist_field_write;
  logic [1:0][7:0]  mbist_field_address;
  logic [1:0][33:0] mbist_field_write_data;
  logic [3:0]       mbist_bank_enable;
  logic [3:0]       mbist_bank_write;
  logic [3:0][6:0]  mbist_bank_address;
  logic [3:0][63:0] mbist_bank_write_data;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched on the netlist, so the RTL ties the chain outputs.
  assign scan_out = 4'b0;

  // ALLOCATION
  rob_alloc u_alloc (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .al_valid         (al_valid),
    .al_fields        (al_fields),
    .rel_credit       (rel_credit),
    .head_slot        (head_slot),
    .issue            (issue),
    .issue_busy       (issue_busy),
    .fields_read      (fields_read),
    .fields_read_slot (fields_read_slot),
    .fields_committed (fields_committed),
    .tail_slot        (tail_slot),
    .macro_enable     (field_enable),
    .macro_write      (field_write),
    .macro_address    (field_address),
    .macro_write_data (field_write_data),
    .stat_busy        (stat_busy)
  );

  // RETURN
  rob_return u_return (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_slot        (ret_slot),
    .ret_mask        (ret_mask),
    .ret_color       (ret_color),
    .head_slot       (head_slot),
    .tail_slot       (tail_slot),
    .issue           (issue),
    .color_read      (color_read),
    .color_row       (color_row),
    .color_returned  (color_returned),
    .color_mask      (color_mask),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .stat_ret_drop   (stat_ret_drop)
  );

  // HEAD
  rob_head u_head (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .fields_committed (fields_committed),
    .fields_read      (fields_read),
    .fields_read_slot (fields_read_slot),
    .fields_read_data (fields_read_data),
    .color_read       (color_read),
    .color_row        (color_row),
    .color_returned   (color_returned),
    .color_mask       (color_mask),
    .color_read_data  (color_read_data),
    .issue            (issue),
    .head_slot        (head_slot),
    .head_valid       (head_valid),
    .head_zero        (head_zero),
    .head_fields      (head_fields),
    .head_mask        (head_mask),
    .head_color       (head_color)
  );

  // SCOREBOARD
  assign head_key = {head_fields[25:24], head_fields[19:0]};

  rob_scoreboard #(
    .SB_DEPTH (SB_DEPTH)
  ) u_scoreboard (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .head_ready    (head_valid & issue_room),
    .head_zero     (head_zero),
    .head_key      (head_key),
    .issue         (issue),
    .issue_tag     (issue_tag),
    .cmp_valid     (cmp_valid),
    .cmp_tag       (cmp_tag),
    .stat_cmp_drop (stat_cmp_drop),
    .stat_sb_used  (stat_sb_used)
  );

  // ISSUE
  // Fields go out as primitive, coverage, render target, y, x above the tag.
  assign issue_data = {head_color, head_mask, head_fields[33:26], head_fields[23:20], head_fields[25:24], head_fields[19:0], issue_tag};

  rob_issue u_issue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .issue      (issue),
    .issue_data (issue_data),
    .issue_room (issue_room),
    .issue_busy (issue_busy),
    .iss_valid  (iss_valid),
    .iss_ready  (iss_ready),
    .iss_data   (iss_data)
  );

  // MBIST
  rob_mbist u_mbist (
    .clk              (clk),
    .mbist_run        (mbist_run),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_select     (mbist_select),
    .bank_enable      (mbist_bank_enable),
    .bank_write       (mbist_bank_write),
    .bank_address     (mbist_bank_address),
    .bank_write_data  (mbist_bank_write_data),
    .bank_read_data   (color_read_data),
    .field_enable     (mbist_field_enable),
    .field_write      (mbist_field_write),
    .field_address    (mbist_field_address),
    .field_write_data (mbist_field_write_data),
    .field_read_data  (fields_read_data)
  );

  // COLOR BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rob_sram_128x64 u_sram (
      .clk              (clk),
      .test_mode        (test_mode),
      .func_enable      (bank_enable[b]),
      .func_write       (bank_write[b]),
      .func_address     (bank_address[b]),
      .func_write_data  (bank_write_data[b]),
      .mbist_select     (mbist_select),
      .mbist_enable     (mbist_bank_enable[b]),
      .mbist_write      (mbist_bank_write[b]),
      .mbist_address    (mbist_bank_address[b]),
      .mbist_write_data (mbist_bank_write_data[b]),
      .read_data        (color_read_data[b])
    );
  end

  // FIELDS MACROS
  for (genvar m = 0; m < 2; m++) begin : g_field
    rob_sram_256x34 u_sram (
      .clk              (clk),
      .test_mode        (test_mode),
      .func_enable      (field_enable[m]),
      .func_write       (field_write[m]),
      .func_address     (field_address[m]),
      .func_write_data  (field_write_data[m]),
      .mbist_select     (mbist_select),
      .mbist_enable     (mbist_field_enable[m]),
      .mbist_write      (mbist_field_write[m]),
      .mbist_address    (mbist_field_address[m]),
      .mbist_write_data (mbist_field_write_data[m]),
      .read_data        (fields_read_data[m])
    );
  end

endmodule
