Run 10: the layout of the current RTL, with hold repaired after the tree, decap, and the whole sign-off run
==========================================================================================================

The RTL now has the stale-frame rule and the pose drain of span bounding (specification, sections Raster stop and stale frames and Frame binding). The flow has three changes since run 08: the repair after the clock tree runs in a session of its own that reads the tree's database, decap cells go in after global routing (specification, section Power grid), and the hold margin of the repair after global routing is 10 ps. This record also covers two layouts of the same RTL that were built on the way and not signed off, and two trials of the SRAM clock branch.

The layout was built from an empty build folder with ``make final views route-picture`` at commit ``fe112c3`` and again at ``3c635dd`` (the hold margin), then from the placement stage on at ``f82f046`` (the pixel mux registers), which is the commit of the whole sign-off run below. Each build took 10 to 12 minutes on the 15-core machine.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Flow WNS (ps)
     - Flow hold (ps)
     - Other
   * - synthesis
     - 102,285 cells
     -
     -
     - 23,815 registers
   * - floorplan
     -
     -
     -
     - 53.49% of the L core; 23,716 flops swapped to scan flops, 99 kept
   * - placement
     - 132,234
     -
     -
     - 15,302 SLVT cells, 18,706.8 um2 of cells; 18 pixel mux registers moved beside the mux
   * - clock tree and repair
     - 135,982
     - +15.28
     - +6.88
     - hold met in every mode at SS and FF (table below)
   * - global route
     - 190,228
     - +29.91
     - +10.20
     - 53,600 decap cells, 11,599.1 um2; overflow 1 track on 1 edge
   * - detailed route, extracted
     - 190,228
     - +34.52
     - +5.70
     - 0 router violations, 1,521,190 um of wire
   * - fill and GDS
     - 1,145,831
     -
     -
     - 955,603 filler cells

Figures per mode and corner, ps (``make cts`` with placement parasitics, ``make route`` with the extracted SPEF, one session for each mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - Tree SS WNS / hold
     - Tree FF hold
     - Routed SS WNS / hold
     - Routed FF WNS / hold
   * - func_120, func_90
     - +15.28 / +29.96
     - +6.88
     - +34.52 / +22.03
     - +238.80 / +5.79
   * - scan_shift
     - +845.23 / +21.89
     - +6.88
     - +845.45 / +10.37
     - +868.36 / +5.79

Hold after the tree
-------------------

In run 08 the tree session reported +5.66 ps of hold, but the same database read again in a new session gave -25.15 ps in scan_shift at FF. Within the tree session the clock nets kept the tree builder's own delay estimates, with ``test_clk`` reaching the camera flops at 190.6 ps at FF where a fresh session times 242.4 ps, so the repair passed shift paths that the stage reports then saw failing. The repair after the tree now runs in a session of its own, which reads the tree's database, estimates parasitics and then reads the flow constraints, as sign-off does. On run 08's placement that gave +6.36 ps at FF in every mode, for 1,802 hold buffers against 722. In this run every mode meets hold at both corners at the tree stage (table above).

Decap
-----

Decap cells fill every free gap of at least four sites in the SRAM channels, around the clock roots and first branch levels, at the clock mux output stages and over the lanes (specification, section Power grid). They went in after the repair of the global route stage and before detailed routing: 53,600 cells and 11,599.1 um2, 12% of the L core. The wire length is about run 08's (1,521,190 against 1,522,219 um, on a different netlist; on run 08's own placement decap added 0.11%), the router left no violation, and detailed routing took 39 to 46 seconds at 8 threads, as before.

Two layouts on the way
----------------------

The first build of this RTL (``fe112c3``, hold margin 3 ps after global routing) left a shift-mode output path at +1.35 ps at FF after detailed routing: ``disp_tdata[31]``, launched by the pixel domain's ``test_clk`` branch against the core-domain port budget, at +5.6 ps after global routing. Sign-off had read such paths 3 ps worse than the flow in run 08, so the margin after global routing is now 10 ps (``3c635dd``).

