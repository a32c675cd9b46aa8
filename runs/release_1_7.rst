Release 1.7
===========

Release 1.7 mends the order in which release 1.6 gave envelopes to the two
channels, which lost data with the MAC at the lanes' line rate when grants
followed each other at the back-to-back spacing beside the other lane's long
burst. It also takes the SLVT cells out of the repair after the clock tree,
which had put standard-cell power at SS over its limit. It lays the block out
once by the ordinary flow, with layer revision 5 and metal revision 0 (``ID``
reads 0x5554_5850), and keeps the pins, pin order, outline and abstract.

Causes and mends
----------------

Release 1.6 gave the next envelope to a channel whose burst had begun before
one whose grant had not started. A next grant's first codeword, which fills
only as the framer reads the buffer before the previous burst's last codeword,
then got envelopes only where the running channel was no candidate. It could
close just after one of the running channel's codewords, which the encoder,
not preempted, took first, and the first codeword was late. Release 1.7 gives
the next envelope first to a remainder of two blocks, then to an envelope that
closes its channel's open codeword, and between two of a kind to the channel
whose open codeword is due first on its lane. The splitter keeps that due time
by counting the charged places of each grant past each 220.

A design review of that first form (design review, "Release 1.7 review of the
envelope order") found that a deletion reaches the choice six edges after its
transfer, so a remainder left by idle blocks in a closing envelope's last five
cycles was not seen, and the other channel's envelope went first. The
other channel now waits until the sixth edge after such an envelope's last
transfer, while the closing channel's idle deletion has room. A remainder now
has two blocks whatever the credit. The idle flags of the staged blocks are
compared at the port, since the hold's mask lies on the path to the staged
header.

In release-16 the first sizing pass of the repair after the clock tree took
about 3,600 cells to SLVT (1,411 SLVT cells placed, 5,174 behind the tree in
a workspace rebuild that matched release-16's counts), for slacks of about
-20 ps on the flow's own entry bounds and on the splitter's place count. Their
leakage put standard-cell power at SS 0.06 mW over its limit. The repair
after the tree and in the routing stage now uses RVT and LVT cells alone.

Tests before and after
----------------------

Run bench-17-old is the testbench of commit 0cc1c9a, with its ``ID`` values
set back to release 1.6's, on release 1.6's RTL (commit 9b42b4f), in Verilator
5.046. Run bench-17 is the same testbench on the RTL of commit 0cc1c9a. Each
new case ran alone and the ``line_rate`` run whole, and bench-17 ran the other
twelve runs.

.. list-table::
   :header-rows: 1

   * - Test
     - release 1.6's RTL
     - release 1.7's RTL
   * - ``line_rate``, ``spacing_strict`` (alone)
     - three next bursts late with no codeword sent
     - passes
   * - ``line_rate``, ``running_strict`` (alone)
     - two next bursts late with no codeword sent; the long burst whole
     - passes
   * - ``line_rate``, ``spacing_port`` (alone)
     - passes
     - passes
   * - ``line_rate`` (whole run, 454 us)
     - three bursts late, in ``spacing_line`` (now placed by 555 cycles),
       ``spacing_strict`` and ``running_strict``
     - passes
   * - every other bench run
     - not run
     - 12 of 12 pass

The failing lines of release 1.6's RTL, from bench-17-old::

   spacing_strict  23265.333 ns   ERROR: lane 0 burst of grant 8 (LLID 0x0109) is late: 0 codewords, 0 blocks of a capacity of 505
   running_strict  23234.283 ns   ERROR: lane 1 burst of grant 8 (LLID 0x0109) is late: 0 codewords, 0 blocks of a capacity of 505
   line_rate      301485.753 ns   ERROR: lane 0 burst of grant 87 (LLID 0x0158) is late: 0 codewords, 0 blocks of a capacity of 359

No case made a long burst late on release 1.6's RTL, so the running burst's
fault (two envelopes of the other channel before a running codeword's close)
is shown by reasoning alone. In about 7,700 variants of a running-burst case
on that RTL (other starting points, grant shapes, idle shares and
``SP_WORDS``), a probe build that read the framers' takes saw two envelopes of
the other channel between a long burst's last step and its close, and that
channel's codeword encoded first, but the tightest codeword still had 42
cycles to spare. The probe is not part of the project. The hash that draws the short grants of
``spacing_strict`` and ``running_strict`` was chosen because it showed the
fault on release 1.6's RTL. The forms that run only alone, ``strict_line``
with 40,000 slots and ``port_floor`` with its sweep of 0 to 777 cycles, and
``idle_limit_line`` alone, passed on the RTL of commit 7db563c, which the
present RTL equals, in a bench with an earlier form of the new cases.

Layouts
-------

Ws16 is ``make final`` with 8 threads in the workspace from release 1.6's RTL.
It matched release-16's counts (58,515 instances, 5,176 SLVT, 56.08% final)
and gave the figures of the SLVT swaps above. Ws17d is ``make final`` with 8
threads from the RTL of commit 7db563c and the flow of commit b19b2ef: its
router ended with setup +1.4 ps and hold +12.6 ps, the worst being the flow's
own bound on ``mac_ready``, 1,140 SLVT cells placed and 860 final (1.43%), and
placement at 54.94%. A sign-off run of it with only timing and electrical
checks gave setup +19.9 ps and hold +12.4 ps.

Release-17 and release 1.6
--------------------------

Run release-17 is ``make -k signoff`` with 12 threads (the layout stages of
release 1.3's rebuild with 8) in a clean clone of commit 0cc1c9a, with an
empty ``HOME`` and an empty ``build/``, from 00:53 to 02:41. ``make
release-1.3`` rebuilt release 1.3 and its final DEF matched its sum, and the
pin table check and the frozen check passed against it. The flow's router
ended with setup +1.4 ps, the flow's own bound on ``mac_ready``, and hold
+32.2 ps at SS. The final DEF's sha256 is 4837e14c..., the same as ws17d's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.6 (release-16)
     - release 1.7 (release-17)
   * - setup at SS, worst; hold at FF, worst
     - +13.4 ps; +9.8 ps
     - +19.9 ps; +12.4 ps
   * - power at full load
     - 53.11 mW
     - 53.21 mW
   * - standard-cell power at full load, SS and TT
     - 13.91 mW (over the 13.85 mW limit), 16.62 mW
     - 13.73 mW, 16.69 mW
   * - leakage of SLVT cells at SS, full load
     - 0.47 mW
     - 0.14 mW
   * - idle share at SS and TT
     - 14.25%, 11.34%
     - 13.16%, 11.43%
   * - clock insertion and skew at worst
     - 266.1 ps, 62.9 ps
     - 274.5 ps, 62.0 ps
   * - static drop
     - 1.64% (11.5 mV)
     - 1.64% (11.5 mV)
   * - entry latency of ``mac_ready``, ``grant_ready``
     - 264.7, 262.9 ps
     - 281.2, 274.6 ps (pin to stage 76.5, clear arc 102.6)
   * - grant latency, encoder cycles (bench)
     - 6.2 ns (10.5 at most), 271 (282 at most)
     - 6.2 ns (10.3 at most), 271 (281 at most)
   * - utilization placed, final; SLVT share placed, final
     - 54.68%, 56.08%; 2.58%, 8.85%
     - 54.94%, 56.64%; 2.06%, 1.43%
   * - synthesized, placed cells
     - 50,935; 58,515
     - 51,388; 60,192
   * - coverage; mutants
     - 99.5%, 99.3%; 23 of 30, 18 of 20
     - 99.2%, 99.0%; 24 of 30, 17 of 20

Every target that release 1.6 met is met, and standard-cell power at SS is
back under its limit. The layout has 1,677 more instances than release 1.6's,
mostly LVT cells that the repair sized where it had taken SLVT ones (6,873 LVT
against 3,133), and 453 more cells come from synthesis, the due counts and the
hold of the new order. The entry latency rose by 17 ps with the placement of
the synchronizer's path. Coverage fell by 0.3 points of lines and branches;
the uncovered points were not analysed. Of the mutant draw, survivor 2 of release 1.6 is caught,
and the six survivors are release 1.6's others. Survivor 95 of the control
draw, bit 0 of a grant's codeword due time inverted at its load, was not
analysed.

The own checks all passed::

    CELL MIX PASS (placed 54.94%, final 56.64%)
    CLOCK INSERTION PASS: 18 clocks within 350 ps insertion and 80 ps skew
    CLOCK AUDIT PASS
    OCC SIM PASS: 774 checks on 30 probes, 5 captures
    SCAN FLUSH PASS
    IDLE POWER PASS: idle standard-cell power is at most 13.16% of full load, limit 15%
    RESET CHECK PASS
    UNIT GRANT LOCKSTEP PASS
    reset race: 17 cases, 0 failed, 0 not run
    check_floorplan: all checks passed
    REVISION CHECK PASS / REVISION READ PASS: ID 0x55545850, and 0x55545852 with bit 1 moved
    entry check: PASS, both ready outputs within 447.7 ps of the fall of core_rst_n
    POWER-UP CHECK PASS: 512 of 512 seeds
    handshake: 356 runs, 0 failed, 0 without a verdict

The recording run ended SIGNOFF OPEN with 27 checks passed and the mutants
open, and its record is ``runs/signoff.csv``. It ran with the pending row of
release 1.6's draw; the row was rewritten for this draw after the run::

    PASS  bench        18 of 18 items passed, 1698 s
    PASS  gatesim      24 of 24 items passed, 2463 s
    OPEN  mutants      1 of 2 items passed, 2541 s
    figures: ... synth_cells=51388 ... power_mw=53.212 period_ns=0.85333 setup_slack_ns=0.019938 hold_slack_ns=0.012407 ...
    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

The run at the release bars followed and took about 40 minutes. It ended SIGNOFF
FAIL on the mutants alone, since a release takes no pending row, and its record
check found the recorded run's 20 figures again::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL utx (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

``make -k`` then wrote the views. Their clock audit and controller simulation
passed, the manifest was written (it notes the tree as dirty for the record and
the two pictures that the run writes), the views' timing check gave 18 of 18
worst slacks within 2 ps of sign-off (0.184 ps at most), the abstract equals
release 1.3's, and the power breakdown's total lies within 0.14% of
sign-off's (53.289 against 53.212 mW). Make ended with status 2, on the run at
the release bars alone.

What was not run
----------------

* The power-up check and the handshake unit bench run on the RTL only.
* The forms of ``strict_line`` and ``port_floor`` that run only alone, and the
  new cases' alone forms, are not part of the sign-off's bench. The alone forms
  of the new cases ran in bench-17.
* The bench in the simulator (``make bench-sim``) was not run for this release;
  the sign-off ran the bench in Verilator and at gate level.
* The derivations' premise that a codeword's earlier steps are taken before its
  last step is not proven (design review, L6).
* The underrun toggle of H6 is not mended.
* The protocol models keep release 1.4's credit rule.
