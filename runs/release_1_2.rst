Release 1.2
===========

At full load sign-off estimated 68.3 mW for release 1.1 (run release-11), 51.6
mW of it in the nine SRAMs. Release 1.2 gates each SRAM clock pin on its
enable, lays the block out afresh with release 1.1's pins, and changes nothing
that the ports or the registers show. The testbench was locked for this
release and was not changed. This record covers the power breakdown that gave
the reason, the RTL change, the clock tree trials, the rebuild of release 1.1,
and the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
   * - rel11-build
     - f542399 (the target), release 1.1's own commit cb166a6
     - ``make release-1.1`` in the working tree, 8 threads, 7 minutes
   * - breakdown-11
     - f2794e9, on release-11's layout and netlist
     - ``make power-breakdown`` with release-11's final layout, a new
       gate-level workload and idle run on its netlist, and release-11's
       sign-off report
   * - cts-a to cts-f
     - working tree between 868ffec and fab2045
     - the clock tree trials below, each from the same placement
   * - flow-12
     - fab2045
     - ``make final`` in the working tree, 8 threads
   * - function-12, coverage-12, mutants-12, equiv-12
     - RTL of 868ffec
     - ``make signoff-function``, ``signoff-coverage`` and ``signoff-mutants``
       (4 threads), ``make equivalence``
   * - quick-12
     - fab2045, on flow-12
     - ``signoff run`` of the timing, layout and netlist checks alone
   * - own-12, signoff-12
     - cb41c71, on flow-12
     - ``make own-checks`` and ``make signoff-run`` (the whole run with
       ``--record``) in the working tree
   * - breakdown-12
     - 95581d4, on flow-12 and signoff-12
     - ``make power-breakdown`` in the working tree
   * - release-12
     - 95581d4
     - ``make -k signoff`` from a clean clone with an empty ``HOME``
   * - selftests-12
     - 5ee3b37, on flow-12
     - ``make -k own-selftests`` in the working tree, 8 threads, 12 minutes:
       every own check, the hand-off check, the power breakdown and the pin
       table failed on each of their bad inputs, as they must

The power breakdown
-------------------

