Release 1.3.1
=============

In release 1.3, ``mac_ready`` and ``grant_ready`` are registers with a
synchronous reset from the core reset synchronizer. If ``core_clk`` stops
during a core reset, they keep their last value through the stop, and at the
first edge after the clock restarts, with the reset still asserted, the MAC or
the grant source sees valid and ready at 1 and counts a transfer that the core,
in reset, drops. Release 1.3.1 ANDs each port with the synchronizer's second
stage, as a metal-only ECO on release 1.3's routed database with two spare
NOR2 gates and two spare buffers, and moves the metal revision to 1. This
record covers the failing run on release 1.3, the ECO's stages and their
choices, the timing of the new paths, and the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
   * - bench-13
     - ca2a0df's bench on release 1.3's RTL (a copy with ``eco/release-1.3``'s
       files), and b1d014b's
     - ``make bench-verilator`` and ``make bench-sim``: the stopped-clock case
       fails, the other reset runs pass
   * - bench-131
     - b1d014b
     - ``make bench-verilator``: 13 of 13 runs pass (6.3 s); ``signoff run
       --only bench`` and ``--only coverage`` on ca2a0df passed
   * - eco-probe
     - working tree before bf4ba70
     - the ECO's stages by hand in scratch folders, five ways to drive the
       second stage's branch (`Entry latency`_)
   * - rel13-ws
     - 4af50cf
     - ``make release-1.3`` in the working tree, seeded with flow-13's build
       folder, whose final DEF is release 1.3's: the check passed
   * - eco-131
     - 7e14f50, its route stage again on 26e1a73
     - ``make FLOW_BUILD=build/eco gds eco-timing``, the own checks and the
       views on it; ``signoff run --only
       frozen,slack,electrical,structure,crossings,equiv``
   * - signoff-131
     - b1d014b (the layout of eco-131 as first built)
     - ``make FLOW_BUILD=build/eco signoff-run``: the whole sign-off run with
       ``--record`` on eco-131's layout
   * - release-131
     - 6560ee8
     - ``make -k signoff`` in a clean clone with an empty HOME and an empty
       ``build/``, 8 threads

The defect on release 1.3
-------------------------

The bench's reset cases assert ``core_rst_n`` 0.15 ns after a core edge with
the clock running. The next edge, 0.70 ns after the fall, clears both ready
registers, and none of those cases had a handshake pending at it, so they pass
on release 1.3 even with the new checks. The new case ``clock_stop`` of
``core_reset`` asserts the reset at the same point with both sources holding
valid at 1, and stops ``core_clk`` before the next edge. On release 1.3's RTL
(bench-13, Verilator)::

    30550.719 ns   core reset 1 with core_clk stopped for 60 ns: asserted 0.150 ns after the core edge, grant 12 and MAC LLID 0x010b offered with ready at 1
    30551.573 ns   ERROR: mac_ready 1, grant_ready 1 at 0.854 ns into the core reset
    30611.730 ns   ERROR: grant 12 handshake at the core edge at 30611.630 ns, 60.911 ns into the core reset
    30611.730 ns   ERROR: MAC handshake at the core edge at 30611.630 ns, 60.911 ns into the core reset
    30644.936 ns   ERROR: grant 12 held on the port through the reset was taken before the release
    30647.473 ns   mac_ready or grant_ready was 1 in 601 samples of the core reset, from 30551.573 ns

The case was first a run of its own, ``core_clock_stop``, which failed the same
way in Verilator and the simulator; sign-off's design check refused a
thirteenth run (``fail bench/runs: 13 runs (at most 12)``), so it became a case
of ``core_reset``. On release 1.3.1's RTL every run passes.

The ECO
-------

``flow/eco_ready.tcl`` reads release 1.3's final database and finds the ready
registers by walking back from each port through its port buffer and one
inverter, the second stage by name, and the spare groups by their tie cells.
Both registers and the stage drive their QN, so a NOR2 of the two QN nets is
the AND, one gate a port without an inverter. It takes the NOR2 of the complete
group with the least wire from the register through the gate to the port
buffer, which stays the port's driver.

