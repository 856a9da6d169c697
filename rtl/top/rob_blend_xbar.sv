// Blend crossbar from the four holding registers to the four blend outputs.
module rob_blend_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // HOLDING REGISTERS
  input  logic [3:0]        hold_valid,
  input  logic [3:0][163:0] hold_data,
  output logic [3:0]        hold_accept,

  // BLEND OUTPUTS
  output logic [3:0]        out_valid,
  input  logic [3:0]        out_ready,
  output logic [3:0][165:0] out_data,

  // STATUS
  output logic [3:0]        view_busy
);

  logic [3:0]            head_valid;
  logic [3:0]            tail_valid;
  logic [3:0][1:0]       holder;
  logic [3:0][165:0]     head_data;
  logic [3:0][165:0]     tail_data;
  logic [1:0]            rotation;

  logic [3:0]            blend_request;
  logic [3:0]            zero_mask;
  logic [3:0][3:0]       bound_to;         // view, output
  logic [3:0]            bound;
  logic [3:0]            bound_room;
  logic [3:0]            free_request;
  logic [3:0]            free_output;
  logic [3:0][3:0]       match;            // view, output
  logic [3:0][3:0]       select;           // output, view

  // VIEW STATE
  // Every output with a skid entry holds one view and every view is held by at most one output,
  // so there are as many free outputs as free views and every free view is matched
  for (genvar view = 0; view < 4; view++) begin : g_view
    assign blend_request[view] = hold_valid[view] & (hold_data[view][35:32] != '0);
    assign zero_mask[view] = hold_valid[view] & (hold_data[view][35:32] == '0);

    for (genvar port = 0; port < 4; port++) begin : g_bound
      assign bound_to[view][port] = head_valid[port] & (holder[port] == 2'(view));
    end

    assign bound[view] = bound_to[view] != '0;
    assign bound_room[view] = (bound_to[view] & ~tail_valid) != '0;
    assign free_request[view] = blend_request[view] & ~bound[view];

    // Zero-mask fragments leave here without a blend transfer
    assign hold_accept[view] = zero_mask[view] | (blend_request[view] & (~bound[view] | bound_room[view]));
  end

  assign free_output = ~head_valid;
  assign view_busy = bound;

  // FREE VIEW MATCHING
  // The k-th free view in rotated order takes the k-th free output in rotated order
  always_comb begin
    logic [1:0] view_rank;
    logic [1:0] output_rank;
    logic [3:0][1:0] rank_of_output;
    logic [3:0] output_taken;
    match = '0;
    output_rank = '0;
    rank_of_output = '0;
    output_taken = '0;
    for (int step = 0; step < 4; step++) begin
      if (free_output[2'(rotation + 2'(step))]) begin
        rank_of_output[2'(rotation + 2'(step))] = output_rank;
        output_taken[2'(rotation + 2'(step))] = 1'b1;
        output_rank = output_rank + 2'd1;
      end
    end
    view_rank = '0;
    for (int step = 0; step < 4; step++) begin
      if (free_request[2'(rotation + 2'(step))]) begin
        for (int port = 0; port < 4; port++) begin
          if (output_taken[port] && (rank_of_output[port] == view_rank)) begin
            match[2'(rotation + 2'(step))][port] = 1'b1;
          end
        end
        view_rank = view_rank + 2'd1;
      end
    end
  end

  // OUTPUT SKIDS
  // Assignment uses registered state only: an output takes a fragment while its tail is empty
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic         push;
    logic         pop;
    logic [165:0] incoming;
    logic [1:0]   incoming_view;
    logic         head_load;
    logic         tail_load;
    logic         head_clock;
    logic         tail_clock;

    for (genvar view = 0; view < 4; view++) begin : g_select
      assign select[port][view] = (bound_to[view][port] & blend_request[view] & ~tail_valid[port]) | match[view][port];
    end

    assign push = select[port] != '0;
    assign pop = head_valid[port] & out_ready[port];

    always_comb begin
      incoming = '0;
      incoming_view = '0;
      for (int view = 0; view < 4; view++) begin
        incoming = incoming | ({166{select[port][view]}} & {hold_data[view], 2'(view)});
        incoming_view = incoming_view | ({2{select[port][view]}} & 2'(view));
      end
    end

    assign head_load = (~head_valid[port] & push) | (pop & (tail_valid[port] | push));
    assign tail_load = push & head_valid[port] & ~pop;

    rob_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_data[port] <= tail_valid[port] ? tail_data[port] : incoming;
    end

    rob_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_load),
      .scan_en   (scan_en),
      .gated_clk (tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      tail_data[port] <= incoming;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[port] <= 1'b0;
        tail_valid[port] <= 1'b0;
        holder[port] <= '0;
      end else begin
        head_valid[port] <= push | tail_valid[port] | (head_valid[port] & ~pop);
        tail_valid[port] <= (tail_valid[port] | tail_load) & ~pop;
        if (push & ~head_valid[port]) begin
          holder[port] <= incoming_view;
        end
      end
    end

    assign out_valid[port] = head_valid[port];
    assign out_data[port] = head_data[port];
  end

  // ROTATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (free_request != '0) begin
      rotation <= rotation + 2'd1;
    end
  end

endmodule
