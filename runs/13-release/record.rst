Run 13: the release run
=======================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` at commit ``5829060``, in a clean checkout whose build folder started empty, on the 15-core machine. The commit differs from run 12's (``400a5ad``) only in documents and in ``runs/signoff.csv``, which holds run 12's figures, since the release bars compare every main figure with the record and the command refuses to write the record in a release run.

The rule built the layout from empty between 23:10 and 23:19 (synthesis to GDS and views). Its routed DEF is identical, byte for byte, to run 12's (SHA-256 ``9f1b5e01f38c...``), and every flow figure is the same: 190,561 instances with 54,093 decap cells, 1,526,841 um of wire, 0 router violations. The sign-off command ran from 23:19 to 00:55 (96 minutes), then the own checks and the hand-off folder.

Sign-off with the release bars
------------------------------

Verdict: **SIGNOFF PASS**, 29 checks passed, nothing open; frozen, antenna, rebuilt, levels and faults had nothing to judge (no frozen part, no antenna rules in the kit, no committed view, no hardened block, no project fault). ``report.json`` gives ``"verdict": "PASS"`` and ``"release": true``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 812 s
   PASS  bench        19 of 19 items passed, 1486 s
   PASS  lvs          7 of 7 items passed, 2652 s
   PASS  gatesim      24 of 24 items passed, 3088 s
   PASS  electrical   19 of 19 items passed, 3423 s
   PASS  slack        66 of 66 items passed, 3440 s
   PASS  mutants      2 of 2 items passed, 3828 s
   PASS  drc          3 of 3 items passed, 3983 s
   PASS  ir           2 of 2 items passed, 4729 s
   PASS  clocks       27 of 27 items passed, 5078 s
   PASS  routing      5 of 5 items passed, 5756 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nevara_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 12's: setup slack +19.1 ps (func_120 and func_90 at SS), hold +6.1 ps (every mode at FF), IR drop 1.53% on VDD and 1.49% on VSS, power 156.1 mW at TT, coverage 98.0% of lines and 97.5% of branches, mutants 100% and 100% in control logic, cell area 19,112 um2, wire 1,525,431 um. The record check read each within its tolerance, for instance:

.. code-block:: text

   record setup_slack_ns  0.01909, recorded as 0.01909 (within 0.0178)
   record hold_slack_ns   0.006111, recorded as 0.006111 (within 0.0178)
   record power_mw        156.1, recorded as 156.1 (within 3.12)

Run 12's record gives the slack table by mode and corner, the clock figures and the leads.

Own checks and hand-off
-----------------------

The own checks ran after the command (about 10 minutes), with the same verdicts and figures as in run 12:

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

   ss max: rate_switch: FIGURE shortest phase 2.0826 ns at the mux root, 2.0811 ns at clk_pix_out
   ff min: rate_switch: FIGURE shortest phase 2.0819 ns at the mux root, 2.0821 ns at clk_pix_out

The clock report fails on the SRAM clock lead at FF alone, with run 12's leads (group 1 at 9.3 and 10.1 ps, group 4 at 17.2 and 16.4, group 5 at 14.0 and 17.7, against the derived 18 ps); it stays open in ``signoff/pending`` (row ``clock_report``). The hand-off folder holds 36 files; its manifest begins ``# commit 5829060f1cab..., clean tree`` and finds every stage's recorded inputs matching the tree. The rule ends:

.. code-block:: text

   PASS sign-off command: SIGNOFF PASS nevara_wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL own checks, summary in build/checks/own_checks/summary.txt
   PASS hand-off folder build/handoff, log in build/checks/handoff.log

So the release is signed off by the sign-off command under its release bars, with one project check open: the SRAM clock lead at FF, whose hold the sign-off slack check passes.

Routed layout (run 12's picture; the DEF is the same):

.. image:: ../12-whole-run/routed.png
   :width: 600
