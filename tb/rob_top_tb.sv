`timescale 1ns/1ps

module rob_top_tb;
  import rob_ref_pkg::*;

  // CLOCKS
  real clk_period;
  bit tck_running;
  logic clk;
  logic rp_clk;
  logic tck;

  initial begin
    clk = 1'b0;
    #0.37;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    rp_clk = 1'b0;
    #1.13;
    forever #2.0 rp_clk = ~rp_clk;
  end

  // A stopped tck finishes its high phase and parks low
  initial begin
    tck = 1'b0;
    #3.71;
    forever begin
      #10.0;
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  // DUT
  logic rst_n;
  logic rp_rst_n;
  logic trst_n;
  logic [3:0] al_valid;
  logic [3:0] al_ready;
  logic [39:0] al_data [4];
  logic [3:0] sr_valid;
  logic [3:0] sr_ready;
  logic [78:0] sr_data [4];
  logic [3:0] bo_valid;
  logic [3:0] bo_ready;
  logic [165:0] bo_data [4];
  logic [3:0] cp_valid;
  logic [3:0] cp_ready;
  logic [7:0] cp_data [4];
  logic rp_req;
  logic rp_ack;
  logic rp_we;
  logic [11:0] rp_addr;
  logic [31:0] rp_wdata;
  logic [31:0] rp_rdata;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  rob_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .al0_valid (al_valid[0]),
    .al1_valid (al_valid[1]),
    .al2_valid (al_valid[2]),
    .al3_valid (al_valid[3]),
    .al0_ready (al_ready[0]),
    .al1_ready (al_ready[1]),
    .al2_ready (al_ready[2]),
    .al3_ready (al_ready[3]),
    .al0_data  (al_data[0]),
    .al1_data  (al_data[1]),
    .al2_data  (al_data[2]),
    .al3_data  (al_data[3]),
    .sr0_valid (sr_valid[0]),
    .sr1_valid (sr_valid[1]),
    .sr2_valid (sr_valid[2]),
    .sr3_valid (sr_valid[3]),
    .sr0_ready (sr_ready[0]),
    .sr1_ready (sr_ready[1]),
    .sr2_ready (sr_ready[2]),
    .sr3_ready (sr_ready[3]),
    .sr0_data  (sr_data[0]),
    .sr1_data  (sr_data[1]),
    .sr2_data  (sr_data[2]),
    .sr3_data  (sr_data[3]),
    .bo0_valid (bo_valid[0]),
    .bo1_valid (bo_valid[1]),
    .bo2_valid (bo_valid[2]),
    .bo3_valid (bo_valid[3]),
    .bo0_ready (bo_ready[0]),
    .bo1_ready (bo_ready[1]),
    .bo2_ready (bo_ready[2]),
    .bo3_ready (bo_ready[3]),
    .bo0_data  (bo_data[0]),
    .bo1_data  (bo_data[1]),
    .bo2_data  (bo_data[2]),
    .bo3_data  (bo_data[3]),
    .cp0_valid (cp_valid[0]),
    .cp1_valid (cp_valid[1]),
    .cp2_valid (cp_valid[2]),
    .cp3_valid (cp_valid[3]),
    .cp0_ready (cp_ready[0]),
    .cp1_ready (cp_ready[1]),
    .cp2_ready (cp_ready[2]),
    .cp3_ready (cp_ready[3]),
    .cp0_data  (cp_data[0]),
    .cp1_data  (cp_data[1]),
    .cp2_data  (cp_data[2]),
    .cp3_data  (cp_data[3]),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .rp_req    (rp_req),
    .rp_ack    (rp_ack),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_rdata  (rp_rdata),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // BENCH STATE
  rob_model model;
  rob_tap_model tap;
  rob_random random;
  string test_name;
  longint cycle;
  bit started;

  // Core state seen from the ports
  int reset_low_count;
  int since_rise;
  bit reset_seen;
  longint hold_from;
  bit hold_expected;
  bit hold_armed;
  real rst_rise_time;
  real rp_rst_rise_time;

  // RASTERIZER
  bit raster_on [4];
  longint raster_from [4];
  int raster_rate [4];
  int raster_limit [4];
  int raster_count [4];
  int key_mode_view [4];
  int key_pool;
  bit [21:0] key_script [4][$];
  int primitive_mode;
  int primitive_count;
  int primitive_run_max;
  int sec_single_rate;
  int sec_double_rate;
  int primitive_seq [4];
  int primitive_left [4];
  int primitive_ready [4][8];
  int primitive_started [4][8];
  bit [39:0] offer_word [4];
  bit offer_valid [4];

  // SHADER POOL
  typedef struct {
    int seq;
    int slot;
    longint eligible;
  } pending_t;
  pending_t pending [4][$];
  int shader_mode;
  int shade_delay_min;
  int shade_delay_max;
  int return_rate;
  int zero_rate;
  int shade_window;
  bit shader_pause [4];
  bit port_enable [4];
  int bank_phase [4];
  int group_order [4][$];
  bit sr_busy [4];
  bit sr_directed [4];
  bit [78:0] sr_word [4];

  typedef struct {
    longint at;
    int port;
    bit [78:0] word;
  } directed_return_t;
  directed_return_t directed_returns [$];
  int directed_accepted;
  int directed_dropped;
  longint directed_return_cycle [4];

  // BLEND UNITS
  int bo_ready_rate [4];
  longint bo_stall_from [4];
  longint bo_stall_to [4];
  int complete_delay_min;
  int complete_delay_max;
  bit complete_hold [4];
  bit [63:0] hold_tags [4];
  int cp_rate;
  bit complete_on_own_port;

  typedef struct {
    longint due;
    int view;
    int tag;
    int port;
  } completion_t;
  completion_t completions [$];

  typedef struct {
    longint at;
    int port;
    int view;
    int tag;
  } directed_completion_t;
  directed_completion_t directed_completions [$];
  bit cp_busy [4];
  bit cp_directed [4];
  bit [7:0] cp_word [4];
  int directed_cp_legal;
  int directed_cp_dropped;
  longint directed_cp_cycle [4];

  // Blend output tracking
  bit bo_last_valid [4];
  bit bo_last_taken [4];
  bit [165:0] bo_last_data [4];
  rob_fragment bo_fragment [4];

  // TEST CONTROL
  // Update-DR of the run level to every ready low, through the crossing and the reset registers
  localparam int MBIST_HOLD_CYCLES = 16;
  localparam bit [11:0] UNUSED_ADDRESSES [9] = '{12'h003, 12'h01C, 12'h01D, 12'h01F, 12'h020, 12'h0FF, 12'h100,
                                                 12'h400, 12'h7FF};
  localparam bit [3:0] BYPASS_CODES [6] = '{4'b0000, 4'b0100, 4'b0111, 4'b1000, 4'b1010, 4'b1110};
  // Leads of a stray return before its slot's allocation inside the window where either return may count
  localparam int STRAY_LEADS [5] = '{16, 8, 2, 1, 0};
  // March C- on a 256-word macro: ten passes of one access a word
  localparam int MARCH_CYCLES = 10 * 256;
  bit polling;
  bit stray_completions;
  bit writes_unlogged;

  // MEASUREMENT
  longint transfers_bo;
  longint transfers_bo_view [4];
  longint transfers_sr;
  longint transfers_al;
  longint last_progress;
  longint sr_stall_cycles;
  bit sr_must_stay_ready;
  int tags_seen [4][$];
  longint tag_last_shown [4][64];
  bit measure_reuse;
  int home_view [4];
  longint reuse_total;
  longint reuse_count;

  // CYCLE STEP
  always @(posedge clk) begin
    if (started)
      step();
  end

  task automatic drop_neighbour_work();
    for (int index = 0; index < 4; index++) begin
      offer_valid[index] = 0;
      raster_count[index] = 0;
      primitive_seq[index] = 0;
      primitive_left[index] = 0;
      pending[index].delete();
      sr_busy[index] = 0;
      sr_directed[index] = 0;
      cp_busy[index] = 0;
      cp_directed[index] = 0;
      bo_last_valid[index] = 0;
      bo_last_taken[index] = 0;
      bo_fragment[index] = null;
      bank_phase[index] = 0;
      group_order[index].delete();
      for (int primitive_index = 0; primitive_index < 8; primitive_index++)
        primitive_started[index][primitive_index] = -1;
      for (int tag = 0; tag < 64; tag++)
        tag_last_shown[index][tag] = 0;
    end
    completions.delete();
    directed_returns.delete();
    directed_completions.delete();
  endtask

  task automatic step();
    logic [3:0] al_valid_now;
    logic [3:0] al_ready_now;
    logic [3:0] sr_valid_now;
    logic [3:0] sr_ready_now;
    logic [3:0] bo_valid_now;
    logic [3:0] bo_ready_now;
    logic [3:0] cp_valid_now;
    logic [3:0] cp_ready_now;
    bit running;
    bit held;

    cycle++;
    clock_cycle = cycle;
    model.cycle = cycle;
    al_valid_now = al_valid;
    al_ready_now = al_ready;
    sr_valid_now = sr_valid;
    sr_ready_now = sr_ready;
    bo_valid_now = bo_valid;
    bo_ready_now = bo_ready;
    cp_valid_now = cp_valid;
    cp_ready_now = cp_ready;

    // Reset of the clk domain: the neighbours drop their work
    if (rst_n !== 1'b1) begin
      reset_low_count++;
      since_rise = 0;
      if (reset_low_count == 1) begin
        model.reset();
        drop_neighbour_work();
        hold_expected = 0;
      end
      model.set_core(1);
      if (reset_low_count >= 4 && reset_seen) begin
        if (al_ready_now !== 4'b0 || sr_ready_now !== 4'b0 || cp_ready_now !== 4'b0 || bo_valid_now !== 4'b0)
          fail($sformatf("during rst_n: al_ready %b sr_ready %b cp_ready %b bo_valid %b, all must be low",
                         al_ready_now, sr_ready_now, cp_ready_now, bo_valid_now));
      end
      drive_idle();
      model.end_cycle();
      return;
    end
    if (reset_low_count > 0)
      reset_seen = 1;
    reset_low_count = 0;
    since_rise++;

    // Core state: running, held by MBIST, or changing
    held = hold_expected && cycle >= hold_from + MBIST_HOLD_CYCLES;
    running = !hold_expected && since_rise >= 7;
    if (held)
      model.set_core(1);
    else if (running)
      model.set_core(0);
    else
      model.set_core(2);

    if (held) begin
      if (al_ready_now !== 4'b0 || sr_ready_now !== 4'b0 || cp_ready_now !== 4'b0 || bo_valid_now !== 4'b0)
        fail($sformatf("core held after MBIST start: al_ready %b sr_ready %b cp_ready %b bo_valid %b, all must be low",
                       al_ready_now, sr_ready_now, cp_ready_now, bo_valid_now));
    end

    // alN_ready follows the credits, seen before this cycle's transfers
    if (running)
      for (int view = 0; view < 4; view++)
        if (model.credits_floor(view) > 0 && al_ready_now[view] !== 1'b1)
          fail($sformatf("al%0d_ready low while view %0d has at least %0d free slots", view, view,
                         model.credits_floor(view)));

    // Allocation transfers
    for (int view = 0; view < 4; view++) begin
      if (al_valid_now[view] && al_ready_now[view] === 1'b1) begin
        rob_fragment fragment;
        if (!model.allocation_possible(view))
          fail($sformatf("al%0d takes fragment %0d while slot %0d holds fragment %0d that cannot have been released",
                         view, model.views[view].allocated(), model.views[view].allocated() % SLOTS,
                         model.views[view].allocated() - SLOTS));
        fragment = model.allocate(view, offer_word[view]);
        fragment.primitive_seq = primitive_seq[view];
        raster_count[view]++;
        offer_valid[view] = 0;
        transfers_al++;
        last_progress = cycle;
        if (fragment.primitive_index() < 8 && primitive_mode == 1)
          primitive_started[view][fragment.primitive_index()] = fragment.primitive_seq;
        begin
          pending_t entry;
          entry.seq = fragment.seq;
          entry.slot = fragment.slot;
          entry.eligible = cycle + (shader_mode == 1 ? shade_delay_min : random.range(shade_delay_min, shade_delay_max));
          pending[view].push_back(entry);
        end
      end
    end

    // Return transfers
    for (int port = 0; port < 4; port++) begin
      if (sr_valid_now[port] && sr_ready_now[port] === 1'b1) begin
        bit accepted;
        bit [78:0] word;
        word = sr_data[port];
        accepted = model.accept_return(word[1:0], word[10:2], word[14:11], word[78:15], $sformatf("sr%0d", port));
        if (sr_directed[port]) begin
          directed_return_cycle[port] = cycle;
          if (accepted)
            directed_accepted++;
          else
            directed_dropped++;
        end else if (!accepted)
          fail($sformatf("bench: shader return on sr%0d for view %0d slot %0d not accepted by the model",
                         port, word[1:0], word[10:2]));
        sr_busy[port] = 0;
        sr_directed[port] = 0;
        transfers_sr++;
        last_progress = cycle;
      end else if (sr_valid_now[port] && sr_must_stay_ready && running)
        sr_stall_cycles++;
    end

    // Completion transfers
    for (int port = 0; port < 4; port++) begin
      if (cp_valid_now[port] && cp_ready_now[port] === 1'b1) begin
        bit legal;
        legal = model.complete(cp_data[port][1:0], cp_data[port][7:2]);
        if (cp_directed[port]) begin
          directed_cp_cycle[port] = cycle;
          if (legal)
            directed_cp_legal++;
          else
            directed_cp_dropped++;
        end else if (!legal && !stray_completions)
          fail($sformatf("bench: completion on cp%0d for view %0d tag %0d is not legal in the model",
                         port, cp_data[port][1:0], cp_data[port][7:2]));
        cp_busy[port] = 0;
        cp_directed[port] = 0;
        last_progress = cycle;
      end
    end

    // Blend outputs
    check_blend_outputs(bo_valid_now, bo_ready_now, running);

    // Ready rules while the core runs
    if (running) begin
      if (cp_ready_now !== 4'b1111)
        fail($sformatf("cp_ready %b while the core is out of reset", cp_ready_now));
      if (since_rise == 7 && sr_ready_now !== 4'b1111)
        fail($sformatf("sr_ready %b 6 cycles after rst_n rose", sr_ready_now));
    end

    if (running && cycle - last_progress > 4000 && !model.drained()) begin
      fail("no transfer on any port for 4000 cycles while work is outstanding");
      finish_fail();
    end

    model.end_cycle();
    drive_neighbours();
  endtask

  // BLEND OUTPUT CHECKS
  task automatic check_blend_outputs(logic [3:0] valid_now, logic [3:0] ready_now, bit running);
    int owner [4];
    for (int view = 0; view < 4; view++)
      owner[view] = -1;
    for (int port = 0; port < 4; port++) begin
      bit [165:0] data;
      rob_fragment fragment;
      data = bo_data[port];
      if (valid_now[port] !== 1'b1) begin
        if (valid_now[port] !== 1'b0)
          fail($sformatf("bo%0d_valid is %b", port, valid_now[port]));
        if (bo_last_valid[port] && !bo_last_taken[port] && running)
          fail($sformatf("bo%0d_valid fell before its transfer", port));
        bo_last_valid[port] = 0;
        continue;
      end
      if (owner[data[1:0]] >= 0)
        fail($sformatf("view %0d shows fragments on bo%0d and bo%0d at once", data[1:0], owner[data[1:0]], port));
      owner[data[1:0]] = port;
      if (bo_last_valid[port] && !bo_last_taken[port]) begin
        if (data !== bo_last_data[port])
          fail($sformatf("bo%0d_data changed while waiting: %h then %h", port, bo_last_data[port], data));
        fragment = bo_fragment[port];
      end else begin
        fragment = model.show(port, data);
        if (fragment != null) begin
          tags_seen[data[1:0]].push_back(data[7:2]);
          // Under steady load each view keeps its home output
          if (measure_reuse) begin
            if (home_view[port] < 0)
              home_view[port] = data[1:0];
            else if (home_view[port] != data[1:0])
              fail($sformatf("bo%0d carries view %0d after view %0d under steady load", port, data[1:0],
                             home_view[port]));
          end
          if (measure_reuse && tag_last_shown[data[1:0]][data[7:2]] > 0) begin
            reuse_total += cycle - tag_last_shown[data[1:0]][data[7:2]];
            reuse_count++;
          end
          tag_last_shown[data[1:0]][data[7:2]] = cycle;
        end
      end
      bo_fragment[port] = fragment;
      bo_last_valid[port] = 1;
      bo_last_data[port] = data;
      bo_last_taken[port] = ready_now[port] === 1'b1;
      if (ready_now[port] === 1'b1) begin
        transfers_bo++;
        transfers_bo_view[data[1:0]]++;
        last_progress = cycle;
        if (fragment != null) begin
          completion_t entry;
          model.send(fragment);
          entry.view = data[1:0];
          entry.tag = data[7:2];
          entry.due = cycle + random.range(complete_delay_min, complete_delay_max);
          entry.port = port;
          completions.push_back(entry);
        end
      end
    end
  endtask

  // NEIGHBOUR DRIVE
  task automatic drive_idle();
    for (int index = 0; index < 4; index++) begin
      al_valid[index] <= 1'b0;
      sr_valid[index] <= 1'b0;
      cp_valid[index] <= 1'b0;
      bo_ready[index] <= 1'b0;
    end
  endtask

  function automatic bit [33:0] make_fields(int view);
    bit [9:0] x;
    bit [9:0] y;
    bit [1:0] target;
    bit [3:0] coverage;
    bit [7:0] primitive_index;
    int seq;
    seq = raster_count[view];
    coverage = 4'(random.below(16));
    if (key_mode_view[view] == 0) begin
      x = 10'(seq % 1024);
      y = 10'((seq / 1024) * 16 + view);
      target = 2'(random.below(4));
    end else if (key_mode_view[view] == 2) begin
      bit [21:0] key;
      key = key_script[view].size() > 0 ? key_script[view].pop_front() : 22'(random.word64());
      {target, y, x} = key;
    end else begin
      int key;
      key = random.below(key_pool);
      x = 10'(key * 37 + 5);
      y = 10'(key * 3);
      target = 2'(key % 4);
    end
    if (primitive_mode == 1)
      primitive_index = 8'(primitive_seq[view] % 8);
    else
      primitive_index = 8'(primitive_seq[view] % primitive_count);
    return {primitive_index, target, coverage, y, x};
  endfunction

  // The rasterizer starts a primitive only when its index is free to use
  function automatic bit primitive_available(int view);
    int index;
    if (primitive_left[view] > 0 || primitive_mode != 1)
      return 1;
    index = (primitive_seq[view] + 1) % 8;
    return primitive_ready[view][index] >= (primitive_seq[view] + 1) / 8;
  endfunction

  task automatic next_primitive(int view);
    if (primitive_left[view] > 0) begin
      primitive_left[view]--;
      return;
    end
    primitive_seq[view]++;
    primitive_left[view] = random.range(1, primitive_run_max) - 1;
  endtask

  function automatic bit [39:0] inject_errors(bit [39:0] word);
    if (random.chance(sec_single_rate)) begin
      int position;
      position = random.below(40);
      word[position] ^= 1'b1;
    end
    else if (random.chance(sec_double_rate)) begin
      int first;
      int second;
      first = random.below(40);
      second = (first + 1 + random.below(39)) % 40;
      word[first] ^= 1'b1;
      word[second] ^= 1'b1;
    end
    return word;
  endfunction

  task automatic drive_neighbours();
    int ports [4];
    int views [4];
    int free_count;
    int view_count;

    // Rasterizer lanes
    for (int view = 0; view < 4; view++) begin
      if (!offer_valid[view] && raster_on[view] && raster_count[view] != raster_limit[view]
          && cycle + 1 >= raster_from[view] && random.chance(raster_rate[view]) && primitive_available(view)) begin
        next_primitive(view);
        offer_word[view] = inject_errors(sec_encode(make_fields(view)));
        offer_valid[view] = 1;
      end
      al_valid[view] <= offer_valid[view];
      al_data[view] <= offer_valid[view] ? offer_word[view] : 40'(random.word64());
    end

    // Directed returns take their port first
    for (int index = 0; index < directed_returns.size(); index++) begin
      directed_return_t entry;
      entry = directed_returns[index];
      if (entry.at <= cycle + 1 && !sr_busy[entry.port]) begin
        sr_busy[entry.port] = 1;
        sr_directed[entry.port] = 1;
        sr_word[entry.port] = entry.word;
        directed_returns.delete(index);
        index--;
      end
    end

    // Shader returns
    free_count = 0;
    for (int port = 0; port < 4; port++)
      if (!sr_busy[port] && port_enable[port])
        ports[free_count++] = port;
    for (int index = free_count - 1; index > 0; index--) begin
      int other;
      int keep;
      other = random.below(index + 1);
      keep = ports[index];
      ports[index] = ports[other];
      ports[other] = keep;
    end
    view_count = 0;
    for (int view = 0; view < 4; view++) begin
      if (shader_mode == 1)
        prepare_group(view);
      if (!shader_pause[view] && has_eligible(view))
        views[view_count++] = view;
    end
    if (shader_mode != 0) begin
      for (int index = view_count - 1; index > 0; index--) begin
        int other;
        int keep;
        other = random.below(index + 1);
        keep = views[index];
        views[index] = views[other];
        views[other] = keep;
      end
    end
    for (int index = 0; index < free_count; index++) begin
      int port;
      int view;
      int pick;
      port = ports[index];
      if (!random.chance(return_rate))
        continue;
      if (shader_mode == 0) begin
        if (view_count == 0)
          break;
        view = views[random.below(view_count)];
        pick = pick_random(view);
      end else begin
        if (index >= view_count)
          break;
        view = views[index];
        pick = shader_mode == 2 ? pick_bank(view) : pick_group(view);
      end
      if (pick < 0)
        continue;
      begin
        bit [3:0] mask;
        pending_t entry;
        entry = pending[view][pick];
        pending[view].delete(pick);
        mask = random.chance(zero_rate) ? 4'h0 : 4'(random.range(1, 15));
        sr_busy[port] = 1;
        sr_directed[port] = 0;
        sr_word[port] = {random.word64(), mask, 9'(entry.slot), 2'(view)};
      end
    end
    for (int port = 0; port < 4; port++) begin
      sr_valid[port] <= sr_busy[port];
      sr_data[port] <= sr_busy[port] ? sr_word[port] : 79'({random.word64(), random.word64()});
    end

    // Blend unit readiness
    for (int port = 0; port < 4; port++) begin
      bit ready;
      ready = random.chance(bo_ready_rate[port]);
      if (cycle + 1 >= bo_stall_from[port] && cycle + 1 < bo_stall_to[port])
        ready = 0;
      bo_ready[port] <= ready;
    end

    // Completions: directed ones first, then those due
    for (int index = 0; index < directed_completions.size(); index++) begin
      directed_completion_t entry;
      entry = directed_completions[index];
      if (entry.at <= cycle + 1 && !cp_busy[entry.port]) begin
        cp_busy[entry.port] = 1;
        cp_directed[entry.port] = 1;
        cp_word[entry.port] = {6'(entry.tag), 2'(entry.view)};
        directed_completions.delete(index);
        index--;
      end
    end
    free_count = 0;
    for (int port = 0; port < 4; port++)
      if (!cp_busy[port])
        ports[free_count++] = port;
    for (int index = free_count - 1; index > 0; index--) begin
      int other;
      int keep;
      other = random.below(index + 1);
      keep = ports[index];
      ports[index] = ports[other];
      ports[other] = keep;
    end
    begin
      int used;
      used = 0;
      for (int index = 0; index < completions.size() && used < free_count; index++) begin
        completion_t entry;
        int port;
        entry = completions[index];
        if (entry.due > cycle + 1 || complete_hold[entry.view] || hold_tags[entry.view][entry.tag])
          continue;
        if (!random.chance(cp_rate))
          continue;
        if (complete_on_own_port) begin
          port = entry.port;
          if (cp_busy[port])
            continue;
        end else begin
          port = ports[used];
          used++;
        end
        cp_busy[port] = 1;
        cp_directed[port] = 0;
        cp_word[port] = {6'(entry.tag), 2'(entry.view)};
        completions.delete(index);
        index--;
      end
    end
    for (int port = 0; port < 4; port++) begin
      cp_valid[port] <= cp_busy[port];
      cp_data[port] <= cp_busy[port] ? cp_word[port] : 8'(random.below(256));
    end
  endtask

  function automatic bit has_eligible(int view);
    if (shader_mode == 1)
      return group_order[view].size() > 0;
    for (int index = 0; index < pending[view].size() && index < shade_window; index++)
      if (pending[view][index].eligible <= cycle + 1)
        return 1;
    return 0;
  endfunction

  // Workload order: each aligned group of eight slots in a random order, once all eight may return
  task automatic prepare_group(int view);
    if (group_order[view].size() > 0 || pending[view].size() == 0)
      return;
    if (pending[view].size() >= 8 && pending[view][0].slot % 8 == 0
        && pending[view][7].seq == pending[view][0].seq + 7 && pending[view][7].eligible <= cycle + 1) begin
      int order [8];
      for (int index = 0; index < 8; index++)
        order[index] = pending[view][index].seq;
      for (int index = 7; index > 0; index--) begin
        int other;
        int keep;
        other = random.below(index + 1);
        keep = order[index];
        order[index] = order[other];
        order[other] = keep;
      end
      for (int index = 0; index < 8; index++)
        group_order[view].push_back(order[index]);
    end else if (pending[view][0].eligible + 16 <= cycle)
      group_order[view].push_back(pending[view][0].seq);
  endtask

  function automatic int pick_group(int view);
    int seq;
    seq = group_order[view].pop_front();
    for (int index = 0; index < pending[view].size(); index++)
      if (pending[view][index].seq == seq)
        return index;
    return -1;
  endfunction

  function automatic int pick_random(int view);
    int candidates [8];
    int count;
    count = 0;
    for (int index = 0; index < pending[view].size() && index < shade_window && count < 8; index++)
      if (pending[view][index].eligible <= cycle + 1)
        candidates[count++] = index;
    if (count == 0)
      return -1;
    return candidates[random.below(count)];
  endfunction

  // Bank order: every slot of one color bank before the next bank
  function automatic int pick_bank(int view);
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < pending[view].size(); index++)
        if (pending[view][index].slot % 4 == bank_phase[view] && pending[view][index].eligible <= cycle + 1)
          return index;
      bank_phase[view] = (bank_phase[view] + 1) % 4;
    end
    return -1;
  endfunction

  // REGISTER HOST
  bit rp_lock;
  bit rp_last_req;
  bit rp_last_ack;
  bit rp_last_we;
  bit [31:0] rp_ack_data;
  int rp_reset_count;
  bit rp_checking;
  int rp_bound_extra;

  always @(posedge rp_clk) begin
    if (rp_checking) begin
      if (rp_rst_n !== 1'b1) begin
        rp_reset_count++;
        if (rp_reset_count >= 4 && rp_ack !== 1'b0)
          fail("rp_ack high during rp_rst_n");
      end else begin
        rp_reset_count = 0;
        if (rp_ack === 1'b1 && !rp_last_ack && !rp_last_req)
          fail("rp_ack rose without a request");
        if (rp_ack === 1'b0 && rp_last_ack && rp_last_req)
          fail("rp_ack fell while rp_req was still high");
        if (rp_ack !== 1'b0 && rp_ack !== 1'b1)
          fail($sformatf("rp_ack is %b", rp_ack));
        if (rp_ack === 1'b1 && rp_last_ack && !rp_last_we && rp_rdata !== rp_ack_data)
          fail($sformatf("rp_rdata changed while rp_ack was high: %h then %h", rp_ack_data, rp_rdata));
      end
      rp_last_ack = rp_ack === 1'b1;
      if (rp_ack === 1'b1)
        rp_ack_data = rp_rdata;
    end
    rp_last_req = rp_req;
    rp_last_we = rp_we;
  end

  task automatic rp_acquire();
    while (rp_lock)
      @(posedge rp_clk);
    rp_lock = 1;
  endtask

  task automatic rp_release();
    rp_lock = 0;
  endtask

  // One access; returns 0 when rp_rst_n cut it
  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit completed, input int bound);
    longint low;
    longint high;
    real start;
    real limit;
    int waited;
    rp_acquire();
    completed = 0;
    read_data = '0;
    @(posedge rp_clk);
    while (rp_rst_n !== 1'b1 || rp_ack === 1'b1)
      @(posedge rp_clk);
    rp_we <= write;
    rp_addr <= address;
    rp_wdata <= data;
    rp_req <= 1'b1;
    low = cycle;
    start = $realtime;
    if (write && !writes_unlogged)
      model.register_write(address, data, low);
    waited = 0;
    forever begin
      @(posedge rp_clk);
      waited++;
      if (rp_rst_n !== 1'b1) begin
        rp_req <= 1'b0;
        if (write && !writes_unlogged)
          model.register_write_done(cycle + 200, 0);
        rp_release();
        return;
      end
      if (rp_ack === 1'b1)
        break;
      if (waited > 2000) begin
        fail($sformatf("register access to %h never acknowledged", address));
        finish_fail();
      end
    end
    high = cycle;
    read_data = rp_rdata;
    begin
      real from;
      from = start;
      if (rst_rise_time + 7.0 * clk_period > from)
        from = rst_rise_time + 7.0 * clk_period;
      if (rp_rst_rise_time + 8.0 > from)
        from = rp_rst_rise_time + 8.0;
      limit = from + 4.0 * (bound + 1 + rp_bound_extra) + 0.01;
      if ($realtime > limit && !hold_expected)
        fail($sformatf("register access to %h took %0.1f ns, beyond %0d rp_clk cycles", address,
                       $realtime - from, bound));
    end
    rp_req <= 1'b0;
    if (write && !writes_unlogged)
      model.register_write_done(high, 1);
    waited = 0;
    forever begin
      @(posedge rp_clk);
      waited++;
      if (rp_ack !== 1'b1 || rp_rst_n !== 1'b1)
        break;
      if (waited > 9)
        fail($sformatf("rp_ack stays high %0d rp_clk cycles after rp_req fell", waited));
      if (waited > 200)
        finish_fail();
    end
    if (!write)
      model.check_read(address, low, high, read_data, $sformatf("read of %h", address));
    completed = 1;
    rp_release();
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit completed;
    reg_access(0, address, 0, value, completed, address[11] ? 14 : 8);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bit completed;
    reg_access(1, address, value, ignored, completed, address[11] ? 14 : 8);
  endtask

  task automatic reg_check(input bit [11:0] address);
    bit [31:0] value;
    reg_read(address, value);
  endtask

  task automatic attr_write(int view, int primitive_index, bit [63:0] value);
    reg_write(attr_address(view, primitive_index, 0), value[31:0]);
    reg_write(attr_address(view, primitive_index, 1), value[63:32]);
  endtask

  task automatic load_tables(int count);
    for (int view = 0; view < 4; view++)
      for (int primitive_index = 0; primitive_index < count; primitive_index++)
        attr_write(view, primitive_index, random.word64());
  endtask

  task automatic check_all_registers();
    bit [31:0] value;
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ERR);
    for (int view = 0; view < 4; view++) begin
      reg_check(ADDR_SEC_COUNT + 12'(view));
      reg_check(ADDR_RET_DROP + 12'(view));
      reg_check(ADDR_CMP_DROP + 12'(view));
      reg_check(ADDR_REL_PRIM + 12'(view));
      reg_check(ADDR_SB_USED + 12'(view));
      reg_check(ADDR_CREDITS + 12'(view));
    end
  endtask

  // TAP DRIVER
  bit tap_checking;
  bit tap_abort;
  int tap_abort_count;

  // Mirror of the model's run level, since a wait cannot watch a class member
  bit run_level_seen;
  longint status_capture_cycle;
  real status_capture_time;

  always @(negedge trst_n) begin
    tap.reset();
    run_level_seen = 0;
  end

  always @(posedge tck) begin
    if (trst_n === 1'b1 && tap.state == TAP_CAPTURE_DR && tap.instruction == IR_MBIST_STATUS) begin
      status_capture_cycle = cycle;
      status_capture_time = $realtime;
    end
    if (tap_checking) begin
      if (tap.tdo_known && tdo !== tap.tdo_expected)
        fail($sformatf("tdo is %b in TAP state %s, expected %b", tdo, tap.state.name(), tap.tdo_expected));
    end
    if (trst_n === 1'b1)
      tap.rise(tms, tdi);
    run_level_seen = tap.run_level;
  end

  // A rise of the run level may start a run at once, so the bench expects the hold from then
  always @(negedge tck) begin
    tap.fall();
    if (tap.run_level && !run_level_seen && hold_armed) begin
      hold_from = cycle;
      hold_expected = 1;
      hold_armed = 0;
      model.attr_unknown(cycle, cycle + 4000);
    end
    run_level_seen = tap.run_level;
  end

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tdo_value = 1'b0;
    if (tap_abort)
      return;
    @(negedge tck);
    if (tap_abort)
      return;
    #1.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(input bit tms_value);
    bit ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    for (int index = 0; index < 5; index++)
      tap_move(1);
    tap_move(0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    bit value;
    int aborts;
    aborts = tap_abort_count;
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], value);
      captured[index] = value;
    end
    tap_move(1);
    tap_move(0);
    if (captured != 4'b0001 && aborts == tap_abort_count)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input bit [31:0] data, output bit [31:0] captured);
    bit value;
    captured = '0;
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data[index], value);
      captured[index] = value;
    end
    tap_move(1);
    tap_move(0);
  endtask

  task automatic tap_instruction(input bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
  endtask

  task automatic tap_idcode();
    bit [31:0] value;
    tap_instruction(IR_IDCODE);
    tap_dr(32, 32'hA5A5_0F0F, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("IDCODE shifted out %h, expected %h", value, IDCODE_VALUE));
  endtask

  task automatic tap_status(output bit [28:0] status);
    bit [31:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(29, 0, value);
    status = value[28:0];
  endtask

  // Sets the run level; returns the clk cycle of Update-DR
  task automatic tap_level(input bit level, output longint update_cycle);
    bit [31:0] value;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 32'(level), value);
    update_cycle = tap.level_change_cycle;
  endtask

  // RESETS
  task automatic pulse_rst(int cycles);
    real offset;
    @(posedge clk);
    offset = clk_period * (0.15 + 0.7 * random.below(1000) / 1000.0);
    #(offset);
    rst_n = 1'b0;
    #(clk_period * cycles);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  endtask

  task automatic pulse_rp_rst(int cycles);
    real offset;
    @(posedge rp_clk);
    offset = 0.5 + 3.0 * random.below(1000) / 1000.0;
    #(offset);
    rp_rst_n = 1'b0;
    #(4.0 * cycles);
    rp_rst_n = 1'b1;
    rp_rst_rise_time = $realtime;
  endtask

  // trst_n for 10 ns, released with tms high; the caller's next step drives the first edge
  task automatic pulse_trst(bit stop_tck);
    if (stop_tck) begin
      tck_running = 0;
      #25.0;
    end else begin
      @(negedge tck);
      #2.0;
    end
    tap_abort = 1;
    tap_abort_count++;
    tms = 1'b1;
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;
    tap_abort = 0;
    if (stop_tck) begin
      #17.0;
      tck_running = 1;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_running();
    while (!(since_rise >= 8 && rst_n === 1'b1 && !hold_expected))
      @(posedge clk);
  endtask

  // STANDARD TRAFFIC SETTINGS
  task automatic traffic_off();
    for (int view = 0; view < 4; view++) begin
      raster_on[view] = 0;
      shader_pause[view] = 0;
      complete_hold[view] = 0;
    end
  endtask

  task automatic traffic_random(int conflicts);
    for (int view = 0; view < 4; view++) begin
      raster_on[view] = 1;
      raster_rate[view] = random.range(50, 100);
      raster_limit[view] = -1;
      shader_pause[view] = 0;
      complete_hold[view] = 0;
      port_enable[view] = 1;
      bo_ready_rate[view] = random.range(50, 95);
      key_mode_view[view] = conflicts;
      hold_tags[view] = 0;
    end
    key_pool = 40;
    shader_mode = 0;
    shade_delay_min = 8;
    shade_delay_max = 40;
    shade_window = 24;
    return_rate = 80;
    zero_rate = 10;
    complete_delay_min = 4;
    complete_delay_max = 60;
    cp_rate = 75;
    complete_on_own_port = 0;
  endtask

  task automatic traffic_full_rate();
    for (int view = 0; view < 4; view++) begin
      raster_on[view] = 1;
      raster_rate[view] = 100;
      raster_limit[view] = -1;
      shader_pause[view] = 0;
      complete_hold[view] = 0;
      port_enable[view] = 1;
      bo_ready_rate[view] = 100;
      bo_stall_from[view] = 0;
      bo_stall_to[view] = 0;
      key_mode_view[view] = 0;
      hold_tags[view] = 0;
    end
    shader_mode = 1;
    shade_delay_min = 10;
    shade_delay_max = 10;
    return_rate = 100;
    zero_rate = 0;
    complete_delay_min = 40;
    complete_delay_max = 40;
    cp_rate = 100;
    complete_on_own_port = 1;
  endtask

  // Stops new work and waits until every fragment has left and completed
  task automatic drain(int limit);
    int waited;
    for (int view = 0; view < 4; view++) begin
      raster_on[view] = 0;
      shader_pause[view] = 0;
      complete_hold[view] = 0;
      port_enable[view] = 1;
      bo_stall_to[view] = 0;
      if (bo_ready_rate[view] < 30)
        bo_ready_rate[view] = 30;
    end
    if (return_rate < 30)
      return_rate = 30;
    if (cp_rate < 30)
      cp_rate = 30;
    waited = 0;
    while (!model.drained() || offer_valid[0] || offer_valid[1] || offer_valid[2] || offer_valid[3]) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("work did not drain within %0d cycles", limit));
        report_outstanding();
        finish_fail();
      end
    end
    wait_cycles(30);
  endtask

  task automatic report_outstanding();
    for (int view = 0; view < 4; view++) begin
      rob_view state;
      state = model.views[view];
      $display("view %0d: allocated %0d, shown or retired %0d, possible %0d, held %0d..%0d",
               view, state.allocated(), state.shown_next, state.possible_next, state.held_low, state.held_high);
      for (int index = state.shown_next; index < state.allocated() && index < state.shown_next + 4; index++)
        $display("  waiting: %s returned %0d at %0d", state.frag[index].describe(), state.frag[index].returned,
                 state.frag[index].return_cycle);
    end
  endtask

  task automatic finish_fail();
    $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  task automatic finish_run();
    if (error_count > 0) begin
      finish_fail();
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // POWER-UP
  task automatic power_up_inputs();
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    al_valid = '0;
    sr_valid = '0;
    cp_valid = '0;
    bo_ready = '0;
    for (int index = 0; index < 4; index++) begin
      al_data[index] = '0;
      sr_data[index] = '0;
      cp_data[index] = '0;
    end
  endtask

  // Each reset gets a falling edge, so that the TAP's asynchronous reset acts from any start
  task automatic power_up();
    power_up_inputs();
    #1.0;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    trst_n = 1'b0;
    started = 1;
    #40.0;
    trst_n = 1'b1;
    #1.0;
    tms = 1'b0;
    tck_running = 1;
    rp_rst_n = 1'b1;
    rp_rst_rise_time = $realtime;
    #3.3;
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    tap_checking = 1;
    rp_checking = 1;
    wait_running();
  endtask

  // Every reset at its minimum length from the run's start state, with tck stopped and tms high.
  // rst_n and rp_rst_n fall in one instant, or rst_n is over before rp_rst_n falls. Until rp_rst_n
  // has acted the register side may finish an access of its power-up state, so the port is judged
  // from the fall of rp_rst_n. An ID read and an attribute read follow at once.
  task automatic power_up_short(bit together);
    bit [31:0] value;
    power_up_inputs();
    tck_running = 0;
    #1.0;
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;
    tap_checking = 1;

    // With the bench's clock phases the fall is clear of every clk and rp_clk edge
    @(posedge rp_clk);
    @(posedge clk);
    repeat (random.below(3))
      @(posedge clk);
    #(clk_period * (0.15 + 0.7 * random.below(1000) / 1000.0));
    rst_n = 1'b0;
    started = 1;
    if (together) begin
      rp_rst_n = 1'b0;
      rp_checking = 1;
      fork
        begin
          #(clk_period * 4);
          rst_n = 1'b1;
          rst_rise_time = $realtime;
        end
        begin
          #16.0;
          rp_rst_n = 1'b1;
          rp_rst_rise_time = $realtime;
        end
      join
    end else begin
      #(clk_period * 4);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      fork
        pulse_rp_rst(4);
        begin
          wait (rp_rst_n === 1'b0);
          rp_checking = 1;
        end
      join
    end

    // The first access may wait one rp_clk cycle beyond the two of the reset synchronizer. The
    // core side's request synchronizer can hold the power-up request until 2 ns before rp_rst_n
    // rises, so an access of the power-up state can start that late. No release reads a table
    // after rst_n, so even a table access ends 5 clk cycles later, and the busy level has crossed
    // back by the fourth rp_clk edge after the rise, one after the port could first take a request.
    rp_bound_extra = 1;
    reg_read(ADDR_ID, value);
    rp_bound_extra = 0;
    reg_read(attr_address(2, 85, 0), value);

    tms = 1'b0;
    tck_running = 1;
    wait_running();
  endtask

  // TESTS
  // WORKLOAD
  // The power virus: four views at full rate, returns on a fresh permutation of the ports each cycle
  task automatic test_workload();
    longint start_cycle;
    longint start_transfers;
    real start_time;
    int peak;
    int held_now;
    bit [31:0] value;
    real rate;

    power_up();
    primitive_mode = 0;
    primitive_count = 16;
    primitive_run_max = 6;
    load_tables(16);
    model.lowest_free_check = 1;
    traffic_full_rate();
    wait_cycles(400);

    // Steady window
    sr_must_stay_ready = 1;
    sr_stall_cycles = 0;
    start_cycle = cycle;
    start_transfers = transfers_bo;
    start_time = $realtime;
    measure_reuse = 1;
    for (int port = 0; port < 4; port++)
      home_view[port] = -1;
    peak = 0;
    held_now = 0;
    while (cycle < start_cycle + 2000) begin
      for (int view = 0; view < 4; view++) begin
        reg_read(ADDR_SB_USED + 12'(view), value);
        if (value[6:0] > held_now)
          held_now = value[6:0];
        if (value[22:16] > peak)
          peak = value[22:16];
      end
    end
    rate = real'(transfers_bo - start_transfers) / real'(cycle - start_cycle);
    measure_reuse = 0;
    $display("FIGURE fragments_per_cycle %0.3f", rate);
    $display("FIGURE sb_occupancy %0.1f", reuse_count > 0 ? real'(reuse_total) / real'(reuse_count) : 0.0);
    $display("FIGURE sb_used_peak %0d", peak);
    $display("FIGURE sb_used_max %0d", held_now);
    $display("FIGURE virus_start_ns %0.0f", start_time);
    $display("FIGURE virus_end_ns %0.0f", $realtime);
    if (rate < 3.99)
      fail($sformatf("workload releases %0.3f fragments a cycle, below 3.99", rate));
    if (sr_stall_cycles != 0)
      fail($sformatf("shader returns of four different views waited %0d port-cycles for sr_ready", sr_stall_cycles));
    sr_must_stay_ready = 0;

    // Attribute access while every view runs at full rate
    attribute_access_at_full_rate();

    model.lowest_free_check = 0;
    drain(10000);
    check_all_registers();
  endtask

  // Each table access must stop its view for exactly one cycle
  task automatic attribute_access_at_full_rate();
    bit [31:0] value;
    for (int round = 0; round < 3; round++) begin
      longint previous;
      longint start;
      int view;
      int missing;
      view = round % 4;
      wait_cycles(60);
      start = cycle;
      previous = transfers_bo_view[view];
      case (round)
        0: reg_read(attr_address(view, 3, 0), value);
        1: reg_read(attr_address(view, 5, 1), value);
        default: begin
          reg_write(attr_address(view, 2, 0), 32'h1357_9BDF);
          reg_write(attr_address(view, 2, 1), 32'h2468_ACE0);
        end
      endcase
      wait_cycles(60);
      missing = int'((cycle - start) - (transfers_bo_view[view] - previous));
      $display("attribute access %0d on view %0d at full rate: %0d cycles without a release", round, view, missing);
      if (missing != 1)
        fail($sformatf("an attribute access on view %0d at full rate stopped its release for %0d cycles, expected 1",
                       view, missing));
    end
  endtask

  // RANDOM TRAFFIC
  task automatic poll_registers();
    while (polling) begin
      bit [31:0] value;
      int choice;
      int view;
      choice = random.below(6);
      view = random.below(4);
      case (choice)
        0: reg_read(ADDR_STATUS, value);
        1: reg_read(ADDR_CREDITS + 12'(view), value);
        2: reg_read(ADDR_SB_USED + 12'(view), value);
        3: reg_read(ADDR_REL_PRIM + 12'(view), value);
        4: reg_read(ADDR_ERR, value);
        default: reg_read(attr_address(view, random.below(primitive_count), random.below(2)), value);
      endcase
    end
  endtask

  task automatic schedule_stalls(int count, int gap, int length);
    for (int index = 0; index < count; index++) begin
      int port;
      port = random.below(4);
      bo_stall_from[port] = cycle + 2;
      bo_stall_to[port] = cycle + 2 + length;
      wait_cycles(gap);
    end
  endtask

  task automatic test_random();
    longint start_cycle;
    longint start_returns;
    real rate;

    power_up();
    primitive_count = 4;
    load_tables(4);
    traffic_random(1);
    polling = 1;
    fork
      poll_registers();
    join_none
    schedule_stalls(10, 150, 20);

    // Valid gaps and backpressure on every link
    traffic_random(0);
    for (int view = 0; view < 4; view++)
      key_mode_view[view] = view < 2;
    wait_cycles(500);

    // Random view mixes on full return ports
    polling = 0;
    drain(8000);
    traffic_full_rate();
    shader_mode = 0;
    shade_delay_min = 8;
    shade_delay_max = 12;
    shade_window = 32;
    wait_cycles(200);
    start_cycle = cycle;
    start_returns = transfers_sr;
    wait_cycles(500);
    rate = real'(transfers_sr - start_returns) / real'(cycle - start_cycle);
    $display("FIGURE random_returns_per_cycle %0.3f", rate);
    drain(10000);
    check_all_registers();
  endtask

  // FULL STORE
  task automatic test_full_store();
    bit [31:0] value;
    longint start_cycle;
    longint start_transfers [4];
    int depth;

    power_up();
    primitive_count = 4;
    load_tables(4);

    // View 0 fills its 512 slots with overdraw while its returns are withheld
    traffic_full_rate();
    key_mode_view[0] = 1;
    key_pool = 4;
    shader_pause[0] = 1;
    while (model.views[0].allocated() < SLOTS)
      @(posedge clk);
    start_cycle = cycle;
    for (int view = 1; view < 4; view++)
      start_transfers[view] = transfers_bo_view[view];
    wait_cycles(150);
    if (model.views[0].allocated() != SLOTS)
      fail($sformatf("view 0 took %0d fragments with no slot released", model.views[0].allocated()));
    for (int view = 1; view < 4; view++)
      if (transfers_bo_view[view] - start_transfers[view] < (cycle - start_cycle) * 95 / 100)
        fail($sformatf("view %0d released %0d fragments in %0d cycles while view 0 was full", view,
                       transfers_bo_view[view] - start_transfers[view], cycle - start_cycle));
    reg_read(ADDR_CREDITS, value);
    if (value != 0)
      fail($sformatf("CREDITS 0 reads %0d with 512 fragments held", value));
    reg_read(ADDR_STATUS, value);

    // Slow returns in random order under overdraw; the lane refills each released slot
    traffic_random(0);
    key_mode_view[0] = 1;
    key_pool = 4;
    raster_rate[0] = 100;
    return_rate = 40;
    shade_window = 64;
    complete_delay_min = 10;
    complete_delay_max = 50;
    wait_cycles(1500);

    // Scoreboard depth: completions withheld, distinct pixels, every return in
    drain(20000);
    traffic_off();
    traffic_full_rate();
    for (int view = 1; view < 4; view++)
      raster_on[view] = 0;
    complete_hold[0] = 1;
    raster_limit[0] = raster_count[0] + 100;
    tags_seen[0].delete();
    model.lowest_free_check = 1;
    wait_cycles(400);
    model.lowest_free_check = 0;
    depth = tags_seen[0].size();
    $display("FIGURE sb_depth %0d", depth);
    if (depth < 51 || depth > 64)
      fail($sformatf("view 0 released %0d fragments with no completion, outside 51..64", depth));
    foreach (tags_seen[0][index])
      if (tags_seen[0][index] != index) begin
        fail($sformatf("fragment %0d of a run without completions got tag %0d", index, tags_seen[0][index]));
        break;
      end
    model.depth = depth;
    reg_read(ADDR_SB_USED, value);
    if (value[6:0] != depth || value[22:16] != depth)
      fail($sformatf("SB_USED 0 reads %h with %0d entries held", value, depth));
    reg_read(ADDR_CREDITS, value);
    complete_hold[0] = 0;
    drain(10000);
    scoreboard_sweep(depth);
    check_all_registers();
  endtask

  // SCOREBOARD SWEEP
  // A pass fills every entry with a pixel of its own while the completions are held, frees one
  // spare entry, and then brings a head of each tested entry's pixel. The head must wait for that
  // entry's completion even though it could take the spare. The first two passes test all but
  // their spare, with the keys and then their complements, and the third tests both spares again.
  bit [21:0] sweep_keys [4][64];
  int sweep_order [$];
  int sweep_spare;

  task automatic scoreboard_sweep(int depth);
    bit [21:0] base [4][64];
    int spares [3];

    for (int view = 0; view < 4; view++) begin
      bit used [bit [21:0]];
      used.delete();
      for (int entry = 0; entry < depth; entry++) begin
        bit [21:0] key;
        do
          key = 22'(random.word64());
        while (used.exists(key) || used.exists(~key));
        used[key] = 1;
        base[view][entry] = key;
      end
    end
    spares[0] = random.below(depth);
    spares[1] = (spares[0] + 1 + random.below(depth - 1)) % depth;
    do
      spares[2] = random.below(depth);
    while (spares[2] == spares[0] || spares[2] == spares[1]);

    for (int pass = 0; pass < 3; pass++) begin
      for (int view = 0; view < 4; view++)
        for (int entry = 0; entry < depth; entry++)
          sweep_keys[view][entry] = (pass == 1 || (pass == 2 && entry == spares[1])) ? ~base[view][entry]
                                                                                     : base[view][entry];
      sweep_order.delete();
      if (pass < 2) begin
        sweep_spare = spares[pass];
        for (int entry = 0; entry < depth; entry++)
          if (entry != sweep_spare)
            sweep_order.push_back(entry);
        for (int index = sweep_order.size() - 1; index > 0; index--) begin
          int other;
          int keep;
          other = random.below(index + 1);
          keep = sweep_order[index];
          sweep_order[index] = sweep_order[other];
          sweep_order[other] = keep;
        end
      end else begin
        sweep_spare = spares[2];
        sweep_order.push_back(spares[0]);
        sweep_order.push_back(spares[1]);
      end
      sweep_pass(depth);
      drain(10000);
    end
  endtask

  task automatic sweep_pass(int depth);
    int first [4];

    traffic_full_rate();
    for (int view = 0; view < 4; view++) begin
      first[view] = model.views[view].allocated();
      key_script[view].delete();
      for (int entry = 0; entry < depth; entry++)
        key_script[view].push_back(sweep_keys[view][entry]);
      foreach (sweep_order[step])
        key_script[view].push_back(sweep_keys[view][sweep_order[step]]);
      key_mode_view[view] = 2;
      hold_tags[view] = (64'h1 << depth) - 1;
      raster_limit[view] = raster_count[view] + depth + sweep_order.size();
    end

    // Every entry held, then the spare freed
    sweep_wait(first, depth - 1);
    for (int view = 0; view < 4; view++)
      hold_tags[view][sweep_spare] = 1'b0;

    // Each tested entry's pixel waits at the head until that entry completes
    foreach (sweep_order[step]) begin
      sweep_wait(first, depth + step - 1);
      for (int view = 0; view < 4; view++) begin
        rob_fragment head;
        head = model.views[view].frag[first[view] + depth + step];
        if (head.shown)
          fail($sformatf("scoreboard sweep: view %0d released %s while entry %0d held its pixel", view,
                         head.describe(), sweep_order[step]));
        hold_tags[view][sweep_order[step]] = 1'b0;
      end
    end
    sweep_wait(first, depth + sweep_order.size() - 1);
    for (int view = 0; view < 4; view++) begin
      hold_tags[view] = 0;
      key_mode_view[view] = 0;
    end
  endtask

  // Waits until fragment first + offset of every view has been released, and then until the next
  // one has stood at the head, returned, for 16 cycles
  task automatic sweep_wait(int first [4], int offset);
    longint limit;
    bit ready;
    limit = cycle + 3000;
    do begin
      @(posedge clk);
      ready = 1;
      for (int view = 0; view < 4; view++) begin
        rob_view state;
        state = model.views[view];
        if (state.allocated() <= first[view] + offset || !state.frag[first[view] + offset].shown)
          ready = 0;
        else if (cycle < state.frag[first[view] + offset].shown_cycle + 16)
          ready = 0;
        else if (state.allocated() > first[view] + offset + 1) begin
          rob_fragment next;
          next = state.frag[first[view] + offset + 1];
          if (!next.shown && (!next.returned || cycle < next.return_cycle + 16))
            ready = 0;
        end
      end
    end while (!ready && cycle < limit);
    if (!ready) begin
      fail($sformatf("scoreboard sweep: fragment %0d of the pass not released within 3000 cycles", offset));
      report_outstanding();
      finish_fail();
    end
  endtask

  // ERROR INJECTION
  task automatic test_errors();
    bit [31:0] value;
    int allocated;
    int dropped;

    power_up();
    primitive_count = 4;
    load_tables(4);

    // Stray return to slot 0 before the first allocation of view 0, then nearer ones
    traffic_full_rate();
    for (int view = 0; view < 4; view++)
      raster_on[view] = 0;
    stray_before_allocation(17, 1);
    foreach (STRAY_LEADS[index])
      stray_before_allocation(STRAY_LEADS[index], 0);
    drain(2000);

    // Single flipped bits on every lane
    traffic_random(0);
    sec_single_rate = 50;
    for (int view = 0; view < 4; view++)
      raster_limit[view] = 150;
    wait_cycles(600);
    drain(10000);
    sec_single_rate = 0;
    check_all_registers();

    // ERR clears only the bits written with 1
    reg_write(ADDR_ERR, 32'h0000_0100);
    reg_check(ADDR_ERR);
    reg_write(ADDR_ERR, 32'hFFFF_F0FF);
    reg_check(ADDR_ERR);
    reg_check(ADDR_SEC_COUNT + 12'd1);

    // Two flipped bits give wrong fields, counted once
    sec_double_rate = 100;
    raster_on[1] = 1;
    raster_limit[1] = raster_count[1] + 40;
    wait_cycles(300);
    drain(10000);
    sec_double_rate = 0;
    check_all_registers();

    // Returns to slots that are not outstanding
    allocated = model.views[2].allocated();
    dropped = directed_dropped;
    directed_return(cycle + 4, 3, 2, (allocated + 100) % SLOTS, 4'h5, 64'hDEAD_0001);
    directed_return(cycle + 6, 3, 2, (allocated + SLOTS - 3) % SLOTS, 4'h6, 64'hDEAD_0002);
    directed_return(cycle + 8, 0, 2, (allocated + 1) % SLOTS, 4'h7, 64'hDEAD_0003);
    wait_cycles(40);
    if (directed_dropped != dropped + 3)
      fail($sformatf("returns to slots that are not outstanding: %0d dropped of 3", directed_dropped - dropped));
    reg_check(ADDR_RET_DROP + 12'd2);
    reg_check(ADDR_ERR);

    // The slots that took a dropped return still wait for their own
    raster_on[2] = 1;
    raster_limit[2] = raster_count[2] + 20;
    wait_cycles(200);
    drain(10000);

    // Duplicate return on another port in the next cycle
    for (int round = 0; round < 4; round++)
      duplicate_return(round, round, (round + 1 + round / 2) % 4);
    drain(2000);
    check_all_registers();

    // Completions for tags that are not held, four in one cycle
    directed_completion(cycle + 5, 1, 3, 5);
    directed_completion(cycle + 5, 2, 3, 63);
    directed_completion(cycle + 5, 0, 1, 0);
    directed_completion(cycle + 5, 3, 2, 7);
    wait_cycles(40);
    check_all_registers();

    // Second completion for a finished fragment
    raster_on[0] = 1;
    raster_limit[0] = raster_count[0] + 1;
    complete_delay_min = 10;
    complete_delay_max = 10;
    while (!model.views[0].drained() || offer_valid[0])
      @(posedge clk);
    begin
      rob_fragment last;
      last = model.views[0].frag[model.views[0].allocated() - 1];
      directed_completion(cycle + 3, 2, 0, last.tag);
    end
    wait_cycles(40);
    check_all_registers();

    // Completion for an idle tag around the cycle that inserts it
    insert_cycle_sweep();
    drain(10000);
    check_all_registers();
    completion_insert_sweep();
    drain(2000);
    check_all_registers();

    // Duplicate zero-mask returns to the head of a full store, whose slot is then reused
    duplicate_zero_reuse(1, 0, 1);
    duplicate_zero_reuse(2, 3, 2);
    check_all_registers();
  endtask

  // A stray return lead cycles before the allocation of its slot; the slot's own return follows
  task automatic stray_before_allocation(int lead, bit exact);
    rob_fragment fragment;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [31:0] errors;
    bit [63:0] stray_color;
    bit [63:0] own_color;
    longint allocate_at;
    int slot;
    int transferred;

    reg_read(ADDR_RET_DROP, drops_before);
    slot = model.views[0].allocated() % SLOTS;
    transferred = directed_accepted + directed_dropped;
    stray_color = random.word64();
    own_color = ~stray_color;
    port_enable[0] = 0;
    allocate_at = cycle + 6 + lead;
    directed_return(allocate_at - lead, 0, 0, slot, 4'h9, stray_color);
    raster_from[0] = allocate_at;
    allocate_one(0, fragment);
    raster_from[0] = 0;
    if (fragment.alloc_cycle != allocate_at || directed_return_cycle[0] != allocate_at - lead)
      fail($sformatf("bench: stray return at %0d and allocation at %0d, planned %0d and %0d",
                     directed_return_cycle[0], fragment.alloc_cycle, allocate_at - lead, allocate_at));
    wait_cycles(10);
    directed_return(cycle + 2, 0, 0, slot, 4'h6, own_color);
    wait_cycles(40);
    port_enable[0] = 1;

    if (directed_accepted + directed_dropped != transferred + 2)
      fail($sformatf("stray return %0d cycles before the allocation of slot %0d: %0d of 2 returns transferred", lead,
                     slot, directed_accepted + directed_dropped - transferred));
    if (!fragment.shown)
      fail($sformatf("fragment of slot %0d not released after a stray return %0d cycles before its allocation",
                     slot, lead));
    else if (exact && fragment.color != own_color)
      fail($sformatf("fragment of slot %0d left with color %h, not its own return's %h", slot, fragment.color,
                     own_color));
    $display("stray return %0d cycles before the allocation of slot %0d: the %s return counted", lead, slot,
             fragment.alias_taken ? "stray" : "own");
    wait_cycles(10);
    reg_read(ADDR_RET_DROP, drops_after);
    if (drops_after != drops_before + 1)
      fail($sformatf("RET_DROP 0 went from %0d to %0d over a stray return and its slot's own, expected one drop",
                     drops_before, drops_after));
    reg_read(ADDR_ERR, errors);
    if (!errors[0])
      fail($sformatf("ERR %h after a stray return of view 0, bit 0 clear", errors));
  endtask

  // An erroneous completion for tag 0 while the only fragment of view 0 takes tag 0
  task automatic completion_insert_sweep();
    int release_delay;
    traffic_off();
    traffic_full_rate();
    for (int view = 0; view < 4; view++)
      raster_on[view] = 0;
    complete_delay_min = 12;
    complete_delay_max = 12;
    stray_completions = 1;
    model.cmp_drop_unchecked = 1;
    release_delay = -1;
    for (int offset = -9; offset <= 7; offset++) begin
      rob_fragment fragment;
      bit [31:0] drops_before;
      bit [31:0] drops_middle;
      bit [31:0] drops_after;
      longint returned_at;
      longint insert;
      longint reach;
      string outcome;

      reg_read(ADDR_CMP_DROP, drops_before);
      allocate_one(0, fragment);
      wait_cycles(10);
      port_enable[0] = 0;
      complete_hold[0] = 1;
      returned_at = cycle + 3;
      directed_return(returned_at, 0, 0, fragment.slot, 4'hF, random.word64());
      if (release_delay >= 0)
        directed_completion(returned_at + release_delay + offset, 1, 0, 0);
      wait_cycles(40);
      port_enable[0] = 1;
      if (!fragment.sent) begin
        fail($sformatf("fragment of slot %0d not released with an erroneous completion near its insert",
                       fragment.slot));
        complete_hold[0] = 0;
        drain(2000);
        continue;
      end
      if (fragment.tag != 0)
        fail($sformatf("the only fragment of view 0 got tag %0d", fragment.tag));
      insert = fragment.sent_cycle - 5;

      // The first pass only measures the delay from return to insert
      if (release_delay < 0) begin
        release_delay = int'(insert - fragment.return_cycle);
        complete_hold[0] = 0;
        drain(2000);
        continue;
      end

      reach = directed_cp_cycle[1] + 2;
      reg_read(ADDR_CMP_DROP, drops_middle);
      complete_hold[0] = 0;
      drain(2000);
      wait_cycles(10);
      reg_read(ADDR_CMP_DROP, drops_after);
      outcome = drops_middle == drops_before + 1 ? "was dropped" : "cleared the entry";
      $display("erroneous completion reaching the scoreboard %0d cycles after the insert %s", reach - insert, outcome);
      if (drops_after != drops_before + 1)
        fail($sformatf("erroneous completion reaching the scoreboard %0d cycles after the insert: CMP_DROP 0 went from %0d to %0d, expected one drop",
                       reach - insert, drops_before, drops_after));
      if (reach <= insert && drops_middle != drops_before + 1)
        fail($sformatf("erroneous completion reaching the scoreboard %0d cycles after the insert was not dropped (CMP_DROP 0 %0d then %0d)",
                       reach - insert, drops_before, drops_middle));
      if (reach > insert + 2 && drops_middle != drops_before)
        fail($sformatf("completion reaching the scoreboard %0d cycles after the insert did not clear the held entry (CMP_DROP 0 %0d then %0d)",
                       reach - insert, drops_before, drops_middle));
    end
    model.cmp_drop_unchecked = 0;
    stray_completions = 0;
  endtask

  // Two zero-mask returns in consecutive cycles to the head of a full store
  task automatic duplicate_zero_reuse(int view, int first_port, int second_port);
    rob_fragment head;
    rob_fragment reuse;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    int start;
    int transferred;
    longint waited;

    reg_read(ADDR_RET_DROP + 12'(view), drops_before);
    start = model.views[view].allocated();
    transferred = directed_accepted + directed_dropped;
    shader_mode = 0;
    shade_window = 64;
    shader_pause[view] = 1;
    raster_on[view] = 1;
    raster_limit[view] = raster_count[view] + SLOTS + 4;
    while (model.views[view].allocated() < start + SLOTS)
      @(posedge clk);
    head = model.views[view].frag[start];
    withhold(view, head.seq);
    wait_cycles(12);
    port_enable[first_port] = 0;
    port_enable[second_port] = 0;
    directed_return(cycle + 3, first_port, view, head.slot, 4'h0, 64'h0F0F_1E1E_2D2D_3C3C);
    directed_return(cycle + 4, second_port, view, head.slot, 4'h0, 64'hC3C3_D2D2_E1E1_F0F0);
    waited = 0;
    while (model.views[view].allocated() == start + SLOTS && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    port_enable[first_port] = 1;
    port_enable[second_port] = 1;
    if (model.views[view].allocated() == start + SLOTS) begin
      fail($sformatf("slot %0d of view %0d not allocated again after its zero-mask returns", head.slot, view));
    end else begin
      reuse = model.views[view].frag[start + SLOTS];
      $display("slot %0d of view %0d allocated again %0d cycles after the second of two zero-mask returns",
               head.slot, view, reuse.alloc_cycle - directed_return_cycle[second_port]);
    end
    shader_pause[view] = 0;

    // Later fragments settle whether the reused slot took the dropped return
    waited = 0;
    while ((model.views[view].allocated() < start + SLOTS + 4 || offer_valid[view]) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    drain(10000);
    if (directed_accepted + directed_dropped != transferred + 2)
      fail($sformatf("duplicate zero-mask returns to view %0d: %0d of 2 transferred", view,
                     directed_accepted + directed_dropped - transferred));
    reg_read(ADDR_RET_DROP + 12'(view), drops_after);
    if (drops_after != drops_before + 1)
      fail($sformatf("RET_DROP %0d went from %0d to %0d over two zero-mask returns to one slot, expected one drop",
                     view, drops_before, drops_after));
    shader_mode = 1;
  endtask

  task automatic directed_return(longint at, int port, int view, int slot, bit [3:0] mask, bit [63:0] color);
    directed_return_t entry;
    entry.at = at;
    entry.port = port;
    entry.word = {color, mask, 9'(slot), 2'(view)};
    directed_returns.push_back(entry);
  endtask

  task automatic directed_completion(longint at, int port, int view, int tag);
    directed_completion_t entry;
    entry.at = at;
    entry.port = port;
    entry.view = view;
    entry.tag = tag;
    directed_completions.push_back(entry);
  endtask

  // Takes fragment seq of a view out of the shader pool
  task automatic withhold(int view, int seq);
    for (int index = 0; index < pending[view].size(); index++)
      if (pending[view][index].seq == seq) begin
        pending[view].delete(index);
        return;
      end
  endtask

  task automatic allocate_one(int view, output rob_fragment fragment);
    int target;
    target = model.views[view].allocated() + 1;
    shader_pause[view] = 1;
    raster_on[view] = 1;
    raster_limit[view] = raster_count[view] + 1;
    while (model.views[view].allocated() < target)
      @(posedge clk);
    fragment = model.views[view].frag[target - 1];
    withhold(view, fragment.seq);
    shader_pause[view] = 0;
  endtask

  task automatic duplicate_return(int view, int first_port, int second_port);
    rob_fragment fragment;
    int accepted;
    int dropped;
    allocate_one(view, fragment);
    wait_cycles(12);
    port_enable[first_port] = 0;
    port_enable[second_port] = 0;
    accepted = directed_accepted;
    dropped = directed_dropped;
    directed_return(cycle + 3, first_port, view, fragment.slot, 4'hA, 64'h0123_4567_89AB_CDEF);
    directed_return(cycle + 4, second_port, view, fragment.slot, 4'h3, 64'hFEDC_BA98_7654_3210);
    wait_cycles(40);
    port_enable[first_port] = 1;
    port_enable[second_port] = 1;
    if (directed_accepted != accepted + 1 || directed_dropped != dropped + 1)
      fail($sformatf("duplicate return on sr%0d after sr%0d: %0d taken and %0d dropped, expected one each",
                     second_port, first_port, directed_accepted - accepted, directed_dropped - dropped));
    if (fragment.returned && fragment.color != 64'h0123_4567_89AB_CDEF)
      fail("bench: the first of two returns did not count in the model");
  endtask

  task automatic insert_cycle_sweep();
    rob_fragment holders [3];
    int drops_before;
    traffic_off();
    traffic_full_rate();
    for (int view = 0; view < 4; view++)
      raster_on[view] = 0;
    complete_delay_min = 12;
    complete_delay_max = 12;
    hold_tags[0] = 64'h7;
    for (int index = 0; index < 3; index++) begin
      raster_on[0] = 1;
      raster_limit[0] = raster_count[0] + 1;
      wait_cycles(30);
    end
    stray_completions = 1;
    for (int offset = -4; offset <= 12; offset++) begin
      rob_fragment fragment;
      longint returned_at;
      allocate_one(0, fragment);
      wait_cycles(10);
      port_enable[0] = 0;
      returned_at = cycle + 3;
      directed_return(returned_at, 0, 0, fragment.slot, 4'hF, random.word64());
      directed_completion(returned_at + offset, 1, 0, 3);
      wait_cycles(40);
      port_enable[0] = 1;
      if (!fragment.shown)
        fail("a fragment whose tag got a stray completion was not released");
      else if (fragment.tag != 3)
        fail($sformatf("with tags 0..2 held the next fragment got tag %0d", fragment.tag));
      wait_cycles(20);
    end
    stray_completions = 0;
    hold_tags[0] = 0;
  endtask

  // REGISTER PORT AND ATTRIBUTE WINDOW
  task automatic test_regs();
    bit [31:0] value;

    power_up();

    // Reset values, unused addresses, writes that do nothing
    check_all_registers();
    foreach (UNUSED_ADDRESSES[index])
      reg_check(UNUSED_ADDRESSES[index]);
    reg_write(12'h003, 32'hFFFF_FFFF);
    reg_write(12'h7FF, 32'hFFFF_FFFF);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_CREDITS + 12'd2, 32'h0);
    reg_write(ADDR_SB_USED + 12'd1, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_REL_PRIM, 32'h1FF);
    check_all_registers();
    reg_check(12'h003);

    // The low word waits in the shared staging register
    attr_write(0, 5, 64'h0102_0304_0506_0708);
    reg_write(attr_address(0, 5, 0), 32'hAAAA_5555);
    reg_check(attr_address(0, 5, 0));
    reg_check(attr_address(0, 5, 1));
    reg_write(attr_address(1, 7, 1), 32'h1234_5678);
    reg_check(attr_address(1, 7, 0));
    reg_check(attr_address(1, 7, 1));
    reg_write(attr_address(3, 255, 0), 32'h0F0F_0F0F);
    reg_write(attr_address(3, 255, 1), 32'hF0F0_F0F0);
    reg_check(attr_address(3, 255, 0));
    reg_check(attr_address(3, 255, 1));
    reg_check(attr_address(0, 5, 0));

    // In scan test every chip enable is low, so a table write is lost
    for (int view = 0; view < 4; view++)
      attr_write(view, 6, 64'h0F1E_2D3C_4B5A_6978 + 64'(view));
    test_mode = 1'b1;
    writes_unlogged = 1;
    for (int view = 0; view < 4; view++)
      attr_write(view, 6, 64'hFFFF_0000_FFFF_0000);
    writes_unlogged = 0;
    test_mode = 1'b0;
    for (int view = 0; view < 4; view++)
      reg_check(attr_address(view, 6, 1));
    reg_check(attr_address(2, 6, 0));

    // Rewrites that follow REL_PRIM during release, with reads of the window and blend backpressure
    primitive_mode = 1;
    primitive_run_max = 5;
    for (int view = 0; view < 4; view++)
      for (int primitive_index = 0; primitive_index < 8; primitive_index++) begin
        attr_write(view, primitive_index, random.word64());
        primitive_ready[view][primitive_index] = 0;
      end
    traffic_random(0);
    zero_rate = 15;
    for (int view = 0; view < 4; view++)
      bo_ready_rate[view] = 60;
    fork
      schedule_stalls(6, 200, 16);
    join_none
    rewrite_by_rel_prim(1400);
    drain(10000);
    check_all_registers();
    if (model.unchecked_attributes != 0)
      fail($sformatf("%0d attribute words could not be checked", model.unchecked_attributes));

    // Table access while every view runs at full rate
    primitive_mode = 0;
    primitive_count = 8;
    traffic_full_rate();
    wait_cycles(300);
    attribute_access_at_full_rate();
    drain(10000);
    check_all_registers();
  endtask

  // Software rule: rewrite primitive P once REL_PRIM shows a later primitive
  task automatic rewrite_by_rel_prim(int duration);
    int passed_seq [4];
    longint stop;
    for (int view = 0; view < 4; view++)
      passed_seq[view] = 0;
    stop = cycle + duration;
    while (cycle < stop) begin
      for (int view = 0; view < 4; view++) begin
        bit [31:0] value;
        reg_read(ADDR_REL_PRIM + 12'(view), value);
        if (value[8]) begin
          int seq;
          seq = -1;
          for (int candidate = passed_seq[view]; candidate <= primitive_seq[view]; candidate++)
            if (candidate % 8 == value[7:0]) begin
              seq = candidate;
              break;
            end
          if (seq < 0)
            fail($sformatf("REL_PRIM %0d shows primitive %0d, which no unreleased primitive uses", view, value[7:0]));
          else begin
            for (int done = passed_seq[view]; done < seq; done++) begin
              int index;
              index = done % 8;
              if (primitive_ready[view][index] <= done / 8) begin
                attr_write(view, index, random.word64());
                primitive_ready[view][index] = done / 8 + 1;
              end
            end
            passed_seq[view] = seq;
          end
        end
        reg_read(attr_address(view, random.below(8), random.below(2)), value);
      end
    end
  endtask

  // BLEND ORDER AND COLOR BANKS
  task automatic test_blend_order();
    power_up();
    primitive_count = 4;
    load_tables(4);

    // One blend output stalls for 20 cycles while the others take every fragment
    traffic_full_rate();
    key_mode_view[1] = 1;
    key_pool = 64;
    wait_cycles(200);
    for (int round = 0; round < 8; round++) begin
      longint previous [4];
      int port;
      int held_view;
      port = round % 4;
      bo_stall_from[port] = cycle + 2;
      bo_stall_to[port] = cycle + 22;
      wait_cycles(2);
      held_view = bo_valid[port] ? bo_data[port][1:0] : -1;
      for (int view = 0; view < 4; view++)
        previous[view] = transfers_bo_view[view];
      wait_cycles(20);
      for (int view = 0; view < 4; view++)
        if (view != held_view && view != 1 && transfers_bo_view[view] - previous[view] < 16)
          fail($sformatf("view %0d released %0d fragments in 20 cycles while bo%0d stalled", view,
                         transfers_bo_view[view] - previous[view], port));
      wait_cycles(40);
    end
    drain(10000);
    check_all_registers();
  endtask

  // Every other bank first, then one color bank at full rate while the head reads it
  task automatic test_bank();
    longint start_returns;
    power_up();
    primitive_count = 4;
    load_tables(4);
    traffic_full_rate();
    model.lowest_free_check = 1;
    for (int round = 0; round < 2; round++) begin
      for (int view = 0; view < 4; view++) begin
        shader_pause[view] = 1;
        raster_on[view] = 1;
        raster_limit[view] = raster_count[view] + 480;
        bank_phase[view] = (1 + round) % 4;
      end
      while (offer_valid[0] || offer_valid[1] || offer_valid[2] || offer_valid[3]
             || raster_count[0] != raster_limit[0] || raster_count[1] != raster_limit[1]
             || raster_count[2] != raster_limit[2] || raster_count[3] != raster_limit[3])
        @(posedge clk);
      wait_cycles(10);
      start_returns = transfers_sr;
      sr_stall_cycles = 0;
      sr_must_stay_ready = 1;
      shader_mode = 2;
      for (int view = 0; view < 4; view++)
        shader_pause[view] = 0;
      drain(10000);
      sr_must_stay_ready = 0;
      shader_mode = 1;
      $display("FIGURE bank_return_stalls_%0d %0d", round, sr_stall_cycles);
      if (transfers_sr - start_returns != 4 * 480)
        fail($sformatf("bank round %0d: %0d returns transferred for %0d fragments", round, transfers_sr - start_returns,
                       4 * 480));
      for (int view = 0; view < 4; view++) begin
        bit [31:0] value;
        reg_read(ADDR_RET_DROP + 12'(view), value);
        if (value != 0)
          fail($sformatf("RET_DROP %0d reads %0d after returns concentrated on one color bank", view, value));
      end
    end
    returned_flag_laps();
    check_all_registers();
  endtask

  // RETURNED FLAGS
  // A lap of in-order returns, each released before its bank is written twice more, and then a
  // lap in which every fragment reaches the head well before its return. A slot whose returned
  // flag was set again after its release would leave early in the second lap.
  task automatic returned_flag_laps();
    traffic_full_rate();
    shader_mode = 0;
    shade_window = 1;
    shade_delay_min = 20;
    shade_delay_max = 20;
    for (int view = 0; view < 4; view++) begin
      raster_rate[view] = 50;
      raster_limit[view] = raster_count[view] + SLOTS;
    end
    while (offer_valid[0] || offer_valid[1] || offer_valid[2] || offer_valid[3]
           || raster_count[0] != raster_limit[0] || raster_count[1] != raster_limit[1]
           || raster_count[2] != raster_limit[2] || raster_count[3] != raster_limit[3])
      @(posedge clk);
    for (int view = 0; view < 4; view++)
      raster_rate[view] = 100;
    for (int index = 0; index < SLOTS; index++) begin
      for (int view = 0; view < 4; view++)
        raster_limit[view] = raster_count[view] + 1;
      wait_cycles(16);
    end
    drain(2000);
  endtask

  // TAP AND MBIST
  task automatic test_tap_mbist();
    tap_checks();
    mbist_checks();
  endtask

  task automatic tap_checks();
    bit [31:0] value;
    bit [3:0] captured;
    bit [28:0] status;
    longint update;

    power_up();

    // IDCODE right after trst_n, with no instruction scan
    tap_move(0);
    tap_dr(32, 32'h0, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n shifted out %h", value));

    // Access right after trst_n: TMS 0,1,1,0,0 from the first edge
    pulse_trst(0);
    tap_move(0);
    tap_ir(IR_BYPASS, captured);
    tap_dr(8, 32'hB5, value);
    if (value[7:0] != 8'h6A)
      fail($sformatf("BYPASS shifted out %h for B5, expected 6A", value[7:0]));

    // Every other code selects BYPASS
    foreach (BYPASS_CODES[index]) begin
      tap_ir(BYPASS_CODES[index], captured);
      tap_dr(4, 32'hF, value);
      if (value[3:0] != 4'hE)
        fail($sformatf("instruction %b shifted out %b, expected the one-bit bypass", BYPASS_CODES[index], value[3:0]));
    end

    // Five tck cycles with TMS high reach Test-Logic-Reset and IDCODE
    tap_ir(IR_BYPASS, captured);
    tap_reset_by_tms();
    tap_dr(32, 32'h0, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("IDCODE after TMS reset shifted out %h", value));
    tap_ir(IR_MBIST_CTRL, captured);
    tap_dr(1, 0, value);
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h before any run", status));

    // A short MBIST run on an idle core
    mbist_run(1, '0, update);
    reg_read(ADDR_STATUS, value);
    if (value != 32'h10)
      fail($sformatf("STATUS %h after MBIST, expected only bit 4", value));
    tap_level(0, update);
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after the run level fell", status));
    wait_cycles(200);
    reg_read(ADDR_STATUS, value);

    // The core stays in reset until rst_n, then traffic works
    pulse_rst(4);
    wait_running();
    primitive_count = 4;
    load_tables(4);
    traffic_random(1);
    wait_cycles(300);

    // trst_n alone in mid-traffic leaves the core running
    pulse_trst(0);
    tap_move(0);
    tap_idcode();
    wait_cycles(200);
    drain(10000);
    check_all_registers();
  endtask

  // Raises the run level and checks done and fail; the core is then held until rst_n
  task automatic mbist_run(bit check_early, bit [27:0] expected_fail, output longint update);
    bit [28:0] status;
    bit [31:0] value;
    hold_armed = 1;
    tap_level(1, update);
    if (check_early) begin
      tap_instruction(IR_MBIST_STATUS);
      wait_until(update + MARCH_CYCLES - 100);
      tap_dr(29, 0, value);
      if (status_capture_cycle >= update + MARCH_CYCLES)
        fail($sformatf("bench: MBIST_STATUS captured %0d cycles after the start", status_capture_cycle - update));
      if (value[0])
        fail($sformatf("MBIST done %0d cycles after the start, shorter than a March C- on 256 words",
                       status_capture_cycle - update));
    end
    wait_until(update + 3000 + 40);
    tap_status(status);
    if (status != {expected_fail, 1'b1})
      fail($sformatf("MBIST_STATUS %h 3000 cycles after the start, expected done and fail %h (%s), seen fail %s",
                     status, expected_fail, sram_names(expected_fail), sram_names(status[28:1])));
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // MBIST AGAINST TRAFFIC AND RESETS
  task automatic mbist_checks();
    bit [31:0] value;
    bit [28:0] status;
    longint update;

    // Start in mid-traffic, with rp_rst_n across the crossing
    traffic_random(1);
    return_rate = 30;
    wait_cycles(400);
    fork
      begin
        wait (run_level_seen);
        pulse_rp_rst(4);
      end
    join_none
    rp_bound_extra = 8;
    mbist_run(0, '0, update);
    reg_read(ADDR_STATUS, value);
    if (value[4] != 1)
      fail($sformatf("STATUS %h while the core is held after MBIST", value));

    // rst_n with the run level still high starts no new run
    pulse_rst(4);
    wait_running();
    rp_bound_extra = 0;
    load_tables(4);
    wait_cycles(300);
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after rst_n", status));
    tap_level(0, update);
    wait_cycles(100);

    // rst_n during a run
    hold_armed = 1;
    tap_level(1, update);
    wait_until(update + 700);
    pulse_rst(4);
    wait_running();
    wait_cycles(50);
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after rst_n stopped a run", status));
    load_tables(4);
    wait_cycles(300);
    tap_level(0, update);

    // trst_n during a run, with tck stopped
    hold_armed = 1;
    tap_level(1, update);
    wait_until(update + 700);
    pulse_trst(1);
    tap_move(0);
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 0, value);
    if (value[0] != 0)
      fail("the run level survived trst_n");
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after trst_n", status));
    wait_cycles(300);
    pulse_rst(4);
    wait_running();
    load_tables(4);
    wait_cycles(300);

    // Five TMS-high cycles during a run
    hold_armed = 1;
    tap_level(1, update);
    wait_until(update + 500);
    tap_reset_by_tms();
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after Test-Logic-Reset by TMS", status));
    wait_cycles(200);
    pulse_rst(4);
    wait_running();
    load_tables(4);
    wait_cycles(300);
    drain(10000);
    check_all_registers();
  endtask

  // MBIST WITH PLANTED FAULTS
  // SRAM behind each fail bit, named from below dut as the SRAM models match their paths
  function automatic string sram_path(int index);
    if (index >= 24)
      return $sformatf("u_attr.g_view[%0d].u_table.u_macro", index - 24);
    if (index % 6 < 4)
      return $sformatf("u_slice%0d.g_bank[%0d].u_sram.u_macro", index / 6, index % 6);
    return $sformatf("u_slice%0d.g_field[%0d].u_sram.u_macro", index / 6, index % 6 - 4);
  endfunction

  function automatic string sram_names(bit [27:0] fail_bits);
    string text;
    text = "";
    for (int index = 0; index < 28; index++)
      if (fail_bits[index])
        text = {text, text.len() > 0 ? " " : "", sram_path(index)};
    return text.len() > 0 ? text : "none";
  endfunction

  // Path as the SRAM models compare it: no backslashes or blanks, no leading u_ on a level, and
  // brackets as underscores, because a gate-level netlist names its macros u_ and an escaped name
  function automatic string plain_path(string path);
    string result;
    bit level_start;
    result = "";
    level_start = 1'b1;
    for (int position = 0; position < path.len(); position++) begin
      if (path[position] == "\\" || path[position] == " ")
        continue;
      if (level_start && position + 1 < path.len() && path[position] == "u" && path[position + 1] == "_") begin
        position++;
        continue;
      end
      level_start = path[position] == ".";
      if (path[position] == "[" || path[position] == "]")
        result = {result, "_"};
      else
        result = {result, path.substr(position, position)};
    end
    return result;
  endfunction

  // Fail bits of the SRAMs that a comma-separated list of path ends names
  function automatic bit [27:0] named_srams(string list);
    bit [27:0] selected;
    string name;
    selected = '0;
    name = "";
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        bit [27:0] matched;
        string end_name;
        matched = '0;
        end_name = plain_path(name);
        for (int index = 0; index < 28; index++) begin
          string path;
          path = plain_path(sram_path(index));
          if (end_name.len() > 0 && (path == end_name || end_name.len() < path.len()
              && path.substr(path.len() - end_name.len() - 1, path.len() - 1) == {".", end_name}))
            matched[index] = 1'b1;
        end
        if (matched == 0)
          fail($sformatf("bench: planted fault %s names no SRAM below dut", name));
        selected |= matched;
        name = "";
      end else
        name = {name, list.substr(position, position)};
    end
    return selected;
  endfunction

  // One run through the TAP with the faults that the plusargs plant; the fail vector must name
  // exactly the faulty SRAMs
  task automatic test_mbist_fault();
    bit [27:0] expected;
    bit [28:0] status;
    bit [31:0] value;
    longint update;
    string names;
    int aggressor;
    int victim;

    expected = '0;
    if ($value$plusargs("stuck_macro=%s", names))
      expected |= named_srams(names);
    if ($value$plusargs("coupled_macro=%s", names)) begin
      expected |= named_srams(names);
      if (!$value$plusargs("aggressor_row=%d", aggressor) || !$value$plusargs("victim_row=%d", victim)
          || aggressor <= victim)
        fail("bench: a coupled fault needs +aggressor_row above +victim_row, so that only a descending element finds it");
    end
    if (expected == 0)
      fail("bench: no fault planted, +stuck_macro or +coupled_macro is needed");
    $display("expected MBIST fail %h: %s", expected, sram_names(expected));

    power_up();
    tap_idcode();
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h before any run", status));
    mbist_run(1, expected, update);

    // Stable until the run level falls
    wait_cycles(500);
    tap_status(status);
    if (status != {expected, 1'b1})
      fail($sformatf("MBIST_STATUS %h 500 cycles after the first read, expected it unchanged", status));
    tap_level(0, update);
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after the run level fell", status));
    reg_read(ADDR_STATUS, value);
    if (value != 32'h10)
      fail($sformatf("STATUS %h after MBIST, expected only bit 4", value));

    // rst_n just before a status capture, early and late in the two tck edges in which the
    // synchronized done outlasts the reset
    status_across_reset(expected, 6.0);
    status_across_reset(expected, 38.0);
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after rst_n and the run level's fall", status));
    reg_check(ADDR_STATUS);
  endtask

  // A run, then MBIST_STATUS captured with rst_n falling lead ns before the rising tck edge of
  // Capture-DR and low through the scan. The capture shows done with the run's fail bits, or no done.
  task automatic status_across_reset(bit [27:0] expected, real lead);
    bit [31:0] value;
    bit [28:0] status;
    longint update;
    real fall_time;

    mbist_run(0, expected, update);
    tap_instruction(IR_MBIST_STATUS);
    fork
      tap_dr(29, 0, value);
      begin
        // Run-Test/Idle to Select-DR-Scan, two tck cycles before the capture
        @(posedge tck);
        #(40.0 - lead);
        rst_n = 1'b0;
        fall_time = $realtime;
      end
    join
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    status = value[28:0];
    if (status_capture_time - fall_time < lead - 0.01 || status_capture_time - fall_time > lead + 0.01)
      fail($sformatf("bench: rst_n fell %0.2f ns before Capture-DR, planned %0.2f", status_capture_time - fall_time,
                     lead));
    $display("MBIST_STATUS %h captured %0.1f ns after rst_n fell", status, lead);
    if (status[0] && status[28:1] != expected)
      fail($sformatf("MBIST_STATUS %h with rst_n falling %0.1f ns before Capture-DR: done with fail %h (%s), expected %h (%s)",
                     status, lead, status[28:1], sram_names(status[28:1]), expected, sram_names(expected)));
    wait_running();
    tap_level(0, update);
  endtask

  // POWER-UP
  // rst_n and rp_rst_n fall together from the run's start state. Later rst_n ends before rp_rst_n
  // falls in mid-traffic, and an attribute read comes first. With Verilator's random start, the
  // seeds of this run and of the resets run leave the register port's request high through rst_n,
  // with the core side busy and no stage active.
  task automatic test_powerup();
    bit [31:0] value;

    power_up_short(1);
    tap_idcode();
    check_all_registers();
    primitive_count = 4;
    load_tables(4);
    traffic_random(1);
    wait_cycles(300);

    pulse_rst(4);
    pulse_rp_rst(4);
    reg_read(attr_address(1, 2, 1), value);
    reg_read(ADDR_ID, value);
    wait_cycles(300);
    drain(10000);
    check_all_registers();
  endtask

  // RESETS
  task automatic test_resets();
    bit [31:0] value;
    bit completed;

    power_up_short(0);
    primitive_count = 4;
    load_tables(4);

    // rst_n alone in mid-traffic at its minimum length, then an access at once
    traffic_random(1);
    wait_cycles(400);
    fork
      pulse_rst(4);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_read(ADDR_CREDITS + 12'd1, value);
      end
    join
    wait_cycles(300);

    // rp_rst_n alone in mid-traffic, cutting an access, then an access at once
    rp_bound_extra = 8;
    fork
      begin
        bit [31:0] ignored;
        reg_access(0, ADDR_SB_USED + 12'd2, 0, ignored, completed, 8);
      end
      begin
        wait (rp_req === 1'b1);
        pulse_rp_rst(4);
      end
    join
    reg_read(ADDR_ID, value);
    reg_read(ADDR_CREDITS + 12'd3, value);
    rp_bound_extra = 0;
    wait_cycles(200);

    // trst_n alone in mid-traffic, cutting a scan, then an access at once
    fork
      begin
        bit [31:0] ignored;
        tap_instruction(IR_IDCODE);
        tap_dr(32, 0, ignored);
      end
      begin
        wait_cycles(300);
        pulse_trst(0);
      end
    join
    tap_move(0);
    tap_idcode();
    wait_cycles(200);

    // All three together at their minimum lengths, from random traffic with accesses in flight
    rp_bound_extra = 8;
    fork
      begin
        bit [31:0] ignored;
        reg_access(1, attr_address(2, 1, 0), 32'h5A5A_A5A5, ignored, completed, 14);
      end
      begin
        wait (rp_req === 1'b1);
        #3.0;
        fork
          pulse_rst(4);
          pulse_rp_rst(4);
          pulse_trst(0);
        join
      end
    join
    tap_move(0);
    fork
      tap_idcode();
      reg_read(ADDR_STATUS, value);
    join
    rp_bound_extra = 0;
    wait_cycles(400);

    // A longer rst_n
    pulse_rst(13);
    wait_cycles(300);
    drain(10000);
    check_all_registers();
  endtask

  // RESETS ACROSS THE CLOCK CROSSINGS
  task automatic test_crossings();
    bit [31:0] value;
    longint update;
    bit [28:0] status;

    power_up();
    primitive_count = 4;
    load_tables(4);
    traffic_random(0);
    sec_single_rate = 60;
    wait_cycles(200);
    drain(10000);
    sec_single_rate = 0;

    // rst_n in each clk cycle of a read and of a write
    for (int offset = 0; offset < 44; offset++)
      reset_during_access(offset, 0);
    attr_write(0, 9, 64'h1111_2222_3333_4444);
    for (int offset = 0; offset < 44; offset++)
      reset_during_access(offset, 1);

    // rp_rst_n in each rp_clk cycle of a read and of a write
    rp_bound_extra = 8;
    for (int offset = 0; offset < 12; offset++) begin
      rp_reset_during_access(offset, 0);
      rp_reset_during_access(offset, 1);
    end
    rp_bound_extra = 0;

    // rst_n in each clk cycle of the run level's crossing to the core
    for (int offset = 0; offset < 7; offset++) begin
      hold_armed = 1;
      fork
        tap_level(1, update);
        begin
          wait (run_level_seen);
          wait_cycles(offset);
          pulse_rst(4);
        end
      join
      wait_running();
      wait_cycles(100);
      tap_level(0, update);
      wait_cycles(20);
    end
    tap_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS %h after runs cut by rst_n", status));
    traffic_random(1);
    wait_cycles(300);
    drain(10000);
    check_all_registers();
  endtask

  // rst_n asserted offset clk cycles after rp_req rises
  task automatic reset_during_access(int offset, bit write);
    bit [31:0] value;
    bit completed;
    bit [11:0] address;
    address = write ? attr_address(0, 9, 1) : (offset % 2 ? ADDR_SEC_COUNT + 12'(offset % 4) : ADDR_ID);
    fork
      reg_access(write, address, 32'hC0DE_0000 + 32'(offset), value, completed, 8);
      begin
        wait (rp_req === 1'b1);
        wait_cycles(offset);
        pulse_rst(4);
      end
    join
    if (!completed)
      fail($sformatf("access to %h cut by rst_n did not complete", address));
    if (write) begin
      reg_read(address, value);
      if (value != 32'hC0DE_0000 + 32'(offset))
        fail($sformatf("write of %h cut by rst_n at offset %0d reads back %h", 32'hC0DE_0000 + offset, offset, value));
    end
    wait_running();
  endtask

  // rp_rst_n asserted offset rp_clk cycles after rp_req rises
  task automatic rp_reset_during_access(int offset, bit write);
    bit [31:0] value;
    bit completed;
    bit [11:0] address;
    address = write ? attr_address(1, 4, 1) : ADDR_ID;
    if (write)
      reg_write(attr_address(1, 4, 0), 32'h7777_0000 + 32'(offset));
    fork
      reg_access(write, address, 32'hBEEF_0000 + 32'(offset), value, completed, 8);
      begin
        wait (rp_req === 1'b1);
        repeat (offset)
          @(posedge rp_clk);
        pulse_rp_rst(4);
      end
    join
    reg_read(ADDR_ID, value);
    reg_read(address, value);
    if (write) begin
      reg_write(attr_address(1, 4, 0), 32'h6666_0000 + 32'(offset));
      reg_write(address, 32'hF00D_0000 + 32'(offset));
      reg_read(address, value);
      if (value != 32'hF00D_0000 + 32'(offset))
        fail($sformatf("write after rp_rst_n reads back %h", value));
      reg_check(attr_address(1, 4, 0));
    end
  endtask

  // MAIN
  initial begin
    string period_text;
    int seed;
    clk_period = 1.0;
    error_count = 0;
    clock_cycle = 0;
    cycle = 0;
    started = 0;
    tck_running = 0;
    reset_low_count = 0;
    since_rise = 0;
    reset_seen = 0;
    hold_expected = 0;
    hold_armed = 0;
    hold_from = 0;
    rst_rise_time = 0.0;
    rp_rst_rise_time = 0.0;
    rp_lock = 0;
    rp_last_req = 0;
    rp_last_ack = 0;
    rp_last_we = 0;
    rp_ack_data = '0;
    rp_reset_count = 0;
    rp_checking = 0;
    rp_bound_extra = 0;
    tap_checking = 0;
    tap_abort = 0;
    tap_abort_count = 0;
    run_level_seen = 0;
    status_capture_cycle = 0;
    status_capture_time = 0.0;
    transfers_bo = 0;
    transfers_sr = 0;
    transfers_al = 0;
    last_progress = 0;
    sr_stall_cycles = 0;
    sr_must_stay_ready = 0;
    measure_reuse = 0;
    reuse_total = 0;
    reuse_count = 0;
    key_pool = 12;
    stray_completions = 0;
    polling = 0;
    writes_unlogged = 0;
    primitive_mode = 0;
    primitive_count = 4;
    primitive_run_max = 4;
    sec_single_rate = 0;
    sec_double_rate = 0;
    shader_mode = 0;
    shade_delay_min = 8;
    shade_delay_max = 20;
    shade_window = 16;
    return_rate = 100;
    zero_rate = 0;
    complete_delay_min = 40;
    complete_delay_max = 40;
    cp_rate = 100;
    complete_on_own_port = 0;
    directed_accepted = 0;
    directed_dropped = 0;
    directed_cp_legal = 0;
    directed_cp_dropped = 0;
    for (int index = 0; index < 4; index++) begin
      raster_on[index] = 0;
      raster_from[index] = 0;
      directed_return_cycle[index] = -1;
      directed_cp_cycle[index] = -1;
      raster_rate[index] = 100;
      raster_limit[index] = -1;
      raster_count[index] = 0;
      shader_pause[index] = 0;
      port_enable[index] = 1;
      bo_ready_rate[index] = 100;
      bo_stall_from[index] = 0;
      bo_stall_to[index] = 0;
      complete_hold[index] = 0;
      hold_tags[index] = 0;
      key_mode_view[index] = 0;
      transfers_bo_view[index] = 0;
      for (int primitive_index = 0; primitive_index < 8; primitive_index++)
        primitive_ready[index][primitive_index] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", period_text))
      clk_period = period_text.atoreal();
    model = new();
    tap = new();
    random = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
    drop_neighbour_work();
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "full_store":  test_full_store();
      "errors":      test_errors();
      "regs":        test_regs();
      "blend_order": test_blend_order();
      "bank":        test_bank();
      "tap_mbist":   test_tap_mbist();
      "mbist_fault": test_mbist_fault();
      "resets":      test_resets();
      "crossings":   test_crossings();
      "powerup":     test_powerup();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_fail();
      end
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #400000.0;
    fail("watchdog: the run did not finish within 400 us");
    finish_fail();
  end

endmodule