The second build met hold with room, but its pulse width at the pixel mux was 2,076.84 ps at SS against 2,080 (``make result-modes``), and 2,071.02 ps at the placement stage. The placer had drawn the 18 registers that ``clk_pix_a`` and ``clk_pix_b`` clock directly 64 um south of the mux, and the tree stage put their clock buffer at their centre, so the clock port's net carried 10.8 fF of wire and its rising and falling input edges at the mux came to 96 and 72 ps. The registers are now moved beside the mux after global placement and the buffer stands at the port (``f82f046``). Routed, the pulse width is 2,082.27 ps (root) and 2,080.79 ps (``clk_pix_out``) at SS and 2,080.64 and 2,080.87 ps at FF.

A whole sign-off run had been started on the second build and was stopped when the pulse width was found.

SRAM clock branch trials
------------------------

The clock report's window for the SRAM clock lead is now derived in the specification (section Clock trees): 18 to 210 ps. Two trials on run 08's placement tried to raise the leads at FF, measured at the tree stage with the clock report:

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM leads at FF (ps)
     - clk_core skew at SS (ps)
   * - branch two levels above the leaf buffers (the flow)
     - 12.5 to 25.3; group 1 at 12.9 and 12.5, group 5's even slice at 16.6 (routed)
     - 47.7 (run 08)
   * - three levels above
     - 5.2 to 53.1; group 1 at 5.2 and 15.7
     - 106.3
   * - no SRAM clock buffer, the pin on the two-level branch
     - -28.0 to 51.0; seven SRAMs below 18
     - 167.5, insertion 424.5

A higher branch leaves a longer wire between its driver and the SRAM, and both trials loaded the branches so much that the core tree's skew failed. A buffer beside the branch driver, tried on the same placement, made every lead worse (-36.3 to +23.5 ps at FF). The flow keeps the two-level branch.

Own checks
----------

``make own-checks`` on this layout (commit ``f82f046``), run beside the sign-off run, 9 min 26 s:

.. code-block:: text

   PASS scan-shift       scan_shift: PASS, 8 chains over 4256 shifts
   PASS reset-x          reset_x: PASS
   PASS pose-drain       see build/checks/own_checks/pose-drain.log
   PASS raster-stop      see build/checks/own_checks/raster-stop.log
   FAIL clock-report     FAIL 1 clock figures miss their targets in scan_shift at ss
   PASS check-floorplan  see build/checks/own_checks/check-floorplan.log
   PASS pulse-width      see build/checks/own_checks/pulse-width.log
   PASS vt-share         PASS SLVT share 12.89% of 126465 standard cells, limit 25%
   PASS mode-trees       PASS func_120, func_90, scan_shift reach every domain through the same tree cells
   PASS rate-switch      rate_switch: PASS, 20 checks over 31.5 us
   FAIL rate-switch-sdf  see build/checks/own_checks/rate-switch-sdf.log
   PASS result-modes     PASS 9 mode and corner pairs, every figure present and met

Every skew and insertion target is met: clk_core 318.9 ps of insertion and 58.5 ps of skew at SS, clk_cam 180.6 and 9.3, clk_pix 274.6 and 4.0, and ``test_clk`` 339.1 ps in the core domain. The clock report fails on the SRAM clock lead alone. At FF six SRAMs lead the registers that launch their inputs by less than the derived 18 ps (group 1 by 8.8 and 9.2 ps, group 4 by 17.1 and 16.4, group 5 by 13.8 and 17.9), and at SS group 1's even slice by 17.4 ps. The other leads are 19.0 to 26.8 ps at FF and 18.3 to 39.1 ps at SS. The leads moved with the new netlist and placement: run 08's group 4 and 5 were inside the window, and its group 3, which misses here at 8.0 and 9.4 ps in the first build of this RTL, passes in this one at 19.0 and 19.9. The miss stays open in ``signoff/pending`` (row ``clock_report``) with the attempts above. Hold at the SRAM inputs is judged by the sign-off slack check.

The rate-switch simulation with routed delays fails at SS, see Result 2.

