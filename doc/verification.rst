Verification
============

The testbench ``nevara_wrp_tb`` drives Nevara-WRP through its ports only and judges every word that leaves on ``disp_tdata``. It was written from the Nevara-WRP interface note and the Nevara-WRP specification, without reference to the RTL. It runs in Verilator (``--binary --timing``) as twelve runs, each selected by a plusarg, and each ends with ``BENCH PASS`` or with ``BENCH FAIL`` lines that name the scenario and the check.

Testbench
---------

The top module ``tb/nevara_wrp_tb.sv`` holds the clocks, the instance ``dut`` and the run selection. Four include files hold the rest:

- ``nevara_wrp_tb_model.svh``: the case file reader and the bench's own copy of the arithmetic.
- ``nevara_wrp_tb_display.svh``: the raster that the bench follows, frame binding, span checks, clock pulse checks and ``PERF`` timing.
- ``nevara_wrp_tb_stream.svh``: the pose packet driver, the pose stream and the camera driver with its pacing.
- ``nevara_wrp_tb_runs.svh``: the twelve runs.

The clocks run at the mission periods (``clk_core`` 0.888889 ns, ``clk_cam`` 2.5 ns, ``clk_pix_a`` 4.166667 ns, ``clk_pix_b`` 5.555556 ns), with edges placed on an absolute time grid so that picosecond rounding does not accumulate. ``+period_ns`` sets ``clk_core``. ``test_clk`` stays at 0, and ``test_mode`` and ``scan_en`` stay at 0.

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
     - an ambiguous binding, a camera frame bound a second time or with more than 31 rows in before its binding (its first rows are overwritten), the two DR-1 frames
     - not compared, only counted

Lines are never allowed to shift: a span is compared at the position where the raster shows it.

The raster itself is checked in every cycle of ``clk_pix_out`` from the first followed frame on: ``disp_tvalid`` exactly in active word times, ``disp_tuser`` on the first word of line 0, ``disp_tlast`` on the last word of each line, ``disp_tdata`` held while ``disp_tready`` is 0, and nothing in blank. Every high and low phase of ``clk_pix_out`` must be at least 2.08 ns. A run fails when no display word is accepted for 300 us, and each run has a watchdog on simulated time.

Flags are read through ``pose_irq``: the bench writes ``IRQ_MASK`` with the one flag it wants, samples ``pose_irq`` 12 core cycles later and restores the mask.

Runs
----

Every run boots the block, writes the case's ``CAM_ROWS``, ``ACTIVE``, ``TOTAL`` and ``FILL``, and follows the raster from the first frame that has the new size, which comes at once because the raster starts in vertical blank. Most runs use lines of 640 pixels instead of the case's 1,000: the expected words do not depend on ``TOTAL``, and the camera still leads at 0.75 rows a line. ``roll``, ``rate_switch`` and ``latency`` keep the case's lines, which give the camera time for a fresh frame for each DR-1 pose, and ``backpressure`` uses 800 pixels so that the camera keeps up with its gaps. Wall times are from one Verilator build of the RTL at commit ``037d9a3``, one run at a time on a shared machine: 25.6 s for all twelve, 3.67 ms of simulated time. The same runs took up to 37 s while other jobs loaded the machine.

