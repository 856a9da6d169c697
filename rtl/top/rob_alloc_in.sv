// Allocation lanes with per-view credits and single-error correction of the fields.
module rob_alloc_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // RASTERIZER LANES
  input  logic [3:0]       lane_valid,
  output logic [3:0]       lane_ready,
  input  logic [3:0][39:0] lane_data,

  // SLICES
  output logic [3:0]       slice_valid,
  output logic [3:0][33:0] slice_fields,
  input  logic [3:0]       slice_release,

  // STATUS
  output logic [3:0]       corrected,
  output logic [3:0][9:0]  credits
);

  localparam int FieldBits = 34;
  localparam int CheckBits = 6;
  localparam logic [9:0] StoreSlots = 10'd512;

  // Field bit j sits at the (j+1)-th Hamming position that is not a power of two
  function automatic logic [5:0] field_position(int field);
    int count;
    logic [5:0] found;
    count = 0;
    found = '0;
    for (int position = 3; position <= 40; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == field) begin
          found = 6'(position);
        end
        count++;
      end
    end
    return found;
  endfunction

  function automatic logic [FieldBits-1:0] check_mask(logic [2:0] check);
    logic [FieldBits-1:0] mask;
    logic [5:0] position;
    for (int field = 0; field < FieldBits; field++) begin
      position = field_position(field);
      mask[field] = position[check];
    end
    return mask;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                 release_q;
    logic [9:0]           credit_count;
    logic                 ready_q;
    logic                 transfer;
    logic [9:0]           count_kept;
    logic [9:0]           count_taken;
    logic                 ready_kept;
    logic                 ready_taken;

    logic                 capture_clock;
    logic                 captured_valid;
    logic [39:0]          captured;
    logic [CheckBits-1:0] syndrome;
    logic [FieldBits-1:0] flip;

    logic                 fields_clock;
    logic                 fields_valid;
    logic [FieldBits-1:0] fields;
    logic                 corrected_q;

    // CREDITS
    // Both outcomes are prepared from flops so that the late lane valid only selects
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_q <= 1'b0;
      end else begin
        release_q <= slice_release[lane];
      end
    end

    assign transfer = lane_valid[lane] & ready_q;
    assign count_kept = release_q ? credit_count + 10'd1 : credit_count;
    assign count_taken = release_q ? credit_count : credit_count - 10'd1;
    assign ready_kept = count_kept != '0;
    assign ready_taken = count_taken != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count <= StoreSlots;
        ready_q <= 1'b0;
      end else if (transfer) begin
        credit_count <= count_taken;
        ready_q <= ready_taken;
      end else begin
        credit_count <= count_kept;
        ready_q <= ready_kept;
      end
    end

    assign lane_ready[lane] = ready_q;
    assign credits[lane] = credit_count;

    // LANE REGISTER
    rob_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (transfer),
      .scan_en   (scan_en),
      .gated_clk (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= lane_data[lane];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        captured_valid <= 1'b0;
      end else begin
        captured_valid <= transfer;
      end
    end

    // SYNDROME
    for (genvar check = 0; check < CheckBits; check++) begin : g_check
      localparam logic [FieldBits-1:0] Mask = check_mask(3'(check));
      assign syndrome[check] = captured[FieldBits + check] ^ (^(captured[FieldBits-1:0] & Mask));
    end

    // CORRECTION
    // A syndrome that names a check bit or no position matches no field and leaves the fields alone
    for (genvar field = 0; field < FieldBits; field++) begin : g_field
      localparam logic [5:0] Position = field_position(field);
      assign flip[field] = syndrome == Position;
    end

    rob_clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (captured_valid),
      .scan_en   (scan_en),
      .gated_clk (fields_clock)
    );

    always_ff @(posedge fields_clock) begin
      fields <= captured[FieldBits-1:0] ^ flip;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fields_valid <= 1'b0;
        corrected_q <= 1'b0;
      end else begin
        fields_valid <= captured_valid;
        corrected_q <= captured_valid & (syndrome != '0);
      end
    end

    assign slice_valid[lane] = fields_valid;
    assign slice_fields[lane] = fields;
    assign corrected[lane] = corrected_q;
  end

endmodule
