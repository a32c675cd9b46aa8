First full pass to GDS
======================

The trial netlist of run place-3 was taken through clock trees, routing, fill
and the GDS merge, and judged by three whole sign-off runs. Each layout run
below is the flow of ``make final gds`` at the commit named, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Sign-off run
   * - route-1
     - e36798b
     - first clock trees and routing, M8 and M9 mesh at 21.6 um
     - signoff-1
   * - route-2
     - 657ea90 (grid only)
     - ``scan_en`` port buffer, M8 and M9 at 10.8 um, M7 straps
     - signoff-2
   * - route-3
     - 3acda4d
     - grant trunk, M5 straps at 2.7 um, ``test_clk`` line, SRAMs left on the
       tree, ``scan_en`` and ``test_clk`` held from repair
     - signoff-3

Clock trees
-----------

The tree builder takes each clock from its port through the controller's mux
and trunk gates. The first tree (core latency 276 to 286 ps at the slow corner,
with the core clock pin 85 um east of the core controller) put 93 to 108 ps
between the port and the mux. Moving ``core_clk`` and ``test_clk`` under the
controller took 40 ps off.

The SRAMs were first taken off the tree and hung on it afterwards by hand.
On a leaf net an accumulator's two clock pins (25 fF each) gave a slew of
139 ps, and with a buffer of their own fed from the level above the leaves
they came 30 to 45 ps late or early, depending on the level chosen. Left on
their trunks during the build, each SRAM clock pin gets a leaf buffer of its
own and arrives with the registers, so route-3 does that.

The tree builder also balanced ``test_clk``'s three branches, which put the
core mux 73 ps behind ``core_clk``'s, and placement repair had put an
inverter pair on the line. route-3 clears the line and gives each mux a buffer
of its own beside the port.

.. list-table:: Insertion delay and skew at SS with the 5% derate (``make clock-insertion``)
   :header-rows: 1

   * - Clock
     - route-2
     - route-3
   * - ``core_clk_occ``
     - 283.6 ps, 78.9 ps
     - 279.4 ps, 70.6 ps
   * - ``test_clk_core``
     - 354.6 ps, 89.0 ps (over)
     - 274.7 ps, 71.5 ps
   * - ``test_clk_pma``
     - 332.7 ps, 47.8 ps
     - 177.8 ps, 30.2 ps
   * - ``pma_clk_occ``, ``hclk_occ``
     - 143.3 ps, 144.0 ps
     - within 160 ps, skew under 30 ps

Sign-off runs
-------------

signoff-1 on route-1 failed five checks:

::

   FAIL  structure    fail unread_input: htrans[0]
   FAIL  crossings    fail other/pma_rst_n: ... lane_tx_en*: matches no crossing
   FAIL  electrical   fail port_buffers: scan_en
   FAIL  ir           fail drop/VDD: 4.9921 % (at most 3), 34.9 mV at u_encoder.u_acc_ram1.u_macro
   FAIL  drc          fail rule/M6.W.2: 109 of 'Max. vertical width of M6 : 640nm'
   FAIL  gatesim      fail final/test=pma_reset, final/test=grant_errors

``htrans[0]`` is not read by an AHB-Lite slave and is listed. The crossing
entry for ``tx_en`` named a path that does not exist in ``func``, where the
clear comes from the reset synchronizer, and was removed. ``scan_en`` had no
port buffer, because port buffering leaves out inputs under case analysis; it
now gets one, and placement keeps repair off the port net. The drop came from
the M8 and M9 mesh, at 5 ohm per 20 um of strap between the 20 feed points,
and the DRC markers from the M6 landing of the stacked via from M5 to M8,
which is as tall as the M8 strap. The gate-level failures came from testbench
files edited while the run compiled the final netlist, and both runs passed
on the same netlist with the committed bench.

