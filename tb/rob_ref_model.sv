`timescale 1ns/1ps

package rob_ref_pkg;

  // SIZES AND CONSTANTS
  localparam int VIEWS = 4;
  localparam int SLOTS = 512;
  localparam int TAGS = 64;
  localparam int PRIMITIVES = 256;
  localparam int HISTORY = 8192;
  localparam bit [31:0] ID_VALUE = 32'h524F4201;
  localparam bit [31:0] IDCODE_VALUE = 32'h1B07E54B;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // Completion to reuse (3) plus release to blend output (5), less one cycle of margin
  localparam int TAG_REUSE_CYCLES = 7;
  // Completion transfer, then release (1) and release to blend output (5)
  localparam int CONFLICT_CYCLES = 6;
  // Latency of a counter or flag behind its event
  localparam int EVENT_LATENCY = 10;

  // REGISTER ADDRESSES
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h001;
  localparam bit [11:0] ADDR_ERR = 12'h002;
  localparam bit [11:0] ADDR_SEC_COUNT = 12'h004;
  localparam bit [11:0] ADDR_RET_DROP = 12'h008;
  localparam bit [11:0] ADDR_CMP_DROP = 12'h00C;
  localparam bit [11:0] ADDR_REL_PRIM = 12'h010;
  localparam bit [11:0] ADDR_SB_USED = 12'h014;
  localparam bit [11:0] ADDR_CREDITS = 12'h018;
  localparam bit [11:0] ADDR_ATTR = 12'h800;

  // ERROR REPORTING
  int error_count;
  longint clock_cycle;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", clock_cycle, message);
    $error("cycle %0d: %s", clock_cycle, message);
  endfunction

  // FIELD ACCESS
  function automatic bit [21:0] pixel_key(bit [33:0] fields);
    return {fields[25:24], fields[19:10], fields[9:0]};
  endfunction

  function automatic bit [11:0] attr_address(int view, int primitive_index, bit high);
    return ADDR_ATTR | 12'(view << 9) | 12'(primitive_index << 1) | 12'(high);
  endfunction

  // SEC CODE
  // Field bit d[i] sits at the i-th position of 1..40 that is not a power of two
  function automatic bit [5:0] check_bits(bit [33:0] fields);
    bit [5:0] bits;
    int index;
    bits = '0;
    index = 0;
    for (int position = 3; position <= 40; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (fields[index])
          bits ^= 6'(position);
        index++;
      end
    end
    return bits;
  endfunction

  function automatic bit [39:0] sec_encode(bit [33:0] fields);
    return {check_bits(fields), fields};
  endfunction

  function automatic bit [5:0] sec_syndrome(bit [39:0] word);
    return word[39:34] ^ check_bits(word[33:0]);
  endfunction

  function automatic bit [33:0] sec_correct(bit [39:0] word);
    bit [5:0] syndrome;
    bit [33:0] fields;
    int index;
    syndrome = sec_syndrome(word);
    fields = word[33:0];
    index = 0;
    for (int position = 3; position <= 40; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (syndrome == 6'(position))
          fields[index] = ~fields[index];
        index++;
      end
    end
    return fields;
  endfunction

  // RANDOM NUMBERS
  class rob_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1)
        return 0;
      value = next() >> 20;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [63:0] word64();
      return next();
    endfunction
  endclass

  // FRAGMENT
  class rob_fragment;
    int view;
    int seq;
    int slot;
    bit [39:0] word;
    bit [33:0] fields;
    bit corrected;
    longint alloc_cycle;
    bit returned;
    longint return_cycle;
    bit [3:0] mask;
    bit [63:0] color;
    bit shown;
    longint shown_cycle;
    int tag;
    int output_port;
    bit passed;
    bit sent;
    longint sent_cycle;
    bit completed;
    longint complete_cycle;
    longint passed_by;
    int primitive_seq;
    bit alias_open;
    bit alias_taken;
    bit own_dropped;
    longint alias_cycle;
    bit [3:0] alias_mask;
    bit [63:0] alias_color;

    function new(int view_index, int sequence_number, bit [39:0] data, longint cycle);
      view = view_index;
      seq = sequence_number;
      slot = sequence_number % SLOTS;
      word = data;
      fields = sec_correct(data);
      corrected = sec_syndrome(data) != 0;
      alloc_cycle = cycle;
      returned = 0;
      return_cycle = -1;
      mask = '0;
      color = '0;
      shown = 0;
      shown_cycle = -1;
      tag = -1;
      output_port = -1;
      passed = 0;
      sent = 0;
      sent_cycle = -1;
      completed = 0;
      complete_cycle = -1;
      passed_by = 64'h7FFF_FFFF_FFFF_FFFF;
      primitive_seq = -1;
      alias_open = 0;
      alias_taken = 0;
      own_dropped = 0;
      alias_cycle = -1;
      alias_mask = '0;
      alias_color = '0;
    endfunction

    // A stray return that the block may take as this fragment's own
    function void take_alias();
      bit returned_before;
      returned_before = returned;
      returned = 1;
      return_cycle = alias_cycle;
      mask = alias_mask;
      color = alias_color;
      alias_open = 0;
      alias_taken = 1;
      own_dropped = returned_before;
    endfunction

    function bit carries(bit [165:0] data, bit [3:0] sample_mask, bit [63:0] sample_color);
      return data[17:8] == fields[9:0] && data[27:18] == fields[19:10] && data[29:28] == fields[25:24]
             && data[33:30] == fields[23:20] && data[37:34] == sample_mask && data[101:38] == sample_color;
    endfunction

    function bit [21:0] key();
      return pixel_key(fields);
    endfunction

    function bit [7:0] primitive_index();
      return fields[33:26];
    endfunction

    function string describe();
      return $sformatf("view %0d fragment %0d (slot %0d, x %0d y %0d rt %0d cov %h prim %0d mask %h color %h)",
                       view, seq, slot, fields[9:0], fields[19:10], fields[25:24], fields[23:20],
                       fields[33:26], mask, color);
    endfunction
  endclass

  // VIEW STATE
  class rob_view;
    rob_fragment frag[$];
    int shown_next;
    int possible_next;
    int shown_key[int];
    int possible_key[int];
    rob_fragment holder[TAGS];
    int held_low;
    int held_high;
    int peak_low;
    int peak_high;
    int sec_count;
    int ret_drop;
    int cmp_drop;
    longint held_release_due[$];
    longint stray_cycle[SLOTS];
    bit [3:0] stray_mask[SLOTS];
    bit [63:0] stray_color[SLOTS];

    function new();
      shown_next = 0;
      possible_next = 0;
      held_low = 0;
      held_high = 0;
      peak_low = 0;
      peak_high = 0;
      sec_count = 0;
      ret_drop = 0;
      cmp_drop = 0;
      foreach (holder[tag])
        holder[tag] = null;
      foreach (stray_cycle[slot])
        stray_cycle[slot] = -1;
    endfunction

    // Stray returns within 16 cycles before an allocation
    localparam int STRAY_WINDOW = 16;

    function void apply_stray(rob_fragment fragment, longint now);
      if (stray_cycle[fragment.slot] < 0 || now - stray_cycle[fragment.slot] > STRAY_WINDOW)
        return;
      fragment.alias_open = 1;
      fragment.alias_cycle = stray_cycle[fragment.slot];
      fragment.alias_mask = stray_mask[fragment.slot];
      fragment.alias_color = stray_color[fragment.slot];
    endfunction

    function int allocated();
      return frag.size();
    endfunction

    function rob_fragment occupant(int slot);
      int count;
      int seq;
      count = frag.size();
      if (slot >= count)
        return null;
      seq = slot + SLOTS * ((count - 1 - slot) / SLOTS);
      return frag[seq];
    endfunction

    function bit drained();
      foreach (frag[index]) begin
        if (!frag[index].returned)
          return 0;
        if (frag[index].mask != 0 && !frag[index].completed)
          return 0;
      end
      return 1;
    endfunction
  endclass

  // REGISTER SNAPSHOT PER CYCLE
  typedef struct {
    longint cycle;
    int epoch;
    int core;                 // 0 running, 1 in reset or held, 2 changing
    int allocs[VIEWS];
    int shown_next[VIEWS];
    int possible_next[VIEWS];
    int held_low[VIEWS];
    int held_high[VIEWS];
    int peak_low[VIEWS];
    int peak_high[VIEWS];
    int sec[VIEWS];
    int ret_drop[VIEWS];
    int cmp_drop[VIEWS];
  } rob_snapshot;

  // ATTRIBUTE TABLE WORD
  typedef struct {
    bit [63:0] value;
    bit [63:0] alternative;
    bit has_alternative;
    bit unknown;
    longint low;
    longint high;
  } rob_attr_write;

  class rob_attr_word;
    rob_attr_write log[$];
  endclass

  // MODEL
  class rob_model;
    rob_view views[VIEWS];
    rob_attr_word attr[VIEWS * PRIMITIVES];
    rob_snapshot history[HISTORY];
    longint cycle;
    int epoch;
    int core_state;
    int depth;
    bit lowest_free_check;
    bit cmp_drop_unchecked;
    int unchecked_attributes;
    bit [31:0] staging;
    bit staging_maybe_zero;
    longint err_event[12][$];
    longint err_clear_low[12];
    longint err_clear_high[12];

    function new();
      cycle = 0;
      epoch = 0;
      core_state = 1;
      depth = 0;
      lowest_free_check = 0;
      cmp_drop_unchecked = 0;
      unchecked_attributes = 0;
      staging = '0;
      staging_maybe_zero = 1;
      foreach (attr[index])
        attr[index] = new();
      foreach (views[view])
        views[view] = new();
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        err_clear_low[bit_index] = -1;
        err_clear_high[bit_index] = -1;
      end
      for (int index = 0; index < HISTORY; index++)
        history[index].cycle = -1;
    endfunction

    // RESET OF THE CLK DOMAIN
    function void reset();
      foreach (views[view])
        views[view] = new();
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        err_event[bit_index].delete();
        err_clear_low[bit_index] = -1;
        err_clear_high[bit_index] = -1;
      end
      staging_maybe_zero = 1;
      epoch++;
    endfunction

    function void set_core(int state);
      core_state = state;
    endfunction

    function void error_event(int bit_index);
      err_event[bit_index].push_back(cycle);
    endfunction

    // ALLOCATION
    function rob_fragment allocate(int view, bit [39:0] word);
      rob_fragment fragment;
      fragment = new(view, views[view].frag.size(), word, cycle);
      views[view].frag.push_back(fragment);
      views[view].apply_stray(fragment, cycle);
      if (fragment.corrected) begin
        views[view].sec_count++;
        error_event(8 + view);
      end
      return fragment;
    endfunction

    // RETURN
    function bit accept_return(int view, int slot, bit [3:0] mask, bit [63:0] color, string where);
      rob_fragment fragment;
      fragment = views[view].occupant(slot);
      // The stray already counted the one drop of the pair
      if (fragment != null && fragment.alias_taken && !fragment.own_dropped) begin
        fragment.own_dropped = 1;
        return 0;
      end
      if (fragment == null || fragment.returned || fragment.alloc_cycle == cycle) begin
        views[view].ret_drop++;
        error_event(view);
        views[view].stray_cycle[slot] = cycle;
        views[view].stray_mask[slot] = mask;
        views[view].stray_color[slot] = color;
        if (fragment != null && fragment.alloc_cycle == cycle)
          views[view].apply_stray(fragment, cycle);
        return 0;
      end
      if (cycle < fragment.alloc_cycle + 8)
        fail($sformatf("bench: %s returns view %0d slot %0d only %0d cycles after its allocation",
                       where, view, slot, cycle - fragment.alloc_cycle));
      fragment.returned = 1;
      fragment.return_cycle = cycle;
      fragment.mask = mask;
      fragment.color = color;
      return 1;
    endfunction

    // ATTRIBUTE WINDOW
    function bit attr_allowed(int view, int primitive_index, longint low, longint high, bit [63:0] value,
                              output bit checked, output string allowed);
      rob_attr_word word;
      int first;
      int last;
      word = attr[view * PRIMITIVES + primitive_index];
      first = -1;
      last = -1;
      checked = 0;
      allowed = "";
      if (high < low)
        high = low;
      foreach (word.log[index]) begin
        if (word.log[index].high < low)
          first = index;
        if (word.log[index].low <= high)
          last = index;
      end
      if (first < 0)
        return 1;
      for (int index = first; index <= last; index++)
        if (word.log[index].unknown)
          return 1;
      checked = 1;
      for (int index = first; index <= last; index++) begin
        allowed = {allowed, $sformatf(" %h", word.log[index].value)};
        if (word.log[index].value == value)
          return 1;
        if (word.log[index].has_alternative) begin
          allowed = {allowed, $sformatf("|%h", word.log[index].alternative)};
          if (word.log[index].alternative == value)
            return 1;
        end
      end
      return 0;
    endfunction

    function void attr_log(int view, int primitive_index, rob_attr_write entry);
      attr[view * PRIMITIVES + primitive_index].log.push_back(entry);
    endfunction

    function void attr_unknown(longint low, longint high);
      rob_attr_write entry;
      entry.value = '0;
      entry.alternative = '0;
      entry.has_alternative = 0;
      entry.unknown = 1;
      entry.low = low;
      entry.high = high;
      foreach (attr[index])
        attr[index].log.push_back(entry);
    endfunction

    // RELEASE ON A BLEND OUTPUT
    function void retire_zero(rob_view state, int index);
      rob_fragment fragment;
      fragment = state.frag[index];
      fragment.passed = 1;
      if (fragment.passed_by > cycle)
        fragment.passed_by = cycle;
      state.shown_next = index + 1;
    endfunction

    function void advance_possible(rob_view state, int view, longint limit_cycle, int up_to);
      while (state.possible_next < state.frag.size()) begin
        rob_fragment fragment;
        bit [21:0] key;
        fragment = state.frag[state.possible_next];
        key = fragment.key();
        if (state.possible_next >= up_to) begin
          if (!fragment.returned || fragment.return_cycle >= limit_cycle)
            break;
          if (fragment.mask != 0 && state.possible_key.exists(int'(key))) begin
            rob_fragment earlier;
            earlier = state.frag[state.possible_key[int'(key)]];
            if (!earlier.completed || earlier.complete_cycle >= limit_cycle)
              break;
          end
        end
        if (fragment.mask != 0) begin
          state.possible_key[int'(key)] = state.possible_next;
          state.held_high++;
          if (state.held_high > state.peak_high)
            state.peak_high = state.held_high;
        end
        state.possible_next++;
      end
    endfunction

    function rob_fragment show(int port, bit [165:0] data);
      int view;
      rob_view state;
      rob_fragment fragment;
      int index;
      int tag;
      bit [21:0] key;
      bit checked;
      string allowed;
      longint read_low;
      longint read_high;
      view = data[1:0];
      tag = data[7:2];
      state = views[view];
      index = state.shown_next;
      while (index < state.frag.size()) begin
        rob_fragment head;
        head = state.frag[index];
        if (head.alias_open && head.alias_mask == 0
            && !(head.returned && head.carries(data, head.mask, head.color)))
          head.take_alias();
        if (!(head.returned && head.mask == 0 && head.return_cycle < cycle))
          break;
        retire_zero(state, index);
        index++;
      end
      if (index >= state.frag.size()) begin
        fail($sformatf("bo%0d_valid shows view %0d tag %0d but the view has no fragment to release (data %h)",
                       port, view, tag, data));
        return null;
      end
      fragment = state.frag[index];
      if (fragment.alias_open) begin
        if (fragment.carries(data, fragment.alias_mask, fragment.alias_color)
            && !(fragment.returned && fragment.carries(data, fragment.mask, fragment.color)))
          fragment.take_alias();
        else
          fragment.alias_open = 0;
      end
      if (!fragment.returned || fragment.return_cycle + 6 > cycle) begin
        fail($sformatf("bo%0d shows %s, next in order, before its return could have reached it (returned %0d, cycle %0d, data %h)",
                       port, fragment.describe(), fragment.returned, fragment.return_cycle, cycle, data));
        return null;
      end
      if (fragment.mask == 0) begin
        fail($sformatf("bo%0d shows %s, whose sample mask is zero", port, fragment.describe()));
        return null;
      end
      if (data[17:8] != fragment.fields[9:0] || data[27:18] != fragment.fields[19:10]
          || data[29:28] != fragment.fields[25:24] || data[33:30] != fragment.fields[23:20]
          || data[37:34] != fragment.mask || data[101:38] != fragment.color)
        fail($sformatf("bo%0d out of order or wrong: expected %s, seen view %0d x %0d y %0d rt %0d cov %h mask %h color %h",
                       port, fragment.describe(), view, data[17:8], data[27:18], data[29:28], data[33:30],
                       data[37:34], data[101:38]));

      // Pixel conflict
      key = fragment.key();
      if (state.shown_key.exists(int'(key))) begin
        rob_fragment earlier;
        earlier = state.frag[state.shown_key[int'(key)]];
        if (!earlier.completed)
          fail($sformatf("bo%0d releases %s while earlier fragment %0d of the same pixel has no completion",
                         port, fragment.describe(), earlier.seq));
        else if (earlier.complete_cycle + CONFLICT_CYCLES > cycle)
          fail($sformatf("bo%0d releases %s %0d cycles after the completion of earlier fragment %0d of the same pixel",
                         port, fragment.describe(), cycle - earlier.complete_cycle, earlier.seq));
      end

      // Scoreboard tag
      if (depth > 0 && tag >= depth)
        fail($sformatf("bo%0d gives tag %0d to %s, beyond the scoreboard depth %0d", port, tag,
                       fragment.describe(), depth));
      if (state.holder[tag] != null) begin
        rob_fragment previous;
        previous = state.holder[tag];
        if (!previous.completed)
          fail($sformatf("bo%0d gives tag %0d to %s while fragment %0d still holds it", port, tag,
                         fragment.describe(), previous.seq));
        else if (previous.complete_cycle + TAG_REUSE_CYCLES > cycle)
          fail($sformatf("bo%0d gives tag %0d to %s %0d cycles after its completion", port, tag,
                         fragment.describe(), cycle - previous.complete_cycle));
      end
      if (lowest_free_check) begin
        for (int lower = 0; lower < tag; lower++) begin
          rob_fragment previous;
          previous = state.holder[lower];
          if (previous == null || (previous.completed && previous.complete_cycle + 10 <= cycle)) begin
            fail($sformatf("bo%0d gives tag %0d to %s while tag %0d was free", port, tag,
                           fragment.describe(), lower));
            break;
          end
        end
      end

      // Attribute word
      read_low = fragment.return_cycle;
      read_high = fragment.passed_by < cycle ? fragment.passed_by : cycle;
      if (!attr_allowed(view, fragment.primitive_index(), read_low, read_high, data[165:102], checked, allowed))
        fail($sformatf("bo%0d carries attribute %h for %s, the table held%s over cycles %0d..%0d", port,
                       data[165:102], fragment.describe(), allowed, read_low, read_high));
      if (!checked)
        unchecked_attributes++;

      // Record
      if (state.possible_next <= index)
        advance_possible(state, view, cycle + 1, index + 1);
      fragment.shown = 1;
      fragment.shown_cycle = cycle;
      fragment.passed = 1;
      if (fragment.passed_by > cycle)
        fragment.passed_by = cycle;
      fragment.tag = tag;
      fragment.output_port = port;
      state.holder[tag] = fragment;
      state.held_low++;
      if (state.held_low > state.peak_low)
        state.peak_low = state.held_low;
      state.shown_key[int'(key)] = index;
      state.shown_next = index + 1;
      return fragment;
    endfunction

    function void send(rob_fragment fragment);
      fragment.sent = 1;
      fragment.sent_cycle = cycle;
    endfunction

    // COMPLETION
    function bit complete(int view, int tag);
      rob_view state;
      rob_fragment fragment;
      state = views[view];
      fragment = state.holder[tag];
      if (fragment != null && fragment.shown && !fragment.completed) begin
        fragment.completed = 1;
        fragment.complete_cycle = cycle;
        state.held_low--;
        state.held_release_due.push_back(cycle + 4);
        return 1;
      end
      state.cmp_drop++;
      error_event(4 + view);
      return 0;
    endfunction

    // END OF A CYCLE
    function void end_cycle();
      int slot;
      slot = int'(cycle % HISTORY);
      foreach (views[view]) begin
        rob_view state;
        state = views[view];
        advance_possible(state, view, cycle + 1, 0);
        while (state.held_release_due.size() > 0 && state.held_release_due[0] <= cycle) begin
          void'(state.held_release_due.pop_front());
          state.held_high--;
        end
        history[slot].allocs[view] = state.frag.size();
        history[slot].shown_next[view] = state.shown_next;
        history[slot].possible_next[view] = state.possible_next;
        history[slot].held_low[view] = state.held_low;
        history[slot].held_high[view] = state.held_high;
        history[slot].peak_low[view] = state.peak_low;
        history[slot].peak_high[view] = state.peak_high;
        history[slot].sec[view] = state.sec_count;
        history[slot].ret_drop[view] = state.ret_drop;
        history[slot].cmp_drop[view] = state.cmp_drop;
      end
      history[slot].cycle = cycle;
      history[slot].epoch = epoch;
      history[slot].core = core_state;
    endfunction

    function bit snapshot(longint at, output rob_snapshot entry);
      int slot;
      if (at < 0)
        at = 0;
      slot = int'(at % HISTORY);
      entry = history[slot];
      return entry.cycle == at;
    endfunction

    // CREDIT BOUNDS FOR alN_ready
    function int credits_floor(int view);
      rob_snapshot old;
      int released;
      released = 0;
      if (snapshot(cycle - 3, old) && old.epoch == epoch)
        released = old.shown_next[view];
      return SLOTS - views[view].frag.size() + released;
    endfunction

    function bit allocation_possible(int view);
      rob_snapshot old;
      int count;
      count = views[view].frag.size();
      if (count < SLOTS)
        return 1;
      if (!snapshot(cycle - 1, old) || old.epoch != epoch)
        return 0;
      return count - SLOTS < old.possible_next[view];
    endfunction

    // REGISTER WRITES
    // A write is logged when its request rises, and its window closes at the acknowledge
    rob_attr_word open_word;
    bit [11:0] open_address;
    bit [31:0] open_data;

    function void register_write(bit [11:0] address, bit [31:0] data, longint low);
      open_word = null;
      open_address = address;
      open_data = data;
      if (address == ADDR_ERR) begin
        for (int bit_index = 0; bit_index < 12; bit_index++)
          if (data[bit_index]) begin
            err_clear_low[bit_index] = low;
            err_clear_high[bit_index] = 64'h7FFF_FFFF_FFFF_FFFF;
          end
      end else if (address[11]) begin
        int view;
        int primitive_index;
        view = address[10:9];
        primitive_index = address[8:1];
        if (!address[0]) begin
          staging = data;
          staging_maybe_zero = 0;
        end else begin
          rob_attr_write entry;
          rob_attr_word word;
          word = attr[view * PRIMITIVES + primitive_index];
          entry.value = {data, staging};
          entry.alternative = {data, 32'h0};
          entry.has_alternative = staging_maybe_zero;
          entry.unknown = 0;
          entry.low = low;
          entry.high = 64'h7FFF_FFFF_FFFF_FFFF;
          word.log.push_back(entry);
          open_word = word;
        end
      end
    endfunction

    // A write cut by rp_rst_n may or may not have happened
    function void register_write_done(longint high, bit certain);
      if (open_address == ADDR_ERR) begin
        for (int bit_index = 0; bit_index < 12; bit_index++)
          if (open_data[bit_index])
            err_clear_high[bit_index] = high;
      end
      if (open_word != null) begin
        int last;
        last = open_word.log.size() - 1;
        open_word.log[last].high = high;
        if (!certain) begin
          if (last == 0 || open_word.log[last - 1].unknown || open_word.log[last - 1].has_alternative
              || open_word.log[last].has_alternative)
            open_word.log[last].unknown = 1;
          else begin
            open_word.log[last].alternative = open_word.log[last - 1].value;
            open_word.log[last].has_alternative = 1;
          end
        end
      end
      open_word = null;
    endfunction

    // REGISTER READS
    function void err_expect(int bit_index, longint low, longint high, output bit must_one, output bit must_zero);
      longint latest_before;
      longint latest_within;
      latest_before = -1;
      latest_within = -1;
      for (int index = 0; index < err_event[bit_index].size(); index++) begin
        if (err_event[bit_index][index] + EVENT_LATENCY <= low)
          latest_before = err_event[bit_index][index];
        if (err_event[bit_index][index] <= high)
          latest_within = err_event[bit_index][index];
      end
      must_one = latest_before >= 0 && err_clear_high[bit_index] < latest_before;
      must_zero = latest_within < 0
                  || (err_clear_low[bit_index] > latest_within + EVENT_LATENCY && err_clear_high[bit_index] <= low);
    endfunction

    function void check_read(bit [11:0] address, longint low, longint high, bit [31:0] value, string where);
      rob_snapshot entries[$];
      rob_snapshot entry;
      bit [31:0] expect_low;
      bit [31:0] expect_high;
      bit exact;
      int view;
      bit epoch_change;
      bit all_running;
      bit all_held;

      // Snapshots over the access window, with margin for event latency
      epoch_change = 0;
      all_running = 1;
      all_held = 1;
      for (longint at = low - EVENT_LATENCY; at <= high; at++)
        if (snapshot(at, entry)) begin
          entries.push_back(entry);
          if (at >= low) begin
            if (entry.epoch != epoch)
              epoch_change = 1;
            if (entry.core != 0)
              all_running = 0;
            if (entry.core != 1)
              all_held = 0;
          end
        end
      if (entries.size() == 0) begin
        fail($sformatf("bench: no model history for the %s window %0d..%0d", where, low, high));
        return;
      end

      view = address[1:0];
      if (address == ADDR_ID) begin
        if (value != ID_VALUE)
          fail($sformatf("%s: ID reads %h, expected %h", where, value, ID_VALUE));
      end else if (address == ADDR_STATUS) begin
        if (value[31:5] != 0)
          fail($sformatf("%s: STATUS reserved bits set: %h", where, value));
        if (all_running && value[4])
          fail($sformatf("%s: STATUS bit 4 set while the core runs: %h", where, value));
        if (all_held && !value[4])
          fail($sformatf("%s: STATUS bit 4 clear while the core is held: %h", where, value));
        for (int index = 0; index < VIEWS; index++) begin
          bit must_busy;
          bit must_idle;
          must_busy = 1;
          must_idle = 1;
          foreach (entries[k]) begin
            rob_snapshot previous;
            int settled;
            if (entries[k].cycle < low)
              continue;
            settled = entries[k].allocs[index];
            if (snapshot(entries[k].cycle - 6, previous) && previous.epoch == entries[k].epoch)
              settled = previous.allocs[index];
            else
              settled = 0;
            if (!(settled > entries[k].possible_next[index]) || entries[k].core != 0)
              must_busy = 0;
            if (entries[k].allocs[index] != entries[k].shown_next[index]
                && !(entries[k].core == 1))
              must_idle = 0;
          end
          if (must_busy && !value[index])
            fail($sformatf("%s: STATUS bit %0d clear while view %0d holds fragments", where, index, index));
          if (must_idle && value[index])
            fail($sformatf("%s: STATUS bit %0d set while view %0d holds nothing", where, index, index));
        end
      end else if (address == ADDR_ERR) begin
        if (value[31:12] != 0)
          fail($sformatf("%s: ERR reserved bits set: %h", where, value));
        if (!epoch_change)
          for (int bit_index = 0; bit_index < 12; bit_index++) begin
            bit must_one;
            bit must_zero;
            err_expect(bit_index, low, high, must_one, must_zero);
            if (must_one && !value[bit_index])
              fail($sformatf("%s: ERR bit %0d clear, expected set (ERR %h)", where, bit_index, value));
            if (must_zero && value[bit_index])
              fail($sformatf("%s: ERR bit %0d set, expected clear (ERR %h)", where, bit_index, value));
          end
      end else if (address[11:2] == ADDR_SEC_COUNT[11:2] || address[11:2] == ADDR_RET_DROP[11:2]
                   || address[11:2] == ADDR_CMP_DROP[11:2]) begin
        int least;
        int most;
        least = 1 << 30;
        most = 0;
        foreach (entries[k]) begin
          int count;
          if (address[11:2] == ADDR_SEC_COUNT[11:2])
            count = entries[k].sec[view];
          else if (address[11:2] == ADDR_RET_DROP[11:2])
            count = entries[k].ret_drop[view];
          else
            count = entries[k].cmp_drop[view];
          if (count > 16'hFFFF)
            count = 16'hFFFF;
          if (count < least)
            least = count;
          if (count > most)
            most = count;
        end
        if (address[11:2] == ADDR_CMP_DROP[11:2] && cmp_drop_unchecked)
          least = 0;
        if (address[11:2] == ADDR_CMP_DROP[11:2] && cmp_drop_unchecked)
          most = 16'hFFFF;
        if (int'(value) > most || int'(value) < least || value[31:16] != 0)
          fail($sformatf("%s: counter %h reads %0d, expected %0d..%0d", where, address, value, least, most));
      end else if (address[11:2] == ADDR_REL_PRIM[11:2]) begin
        check_rel_prim(view, low, high, value, where, epoch_change);
      end else if (address[11:2] == ADDR_SB_USED[11:2]) begin
        int least;
        int most;
        int peak_least;
        int peak_most;
        least = 1 << 30;
        most = 0;
        peak_least = 1 << 30;
        peak_most = 0;
        foreach (entries[k]) begin
          int held_low;
          int held_high;
          held_low = entries[k].core == 0 ? entries[k].held_low[view] : 0;
          held_high = entries[k].held_high[view];
          if (entries[k].cycle >= low && held_low < least)
            least = held_low;
          if (held_high > most)
            most = held_high;
          if (entries[k].cycle >= low && entries[k].core != 0)
            peak_least = 0;
          else if (entries[k].cycle >= low && entries[k].peak_low[view] < peak_least)
            peak_least = entries[k].peak_low[view];
          if (entries[k].peak_high[view] > peak_most)
            peak_most = entries[k].peak_high[view];
        end
        if (epoch_change) begin
          least = 0;
          peak_least = 0;
        end
        if (value[15:7] != 0 || value[31:23] != 0)
          fail($sformatf("%s: SB_USED %0d reserved bits set: %h", where, view, value));
        if (int'(value[6:0]) < least || int'(value[6:0]) > most)
          fail($sformatf("%s: SB_USED %0d holds %0d entries, expected %0d..%0d", where, view, value[6:0], least, most));
        if (int'(value[22:16]) < peak_least || int'(value[22:16]) > peak_most || value[22:16] < value[6:0])
          fail($sformatf("%s: SB_USED %0d peak %0d, expected %0d..%0d and at least %0d", where, view,
                         value[22:16], peak_least, peak_most, value[6:0]));
        if (depth > 0 && value[22:16] > depth)
          fail($sformatf("%s: SB_USED %0d peak %0d beyond the depth %0d", where, view, value[22:16], depth));
      end else if (address[11:2] == ADDR_CREDITS[11:2]) begin
        int least;
        int most;
        least = SLOTS;
        most = 0;
        foreach (entries[k]) begin
          rob_snapshot older;
          int floor;
          int ceiling;
          if (entries[k].core == 1) begin
            floor = SLOTS;
            ceiling = SLOTS;
          end else begin
            floor = SLOTS - entries[k].allocs[view];
            if (snapshot(entries[k].cycle - 4, older) && older.epoch == entries[k].epoch)
              floor += older.shown_next[view];
            ceiling = SLOTS - entries[k].allocs[view] + entries[k].possible_next[view];
            if (snapshot(entries[k].cycle - 3, older) && older.epoch == entries[k].epoch)
              ceiling = SLOTS - older.allocs[view] + entries[k].possible_next[view];
            if (ceiling > SLOTS || entries[k].core == 2)
              ceiling = SLOTS;
          end
          if (entries[k].cycle >= low && floor < least)
            least = floor;
          if (ceiling > most)
            most = ceiling;
        end
        if (least < 0)
          least = 0;
        if (value[31:10] != 0 || int'(value) < least || int'(value) > most)
          fail($sformatf("%s: CREDITS %0d reads %0d, expected %0d..%0d", where, view, value, least, most));
      end else if (address[11]) begin
        bit checked;
        string allowed;
        bit [63:0] word;
        bit [63:0] probe;
        int primitive_index;
        primitive_index = address[8:1];
        // Either half: try the read value in the matching half of every allowed word
        checked = 0;
        if (!attr_half_allowed(address[10:9], primitive_index, low, high, address[0], value, checked, allowed))
          fail($sformatf("%s: %s view %0d primitive %0d reads %h, the table held%s", where,
                         address[0] ? "ATTR_HI" : "ATTR_LO", address[10:9], primitive_index, value, allowed));
        if (!checked)
          unchecked_attributes++;
      end else begin
        if (value != 0)
          fail($sformatf("%s: unused address %h reads %h", where, address, value));
      end
    endfunction

    function bit attr_half_allowed(int view, int primitive_index, longint low, longint high, bit upper, bit [31:0] value,
                                   output bit checked, output string allowed);
      rob_attr_word word;
      int first;
      int last;
      word = attr[view * PRIMITIVES + primitive_index];
      first = -1;
      last = -1;
      checked = 0;
      allowed = "";
      foreach (word.log[index]) begin
        if (word.log[index].high < low)
          first = index;
        if (word.log[index].low <= high)
          last = index;
      end
      if (first < 0)
        return 1;
      for (int index = first; index <= last; index++)
        if (word.log[index].unknown)
          return 1;
      checked = 1;
      for (int index = first; index <= last; index++) begin
        bit [63:0] candidate;
        candidate = word.log[index].value;
        allowed = {allowed, $sformatf(" %h", candidate)};
        if ((upper ? candidate[63:32] : candidate[31:0]) == value)
          return 1;
        if (word.log[index].has_alternative) begin
          candidate = word.log[index].alternative;
          allowed = {allowed, $sformatf("|%h", candidate)};
          if ((upper ? candidate[63:32] : candidate[31:0]) == value)
            return 1;
        end
      end
      return 0;
    endfunction

    function void check_rel_prim(int view, longint low, longint high, bit [31:0] value, string where, bit epoch_change);
      rob_snapshot first;
      rob_snapshot last;
      int from;
      int to;
      int found;
      rob_view state;
      if (value[31:9] != 0) begin
        fail($sformatf("%s: REL_PRIM %0d reserved bits set: %h", where, view, value));
        return;
      end
      if (epoch_change)
        return;
      if (!snapshot(low, first) || !snapshot(high, last)) begin
        fail($sformatf("bench: no model history for the REL_PRIM window %0d..%0d", low, high));
        return;
      end
      state = views[view];
      from = first.shown_next[view] - 1;
      to = last.possible_next[view] - 1;
      if (!value[8]) begin
        if (value != 0 || from >= 0)
          fail($sformatf("%s: REL_PRIM %0d reads %h, but fragment %0d has passed", where, view, value, from));
        return;
      end
      found = -1;
      for (int index = from < 0 ? 0 : from; index <= to && index < state.frag.size(); index++)
        if (state.frag[index].primitive_index() == value[7:0]) begin
          found = index;
          break;
        end
      if (found < 0) begin
        fail($sformatf("%s: REL_PRIM %0d reads %h, but fragments %0d..%0d that could be the latest released carry no such primitive",
                       where, view, value, from, to));
        return;
      end
      for (int index = from < 0 ? 0 : from; index < found; index++)
        if (state.frag[index].passed_by > high)
          state.frag[index].passed_by = high;
    endfunction

    // QUIESCENCE
    function bit drained();
      foreach (views[view])
        if (!views[view].drained())
          return 0;
      return 1;
    endfunction
  endclass

  // TAP CONTROLLER
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  class rob_tap_model;
    tap_state_t state;
    bit [3:0] instruction;
    bit [3:0] ir_shift;
    bit [31:0] dr_shift;
    bit [31:0] dr_known;
    int dr_length;
    bit run_level;
    bit tdo_expected;
    bit tdo_known;
    longint level_change_cycle;

    function new();
      reset();
    endfunction

    function void reset();
      state = TAP_RESET;
      instruction = IR_IDCODE;
      ir_shift = '0;
      dr_shift = '0;
      dr_known = '0;
      dr_length = 1;
      if (run_level)
        level_change_cycle = clock_cycle;
      run_level = 0;
      tdo_expected = 0;
      tdo_known = 0;
    endfunction

    function tap_state_t next_state(tap_state_t from, bit tms);
      case (from)
        TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
        TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction

    function int length_of(bit [3:0] code);
      case (code)
        IR_IDCODE:       return 32;
        IR_MBIST_STATUS: return 29;
        default:         return 1;
      endcase
    endfunction

    function void rise(bit tms, bit tdi);
      case (state)
        TAP_CAPTURE_IR:
          ir_shift = 4'b0001;
        TAP_SHIFT_IR:
          ir_shift = {tdi, ir_shift[3:1]};
        TAP_CAPTURE_DR: begin
          dr_length = length_of(instruction);
          dr_known = '1;
          case (instruction)
            IR_IDCODE:       dr_shift = IDCODE_VALUE;
            IR_MBIST_CTRL:   dr_shift = 32'(run_level);
            IR_MBIST_STATUS: begin
              dr_shift = '0;
              dr_known = '0;
            end
            default:         dr_shift = '0;
          endcase
        end
        TAP_SHIFT_DR: begin
          dr_shift = dr_shift >> 1;
          dr_known = dr_known >> 1;
          dr_shift[dr_length - 1] = tdi;
          dr_known[dr_length - 1] = 1'b1;
        end
        default: ;
      endcase
      state = next_state(state, tms);
      if (state == TAP_RESET) begin
        instruction = IR_IDCODE;
        if (run_level)
          level_change_cycle = clock_cycle;
        run_level = 0;
      end
    endfunction

    function void fall();
      if (state == TAP_UPDATE_IR)
        instruction = ir_shift;
      if (state == TAP_UPDATE_DR && instruction == IR_MBIST_CTRL && run_level != dr_shift[0]) begin
        run_level = dr_shift[0];
        level_change_cycle = clock_cycle;
      end
      tdo_known = 1;
      if (state == TAP_SHIFT_IR)
        tdo_expected = ir_shift[0];
      else if (state == TAP_SHIFT_DR) begin
        tdo_expected = dr_shift[0];
        tdo_known = dr_known[0];
      end else
        tdo_expected = 0;
    endfunction
  endclass

endpackage
