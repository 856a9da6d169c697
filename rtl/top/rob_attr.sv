// Attribute tables read at release, with the register window into them.
module rob_attr (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              access_rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // SLICE ISSUE
  input  logic [3:0]        issue_valid,
  output logic [3:0]        issue_ready,
  input  logic [3:0][107:0] issue_data,

  // HOLDING REGISTERS
  output logic [3:0]        hold_valid,
  output logic [3:0]        hold_blend,
  output logic [3:0][163:0] hold_data,
  input  logic [3:0]        hold_accept,

  // REGISTER ACCESS
  input  logic              access_request,
  input  logic              access_write,
  input  logic              access_high,
  input  logic [1:0]        access_view,
  input  logic [7:0]        access_index,
  input  logic [63:0]       access_data,
  output logic              access_done,
  output logic [31:0]       access_read_data,

  // STATUS
  output logic [3:0]        released,
  output logic [3:0][7:0]   released_primitive,
  output logic [3:0]        view_busy,

  // MBIST
  input  logic              mbist_select,
  input  logic [3:0]        mbist_enable,
  input  logic [3:0]        mbist_write,
  input  logic [3:0][7:0]   mbist_address,
  input  logic [3:0][63:0]  mbist_write_data,
  output logic [3:0][63:0]  table_read_data
);

  logic       access_taken;
  logic       access_pending;
  logic [3:0] access_grant;
  logic [3:0] release_read;
  logic       granted;
  logic [1:0] granted_view;
  logic       read_clock;
  logic [63:0] granted_word;
  logic [31:0] read_word;
  logic       done_q;

  for (genvar view = 0; view < 4; view++) begin : g_view
    logic         head_valid;
    logic [107:0] head_data;
    logic         skid_valid;
    logic [107:0] skid_data;
    logic         ready_q;
    logic         take;
    logic         head_reads;
    logic         head_load;
    logic         skid_write;
    logic         head_next;
    logic         skid_next;
    logic         head_clock;
    logic         skid_clock;

    logic         stop_q;
    logic [3:0]   wait_count;
    logic         access_waits;

    logic [1:0]   occupied;
    logic [1:0]   waiting;
    logic [1:0]   blends;
    logic         write_pointer;
    logic         read_pointer;
    logic         room;
    logic         advance;
    logic [1:0][99:0] fragment;
    logic [1:0][63:0] attributes;

    logic         released_q;
    logic [7:0]   primitive_q;

    // INPUT REGISTER AND SKID
    // Ready is a flop, so a second entry catches the transfer of the cycle in which the head stops
    assign take = issue_valid[view] & ready_q;
    assign head_reads = head_data[43:40] != '0;
    assign head_load = ~head_valid | advance;
    assign skid_write = take & (~head_load | skid_valid);
    assign head_next = head_load ? (skid_valid | take) : 1'b1;
    assign skid_next = head_load ? (skid_valid & take) : (skid_valid | take);

    rob_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load & (skid_valid | take)),
      .scan_en   (scan_en),
      .gated_clk (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_data <= skid_valid ? skid_data : issue_data[view];
    end

    rob_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_write),
      .scan_en   (scan_en),
      .gated_clk (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_data <= issue_data[view];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        skid_valid <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        head_valid <= head_next;
        skid_valid <= skid_next;
        ready_q <= ~(head_next & skid_next);
      end
    end

    assign issue_ready[view] = ready_q;

    // TABLE ARBITRATION
    // The release reads the table in every cycle in which the head has a sample mask, whether it moves on or not
    assign release_read[view] = head_valid & head_reads & ~stop_q;
    assign access_grant[view] = access_pending & (access_view == 2'(view)) & ~release_read[view];
    assign access_waits = access_pending & (access_view == 2'(view)) & release_read[view];

    // After 16 cycles of waiting the release skips one read and leaves the table to the access
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count <= '0;
        stop_q <= 1'b0;
      end else begin
        wait_count <= access_waits ? wait_count + 4'd1 : 4'd0;
        stop_q <= access_waits & (wait_count == 4'd15);
      end
    end

    rob_sram_256x64 u_table (
      .clk              (clk),
      .test_mode        (test_mode),
      .func_enable      (release_read[view] | access_grant[view]),
      .func_write       (access_grant[view] & access_write),
      .func_address     (access_grant[view] ? access_index : head_data[39:32]),
      .func_write_data  (access_data),
      .mbist_select     (mbist_select),
      .mbist_enable     (mbist_enable[view]),
      .mbist_write      (mbist_write[view]),
      .mbist_address    (mbist_address[view]),
      .mbist_write_data (mbist_write_data[view]),
      .read_data        (table_read_data[view])
    );

    // HOLDING REGISTERS
    // An entry is taken when its read is made and gets the table word in the next cycle, so no word is lost
    // while the blend crossbar holds back. A full pair means the write pointer names the oldest entry.
    assign room = ~occupied[write_pointer] | hold_accept[view];
    assign advance = head_valid & ~stop_q & room;

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic        fragment_clock;
      logic        attribute_clock;
      logic [99:0] stored_fragment;
      logic [63:0] stored_attributes;

      rob_clock_gate u_fragment_gate (
        .clk       (clk),
        .enable    (advance & (write_pointer == 1'(entry))),
        .scan_en   (scan_en),
        .gated_clk (fragment_clock)
      );

      always_ff @(posedge fragment_clock) begin
        stored_fragment <= {head_data[107:40], head_data[31:0]};
      end

      assign fragment[entry] = stored_fragment;

      rob_clock_gate u_attribute_gate (
        .clk       (clk),
        .enable    (waiting[entry]),
        .scan_en   (scan_en),
        .gated_clk (attribute_clock)
      );

      always_ff @(posedge attribute_clock) begin
        stored_attributes <= table_read_data[view];
      end

      assign attributes[entry] = stored_attributes;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          occupied[entry] <= 1'b0;
          waiting[entry] <= 1'b0;
          blends[entry] <= 1'b0;
        end else begin
          occupied[entry] <= (occupied[entry] & ~(hold_accept[view] & (read_pointer == 1'(entry))))
                           | (advance & (write_pointer == 1'(entry)));
          waiting[entry] <= advance & (write_pointer == 1'(entry)) & head_reads;
          if (advance & (write_pointer == 1'(entry))) begin
            blends[entry] <= head_reads;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        write_pointer <= write_pointer ^ advance;
        read_pointer <= read_pointer ^ hold_accept[view];
      end
    end

    // The blend flag spares the crossbar a test of the sample mask behind the entry multiplexer
    assign hold_valid[view] = occupied[read_pointer] & ~waiting[read_pointer];
    assign hold_blend[view] = occupied[read_pointer] & ~waiting[read_pointer] & blends[read_pointer];
    assign hold_data[view] = {attributes[read_pointer], fragment[read_pointer]};

    // RELEASED PRIMITIVE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        released_q <= 1'b0;
      end else begin
        released_q <= advance;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        primitive_q <= head_data[39:32];
      end
    end

    assign released[view] = released_q;
    assign released_primitive[view] = primitive_q;
    assign view_busy[view] = head_valid | skid_valid | (occupied != '0);
  end

  // REGISTER ACCESS
  // The request is a level held until done; a reset in mid-access grants it again once the reset ends
  assign access_pending = access_request & ~access_taken;

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      access_taken <= 1'b0;
      granted <= 1'b0;
      done_q <= 1'b0;
    end else begin
      access_taken <= access_request & (access_taken | (access_grant != '0));
      granted <= access_grant != '0;
      done_q <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (access_grant != '0) begin
      granted_view <= access_view;
    end
  end

  rob_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (granted),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_comb begin
    case (granted_view)
      2'd0: granted_word = table_read_data[0];
      2'd1: granted_word = table_read_data[1];
      2'd2: granted_word = table_read_data[2];
      default: granted_word = table_read_data[3];
    endcase
  end

  always_ff @(posedge read_clock) begin
    read_word <= access_high ? granted_word[63:32] : granted_word[31:0];
  end

  assign access_done = done_q;
  assign access_read_data = read_word;

endmodule
