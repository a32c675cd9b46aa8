Release 1.3
===========

Release 1.2 has no spare cells, so any change after tape-out needs every mask
again, and its ``ID`` register reads 0x5554_5801 like every release before it.
Release 1.3 lays the block out afresh with groups of spare cells over the rows,
makes the low byte of ``ID`` a layer and metal revision with tie pairs that a
metal-only change can move, and keeps release 1.2's ports, pins, outline and
abstract. The testbench changed only in the ``ID`` value and a check of the
revision fields. This record covers the trial placement and what it decided,
the build, the rebuild of release 1.2, and the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
   * - bench13
     - 66cab61's RTL and bench
     - ``signoff run --only bench`` (4 threads): 18 of 18, figures as release
       1.2's (encoder 271 cycles, grant latency 6.212 ns); the register block's
       unit bench passed and failed on a copy with layer revision 2
   * - trial-13
     - working tree between 66cab61 and ee98d1d
     - floorplan and placement in ``build/trial13`` with 20 um groups, then
       ``make equivalence``, ``signoff run --only
       equiv,rtl,structure,constrained,crossings -D stage=place``, ``signoff
       run --early``, the clock audit and the floorplan check on it
   * - trial-13-tied
     - the same, on a copy of trial-13's DEF
     - every spare flip-flop's clock pin moved to its group's tie net, then
       ``signoff run --early`` and ``check_setup``
   * - rel12-build
     - ee98d1d (the target), release 1.2's own commit 95581d4
     - ``make release-1.2`` in the working tree, 8 threads, 10 minutes
   * - flow-13
     - ee98d1d
     - ``make gds`` in the working tree, 8 threads, 10 minutes to the final
       stage; the router's routed report gave setup +76.2 ps and hold
       +10.8 ps over every mode and corner, with no routing violation
   * - mutants-13
     - 66cab61's RTL
     - ``make signoff-mutants`` (4 threads)
   * - own-13, signoff-13
     - 40f29e7 to 80755e2, on flow-13
     - ``make own-checks`` (4 threads) and ``make signoff-run`` (the whole
       run with ``--record``) in the working tree
   * - post-13
     - 95e5e2a, on flow-13 and signoff-13
     - ``make clock-insertion-cts picture signoff-views power-breakdown``
   * - ci-13, ci-15, ci-16
     - 80755e2, 9067bbd, e662d96
     - ``.ci/run`` in a clean clone with an empty ``HOME``, 8 threads: passed
       in 32, 35 and 25 minutes (ci-15 beside a first release run that was
       cut off when its machine stopped, ci-16 beside release-13)
   * - release-13
     - 9067bbd
     - ``make -k signoff`` from a clean clone with an empty ``HOME``

The revision
------------

``rtl/utx_revision_tie.v`` holds one TIEHIx1 and one TIELOx1 and gives the
output of the one that its parameter names; ``utx_ahb_regs`` has four of them
for the metal revision and reads ``{0x555458, LAYER_REVISION,
metal_revision}`` at offset 0x000. The first trial synthesis kept the pairs but
warned that the constraint ``set_dont_touch`` named no net
(``u_ahb_regs.metal_revision[*]`` is renamed by flattening); with the nets named
as the netlist has them (``...g_metal_revision[I].u_tie.value``), each net
runs from its TIELO to the read logic, and each TIEHI keeps an open output.

``make revision-check`` passed on flow-13's synthesized, placed and final
netlists, for example on the final one::

    revision bit 0 (expect 0): u_low/L drives value, whose 1 load pin and 5 cells reach only u_ahb_regs.hrdata[0]$_DFFE_PP_/D, which drives hrdata[0] through 2 buffers or inverters: pass
    REVISION CHECK PASS: metal revision 0 wired in all 4 bits of build/flow/final/utx.v

Its selftest folds bit 2 into the read logic in a copy of the synthesized
netlist and fails on it. ``make revision-read`` read ``ID`` at gate level, with
the core and ``pma`` domains held in reset::

    REVISION READ PASS: ID 0x55545810, metal revision 0
    REVISION READ PASS: ID 0x55545811, metal revision 1

the second on a copy of the final netlist in which bit 0's load was moved to
the TIEHI of its pair. The same read with bits 1, 2 and 3 moved gave
0x55545812, 0x55545814 and 0x55545818. The floorplan check found the four
pairs side by side and fixed in the placed and the final layout.

