Release 1.4
===========

Release 1.3.1 gates ``mac_ready`` and ``grant_ready`` with the core reset
synchronizer's second stage, but as a metal-only change it left the
synchronizer where release 1.3 had placed it, beside ``core_rst_n`` on the
south edge, and bridged the 165 um to the ready gates on the west edge with
RVT spare buffers. The path on which the reset clears the ports took 588.2 ps
against 447.7 ps, and the stage's clock-to-port path, 28.8 ps short as a
one-cycle path, was left out by a setup exception. Release 1.4 lays release
1.3.1's function out afresh, with the synchronizer placed for that path, the
exception removed and the path bounded in the flow's repair. Its RTL is
release 1.3.1's with the layer revision 2 and the metal revision 0, so ``ID``
reads 0x5554_5820. This record covers the synchronizer's place, the bounds,
the entry check, the new bench cases, and the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
   * - layout-14
     - a4c4373 (the layout scripts as committed in 3d1723a and 1bd0479)
     - ``make final`` with 8 threads in the working tree, 6.4 minutes from
       placement to the final database; the entry check on its placed and
       final databases
   * - timing-14
     - a4c4373
     - ``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
       on layout-14
   * - own-14
     - 14fa7eb
     - ``make -k own-checks`` with 6 threads on layout-14
   * - bench-r13
     - 3220302's bench on release 1.3's RTL (``eco/release-1.3``'s files in
       place of ``rtl/``'s, with release 1.3's ``ID`` in a scratch copy of the
       bench package)
     - each stopped-clock case of ``core_reset`` alone, in Verilator
   * - bench-14
     - 3220302
     - ``make bench-verilator``, ``core_reset`` and each case in the
       simulator, ``signoff run --only design,bench``
   * - rel131-ws
     - 2c9c58c
     - ``make release-1.3.1`` and ``make entry-check-release-1.3.1`` in the
       working tree
   * - signoff-14
     - 3220302 (layout-14)
     - ``make signoff-run``: the whole sign-off run with ``--record``
   * - ci-19
     - 782ac11
     - ``make check THREADS=6`` in a clean clone with an empty ``HOME``, beside
       release-14: passed in 37 minutes
   * - release-14
     - 782ac11
     - ``make -k signoff release-1.3.1 entry-check-release-1.3.1`` in a clean
       clone with an empty ``HOME`` and an empty ``build/``, 8 threads

The synchronizer's place
------------------------

The entry path runs from ``core_rst_n`` (south edge, x 177.3 um) through the
second stage's clear arc to a NOR2 of the stage's and the ready register's QN,
and through the port buffer to ``grant_ready`` (west edge, y 53.6 um) and
``mac_ready`` (y 80.2 um). Any point of the box between the pin and the lower
port lies on a shortest path to both ports, so a stage there adds no wire to
231 and 258 um. The second stage also drives, through the synchronizer's
output, the reset of every core register, which must close in one cycle, so
``flow/floorplan.tcl`` takes the box's corner nearest the core's centre,
(107.0, 53.6) um, and the free row span nearest it::

    floorplan: u_core_rst_sync.stage2$_DFF_PN0_ at 105.624 53.460 um
    floorplan: u_core_rst_sync.stage1$_DFF_PN0_ at 107.028 53.460 um
    floorplan: reset synchronizer target 107.0 53.6 um, box 0.0-177.3 x 0.0-53.6 um, 0.1 um off

That is the channel between the two south staging SRAMs, just above them and
below the accumulators. The place was taken once and judged at placement, by
the bounds below and by the entry check on the placed database with wires
estimated (``make entry-check-place``)::

    entry check: mac_ready 314.5 ps (pin to stage 124.5, clear arc 73.4, branch 63.8, gate 17.9, port buffer 34.9), at most 447.7 ps
    entry check: grant_ready 309.9 ps (pin to stage 124.5, clear arc 73.4, branch 63.8, gate 17.1, port buffer 31.1), at most 447.7 ps

No other place was tried.

Bounds in the flow
------------------

