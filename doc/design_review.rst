Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. Each finding below was shown with a failing case, and the plan was changed before the RTL was written. A second reading of the plan later found six more cases (R2 rows), each of which held for the plan and was fixed in the specification. The last column names the testbench run (``+test=NAME``) or flow run that covers each one. Runs are described in the verification plan.

First review
------------

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With 1.2 degrees of roll one display line spans 32 camera rows. Retiring only below the least first row of the whole queue lets the next line's span pin a slot that the head's last row needs, and the ring deadlocks. A near region beside a far one does the same.
     - Rows older than the head's last row minus 31 are retired even when a queued span still wants them. That span is clamped and flagged when it reaches the head.
     - ``roll`` (no hang, ``CLAMP`` raised), Murphi deadlock property with a queued span below the head
   * - DR-2
     - high
     - A span left the queue at release, so its rows could be retired and overwritten while its fetches were still running (about 20 of 64 pixels from the wrong row with a full ring).
     - A released span stays in flight, and in the retirement limit, until its last fetch has returned.
     - ``ring_full``, Murphi data property
   * - DR-3
     - high
     - Pairing display frame n with camera frame n left the display on fill for ever after an enable between the two starts of frame, a dropped camera frame, a rate switch or a pixel reset.
     - Each display frame is bound to the newest started camera frame one line before its line 0, with four-bit frame tags, late spans dropped, an all-late flag and a stated lead window.
     - ``roll`` (enable between a camera start and the binding), ``packets`` (enable after a binding without enable), ``late`` (dropped camera frame), ``pix_reset``
   * - DR-4
     - high
     - A camera reset, a short or long row or an early start of frame left the arrived count waiting for a row that never came, or wrote a 97th word into a live slot.
     - Ingest counts beats and rows, pads short rows, cuts long ones, completes interrupted rows and frames as arrived and bad, drops beats until the next start of frame and sets sticky flags.
     - ``camera_errors``
   * - DR-5
     - high
     - Releasing only with room for 32 words in the display FIFO made a waiting span wait up to 214 cycles, against 14.
     - Release on arrived rows and ring space only. The FIFO grants credits per word in flight and stalls the lanes word by word.
     - RTL assertion of 14 cycles, ``latency`` (40 to 60 words already in the FIFO)
   * - DR-6
     - high
     - ``set_min_pulse_width 2.08`` in a ps SDC sets 2.08 ps. The real margin is 3.33 ps, and the port driver alone differs by 3.3 ps between rise and fall into 1.4 fF.
     - The SDC writes 2080. The 3.33 ps margin at 120 Hz is shared among driver model, pin net and mux, the pin net is held near 6 fF and the mux ends in one fixed buffer.
     - pulse-width slack at both corners in he placed run, ``rate_switch``
   * - DR-7
     - medium
     - Span bounding runs a line ahead, so at a frame or region row boundary one register set warps the last line with the wrong matrix (about 7 rows off for 0.5 degrees of pitch change).
     - Two homography sets and two depth slots, selected by the span's tags in bounding and in the lanes, with flow control on the pose port.
     - ``edges_pose``
   * - DR-8
     - medium
     - At the right and bottom edges the bilinear neighbour read column 1,536 or row R, which belong to another row or slot.
     - Neighbour columns and rows are clamped to the camera frame before words are chosen, and bounds use the clamped rows.
     - ``edges_pose`` against the reference model
   * - DR-9
     - medium
     - A core reset returned the rate select to 120 Hz and switched the mux unasked. A pixel reset switched and then switched back.
     - Rate, raster size and fill colour live in pixel-domain shadow registers loaded in vertical blank. A core reset leaves them, a pixel reset returns them to reset values.
     - ``core_reset`` and ``pix_reset`` at 90 Hz
   * - DR-10
     - medium
     - With asynchronous reset assertion ``tready`` stayed 1 at the first edge after the reset pin fell, so a beat was counted upstream and lost inside.
     - Reset synchronisers assert and release on their own clock and every ``tready`` drops the cycle before the logic takes the reset.
     - ``core_reset`` (``tvalid`` high at the reset edge and in the first cycle after release, both ports)
   * - DR-11
     - medium
     - ``clk_core`` and ``test_clk`` below the hub fell on the south SRAM row and reached the far pairs over 429 um against 350 ps of insertion.
     - Both enter on the notch's inner edge next to its corner, above the hub.
     - floorplan check in CI, insertion per domain once the trees exist
   * - DR-12
     - low
     - Resets on every flop and hold cells on every SRAM input put the size at 55,000 to 65,000 instances.
     - No reset on datapath and storage flops, hold cells only where timing needs them, the L sized from the first synthesis.
     - cell count at the first synthesis (run record)

