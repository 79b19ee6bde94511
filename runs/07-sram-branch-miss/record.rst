Run 07: every port buffered, stronger grid, one SRAM clock on the wrong branch
============================================================================

Run 06 again, with pins kept 0.072 um from supply straps and ``test_mode`` buffered by hand (commits ``734ee97`` and ``abd5d30``, layout at ``30e3ced``). ``make final views route-picture`` from run 05's synthesis took 16 min 38 s (4 threads, 8 for routing).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Flow WNS (ps)
     - Flow hold (ps)
     - Other
   * - placement
     - 130,803
     -
     -
     - 182 port buffers and the ``test_mode`` buffer, 12,533 SLVT cells, 55.14% of the L core
   * - clock tree and repair
     - 132,775
     - +25.19
     - +5.49
     -
   * - global route
     - 134,882
     - +21.55
     - +9.63
     - overflow 6 tracks on 6 edges
   * - detailed route, extracted
     - 134,882
     - +26.30
     - +6.75
     - 0 router violations, 1,523 mm of wire
   * - fill and GDS
     - 1,491,461
     -
     -
     - 1,356,579 filler cells

After this run only the clock ports reach cells other than buffers. A trial static analysis with the router's analyzer, fed at the sign-off points, read 15.3 mV (2.2%) on VDD and 14.3 mV on VSS.

``make own-checks``: scan shift (8 chains, 4,255 shifts), reset from X, floorplan, pulse width (+2.47 ps at SS, +0.64 ps at FF at ``u_buf_root/Y``, func_120), SLVT share (14.03% of 124,719 standard cells), one set of trees, and the rate switch (17 checks) pass. The clock report fails on SRAM leads only; every skew and insertion target is met:

.. code-block:: text

   CLOCK func_120   ss     clk_core        22506     220.4      319.8   58.8  350.0 PASS
   CLOCK scan_shift ss     test_clk:core   22506     232.3      342.0   58.8  350.0 PASS
   SRAM func_120   ss     g_group[1].g_parity[1].u_slice.u_sram.u_macro    clock   294.9 launch   301.9 lead    7.1 FAIL
   SRAM func_120   ff     g_group[5].g_parity[0].u_slice.u_sram.u_macro    clock   173.5 launch   186.6 lead   13.1 FAIL

Diagnosis
---------

The SRAM clock buffer went on the branch above the leaf buffer nearest the SRAM. For group 1's odd slice that branch (``clknet_4_7_0``) also carried group 5's two SRAM buffers, while most of the slice's launching registers hung on ``clknet_4_6_0``. The tree stage now traces the SRAM inputs back to their registers and takes the branch that clocks most of them (run 08).

Sign-off
--------

A whole ``signoff run`` on this layout was started with the configuration of ``30e3ced`` (8 jobs, ``--record``). Run 08 replaced this layout before it ended; its checks as far as they had reported are in the run 08 record.