The setup exception from the second stage to the ready ports is gone from
``constraints/ports.tcl``, the only change to the constraints, so every mode's
sign-off SDC differs from release 1.3.1's by that line. Repair cannot see the
entry path, since the timer's clear arcs stay off in every repair session: the
setting is global, and in ``shift`` it would time the raw reset pins through
clears to the ready ports and the lane enables against a 4,000 ps output delay.
``flow/entry_bounds.tcl`` therefore adds two bounds in ``func`` after every
reading of the constraints (values in ``flow/config.tcl``): 170 ps from
``core_rst_n`` to the stage's RESETN, and 200 ps from the stage's clock
through each gate to its port (580 ps less the port's 380 ps output delay).
The clock tree stage reads the constraints again by mode once its trees are
built, so the bounds are set again after every reading, and the tree stage's
report shows them. Each stage prints their slack (layout-14; the pin bound's
slack counts the stage's recovery time on the rising path):

.. list-table::
   :header-rows: 1

   * - Stage
     - Pin to RESETN, arrival and slack
     - Stage to ``mac_ready``
     - Stage to ``grant_ready``
     - Stage to the reset tree's registers
   * - placement, repaired
     - 125.5 ps, +51.7 ps
     - 174.7 ps, +25.3 ps
     - 170.4 ps, +29.6 ps
     - +88.1 ps
   * - clock tree, repaired
     - 114.6 ps, +68.7 ps
     - 170.4 ps, +29.6 ps
     - 167.5 ps, +32.5 ps
     - +133.1 ps
   * - global route, repaired
     - 124.6 ps, +58.5 ps
     - 154.7 ps, +45.3 ps
     - 154.8 ps, +45.2 ps
     - +125.5 ps
   * - detailed route
     - 114.6 ps, +69.2 ps
     - 150.3 ps, +49.7 ps
     - 151.0 ps, +49.0 ps
     - +106.7 ps

The flow's slack in the other modes stays as before in kind (detailed route:
``shift`` at SS +249.7 ps, ``capture`` +27.6 ps, hold at FF +10.2 ps).

Entry latency
-------------

``flow/entry_check.tcl`` (``make entry-check``) reads the final database and
its SPEF at SS with the derate, in a ``func`` session of its own with clear
arcs on. It walks back from each port through its buffers to the first other
cell, checks that the second stage reaches that cell through buffers and
inverters alone, and times the path from the pin through the stage's QN and
the gate. On release 1.3.1's final layout (rel131-ws) it fails on the bound,
and on release 1.3's, which has no gate, it finds no path
(``make entry-check-selftest``).

.. list-table::
   :header-rows: 1

   * - Part (``mac_ready``; ``grant_ready`` where it differs)
     - Release 1.3.1 (rel131-ws)
     - Release 1.4 (layout-14)
   * - ``core_rst_n`` to the stage's clear pin
     - 119.7 ps
     - 116.2 ps
   * - clear arc
     - 77.6 ps
     - 72.8 ps
   * - branch to the gate
     - 264.4 ps (two spare BUFx2)
     - 48.9 ps; 48.8 ps
   * - gate
     - 66.2 ps; 54.0 ps (spare NOR2x1, RVT)
     - 11.7 ps (NOR2x2, SLVT); 12.2 ps (NOR2x1, SLVT)
   * - port buffer
     - 60.2 ps; 55.8 ps
     - 26.0 ps; 26.2 ps
   * - entry latency, at most 447.7 ps
     - 588.2 ps; 571.4 ps
     - 275.5 ps; 276.2 ps

With 276.2 ps, both ports read 0 at every edge from the second after the fall
(276.2 + 380 + 25.6 = 681.8 ps, under one period). Timed as a one-cycle path,
the stage's clock-to-port path has +126.7 ps (``mac_ready``) and +126.0 ps
(``grant_ready``) at SS in ``func`` on layout-14, against -28.8 ps in release
1.3.1, with no exception.

New reset cases
---------------

The bench's clock generator can now stop ``core_clk`` high, and ``core_reset``
gains three cases beside ``clock_stop``: ``clock_stop_high`` (the clock held
high through the reset), ``reset_in_stop`` (the reset falls 3 ns into a stop)
and ``release_in_stop`` (the reset ends with the clock stopped, which restarts
20 ns later). Two checks are new for every release of every run: both ports
are 0 from the release to the second core edge after it, and a handshake at
either edge fails the run. On release 1.3's RTL (bench-r13) every new case
fails, as ``clock_stop`` does::

    clock_stop_high  8711.327 ns   ERROR: grant 2 handshake at the core edge at 8711.227 ns, 61.338 ns into the core reset
    reset_in_stop    8713.889 ns   ERROR: grant 2 handshake at the core edge at 8713.789 ns, 60.900 ns into the core reset
    release_in_stop  8711.450 ns   ERROR: mac_ready 1, grant_ready 1 at 0.000 ns after the core reset's release, before its core edge 1
    release_in_stop  8731.823 ns   ERROR: grant 2 handshake at the core edge at 8731.723 ns, core edge 1 of the core reset's release

On release 1.4's RTL every run passes (bench-14: 13 runs in 6.6 s in
Verilator; ``core_reset`` and each case alone in the simulator; the design and
bench checks of sign-off). A probe that gated the ports with the raw reset pin
in place of the second stage passed every stopped-clock case but
``release_in_stop``, which failed on the new release checks.

