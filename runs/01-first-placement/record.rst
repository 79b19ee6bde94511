Run 01: first synthesis and placement
=====================================

The first RTL of every unit (LANES = 2, the working tree just before the commit that added it) was synthesised at the slow corner and taken through the floorplan, scan swap, global placement, scan stitching, repair and detailed placement with ``make layout``. Timing is with ideal clocks and placement parasitics.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after synthesis
     - 124,166, of which 26,062 flops and 27,220 inverters
   * - cell area after synthesis
     - 17,485 um2 (51,008 um2 with the twelve SRAMs)
   * - die
     - 432.00 x 319.68 um, notch 213.84 x 157.68 um
   * - L core area
     - 101,155 um2
   * - utilisation
     - 52.78% at the floorplan, 53.67% placed
   * - placed cells
     - 135,439 (6,266 SLVT, 4.6%)
   * - scan chains
     - six core chains of 4,120 or 4,121 flops, camera 1,069, pixel 172
   * - placement run time
     - 156 s on 4 threads

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - WNS
     - TNS
     - Hold WNS
     - Hold TNS
     - Pulse width at the mux (estimate)
   * - func_120 SS
     - +49.18
     - 0
     - +26.23
     - 0
     - -14.14
   * - func_120 FF
     - +244.13
     - 0
     - -6.60
     - -7,037.88
     - -3.43
   * - func_90 SS
     - +49.18
     - 0
     - +26.23
     - 0
     - +680.75
   * - func_90 FF
     - +244.13
     - 0
     - -6.60
     - -7,037.88
     - +692.47

Diagnosis
---------

The size is about 2.5 times the planned 50,000 instances. The flops alone are 26,062 against about 11,400 in the plan: each lane's coordinate generator carried 3,179 flops (a radix-4 divider pipeline and two 48 by 25 bit products with their operands), each slice holds its own 256-bit write word, and the pose registers, the bounds queue and the display FIFO add 8,000 more. Every ASAP7 flop with a scan twin has only an inverted output, so keeping register polarity costs one inverter per flop, which explains the 27,220 inverters.

The hold misses at FF are on SRAM ``wd_in`` pins, before any clock tree. The pulse-width figure is the project's estimate from propagated arrivals at the mux's root buffer, because the timer does not check a minimum pulse width on a pin that is not a register clock pin.

Fix
---

- The specification now normalises the numerators with the denominator, so the lanes' products are 25 by 25 bits, and the coordinate generators are being reworked to share their per-span setup.
- The pulse-width check needs a script of its own at both corners.
- LANES stays at 2: one lane gives 1,000 pixels per 1,000 core cycles, half the specification's throughput goal of 2,000.
