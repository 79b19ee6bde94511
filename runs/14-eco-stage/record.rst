Run 14: the ECO stage of release 1.1
====================================

Release 1.1 changes ``span_sched``'s retirement (patch 01) and the simulation-only assertions (patch 02) of release 1.0's RTL. We first rebuilt release 1.0 from an empty build folder with ``make final`` at commit ``3a5687c``, four threads a session as released. Its routed DEF came out identical to run 13's, byte for byte (SHA-256 ``9f1b5e01f38c...``), so the ECO starts from the released database itself. The trials below were made on that database with the patched RTL of ``make eco-src`` and its synthesis (``make eco-synth``), before the stage was committed (commits ``bf9920d``, ``3ee071e``, ``a26c67c``).

Netlist difference
------------------

A flat synthesis of the patched RTL maps the whole block again: against release 1.0's netlist the cell counts differ in almost every cell type (101,750 cells against 102,285), and 17,439 of the 47,690 register and macro input endpoints differ in structure, although only ``span_sched``'s retirement changed. A structural difference is therefore useless here. ``scripts/eco_diff.py`` simulates the netlist written from the released database and the new synthesis netlist side by side, with the cells' Liberty functions, the flops in mission mode and the same values on the leaves that both share (register outputs by name, ports, SRAM outputs). An endpoint whose values differ is changed. With plain random patterns it found only ``retire_ptr[0]`` to ``retire_ptr[8]``: the upper bits change only through a long carry inside the 31-row window. Patterns that give every bus a common base word with small offsets found all 16 ``retire_ptr`` D pins, and fresh patterns of the same kind then agree at every other endpoint. The simulation only guides the patch. The proof is the equivalence job of the final netlist against the patched RTL, and sign-off's own equivalence and RTL checks.

Trials of the patch
-------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Setup WNS before routing (SS, ps)
     - Result
   * - 1
     - the new netlist's cone of the 16 endpoints copied as synthesised: 64 cells, 55 existing nets reused
     - -797.1, and -557.2 after repair at high effort
     - the copy holds a 14-stage ripple compare, since the synthesis of the whole block had mapped it where its inputs arrive early; no repair setting closed it
   * - 2
     - the copied cone written as a small module, timed at its ports on the released layout (inputs arrive 387 to 1,039 ps, outputs required by 1,090 to 1,139 ps) and mapped again by the project's synthesis script: 76 cells
     - -77.7 before repair, -39 after repair at normal effort
     - the repair set the 16 ends apart as far behind and stopped on its area price
   * - 3
     - as trial 2, repair at high effort (52 buffers, 16 patch cells resized)
     - +10.3 before routing, +13.7 after
     - taken
   * - 3a
     - as trial 3 without dont_touch on the unchanged nets
     - not judged
     - hold repair spread 924 buffers over unchanged nets; every start cell and net is now held
   * - 3b
     - as trial 3 with the platform's fill removal
     - not judged
     - it also removed the 54,093 decap cells, which the DEF comparison caught; the stage now removes only the fill masters

Trial 3 is the stage of commit ``3ee071e``. Each changed net is destroyed and routed again incrementally, fill is placed again, and the GDS, netlist, SPEF and views are written as the base flow writes them. The figures and timing in the next two sections are those of this first form of patch 01.

The fixed patch
---------------

The review of the change then found that a binding could leave the pointer lagging below rows that ingest had overwritten (design review, R11-1 and R11-2), and patch 01 gained the raise of a lagging pointer at a binding (commit ``cd867b3``). The synthesis of the fixed RTL maps the whole block again in another way: 106,916 cells against 101,750 for the first form, because its worst estimated path now misses the clock by 309 ps instead of 714 ps, and the synthesis, which aims at what it can reach, then maps every path for a tighter period. Far fewer of its nets match nets of the released database, and the patch grew. The trials, with setup WNS in ps at SS after the stage's repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - WNS
     - Result
   * - 4
     - binding fix with a compare of each span in flight against the row 32 below: 314 cells copied, 166 nets reused, mapped again to 339
     - -426.4
     - one reused net is a ``pose_rx`` term whose port ``pose_tvalid`` the flow's constraints also time against ``test_clk``, with 30% of its 10 ns period as input delay; at 3.5 ns it put the cone's clock out of reach, so the mapping relaxed every path
   * - 5
     - as trial 4, the cone's ports timed in the constraints of func_120
     - -142.1
     - inputs now arrive by 914 ps, but 359 mapped cells and their wires are too slow
   * - 6
     - simpler fix (raise to the arrived count minus 31 only), nets of the opposite value reused through an inverter: 145 copied, 80 reused (14 inverted), 176 mapped
     - -167.1
     - the worst path enters the patch at the end of ``arrived_abs[0]``'s buffer tree, 250 ps after the register
   * - 7
     - as trial 6, a register's own output preferred to any net of the same value behind it (commit ``fe74390``)
     - +13.7
     - taken: 184 patch cells, 102 repair buffers; the worst path is again outside the patch

