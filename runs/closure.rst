Closure and release 1.0
=======================

After the first full pass (route-3, signoff-3) only the mutant draw stood
open: 20 of 30 caught against a bar of 26. This record covers the bench work on
the draw, the time loads that MPCP makes while grants are queued, the two RTL
changes that the new cases called for, the layouts and sign-off runs that
followed, and the clean-checkout release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
   * - rel-fn
     - 660c2b0
     - function checks (design, bench, coverage, mutants) as a release counts
       them, with the ``scan`` extra bench left out of a copy of the
       configuration
   * - route-4
     - 7dfd6dc
     - layout of the first RTL change (burst start), 8 threads; superseded by
       route-5 before its sign-off run ended, so its slack in
       ``runs/runs.csv`` is the router's own figure after routing
   * - signoff-4
     - 7dfd6dc, on route-4
     - stopped after 11 checks, because the second RTL change was made in the
       working tree while it ran
   * - route-5
     - 0641257
     - layout of both RTL changes, 8 threads
   * - signoff-5
     - 0641257, on route-5
     - whole sign-off run at the normal bars
   * - release-1
     - b442881
     - ``make -k signoff`` from a clean clone with an empty ``HOME``: every
       stage, the own checks, the whole run at the release bars with
       ``--record``, the views and their timing check

Mutants at the release bars
---------------------------

Sign-off counts an extra bench for neither coverage nor mutants at a release.
rel-fn ran the function checks on the bench of commit 660c2b0 with the
``scan`` run left out, as a release would:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (with ``scan``)
     - rel-fn (without ``scan``)
     - signoff-5
   * - lines
     - 100%
     - 97.8%
     - 100%
   * - branches
     - 99.8%
     - 95.9%
     - 99.8%
   * - mutants over all modules (bar 26 of 30)
     - 20
     - 18
     - 23, all by the design's own runs
   * - mutants in control logic (bar 14 of 20)
     - 16
     - 16
     - 17

The ``scan`` run alone caught mutants 16 (the core controller's mux never
selects ``test_clk``) and 19 (the ``hclk`` controller never opens for the
capture pulses). It shifts with ``test_clk`` while ``scan_en`` is 1, which in
the stitched netlist shifts the chains, so it cannot join the design's bench.
The new ``capture`` run enters test mode with ``test_clk`` held low throughout,
so no flip-flop of either netlist shifts. It dwells 2 us in shift, runs four
captures with AHB transfers held on the bus, and then checks over the
counters that the core time base took only its capture pulses. It passes on
the RTL and, in signoff-5's gate simulation, on both netlists of route-5 from
every start. It catches 16 and 19.

Directed cases from the specification caught four more survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Case
   * - 2
     - ``short_bursts``
     - the grants at an odd bound of 1 or 2 blocks, which ran on channel 0
       only, also on channel 1, where the mutant sits
   * - 21
     - ``pma_reset``
     - a third underrun on each lane, then a ``pma`` reset with the lanes
       idle; ``UNDERRUN0`` must still read 3
   * - 26
     - ``wake``
     - a time load 1,000 cycles back in the first cycle in which ``mac_llid``
       shows a channel 0 grant's LLID; the envelope must finish
   * - 97
     - ``line_rate``
     - two encoder-order cases with a table read during the first codeword, so
       that both channels offer a codeword and the deadline decides

The seven survivors of signoff-5 are 7, 9, 11, 12, 24, 25 and 27. By reading
the RTL, 7, 9, 11 and 24 change no port after reset, 12 changes only power,
25 needs 65,535 underruns, and 27 moves a framer's accumulator read by a cycle
that its FIFO absorbs (every run prints the same log with it applied by hand).
None of these was proved by a tool. Even if 9 and 27 could be caught, this
draw allows 25 of 30, so the bar of 26 stays unmet. The draw was not changed.
The item stands in ``signoff/pending`` with this reason, after three rounds of
directed cases (19, 20 and now 23 caught).

Time loads while grants are queued
----------------------------------

The MAC takes the local time from every MPCPDU, GATEs included, so loads of a
few cycles either way arrive while grants are queued. A new case in
``grant_errors`` queues three grants on each channel and loads the time by -2,
+1, +3, +5 and -4 cycles between their starts, the +1 and +3 loads each passing
a queued start by one cycle. It passed on the frozen RTL. Probes around it
found two faults, each then made a bench case that failed on the frozen RTL:

* ``grant_errors``: a grant taken 16 cycles before its start, on an idle
  channel, with a forward load of 2, 3, 5 or 20 cycles in the same cycle. The
  grant scheduler fired the start at A+13, two cycles before the channel trunk
  woke for the grant at A+15, so the framer missed it. The run failed at
  46,572.7 ns with "lane 0 burst of grant 39 begins 1080.472 ns after its
  start": the grant's data went out at the next grant's start, and that grant
  got no burst.
