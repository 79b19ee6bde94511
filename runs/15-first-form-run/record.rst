Run 15: whole run on the first form of patch 01, stopped
========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit ``a26c67c``, in a clean checkout whose build folder started empty, on the 15-core machine, from 06:20. It was the first whole run of release 1.1: release 1.0's base flow, the ECO stage, the views and the sign-off command on 1.1's configuration.

The rule rebuilt release 1.0's layout in about 5 minutes, and its routed DEF came out identical to run 13's (SHA-256 ``9f1b5e01f38c...``). The ECO stage then gave the same routed DEF as run 14's build of the first form (SHA-256 ``ed66c4ca5106...``). The sign-off command started at about 06:30. These checks had passed when the run was stopped at 07:24, 36 minutes in:

.. code-block:: text

   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  frozen       5 of 5 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 450 s
   PASS  placement    4 of 4 items passed, 795 s
   PASS  coverage     3 of 3 items passed, 1197 s
   PASS  bench        19 of 19 items passed, 2142 s

The lock check read N/A, because the checkout stood where the folder of locked files was not beside it. We stopped the run because the review of the retirement change had meanwhile found R11-1 (design review, section Release 1.1 retirement): on this form of patch 01 a binding could leave the pointer lagging below rows that ingest had overwritten, and the newly bound frame's spans were released onto them without ``CLAMP``. The fix changes the RTL, so the layout of this run is not released. Run 16 is the whole run of the fixed patch. No picture is kept, since run 14's record has that of the first form.