Result 1: one routed database for all three modes
-------------------------------------------------

``make result-modes`` times the routed database of ``f82f046`` with its SPEF, one session for each mode and corner, with the mode SDC that sign-off reads (5% early and late derates on cells and nets, 10% on the SRAM), and runs the one-set-of-trees check. Figures in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Pulse at mux root
     - Pulse at clk_pix_out
   * - func_120
     - SS
     - +34.52 / 0
     - +22.03 / 0
     - 2,082.27
     - 2,080.79
   * - func_120
     - TT
     - +167.03 / 0
     - +18.36 / 0
     - 2,081.17
     - 2,081.55
   * - func_120
     - FF
     - +238.80 / 0
     - +5.79 / 0
     - 2,080.64
     - 2,080.87
   * - func_90
     - SS
     - +34.52 / 0
     - +22.03 / 0
     - 2,773.39
     - 2,771.92
   * - func_90
     - TT
     - +167.03 / 0
     - +18.36 / 0
     - 2,776.38
     - 2,775.99
   * - func_90
     - FF
     - +238.80 / 0
     - +5.79 / 0
     - 2,777.43
     - 2,777.21
   * - scan_shift
     - SS
     - +845.45 / 0
     - +10.37 / 0
     - held low
     - held low
   * - scan_shift
     - TT
     - +858.72 / 0
     - +16.81 / 0
     - held low
     - held low
   * - scan_shift
     - FF
     - +868.36 / 0
     - +5.79 / 0
     - held low
     - held low

.. code-block:: text

   one set of trees: PASS func_120, func_90, scan_shift reach every domain through the same tree cells
   PASS 9 mode and corner pairs, every figure present and met

The pulse is the narrower phase against 2,080 ps. These figures use the flow's extraction; the sign-off slack check below extracts its own parasitics.

Result 2: the rate switch on the netlist
----------------------------------------

``make rate-switch`` runs the final netlist of ``f82f046`` with zero cell delay at the mission clock periods on an 64 by 16 test frame in an 80 by 18 raster set by configuration packets. ``RATE_B`` is written in line 3 of frame 2 and the clock changes in the vertical blank of frame 2 (frame:line:word 2:16:2 to 2:16:3); the rate select register is later forced in the middle of line 5 of frame 5 and back in line 9 of frame 7. No phase at the mux root or ``clk_pix_out`` is shorter than 2.0830 ns, every frame from 0 to 8 has its 16 lines of 32 words, each line seen once and in order, and all 4,608 words are the fill colour, since the run sends no camera data:

.. code-block:: text

   rate_switch: pass case 1: clock changes at frame:line:word 2:16:2 2:16:3, all expected in the vertical blank of frame 2 (lines 16 to 17)
   rate_switch: pass case 1: 5 of frames 0 to 4 complete with 16 lines of 32 words in 720 word times
   rate_switch: pass case 2: forced to clk_pix_a at frame:line:word 5:5:16, clock changes at 5:5:19 5:5:20, expected in that line
   rate_switch: pass case 2: 4 of frames 5 to 8 complete with 16 lines of 32 words in 720 word times
   rate_switch: PASS, 20 checks over 31.5 us

