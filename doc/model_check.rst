Model check of the ring ordering rules
======================================

The ring is safe only if three rules hold together: a slot is written only
after its old row is retired, a span is read only after its rows have arrived,
and spans leave in display order. We checked these rules in Murphi, with the
rumur model checker, before ``span_sched`` is written. Two models are kept in
``model/murphi``:

- ``ring_messages.m`` models the units as state machines that exchange
  messages: ingest write of a word, row arrival, camera start of frame and
  abort, display frame binding, span bounded, span release, fetch return,
  span done and retirement. Each rule sends one message from ingest,
  span_bounds, the lanes or the raster, in any order the senders allow, and
  the receiver asserts that its state expects it. The scheduler's own messages
  follow in the same step: it retires rows, drops a late head and releases a
  ready head as soon as a message allows it, and a span is done on its last
  fetch return.
- ``sched_pipeline.m`` models the scheduler cycle by cycle. One rule is one
  core cycle, its parameters are that cycle's inputs, and every register takes
  its next value from the state at the start of the cycle. It has the bounds
  queue, the in-flight list, the arrived count register, the retirement
  pointer register, the release decision register, the slot contents with
  their bad bits, the binding registers, and the slice address and hub
  registers of the lanes.

``model/murphi/run.sh`` builds and runs every configuration below (``make
model`` calls it). It needs the Debian package ``rumur`` and a C compiler, and
stops with an error if either is missing. Build outputs, logs and the
counterexample traces go to ``build/murphi``, with one line a run in
``build/murphi/summary.txt``.

Rules as checked
----------------

Rows carry an absolute index that counts rows written since reset, compared by
wrap-safe subtraction. A row lives in slot index mod N. A row has arrived when
its last word is written. The rules below are those of the scheduler as the
models now implement them. The changes the models forced are described under
counterexamples.

- Ingest writes a word of row r into slot r mod N only when the old row r-N
  is retired, or belongs to a camera frame newer than the frame of the latest
  display binding. Otherwise ingest stalls. Rows of older frames get no
  exception. As in the RTL the test applies to every word of the row, so a
  binding can stop ingest in mid-row.
- A display frame is bound to the newest camera frame whose start of frame has
  arrived. The binding moves the retirement pointer back to the oldest row of
  the bound frame still held, if that row lies below the pointer. It raises a
  pointer that lies more than N rows below the arrived count to the arrived
  count minus N-1 (``BIND_RAISES_POINTER``, release 1.1). Otherwise the
  ordinary step applies in the same cycle. In the RTL the oldest row held is
  taken as the arrived count minus N-1, so the slot of a row whose first word
  may be in the write port is not counted. The pipeline model takes both
  moves from the arrived count register. The message model moves the pointer
  back to the oldest row that the slots still hold, and raises it from the
  arrived count.
