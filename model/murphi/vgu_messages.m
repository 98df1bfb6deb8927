-- SIZES
const
  LANES: 2;
  HALVES: 2;
  HALF_REGS: 2;                  -- registers a half holds, four in the unit
  WORDS: 4;                      -- words a bank
  WINDOW: 2;                     -- REORDER_DEPTH
  QUEUE: 2;                      -- write queue entries a lane
  LIVE_MAX: 2;                   -- gathers accepted and not complete
  NUMBERS: 4;                    -- gather numbers count modulo 2 x LIVE_MAX
  COUNT_MAX: 3;                  -- largest index count the sequencer sends
  SOURCE_MAX: 4;                 -- largest N the sequencer configures
  BOTH_LAYOUTS: false;           -- also S = 2 with R = 1 besides S = 1 with R = 2
  ONE_PER_ROW: true;             -- indices name one element of each row, or none
  PLAN_AHEAD: 2;                 -- gathers the lanes may see before completion
  OUT_OF_RANGE: 8;               -- stands for every index at or above N
  IN_FLIGHT: 4;                  -- port, window and result register of a lane

-- SWITCHES
  EARLY_RELEASE: false;          -- release a half once its indices have departed
  CHECK_OWNER: true;             -- rows land only in a half filling for their gather
  WRITE_WAITS_FOR_INDEX: false;  -- a lane holds its writes while an index waits
  BAD_PACKETS: true;             -- sequencer also sends packets that are rejected

-- TYPES
type
  lane_t: 0..LANES-1;
  half_t: 0..HALVES-1;
  gather_t: 0..NUMBERS-1;
  slice_t: 1..2;                 -- S, elements a lane holds of one register
  regs_t: 1..2;                  -- R
  count_t: 0..COUNT_MAX;
  element_t: 0..OUT_OF_RANGE;
  source_row_t: 0..3;            -- row of a source, R x S at most 4
  word_t: 0..WORDS-1;
  mark_t: 0..WORDS;
  queue_count_t: 0..QUEUE;
  window_count_t: 0..WINDOW;
  slot_t: 0..WINDOW-1;
  age_t: 0..IN_FLIGHT-1;

  half_state_t: enum { FREE, FILLING, FULL };

  config_t: record
    slice: slice_t;
    regs: regs_t;
  end;

  -- a buffer word or a result, abstracted to the writing gather and element
  data_t: record
    zero: boolean;
    gather: gather_t;
    element: element_t;
  end;

  -- an index with what the lane knows of it
  index_t: record
    element: element_t;
    gather: gather_t;
    age: age_t;                  -- indices of the lane sent ahead of it and not yet returned
  end;

  entry_t: record
    index: index_t;
    tag: gather_t;               -- gather number given at decode
    departed: boolean;
    data: data_t;
  end;

  plan_t: record
    planned: boolean;
    config: config_t;
    count: count_t;
  end;

  gather_entry_t: record
    live: boolean;
    config: config_t;
    count: count_t;
  end;

  half_context_t: record
    state: half_state_t;
    owner: gather_t;
    watermark: mark_t;
    word: array [word_t] of array [lane_t] of data_t;
  end;

  lane_state_t: record
    write_gather: gather_t;      -- lane side
    write_count: source_row_t;
    index_gather: gather_t;
    index_count: count_t;
    queue: array [0..QUEUE-1] of data_t;    -- unit side
    queue_count: queue_count_t;
    port_valid: boolean;
    port: index_t;
    decode_gather: gather_t;
    decode_count: count_t;
    window: array [slot_t] of entry_t;
    window_count: window_count_t;
    result_valid: boolean;
    result: entry_t;
  end;

