const
  SLOTS: 4;
  BANKS: 2;                -- slot modulo BANKS picks the color bank and the fields macro
  FIELD_QUEUE: 2;
  BANK_QUEUE: 2;
  FIELDS_AHEAD: 2;
  COLOR_AHEAD: 3;
  SB_DEPTH: 2;
  ISSUE_SKID: 2;
  OUTPUTS: 2;
  OUTPUT_SKID: 2;
  KEYS: 2;

  RETURN_CHOICES: 2 * SLOTS + 1;
  BLEND_CHOICES: OUTPUTS + 2 * SB_DEPTH + 1;

type
  slot_t: 0..SLOTS-1;
  used_t: 0..SLOTS;
  bank_t: 0..BANKS-1;
  key_t: scalarset(KEYS);
  tag_t: 0..SB_DEPTH-1;
  output_t: 0..OUTPUTS-1;
  field_index_t: 0..FIELD_QUEUE-1;
  field_count_t: 0..FIELD_QUEUE;
  bank_index_t: 0..BANK_QUEUE-1;
  bank_count_t: 0..BANK_QUEUE;
  fields_index_t: 0..FIELDS_AHEAD-1;
  fields_count_t: 0..FIELDS_AHEAD;
  color_index_t: 0..COLOR_AHEAD-1;
  skid_index_t: 0..ISSUE_SKID-1;
  skid_count_t: 0..ISSUE_SKID;
  output_index_t: 0..OUTPUT_SKID-1;
  output_count_t: 0..OUTPUT_SKID;
  seq_t: 0..ISSUE_SKID+OUTPUT_SKID;

  return_choice_t: 0..RETURN_CHOICES-1;
  blend_choice_t: 0..BLEND_CHOICES-1;

  kind_t: enum { LEGAL, DUPLICATE, ORPHAN, STRAY };

  color_t: record
    slot: slot_t;
    duplicate: boolean;
  end;

  return_t: record
    valid: boolean;
    slot: slot_t;
    color: color_t;
    kind: kind_t;
  end;

  field_queue_t: record
    count: field_count_t;
    entry: array [field_index_t] of slot_t;
  end;

  bank_entry_t: record
    slot: slot_t;
    color: color_t;
  end;

  bank_queue_t: record
    count: bank_count_t;
    entry: array [bank_index_t] of bank_entry_t;
  end;

  staged_color_t: record
    valid: boolean;
    color: color_t;
  end;

  entry_t: record
    valid: boolean;
    key: key_t;
  end;

  item_t: record
    retire: boolean;
    tag: tag_t;
    key: key_t;
    seq: seq_t;              -- earlier fragments not yet at a blend unit
  end;

  issue_skid_t: record
    count: skid_count_t;
    entry: array [skid_index_t] of item_t;
  end;

  output_skid_t: record
    count: output_count_t;
    entry: array [output_index_t] of item_t;
  end;

  blend_t: record
    busy: boolean;
    key: key_t;
  end;

  completion_t: record
    valid: boolean;
    tag: tag_t;
    bad: boolean;
  end;

var
  -- TOP ALLOCATION AND CREDITS
  credits: used_t;
  credit_pulse: boolean;
  allocation_in: boolean;

  -- SLICE TABLES
  release_slot: slot_t;
  used: used_t;
  pending: array [slot_t] of boolean;
  returned: array [slot_t] of boolean;
  head_zero: boolean;                        -- sample mask of the release slot is zero
  first_color: array [slot_t] of color_t;     -- first return taken
  fields_row: array [slot_t] of boolean;     -- the row holds the slot's fields
  color_row: array [slot_t] of color_t;
  field_queue: array [bank_t] of field_queue_t;
  bank_queue: array [bank_t] of bank_queue_t;
  return_in: return_t;
  return_ready: boolean;

  -- HEAD
  fields_count: fields_count_t;
  staged_key: array [fields_index_t] of key_t;
  staged_color: array [color_index_t] of staged_color_t;

  -- SCOREBOARD AND RELEASE
  scoreboard: array [tag_t] of entry_t;
  issue_skid: issue_skid_t;
  output_skid: array [output_t] of output_skid_t;
  blending: array [tag_t] of blend_t;
  completion_port: completion_t;
  completion_in: completion_t;