- The retirement pointer is the least of the first rows of all spans in
  flight and of max(min(first rows of head and queued spans, least row of the
  next unbounded line), head's last row minus N-1), capped at the arrived
  count minus N-1, and it never moves back except at a binding. A row is
  therefore retired only when the next row needs its slot. Release 1.0 capped
  the pointer at the arrived count, and that rule stays in the models as a
  switch (``RETIRE_ON_DEMAND``) for its counterexample. The pipeline model
  takes the cap from the arrived count register.
- A display line may be all fill (``FILL_LINES``). Its span needs no rows,
  holds none, publishes no least row and is released at once.
- A span stays in flight until its last fetch returns.
- A head whose rows have all been given up to the pointer is released with
  nothing to fetch. With ``LOST_HEAD_READS``, as in the RTL, it reads the row
  at the pointer instead, flagged, and holds the pointer while it is in flight
  (pipeline model only).
- At the head a span is clamped when its rows are more than N-2 apart or when
  its first row is below the retirement pointer, and the error flag is set.
  Rows past the last good row of an aborted camera frame are not fetched and
  come out as fill.
- The head is released when the arrived count is past its last row, or when
  the clamps leave it no row to fetch. A head whose line the raster has
  passed is dropped.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - model value
     - RTL value
   * - ring slots (N)
     - 4
     - 32
   * - words a row
     - 2
     - 96
   * - rows a camera frame
     - 5 (3 where stated)
     - the camera's
   * - bounds queue
     - head and two queued spans
     - not yet sized
   * - spans in flight
     - 1 (messages), 2 (pipeline, 1 where stated)
     - not yet sized
   * - display lines a frame
     - 2
     - the raster's
   * - spans a display line
     - 1
     - a full line
   * - row index modulus
     - 32
     - 2^16
   * - camera frame tags
     - 3
     - 16
   * - lines span_bounds runs ahead of the raster
     - 2 (1 where stated)
     - at least 1

Five rows a frame is the least at which a queued span's first row can lie N
rows below the head's last row inside one camera frame, which the case of
DR-1 needs. The row index modulus of 32 keeps every live index within 10 rows
of the write row, which an invariant checks, so the wrap-safe compare never
aliases in the model. To keep it so, the camera is also held within 10 rows of
the first row of every camera frame still in use. A frame that span bounding
works on through lines of fill spans holds no row, and it would otherwise fall
out of the compare window, which the RTL settles with the stale-frame rule
instead.

Properties
----------

The receivers' expectations are assertions in the rules: an abort only inside
a camera frame, a word only into a slot its row owns, a row arrival only for
the next row, a binding only at a display frame boundary, a span bounded only
for the next line, a release only after every span in flight of an earlier
line, and a retirement only of rows no span in flight has still to read. The
properties are these:

- Data: every SRAM read of row r finds row r in slot r mod N, complete or
  marked bad. Reads of rows that never arrive are not issued. A clamped span
  reads only the rows it was clamped to, and the same check applies. The read
  of a lost head is flagged, so it is not checked.
- Retirement: the pointer never passes a row that a span in flight has still
  to read, at a step or at a binding's raise.
- Order: rows arrive in index order, spans enter the bounds queue in display
  order, and spans are released in display order.
- Deadlock: in the runs without aborts the raster waits for the span of its
  line, so a hang of the ring is a state in which nothing can move. Rumur
  reports it as a deadlock (a stuck state in the message model, a cycle that
  changes nothing in the pipeline model).
- Index window: every live row index stays within 10 rows of the write row.
- Clamp: a span loses a row to the retirement pointer only when the ring no
  longer holds it, that is, when the row is no longer complete in its slot or
  the row that takes its slot has become the write row (the row in progress,
  or the next one). It is checked at release on the highest row lost.

Results
-------

Figures are from one run of ``make model`` on 2026-12-23, at commit
``a0a58c0``, with rumur 2025.02.02, 4 threads, on the project's build machine,
with the rules of release 1.2, whose binding also raises a pointer exactly N
rows below the arrived count once the next row has started in its slot.
Seconds are wall time of the checker alone.

.. list-table::
   :header-rows: 1

   * - run
     - model and configuration
     - result
     - states
     - rules fired
     - seconds
   * - ``ring_normal``
     - messages, 5 rows a frame, no aborts, raster waits, fill lines
     - pass
     - 1,950,326
     - 4,712,450
     - 39
   * - ``ring_abort``
     - messages, 3 rows a frame, aborts, raster free, run-ahead 1, fill lines
     - pass
     - 8,625,290
     - 31,092,152
     - 221
   * - ``pipe_normal``
     - pipeline, 3 rows a frame, 2 in flight, raster waits, fill lines
     - pass
     - 317,910
     - 11,095,536
     - 81
   * - ``pipe_long_frames``
     - pipeline, 5 rows a frame, 1 in flight, run-ahead 1, no fill lines
     - pass
     - 207,586
     - 13,948,960
     - 95
   * - ``pipe_long_fill``
     - pipe_long_frames with fill lines, binding with nothing queued
     - pass
     - 100,877
     - 7,242,544
     - 45
   * - ``pipe_bind_queued``
     - pipe_long_fill binding whatever is queued
     - pass
     - 261,554
     - 18,608,608
     - 137
   * - ``pipe_bind_lost_head``
     - pipe_long_fill with the lost head's read
     - pass
     - 111,593
     - 8,040,796
     - 57
   * - ``cex_no_head_window``
     - ring_normal without the head window
     - deadlock
     - 627,182
     - 1,256,058
     - 10
   * - ``cex_release_frees``
     - ring_normal, span leaves the minimum at release
     - retirement of a row still to be fetched
     - 120,331
     - 181,445
     - 2
   * - ``cex_older_frame_free``
     - ring_normal, rows of older frames free
     - fetch of an overwritten row
     - 377,210
     - 759,443
     - 7
   * - ``cex_bind_moves_pointer``
     - ring_normal, binding sets the pointer
     - fetch of an overwritten row
     - 91,726
     - 145,715
     - 2
   * - ``cex_eager_retire``
     - ring_normal, pointer capped at the arrived count (release 1.0)
     - clamp of a row the ring still holds
     - 24,659
     - 31,737
     - 1
   * - ``cex_pipe_bind_pointer``
     - pipe_normal, binding sets the pointer
     - clamp of a row the ring still holds
     - 33,097
     - 622,800
     - 7
   * - ``cex_pipe_release_frees``
     - pipe_normal, span leaves the minimum at release
     - retirement of a row still to be fetched
     - 39,138
     - 640,016
     - 4
   * - ``cex_pipe_no_margin``
     - pipe_long_frames, oldest row held is arrived count minus N
     - fetch of an overwritten row
     - 95,498
     - 3,732,832
     - 24
   * - ``cex_pipe_eager_retire``
     - pipe_normal, pointer capped at the arrived count (release 1.0)
     - clamp of a row the ring still holds
     - 160,669
     - 2,589,376
     - 18
   * - ``cex_pipe_no_raise``
     - pipe_bind_queued without the raise beyond N
     - fetch of an overwritten row
     - 257,575
     - 16,748,468
     - 111
   * - ``cex_pipe_raise_beyond``
     - pipe_bind_queued with the raise beyond N only (release 1.1)
     - fetch of an overwritten row
     - 257,967
     - 18,173,238
     - 126
   * - ``cex_pipe_raise_beyond_lost``
     - pipe_bind_lost_head with the raise beyond N only (release 1.1)
     - fetch of an overwritten row
     - 113,464
     - 8,126,714
     - 50

Every run that must pass passed, and every run of a rule as first written
failed with the expected error. The ``cex`` runs are kept in ``run.sh`` as
the check that the properties can fail. Their state counts are those explored
before the error and change from run to run with the order of the threads. A
binding that moves the pointer forward retires rows that a queued span still
needs as well as rows in flight, so ``run.sh`` takes either error from the two
``bind`` runs. In this run the message model reported the overwrite and the
pipeline model the clamp. The models bind whenever span bounding has come
within the run-ahead of the display, which includes a binding at the binding
point alone. The whole script took about 20 minutes, the longest run being
``ring_abort`` at 221 seconds, inside the five-minute limit of each run.
Earlier rounds saw ``run.sh`` fail, with exit status 1, on a run that
expected a pass from a broken rule, on an override of a constant that does
not exist, and while ``cex_pipe_bind_pointer`` still expected the overwrite
alone, and with exit status 2 when rumur was not on the path.

The message model and ``pipe_long_frames``, ``pipe_long_fill``,
``pipe_bind_queued`` and ``pipe_bind_lost_head`` explored the same states as
with the rule of release 1.1 (the last two as its candidate runs), and
``pipe_normal`` went from 323,314 to 317,910 states.

Each passing run must also reach the cases below, which rumur checks as cover
properties and reports as errors when missed. A case that the configuration
cannot contain (aborts in a run without them, a queued span N rows below the
head at three rows a frame, a second span in flight at a depth of one, a fill
line in a run without them) is written so that it holds trivially, and its
count then equals the state count.

.. list-table::
   :header-rows: 1

   * - case
     - ring_normal
     - ring_abort
     - pipe_normal
     - pipe_long_frames
     - pipe_long_fill
   * - queued span N rows below the head's last row
     - 184,635
     - trivial
     - trivial
     - 7,870
     - 745
   * - head below the retirement pointer
     - 228,274
     - 489,560
     - 22,880
     - 27,270
     - 13,890
   * - span behind a fill line whose first row has arrived
     - 50,173
     - 333,496
     - 10,232
     - trivial
     - 484
   * - span in flight from an earlier camera frame than the one being bounded
     - 266,560
     - 6,359,276
     - 64,148
     - 27,600
     - 13,584
   * - row completed bad after an abort
     - trivial
     - 6,988,369
     - trivial
     - trivial
     - trivial
   * - release decided while a span is in flight (pipeline)
     -
     -
     - 62,090
     - trivial
     - trivial
   * - binding with the pointer more than N rows below the arrived count (pipeline)
     -
     -
     - 286
     - trivial
     - 2

The binding case is written to hold trivially without fill lines. In a trial
with that term taken out, ``pipe_long_frames`` failed on the missed case, so
it is not reached there. ``pipe_bind_queued`` and ``pipe_bind_lost_head``
reach every case, the binding case in 62 and 8 states.

What the models leave out
-------------------------

- Aborts were checked only in the message model, at three rows a frame, with
  span_bounds one line ahead of the raster, and with the raster free to pass
  its spans. A hang after an abort therefore shows only as a stuck state, not
  as a late span. The pipeline model with aborts, at two rows a frame, two
  queue entries and one span in flight, reached the five-minute limit in an
  earlier version of the model after about 6.5 million states with its queue
  almost empty. It is undecided and not part of the run.
- The pipeline model at five rows a frame, which is the only size at which
  the binding margin and the head window are reached in it, runs with one
  span in flight and span_bounds one line ahead. At three rows a frame it has
  two spans in flight and two lines of run-ahead, but a queued span can then
  never lie N rows below the head.
- One span a display line. The case of a line whose spans are only partly
  bounded, and the least row that span_bounds publishes for such a line, is
  not modelled. The published least row of a line is taken to be exactly the
  first row of that line's span, or none for a line of fill spans.
- Slices are reduced to slot parity. A lane read stalls an ingest write to a
  slot of the same parity in the same cycle. Word order inside a row, the
  crossbar and the 14-cycle release latency are not modelled.
- The camera is held within 8 rows of the retirement pointer and within 10
  rows of the first row of every camera frame in use. In the RTL the same
  bound is 2^15 rows, which the stale-frame rule keeps (see Row-index wrap).
- The pointer reaches its target in one step in both models. The RTL moves
  it one row a cycle, so a pointer that catches up over many cycles is not
  modelled. A binding in the middle of such a catch-up can find the pointer
  at any distance below the arrived count, which the models reach only
  through a span or a lost head that holds it.
- The message model never reaches a binding raise. ``ring_normal`` explored
  the same 1,950,326 states with the raise and, in a trial, without it, and
  ``ring_abort`` the same states as before the raise. The raise is checked in
  the pipeline model only.
- In ``pipe_long_fill`` a binding waits until no span of the earlier display
  frame is queued (``BIND_QUEUE_EMPTY``). The RTL binds at the start of the
  last line of the vertical blank, at least one line after every span of the
  earlier frame has turned late, and the scheduler drops a late head in a few
  cycles, far less than a line, so it normally binds with none queued. The
  other runs bind one line ahead of line 0 whatever is queued, which the RTL
  can also do when a late DEPTH packet delays the binding until the earlier
  frame's last span is bounded (design review, R11-1). With lines of fill
  spans and five rows a frame that fails on the rule of release 1.1 (see open
  points).
- Short and long rows, the display FIFO, its credits and the raster's fill
  are outside the model. The lanes are assumed to finish a span within two
  display lines.
- The error flag is not a state variable. It is set by construction at every
  clamp, and no property checks that a flag is raised only when needed.
- Frame tags are chosen from those no binding, queued span or span in flight
  uses, and a start of frame waits while none is free. The model has three
  tags. The RTL has 16, and we expect this wait never to be needed inside the
  camera's lead window, but the models do not show it.

What we had to decide
---------------------

- The retirement pointer is one register, monotone except where a binding
  moves it back, and capped at the arrived count minus N-1. Rows of a frame
  newer than the bound frame are free without passing the pointer. When the
  bound frame has ended below the pointer, the binding protects nothing the
  pointer does not, and the model drops it.
- The release decision is registered. It is taken in one cycle and applied in
  the next, when the head moves to the in-flight list and leaves the queue in
  the same clock edge, so the retirement pointer never sees the span in
  neither table.
- A span leaves the in-flight list on the cycle its last fetch returns from
  the hub register. The retirement pointer register is computed from the
  tables of the current cycle and used by ingest in the next.
- At a binding the scheduler knows only the arrived count, so the oldest row
  held is taken as the arrived count minus N-1 (see the margin counterexample).
- A head whose rows have all been retired or lie past the last good row is
  released with nothing to fetch and comes out as fill with the error flag
  set. The RTL raises the rows of such a head to the pointer instead and
  reads that one row, flagged, and the span then holds the pointer while it
  is in flight. The pipeline model does the same with ``LOST_HEAD_READS``,
  which only the runs named ``lost_head`` set.
- A per-frame floor register set at the binding (``BIND_FLOOR``) is not
  needed, and every run above is without it. Our reading is that while the
  pointer lies below a newly bound frame some older row is still protected
  and held, so ingest cannot wrap over the new frame's rows. That does not
  hold where the pointer is held by a span whose own rows are already lost,
  because ingest then writes a frame newer than the bound one without the
  pointer. The binding raise of release 1.1 settles that case when the
  pointer lies more than N rows below the arrived count, and leaves it open
  at exactly N (see open points).

Counterexamples and rule changes
--------------------------------

Retirement by the least first row alone (DR-1)
    Run ``cex_no_head_window``. The head needs rows up to row 4 of the camera
    frame (clamped to rows 2 to 4), and a span of the next display frame,
    bound to the same camera frame, needs row 0. Rows 0 to 3 fill the ring,
    row 4 needs slot 0, the queued span pins row 0, and the head waits for
    row 4 for ever while the raster waits for the head. With the head's last
    row minus N-1 in the rule, row 0 is retired, row 4 is written, and the
    queued span is clamped when it reaches the head. No change beyond the
    plan.

Release frees the rows (DR-2)
    Runs ``cex_release_frees`` and ``cex_pipe_release_frees``. When the
    released span leaves the retirement minimum, the pointer passes rows the
    lanes have still to fetch. Keeping the span in flight until its last fetch
    returns removes it. No change beyond the plan.

Rows of an older frame are free
    Run ``cex_older_frame_free``. Display frame 0 is bound to camera frame A,
    and its last span, near the bottom of A, is in flight. A ends, camera
    frame B starts, display frame 1 is bound to B, and A is now older than the
    bound frame. Ingest writes the first row of B over a row of A that the
    lane has not fetched yet. A span of A still in the queue is exposed in the
    same way. We removed the exception: rows of older frames are retired only
    through the retirement pointer, which the old frame's spans hold back.

Binding moves the pointer forward
    Runs ``cex_bind_moves_pointer`` and ``cex_pipe_bind_pointer``. The last
    span of display frame 0 is in flight when display frame 1 is bound to a
    camera frame that has just started and holds no row yet. Moving the pointer to that frame's
    oldest row retires the in-flight rows of the old frame, and the next row
    of the new frame is written over one of them. The binding now only moves
    the pointer back, to the oldest row held of the new frame, and leaves it
    where it is when it is already lower. The forward move also retires rows
    that a queued span still needs while the ring holds them, which the clamp
    property reports, in this round first in the pipeline model.

Oldest row held taken from the arrived count alone
    Run ``cex_pipe_no_margin`` (pipeline model, five rows a frame). Rows 0 to
    3 of the newest frame have arrived and the first word of row 4 is written
    into slot 0 in the same cycle as the binding. Taking the oldest row held as
    the arrived count minus N gives row 0, the pointer moves back to it, the
    span of rows 0 to 0 is released without a clamp and reads row 4. Taking it
    as the arrived count minus N-1 clamps the span. Note that this margin is
    enough only because a row has more than one word, so the next row cannot
    start in the cycle after the binding.

Eager retirement (release 1.0)
    Runs ``cex_eager_retire`` and ``cex_pipe_eager_retire``, with the pointer
    capped at the arrived count. In the message model a camera frame starts
    and its row 0 arrives, and a display frame is bound to it whose line 0 is
    fill. Nothing holds row 0, so the pointer passes it. Span bounding then
    publishes line 1, which needs row 0, and at release its span is clamped
    to nothing and flagged, although row 0 is the only row written and the
    ring still holds it. This is the RTL's fault behind lines without a floor.
    With the cap at the arrived count minus N-1 the row stays held and the
    span is read whole. Changed in release 1.1 (specification, section
    Retirement).

Binding without the raise (R11-1)
    Run ``cex_pipe_no_raise`` (pipeline model, five rows a frame, lines of
    fill spans, bindings whatever is queued), with the raise at exactly N
    left on, so that only the raise beyond N is missing.
    Display frame 1 is bound again to camera frame A, which has ended, and
    camera frame B starts. Line 1 of display frame 1 is bounded against row 0
    of A, which is long overwritten, and its least row and then its queued
    span hold the pointer at row 0 of B. B is newer than the bound frame, so ingest writes all five
    rows of B without the pointer, row 4 over row 0. Display frame 2 is then
    bound to B with the pointer five rows below the arrived count. Without
    the raise the pointer stays at row 0, the span of line 1, which needs
    row 0, is not clamped, and it reads row 4. With the raise the pointer
    goes to row 2, and the spans of rows 1 and 0 are clamped and flagged.
    Changed in release 1.1 (specification, section Frame binding).

Binding with the raise beyond N only (R12-6)
    Run ``cex_pipe_raise_beyond`` (the same configuration with the rule of
    release 1.1). A queued span of display frame 1, bound against rows of
    camera frame A that are long overwritten, holds the pointer at row 0 of
    camera frame B. Ingest writes rows 0 to 3 of B, and in the cycle of the
    binding of display frame 2 to B it writes the first word of row 4 over
    row 0, because B is newer than the bound frame. The pointer lies exactly
    N rows below the arrived count and is not raised, and the span of line 1,
    which needs row 0, is released unclamped and reads the word of row 4.
    ``cex_pipe_raise_beyond_lost`` binds only with the queue empty but lets a
    lost head in flight read the row at the pointer as the RTL does, and
    fails the same way. With the raise at exactly N once the next row has
    started, both configurations pass (``pipe_bind_queued``,
    ``pipe_bind_lost_head``). A raise at exactly N before the next row has
    started would pass a row that a span in flight may still read, so the
    ring control tells the scheduler when a word of that row has been taken.
    Changed in release 1.2 (specification, section Frame binding).

Tests for the testbench
-----------------------

Each counterexample above and each trace worth keeping is a directed test. The
ring is full in each unless stated.

- Roll case of DR-1: a head span whose last row is 32 or more rows above the
  first row of the next line's span, with the camera not ahead. The span must
  be released without a hang, the next span clamped and the error flag set.
- Near region beside a far one on the next line, the same check.
- Ring full with the camera 31 rows ahead, and the last fetches of a span
  delayed by lane reads, so that ingest waits on the in-flight span. No pixel
  may come from a wrong row.
- Frame boundary with spans in flight: the last line of display frame n still
  fetching while frame n+1 is bound to a camera frame that started one or two
  rows earlier, and the camera writing at full rate. Every pixel of the last
  line must match the reference model, with no error flag.
- The same with the last line's spans still queued when the binding happens.
- Binding in the cycle that ingest writes the first word of a row whose slot
  holds the oldest row of the newest frame, with a first span that needs that
  row. The span must be clamped and flagged, never read the new row.
- Rebinding the same camera frame when the camera is slower than the display.
  The spans of the second display frame that need retired rows must be
  clamped and flagged, and the display must keep its line count.
- Camera reset in mid-row with a span waiting on a row above the interrupted
  one. The span must be released with fill for the bad and missing rows, and
  the ring must go on at the next start of frame.
- Start of frame in mid-row and at a row boundary, the same check.
- A span more than 30 rows tall at the head: clamped to 31 rows, flag set.
- Binding while a claim of the earlier frame holds the pointer exactly 32
  rows below the arrived count, in the row time in which ingest writes the
  first words of the next row, a row of the newly bound frame, over the row
  at the pointer. A span of that frame that needs the row at the pointer must
  be clamped and flagged, never read the new row's words. Release 1.1 fails
  this test in the models and in the RTL, release 1.2 passes it
  (``bind_exact_32``).
- Lines of fill spans, which publish no line floor, followed by a line whose
  rows arrived while the fill lines were bounded, with the camera's usual
  lead. No ``CLAMP``, and every pixel of that line must match the reference
  model.

Row-index wrap
--------------

While the raster is stopped, a frame whose spans hold no rows lets the camera run on, and after
2^15 rows the wrap-safe compares with that frame's row indices change sign. The RTL now bounds the
rest of such a frame with fill spans once the camera is 2^14 rows past its first row
(specification, section Raster stop and stale frames). The models keep the camera within 8 rows of
the retirement pointer and their index modulus never aliases, so they neither need nor check that
rule. It is checked by the testbench run ``raster_stop`` and the unit benches of ``make pose-drain``.

Open points
-----------

- The spurious clamps of release 1.0 are closed by the rule of release 1.1
  and the clamp property, which ``cex_eager_retire`` shows failing on the old
  rule. The models take a line's least row as exact or absent, so a least row
  that lies above a later line's rows (a geometry whose source row falls with
  the display line) is not modelled. Under the new rule a least row only
  decides whether the camera waits for a row, never whether a row that the
  ring holds is clamped.
- The pipeline model with camera aborts is not checked (see above).
