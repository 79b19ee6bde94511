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
