-- SIZES
const
  LANES: 2;
  HALVES: 2;
  HALF_BANKS: 2;                 -- banks in a half, one element of a row each
  BANKS: 4;
  WORDS: 2;                      -- words a bank, so rows a half
  DEPTH: 2;                      -- REORDER_DEPTH: issue window and reorder slots
  GATHERS: 3;
  ROWS_0: 2;                     -- R of each gather; S = 1, so a row is one register
  COUNT_0: 2;                    -- C of each gather
  ROWS_1: 1;
  COUNT_1: 1;
  ROWS_2: 1;
  COUNT_2: 1;
  FIRST_LANE: 0;                 -- lane each arbiter serves first after reset
  OUT_OF_RANGE: 4;               -- stands for every index at or above N
  NO_INDEX: 5;
  IN_FLIGHT: 4;                  -- port, slots and result register of a lane

-- SWITCHES
  FULL_WINDOW_OLDEST: true;      -- a full window presents only its oldest undeparted entry
  GRANT_SEEN_LATE: false;        -- the window sees its grant one cycle late
  OLDEST_COMPLETE_ANY: false;    -- result register takes the oldest of the complete slots
  LOAD_ON_READY_ONLY: false;     -- result register loads only while lane_result_ready is high

-- TYPES
type
  lane_t: 0..LANES-1;
  half_t: 0..HALVES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  mark_t: 0..WORDS;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  gather_t: 0..GATHERS-1;
  pointer_t: 0..GATHERS;         -- GATHERS once past the last gather
  element_t: 0..OUT_OF_RANGE;
  choice_t: 0..NO_INDEX;
  share_t: 0..2;
  age_t: 0..IN_FLIGHT-1;
  wait_t: 0..2;

  -- a word of the buffer, abstracted to the writing gather and element
  data_t: record
    zero: boolean;
    gather: gather_t;
    element: element_t;
  end;

  slot_entry_t: record
    valid: boolean;
    tag: gather_t;
    element: element_t;
    eligible: boolean;           -- computed a cycle ahead from the copies
    departed: boolean;           -- granted, or out of range
    zero_wait: wait_t;           -- out of range: edges until the slot completes
    complete: boolean;           -- data in the slot
    granted: boolean;            -- check only, set by every grant
    data: data_t;
    age: age_t;                  -- indices of the lane ahead of it not yet returned
  end;

  lane_state_t: record
    index_gather: pointer_t;     -- lane side
    index_count: share_t;
    index_ready: boolean;        -- unit side
    port_valid: boolean;
    port_element: element_t;
    port_gather: gather_t;
    port_age: age_t;
    decode_gather: pointer_t;
    decode_count: share_t;
    slot: array [slot_t] of slot_entry_t;
    head: slot_t;
    count: count_t;
    request_valid: boolean;
    request_slot: slot_t;
    late_grant: boolean;         -- GRANT_SEEN_LATE only
    late_slot: slot_t;
    select_valid: boolean;
    select_bank: bank_t;
    select_slot: slot_t;
    result_valid: boolean;
    result: slot_entry_t;
    issue_pointer: pointer_t;
    retire_pointer: pointer_t;
  end;

  half_context_t: record
    owned: boolean;
    owner: gather_t;
    watermark: mark_t;
  end;

-- STATE
var
  lane: array [lane_t] of lane_state_t;
  half: array [half_t] of half_context_t;
  copy: array [half_t] of half_context_t;  -- registered copies that the windows read
  memory: array [bank_t] of array [word_t] of data_t;
  read_data: array [bank_t] of data_t;     -- SRAM output in the cycle after a read
  last_grant: array [bank_t] of lane_t;    -- round-robin state
  fill_gather: pointer_t;                  -- gather being filled, or the next to fill
  fill_row: word_t;
  fill_active: boolean;
  fill_half: half_t;
  row_valid: boolean;                      -- rotated row register
  row_half: half_t;
  row_word: word_t;
  row_gather: gather_t;
  oldest: pointer_t;

