Run 17: the release run of release 1.1, stopped
===============================================

``signoff run signoff/nevara_wrp_1_1.toml -j 8 --release`` started at 13:04 on run 16's build folder, in the same clone brought to commit ``34fc914`` (run 16's record in ``runs/signoff.csv``; no file that the layout or the checks read changed). It was stopped by hand at 14:34, 5,370 s in, because the session had to end before the command could finish (run 16's command took 11,109 s on this machine). These checks had passed by then:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  structure    6 of 6 items passed, 155 s
   PASS  design       14 of 14 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 516 s
   PASS  frozen       5 of 5 items passed, 645 s
   PASS  bench        19 of 19 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 1078 s
   PASS  coverage     3 of 3 items passed, 2505 s
   PASS  rtl          7 of 7 items passed, 3387 s
   PASS  grid         7 of 7 items passed, 4934 s
   PASS  placement    4 of 4 items passed, 4955 s
   PASS  macros       7 of 7 items passed, 5136 s
   PASS  gatesim      24 of 24 items passed, 5185 s
   PASS  crossings    14 of 14 items passed, 5370 s

Not reached: mutants, power, parasitics, electrical, drc, slack, corners, ir, exceptions, constrained, clocks, sdc, routing, goals and the record comparison. There is no release verdict for 1.1. The release run is to be made again, from an empty build folder, as ``make signoff SIGNOFF_FLAGS=--release``, started at the beginning of a session.
