// Allocation: slot numbering, field writes through per-macro queues, release credit.
module rob_alloc (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // ALLOCATION PORT
  input  logic             al_valid,
  input  logic [33:0]      al_fields,
  output logic             rel_credit,

  // HEAD
  input  logic [9:0]       head_slot,
  input  logic             issue,
  input  logic             issue_busy,
  input  logic             fields_read,
  input  logic [8:0]       fields_read_slot,
  output logic [9:0]       fields_committed,
  output logic [9:0]       tail_slot,

  // FIELDS MACROS
  output logic [1:0]       macro_enable,
  output logic [1:0]       macro_write,
  output logic [1:0][7:0]  macro_address,
  output logic [1:0][33:0] macro_write_data,

  output logic             stat_busy
);

  logic             input_valid;
  logic [33:0]      input_fields;
  logic             input_clk;

  logic [1:0][1:0]  queue_count;
  logic [1:0]       queue_write_pointer;
  logic [1:0]       queue_read_pointer;
  logic [1:0]       queue_push;
  logic [1:0]       queue_pop;
  logic [1:0]       head_read;
  logic [1:0][8:0]  written;

  logic [9:0]       committed_even;
  logic [9:0]       committed_odd;
  logic             even_first;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= al_valid;
    end
  end

  rob_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (al_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_fields <= al_fields;
  end

  // SLOT COUNTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_slot <= '0;
    end else if (input_valid) begin
      tail_slot <= tail_slot + 10'd1;
    end
  end

  // WRITE QUEUES
  // slot[0] picks the macro and slot[8:1] the row. A head read wins and the write waits.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [1:0]       entry_clk;
    logic [7:0]       entry_row [2];
    logic [33:0]      entry_fields [2];

    assign queue_push[m] = input_valid & (tail_slot[0] == 1'(m));
    assign head_read[m] = fields_read & (fields_read_slot[0] == 1'(m));
    assign queue_pop[m] = (queue_count[m] != 2'd0) & ~head_read[m];

    for (genvar e = 0; e < 2; e++) begin : g_entry
      rob_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (queue_push[m] & (queue_write_pointer[m] == 1'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[e])
      );

      logic [7:0]  row;
      logic [33:0] fields;

      always_ff @(posedge entry_clk[e]) begin
        row <= tail_slot[8:1];
        fields <= input_fields;
      end

      assign entry_row[e] = row;
      assign entry_fields[e] = fields;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count[m] <= '0;
        queue_write_pointer[m] <= 1'b0;
        queue_read_pointer[m] <= 1'b0;
        written[m] <= '0;
      end else begin
        queue_count[m] <= queue_count[m] + {1'b0, queue_push[m]} - {1'b0, queue_pop[m]};
        if (queue_push[m]) begin
          queue_write_pointer[m] <= ~queue_write_pointer[m];
        end
        if (queue_pop[m]) begin
          queue_read_pointer[m] <= ~queue_read_pointer[m];
          written[m] <= written[m] + 9'd1;
        end
      end
    end

    // MACRO PORT
    assign macro_enable[m] = head_read[m] | queue_pop[m];
    assign macro_write[m] = queue_pop[m];
    assign macro_address[m] = head_read[m] ? fields_read_slot[8:1] : entry_row[queue_read_pointer[m]];
    assign macro_write_data[m] = entry_fields[queue_read_pointer[m]];
  end

  // COMMITTED SLOTS
  // Even slots below 2*written[0] and odd slots below 2*written[1]+1 are in the macros,
  // so the committed prefix ends at the smaller of the two.
  assign committed_even = {written[0], 1'b0};
  assign committed_odd = {written[1], 1'b1};
  assign even_first = (committed_even - committed_odd) > 10'd511;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fields_committed <= '0;
    end else if (even_first) begin
      fields_committed <= committed_even;
    end else begin
      fields_committed <= committed_odd;
    end
  end

  // RELEASE AND STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rel_credit <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      rel_credit <= issue;
      stat_busy <= (tail_slot != head_slot) | input_valid | issue_busy;
    end
  end

endmodule
