-- ============================================================================
-- unionfind.m  labeler read, resolve and write-back pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and design switches
-- ----------------------------------------------------------------------------
-- The switches select the pipeline as built. Each one flipped removes a
-- path that the check must be seen to miss.

const
  COLUMNS    : 5;     -- active columns 1..COLUMNS
  LAST_SLOT  : 7;     -- slots 0, COLUMNS+1 and COLUMNS+2 idle
  LABELS     : 3;     -- ordinary labels 1..LABELS
  OVERFLOW   : 4;     -- overflow label, LABELS + 1
  RUNS       : 3;     -- runs per row, (COLUMNS + 1) / 2
  AREAS      : 2;     -- areas are kept modulo AREAS
  COMPONENTS : 6;     -- shadow components, RUNS from above and RUNS new
  QUARANTINE : 1;     -- lines a freed label waits, at least 1

  RECORD_TAKE_A : true;   -- statistics read takes the run's record through A

type
  column_t   : 0..LAST_SLOT;
  reach_t    : 0..LAST_SLOT + 4;
  active_t   : 1..COLUMNS;
  label_t    : 0..OVERFLOW;
  real_t     : 1..OVERFLOW;
  ordinary_t : 1..LABELS;
  run_t      : 0..RUNS;
  run_id_t   : 1..RUNS;
  area_t     : 0..AREAS - 1;
  parity_t   : 0..1;
  count_t    : 0..LABELS;
  position_t : 0..LABELS - 1;
  ring_t     : 0..QUARANTINE;
  age_t      : 0..QUARANTINE + 1;
  owner_t    : enum { FREE, QUARANTINED, LIVE };
  event_t    : enum { NO_EVENT, UNION_EVENT, CLOSE_EVENT };
  above_id_t : 0..RUNS;
  prior_t    : 1..RUNS;
  shadow_t   : 0..COMPONENTS;
  member_t   : 1..COMPONENTS;

  -- one above pixel in the window, with the root state and statistics it carries
  slot_t : record
    run    : run_t;        -- above run, 0 background
    final  : label_t;      -- root of that run at the end of the row above
    last   : boolean;      -- last run of its region in the row above
    root   : label_t;
    key    : run_t;        -- leftmost run of this row in the region
    stamp  : parity_t;
    flag   : boolean;      -- overflow flag
    area   : area_t;
    joined : boolean;      -- region continued into this row
  end;

  -- one above pixel between the equivalence read and the resolve stage
  fetch_t : record
    run    : run_t;
    final  : label_t;
    last   : boolean;
    parent : label_t;
    root   : boolean;
  end;