-- PROGRAM
function source_rows(g: gather_t): mark_t;
begin
  switch g
    case 0: return ROWS_0;
    case 1: return ROWS_1;
    else return ROWS_2;
  endswitch;
end;

function index_count(g: gather_t): 0..4;
begin
  switch g
    case 0: return COUNT_0;
    case 1: return COUNT_1;
    else return COUNT_2;
  endswitch;
end;

function elements(g: gather_t): 0..4;
begin
  return source_rows(g) * LANES;
end;

function share(g: gather_t; l: lane_t): share_t;
begin
  return index_count(g) / LANES + (index_count(g) % LANES > l ? 1 : 0);
end;

-- LAYOUT
function element_row(k: element_t): word_t;
begin
  return k / LANES;
end;

-- lane l's element of row q sits in bank (q + l) mod 2 of the half, at word q
function element_bank(h: half_t; k: element_t): bank_t;
begin
  return h * HALF_BANKS + (element_row(k) + k % LANES) % HALF_BANKS;
end;

-- HELPERS
function passed(a: pointer_t; g: gather_t): boolean;
begin
  return a > g;
end;

function held(g: gather_t): boolean;
begin
  return exists h: half_t do half[h].owned & half[h].owner = g endexists;
end;

function half_of(g: gather_t): half_t;
var
  found: half_t;
begin
  for h: half_t do
    if half[h].owned then
      if half[h].owner = g then found := h; endif;
    endif;
  endfor;
  return found;
end;

-- eligibility as the copies give it: the gather owns a half and the word is below its watermark
function eligible_now(g: gather_t; k: element_t): boolean;
begin
  return exists h: half_t do
           copy[h].owned & copy[h].owner = g & copy[h].watermark > element_row(k)
         endexists;
end;

function position_slot(l: lane_t; p: count_t): slot_t;
begin
  return (lane[l].head + p) % DEPTH;
end;

function ready_entry(l: lane_t; s: slot_t): boolean;
begin
  if !lane[l].slot[s].valid then return false; endif;
  return !lane[l].slot[s].departed & lane[l].slot[s].eligible;
end;

function in_flight(l: lane_t): 0..IN_FLIGHT;
begin
  return (lane[l].port_valid ? 1 : 0) + lane[l].count + (lane[l].result_valid ? 1 : 0);
end;

function request_bank(l: lane_t): bank_t;
begin
  return element_bank(half_of(lane[l].slot[lane[l].request_slot].tag),
                      lane[l].slot[lane[l].request_slot].element);
end;

-- NEXT REQUEST
-- A granted entry has departed. After a grant the oldest eligible undeparted entry is
-- presented, after a loss the next one after the loser, wrapping, or the loser again.
-- A window that was full before the edge presents only its oldest undeparted entry.
procedure choose_request(l: lane_t; full: boolean; lost: boolean; lost_slot: slot_t);
var
  start: count_t;
  p: count_t;
  s: slot_t;
  found: boolean;
begin
  lane[l].request_valid := false;
  undefine lane[l].request_slot;

  if FULL_WINDOW_OLDEST & full then
    found := false;
    for q: slot_t do
      s := position_slot(l, q);
      if !found & lane[l].slot[s].valid then
        if !lane[l].slot[s].departed then
          found := true;
          if lane[l].slot[s].eligible then
            lane[l].request_valid := true;
            lane[l].request_slot := s;
          endif;
        endif;
      endif;
    endfor;
    return;
  endif;

  start := 0;
  if lost then
    start := ((lost_slot + DEPTH - lane[l].head) % DEPTH + 1) % lane[l].count;
  endif;
  for q: slot_t do
    if q < lane[l].count & !lane[l].request_valid then
      p := (start + q) % lane[l].count;
      s := position_slot(l, p);
      if ready_entry(l, s) then
        lane[l].request_valid := true;
        lane[l].request_slot := s;
      endif;
    endif;
  endfor;