-- HELPERS

function tail(): slot_t;
begin
  return (release_slot + used) % SLOTS;
end;

function outstanding(s: slot_t): boolean;
begin
  return (s + SLOTS - release_slot) % SLOTS < used;
end;

function uncommitted(s: slot_t): boolean;
begin
  return exists i: field_index_t do
    i < field_queue[s % BANKS].count & field_queue[s % BANKS].entry[i] = s
  end;
end;

function held_by_us(): boolean;
begin
  return exists o: output_t do output_skid[o].count > 0 end;
end;

function tag_owned(t: tag_t): boolean;
begin
  return (exists i: skid_index_t do
            i < issue_skid.count & !issue_skid.entry[i].retire & issue_skid.entry[i].tag = t
          end)
       | (exists o: output_t do
            exists i: output_index_t do
              i < output_skid[o].count & output_skid[o].entry[i].tag = t
            end
          end)
       | blending[t].busy
       | completion_port.valid & !completion_port.bad & completion_port.tag = t
       | completion_in.valid & !completion_in.bad & completion_in.tag = t;
end;

function fault_in_flight(): boolean;
begin
  return return_in.valid & return_in.kind != LEGAL
       | completion_port.valid & completion_port.bad
       | completion_in.valid & completion_in.bad;
end;

function quiet(): boolean;
begin
  return used = 0 & !allocation_in & issue_skid.count = 0 & !held_by_us();
end;

function idle(): boolean;
begin
  return quiet()
       & credits = SLOTS
       & !credit_pulse
       & !return_in.valid
       & !completion_port.valid
       & !completion_in.valid
       & forall t: tag_t do !scoreboard[t].valid & !blending[t].busy end;
end;

function head_retires(): boolean;
begin
  return used > 0
       & fields_count > 0
       & returned[release_slot]
       & head_zero
       & issue_skid.count < ISSUE_SKID;
end;

function head_issues(): boolean;
begin
  return used > 0
       & fields_count > 0
       & returned[release_slot]
       & !head_zero
       & staged_color[0].valid
       & issue_skid.count < ISSUE_SKID
       & !(exists e: tag_t do scoreboard[e].valid & scoreboard[e].key = staged_key[0] end)
       & (exists e: tag_t do !scoreboard[e].valid end);
end;

function lowest_free(): tag_t;
begin
  for e: tag_t do
    if !scoreboard[e].valid then
      return e;
    end;
  end;
  error "no free scoreboard entry";
end;

function reads_fields(): boolean;
begin
  return fields_count < FIELDS_AHEAD
       & fields_count < used
       & !uncommitted((release_slot + fields_count) % SLOTS);
end;

-- True when the release slot may have its return taken by the end of this cycle without a mask chosen yet
function mask_due(): boolean;
var s: slot_t;
begin
  s := (release_slot + 1) % SLOTS;
  return isundefined(head_zero)
         & (pending[release_slot] | return_in.valid & return_in.slot = release_slot)
       | used > 1
         & (pending[s] | return_in.valid & return_in.slot = s);
end;

function return_allowed(r: return_choice_t): boolean;
var s: slot_t;
begin
  if r = 0 then
    return true;
  end;
  if !return_ready then
    return false;
  end;
  if r <= SLOTS then
    s := r - 1;
    return outstanding(s)
         & !pending[s]
         & !returned[s]
         & !(return_in.valid & return_in.slot = s);
  end;
  if fault_in_flight() then
    return false;
  end;
  s := r - SLOTS - 1;
  if outstanding(s) then
    return pending[s] & !returned[s] | return_in.valid & return_in.slot = s;
  end;
  return s = tail() & !allocation_in;
end;