Second reading
--------------

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - With the camera 15 rows ahead at binding, the rows of the newly bound frame had already been retired as written, so a fast camera overwrote them before use.
     - Rows of an unbound camera frame are retired only when a new row needs their slot. Binding holds every row of that frame still in the ring.
     - ``ring_full`` (camera 15 rows ahead at binding, full camera rate)
   * - R2-2
     - high
     - Retirement ignored lines not yet bounded. A far region row followed by a near one let rows be retired that the next line needed.
     - Span bounding publishes the line floor of the line it is bounding and the next one (both ends, both extreme weights), and retirement never passes it.
     - ``ring_full`` (far to near across a region row boundary)
   * - R2-3
     - medium
     - The raster line and frame tag crossed as separate Gray bits, so at a frame wrap the core could see the new tag with the old line and drop valid spans.
     - Line and frame tag cross together as one word held by a request and acknowledge handshake.
     - every run compares line 0 of each frame after the wrap
   * - R2-4
     - medium
     - Binding one line ahead of the raster and the homography deadline at the last active line of the previous frame differed by the whole vertical blank and picked different camera frames.
     - Span bounding stops at the end of each frame and binds at word time 0 of the last line of the frame. The pose port holds packets back until their set or slot is free.
     - ``roll`` and ``packets`` (enable phases), ``workload``
   * - R2-5
     - high
     - An aborted frame of 1,500 rows cannot be marked with 32 bad bits, so an old span later read the new frame's row 0 as its row 128.
     - The last good row of each aborted frame is stored and rows above it count as arrived and bad by comparison.
     - ``camera_errors`` (start of frame after row 9 of a 40-row frame)
   * - R2-6
     - high
     - A pixel reset cleared the display FIFO in mid-span but the lanes and scheduler went on, so later spans were displaced by the lost words.
     - A pixel reset flushes the queue, lanes and FIFO credits in the core domain, and bounding restarts at the next display frame.
     - ``pix_reset`` (reset in mid-span)

Row-index wrap after the RTL freeze
-----------------------------------

