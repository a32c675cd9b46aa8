Release 1.5 testbench cases
===========================

Release 1.5 mends three faults that release 1.4's ports show. An envelope sized
from places that the framer has not yet read, or from the empty places of a
shortened codeword that the packer had not yet charged, held the MAC stream for
hundreds to thousands of cycles, so the other lane's running burst went late.
A core reset with ``core_clk`` stopped and released before the clock restarted
let the lanes, ``STATUS`` and the counters take the end of the reset from the
pin, while the core had seen no edge. The bench gains a case for each, inside
its existing runs, and its other checks follow the mended figures (credit 441,
``LEAD_WINDOW`` floor 1,024, a domain out of reset at the third edge after its
pin rises and seen by another domain three of its edges later). The bench is
that of commit 4aae411.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
   * - bench-r14
     - 4aae411's bench on release 1.4's RTL (``rtl``, ``sim`` and
       ``design.json`` of 037169f in a scratch folder)
     - each new case alone (``+case=NAME``), then all thirteen runs, in
       Verilator 5.046
   * - bench-15
     - 4aae411's bench on the RTL of 3b2f56f
     - all thirteen runs, then each new case alone, in Verilator 5.046

The cases
---------

``busy_default``, ``busy_floor`` and ``busy_line`` of ``line_rate`` keep both
lanes busy: a grant of 6,000 slots without idle blocks on one channel, and
shorter grants on the other while it runs. ``busy_default`` runs the MAC at its
port rate with ``LEAD_WINDOW`` 2,048 and grants of 864 slots that follow each
other 350 to 800 cycles after the previous burst's last codeword. The two
placed inside the back-to-back limit may find their first codeword late, as the
specification allows, and nothing else. ``busy_floor`` writes 700 to
``LEAD_WINDOW``, requires 1,024 back and opens each short grant's window 4 to
70 cycles after a framer takes a codeword. ``busy_line`` runs the MAC at the
lanes' line rate with the default window, and places each short grant's first
take 40 to 160 cycles before a take of the long burst. Every other burst must be
on time and carry every block of its capacity.

``short_then_next`` of ``short_bursts`` sets ``LEAD_WINDOW`` to 8,000 and, into
a 3,000-slot burst on one channel, takes two grants on the other: 177 slots
(one shortened codeword) starting 4,000 cycles later, and 1,316 slots right
after it, so both windows are open at once. The long burst must be on time and
whole. It runs once each way, 2,000 and 1,000 cycles into the long burst.

``stop_after_start`` of ``core_reset`` runs six trials: ``core_clk`` stopped low
or high 4, 7 or 9 cycles after a burst's start, ``core_rst_n`` asserted at once
or 3 ns later, released 20 to 60 ns after the fall with the clock still stopped,
and the clock restarted 60 to 150 ns after the release. Both ``tx_en`` are
sampled every 0.1 ns from four lane cycles after the fall until a later
grant's burst begins. ``STATUS`` and ``LATE0`` are read in turn throughout.
Before the third core edge after the restart, bit 0 must be 1 and the counter
read ERROR with no wait beyond the ERROR response. From the fourth hclk edge
after that edge, bit 0 must be 0 and the read OKAY with 0.

Release 1.4
-----------

