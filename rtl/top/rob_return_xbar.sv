// Shader return crossbar: two entries per port, one return per slice and cycle.
module rob_return_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SHADER RETURN PORTS
  input  logic [3:0]       port_valid,
  output logic [3:0]       port_ready,
  input  logic [3:0][78:0] port_data,

  // SLICES
  output logic [3:0]       slice_valid,
  input  logic [3:0]       slice_ready,
  output logic [3:0][8:0]  slice_slot,
  output logic [3:0][3:0]  slice_mask,
  output logic [3:0][63:0] slice_color
);

  logic [3:0][1:0]       entry_valid;
  logic [3:0][1:0][78:0] entry_data;
  logic [3:0][1:0]       entry_write;
  logic [3:0][1:0]       entry_leave;
  logic [3:0]            ready_q;

  logic [3:0][3:0][1:0]  grant;            // slice, port, entry

  // PORT BUFFERS
  // A port with ready high holds at most one entry, so the arrival always finds one free at the start of the cycle
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic       arrive;
    logic [1:0] next_valid;

    assign arrive = port_valid[port] & ready_q[port];
    assign entry_write[port][0] = arrive & ~entry_valid[port][0];
    assign entry_write[port][1] = arrive & entry_valid[port][0];

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic        entry_clock;
      logic [78:0] stored;

      rob_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_write[port][entry]),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= port_data[port];
      end

      assign entry_data[port][entry] = stored;

      assign entry_leave[port][entry] = grant[0][port][entry] | grant[1][port][entry] | grant[2][port][entry] | grant[3][port][entry];
      assign next_valid[entry] = (entry_valid[port][entry] & ~entry_leave[port][entry]) | entry_write[port][entry];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[port] <= '0;
        ready_q[port] <= 1'b0;
      end else begin
        entry_valid[port] <= next_valid;
        ready_q[port] <= ~(next_valid[0] & next_valid[1]);
      end
    end
  end

  assign port_ready = ready_q;

  // SLICE ARBITERS
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [3:0][1:0] request;
    logic [3:0]      port_request;
    logic [1:0]      pointer;
    logic [3:0]      rotated_request;
    logic [3:0]      rotated_grant;
    logic [3:0]      chosen_port;
    logic [1:0]      chosen_index;
    logic            chosen;
    logic            load;
    logic [7:0][76:0] candidate;
    logic [76:0]     selected;
    logic            output_clock;
    logic            output_valid;
    logic [76:0]     output_data;

    for (genvar port = 0; port < 4; port++) begin : g_request
      assign request[port][0] = entry_valid[port][0] & (entry_data[port][0][1:0] == 2'(slice));
      assign request[port][1] = entry_valid[port][1] & (entry_data[port][1][1:0] == 2'(slice));
      assign port_request[port] = request[port][0] | request[port][1];
    end

    // Round robin from the port after the last one served
    for (genvar position = 0; position < 4; position++) begin : g_rotate
      assign rotated_request[position] = port_request[2'(pointer + 2'(position))];
    end

    assign rotated_grant[0] = rotated_request[0];
    assign rotated_grant[1] = rotated_request[1] & ~rotated_request[0];
    assign rotated_grant[2] = rotated_request[2] & ~(rotated_request[1] | rotated_request[0]);
    assign rotated_grant[3] = rotated_request[3] & ~(rotated_request[2] | rotated_request[1] | rotated_request[0]);

    for (genvar port = 0; port < 4; port++) begin : g_choose
      assign chosen_port[port] = rotated_grant[2'(2'(port) - pointer)];
    end

    assign chosen = port_request != '0;
    assign chosen_index = {chosen_port[3] | chosen_port[2], chosen_port[3] | chosen_port[1]};

    // OUTPUT REGISTER
    assign load = ~output_valid | slice_ready[slice];

    for (genvar port = 0; port < 4; port++) begin : g_grant
      assign grant[slice][port][0] = load & chosen_port[port] & request[port][0];
      assign grant[slice][port][1] = load & chosen_port[port] & ~request[port][0];
    end

    for (genvar port = 0; port < 4; port++) begin : g_candidate
      assign candidate[2*port] = {77{grant[slice][port][0]}} & entry_data[port][0][78:2];
      assign candidate[2*port+1] = {77{grant[slice][port][1]}} & entry_data[port][1][78:2];
    end

    assign selected = candidate[0] | candidate[1] | candidate[2] | candidate[3]
                    | candidate[4] | candidate[5] | candidate[6] | candidate[7];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
        output_valid <= 1'b0;
      end else begin
        if (load & chosen) begin
          pointer <= chosen_index + 2'd1;
        end
        output_valid <= (load & chosen) | (output_valid & ~slice_ready[slice]);
      end
    end

    rob_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (load & chosen),
      .scan_en   (scan_en),
      .gated_clk (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_data <= selected;
    end

    assign slice_valid[slice] = output_valid;
    assign slice_slot[slice] = output_data[8:0];
    assign slice_mask[slice] = output_data[12:9];
    assign slice_color[slice] = output_data[76:13];
  end

endmodule
