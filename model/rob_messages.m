const
  VIEWS: 1;
  SLOTS: 2;
  SB_DEPTH: 2;
  KEYS: 2;
  OUTPUTS: 2;
  PORTS: 2;
  PORT_DEPTH: 1;
  PATH_DEPTH: 2;
  SKID_DEPTH: 2;

type
  view_t: scalarset(VIEWS);
  key_t: scalarset(KEYS);
  output_t: scalarset(OUTPUTS);
  port_t: scalarset(PORTS);
  slot_t: 0..SLOTS-1;
  credit_t: 0..SLOTS;
  tag_t: 0..SB_DEPTH-1;
  port_index_t: 0..PORT_DEPTH-1;
  port_count_t: 0..PORT_DEPTH;
  path_index_t: 0..PATH_DEPTH-1;
  path_count_t: 0..PATH_DEPTH;
  skid_index_t: 0..SKID_DEPTH-1;
  skid_count_t: 0..SKID_DEPTH;
  seq_t: 0..PATH_DEPTH+SKID_DEPTH;

  -- LEGAL is the shader's one return of a fragment, ORPHAN a return whose slot was released while it was in flight
  kind_t: enum { LEGAL, DUPLICATE, ORPHAN, STRAY };
  slot_state_t: enum { FREE, ALLOCATED, RETURNED };

  color_t: record
    slot: slot_t;
    duplicate: boolean;
  end;

  return_t: record
    view: view_t;
    slot: slot_t;
    zero: boolean;
    color: color_t;
    kind: kind_t;
  end;

  return_buffer_t: record
    count: port_count_t;
    entry: array [port_index_t] of return_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    key: key_t;
    zero: boolean;
    color: color_t;
    first_zero: boolean;     -- first return taken
    first_color: color_t;
  end;

  entry_t: record
    valid: boolean;
    key: key_t;
  end;

  item_t: record
    retire: boolean;
    view: view_t;
    tag: tag_t;
    key: key_t;
    seq: seq_t;              -- earlier fragments of the view not yet at a blend unit
  end;

  path_t: record
    count: path_count_t;
    entry: array [path_index_t] of item_t;
  end;

  skid_t: record
    count: skid_count_t;
    entry: array [skid_index_t] of item_t;
  end;

  blend_t: record
    busy: boolean;
    key: key_t;
  end;

var
  credits: array [view_t] of credit_t;
  head: array [view_t] of slot_t;
  store: array [view_t] of array [slot_t] of slot_entry_t;
  scoreboard: array [view_t] of array [tag_t] of entry_t;
  return_port: array [port_t] of return_buffer_t;
  path: array [view_t] of path_t;
  skid: array [output_t] of skid_t;
  other_view: array [output_t] of boolean;     -- a view that is not modelled has a fragment in the skid
  blending: array [view_t] of array [tag_t] of blend_t;
  bad_completion: array [view_t] of array [tag_t] of boolean;
  draining: boolean;

-- HELPERS

function tail(v: view_t): slot_t;
begin
  return (head[v] + SLOTS - credits[v]) % SLOTS;
end;

function legal_return_in_flight(v: view_t; s: slot_t): boolean;
begin
  return exists p: port_t do
    exists i: port_index_t do
      i < return_port[p].count
      & return_port[p].entry[i].view = v
      & return_port[p].entry[i].slot = s
      & return_port[p].entry[i].kind = LEGAL
    end
  end;
end;

function return_in_flight(v: view_t; s: slot_t): boolean;
begin
  return exists p: port_t do
    exists i: port_index_t do
      i < return_port[p].count
      & return_port[p].entry[i].view = v
      & return_port[p].entry[i].slot = s
    end
  end;
end;

function fault_in_flight(): boolean;
begin
  return (exists p: port_t do
            exists i: port_index_t do
              i < return_port[p].count & return_port[p].entry[i].kind != LEGAL
            end
          end)
       | (exists v: view_t do
            exists t: tag_t do
              bad_completion[v][t]
            end
          end);
end;

function holder_is(o: output_t; v: view_t): boolean;
begin
  return skid[o].count > 0 & skid[o].entry[0].view = v;
end;

function view_in_skids(v: view_t): boolean;
begin
  return exists o: output_t do holder_is(o, v) end;
end;

function may_take(v: view_t; o: output_t): boolean;
begin
  return holder_is(o, v) | (!view_in_skids(v) & skid[o].count = 0 & !other_view[o]);
