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

@@RELEASE17@@