.. list-table::
   :header-rows: 1

   * - Cell
     - Group at (um)
     - Function
     - Connections
   * - ``spare_g023_nor2``
     - 17.5, 78.3
     - ``mac_ready`` gate
     - A = ready register's QN (``_011489_``), B = branch, Y = ``eco_mac_ready``
       to ``output421``
   * - ``spare_g013_nor2``
     - 6.5, 56.2
     - ``grant_ready`` gate
     - A = ready register's QN (``_011504_``), B = branch, Y =
       ``eco_grant_ready`` to ``output304``
   * - ``spare_g020_buf``
     - 159.9, 56.2
     - first buffer of the branch, by the synchronizer
     - A = second stage's QN (``_011370_``), Y = ``eco_core_released_1``
   * - ``spare_g069_buf``
     - 85.4, 64.3
     - second buffer, half way to the gates
     - A = ``eco_core_released_1``, Y = ``eco_core_released_2``

Revision bit 0's net ``u_ahb_regs.g_metal_revision[0].u_tie.value`` was given
its TIEHIx1 as driver, and the TIELOx1 took the TIEHIx1's open net; dont_touch
was lifted for those edits and for the spares alone, and set again.

The router rips up neighbours, clock nets among them, wherever a new wire needs
room. A first route of the touched nets on the database
(``global_route -start_incremental``, the wires of the touched nets destroyed,
``detailed_route``) changed 15 nets that the ECO had not touched, one of them
the root net of a core trunk. ``flow/eco_route.tcl`` therefore reads the
patched layout from its DEF, turns every other net's wires into special wiring
(60,518 nets, 1,342,616 shapes), which the router only avoids, and routes the
15 touched nets: 14 had pins to join, 2 violations after the first pass and 0
after the second, no wiring fault. ``flow/eco_splice.py`` puts their wiring into the patched DEF,
and ``flow/eco_join.tcl`` reads it back as the routed database. Every other
net's wiring is byte for byte release 1.3's.

Entry latency
-------------

The entry latency is the time from the fall of ``core_rst_n`` to the port,
through the second stage's clear arc, at SS with the derate
(``flow/eco_timing.tcl``, which enables the timer's preset and clear arcs and
gives the pin an arrival of 0). The plan's bound is 853.3 - 25.6 - 380 =
447.7 ps. The synchronizer stands by the reset pin, 165 um from the two gates,
and the spares are RVT gates and BUFx2 buffers, so the branch dominates. Five
ways were tried in eco-probe, each routed, finished and timed:

.. list-table::
   :header-rows: 1

   * - Branch
     - ``mac_ready``
     - ``grant_ready``
     - Worst slew on the branch
   * - the stage's QN drives both gates
     - 587.3 ps
     - 559.6 ps
     - 434 ps, over the library's limit
   * - one buffer by the synchronizer
     - 595.3 ps
     - 567.2 ps
     - 340 ps, over the limit
   * - three buffers, spread evenly
     - 623.3 ps
     - 608.7 ps
     - 136 ps
   * - three buffers, at both ends and half way
     - 630.8 ps
     - 622.9 ps
     - 183 ps
   * - two buffers, by the synchronizer and half way (release 1.3.1)
     - 588.2 ps
     - 571.4 ps
     - 183 ps

On the chosen branch the reset tree to the stage takes 117.0 ps, its clear arc
80.3 ps, the two buffers 249.7 ps, the NOR2 80.9 ps and the port buffer 60.3 ps
(``mac_ready``). The bound is missed by 140.5 ps, and stands in
``signoff/pending`` as ``eco_entry_latency`` with that figure and cause. The
specification states the consequence: both ports read 0 at every edge 993.8 ps
or more after the fall, so a transfer can be taken at the first edge after the
fall, and at the second when the fall comes less than 140.5 ps before the
first; the core drops it with its queues.

Timing of the new paths
-----------------------

