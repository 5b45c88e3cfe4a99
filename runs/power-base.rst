Run power-base: power of the frozen final database by group of cells
====================================================================

The database is the final database of ``make finish`` at ``1e1c2bd``, the
base of run ``equiv-spares``, which builds release 1.4's frozen design again
(release 1.4.1's base layout is the same). Its ``6_final.odb`` has sha256
``f752f6ef...``, the figure that sign-off's report lists as its input.

Sign-off's power check
----------------------

``signoff run signoff/anthem_mlse.toml --only power`` (signoff 1.6d) ran
in the working checkout and ended at 17:40 UTC. The check took 487 s: the
workload (``test=workload``, 6,338 cycles of ``clk_core`` at 941 ps, 5,965
ns) on the final netlist in Verilator, then OpenROAD's power at TT, mode
``func``, on the extracted parasitics, one thread. Its log:

.. code-block:: text

   PASS  power        3 of 3 items passed, 487 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=42.603
   SIGNOFF PARTIAL anthem_mlse (not signed off): 1 passed; not run: lock, design, ...

``annotated`` reads 100% of 285,271 pins. The total, 42.603 mW, is the
figure of the frozen design in run ``release-1.4`` (42.6032 mW).
``power/instances.tsv`` has 182,288 rows: the 80,787 instances of the
netlist and 101,501 fill, decap and tap cells, whose rows are 0. The rows add
up to 33.003 mW; sign-off adds the fixed 1.2 mW of each of the 8 SRAMs
(``[power] macro_mw`` of the limits file), 9.600 mW, to reach 42.603 mW.

The breakdown
-------------

The run folder's ``report.json``, ``power/``, ``layout/final.v``,
``parasitics/TT.spef`` and ``activity/activity.tcl`` were copied to
``build/signoff/anthem_mlse`` of the branch's build folder, and ``make
power_breakdown`` ran on them at the branch's head (``scripts/power_breakdown.py``,
about 10 s, one thread). It passed: every instance in one group, the total
within 0.01 mW of ``power_mw``. Its output, ``build/measure/power_breakdown.txt``:

