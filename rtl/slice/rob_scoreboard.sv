// Pixel-conflict scoreboard: compare, issue and insert in one cycle.
module rob_scoreboard #(
  parameter int SB_DEPTH = 51
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // HEAD
  input  logic        head_ready,   // head staged and issue buffer has room
  input  logic        head_zero,
  input  logic [21:0] head_key,
  output logic        issue,
  output logic [5:0]  issue_tag,

  // COMPLETION PORT
  input  logic [3:0]  cmp_valid,
  input  logic [23:0] cmp_tag,

  // STATUS
  output logic        stat_cmp_drop,
  output logic [6:0]  stat_sb_used
);

  localparam int Lanes = 4;
  localparam int TagSpace = 64;

  logic [Lanes-1:0]      lane_valid;
  logic [Lanes-1:0][5:0] lane_tag;
  logic                  lane_clk;

  logic [SB_DEPTH-1:0]   entry_valid;
  logic [SB_DEPTH-1:0]   entry_held;
  logic [21:0]           entry_key [SB_DEPTH];
  logic [SB_DEPTH-1:0]   entry_clk;
  logic [SB_DEPTH-1:0]   entry_match;
  logic [SB_DEPTH-1:0]   entry_clear;
  logic                  inserted;
  logic [5:0]            inserted_index;

  logic                  pick_found;
  logic [5:0]            pick_index;
  logic [SB_DEPTH-1:0]   pick_select;
  logic [SB_DEPTH-1:0]   inserted_select;

  logic                  conflict;
  logic                  insert_ready;
  logic                  retire;
  logic                  insert;

  logic [TagSpace-1:0]   valid_by_tag;
  logic [Lanes-1:0]      lane_held;
  logic [Lanes-1:0]      lane_repeat;
  logic [Lanes-1:0]      lane_clear;
  logic [Lanes-1:0]      lane_drop;
  logic [2:0]            clear_count;
  logic [2:0]            drop_count;

  logic [TagSpace-1:0]   free_keep;
  logic [TagSpace-1:0]   free_next;
  logic                  keep_found;
  logic [5:0]            keep_index;
  logic                  next_found;
  logic [5:0]            next_index;

  logic [6:0]            used_cleared;
  logic [6:0]            used_inserted;
  logic [4:0]            drop_total;
  logic [3:0]            drop_backlog;

  // COMPLETION REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= cmp_valid;
    end
  end

  rob_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (|cmp_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_tag <= cmp_tag;
  end

  // ENTRY STATE
  // The entry inserted in the last cycle is held through a registered insert flag, so the late
  // compare result reaches only a few flops instead of every valid bit.
  for (genvar i = 0; i < SB_DEPTH; i++) begin : g_state
    assign pick_select[i] = pick_index == 6'(i);
    assign inserted_select[i] = inserted_index == 6'(i);
    assign entry_held[i] = entry_valid[i] | (inserted & inserted_select[i]);
  end

  // COMPARE
  for (genvar i = 0; i < SB_DEPTH; i++) begin : g_compare
    assign entry_match[i] = entry_held[i] & (entry_key[i] == head_key);
  end

  assign conflict = |entry_match;

  // ISSUE DECISION
  // Everything but the compare is settled from flops, so the match OR only gates the last AND.
  assign insert_ready = head_ready & ~head_zero & pick_found;
  assign retire = head_ready & head_zero;
  assign insert = insert_ready & ~conflict;
  assign issue = retire | insert;
  assign issue_tag = pick_index;

  // KEY WRITE
  // A free entry's key is never compared, so the candidate entry takes the head key in every
  // cycle and the insert itself only sets the held flag.
  for (genvar i = 0; i < SB_DEPTH; i++) begin : g_entry
    logic [21:0] key;

    rob_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pick_found & pick_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      key <= head_key;
    end

    assign entry_key[i] = key;
  end

  // COMPLETION CHECK
  assign valid_by_tag = {{(TagSpace-SB_DEPTH){1'b0}}, entry_held};

  for (genvar lane = 0; lane < Lanes; lane++) begin : g_lane
    logic [Lanes-1:0] same_tag;

    for (genvar other = 0; other < Lanes; other++) begin : g_other
      if (other < lane) begin : g_earlier
        assign same_tag[other] = lane_valid[other] & (lane_tag[other] == lane_tag[lane]);
      end else begin : g_later
        assign same_tag[other] = 1'b0;
      end
    end

    assign lane_held[lane] = valid_by_tag[lane_tag[lane]];
    assign lane_repeat[lane] = |same_tag;
    assign lane_clear[lane] = lane_valid[lane] & lane_held[lane] & ~lane_repeat[lane];
    assign lane_drop[lane] = lane_valid[lane] & ~lane_clear[lane];
  end

  for (genvar i = 0; i < SB_DEPTH; i++) begin : g_clear
    logic [Lanes-1:0] named;

    for (genvar lane = 0; lane < Lanes; lane++) begin : g_named
      assign named[lane] = lane_valid[lane] & (lane_tag[lane] == 6'(i));
    end

    assign entry_clear[i] = entry_held[i] & (|named);
  end

  assign clear_count = {2'b0, lane_clear[0]} + {2'b0, lane_clear[1]} + {2'b0, lane_clear[2]} + {2'b0, lane_clear[3]};
  assign drop_count = {2'b0, lane_drop[0]} + {2'b0, lane_drop[1]} + {2'b0, lane_drop[2]} + {2'b0, lane_drop[3]};

  // ENTRY VALID
  // Inserts only take entries free at the start of the cycle, so a clear never meets an insert.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      inserted <= 1'b0;
    end else begin
      entry_valid <= entry_held & ~entry_clear;
      inserted <= insert;
    end
    inserted_index <= pick_index;
  end

  // NEXT FREE ENTRY
  // Both candidates come from registered state, and the late insert only selects between them.
  assign free_keep = {{(TagSpace-SB_DEPTH){1'b0}}, ~entry_held | entry_clear};
  assign free_next = free_keep & ~{{(TagSpace-SB_DEPTH){1'b0}}, pick_select};

  rob_lowest_set u_keep_pick (
    .bits  (free_keep),
    .found (keep_found),
    .index (keep_index)
  );

  rob_lowest_set u_next_pick (
    .bits  (free_next),
    .found (next_found),
    .index (next_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_found <= 1'b1;
      pick_index <= '0;
    end else if (insert) begin
      pick_found <= next_found;
      pick_index <= next_index;
    end else begin
      pick_found <= keep_found;
      pick_index <= keep_index;
    end
  end

  // ENTRIES HELD
  // The count takes an insert one cycle late from the registered flag, like the held flags.
  assign used_cleared = stat_sb_used - {4'b0, clear_count};
  assign used_inserted = used_cleared + 7'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_sb_used <= '0;
    end else if (inserted) begin
      stat_sb_used <= used_inserted;
    end else begin
      stat_sb_used <= used_cleared;
    end
  end

  // DROPPED COMPLETIONS
  // Up to four completions can drop in one cycle, and the port gives one pulse per cycle,
  // so extra drops wait in a saturating backlog and pulse in the following cycles.
  assign drop_total = {1'b0, drop_backlog} + {2'b0, drop_count};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_cmp_drop <= 1'b0;
      drop_backlog <= '0;
    end else begin
      stat_cmp_drop <= drop_total != '0;
      if (drop_total == '0) begin
        drop_backlog <= '0;
      end else if (drop_total > 5'd16) begin
        drop_backlog <= 4'd15;
      end else begin
        drop_backlog <= 4'(drop_total - 5'd1);
      end
    end
  end

endmodule
