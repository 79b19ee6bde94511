Run 16: the whole sign-off run of release 1.1
=============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran at commit ``4f057a8`` in a clean clone with an empty build folder, on a 15-core machine. The rule built release 1.0's layout from synthesis to GDS, and its routed DEF came out identical to run 13's (SHA-256 ``9f1b5e01f38c...``). It then built release 1.1's sources from the patches, synthesised them, ran the ECO stage on release 1.0's final database and wrote the views; the ECO's routed DEF is identical to run 14's build of the fixed patch (SHA-256 ``7c965e6b435f...``). Layout and ECO took about 25 minutes, from 09:15. The sign-off command then ran for 11,109 s (three hours, about twice run 13's 96 minutes; the cause was not traced), and the own checks and the hand-off folder followed.

Verdict
-------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 745 s
   figures: cells_added=286 cells_removed=94 cells_resized=0 cells_moved=0 nets_rerouted=564
   PASS  mutants      2 of 2 items passed, 6723 s
   PASS  slack        66 of 66 items passed, 7205 s
   PASS  ir           2 of 2 items passed, 8984 s
   PASS  routing      5 of 5 items passed, 11109 s
   SIGNOFF PASS nevara_wrp-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 18 figures went to ``runs/signoff.csv`` under ``nevara_wrp-1.1`` (commit ``34fc914``). Own checks, from ``build/checks/own_checks/summary.txt``: every check passes but ``clock-report``, which fails on the SRAM clock lead at FF, with the same figures as release 1.0 (row ``clock_report`` of ``signoff/pending``). The four checks of release 1.1 read:

.. code-block:: text

   PASS bench-4state     PASS bench-4state: 12 of 12 runs pass in 7 s, 4 at a time, design build/eco/src/design.json
   PASS assertion-faults PASS assertion-faults: 9 of 9 faults caught, source build/eco/src
   PASS ring-rows        PASS ring-rows: 10 of 10 scenarios pass, built in 18 s, run in 107 s, 4 at a time
   PASS eco-equivalence  see build/checks/own_checks/eco-equivalence.log

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Release 1.1 (run 16)
   * - Setup WNS, func_120 and func_90, SS / TT / FF (ps)
     - +19.1 / +177.5 / +231.5
     - +19.1 / +177.8 / +231.1
   * - Hold WNS, func_120 and func_90, SS / TT / FF (ps)
     - +31.3 / +17.5 / +6.1
     - +31.4 / +17.6 / +6.1
   * - Setup and hold WNS, scan_shift, SS / FF (ps)
     - +845.5 / +31.3, +869.0 / +6.1
     - +845.5 / +31.4, +869.0 / +6.1
   * - Skew / insertion, clk_core, SS and FF (ps)
     - 61.2 / 321.8, 56.4 / 217.0
     - 61.2 / 321.8, 56.4 / 217.0
   * - Skew / insertion, clk_cam, SS and FF (ps)
     - 9.4 / 179.2, 4.2 / 110.1
     - 9.4 / 179.2, 4.2 / 110.1
   * - Skew / insertion, clk_pix, SS and FF (ps)
     - 4.0 / 275.7, 3.8 / 159.2
     - 4.0 / 275.7, 3.8 / 159.2
   * - SRAM lead at FF, least (ps, window 18 to 210)
     - 9.3, six SRAMs below 18
     - 9.3, the same six below 18
   * - Pulse width at the mux, root / clk_pix_out, SS and FF (ps)
     - 2,082.39 / 2,080.91, 2,080.58 / 2,080.81
     - 2,082.39 / 2,080.91, 2,080.58 / 2,080.81
   * - IR drop, VDD / VSS (estimate)
     - 1.53% / 1.49%
     - 1.53% (10.7 mV) / 1.49% (10.4 mV)
   * - Cells: synthesis, routed, with fill
     - 102,285, 190,561, 1,148,408
     - 106,904 (size check; 106,916 in the synthesis log), 190,753, 1,147,956
   * - Power at TT (estimate)
     - 156.1 mW
     - 156.1 mW
   * - Coverage, lines / branches
     - 98.0% / 97.5%
     - 98.0% / 97.5%
   * - Mutants, all / control
     - 100% / 100%
     - 100% (30 of 30) / 95% (19 of 20)

Setup, hold and clock figures are those of the sign-off command and ``make clock-report``. The clock trees are frozen and unchanged, so skew, insertion and the SRAM leads read as in release 1.0 to the digit. The stage report (``make result-modes`` on the ECO layout) reads setup +13.72 ps at SS and hold +4.80 ps at FF in the functional modes, +2.73 ps at FF in scan_shift, against the command's +19.09 and +6.11: within 5.4 ps.

The frozen check counts 564 rerouted nets where run 14's check on the first form counted 331 and the stage counts 178 (159 nets with changed pins, 19 untouched neighbours). The command compares the final DEFs, in which the fill placed again also changes wires next to it. No start cell moved or changed master, and ports, pins, pin order, outline and clock tree are unchanged.

What failed or went unchecked
-----------------------------

- A control mutant survived the sign-off bench: number 98, ``u_ring_ctrl.bound_end_valid`` stuck at 0 (rows of a camera frame newer than the bound one then wait for retirement). The bench has no run in which the camera writes more than 31 rows into a newer frame while a span of the bound frame holds the pointer. A copy of release 1.1's RTL with this mutant, run by hand through the ``ring_rows`` testbench, fails two of its ten scenarios (``lag`` and ``stop_lag``: no end within 25 ms, the camera held), so the own check catches it; the sign-off bench still does not, and the mutant figure counts only that bench. The mutant check passes its limit (at least 70%). Correction, from run 18's record: the command's mutant 98 forces the register to 0 only where ``bound_valid`` is 0, where it is already 0 after reset, so it changes no output; the copy run through ``ring_rows`` held a different change (the register never set), which the sign-off bench now catches.
- The four-state runs are short (1.4 to 3.1 s each, every one ending ``BENCH PASS, exit 0``), since the simulator's runs of the bench cases take seconds.
- The release run (run 17) was started on this build folder and stopped before its end.
