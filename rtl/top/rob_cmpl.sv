// Completion ports registered and steered to the slice of their view.
module rob_cmpl (
  input  logic            clk,
  input  logic            rst_n,

  // COMPLETION PORTS
  input  logic [3:0]      port_valid,
  output logic [3:0]      port_ready,
  input  logic [3:0][7:0] port_data,

  // SLICES
  output logic [3:0][3:0] slice_valid,     // slice, lane
  output logic [23:0]     slice_tag
);

  logic [3:0]      ready_q;
  logic [3:0]      transfer;
  logic [3:0][3:0] lane_valid;
  logic [3:0][5:0] lane_tag;

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= '1;
    end
  end

  assign port_ready = ready_q;
  assign transfer = port_valid & ready_q;

  // LANES
  // Every slice sees the tags of all four lanes, and a valid bit only on the lanes that name its view
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_valid[slice][lane] <= 1'b0;
        end else begin
          lane_valid[slice][lane] <= transfer[lane] & (port_data[lane][1:0] == 2'(slice));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (transfer[lane]) begin
        lane_tag[lane] <= port_data[lane][7:2];
      end
    end

    assign slice_tag[6*lane +: 6] = lane_tag[lane];
  end

  assign slice_valid = lane_valid;

endmodule
