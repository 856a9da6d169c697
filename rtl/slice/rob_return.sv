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

  logic [9:0]        occupancy;
  logic [9:0]        offset;
  logic              outstanding;
  logic              accept;

  logic              release_valid;
  logic [8:0]        release_slot;

  logic [Slots-1:0]  pending;
  logic [Slots-1:0]  returned;
  logic [3:0]        mask_store [Slots];
  logic [Groups-1:0] group_clk;

  logic [3:0][1:0]   queue_count;
  logic [3:0][1:0]   queue_write_pointer;
  logic [3:0][1:0]   queue_read_pointer;
  logic [3:0]        queue_push;
  logic [3:0]        queue_pop;
  logic [3:0][6:0]   queue_row;
  logic [3:0]        room;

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
  // A slot is outstanding between the head and the tail; pending marks one already returned.
  assign occupancy = tail_slot - head_slot;
  assign offset = {1'b0, slot - head_slot[8:0]};
  assign outstanding = offset < occupancy;
  assign accept = take & outstanding & ~pending[slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_ret_drop <= 1'b0;
    end else begin
      stat_ret_drop <= take & ~accept;
    end
  end

  // RELEASE
  // Flags of a released slot clear one cycle late; the head has moved past it and a late
  // return to it already fails the outstanding check.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= issue;
    end
    release_slot <= head_slot[8:0];
  end

  // PENDING FLAGS
  for (genvar s = 0; s < Slots; s++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending[s] <= 1'b0;
      end else if (accept & (slot == 9'(s))) begin
        pending[s] <= 1'b1;
      end else if (release_valid & (release_slot == 9'(s))) begin
        pending[s] <= 1'b0;
      end
    end
  end

  // MASK STORE
  for (genvar g = 0; g < Groups; g++) begin : g_group
    rob_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (accept & (slot[8:3] == 6'(g))),
      .scan_en   (scan_en),
      .gated_clk (group_clk[g])
    );

    for (genvar k = 0; k < 8; k++) begin : g_row
      logic [3:0] row_mask;

      always_ff @(posedge group_clk[g]) begin
        if (slot[2:0] == 3'(k)) begin
          row_mask <= mask;
        end
      end

      assign mask_store[8*g+k] = row_mask;
    end
  end

  // COLOR BANK QUEUES
  // slot[1:0] picks the bank and slot[8:2] the row; head reads win and the write waits
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0]  entry_clk;
    logic [6:0]  entry_row [3];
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
      logic [63:0] data;

      always_ff @(posedge entry_clk[e]) begin
        row <= slot[8:2];
        data <= color;
      end

      assign entry_row[e] = row;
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

    // BANK PORT
    assign bank_enable[b] = color_read[b] | queue_pop[b];
    assign bank_write[b] = queue_pop[b];
    assign bank_address[b] = color_read[b] ? color_row[b] : queue_row[b];
    assign bank_write_data[b] = entry_color[queue_read_pointer[b]];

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

  // RETURNED FLAGS
  // Set when the color write reaches the bank, so a head read after it finds the data.
  for (genvar s = 0; s < Slots; s++) begin : g_returned
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        returned[s] <= 1'b0;
      end else if (queue_pop[s%4] & (queue_row[s%4] == 7'(s/4))) begin
        returned[s] <= 1'b1;
      end else if (release_valid & (release_slot == 9'(s))) begin
        returned[s] <= 1'b0;
      end
    end
  end

endmodule