-- STATE
var
  plan: array [gather_t] of plan_t;
  plan_next: gather_t;
  sequencer_next: gather_t;
  report_next: gather_t;

  config: config_t;
  table: array [gather_t] of gather_entry_t;
  gather_next: gather_t;
  gather_oldest: gather_t;
  live_count: 0..LIVE_MAX;
  reject_waiting: boolean;
  reject_gather: gather_t;       -- sequencer_next when the rejected packet went out

  half: array [half_t] of half_context_t;
  fill_gather: gather_t;          -- gather being filled, or the next to fill
  fill_row: source_row_t;
  fill_active: boolean;
  fill_half: half_t;
  row_valid: boolean;             -- rotated row register
  row_half: half_t;
  row_word: word_t;
  row_gather: gather_t;           -- check only
  row_data: array [lane_t] of data_t;

  lane: array [lane_t] of lane_state_t;

-- LAYOUT
function elements(c: config_t): 0..8;
begin
  return c.slice * LANES * c.regs;
end;

function rows(c: config_t): 1..4;
begin
  return c.slice * c.regs;
end;

function both_halves(c: config_t): boolean;
begin
  return c.regs > HALF_REGS;
end;

-- rows of the source in one half
function half_rows(c: config_t): mark_t;
begin
  return (both_halves(c) ? HALF_REGS : c.regs) * c.slice;
end;

function share(c: config_t; count: count_t; l: lane_t): count_t;
var
  register_elements: 2..4;
  rest: -4..4;
begin
  register_elements := c.slice * LANES;
  rest := count % register_elements - l * c.slice;
  if rest < 0 then rest := 0; endif;
  if rest > c.slice then rest := c.slice; endif;
  return (count / register_elements) * c.slice + rest;
end;

function source_element(c: config_t; l: lane_t; j: source_row_t): element_t;
begin
  return (j / c.slice) * c.slice * LANES + l * c.slice + j % c.slice;
end;

function element_row(c: config_t; k: element_t): source_row_t;
begin
  return (k / (c.slice * LANES)) * c.slice + k % c.slice;
end;

function element_lane(c: config_t; k: element_t): lane_t;
begin
  return (k % (c.slice * LANES)) / c.slice;
end;

-- half of a two-half source that holds the element, 0 for a one-half source
function element_pass(c: config_t; k: element_t): 0..1;
begin
  return element_row(c, k) / half_rows(c);
end;

function element_word(c: config_t; k: element_t): word_t;
begin
  return element_row(c, k) % half_rows(c);
end;

-- the element of each row that the lanes name when ONE_PER_ROW is set
function representative(c: config_t; k: element_t): boolean;
var
  row: source_row_t;
begin
  row := element_row(c, k);
  return k = source_element(c, row % LANES, row);
end;

function passed(a: gather_t; g: gather_t): boolean;
var
  distance: 0..NUMBERS-1;
begin
  distance := (a + NUMBERS - g) % NUMBERS;
  return distance >= 1 & distance <= LIVE_MAX;
end;

function next_gather(g: gather_t): gather_t;
begin
  return (g + 1) % NUMBERS;
end;

function in_flight(l: lane_t): 0..IN_FLIGHT;
begin
  return (lane[l].port_valid ? 1 : 0) + lane[l].window_count + (lane[l].result_valid ? 1 : 0);
end;

-- LANE POINTERS
function issue_pointer(l: lane_t): gather_t;
begin
  for i: slot_t do
    if i < lane[l].window_count then
      if !lane[l].window[i].departed then
        return lane[l].window[i].tag;
      endif;
    endif;
  endfor;
  return lane[l].decode_gather;
end;

function retire_pointer(l: lane_t): gather_t;
begin
  if lane[l].result_valid then
    return lane[l].result.tag;
  elsif lane[l].window_count > 0 then
    return lane[l].window[0].tag;
  else
    return lane[l].decode_gather;
  endif;
end;

function index_waiting(l: lane_t): boolean;
begin
  return lane[l].port_valid
       & plan[lane[l].index_gather].planned
       & lane[l].index_count
         < share(plan[lane[l].index_gather].config, plan[lane[l].index_gather].count, l);
end;