function blend_allowed(c: blend_choice_t): boolean;
begin
  if c = 0 then
    return true;
  end;
  if c <= OUTPUTS then
    return output_skid[c - 1].count > 0;
  end;
  if c <= OUTPUTS + SB_DEPTH then
    return blending[c - OUTPUTS - 1].busy;
  end;
  return !fault_in_flight()
       & !completion_port.valid
       & !tag_owned(c - OUTPUTS - SB_DEPTH - 1)
       & !(head_issues() & lowest_free() = c - OUTPUTS - SB_DEPTH - 1);
end;

-- ONE CLOCK CYCLE

procedure push_issue(x: item_t);
begin
  issue_skid.entry[issue_skid.count] := x;
  issue_skid.count := issue_skid.count + 1;
end;

procedure pop_issue();
begin
  for j: skid_index_t do
    if j + 1 < issue_skid.count then
      issue_skid.entry[j] := issue_skid.entry[j + 1];
    end;
  end;
  issue_skid.count := issue_skid.count - 1;
  undefine issue_skid.entry[issue_skid.count];
end;

procedure pop_output(o: output_t);
begin
  for j: output_index_t do
    if j + 1 < output_skid[o].count then
      output_skid[o].entry[j] := output_skid[o].entry[j + 1];
    end;
  end;
  output_skid[o].count := output_skid[o].count - 1;
  undefine output_skid[o].entry[output_skid[o].count];
end;

procedure cycle(allocate: boolean; k: key_t; z: boolean; r: return_choice_t; c: blend_choice_t);
var
  h: slot_t;
  s: slot_t;
  b: bank_t;
  t: tag_t;
  offset: color_index_t;
  retire: boolean;
  issue: boolean;
  release: boolean;
  new_tag: tag_t;
  head_key: key_t;
  cleared: boolean;
  fields_read: boolean;
  fields_slot: slot_t;
  fields_key: key_t;
  color_read: array [bank_t] of boolean;
  color_offset: array [bank_t] of color_index_t;
  color_data: array [bank_t] of color_t;
  write_fields: array [bank_t] of boolean;
  write_bank: array [bank_t] of boolean;
  start_release_slot: slot_t;
  start_used: used_t;
  start_skid: skid_count_t;
  start_output: array [output_t] of output_count_t;
  start_held: boolean;
  start_pending: array [slot_t] of boolean;
  start_returned: array [slot_t] of boolean;
  take: boolean;
  take_output: output_t;
  next_return: return_t;
  next_completion: completion_t;
  y: item_t;
  choose_mask: boolean;
