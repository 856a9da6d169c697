// Wrapper of the 128x64 SRAM macro with its MBIST port.
module rob_sram_128x64 (
  input  logic        clk,
  input  logic        test_mode,

  // FUNCTIONAL PORT
  input  logic        func_enable,
  input  logic        func_write,
  input  logic [6:0]  func_address,
  input  logic [63:0] func_write_data,

  // MBIST PORT
  input  logic        mbist_select,
  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic [6:0]  mbist_address,
  input  logic [63:0] mbist_write_data,

  output logic [63:0] read_data
);

  logic        macro_enable;
  logic        macro_write;
  logic [6:0]  macro_address;
  logic [63:0] macro_write_data;

  // PORT SELECT
  assign macro_write = mbist_select ? mbist_write : func_write;
  assign macro_address = mbist_select ? mbist_address : func_address;
  assign macro_write_data = mbist_select ? mbist_write_data : func_write_data;

  // Scan test keeps the array unchanged through shift and capture.
  assign macro_enable = ~test_mode & (mbist_select ? mbist_enable : func_enable);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