* ``wake``: a load 6 or 1,000 cycles back two or three cycles before
  ``mac_llid`` first shows a grant's LLID. The load closes the lead window and
  with it the grant's wake of the channel trunk, while the splitter has
  already chosen the envelope from the window's last four cycles. The
  channel's queue runs on the stopped trunk and loses the envelope's first
  transfers ("grant 6: 91 of its non-idle blocks never reach a lane"), or the
  whole envelope for the load of 1,000 ("burst of grant 13 is late: 0
  codewords"). A sweep of 2,720 probes found no loss for loads back of 5 cycles
  or fewer and none for any forward load.

The fixes are in commits 7dfd6dc (the start waits for ``grant_active``, which
wakes the channel for the next edge) and 0641257 (the splitter wakes the
channel from the choice of an envelope to its end). With both, every run
passes in Verilator and in the simulator. The specification's sections
"Starting a burst", "Grant latency" and "RTL freeze" give the behaviour.

Layout and sign-off
-------------------

route-5 is the flow at 8 threads on commit 0641257. signoff-5 judged it:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 704 s
   PASS  equiv        6 of 6 items passed, 978 s
   PASS  gatesim      24 of 24 items passed, 1909 s
   PASS  drc          3 of 3 items passed, 1982 s
   OPEN  mutants      1 of 2 items passed, 2163 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.053555, recorded as 0.087676 (within 0.0171)
   SIGNOFF FAIL utx (not signed off): 27 passed; failed: record; open: mutants

The record item compares with the figures that signoff-3 wrote into
``runs/signoff.csv``. The setup slack fell from 87.7 to 53.6 ps with the new
RTL and layout, which is still met, and the release run rewrote the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route-3)
     - signoff-5 (route-5)
   * - setup at SS, worst mode
     - +87.7 ps
     - +53.6 ps (``func``, ``capture``; +332.1 ps in ``shift``)
   * - hold at FF
     - +12.1 ps
     - +10.8 ps
   * - static drop
     - 2.24% (15.7 mV)
     - 2.25% (15.8 mV)
   * - power
     - 68.0 mW
     - 68.3 mW
   * - cells at synthesis, placed
     - 49,518, 57,699
     - 49,404, 57,431
   * - utilization of the final layout
     - 55.5%
     - 55.4%
   * - DRC markers judged
     - 0
     - 0
   * - grant latency, longest over the runs
     - 6.426 ns
     - 10.196 ns (the +5 load at a grant's take)
   * - encoder cycles, workload and longest
     - 271, 271
     - 271, 279

Release run
-----------

release-1 ran ``make -k signoff`` in a clean clone of commit b442881 with an
empty ``HOME``. A first attempt, from commit ac502df in the same kind of
clone, rebuilt every stage and passed every own check, and then stopped at the
sign-off step with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, because it asked for the record and
the release bars in one run. Commit b442881 splits that step in two: a whole
run that writes the record, then a whole run at the release bars. In the same
clone the second ``make -k signoff`` found every stage up to date by its
stamps, ran the own checks again, and then both sign-off runs and the views.
Its final DEF is byte for byte that of route-5.

.. code-block:: text

   signoff run signoff/utx.toml --record -j 8 --out build/signoff/utx
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN utx (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/utx.toml --release -j 8 --out build/signoff/utx-release
   FAIL  mutants      1 of 2 items passed, 1773 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL utx (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The views' manifest of release-1 names commit b442881 with a dirty tree of
three paths, which are the two pictures and ``runs/signoff.csv`` that ``make
signoff`` itself writes, and calls the recorded run a timing run, a label that
commit 95be754 corrected to "whole run".

The lock check has nothing to compare in a clone outside the project's own
workspace, so it reads N/A there. In the workspace it passes
(``signoff lock``). The release run's only failure is the mutant draw.

.. list-table:: Own checks of release-1
   :header-rows: 1

   * - Check
     - Result
   * - ``cell-mix``
     - placed 54.10%, final 55.36%, SLVT 3.25% of the final layout
   * - ``clock-insertion``
     - 18 clocks pass; worst insertion 263.2 ps (``core_clk_occ``), worst skew
       57.8 ps (``test_clk_core``)
   * - ``clock-audit``
     - pass in ``func``, ``shift`` and ``capture``
   * - ``occ-netlist-sim``
     - 774 checks on 30 probes, 5 captures, pass
   * - ``scan-flush``
     - 16 chains of 147, 805 or 806, and 174 flip-flops, no mismatch
   * - ``idle-power``
     - 12.06% at SS 100 C, 10.31% at TT, limit 15%
   * - ``reset-xcheck``
     - no control output unknown after reset
   * - ``unit-grant-lockstep``
     - 16 seeds, no difference
   * - ``handoff-sdc-check``
     - 18 of 18 worst slacks (3 modes, 3 corners, setup and hold) within 2 ps
       of the recorded run; the largest difference, 0.042 ps, is TT and FF
       setup in ``func`` and ``capture``

``make own-selftests`` then ran in the same clone (10.6 minutes), and every
check failed on its bad input as it must: cell mix, clock insertion on a design
without trees, clock audit on a broken copy, the controller simulation on four
broken controllers, the scan flush on a chain that skips a flip-flop, idle
power on four bad inputs, the reset check on a broken copy, and the lock-step
bench on a wake without its busy term. The hand-off selftest stopped there,
because it compared with a sign-off folder that ``make signoff`` does not
write, so the check failed without a report instead of on the missing clock.
Commit 10e74d1 gives it the recorded run, and in the same clone it then failed
as it must without ``core_clk`` (setup 264.7 ps against 53.6 ps), without a
SPEF and without one net's parasitics.

Clean clones of commits b442881 and 65100ac also ran ``.ci/run`` with an
empty ``HOME`` and passed, in 21 and 24 minutes: the function group passed, coverage passed, the
mutants were open on the pending row, the flow to placement passed its checks
and the early sign-off run, and the placed netlist was proved equivalent to
the RTL.

Not run or not judged: sign-off's DRC deck covered 66 of the die's 330
windows; LVS traced the metal to the cells' pins without devices; the SRAMs'
timing and power are typical-only estimates; no TT Liberty model is written.
