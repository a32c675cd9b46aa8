Release 1.1
===========

Release 1.0 left one functional fault open: a forward time load past three
queued starts of one channel lost the third start, and every later burst of
that channel then carried the data of the grant before it. Reading the framer
showed a second path to the same misalignment, a ``pma`` reset while a late
burst's end-of-burst delimiter waited. This record covers the bench cases that
showed both on release 1.0's RTL, the RTL change, the functional ECO on
release 1.0's routed layout, and the sign-off runs of the result.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
   * - bench-1.0
     - 858efbe (bench), RTL of 5c931e0
     - the new cases on release 1.0's RTL, in Verilator and the simulator
   * - base-1
     - 09e3753
     - ``make base-check``: release 1.0's layout rebuilt from the checkout, 8
       threads, about 6 minutes
   * - rebuild-11
     - 09e3753
     - ``make base-check BASE_BUILD=build/full11 BASE_RELEASE=eco/none``: a
       base built from release 1.1's RTL files in place of release 1.0's
   * - eco-1
     - 109740c
     - the ECO on base-1: compare, patch, route, final stage and GDS
   * - signoff-6
     - 56613da, on eco-1
     - ``make -k signoff`` in the working tree: base check, own checks, the
       whole run with ``--record``; the run at the release bars was stopped
       to start release-11, and the views were written from the record with
       the manifest script of 7f1ad1c
   * - release-11
     - cb166a6
     - ``make -k signoff`` from a clean clone with an empty ``HOME``

Failing cases on release 1.0
----------------------------

Nine cases were added to the runs ``grant_errors``, ``pma_reset`` and
``core_reset`` (``tb/README.rst``, "Passed starts and cut bursts"). Each checks
every burst on both lanes against its own grant, or against nothing for a cut
grant, and reads ``LATE0``, ``LATE1``, ``ABORT0`` and ``ABORT1`` at its end. On
release 1.0's RTL eight of them failed (bench-1.0):

.. list-table::
   :header-rows: 1

   * - Case
     - First messages on release 1.0
   * - ``two_ch0``, ``two_ch1``
     - ``lane 0 burst of grant 4: envelope 0 carries LLID 0x0104 (grant 3's,
       a cut grant that must send nothing), the grant's is 0x0105``;
       ``LATE0 reads 0, expected 1`` (the same on lane 1)
   * - ``three``
     - grant 5 carries grant 3's data; ``LATE0 reads 0, expected 2``
   * - ``five``
     - ``burst of 272 words on lane 1 at 14106.325 ns belongs to no started
       grant``; grants 5 and 6 carry the data of the cut grants 3 and 4;
       ``LATE1 reads 0, expected 3``
   * - ``discarding``
     - grant 5 taken 159 cycles after the MAC released grant 2's data, before
       its entry could free (330 cycles); grants 4 and 5 carry the previous
       grant's data; ``LATE0 reads 1, expected 2``
   * - ``backlog``
     - from grant 8 on, each burst carries the previous grant's LLID
   * - ``late_end``
     - the trial that stops the lane clock 6 words before the delimiter adds
       one to both counters, and every later check grant fails with
       ``lane 0 burst of grant 5 (LLID 0x0106) is late: 0 codewords, 0 blocks
       of a capacity of 301``, the second discard of one burst
   * - ``deferred_cut``
     - grant 4 carries grant 2's data; ``LATE0 reads 0, expected 2``

``after_cut`` (a core reset seven cycles after a cut, and grants, MAC blocks
and a register read in the first cycles after it ends) passed on release 1.0
and is kept.

The RTL change
--------------

The framer holds one pending start, as before, and now counts the starts that
it can neither begin nor hold. It ends them one a cycle, in grant order, once
the burst ahead of them has ended, each with an aborted end, its ``LATE``
count and one more cut burst for discard. A late burst that a ``pma`` reset
then aborts adds no second discard. The grant scheduler holds a channel's
queue entries while its framer owes discards, which bounds the cut starts and
the cut bursts owing discards together at the queue depth of four, and an
assertion in the framer checks that bound. Five RTL files changed
(``eco/rtl-1.1.patch``, 21 hunks). With the change, all 13 runs pass in
Verilator (6.0 s together) and in the simulator, and the mutant check alone
caught 23 of 30 and 17 of 20, the survivors of release 1.0. No mutant of the
draw lies in the changed lines, so six changes to them were made by hand; each
fails at least one of the new cases (``tb/README.rst``, "Mutants").

The base
--------

``make base-check`` rebuilds release 1.0's layout from ``rtl/``, with the five
changed files taken from ``eco/release-1.0``, and compares the final DEF and
the abstract with ``eco/release-1.0.sha256``. The sums come from release-1's
clean clone (final DEF b54303ac..., abstract b4d8c1a6..., the views' LEF of
release 1.0), and a clean clone of commit 5c931e0 gave the same. base-1
matched both, and its synthesized netlist and placed DEF are byte for byte
those of release-1. rebuild-11 built a base from release 1.1's five files, and
the check stopped, as it must (the same check, as the prerequisite of the
patch stage since cb166a6, stopped on that base again)::

    final/utx.def: FAILED
    abstract/utx.lef: FAILED
    sha256sum: WARNING: 2 computed checksums did NOT match
    BASE CHECK FAIL: the base in build/full11 differs from release 1.0

``runs/runs.csv`` gives the slack of base-1 and rebuild-11 as the router
reported it after routing, since no sign-off run judged them. base-1's final
DEF is release-1's, which release-1 judged.

