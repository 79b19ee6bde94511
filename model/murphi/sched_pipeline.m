-- SIZES
const
  SLOTS: 4;
  WORDS: 2;
  FRAME_ROWS: 3;
  INDEX_RANGE: 32;             -- absolute row index modulus (2^16 in the RTL)
  WINDOW: 10;                  -- live rows stay this close to the write row
  QUEUE_DEPTH: 3;              -- head and two queued spans
  FLIGHT_DEPTH: 2;
  LINES: 2;                    -- display lines a frame, one span a line
  POSITIONS: 8;                -- display line counter modulus (frame tag and line)
  CAMERA_TAGS: 3;
  RUN_AHEAD: 2;                -- lines span_bounds may run ahead of the raster
  CAMERA_LEAD: 8;              -- rows the camera may run ahead of the retirement pointer

  CAMERA_ABORTS: false;
  DISPLAY_WAITS: true;         -- the raster waits for its spans, so a hang is a cycle that changes nothing
  FILL_LINES: true;            -- a line may be all fill, needing no rows and publishing no least row
  BIND_QUEUE_EMPTY: false;     -- bind only once every span of the earlier display frame has left the queue

-- RULE SWITCHES
  RETIRE_HEAD_WINDOW: true;    -- retire below the head's last row minus SLOTS-1
  HOLD_IN_FLIGHT: true;        -- a released span protects its rows until done
  FREE_OLDER_FRAME: false;     -- ingest may overwrite rows of frames older than the bound one
  BIND_KEEPS_POINTER: true;    -- binding never moves the retirement pointer forward
  BIND_FLOOR: false;           -- spans also clamp to a per-frame floor set at binding
  HELD_MARGIN: 1;              -- rows below the arrived count taken as overwritten at binding
  RETIRE_ON_DEMAND: true;      -- retire up to the arrived count minus SLOTS-1, not the arrived count
  BIND_RAISES_POINTER: true;   -- binding raises a pointer more than SLOTS rows below the arrived count
  BIND_RAISES_STARTED: true;   -- also one exactly SLOTS rows below once the next row has started
  LOST_HEAD_READS: false;      -- a head with every row lost reads the row at the pointer, as the RTL does

type
  index_t: 0..INDEX_RANGE-1;
  delta_t: -INDEX_RANGE..INDEX_RANGE;
  row_t: 0..FRAME_ROWS-1;
  count_t: 0..FRAME_ROWS;
  word_t: 0..WORDS;
  ctag_t: scalarset(CAMERA_TAGS);
  pos_t: 0..POSITIONS-1;
  pdelta_t: -POSITIONS..POSITIONS;
  qcount_t: 0..QUEUE_DEPTH;
  fcount_t: 0..FLIGHT_DEPTH;

  slot_t: record
    row: index_t;              -- undefined until first written
    words: word_t;
    bad: boolean;
  end;

  frame_t: record
    base: index_t;
    rows: count_t;             -- rows that own a slot (arrived or in progress)
    ended: boolean;
    floor: count_t;            -- oldest row held when last bound
  end;

  span_t: record
    pos: pos_t;
    ctag: ctag_t;
    fill: boolean;             -- needs no rows
    first: row_t;
    last: row_t;
  end;

  flight_t: record
    pos: pos_t;
    ctag: ctag_t;
    first: index_t;
    next: index_t;             -- next row to issue
    last: index_t;
    issued: boolean;
    lost: boolean;             -- clamped to the row at the pointer, which may be overwritten
  end;

var
-- CAMERA AND INGEST
  cam_active: boolean;
  cam_tag: ctag_t;
  cam_word: 0..WORDS-1;
  write_row: index_t;          -- row in progress, or next row
  newest_valid: boolean;
  newest: ctag_t;
  frames: array [ctag_t] of frame_t;

-- RING
  slots: array [0..SLOTS-1] of slot_t;

