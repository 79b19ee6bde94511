Run 03: first clock tree and route
==================================

The design at commit ``ad2f8fb`` (the model-checked ring rules, the combinational ``clk_pix`` and the pin fix) was taken from synthesis to a routed, filled database and GDS: ``make synth synth-report layout cts route`` in 10 min 44 s on 4 threads (8 for routing), then ``make final``.

Clock tree: one tree per domain from its DFT clock mux, the twelve SRAM clock pins taken off before the tree and hung on the core tree after it through a BUFx12f each, the pixel tree behind the mux's root buffer for both rates, LVT buffers, clock wires on M5 and M6. Global route used the layer shares M2 0.25, M3 0.2, M4 to M6 0.1 and M7 0.05, chosen from a first global route whose congestion map peaked at 145% on M3 at the hub.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold FF (ps)
     - Other
   * - clock tree and repair
     - +18.85
     - +6.43
     - 133,969 instances, tree built in 33 s
   * - global route
     - +22.68
     - +8.26
     - overflow 6 tracks on 6 edges, no edge short of tracks
   * - detailed route, extracted
     - +25.61 (TNS 0)
     - +7.37
     - 0 router violations, 1,572 mm of wire, 51 s

Extracted timing of the routed database, one session a mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS WNS / TNS
     - SS hold
     - FF WNS
     - FF hold / TNS
   * - func_120
     - +25.61 / 0
     - +26.35
     - +241.93
     - +7.37 / 0
   * - func_90
     - +25.61 / 0
     - +26.35
     - +241.93
     - +7.37 / 0
   * - scan_shift
     - +867.90 / 0
     - -20.29
     - +879.90
     - -26.28 / -154.82

Clocks from ``make clock-report`` on the routed database with its SPEF (insertion is the late rising arrival with derates):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion / skew
     - FF insertion / skew
     - Target
   * - clk_core
     - **368.6** / 76.6
     - 225.4 / 55.0
     - 350 / 80
   * - clk_cam
     - 207.8 / 9.5
     - 122.7 / 6.8
     - 350 / 80
   * - clk_pix (func_120)
     - 290.8 / 4.9
     - 163.5 / 4.5
     - 400 / 80
   * - test_clk, core domain
     - **383.2** / 76.6
     - 231.3 / 55.0
     - 350 / 80
   * - test_clk, camera domain
     - **351.1** / 9.5
     - 199.5 / 6.8
     - 350 / 80

Diagnosis
---------

- The pixel insertion fell from 525 ps in the trial route to 291 ps once ``clk_pix`` became a combinational generated clock, so that miss was the constraint's and not the tree's.
- The core tree misses 350 ps by 19 ps at SS. It drives 22,506 sinks over the whole L from the notch corner, and larger buffers did not move it in the trial runs. The next step is a trunk of SLVT buffers from the root to the two arms, within the 25% SLVT allowance.
- scan_shift hold misses at FF are on ``cam_tdata`` inputs, whose test_clk branch arrives late. Hold repair in the flow sees only the flow SDC, so scan_shift needs a repair pass of its own.
- The SRAM clock pins lead their launching flops by 12 to 56 ps, against a planned 30 ps. Six slices at SS and two at FF fall outside the 15 to 45 ps window of the clock report.
- Fill is 1,397,236 plain filler cells, because no decap was placed before routing, so the final DEF is 264 MB and the GDS 232 MB.

Sign-off command
----------------

A whole ``signoff run`` was started on this layout (``build/signoff/full``, 4 jobs, ``patience = 3``). The checks it had finished when this record was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  structure    6 of 6 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 3194 s
   FAIL  bench        19 of 20 items passed, 3521 s
           fail pending/run/test=late: nothing fails under the pending row

The bench item is a stale pending row that the run read at its start, since removed. The mutant check alone (``--only mutants``) caught 22 of 30 drawn mutants, against 26 needed, and passed the control-logic draw. Its survivors are a row of frames of fewer than 256 rows (bit 8 of a first row never set), ``PERF_WORDS`` bit 1, bit 6 of the in-flight row compare, the pixel mux's a-side reset synchroniser stuck at 1 (the rate switch run does not check the clock period after a switch), ``test_mode`` at the camera clock mux, ``CAM_ABORT`` raised at a normal frame end (no run checks its absence), a divider operand bit in span bounding, and the ``IRQ_MASK`` write. Timing, gate-level simulation, crossings, DRC, LVS, power and IR drop had not reported when this record was written.