var
  -- equivalence table
  parent     : array [real_t] of label_t;
  is_root    : array [real_t] of boolean;

  -- equivalence word of the last decision, written a cycle late
  equivalence_write   : boolean;
  equivalence_address : real_t;
  equivalence_root    : boolean;
  equivalence_parent  : label_t;

  -- word written in the last cycle, for P
  pending_write   : boolean;
  pending_address : real_t;
  pending_root    : boolean;
  pending_parent  : label_t;

  -- root state table
  key        : array [real_t] of run_t;
  stamp      : array [real_t] of parity_t;
  flag       : array [real_t] of boolean;

  -- statistics table, area only
  area       : array [real_t] of area_t;

  -- last run table, run table and final table
  last_run   : array [parity_t] of array [real_t] of run_t;
  has_parent : array [parity_t] of array [run_id_t] of boolean;
  link_run   : array [parity_t] of array [run_id_t] of run_t;
  link_label : array [parity_t] of array [run_id_t] of label_t;
  final      : array [run_id_t] of label_t;

  -- row buffer
  row_buffer : array [active_t] of run_t;

  -- free list
  fifo       : array [position_t] of ordinary_t;
  fifo_head  : position_t;
  fifo_count : count_t;
  free_count : count_t;
  overflow_live : boolean;

  -- quarantine ring
  ring          : array [ring_t] of count_t;
  ring_pointer  : ring_t;
  ring_due      : ring_t;
  ring_word     : count_t;
  ring_held     : count_t;
  ring_warm     : boolean;
  lines_done    : ring_t;
  freed_now     : 0..2;
  freed_in_line : count_t;

  -- line time
  row        : parity_t;
  column     : 0..LAST_SLOT + 1;
  runs       : run_t;

  -- current run
  run_on         : boolean;
  run_index      : run_t;
  run_root       : label_t;
  run_first      : label_t;
  run_has_parent : boolean;
  run_parent     : run_t;
  run_key        : run_t;
  run_flag       : boolean;
  accumulator    : area_t;

  -- window and pipeline
  north_west : slot_t;
  north      : slot_t;
  north_east : slot_t;
  advanced   : slot_t;
  resolved   : slot_t;
  fetched    : fetch_t;

  -- forwarding from the previous decision
  forward_absorbed : label_t;
  forward_root     : label_t;
  forward_key      : run_t;
  forward_flag     : boolean;
  forward_area     : area_t;
  forward_flagged  : label_t;     -- region flagged by an overflow run
  record_write     : boolean;     -- run end of the last decision, written a cycle late

  -- ghost state
  owner      : array [ordinary_t] of owner_t;
  age        : array [ordinary_t] of age_t;   -- lines since the label was freed
  last_event : event_t;       -- last event of the current decision
  tainted    : boolean;

  -- sequential shadow: true components
  shadow_above      : array [active_t] of above_id_t;
  shadow_above_area : array [prior_t] of area_t;
  shadow_row        : array [active_t] of shadow_t;
  shadow_link       : array [member_t] of member_t;
  shadow_area       : array [member_t] of area_t;
  shadow_new        : 0..RUNS;
  shadow_continued  : array [prior_t] of boolean;
  shadow_closed     : array [prior_t] of boolean;

-- ============================================================================
-- Support functions
-- ============================================================================
function above(x : reach_t) : run_t;
begin
  if x >= 1 & x <= COLUMNS then return row_buffer[x]; endif;
  return 0;
end;

function above_id(x : reach_t) : above_id_t;
begin
  if x >= 1 & x <= COLUMNS then return shadow_above[x]; endif;
  return 0;
end;

function find(m : member_t) : member_t;
var x : member_t;
begin
  x := m;
  while shadow_link[x] != x do x := shadow_link[x]; endwhile;
  return x;
end;

-- root bit with the registered write applied, for the checks only
function root_bit(l : real_t) : boolean;
begin
  if equivalence_write & equivalence_address = l then return equivalence_root; endif;
  return is_root[l];
end;

function live_count() : count_t;
var n : count_t;
begin
  n := 0;
  for l : ordinary_t do
    if owner[l] = LIVE then n := n + 1; endif;
  endfor;
  return n;
end;

-- Events leave at their decision, so slots are in order by construction. Within
-- one slot there is at most one union and one close, the union first.
procedure note_event(kind : event_t);
begin
  assert last_event = NO_EVENT | (last_event = UNION_EVENT & kind = CLOSE_EVENT)
    "one union then one close per slot";
  last_event := kind;
end;

procedure release(l : ordinary_t);
begin
  assert owner[l] = LIVE "only a live label is freed";
  owner[l] := QUARANTINED;
  age[l] := 0;
  fifo[(fifo_head + fifo_count) % LABELS] := l;
  fifo_count := fifo_count + 1;
  freed_now := freed_now + 1;
  undefine key[l];
  undefine stamp[l];
  undefine flag[l];
  undefine area[l];
end;

-- The statistics word of a run end is written in the cycle after its
-- decision, from the forward registers that still hold the run's record.
procedure write_record();
begin
  if record_write then
    area[forward_root] := forward_area;
    record_write := false;
  endif;
end;

procedure register_equivalence(l : real_t; root : boolean; survivor : label_t);
begin
  assert !equivalence_write "one equivalence write per decision";
  equivalence_write := true;
  equivalence_address := l;
  equivalence_root := root;
  if root then undefine equivalence_parent; else equivalence_parent := survivor; endif;
end;

