// IEEE 1149.1 test access port with the MBIST control and status registers.
module rob_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST
  output logic        run_level,
  input  logic        status_done,
  input  logic [27:0] status_fail
);

  // STATE CODES
  localparam logic [3:0] ExitTwoDr = 4'h0;
  localparam logic [3:0] ExitOneDr = 4'h1;
  localparam logic [3:0] ShiftDr = 4'h2;
  localparam logic [3:0] PauseDr = 4'h3;
  localparam logic [3:0] SelectIrScan = 4'h4;
  localparam logic [3:0] UpdateDr = 4'h5;
  localparam logic [3:0] CaptureDr = 4'h6;
  localparam logic [3:0] SelectDrScan = 4'h7;
  localparam logic [3:0] ExitTwoIr = 4'h8;
  localparam logic [3:0] ExitOneIr = 4'h9;
  localparam logic [3:0] ShiftIr = 4'hA;
  localparam logic [3:0] PauseIr = 4'hB;
  localparam logic [3:0] RunTestIdle = 4'hC;
  localparam logic [3:0] UpdateIr = 4'hD;
  localparam logic [3:0] CaptureIr = 4'hE;
  localparam logic [3:0] TestLogicReset = 4'hF;

  localparam logic [3:0]  Idcode = 4'b0001;
  localparam logic [3:0]  MbistCtrl = 4'b0010;
  localparam logic [3:0]  MbistStatus = 4'b0011;
  localparam logic [31:0] DeviceIdentity = 32'h1B07_E54B;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_next;
  logic [31:0] capture_value;
  logic [4:0]  last_bit;
  logic        run_q;
  logic        tdo_q;

  // STATE MACHINE
  always_comb begin
    case (state)
      TestLogicReset: next_state = tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    next_state = tms ? SelectDrScan : RunTestIdle;
      SelectDrScan:   next_state = tms ? SelectIrScan : CaptureDr;
      CaptureDr:      next_state = tms ? ExitOneDr : ShiftDr;
      ShiftDr:        next_state = tms ? ExitOneDr : ShiftDr;
      ExitOneDr:      next_state = tms ? UpdateDr : PauseDr;
      PauseDr:        next_state = tms ? ExitTwoDr : PauseDr;
      ExitTwoDr:      next_state = tms ? UpdateDr : ShiftDr;
      UpdateDr:       next_state = tms ? SelectDrScan : RunTestIdle;
      SelectIrScan:   next_state = tms ? TestLogicReset : CaptureIr;
      CaptureIr:      next_state = tms ? ExitOneIr : ShiftIr;
      ShiftIr:        next_state = tms ? ExitOneIr : ShiftIr;
      ExitOneIr:      next_state = tms ? UpdateIr : PauseIr;
      PauseIr:        next_state = tms ? ExitTwoIr : PauseIr;
      ExitTwoIr:      next_state = tms ? UpdateIr : ShiftIr;
      UpdateIr:       next_state = tms ? SelectDrScan : RunTestIdle;
      default:        next_state = TestLogicReset;
    endcase
  end

  // trst_n acts without tck, as the standard requires
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TestLogicReset;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
    end else if (state == CaptureIr) begin
      instruction_shift <= 4'b0001;
    end else if (state == ShiftIr) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Parallel outputs change at the falling edge of tck, as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= Idcode;
    end else if (state == TestLogicReset) begin
      instruction <= Idcode;
    end else if (state == UpdateIr) begin
      instruction <= instruction_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register, and tdi enters at the selected register's last bit
  always_comb begin
    case (instruction)
      Idcode: begin
        capture_value = DeviceIdentity;
        last_bit = 5'd31;
      end
      MbistCtrl: begin
        capture_value = {31'd0, run_q};
        last_bit = 5'd0;
      end
      MbistStatus: begin
        capture_value = {3'd0, status_fail, status_done};
        last_bit = 5'd28;
      end
      default: begin
        capture_value = '0;
        last_bit = 5'd0;
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (i == int'(last_bit)) begin
        data_next[i] = tdi;
      end else if (i < 31) begin
        data_next[i] = data_shift[i + 1];
      end else begin
        data_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CaptureDr) begin
      data_shift <= capture_value;
    end else if (state == ShiftDr) begin
      data_shift <= data_next;
    end
  end

  // MBIST RUN LEVEL
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_q <= 1'b0;
    end else if (state == TestLogicReset) begin
      run_q <= 1'b0;
    end else if ((state == UpdateDr) && (instruction == MbistCtrl)) begin
      run_q <= data_shift[0];
    end
  end

  assign run_level = run_q;

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state == ShiftIr) begin
      tdo_q <= instruction_shift[0];
    end else if (state == ShiftDr) begin
      tdo_q <= data_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