``make power-breakdown`` (``flow/power_breakdown.tcl`` and
``tests/power/breakdown_summary.py``) runs the workload on the final netlist
in the simulator, dumps it from time zero, and reports power from that
activity on the final layout's parasitics over the whole run, as sign-off's
power figure takes it. Sign-off adds 3 mW for each SRAM from the limits
(``[power.macro_mw]``, 27.0 mW in all) whatever its activity, and the summary
adds it too. An SRAM's clock-pin share is its power less its power with the
clock pins held still. Figures at TT, in mW, whole workload run:

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.1 (breakdown-11)
     - release 1.2 (breakdown-12)
   * - SRAM clock pins: four accumulators, table, four staging macros
     - 23.17: 14.71, 1.84, 6.62
     - 8.21: 6.76, 0.89, 0.56
   * - SRAM other pins; SRAM leakage
     - 0.26; 1.16
     - 0.25; 1.16
   * - clock networks (trunk gates, trees, SRAM lines and gates)
     - 5.22
     - 5.15
   * - registers
     - 9.71
     - 9.72
   * - combinational logic
     - 1.92
     - 1.92
   * - leakage of RVT, LVT and SLVT cells
     - 0.007, 0.003, 0.035
     - 0.007, 0.003, 0.034
   * - total from activity
     - 41.44
     - 26.42
   * - with 27.0 mW fixed for the SRAMs, against sign-off's ``power_mw``
     - 68.44 against 68.33 (+0.15%)
     - 53.42 against 53.32 (+0.19%)
   * - standard cells at full load, TT; SS
     - 16.84; 13.85
     - 16.80; 13.82
   * - standard cells in idle (the idle check's window), TT; SS
     - 2.94; 2.81
     - 2.87; 2.75

On release 1.1 the SRAM clock pins took 23.2 of the 41.4 mW from activity,
while the staging enables were high in 7.3% to 8.8% of the traffic window and
the accumulators' and the table's in 46.8% to 49.0% (the script prints each
enable's share). That is the reason for the RTL change (commit 868ffec).
Leakage is 0.05 mW at TT and 0.34 mW at SS, so moving cells to a higher
threshold cannot give a share worth a stage. Registers take 9.7 mW; a gate on
rarely loaded registers was not tried, because the SRAM gates met the target
with 4.7 mW to spare.

The RTL change
--------------

Each SRAM wrapper gates its clock pins: the staging and table macros' clock on
their chip enable, each accumulator's read clock on its read enable and its
write clock on its write enable (``rtl/utx_macro_clock_gate.v``, the kit's SLVT
``ICGx5``, test enable low). The specification's new section "SRAM clock
gates" and the clock path budget describe it. ``doc/interface.rst`` is
unchanged.

On the RTL: the lock, design and bench checks passed (function-12; 18 of 18
bench items), coverage 100% of lines and 99.84% of branches (coverage-12), the
placed netlist is equivalent to the RTL (equiv-12), and the mutant check caught
23 of 30 and 17 of 20 (mutants-12, 982 s), as on release 1.1, with the same
survivors renumbered (``tb/README.rst``). The four-state reset check and the
lock-step unit bench passed. On the routed layout every SRAM gate's enable
met setup at SS with 141 ps or more, so no enable was moved earlier.

Clock tree trials
-----------------

Each trial ran the clock tree stage from the same placement and was measured
with ``flow/clock_insertion.tcl`` on the tree stage's database (wires estimated
from placement; ``core_clk_occ`` in ``func``, the domain that holds the SRAMs).

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM gates fed from
     - Result
   * - cts-a
     - ``ICGx2``; the tree net whose arrival and distance fitted best, often
       the trunk's first tree net
     - 328.0 ps insertion, 122.1 ps skew: the long stubs on the first tree net
       slowed the encoder trunk's registers from 249 to 285 ps
   * - cts-b
     - ``ICGx2``; a buffer of its own at the trunk gate for each gate
     - 302.6 ps, 95.9 ps: nine buffer inputs on the trunk gate slowed its
       registers by 45 ps
   * - cts-c
     - ``ICGx2``; one BUFx4 at the trunk gate for all gates of the trunk
     - 314.3 ps, 107.0 ps: the encoder's SRAM pins came 50 to 62 ps late
   * - cts-d, cts-e
     - ``ICGx2``; one BUFx8 at the trunk gate, lines per gate (d) and per
       SRAM (e)
     - 291.1 ps, 84.3 ps: the table pin 39 ps late; the ``ICGx2`` took 82 ps
       into 25.9 fF with a 141 ps slew
   * - cts-f
     - ``ICGx5``; one BUFx8 at the trunk gate, a line per SRAM, two passes
     - 261.4 ps, 48.3 ps; every SRAM pin within 3.5 ps of its trunk's
       registers' mean

cts-f is the stage as committed. Right after the tree stage (``make
clock-insertion-cts``, wires estimated) and after routing (``make
clock-insertion``, extracted wires), against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
   * - after the tree: insertion, skew (``core_clk_occ``)
     - 259.6 ps, 46.6 ps (release 1.0's tree, which release 1.1 kept)
     - 261.4 ps, 48.3 ps
   * - after the tree: hold buffers at the 1,666 SRAM data inputs
     - 450
     - 443
   * - routed: worst insertion; worst skew
     - 264.9 ps (``core_clk_occ``); 58.5 ps (``test_clk_core``), release-11
     - 268.7 ps (``core_clk_occ``); 63.1 ps (``test_clk_core``), flow-12
   * - routed: hold buffers at the SRAM data inputs
     - 582
     - 583

The SRAM clock pins are among the sinks of each clock in both measurements.
The routed worst skew runs between two registers.

Release 1.1 rebuilt
-------------------

``make release-1.1`` unpacked commit cb166a6 into ``build/release-1.1/source``,
built release 1.0's base there and matched release 1.0's sums, built the ECO to
its final stage, and found its final DEF equal to release-11's
(rel11-build)::

    eco/final/utx.def: OK
    release 1.1 check: the final DEF matches release 1.1

The whole sum is
f5d372bba54dd30fc20cc50cbdb61b62e68a53d5733d2590089fff782ee70c1b
(``eco/release-1.1.sha256``). release-12 built it again from its clean clone.

Pins
----

``flow/utx_pins.tsv`` holds release 1.1's 443 signal pins, written by
``flow/pin_table.py`` from release-11's final DEF (pins sum ac28e4a7...). The
floorplan of flow-12 placed every pin from it and found the sum. ``make
pin-table-selftest`` moved the first pin by 0.144 um in a copy of the table;
the floorplan stopped::

    PIN TABLE STOP: the placed pins' sum ccea49b4... differs from the table's ac28e4a7...

and the comparison with release 1.1's DEF printed ``PIN TABLE DIFFERS``. The
abstract written from flow-12's layout has sha256
b4d8c1a655e17b12ff087723361f43866436948e69a343f92004701ad37e3f81, release
1.1's.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-11 (1.1)
     - signoff-12 (1.2)
   * - power at full load (estimate), ``power_mw``; target 58.0 mW
     - 68.3 mW
     - 53.3 mW (-22.0%)
   * - of it in the SRAMs (``macro_power_mw``, with the fixed 27.0 mW)
     - 51.6 mW
     - 36.6 mW
   * - standard cells (clock, sequential, combinational)
     - 5.10, 9.83, 1.83 mW
     - 5.04, 9.84, 1.83 mW
   * - idle standard-cell power, SS and TT (``make idle-power``)
     - 12.08%, 10.29%
     - 11.84%, 10.06% (own-12)
   * - setup at SS, ``func`` and ``capture``; ``shift``
     - +53.6 ps; +331.7 ps
     - +41.1 ps; +190.2 ps
   * - hold at FF
     - +10.8 ps
     - +12.4 ps
   * - static drop
     - 2.25% (15.8 mV)
     - 1.64% (11.5 mV)
   * - synthesized cells; placed cells
     - 50,416; 57,846
     - 50,799; 59,194
   * - utilization placed; final; SLVT share
     - 54.10% (release 1.0's placement); 55.49%; 3.43%
     - 54.46%; 55.90%; 3.24%
   * - wire length
     - 502,612 um
     - 507,777 um

signoff-12 passed 28 checks and left the mutants open (23 of 30, bar 26):
verdict SIGNOFF OPEN. Frozen (ports, pins, pin order, outline against
release 1.1's final DEF), gate simulation (24 of 24 on both netlists),
equivalence, the RTL check, crossings and the clock checks passed. It wrote
``runs/signoff.csv``.

The release run
---------------

release-12 ran ``make -k signoff`` in a clean clone of 95581d4 with an empty
``HOME`` and 8 threads, in 119 minutes (a CI rehearsal of ``make check`` ran
beside it for 31 of them). ``make release-1.1`` rebuilt release 1.0's base
(its sums matched) and release 1.1's ECO, whose final DEF matched
f5d372bb.... The pin table matched that DEF, and release 1.2's final DEF is
byte for byte flow-12's (sha256 89e43deb...). The clock tree stage measured
as in the table above, and every own check passed: cell mix (54.46% placed,
55.90% final, SLVT 3.24%), clock insertion (268.7 ps and 63.1 ps at worst, 583
hold buffers at the SRAM inputs), clock audit (every register and SRAM clock
pin on its domain's clock in each mode), the controllers' netlist simulation
(774 checks), the scan flush (16 chains; chains 1 to 14 with 806 or 807
flip-flops), idle power (11.84% at SS, 10.06% at TT), the reset check and the
lock-step unit bench. The sign-off runs ended::

    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL utx (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

The first is the recording run, whose ``runs/signoff.csv`` is byte for byte
signoff-12's, and whose figures equal signoff-12's; the second is the run at
the release bars, whose record check passed against it. The lock check has
nothing to compare in a clone outside the workspace. The views' abstract
``utx.lef`` has sha256
b4d8c1a655e17b12ff087723361f43866436948e69a343f92004701ad37e3f81, release
1.1's, and the hand-off timing check found 18 of 18 worst slacks within 2 ps
of the recording run (0.236 ps at most). The power breakdown of the recorded
run gave 53.42 mW against sign-off's 53.32 mW (+0.19%). ``make`` ended with
the release run's failure, as ``-k`` lets every later target run.

Not checked, and known weaknesses
---------------------------------

* The mutant bar stays unmet, with release 1.1's survivors. The bench was
  locked for this release, so no case was added. No drawn mutant lies in the
  lines that release 1.2 added. By reasoning, an SRAM gate whose enable is
  held at 1 changes only power, which no bench run measures; such a change
  would survive.
* Full-load power counts 27.0 mW for the SRAMs that the limits fix at 3 mW
  each, whatever their activity, and the SRAMs' own figures rest on their
  typical-only views; the gating removes only the part from activity.
* Each SRAM line was chosen on wires estimated from placement. After routing
  the SRAM pins were not compared one by one with their trunk's registers;
  the routed insertion and skew of each clock, SRAM pins among the sinks,
  were measured, and the extremes are registers.
* The hold buffers at the SRAM inputs are counted by the repair's names
  (``hold*``) on the chain in front of each input, not by function.
* The breakdown's clock-pin share of an SRAM is its power less its power with
  the clock pins held still, so it counts what those pins' activity adds
  under the SRAM's Liberty view.
* No register-level clock gate and no threshold swap after routing were
  tried: the SRAM gates met the target with 4.7 mW to spare, and standard-cell
  leakage is 0.05 mW at TT and 0.34 mW at SS.
* The ECO stage scripts of release 1.1 left the tree with release 1.1's
  base and patch files; release 1.1's commit keeps them, and ``make
  release-1.1`` runs them from there. Their selftest's inputs
  (``tests/cases/eco_*.sed``) left with them. A later functional ECO would
  bring them back.
* The power dump of the gate-level runs now starts at time zero, so that the
  breakdown takes the workload's whole run; the idle check's windows lie
  inside it, and on release 1.1's netlist it gave 12.08% at SS and 10.29% at
  TT with the new dumps (breakdown-11), as in release-11.
* Sign-off's DRC deck ran on 66 of the die's 330 windows, LVS traced the metal
  without devices, and gate-level runs and the power activity have no cell
  delays, as in release 1.1.
