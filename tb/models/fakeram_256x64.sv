// Simulation model of the fakeram_256x64 macro with a registered read.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [255:0];

  // An access with an unknown control or address spoils the whole array
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ((ce_in === 1'b1) && (^{we_in, addr_in} !== 1'bx)) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