-- The equivalence word of a decision is written in the cycle after it and
-- then held one more cycle for P.
procedure write_equivalence();
begin
  pending_write := equivalence_write;
  undefine pending_address;
  undefine pending_root;
  undefine pending_parent;
  if equivalence_write then
    is_root[equivalence_address] := equivalence_root;
    if equivalence_root then
      undefine parent[equivalence_address];
    else
      parent[equivalence_address] := equivalence_parent;
    endif;
    pending_address := equivalence_address;
    pending_root := equivalence_root;
    if !equivalence_root then pending_parent := equivalence_parent; endif;
  endif;
  equivalence_write := false;
  undefine equivalence_address;
  undefine equivalence_root;
  undefine equivalence_parent;
end;

procedure clear_fetch(var f : fetch_t);
begin
  undefine f;
  f.run := 0;
end;

procedure clear_slot(var s : slot_t);
begin
  undefine s;
  s.run := 0;
  s.root := 0;
end;

-- ============================================================================
-- Stage 0: run table, final table and last run lookups, equivalence read
-- ============================================================================
-- The read shares its cycle with the delayed write of the decision four
-- slots back. A read of that label returns a wrong word, the root bit
-- inverted and no parent, and P must cover it.
procedure fetch(x : reach_t; previous : fetch_t; var f : fetch_t);
var t : run_t;
    r : label_t;
begin
  undefine f;
  t := above(x);
  f.run := t;
  if t != 0 then
    if t = previous.run then
      r := previous.final;
      f.last := previous.last;
    else
      if has_parent[1 - row][t] then
        r := final[link_run[1 - row][t]];
      else
        r := link_label[1 - row][t];
      endif;
      undefine has_parent[1 - row][t];
      undefine link_run[1 - row][t];
      undefine link_label[1 - row][t];
      final[t] := r;
      f.last := last_run[1 - row][r] = t;
    endif;
    f.final := r;
    if equivalence_write & equivalence_address = r then
      f.root := !equivalence_root;
    else
      f.root := is_root[r];
      if !is_root[r] then f.parent := parent[r]; endif;
    endif;
  endif;
end;

-- ============================================================================
-- Stage 1: resolve one hop, F1 and P on the final root, root state read
-- ============================================================================
-- F1 takes the union of the decision three slots back, which the read did
-- not see. P takes the word written in the cycle of the read, by the
-- decision four slots back. Both test the final root itself, and F1 comes
-- first because its union is the later one.
procedure resolve(f : fetch_t; var s : slot_t);
var g : label_t;
begin
  clear_slot(s);
  if f.run != 0 then
    if f.final = forward_absorbed then
      g := forward_root;
    elsif pending_write & f.final = pending_address then
      if pending_root then g := f.final; else g := pending_parent; endif;
    elsif f.root then
      g := f.final;
    else
      g := f.parent;
    endif;
    assert root_bit(g) "one hop reaches a root";
    assert g = OVERFLOW | owner[g] = LIVE "resolved root is live";
    s.run := f.run;
    s.final := f.final;
    s.last := f.last;
    s.root := g;
    if !isundefined(stamp[g]) then
      s.key := key[g];
      s.stamp := stamp[g];
      s.flag := flag[g];
      s.joined := g != f.final | stamp[g] = row;
    else
      s.joined := g != f.final;
    endif;
  endif;
end;

-- ============================================================================
-- Stage 2: advance, statistics read, forwards of the decision two slots back
-- ============================================================================
-- The statistics word is read at the registered root, before the rename.
-- The run end of the decision two slots back is written to the same port
-- in this cycle, and a read of that label returns a wrong word, as the
-- simulation model of the table does. A must cover it.
procedure advance(r : slot_t; var s : slot_t);
begin
  s := r;
  if s.root != 0 then
    if record_write & s.root = forward_root then
      s.area := (forward_area + 1) % AREAS;
    elsif !isundefined(area[s.root]) then
      s.area := area[s.root];
    endif;

    if s.root = forward_absorbed then s.root := forward_root; endif;
    assert root_bit(s.root) "advanced root is a root";
    if s.root = forward_root then
      s.key := forward_key;
      s.stamp := row;
      s.flag := forward_flag;
      if RECORD_TAKE_A then s.area := forward_area; endif;
      s.joined := true;
    endif;
    if s.root = forward_flagged then s.flag := true; endif;
  endif;
