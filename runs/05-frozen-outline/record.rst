Run 05: frozen outline, every mode met in the flow
==================================================

The netlist of run 04 (the frozen RTL) was laid out again at commit ``b4f9fff`` with two changes from that run: the ``test_clk`` feed to the camera's DFT mux takes the SLVT ``BUFx12f`` of the tree roots, and the outline is fixed in the flow settings at the one that run 04 derived (core 414.72 x 304.56 um, notch 207.36 x 153.36 um, 53.47% starting utilisation). ``make synth layout cts route final route-picture clock-report views`` from run 04's netlist took 22 min 8 s (4 threads, 8 for routing).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - WNS SS (ps)
     - Hold (ps)
     - Other
   * - placement
     - 130,291
     - +19.50
     - -6.82 FF (no tree)
     - 55.11% of the L core, 13,701 SLVT cells
   * - clock tree and repair
     - 131,572
     - +25.30
     - +5.22 (flow constraints)
     - scan_shift hold at FF -31.3 (camera inputs)
   * - global route
     - 133,336
     - +15.81
     - +6.68
     - overflow 27 tracks on 24 edges, 1.9% of the die above full use
   * - detailed route, extracted
     - 133,336
     - +16.15
     - +4.27
     - 0 router violations, 1,542 mm of wire
   * - fill and GDS
     - 1,494,934
     -
     -
     - 1,361,598 filler cells

Extracted timing of the routed database, one session a mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS WNS / TNS
     - SS hold
     - FF WNS
     - FF hold / TNS
   * - func_120
     - +16.15 / 0
     - +29.87
     - +236.61
     - +7.21 / 0
   * - func_90
     - +16.15 / 0
     - +29.87
     - +236.61
     - +7.21 / 0
   * - scan_shift
     - +865.46 / 0
     - +29.87
     - +879.66
     - +7.21 / 0

The project's own checks (``make own-checks``) all pass on this layout: scan shift through all eight chains of the final netlist (4,255 shifts), reset from an unknown state on RTL and netlist, clock figures, the floorplan check, pulse width on the routed layout (+2.48 ps at SS, +0.86 ps at FF at ``u_buf_root/Y`` in func_120), SLVT share 12.88% of 123,173 standard cells, and the same tree cells in all three modes.

.. list-table:: Clock figures, routed, with extracted parasitics (ps)
   :header-rows: 1

   * - Clock
     - SS insertion / skew
     - FF insertion / skew
   * - clk_core
     - 324.6 / 58.0
     - 211.3 / 47.4
   * - clk_cam
     - 170.9 / 8.2
     - 104.8 / 4.9
   * - clk_pix (func_120)
     - 282.2 / 3.9
     - 163.5 / 3.4
   * - test_clk, core / camera / pixel
     - 349.7 / 272.0 / 213.7
     - 221.9 / 174.4 / 128.9

Diagnosis
---------

- After the tree, scan_shift hold at FF still missed by 31 ps on the camera inputs, but global routing's repair closed it. With the feed buffers, ``test_clk`` reaches the camera flops at 272 ps at SS, against 418 ps in run 04.
- ``test_clk`` in the core domain meets its insertion target by 0.3 ps at SS, because its port net now also drives the larger feed buffer.
- Global routing is busiest at the hub, at the inner corner of the L, where the slices' read buses meet (congestion map below); detailed routing finished with no violations.
- The views were written twice: the first abstract carried the notch's obstructions, which the view session now drops.

Sign-off command
----------------

A whole ``signoff run`` was made on this layout (``-D build=`` pointing at run 05's outputs, 8 jobs, configuration and bench of commit ``efe6b15``). Its checks as they reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  structure    6 of 6 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  bench        19 of 19 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  rtl          7 of 7 items passed, 2400 s
           note: not a full proof: 774 of 74918 compare points rest on 20000 random cycles
   PASS  lvs          7 of 7 items passed, 3771 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   PASS  gatesim      24 of 24 items passed, 4734 s
   PASS  drc          3 of 3 items passed, 6412 s
           note: the deck ran on 261 of the die's 1302 windows; --seed draws others
           note: 87194 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 6413 s
   PASS  placement    4 of 4 items passed, 6413 s
   PASS  crossings    14 of 14 items passed, 8146 s
   FAIL  electrical   18 of 19 items passed, 10926 s
           fail port_buffers: 14 ports meet logic with no buffer or pad between: cam_tready,
                pose_tdata[36], pose_tdata[38], pose_tdata[40], pose_tdata[41] and 9 more
   PASS  parasitics   3 of 3 items passed, 10931 s
   PASS  slack        66 of 66 items passed, 10944 s
           note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 10944 s
   PASS  grid         7 of 7 items passed, 11060 s

Worst slack per mode and corner from the command's timing reports (ps, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func_120
     - +20.2 / +29.9
     - +192.1 / +17.5
     - +246.0 / +5.7
   * - func_90
     - +20.2 / +29.9
     - +192.1 / +17.5
     - +246.0 / +5.7
   * - scan_shift
     - +865.7 / +22.4
     - +874.6 / +11.5
     - +879.8 / +2.6

The mutant check read the bench of ``efe6b15``, which still missed eight mutants; the bench of ``77b523a`` catches 30 of 30 (see the verification plan), and the landing check of ``ffd951d`` passed the mutant check with it. The electrical failure is this layout's: the flow never runs ``buffer_ports``, and repair put buffers on every port but these 14. It stands in ``signoff/pending``, and the next layout buffers every port after global placement. Paths through the SRAMs rest on its typical-only view and are estimates. The checks macros, routing, power, IR drop, clocks, sdc, constrained, exceptions, goals and record had not reported when the session that ran it closed, so this run has no verdict.

A separate ``--only power,ir`` run on the same outputs (``build/signoff/ir05``) gave:

.. code-block:: text

   PASS  power        6 of 6 items passed, 1876 s
   Net VDD: total power 1.56e-01 W, worst-case IR drop 4.52e-02 V, average 1.51e-02 V, 6.46 %
   Net VSS: worst-case IR drop 3.68e-02 V, average 1.19e-02 V, 5.26 %

Both rails miss the 3% limit. The worst VDD point is at (198.7, 48.9) um, at the west edge of column group 0's pair channel, and the average drop is already 2.2%, so the drop lies in the grid below M9: the feed-point pitch was derived for the M9 straps alone. The drop has not yet been taken apart by layer. The SRAM power is the 6 mW a macro that the specification assumes, so these figures are estimates.

.. image:: routed.png
   :width: 600

.. image:: congestion.png
   :width: 400
