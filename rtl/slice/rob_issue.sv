// Issue buffer toward the top: output register and one skid entry.
module rob_issue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // HEAD SIDE
  input  logic         issue,
  input  logic [107:0] issue_data,
  output logic         issue_room,
  output logic         issue_busy,

  // ISSUE PORT
  output logic         iss_valid,
  input  logic         iss_ready,
  output logic [107:0] iss_data
);

  logic         skid_valid;
  logic [107:0] skid_data;
  logic         output_free;
  logic         output_clk;
  logic         skid_clk;

  // Room comes from a flop so that the scoreboard never waits on iss_ready.
  assign output_free = ~iss_valid | iss_ready;
  assign issue_room = ~skid_valid;
  assign issue_busy = iss_valid | skid_valid;

  // VALID
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      iss_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      iss_valid <= skid_valid | issue;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end
  end

  // DATA
  rob_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_free & (skid_valid | issue)),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  rob_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (issue & ~output_free),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      iss_data <= skid_data;
    end else begin
      iss_data <= issue_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= issue_data;
  end

endmodule
