Run 09: the whole sign-off run on run 08's layout with the feed points on the crossings
======================================================================================

Run 08's layout failed its whole sign-off run on IR drop alone, with feed points spread evenly along the M9 straps, and its IR check passed on its own once every point stood on a crossing with an M8 strap (commit ``d9f5e91``). This run repeats the whole sign-off run on that layout, unchanged, with the configuration of commit ``5f2d4e0``: the crossing feed points and the specification's current limits, which add the frozen outline as a goal (die area at most 129,433.1 um2) and drop the ``sram_power`` pending row. The layout is run 08's, from the RTL of the freeze, so it has neither the stale-frame rule nor the pose drain (see run 10).

The command was ``signoff run signoff/nevara_wrp.toml -j 6 --record`` on a copy of run 08's build folder, from 15:48 to 19:50 (4 h), beside the layout work of run 10 on the same 15-core machine.

Verdict
-------

**SIGNOFF PASS**: 28 checks passed; frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and record had nothing to judge.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 340 s
   PASS  bench        19 of 19 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 478 s
   PASS  placement    4 of 4 items passed, 1504 s
   PASS  gatesim      24 of 24 items passed, 4478 s
   PASS  lvs          7 of 7 items passed, 4589 s
   PASS  mutants      2 of 2 items passed, 5749 s
   PASS  drc          3 of 3 items passed, 6529 s
   PASS  electrical   19 of 19 items passed, 10520 s
   PASS  slack        66 of 66 items passed, 10536 s
   PASS  ir           2 of 2 items passed, 10807 s
   PASS  clocks       27 of 27 items passed, 14373 s
   PASS  routing      5 of 5 items passed, 14540 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS nevara_wrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop, static, with the SRAMs at their Liberty power plus the 6 mW that the limits add (9.16 mW each, an estimate, since the SRAM has only a typical view):

.. code-block:: text

   drop/VDD  1.9593 % (at most 3), 13.7 mV at clkbuf_5_24__f__026880_ (198.828, 59.67)
   drop/VSS  1.5636 % (at most 3), 10.9 mV at clkbuf_5_24__f__026880_ (198.828, 59.4)

.. list-table:: Before and after, IR drop of run 08's layout in the whole run
   :header-rows: 1

   * - Feed points
     - VDD
     - VSS
   * - spread evenly along each strap (run 08)
     - 4.04%, 28.3 mV (failed)
     - 3.03%, 21.2 mV (failed)
   * - on the crossings (this run)
     - 1.96%, 13.7 mV
     - 1.56%, 10.9 mV

Slack of the slack check, with its own extraction and 5% OCV, is as in run 08 (the layout is the same): setup +25.4 ps at SS, +177.0 at TT and +239.1 at FF in func_120 and func_90, hold +23.7, +13.8 and +5.1 ps; scan_shift setup +840.2, +857.1 and +866.9 ps, hold +23.7, +12.8 and +2.8 ps; TNS 0 everywhere. Power 156 mW at TT on the ``workload`` run. Coverage 98.1% of lines and 97.6% of branches, mutants 30 of 30 and 20 of 20 in control logic. The die is 129,433.1 um2, at the goal.

The project's own checks were not run again on this layout. In run 08 they all passed but the clock report, on group 1's SRAM clock leads at FF (12.2 and 12.9 ps); against the window that the specification now derives (18 ps at the low end) group 5's even slice, at 16.7 ps, would miss as well. This run's figures were recorded in a copy of the project and are not the ones in ``runs/signoff.csv``, which holds run 10's.

The layout is run 08's, and so is its picture:

.. image:: ../08-whole-signoff/routed.png
   :width: 600