end;

-- POINTERS
function issue_pointer(l: lane_t): pointer_t;
var
  s: slot_t;
begin
  for p: slot_t do
    if p < lane[l].count then
      s := position_slot(l, p);
      if !lane[l].slot[s].departed then
        return lane[l].slot[s].tag;
      endif;
    endif;
  endfor;
  return lane[l].decode_gather;
end;

function retire_pointer(l: lane_t): pointer_t;
begin
  if lane[l].result_valid then
    return lane[l].result.tag;
  elsif lane[l].count > 0 then
    return lane[l].slot[lane[l].head].tag;
  else
    return lane[l].decode_gather;
  endif;
end;

procedure skip_empty_shares(l: lane_t);
begin
  while lane[l].decode_gather < GATHERS & share(lane[l].decode_gather, l) = 0 do
    lane[l].decode_gather := lane[l].decode_gather + 1;
  endwhile;
end;

procedure lane_skip_empty_shares(l: lane_t);
begin
  while lane[l].index_gather < GATHERS & share(lane[l].index_gather, l) = lane[l].index_count do
    lane[l].index_gather := lane[l].index_gather + 1;
    lane[l].index_count := 0;
  endwhile;
end;

function finished(): boolean;
begin
  return oldest = GATHERS;
end;

-- RESET
-- Every gather is accepted at reset; the command channel is in the message model.
procedure reset();
begin
  undefine lane;
  for l: lane_t do
    lane[l].index_gather := 0;
    lane[l].index_count := 0;
    lane_skip_empty_shares(l);
    lane[l].index_ready := true;
    lane[l].port_valid := false;
    lane[l].decode_gather := 0;
    lane[l].decode_count := 0;
    skip_empty_shares(l);
    for s: slot_t do
      lane[l].slot[s].valid := false;
    endfor;
    lane[l].head := 0;
    lane[l].count := 0;
    lane[l].request_valid := false;
    lane[l].late_grant := false;
    lane[l].select_valid := false;
    lane[l].result_valid := false;
    lane[l].issue_pointer := lane[l].decode_gather;
    lane[l].retire_pointer := lane[l].decode_gather;
  endfor;

  undefine half;
  undefine copy;
  for h: half_t do
    half[h].owned := false;
    copy[h].owned := false;
  endfor;
  undefine memory;
  undefine read_data;
  for b: bank_t do
    last_grant[b] := (FIRST_LANE + LANES - 1) % LANES;
  endfor;
  fill_gather := 0;
  fill_row := 0;
  fill_active := false;
  undefine fill_half;
  row_valid := false;
  undefine row_half;
  undefine row_word;
  undefine row_gather;
  oldest := 0;
end;

startstate
begin
  reset();
end;

