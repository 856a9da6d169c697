// Head of the store: in-order fields prefetch, color prefetch per bank, head staging.
module rob_head (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // FIELDS PREFETCH
  input  logic [9:0]       fields_committed,
  output logic             fields_read,
  output logic [8:0]       fields_read_slot,
  input  logic [1:0][33:0] fields_read_data,

  // COLOR PREFETCH
  output logic [3:0]       color_read,
  output logic [3:0][6:0]  color_row,
  input  logic [3:0]       color_returned,
  input  logic [3:0][3:0]  color_mask,
  input  logic [3:0][63:0] color_read_data,

  // HEAD SLOT
  input  logic             issue,
  output logic [9:0]       head_slot,
  output logic             head_valid,
  output logic             head_zero,
  output logic [33:0]      head_fields,
  output logic [3:0]       head_mask,
  output logic [63:0]      head_color
);

  localparam logic [1:0] LastEntry = 2'd2;

  logic [9:0]       fetch_slot;
  logic             fetch_pending;
  logic [33:0]      fetch_data;
  logic             fetch_room;

  logic [1:0]       fifo_count;
  logic [1:0]       fifo_write_pointer;
  logic [1:0]       fifo_read_pointer;
  logic [33:0]      fifo_entry [3];
  logic [2:0]       fifo_clk;

  logic             head_fields_valid;
  logic             head_load;
  logic             head_clk;
  logic             slot_clk;
  logic [1:0]       head_bank;

  logic [3:0]       stage_valid;
  logic [3:0]       stage_pending;
  logic [3:0]       stage_consume;
  logic [3:0]       stage_clk;
  logic [3:0]       stage_mask [4];
  logic [63:0]      stage_color [4];

  // FIELDS READ
  // The committed pointer stops the prefetch at slots whose field write has not reached the macro.
  assign fetch_room = ({1'b0, fifo_count} + {2'b0, fetch_pending}) < 3'd3;
  assign fields_read = (fetch_slot != fields_committed) & fetch_room;
  assign fields_read_slot = fetch_slot[8:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_slot <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fields_read;
      if (fields_read) begin
        fetch_slot <= fetch_slot + 10'd1;
      end
    end
  end

  // The read in flight is for the slot before fetch_slot, so its macro has the other parity.
  assign fetch_data = fetch_slot[0] ? fields_read_data[0] : fields_read_data[1];

  // FIELDS QUEUE
  for (genvar e = 0; e < 3; e++) begin : g_fifo
    rob_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (fetch_pending & (fifo_write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (fifo_clk[e])
    );

    logic [33:0] fields;

    always_ff @(posedge fifo_clk[e]) begin
      fields <= fetch_data;
    end

    assign fifo_entry[e] = fields;
  end

  assign head_load = (issue | ~head_fields_valid) & (fifo_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_count <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
    end else begin
      fifo_count <= fifo_count + {1'b0, fetch_pending} - {1'b0, head_load};
      if (fetch_pending) begin
        fifo_write_pointer <= (fifo_write_pointer == LastEntry) ? 2'd0 : fifo_write_pointer + 2'd1;
      end
      if (head_load) begin
        fifo_read_pointer <= (fifo_read_pointer == LastEntry) ? 2'd0 : fifo_read_pointer + 2'd1;
      end
    end
  end

  // HEAD FIELDS
  rob_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_fields <= fifo_entry[fifo_read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_fields_valid <= 1'b0;
    end else if (head_load) begin
      head_fields_valid <= 1'b1;
    end else if (issue) begin
      head_fields_valid <= 1'b0;
    end
  end

  // HEAD SLOT
  // Pointers that move on issue are gated, so the late issue decision ends at a clock gate
  // enable instead of running through the increment.
  rob_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (issue | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!reset_n) begin
      head_slot <= '0;
    end else begin
      head_slot <= head_slot + 10'd1;
    end
  end

  // COLOR STAGING
  // Bank b stages the first slot at or after the head with slot[1:0] = b, so the four banks
  // together hold the head and the three slots after it.
  assign head_bank = head_slot[1:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign color_read[b] = ~stage_valid[b] & ~stage_pending[b] & color_returned[b];
    assign stage_consume[b] = issue & (head_bank == 2'(b));

    logic       row_clk;
    logic [6:0] row;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage_valid[b] <= 1'b0;
        stage_pending[b] <= 1'b0;
      end else begin
        stage_pending[b] <= color_read[b];
        stage_valid[b] <= stage_pending[b] | (stage_valid[b] & ~stage_consume[b]);
      end
    end

    rob_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (stage_consume[b] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!reset_n) begin
        row <= '0;
      end else begin
        row <= row + 7'd1;
      end
    end

    assign color_row[b] = row;

    rob_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_pending[b]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[b])
    );

    // The mask store row is unchanged while the read is in flight, so both are taken together.
    logic [63:0] color;
    logic [3:0]  mask;

    always_ff @(posedge stage_clk[b]) begin
      color <= color_read_data[b];
      mask <= color_mask[b];
    end

    assign stage_color[b] = color;
    assign stage_mask[b] = mask;
  end

  // HEAD OUTPUT
  assign head_valid = head_fields_valid & stage_valid[head_bank];
  assign head_mask = stage_mask[head_bank];
  assign head_zero = head_mask == 4'd0;
  assign head_color = stage_color[head_bank];

endmodule