function sequencer_ready(): boolean;
begin
  return live_count < LIVE_MAX & !reject_waiting;
end;

-- A source of up to HALF_REGS registers owns one half. A larger one owns both and fills
-- half 0 first, so part p of it sits in half p.
function owns(h: half_t; g: gather_t; p: 0..1): boolean;
begin
  if half[h].state = FREE then
    return false;
  elsif half[h].owner != g then
    return false;
  elsif both_halves(table[g].config) then
    return h = p;
  else
    return true;
  endif;
end;

-- a lane moves past a gather in which its share is 0 without an index
procedure lane_skip_empty_shares(l: lane_t);
begin
  while plan[lane[l].index_gather].planned
      & share(plan[lane[l].index_gather].config, plan[lane[l].index_gather].count, l)
        = lane[l].index_count do
    lane[l].index_gather := next_gather(lane[l].index_gather);
    lane[l].index_count := 0;
  endwhile;
end;

procedure skip_empty_shares(l: lane_t);
begin
  while table[lane[l].decode_gather].live
      & share(table[lane[l].decode_gather].config, table[lane[l].decode_gather].count, l) = 0 do
    lane[l].decode_gather := next_gather(lane[l].decode_gather);
  endwhile;
end;

-- GUARDS
function can_plan(): boolean;
begin
  return (plan_next + NUMBERS - report_next) % NUMBERS < PLAN_AHEAD
       & (sequencer_next = plan_next
          | exists l: lane_t do lane[l].write_gather = plan_next | lane[l].index_gather = plan_next endexists);
end;

function can_send_config(): boolean;
begin
  return plan[sequencer_next].planned & plan[sequencer_next].config != config & sequencer_ready();
end;

function can_send_gather(): boolean;
begin
  return plan[sequencer_next].planned & plan[sequencer_next].config = config & sequencer_ready();
end;

function can_write(l: lane_t): boolean;
begin
  return plan[lane[l].write_gather].planned
       & lane[l].queue_count < QUEUE
       & !(WRITE_WAITS_FOR_INDEX & index_waiting(l));
end;

function can_send_index(l: lane_t): boolean;
begin
  return plan[lane[l].index_gather].planned
       & lane[l].index_count
         < share(plan[lane[l].index_gather].config, plan[lane[l].index_gather].count, l)
       & !lane[l].port_valid;
end;

function can_read(l: lane_t; i: slot_t): boolean;
begin
  if i >= lane[l].window_count then return false; endif;
  if lane[l].window[i].departed then return false; endif;
  alias e: lane[l].window[i] do
    return exists h: half_t do
             owns(h, e.tag, element_pass(table[e.tag].config, e.index.element))
             & half[h].watermark > element_word(table[e.tag].config, e.index.element)
           endexists;
  endalias;
end;

function progress_possible(): boolean;
begin
  return can_plan() | can_send_config() | can_send_gather() | reject_waiting
       | exists l: lane_t do can_write(l) | can_send_index(l) | lane[l].result_valid endexists;
end;

-- UNIT
-- The unit takes every step as soon as it can, inside the message that enabled it. Its own
-- timing is left to the pipeline model. Here the lanes and the sequencer alone choose the
-- order of events, which keeps the interleavings to the ones the ports can create.
procedure decode(l: lane_t; var changed: boolean);
var
  g: gather_t;
begin
  g := lane[l].decode_gather;
  if lane[l].port_valid & table[g].live & lane[l].window_count < WINDOW then
    assert lane[l].port.gather = g "index assigned to another gather";
    alias e: lane[l].window[lane[l].window_count] do
      e.index := lane[l].port;
      e.tag := g;
      if lane[l].port.element >= elements(table[g].config) then
        e.departed := true;
        e.data.zero := true;
        undefine e.data.gather;
        undefine e.data.element;
      else
        e.departed := false;
        undefine e.data;
      endif;
    endalias;
    lane[l].window_count := lane[l].window_count + 1;
    lane[l].port_valid := false;
    undefine lane[l].port;

    lane[l].decode_count := lane[l].decode_count + 1;
    if lane[l].decode_count = share(table[g].config, table[g].count, l) then
      lane[l].decode_count := 0;
      lane[l].decode_gather := next_gather(g);
      skip_empty_shares(l);
    endif;
    changed := true;
  endif;