.. code-block:: text

   power_breakdown: build/signoff/anthem_mlse/power/instances.tsv: 182288 instances; netlist: 80787 instances

   Power by group, mW (run build/signoff/anthem_mlse, workload at TT; fixed: [power] macro_mw of signoff/anthem_mlse.limits.toml)
   group                                            cells  internal switching   leakage    fixed     total   share
   clock tree buffers and inverters                  1740     3.816     2.083     0.086    0.000     5.985   14.0%
     clock ports' buffers and clock mux                 3     0.003     0.002     0.000    0.000     0.005    0.0%
     tree buffers (clock_*)                          1737     3.814     2.081     0.086    0.000     5.980   14.0%
   clock gates                                        196     0.093     0.036     0.009    0.000     0.137    0.3%
     root gates                                         3     0.007     0.011     0.000    0.000     0.019    0.0%
     unit gates                                       193     0.085     0.024     0.008    0.000     0.118    0.3%
   registers                                        11191     5.954     0.838     0.032    0.000     6.823   16.0%
   hold buffers                                      2642     0.125     0.153     0.002    0.000     0.280    0.7%
   spare cells                                       1983     0.098     0.000     0.000    0.000     0.099    0.2%
   SRAMs                                                8    11.474     0.041     1.031    9.600    22.146   52.0%
   combinational logic                              62890     3.408     3.647     0.075    0.000     7.130   16.7%
     repair buffers (place, wire, load_slew)         1473     0.093     0.588     0.002    0.000     0.683    1.6%
     synthesized logic                              61417     3.315     3.059     0.073    0.000     6.447   15.1%
   port buffers, ties, other                       101638     0.002     0.002     0.000    0.000     0.004    0.0%
     physical cells (fill, decap, tap)             101501     0.000     0.000     0.000    0.000     0.000    0.0%
     port buffers                                      33     0.002     0.002     0.000    0.000     0.004    0.0%
     scan output gates                                  8     0.000     0.000     0.000    0.000     0.000    0.0%
     ties                                              96     0.000     0.000     0.000    0.000     0.000    0.0%
   total                                           182288    24.970     6.799     1.235    9.600    42.603

   Leakage by threshold class, mW (cells)
   group                                                       LVT              RVT             SLVT             SRAM
   clock tree buffers and inverters                   0.000 (    8)                -     0.086 ( 1732)                -
   clock gates                                                   -                -     0.009 (  196)                -
   registers                                          0.032 (11191)                -                -                -
   hold buffers                                       0.002 ( 2642)                -                -                -
   spare cells                                        0.000 (  111)     0.000 ( 1872)                -                -
   SRAMs                                                         -                -                -     1.031 (    8)
   combinational logic                                0.013 (12602)     0.004 (45402)     0.058 ( 4886)                -
   port buffers, ties, other                          0.000 (  136)     0.000 (    1)                -                -
   total                                              0.047 (26690)     0.004 (47275)     0.152 ( 6814)     1.031 (    8)

   Clock nets: switching power (in the driver's row) split into wire (TT SPEF, 0.5 C V^2 x transitions/s, 0.7 V) and load pins (the rest)
   nets                                             count   wire pF switching      wire      pins
   all clock nets                                    1936     4.758     2.119     0.693     1.426
   leaf nets (to register and SRAM clock pins)       1091     3.095     1.397     0.414     0.983
   clock pins reached: 11302 register pins (spare flops included), 8 SRAM pins

   Registers by clock: internal power and its clock pin part, estimated from flops that hold their data
     SDFHx1_ASAP7_75t_L: 1430 flops with D and outputs still; clock pin energy 0.6267 fJ per transition (10% to 90%: 0.6262 to 0.6287)
   clock                                            flops       MHz  internal clock pin      rest
   clk_core, not gated                               1803    1062.5     2.700     2.401     0.299
   clk_core, behind unit gates                        529     142.8     0.150     0.095     0.055
   clk_div2, not gated                               1808     530.9     1.458     1.203     0.255
   clk_div2, behind unit gates                       5080     126.2     1.331     0.803     0.528
   clk_div4, not gated                                275     265.4     0.111     0.091     0.019
   clk_div4, behind unit gates                       1689      67.0     0.192     0.142     0.050
   source, ahead of root gates, not gated               7    1062.7     0.012     0.009     0.002
   all registers                                    11191               5.954     4.745     1.209

   tsv sum 33.003 mW (internal 24.970, switching 6.799, leakage 1.235) + fixed macro power 9.600 mW = 42.603 mW
   power_breakdown: PASS, total 42.603 mW equals report.json power_mw 42.603 mW within 0.01 mW; every instance in one group

How to read it:

- Switching power stands in the row of the cell that drives the net. The
  clock nets' switching power (2.119 mW) is in the tree buffers' and clock
  gates' rows; it holds the wire and the load pins, the flops' clock pins
  among them. The wire part is 0.5 C V^2 times the driver's transitions a
  second, with C the SPEF's wire capacitance of the net (the SPEF states
  ``PIN_CAP NONE``) and V 0.7 V (TT Liberty); the rest is the pins.
- The tsv gives one internal figure per flop. The registers' clock pin part
  is an estimate: 1,430 flops hold ``D`` and ``QN`` still through the
  workload (the 111 spare flops with ``D`` tied, and registers that hold), so
  their internal power is their clock pin's, with a toggling ``SI`` behind
  ``scan_en`` low. They spend 0.6267 fJ a clock transition (10% to 90%:
  0.6262 to 0.6287 fJ); that energy times each register's clock transitions
  gives 4.745 mW.
- The leakage columns count cells by the suffix of their master: ``_L``
  LVT, ``_R`` RVT, ``_SL`` SLVT; the SRAMs are a column of their own.
