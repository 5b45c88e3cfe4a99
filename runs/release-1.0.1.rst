Release run 1.0.1: release 1.0 rebuilt from its commit
======================================================

Release 1.0.1 adds checks and corrections to release 1.0's database and no
new layout. The machine's build folder of run ``release-1.0`` was not at
hand, so release 1.0 was rebuilt from its commit for the checks that need
the final database: the four-state simulation of the final netlist, the
clock-gating report and the final SLVT share.

- A clean clone of ``main`` at ``08ec34c`` (release 1.0), with ``build/`` a
  link to an empty folder under ``/var/cache``, and ``make signoff`` in it
  from 15:43 UTC, with other jobs on the machine beside it.
- At about 16:55 a command meant for another checkout
  stopped every ``make`` process whose command line named
  ``WORK_HOME=build/flow``, the rebuild's among them. The detailed router
  of stage ``5_2_route`` was a separate process and went on; it finished at
  17:38 (55 min, 12 threads) and wrote ``5_2_route.odb``. ``make signoff``
  was started again in the same checkout at 17:41 and found every stage up
  to ``5_2_route`` up to date. Its stages are deterministic at the pinned
  thread counts; the sign-off figures below show the same database.
- The project's checks of release 1.0.1 ran on that database from the
  working tree of ``main`` (``scripts/reset_x_sim.sh``,
  ``flow/clock_gating_report.tcl``, ``scripts/slvt_share.py``).

The rebuild's ``make signoff`` ended at 19:57 UTC. Its recorded sign-off
run (``signoff run signoff/anthem_mlse.toml -j 15 --record``) read SIGNOFF
PASS with 28 checks and the same 14 figures as run ``release-1.0`` (setup
+84.167 ps, hold +5.609 ps, 47.089 mW, 512,184 um of wire), so
``runs/signoff.csv`` stayed unchanged. The project's clock reports at SS,
TT and FF equal ``runs/reports/release1_final_clocks_*.txt`` line for line,
and the scan flush of the final netlist passed (1,988 cycles, 0 errors).
``make signoff`` then ended with the cell-count measure's error, as in run
``release-1.0``. The flow took about 3 h 20 min of wall time with the stop
and the restart and with other jobs beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Record
   * - Four-state simulation of the final netlist, ``rst_n`` high in cycle 0
       then low (the specification's power-up sequence)
     - PASS: func 0 unknown values, 1,162 valid cycles, east signature
       ``bc449e90`` as on the RTL; shift: every ``scan_out`` bit defined
       from its chain's length (982 to 1,731), 1,795 samples; 862 s
     - ``runs/reports/reset_x_final_release1.txt``
   * - The same, ``rst_n`` low from time 0
     - FAIL (listed miss ``reset_x_power_up``): ``e_valid``, ``e_sob``,
       ``e_stat`` unknown in cycles 34 to 1890, 5,571 values; 325 s
     - same
   * - Clock-gating slack of the 173 clock gates, func mode, SS and FF
     - worst setup +271.9 ps (SS), hold +58.3 ps (FF, a core gate fed from
       ``clk_core``); the three crossing pairs at least +271.9 ps setup and
       +83.3 ps hold
     - ``runs/reports/release1_clock_gating_ss.txt``, ``_ff.txt``
   * - SLVT share of ``6_final.def``
     - 8.0% (9,530 of 118,987 cells); 6.6% at placement
     - ``runs/reports/release1_slvt_final.txt``