end;

procedure load_result(l: lane_t; var changed: boolean);
begin
  if !lane[l].result_valid & lane[l].window_count > 0 then
    if lane[l].window[0].departed then
      lane[l].result := lane[l].window[0];
      lane[l].result_valid := true;
      for i: slot_t do
        if i + 1 < lane[l].window_count then
          lane[l].window[i] := lane[l].window[i + 1];
        endif;
      endfor;
      lane[l].window_count := lane[l].window_count - 1;
      undefine lane[l].window[lane[l].window_count];
      changed := true;
    endif;
  endif;
end;

-- A popped row waits one step in the row register, as it does for one edge in the unit, so
-- that the next source can take a half in between.
procedure write_row(var changed: boolean);
begin
  if !row_valid then return; endif;

  if CHECK_OWNER then
    assert half[row_half].state = FILLING "row written into a half that is not filling";
    assert half[row_half].owner = row_gather "row written into a half owned by another gather";
    assert half[row_half].watermark = row_word "row written out of order";
  endif;

  for l: lane_t do
    half[row_half].word[row_word][l] := row_data[l];
  endfor;

  -- only a filling half counts rows; the others are reached with CHECK_OWNER off
  if half[row_half].state = FILLING then
    half[row_half].watermark := half[row_half].watermark + 1;
    if half[row_half].watermark = half_rows(table[half[row_half].owner].config) then
      half[row_half].state := FULL;
    endif;
  endif;

  row_valid := false;
  undefine row_half;
  undefine row_word;
  undefine row_gather;
  undefine row_data;
  changed := true;
end;

procedure pop_row(var changed: boolean);
var
  c: config_t;
begin
  if !fill_active | row_valid then return; endif;
  for l: lane_t do
    if lane[l].queue_count = 0 then return; endif;
  endfor;

  c := table[fill_gather].config;
  row_valid := true;
  row_half := fill_half;
  row_word := fill_row % half_rows(c);
  row_gather := fill_gather;
  for l: lane_t do
    row_data[l] := lane[l].queue[0];
    for i := 1 to QUEUE - 1 do
      lane[l].queue[i - 1] := lane[l].queue[i];
    endfor;
    undefine lane[l].queue[QUEUE - 1];
    lane[l].queue_count := lane[l].queue_count - 1;
  endfor;

  if fill_row + 1 = rows(c) then
    fill_row := 0;
    fill_gather := next_gather(fill_gather);
    fill_active := false;
    undefine fill_half;
  else
    fill_row := fill_row + 1;
    if fill_row % half_rows(c) = 0 then
      fill_half := 1;
    endif;
  endif;
  changed := true;
end;

-- The entries of a window are read in any order once eligible.
procedure read(l: lane_t; i: slot_t; var changed: boolean);
var
  word: word_t;
  source_lane: lane_t;
begin
  if !can_read(l, i) then return; endif;

  alias e: lane[l].window[i] do
    word := element_word(table[e.tag].config, e.index.element);
    source_lane := element_lane(table[e.tag].config, e.index.element);
    for h: half_t do
      if owns(h, e.tag, element_pass(table[e.tag].config, e.index.element)) then
        if isundefined(half[h].word[word][source_lane].gather) then
          error "read returned a word left from an earlier owner of the half";
        endif;
        e.data := half[h].word[word][source_lane];
      endif;
    endfor;
    e.departed := true;
  endalias;
  changed := true;
end;

