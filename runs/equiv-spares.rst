Run equiv-spares: sign-off's equiv on the spare flops, three attempts
=====================================================================

The base of this run is ``make finish`` at ``1e1c2bd`` in the working
checkout (14:35 to about 16:50 UTC, flow threads as pinned), which builds
release 1.4's frozen design again: the flow's inputs are those of ``c6d0a47``.
Each attempt ran ``signoff run CONFIG --only equiv -j 2 --out DIR`` with a
trial configuration, a copy of ``signoff/anthem_mlse.toml`` whose
``[files]`` name the database and the synthesized netlist of the attempt.
The trial configurations are not committed.

Tree database (``4_cts.odb``, 15:17 to 15:25 UTC)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - files.synth
     - Patience
     - equiv
   * - none (as release 1.4)
     - ``1_2_yosys.v``
     - 3
     - OPEN, 5 of 6 items; 47 of 11,288 registers undecided, 58 s
   * - 1: patience
     - ``1_2_yosys.v``
     - 30
     - OPEN, 5 of 6 items; the same 47 undecided, 69 s
   * - 3: spares in the netlist
     - ``1_2_yosys.v`` with the 1,983 spare cells of the placed database
       (``scripts/spare_netlist.py``)
     - 3
     - PASS, 6 of 6 items, 57 s

Final database (``6_final.odb``, 17:27 to 17:29 UTC)
----------------------------------------------------

With ``signoff/pending`` as at ``bb55089`` (no equiv row), an undecided
point fails the check.

.. list-table::
   :header-rows: 1

   * - Attempt
     - files.synth
     - Patience
     - equiv
   * - none (as release 1.4)
     - ``1_2_yosys.v``
     - 3
     - FAIL, 5 of 6 items; 47 of 11,288 registers undecided, 67 s
   * - 1: patience
     - ``1_2_yosys.v``
     - 30
     - FAIL, 5 of 6 items; the same 47 undecided, 66 s
   * - 3: spares in the netlist
     - ``1_3_synth_spares.v`` (``make synth_spares``)
     - 3
     - PASS, 6 of 6 items, 65 s

The final database's 47 are the tree database's, name for name. The
hand-off LEF of this final database (``make
build/handoff_base/anthem_mlse.lef``) has release 1.4's sha256,
``1a38464d...``, and 14,574 bytes; it is the interface record.

The 47 are 36 of the 52 spare flops on ``clk_div2`` and 11 of the 15 on
``clk_div4`` (``equiv-spares/points_base.txt``), the same names as runs
``release-1.3-try`` and ``release-1.4`` read. The check's prover command is
``&fraig -x -C 1000; &sat -a -z -C 1000`` at patience 3 and at patience 30.

Attempt 2 was not made: ``scripts/spare_flop_profile.py`` on the tree
and final databases' netlists (``equiv-spares/profile_cts.txt``,
``profile_final.txt``, the same figures) finds no property that
separates the 47 from the 64 decided spare flops:

.. code-block:: text

   core decided    44: depth 6, leaf sinks 2..24, spares on leaf 1..4, SI from a spare 6, QN to a spare 6, chains 0 and 1
   div2 decided    16: depth 5..6, leaf sinks 1..24, spares on leaf 1..4, SI from a spare 0, QN to a spare 4, chains 2 to 5, positions 26..1734
   div2 undecided  36: depth 5..7, leaf sinks 1..24, spares on leaf 1..4, SI from a spare 4, QN to a spare 0, chains 2 to 5, positions 26..1711
   div4 decided     4: depth 5, leaf sinks 1..22, spares on leaf 1..2, SI from a spare 0, QN to a spare 4, chains 6 and 7, positions 423..786
   div4 undecided  11: depth 5, leaf sinks 1..23, spares on leaf 1..2, SI from a spare 4, QN to a spare 0, chains 6 and 7, positions 424..987

Depth counts the cells from the flop's ``CLK`` to its root gate, the gate
included. Every spare flop's ``D`` is on a tie net of its island.
