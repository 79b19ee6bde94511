Run 11: port buffers restored after each repair
===============================================

The flow of commit ``87ddafd``: after the repairs of the placement, tree and global route stages, every data, control and scan port whose net no longer meets a single buffer gets its buffer back beside the pin (run 10's whole sign-off run failed its electrical check on two such ports). Built from the synthesis and floorplan of run 10 (same RTL, same netlist) with ``make final views route-picture``, then ``make route cts``, on the 15-core machine. No whole sign-off run has been made on this layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Flow WNS (ps)
     - Flow hold (ps)
     - Other
   * - placement
     - 132,242
     -
     -
     - eight port buffers restored after the repair: ``pose_tdata[0]``, ``[10]``, ``[15]``, ``[29]``, ``[32]``, ``[33]``, ``[59]`` and ``pose_tvalid``
   * - clock tree and repair
     - 135,911
     - +28.66
     - +5.59
     - no port buffer to restore; hold at FF +6.76 ps (functional), +1.67 ps (scan_shift)
   * - global route
     - 190,561
     - +14.56
     - +10.16
     - 54,093 decap cells, 11,583.0 um2; no port buffer to restore
   * - detailed route, extracted
     - 190,561
     - +13.72
     - -1.67
     - 0 router violations, 1,526,841 um of wire
   * - fill and GDS
     - 1,148,408
     -
     -
     - 957,847 filler cells

The flow's figure after detailed routing comes from one session with both corners loaded. Timed one mode and corner at a time with the extracted SPEF (``make route``), every mode meets hold: func_120 and func_90 +32.50 ps at SS and +4.80 ps at FF, scan_shift +31.86 and +2.73 ps; setup +13.72 ps at SS. In the final netlist every one of the 199 ports other than the clocks meets a single buffer (a script over the netlist, run once by hand). Pulse width at the mux (``make pulse-width`` on the routed DEF and SPEF): 2,082.39 ps at the root and 2,080.91 ps at ``clk_pix_out`` at SS, 2,080.58 and 2,080.81 ps at FF. Clock report: every skew and insertion target met (clk_core 321.8 ps and 61.2 ps at SS); the SRAM leads at FF are 9.3 to 28.9 ps, with the same six SRAMs as in run 10 below 18 ps.

Sign-off checks on this layout
------------------------------

``signoff run signoff/nevara_wrp.toml -j 4 --only slack,electrical`` on this layout (configuration of ``87ddafd``), 41 min, beside other runs:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2469 s
   PASS  slack        66 of 66 items passed, 2473 s
   figures: period_ns=0.88889 setup_slack_ns=0.01909 hold_slack_ns=0.006111
   SIGNOFF PARTIAL nevara_wrp (not signed off): 2 passed; not run: lock, design, bench, ...

.. list-table:: Slack of the slack check, ps (TNS 0 everywhere)
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func_120, func_90
     - +19.1 / +31.3
     - +177.5 / +17.5
     - +231.5 / +6.1
   * - scan_shift
     - +845.5 / +31.3
     - +859.8 / +17.5
     - +869.0 / +6.1

The port-buffer rule that failed run 10 now passes. The other checks of a whole run (IR, DRC, LVS, routing, clocks, the function checks and the rest) have not been run on this layout, so it has no verdict; a whole run is the next step.

Routed layout (``build/route/routed.png``, resized):

.. image:: routed.png
   :width: 600
