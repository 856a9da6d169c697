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
  logic [3:0]            rotated_request;
  logic [3:0]            rotated_free;
  logic [3:0][1:0]       request_rank;
  logic [3:0][1:0]       free_rank;
  logic [15:0]           rotated_match;    // view position, output position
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
  // Rotated position i stands for view and output (rotation + i); the k-th free view takes the k-th free output
  for (genvar position = 0; position < 4; position++) begin : g_rotate
    assign rotated_request[position] = free_request[2'(rotation + 2'(position))];
    assign rotated_free[position] = free_output[2'(rotation + 2'(position))];
  end

  assign request_rank[0] = 2'd0;
  assign request_rank[1] = 2'(rotated_request[0]);
  assign request_rank[2] = 2'(rotated_request[0]) + 2'(rotated_request[1]);
  assign request_rank[3] = 2'(rotated_request[0]) + 2'(rotated_request[1]) + 2'(rotated_request[2]);
  assign free_rank[0] = 2'd0;
  assign free_rank[1] = 2'(rotated_free[0]);
  assign free_rank[2] = 2'(rotated_free[0]) + 2'(rotated_free[1]);
  assign free_rank[3] = 2'(rotated_free[0]) + 2'(rotated_free[1]) + 2'(rotated_free[2]);

  for (genvar view_position = 0; view_position < 4; view_position++) begin : g_rank_view
    for (genvar port_position = 0; port_position < 4; port_position++) begin : g_rank_port
      assign rotated_match[4*view_position + port_position] = rotated_request[view_position] & rotated_free[port_position]
                                                            & (request_rank[view_position] == free_rank[port_position]);
    end
  end

  for (genvar view = 0; view < 4; view++) begin : g_match_view
    for (genvar port = 0; port < 4; port++) begin : g_match_port
      assign match[view][port] = rotated_match[{2'(2'(view) - rotation), 2'(2'(port) - rotation)}];
    end
  end

  // OUTPUT SKIDS
  // Assignment uses registered state only: an output takes a fragment while its tail is empty
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic         push;
    logic         pop;
    logic [3:0][165:0] candidate;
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

    for (genvar view = 0; view < 4; view++) begin : g_candidate
      assign candidate[view] = {166{select[port][view]}} & {hold_data[view], 2'(view)};
    end

    assign incoming = candidate[0] | candidate[1] | candidate[2] | candidate[3];
    assign incoming_view = {select[port][3] | select[port][2], select[port][3] | select[port][1]};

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