Sign-off
--------

``signoff/utx.toml`` now judges ``build/flow``. ``[frozen]`` starts from
release 1.3's final DEF, built by ``make release-1.3``, and keeps ports, pins,
pin order and outline. Every repair and tree cell differs from release 1.3's,
as expected of a fresh layout (7,919 cells added, 8,016 removed, 33,128
resized and 50,628 moved, as figures). The whole run with ``--record`` on
layout-14 (signoff-14)::

    PASS  frozen       4 of 4 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 696 s
    PASS  slack        72 of 72 items passed, 917 s
    PASS  coverage     7 of 7 items passed, 1995 s
    PASS  bench        18 of 18 items passed, 2018 s
    PASS  gatesim      24 of 24 items passed, 2486 s
    PASS  ir           2 of 2 items passed, 2553 s
    PASS  clocks       33 of 33 items passed, 2644 s
    OPEN  mutants      1 of 2 items passed, 2920 s
    SIGNOFF OPEN utx (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw is release 1.3.1's, with the same seven survivors over all
modules and three in control logic; none lies on the changed lines. With
sign-off's SS parasitics, the project's timer gives the second stage's
clock-to-port path +126.3 ps and +125.7 ps, and the entry check 274.3 ps and
274.9 ps, against 275.5 ps and 276.2 ps with the flow's extraction. The views
from signoff-14 gave 18 of 18 worst slacks within 2 ps of sign-off (0.048 ps at
most), and the abstract equals release 1.3's. Every own check passed on
layout-14 (own-14), and every one failed on its bad input (``make -k``
of the selftests, 16 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (release-131)
     - Release 1.4 (signoff-14, own-14)
   * - entry latency, ``mac_ready`` and ``grant_ready``
     - 588.2 ps, 571.4 ps
     - 275.5 ps, 276.2 ps
   * - second stage to the ready ports, setup at SS
     - left out (-28.8 ps as a one-cycle path)
     - +126.7 ps, +126.0 ps
   * - setup at SS, worst (every mode)
     - +89.5 ps
     - +36.1 ps
   * - hold at FF, worst
     - +10.4 ps
     - +9.7 ps
   * - clock insertion and skew at worst (``make clock-insertion``)
     - 260.4 ps, 62.0 ps
     - 275.8 ps, 66.9 ps
   * - power at full load (``power_mw``)
     - 52.81 mW
     - 53.04 mW
   * - standard-cell power at full load, SS and TT (``make power-breakdown``)
     - 13.33 mW, 16.28 mW
     - 13.57 mW, 16.52 mW
   * - idle share at SS and TT (``make idle-power``)
     - 11.97%, 10.27%
     - 12.14%, 10.38%
   * - static drop
     - 1.64%
     - 1.64% (11.45 mV)
   * - grant latency, encoder cycles (bench)
     - 6.2 ns (10.2 at most), 271 (279 at most)
     - 6.2 ns (10.2 at most), 271 (279 at most)
   * - utilization placed, final; SLVT share
     - 54.85%, 55.94%; 3.07%
     - 54.59%, 55.90%; 3.39%
   * - synthesized, placed cells
     - 50,142; 59,638
     - 50,190; 59,541
   * - wire length
     - 503,174 um
     - 509,589 um
   * - coverage; mutants
     - 100%, 99.8%; 23 of 30, 17 of 20
     - 100%, 99.8%; 23 of 30, 17 of 20
   * - spare groups complete
     - 72 of 76
     - 76 of 76, farthest cell 19.22 um

Every target that release 1.3.1 meets is still met. Setup lost 53 ps: the
worst path is now the grant scheduler's ``start_minus_one`` decrement (+36.1 ps
at sign-off), which a fresh placement and tree put 37 ps of skew against.
Standard-cell power rose by 0.24 mW at both corners, within release 1.1's
figures, and the tree's insertion by 15 ps, within 350 ps.

The release run
---------------

Run release-14 is ``make -k signoff release-1.3.1 entry-check-release-1.3.1``
with 8 threads in a clean clone of commit 782ac11, with an empty ``HOME`` and an
empty ``build/`` (00:04 to 01:55). ``make release-1.3`` rebuilt release 1.3
from 9067bbd and its final DEF matched release-13's sum. Release 1.4's final
DEF is byte for byte layout-14's (sha256 1bbd6371...), so the figures above are
this run's. Every own check passed, the entry check among them (275.5 and
276.2 ps). The recording run::

    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` as committed from signoff-14, and the clone's
``git status`` stayed clean, pictures included. The run at the release bars::

    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL utx (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

The views' timing check gave 18 of 18 worst slacks within 2 ps of sign-off
(0.048 ps at most), ``lef-check`` found the abstract equal to release 1.3's
without a sign-off run of its own, and the power breakdown gave 53.150 mW at TT
against sign-off's 53.043 mW (+0.20%). ``make release-1.3.1`` then rebuilt
release 1.3.1 from 6560ee8 on the checked release 1.3 build::

    release 1.3.1 check: the final DEF matches release 1.3.1
    release 1.3.1 rtl: release 1.3's files with the patch equal release 1.3.1's
    gds layers: PASS 12 layers differ, all M1 and above: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
    eco timing: entry latency from core_rst_n to mac_ready 588.2 ps (at most 447.7 ps)
    release 1.3.1 timing: every new path meets, and the entry latency alone misses, as release 1.3.1 states
    entry check release 1.3.1: the check fails on the entry latency over 447.7 ps, as it must

``make`` ended with exit status 2 on ``signoff-release`` alone (the mutant
draw, the pending row); the ``eco-timing`` failure inside release 1.3.1's
build is the one that ``release-1.3.1-timing`` expects. The whole run took
111 minutes.

Not checked
-----------

* The entry latency rests on the timer, on the final layout with extracted
  wires. No gate simulation with delays was run; in the bench's gate runs, which
  have no delays, the ports fall with the reset at once.
* The bench fails a handshake from one core period after the fall, while the
  specification allows the first edge after it (the fall is then less than
  681.8 ps before that edge). Every reset of the bench falls 0.15 ns (or
  3.15 ns) after an edge, so the two never differ in a run.
* Only ``clock_stop_high`` holds the clock high. The stops last 60 or 180 ns,
  the restart after a release in a stop comes 20 ns later, and no reset falls
  just before an edge that then does not come. Gating the ports with the
  synchronizer's first stage in place of its second would pass every case, by
  reasoning; no case tells the two apart.
* The new cases' release checks were shown to fail alone only on the raw-pin
  probe; on release 1.3 ``release_in_stop`` fails in its reset part as well.
* Flow setup in ``func`` came out at +27.6 ps, against release 1.3's +76.2 ps
  at the same stage; the worst path is the grant scheduler's 32-bit
  ``start_minus_one`` decrement with 37 ps of clock skew against it, which the
  synchronizer's place does not touch. No repair setting was changed for it.
* DRC on 66 of 330 windows, LVS without devices, the SRAMs' typical-only views
  and gate simulations without delays are as in release 1.3.
