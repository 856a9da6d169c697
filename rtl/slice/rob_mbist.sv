// MBIST of the slice: March C- on the four color banks and two fields macros in parallel.
module rob_mbist (
  input  logic             clk,
  input  logic             mbist_run,
  output logic             mbist_done,
  output logic [5:0]       mbist_fail,
  output logic             mbist_select,

  // COLOR BANKS
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][6:0]  bank_address,
  output logic [3:0][63:0] bank_write_data,
  input  logic [3:0][63:0] bank_read_data,

  // FIELDS MACROS
  output logic [1:0]       field_enable,
  output logic [1:0]       field_write,
  output logic [1:0][7:0]  field_address,
  output logic [1:0][33:0] field_write_data,
  input  logic [1:0][33:0] field_read_data
);

  logic       run;
  logic [5:0] engine_done;
  logic [5:0] engine_fail;

  // The run level is the engines' only reset, since the core reset is held during a run.
  always_ff @(posedge clk) begin
    run <= mbist_run;
  end

  assign mbist_select = run;

  // ENGINES
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rob_march #(
      .ADDRESS_WIDTH (7),
      .DATA_WIDTH    (64)
    ) u_march (
      .clk            (clk),
      .run            (run),
      .done           (engine_done[b]),
      .fail           (engine_fail[b]),
      .mem_enable     (bank_enable[b]),
      .mem_write      (bank_write[b]),
      .mem_address    (bank_address[b]),
      .mem_write_data (bank_write_data[b]),
      .mem_read_data  (bank_read_data[b])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_field
    rob_march #(
      .ADDRESS_WIDTH (8),
      .DATA_WIDTH    (34)
    ) u_march (
      .clk            (clk),
      .run            (run),
      .done           (engine_done[4+m]),
      .fail           (engine_fail[4+m]),
      .mem_enable     (field_enable[m]),
      .mem_write      (field_write[m]),
      .mem_address    (field_address[m]),
      .mem_write_data (field_write_data[m]),
      .mem_read_data  (field_read_data[m])
    );
  end

  // RESULT
  always_ff @(posedge clk) begin
    mbist_done <= &engine_done;
    mbist_fail <= engine_fail;
  end

endmodule
