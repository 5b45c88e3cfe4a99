Release runs 1.3: a failed try at 4542f61, then run release-1.4
=================================================================

Release 1.3 is the frozen design with spare cells and ECO 1 carried onto
it. Its figures come from the frozen and ECO 1 part of run ``release-1.4``
(``runs/release-1.4.rst``): one ``make signoff`` on a clean clone of commit
``c6d0a47``, which also builds ECO 2 (release 1.4). No run made release
1.3 alone.

Run ``release-1.3-try``
-----------------------

- A clean clone of ``main`` at ``4542f61``, ``build/`` a link to an empty
  folder under ``/var/cache``, ``make signoff`` from 05:05 UTC on
  2026-12-23; 113 min 35 s wall.
- The frozen design's sign-off run read **SIGNOFF FAIL** anthem_mlse, 25
  checks passed; failed grid, ir and equiv
  (``runs/reports/release13_try_signoff.txt``). ``make signoff`` stopped
  there, so ECO 1's stage and sign-off did not run.
- grid and ir: 3,744 supply pins of 1,872 spare cells were on no supply
  net. ``flow/spares.tcl`` made its cells after the floorplan's
  ``global_connect`` and never called it. Fixed in ``edf7c0e``: the step
  calls ``global_connect`` before it sets ``dont_touch``, and the spare
  report now fails on a spare supply pin off its net
  (``make spare_report``, bad-input case ``make spare_report_bad``).
- equiv: 47 of 11,288 registers' next states undecided, all spare flops
  (36 on ``clk_div2``, 11 on ``clk_div4``). That stays open as a tool row in
  ``signoff/pending`` (``anthem_mlse*:equiv:registers``); the spare report's
  check that every free spare flop's ``QN`` reaches scan ``SI`` pins alone
  stands in for it.
- Every other check passed, with the same figures as run ``release-1.4``'s
  frozen database (setup +122.5 ps at SS, hold +5.0 ps at FF, 42.60 mW).
- A second start at ``f3298e1`` stopped after 2 min 33 s in ``make
  eco_test``: a test of ``eco/netlist_diff.py --prefix`` looked for the
  text ``eco1`` in a report that names its input paths, which inside
  ``build/eco1/src`` hold it. ``c6d0a47`` looks for ``eco1_`` names.
