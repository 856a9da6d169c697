// Index of the lowest set bit of a 64-bit vector, as a six-level tree.
module rob_lowest_set (
  input  logic [63:0] bits,
  output logic        found,
  output logic [5:0]  index
);

  logic [31:0]      any_1;
  logic [31:0]      index_1;
  logic [15:0]      any_2;
  logic [15:0][1:0] index_2;
  logic [7:0]       any_3;
  logic [7:0][2:0]  index_3;
  logic [3:0]       any_4;
  logic [3:0][3:0]  index_4;
  logic [1:0]       any_5;
  logic [1:0][4:0]  index_5;

  // PAIRS
  for (genvar n = 0; n < 32; n++) begin : g_level_1
    assign any_1[n] = bits[2*n] | bits[2*n+1];
    assign index_1[n] = ~bits[2*n];
  end

  // MERGE LEVELS
  for (genvar n = 0; n < 16; n++) begin : g_level_2
    assign any_2[n] = any_1[2*n] | any_1[2*n+1];
    assign index_2[n] = any_1[2*n] ? {1'b0, index_1[2*n]} : {1'b1, index_1[2*n+1]};
  end

  for (genvar n = 0; n < 8; n++) begin : g_level_3
    assign any_3[n] = any_2[2*n] | any_2[2*n+1];
    assign index_3[n] = any_2[2*n] ? {1'b0, index_2[2*n]} : {1'b1, index_2[2*n+1]};
  end

  for (genvar n = 0; n < 4; n++) begin : g_level_4
    assign any_4[n] = any_3[2*n] | any_3[2*n+1];
    assign index_4[n] = any_3[2*n] ? {1'b0, index_3[2*n]} : {1'b1, index_3[2*n+1]};
  end

  for (genvar n = 0; n < 2; n++) begin : g_level_5
    assign any_5[n] = any_4[2*n] | any_4[2*n+1];
    assign index_5[n] = any_4[2*n] ? {1'b0, index_4[2*n]} : {1'b1, index_4[2*n+1]};
  end

  assign found = any_5[0] | any_5[1];
  assign index = any_5[0] ? {1'b0, index_5[0]} : {1'b1, index_5[1]};

endmodule