begin
  choose_mask := mask_due();
  start_release_slot := release_slot;
  start_used := used;
  start_skid := issue_skid.count;
  start_pending := pending;
  start_returned := returned;
  start_held := held_by_us();
  for p: output_t do
    start_output[p] := output_skid[p].count;
  end;

  -- HEAD DECISION
  h := release_slot;
  retire := head_retires();
  issue := head_issues();
  undefine new_tag;
  if issue then
    new_tag := lowest_free();
  end;
  release := retire | issue;
  if issue then
    head_key := staged_key[0];
  else
    undefine head_key;
  end;

  -- HEAD READS
  fields_slot := (release_slot + fields_count) % SLOTS;
  fields_read := reads_fields();
  if fields_read then
    if !fields_row[fields_slot] then
      error "the head read fields before their write committed";
    end;
    fields_key := k;
  end;

  for q: bank_t do
    color_read[q] := false;
    undefine color_offset[q];
    undefine color_data[q];
    for j: color_index_t do
      s := (release_slot + j) % SLOTS;
      if !color_read[q] & j < used & s % BANKS = q & returned[s] & !staged_color[j].valid then
        color_read[q] := true;
        color_offset[q] := j;
        if isundefined(color_row[s].slot) then
          error "the head read color before it was in the bank";
        end;
        color_data[q] := color_row[s];
      end;
    end;
  end;

  for q: bank_t do
    write_fields[q] := field_queue[q].count > 0 & !(fields_read & fields_slot % BANKS = q);
    write_bank[q] := bank_queue[q].count > 0 & !color_read[q];
  end;

  -- MACRO WRITES
  for q: bank_t do
    if write_fields[q] then
      fields_row[field_queue[q].entry[0]] := true;
      for j: field_index_t do
        if j + 1 < field_queue[q].count then
          field_queue[q].entry[j] := field_queue[q].entry[j + 1];
        end;
      end;
      field_queue[q].count := field_queue[q].count - 1;
      undefine field_queue[q].entry[field_queue[q].count];
    end;
    if write_bank[q] then
      s := bank_queue[q].entry[0].slot;
      if !pending[s] | returned[s] then
        error "a bank write for a slot that is not pending";
      end;
      color_row[s] := bank_queue[q].entry[0].color;
      returned[s] := true;
      for j: bank_index_t do
        if j + 1 < bank_queue[q].count then
          bank_queue[q].entry[j] := bank_queue[q].entry[j + 1];
        end;
      end;
      bank_queue[q].count := bank_queue[q].count - 1;
      undefine bank_queue[q].entry[bank_queue[q].count];
    end;
  end;

  -- ISSUE AND RETIRE
  if issue then
    if tag_owned(new_tag) then
      error "a tag has two owners";
    end;
    if staged_color[0].color != first_color[h] | staged_color[0].color.slot != h then
      error "a fragment leaves with another return's color";
    end;
  end;
  if release then
    undefine y;
    y.retire := retire;
    if issue then
      y.tag := new_tag;
      y.key := staged_key[0];
      y.seq := issue_skid.count;
      for p: output_t do
        y.seq := y.seq + output_skid[p].count;
      end;
      for j: skid_index_t do
        if j < issue_skid.count & issue_skid.entry[j].retire then
          y.seq := y.seq - 1;
        end;
      end;
    end;
    push_issue(y);
    if !pending[h] | !returned[h] then
      error "a slot left before its return was in the bank";
    end;
    pending[h] := false;
    returned[h] := false;
    undefine head_zero;
    undefine first_color[h];
    fields_row[h] := false;
    undefine color_row[h];
    release_slot := (h + 1) % SLOTS;
    used := used - 1;
    for j: fields_index_t do
      if j + 1 < fields_count then
        staged_key[j] := staged_key[j + 1];
      end;
    end;
    fields_count := fields_count - 1;
    undefine staged_key[fields_count];
    for j: color_index_t do
      if j + 1 < COLOR_AHEAD then
        staged_color[j] := staged_color[j + 1];
      end;
    end;
    staged_color[COLOR_AHEAD - 1].valid := false;
    undefine staged_color[COLOR_AHEAD - 1].color;
  end;

  -- STAGING
  for q: bank_t do
    if color_read[q] & !(release & color_offset[q] = 0) then
      offset := color_offset[q] - (release ? 1 : 0);
      staged_color[offset].valid := true;
      staged_color[offset].color := color_data[q];
    end;
  end;
  if fields_read then
    staged_key[fields_count] := fields_key;
    fields_count := fields_count + 1;
  end;

  -- COMPLETION CLEAR
  if completion_in.valid then
    t := completion_in.tag;
    cleared := scoreboard[t].valid;
    if cleared & completion_in.bad then
      error "an erroneous completion cleared an entry that a fragment holds";
    end;
    if !cleared & !completion_in.bad then
      error "a legal completion was dropped";
    end;
    if cleared then
      scoreboard[t].valid := false;
      undefine scoreboard[t].key;
    end;
  end;
  if issue then
    scoreboard[new_tag].valid := true;
    scoreboard[new_tag].key := head_key;
  end;

  -- ALLOCATION
  if allocation_in then
    s := (start_release_slot + start_used) % SLOTS;
    if start_used = SLOTS then
      error "allocation to an outstanding slot";
    end;
    if pending[s] | returned[s] then
      error "allocation to a slot with a return";
    end;
    b := s % BANKS;
    if field_queue[b].count = FIELD_QUEUE then
      error "allocation queue overflow";
    end;
    field_queue[b].entry[field_queue[b].count] := s;
    field_queue[b].count := field_queue[b].count + 1;
    used := used + 1;
  end;

  -- RETURN
  if return_in.valid then
    s := return_in.slot;
    if (s + SLOTS - start_release_slot) % SLOTS < start_used & !start_pending[s] & !start_returned[s] then
      if return_in.kind = ORPHAN | return_in.kind = STRAY then
        error "a return of another fragment was taken";
      end;
      pending[s] := true;
      if isundefined(first_color[s].slot) then
        first_color[s] := return_in.color;
      end;
      b := s % BANKS;
      if bank_queue[b].count = BANK_QUEUE then
        error "return queue overflow";
      end;
      bank_queue[b].entry[bank_queue[b].count].slot := s;
      bank_queue[b].entry[bank_queue[b].count].color := return_in.color;
      bank_queue[b].count := bank_queue[b].count + 1;
    elsif return_in.kind = LEGAL then
      error "a legal return was dropped";
    end;
  end;

  -- ATTRIBUTE STAGE AND BLEND CROSSBAR
  take := false;
  undefine take_output;
  if start_skid > 0 then
    if issue_skid.entry[0].retire then
      pop_issue();
    else
      for p: output_t do
        if !take & start_output[p] < OUTPUT_SKID & (start_output[p] > 0 | !start_held) then
          take := true;
          take_output := p;
        end;
      end;
    end;
  end;

  -- BLEND OUTPUTS
  if c >= 1 & c <= OUTPUTS then
    for p: output_t do
      if p = c - 1 then
        y := output_skid[p].entry[0];
        if y.seq != 0 then
          error "a fragment overtook an earlier one of its view";
        end;
        if exists e: tag_t do blending[e].busy & blending[e].key = y.key end then
          error "a fragment blends while an earlier one to its pixel is blending";
        end;
        if blending[y.tag].busy then
          error "a tag has two owners";
        end;
        blending[y.tag].busy := true;
        blending[y.tag].key := y.key;
        pop_output(p);
        for j: skid_index_t do
          if j < issue_skid.count & !issue_skid.entry[j].retire then
            issue_skid.entry[j].seq := issue_skid.entry[j].seq - 1;
          end;
        end;
        for j: output_index_t do
          if j < output_skid[p].count then
            output_skid[p].entry[j].seq := output_skid[p].entry[j].seq - 1;
          end;
        end;
      end;
    end;
  end;
  if take then
    y := issue_skid.entry[0];
    pop_issue();
    output_skid[take_output].entry[output_skid[take_output].count] := y;
    output_skid[take_output].count := output_skid[take_output].count + 1;
  end;

  -- BLEND COMPLETION
  undefine next_completion;
  next_completion.valid := false;
  if c > OUTPUTS & c <= OUTPUTS + SB_DEPTH then
    t := c - OUTPUTS - 1;
    blending[t].busy := false;
    undefine blending[t].key;
    next_completion.valid := true;
    next_completion.tag := t;
    next_completion.bad := false;
  end;
  completion_in := completion_port;
  completion_port := next_completion;
  if c > OUTPUTS + SB_DEPTH then
    completion_in.valid := true;
    completion_in.tag := c - OUTPUTS - SB_DEPTH - 1;
    completion_in.bad := true;
  end;

  -- PORT REGISTERS
  if allocate then
    if credits = 0 then
      error "allocation without credit";
    end;
  end;
  allocation_in := allocate;
  credits := credits - (allocate ? 1 : 0) + (credit_pulse ? 1 : 0);
  credit_pulse := release;

  undefine next_return;
  next_return.valid := false;
  if r >= 1 then
    next_return.valid := true;
    next_return.color.duplicate := r > SLOTS;
    if r <= SLOTS then
      next_return.slot := r - 1;
      next_return.kind := LEGAL;
    else
      next_return.slot := r - SLOTS - 1;
      if (next_return.slot + SLOTS - start_release_slot) % SLOTS < start_used then
        next_return.kind := DUPLICATE;
      else
        next_return.kind := STRAY;
      end;
    end;
    next_return.color.slot := next_return.slot;
    if release & next_return.slot = h then
      next_return.kind := ORPHAN;
    end;
  end;
  return_in := next_return;

  if used > 0 & pending[release_slot] & isundefined(head_zero) then
    if !choose_mask then
      error "a sample mask was needed without a choice";
    end;
    head_zero := z;
  end;

  return_ready := forall q: bank_t do
                    bank_queue[q].count + (return_in.valid ? 1 : 0) < BANK_QUEUE
                  end;
