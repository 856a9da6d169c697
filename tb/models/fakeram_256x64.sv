// Simulation model of the fakeram_256x64 macro with a registered read and faults planted by plusargs.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [255:0];

  // PLANTED FAULTS
  // +stuck_macro and +coupled_macro list instance paths, with commas between them. An instance
  // takes the fault when its %m ends in whole levels of one of them. Both sides are compared
  // without backslashes, blanks and the leading u_ of each level, and with brackets read as
  // underscores. A flattened gate-level netlist names a macro u_ followed by its escaped netlist
  // name (u_g_bank[0].u_sram.u_macro), and run names spell brackets as underscores.
  // Stuck: bit +stuck_bit of row +stuck_row holds +stuck_value.
  // Coupled: a write that raises bit +coupled_bit of row +aggressor_row also sets that bit of row
  // +victim_row. With the aggressor above the victim, only the first descending element of March C-
  // finds it, because every ascending element reads the victim before it writes the aggressor.
  bit    stuck;
  bit    coupled;
  int    stuck_row;
  int    stuck_bit;
  int    stuck_value;
  int    aggressor_row;
  int    victim_row;
  int    coupled_bit;
  string own_path;
  string plain_path;
  string names;

  function automatic string plain(string path);
    string result;
    bit level_start;
    result = "";
    level_start = 1'b1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "\\" || path[i] == " ")
        continue;
      if (level_start && i + 1 < path.len() && path[i] == "u" && path[i + 1] == "_") begin
        i++;
        continue;
      end
      level_start = path[i] == ".";
      if (path[i] == "[" || path[i] == "]")
        result = {result, "_"};
      else
        result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  function automatic bit listed(string list, string path);
    string name;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = plain(name);
        if (name.len() > 0 && (path == name || name.len() < path.len()
            && path.substr(path.len() - name.len() - 1, path.len() - 1) == {".", name}))
          return 1'b1;
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
    end
    return 1'b0;
  endfunction

  initial begin
    own_path = $sformatf("%m");
    plain_path = plain(own_path);
    stuck_row = 5;
    stuck_bit = 17;
    stuck_value = 1;
    aggressor_row = 9;
    victim_row = 3;
    coupled_bit = 2;
    void'($value$plusargs("stuck_row=%d", stuck_row));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("aggressor_row=%d", aggressor_row));
    void'($value$plusargs("victim_row=%d", victim_row));
    void'($value$plusargs("coupled_bit=%d", coupled_bit));
    stuck = 1'b0;
    coupled = 1'b0;
    if ($value$plusargs("stuck_macro=%s", names))
      stuck = listed(names, plain_path);
    if ($value$plusargs("coupled_macro=%s", names))
      coupled = listed(names, plain_path);
    if (stuck)
      $display("FAULT %s row %0d bit %0d stuck at %0d", own_path, stuck_row, stuck_bit, stuck_value);
    if (coupled)
      $display("FAULT %s row %0d bit %0d set when row %0d bit %0d rises", own_path, victim_row, coupled_bit,
               aggressor_row, coupled_bit);
  end

  function automatic logic [63:0] faulty(input logic [7:0] row, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (stuck && int'(row) == stuck_row)
      result[stuck_bit] = stuck_value[0];
    return result;
  endfunction

  // ARRAY
  // An access with an unknown control or address spoils the whole array
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ((ce_in === 1'b1) && (^{we_in, addr_in} !== 1'bx)) begin
      if (we_in) begin
        memory[addr_in] <= faulty(addr_in, wd_in);
        if (coupled && int'(addr_in) == aggressor_row && memory[addr_in][coupled_bit] === 1'b0
            && wd_in[coupled_bit] === 1'b1)
          memory[victim_row][coupled_bit] <= 1'b1;
      end
      rd_out <= faulty(addr_in, memory[addr_in]);
    end else begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