end;

-- ============================================================================
-- Shadow check of the window against the true components
-- ============================================================================
procedure check_window(d : column_t);
var id : array [0..3] of shadow_t;
    rt : array [0..3] of label_t;
    component : array [0..3] of member_t;
begin
  if !tainted then
    if d >= 1 then id[0] := above_id(d - 1); else id[0] := 0; endif;
    id[1] := above_id(d);
    id[2] := above_id(d + 1);
    if d >= 2 & d - 1 <= COLUMNS then id[3] := shadow_row[d - 1]; else id[3] := 0; endif;
    rt[0] := north_west.root;
    rt[1] := north.root;
    rt[2] := north_east.root;
    if run_on then rt[3] := run_root; else rt[3] := 0; endif;
    for i : 0..3 do
      assert (id[i] = 0) = (rt[i] = 0) "window matches the image";
      assert rt[i] != OVERFLOW "no overflow label while untainted";
      if id[i] != 0 then component[i] := find(id[i]); endif;
    endfor;
    for i : 0..3 do
      for j : 0..3 do
        if i < j & id[i] != 0 & id[j] != 0 then
          assert (rt[i] = rt[j]) = (component[i] = component[j])
            "same root exactly for the same component";
        endif;
      endfor;
    endfor;
  endif;
end;

procedure shadow_pixel(d : active_t);
var first : shadow_t;
    m : shadow_t;
begin
  first := 0;
  for i : 0..3 do
    if i < 3 then m := above_id(d - 1 + i); elsif d >= 2 then m := shadow_row[d - 1]; else m := 0; endif;
    if i < 3 & m != 0 then shadow_continued[m] := true; endif;
    if m != 0 then
      m := find(m);
      if first = 0 then
        first := m;
      elsif m != first then
        shadow_link[m] := first;
        shadow_area[first] := (shadow_area[first] + shadow_area[m]) % AREAS;
        undefine shadow_area[m];
      endif;
    endif;
  endfor;
  if first = 0 then
    first := RUNS + 1 + shadow_new;
    shadow_new := shadow_new + 1;
    shadow_area[first] := 0;
  endif;
  shadow_area[first] := (shadow_area[first] + 1) % AREAS;
  shadow_row[d] := first;
end;

-- ============================================================================
-- Decision stage
-- ============================================================================
procedure update_slots(old : label_t; new : label_t; refresh : boolean);
begin
  if north_west.root = old then
    north_west.root := new;
    if refresh then
      north_west.key := run_key; north_west.stamp := row;
      north_west.flag := run_flag; north_west.area := accumulator;
      north_west.joined := true;
    endif;
  endif;
  if north.root = old then
    north.root := new;
    if refresh then
      north.key := run_key; north.stamp := row;
      north.flag := run_flag; north.area := accumulator;
      north.joined := true;
    endif;
  endif;
  if north_east.root = old then
    north_east.root := new;
    if refresh then
      north_east.key := run_key; north_east.stamp := row;
      north_east.flag := run_flag; north_east.area := accumulator;
      north_east.joined := true;
    endif;
  endif;
end;

procedure start_run();
var join : label_t;
    near : boolean;
    fresh : boolean;
    s : slot_t;
