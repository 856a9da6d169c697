// Blend crossbar from the four holding registers to the four blend outputs.
module rob_blend_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // HOLDING REGISTERS
  input  logic [3:0]        hold_valid,
  input  logic [3:0]        hold_blend,
  input  logic [3:0][163:0] hold_data,
  output logic [3:0]        hold_accept,

  // BLEND OUTPUTS
  output logic [3:0]        out_valid,
  input  logic [3:0]        out_ready,
  output logic [3:0][165:0] out_data,

  // STATUS
  output logic [3:0]        view_busy
);

  logic [3:0]        head_valid;
  logic [3:0]        tail_valid;
  logic [3:0][165:0] head_data;
  logic [3:0][165:0] tail_data;
  logic [3:0][3:0]   home;             // view, output
  logic [1:0]        pair;
  logic [3:0]        room;
  logic [3:0]        idle;
  logic              swap;
  logic [3:0][3:0]   select;           // output, view

  // HOME OUTPUTS
  // A view sends only to its home output and the homes form a permutation, so a view with a
  // fragment in a skid keeps its output and a free view's home is an output that no other view holds
  for (genvar view = 0; view < 4; view++) begin : g_view
    assign view_busy[view] = (home[view] & head_valid) != '0;
    assign room[view] = (home[view] & tail_valid) == '0;
    assign idle[view] = ~view_busy[view] & ~hold_blend[view];

    // Zero-mask fragments leave here without a blend transfer
    assign hold_accept[view] = (hold_valid[view] & ~hold_blend[view]) | (hold_blend[view] & room[view]);
  end

  // ROTATION
  // Two neighbouring views with empty skids and nothing to send exchange their homes; the pair rotates every cycle
  assign swap = idle[pair] & idle[2'(pair + 2'd1)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
    end else begin
      pair <= pair + 2'd1;
    end
  end

  for (genvar view = 0; view < 4; view++) begin : g_home
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        home[view] <= 4'(1 << view);
      end else if (swap && (pair == 2'(view))) begin
        home[view] <= home[(view + 1) % 4];
      end else if (swap && (pair == 2'((view + 3) % 4))) begin
        home[view] <= home[(view + 3) % 4];
      end
    end
  end

  // OUTPUT SKIDS
  // Assignment uses registered state only: an output takes a fragment while its tail is empty
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic              push;
    logic              pop;
    logic [3:0][165:0] candidate;
    logic [165:0]      incoming;
    logic              head_load;
    logic              tail_load;
    logic              head_clock;
    logic              tail_clock;

    for (genvar view = 0; view < 4; view++) begin : g_select
      assign select[port][view] = home[view][port] & hold_blend[view] & ~tail_valid[port];
      assign candidate[view] = {166{select[port][view]}} & {hold_data[view], 2'(view)};
    end

    assign incoming = candidate[0] | candidate[1] | candidate[2] | candidate[3];
    assign push = select[port] != '0;
    assign pop = head_valid[port] & out_ready[port];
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
      end else begin
        head_valid[port] <= push | tail_valid[port] | (head_valid[port] & ~pop);
        tail_valid[port] <= (tail_valid[port] | tail_load) & ~pop;
      end
    end

    assign out_valid[port] = head_valid[port];
    assign out_data[port] = head_data[port];
  end

endmodule
