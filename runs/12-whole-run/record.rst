Run 12: the whole sign-off run on the layout of the current flow
================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit ``400a5ad``, in a clean checkout whose build folder started empty. The flow and the RTL are those of run 11 (commit ``87ddafd``); since then only the views script, the SDF script of the rate-switch simulation, the raster-stop rule's exit status and the pending list changed. The layout came out the same as run 11's, figure for figure: 102,285 cells at synthesis, 190,561 routed with 54,093 decap cells, 1,526,841 um of wire, 0 router violations, 957,847 filler cells (run 11's record has the stage table).

The first call of the rule, with ``--release --record``, built the layout from empty in about 5 minutes on the 15-core machine, and the sign-off command then refused the pair of options (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the rule ended with FAIL for the command and the hand-off step, which needs its IR report. The rule was then called again with ``--record`` alone on the same build folder, which found every stage up to date and ran the command from 21:24 to 23:00 (95 minutes), then the own checks and the hand-off folder. The release run is run 13.

Sign-off
--------

Verdict: **SIGNOFF PASS**, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge (no frozen part, no antenna rules in the kit, no committed view, no hardened block, no project fault, and a recording run does not compare).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 339 s
   PASS  bench        19 of 19 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 904 s
   PASS  lvs          7 of 7 items passed, 1988 s
   PASS  gatesim      24 of 24 items passed, 2961 s
   PASS  crossings    14 of 14 items passed, 3138 s
   PASS  electrical   19 of 19 items passed, 3458 s
   PASS  slack        66 of 66 items passed, 3464 s
   PASS  mutants      2 of 2 items passed, 3798 s
   PASS  drc          3 of 3 items passed, 3942 s
   PASS  ir           2 of 2 items passed, 4567 s
   PASS  clocks       27 of 27 items passed, 5082 s
   PASS  routing      5 of 5 items passed, 5630 s
   figures: ... cell_area_um2=19112 wire_length_um=1.5254e+06 power_mw=156.1 period_ns=0.88889 setup_slack_ns=0.01909 hold_slack_ns=0.006111 ...
   SIGNOFF PASS nevara_wrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack of the slack check, with its own extraction and 5% OCV (ps; TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func_120, func_90
     - +19.1 / +31.3
     - +177.5 / +17.5
     - +231.5 / +6.1
   * - scan_shift
     - +845.5 / +31.3
     - +859.8 / +17.5
     - +869.0 / +6.1

.. code-block:: text

   setup/func_120/SS       0.01909 ns (at least 0), g_lane[1].u_lane.across_chroma_fv[2]$_DFF_P_/QN to g_lane[1].u_lane.chroma_lower[20]$_DFF_P_/D
   hold/func_120/FF        0.006111 ns (at least 0), u_disp_fifo.word_mem[60][4]$_DFFE_PP_/QN to u_disp_fifo.word_mem[44][22]$_DFFE_PP_/SI
   setup/func_90/SS        0.01909 ns (at least 0), (the same path)
   setup/scan_shift/SS     0.84549 ns (at least 0), rst_cam_n to u_cam_rst.sync_meta_q$_DFF_P_/D
   hold/scan_shift/FF      0.006111 ns (at least 0), (the same path as func_120)
   gating_hold/func_120/FF 0.051135 ns (at least 0), u_pix_clk_mux.en_b_q$_DFF_N_/QN to u_pix_clk_mux.u_nand_b/B
   pulse_width/func_120/SS 0.38445 ns (at least 0), g_group[0].g_parity[1].u_slice.wdata_q[255]$_DFF_P_/CLK

The last line is the worst item of the command's pulse-width check, at a register's clock pin. The project's checks judge the 2,080 ps bound at the pixel mux (``make pulse-width`` and ``make result-modes``, below).

The worst setup path at SS runs inside lane 1's chroma interpolation (``across_chroma_fv[2]`` to ``chroma_lower[20]``); the worst hold at FF is a scan path in the display FIFO (``word_mem[60][4]`` to ``word_mem[44][22]``, pin SI). The clock gating checks at the pixel mux's enables have 51.1 ps of hold at FF and 1.64 ns of setup at SS.

.. code-block:: text

   drop/VDD  1.5303 % (at most 3), 10.7 mV at clkbuf_5_24__f__026889_ (89.478, 249.21)
   drop/VSS  1.4899 % (at most 3), 10.4 mV at load_slew15410 (161.514, 306.18)
   lines     98.049 % (at least 90), 1809 of 1845 covered
   branches  97.467 % (at least 90), 731 of 750 covered
   mutants   all 100 % (at least 85), 30 of 30 caught; control 100 % (at least 70), 20 of 20 caught
   power     total 156.1 mW on the run test=workload, mode func_120, corner TT

The IR and power figures rest on the SRAM's typical-only view (9.16 mW each), so they are estimates. Port skew is within its bound in every domain (clk_core 10.4 ps at SS against 44.4), clock slew at most 28.6 ps against 60, and every port meets a single buffer (electrical, 19 of 19).

Own checks
----------

.. code-block:: text

   PASS scan-shift       scan_shift: PASS, 8 chains over 4256 shifts
   PASS reset-x          reset_x: PASS
   PASS pose-drain       see build/checks/own_checks/pose-drain.log
   PASS raster-stop      see build/checks/own_checks/raster-stop.log
   FAIL clock-report     FAIL 6 clock figures miss their targets in scan_shift at ff
   PASS check-floorplan  see build/checks/own_checks/check-floorplan.log
   PASS pulse-width      see build/checks/own_checks/pulse-width.log
   PASS vt-share         PASS SLVT share 11.29% of 126305 standard cells, limit 25%
   PASS mode-trees       PASS func_120, func_90, scan_shift reach every domain through the same tree cells
   PASS rate-switch      rate_switch: PASS, 20 checks over 31.5 us
   PASS rate-switch-sdf  see build/checks/own_checks/rate-switch-sdf.log
   PASS result-modes     PASS 9 mode and corner pairs, every figure present and met

Clock figures (``make clock-report``, routed with the flow's SPEF; ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion / skew
     - FF insertion / skew
     - Target
   * - clk_core (22,515 sinks)
     - 321.8 / 61.2
     - 217.0 / 56.4
     - 350 / 80
   * - clk_cam (1,084)
     - 179.2 / 9.4
     - 110.1 / 4.2
     - 350 / 80
   * - clk_pix (210), func_120
     - 275.7 / 4.0
     - 159.2 / 3.8
     - 400 / 80
   * - test_clk, core domain
     - 344.2 / 61.2
     - 226.5 / 56.4
     - 350 / 80

The clock report fails on the SRAM clock lead alone, at FF in every mode. Leads at FF (ps, against the derived 18 to 210):

.. code-block:: text

   group 0: 28.9 28.0   group 1:  9.3 10.1 FAIL   group 2: 22.8 23.1
   group 3: 20.3 20.6   group 4: 17.2 16.4 FAIL   group 5: 14.0 17.7 FAIL

At SS every SRAM is inside the window (18.2 to 41.0 ps). The leads are run 11's; the cause and the six attempts stand in the specification (section Clock trees) and in the pending row ``clock_report``, which stays. Hold at the SRAM inputs passes in the sign-off slack check above.

Rate switch with routed delays
------------------------------

The SDF is now written with the enable arcs of the mux's two gating NANDs cut (commit ``400a5ad``). An SDF holds one delay for each arc and edge, set by the largest slew reaching the arc's input; at the mux's output NAND that had been the slew of an enable edge, which the clock gating checks keep from ever reaching the output, so run 10's SS simulation paired each clock edge with an enable edge's delay (28.2 against 21.2 ps) and read 2.0779 ns. The cut arcs hold zero delay in the file, so an enable edge that broke the gating check would still show as a pulse. On run 10's database the change gave 2.0824 ns at the mux root and 2.0809 ns at ``clk_pix_out`` at SS. On this layout:

.. code-block:: text

   ss max: rate_switch: FIGURE shortest phase 2.0826 ns at the mux root, 2.0811 ns at clk_pix_out
   ss max: rate_switch: PASS, 20 checks over 31.5 us
   ff min: rate_switch: FIGURE shortest phase 2.0819 ns at the mux root, 2.0821 ns at clk_pix_out
   ff min: rate_switch: PASS, 20 checks over 31.5 us

Static timing of the same layout (``make result-modes``) reads 2,082.39 and 2,080.91 ps at SS and 2,080.58 and 2,080.81 ps at FF. The pending row ``rate_switch_sdf`` is removed.

Result 1 on this layout
-----------------------

``make result-modes`` (flow extraction, sign-off derates, one session for each mode and corner; ps):

.. code-block:: text

   mode        corner  setup WNS  setup TNS  hold WNS  hold TNS  pulse, mux root  pulse, clk_pix_out
   func_120    ss      13.72      0.00       32.50     0.00      2082.39          2080.91
   func_120    tt      177.90     0.00       18.32     0.00      2081.08          2081.47
   func_120    ff      233.28     0.00       4.80      0.00      2080.58          2080.81
   func_90     ss      13.72      0.00       32.50     0.00      2773.43          2771.96
   func_90     tt      177.90     0.00       18.32     0.00      2776.40          2776.01
   func_90     ff      233.28     0.00       4.80      0.00      2777.42          2777.20
   scan_shift  ss      845.42     0.00       31.86     0.00      n/a              n/a
   scan_shift  tt      859.11     0.00       7.06      0.00      n/a              n/a
   scan_shift  ff      868.60     0.00       2.73      0.00      n/a              n/a
   one set of trees: PASS func_120, func_90, scan_shift reach every domain through the same tree cells

The flow's own figure after detailed routing, from one session with both corners loaded, reads -1.67 ps of hold; timed one mode and corner at a time, as here and in sign-off, every mode meets hold.

The rest of ``make signoff``
----------------------------

.. code-block:: text

   PASS sign-off command: SIGNOFF PASS nevara_wrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL own checks, summary in build/checks/own_checks/summary.txt
   PASS hand-off folder build/handoff, log in build/checks/handoff.log

The hand-off folder holds 36 files with the manifest; its first line reads ``tree with 1 changed files``, the recorded ``runs/signoff.csv``, which was then committed as ``5829060``. The rule as a whole fails, on the clock report alone.

Routed layout (``build/route/routed.png``, resized) and the global-route congestion map:

.. image:: routed.png
   :width: 600

.. image:: congestion.png
   :width: 600