From ``build/eco/reports/eco_timing.tsv`` (eco-131), worst slack of each kind,
both ports:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - ready register to port, ``func`` and ``capture``
     - +207.8 ps
     - +52.6 ps
   * - ready register to port, ``shift``
     - +5457.8 ps
     - +60.7 ps
   * - second stage to port, ``func`` and ``capture``
     - left out (below)
     - +150.8 ps
   * - second stage to port, ``shift``
     - +5221.2 ps
     - +158.9 ps

Timed as a one-cycle path, the second stage's clock-to-port path missed setup
by 28.8 ps at SS in ``func`` and ``capture``. It moves no port: a core edge
raises the stage only as a reset ends, and the ready registers are 0 through
that edge and the one before, which the bench's port rule checks at every
release (``mac_ready or grant_ready is 1 after core edge N of the core reset's
release``). The constraints leave out setup from the stage to the two ports
with that reason (``constraints/ports.tcl``); hold stays checked. No path from a
reset pin reaches a port through gates alone: the pin reaches the ports only
through the stage's clear arc, which sign-off does not trace.

Sign-off
--------

The configuration judges ``build/eco`` (``signoff/utx.toml``): the ECO's final
DEF and GDS, and as ``synth`` the netlist that the flow's synthesis made of the
patched RTL. ``[frozen]`` starts from release 1.3's final DEF, built by
``make release-1.3``, and keeps ports, pins, pin order, outline, base layers
and the clock tree, with nothing under ``except``. The whole run with
``--record`` on eco-131's layout (signoff-131)::

    PASS  design       14 of 14 items passed, 93 s
    PASS  frozen       6 of 6 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 1734 s
    PASS  rtl          6 of 6 items passed, 1868 s
    PASS  slack        72 of 72 items passed, 1000 s
    PASS  electrical   19 of 19 items passed, 993 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  gatesim      24 of 24 items passed, 2567 s
    OPEN  mutants      1 of 2 items passed, 2781 s
    SIGNOFF OPEN utx (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Its figures: ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 14: the 15 touched nets but the TIEHI's
former net, which the TIELO now drives with no load and no wire. A first run failed the design check
on the thirteenth bench run (`The defect on release 1.3`_), and was stopped.
The mutant draw is release 1.3's: 23 of 30 with the same seven survivors, 17
of 20 in control logic, and no mutant fell on the changed lines.
``synth_cells`` is 50,142, against release 1.3's 50,704, because the ECO's
netlist is a fresh synthesis of the patched RTL; the layout keeps release 1.3's
59,638 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-13)
     - Release 1.3.1 (signoff-131)
   * - setup at SS, worst (``func``, ``capture``; ``shift``)
     - +89.4 ps; +163.9 ps
     - +89.5 ps; +163.9 ps
   * - hold at FF, worst
     - +10.4 ps
     - +10.4 ps
   * - clock insertion and skew at worst (``make clock-insertion``)
     - 260.4 ps, 62.1 ps
     - 260.4 ps, 62.0 ps
   * - power at full load (``power_mw``)
     - 52.81 mW
     - 52.81 mW
   * - idle share at SS and TT (``make idle-power``)
     - 11.97%, 10.27%
     - 11.97%, 10.27%
   * - static drop
     - 1.64%
     - 1.64% (11.46 mV)
   * - grant latency, encoder cycles (bench)
     - 6.2 ns (10.2 at most), 271 (279 at most)
     - 6.2 ns (10.2 at most), 271 (279 at most)
   * - utilization placed, final; SLVT share
     - 54.85%, 55.94%; 3.07%
     - 54.85%, 55.94%; 3.07%
   * - wire length
     - 502,953 um
     - 503,174 um
   * - coverage; mutants
     - 100%, 99.8%; 23 of 30, 17 of 20
     - 100%, 99.8%; 23 of 30, 17 of 20

