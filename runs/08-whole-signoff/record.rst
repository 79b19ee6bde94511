Run 08: SRAM clocks on the branch of their launching registers, and the whole sign-off run
=========================================================================================

The flow of commit ``aac1805``: each SRAM clock buffer now hangs on the branch that clocks most of the registers launching the SRAM's inputs (run 07 took the branch above the nearest leaf buffer). The layout was built from a clean build folder with ``make final views route-picture``, synthesis included, then ``make route cts`` and ``make own-checks``. It was built three times, from commits ``aac1805``, ``41adf41`` and ``d290fff`` (the last two change only documents), on different machines, and every figure below came out the same to the last digit each time. The build from ``d290fff`` took about 11 minutes on a 15-core machine (4 threads a stage, 8 for routing).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Flow WNS (ps)
     - Flow hold (ps)
     - Other
   * - synthesis
     - 101,852 cells
     -
     -
     - 23,806 registers
   * - floorplan
     -
     -
     -
     - 53.47% of the L core (94,506.4 um2); 23,707 flops swapped to scan flops, 99 kept (synchronisers)
   * - placement
     - 130,803
     -
     -
     - 12,533 SLVT cells
   * - clock tree and repair
     - 132,832
     - +30.81
     - +5.66
     - the twelve SRAM buffers on the branches named below
   * - global route
     - 134,550
     - +12.81
     - +5.29
     - overflow 7 tracks on 7 edges; tightest gcell (279.3, 33.1) um at 121%, 1.9% of the die above 100%
   * - detailed route, extracted
     - 134,550
     - +17.48
     - +1.77
     - 0 router violations, 1,522,219 um of wire
   * - fill and GDS
     - 1,491,875
     -
     -
     - 1,357,325 filler cells

Ten SRAMs hang on a branch that clocks 251 to 256 of their 266 launching registers. Group 1's odd slice takes the branch of 151 of them, and group 3's slices the branches of 128 and 157: their read-address and control registers are shared across the tree's branches.