The model-check note left one hazard open: with the raster stopped, a frame whose spans hold no rows lets the camera run on, and after 2^15 rows the wrap-safe compares with that frame's row indices change sign. The first fix (commit ``dcaf59c``) abandoned the display frame after 2^16 core cycles without a raster line. It was reviewed the same way as the plan, by a reader who had no part in it and worked cases through the RTL and a unit simulation of ``pose_rx`` and ``span_bounds`` with a paced pose source. The review broke it (W-1 to W-3), and we replaced it with the stale-frame rule of commit ``8703717`` (specification, section Raster stop and stale frames). A second reading of that commit found W-4 to W-6. W-6 is older than the change. It was fixed in the same round (commit ``19724e7``), and a third reading of that fix found D-1 to D-3, fixed in commit ``91b1a7a``.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W-1
     - high
     - The abandon marked only the depth slots valid in that cycle as consumed. With six region rows and a raster held for 70,000 cycles at line 20, the rest of the frame's depth packets filled the slots and were never consumed, and every later frame bounded no span.
     - The raster-stop abandon was withdrawn. A stale frame is bounded to its end with fill spans, so its depth packets are consumed in order.
     - unit simulation during the review; ``raster_stop``
   * - W-2
     - medium
     - A raster slowed to about 50 us a line never fired the 2^16-cycle count, while a frame of fill spans let the camera write 36,000 rows. A later span of that frame straddling the sign change was released onto rows about 21 camera frames newer, with no flag.
     - The rule tests the distance in rows from the bound frame's first row, which is what the compares need.
     - ``raster_stop`` (counter preset across the sign change)
   * - W-3
     - medium
     - A 60 us hold of ``disp_tready``, which the interface allows, turned the rest of a frame into fill although the queued spans still held their rows.
     - With the distance rule a stop drops nothing while spans hold rows, because those spans hold the camera.
     - ``raster_stop``, ``backpressure``
   * - W-4
     - medium
     - The stale test was taken afresh every cycle, and the distance wraps after 2^16 rows. After a stop of more than 63 ms the flag cleared, and the frame was bounded against its old row index again.
     - The flag holds until the next binding (commit ``d21b971``).
     - ``pose-drain`` (stop of 70,000 rows); ``raster_stop``
   * - W-5
     - low
     - Once ingest is 32 rows into a newer camera frame, rows are written without retirement, so spans already queued against the bound frame can fall more than 2^15 rows behind during a stop of about 30 ms. They have been clamped or marked bad by then, and are dropped as late.
     - None in the RTL. The specification states the case. A check of the head's own distance in the scheduler would close it.
     - reasoning only
   * - W-6
     - high
     - A pixel reset in the middle of a frame with three or more region rows leaves the frame's remaining depth packets unconsumed, as in W-1, because the abandon on the core side flush is the same. Six of seven flush points locked span bounding and the pose port. A second pixel reset or toggling ``ENABLE`` while the source keeps sending does not recover, and a core reset does.
     - After a pixel reset in mid-frame, span bounding enters a drain state that takes the abandoned frame's remaining region rows by row number as their packets arrive, and the frame's homography if it was late, and binds again only after them. A disable still drops the slots at once, because it restarts the packet order.
     - ``pose-drain`` (pixel resets at five lines and a second reset with six region rows, and the 44 drain cases); ``pix_reset`` uses two region rows and re-enables, so it cannot show it
   * - D-1
     - high
     - With one region row (``ACTIVE_LINES`` = 16) and the source one packet ahead, the drain took the abandoned frame's row 0 and, one cycle later, the next frame's row 0 as well. Every later binding paired a homography with the next frame's depth packet, so all 4,608 later span jobs had wrong bounds and blend.
     - A match is taken only while rows of the abandoned frame remain.
     - ``pose-drain``, one-row cases (seven of them fail without the fix)
   * - D-2
     - medium
     - A homography late behind its frame's depth packets, with a pixel reset in F_WAIT and one or two region rows: the drain left on the set's stale homography of two frames earlier. The late one then landed in the set, was never marked used, and span bounding and the pose port waited for ever.
     - The drain leaves only when the set holds a homography not yet used, the test that F_WAIT makes.
     - ``pose-drain``, ``dfirst_wait`` cases
   * - D-3
     - low
     - The first drain bench had six region rows only, and its second reset landed in a normal frame, not in a drain, so it passed on the faulty drain.
     - The drain cases run one, two, three and six region rows through resets at each state, late and reordered packets, a stalled source, and a second reset or a disable during the drain, and check that each binding uses the packets of one source frame.
     - ``pose-drain``

Release 1.1 retirement
----------------------

Release 1.1 retires a row only when the next row needs its slot (patch 01, specification, sections Retirement and RTL freeze, Release 1.1). A reader with no part in the change read it against the specification, the interface note and the model-check note at commit ``288c33f``, and worked concrete cases through the patched ``span_sched`` together with ``ring_ctrl``, ``span_bounds`` and ``cam_ingest``. We ran the twelve testbench runs and ``raster_stop`` (with patch 04) in Verilator on the patched sources, built without assertions as ``make raster-stop`` builds them. All thirteen pass, with ``release_latency_cycles`` 15 and ``pixels_per_kcycle`` 2,000 as in release 1.0. We also simulated the whole block at its ports on the sources of both releases, with a separate bench written for the review that follows the row held in each ring slot and checks each release and each slice read against it, with the RTL assertions on. None of them fired. That bench sees the spurious clamps of release 1.0 (149 clamps of rows the ring still held, after a raster stop over fill lines) and none on release 1.1.