procedure release(h: half_t; var changed: boolean);
begin
  if half[h].state != FREE
     & (EARLY_RELEASE | half[h].state = FULL)
     & forall l: lane_t do passed(issue_pointer(l), half[h].owner) endforall then
    half[h].state := FREE;
    undefine half[h].owner;
    undefine half[h].watermark;
    -- contents are dropped to keep the state count down, but kept in the early release
    -- variant so that its trace shows whose element a read returned
    if !EARLY_RELEASE then
      undefine half[h].word;
    endif;
    changed := true;
  endif;
end;

-- The next source takes its half when the fill reaches it: the lower free half, or both
-- halves once both are free for a gather of twice HALF_REGS.
procedure start_fill(var changed: boolean);
var
  c: config_t;
begin
  if fill_active | !table[fill_gather].live then return; endif;
  c := table[fill_gather].config;
  if both_halves(c) then
    if half[0].state != FREE | half[1].state != FREE then return; endif;
    fill_half := 0;
  elsif half[0].state = FREE then
    fill_half := 0;
  elsif half[1].state = FREE then
    fill_half := 1;
  else
    return;
  endif;

  for h: half_t do
    if h = fill_half | both_halves(c) then
      half[h].state := FILLING;
      half[h].owner := fill_gather;
      half[h].watermark := 0;
    endif;
  endfor;
  fill_active := true;
  changed := true;
end;

procedure complete(var changed: boolean);
begin
  if table[gather_oldest].live
     & passed(fill_gather, gather_oldest)
     & forall l: lane_t do passed(retire_pointer(l), gather_oldest) endforall
     & forall h: half_t do !(half[h].state != FREE & half[h].owner = gather_oldest) endforall then
    -- report to the sequencer
    assert gather_oldest = report_next "completion reported out of acceptance order";
    if reject_waiting then
      assert passed(reject_gather, gather_oldest) "completion reported ahead of an earlier rejection";
    endif;
    undefine plan[report_next];
    plan[report_next].planned := false;
    report_next := next_gather(report_next);

    undefine table[gather_oldest];
    table[gather_oldest].live := false;
    gather_oldest := next_gather(gather_oldest);
    live_count := live_count - 1;
    changed := true;
  endif;
end;

-- Gather numbers are moved down after each completion so that the oldest unreported gather is
-- number 0. Every rule compares numbers only through passed(), which does not change when all
-- numbers move together, so this drops copies of the state that differ in numbering only.
function shifted(g: gather_t; shift: gather_t): gather_t;
begin
  return (g + NUMBERS - shift) % NUMBERS;
end;

procedure shift_data(var d: data_t; shift: gather_t);
begin
  if !isundefined(d.zero) then
    if !d.zero then
      d.gather := shifted(d.gather, shift);
    endif;
  endif;
end;

procedure shift_entry(var e: entry_t; shift: gather_t);
begin
  e.index.gather := shifted(e.index.gather, shift);
  e.tag := shifted(e.tag, shift);
  if e.departed then
    shift_data(e.data, shift);
  endif;
end;

procedure renumber();
var
  shift: gather_t;
  old_plan: array [gather_t] of plan_t;
  old_table: array [gather_t] of gather_entry_t;