Before trial 5 we first suspected ``scan_en`` and added the rule that nets behind a held port are never reused. It changed nothing in trial 4, since the late net was not one of them, and it stays, because such a net takes the held value in mission mode only.

Figures of the first form
-------------------------

From ``build/eco/figures.txt`` and ``build/eco/route/eco.txt``:

.. code-block:: text

   changed_endpoints 16
   cells_in_patch 76           (64 copied, mapped again)
   database_nets_reused 55
   cells_added 128             (76 patch, 52 repair)
   cells_removed 60            (the old cone, swept)
   cells_resized 0             (of the start layout; 16 patch cells resized by repair)
   cells_moved 0
   legalised_moves_um_max 1.78 (new cells only)
   nets_rerouted 143           (127 touched, 16 untouched neighbours within 3.2 um of new cells)
   router_violations 0
   fill_cells_added 853
   fill_cells_removed 1057

The sign-off command's frozen check on this layout (keep ports, pins, pin order, outline and clock tree, release 1.0's final DEF as the start):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 278 s
   figures: cells_added=128 cells_removed=60 cells_resized=0 cells_moved=0 nets_rerouted=331

The command counts 331 rerouted nets where the stage counts 143. The stage counts the nets that it destroyed and the neighbours whose wires the router changed, in the routed DEF; the command compares the final DEFs, in which the fill placed again also changes the wires of nets next to it. Nothing else of the start layout moved: no start cell moved or changed master, the clock tree and the supply nets are unchanged.

Timing of the first form
------------------------

The stage's repair runs with both corners loaded, each reading its own parasitics (``read_spef -corner``): release 1.0's SPEF for the unchanged nets and global-route estimates for the changed ones. Its own both-corner figure still reads -1.67 ps of hold, at ``disp_tdata[28]``, as release 1.0's routed stage did: that is the forwarded clock ``clk_pix_out``, whose generated-clock latency mixes the two corners in one session. The path lies outside the patch and is held, so the repair does not act on it. The stage report (``make eco-report``) times each mode and corner in a session of its own with the ECO's SPEF, and it agrees with the sign-off command's slack check on this layout (``--only slack``, 66 of 66 items passed) within 5.4 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, stage / sign-off (ps)
     - Hold, stage / sign-off (ps)
   * - func_120 and func_90, SS
     - +13.72 / +19.09
     - +32.52 / +31.38
   * - func_120 and func_90, FF
     - +233.29 / +231.36
     - +4.80 / +6.11
   * - scan_shift, SS
     - +845.42 / +845.49
     - +31.88 / +31.38
   * - scan_shift, FF
     - +868.60 / +869.01
     - +2.73 / +6.11

The worst paths are outside the patch, and the sign-off figures equal release 1.0's. At the 16 changed endpoints setup is +18.30 ps at SS and hold +42.10 ps at FF. The 5.4 ps of setup at SS is the same gap that release 1.0's flow showed against sign-off.

Figures of the fixed patch
--------------------------

.. code-block:: text

   changed_endpoints 16
   cells_in_patch 184           (145 copied, 80 database nets reused, 14 of them inverted)
   cells_added 286              (184 patch, 102 repair)
   cells_removed 94
   cells_resized 0              (of the start layout; 100 patch cells resized by repair)
   cells_moved 0
   legalised_moves_um_max 3.18
   nets_rerouted 178            (159 touched, 19 untouched neighbours)
   router_violations 0
   fill_cells_added 1283
   fill_cells_removed 1927

Stage report, one mode and corner a session with the ECO's SPEF (ps): setup +13.72 at SS and +233.21 at FF in func_120 and func_90, +845.42 and +868.60 in scan_shift; hold +32.52 at SS and +4.80 at FF in the functional modes, +31.84 and +2.73 in scan_shift. The sign-off figures of this layout are in run 16's record. The equivalence job of the final netlist against the fixed RTL passed (exit 0).

Checks
------

- Equivalence of the final netlist against the patched RTL (``make eco-equivalence``): equivalent, exit 0. The unpatched release 1.0 netlist against the same RTL did not pass: the job ended without an answer after 14 minutes (exit 2), not with a counterexample.
- An ECO with no change (release 1.0's synthesis netlist given as the new one) left the routed DEF identical to release 1.0's and every figure at zero. A renamed register made the stage stop with its error for new or removed registers, which this release does not need. Changed output ports and clock pins have no test case.
- A second build of the stage from the same inputs gave the same DEFs, netlist and SPEF, byte for byte.

Layout of the fixed patch: the routed ECO layout, and the area of its 184 patch cells (green) among the released cells:

.. image:: routed.png
   :width: 600

.. image:: eco_area.png
   :width: 600