On release 1.4's RTL every new case fails alone (bench-r14). Each run also fails
on ``ID`` (0x5554_5820 against 0x5554_5830), and the busy cases on the first
envelope of a drained channel (448 blocks against 440)::

   busy_floor       7319.500 ns   ERROR: LEAD_WINDOW reads 768 after a write of 700, expected 1024
   busy_floor       9053.127 ns   ERROR: lane 0 burst of grant 1 (LLID 0x4102) is late: 0 codewords, 0 blocks of a capacity of 663
   busy_default    16120.107 ns   ERROR: lane 0 burst of grant 0 (LLID 0x4101) is late: 10 codewords, 2200 blocks of a capacity of 5002
   busy_line       14108.067 ns   ERROR: lane 0 burst of grant 0 (LLID 0x4101) is late: 7 codewords, 1540 blocks of a capacity of 5002
   short_then_next 11866.257 ns   ERROR: lane 0 burst of grant 0 (LLID 0x0101) is late: 5 codewords, 1100 blocks of a capacity of 2462
   short_then_next 21923.973 ns   ERROR: lane 1 burst of grant 3 (LLID 0x0104) is late: 4 codewords, 880 blocks of a capacity of 2462
   stop_after_start 8333.515 ns   ERROR: lane 0 tx_en is 1 23.518 ns after core_rst_n fell (core_rst_n 1, core_clk stopped), before any later grant's burst
   stop_after_start 8435.500 ns   ERROR: ... STATUS bit 0 reads 0 at 8343.100 ns, 13.085 ns after the release, core_clk stopped, while the core is still in reset
   stop_after_start 8435.500 ns   ERROR: ... counter read at 8351.100 ns, 21.085 ns after the release, core_clk stopped gets OKAY after 13 wait states, while the core is still in reset (expected ERROR at once)

In ``busy_floor`` all seven short grants are late with no codeword. In
``stop_after_start`` all six trials fail on ``STATUS`` and the counter read,
and five of them on ``tx_en``, followed by a burst of the cut grant's words that
belongs to no grant. The trial stopped high 4 cycles after a channel 0 start
never raised ``tx_en``. The whole bench on release 1.4 fails in all thirteen
runs, ``core_reset`` stopping on its 30-error limit at 84 us.

Release 1.5
-----------

On the RTL of 3b2f56f all thirteen runs pass (bench-15), 12.8 s together, and
each new case passes alone in 0.34 to 0.68 s. No burst of the new cases is
late, including the two short grants that ``busy_default`` places inside the
back-to-back limit, and every case reads ``LATE0`` and ``LATE1`` 0. Earlier
states of the bench, which differ from 4aae411 in the credit and one bound of
its own placement check, also passed all thirteen runs on the mended RTL of
e2f9095 (credit 440) and of 41a16c2 (credit 441, four return steps).

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4 (bench-r14)
     - Release 1.5 (bench-15)
   * - ``busy_default``
     - long burst late after 10 of 23 codewords
     - pass, 0.34 s
   * - ``busy_floor``
     - floor 768; 7 of 7 short grants late, no codeword
     - pass, 0.45 s
   * - ``busy_line``
     - long burst late after 7 of 23 codewords
     - pass, 0.56 s
   * - ``short_then_next``
     - long burst late in both trials (5 and 4 of 12 codewords)
     - pass, 0.41 s
   * - ``stop_after_start``
     - 6 of 6 trials fail (``STATUS``, counter), 5 with ``tx_en`` at 1
     - pass, 0.68 s
   * - whole bench
     - 13 of 13 runs fail
     - 13 of 13 pass, 12.8 s; longest ``grant_errors``, 116 us simulated

Not checked
-----------

* The fault shows on release 1.4 only at some phases. The offsets of the busy
  cases and the two trials of ``short_then_next`` were chosen by a sweep on
  release 1.4 among those at which it fails. There, ``busy_default`` with
  grants of mixed sizes, 480 probe placements outside the back-to-back limit
  with the MAC at its port rate and the default window, and
  ``short_then_next`` 1,600 cycles into the long burst all passed.
* Takes are placed by the bench's prediction (85 cycles after the start, then
  every 785 cycles), not as the design makes them.
* The floor is run with the MAC at its port rate only, since the specification
  derives the floor for that rate.
* ``STATUS`` and the counters are seen only at the polled reads, one every two
  or three hclk cycles; table accesses are not polled.
* The simulator, the sign-off's bench check and its coverage, mutant and gate
  simulation checks were not run with these cases by these runs.