end;

function tag_owned(v: view_t; t: tag_t): boolean;
begin
  return (exists i: path_index_t do
            i < path[v].count & !path[v].entry[i].retire & path[v].entry[i].tag = t
          end)
       | (exists o: output_t do
            exists i: skid_index_t do
              i < skid[o].count & skid[o].entry[i].view = v & skid[o].entry[i].tag = t
            end
          end)
       | blending[v][t].busy;
end;

function in_flight(v: view_t): seq_t;
var count: seq_t;
begin
  count := 0;
  for i: path_index_t do
    if i < path[v].count & !path[v].entry[i].retire then
      count := count + 1;
    end;
  end;
  for o: output_t do
    for i: skid_index_t do
      if i < skid[o].count & skid[o].entry[i].view = v then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function pixel_held(v: view_t; k: key_t): boolean;
begin
  return exists t: tag_t do
    scoreboard[v][t].valid & scoreboard[v][t].key = k
  end;
end;

function free_entry(v: view_t): boolean;
begin
  return exists t: tag_t do !scoreboard[v][t].valid end;
end;

function lowest_free(v: view_t): tag_t;
begin
  for t: tag_t do
    if !scoreboard[v][t].valid then
      return t;
    end;
  end;
  error "no free scoreboard entry";
end;

function view_quiet(v: view_t): boolean;
begin
  return credits[v] = SLOTS & path[v].count = 0 & !view_in_skids(v);
end;

function idle(): boolean;
begin
  return forall v: view_t do
           view_quiet(v)
           & forall t: tag_t do
               !scoreboard[v][t].valid & !blending[v][t].busy & !bad_completion[v][t]
             end
         end
       & forall p: port_t do return_port[p].count = 0 end;
end;

-- STATE CHANGES

procedure clear_all();
begin
  undefine store;
  undefine scoreboard;
  undefine return_port;
  undefine path;
  undefine skid;
  undefine blending;
  for v: view_t do
    credits[v] := SLOTS;
    head[v] := 0;
    for s: slot_t do
      store[v][s].state := FREE;
    end;
    for t: tag_t do
      scoreboard[v][t].valid := false;
      blending[v][t].busy := false;
      bad_completion[v][t] := false;
    end;
    path[v].count := 0;
  end;
  for p: port_t do
    return_port[p].count := 0;
  end;
  for o: output_t do
    skid[o].count := 0;
    other_view[o] := false;
  end;
end;

procedure send_return(p: port_t; v: view_t; s: slot_t; zero: boolean; duplicate: boolean; kind: kind_t);
var n: port_count_t;
begin
  n := return_port[p].count;
  return_port[p].entry[n].view := v;
  return_port[p].entry[n].slot := s;
  return_port[p].entry[n].zero := zero;
  return_port[p].entry[n].color.slot := s;
  return_port[p].entry[n].color.duplicate := duplicate;
  return_port[p].entry[n].kind := kind;
  return_port[p].count := n + 1;
end;

procedure remove_return(p: port_t; i: port_index_t);
begin
  for j: port_index_t do
    if j >= i & j + 1 < return_port[p].count then
      return_port[p].entry[j] := return_port[p].entry[j + 1];
    end;
  end;
  return_port[p].count := return_port[p].count - 1;
  undefine return_port[p].entry[return_port[p].count];
end;

procedure release_slot(v: view_t);
var s: slot_t;
begin
  s := head[v];
  if store[v][s].zero != store[v][s].first_zero
     | store[v][s].color != store[v][s].first_color
     | store[v][s].color.slot != s then
    error "a fragment leaves with another return's color or mask";
  end;
  for p: port_t do
    for i: port_index_t do
      if i < return_port[p].count & return_port[p].entry[i].view = v & return_port[p].entry[i].slot = s then
        return_port[p].entry[i].kind := ORPHAN;
      end;
    end;
  end;
  undefine store[v][s];
  store[v][s].state := FREE;
  head[v] := (s + 1) % SLOTS;
  if credits[v] = SLOTS then
    error "credit returned twice";
  end;
  credits[v] := credits[v] + 1;
end;

procedure push_path(v: view_t; x: item_t);
begin
  path[v].entry[path[v].count] := x;
  path[v].count := path[v].count + 1;
end;