.. list-table::
   :header-rows: 1

   * - Run (plusargs)
     - What it does
     - Checks
     - Wall time
   * - ``+test=workload``
     - ``warp_scale`` at 120 Hz, three bound frames, ``PERF_WORDS`` 16 and only ``PERF`` unmasked
     - every frame exact (the first also against the case file), ``PERF`` timed after each binding, ``FIGURE pixels_per_kcycle``
     - 1.9 s
   * - ``+test=roll``
     - ``warp_roll`` for two frames, enabled between a camera start of frame and the binding, then a pose with one line over 34 camera rows and a pose with near regions 32 rows beside far ones, each on a fresh camera frame, then ``warp_roll`` again
     - first two frames exact, ``CLAMP`` 0, then ``CLAMP`` 1, at least 16 spans shown in each DR-1 frame, the next frame exact or fill and the one after exact
     - 4.6 s
   * - ``+test=edges_pose``
     - ``warp_edges``, then ``warp_pose_a`` and ``warp_pose_b`` on consecutive frames
     - all three frames exact
     - 1.9 s
   * - ``+test=ring_full``
     - camera as fast as the ring takes rows, with exactly 15 rows in at the first binding, then a frame whose region row 1 lies on a near plane ten rows above region row 0
     - both frames exact, ``CLAMP`` 0
     - 1.3 s
   * - ``+test=camera_errors``
     - a short row, a long row and a camera reset in mid-row (the rest of the row presented after release), then a frame with one row too many, then a start of frame after row 9 while the display shows the frame, then a start of frame in mid-row
     - each of the five display frames exact with the bad rows as fill, ``cam_tready`` 0 from the fourth camera edge of the reset, ``CAM_SHORT``, ``CAM_LONG`` and ``CAM_ABORT`` seen and cleared
     - 2.2 s
   * - ``+test=core_reset``
     - 90 Hz, core reset in mid-frame with a pose beat and a camera beat presented at the reset edge, release with a configuration header and a start of frame presented, reconfiguration
     - ``pose_tready`` 0 from the fourth core edge and ``cam_tready`` from the fifth camera edge after the reset edge, 90 Hz, raster and fill kept, ``BOUND`` cleared, next frame all fill, frame after re-enable exact
     - 1.8 s
   * - ``+test=pix_reset``
     - 90 Hz, pixel reset in the middle of span 1 of line 10, new raster size, re-enable, then a camera reset alone in mid-row with a start of frame in the first cycle after release
     - ``disp_tvalid`` 0 in reset, 120 Hz after release and through 800 cycles of blank with ``RATE_B`` still 1 in the core, first word after release is line 0, frames fill until re-enable, frames after exact, ``CAM_ABORT``
     - 1.7 s
   * - ``+test=rate_switch``
     - ``warp_small``, ``RATE_B`` written at line 3, then written back
     - frames before and after each switch exact, the clock period changes only in vertical blank of the frame of the write, every ``clk_pix_out`` phase at least 2.08 ns
     - 1.6 s
   * - ``+test=late``
     - homography of the second frame sent at its line 6, camera stalled before row 18 until line 16, a camera frame that sends nothing after its first beat until its display frame is over, a dropped camera frame
     - fill only where late and other spans exact, ``LATE`` and ``ALL_LATE`` seen, the first frame bound to a new camera frame exact, the frame after a dropped camera frame bound to the previous one
     - 3.7 s
   * - ``+test=packets``
     - enabled after a binding without enable, then unknown type, unknown addresses, a bad beat ahead of a good one, raster registers while enabled, homography too long, too short and for a loaded set, depth for the wrong row and too short, then ``IRQ_MASK`` and ``FLAG_CLEAR``, then a set and a clear of ``CAM_LONG`` in the same cycle
     - ``PKT_ERR`` for each, frames around them exact, mask and clear behaviour, flag never lost in a sweep of 27 clear cycles across the set
     - 2.2 s
   * - ``+test=backpressure``
     - 30% gaps in ``cam_tvalid`` and ``pose_tvalid``, ``disp_tready`` low a quarter of the time, lines of 800 pixels
     - two frames exact, raster held while ``disp_tready`` is 0
     - 1.2 s
   * - ``+test=latency``
     - each line's last row arrives with 40 to 60 words already in the display FIFO, ``PERF_WORDS`` 1
     - frames exact, at least 20 such cases, ``FIGURE release_latency_cycles``
     - 1.4 s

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
     - worst time over 38 waiting spans from the last camera beat of a line's last row to the span's first word in the display FIFO (first ``PERF`` event with ``PERF_WORDS`` at 1)

All three come from the RTL at commit ``037d9a3``. Note that the first figure holds only inside a span: the specification counts spans released back to back, and across a span boundary the block writes 32 words in 80 cycles.

What the bench does not check
-----------------------------

- The 14-cycle release bound is measured from the last camera beat, not from the final word write, so the bench allows 16 cycles for the camera crossing and packing, which the interface note leaves open, and fails above 30.
- Pixels of frames judged on the raster only are not compared: the DR-1 frames, whose clamping depends on timing, ambiguous bindings and camera frames whose first rows the ring has overwritten.
- A set and a clear of one flag in the same cycle is arranged by sweeping the clear across the set, since the set cycle is not visible at the ports. The check is that the flag is never lost, and that the sweep saw both outcomes.
- ``FILL`` stays constant in every run. The lanes use the core's value and the display its own copy, so a ``FILL`` change in mid-frame is not judged.
- The forced mid-line mux switch of the netlist simulation, scan shift and the four-state reset check are separate scripts.