``make rate-switch-sdf`` runs the same testbench with an SDF written from the routed database, the late values at SS and the early ones at FF, with timing checks off. At FF it passes, shortest phase 2.0819 ns at the mux root and 2.0821 ns at ``clk_pix_out``. At SS it fails, shortest phase 2.0779 ns at the mux root and 2.0793 ns at ``clk_pix_out``, on every frame. An SDF carries one delay for each arc and edge, the largest over every input slew that reaches the pin. For the output NAND of the mux (``u_nand_out``, pin A to Y) it gives 28.2 ps for the rising output at SS. The router's delay calculator at SS shows where that comes from: a clock edge reaches that pin with a slew of 24.1 ps and takes 21.2 ps, while an edge that the enable register sends through the input NAND (``u_nand_a``, pin B, whose net has 103 to 126 ps of slew) reaches it with 50.7 ps and takes about 28 ps. The simulation therefore pairs each clock edge with a delay that only an enable edge has. Static timing, which carries each path's own slew, reads 2,082.27 and 2,080.79 ps (Result 1). The check as written fails, and it stays listed (``signoff/pending``, row ``rate_switch_sdf``). The delay-aware figures of record are those of the sign-off timing.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit ``f82f046``, on the build folder made from empty as described above (the make found every stage up to date and went straight to the command), ran the sign-off command from 17:41 to 20:01, 2 h 20 min, beside run 09's whole run. Verdict: **SIGNOFF FAIL**, 27 checks passed, electrical failed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 400 s
   PASS  coverage     3 of 3 items passed, 2278 s
   PASS  bench        19 of 19 items passed, 2330 s
   PASS  gatesim      24 of 24 items passed, 4417 s
   PASS  lvs          7 of 7 items passed, 4754 s
   FAIL  electrical   18 of 19 items passed, 5309 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: pose_tdata[59], pose_tvalid
   PASS  slack        66 of 66 items passed, 5319 s
   PASS  mutants      2 of 2 items passed, 5398 s
   PASS  crossings    14 of 14 items passed, 5423 s
   PASS  drc          3 of 3 items passed, 5461 s
   PASS  ir           2 of 2 items passed, 5552 s
   PASS  clocks       27 of 27 items passed, 7554 s
   PASS  routing      5 of 5 items passed, 8383 s
   SIGNOFF FAIL nevara_wrp (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack from the slack check, with its own extraction and 5% OCV (ps; TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func_120, func_90
     - +38.5 / +31.6
     - +171.0 / +17.8
     - +234.8 / +8.5
   * - scan_shift
     - +845.6 / +25.3
     - +859.4 / +15.7
     - +868.7 / +7.4

IR drop with decap and the crossing feed points (estimates, the SRAM's power resting on its typical-only view):

.. code-block:: text

   drop/VDD  1.5216 % (at most 3), 10.7 mV at clkbuf_5_24__f__026889_ (89.478, 249.21)
   drop/VSS  1.4897 % (at most 3), 10.4 mV at load_slew15410 (161.514, 306.18)

Power is 156.1 mW at TT on the ``workload`` run, wire 1,519,805 um, 102,273 cells at synthesis in the size check. Coverage 98.0% of lines and 97.5% of branches, mutants 100% and 100% in control logic. DRC, LVS and routing pass with the decap in place.

The failed item: the nets of ``pose_tdata[59]`` and ``pose_tvalid`` met logic directly. The repair of the placement stage had removed their port buffers and moved rebuilt logic onto the port nets, in a build whose placement differed from run 08's, where every port kept its buffer. Marking the port nets and buffers as not to be touched did not stop that repair. The flow now puts a buffer back between every such port and its logic after each repair, beside the pin (commit ``87ddafd``). In the next build from that commit the placement stage restored eight ports' buffers and the later stages none, and every data, control and scan port of the final netlist meets a single buffer. That layout is run 11. No whole run has been made on it.

The rest of ``make signoff``
----------------------------

After the command the rule ran the own checks (as listed above, with the same verdicts) and the hand-off folder, and ended with:

.. code-block:: text

   FAIL sign-off command: SIGNOFF FAIL nevara_wrp (not signed off): 27 passed; failed: electrical; ...
   FAIL own checks, summary in build/checks/own_checks/summary.txt
   FAIL hand-off folder, log in build/checks/handoff.log

The hand-off step failed because the netlist written with the views still held the decap cells, which have no timing model, and the check that reads each mode's SDC alone with that netlist stopped on their missing modules. The views now leave decap out of that netlist, as the final netlist does (commit ``ad9043e``). ``make handoff SIGNOFF_OUT=build/signoff/full`` on run 10's build with that change wrote all 36 files of ``build/handoff`` in 4 min 51 s, with the manifest naming commit ``f82f046`` and each stage's inputs as matching the tree; every mode's SDC read alone without a warning.