-- CLOCK
-- One rule firing is one rising edge of clk. The parameters are the lanes' inputs in the
-- cycle before it: an index offered (or NO_INDEX), lane_result_ready, and whether all eight
-- write queue heads hold the next source element. Everything below reads the registers as
-- they were before the edge, and the half contexts change last.
ruleset send0: choice_t; send1: choice_t; ready0: boolean; ready1: boolean; row: boolean do
  rule "clock"
    !finished()
    & (send0 = NO_INDEX
       | lane[0].index_ready & lane[0].index_gather < GATHERS
         & (send0 < elements(lane[0].index_gather) | send0 = OUT_OF_RANGE))
    & (send1 = NO_INDEX
       | lane[1].index_ready & lane[1].index_gather < GATHERS
         & (send1 < elements(lane[1].index_gather) | send1 = OUT_OF_RANGE))
    & (!ready0 | lane[0].result_valid)
    & (!ready1 | lane[1].result_valid)
    & (!row | fill_active)
  ==>
  var
    send: array [lane_t] of choice_t;
    ready: array [lane_t] of boolean;
    count_before: array [lane_t] of count_t;
    issue_before: array [lane_t] of pointer_t;
    retire_before: array [lane_t] of pointer_t;
    bank_write: array [bank_t] of boolean;
    grant_valid: array [bank_t] of boolean;
    grant_lane: array [bank_t] of lane_t;
    granted: array [lane_t] of boolean;
    granted_bank: array [lane_t] of bank_t;
    granted_slot: array [lane_t] of slot_t;
    presented: array [lane_t] of boolean;
    presented_slot: array [lane_t] of slot_t;
    decoded: array [lane_t] of boolean;
    decoded_slot: array [lane_t] of slot_t;
    release: array [half_t] of boolean;
    copy_before: array [half_t] of half_context_t;
    fill_ending: boolean;
    moved: boolean;
    candidate: lane_t;
    s: slot_t;
    free: slot_t;
    g: gather_t;
    b: bank_t;
    target: half_t;
    start: boolean;
  begin
    send[0] := send0;
    send[1] := send1;
    ready[0] := ready0;
    ready[1] := ready1;
    for l: lane_t do
      count_before[l] := lane[l].count;
      issue_before[l] := lane[l].issue_pointer;
      retire_before[l] := lane[l].retire_pointer;
      presented[l] := lane[l].request_valid;
      presented_slot[l] := lane[l].request_valid ? lane[l].request_slot : 0;
      granted[l] := false;
    endfor;

    -- GRANT LOOP
    -- Arbiters see the registered requests; a bank under a row write grants nobody.
    for k: bank_t do
      bank_write[k] := row_valid & k / HALF_BANKS = row_half;
      grant_valid[k] := false;
      if !bank_write[k] then
        for r: lane_t do
          candidate := (last_grant[k] + 1 + r) % LANES;
          if !grant_valid[k] & lane[candidate].request_valid then
            if request_bank(candidate) = k then
              grant_valid[k] := true;
              grant_lane[k] := candidate;
            endif;
          endif;
        endfor;
      endif;
      if grant_valid[k] then
        candidate := grant_lane[k];
        granted[candidate] := true;
        granted_bank[candidate] := k;
        granted_slot[candidate] := lane[candidate].request_slot;
      endif;
    endfor;

    -- RESULT PORT AND R
    -- The result register loads the oldest slot, once complete, when empty or being taken.
    for l: lane_t do
      if lane[l].result_valid & ready[l] then
        alias r: lane[l].result do
          assert r.age = 0 "result out of index order";
          if r.element = OUT_OF_RANGE then
            assert r.data.zero "out-of-range index returned data";
          else
            assert !r.data.zero "in-range index returned zero";
            assert r.data.gather = r.tag & r.data.element = r.element
              "read returned another gather's data";
          endif;
        endalias;
        lane[l].result_valid := false;
        undefine lane[l].result;
        if lane[l].port_valid then
          lane[l].port_age := lane[l].port_age - 1;
        endif;
        for k: slot_t do
          if lane[l].slot[k].valid then
            lane[l].slot[k].age := lane[l].slot[k].age - 1;
          endif;
        endfor;
      endif;

      if !lane[l].result_valid & (!LOAD_ON_READY_ONLY | ready[l]) then
        moved := false;
        for p: slot_t do
          s := position_slot(l, p);
          if !moved & p < lane[l].count & (p = 0 | OLDEST_COMPLETE_ANY) then
            if lane[l].slot[s].complete then
              lane[l].result := lane[l].slot[s];
              lane[l].result_valid := true;
              moved := true;
              undefine lane[l].slot[s];
              lane[l].slot[s].valid := false;
              if p = 0 then
                lane[l].head := (lane[l].head + 1) % DEPTH;
              endif;
              lane[l].count := lane[l].count - 1;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- M: CROSSBAR INTO THE REORDER SLOT
    -- An out-of-range index completes at the edge at which a read would have written its slot.
    for l: lane_t do
      if lane[l].select_valid then
        alias e: lane[l].slot[lane[l].select_slot] do
          assert e.valid & e.granted & !e.complete "reorder slot overwritten before its result left";
          if isundefined(read_data[lane[l].select_bank].gather) then
            error "read returned a word not written for its gather";
          endif;
          e.data := read_data[lane[l].select_bank];
          e.complete := true;
        endalias;
      endif;
      for k: slot_t do
        if lane[l].slot[k].valid then
          if lane[l].slot[k].zero_wait > 0 then
            lane[l].slot[k].zero_wait := lane[l].slot[k].zero_wait - 1;
            if lane[l].slot[k].zero_wait = 0 then
              lane[l].slot[k].complete := true;
            endif;
          endif;
        endif;
      endfor;
    endfor;
    undefine read_data;

    -- G: SRAM READS AND CROSSBAR SELECTS
    for k: bank_t do
      if grant_valid[k] then
        assert !bank_write[k] "read and row write on one bank in one cycle";
        candidate := grant_lane[k];
        read_data[k] := memory[k][element_row(lane[candidate].slot[granted_slot[candidate]].element)];
        last_grant[k] := candidate;
      endif;
    endfor;
    for l: lane_t do
      lane[l].select_valid := false;
      undefine lane[l].select_bank;
      undefine lane[l].select_slot;
      if granted[l] then
        alias e: lane[l].slot[granted_slot[l]] do
          assert e.valid & !e.granted "entry granted twice";
          e.granted := true;
          if !GRANT_SEEN_LATE then
            e.departed := true;
          endif;
        endalias;
        lane[l].select_valid := true;
        lane[l].select_bank := granted_bank[l];
        lane[l].select_slot := granted_slot[l];
      endif;
    endfor;

    -- D: DECODE INTO THE WINDOW
    -- A slot freed at this edge can be allocated from the next one.
    for l: lane_t do
      decoded[l] := false;
      decoded_slot[l] := 0;
      if lane[l].port_valid & lane[l].decode_gather < GATHERS & count_before[l] < DEPTH then
        free := (lane[l].head + lane[l].count) % DEPTH;
        decoded[l] := true;
        decoded_slot[l] := free;
        g := lane[l].decode_gather;
        assert lane[l].port_gather = g "index assigned to another gather";
        alias e: lane[l].slot[free] do
          assert !e.valid "reorder slot allocated while in use";
          e.valid := true;
          e.tag := g;
          e.element := lane[l].port_element;
          e.age := lane[l].port_age;
          e.granted := false;
          e.complete := false;
          if lane[l].port_element >= elements(g) then
            e.departed := true;
            e.eligible := false;
            e.zero_wait := 2;
            e.data.zero := true;
          else
            e.departed := false;
            e.eligible := eligible_now(g, lane[l].port_element);
            e.zero_wait := 0;
          endif;
        endalias;
        lane[l].count := lane[l].count + 1;
        lane[l].port_valid := false;
        undefine lane[l].port_element;
        undefine lane[l].port_gather;
        undefine lane[l].port_age;
        lane[l].decode_count := lane[l].decode_count + 1;
        if lane[l].decode_count = share(g, l) then
          lane[l].decode_count := 0;
          lane[l].decode_gather := g + 1;
          skip_empty_shares(l);
        endif;
      endif;
    endfor;

    -- REQUEST REGISTER
    for l: lane_t do
      if GRANT_SEEN_LATE then
        -- the window marks last cycle's grant and takes this cycle's request as lost
        if lane[l].late_grant then
          lane[l].slot[lane[l].late_slot].departed := true;
        endif;
        choose_request(l, count_before[l] = DEPTH, presented[l], presented_slot[l]);
        lane[l].late_grant := granted[l];
        lane[l].late_slot := granted[l] ? granted_slot[l] : 0;
      else
        choose_request(l, count_before[l] = DEPTH, presented[l] & !granted[l], presented_slot[l]);
      endif;
    endfor;

    -- ELIGIBILITY
    -- The requests above used the registered eligibility, and a decoded index its own from
    -- the copies. The other entries now take theirs for the next cycle from the copies.
    for l: lane_t do
      for k: slot_t do
        if lane[l].slot[k].valid & !(decoded[l] & k = decoded_slot[l]) then
          if !lane[l].slot[k].departed then
            lane[l].slot[k].eligible := eligible_now(lane[l].slot[k].tag, lane[l].slot[k].element);
          endif;
        endif;
      endfor;
    endfor;

    -- I: INDEX PORT
    -- lane_index_ready is high in the next cycle when the port register is empty or will
    -- move into a free slot at the next edge.
    for l: lane_t do
      if send[l] != NO_INDEX then
        assert !lane[l].port_valid "index port register overwritten";
        lane[l].port_age := in_flight(l);
        lane[l].port_valid := true;
        lane[l].port_element := send[l];
        lane[l].port_gather := lane[l].index_gather;
        lane[l].index_count := lane[l].index_count + 1;
        lane_skip_empty_shares(l);
      endif;
      lane[l].index_ready := !lane[l].port_valid
                           | lane[l].count < DEPTH & lane[l].decode_gather < GATHERS;
    endfor;

    -- HALF CONTEXTS
    -- Release and completion look at the watermarks and lane pointers as registered before
    -- this edge. A releasing half can be given to the next source at the same edge.
    copy_before := half;
    for k: half_t do
      release[k] := half[k].owned
                  & half[k].watermark = source_rows(half[k].owner)
                  & forall l: lane_t do passed(issue_before[l], half[k].owner) endforall;
    endfor;
    if oldest < GATHERS then
      if !held(oldest) & forall l: lane_t do passed(retire_before[l], oldest) endforall then
        oldest := oldest + 1;
      endif;
    endif;

    if row_valid then
      for l: lane_t do
        b := row_half * HALF_BANKS + (row_word + l) % HALF_BANKS;
        memory[b][row_word].zero := false;
        memory[b][row_word].gather := row_gather;
        memory[b][row_word].element := row_word * LANES + l;
      endfor;
      half[row_half].watermark := half[row_half].watermark + 1;
    endif;

    for k: half_t do
      if release[k] then
        half[k].owned := false;
        undefine half[k].owner;
        undefine half[k].watermark;
        for q: bank_t do
          if q / HALF_BANKS = k then
            undefine memory[q];
          endif;
        endfor;
      endif;
    endfor;

    -- FILL
    -- A popped row is rotated into the row register and written at the next edge. The next
    -- source takes the lower free half at the pop of the last row of the one before.
    row_valid := false;
    undefine row_half;
    undefine row_word;
    undefine row_gather;
    fill_ending := false;
    if row then
      row_valid := true;
      row_half := fill_half;
      row_word := fill_row;
      row_gather := fill_gather;
      if fill_row + 1 = source_rows(fill_gather) then
        fill_ending := true;
        fill_row := 0;
        fill_gather := fill_gather + 1;
        fill_active := false;
        undefine fill_half;
      else
        fill_row := fill_row + 1;
      endif;
    endif;
    if !fill_active & fill_gather < GATHERS then
      start := false;
      for k: half_t do
        if !start & !half[k].owned then
          start := true;
          target := k;
        endif;
      endfor;
      if start then
        half[target].owned := true;
        half[target].owner := fill_gather;
        half[target].watermark := 0;
        fill_active := true;
        fill_half := target;
      endif;
    endif;

    copy := copy_before;

    for l: lane_t do
      lane[l].issue_pointer := issue_pointer(l);
      lane[l].retire_pointer := retire_pointer(l);
    endfor;
  endrule;
endruleset;

-- Once every gather is complete the unit is back at rest, and the run starts again.
rule "all gathers complete"
  finished()
==>
begin
  reset();
end;

-- PROPERTIES
invariant "half owned by one gather at a time"
  half[0].owned & half[1].owned -> half[0].owner != half[1].owner;

invariant "owner of a half is live"
  forall h: half_t do half[h].owned -> half[h].owner >= oldest endforall;