The own checks on eco-131's layout all passed but the entry latency: cell mix,
insertion and skew, the clock audit, the controllers' netlist simulation with
delays (774 checks), the scan flush of the 16 chains, idle power, the
four-state reset check, the grant lock-step bench, the floorplan check with
the ECO's list of used spares (72 groups complete, 4 with used spares, 4 used
spares on their listed nets), the revision check (metal revision 1 in the
ECO's two netlists, 0 in release 1.3's three) and the ID read (0x5554_5811;
0x5554_5813 with bit 1 moved). The views' timing check gave 18 of 18 figures
within 2 ps of sign-off, the abstract equals release 1.3's, and the GDS
differs on 12 layers, M2 to M7 and V1 to V6::

    gds layers: 20/0 M2 drawing differs, 915226 and 915265 shapes, XOR 0.802980 um2, 0 texts differ
    gds layers: 60/0 M6 drawing differs, 51546 and 51578 shapes, XOR 2.964608 um2, 0 texts differ
    gds layers: PASS 12 layers differ, all M1 and above: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing

The revision edit changes V1 and M2 only, since both tie cells' outputs are M1
pins that the wires reach from above.

The release run
---------------

Run release-131 is ``make -k signoff`` with 8 threads in a clean clone of
commit 6560ee8, with an empty ``HOME`` and an empty ``build/`` (18:50 to
21:07; the recording run ended at 19:49 and the release run at 20:33). A
first clean run, of 034815d, was stopped in its release run. Its
``make signoff`` had not synthesized the patched RTL, which the working tree
had made by hand, so its recording run failed gatesim, size and equiv and the
revision check found no ``build/eco/synth/utx.v``. Commit 6560ee8 adds the
synthesis to ``make signoff``.

In release-131, ``make release-1.3`` rebuilt release 1.3 from 9067bbd and its
final DEF matched release-13's sum; ``make -n signoff`` names no release 1.2
target. The ECO's final DEF is byte for byte eco-131's (sha256
e32d0fae2982f5629a7a4d6d15269476273d69db27537b88d7a2f2e6ca55c5d1). Every own
check passed but ``eco-timing``, which fails on the entry latency alone
(588.2 and 571.4 ps, the pending row). The recording run::

    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` as committed from signoff-131, and the clone's
``git status`` stayed clean, pictures included (the lock has nothing to compare
outside the workspace). The run at the release bars::

    FAIL  mutants      1 of 2 items passed, 2477 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL utx (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

The views followed from the recording run. Their timing check gave 18 of 18
figures within 2 ps of sign-off (0.122 ps at most), the GDS layer list gave the
same 12 metal and via layers as eco-131 and none below M1, and the views'
manifest gives the abstract the sum b4d8c1a6..., release 1.3's. The target
``lef-check`` then started a timing-only sign-off run of its own
(``build/signoff/handoff-ref``, 8 checks passed), because outside
``signoff-views`` the views' stamps default to that folder, and then
reported ``lef check: the abstract equals release 1.3's``. The power
breakdown gave 52.906 mW at TT against sign-off's 52.815 mW (+0.17%), as in
release 1.3. The whole run took 137 minutes.
``make`` ended with exit status 2 on exactly two targets, ``eco-timing`` (the
entry latency) and ``signoff-release`` (the mutant draw), both pending rows.

Not checked
-----------

* The entry latency is measured by the timer on the final layout with
  extracted wires. No gate simulation with delays was run; the bench's gate
  runs have no delays, and there the ports fall with the reset at once.
* The testbench fails a handshake from one core period after the fall, as the
  plan asks, while the specification allows one up to 993.8 ps after it. Every
  reset of the bench falls 0.15 ns after an edge, so the two never differ in a
  run, and a delayed gate simulation with a fall just before an edge could fail
  where the specification allows the transfer.
* The stopped-clock case stops ``core_clk`` low, 0.15 ns after an edge, with
  the reset asserted first. A clock held high, a reset asserted while the clock
  is already stopped, and a release with the clock stopped are not run.
* The spares' reach after the ECO is a figure only (26.24 um, fill cell
  ``FILLER_306_327``), since four groups are no longer complete; the 20 um limit
  is the base layout's.
* DRC on 66 of 330 windows, LVS without devices and the SRAMs' typical-only
  views are as in release 1.3.
