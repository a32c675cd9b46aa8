Placed trial at 853.333 ps
==========================

The netlist of ``ENV_QUEUE_BLOCKS`` = 10 (50,563 cells) was taken through the
floorplan, the scan swap, global placement, chain stitching, repair and
detailed placement. Timing is at the slow corner with ideal clocks, placement
parasitics, the 5% derates, 10% on the macros and the uncertainties of the
constraints.

Trial
-----

The first run sized the core from the netlist: the standard-cell area with
every plain flip-flop counted as its scan twin, 5% more for taps, port buffers
and repair, and the macros, over 54%. That gave 211.3 um by 140.8 um (3:2) and
a placed utilization of 54.2%. The outline was then fixed at 211.4 um by
140.9 um, which the rows snap to 211.36 um by 140.67 um.

The trial also showed that the logic on the accumulators' own pins (write
data, mask and read data) lies east of every accumulator, because the
read-modify-write registers and both framers sit east of the centre band.
The trial's two mirrored pairs therefore had two accumulators facing away from
their drivers. The final run turns all four to face east (MY), each with a
channel of 16 um, so that their rows keep their taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-trial
     - place-1
     - place-2 (later RTL)
   * - core (um)
     - 211.57 x 140.94
     - 211.36 x 140.67
     - 211.36 x 140.67
   * - utilization (cells, taps, macros)
     - 54.2%
     - 54.5%
     - 54.3%
   * - instances (taps included)
     - 59,573
     - 59,816
     - 59,741
   * - scan flip-flops in 16 chains
     - 11,629
     - 11,629
     - 11,601
   * - global placement overflow
     - 0.0988
     - 0.0989
     - 0.0994
   * - accumulators facing their drivers
     - 2 of 4
     - 4 of 4
     - 4 of 4

The last column is the same flow on a later state of the register files'
RTL (``utx_ahb_regs``, ``utx_core_regs``), which synthesized to 50,547 cells.

Timing by clock
---------------

Worst setup slack in ps of place-2; no endpoint fails. In place-1 the core
clock had 39.5 ps in func. Hold is shown with
ideal clocks and means little before the clock tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - capture
     - shift
   * - ``core_clk_occ``
     - 27.4
     - 27.4
     -
   * - ``pma_clk_occ``
     - 312.2
     - 312.2
     -
   * - ``hclk_occ``
     - 610.9
     - 610.9
     -
   * - ``core_clk`` (controller)
     - 711.5
     - 356.5
     - 356.5
   * - ``pma_clk`` (controller)
     - 1086.5
     - 712.1
     - 712.1
   * - ``test_clk_core``
     -
     -
     - 654.4
   * - ``test_clk_pma``
     -
     -
     - 986.6
   * - ``test_clk_h``
     -
     -
     - 1044.2

The limit of this stage is a worst slack no worse than -43 ps on ``core_clk``
and -62 ps on ``pma_clk``, which both modes meet.

Worst paths
-----------

The 20 worst setup paths of func and capture are the same, all on
``core_clk_occ``. In place-2:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Paths
     - Worst (ps)
     - Example
   * - grant scheduler and its capacity unit
     - the same
     - 17
     - 27.4
     - ``u_capacity.full_high[0]`` to ``u_capacity.full_blocks[15]``
   * - channel 1 idle deletion
     - channel 1 packer
     - 2
     - 37.1
     - ``u_idle_del.out_first`` to ``u_packer.deadline[31]``
   * - core register side
     - grant scheduler
     - 1
     - 61.6
     - ``u_core_regs.cfg_lead_window[3]`` to ``u_sched.g_channel[0].open_history[0]``

In place-1 the worst were the channel 0 envelope queue
(``u_queue.read_next[1]`` to ``u_queue.free[4]``, 39.5 ps), the capacity unit
(``u_capacity.phase[3]`` to ``u_capacity.remainder[10]``, 44.5 ps) and the
core register side into the capacity unit (``cfg_sp_words[5]`` to
``remainder[16]``, 48.2 ps). In the trial the worst path ran from
``u_sched.held_start[0]`` to ``u_sched.held_past`` (47.8 ps), the check for a
grant in the past.

These paths meet by 27 to 60 ps before the clock tree, which leaves little
for skew and routed wires. Proposed RTL changes, none made yet:

* the capacity unit: compute ``SP_WORDS + 2`` in the core register side when
  the field is sent, so that the capacity subtraction loses an adder, and
  split the full-codeword count and the remainder over two of the unit's
  cycles, since a grant's checks may take up to 12 cycles;
* the past check: take ``start - now`` one cycle earlier and compare the
  registered difference;
* the packer's deadline: register the first-block flag from idle deletion
  before the deadline adder;
* the queue's free count: keep it as a counter that moves by the pushes and
  pops of the cycle instead of deriving it from the pointers.

Checks
------

Each check below was run on place-1 and again on place-2, but for the
crossings, which were run on place-1 alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan check of the placed design
     - all passed; it failed as expected on the bad case of
       ``tests/cases/floorplan_bad.sed`` (pin side, macro orientation,
       staging pair)
   * - macros, supplies and legality of the placement
     - passed
   * - sign-off, early run on the placed DEF (lock, placement, sdc,
       constrained, exceptions)
     - SIGNOFF PARTIAL, every item passed
   * - equivalence of the placed netlist with the RTL, ``scan_en`` held at 0
     - EQUIVALENT
   * - sign-off crossings on the placed DEF, through a copy of the
       configuration that points at it
     - 13 of 16 items passed

The crossings check failed on three items. Two were entries for ``scan_en``
in capture, which match nothing because the check holds ``scan_en`` at 0 as
the inserted scan requires; they were taken out of the configuration, so the
synchronizers of ``scan_en`` into the controllers are not judged there. The
third is a real finding: in func the raw ``pma_rst_n`` reaches 106 registers
of the pma domain (FIFO read pointers, gearboxes, lane wake), as a path
through the placed design shows:

::

   pma_rst_n (in)
   input286/Y (BUFx2_ASAP7_75t_R)
   ...
   _068172_/Y (OA222x2_ASAP7_75t_R)
   ...
   u_lane_path_0.u_fifo.read_binary[0]$_DFFE_PP_/D

Synthesis builds the test-mode bypass of the reset synchronizer
(``test_mode ? arst_n : stage2``) as a hazard-free multiplexer with a
consensus term, ``(test_mode | stage2) & (!test_mode | arst_n) & (arst_n |
stage2)``. Case analysis on ``test_mode`` leaves the consensus term open, so
both timing and the crossings check see the raw reset pass. Keeping the
synchronizer as a module of its own did not change that. The proposed RTL fix
writes the bypass as ``stage2 | (test_mode & arst_n)``, which is the same
function because ``arst_n`` low clears ``stage2`` at once, and which
``test_mode`` at 0 closes. It has not been made or tested.

Not run: the clock tree, routing, hold repair and every sign-off check beyond
the early one and the crossings.

The layout picture, ``doc/images/utx_placed.png``, was drawn from the placed
design of run place-2 by the ``picture`` target of the flow.