begin
  shift := report_next;
  if shift = 0 then return; endif;

  old_plan := plan;
  old_table := table;
  for g: gather_t do
    plan[g] := old_plan[(g + shift) % NUMBERS];
    table[g] := old_table[(g + shift) % NUMBERS];
  endfor;
  plan_next := shifted(plan_next, shift);
  sequencer_next := shifted(sequencer_next, shift);
  report_next := 0;
  gather_next := shifted(gather_next, shift);
  gather_oldest := shifted(gather_oldest, shift);
  if reject_waiting then
    reject_gather := shifted(reject_gather, shift);
  endif;

  for h: half_t do
    if half[h].state != FREE then
      half[h].owner := shifted(half[h].owner, shift);
    endif;
    for w: word_t do
      for l: lane_t do
        shift_data(half[h].word[w][l], shift);
      endfor;
    endfor;
  endfor;
  fill_gather := shifted(fill_gather, shift);
  if row_valid then
    row_gather := shifted(row_gather, shift);
    for l: lane_t do
      shift_data(row_data[l], shift);
    endfor;
  endif;

  for l: lane_t do
    lane[l].write_gather := shifted(lane[l].write_gather, shift);
    lane[l].index_gather := shifted(lane[l].index_gather, shift);
    lane[l].decode_gather := shifted(lane[l].decode_gather, shift);
    for q := 0 to QUEUE - 1 do
      if q < lane[l].queue_count then
        shift_data(lane[l].queue[q], shift);
      endif;
    endfor;
    if lane[l].port_valid then
      lane[l].port.gather := shifted(lane[l].port.gather, shift);
    endif;
    for i: slot_t do
      if i < lane[l].window_count then
        shift_entry(lane[l].window[i], shift);
      endif;
    endfor;
    if lane[l].result_valid then
      shift_entry(lane[l].result, shift);
    endif;
  endfor;
end;

procedure settle();
var
  changed: boolean;
begin
  changed := true;
  while changed do
    changed := false;
    write_row(changed);
    pop_row(changed);
    for l: lane_t do
      decode(l, changed);
      for i: slot_t do
        read(l, i, changed);
      endfor;
      load_result(l, changed);
    endfor;
    for h: half_t do
      release(h, changed);
    endfor;
    start_fill(changed);
    complete(changed);
  endwhile;
  renumber();
end;

-- RESET
startstate
var
  c: config_t;
  k: element_t;
begin
  -- layout: every source slot is read back from the row and lane that wrote it
  for s: slice_t do
    for r: regs_t do
      c.slice := s;
      c.regs := r;
      for l: lane_t do
        for j := 0 to s * r - 1 do
          k := source_element(c, l, j);
          assert k < elements(c) & element_lane(c, k) = l
                 & element_pass(c, k) = j / half_rows(c) & element_word(c, k) = j % half_rows(c)
            "source layout does not invert";
        endfor;
      endfor;
    endfor;
  endfor;

  undefine plan;
  for g: gather_t do
    plan[g].planned := false;
  endfor;
  plan_next := 0;
  sequencer_next := 0;
  report_next := 0;

  config.slice := 1;
  config.regs := 1;
  undefine table;
  for g: gather_t do
    table[g].live := false;
  endfor;
  gather_next := 0;
  gather_oldest := 0;
  live_count := 0;
  reject_waiting := false;
  undefine reject_gather;

  undefine half;
  for h: half_t do
    half[h].state := FREE;
  endfor;
  fill_gather := 0;
  fill_row := 0;
  fill_active := false;
  undefine fill_half;
  row_valid := false;
  undefine row_half;
  undefine row_word;
  undefine row_gather;
  undefine row_data;

  undefine lane;
  for l: lane_t do
    lane[l].write_gather := 0;
    lane[l].write_count := 0;
    lane[l].index_gather := 0;
    lane[l].index_count := 0;
    lane[l].queue_count := 0;
    lane[l].port_valid := false;
    lane[l].decode_gather := 0;
    lane[l].decode_count := 0;
    lane[l].window_count := 0;
    lane[l].result_valid := false;
  endfor;
end;

-- PROGRAM
-- The program is chosen one gather at a time, when the sequencer or a lane first needs it.
ruleset s: slice_t; r: regs_t; c: 1..COUNT_MAX do
  rule "plan gather"
    can_plan() & c <= s * LANES * r & s * LANES * r <= SOURCE_MAX & (BOTH_LAYOUTS | s <= r)
  ==>
  begin
    plan[plan_next].planned := true;
    plan[plan_next].config.slice := s;
    plan[plan_next].config.regs := r;
    plan[plan_next].count := c;
    plan_next := next_gather(plan_next);
    for l: lane_t do
      lane_skip_empty_shares(l);
    endfor;
  endrule;
endruleset;