-- SPAN BOUNDS
  bound_valid: boolean;        -- a display frame has been bound since reset
  bound_ctag: ctag_t;          -- camera frame of the latest binding, until it ends
  bound_base: index_t;
  bound_end: index_t;          -- first row after that frame, once it has ended
  sb_bound: boolean;
  sb_ctag: ctag_t;
  sb_pos: pos_t;               -- next line to bound
  sb_fill: boolean;            -- next line's span, chosen when its least row is published
  sb_first: row_t;
  sb_last: row_t;

-- SCHEDULER
  arrived: index_t;            -- rows whose last word is written
  arrived_q: index_t;          -- arrived count register read by the scheduler
  retire: index_t;             -- retirement pointer register, rows before it are retired
  release_q: boolean;          -- release decided last cycle, taken this cycle
  queue: array [0..QUEUE_DEPTH-1] of span_t;
  queue_count: qcount_t;
  flight: array [0..FLIGHT_DEPTH-1] of flight_t;
  flight_count: fcount_t;

-- LANES
  address_valid: boolean;      -- slice address register, the SRAM reads this cycle
  address_row: index_t;
  address_last: boolean;
  address_lost: boolean;
  hub_valid: boolean;          -- hub register, the fetch returns this cycle
  hub_last: boolean;

-- DISPLAY
  display_pos: pos_t;

-- ARITHMETIC
function dist(a, b: index_t): delta_t;
var d: delta_t;
begin
  d := (a - b + INDEX_RANGE) % INDEX_RANGE;
  if d >= INDEX_RANGE / 2 then d := d - INDEX_RANGE; end;
  return d;
end;

function pdist(a, b: pos_t): pdelta_t;
var d: pdelta_t;
begin
  d := (a - b + POSITIONS) % POSITIONS;
  if d >= POSITIONS / 2 then d := d - POSITIONS; end;
  return d;
end;

function add(a: index_t; n: delta_t): index_t;
begin
  return (a + n + INDEX_RANGE) % INDEX_RANGE;
end;

function absolute(t: ctag_t; r: count_t): index_t;
begin
  return add(frames[t].base, r);
end;

function tag_in_use(t: ctag_t): boolean;
begin
  if bound_valid & !isundefined(bound_ctag) then
    if bound_ctag = t then return true; end;
  end;
  if sb_bound & sb_ctag = t then return true; end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].ctag = t then return true; end;
  end;
  for i: 0..FLIGHT_DEPTH-1 do
    if i < flight_count & flight[i].ctag = t then return true; end;
  end;
  return false;
end;

-- WRITE RULE
-- Every word of the write row waits until the row SLOTS below it is retired,
-- belongs to a frame newer than the bound one, or (switch) to a frame older
-- than the bound one.
function slot_free(): boolean;
var old: index_t;
begin
  if cam_word = 0 & isundefined(slots[write_row % SLOTS].row) then return true; end;
  old := add(write_row, -SLOTS);
  if dist(old, retire) < 0 then return true; end;
  if !bound_valid then return true; end;
  if !isundefined(bound_end) then
    if dist(old, bound_end) >= 0 then return true; end;
  end;
  if FREE_OLDER_FRAME & dist(old, bound_base) < 0 then return true; end;
  return false;
end;

function held(r: index_t): boolean;
begin
  return !isundefined(slots[r % SLOTS].row) & slots[r % SLOTS].row = r;
end;

-- RETIREMENT
function retire_target(): index_t;
var
  low: index_t;
  have_low: boolean;
  target: index_t;
  have_target: boolean;
  window: index_t;
  row: index_t;
  cap: index_t;