procedure pop_path(v: view_t);
begin
  for j: path_index_t do
    if j + 1 < path[v].count then
      path[v].entry[j] := path[v].entry[j + 1];
    end;
  end;
  path[v].count := path[v].count - 1;
  undefine path[v].entry[path[v].count];
end;

procedure pop_skid(o: output_t);
begin
  for j: skid_index_t do
    if j + 1 < skid[o].count then
      skid[o].entry[j] := skid[o].entry[j + 1];
    end;
  end;
  skid[o].count := skid[o].count - 1;
  undefine skid[o].entry[skid[o].count];
end;

procedure advance_order(v: view_t);
begin
  for i: path_index_t do
    if i < path[v].count & !path[v].entry[i].retire then
      path[v].entry[i].seq := path[v].entry[i].seq - 1;
    end;
  end;
  for o: output_t do
    for i: skid_index_t do
      if i < skid[o].count & skid[o].entry[i].view = v then
        skid[o].entry[i].seq := skid[o].entry[i].seq - 1;
      end;
    end;
  end;
end;

procedure take_completion(v: view_t; t: tag_t; bad: boolean);
begin
  if scoreboard[v][t].valid then
    if bad then
      error "an erroneous completion cleared an entry that a fragment holds";
    end;
    scoreboard[v][t].valid := false;
    undefine scoreboard[v][t].key;
  else
    if !bad then
      error "a legal completion was dropped";
    end;
  end;
end;

startstate "reset"
begin
  clear_all();
  draining := false;
end;

-- RASTERIZER

-- The rasterizer holds a slot back while a return to it is in flight, and the view back while an erroneous completion
-- of it is in flight. Otherwise the erroneous message is taken as the next fragment's own.

ruleset v: view_t; k: key_t do
  rule "allocate"
    !draining
    & credits[v] > 0
    & !return_in_flight(v, tail(v))
    & forall t: tag_t do !bad_completion[v][t] end
  ==>
  var s: slot_t;
  begin
    s := tail(v);
    if store[v][s].state != FREE then
      error "allocation to an outstanding slot";
    end;
    store[v][s].state := ALLOCATED;
    store[v][s].key := k;
    credits[v] := credits[v] - 1;
  end;
end;

-- SHADER RETURNS

ruleset v: view_t; s: slot_t; p: port_t; zero: boolean do
  rule "shader returns"
    return_port[p].count < PORT_DEPTH
    & store[v][s].state = ALLOCATED
    & !legal_return_in_flight(v, s)
  ==>
  begin
    send_return(p, v, s, zero, false, LEGAL);
  end;

  rule "shader repeats a return"
    !draining
    & return_port[p].count < PORT_DEPTH
    & (store[v][s].state = RETURNED | store[v][s].state = ALLOCATED & legal_return_in_flight(v, s))
    & !fault_in_flight()
  ==>
  begin
    send_return(p, v, s, zero, true, DUPLICATE);
  end;

  rule "shader returns to a free slot"
    !draining
    & return_port[p].count < PORT_DEPTH
    & store[v][s].state = FREE
    & !fault_in_flight()
  ==>
  begin
    send_return(p, v, s, zero, true, STRAY);
  end;
end;

-- SLICE RETURN

ruleset p: port_t; i: port_index_t do
  rule "slice takes a return"
    i < return_port[p].count
  ==>
  var r: return_t;
  begin
    r := return_port[p].entry[i];
    remove_return(p, i);
    if store[r.view][r.slot].state = ALLOCATED then
      if r.kind = ORPHAN | r.kind = STRAY then
        error "a return of another fragment was taken";
      end;
      store[r.view][r.slot].state := RETURNED;
      store[r.view][r.slot].zero := r.zero;
      store[r.view][r.slot].color := r.color;
      store[r.view][r.slot].first_zero := r.zero;
      store[r.view][r.slot].first_color := r.color;
    else
      if r.kind = LEGAL & !(store[r.view][r.slot].state = RETURNED & store[r.view][r.slot].first_color.duplicate) then
        error "a legal return was dropped";
      end;
    end;
  end;
end;

-- SLICE HEAD