-- SEQUENCER
rule "sequencer sends CONFIG"
  can_send_config()
==>
begin
  config := plan[sequencer_next].config;
endrule;

rule "sequencer sends GATHER"
  can_send_gather()
==>
begin
  assert !table[gather_next].live "GATHER accepted over a live gather number";
  assert gather_next = sequencer_next "gather numbered out of acceptance order";
  table[gather_next].live := true;
  table[gather_next].config := config;
  table[gather_next].count := plan[sequencer_next].count;
  gather_next := next_gather(gather_next);
  live_count := live_count + 1;
  sequencer_next := next_gather(sequencer_next);
  for l: lane_t do
    skip_empty_shares(l);
  endfor;
  settle();
endrule;

rule "sequencer sends a rejected packet"
  BAD_PACKETS & sequencer_ready()
==>
begin
  reject_waiting := true;
  reject_gather := sequencer_next;
endrule;

rule "unit reports rejection"
  reject_waiting
==>
begin
  reject_waiting := false;
  undefine reject_gather;
endrule;

-- WRITES AND FILL
ruleset l: lane_t do
  rule "lane writes source element"
    can_write(l)
  ==>
  begin
    alias q: lane[l].queue[lane[l].queue_count] do
      q.zero := false;
      q.gather := lane[l].write_gather;
      q.element := source_element(plan[lane[l].write_gather].config, l, lane[l].write_count);
    endalias;
    lane[l].queue_count := lane[l].queue_count + 1;
    if lane[l].write_count + 1 = rows(plan[lane[l].write_gather].config) then
      lane[l].write_count := 0;
      lane[l].write_gather := next_gather(lane[l].write_gather);
    else
      lane[l].write_count := lane[l].write_count + 1;
    endif;
    settle();
  endrule;
endruleset;

-- INDICES
ruleset l: lane_t; k: element_t do
  rule "lane sends index"
    can_send_index(l)
    & (k = OUT_OF_RANGE
       | k < elements(plan[lane[l].index_gather].config)
         & (!ONE_PER_ROW | representative(plan[lane[l].index_gather].config, k)))
  ==>
  begin
    lane[l].port.element := k;
    lane[l].port.gather := lane[l].index_gather;
    lane[l].port.age := in_flight(l);
    lane[l].port_valid := true;
    lane[l].index_count := lane[l].index_count + 1;
    lane_skip_empty_shares(l);
    settle();
  endrule;
endruleset;

-- RESULTS
ruleset l: lane_t do
  rule "lane takes result"
    lane[l].result_valid
  ==>
  begin
    alias r: lane[l].result do
      assert r.index.age = 0 "result out of index order";
      if r.index.element = OUT_OF_RANGE then
        assert r.data.zero "out-of-range index returned data";
      else
        assert !r.data.zero "in-range index returned zero";
        assert r.data.gather = r.index.gather "read returned another gather's data";
        assert r.data.element = r.index.element "read returned another element";
      endif;
    endalias;
    lane[l].result_valid := false;
    undefine lane[l].result;

    if lane[l].port_valid then
      lane[l].port.age := lane[l].port.age - 1;
    endif;
    for i: slot_t do
      if i < lane[l].window_count then
        lane[l].window[i].index.age := lane[l].window[i].index.age - 1;
      endif;
    endfor;
    settle();
  endrule;
endruleset;

-- PROPERTIES
invariant "half owned by one gather at a time"
  half[0].state != FREE & half[1].state != FREE & half[0].owner = half[1].owner
  -> both_halves(table[half[0].owner].config);

invariant "owner of a half is live"
  forall h: half_t do half[h].state != FREE -> table[half[h].owner].live endforall;

-- Every step other than the rejection pair moves a gather forward, and without a completion
-- only a bounded number of such steps exist. A run without completions therefore ends in a
-- state where none is enabled, and this invariant rules such a state out.
invariant "no deadlock while work is outstanding"
  report_next != plan_next -> progress_possible();