begin
  have_low := false;
  undefine low;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if !queue[i].fill then
        row := absolute(queue[i].ctag, queue[i].first);
        if !have_low | dist(row, low) < 0 then low := row; have_low := true; end;
      end;
    end;
  end;
  if sb_bound then
    if !sb_fill then
      row := absolute(sb_ctag, sb_first);
      if !have_low | dist(row, low) < 0 then low := row; have_low := true; end;
    end;
  end;

  have_target := have_low;
  undefine target;
  if have_low then target := low; end;
  if RETIRE_HEAD_WINDOW & queue_count > 0 then
    if !queue[0].fill then
      window := add(absolute(queue[0].ctag, queue[0].last), 1 - SLOTS);
      if !have_target | dist(window, target) > 0 then target := window; have_target := true; end;
    end;
  end;

  if HOLD_IN_FLIGHT then
    for i: 0..FLIGHT_DEPTH-1 do
      if i < flight_count then
        if !have_target | dist(flight[i].first, target) < 0 then
          target := flight[i].first;
          have_target := true;
        end;
      end;
    end;
  end;

  if RETIRE_ON_DEMAND then
    cap := add(arrived_q, 1 - SLOTS);
  else
    cap := arrived_q;
  end;
  if !have_target | dist(target, cap) > 0 then target := cap; end;
  return target;
end;

-- A row that a released span has still to read must not be retired.
procedure check_retire(target: index_t);
begin
  for i: 0..FLIGHT_DEPTH-1 do
    if i < flight_count & !flight[i].issued & !flight[i].lost then
      assert dist(flight[i].next, target) >= 0 "retirement of a row still to be fetched";
    end;
  end;
  if address_valid & !address_lost then
    assert dist(address_row, target) >= 0 "retirement of a row being fetched";
  end;
end;

-- Next value of the retirement pointer, from this cycle's tables.
function retire_next(): index_t;
var target: index_t;
begin
  target := retire_target();
  if dist(target, retire) > 0 then
    check_retire(target);
    return target;
  end;
  return retire;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure pop_flight();
begin
  for i: 0..FLIGHT_DEPTH-1 do
    if i < FLIGHT_DEPTH - 1 then flight[i] := flight[i + 1]; end;
  end;
  undefine flight[FLIGHT_DEPTH - 1];
  flight_count := flight_count - 1;
end;

-- rows that will never arrive after an abort, or that the camera frame lacks
function last_real(t: ctag_t; r: row_t): delta_t;
begin
  if frames[t].ended & r >= frames[t].rows then
    return frames[t].rows - 1;
  end;
  return r;
end;

-- CLAMPS AT THE HEAD
-- first row after the spread clamp, before the clamp to the retirement pointer
function head_first_wanted(): delta_t;
var first: delta_t;
begin
  first := queue[0].first;
  if queue[0].last - first > SLOTS - 2 then
    first := queue[0].last - (SLOTS - 2);
  end;
  if BIND_FLOOR & first < frames[queue[0].ctag].floor then
    first := frames[queue[0].ctag].floor;
  end;
  return first;
end;

function head_first(): delta_t;
var
  first: delta_t;
  low: index_t;
begin
  first := head_first_wanted();
  low := absolute(queue[0].ctag, first);
  if dist(low, retire) < 0 then
    first := first + dist(retire, low);
  end;
  return first;
end;

function head_last(): delta_t;
begin
  return last_real(queue[0].ctag, queue[0].last);
end;

-- Drop frame records that nothing refers to, to keep stale fields out of the state.
-- A binding whose frame ended below the retirement pointer protects nothing
-- that the pointer does not, so it is dropped too.
procedure scrub();
begin
  if bound_valid & !isundefined(bound_end) then
    if dist(bound_end, retire) <= 0 then
      bound_valid := false;
      undefine bound_base;
      undefine bound_end;
    end;
  end;
  for t: ctag_t do
    if !tag_in_use(t) & !(newest_valid & t = newest) then
      undefine frames[t];
    end;
  end;
end;

procedure end_frame();
begin
  if bound_valid & !isundefined(bound_ctag) then
    if bound_ctag = cam_tag then
      bound_end := absolute(cam_tag, frames[cam_tag].rows);
      undefine bound_ctag;
    end;
  end;
  frames[cam_tag].ended := true;
  cam_active := false;
end;

-- Complete the interrupted row as arrived and bad, so no span waits for it.
procedure abort_frame();
var s: 0..SLOTS-1;
begin
  assert cam_active "abort outside a camera frame";
  if cam_word > 0 then
    s := write_row % SLOTS;
    slots[s].bad := true;
    slots[s].words := WORDS;
    assert arrived = write_row "row arrival out of order";
    arrived := add(arrived, 1);
    write_row := add(write_row, 1);
    cam_word := 0;
  end;
  end_frame();
