Run 02: shared span setup and normalised reciprocal
===================================================

After run 01 the specification normalised the numerators with the denominator, so that each lane's reciprocal products shrink from 48 by 25 to 25 by 25 bits, and the per-span setup of both lanes moved into one ``span_setup`` unit. The same run carries the release handshake and display fixes of the integration. RTL at commit ``1babf66``, synthesised and placed with ``make synth synth-report layout`` (5 min 14 s on 4 threads).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 01
     - Run 02
   * - cells after synthesis
     - 124,166
     - 101,425
   * - flops
     - 26,062
     - 23,802
   * - inverters
     - 27,220
     - 23,771
   * - cell area after synthesis (um2)
     - 17,485
     - 15,219
   * - L core area (um2)
     - 101,155
     - 94,506
   * - placed cells
     - 135,439
     - 120,625
   * - SLVT cells
     - 6,266 (4.6%)
     - 11,923 (9.9%)
   * - utilisation placed
     - 53.67%
     - 55.12%
   * - WNS / TNS at SS, func_120 (ps)
     - +49.18 / 0
     - +24.96 / 0
   * - hold WNS / TNS at FF (ps)
     - -6.60 / -7,038
     - -6.67 / -6,673

Timing is with ideal clocks and placement parasitics, one session for each mode and corner. func_90 gives the same core figures, since only the pixel side differs.

Other checks on this placement
------------------------------

- Pulse width at the mux (``make pulse-width``, enables held by case analysis): 2,080.08 ps high at SS in func_120 at the root buffer, slack +0.08 ps, and +2.06 ps at FF. At ``clk_pix_out`` the slack is +1.71 ps at SS. func_90 has about 695 ps of slack. The run 01 record's negative figure came from a report that counted the enable flops' clock-to-output as clock latency.
- Equivalence of the placed, stitched netlist with the RTL: equivalent, in about one minute.
- The sign-off command's early check on the placed DEF: PARTIAL with lock, placement (taps), constrained, exceptions and sdc all passing, in 22 min 41 s with 4 jobs.
- Floorplan check: 18 of 18 at the floorplan, 27 of 27 placed.
- Scan chains: six core chains of 3,741 or 3,742 flops, camera 1,069, pixel 185.

Diagnosis
---------

The size is still about twice the estimate. The flops are the main part: the four 256-bit hub registers and the lanes' two-word windows (3,000), the slices' write words (3,100), the homography sets and depth ranges (3,200), the bounds queue (2,600) and the display FIFO (2,100). Each flop costs an inverter as well, because ASAP7's scan flops have only an inverted output and registers keep their polarity for the equivalence checks. The 120 Hz pulse-width margin is 0.08 ps against a design margin of 3.33 ps, so the mux's output stages will need matching once the clock tree and wires are in.