begin
  assert runs < RUNS "run index in range";
  runs := runs + 1;
  run_index := runs;
  join := 0;
  near := false;
  if north_west.root = OVERFLOW then near := true; elsif north_west.root != 0 then join := north_west.root; s := north_west; endif;
  if north.root = OVERFLOW then near := true; elsif north.root != 0 & join = 0 then join := north.root; s := north; endif;
  if north_east.root = OVERFLOW then near := true; elsif north_east.root != 0 & join = 0 then join := north_east.root; s := north_east; endif;

  fresh := false;
  if join = 0 then
    if near then
      join := OVERFLOW;
    elsif free_count > 0 then
      join := fifo[fifo_head];
      fifo_head := (fifo_head + 1) % LABELS;
      fifo_count := fifo_count - 1;
      free_count := free_count - 1;
      assert owner[join] = FREE "allocated label was free";
      assert age[join] = QUARANTINE + 1 "label quarantined for Q lines after the line it was freed in";
      owner[join] := LIVE;
      undefine age[join];
      fresh := true;
    else
      join := OVERFLOW;
      fresh := !overflow_live;
    endif;
  endif;

  -- the overflow label keeps its root state in registers
  if join = OVERFLOW & !fresh then
    s.key := key[OVERFLOW];
    s.stamp := stamp[OVERFLOW];
    s.flag := true;
    s.area := area[OVERFLOW];
  endif;

  if fresh then
    register_equivalence(join, true, 0);
    run_flag := join = OVERFLOW;
    if join = OVERFLOW then overflow_live := true; tainted := true; endif;
    accumulator := 0;
    run_has_parent := false;
    undefine run_parent;
    run_key := run_index;
  else
    accumulator := s.area;
    run_flag := s.flag;
    if s.stamp = row then
      run_has_parent := true;
      run_parent := s.key;
      run_key := s.key;
    else
      run_has_parent := false;
      undefine run_parent;
      run_key := run_index;
    endif;
  endif;

  if near & join != OVERFLOW then run_flag := true; tainted := true; endif;
  run_root := join;
  if !run_has_parent then run_first := join; else undefine run_first; endif;
  run_on := true;
end;

procedure merge(d : column_t);
var other : label_t;
    survivor : label_t;
    absorbed : label_t;
begin
  other := north_east.root;
  if run_root = OVERFLOW | other = OVERFLOW then
    tainted := true;
    if run_root = OVERFLOW then
      flag[other] := true;
      key[other] := north_east.key;
      stamp[other] := north_east.stamp;
      if north_west.root = other then north_west.flag := true; endif;
      if north.root = other then north.flag := true; endif;
      north_east.flag := true;
      forward_flagged := other;
    else
      run_flag := true;
    endif;
    return;
  endif;

  assert !(north_east.stamp = row & north_east.key = run_key) "distinct regions have distinct leftmost runs";
  if north_east.stamp = row & north_east.key < run_key then
    survivor := other;
    absorbed := run_root;
    if run_key = run_index then
      run_has_parent := true;
      run_parent := north_east.key;
      undefine run_first;
    else
      assert !has_parent[row][run_key] "leftmost run has no parent";
      has_parent[row][run_key] := true;
      link_run[row][run_key] := north_east.key;
      undefine link_label[row][run_key];
    endif;
    run_key := north_east.key;
  else
    survivor := run_root;
    absorbed := other;
    if north_east.stamp = row then
      assert !has_parent[row][north_east.key] "leftmost run has no parent";
      has_parent[row][north_east.key] := true;
      link_run[row][north_east.key] := run_key;
      undefine link_label[row][north_east.key];
    endif;
  endif;
  accumulator := (accumulator + north_east.area) % AREAS;
  run_flag := run_flag | north_east.flag;

  note_event(UNION_EVENT);
  register_equivalence(absorbed, false, survivor);
  undefine last_run[row][absorbed];
  release(absorbed);
  run_root := survivor;
  forward_absorbed := absorbed;
  update_slots(absorbed, survivor, false);
end;

procedure end_run();
begin
  has_parent[row][run_index] := run_has_parent;
  if run_has_parent then
    link_run[row][run_index] := run_parent;
    undefine link_label[row][run_index];
  else
    link_label[row][run_index] := run_first;
    undefine link_run[row][run_index];
  endif;
  last_run[row][run_root] := run_index;
  -- the old word is dead until the write lands, a read of it collides
  record_write := true;
  undefine area[run_root];
  key[run_root] := run_key;
  stamp[run_root] := row;
  flag[run_root] := run_flag;
  update_slots(run_root, run_root, true);
  forward_root := run_root;
  forward_key := run_key;
  forward_flag := run_flag;
  forward_area := accumulator;
  run_on := false;
  undefine run_index;
  undefine run_root;
  undefine run_first;
  undefine run_has_parent;
  undefine run_parent;
  undefine run_key;
  undefine run_flag;
  undefine accumulator;