end;

procedure start_frame(t: ctag_t);
begin
  cam_active := true;
  cam_tag := t;
  cam_word := 0;
  frames[t].base := write_row;
  frames[t].rows := 0;
  frames[t].ended := false;
  frames[t].floor := 0;
  newest := t;
  newest_valid := true;
end;

-- SCHEDULER
function head_ready(): boolean;
begin
  if queue[0].fill then return true; end;
  return head_last() < head_first()
         | dist(arrived_q, absolute(queue[0].ctag, head_last())) > 0;
end;

-- A row is still held while it is complete in its slot and the row that takes
-- that slot is not yet the write row.
function ring_holds(r: index_t): boolean;
var s: 0..SLOTS-1;
begin
  s := r % SLOTS;
  return held(r) & (slots[s].words = WORDS | slots[s].bad) & dist(write_row, r) < SLOTS;
end;

procedure release_head();
var
  head: span_t;
  wanted: delta_t;
  first: delta_t;
  last: delta_t;
  lost: delta_t;
begin
  head := queue[0];
  for i: 0..FLIGHT_DEPTH-1 do
    if i < flight_count then
      assert pdist(head.pos, flight[i].pos) > 0 "spans released out of display order";
    end;
  end;
  if head.fill then
    pop_queue();
    return;
  end;
  wanted := head_first_wanted();
  first := head_first();
  last := head_last();

  -- a row given up to the retirement pointer must have left the ring
  if first > wanted & wanted <= last then
    lost := first - 1;
    if lost > last then lost := last; end;
    assert !ring_holds(absolute(head.ctag, lost)) "clamp of a row the ring still holds";
  end;

  -- a span with nothing left to fetch is all fill, or reads the row at the pointer
  if last >= first then
    flight[flight_count].pos := head.pos;
    flight[flight_count].ctag := head.ctag;
    flight[flight_count].first := absolute(head.ctag, first);
    flight[flight_count].next := absolute(head.ctag, first);
    flight[flight_count].last := absolute(head.ctag, last);
    flight[flight_count].issued := false;
    flight[flight_count].lost := false;
    flight_count := flight_count + 1;
  elsif LOST_HEAD_READS & first > wanted then
    flight[flight_count].pos := head.pos;
    flight[flight_count].ctag := head.ctag;
    flight[flight_count].first := retire;
    flight[flight_count].next := retire;
    flight[flight_count].last := retire;
    flight[flight_count].issued := false;
    flight[flight_count].lost := true;
    flight_count := flight_count + 1;
  end;
  pop_queue();
end;

-- CANONICAL FORM
-- Shift every row index so that the retirement pointer is row 0, rotating the
-- slots with it, and every display position by a multiple of LINES, so that
-- states that differ only by an offset are stored once.
procedure normalize();
var
  rows: index_t;
  lines: pos_t;
  moved: array [0..SLOTS-1] of slot_t;
begin
  rows := retire;
  write_row := add(write_row, -rows);
  arrived := add(arrived, -rows);
  arrived_q := add(arrived_q, -rows);
  if address_valid then address_row := add(address_row, -rows); end;
  retire := add(retire, -rows);
  for s: 0..SLOTS-1 do
    moved[s] := slots[(s + rows) % SLOTS];
    if !isundefined(moved[s].row) then moved[s].row := add(moved[s].row, -rows); end;
  end;
  slots := moved;
  for t: ctag_t do
    if !isundefined(frames[t].base) then frames[t].base := add(frames[t].base, -rows); end;
  end;
  if !isundefined(bound_base) then bound_base := add(bound_base, -rows); end;
  if !isundefined(bound_end) then bound_end := add(bound_end, -rows); end;
  for i: 0..FLIGHT_DEPTH-1 do
    if i < flight_count then
      flight[i].first := add(flight[i].first, -rows);
      flight[i].next := add(flight[i].next, -rows);
      flight[i].last := add(flight[i].last, -rows);
    end;
  end;

  lines := display_pos - display_pos % LINES;
  display_pos := (display_pos - lines + POSITIONS) % POSITIONS;
  sb_pos := (sb_pos - lines + POSITIONS) % POSITIONS;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then queue[i].pos := (queue[i].pos - lines + POSITIONS) % POSITIONS; end;
  end;
  for i: 0..FLIGHT_DEPTH-1 do
    if i < flight_count then flight[i].pos := (flight[i].pos - lines + POSITIONS) % POSITIONS; end;
  end;