end;

procedure clear_all();
begin
  undefine allocation_in;
  undefine pending;
  undefine head_zero;
  undefine first_color;
  undefine color_row;
  undefine field_queue;
  undefine bank_queue;
  undefine return_in;
  undefine staged_key;
  undefine staged_color;
  undefine scoreboard;
  undefine issue_skid;
  undefine output_skid;
  undefine blending;
  undefine completion_port;
  undefine completion_in;
  credits := SLOTS;
  credit_pulse := false;
  allocation_in := false;
  release_slot := 0;
  used := 0;
  for s: slot_t do
    pending[s] := false;
    returned[s] := false;
    fields_row[s] := false;
  end;
  for q: bank_t do
    field_queue[q].count := 0;
    bank_queue[q].count := 0;
  end;
  return_in.valid := false;
  return_ready := true;
  fields_count := 0;
  for j: color_index_t do
    staged_color[j].valid := false;
  end;
  for t: tag_t do
    scoreboard[t].valid := false;
    blending[t].busy := false;
  end;
  issue_skid.count := 0;
  for o: output_t do
    output_skid[o].count := 0;
  end;
  completion_port.valid := false;
  completion_in.valid := false;
end;

startstate "reset"
begin
  clear_all();
end;

-- CLOCK

-- The key of a fragment is chosen when the head reads its fields and its sample mask when its slot is the release
-- slot with a return, since only the head looks at either. An allocation and a return never transfer in the same
-- cycle, which keeps the run within its time limit.