Timing of the routed database with its extracted parasitics (``make route``, one session for each mode and corner, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS WNS / TNS
     - SS hold
     - FF WNS
     - FF hold / TNS
   * - func_120
     - +17.48 / 0
     - +24.32
     - +240.25
     - +5.84 / 0
   * - func_90
     - +17.48 / 0
     - +24.32
     - +240.25
     - +5.84 / 0
   * - scan_shift
     - +839.57 / 0
     - +24.32
     - +866.67
     - +5.84 / 0

After the tree and its repair (``make cts``, placement parasitics) hold still failed at FF: -1.02 ps in func_120 and func_90 (TNS -1.41) and -25.15 ps in scan_shift (TNS -577.78), with -7.58 ps at SS in scan_shift. The hold repair in the global route stage closed it. That the tree stage leaves hold misses, most of them on shift paths, to a later stage is a weakness of the flow, listed in the README.

Congestion after global route (``build/route/congestion.png``, resized):

.. image:: congestion.png
   :width: 600

Routed layout:

.. image:: routed.png
   :width: 900

Own checks
----------

``make own-checks``: scan shift (8 chains, 4,255 shifts), reset from X, floorplan, pulse width, SLVT share (11.73% of 124,387 standard cells), one set of trees, and the rate switch (17 checks over 31.5 us) pass. Pulse width at the pixel mux in func_120 has +2.66 ps at SS and +0.42 ps at FF at ``u_pix_clk_mux/u_buf_root/Y``. The clock report fails on the SRAM leads of group 1 at FF only; every skew and insertion target is met at both corners:

.. code-block:: text

   CLOCK func_120   ss     clk_core        22506     221.3      308.5   47.7  350.0 PASS
   CLOCK func_120   ss     clk_pix           210     227.1      281.8    5.1  400.0 PASS
   CLOCK scan_shift ss     test_clk:core   22506     233.1      330.7   47.7  350.0 PASS
   CLOCK func_120   ff     clk_core        22506     139.3      200.9   38.9  350.0 PASS
   SRAM func_120   ff     g_group[1].g_parity[0].u_slice.u_sram.u_macro    clock   176.1 launch   189.0 lead   12.9 FAIL
   SRAM func_120   ff     g_group[1].g_parity[1].u_slice.u_sram.u_macro    clock   176.1 launch   188.3 lead   12.2 FAIL

Diagnosis
---------

At SS every SRAM leads its launching registers by 19.7 to 34.6 ps, inside the window of 15 to 45 ps. At FF ten lead by 16.7 to 25.1 ps and group 1's two by 12.9 and 12.2 ps. A probe of the routed database at FF traced both clock paths: the buffers of group 1 stand at the SRAMs' clock pins on the north edge of the west arm, (75.9, 306.2) and (89.0, 306.4) um, 75 and 85 um from their branch driver ``clkbuf_4_6_0`` at (77.9, 232.7) um. From the driver's input to the buffer's input the path takes 34.2 ps at FF, against 22.6 to 32.3 ps at the other SRAMs. Wire delay hardly shrinks from SS to FF, while the leaf buffers in front of the registers do, so group 1's lead falls below 15 ps at FF only.

Taking group 1's buffers one branch higher would add one more buffer delay to the registers' side, about 30 ps at SS by estimate, and put their SS lead above 45 ps. An SLVT SRAM buffer, tried on this placement, gave 14.9 ps at FF for one SRAM. The miss stays open (``signoff/pending``, row ``clock_report``). The lead is the plan's means of covering the SRAM's hold time; the hold time itself is judged by the sign-off slack check, which includes the SRAM inputs.

Sign-off
--------

The whole ``signoff run signoff/nevara_wrp.toml`` (configuration of commit ``d290fff``, 8 jobs, ``--record``) ran on this layout from 10:59 to 14:24, 3 h 25 min on the 15-core machine; the IR drop, timing and routing checks take most of it, one session after another. An earlier whole run on the build of ``41adf41`` was cut off when its machine shut down, after lock, size, design, structure, equivalence, placement, coverage, bench, RTL match, grid, mutants and DRC had passed; run 07's whole run had been cut off the same way after lock, size, design, structure, coverage and bench. Verdict of this run: **SIGNOFF FAIL**, 27 checks passed, the IR drop check failed, and frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and record had nothing to judge. Its figures are in ``runs/signoff.csv``. Excerpts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    6 of 6 items passed, 109 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 396 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  bench        19 of 19 items passed, 483 s
   PASS  grid         7 of 7 items passed, 1686 s
   PASS  placement    4 of 4 items passed, 1803 s
   PASS  lvs          7 of 7 items passed, 2201 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          7 of 7 items passed, 2723 s
           note: not a full proof: 778 of 74918 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 3605 s
   PASS  macros       7 of 7 items passed, 3613 s
   PASS  mutants      2 of 2 items passed, 4230 s
   PASS  drc          3 of 3 items passed, 4787 s
           note: the deck ran on 261 of the die's 1302 windows; --seed draws others
           note: 144844 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  crossings    14 of 14 items passed, 5818 s
   PASS  parasitics   3 of 3 items passed, 7058 s
   PASS  electrical   19 of 19 items passed, 7059 s
   PASS  slack        66 of 66 items passed, 7066 s
           note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 7066 s
   PASS  power        6 of 6 items passed, 7494 s
   FAIL  ir           0 of 2 items passed, 10077 s
           fail drop/VDD: 4.0447 % (at most 3), 28.3 mV at g_group[4].g_parity[1].u_slice.u_sram.u_macro (400.241, 44.064)
           fail drop/VSS: 3.031 % (at most 3), 21.2 mV at g_group[2].g_parity[1].u_slice.u_sram.u_macro (315.137, 44.064)
   PASS  exceptions   3 of 3 items passed, 11243 s
   PASS  constrained  26 of 26 items passed, 11244 s
   PASS  clocks       27 of 27 items passed, 11245 s
   PASS  sdc          33 of 33 items passed, 11245 s
   PASS  routing      5 of 5 items passed, 11736 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL nevara_wrp (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack from the slack check, with extracted parasitics and 5% OCV (ps; TNS is 0 wherever the worst slack is positive):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func_120
     - +25.4 / +177.0 / +239.1
     - +23.7 / +13.8 / +5.1
   * - func_90
     - +25.4 / +177.0 / +239.1
     - +23.7 / +13.8 / +5.1
   * - scan_shift
     - +840.2 / +857.1 / +866.9
     - +23.7 / +12.8 / +2.8

The worst setup path at SS runs inside lane 1's coordinate generator (``recip[20]`` to ``u_top_part[26]``); the worst hold at FF is a scan path between two write-data registers of group 1's odd slice in the functional modes and ``pose_tdata[58]`` to a header register in scan shift. The clocks check found every port register within its skew budget (clk_core 9.7 ps of 44.4 at SS). Power at TT on the ``workload`` run is 156 mW, 72 mW of it the twelve SRAMs' 6 mW each that the limits add (an estimate: the SRAM has only a typical view). Wire: 1,520,814 um and 1,372,874 vias, nothing above M7. Coverage 98.1% of lines and 97.6% of branches; mutants 30 of 30 caught, 20 of 20 in control logic.

IR drop
~~~~~~~

The drop is worst in the south of the east arm, at the SRAMs of groups 4 and 2, and falls towards the west and the notch. The router's static analyzer, on the routed database with the sign-off run's instance powers (the SRAMs with the 6 mW added) and the same feed points, read 15.2 mV (2.16%) on VDD, and agreed with the sign-off figures within a few millivolts in the west arm only. The sign-off command's current file shows each feed point's current leaving along the M9 strap towards the next crossing with an M8 strap above it and no further. The feed points had been spread evenly along each strap; in the west arm they stood 6.4 um below a crossing, in the east arm, whose straps end at the notch, 2.8 um above one, so that each fed the next crossing 18.8 um up: about 4.7 ohm of strap at 4.4 mA for the point under group 4's odd SRAM.

Fix: each feed point now stands on a crossing, at the same pitch and count (commit ``d9f5e91``; ``make feed-points`` writes the list from the final DEF). With those points the router's analyzer reads 14.1 mV (2.01%) on VDD and 13.0 mV (1.86%) on VSS. The IR drop check of the sign-off command on the same layout with the new points: passed (``signoff run signoff/nevara_wrp.toml --only ir``, configuration of ``d9f5e91``, 39 min):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2327 s
           note: static, with ideal supplies: VDD at the 97 points of power.sources; VSS at the 100 points of power.sources
   drop/VDD: 1.9593 % (at most 3), 13.7 mV at clkbuf_5_24__f__026880_ (198.828, 59.67)
   drop/VSS: 1.5636 % (at most 3), 10.9 mV at clkbuf_5_24__f__026880_ (198.828, 59.4)

The worst drop is now in the channel of column group 0. These figures rest on the SRAM's typical-only power and are estimates. No whole run has been made with this configuration.