These cases held: the head's escape with one line over 34 rows and near regions beside far ones (``roll``), spans in flight through display stalls (``ring_full``), bindings with the newest camera frame 7 to 102 rows in and a camera frame bound twice (the early spans clamped with ``CLAMP``, none released onto a lost row), a first binding 13 rows after a core reset (pointer 0xFFEE, three clean frames), the stale-frame preset across 2^15 rows (``raster_stop``), camera errors, pixel and core resets, and the release latency. A camera at full rate with no row claimed saw ``cam_tready`` at 0 for one camera cycle in 444 rows, the same on both releases. That drop comes from a binding, whose line 0 floor stands at row 0 of a frame already 36 rows in until it is worked out, not from the cycle a row that the change costs, which the camera FIFO absorbs (``ring-rows``, ``free_run``). The pose drain and aborted frames with bad rows were worked by reasoning only, beyond the ``pix_reset`` and ``camera_errors`` runs. The four findings below were fixed as the Fix column says: R11-1 and R11-2 in the RTL (patch 01), R11-3 and R11-4 in the documents. The review bench became the project check ``ring-rows`` (verification note, section Project checks).

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11-1
     - medium
     - Ingest writes rows of a camera frame newer than the bound one without retirement, so a claim of the bound frame can hold the pointer while the rows above it are overwritten. The pointer now stands at the arrived count minus 31, so the first such row already overwrites a row that the pointer counts as held, and a binding does not move a lagging pointer. Display frame 0 (``ACTIVE`` 320 x 64, ``TOTAL`` 1000 x 66, ``CAM_ROWS`` 128, camera at full rate) had no floor on lines 0 and 1 and only fill spans, and its DEPTH packets came 170 us late, after the next binding point. The camera ran 40 rows into the camera frame that starts at row 384, and then frame 0's late floor held the pointer at row 393 while ingest wrote up to row 452. The pending binding to that frame followed as soon as frame 0's last span was bounded, with the pointer 59 rows behind the arrived count, the new frame's floor kept it there, and 150 spans needing rows 395 to 425 were released unclamped onto slots holding rows 427 to 451, with ``CLAMP`` never raised. Release 1.0 moved the pointer back to row 421 at that binding and clamped all 320 such spans.
     - As proposed: a binding raises a pointer that lies more than 32 rows below the arrived count to the arrived count minus 31 (patch 01, specification, section Frame binding). A span in flight never holds a row there, because a row at or above the pointer that a span of the bound frame may read is never overwritten, while every row 33 or more below the arrived count has been. With it the case clamps all 320 spans and releases none onto an overwritten row. A first form of the fix that chose between minus 31 and minus 32 by the spans in flight was dropped, because that choice never arises.
     - ``ring-rows`` (``lag``), which fails on the first form of patch 01 and passes on release 1.0 and on the fixed patch; in the pipeline model, ``cex_pipe_no_raise`` fails without the raise and every pass run passes with it, while the raise left a pointer exactly 32 rows below the arrived count where it lay, which release 1.2 settles (R12-6)
   * - R11-2
     - medium
     - The same lag arises without a late packet once it outgrows what the pointer, at one row a cycle, catches up between the frame's last claim and the binding, and then release 1.0 fails as well. The raster stopped for 216 us on line 2 of an ``ACTIVE`` 1920 x 2032 frame whose lines 0 to 9 are fill, so the camera ran 40 rows into a newer frame. Lines 10 on then held the pointer while ingest ran on at full rate, and the next binding found it 3,686 rows behind the arrived count (3,655 on release 1.0). The new frame's floor stopped the pointer, still catching up, at that frame's row 0, and 2,760 spans of the new frame's first 92 lines were released unclamped onto overwritten rows on both releases. The only ``CLAMP`` came from the stopped frame's own spans. This is the path of W-5, on which the specification reports no wrong pixel without a flag.
     - The fix of R11-1 covers it: the 2,760 spans are clamped and none is released onto an overwritten row. Release 1.0 keeps the fault.
     - ``ring-rows`` (``stop_lag``), which fails on release 1.0
   * - R11-3
     - medium
     - The release 1.1 text says that inside the lead window no span or floor claims the ring's oldest row, so the camera is not held (specification, section Retirement, and interface note, section Camera port). The line floor takes both planes at the line ends whatever the regions' weights, so a near plane that no region uses sets it. With each region at weight 0, the near plane 20 rows above the far one, each line reading rows y and y + 1, and the camera one row a display line and 20 rows ahead (inside the interface note's window for a reach of one row), ``cam_tready`` was 0 for 39.6 us over four frames (35.6 us at a stretch) on both releases. At 10 rows ahead, or with equal planes, it never dropped.
     - The specification (section Retirement), the interface note (section Camera port) and the integration notes now give the window less the rows between the two planes at the line ends. A floor from the region weights would need the next line's DEPTH packet earlier and a change of ``span_bounds``, which this release does not make.
     - ``ring-rows`` (``near_floor``) measures the hold; documents only
   * - R11-4
     - low
     - While span bounding waits for a late DEPTH packet, the floor of the line it waits at stays published (row 0 of the bound frame for a late HOMOGRAPHY), so the camera is held 32 rows past that floor for as long as the packet is late, inside the lead window too. The interface note gives late spans as the only outcome of a late packet, and its ``cam_tready`` table has no such case. With the camera 10 rows ahead (``ACTIVE`` 128 x 32, ``TOTAL`` 640 x 64) and region row 1's DEPTH packet of one frame held until display line 45, ``cam_tready`` was 0 for 11.0 us on both releases.
     - The ``cam_tready`` table of the interface note and the specification (section Retirement) now list it, with the hold lasting until span bounding has passed that line.
     - ``ring-rows`` (``late_depth``) measures the hold; documents only

Release 1.2
-----------

Release 1.1 was simulated at its ports against the interface note and the specification, and six faults were found. Release 1.2 repairs them in one RTL change. Each test fails on release 1.1's RTL and passes on release 1.2's.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R12-1
     - high
     - A display frame whose binding point came before any camera frame had started was not bound, so ``BOUND`` stayed 0 and the HOMOGRAPHY header of the third frame was held on the port until a camera frame came, with every CONFIG write behind it. The first frame bound afterwards used pose frame 0.
     - Span bounding binds without a camera frame and pushes that frame's spans as fill spans with no floor (specification, section Frame binding).
     - ``port-faults`` (``bind_no_camera``)
   * - R12-2
     - high
     - After a pose packet late by more than a frame, no span of any later frame was shown. A binding point that passed while span bounding waited was kept, and the next frame was bound as soon as span bounding was idle, in the middle of a display frame, so each later frame's DEPTH packet, sent at its binding point, came after its lines.
     - Span bounding binds only at the binding point, and one that finds it at work binds nothing and takes no number (interface note, sections Pose and control port and Display port).
     - ``port-faults`` (``late_pose_recovery``)
   * - R12-3
     - medium
     - ``ALL_LATE`` stayed 0 for a display frame whose spans all waited for a late DEPTH packet, because only spans discarded by the display or dropped by the scheduler counted.
     - A frame counts when ``ENABLE`` was 1 at its binding point and at its end, and raises ``ALL_LATE`` when it showed no span (interface note, flag table).
     - ``port-faults`` (``all_late_waiting``)
   * - R12-4
     - medium
     - A FILL write changed the fill colour that the lanes make in the middle of the frame on screen, a line or two ahead of the raster, while the display's own fill changed at the blank.
     - The lanes mark fill pixels, the display FIFO carries the marks, and the display puts in the fill colour of its own copy.
     - ``port-faults`` (``fill_mid_frame``)
   * - R12-5
     - medium
     - A core reset alone reset the shadow request to 0 while the pixel side kept its acknowledge, so after an odd number of copies the display took the copy registers again. After a pixel reset, a core reset brought back the raster and fill written before both resets.
     - In a core reset the request follows the synchronised acknowledge. The other handshakes across the domains were read for the same fault: the raster publication and the frame report resend at most one true word after either reset, and the FIFO flushes are level handshakes that each reset drives.
     - ``port-faults`` (``core_reset_copy``)
   * - R12-6
     - medium
     - The binding raised the pointer only when it lay more than 32 rows below the arrived count. With a claim of the previous frame holding it exactly 32 rows below while ingest wrote the next row of a newer camera frame into its slot, spans of the bound frame read words of that row without a clamp.
     - The ring control tells the scheduler when a word of the next row has been taken, and takes no camera word in the binding cycle. The binding then also raises a pointer exactly 32 rows below (specification, section Frame binding).
     - ``ring-rows`` (``bind_exact_32``); in the pipeline model, ``pipe_bind_queued`` and ``pipe_bind_lost_head`` pass and ``cex_pipe_raise_beyond`` and ``cex_pipe_raise_beyond_lost`` fail with the rule of release 1.1