end;

procedure close(d : column_t);
var f : label_t;
    k : above_id_t;
begin
  f := north_west.root;
  assert f = north_west.final "a region that was not continued still has its own root";
  note_event(CLOSE_EVENT);
  k := above_id(d - 1);
  assert k != 0 "close on an above pixel";
  if !tainted then
    assert !shadow_continued[k] "closed region did not continue";
    assert !shadow_closed[k] "region closes once";
    assert shadow_above_area[k] = north_west.area "closed area matches";
  endif;
  shadow_closed[k] := true;
  if f = OVERFLOW then
    overflow_live := false;
    undefine key[f]; undefine stamp[f]; undefine flag[f]; undefine area[f];
  else
    release(f);
  endif;
end;

procedure decide(d : column_t; pixel : boolean);
var set : boolean;
begin
  -- forward the previous decision into the entering above pixel
  north_east := advanced;
  if north_east.root != 0 then
    if north_east.root = forward_absorbed then north_east.root := forward_root; endif;
    if north_east.root = forward_root then
      north_east.key := forward_key;
      north_east.stamp := row;
      north_east.flag := forward_flag;
      north_east.area := forward_area;
      north_east.joined := true;
    endif;
    if north_east.root = forward_flagged then north_east.flag := true; endif;
  endif;
  forward_absorbed := 0;
  forward_flagged := 0;
  forward_root := 0;
  undefine forward_key;
  undefine forward_flag;
  undefine forward_area;

  check_window(d);
  last_event := NO_EVENT;

  set := pixel & d >= 1 & d <= COLUMNS;
  if set then
    shadow_pixel(d);
    if !run_on then start_run(); endif;
    if north_east.root != 0 & north_east.root != run_root then merge(d); endif;
    accumulator := (accumulator + 1) % AREAS;
    row_buffer[d] := run_index;
    -- slots of the run's own region drop their copy, the run registers hold it
    if north_west.root = run_root then
      north_west.joined := true;
      undefine north_west.key; undefine north_west.stamp; undefine north_west.flag; undefine north_west.area;
    endif;
    if north.root = run_root then
      north.joined := true;
      undefine north.key; undefine north.stamp; undefine north.flag; undefine north.area;
    endif;
    if north_east.root = run_root then
      north_east.joined := true;
      undefine north_east.key; undefine north_east.stamp; undefine north_east.flag; undefine north_east.area;
    endif;
    forward_root := run_root;
    forward_key := run_key;
    forward_flag := run_flag;
    forward_area := accumulator;
  else
    if d >= 1 & d <= COLUMNS then
      row_buffer[d] := 0;
      shadow_row[d] := 0;
    endif;
    if run_on then end_run(); endif;
  endif;

  -- close when the last above run of a region has passed uncontinued
  if north_west.run != 0 & north.run = 0 & north_west.last & !north_west.joined then
    close(d);
  endif;
  last_event := NO_EVENT;
end;

-- ============================================================================
-- End of line
-- ============================================================================
procedure end_of_line();
var f : array [run_id_t] of label_t;
    found : boolean;
    released : count_t;
    map : array [member_t] of above_id_t;
    next : above_id_t;
    m : member_t;
    component : array [active_t] of member_t;
    clean : boolean;