end;

startstate
begin
  cam_active := false;
  undefine cam_tag;
  cam_word := 0;
  write_row := 0;
  newest_valid := false;
  undefine newest;
  undefine frames;
  undefine slots;
  bound_valid := false;
  undefine bound_ctag;
  undefine bound_base;
  undefine bound_end;
  sb_bound := false;
  undefine sb_ctag;
  sb_pos := 0;
  undefine sb_fill;
  undefine sb_first;
  undefine sb_last;
  arrived := 0;
  arrived_q := 0;
  retire := 0;
  release_q := false;
  address_valid := false;
  undefine address_row;
  undefine address_last;
  undefine address_lost;
  hub_valid := false;
  undefine hub_last;
  undefine queue;
  queue_count := 0;
  undefine flight;
  flight_count := 0;
  display_pos := 0;
  normalize();
end;

-- BINDING FROM THE COUNTS
-- The scheduler sees only the arrived count. Rows from arrived_q - SLOTS + HELD_MARGIN
-- on are taken to be held, the margin covering a row whose first word is written.
function oldest_held(): index_t;
begin
  return add(arrived_q, HELD_MARGIN - SLOTS);
end;

function oldest_counted(t: ctag_t): count_t;
var d: delta_t;
begin
  d := dist(oldest_held(), frames[t].base);
  if d <= 0 then return 0; end;
  if d >= frames[t].rows then return frames[t].rows; end;
  return d;
end;

-- The camera is held within CAMERA_LEAD rows of the retirement pointer, and
-- within WINDOW rows of the first row of every camera frame still in use, to
-- keep row indices inside the compare window.
function camera_near(): boolean;
begin
  return dist(write_row, retire) < CAMERA_LEAD
         & forall t: ctag_t do
             isundefined(frames[t].base) | dist(write_row, frames[t].base) < WINDOW
           end;
end;

-- CLOCK
-- One rule is one core cycle. Its parameters are the inputs of the cycle, and
-- every register takes its next value from the state at the start of the cycle.
ruleset camera: 0..3; bounds: boolean; fill: boolean; first: row_t; last: row_t; advance: boolean do
rule "clock"
  first <= last & (bounds | (first = 0 & last = 0 & !fill))
  & (!fill | (FILL_LINES & first = 0 & last = 0))
  & (camera != 3 | (CAMERA_ABORTS & cam_active))
  & (camera != 2 | (CAMERA_ABORTS | !cam_active))
==>
var
  next_retire: index_t;
  decide: boolean;
  drop: boolean;
  return_last: boolean;
  issue: boolean;
  issue_index: 0..FLIGHT_DEPTH-1;
  bind: boolean;
  enqueue: boolean;
  step_display: boolean;
  slot: 0..SLOTS-1;
  oldest: count_t;
  row: index_t;
  tag_found: boolean;
  started: boolean;