The trial
---------

trial-13 placed release 1.3's netlist with the groups on a 20 um grid: 85
groups, 123.9 um2, placed utilization 54.88%, farthest cell 19.76 um from a
group. The first sign-off attempt on it stopped in the netlist reader::

    ERROR: Cannot add cell `\spare_g000_tie' because a signal with the same name was already created

because the tie net had the tie cell's name. The tie nets were renamed
``spare_gNNN_low``, and the trial was placed again.

.. list-table::
   :header-rows: 1

   * - Check on trial-13
     - Result
   * - ``make equivalence`` with the configuration of release 1.2
     - EQUIVALENT; 11,701 stores in the reference, 11,785 in the placed
       netlist, 4,838 candidate instances dropped (the spares among them)
   * - sign-off ``equiv``, ``rtl``, ``structure``, ``crossings``
     - 6 of 6, 6 of 6, 7 of 7, 13 of 13 passed, with no new entry
   * - sign-off ``constrained`` on the placed DEF
     - error: extraction found no routed net (a placed DEF has no wires)
   * - ``signoff run --early`` (``sdc``, ``constrained``, ``exceptions``)
     - 32 of 32, 26 of 26, 3 of 3 passed
   * - clock audit
     - pass; 85 spare flip-flops on ``core_clk_occ`` in ``func`` and
       ``capture`` and on ``test_clk_core`` in ``shift``
   * - trial-13-tied, ``check_setup``
     - ``There are 85 unclocked register/latch pins``, ``spare_g000_dff/CLK``
       and on; none in trial-13
   * - trial-13-tied, ``signoff run --early``
     - passed as trial-13 did (its constraint check judged nothing of the
       unclocked pins)

The decisions, from that run:

* Spares are added by the flow after synthesis, not instantiated in the RTL.
  Sign-off's equivalence and RTL checks compare register by register and
  passed with the spare flip-flops in the netlist, and the structure check did
  not list the open outputs of tied gates, so no ``[[allow]]`` entry was
  needed. The RTL, the bench, coverage and the mutant draw hold only function.
* Spare flip-flops take a leaf of the core trunk nearest to them, with their
  data input tied. The timer's ``check_setup`` lists a flip-flop with a tied
  clock as unclocked, and such a flip-flop would need a clock wire brought
  from a trunk in a metal-only change; on a leaf, it clocks in every mode and
  captures a constant. The clock audit lists them as a domain of their own.
* The equivalence step needs no spare rule: it compares registers free, as
  its configuration asks, and drops the spare flip-flops with the other cells
  that reach no compare point; it refused nothing. Because such a drop is
  unseen, ``make equivalence`` now first checks that every register that
  nothing reads matches ``spare_*`` (``flow/unread_registers.py``)::

      unread registers: 11754 registers, 76 unread spares (spare_*), 0 other unread

  and ``make equivalence-selftest`` cuts the only load of a functional register
  in a copy of the placed netlist and sees the check fail::

      unread registers: wrote build/flow/bad/placed_cut.v, in which _055123_/A, the only load of register u_ahb_regs.access_index[0]$_DFFE_PP_, is tied to 0
      UNREAD REGISTERS FAIL: 1 unread registers are not spares

* The spare names (``spare_*``) join the scan swap's skip list, and the
  groups are placed after the swap. The swap's count is release 1.2's
  (``11608 flip-flops swapped, 54 left off the chains``), and no spare is in
  the chain file.

The grid
--------

The group's mix follows the count of release 1.2's final netlist by function
(``make spare-mix``): inverters 21.1%, buffers 10.7%, and-or cells 34.7%,
flip-flops 19.7%, AND and OR 5.8%, AOI and OAI 2.8%, NOR 2.6%, XOR and XNOR
1.0%, adders 0.5%, NAND 0.4%, 22 clock gates. A group of 13 cells is 5.40 um
wide and 1.458 um2. With 85 groups at 20 um, trial-13 placed at 54.88%, 0.12
points below the bound, so the grid was sized again, on trial-13's floorplan
with the same mix:

.. list-table::
   :header-rows: 1

   * - Grid pitch
     - On grid points
     - Added for reach
     - Groups
     - Area
   * - 20 um
     - 55
     - 30
     - 85
     - 123.9 um2
   * - 22 um
     - 42
     - 34
     - 76
     - 110.8 um2
   * - 24 um
     - 37
     - 40
     - 77
     - 112.3 um2
   * - 26 um
     - 30
     - 59
     - 89
     - 129.8 um2

22 um gives the fewest groups; coarser grids leave more rows beyond the reach
near the macros. flow-13 placed 76 groups (988 cells, 110.8 um2, 0.37% of the
core) at 54.85% utilization, 0.39 points above release 1.2's 54.46%. Its
farthest cell lies 19.22 um from a complete group in the final layout
(``PHY_EDGE_ROW_264_6_Left_3531``, an end cap). ``make check-floorplan-bad``
swaps the XOR2 of the south-west group for an XNOR2 and fails::

    FAIL  spare groups: 75 complete, 1 incomplete
    FAIL  spare reach: farthest cell PHY_EDGE_ROW_25_1_Left_567, 23.22 um from a complete group (at most 20.0 um)

The first floorplan check of the final layout failed its utilization item at
93.5%, which counted fill and decap; the item is now a note on the final
layout, whose utilization the cell-mix check reports (55.94%).

Release 1.2 rebuilt
-------------------

rel12-build unpacked commit 95581d4 into ``build/release-1.2/source`` and ran
its own ``make final``. Its final DEF matched release 1.2's sum::

    flow/final/utx.def: OK
    release 1.2 check: the final DEF matches release 1.2

sha256 89e43debb3349c512aa9f1419f4bbaf0c82a31fb6beac1c7c2369c022253ff36. The
pin table check, its selftest and the clock tree comparison take that build,
and ``make signoff`` builds release 1.2 in place of release 1.1.

Release 1.3 against release 1.2
-------------------------------

The clock tree stage was measured right after the tree (``make
clock-insertion-cts``, wires estimated from placement) for flow-13 and
rel12-build's tree:

.. list-table::
   :header-rows: 1

   * - After the tree
     - rel12-build (1.2)
     - flow-13 (1.3)
   * - insertion, skew (``core_clk_occ``)
     - 261.4 ps, 48.3 ps
     - 265.2 ps, 58.2 ps
   * - hold buffers at the 1,666 SRAM data inputs
     - 443
     - 581

The encoder trunk's registers arrive at 248.4 ps in flow-13 against 257.5 ps
in release 1.2, so each accumulator's line took a buffer where release 1.2's
stayed at the trunk head, and its SRAM pins came within +6.1 ps of that mean
(within 3.5 ps in release 1.2). The hold repair at FF then put more buffers in
front of the SRAM inputs. Skew, insertion and hold still meet their limits
after routing; the cause of the earlier encoder trunk (76 spare flip-flops
among its sinks, or the fresh placement) was not separated.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12 (1.2)
     - signoff-13 (1.3)
   * - power at full load (estimate), ``power_mw``; target 58.0 mW
     - 53.3 mW
     - 52.8 mW
   * - of it in the SRAMs (``macro_power_mw``, with the fixed 27.0 mW)
     - 36.6 mW
     - 36.6 mW
   * - standard cells (clock, sequential, combinational)
     - 5.04, 9.84, 1.83 mW
     - 4.50, 9.89, 1.81 mW
   * - standard cells at full load, SS and TT (``make power-breakdown``)
     - 13.82, 16.80 mW
     - 13.33, 16.28 mW
   * - idle standard-cell power, SS and TT (``make idle-power``)
     - 11.84%, 10.06% (own-12)
     - 11.97%, 10.27% (own-13)
   * - setup at SS, ``func`` and ``capture``; ``shift``
     - +41.1 ps; +190.2 ps
     - +89.4 ps; +163.9 ps
   * - hold at FF
     - +12.4 ps
     - +10.4 ps
   * - clock insertion and skew at SS, routed (``make clock-insertion``)
     - 268.7 ps; 63.1 ps
     - 260.4 ps (``core_clk_occ``); 62.1 ps (``test_clk_core``)
   * - hold buffers at the 1,666 SRAM data inputs, routed
     - 583
     - 677
   * - static drop
     - 1.64% (11.5 mV)
     - 1.64% (11.5 mV)
   * - synthesized cells; placed cells
     - 50,799; 59,194
     - 50,704; 59,638
   * - utilization placed; final; SLVT share
     - 54.46%; 55.90%; 3.24%
     - 54.85%; 55.94%; 3.07%
   * - wire length
     - 507,777 um
     - 502,953 um
   * - mutants; control mutants
     - 23 of 30; 17 of 20
     - 23 of 30; 17 of 20

The setup slack rose by 48 ps, although nothing in the RTL's timing changed:
the layout is a fresh placement, and its worst path moved. The spare
flip-flops add 76 sinks to the core trees; the routed insertion and skew stay
within their limits, and the idle share rose by 0.13 points at SS. The power
breakdown of signoff-13 (post-13) gave 52.91 mW against sign-off's 52.81 mW
(+0.17%), with 4.60 mW in the clock networks (core trunk 0, the always-on
trunk, 0.82 mW) and 9.78 mW in registers at TT.

signoff-13 passed 28 checks and left the mutants open (23 of 30, bar 26, the
same survivors as release 1.2): verdict SIGNOFF OPEN. Frozen (ports, pins, pin
order, outline against rel12-build's final DEF) passed. It wrote
``runs/signoff.csv``. The mutant draw did not move: the revision logic drew
no mutant, and the survivors keep their numbers, so the pending row stands as
it was.

The release run
---------------

release-13 ran ``make -k signoff`` in a clean clone of 9067bbd with an empty
``HOME``, an empty ``build/`` and 8 threads, in 100 minutes (a CI rehearsal of
``make check`` on e662d96 ran beside it for 25 of them and passed).
``make release-1.2`` unpacked commit 95581d4, built it, and its final DEF
matched release 1.2's sum (89e43deb...). The pin table matched that DEF, and
release 1.3's final DEF is byte for byte flow-13's (sha256
2ce56c23d872d644edffa2430ae08cba781fcfb927a92fab6baa1bcc11493064). The clock
tree stage measured as in the table above (265.2 ps and 58.2 ps for
``core_clk_occ``, 581 hold buffers, against 261.4 ps, 48.3 ps and 443), and
every own check passed: cell mix (54.85% placed, 55.94% final, SLVT 3.07%),
clock insertion (260.4 ps and 62.1 ps at worst, 677 hold buffers at the SRAM
inputs), clock audit, the controllers' netlist simulation (774 checks), the
scan flush (16 chains; chains 1 to 14 with 806 or 807 flip-flops), idle power
(11.97% at SS), the reset check, the lock-step unit bench, the floorplan check
of the final layout (76 complete groups, farthest cell 19.22 um, 4 revision
pairs), the revision check on the synthesized, placed and final netlists and
the revision read (0x55545810, and 0x55545811 with bit 0 moved). The sign-off
runs ended::

    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL utx (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

The first is the recording run, whose ``runs/signoff.csv`` is byte for byte
signoff-13's (the clone's ``git status`` was clean after the run, pictures
included), and whose figures equal signoff-13's; the second is the run at the
release bars, whose record check passed against it. The lock check has
nothing to compare in a clone outside the workspace. The views' abstract
``utx.lef`` has sha256
b4d8c1a655e17b12ff087723361f43866436948e69a343f92004701ad37e3f81, release
1.2's; the spare table lists 76 groups of 13 cells, 988 spare cells FIXED and
tied; the hand-off timing check found 18 of 18 worst slacks within 2 ps of
the recording run (0.061 ps at most). The power breakdown of the recorded run
gave 52.91 mW against sign-off's 52.81 mW (+0.17%). ``make -n signoff`` in the
clone names no release 1.1 target or folder. ``make`` ended with the release
run's failure, as ``-k`` lets every later target run.

Not checked, and known weaknesses
---------------------------------

* The mutant bar stays unmet, with release 1.2's survivors.
* A fix that uses a spare flip-flop leaves it off the scan chains, and spare
  flip-flops run only on the core clock; ``pma_clk`` and ``hclk`` logic has no
  spare flip-flop of its domain.
* The spare table stops on a spare whose input left its tie net, so a
  metal-only change that uses spares must change the table's rule for the
  cells it uses.
* No pin access study was made for the spare cells beyond what the router
  needed to route their tie nets; they use the drives that synthesis uses.
* The revision check is structural; only the gate-level read shows that the
  read logic passes each bit without inverting it, and only for the moved bit.
* The power figures rest on the fixed 3 mW per SRAM and the SRAMs'
  typical-only views; DRC ran on 66 of the die's 330 windows, LVS traced the
  metal without devices, and gate-level runs have no cell delays, as in
  release 1.2.
