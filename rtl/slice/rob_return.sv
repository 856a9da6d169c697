// Shader return: slot check, mask store, color bank queues and the returned flags.
module rob_return (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // RETURN PORT
  input  logic             ret_valid,
  output logic             ret_ready,
  input  logic [8:0]       ret_slot,
  input  logic [3:0]       ret_mask,
  input  logic [63:0]      ret_color,

  // STORE POINTERS
  input  logic [9:0]       head_slot,
  input  logic [9:0]       tail_slot,
  input  logic             issue,

  // HEAD COLOR PREFETCH
  input  logic [3:0]       color_read,
  input  logic [3:0][6:0]  color_row,
  output logic [3:0]       color_returned,
  output logic [3:0][3:0]  color_mask,

  // COLOR BANKS
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][6:0]  bank_address,
  output logic [3:0][63:0] bank_write_data,

  output logic             stat_ret_drop
);

  localparam int Slots = 512;
  localparam int Groups = 64;
  localparam logic [1:0] LastEntry = 2'd2;

  logic              take;
  logic [8:0]        slot;
  logic [3:0]        mask;
  logic [63:0]       color;
  logic              input_clk;
  logic              transfer;

  logic              store_wrapped;
  logic              above_head;
  logic              below_tail;
  logic              outstanding;
  logic              claim;
  logic              accept;

  logic              release_valid;
  logic [8:0]        release_slot;

  logic [Slots-1:0]  pending;
  logic [Slots-1:0]  returned;
  logic [3:0]        mask_store [Slots];

  logic [3:0][1:0]   queue_count;
  logic [3:0][1:0]   queue_write_pointer;
  logic [3:0][1:0]   queue_read_pointer;
  logic [3:0]        queue_push;
  logic [3:0]        queue_pop;
  logic [3:0][6:0]   queue_row;
  logic [3:0][3:0]   queue_mask;
  logic [3:0]        room;

  logic [3:0]        written;
  logic [3:0][6:0]   written_row;
  logic [3:0][3:0]   written_mask;

  // INPUT REGISTERS
  assign transfer = ret_valid & ret_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take <= 1'b0;
    end else begin
      take <= transfer;
    end
  end

  rob_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    slot <= ret_slot;
    mask <= ret_mask;
    color <= ret_color;
  end

  // SLOT CHECK
  // A slot is outstanding from the head up to the tail, across the wrap when the pointers'
  // top bits differ. Pending marks one that already has a return.
  assign store_wrapped = head_slot[9] ^ tail_slot[9];
  assign above_head = slot >= head_slot[8:0];
  assign below_tail = slot < tail_slot[8:0];
  assign outstanding = store_wrapped ? (above_head | below_tail) : (above_head & below_tail);
  assign claim = take & outstanding;
  assign accept = claim & ~pending[slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_ret_drop <= 1'b0;
    end else begin
      stat_ret_drop <= take & ~accept;
    end
  end

  // RELEASE
  // Flags of a released slot clear one cycle late. The head has already moved past the slot,
  // and a late return to it fails the outstanding check.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= issue;
    end
    release_slot <= head_slot[8:0];
  end

  // COLOR BANK QUEUES
  // slot[1:0] picks the bank and slot[8:2] the row. A head read wins and the write waits.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0]  entry_clk;
    logic [6:0]  entry_row [3];
    logic [3:0]  entry_mask [3];
    logic [63:0] entry_color [3];
    logic [2:0]  occupancy_after;

    assign queue_push[b] = accept & (slot[1:0] == 2'(b));
    assign queue_pop[b] = (queue_count[b] != 2'd0) & ~color_read[b];

    for (genvar e = 0; e < 3; e++) begin : g_entry
      rob_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (queue_push[b] & (queue_write_pointer[b] == 2'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[e])
      );

      logic [6:0]  row;
      logic [3:0]  row_mask;
      logic [63:0] data;

      always_ff @(posedge entry_clk[e]) begin
        row <= slot[8:2];
        row_mask <= mask;
        data <= color;
      end

      assign entry_row[e] = row;
      assign entry_mask[e] = row_mask;
      assign entry_color[e] = data;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count[b] <= '0;
        queue_write_pointer[b] <= '0;
        queue_read_pointer[b] <= '0;
      end else begin
        queue_count[b] <= queue_count[b] + {1'b0, queue_push[b]} - {1'b0, queue_pop[b]};
        if (queue_push[b]) begin
          queue_write_pointer[b] <= (queue_write_pointer[b] == LastEntry) ? 2'd0 : queue_write_pointer[b] + 2'd1;
        end
        if (queue_pop[b]) begin
          queue_read_pointer[b] <= (queue_read_pointer[b] == LastEntry) ? 2'd0 : queue_read_pointer[b] + 2'd1;
        end
      end
    end

    assign queue_row[b] = entry_row[queue_read_pointer[b]];
    assign queue_mask[b] = entry_mask[queue_read_pointer[b]];

    // BANK PORT
    assign bank_enable[b] = color_read[b] | queue_pop[b];
    assign bank_write[b] = queue_pop[b];
    assign bank_address[b] = color_read[b] ? color_row[b] : queue_row[b];
    assign bank_write_data[b] = entry_color[queue_read_pointer[b]];

    // WRITE RECORD
    // The flags and the mask store follow a bank write one cycle later from flops, which keeps
    // the head's read decision out of their wide enables.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        written[b] <= 1'b0;
      end else begin
        written[b] <= queue_pop[b];
      end
      written_row[b] <= queue_row[b];
      written_mask[b] <= queue_mask[b];
    end

    // READY
    // The head reads a bank at most once in three cycles, so in the two cycles before the next
    // transfer lands, one write drains a non-empty queue. A queue may therefore hold three after
    // this cycle, counting the return in the input register even if it drops, plus one for a
    // transfer at this edge, whose bank is not looked at.
    assign occupancy_after = {1'b0, queue_count[b]} + {2'b0, take & (slot[1:0] == 2'(b))} - {2'b0, queue_pop[b]};
    assign room[b] = occupancy_after < (transfer ? 3'd3 : 3'd4);

    // HEAD LOOKUP
    assign color_returned[b] = returned[{color_row[b], 2'(b)}];
    assign color_mask[b] = mask_store[{color_row[b], 2'(b)}];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= &room;
    end
  end

  // SLOT FLAGS
  // Pending is set when a return to an outstanding slot is taken, and setting it again for a
  // duplicate changes nothing. Returned and the mask follow the bank write, so a head read after
  // them finds the data. Both flags clear at the release.
  for (genvar g = 0; g < Groups; g++) begin : g_flag_group
    logic [3:0] bank_sets;
    logic       flag_clk;

    for (genvar b = 0; b < 4; b++) begin : g_bank_set
      assign bank_sets[b] = written[b] & (written_row[b][6:1] == 6'(g));
    end

    rob_clock_gate u_flag_gate (
      .clk       (clk),
      .enable    (~reset_n | (claim & (slot[8:3] == 6'(g))) | (release_valid & (release_slot[8:3] == 6'(g))) | (|bank_sets)),
      .scan_en   (scan_en),
      .gated_clk (flag_clk)
    );

    for (genvar k = 0; k < 8; k++) begin : g_slot
      localparam int SlotIndex = 8 * g + k;
      localparam int Bank = k % 4;

      logic slot_pending;
      logic slot_returned;
      logic slot_release;
      logic slot_written;
      logic [3:0] slot_mask;

      assign slot_release = release_valid & (release_slot == 9'(SlotIndex));
      assign slot_written = bank_sets[Bank] & (written_row[Bank][0] == 1'(k / 4));

      always_ff @(posedge flag_clk) begin
        if (!reset_n) begin
          slot_pending <= 1'b0;
          slot_returned <= 1'b0;
        end else begin
          if (claim & (slot == 9'(SlotIndex))) begin
            slot_pending <= 1'b1;
          end else if (slot_release) begin
            slot_pending <= 1'b0;
          end
          if (slot_written) begin
            slot_returned <= 1'b1;
          end else if (slot_release) begin
            slot_returned <= 1'b0;
          end
        end
      end

      always_ff @(posedge flag_clk) begin
        if (slot_written) begin
          slot_mask <= written_mask[Bank];
        end
      end

      assign pending[SlotIndex] = slot_pending;
      assign returned[SlotIndex] = slot_returned;
      assign mask_store[SlotIndex] = slot_mask;
    end
  end

endmodule
