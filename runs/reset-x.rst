Run reset-x: four-state reset simulation of release 1.0
=======================================================

The requirements (Verification and sign-off) ask for a short four-state
simulation in Icarus in which no control output is unknown after reset.
``tb/anthem_reset_x_tb.sv`` and ``scripts/reset_x_sim.sh`` (``flow/reset_x.mk``)
run it on the RTL and on gate netlists with the kit's cell models. The runs
below used Icarus Verilog 13.0 on release 1.0's RTL (``08ec34c``) and on the
netlists of a rebuild of ``08ec34c`` on this machine. Log excerpts:
``runs/reports/reset_x_rtl_pass.txt``, ``runs/reports/reset_x_bad_fail.txt``,
``runs/reports/reset_x_synth_netlist.txt``.

The bench
---------

- func: every register, latch and SRAM word starts unknown; the bench sets
  nothing inside the design. ``rst_n`` is low for one cycle from time 0 (the
  shortest reset that the specification allows), then three blocks run, with
  a second reset 200 cycles into the second block's decisions. From cycle
  c + 4 (c the first cycle with ``rst_n`` low) to the end, an X or Z on
  ``e_valid``, ``e_sob`` or ``e_stat``, or on ``e_dec`` in a cycle with
  ``e_valid`` = 1, fails. The flags must also follow the interface
  specification's schedule, so a run without output cannot pass.
- shift: ``test_mode`` and ``scan_en`` at 1, ``tck`` at 10 ns, ``scan_in``
  known from the start; bit i of ``scan_out`` is judged from the sample after
  edge L_i, L_i the length of chain i in the flow's chain plan.
- Icarus 13 does not compile the RTL's concurrent assertions, so the script
  reads the RTL with ``SYNTHESIS`` defined, which drops them and the
  simulation-only ``reset_seen`` start value.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design, reset sequence
     - Result
     - Wall time
   * - RTL, ``rst_n`` low from time 0
     - PASS: func 0 unknown values, 1,162 valid cycles; shift passes
     - 13 s
   * - RTL with ``u_out``'s ``e_stat`` reset removed
       (``tests/cases/reset_x/out_e_stat_no_reset.patch``)
     - FAIL as required: ``e_stat`` unknown in cycles 4 to 20
     - 10 s
   * - Synthesized netlist, ``rst_n`` low from time 0
     - FAIL: ``e_valid``, ``e_sob``, ``e_stat`` unknown in cycles 34 to
       1890 (5,571 values); shift passes
     - 4 min 25 s
   * - Synthesized netlist, ``rst_n`` high in cycle 0
     - PASS, east signature equal to the RTL's (``bc449e90``)
     - 3 min 54 s
   * - Placed netlist with 8 chains, ``rst_n`` low from time 0
     - FAIL as above; shift passes, every ``scan_out`` bit known from its
       chain's length (982 to 1,731 samples)
     - 19 min 6 s
   * - Placed netlist, ``rst_n`` high in cycle 0
     - PASS, signature ``bc449e90``
     - 6 min 27 s
   * - Netlist after the clock trees, ``rst_n`` high in cycle 0, with 0 and
       10 ps of flop output delay
     - PASS both, signature ``bc449e90``: no race in the zero-delay tree
     - 5 min 33 s, 6 min 7 s

Diagnosis
---------

A probe of ``u_clk`` on the synthesized netlist showed ``source_phase`` and
``div_phase`` unknown from power-up on. The divider clears only on a low
sample of ``rst_n`` that follows a high one (``reset_low_seen``). With
``rst_n`` low from time 0, ``reset_low_seen`` goes from unknown to 1 and the
clear never comes; the release logic then reads ``div_phase == 3`` as unknown
from cycle 18, and the divided domains never leave their unknown state until
a reset that follows a high ``rst_n``. The RTL passes because its ``if``
takes the clear branch on an unknown condition. In silicon the divider
counts from its power-up phase, and neither the function nor the latency
depends on that phase; the finding is that a four-state simulation, and any
test that needs a known phase, cannot start from a power-up reset.

What followed
-------------

- The specification (Reset, Power-up) asks for ``rst_n`` high on at least one
  ``clk_core`` edge before the first reset, and gives the reset length (one
  cycle) and the first defined ``scan_out`` sample (shift edge L_i).
- ``make reset_x_final`` runs that sequence on the final netlist in ``make
  signoff``; ``make reset_x_final_power_up`` runs the power-up case and is a
  listed miss (``signoff/pending``, ``reset_x_power_up``) until release 1.1
  changes the divider (design review, DR-12).
- ``make ci`` runs ``reset_x_rtl`` and ``reset_x_bad``.