ruleset k: key_t; z: boolean; c: blend_choice_t do
  rule "allocation and fields read"
    (!z | mask_due())
    & reads_fields()
    & credits > 0
    & blend_allowed(c)
  ==>
  begin
    cycle(true, k, z, 0, c);
  end;
end;

ruleset z: boolean; c: blend_choice_t do
  rule "allocation"
    (!z | mask_due())
    & !reads_fields()
    & credits > 0
    & blend_allowed(c)
  ==>
  var k: key_t;
  begin
    undefine k;
    cycle(true, k, z, 0, c);
  end;
end;

ruleset k: key_t; z: boolean; r: return_choice_t; c: blend_choice_t do
  rule "return and fields read"
    (!z | mask_due())
    & reads_fields()
    & return_allowed(r)
    & blend_allowed(c)
  ==>
  begin
    cycle(false, k, z, r, c);
  end;
end;

ruleset z: boolean; r: return_choice_t; c: blend_choice_t do
  rule "return"
    (!z | mask_due())
    & !reads_fields()
    & return_allowed(r)
    & blend_allowed(c)
  ==>
  var k: key_t;
  begin
    undefine k;
    cycle(false, k, z, r, c);
  end;
end;

-- PROPERTIES

invariant "every slot is a credit, in flight to the slice, outstanding or a returning credit"
  credits + (allocation_in ? 1 : 0) + used + (credit_pulse ? 1 : 0) = SLOTS;

invariant "an entry is held exactly while its fragment is in flight"
  forall t: tag_t do
    scoreboard[t].valid = tag_owned(t)
  end;

invariant "a view holds at most one blend output"
  forall o: output_t do
    forall p: output_t do
      output_skid[o].count > 0 & output_skid[p].count > 0 -> o = p
    end
  end;

invariant "every return taken or still to be taken has a queue entry, whatever the head reads"
  forall q: bank_t do
    bank_queue[q].count + (return_in.valid ? 1 : 0) + (return_ready ? 1 : 0) <= BANK_QUEUE
  end;

invariant "staged fields belong to outstanding slots"
  fields_count <= used;

-- A deadlock ends in a state with work outstanding from which no release, blend transfer or completion can follow.
liveness "the release path moves again or the view drains"
  idle()
  | head_retires()
  | head_issues()
  | held_by_us()
  | exists t: tag_t do blending[t].busy end;
