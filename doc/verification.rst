Verification
============

The testbench ``nevara_wrp_tb`` drives Nevara-WRP through its ports only and judges every word that leaves on ``disp_tdata``. It was written from the Nevara-WRP interface note and the Nevara-WRP specification, without reference to the RTL. It runs in Verilator (``--binary --timing``) as twelve runs, each selected by a plusarg, and each ends with ``BENCH PASS`` or with ``BENCH FAIL`` lines that name the scenario and the check. A thirteenth run, ``raster_stop``, needs a wrapper top that presets row counters inside the block, and is run apart from the twelve (see Raster stop run).

Testbench
---------

The top module ``tb/nevara_wrp_tb.sv`` holds the clocks, the instance ``dut`` and the run selection. Four include files hold the rest:

- ``nevara_wrp_tb_model.svh``: the case file reader and the bench's own copy of the arithmetic.
- ``nevara_wrp_tb_display.svh``: the raster that the bench follows, frame binding, span checks, clock pulse checks and ``PERF`` timing.
- ``nevara_wrp_tb_stream.svh``: the pose packet driver, the pose stream and the camera driver with its pacing.
- ``nevara_wrp_tb_runs.svh``: the runs.

The clocks run at the mission periods (``clk_core`` 0.888889 ns, ``clk_cam`` 2.5 ns, ``clk_pix_a`` 4.166667 ns, ``clk_pix_b`` 5.555556 ns), with edges placed on an absolute time grid so that picosecond rounding does not accumulate. ``+period_ns`` sets ``clk_core``. ``scan_en`` stays at 0. ``test_clk`` and ``test_mode`` stay at 0 except in the capture check at the end of the ``core_reset`` run, where ``test_clk`` runs at 100 MHz (10 ns) with ``test_mode`` at 1.

The plusarg ``+trace_camera`` prints when each camera row starts and ends, which is the first thing to read when a frame shows late spans or is bound to an unexpected camera frame. ``+seed=N`` changes the gaps and ready patterns of the ``backpressure`` run.

Inputs are driven on the falling edge of their clock. ``cam_tready`` and ``pose_tready`` come from flops, so the value seen at the falling edge is the one the next rising edge uses. The display port is sampled on the falling edge of ``clk_pix_out``, where ``disp_tready`` is also set.

Expected words
--------------

The bench computes every expected display word itself, from the specification's section Arithmetic: the blend, the evaluation, the normalised reciprocal, the inside test, the two rows clamped into the span's rows, luma, chroma and the span bounds with their 30-row limit. At the start of each run it recomputes every case file that the run uses and fails on any word that differs. The arithmetic was built this way so that frames bound to camera frames other than the case file's, frames with bad rows and the synthetic poses can be judged word for word, not only as fill or not fill. Where a display frame is bound to a camera frame with the case file's frame number, pose and registers, its words are also compared with the case file directly.

The camera image is the pattern of the reference model note. The bench numbers camera frames from 0 at the first ``cam_tuser`` beat it sends in a run and never restarts the count, so every camera frame has its own pattern and a display frame that shows rows of the wrong camera frame fails. Rows that a camera error makes bad are kept per camera frame: a short row, and every row from the one in progress when a frame is cut by a start of frame or a camera reset.

Camera pacing
-------------

The camera is timed against the raster that the bench follows:

- A camera frame is meant for one display frame. Its start of frame is sent at least 1.5 us before that frame's binding, and the rows that lines 0 and 1 need, plus a lead of 4 rows, follow at once (at most 24 rows, so a frame that no display frame has bound never holds more than the ring).
- Each later row is sent two lines before the first line whose spans need the row 4 rows behind it. Rows that no line needs go as soon as the row before them. Every row is also sent early enough that the next camera frame can start on time.
- In the ``ring_full`` run every row goes as fast as ``cam_tready`` allows, which keeps the camera about 31 rows ahead of the rows held. In the ``latency`` run the last row that each line needs is timed to end when the display is at word 80 of the line before, so about 48 words are in the display FIFO while the span waits.
- A camera frame can begin with rows of one beat, which the block pads and marks bad. They are sent at once and do not count against the 24 rows, and where they would push the start of frame back past the binding before the frame's own, fewer picture rows go ahead of the binding. The ``ring_full`` run uses 258 of them to reach camera rows above 255, at about 150 ns a row.

A start of frame that the bench sends within 1 us of a binding, or a ``CONTROL`` write within 1 us of one, makes that display frame ambiguous. Such a frame is judged on the raster only and the message says why.

Judging a display frame
-----------------------

At word time 0 of line ``TOTAL_LINES - 1`` the bench binds the next display frame as the interface note, section Display port, states: to the newest camera frame whose ``cam_tuser`` beat was accepted at least 1 us earlier. It then judges the frame in one of four ways.

.. list-table::
   :header-rows: 1

   * - Judgement
     - Used for
     - Each span must be
   * - fill
     - ``ENABLE`` at 0 at the binding, no camera frame started, a frame whose rows come after its end
     - the fill colour in all 32 words
   * - exact
     - a display frame bound to a camera frame
     - the computed words, with the fill colour for pixels outside the camera frame or on a bad row
   * - exact or fill
     - frames with late spans by design (stalled camera, late homography, the frame after an all-late one), a frame in which the display is disabled, the frame of a core reset (one span may end in fill where the reset empties the display FIFO)
     - the computed words or the fill colour in all 32 words
   * - raster only
     - an ambiguous binding, a camera frame bound a second time or with more than 31 rows in before its binding, not counting rows of one beat ahead of its picture (its first rows are overwritten), the two DR-1 frames
     - not compared, only counted

Lines are never allowed to shift: a span is compared at the position where the raster shows it.

The raster itself is checked in every cycle of ``clk_pix_out`` from the first followed frame on: ``disp_tvalid`` exactly in active word times, ``disp_tuser`` on the first word of line 0, ``disp_tlast`` on the last word of each line, ``disp_tdata`` held while ``disp_tready`` is 0, and nothing in blank. Every high and low phase of ``clk_pix_out`` must be at least 2.08 ns. A run fails when no display word is accepted for 300 us, and each run has a watchdog on simulated time.

