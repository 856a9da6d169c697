// MBIST sequencer: starts the slice engines and the attribute table engines together.
module rob_mbist_seq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tck,

  // TAP
  input  logic             run_level,
  output logic             status_done,
  output logic [27:0]      status_fail,

  // CORE
  output logic             core_hold,
  output logic             running,

  // SLICE ENGINES
  input  logic [3:0]       slice_done,
  input  logic [3:0][5:0]  slice_fail,

  // ATTRIBUTE TABLES
  output logic [3:0]       table_enable,
  output logic [3:0]       table_write,
  output logic [3:0][7:0]  table_address,
  output logic [3:0][63:0] table_write_data,
  input  logic [3:0][63:0] table_read_data
);

  logic        run_seen;
  logic        armed;
  logic        running_q;
  logic        hold_q;
  logic        done_q;
  logic        start;
  logic        all_done;
  logic [3:0]  table_done;
  logic [3:0]  table_fail;
  logic [27:0] fail_q;
  logic        done_seen;

  // START AND HOLD
  // A run starts only on a rise of the level seen after rst_n, and the core stays held until the next rst_n
  rob_sync u_run_sync (
    .clk      (clk),
    .data_in  (run_level),
    .data_out (run_seen)
  );

  assign start = armed & run_seen & ~running_q;
  assign all_done = (slice_done == '1) & (table_done == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running_q <= 1'b0;
      hold_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      armed <= ~run_seen | (armed & ~start);
      running_q <= start | (running_q & run_seen);
      hold_q <= hold_q | start;
      done_q <= running_q & run_seen & all_done;
    end
  end

  assign core_hold = hold_q;
  assign running = running_q;

  // RESULT
  // The fail vector is cleared at the start of a run and loaded once when every engine is done,
  // before done rises. rst_n leaves it unchanged, since the synchronized done in tck stays high for
  // up to two tck edges after rst_n clears done. A start needs the run level seen low after the last
  // done and then high again: two updates of MBIST_CTRL at least four tck cycles apart, while
  // the synchronized done falls within two tck edges of done, a few clk cycles after the level.
  // The vector is therefore stable whenever the synchronized done is high.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (start) begin
        fail_q <= '0;
      end else if (running_q & run_seen & all_done & ~done_q) begin
        fail_q <= {table_fail, slice_fail[3], slice_fail[2], slice_fail[1], slice_fail[0]};
      end
    end
  end

  rob_sync u_done_sync (
    .clk      (tck),
    .data_in  (done_q),
    .data_out (done_seen)
  );

  assign status_done = done_seen;
  assign status_fail = fail_q & {28{done_seen}};

  // ATTRIBUTE TABLE ENGINES
  for (genvar view = 0; view < 4; view++) begin : g_table
    rob_march #(
      .ADDRESS_WIDTH (8),
      .DATA_WIDTH    (64)
    ) u_march (
      .clk            (clk),
      .run            (running_q),
      .done           (table_done[view]),
      .fail           (table_fail[view]),
      .mem_enable     (table_enable[view]),
      .mem_write      (table_write[view]),
      .mem_address    (table_address[view]),
      .mem_write_data (table_write_data[view]),
      .mem_read_data  (table_read_data[view])
    );
  end

endmodule