begin
  -- every region that did not continue has closed
  if !tainted then
    for k : prior_t do
      if exists x : active_t do shadow_above[x] = k endexists & !shadow_continued[k] then
        assert shadow_closed[k] "uncontinued region closed";
      endif;
    endfor;
  endif;

  -- no label leaks: every live label is the final root of a run of this row
  undefine f;
  for t : run_id_t do
    if t <= runs then
      if has_parent[row][t] then f[t] := f[link_run[row][t]]; else f[t] := link_label[row][t]; endif;
      assert root_bit(f[t]) "final is a root";
    endif;
  endfor;
  for l : real_t do
    if (l = OVERFLOW & overflow_live) | (l != OVERFLOW & owner[l] = LIVE) then
      found := false;
      for t : run_id_t do
        if t <= runs then
          if f[t] = l then found := true; endif;
        endif;
      endfor;
      assert found "live label belongs to a region of this row";
    endif;
  endfor;

  -- line end: release the count due, write this line's count into the ring
  write_record();
  write_equivalence();
  if ring_warm then released := ring_held; else released := 0; endif;
  for i : position_t do
    if i >= free_count & i < free_count + released then
      owner[fifo[(fifo_head + i) % LABELS]] := FREE;
    endif;
  endfor;
  free_count := free_count + released;

  -- A free of the last slot would be counted in this cycle, and the line
  -- end drops it, as the core does.
  ring[ring_pointer] := freed_in_line;
  freed_in_line := 0;
  freed_now := 0;
  ring_pointer := ring_due;
  ring_due := (ring_due + 1) % (QUARANTINE + 1);
  ring_warm := lines_done + 1 >= QUARANTINE;
  if lines_done != QUARANTINE then lines_done := lines_done + 1; endif;

  -- ring fetch in the next cycle, copy in the one after
  ring_word := ring[ring_due];
  ring_held := ring_word;
  undefine ring[ring_pointer];

  for l : ordinary_t do
    if owner[l] != LIVE then
      if age[l] <= QUARANTINE then age[l] := age[l] + 1; endif;
      undefine parent[l];
      undefine is_root[l];
      undefine last_run[row][l];
    endif;
  endfor;
  if !overflow_live then undefine last_run[row][OVERFLOW]; endif;

  -- exactly the labels freed Q or more lines ago are free
  for i : position_t do
    if i < fifo_count then
      assert (i < free_count) = (age[fifo[(fifo_head + i) % LABELS]] = QUARANTINE + 1)
        "quarantine ends exactly Q lines after the line of the free";
    endif;
  endfor;

  -- shadow: renumber this row's components for the next row
  undefine map;
  undefine component;
  next := 0;
  for x : active_t do
    if shadow_row[x] != 0 then
      m := find(shadow_row[x]);
      component[x] := m;
      if isundefined(map[m]) then
        next := next + 1;
        map[m] := next;
      endif;
    endif;
  endfor;
  undefine shadow_above_area;
  for x : active_t do
    if shadow_row[x] = 0 then
      shadow_above[x] := 0;
    else
      m := component[x];
      shadow_above[x] := map[m];
      shadow_above_area[map[m]] := shadow_area[m];
    endif;
  endfor;
  undefine shadow_row;
  undefine shadow_area;
  for i : member_t do shadow_link[i] := i; endfor;
  for k : prior_t do
    if !isundefined(shadow_above_area[k]) then shadow_area[k] := shadow_above_area[k]; endif;
    shadow_continued[k] := false;
    shadow_closed[k] := false;
  endfor;
  shadow_new := 0;

  -- an overflow episode ends once no flagged region is open
  clean := !overflow_live;
  for l : ordinary_t do
    if owner[l] = LIVE then
      if flag[l] then clean := false; endif;
    endif;
  endfor;
  if clean then tainted := false; endif;

  -- swap banks, prime the pipeline for the next row
  row := 1 - row;
  undefine has_parent[row];
  undefine link_run[row];
  undefine link_label[row];
  undefine last_run[row];
  undefine final;
  runs := 0;
  column := 0;
  clear_slot(north_west);
  clear_slot(north);
  clear_slot(north_east);
  forward_absorbed := 0;
  forward_flagged := 0;
  forward_root := 0;
  undefine forward_key;
  undefine forward_flag;
  undefine forward_area;
  clear_fetch(fetched);
  fetch(1, fetched, fetched);
  resolve(fetched, resolved);
  fetch(2, fetched, fetched);
  advance(resolved, advanced);
  resolve(fetched, resolved);
  fetch(3, fetched, fetched);
end;