rebuild-11 is also the full rebuild of the new RTL with the same scripts. It
routed at +21.4 ps setup at SS (the base at +47.2 ps), with 50,416 cells at
synthesis against the base's 49,532. Its pins are placed afresh, so its
abstract differs from release 1.0's in 1,424 lines of pin shapes. The ECO
keeps them, which is why it was preferred.

The ECO
-------

The comparison (``flow/eco_compare.py``) matched every register data pin,
clock gate enable, macro input and output port of the base's and the new
netlist by name and compared their fan-in cones:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Sinks
   * - same structure
     - 15,716
   * - proved equal (up to 20 sources, every input)
     - 6,545
   * - equal in 8,192 random patterns, left as they were
     - 2,921
   * - changed
     - 34 registers (both framers' state, start, end and discard registers,
       both ``busy`` flags, both queues' ``head_ptr``)
   * - new
     - 6 registers (``cut_count[2:0]`` of each framer)

The 2,921 cones that rest on random patterns were left unpatched, and
sign-off's equivalence check then proved every register of the patched
netlist equal to the new netlist. The patch copied the 40 cones whole, 467
gates and 6 scan flip-flops, took 188 nets from the base and moved 34
register data pins onto them. The six new flip-flops are clocked from their
framer's clock leaf and stitched into chain 9, which grows from 806 to 812
flip-flops. Every other cell was locked while the new cells were legalized,
625 nets were routed again, and repair on global routes and on extracted
wires added 74 cells. The frozen check of signoff-6 and release-11:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ports, pins, pin order, outline, placement
     - 0 changes each, with 132 removed gates listed under ``except``
   * - cells_added
     - 547
   * - cells_removed
     - 132
   * - cells_resized, cells_moved
     - 0, 0
   * - nets_rerouted
     - 1,803

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (1.0)
     - release-11 (1.1), the same in signoff-6
   * - setup at SS, ``func`` and ``capture``; ``shift``
     - +53.6 ps; +332.1 ps
     - +53.6 ps; +331.7 ps
   * - hold at FF
     - +10.8 ps
     - +10.8 ps
   * - power at full load, SRAMs included (estimate)
     - 68.3 mW
     - 68.3 mW
   * - static drop
     - 2.25% (15.8 mV)
     - 2.25% (15.8 mV)
   * - idle standard-cell power at SS
     - 12.06%
     - 12.08%
   * - placed cells; utilization of the final layout
     - 57,431; 55.36%
     - 57,846; 55.49%
   * - wire length
     - 494,144 um
     - 502,612 um

signoff-6 passed 28 checks and left the mutants open (23 of 30, bar 26): verdict
SIGNOFF OPEN. Gate simulation passed 24 of 24 on both netlists, equivalence
and the RTL check proved every register, and crossings passed. The frozen
figures above are release-11's too.

The release run
---------------

release-11 ran ``make -k signoff`` in a clean clone of cb166a6 with an empty
``HOME`` and 8 threads, in 106 minutes (a CI rehearsal of ``make check`` ran
beside it for the first 42). The base matched release 1.0's sums, the ECO's
final DEF is byte for byte eco-1's (sha256 f5d372bb...), and every own check
passed: cell mix (54.10% on the base's placement, 55.49% final, SLVT 3.43%),
clock insertion (264.9 ps and 58.5 ps at worst), clock audit, the controllers'
netlist simulation (774 checks), the scan flush (16 chains, chain 9 with 812
flip-flops), idle power (12.08% at SS, 10.29% at TT), the reset check and the
lock-step unit bench. The sign-off runs ended::

    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL utx (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

The first is the recording run, which wrote ``runs/signoff.csv`` with the same
figures as signoff-6; the second is the run at the release bars, whose record
check passed against it. The lock check has nothing to compare in a clone
outside the workspace. The views' abstract ``utx.lef`` has sha256
b4d8c1a655e17b12ff087723361f43866436948e69a343f92004701ad37e3f81, release
1.0's, and the hand-off timing check found 18 of 18 worst slacks within 2 ps
of the recording run (0.202 ps at most).

Not checked, and known weaknesses
---------------------------------

* The mutant bar stays unmet, with the survivors of release 1.0. No mutant of
  the draw lies in the changed lines. Six changes to them made by hand each
  failed a new case, but only in the simulator and not under the sign-off's
  mutant check.
* One hand-made change, an entry freed while discards are owed, is caught by
  ``discarding`` through its timing and by ``backlog`` only through the
  framer's assertion, which gate simulation does not have.
* The framer's two counts are not seen at the ports; ``backlog`` shows the
  full queue only through a grant that must wait. A cut grant is checked for
  sending nothing, not for the stop of its intake.
* The comparison's paths for output ports, macro inputs, clock gate enables
  and removed registers were not reached by this change. The removal of
  registers was tried once, by patching release 1.0's logic back into eco-1
  (equivalence and structure passed against release 1.0's netlist, and the
  scan flush passed), and is not part of any make target.
* The patch copies whole cones, so the reset terms of ``core_rst_n``,
  ``pma_rst_n`` and ``test_mode`` are duplicated into the new cones. Sign-off's
  crossings check passed on the result.
* Hold is repaired in the ECO only where it misses the margin. The route
  stage's padding of ends that meet it narrowly added 660 hold buffers across
  the unchanged layout in a trial.
* The new cells were placed at the mean of their connections and legalized
  with every other cell locked; 117 of them moved more than 12 rows. Repair
  closed timing.
* 934 fill cells of the base were not laid back as they were. Sign-off's
  frozen placement does not judge fill, and ``base_layers`` (a metal-only
  change) is not in the frozen list, since the ECO adds cells.
* The GDS differs from run to run in its time stamps while the DEF is the same.
