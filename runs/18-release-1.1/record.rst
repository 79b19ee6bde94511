Run 18: the release run of release 1.1
======================================

``make eco-layout eco-views`` and then ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran at commit ``31cdd4e`` in a clean clone whose build folder was empty, on a new 15-core machine. The first make built release 1.0's layout from synthesis to GDS and the ECO of release 1.1 on it, in 23 minutes from 19:12. Both routed DEFs are identical byte for byte to run 16's (release 1.0 SHA-256 ``9f1b5e01f38c...``, ECO ``7c965e6b435f...``). The second make found the layout up to date and ran the sign-off command under the release bars, then the own checks and the hand-off folder. The command took 6,236 s, while simulations and model checks of up to 8 threads in all shared the machine.

Verdict
-------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 3959 s
   PASS  slack        66 of 66 items passed, 4097 s
   PASS  drc          3 of 3 items passed, 4223 s
   PASS  routing      5 of 5 items passed, 6236 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nevara_wrp-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the command equals run 16's (``runs/signoff.csv``), so the record check passed with no difference. The own checks read as in run 16: all pass but ``clock-report``, which fails on the SRAM clock lead at FF with release 1.0's figures (row ``clock_report`` of ``signoff/pending``). ``make signoff`` therefore ends with exit status 2, as release 1.0's did. The hand-off folder was built, and its manifest names commit ``31cdd4e`` on a clean tree with every stage's recorded inputs matching it.

.. code-block:: text

   PASS sign-off command: SIGNOFF PASS nevara_wrp-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL own checks, summary in build/checks/own_checks/summary.txt
   PASS hand-off folder build/handoff, log in build/checks/handoff.log

   FAIL clock-report     FAIL 6 clock figures miss their targets in scan_shift at ff
   PASS result-modes     PASS 9 mode and corner pairs, every figure present and met
   PASS bench-4state     PASS bench-4state: 12 of 12 runs pass in 4 s, 4 at a time, design build/eco/src/design.json
   PASS assertion-faults PASS assertion-faults: 9 of 9 faults caught, source build/eco/src
   PASS ring-rows        PASS ring-rows: 10 of 10 scenarios pass, built in 10 s, run in 64 s, 4 at a time
   PASS eco-equivalence  see build/checks/own_checks/eco-equivalence.log

Figures
-------

The figures are those of run 16 to the last digit shown there (its record has the table against release 1.0). The picture is this run's routed ECO layout, written by ``make eco-pictures`` from the build folder of this run and scaled to 1,200 pixels; the DEF is the same file as run 16's.

.. image:: routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Release 1.1 (run 18)
   * - Frozen: cells added, removed, resized, moved, nets rerouted
     - (start)
     - 286, 94, 0, 0, 564
   * - Setup WNS, func_120 and func_90, SS / TT / FF (ps)
     - +19.1 / +177.5 / +231.5
     - +19.09 / +177.83 / +231.07
   * - Hold WNS, every mode, SS / TT / FF (ps)
     - +31.3 / +17.5 / +6.1
     - +31.44 / +17.58 / +6.11
   * - Setup WNS, scan_shift, SS / TT / FF (ps)
     - +845.5 / not recorded / +869.0
     - +845.49 / +859.77 / +869.01
   * - Skew / insertion, clk_core, SS and FF (ps)
     - 61.2 / 321.8, 56.4 / 217.0
     - 61.2 / 321.8, 56.4 / 217.0
   * - Skew / insertion, clk_cam, SS and FF (ps)
     - 9.4 / 179.2, 4.2 / 110.1
     - 9.4 / 179.2, 4.2 / 110.1
   * - Skew / insertion, clk_pix at 120 Hz, SS and FF (ps)
     - 4.0 / 275.7, 3.8 / 159.2
     - 4.0 / 275.7, 3.8 / 159.2
   * - SRAM lead, SS and FF (ps, window 18 to 210)
     - 18.2 to 41.0, 9.3 to 28.9
     - 18.2 to 41.0, 9.3 to 28.9 (six below 18 at FF)
   * - Pulse width at the mux, root / clk_pix_out, SS and FF (ps)
     - 2,082.39 / 2,080.91, 2,080.58 / 2,080.81
     - 2,082.39 / 2,080.91, 2,080.58 / 2,080.81
   * - IR drop, VDD / VSS (estimate)
     - 1.53% / 1.49%
     - 1.53% (10.7 mV) / 1.49% (10.4 mV), from the hand-off folder's copy of the command's IR report
   * - Cells: synthesis, placed standard cells
     - 102,285, 126,305
     - 106,904, 126,497
   * - Power at TT (estimate)
     - 156.1 mW
     - 156.1 mW
   * - Coverage, lines / branches
     - 98.0% / 97.5%
     - 98.0% / 97.5%
   * - Mutants, all / control
     - 100% / 100%
     - 100% (30 of 30) / 95% (19 of 20)

The stage report on the ECO layout (``make result-modes``, each mode and corner in a session of its own) reads setup +13.72 ps at SS and hold +4.80 ps at FF in the functional modes and +2.73 ps at FF in scan_shift, against the command's +19.09 and +6.11.

Mutant 98
---------

Run 16's record read the surviving control mutant 98 as ``bound_end_valid <= 1'b1`` in ``ring_ctrl`` written as ``1'b0``. The command's mutated model shows otherwise: it forces the register's next value to 0 only where ``bound_valid`` is 0 and neither the reset nor a binding acts, where ``bound_end_valid`` is already 0 in every state reached from reset. A one-step induction on ``ring_ctrl`` alone, run by hand and not kept as a check, proved that ``bound_end_valid`` implies ``bound_valid``, so the mutant changes no output after reset and no test at the ports can catch it. The command's own proof on the whole block did not finish, so it counts the mutant as a survivor. The fault that run 16's record described is now caught by the sign-off bench: commit ``8d81fee``, after this run, ends ``ring_full`` with a newer camera frame under a raster stop, which fails on that fault (verification note, section Newer camera frame under a raster stop). Commit ``8d81fee`` changes only the bench, so the layout of this run stands, and the command's bench, gate-level, coverage and mutant checks were run again on it (run 19).

Not covered by this run
-----------------------

- The run judges commit ``31cdd4e``. The later commits change the models, documents, the ring-rows testbench and the sign-off bench, and no file that synthesis or layout reads.
- The ring-rows scenario ``bind_exact_32``, added after this run, shows that release 1.1 can release spans unclamped onto an overwritten row when a binding falls in one camera row time with the pointer exactly 32 rows behind (design review, section Open after release 1.1). Release 1.1 carries it as a known limitation.