signoff-2 on route-2 passed DRC and the gate-level runs. The drop fell to
3.49% (VDD) and 3.33% (VSS), now at the accumulators alone: the standard cells'
worst was 1.6%, and each register file's 19 M4 supply stripes met only one or
two M5 straps. ``scan_en`` still had no port buffer, because timing repair had
put an inverter between the port and the buffer.

signoff-3 on route-3 (``signoff run signoff/utx.toml -D flow=build/flow5 -j 8
--record``, 29 minutes) passed every check but the mutant draw, which is in the
pending list:

::

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The worst paths of the run:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Path
   * - ``func`` and ``capture``, SS, setup
     - +87.7 ps
     - ``grant_valid`` to ``u_ingress.u_sched.held_length[7]``
   * - ``shift``, SS, setup
     - +146.6 ps
     - ``u_occ_core.count[1]`` to itself
   * - every mode, FF, hold
     - +12.1 ps
     - ``u_encoder.u_column.stage_rd_buffer[0]`` to ``held_column[252]``

.. list-table:: Figures of the three sign-off runs
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
     - signoff-3
   * - worst setup slack, SS
     - +75.6 ps
     - +47.3 ps
     - +87.7 ps
   * - worst hold slack, FF
     - +12.5 ps
     - +12.3 ps
     - +12.1 ps
   * - utilization (cells, taps, macros)
     - 55.3%
     - 55.4%
     - 55.5%
   * - placed cells (no fill)
     - 57,073
     - 56,941
     - 57,699
   * - signal wire
     - 487.6 mm
     - 478.8 mm
     - 496.6 mm
   * - static drop, VDD
     - 4.99%
     - 3.49%
     - 2.24%
   * - DRC markers judged
     - 109
     - 0
     - 0
   * - power of the workload
     - 68.6 mW
     - 68.6 mW
     - 68.0 mW

The global router printed no overflow in any run, and detailed routing ended
with no violation each time, so the overflow column of the run table is
empty. The three own checks that need the routed design passed on route-3:
every clock within 350 ps and 80 ps, the controllers' two full-period pulses
per capture with no glitch (774 checks on 30 probes), and the flush of all 16
chains. Each own check was also run on its bad input and failed.

Idle power
----------

The first measurement on route-1 gave 18.6% of full-load standard-cell power
at SS and 16.9% at TT, against 15%. In the idle run the gated trunks did not
toggle, and 2,045 registers on the always-on core trunk drew most of the idle
power. The two grant queues and the capacity unit (914 of them) change only
when a grant arrives, is checked or leaves, so they moved to a gated trunk of
their own (commit ed89111).

.. list-table:: ``make idle-power``, parasitics extracted from the final layout
   :header-rows: 1

   * - Layout
     - Idle at SS
     - Full load at SS
     - Share at SS
     - Share at TT
   * - route-1
     - 4.165 mW
     - 22.421 mW
     - 18.6%
     - 16.9%
   * - route-3
     - 2.692 mW
     - 22.685 mW
     - 11.9%
     - 10.1%

From a clean checkout
---------------------

``make -k signoff THREADS=8`` in a fresh clone of commit 92fec22, with an
empty home folder, rebuilt every stage from synthesis to GDS, the views and
the pictures, ran every own check (all passed, idle power again 11.87%) and
the whole sign-off run, in 51 minutes. It gave the same figures as signoff-3
and failed one item: the record check, because the outline's aspect ratio,
added as a goal after signoff-3, had no row in ``runs/signoff.csv``. A
recording run of the placement and goal checks wrote that row (1.49095).

::

   FAIL  record       18 of 19 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
   SIGNOFF FAIL utx (not signed off): 26 passed; failed: record; open: mutants

Not checked
-----------

Sign-off's DRC ran on 66 of the die's 330 windows in each run. The SRAM
timing and power rest on the macros' typical-only views and are estimates.
The idle run queues no grant, so a grant held far ahead, which keeps the grant
trunk awake, is not part of the idle figure.
