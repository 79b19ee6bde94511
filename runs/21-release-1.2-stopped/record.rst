Run 21: release 1.2 under the release bars, stopped before its verdict
=====================================================================

``make final views`` and ``make previous-layout`` built release 1.2's layout and release 1.1's final DEF in a clean clone whose build folder started empty, at commit ``9289739``; the routed and final DEFs equal run 20's byte for byte. After the record commit (``24776ee``), which changes no file that the layout reads, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` started the sign-off command at 12:38 on that layout. It was stopped at 14:36, after 5,935 s, so that the project could land within its time; the command had not given a verdict, and the own checks and the hand-off folder of the rule had not run.

Every check that had ended passed:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, bench, frozen, placement, coverage, rtl,
         crossings, gatesim, grid, mutants, power, lvs, drc, macros, ir, electrical,
         parasitics, slack, corners
   N/A   rebuilt, antenna

Not reached: exceptions, constrained, clocks, sdc, routing, goals, record, levels and faults. In run 20 on the same layout these passed or were not applicable, but the record comparison under the release bars has not been made. Release 1.2 is therefore signed off by run 20's whole run and not yet under the release bars.
