// March C- test engine for one SRAM macro, one access per clock.
module rob_march #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     run,
  output logic                     done,
  output logic                     fail,

  output logic                     mem_enable,
  output logic                     mem_write,
  output logic [ADDRESS_WIDTH-1:0] mem_address,
  output logic [DATA_WIDTH-1:0]    mem_write_data,
  input  logic [DATA_WIDTH-1:0]    mem_read_data
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0), 6 finished
  localparam logic [2:0] LastElement = 3'd5;
  localparam logic [2:0] Finished = 3'd6;

  logic [2:0]               element;
  logic                     write_phase;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     check_valid;
  logic                     check_value;

  logic                     active;
  logic                     paired;
  logic                     descending;
  logic                     op_read;
  logic                     op_write;
  logic                     step_address;
  logic                     last_address;
  logic [2:0]               next_element;
  logic                     next_descending;
  logic                     mismatch;

  // OPERATION DECODE
  assign active = element != Finished;
  assign paired = (element != 3'd0) & (element != LastElement) & active;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = active & ((element == 3'd0) | (paired & write_phase));
  assign op_read = active & ((element == LastElement) | (paired & ~write_phase));
  assign step_address = ~paired | write_phase;
  assign last_address = descending ? (address == '0) : (address == '1);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!run) begin
      element <= 3'd0;
      write_phase <= 1'b0;
      address <= '0;
    end else if (active) begin
      if (paired) begin
        write_phase <= ~write_phase;
      end
      if (step_address) begin
        if (last_address) begin
          element <= next_element;
          address <= next_descending ? '1 : '0;
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // MACRO ACCESS
  assign mem_enable = run & active;
  assign mem_write = op_write;
  assign mem_address = address;
  assign mem_write_data = {DATA_WIDTH{element[0]}};

  // READ CHECK
  assign mismatch = mem_read_data != {DATA_WIDTH{check_value}};

  always_ff @(posedge clk) begin
    if (!run) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      check_valid <= op_read;
      check_value <= ~element[0];
      if (check_valid & mismatch) begin
        fail <= 1'b1;
      end
      if (~active & ~check_valid) begin
        done <= 1'b1;
      end
    end
  end

endmodule