-- ============================================================================
-- One pixel slot
-- ============================================================================
procedure slot(pixel : boolean);
var next_fetched : fetch_t;
    next_resolved : slot_t;
    next_advanced : slot_t;
begin
  fetch(column + 4, fetched, next_fetched);
  resolve(fetched, next_resolved);
  advance(resolved, next_advanced);

  write_record();
  write_equivalence();
  freed_in_line := freed_in_line + freed_now;
  freed_now := 0;

  decide(column, pixel);
  north_west := north;
  north := north_east;
  clear_slot(north_east);
  advanced := next_advanced;
  resolved := next_resolved;
  fetched := next_fetched;
  column := column + 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  undefine parent;
  undefine is_root;
  undefine key;
  undefine stamp;
  undefine flag;
  undefine area;
  undefine last_run;
  undefine has_parent;
  undefine link_run;
  undefine link_label;
  undefine final;
  for x : active_t do row_buffer[x] := 0; endfor;
  for i : position_t do fifo[i] := i + 1; endfor;
  fifo_head := 0;
  fifo_count := LABELS;
  free_count := LABELS;
  overflow_live := false;
  for l : ordinary_t do owner[l] := FREE; age[l] := QUARANTINE + 1; endfor;

  undefine ring;
  ring_pointer := 0;
  ring_due := 1;
  undefine ring_word;
  undefine ring_held;
  ring_warm := false;
  lines_done := 0;
  freed_now := 0;
  freed_in_line := 0;

  row := 0;
  runs := 0;
  run_on := false;
  undefine run_index; undefine run_root; undefine run_first; undefine run_has_parent;
  undefine run_parent; undefine run_key; undefine run_flag; undefine accumulator;

  last_event := NO_EVENT;
  tainted := false;
  for x : active_t do shadow_above[x] := 0; endfor;
  undefine shadow_above_area;
  undefine shadow_row;
  for i : member_t do shadow_link[i] := i; endfor;
  undefine shadow_area;
  shadow_new := 0;
  for k : prior_t do shadow_continued[k] := false; shadow_closed[k] := false; endfor;

  column := 0;
  clear_slot(north_west);
  clear_slot(north);
  clear_slot(north_east);
  forward_absorbed := 0;
  forward_flagged := 0;
  forward_root := 0;
  undefine forward_key; undefine forward_flag; undefine forward_area;
  record_write := false;
  equivalence_write := false;
  undefine equivalence_address; undefine equivalence_root; undefine equivalence_parent;
  pending_write := false;
  undefine pending_address; undefine pending_root; undefine pending_parent;
  clear_fetch(fetched);
  clear_slot(resolved);
  clear_slot(advanced);
end;

-- ============================================================================
-- Transitions: one active slot per clock, then the line end
-- ============================================================================
-- The idle slots after the last active column, the line end and the idle
-- slot 0 of the next line are one step, because nothing in them is chosen.
ruleset pixel : boolean do
  rule "pixel slot"
    column <= COLUMNS & (!pixel | column >= 1)
  ==>
  begin
    slot(pixel);
  end;
endruleset;

rule "end of line"
  column = COLUMNS + 1
==>
begin
  for x := COLUMNS + 1 to LAST_SLOT do slot(false); endfor;
  end_of_line();
  slot(false);
end;

-- ============================================================================
-- Invariants
-- ============================================================================
invariant "free list and quarantine hold every label that is not live, once"
  fifo_count + live_count() = LABELS &
  free_count <= fifo_count &
  forall i : position_t do
    i < fifo_count ->
      (owner[fifo[(fifo_head + i) % LABELS]] = (i < free_count ? FREE : QUARANTINED))
  endforall &
  forall i : position_t do
    forall j : position_t do
      (i < j & j < fifo_count) ->
        fifo[(fifo_head + i) % LABELS] != fifo[(fifo_head + j) % LABELS]
    endforall
  endforall;

invariant "a live label is a root"
  forall l : ordinary_t do owner[l] = LIVE -> root_bit(l) endforall;

invariant "the current run holds a live root"
  run_on -> (run_root = OVERFLOW | owner[run_root] = LIVE);
