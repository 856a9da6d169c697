// Simulation model of the fakeram7_128x64 macro with one bit cell stuck, for the MBIST fault run.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // FAULT
  // The instance whose path ends in +stuck_macro keeps bit +stuck_bit of row +stuck_row at
  // +stuck_value. Netlist paths carry escaped names, so backslashes and blanks are dropped first.
  string stuck_macro;
  int stuck_row = 5;
  int stuck_bit = 17;
  int stuck_value = 1;
  logic stuck = 1'b0;
  string path;
  string plain;

  initial begin
    path = $sformatf("%m");
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    void'($value$plusargs("stuck_row=%d", stuck_row));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && plain.len() >= stuck_macro.len()) begin
      stuck = plain.substr(plain.len() - stuck_macro.len(), plain.len() - 1) == stuck_macro;
    end
    if (stuck) begin
      $display("FAULT %s row %0d bit %0d stuck at %0d", plain, stuck_row, stuck_bit, stuck_value);
    end
  end

  function automatic logic [63:0] faulty(input logic [6:0] row, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (stuck && row == stuck_row) begin
      result[stuck_bit] = stuck_value[0];
    end
    return result;
  endfunction

  // ARRAY
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ((ce_in === 1'b1) && (^{we_in, addr_in} !== 1'bx)) begin
      if (we_in) begin
        memory[addr_in] <= faulty(addr_in, wd_in);
      end
      rd_out <= faulty(addr_in, memory[addr_in]);
    end else begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
