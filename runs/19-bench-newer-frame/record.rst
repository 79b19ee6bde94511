Run 19: the sign-off bench with a newer camera frame under a raster stop
========================================================================

Commit ``8d81fee`` adds patch 05 to release 1.1's sources. It changes only the testbench: the ``ring_full`` run ends with a camera frame newer than the bound one, written at full rate while the raster stands still, and checks that ``cam_tready`` never drops in that frame (verification note, section Newer camera frame under a raster stop). On a copy of the RTL in which ``bound_end_valid`` is never set, the run fails. Synthesis and layout read nothing that it changes.

We brought run 18's clone to commit ``a14fdf0``, wrote the sources again with ``make eco-src`` and ran the sign-off command's checks that read the bench, on run 18's netlists, together with the project's own checks that build the testbench:

.. code-block:: text

   signoff run signoff/nevara_wrp_1_1.toml -j 8 --only bench,gatesim,coverage,mutants --out build/signoff/bench05
   PASS  bench        19 of 19 items passed, 406 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  gatesim      24 of 24 items passed, 2573 s
   PASS  mutants      2 of 2 items passed, 2676 s
           note: survivor 98 (control): ../rel-build/eco/src/rtl/ring_ctrl.sv:178: u_ring_ctrl.bound_end_valid stuck at 0 in 'end else if (bound_valid) begin', in the logic of u_ring_ctrl.bound_end_valid
   SIGNOFF PARTIAL nevara_wrp-1.1 (not signed off): 4 passed

   make raster-stop    BENCH PASS, exit 0
   make bench-4state   PASS bench-4state: 12 of 12 runs pass in 5 s, 4 at a time

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (``31cdd4e``)
     - Run 19 (``a14fdf0``)
   * - Lines / branches covered
     - 98.0% / 97.5%
     - 98.2% / 97.7%
   * - Mutants, all / control
     - 100% / 95% (19 of 20)
     - 100% / 95% (19 of 20)
   * - ``pixels_per_kcycle``, ``release_latency_cycles``
     - 2,000, 15
     - 2,000, 15
   * - RTL simulation of the twelve runs (the command's figure)
     - 28.2 s
     - 19.3 s

Mutant 98 still survives, as expected: the command's note places it in ``end else if (bound_valid)``, where it forces ``bound_end_valid`` to 0 only in states in which the register is already 0 after reset (run 18's record). The new check catches the different fault of the register never being set. This was a partial run and signs nothing off. The layout and the other checks stand as run 18 judged them.
