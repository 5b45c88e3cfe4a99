Interface record
================

``anthem_mlse.lef`` in this folder is the block's interface record: the
abstract LEF of the last release's hand-off, byte for byte. It is a generated
file. Its generator is ``make -j2 handoff`` (integration notes, Hand-off
views): ``write_abstract_lef -bloat_occupied_layers`` in
``flow/handoff/write_layout_views.tcl``, then ``flow/handoff/lef_cover.py``,
which write ``build/handoff/anthem_mlse.lef``. The record is that file copied
with no edit and no comment added, so that its sha256 is the hand-off file's.

Record
------

The record is release 1.4's hand-off LEF. Run ``release-1.4`` (``make
signoff`` and ``make -j2 handoff`` at ``c6d0a47``) wrote it from ECO 1's and
from ECO 2's final databases with the same sha256 (``runs/reports/
release14_handoff_eco1.txt`` and ``release14_handoff_eco2.txt``). The file
committed here was written by ``flow/handoff/write_layout_views.tcl`` and
``flow/handoff/lef_cover.py`` (the hand-off's LEF rule, ``make
build/handoff_base/anthem_mlse.lef`` with ``HANDOFF_RESULTS`` on the frozen
final database) in run ``equiv-spares``, which rebuilt release 1.4's frozen
design at ``1e1c2bd``; its bytes and sha256 equal release 1.4's.

.. list-table::
   :header-rows: 1

   * - Release
     - Run, commit
     - Database
     - sha256
     - Bytes
   * - 1.4
     - ``release-1.4``, ``c6d0a47``; written again by run ``equiv-spares``
       at ``1e1c2bd``
     - ECO 1's and ECO 2's final (release 1.4); the frozen final (run
       ``equiv-spares``)
     - ``1a38464d2cf019768f323109aea58da8c6e6f98af47afa99968c8396c6f9808d``
     - 14,574

The check
---------

``flow/handoff/check_interface.py`` compares the hand-off LEF with the record
and writes ``checks/interface.txt`` in ``make handoff``; the build stops when
it fails. It compares the macro's ``FOREIGN``, ``CLASS``, ``ORIGIN``,
``SIZE``, ``SYMMETRY`` and ``SITE``, the pins in file order (name,
``DIRECTION``, ``USE``, ``SHAPE`` and each ``PORT``'s layers and
rectangles) and the obstructions, layer by layer. Coordinates are compared as
numbers. The order of the rectangles within a pin or a layer is not compared;
the order of the pins is. Comments are skipped. It prints the sha256 and size
of both files, whether they are the same bytes, one line for each difference
and a PASS or FAIL line.

Each difference has a key:

.. list-table::
   :header-rows: 1

   * - Key
     - Difference
   * - ``macro``, ``foreign``, ``class``, ``origin``, ``size``,
       ``symmetry``, ``site``
     - the macro's name or that statement
   * - ``pin_order``
     - the pins that both files hold come in another order
   * - ``pin <name> added``, ``pin <name> removed``
     - a pin in the new LEF only, in the record only
   * - ``pin <name> direction``, ``pin <name> use``, ``pin <name> shape``
     - that statement of the pin
   * - ``pin <name> shapes``
     - the pin's ports: layers and rectangles
   * - ``obs <layer>``
     - the obstruction rectangles on that layer

A difference passes only when the current release notes state it. The notes
state it on a line of their own, a list item's dash allowed, with the key
and the start of the reason on that line:

.. code-block:: rst

   - interface difference: pin clk_core shapes: the pin moves 0.96 um north
     to ...

``HANDOFF_RELEASE_NOTES`` in ``flow/handoff.mk`` names the notes, by default
those of release 1.4.1; a new release names its own. Every other difference
fails, and so do a missing LEF, record or notes file, a line of either LEF
that the check does not parse (it knows the statements that
``write_abstract_lef`` and ``lef_cover.py`` write), a LEF without exactly one
macro or without pins, and an ``interface difference:`` line without a key
or a reason. A stated key with no such difference is listed as a note and
does not fail.

``make handoff_interface_bad`` runs the check on the record against itself,
which passes, and on a copy with ``clk_core`` moved 0.96 um north
(``tests/cases/handoff/move_pin.py``), which must fail on ``pin clk_core
shapes``. ``tests/test_handoff_checks.py`` runs it on the test record in
``tests/cases/handoff``.

Replacing the record
--------------------

After a release's ``make -j2 handoff`` passes every other check, and its
notes state each difference that the check lists, copy the hand-off LEF here
and fill in the table above in the same commit:

.. code-block:: sh

   cp build/handoff/anthem_mlse.lef doc/interface/anthem_mlse.lef
   sha256sum doc/interface/anthem_mlse.lef
   make handoff_interface_bad

``make build/handoff/anthem_mlse.lef`` writes the LEF alone. While no record
is committed, ``make -k -j2 handoff`` runs the other checks past the failing
``interface`` check.
