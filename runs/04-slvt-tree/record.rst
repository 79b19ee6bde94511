Run 04: SLVT clock trees and shift-mode port budgets
====================================================

Run 03 missed two targets: ``clk_core`` insertion (368.6 ps at SS against 350) and scan_shift hold at the camera inputs (-26.3 ps at FF). This run took the block from synthesis to fill and GDS with three changes, at commit ``8dbafcf`` plus the revert of the mux input stages (``01f149f``):

- The DFT clock muxes' output stage became an LVT ``NAND2x2``. The run 03 path report gave 55 ps from the ``clk_core`` port to the tree root, most of it in the RVT ``NAND2xp5`` and ``NAND2x1`` stages.
- The trees are built from SLVT buffers. Trial trees on the run 03 placement gave these core latencies:

  .. list-table::
     :header-rows: 1

     * - Tree buffers
       - Levels
       - Latency (ps)
     * - LVT, run 03 setting
       - 7
       - 290 to 304
     * - LVT, leaves of 64 sinks at 50 ps slew
       - 6
       - 288 to 304
     * - LVT with ``BUFx16f`` and ``BUFx24``
       - 7
       - 310 to 326
     * - SLVT
       - 7
       - 255 to 268

  Fewer levels did not help, because the latency follows the distance from the notch corner to the far ends of the arms (about 330 um), and larger buffers only slowed their own inputs.
- The flow constraints give every mission port its scan_shift budget against ``test_clk`` as well, so that hold repair sees the shift-mode port paths.

A first attempt also made the muxes' input stages LVT ``NAND2x1``. The placed pulse width at ``u_buf_root/Y`` then fell to -1.98 ps at SS in func_120, since that buffer drives the input stage of the pixel domain's DFT mux. The input stages went back to ``NAND2xp5`` and the slack returned to +0.08 ps; this record is of that second attempt.

Results
-------

``make synth synth-report layout cts route final route-picture clock-report`` took 22 min 45 s (4 threads, 8 for routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - WNS SS (ps)
     - Hold (ps)
     - Other
   * - synthesis
     - 101,852 cells
     - estimate -658
     -
     - 23,806 registers
   * - placement
     - 130,291
     - +19.50
     - -6.82 FF (no tree)
     - 55.11% of the L core, 13,701 SLVT cells
   * - clock tree and repair
     - 132,386
     - +21.20
     - +5.27 (flow constraints)
     - scan_shift hold -36.2 SS, -13.8 FF
   * - global route
     - 134,075
     - +15.61
     - +5.39
     - overflow 33 tracks on 31 edges
   * - detailed route, extracted
     - 134,075
     - +17.39
     - +6.34
     - 0 router violations, 1,543 mm of wire

Clock figures of the routed database (``make clock-report``): every target met. ``clk_core`` 321.6 ps at SS (skew 58.9), 208.2 ps at FF; ``test_clk`` 339.1 ps in the core domain and 325.5 ps in the camera domain at SS; every SRAM led its launching flops by 15 to 35 ps.

Diagnosis
---------

- The core tree met its insertion target with 28 ps to spare, and so did ``test_clk``.
- After the tree, scan_shift hold still failed at the camera inputs by 36 ps at SS. ``test_clk`` reached the camera flops at 418 ps: ``repair_clock_nets`` had put two RVT ``BUFx6f`` on the 260 um wire to the camera's DFT mux, each with about 106 ps of delay, and the mux's input stage took another 107 ps on their slow edge. The flow's hold repair did not close these paths at the tree stage; after global routing the routed database met hold at SS (+5.5 ps) and missed it by 2.4 ps at FF on one display output.
- Fix for the next run: the ``test_clk`` feed buffers take the SLVT ``BUFx12f`` of the tree roots, and the outline is frozen with the RTL.

.. image:: routed.png
   :width: 600