ruleset v: view_t do
  rule "head retires a zero-mask fragment"
    store[v][head[v]].state = RETURNED
    & store[v][head[v]].zero
    & path[v].count < PATH_DEPTH
  ==>
  var x: item_t;
  begin
    undefine x;
    x.retire := true;
    x.view := v;
    push_path(v, x);
    release_slot(v);
  end;

  rule "head issues"
    store[v][head[v]].state = RETURNED
    & !store[v][head[v]].zero
    & !pixel_held(v, store[v][head[v]].key)
    & free_entry(v)
    & path[v].count < PATH_DEPTH
  ==>
  var t: tag_t;
  var s: slot_t;
  var x: item_t;
  begin
    s := head[v];
    t := lowest_free(v);
    if tag_owned(v, t) then
      error "a tag has two owners";
    end;
    scoreboard[v][t].valid := true;
    scoreboard[v][t].key := store[v][s].key;
    undefine x;
    x.retire := false;
    x.view := v;
    x.tag := t;
    x.key := store[v][s].key;
    x.seq := in_flight(v);
    push_path(v, x);
    release_slot(v);
  end;
end;

-- ATTRIBUTE STAGE AND BLEND CROSSBAR

ruleset v: view_t do
  rule "attribute stage passes a retire"
    path[v].count > 0 & path[v].entry[0].retire
  ==>
  begin
    pop_path(v);
  end;
end;

ruleset v: view_t; o: output_t do
  rule "blend crossbar assigns an output"
    path[v].count > 0
    & !path[v].entry[0].retire
    & skid[o].count < SKID_DEPTH
    & may_take(v, o)
  ==>
  begin
    skid[o].entry[skid[o].count] := path[v].entry[0];
    skid[o].count := skid[o].count + 1;
    pop_path(v);
  end;
end;

-- OTHER VIEWS

ruleset o: output_t do
  rule "another view takes a free output"
    !other_view[o]
    & skid[o].count = 0
    & forall p: output_t do !other_view[p] end
  ==>
  begin
    other_view[o] := true;
  end;

  rule "another view's fragment leaves"
    other_view[o]
  ==>
  begin
    other_view[o] := false;
  end;
end;

-- BLEND UNITS

ruleset o: output_t do
  rule "blend unit takes a fragment"
    skid[o].count > 0
  ==>
  var x: item_t;
  begin
    x := skid[o].entry[0];
    if x.seq != 0 then
      error "a fragment overtook an earlier one of its view";
    end;
    if exists t: tag_t do blending[x.view][t].busy & blending[x.view][t].key = x.key end then
      error "a fragment blends while an earlier one to its pixel is blending";
    end;
    if blending[x.view][x.tag].busy then
      error "a tag has two owners";
    end;
    blending[x.view][x.tag].busy := true;
    blending[x.view][x.tag].key := x.key;
    pop_skid(o);
    advance_order(x.view);
  end;
end;

ruleset v: view_t; t: tag_t do
  rule "blend unit completes"
    blending[v][t].busy
  ==>
  begin
    blending[v][t].busy := false;
    undefine blending[v][t].key;
    take_completion(v, t, false);
  end;

  -- only while the view holds nothing between allocation and blend, since a free tag can be given out at any time
  rule "completion for a tag that is not held"
    !draining
    & !bad_completion[v][t]
    & view_quiet(v)
    & !tag_owned(v, t)
    & !fault_in_flight()
  ==>
  begin
    bad_completion[v][t] := true;
  end;
end;

-- SLICE COMPLETION

ruleset v: view_t; t: tag_t do
  rule "slice takes an erroneous completion"
    bad_completion[v][t]
  ==>
  begin
    bad_completion[v][t] := false;
    take_completion(v, t, true);
  end;
end;

-- RESET AND DRAIN

rule "rst_n"
  !draining
==>
begin
  clear_all();
end;

rule "neighbours stop new work"
  !draining
==>
begin
  draining := true;
end;

-- PROPERTIES

invariant "an entry is held exactly while its fragment is in flight"
  forall v: view_t do
    forall t: tag_t do
      scoreboard[v][t].valid = tag_owned(v, t)
    end
  end;

invariant "slots between head and tail are outstanding"
  forall v: view_t do
    forall s: slot_t do
      ((s + SLOTS - head[v]) % SLOTS < SLOTS - credits[v]) = (store[v][s].state != FREE)
    end
  end;

invariant "a skid holds one view"
  forall o: output_t do
    forall i: skid_index_t do
      i < skid[o].count -> skid[o].entry[i].view = skid[o].entry[0].view
    end
  end;

liveness "outstanding work drains"
  !draining | idle();
