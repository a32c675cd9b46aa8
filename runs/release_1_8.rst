Release 1.8
===========

Release 1.8 mends the hold that release 1.7 kept after an envelope that closes
a codeword. With the MAC at the lanes' line rate, release 1.7 let a running
burst go late and lose the rest of its grant, and in other cases it passed
over a remainder. Release 1.8 lays the block out once by the ordinary flow,
with layer revision 6 and metal revision 0 (``ID`` reads 0x5554_5860), and
keeps the pins, pin order, outline and abstract.

Causes and mends
----------------

Release 1.7 held only the other channel after a closing envelope, for six
edges, and only while its channel's idle deletion had room. The closing
channel could then open an envelope of up to 104 blocks that closed nothing,
ahead of the other channel's codeword that the order put first, and its next
closing envelopes and remainder went first by kind. The running codeword's
budget counts none of these, and in ``hold_running`` a burst went late after
27 codewords. The room was read after the deletion that it should have
allowed (a codeword's 40th), the credit that a remainder needs came back an
edge after the codeword count, and an idle block that waited in the queue
behind other entries was deleted after the six edges had passed. In each of
these the other channel's envelope came before the remainder.

Release 1.8 holds both channels. The splitter counts, for each channel, the
idle blocks that it has written to the queue and that idle deletion has not
yet read, which idle deletion now reports as it reads them, kept or deleted.
After a closing envelope no envelope opens while that channel has such a
block, or before the choice's candidacy has seen the last deletion, five edges
after it was read, or, once held, while that channel's queue has no entry free
for a header. The deleter's room plays no part.

A design review of that form (design review, "Release 1.8 review of the
hold") found no functional fault. It found that a remainder whose two blocks
are idle and deleted needs a second hold and a second remainder, which takes
the running codeword to 908 of its 907 cycles and the back-to-back rule to 556
cycles. That was also true of release 1.7. Idle deletion now keeps the blocks
of an envelope of two blocks, so a remainder always closes its codeword. The
testbench's deletion model follows that rule. The review also found that a
hold can wait for an idle block that spills into the next codeword, which
costs a third transfer slot at the line rate. That is stated, not mended.

Probes that counted the holds in copies of the RTL of commit eeb2980 (not part
of the project) gave the hold lengths that the specification's budgets use.
Over the ``line_rate`` cases alone, the hold ended at most 8 edges after the
closing envelope's last transfer, and the next envelope's first transfer came
at most 10 cycles after it, 12 at the strict line rate. The review's probes,
over the thirteen runs and the cases alone, saw the same with 9 queue entries
and holds ending up to 15 edges after the last transfer with 24::

   PROBE summary: holds 36, longest 8 cycles from last transfer to end, most idle queued 2, first transfer after a hold at most 12 cycles after the closing transfer   (running_strict)
   PROBE summary: holds 501, longest 8 cycles from last transfer to end, most idle queued 4, first transfer after a hold at most 10 cycles after the closing transfer  (port_floor)

The specification's derivations were done again with these figures: the
running codeword is encoded by 902 of 907 cycles, back-to-back grants need 550
cycles at the line rate and 450 at the port rate (rule 555), and the lead
window 1,018 cycles at the port rate (floor 1,024) and 1,959 at the line rate
(default 2,048), counting the holds, during which no envelope opens.

Tests before and after
----------------------

Run bench-18-old is the testbench of commit 673e796 on release 1.7's RTL, with
its layer revision raised to 6 so that ``ID`` matches, in Verilator 5.046
(compiled with ``-O0``). Run bench-18 is the testbench of commit 19bec90 on the
same commit's RTL, compiled with ``-O0``; the standard build of the thirteen
runs on the RTL of commit eeb2980, before the kept blocks, also passed them
all (tb/README.rst).

.. list-table::
   :header-rows: 1

   * - Test
     - release 1.7's RTL
     - release 1.8's RTL
   * - ``line_rate``, ``hold_running`` (alone)
     - the long burst late after 27 codewords, the rest of its grant dropped
     - passes
   * - ``line_rate``, ``remainder_limit`` (alone)
     - the other channel takes 31 transfers before a remainder
     - passes, 18 remainders judged
   * - ``line_rate``, ``remainder_credit`` (alone)
     - the other channel takes 32 transfers before a remainder
     - passes, 16 remainders judged
   * - ``line_rate``, ``remainder_queue`` (alone, queue build of 24 entries)
     - three remainders passed over
     - passes, 68 remainders judged
   * - ``line_rate``, ``remainder_queue`` (alone, 9 entries)
     - passes
     - passes, 68 remainders judged
   * - ``line_rate`` (whole run, 520 us)
     - three lines, in ``hold_running`` (late after 6 codewords),
       ``remainder_limit`` and ``remainder_credit``
     - passes
   * - every other bench run
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``line_rate`` cases alone: ``strict_line``, ``port_floor``,
       ``spacing_strict``, ``spacing_port``, ``running_strict``,
       ``idle_limit_line``
     - not run
     - pass

The testbench of commit 9ee4a16, whose model still deleted the idle blocks of
an envelope of two blocks, failed ``short_bursts``, ``grant_errors`` and
``line_rate`` on release 1.8's RTL (``-O0``), for example::

   40591.233 ns   ERROR: grant 40: lane block 660 is 00000000000000079, the MAC gave 0325abbb4099dbd1e (LLID index 695, idle deletion differs)

The queue path showed only with 24 entries, and the sign-off's bench runs the
design with 9, so ``remainder_queue`` in the sign-off shows the check but not
the fault. ``make bench-queue-24`` runs it with 24 entries on the RTL.

Layouts
-------

Ws18 is ``make final`` with 8 threads in the workspace from the RTL of commit
eeb2980 (before the kept blocks). Its router ended with setup +4.2 ps and hold
+12.3 ps, and a sign-off run of it with only the timing and placement checks
passed all nine with setup +19.1 ps and hold +12.2 ps. Ws18b is the same from
the RTL of commit aa51cd3, which the release's RTL equals: 51,293 synthesized
cells, router setup +7.5 ps and hold +12.4 ps. Its final DEF is byte for byte
release-18's (sha256 3a4bebbe...).

Release-18 and release 1.7
--------------------------

A first clean run of commit 19bec90 stopped at sign-off's design check: the
testbench set the design's queue size on its instance for the queue build,
which the check refuses, and the bench then did not build for power, drop and
gate simulation. The testbench now instantiates the design with its defaults,
and the queue build takes a copy of the top with a default of 24 (commit
49fe1ff). That run was stopped.

Run release-18 is ``make -k signoff`` with 12 threads (the layout stages of
release 1.3's rebuild with 8) in a clean clone of commit 49fe1ff, with an empty
``HOME`` and an empty ``build/``, from 00:44. ``make release-1.3`` rebuilt
release 1.3 and its final DEF matched its sum, and the pin table check and the
frozen check passed against it. The flow's router ended with setup +7.5 ps and
hold +12.4 ps. The final DEF's sha256 is 3a4bebbe..., the same as ws18b's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.7 (release-17)
     - release 1.8 (release-18)
   * - setup at SS, worst; hold at FF, worst
     - +19.9 ps; +12.4 ps
     - +14.6 ps; +12.0 ps
   * - power at full load
     - 53.21 mW
     - 53.21 mW
   * - standard-cell power at full load, SS and TT
     - 13.73 mW, 16.69 mW
     - 13.70 mW, 16.67 mW
   * - idle share at SS and TT
     - 13.16%, 11.43%
     - 13.18%, 11.42%
   * - clock insertion and skew at worst
     - 274.5 ps, 62.0 ps
     - 274.2 ps, 67.0 ps (``test_clk_core`` in ``shift``)
   * - static drop
     - 1.64% (11.5 mV)
     - 1.65% (11.5 mV)
   * - entry latency of ``mac_ready``, ``grant_ready``
     - 281.2, 274.6 ps
     - 354.6, 351.9 ps (pin to stage 153.7, clear arc 99.6)
   * - grant latency, encoder cycles (bench)
     - 6.2 ns (10.3 at most), 271 (281 at most)
     - 6.2 ns (10.3 at most), 271 (281 at most)
   * - utilization placed, final; SLVT share placed, final
     - 54.94%, 56.64%; 2.06%, 1.43%
     - 54.74%, 56.40%; 3.18%, 1.81%
   * - synthesized, placed cells
     - 51,388; 60,192
     - 51,284; 60,051
   * - coverage; mutants
     - 99.2%, 99.0%; 24 of 30, 17 of 20
     - 99.2%, 99.0%; 24 of 30, 18 of 20

Every target that release 1.7 met is met. The worst setup path is new: the
splitter's staged MAC flag through the hold, the choice and the header's
multiplexer to a staged block (``stage_mac`` to ``stage_block0[54]``), with
+14.6 ps. The entry latency rose by 73 ps, nearly all of it in the wire from
``core_rst_n`` to the reset's second stage (153.7 ps against 76.5), inside the
flow's own bound of 170 ps; the cause in the placement was not analysed. The
mutant draw has release 1.7's six survivors. Survivors 92 and 107 of the
control draw (a packer's accept held at 0 in one branch, and a lane's wake
hold bit inverted) were not analysed; survivor 95 of release 1.7 is caught.

The own checks all passed::

    CELL MIX PASS (placed 54.74%, final 56.40%)
    CLOCK INSERTION PASS: 18 clocks within 350 ps insertion and 80 ps skew
    CLOCK AUDIT PASS
    OCC SIM PASS: 774 checks on 30 probes, 5 captures
    SCAN FLUSH PASS
    IDLE POWER PASS: idle standard-cell power is at most 13.18% of full load, limit 15%
    RESET CHECK PASS
    UNIT GRANT LOCKSTEP PASS
    reset race: 17 cases, 0 failed, 0 not run
    check_floorplan: all checks passed
    REVISION READ PASS: ID 0x55545860, metal revision 0 (and 0x55545862 with bit 1 moved)
    entry check: PASS, both ready outputs within 447.7 ps of the fall of core_rst_n
    POWER-UP CHECK PASS: 512 of 512 seeds
    handshake: 356 runs, 0 failed, 0 without a verdict

The recording run ended SIGNOFF OPEN with 27 checks passed and the mutants
open, and its record is ``runs/signoff.csv``::

    PASS  bench        18 of 18 items passed, 2434 s
    PASS  gatesim      24 of 24 items passed, 3621 s
    OPEN  mutants      1 of 2 items passed, 3689 s
    figures: ... synth_cells=51284 ... power_mw=53.214 period_ns=0.85333 setup_slack_ns=0.014644 hold_slack_ns=0.012049 ...
    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

The run at the release bars followed from about 02:16 and took about 65
minutes. It ended SIGNOFF FAIL on the mutants alone, since a release takes no
pending row, and its record check found the recorded run's 20 figures again::

    FAIL  mutants      1 of 2 items passed, 3002 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL utx (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

``make -k`` was then writing its own views step, which rebuilds what the step
below had written, when this record was written; its end was not awaited.

The views, the abstract check and the power breakdown were made from the
recorded run by ``make -k signoff-views lef-check power-breakdown`` with 3
threads in the same clone, beside the run at the release bars. Their clock
audit and controller simulation passed, the manifest was written (it notes
the tree as dirty for the record and the two pictures that the run writes),
the views' timing check gave 18 of 18 worst slacks within 2 ps of sign-off
(0.081 ps at most), the abstract equals release 1.3's, and the power
breakdown's total lies within 0.13% of sign-off's (53.280 against 53.214 mW).

What was not run
----------------

* The power-up check and the handshake unit bench run on the RTL only.
* The forms of the ``line_rate`` cases that run only alone, and the queue
  build of 24 entries, are not part of the sign-off's bench. They ran in
  bench-18 (``-O0``).
* The bench in the simulator (``make bench-sim``) was not run for this release;
  the sign-off ran the bench in Verilator and at gate level.
* The hold's length with blocks waiting in the queue is measured in the
  testbench and in probes, not derived (design review, N7), and the
  derivations' premise that a codeword's earlier steps are taken before its
  last step is not proven (design review, L6).
* The hold also waits for an idle block spilled into the next codeword, which
  costs a third transfer slot at the line rate (design review, N5).
* The underrun toggle of H6 is not mended, and the protocol models keep
  release 1.4's credit rule.