begin
  -- SRAM READ
  -- A lost head is flagged, so its read may find a newer row.
  if address_valid & !address_lost then
    assert held(address_row) "fetch of a row that was overwritten or never written";
    assert slots[address_row % SLOTS].words = WORDS | slots[address_row % SLOTS].bad
      "fetch of a row not yet arrived";
  end;

  -- DECISIONS FROM THIS CYCLE'S REGISTERS
  next_retire := retire_next();
  decide := !release_q & queue_count > 0 & flight_count < FLIGHT_DEPTH;
  if decide then
    decide := pdist(queue[0].pos, display_pos) >= 0 & head_ready();
  end;
  drop := !release_q & queue_count > 0;
  if drop then
    drop := pdist(queue[0].pos, display_pos) < 0;
  end;
  return_last := hub_valid & hub_last;
  issue := false;
  undefine issue_index;
  for i: 0..FLIGHT_DEPTH-1 do
    if !issue & i < flight_count then
      if !flight[i].issued then
        issue := true;
        issue_index := i;
      end;
    end;
  end;
  bind := bounds & !sb_bound & newest_valid & pdist(sb_pos, display_pos) <= RUN_AHEAD
          & (!BIND_QUEUE_EMPTY | queue_count = 0);
  enqueue := bounds & sb_bound & queue_count < QUEUE_DEPTH
             & pdist(sb_pos, display_pos) <= RUN_AHEAD
             & ((first = 0 & last = 0 & !fill) | (sb_pos + 1) % LINES != 0);
  step_display := advance & pdist(display_pos, sb_pos) < 0
    & (flight_count = 0 | pdist(flight[0].pos, display_pos) > -2)
    & (!DISPLAY_WAITS | ((queue_count = 0 | pdist(queue[0].pos, display_pos) > 0)
                   & (flight_count = 0 | pdist(flight[0].pos, display_pos) > 0)));

  -- INGEST
  -- A lane read has priority over a write to a slice of the same parity.
  started := cam_word > 0;
  slot := write_row % SLOTS;
  if camera = 1 & cam_active
     & slot_free() & (cam_word > 0 | camera_near())
     & !(address_valid & address_row % 2 = slot % 2) then
    if cam_word = 0 then
      started := true;
      slots[slot].row := write_row;
      slots[slot].words := 1;
      slots[slot].bad := false;
      frames[cam_tag].rows := frames[cam_tag].rows + 1;
    else
      assert slots[slot].row = write_row "word written into a slot owned by another row";
      slots[slot].words := slots[slot].words + 1;
    end;
    if cam_word = WORDS - 1 then
      assert arrived = write_row "row arrival out of order";
      arrived := add(arrived, 1);
      write_row := add(write_row, 1);
      cam_word := 0;
      if frames[cam_tag].rows = FRAME_ROWS then
        end_frame();
      end;
    else
      cam_word := cam_word + 1;
    end;
  elsif camera = 2 then
    tag_found := false;
    for t: ctag_t do
      if !tag_found & isundefined(frames[t].base) then
        tag_found := true;
        if cam_active then abort_frame(); end;
        start_frame(t);
      end;
    end;
  elsif camera = 3 then
    abort_frame();
  end;

  -- LANES
  hub_valid := address_valid;
  if address_valid then
    hub_last := address_last;
  else
    undefine hub_last;
  end;
  if issue then
    address_valid := true;
    address_row := flight[issue_index].next;
    address_last := flight[issue_index].next = flight[issue_index].last;
    address_lost := flight[issue_index].lost;
    if address_last then
      flight[issue_index].issued := true;
    else
      flight[issue_index].next := add(flight[issue_index].next, 1);
    end;
  else
    address_valid := false;
    undefine address_row;
    undefine address_last;
    undefine address_lost;
  end;
  if return_last then
    pop_flight();
  end;

  -- SCHEDULER
  if release_q then
    release_head();
  elsif drop then
    pop_queue();
  end;
  release_q := decide;

  -- SPAN BOUNDS
  if bind then
    sb_bound := true;
    sb_ctag := newest;
    bound_valid := true;
    bound_base := frames[newest].base;
    if frames[newest].ended then
      undefine bound_ctag;
      bound_end := absolute(newest, frames[newest].rows);
    else
      bound_ctag := newest;
      undefine bound_end;
    end;
    oldest := oldest_counted(newest);
    row := absolute(newest, oldest);

    -- The raise replaces this cycle's step, as in the RTL, and leaves a
    -- pointer exactly SLOTS rows below the arrived count to the step.
    if !BIND_KEEPS_POINTER then
      next_retire := row;
    elsif dist(row, next_retire) < 0 then
      next_retire := row;
    elsif (BIND_RAISES_POINTER & dist(retire, oldest_held()) < -1)
          | (BIND_RAISES_STARTED & started & dist(retire, oldest_held()) = -1) then
      next_retire := oldest_held();
      check_retire(next_retire);
    end;
    if BIND_FLOOR & oldest > frames[newest].floor then
      frames[newest].floor := oldest;
    end;
    sb_fill := fill;
    sb_first := first;
    sb_last := last;
  elsif enqueue then
    queue[queue_count].pos := sb_pos;
    queue[queue_count].ctag := sb_ctag;
    queue[queue_count].fill := sb_fill;
    queue[queue_count].first := sb_first;
    queue[queue_count].last := sb_last;
    queue_count := queue_count + 1;
    sb_pos := (sb_pos + 1) % POSITIONS;
    if sb_pos % LINES = 0 then
      sb_bound := false;
      undefine sb_ctag;
      undefine sb_fill;
      undefine sb_first;
      undefine sb_last;
    else
      sb_fill := fill;
      sb_first := first;
      sb_last := last;
    end;
  end;

  -- DISPLAY
  if step_display then
    display_pos := (display_pos + 1) % POSITIONS;
  end;

  retire := next_retire;
  arrived_q := arrived;
  scrub();
  normalize();
