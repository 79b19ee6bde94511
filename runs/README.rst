Runs
====

One row per run that decided something. Slack figures are in ps at the slow corner (SS) for func_120 unless the record says otherwise, hold is the worst of SS and FF, and area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Result
   * - `01 <01-first-placement/record.rst>`_
     - detailed placement
     - 124,166 (synthesis), 135,439 (placed)
     - +49
     - 0
     - -6.6 (FF, no tree)
     - not routed
     - not routed
     - 20,770
     - size 2.5 times the estimate, mux pulse width short at 120 Hz
   * - `02 <02-shared-setup/record.rst>`_
     - detailed placement
     - 101,425 (synthesis), 120,625 (placed)
     - +25
     - 0
     - -6.7 (FF, no tree)
     - not routed
     - not routed
     - 18,572
     - shared span setup and normalised reciprocal, size down 18%
   * - `03 <03-first-route/record.rst>`_
     - detailed route, fill, GDS
     - 106,090 (synthesis), 135,499 (routed)
     - +25.6 (extracted)
     - 0
     - +7.4 (FF); scan_shift -26.3 (FF)
     - 6 tracks (global route)
     - 0 router violations
     - not read yet
     - routed clean; core insertion 369 ps at SS, scan_shift port hold short
   * - `04 <04-slvt-tree/record.rst>`_
     - detailed route, fill, GDS
     - 101,852 (synthesis), 134,075 (routed)
     - +17.4 (extracted)
     - 0
     - +6.3 (FF); scan_shift -2.4 (FF)
     - 33 tracks (global route)
     - 0 router violations
     - 18,570 (placed)
     - SLVT trees meet every insertion target; one shift-mode output short of hold
   * - `05 <05-frozen-outline/record.rst>`_
     - detailed route, fill, GDS, views, whole sign-off run
     - 101,852 (synthesis), 133,336 (routed)
     - +16.2 (extracted), +20.2 (sign-off)
     - 0
     - +7.2 (FF), every mode
     - 27 tracks (global route)
     - 0 router violations, DRC clean
     - 18,570 (placed)
     - frozen outline; every mode met; sign-off result in the record
   * - `06 <06-port-buffers-grid/record.rst>`_
     - detailed route
     - 101,852 (synthesis), 134,802 (routed)
     - +17.1 (extracted, flow)
     - 0
     - +3.7 (flow)
     - 4 tracks (global route)
     - 3 router violations (M5 spacing at pins)
     - not read
     - every port buffered but ``test_mode``; pins too close to the new M5 straps
   * - `07 <07-sram-branch-miss/record.rst>`_
     - detailed route, fill, GDS, views
     - 101,852 (synthesis), 134,882 (routed)
     - +26.3 (extracted, flow)
     - 0
     - +6.8 (flow)
     - 6 tracks (global route)
     - 0 router violations
     - not read
     - clean route; one SRAM clock 7.1 ps ahead of its registers at SS (window 15 to 45)
   * - `08 <08-whole-signoff/record.rst>`_
     - detailed route, fill, GDS, views, whole sign-off run
     - 101,852 (synthesis), 134,550 (routed)
     - +25.4 (sign-off)
     - 0
     - +2.8 (sign-off, scan_shift at FF)
     - 7 tracks (global route)
     - 0 router violations; DRC and LVS pass
     - 19,027 (sign-off)
     - SIGNOFF FAIL on IR drop alone (4.04% on VDD); group 1's SRAM clock lead 12.2 ps at FF
   * - `09 <09-feed-points-whole/record.rst>`_
     - whole sign-off run on run 08's layout
     - 101,840 (synthesis, size check), 134,550 (routed)
     - +25.4 (sign-off)
     - 0
     - +2.8 (sign-off, scan_shift at FF)
     - 7 tracks (global route)
     - 0 router violations; DRC and LVS pass
     - 19,027 (sign-off)
     - SIGNOFF PASS with the feed points on the crossings: IR 1.96% on VDD, 1.56% on VSS; RTL of the freeze
   * - `10 <10-drain-layout/record.rst>`_
     - detailed route, fill, GDS, views, whole sign-off run, own checks
     - 102,285 (synthesis), 190,228 (routed, 53,600 of them decap)
     - +38.5 (sign-off)
     - 0
     - +7.4 (sign-off, scan_shift at FF)
     - 1 track (global route)
     - 0 router violations; DRC and LVS pass
     - 19,144 (sign-off)
     - SIGNOFF FAIL on electrical alone (two input ports without their buffer); own checks fail on the SRAM clock lead at FF and the SDF rate-switch simulation at SS
   * - `11 <11-port-buffers/record.rst>`_
     - detailed route, fill, GDS; sign-off slack and electrical checks only
     - 102,285 (synthesis), 190,561 (routed, 54,093 of them decap)
     - +19.1 (sign-off)
     - 0
     - +6.1 (sign-off, every mode at FF)
     - 1 track (global route)
     - 0 router violations; DRC and LVS not run
     - not read
     - port buffers restored after each repair: electrical and slack pass; no whole run yet
   * - `12 <12-whole-run/record.rst>`_
     - whole ``make signoff`` from an empty build folder: layout, whole sign-off run, own checks, hand-off
     - 102,285 (synthesis), 190,561 (routed, 54,093 of them decap)
     - +19.1 (sign-off)
     - 0
     - +6.1 (sign-off, every mode at FF)
     - 1 track (global route)
     - 0 router violations; DRC and LVS pass
     - 19,112 (sign-off)
     - SIGNOFF PASS, 28 passed; own checks fail on the SRAM clock lead at FF alone; the SDF rate-switch simulation passes at SS (2.0826 ns)
   * - `13 <13-release/record.rst>`_
     - release run: whole ``make signoff`` with ``--release`` from an empty build folder
     - 102,285 (synthesis), 190,561 (routed, 54,093 of them decap)
     - +19.1 (sign-off)
     - 0
     - +6.1 (sign-off, every mode at FF)
     - 1 track (global route)
     - 0 router violations; DRC and LVS pass
     - 19,112 (sign-off)
     - SIGNOFF PASS under the release bars, 29 passed; routed DEF identical to run 12's; own checks fail on the SRAM clock lead at FF alone; release 1.0
   * - `14 <14-eco-stage/record.rst>`_
     - ECO stage on release 1.0's routed database (trials of both forms of patch 01), stage report, sign-off slack and frozen checks on the first form
     - 101,750 (synthesis of the first form), 106,916 (of the fixed patch); routed 190,629 (first form) and 190,753 (fixed: 286 added, 94 removed)
     - +13.7 (stage, both forms), +19.1 (sign-off, first form)
     - 0
     - +4.8 (stage), +6.1 (sign-off, first form), every mode at FF
     - not run (incremental route)
     - 0 router violations; DRC and LVS not run
     - not read
     - a copied cone missed setup by 797 ps (first form) and 167 to 426 ps (fixed patch); mapped again for the layout's delays, with a register's own output preferred to its buffer tree, the patch meets timing; equivalent to release 1.1's RTL
   * - `15 <15-first-form-run/record.rst>`_
     - whole ``make signoff`` from an empty build folder on the first form of patch 01, stopped 36 minutes into the sign-off command
     - 101,750 (synthesis), 190,629 (routed)
     - not reached
     - not reached
     - not reached
     - not run (incremental route)
     - not reached
     - not read
     - size, design, structure, frozen, equiv, placement, coverage and bench passed; stopped because the review found R11-1, fixed in patch 01
   * - `16 <16-whole-run-1.1/record.rst>`_
     - whole ``make signoff --record`` of release 1.1 from an empty build folder (base rebuilt, ECO, views)
     - 106,904 (synthesis), 190,753 (routed)
     - +19.1 (sign-off)
     - 0
     - +6.1 (sign-off, every mode at FF)
     - not run (incremental route)
     - 0 router violations; DRC and LVS pass
     - 19,131 (sign-off)
     - SIGNOFF PASS, 29 passed; frozen 286 added, 94 removed, 0 moved; own checks fail on the SRAM lead at FF alone; control mutant 98 survives the bench
   * - `17 <17-release-stopped/record.rst>`_
     - release run of release 1.1 on run 16's build folder
     - as run 16
     - not reached
     - not reached
     - not reached
     - not run
     - LVS passed; DRC not reached
     - not read
     - stopped at 5,370 s with 15 checks passed, no verdict
   * - `18 <18-release-1.1/record.rst>`_
     - ``make signoff --release`` of release 1.1 at ``31cdd4e`` from an empty build folder (base rebuilt, ECO, views)
     - 106,904 (synthesis), 126,497 placed standard cells; routed DEF identical to run 16's
     - +19.1 (sign-off)
     - 0
     - +6.1 (sign-off, every mode at FF)
     - not run (incremental route)
     - 0 router violations; DRC and LVS pass
     - 19,131 (sign-off)
     - SIGNOFF PASS under the release bars, 30 passed, record equal; own checks fail on the SRAM lead at FF alone; hand-off folder built
   * - `19 <19-bench-newer-frame/record.rst>`_
     - the command's bench, gate-level, coverage and mutant checks on run 18's layout with the bench of ``8d81fee``
     - as run 18
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 18
     - PASS in all four (partial run); coverage 98.2% / 97.7%, mutants 100% / 95%, survivor 98 as expected; ``raster-stop`` and ``bench-4state`` pass
   * - `20 <20-whole-run-1.2/record.rst>`_
     - release 1.2, a new layout of the repaired RTL (sources of ``1371618``), and the whole sign-off run with ``--record`` at ``9289739``
     - 101,238 (synthesis), 123,105 placed standard cells, 62,179 decap
     - +25.1 (sign-off)
     - 0
     - +6.35 (sign-off, scan_shift at FF)
     - 2 tracks on 2 gcell edges (global route)
     - 0 router violations; DRC and LVS pass
     - 18,937 (sign-off)
     - SIGNOFF PASS, 29 passed, figures recorded; frozen ports, pins, pin order and outline against release 1.1; own checks fail on the SRAM lead at FF (three SRAMs) and, before ``c43204f``, the rate-switch rules
   * - `21 <21-release-1.2-stopped/record.rst>`_
     - ``make signoff --release`` of release 1.2 at ``24776ee``, layout from an empty build folder in a clean clone
     - as run 20 (routed and final DEFs identical)
     - as run 20
     - 0
     - as run 20
     - not run
     - DRC and LVS pass
     - as run 20
     - stopped after 5,935 s without a verdict; the 23 checks that ended passed, routing, clocks, sdc, exceptions, constrained, goals and record not reached
