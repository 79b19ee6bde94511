Run 20: the whole sign-off run on release 1.2's layout
======================================================

Release 1.2 repairs six faults found at release 1.1's ports (design review, section Release 1.2) and is laid out anew from ``rtl/``. ``make final views`` built the layout from synthesis to GDS from the sources of commit ``1371618`` in the working checkout's build folder, in 16 minutes from 09:20, and ``make previous-layout`` built release 1.1's final DEF at ``31cdd4e`` beside it for the frozen check (its routed DEF equal byte for byte to run 18's, ``7c965e6b435f...``). The sign-off command then ran with ``--record`` at commit ``9289739``, whose later commits touch no file that the layout reads, and took 10,496 s while the own checks, a second layout from an empty build folder and a landing check shared the machine. The second layout, in a clean clone at ``9289739``, gave the same routed and final DEFs byte for byte (SHA-256 ``7310589e70ac...`` and ``a67c58952d51...``).

Verdict
-------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 664 s
   PASS  bench        19 of 19 items passed, 694 s
   PASS  coverage     3 of 3 items passed, 2481 s
   PASS  mutants      2 of 2 items passed, 6141 s
   PASS  slack        66 of 66 items passed, 6205 s
   PASS  drc          3 of 3 items passed, 6434 s
   PASS  ir           2 of 2 items passed, 8567 s
   PASS  routing      5 of 5 items passed, 10496 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nevara_wrp-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check holds ports, pins, pin order and outline to release 1.1's final DEF with 0 changes each. Its figures count a new layout (17,625 cells added, 21,017 removed, 61,967 resized, 105,462 moved, 143,076 nets rerouted). The record is ``runs/signoff.csv`` of commit ``24776ee``.

The own checks (``make own-checks`` at ``9289739`` on the same layout) pass but three. ``clock-report`` fails on the SRAM clock lead at FF (row ``clock_report`` of ``signoff/pending``). ``rate-switch`` and ``rate-switch-sdf`` failed because make looked for ``/nevara_wrp.v``: the final netlist's folder was set after the checks were included. Commit ``c43204f`` mends the Makefile, and both then passed on this layout.

.. code-block:: text

   PASS assertion-faults PASS assertion-faults: 9 of 9 faults caught, source build/src
   PASS bench-4state     PASS bench-4state: 12 of 12 runs pass in 5 s, 4 at a time, design design.json
   FAIL clock-report     FAIL 3 clock figures miss their targets in scan_shift at ff
   PASS result-modes     PASS 9 mode and corner pairs, every figure present and met
   PASS scan-shift       scan_shift: PASS, 8 chains over 4278 shifts
   PASS vt-share         PASS SLVT share 14.33% of 123105 standard cells, limit 25%
   rate_switch: FIGURE shortest phase 2.0830 ns at the mux root, 2.0830 ns at clk_pix_out
   ss max: rate_switch: FIGURE shortest phase 2.0825 ns at the mux root, 2.0811 ns at clk_pix_out
   ff min: rate_switch: FIGURE shortest phase 2.0819 ns at the mux root, 2.0821 ns at clk_pix_out

Figures
-------

The picture is this run's routed layout, written by ``make route-picture`` and scaled to 1,200 pixels.

.. image:: routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 18)
     - Release 1.2 (run 20)
   * - Setup WNS, func_120 and func_90, SS / TT / FF (ps)
     - +19.09 / +177.83 / +231.07
     - +25.07 / +179.39 / +240.31
   * - Hold WNS, func_120 and func_90, SS / TT / FF (ps)
     - +31.44 / +17.58 / +6.11
     - +31.14 / +18.19 / +7.31
   * - Setup / hold WNS, scan_shift, SS and FF (ps)
     - +845.49 / +31.44, +869.01 / +6.11
     - +844.63 / +26.14, +868.51 / +6.35
   * - Skew / insertion, clk_core, SS and FF (ps)
     - 61.2 / 321.8, 56.4 / 217.0
     - 51.3 / 314.5, 42.1 / 209.2
   * - Skew / insertion, clk_cam, SS and FF (ps)
     - 9.4 / 179.2, 4.2 / 110.1
     - 7.2 / 185.2, 5.3 / 117.3
   * - Skew / insertion, clk_pix at 120 Hz, SS and FF (ps)
     - 4.0 / 275.7, 3.8 / 159.2
     - 6.7 / 304.2, 5.0 / 182.1
   * - Skew / insertion, test_clk in the core domain, SS and FF (ps)
     - 61.2 / 344.2, 56.4 / 226.5
     - 51.3 / 337.9, 42.1 / 219.2
   * - SRAM lead, SS and FF (ps, window 18 to 210)
     - 18.2 to 41.0, 9.3 to 28.9 (six below 18 at FF)
     - 27.7 to 37.8, 17.1 to 26.9 (three below 18 at FF)
   * - Pulse width at the mux, root / clk_pix_out, SS and FF (ps)
     - 2,082.39 / 2,080.91, 2,080.58 / 2,080.81
     - 2,082.39 / 2,080.93, 2,080.60 / 2,080.83
   * - IR drop, VDD / VSS (estimate)
     - 1.53% (10.7 mV) / 1.49% (10.4 mV)
     - 1.54% (10.8 mV) / 1.31% (9.19 mV)
   * - Cells: synthesis (registers), placed standard cells, decap
     - 106,904 (23,815), 126,497, 54,093 (release 1.0's layout, which the ECO kept)
     - 101,238 (23,942), 123,105, 62,179
   * - SLVT share of the standard cells
     - 11.38%
     - 14.33%
   * - Wire length (um), router violations
     - about 1,527,000, 0
     - 1,554,985, 0
   * - Power at TT (estimate)
     - 156.1 mW
     - 156.2 mW
   * - Coverage, lines / branches
     - 98.0% / 97.5%
     - 98.2% / 97.7%
   * - Mutants, all / control
     - 100% (30 of 30) / 95% (19 of 20)
     - 100% (30 of 30) / 95% (19 of 20)

The stage report (``make result-modes``, each mode and corner in a session of its own) reads setup +18.53 ps at SS and hold +8.20 ps at FF in every mode, against the command's +25.07 and +6.35. The worst setup path at SS runs inside a lane's reciprocal divider (``g_div[2]`` to ``g_div[3]``), as in the layouts before. The surviving control mutant is mutant 98 again (``bound_end_valid`` stuck at 0 where ``bound_valid`` is 0, equivalent after reset, run 18's record).

Not covered by this run
-----------------------

- The run is not under the release bars, and its record check only wrote the figures. The release run from an empty build folder is run 21.
- The rate-switch checks of the own checks failed at this commit on the Makefile and passed after ``c43204f``, on this layout but outside a whole ``make signoff``.
