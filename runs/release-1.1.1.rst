Release run 1.1.1: make signoff on a clean checkout of commit 24d23b5
====================================================================

Run ``release-1.1.1`` built release 1.1.1 from the committed files of commit
``24d23b5``, from synthesis to the recorded sign-off run, with ``make
signoff``. It is the run of every release 1.1.1 figure in
``doc/release-1.1.rst`` (section Release 1.1.1; the README of that release
gave them too). Its final database is the
start database of the ECO of release 1.2.

- A clean clone of ``main`` at ``24d23b5``, with ``build/`` a link to an
  empty folder under ``/var/cache``, and ``make signoff`` in it from
  10:27 UTC on 2026-12-22. Two other sessions of 4 threads each ran beside
  it. No file of the checkout changed during the run.
- Wall time 4,964 s (1 h 23 min) to the end of the sign-off run. Thread
  counts as in run ``release-1.1``: the flow on 8 threads, routing and the
  routed ECO's repair on 12, the ECO's measures on 2 each, sign-off on 15.

What 1.1.1 changes against release 1.1 (``98f5e96``): tests, scripts and
documents. ``rtl/*.sv`` is as at ``98f5e96`` (sign-off ``lock``).

Result
------

**SIGNOFF PASS** anthem_mlse: 27 checks pass; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record. ``lock`` is not applicable
in the clone: its folder has no locked limits beside it, so the tool compared
nothing. Run ``mut-1.1.1``, in the project's own checkout at ``24d23b5``'s
RTL and limits, passed ``lock`` (2 of 2). Run ``release-1.1`` counted 28
checks with ``lock`` among them. The record check wrote 14
figures to ``runs/signoff.csv``; the file equals the one of run
``release-1.1`` byte for byte. ``make signoff`` then ends with an error,
as in release 1.1, because the project's cell-count measure fails (74,391
placed instances against 50,000; ``signoff/pending``, ``cell_count``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``release-1.1.1``
     - Run ``release-1.1``
   * - Setup, func, SS / TT / FF
     - +123.1 / +213.8 / +264.1 ps
     - the same
   * - Hold, func and shift, SS / TT / FF
     - +28.5 / +15.4 / +5.0 ps
     - the same
   * - Setup, shift, SS
     - +4,602.8 ps
     - the same
   * - Worst setup path at SS
     - ``scan_in[7]`` to ``u_lms/slot_update_even[4]`` SI
     - the same
   * - Timed endpoints, exceptions
     - 45,718; 4 with 0 excepted endpoints
     - the same
   * - Clock slew at TT
     - 37.7 ps
     - the same
   * - IR drop VSS / VDD
     - 0.54% (3.79 mV) / 0.49% (3.42 mV)
     - the same
   * - Power on ``test=workload`` at TT
     - 42.07 mW
     - the same
   * - DRC, LVS, routing
     - DRC 3 of 3; LVS 7 of 7; 0 router violations, 0 opens of 79,077 nets
     - the same
   * - ``rtl``
     - 11,521 of 11,565 registers proved; 0 differences in 64 random runs
     - the same
   * - gatesim
     - 24 of 24
     - the same
   * - Mutants
     - 27 of 30 (90%); 17 of 20 in control (85%)
     - 27 of 30; 16 of 20
   * - Coverage
     - 1,362 of 1,379 lines (98.8%); 492 of 500 branches (98.4%)
     - the same
   * - Routed hold ECO
     - 198 buffers in round 1, 6 in round 2, 0 in round 3; 5 slew buffers
     - 204 hold buffers

The mutant draw is that of run ``release-1.1`` (same configuration and
seed). The new ``fail_flag`` case catches survivor 109; survivors 0, 5, 12,
93, 95 and 107 remain, with the reasons in the verification plan (section
Mutants).

The database
------------

The final netlist and DEF equal those of release 1.1 (sha256, first 16
digits):

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Against release 1.1
   * - ``1_2_yosys.v``
     - ``e0a7f1b9870fb888``
     - equal to the synthesized netlist of run ``release-1.1-check``
   * - ``6_final.v``
     - ``0de48aa28c7b12d8``
     - equal to ``anthem_mlse.v`` in the hand-off manifest of run
       ``release-1.1`` (``runs/reports/release11_handoff_manifest.txt``)
   * - ``6_final.def``
     - ``2b6d0b534df1f9e9``
     - equal to the DEF of the copy of run ``release-1.1-check`` read when
       the finish target changed (commit ``beeea6f``); that copy is not kept
   * - ``6_final.odb``
     - ``40e730d49c9d6c17``
     - an OpenROAD database; it holds dates
   * - ``6_final.gds``
     - ``22c605c59252ef55``
     - a new stream; it holds dates
   * - ``6_final.spef``
     - ``d36304a15045b511``
     - the flow's extraction
   * - sign-off ``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``
     - ``3c85604604385ffb`` (all three)
     - sign-off's extraction

The flow's shift-mode view (``constraints/anthem_mlse_shift_flow.sdc``)
timed all 11,199 registers and 22,863 hold endpoints in every measure of
the routed ECO, at SS and FF. At FF it found 190 shift endpoints under
5 ps in round 1 and 0 in round 3; the func repair of the same rounds
mended them, and the ECO added no buffer for shift mode alone, so the DEF
is that of release 1.1.

Signed-off files keep their hashes
----------------------------------

Hashes of the nine files above were taken after the sign-off run, after
``make layout_image`` (6 s) and after ``make -j2 handoff`` (190 s), in the
release checkout (``runs/reports/release111_hashes.txt``). None changed, and
no file's modification time changed. In run ``release-1.1``, ``make
layout_image`` had rewritten ``6_final.gds``.

Hand-off
--------

``make -j2 handoff`` at ``24d23b5`` on the release database built the views
and passed every check: pins, the four SDC files, parasitics at SS and FF,
and the models (41 port slacks each, largest difference +6.8 ps at SS,
``rst_n`` setup, and -2.0 ps at FF, ``w_cfg`` setup, tolerance 10 ps;
``runs/reports/release111_handoff.txt``). Against release 1.1's manifest
(``runs/reports/release11_handoff_manifest.txt``): the LEF, the netlists,
both Liberty models and both func SDC files are equal. The GDS and the SPEF
differ only as new files with their dates. The shift SDC files differ: their
reference arrival is now sign-off's, 287.3 ps at SS and 198.0 ps at FF
(``u_vit_b`` registers), where release 1.1's took ``u_clk/source_phase[0]``
at 240.0 and 146.8 ps, because the hand-off's flat timing of shift mode
reads ``constraints/anthem_mlse_shift_flow.sdc`` (the flow change of commit ``beeea6f``).
