ANTHEM-MLSE interface
=====================

``anthem_mlse`` has a west port for samples and configuration, an east port
for decisions and status, and a test port. Every functional port is
synchronous to ``clk_core``. The function behind the ports is in the
specification; this page gives what can be seen at the ports, with the
outcome wherever two requests meet on one register or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk_core``
     - in
     - west, mid-height
     - 1.0625 GHz core clock from the DSP clock tree
   * - ``rst_n``
     - in
     - west
     - synchronous reset, active low
   * - ``w_data[5:0]``
     - in
     - west
     - sample (signed) or packet word
   * - ``w_valid``
     - in
     - west
     - the word is present
   * - ``w_sob``
     - in
     - west
     - first sample of a block (read on samples only)
   * - ``w_cfg``
     - in
     - west
     - the word is a packet word
   * - ``e_dec[1:0]``
     - out
     - east
     - decision d (level 2d - 3) or status record pair
   * - ``e_valid``
     - out
     - east
     - ``e_dec`` carries a decision or a status word
   * - ``e_sob``
     - out
     - east
     - first decision of a block
   * - ``e_stat``
     - out
     - east
     - ``e_dec`` carries a status word
   * - ``tck``
     - in
     - west
     - 100 MHz scan clock, used only when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - west
     - selects ``tck`` as the source of all three clock trees
   * - ``scan_en``
     - in
     - west
     - scan shift enable; opens every clock gate
   * - ``scan_in[7:0]``
     - in
     - west
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - west
     - scan chain outputs; 0 in functional mode

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Reference
   * - west inputs
     - 470 ps (setup side), 0 ps (hold side)
     - mean clock arrival at the block's registers
   * - east outputs
     - 425 ps (setup side), 0 ps (hold side)
     - mean clock arrival at the block's registers
   * - test inputs and outputs in shift mode
     - 5 ns each side
     - ``tck``

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
5 fF. The testbench applies a word in the middle of its cycle and reads the
outputs at the same point.

Transfers
---------

A west word is taken in every cycle with ``w_valid = 1`` from cycle r + 24
after a reset (r is the first cycle with ``rst_n`` high). Nothing is taken
while the block is in reset, and there is no back-pressure: the engine takes
one word per cycle forever.

An east word is present in every cycle with ``e_valid = 1``. There is no
back-pressure on the east port either. A block with ``w_sob`` in cycle t has
``e_sob`` in cycle t + 1152, its last decision in cycle t + 1599 and its last
status word in cycle t + 1631. The latency from the last sample to the last
decision is 1088 cycles for every block and every divider phase.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to one register between two blocks
     - The later write holds.
   * - A write and an adaptation update for the same block
     - The update of block k is applied when block k+3 completes; a value
       written before block k+4's ``w_sob`` replaces the registers it
       writes. A write taken at a ``w_sob`` after block k's and before block
       k+3 completes drops block k's update.
   * - A packet word inside a block
     - The block is aborted and the packet is discarded.
   * - ``w_sob`` inside a block
     - The block is aborted and a new block starts with that sample.
   * - ``w_sob`` with ``w_cfg = 1``
     - The word is a packet word; ``w_sob`` is not read.
   * - A reset during a block or its output
     - The block yields nothing more; outputs are 0 from the fourth cycle
       after ``rst_n`` is first low.
   * - A survivor bank read and write
     - Never on one bank in one cycle: the forward pass and the traceback use
       different banks.
   * - A history write and read
     - Never in one cycle: writes take the even half-rate slot and reads the
       odd one.

Reset values of the registers are in the specification (Configuration
packets).