end;
end;

-- PROPERTIES
-- Every live index moves by at most FRAME_ROWS in one step, so staying within
-- WINDOW (plus FRAME_ROWS, less than half the modulus) keeps the wrap-safe compare exact.
function near(r: index_t): boolean;
begin
  return dist(r, write_row) >= -WINDOW & dist(r, write_row) <= WINDOW;
end;

invariant "row indices stay within the compare window"
  near(retire) & near(arrived) & near(arrived_q)
  & forall i: 0..QUEUE_DEPTH-1 do
      i >= queue_count | (near(absolute(queue[i].ctag, queue[i].first))
                          & near(absolute(queue[i].ctag, queue[i].last)))
    end
  & forall i: 0..FLIGHT_DEPTH-1 do
      i >= flight_count | (near(flight[i].first) & near(flight[i].last))
    end
  & forall t: ctag_t do
      isundefined(frames[t].base) | near(frames[t].base)
    end
  & forall s: 0..SLOTS-1 do
      isundefined(slots[s].row) | near(slots[s].row)
    end;

-- COVERAGE
-- Each case must be reached, or the run reports an error.
cover "queued span at least SLOTS rows below the head's last row"
  FRAME_ROWS <= SLOTS
  | (queue_count > 1 & queue[1].ctag = queue[0].ctag & !queue[0].fill & !queue[1].fill
     & queue[1].first + SLOTS <= queue[0].last);

cover "head below the retirement pointer"
  queue_count > 0 & !queue[0].fill & dist(absolute(queue[0].ctag, queue[0].first), retire) < 0;

cover "span behind a fill line whose first row has arrived"
  !FILL_LINES
  | exists i: 1..QUEUE_DEPTH-1 do
      i < queue_count & queue[i - 1].fill & !queue[i].fill
      & dist(absolute(queue[i].ctag, queue[i].first), arrived) < 0
    end;

cover "span in flight from an earlier camera frame than the one being bounded"
  flight_count > 0 & sb_bound & flight[0].ctag != sb_ctag;

cover "row completed bad after an abort"
  !CAMERA_ABORTS | exists s: 0..SLOTS-1 do !isundefined(slots[s].bad) & slots[s].bad end;

cover "release decided while a span is in flight"
  FLIGHT_DEPTH = 1 | (release_q & flight_count > 0);

-- Without fill lines no run reaches it.
cover "binding with the pointer more than SLOTS rows below the arrived count"
  !FILL_LINES
  | (!sb_bound & newest_valid & pdist(sb_pos, display_pos) <= RUN_AHEAD
     & (!BIND_QUEUE_EMPTY | queue_count = 0) & dist(retire, oldest_held()) < -1);