Flags are read through ``pose_irq``: the bench writes ``IRQ_MASK`` with the one flag it wants, samples ``pose_irq`` 12 core cycles later and restores the mask. ``PERF`` events are counted as rises of ``pose_irq`` between two bindings, with ``PERF`` alone unmasked. Every word of an exact frame enters the display FIFO in that interval, so a frame of ``W`` words gives ``W / PERF_WORDS`` events, rounded either way.

The display can be held at planned word times. A hold of ``disp_tready`` stops the raster, so the frame is still judged word for word.

Runs
----

Every run boots the block, writes the case's ``CAM_ROWS`` (289 in ``ring_full``), ``ACTIVE``, ``TOTAL`` and ``FILL``, and follows the raster from the first frame that has the new size, which comes at once because the raster starts in vertical blank. Most runs use lines of 640 pixels instead of the case's 1,000: the expected words do not depend on ``TOTAL``, and the camera still leads at 0.75 rows a line. ``roll``, ``rate_switch`` and ``latency`` keep the case's lines, which give the camera time for a fresh frame for each DR-1 pose, and ``backpressure`` uses 800 pixels so that the camera keeps up with its gaps. Wall times are from the sign-off bench check in ``build/signoff/h_mut``, one Verilator build of the RTL at commit ``efe6b15`` with four runs side by side on a loaded shared machine: 34.0 s for all twelve, 3.78 ms of simulated time. A second bench check in ``build/signoff/h_mut/bench_recheck``, with a full sign-off running beside it, took 41.6 s. Before the checks for the capture mode, the 289-row frame and the display holds were added, the runs took 25.6 s one at a time at commit ``037d9a3``. The sign-off bench check of release 1.1's sources (commit ``3a5687c`` with patches 01 and 03 applied), with the ``warp_near_under_far`` frame in ``edges_pose``, took 33.8 s for all twelve and 3.83 ms of simulated time, and 2.2 s for ``edges_pose``. With patch 05, which adds the newer camera frame to ``ring_full``, the sign-off bench check in ``build/signoff/mut98`` (commit ``8d81fee``) took 21.0 s for all twelve (the sum of the runs' wall times) and 4.04 ms of simulated time, with 2.7 s for ``ring_full``.

.. list-table::
   :header-rows: 1

   * - Run (plusargs)
     - What it does
     - Checks
     - Wall time
   * - ``+test=workload``
     - ``warp_scale`` at 120 Hz, three bound frames, ``PERF_WORDS`` 16 and only ``PERF`` unmasked
     - every frame exact (the first also against the case file), ``PERF`` timed after each binding, ``FIGURE pixels_per_kcycle``
     - 2.0 s
   * - ``+test=roll``
     - ``warp_roll`` for two frames, enabled between a camera start of frame and the binding, then a pose with one line over 34 camera rows and a pose with near regions 32 rows beside far ones, each on a fresh camera frame, then ``warp_roll`` again
     - first two frames exact, ``CLAMP`` 0, then ``CLAMP`` 1, at least 16 spans shown in each DR-1 frame, the next frame exact or fill and the one after exact
     - 3.7 s
   * - ``+test=edges_pose``
     - ``warp_edges``, then ``warp_pose_a`` and ``warp_pose_b`` on consecutive frames, ``PERF_WORDS`` 6 and only ``PERF`` unmasked, then ``warp_near_under_far`` on the next frame with the camera at its usual lead of 4 rows (see Near region under a far one)
     - the first three frames exact, 682 or 683 ``PERF`` events for the 4,096 words of each of the first two, the fourth frame exact and equal to its case file in all 4,096 words, ``CLAMP`` 0 at line 16 of the fourth frame and at the end of the run
     - 1.4 s, 2.2 s with the fourth frame
   * - ``+test=ring_full``
     - ``CAM_ROWS`` 289, so each 40-row camera frame ends at the next start of frame. Camera as fast as the ring takes rows, with exactly 15 rows in at the first binding, then ``warp_roll`` with region row 1 on a near plane ten rows above region row 0, with four holds of 3 us at word 66 of a line, where the lanes wait inside span 0 of the next line and no queued span starts as low. Then a 289-row camera frame whose rows 0 to 257 have one beat, with a pose whose spans each cover 48 rows from row 240. Last, a frame with the ``raster_stop`` pose whose raster stops at line 2 while the camera runs at its full rate into a newer camera frame (see Newer camera frame under a raster stop)
     - first two frames exact, ``CLAMP`` 0 after them. In the 289-row frame every span shown exact, with the 30-row limit raising each first row to 258, at least 16 shown, fill in the lines whose rows arrive after the binding, then ``CLAMP`` 1. In the last part ``cam_tready`` never 0 while the camera writes rows of the newer frame, ``CLAMP`` 1 after the stopped frame, the next frame exact with ``CLAMP`` 0
     - 2.2 s, 2.7 s with the last part
   * - ``+test=camera_errors``
     - a short row, a long row and a camera reset in mid-row (the rest of the row presented after release), then a frame with one row too many, then a start of frame after row 9 while the display shows the frame, then a start of frame in mid-row, then a frame whose last row has 400 beats and no ``cam_tlast``, ended by the next start of frame
     - each of the five display frames exact with the bad rows as fill, ``cam_tready`` 0 from the fourth camera edge of the reset, ``CAM_SHORT``, ``CAM_LONG`` and ``CAM_ABORT`` seen and cleared, ``CAM_LONG`` 1 and ``CAM_ABORT`` 0 after the long last row
     - 2.8 s
   * - ``+test=core_reset``
     - 90 Hz, core reset in mid-frame with a pose beat and a camera beat presented at the reset edge, release with a configuration header and a start of frame presented, reconfiguration. Then capture mode: ``test_mode`` 1 with ``test_clk`` running and ``scan_en`` 0, a CONFIG packet, a core reset with a header presented, another packet, a camera reset
     - ``pose_tready`` 0 from the fourth core edge and ``cam_tready`` from the fifth camera edge after the reset edge, 90 Hz, raster and fill kept, ``BOUND`` cleared, next frame all fill, frame after re-enable exact. In capture mode both packets taken within 40 ``test_clk`` cycles, ``pose_tready`` and ``cam_tready`` 0 from the fourth ``test_clk`` cycle of their resets, ``cam_tready`` back within 60
     - 2.6 s
   * - ``+test=pix_reset``
     - 90 Hz, pixel reset in the middle of span 1 of line 10, new raster size, re-enable, then a camera reset alone in mid-row with a start of frame in the first cycle after release
     - ``disp_tvalid`` 0 in reset, ``clk_pix_out`` at the 120 Hz period (within 1%) in every period from the 12th ``clk_pix_b`` cycle of the 24-cycle reset to 40 cycles after release, with at least 8 rises in reset, 120 Hz through 800 cycles of blank with ``RATE_B`` still 1 in the core, first word after release is line 0, frames fill until re-enable, frames after exact, ``CAM_ABORT``
     - 2.9 s
   * - ``+test=rate_switch``
     - ``warp_small``, ``RATE_B`` written at line 3, then written back
     - frames before and after each switch exact, the clock period changes only in vertical blank of the frame of the write, every ``clk_pix_out`` phase at least 2.08 ns
     - 3.1 s
   * - ``+test=late``
     - homography of the second frame sent at its line 6, camera stalled before row 18 until line 16, a camera frame that sends nothing after its first beat until its display frame is over, a dropped camera frame
     - fill only where late and other spans exact, ``LATE`` and ``ALL_LATE`` seen, the frame after the all-late one not bound and all fill (its binding point comes while span bounding is still at the stalled frame's spans, and the bench's pose stream and camera plan follow it a frame later), the first frame bound to a new camera frame exact, the frame after a dropped camera frame bound to the previous one
     - 5.9 s
   * - ``+test=packets``
     - enabled after a binding without enable, then unknown type, unknown addresses, a bad beat ahead of a good one, raster registers while enabled, homography too long, too short and for a loaded set, depth for the wrong row and too short, then ``IRQ_MASK`` and ``FLAG_CLEAR``, one packet whose consecutive beats unmask ``PKT_ERR`` and clear it, then a set and a clear of ``CAM_LONG`` in the same cycle
     - ``PKT_ERR`` for each, frames around them exact, mask and clear behaviour, exactly one ``pose_irq`` pulse from the two beats, flag never lost in a sweep of 27 clear cycles across the set
     - 3.2 s
   * - ``+test=backpressure``
     - 30% gaps in ``cam_tvalid`` and ``pose_tvalid``, ``disp_tready`` low a quarter of the time, lines of 800 pixels. The second frame has a constant denominator (``c_d`` = 0x4D48_6E80, normalised to 10,129,629) and rows 0.8 a line, with line 16 at 1/256 of a row under row 19, so the first row of its spans moves with the smallest error in the reciprocal
     - two frames exact, raster held while ``disp_tready`` is 0
     - 2.3 s
   * - ``+test=latency``
     - each line's last row arrives with 40 to 60 words already in the display FIFO, ``PERF_WORDS`` 1. In the second frame the last row of one line from line 16 on, whose next line needs no new row, ends six words into that line
     - first frame exact, in the second frame span 0 of that line fill and every other span exact, at least 20 such cases, ``FIGURE release_latency_cycles``
     - 1.9 s
   * - ``+test=raster_stop`` (top ``raster_stop_tb``)
     - lines of 640 pixels, ``CAM_ROWS`` 8, a pose with fill lines 0 to 15 and rows 1 and 2 from line 16, ``disp_tready`` held at 0 for 66 us at word 40 of line 2 of the second frame, row counters preset by 2^15 + 1 at 62 us (see Raster stop run)
     - first frame exact, preset taken on a quiescent block, the rest of the stopped frame fill with all 128 spans at their places, the next two frames exact, ``CLAMP`` 0
     - 2.4 s (run alone, 306 us simulated)

Raster stop run
---------------

The run ``+test=raster_stop`` checks the stale-frame rule of the specification, section Raster stop and stale frames. It is built with ``tests/raster_stop/raster_stop_tb.sv`` added to the bench files and ``raster_stop_tb`` as the top. That module instantiates ``nevara_wrp_tb`` unchanged and does the one thing the bench itself never does, which is to write state inside ``dut``. The sign-off bench check takes at most twelve runs and a bench that stays at the ports, so ``raster_stop`` is not among its plusargs, and the sign-off coverage, mutant and gate-level checks do not count it. ``make raster-stop`` builds it with Verilator and runs it, and ``make own-checks`` includes it. Run under ``nevara_wrp_tb`` alone it fails, because no preset answers its request.

The run uses ``warp_scale``'s raster with lines of 640 pixels, ``CAM_ROWS`` 8 and a projective pose whose denominator changes sign between lines 15 and 16. Lines 0 to 15 are fill spans on both planes and have no line floor, and from line 16 on every span reads rows 1 and 2. The camera sends only row 0 before a binding and the other rows two lines before line 16, because nothing holds a row while the fill lines are bounded, and an earlier row 1 would be retired and line 16 clamped.

- The first bound frame must be exact.
- In the second, ``disp_tready`` is held at 0 at word 40 of line 2 for 66 us. Span bounding is then about ten lines ahead, still in the fill lines, so nothing holds the retirement pointer.
- At 62 us into the stop the wrapper presets the row counters (see below) and checks that the preset took.
- The rest of the stopped frame must be fill, with all 128 spans shown at their places and the raster checks of every word time.
- The next two frames, bound to camera frames that start after the stop, must be exact, and ``CLAMP`` must stay 0.

Reaching 2^15 rows of camera at 96 words a row would take about 31 ms of simulated time, far beyond a run. The wrapper instead sets the counters to the state that many more rows would leave. Once the block is quiescent (no word in the ring write register, no camera beat or start of frame pending, the retirement pointer level with the arrived count, the bound frame still the one being written) it adds the same amount ``DELTA`` to ``arrived_abs``, ``old_abs`` and ``wf_base`` in ``ring_ctrl`` and to ``retire_ptr`` in ``span_sched``, with hierarchical assignments at a falling edge of ``clk_core``. The bound frame's base and end and every queued index stay as they were. Four cycles later it reads the five registers back, and the run fails if any differs from the intended value or if the block was not quiescent. ``DELTA`` is 2^15 plus an offset chosen so that the first span that needs rows after the stop straddles the sign change: its ``first`` row lies more than 2^15 rows behind the pointer, so it is not clamped, while its ``last`` row lies less than 2^15 rows behind the arrived count, so it counts as arrived. With one row of the bound frame in at the preset and line 16 needing rows 1 and 2, the offset is 1 (``DELTA`` 0x8001). The ring then holds rows whose indices no longer match their slots, which matters only to spans that should not read it, since the next frame is bound to a camera frame that starts after the preset.

With ``DELTA`` above 2^14 the stale-frame rule turns the rest of the frame into fill spans. On the RTL before any rule for the wrap (``rtl/`` of commit ``dcaf59c^``) the run fails as intended: the spans of line 16 are released without a clamp onto rows that are not theirs, and the display shows words where fill is due (all 32 words of each differ from the frame's own rows), with ``CLAMP`` still 0. On the current RTL it passes. A fill-mode failure message now also counts the words that differ from the bound camera frame, so that such a read can be told apart from a frame shown in full.

Near region under a far one
---------------------------

The fourth frame of ``edges_pose`` checks the retirement of release 1.1, which keeps every row until ingest needs its slot (specification, section Retirement). Release 1.0 retired a row as soon as no span or published line floor claimed it, which gave the spurious clamps of the model-check note (section Open points).

The case ``warp_near_under_far`` puts region row 0 on the far plane (weights 0) and region row 1 on the near plane (weights 65,535). The far region reads rows 21 to 34. The near plane's denominator changes sign between lines 15 and 16, so its points at the line ends of lines 0 to 15 have ``D < 0`` and are left out of the line floors, which then come from the far plane alone. From line 16 on the near plane reads rows 9 to 21, under every floor of region row 0. The camera keeps its usual lead and sends 24 rows before the binding, so those rows are in the ring long before span bounding reaches line 15 and publishes the first floor that claims them.

- Release 1.0 retires those rows while span bounding is still in region row 0, so every span of region row 1 is clamped.
- Release 1.1 keeps them, because no row that the frame needs lies 31 or more rows below the camera frame's last row (39). Every word must equal the case file, and ``CLAMP`` must stay 0.

``CLAMP`` is read at the start of line 16, when the first spans of that line have been released, and again at the end of the run. The words compared with the case file are counted, so that a frame bound to another camera frame, which the bench would judge by its own arithmetic alone, fails the run.

On release 1.0's RTL with this testbench the run fails, as intended:

.. code-block:: text

   BENCH FAIL [near under far] flag CLAMP is 1, 0 expected: line 16 released on rows that no span or floor of region row 0 held (at 218.804 us)
   BENCH FAIL [near under far] display frame 4 line 16 span 0: 32 of 32 words differ, first word 0 is 69a93ea7, expected 07353334 (camera frame 3, pattern 3, pose 6, exact) (at 218.917 us)
   BENCH FAIL [near under far] display frame 4 line 16 span 1: 32 of 32 words differ, first word 0 is dc5a2456, expected 6ed618d3 (camera frame 3, pattern 3, pose 6, exact) (at 219.051 us)
   ...
   BENCH FAIL [near under far] display frame 4 line 23 span 0: 32 of 32 words differ, first word 0 is 3eefeaef, expected 09f0e4f2 (camera frame 3, pattern 3, pose 6, exact) (at 228.251 us)
   BENCH FAIL [near under far] too many failures, run stopped
   BENCH FAIL [near under far] run edges_pose ends with 30 failures

In a build of the testbench with the stop after 30 failures lifted, which is not kept, all 64 spans of region row 1 differed in all 32 words, the 64 spans of region row 0 were exact, 2,048 words were equal to the case file, and ``CLAMP`` read 1 at the end as well. On release 1.1's RTL the run passes. The count of case-file words was seen to fail on a copy of the case generated for camera frame 2, where 0 words were compared.

Newer camera frame under a raster stop
--------------------------------------

The last part of ``ring_full`` checks that rows of a camera frame newer than the bound one are written without retirement (specification, sections Ring memory and Raster stop and stale frames). It follows the 289-row frame. The run's own camera is stopped, and the bench drives the camera port at its full rate itself.

- Display frame d is bound to camera frame A, which starts four rows before the binding, with the pose of the ``raster_stop`` run. Lines 0 to 15 are fill spans without a line floor, so nothing claims a row of A while they are bounded.
- ``disp_tready`` is held at 0 at word 40 of line 2. The camera sends 40 rows of A and then starts frame B, which cuts A because ``CAM_ROWS`` is 289. The raster moves again once 40 rows of B are in.
- Span bounding then reaches line 16, whose spans and floor claim rows 1 and 2 of A. B has overwritten those rows, and by the specification the claims hold the retirement pointer until the frame's spans are done. The camera sends 12 more rows of B in that time.
- ``cam_tready`` must not be 0 at any rising edge of ``clk_cam`` with a beat presented, from the first beat of A to the last of B. ``CLAMP`` must be 1 after frame d. The next frame, bound to a camera frame from the run's own camera, must be exact, with ``CLAMP`` 0.

On release 1.1's RTL the run passes, with no cycle of waiting during the stop or after it. The spans of frame d from line 16 are judged on the raster only, and all 128 spans of the frame came out as fill.

We also built the testbench with Verilator on a copy of release 1.1's sources in which ``bound_end_valid <= 1'b1`` in the bound-frame block of ``ring_ctrl`` reads ``1'b0``, so that rows of a newer frame wait for retirement. The copy is not kept. ``ring_full`` fails on it and the other eleven runs pass:

.. code-block:: text

   BENCH FAIL [newer camera frame, raster stopped] camera held 13196 cycles at a stretch (13196 in all) in frame B, newer than the bound frame A, while spans of A held the retirement pointer (at 419.585 us)
   BENCH FAIL [newer camera frame, raster stopped] the camera frame after B is meant for display frame 8, not 7 (at 420.023 us)
   BENCH FAIL [newer camera frame, raster stopped] first frame bound after the stop: display frame 7 was not judged exactly (raster only) (at 462.905 us)
   BENCH FAIL [newer camera frame, raster stopped] flag CLAMP is 1, 0 expected: no span clamped in the frame bound after the stop (at 462.924 us)
   BENCH FAIL [newer camera frame, raster stopped] run ring_full ends with 4 failures

The sign-off command's control mutant 98, named ``u_ring_ctrl.bound_end_valid`` stuck at 0 in ``end else if (bound_valid)``, is not this change. In the command's mutated model it forces the register's next value to 0 only where ``bound_valid`` is 0 and neither the reset nor a binding acts. ``bound_end_valid`` is 0 there in every state reached from reset, because the reset clears it with ``bound_valid``, and it is set only while ``bound_valid`` is 1, which nothing but the reset clears. A one-step induction in Yosys on ``ring_ctrl`` alone, with every input free, proved that ``bound_end_valid`` implies ``bound_valid``, and the same script failed on the converse. It was run by hand and is not kept. The mutant therefore changes no output after reset, and no testbench at the ports can catch it. ``ring_full`` run on the command's mutated model with ``+signoff_mutant=98`` passes. The command's own proof, on the whole block from zeros, stayed undecided, so the mutant is still counted as a survivor.

The function checks of the sign-off command on release 1.1 with patch 05 (commit ``8d81fee``, ``--only design,bench,coverage,mutants``, in ``build/signoff/mut98``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - PASS, 14 of 14 items
   * - bench
     - PASS, all twelve runs ``BENCH PASS``, figures as before (``pixels_per_kcycle`` 2,000, ``pixels_per_kcycle_across_spans`` 800, ``release_latency_cycles`` 15)
   * - coverage
     - PASS, 98.2% of lines (1,811 of 1,845) and 97.7% of branches (733 of 750)
   * - mutants
     - PASS, 30 of 30 caught, 19 of 20 in control logic, mutant 98 surviving

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Check
   * - DR-1
     - ``roll``
     - a line over 34 rows and near regions 32 rows beside far ones: ``CLAMP`` raised, spans still shown, the camera never stalls for good, the following frames recover to exact
   * - DR-2
     - ``ring_full``
     - camera about 31 rows ahead with the ring full: every word exact, ``CLAMP`` 0
   * - DR-3
     - ``roll``, ``packets``, the other runs, ``late``, ``pix_reset``
     - enable between a camera start of frame and the binding, after a binding without enable, and before the camera starts, a dropped camera frame and a pixel reset: the first frame bound to a new camera frame exact
   * - DR-4
     - ``camera_errors``, ``pix_reset``
     - short, long and extra rows, start of frame after row 9 and in mid-row, camera reset in mid-row: bad rows show fill, flags set, no hang, next frame exact
   * - DR-5
     - ``latency``
     - 40 to 60 words in the FIFO while a span waits, output exact, time from the row's last camera beat to the span's first FIFO word (the 14-cycle bound itself is an RTL assertion)
   * - DR-6
     - ``rate_switch`` and every other run
     - no ``clk_pix_out`` phase shorter than 2.08 ns in simulation (the timing check is in sign-off)
   * - DR-7
     - ``edges_pose``
     - ``warp_pose_a`` and ``warp_pose_b`` on consecutive frames, both exact
   * - DR-8
     - ``edges_pose``
     - ``warp_edges`` exact, including pixels on column 1,535, the last row and a fill span
   * - DR-9
     - ``core_reset``, ``pix_reset``
     - rate, size and fill kept through a core reset at 90 Hz, 120 Hz after a pixel reset and no switch back without a ``RATE_B`` write
   * - DR-10
     - ``core_reset``, ``camera_errors``, ``pix_reset``
     - ``tvalid`` high at the reset edge and from the first cycle after release, ``tready`` low in reset, the beat after release taken correctly
   * - DR-11
     - none
     - clock insertion is a layout check
   * - DR-12
     - none
     - instance count is a synthesis figure
   * - R2-1
     - ``ring_full``
     - 15 rows in at binding, then full camera rate
   * - R2-2
     - ``ring_full``
     - far region row followed by a near one ten rows higher
   * - R2-3
     - every run
     - line 0 of every frame compared after the frame wrap
   * - R2-4
     - ``roll``, ``packets``
     - enable phases against the binding
   * - R2-5
     - ``camera_errors``
     - start of frame after row 9 of a 40-row frame while the display shows it: rows 10 to 39 fill, never the new frame's rows
   * - R2-6
     - ``pix_reset``
     - pixel reset in mid-span: no span of the old frame shown, output exact again after re-enable
   * - spurious clamps (model-check note, Open points)
     - ``edges_pose``
     - a near region row whose rows lie under every line floor of the far region row above it, camera at its usual lead: every word equal to ``warp_near_under_far``, ``CLAMP`` 0 (fails on release 1.0)
   * - rows of a newer camera frame (specification, Ring memory)
     - ``ring_full``
     - raster stopped while the camera runs into a newer frame, then spans claiming overwritten rows of the bound frame: ``cam_tready`` never 0, next frame exact (fails with ``bound_end_valid`` never set)
   * - R12-1 to R12-5
     - ``port-faults`` (one scenario each), ``late``
     - see the ``port-faults`` row of Project checks; each scenario fails on release 1.1's sources
   * - R12-6
     - ``ring-rows`` (``bind_exact_32``)
     - a binding with the pointer exactly 32 rows below the arrived count and the next row started: the spans that need the row at the pointer clamped, none reads the new row

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
     - How it is measured
   * - ``pixels_per_kcycle``
     - 2,000 (target 2,000)
     - ``workload``
     - 16 words between ``PERF`` events 0 and 1 after each binding, inside span 0 of line 0, worst of three frames: 16 core cycles
   * - ``pixels_per_kcycle_across_spans``
     - 800
     - ``workload``
     - 32 words between ``PERF`` events 0 and 2, which take in the change from span 0 to span 1: 80 core cycles in every frame
   * - ``release_latency_cycles``
     - 15
     - ``latency``
     - worst time over 37 waiting spans from the last camera beat of a line's last row to the span's first word in the display FIFO (first ``PERF`` event with ``PERF_WORDS`` at 1)

All three come from the RTL at commit ``037d9a3``, and the sign-off bench check in ``build/signoff/h_mut`` gave the same three values on the RTL at commit ``efe6b15`` with the bench as described here (37 waiting spans, one line of the second ``latency`` frame being late on purpose). Note that the first figure holds only inside a span: the specification counts spans released back to back, and across a span boundary the block writes 32 words in 80 cycles.

Project checks
--------------

Besides the sign-off command, which judges the bench, coverage, mutants, gate-level runs and the layout, the project runs its own checks on the layout with ``make own-checks``. Each prints its figures and a PASS or FAIL line, and each was seen to fail on an edited input.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``scan-shift``
     - traces the eight chains through the final netlist (lengths from the stitching report, polarities from the netlist) and shifts a pattern through every chain in the simulator with the kit's cell models
   * - ``reset-x``
     - starts every flop and memory at X in the RTL and in the synthesised netlist, applies the three resets, and requires every control output to be known after reset
   * - ``pose-drain``
     - runs ``pose_rx`` and ``span_bounds`` alone with a paced pose source of six region rows, a modelled raster (a line every 400 core cycles, 96 active lines of 100) and a modelled bounds queue, in ten cases: no reset, a pixel reset at lines 2, 20, 35, 66 and 93, a second pixel reset in a later frame, and raster stops in which the arrived count moves on by 10, 20,000 and 70,000 rows. It requires every frame bound after the last reset or stop to bound all 384 spans, and after a stop of 2^14 rows or more only fill spans and no line floor for the rest of the frame. Four of the five single resets and the second reset fail on the ``span_bounds`` before the drain state. A second bench runs one, two, three and six region rows through eleven cases each (a pixel reset at binding, in the wait for a late homography, at a region end, at a frame end, at line 5 and at the last line, a stalled source with a second reset or a disable during the drain, and depth packets ahead of their homography) and checks that every binding uses the homography and depth packets of one source frame. Nine of its 44 cases fail on the first form of the drain. Both are also part of ``make check``
   * - ``clock-report``
     - skew and insertion of every domain at both corners in every mode against 80 ps and 350 ps (400 ps for the pixel tree), and the lead of each SRAM clock pin over its launching flops against the window of 18 to 210 ps derived in the specification (section Clock trees)
   * - ``check-floorplan``
     - the outline, notch, macro places, pins and the starting utilisation of 53% within one point over the L
   * - ``pulse-width``
     - the pulse width at the pixel mux's root buffer and at ``clk_pix_out`` against 2,080 ps, at both corners and both rates, on the routed layout with its SPEF
   * - ``vt-share``
     - counts the final DEF's standard cells by threshold (SRAMs, taps and fill left out) and fails if SLVT cells exceed 25%; an unparsed component, a count that differs from the declared one, an unknown master or a missing file fails it
   * - ``mode-trees``
     - loads the routed database with each mode's constraints at SS, traces every register and SRAM clock pin back to its source, and requires the two display rates to use identical tree cells and ``test_clk`` to reach each domain through the same cells as its mission clock
   * - ``rate-switch``
     - runs the final netlist with zero delay at the mission clock periods and boots a 64 by 16 raster in 80 by 18 through configuration packets, then writes ``RATE_B`` in the middle of a line and later forces the rate select register in the middle of a line, once each way; it requires a written switch to change ``clk_pix_out`` only in the vertical blank, no phase under 2.08 ns or stopped high, the new period afterwards, and every frame with all its lines, words and word times. Each phase is measured at the mux's root buffer and at ``clk_pix_out``, each line is numbered by the raster position of its first word and every frame must show lines 0 to 15 once each in order, and every word is compared with the fill colour
   * - ``rate-switch-sdf``
     - the same testbench on the final netlist with the router's SDF of SS (late values) and of FF (early values), at 10 fs resolution with timing checks off. The SDF is written with the enable arcs (pin B) of the mux's two gating NANDs cut: an SDF holds one delay an arc, set by the largest input slew, and the enable edges, which the clock gating checks keep from reaching the output, would otherwise give every clock edge at the output NAND an enable edge's delay. The cut arcs then hold zero delay, so an enable edge that broke the gating check would still show as a pulse. It also requires the simulator to have matched every cell of the SDF
   * - ``bench-4state``
     - runs every plusargs entry of the testbench in the team's four-state simulator, four at a time, each with ``+period_ns`` of the first clock added last as the sign-off bench adds it, and each in a folder of its own where ``tests/cases`` leads to the design file's data folder (the patched copy's for release 1.1). A run passes on exit 0 with ``BENCH PASS`` as its last ``BENCH`` line, because the simulator exits 0 when the testbench fails. On release 1.0's sources (``RELEASE=1.0``) every run ends ``BENCH PASS`` and exits 1, with the nine assertions failing at 444 and 1,333 ps; on release 1.1 all twelve pass. The twelve take about 6 s. ``raster_stop`` and the netlist runs are not part of it
   * - ``assertion-faults``
     - one deliberate fault for each of the nine concurrent assertions (``tests/cases/assertion_faults``), each applied to a copy of the sources and run in the shortest testbench run in which it fires, in four states. The run must exit non-zero with a failure of the named assertion later than 1.5 core periods, so well after the core reset has acted, and an assertion without a fault patch fails the rule. All nine are caught, the first at 52 us and the last at 371 us, in about 12 s. The rule failed as intended on a fault that changes only a comment, on a patch that does not apply, on one without its header and on one that fails the testbench in another way only
   * - ``ring-rows``
     - builds the testbench in ``tests/ring_rows`` with Verilator against the sources, with the RTL assertions on, and runs its eleven scenarios four at a time with a limit of 300 s each. The testbench drives the block at its ports, reads the scheduler and the ring control inside it, and follows from the SRAM writes which camera row each of the 32 ring slots holds. A scenario fails on a span released without a clamp onto a row that is not whole in its slot, on a row of such a span overwritten while the span is in flight, on a slice read of such a span that does not find the row of that span in the slot it reads, on a clamp that gives up a row that is whole and one of the 31 rows below the arrived count, and on its own expectations. These are the count of spans released, no clamp and no late span in the paced scenarios, clamps in ``fast_bind``, ``stop_lag``, ``lag`` and ``bind_exact_32``, the 32 late spans of ``late_depth``, and the pointer at the arrived count minus 31 after a binding 13 rows after a core reset. Camera hold times are printed and judged as the specification states them. The camera must not wait inside the lead window, and it must wait in ``near_floor`` (R11-3, 39.8 us) and in ``late_depth`` (R11-4, 11.1 us, only in the frame with the late packet). In ``free_run`` it waited 60 ns after one of five bindings, while row 0 of the bound frame, 36 rows in, stood as the floor of line 0 until that floor was worked out, so that scenario allows holds in the first microsecond after a binding and none elsewhere. ``lag`` and ``bind_exact_32`` hold frame 0's last DEPTH packet and time it from region row 2's bounding, measured in the run, so that frame 0's last push comes 3 cycles before a binding point that the bench predicts from the ones it has seen. In ``lag`` the binding sees the pointer held 69 rows behind by frame 0 while ingest runs into a newer camera frame, raises it and clamps 256 spans of frame 1 (R11-1). In ``bind_exact_32`` row P + 32 starts 450 cycles before the binding point, frame 0's last span holds the pointer at P, and the binding sees it exactly 32 rows behind with 39 words of row P + 32 in P's slot; it raises the pointer and the 64 spans of frame 1 that need row P are clamped (R12-6). Both require the case itself (the lag, the binding cycle, the row started, the claim), so that they cannot pass by missing it. On release 1.2's RTL at commit ``78b9f41`` all eleven pass in 95 s after a 21 s build, ``stop_lag`` taking most of it. ``bind_exact_32`` fails on a copy of release 1.2 with release 1.1's binding rule (the ``next_row_started`` raise taken out): 64 spans are released unclamped onto row P + 32 and 64 slice reads find it. With release 1.1's own sources both scenarios bind frame 1 right after frame 0's bounding and release nothing, so the copy is the evidence. On release 1.0 ``stop_lag`` fails with 156 clamps of rows the ring still held and 2,790 spans released without a clamp onto overwritten rows (R11-2), and ``fast_bind`` fails with 4 clamps of row 59, which the ring still held just after a binding at 90 rows. The rule also failed on an unknown scenario, at a 2 s limit, on sources that do not build, and on a copy of release 1.1 whose ingest ignores the pointer. No scenario releases a span over 30 rows, so the 30-row check is not exercised
   * - ``port-faults``
     - builds the testbench in ``tests/port_faults`` with Verilator as for ``ring-rows`` (the two share ``tests/common/block_harness.svh``) and runs its five scenarios four at a time with a limit of 120 s each. It drives and reads only the block's ports, and reads flags through ``pose_irq`` with one ``IRQ_MASK`` bit at a time. ``bind_no_camera``: three display frames with no camera beat, then a camera frame; ``BOUND`` seen and cleared in each, every word of them fill, the pose stream not held (5 HOMOGRAPHY packets taken before the camera, the longest ``FLAG_CLEAR`` wait 18.3 us), and the first camera frame shown with the pose frame that its number calls for (R12-1). ``late_pose_recovery``: a source timed by the binding points holds pose frame 3's DEPTH packet 67 us; the frames after it show their own pose frames again (R12-2). ``all_late_waiting``: a frame whose DEPTH packet is held shows no span and sets ``ALL_LATE``, so does the unbound frame after it, and a frame that shows spans does not (R12-3). ``fill_mid_frame``: FILL written in line 16, with the warp looking left of the camera image and display fill in lines 16 to 20; word 0 of every line of that frame has the old colour and of the next frame the new one (R12-4). ``core_reset_copy``: a pixel reset and then a core reset in the blank, after one copy and after two; the display keeps the reset raster of 960-word lines and fill 0x808010 (R12-5). Each pose frame shifts the image by its own number of columns, so a shown word names its pose frame. On release 1.1's sources all five fail (``PORT_FAULTS_RTL_FILES`` builds the bench against another file list); on release 1.2's RTL at ``78b9f41`` all pass in 7 s after a 30 s build. Four scratch faults in a copy of release 1.1 (fill kept through a pixel reset, fill bytes swapped, every homography into set 0, the set fixed at 0) were each caught by a check that passes on release 1.1. Checks never seen failing: that the late frame shows no image, that a frame is recovered within three frames (nearly given by the bench's own timing), the setup checks of ``all_late_waiting``, the unbound frame's ``ALL_LATE`` (release 1.1 also reads 1 there, for another reason), the frame before the write in ``fill_mid_frame``, and the line count within 420 us in ``core_reset_copy``. The bench computes the binding points from its own copy of the raster, never stalls the raster and runs at 120 Hz only, and its pose frames differ only by a column shift with equal planes
   * - ``result-modes``
     - setup and hold WNS and TNS and the narrowest pixel clock phase at the mux root and at ``clk_pix_out``, in every mode at SS, TT and FF, one session each on the final database with the route SPEF, after checking that the constraints as read carry the sign-off derates, and then ``mode-trees``; a figure that is missing, unreadable or negative fails it

``make signoff`` builds the block to GDS and views, runs the whole sign-off command, the project checks and ``make handoff``, and fails unless the command ends with SIGNOFF PASS and every project check and the hand-off pass.

The new checks of the rate-switch testbench were seen to fail: a 0.4 ns low pulse injected at the mux (``+inject_short_pulse``) failed both phase checks, and a copy of the testbench that records extra line numbers in one frame failed the line check. ``result-modes`` failed on a copy of its logs with a hold figure set negative and a pulse figure taken out, and ``pin-order-test`` runs the pin-order script on a DEF without pins and on a pin off every edge, both of which it must refuse.

What the bench does not check
-----------------------------

- The 14-cycle release bound is measured from the last camera beat, not from the final word write, so the bench allows 16 cycles for the camera crossing and packing, which the interface note leaves open, and fails above 30.
- Pixels of frames judged on the raster only are not compared: the DR-1 frames, whose clamping depends on timing, ambiguous bindings and camera frames whose first rows the ring has overwritten.
- A set and a clear of one flag in the same cycle is arranged by sweeping the clear across the set, since the set cycle is not visible at the ports. The check is that the flag is never lost, and that the sweep saw both outcomes.
- ``FILL`` stays constant in every run. The lanes use the core's value and the display its own copy, so a ``FILL`` change in mid-frame is not judged.
- Scan shift, the four-state reset check and the netlist rate switch are separate scripts (see Project checks). The rate-switch run has no camera or pose traffic, so only fill words reach the display and the span path is not exercised there. Each switch is tried at one clock phase. The ``rst_pix_n`` form of a mid-line switch is not simulated on the netlist. With zero delay it sees only the logic of the mux, and the 240 MHz high phase of 2.083 ns passes the 2.08 ns rule by 3 ps. The SDF runs add the routed cell and wire delays but not the timing checks, so a synchroniser that samples a changing enable never goes metastable there. Because every word is fill, a repeated line is caught by its raster position and not by its content.
- A forced select stays forced to the end of the rate-switch run, because the register's hold path takes in the forced value and a release would not restore the old rate.
- Capture mode is checked only through the pose port and the core and camera resets. The pixel domain on ``test_clk`` is not followed.
- The ``PERF`` count allows one event either way per frame, because the word count runs on across frames (4,096 words at ``PERF_WORDS`` 6 gave 682 and 683).
- In the 289-row frame of ``ring_full`` the rows of one beat take about as long as a display frame less the guards, so only a few picture rows are in at the binding and the first 22 lines show fill. Only the shown spans (40 in the run) are compared.
- The late span of the ``latency`` run is placed six words into its line. In trial runs at 16 words the span behind it was still being written when due and showed fill as well, and at 18 words or more the two spans after those came late too, four in all. The interface note allows both, so the run keeps the six-word case, which showed one fill span.
- An error in the reciprocal of span bounding shows only where a span's first or last row lies close to a row boundary. The ``backpressure`` run places one line there for one denominator, and other denominators are not swept.
- Release 1.0's RTL fails the four-state run of every case (``make bench-4state RELEASE=1.0``): each run ends ``BENCH PASS`` but the simulator exits with status 1, because nine of the RTL's concurrent assertions (two in ``span_sched``, three in ``span_setup``, four in ``lane_ctrl``) fail at the first two core clock edges, 0.444 and 1.333 ns, and never after. The internal core reset is still unknown there: ``reset_sync`` takes three clock edges to pass the pin's low level through its two synchroniser flops and its output register, and ``disable iff (rst || flush)`` does not disable a property while ``rst`` is X. Release 1.1's second patch disables each of them while the reset is unknown (``rst !== 1'b0``), and its four-state runs exit 0. The sign-off bench runs in Verilator, which has two states and never saw it.
- Each assertion is tried with one fault only (``assertion-faults``), and three of the nine faults fire in one run only (``head_rows_held`` in ``roll``, ``release_latency`` in ``latency``, ``u_lane_ctrl.a_release_ready`` in ``edges_pose``, once). The crossbar's conflict case never occurs in the testbench: with its priority reversed every run still passes, so ``a_grant_as_worked_out`` cannot catch a priority fault, and its fault patch changes the word-to-slice map instead, which does create conflicts. ``a_numerators_ready`` does not fire when the numerators are taken one stage early, because the result lands at least five cycles ahead of the take, and the testbench catches that fault on data alone. ``a_lanes_agree`` cannot fail on the RTL as written, since both lanes' copies come from one signal, so its fault splits them at the top level. The ``roll`` fault of retirement (the step ignores the head) passes the testbench and is caught by ``head_rows_held`` alone.
- The ``raster_stop`` run is outside the sign-off bench check, so coverage, mutants and the gate-level runs do not count it.
- The newer-frame part of ``ring_full`` sees the rule only through ``cam_tready`` and the next frame. It has one pose, one stop line and one stop length, and its camera frames are cut by the next start of frame because ``CAM_ROWS`` is 289. The binding's raise of a lagging pointer (R11-1) is not needed there, because frame d's spans are done before the next binding and the pointer then steps up by itself.
- The sign-off mutant 98 cannot be caught at the ports (see Newer camera frame under a raster stop) and stays a survivor of the mutant check. The induction that shows this was run by hand and is not a project check.
- In ``raster_stop`` the camera is paced by the raster, so it sends no rows during the stop, and the counter preset stands in for the rows a free camera would write. The case of a released span that reads rows and waits for display room through a stop, where ``cam_tready`` must stay at 0, is not simulated. Nor are a preset just under 2^14 rows, a stop in vertical blank (a stopped pixel clock) and other stop lines or poses. The first form of the rule (commit ``dcaf59c``, a count of 2^16 core cycles without a raster line) also passed this run, which the 66 us stop was chosen for.
- With only fill lines being bounded, nothing claims the rows of the bound frame, so on release 1.0 the ``raster_stop`` pose needs a camera that sends its rows late: in trial runs with the usual lead of 4 rows the spans of line 16 did not match, which is the spurious clamp that release 1.1 removes. A trial copy of the run with the usual lead, not kept, was exact on release 1.1's RTL. The committed run keeps the late camera on both releases.
- The testbench with the ``warp_near_under_far`` frame belongs to release 1.1. Its ``edges_pose`` run fails on release 1.0's RTL, and release 1.0's records keep the testbench without it.
- ``warp_near_under_far`` is one geometry, with rows claimed late because the near plane's line ends lie behind it. Lines without any floor (the ``raster_stop`` pose) have not been run with the usual lead on release 1.1, and neither has a near plane whose rows fall from line to line. The phase does not see whether release 1.1 held the camera while the ring was full, only that every word is exact.
