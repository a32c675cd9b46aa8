Design review
=============

The plan of Pamir-UTX was reviewed twice before the RTL was written, by
reviewers who had no part in it and worked from the requirements and the plan
alone. Each finding below gives the failing case, its severity, the fix that
the specification now carries (or the reason for none), and the test or run of
this project that covers it. Bench runs are named by their ``+test`` argument
(see the testbench's README). The state of each test is kept in the run records
and in the pending lists, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Channel 0 has a long grant now and channel 1 a grant far in the future.
       Alternating whole envelopes stalls the single MAC stream until the far
       start, and channel 0 runs dry.
     - high
     - The splitter takes a grant's data only inside its lead window, gives each
       envelope to the channel whose next block is due first, and sizes it to the
       channel's credit. ``mac_llid`` names the LLID taken next.
     - bench run ``overlap``; bench run ``workload``
   * - R2
     - A 10-block burst needs its parity within about 30 cycles while the encoder
       serves the other channel, and a buffer freed after the framer read it
       could be overwritten before the encoder read it.
     - high
     - The framer starts a codeword only when its parity is complete. A buffer's
       fill side is free only after the framer has taken the codeword, and its
       slot only after the parity is read. The encoder serves the earliest
       deadline and skips columns without data.
     - bench run ``short_bursts``; the ownership assertion in the staging port;
       the Murphi pipeline and message models
   * - R3
     - A trunk woken 64 cycles before the start cannot fill and encode the first
       codeword in time.
     - high
     - A channel trunk is awake while a grant of its channel is in the lead window;
       the encoder trunk while any buffer is full or any slot held.
     - bench run ``wake``; bench runs ``idle`` and ``workload`` (power)
   * - R4
     - With a trunk gated at power-up or a reset with ``pma_clk`` stopped,
       ``tx_en`` keeps its power-up value.
     - high
     - Trunk gates are open during their domain's reset. ``tx_en`` comes from
       flip-flops with an asynchronous clear, off the scan chains.
     - bench run ``pma_reset`` (with ``pma_clk`` stopped); the four-state reset
       simulation (``make reset-xcheck``)
   * - R5
     - A reset of one side of an asynchronous FIFO leaves the other side's pointer,
       so stale words go out twice or a Gray pointer jumps.
     - high
     - Each FIFO is reset as a whole from both resets, and stays clear until both
       have ended. The interrupted burst is dropped and counted.
     - bench runs ``core_reset`` and ``pma_reset``
   * - R6
     - After one or two writes of ``CONTROL``, a core reset alone leaves the core
       with different values.
     - medium
     - After ``hresetn`` or the core reset ends, every control field is sent
       again.
     - bench runs ``core_reset`` and ``ahb_reset``
   * - R7
     - ``scan_en`` held constant in every mode leaves its tree untimed.
     - medium
     - ``scan_en`` is held in ``func`` and ``shift``, free in ``capture`` with a
       maximum delay of the controller's wait, and each controller's select is
       held on its own inner pin.
     - sign-off timing in ``capture`` (constrained, exceptions, slack); bench
       run ``scan`` (two capture pulses); the controller netlist simulations
       (``make occ-netlist-sim``)
   * - R8
     - The insertion budget summed to exactly 350 ps and broke with the derate.
     - high
     - One clock gate per trunk after the controller's mux; stages budgeted to
       320 ps before derate.
     - the insertion and skew script on the routed design
       (``make clock-insertion``)
   * - R9
     - A core sized from the first synthesis exceeds 54% after the scan swap and
       hold buffers.
     - medium
     - Utilization is measured on the placed, scan-stitched design, and the core
       is sized from it.
     - the floorplan check on the placed design in CI; the utilization script
       (``make cell-mix``)
   * - R10
     - Fill order differs from envelope order when an envelope spans buffers.
     - medium
     - Order is kept per channel, and the receiver rebuilds the stream from the
       headers' positions.
     - the Murphi message model; the bench's checker in every run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A shortened codeword of three blocks touches four rows, and the other eight
       rows of its slot still hold an earlier codeword's parity, which the framer
       sends.
     - high
     - Each slot has a touched mask, cleared when a codeword starts. The framer
       sends zeros for rows not touched.
     - bench runs ``short_bursts`` and ``workload`` (slots reused); the Murphi
       pipeline model
   * - S2
     - When ``scan_en`` rises after capture, the gates open at once while the mux
       still selects the functional clock, so functional pulses reach shifting
       registers.
     - high
     - The controller opens the gates for shift only in a state reached after the
       mux has selected ``test_clk``, and keeps them closed during every select
       change.
     - the controller unit test; bench run ``scan``; the controller netlist
       simulations (``make occ-netlist-sim``)
   * - S3
     - A reset of one domain while the other side's trunk is gated leaves that
       side's FIFO pointer uncleared.
     - high
     - Channel trunk gates are open while the ``pma`` reset is seen in the core,
       and lane trunk gates while the core reset is seen in the ``pma`` domain.
     - bench runs ``core_reset`` and ``pma_reset`` after an idle period
   * - S4
     - A grant's length counted in MAC blocks lets the burst run about 108 ns past
       the end of its grant.
     - high
     - A grant's length is lane time. Its capacity in blocks is computed from the
       sync pattern, delimiters, headers and the parity of every codeword.
     - the bench's grant-window check in every run; bench run ``grant_errors``
   * - S5
     - An odd envelope length splits a two-block MAC transfer between two
       envelopes of different LLIDs.
     - medium
     - Every envelope holds an even number of MAC blocks.
     - bench runs ``grant_errors`` and ``short_bursts`` (odd capacities and
       credit bounds); the header length check in every run
   * - S6
     - With the MAC at line rate, a buffer freed only after the framer has read
       all its information cannot be refilled and encoded in time.
     - high
     - The packer fills a buffer behind the framer, column by column, and the
       framer has priority on the staging port.
     - bench run ``line_rate``; the Murphi message model

Grant trunk
-----------

The grant queues and the capacity unit moved to a gated trunk of their own
after the first routed layout missed the idle power limit. The change was
reviewed in the same way, by working each case cycle by cycle. No functional
fault was found: a grant offered to a sleeping trunk, the last grant leaving
the queue, time loads, dropped grants, ``ENABLE`` cleared, each reset alone and
both test modes each gave the same outputs as with the trunk always running.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The testbench cannot tell a gated grant trunk from an ungated one, and the
       ingress unit bench ties the grant clock to the always-on clock, so a wake
       that drops a term would pass every test.
     - medium
     - A lock-step unit bench runs a gated and an ungated grant scheduler side by
       side, with the real wake and reset synchronizer, and compares every output
       in every cycle.
     - ``make unit-grant-lockstep`` (fails on a wake without the busy term)
   * - G2
     - The specification said the queues act on a grant at the grant trunk's
       first edge, although a grant is queued nine edges later.
     - low
     - The sentence now gives both edges.
     - the specification, Wake control
   * - G3
     - The idle power run queues no grant, while an ONU may hold a grant queued
       far ahead, which keeps the grant trunk awake.
     - low
     - None: the trunk must run while a grant is queued. The idle limit is
       judged on the idle run alone.
     - the idle power script (idle run)

Closure and hand-off review
---------------------------

These findings were raised on the routed block, its testbench and its hand-off
views after the first full pass, against the requirements, the MPCP timing
rules and what chip integration needs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The hand-off constraints source a helper file of the sign-off
       installation for the port budgets. Integration has no such file, so the
       constraints cannot be read outside this project.
     - high
     - ``make views`` writes one self-contained constraints file for each mode
       from the routed database, with the budgets as numbers and each
       exception's reason beside it. ``constraints/`` stays the source.
     - ``make handoff-sdc-check`` (fails with a clock left out)
   * - L2
     - The ``scan`` run counts for coverage and mutants only as an extra bench,
       which a release does not count. Without it two controller mutants (the
       core mux select, the ``hclk`` capture window) survive, and the draw
       falls to 18 of 30.
     - medium
     - A ``capture`` run in the main bench enters test mode with ``test_clk``
       held low, so the netlists shift nothing, and shows the capture pulses
       and the stopped core domain at the ports.
     - bench run ``capture``
   * - L3
     - The MAC takes the local time from every MPCPDU, GATEs included, so a
       time load arrives while grants are queued and moves the time by a few
       units either way. The specification asked for loads only while no grant
       is queued.
     - high
     - The specification and the interface now state what such a load does.
       Two faults found around it were fixed in the RTL: a start passed before
       its channel woke was lost, and a load back of 6 cycles or more as an
       envelope was chosen stopped the channel's queue.
     - bench runs ``grant_errors`` (loads with grants queued on both channels,
       loads at a grant's take) and ``wake`` (loads back around an envelope's
       choice)
   * - L4
     - The README's table gave timing, power and drop figures that rest on the
       SRAMs' typical-only views without marking them as estimates.
     - low
     - The table marks each such figure as an estimate, and states what
       sign-off did not check.
     - the README's table

Release 1.1 review
------------------

The release 1.1 change (cut starts in the framer, made as a functional ECO on
release 1.0's layout) was reviewed before any work on it, from the
requirements, the plan, the specification and release 1.0's RTL and flow, by
reading. Each finding below was checked against the RTL, and the plan was
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Channel 0 sends burst A with B and C queued, and one forward load
       passes B and C. B is held and C is cut. If the cut adds to the discard
       count at once, A's next codeword is taken as late, A ends early, and A's
       and B's codewords are discarded. An end pulse sent at once lands on A's
       queue entry.
     - high
     - Cut starts are counted apart from the discards and ended one a cycle,
       in grant order, once every burst ahead of them has ended.
     - bench run ``grant_errors``, cases ``two_ch0`` and ``two_ch1`` (a load
       past two queued starts behind a running burst on each channel),
       ``three``, ``five`` and ``discarding``
   * - E2
     - A late burst waits in its end-of-burst delimiter for room in the FIFO,
       and ``pma_rst_n`` then aborts it. Its last codeword was never taken, so
       the abort counts a second discard, and the next grant's codewords are
       discarded or later bursts take another grant's codewords. Present in
       release 1.0.
     - high
     - A burst is counted for discard once, whether lateness, a cut start or
       a ``pma`` reset cut it.
     - bench run ``pma_reset``, case ``late_end`` (fails on release 1.0)
   * - E3
     - A grant's queue entry frees when its burst has ended and its intake is
       complete, before its codewords are discarded. Repeated forward loads
       then cut burst after burst while the discards wait for the encoder, and
       the 3-bit count wraps after seven.
     - high
     - A channel's entries are held while its framer owes discards, which
       bounds both counts together by the queue depth of four. An assertion in
       the framer checks the bound.
     - bench run ``grant_errors``, case ``backlog``, with the framer's
       assertion
   * - E4
     - Replacing fan-in cones removes base cells, which the frozen placement
       check fails unless each is listed. New registers added by hand as plain
       flip-flops pass equivalence, which holds ``scan_en`` at 0, and ship
       untestable.
     - medium
     - The ECO lists every removed cell under the frozen check's exceptions,
       and adds new registers as scan flip-flops stitched into a chain of
       their own domain.
     - the whole sign-off run of the ECO layout (frozen, equiv, rtl) and
       ``make scan-flush`` with the new chain lengths
   * - E5
     - A shallow clone or a source export lacks the release commit, so the
       ECO cannot build its base, and a tool change that alters the rebuilt
       base goes unnoticed.
     - medium
     - The base is rebuilt from files in the checkout (``eco/release-1.0``),
       and its final DEF and abstract are checked against release 1.0's sums
       before the patch.
     - ``make base-check``, seen to stop on a base built from release 1.1's
       RTL files (run records, release 1.1). From release 1.2 on, that check
       runs inside release 1.1's own files, which ``make release-1.1`` unpacks
       from the release commit (P3).

Release 1.2 review
------------------

The release 1.2 change (a clock gate at each SRAM clock pin, and a full
rebuild that keeps release 1.1's pins) was reviewed before any work on it,
from the requirements, the plan, the specification and release 1.1's RTL, flow,
constraints and run records, by reading. Each finding below was checked
against the flow scripts, the Liberty files and the run records, and the plan
was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree builder takes a gate's clock pin as a sink and balances it with
       the registers, so the SRAM pin comes one gate delay (about 124 ps in
       RVT, 80 ps in SLVT at the second strength) after the registers around
       it: past the skew limit, near the insertion limit, and with more hold
       repair at the SRAM inputs at FF.
     - high
     - The gate is the SLVT ``ICGx5`` (about 45 ps into the SRAM pin). The
       gates are taken off the trunks while the tree is built, and each is
       then fed from its trunk's head over a line of buffers chosen so that
       its SRAM pin meets its trunk's registers' mean arrival.
     - ``make clock-insertion`` with the SRAM clock pins among the sinks of
       each domain, and its count of hold buffers at the SRAM inputs, after
       the clock tree stage and after routing, against release 1.1's (run
       records, release 1.2)
   * - P2
     - The floorplan places the pins afresh, so a full rebuild moves them and
       the abstract changes (1,424 lines of pin shapes in rebuild-11).
     - high
     - The floorplan places every signal pin from ``flow/utx_pins.tsv``, which
       ``flow/pin_table.py`` writes from release 1.1's final DEF, and stops
       on a port or pin that differs from the table or its recorded sum.
     - sign-off's frozen check of ports, pins, pin order and outline against
       release 1.1's final DEF; the views' LEF sum against release 1.1's;
       ``make pin-table-check`` and ``make pin-table-selftest`` (a table with
       one pin moved stops the floorplan)
   * - P3
     - Release 1.1 takes release 1.0's five files from ``eco/`` and the rest
       from ``rtl/``, so changing ``rtl/`` and ``flow/`` breaks its build.
     - medium
     - ``make release-1.1`` unpacks release 1.1's commit into a build folder of
       its own and builds it with its own make files.
     - one run of ``make release-1.1``, whose final DEF equals release-11's
       sum (run records, release 1.2)
   * - P4
     - A register-level gate with its test enable tied low blocks shift.
     - medium
     - No register-level gate was added in release 1.2; the SRAM gates have
       no scan flip-flop behind them. A later gate in front of scan
       flip-flops takes ``scan_en`` on its test enable.
     - the scan flush of every chain and the controllers' netlist simulation
       in capture, on release 1.2's netlist (run records, release 1.2)

Release 1.3 review
------------------

The release 1.3 change (groups of spare cells over the rows, and the low byte of
``ID`` as a layer and metal revision with tie pairs) was reviewed before any
work on it, from the requirements, the plan, and release 1.2's specification,
flow scripts, constraints, tool configuration and run records, by reading. The
review stopped at five findings. It did not reach the power, skew and idle
share of spare flip-flops on trunk leaves, pin access to the smallest spare
cells, spare clock gates in the clock audit, the movement of the mutant draw,
or the register block's unit bench. Each finding was checked against the flow
scripts and the tool configuration, and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The scan swap replaces every plain flip-flop whose name misses its skip
       list by an unplaced scan flip-flop. A spare flip-flop in the netlist or
       placed before the swap is swapped, moved off its grid point by global
       placement, and stitched into a chain.
     - high
     - Spares are placed after the swap, and ``spare_*`` joins the swap's skip
       list.
     - the swap's count (11,608 swapped, 54 left off) equal to release 1.2's;
       the floorplan check's chain trace, which fails on a chain that holds a
       name of the skip list; every spare FIXED on its master in the placed
       and final layout (floorplan check, spare table)
   * - M2
     - A cell at the north end of the staging channel (108.7, 139) is 47 um from
       the nearest row outside the channels and halos, so groups kept out of
       the channels cannot meet the 20 um reach.
     - high
     - Groups stand in the channels' rows too, clear of the halos and of a
       6 um strip in front of each macro's pin edge, and the row sampling adds
       groups wherever a row point is farther than 19 um from one.
     - the floorplan check's largest distance from a cell to a complete group,
       on the placed layout in CI and on the final layout, with the cell-mix
       check; ``make check-floorplan-bad`` (an incomplete group fails it)
   * - M3
     - The CI equivalence step would refuse registers that nothing reads, and
       every spare flip-flop is one.
     - medium
     - The trial showed that the equivalence proof, which compares free
       registers, drops the spare flip-flops with the other cells that reach
       no compare point, and refuses nothing, so its configuration needs no
       spare rule. The step now checks itself that every register that
       nothing reads matches ``spare_*``.
     - ``make equivalence`` on the trial placement and in CI;
       ``make equivalence-selftest`` (a copy with one functional register's
       only load cut fails)
   * - M4
     - Synthesis reads an instantiated tie cell as a constant and folds it into
       the read logic, so no wire is left to move.
     - medium
     - The eight tie cells and the four nets to the read logic are dont_touch in
       synthesis and layout.
     - ``make revision-check`` on the synthesized, placed and final netlists
       and its selftest on a folded copy; ``make revision-read`` (a gate-level
       read of ``ID`` on a copy of the final netlist with bit 0 moved to its
       TIEHI reads metal revision 1)
   * - M5
     - The pin table check, its selftest and the clock tree comparison depend on
       release 1.1's build, which only a phony target makes, so a clean
       ``make signoff`` without it has no rule for them.
     - medium
     - They take release 1.2's build, which ``make release-1.2`` makes from its
       own release commit with a rule for its stamp, and ``make signoff`` no
       longer builds release 1.1.
     - one ``make -k signoff`` in a clean clone, in which ``make -n signoff``
       names no release 1.1 target and both checks pass (run records,
       release 1.3)

Release 1.3.1 review
--------------------

The release 1.3.1 change (the ready outputs gated by the core reset's second
stage, and metal revision 1, as a metal-only ECO on release 1.3's routed layout)
was reviewed before any work on it, from the requirements, the plan, and release
1.3's RTL, specification, interface, testbench, constraints, flow scripts,
checks and run records, by reading. The review stopped at five findings. It did
not reach the reset tree's delay, the clock tree comparison's dependence on
release 1.2's build, or whether the database refuses edits to dont_touch cells.
Each finding was checked against the RTL, the constraints and the scripts, and
the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - ``core_rst_n`` falls t ps before an edge while ``mac_valid`` and
       ``mac_ready`` are 1; the gated port falls d ps after the pin, so for
       t < d + 380 ps the MAC counts a block that the core drops. The plan timed
       the second stage's clock-to-output path, which never lowers the port.
     - high
     - The pin-to-port path through the stage's clear is measured at the slow
       corner as the entry latency, and the specification states it and the
       edges at which a transfer can still be taken and is discarded. The
       latency misses the 447.7 ps bound (pending row ``eco_entry_latency``).
     - ``make eco-timing`` on the ECO's final layout: 588.2 and 571.4 ps
       (runs eco-131 and release-131)
   * - K2
     - Taking the synchronizer's output, which ``test_mode`` ORs with the raw
       pin, gives ``core_rst_n`` a path through gates alone to the west edge,
       whose 4,000 ps budget in shift leaves a negative required time.
     - high
     - The gate takes the second stage itself, a new output ``released`` of the
       wrapper, in the RTL patch and in the ECO.
     - sign-off's slack check in shift and capture on the ECO's layout (runs
       eco-131 and release-131)
   * - K3
     - A spare gate driving the port leaves the port buffer with an open output
       and the port on a small gate.
     - medium
     - The gate drives the existing port buffer, which stays the port's driver.
     - sign-off's electrical and structure checks on the ECO's layout (runs
       eco-131 and release-131)
   * - K4
     - Moving bit 0's load to a new net leaves ``value`` on the TIELO without a
       load, so the revision check and the read fail and the netlist differs
       from the resynthesized one.
     - medium
     - The ECO gives the net ``value`` its TIEHI as driver, and the checks
       expect metal revision 1.
     - ``make revision-check`` and ``make revision-read`` on the ECO's netlists,
       reading 0x5554_5811, and 0x5554_5813 with bit 1 moved (run release-131)
   * - K5
     - The reset cases assert the reset 0.15 ns after an edge with the clock
       running, the port rule check excuses the first reset cycle and the MAC
       model records nothing in reset, so no case can fail on release 1.3.
     - low
     - The models record transfers on the handshake alone, a transfer one core
       period or more after the fall fails the run, and a new case stops
       ``core_clk`` through the reset.
     - the new case failing on release 1.3's RTL and passing on release
       1.3.1's RTL and netlists (run records, release 1.3.1)

Release 1.4 review
------------------

The release 1.4 change (release 1.3.1's function laid out afresh, with the core
reset synchronizer placed for the ready outputs' entry path, layer revision 2
and metal revision 0) was reviewed before any work on it, from the
requirements, the plan, and release 1.3.1's RTL, constraints, flow scripts, make
files, checks, specification, testbench and run records, by reading. The review
found four faults. It worked out that the target can be reached (the ports
stand 231 and 258 um from the reset pin, and the fixed arcs take about 200 ps,
which leaves about 250 ps for buffered wire). It did not reach the
synchronizer's placement, the port registers' clock window, whether the clock
tree stage's reading of the constraints by mode keeps a bound set in the flow's
settings, a gate simulation with delays, or the mutant draw. Each finding was
checked against the scripts and the constraints, and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Turning the timer's clear arcs on for repair, so that it sees the entry
       path, acts on every mode. In ``shift`` it times ``core_rst_n`` through
       the second stage's clear to the ready ports and ``pma_rst_n`` through
       the ``tx_en`` clear to the lane enables, with a required time of about
       -2.3 ns that repair cannot meet. In ``func`` it adds checks through
       every synchronizer's clear that sign-off does not make.
     - high
     - Clear arcs stay off in every repair session. Two ``func`` bounds in the
       flow's settings, 170 ps from the pin to the stage's clear pin and
       200 ps from the stage's clock through each gate to its port, hold the
       entry path near 380 ps. Clear arcs are on only in the entry check's
       own session.
     - the flow's stage reports (each bound's slack at every repair stage,
       ``shift`` and ``capture`` slack); ``make entry-check`` on the final
       layout (275.5 and 276.2 ps, layout-14)
   * - T2
     - A nested build of release 1.3.1 cannot unpack release 1.3 with
       ``git archive`` inside the checkout's tree.
     - medium
     - ``make release-1.3.1`` hands the nested make the checked build of
       ``make release-1.3``, and the patch check compares release 1.3's
       patched files with release 1.3.1's files.
     - ``make release-1.3.1`` in the release run, whose final DEF equals
       release-131's sum (e32d0fae...)
   * - T3
     - A late fall of ``core_rst_n`` leaves the first edge after it without a
       clean take-and-drop: a ready output can change inside the source's
       setup window. The timing views do not show the path.
     - medium
     - The specification and the interface state the asynchronous fall and the
       undefined handshake at that one edge. The integration notes give the
       path, the figure and why the Liberty models carry no arc for it.
     - the interface's MAC and grant port paragraphs and the integration notes,
       with the entry check's figure (layout-14)
   * - T4
     - The checks made for the metal-only ECO stay in ``make signoff`` and
       cannot pass on a fresh layout.
     - low
     - The ECO stages, the ECO's timing check and the GDS layer comparison
       move to ``make release-1.3.1``. The abstract check reads this release's
       views, and the entry check walks back from each port to find its gate.
     - ``make -n signoff`` naming no ECO target; the clean release run

Release 1.5 review
------------------

The release 1.5 change, as first proposed (credit that counts only places that
can be written now, returned as the framer reads each column, an envelope
minimum of ``min(R, 64)`` credit, the next envelope held until a closing
codeword's empty places are charged, a third stage in every reset synchronizer,
and each domain's view of another domain's reset released by that domain's own
synchronizer), was reviewed from the requirements, the plan and the change, by
working cases in cycles from the specification's timings, before the layout.
The review found nine faults. It worked the column return, the buffer order,
the floor and default of ``LEAD_WINDOW``, the line-rate throughput with
63-place envelopes, the encoder budget, and both stopped-clock resets, and found
them to hold. It did not simulate. Each finding was checked against the RTL,
and the plan was changed. The first layout of the change then missed the
utilization and standard-cell power targets, so the column return gave way to
four steps, the credit gained one queue entry and the minimum fell to
``min(R, 48)`` (specification, "Envelopes"). That final form was reviewed
afterwards (`Release 1.5 review of the final form`_).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - With a minimum of ``min(R, 64)`` alone, a codeword that lacks a few
       places waits until 63 places of the next buffer return. An idle
       channel's first envelope of 438 blocks leaves its second codeword one
       place short until about 17 columns of the first have been read, and in
       a running burst a codeword can be full only about 309 cycles after the
       framer has read the previous one's information. Both make codewords
       late by 11 to 150 cycles.
     - high
     - An envelope also opens when the credit covers the places that the
       channel's open codeword still lacks, which the splitter counts modulo
       220 as the credit charges them. One queue entry in the credit (441)
       lets a header and an even number of blocks fill both buffers.
     - ``line_rate``, cases ``busy_default``, ``busy_floor`` and ``busy_line``
       (both lanes busy, every burst on time and whole, at the default and the
       floor, MAC at its port and line rate)
   * - U2
     - The 555-cycle rule for back-to-back grants fails for the same cause: the
       new burst's first codeword waits for 16 columns of the previous burst's
       last codeword, so it must start 742 cycles after that codeword starts.
     - high
     - The fix of U1, which brings the rule back.
     - the testbench's back-to-back placement of grants in every run
   * - U3
     - With the gearbox reading the ``pma`` reset through the third stage,
       ``lane*_data`` load one more word at the first ``pma_clk`` edge of the
       reset while ``lane*_tx_en`` is already 0.
     - medium
     - The lane data flip-flops clear asynchronously with ``tx_en``.
     - ``pma_reset`` (lane data 0 between bursts)
   * - U4
     - The register file takes an address phase at the first ``hclk`` edge
       after ``hresetn`` falls, which the interface said could not happen.
     - medium
     - The interface states that ``hresetn`` acts at the second edge, and that
       a transfer taken at the first ends at the second with OKAY, undefined
       read data and a write that may or may not be done.
     - ``ahb_reset``
   * - U5
     - Registers leave reset one edge later than the documents said, so an
       access at the third edge after a release is dropped.
     - low
     - The documents give the edges: in reset through the third edge after the
       pin rises, transfers from the fourth.
     - ``ahb_reset`` and ``core_reset`` (access in the first cycle after each
       reset ends)
   * - U6
     - The change did not say which signal drives another domain's view of a
       reset. Taken from the third stage alone it never asserts with the clock
       stopped, and from the second alone it ends before the domain has left
       reset.
     - low
     - The view is the AND of the second and third stages, asserted at once
       and released by the third.
     - ``core_reset`` (stopped-clock cases)
   * - U7
     - A table write waiting in the core when ``core_rst_n`` falls can still
       be written at the first core edge, while the bus answers ERROR.
     - low
     - The interface states it: write the word again after the reset.
     - the interface's table of requests that meet
   * - U8
     - Credit can go below zero, down to -220, when a short codeword's empty
       places are taken before the framer has returned them.
     - low
     - The specification states that credit is a signed count of 12 bits.
     - ``short_bursts`` and ``grant_errors``
   * - U9
     - The lead-window sums leave out idle deletion at its limit, which adds
       40 blocks to the first codeword and lets the other channel open one
       more envelope of up to 80 places.
     - low
     - The derivations include it: 966 cycles against the floor of 1,024 and
       1,740 against the default of 2,048.
     - the derivation alone; the ``line_rate`` cases run with the idle blocks
       of the MAC model, not at the deletion limit

Release 1.5 review of the final form
------------------------------------

The final form of the release 1.5 envelope sizing (credit 441, places returned
in four steps, a minimum of ``min(R, 48)`` or the open codeword's lack, the
settle hold after a grant's end) was reviewed from the requirements, the
specification and the RTL of commit 492817e, by working cases in cycles and
checking each with short simulator runs of a copy of the testbench with three
added cases. It found three faults that lose data, all with the MAC at the
lanes' line rate, and two statements of the specification that are wrong. All
five are mended in release 1.6, whose envelope form the next section reviews,
and the cases named below cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - No.
     - Failing case
     - Severity
     - Fix proposed
   * - R1
     - MAC at the line rate, both lanes in 40,000-slot bursts, both streams at
       the idle-deletion limit of 40 a codeword. After an envelope's last
       transfer the next envelope's first transfer comes six cycles later, so
       each envelope boundary loses one of the MAC's transfer slots. At 2.47
       envelopes a codeword the two lanes need 787.4 cycles of MAC time for
       every 785.45 cycles of lane time. Lane 0 goes late after 89 codewords
       and 13,988 of 33,568 blocks are dropped.
     - high
     - Charge an envelope's places when it opens, so that the next envelope
       can open at the edge after the last transfer and no slot is lost.
   * - R2
     - MAC at the line rate, channel 1 in a 15,000-slot burst, channel 0 with
       back-to-back grants placed by the 555-cycle rule. When channel 0 gets a
       whole buffer back at once (after a short last codeword, a discard, or
       idle at 441), its next grant, due earlier, opens an envelope of 221 to
       441 places and holds the stream for 333 to 663 cycles, where
       "Envelopes" allows the running burst's codeword 331 cycles and bounds
       the other channel's envelope at 105 places. Channel 1 goes late after
       4 codewords and 11,660 of 12,540 blocks are dropped.
     - high
     - Cap an envelope at 104 blocks, and choose a channel whose grant has
       started before one whose grant has not; derive the lead window again.
   * - R3
     - Idle blocks deleted in a codeword's closing envelope can leave the
       codeword one or two places short with a credit of 2 (the lack plus the
       queue entry), below the credit of 3 that an envelope needs. The
       codeword then waits for the next buffer's first step, about 300 cycles.
       At the port rate this closed 29 of 104 codewords 300 to 309 cycles
       after the last return, within the 331-cycle budget. At the line rate a
       burst went late after 8 codewords (10,780 blocks dropped).
     - high
     - Count two queue entries in the credit (442), so that the lack plus the
       credit always reaches 3.
   * - R4
     - "Back-to-back grants" takes the new burst's buffer to be full when its
       slot frees. At the line rate "Envelopes" gives it full 200 cycles
       later, so the rule needs 755 cycles, not 555. Derived only.
     - medium
     - Derive the rule again after the fixes of R1 to R3, for the MAC at its
       port rate and at the line rate.
   * - R5
     - "Throughput" gives the MAC's demand as 0.56 blocks a cycle, which
       leaves out the deleted idles (0.66 at the deletion limit, 99.3% of the
       line rate). "Back-to-back grants" speaks of one or two places left
       waiting where "Envelopes" says one block.
     - low
     - Correct both statements.

Each of R1 to R3 has a case of ``line_rate`` that fails on the first form
and passes on the second (run records, release 1.5): ``idle_limit_line`` (R1,
both lanes in 40,000-slot bursts at the idle-deletion limit), ``refill_line``
(R2, back-to-back grants with short last codewords beside an idle-heavy
15,000-slot burst) and ``closing_line`` (R3, the same beside a default
stream). ``spacing_line`` places such grants at the restated spacing of R4.

The review found these to hold: the credit of 441 and the step sums (every
remainder completes 220), short last codewords of 1 to 219 blocks and empty
end-marker codewords, the count modulo 220 over its whole range, the settle
and choice timing, the widths of the credit and its returns, discards, each
reset alone, the lead-window sums of 966 and 1,740 cycles for a new grant's
first codeword, the encoder's 288 cycles, the 331-cycle budget (343 from the
return), the header overhead, and back-to-back grants at the port rate. It ran
only the ``line_rate``, ``short_bursts``, ``pma_reset`` and ``core_reset``
runs, and no flow, gate-level or sign-off run.

Release 1.6 review of the envelope mend
---------------------------------------

The mend of R1 to R5 was reviewed twice from the requirements, the
specification and the RTL, by working cases in cycles and running short
simulations of a copy of the testbench. The first form charged an envelope
whole at its open and let the next one open at the edge after the last
transfer, counted two queue entries in the credit, chose a started grant
first, and capped an envelope at 104 blocks while the other channel's burst
ran. The second form caps it while the other channel holds places, restates
the spacing of back-to-back grants, derives the lead window again and sets
``ENV_QUEUE_BLOCKS`` to 9. The second review found no fault that loses data.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - MAC at the line rate. Channel 1 ends a grant of four codewords and its
       next grant starts right after it on the lane; channel 0 is drained and
       its new grant's window opens 167 cycles before channel 1's last
       codeword starts. Channel 1's next grant has not started, so the cap of
       the first form does not apply, and channel 0's envelope of 441 places
       holds the stream for 658 cycles. Channel 1's next burst has no
       codeword.
     - high
     - The cap applies while the other channel holds places (credit below
       442).
     - ``line_rate``, case ``between_line``
   * - F2
     - MAC at the line rate, back-to-back grants on channel 0 placed by the
       555-cycle rule beside an idle-heavy running burst on channel 1: the
       running channel, chosen first, takes the envelope before the new
       grant's and the one between its two closing envelopes, and grant 6 is
       late (9 of 144 combinations).
     - high
     - The spacing is derived again: 606 cycles at the port rate and 914 at
       the line rate; the bench places grants by it.
     - ``line_rate``, case ``spacing_line``, and every run's placement
   * - F3
     - The bench's envelope model still expected a credit of 441 and no cap.
     - low
     - The model takes the cap and the credit of 442.
     - every run's envelope checks
   * - D1
     - The floor's sums left out that this channel is capped: 148 cycles, not
       142 (967 and 976 in place of 961 and 970).
     - low
     - Corrected; the floor of 1,024 stands.
     - the derivation
   * - D2
     - The default's running case spread the other channel's returns evenly;
       counted as whole steps it is 1,879 to 1,923, not 1,839.
     - low
     - Corrected; the default of 2,048 stands.
     - the derivation
   * - D3
     - The length, cap and last flag come from the state three edges before
       the open, which the specification did not say.
     - low
     - The specification states it; it only ever shortens an envelope.
     - the bench's window of either length
   * - D4
     - The splitter's own default of ``CREDIT_INIT`` was 456.
     - low
     - Its default is 442.
     - the RTL

The second review found these to hold: no slot lost at an envelope boundary
at the line rate, and both lanes on time at the idle-deletion limit over 18
phases; the charge one edge after the open and the choice four edges after it;
the settle hold; refunds of cut envelopes; the count modulo 220 on every
reachable input; the credit of 442 with the lack rule; the cap's last flag;
the header's position; the queue of 9 (level at most 6 in six whole runs); the
cap switching, which a channel's credit leaves only at its own open or an end
marker's empty codeword; back-to-back grants at exactly 914 cycles (196 runs)
and 606 (20 runs), all on time. It ran no flow, synthesis or sign-off, and
the encoder took 264 to 281 cycles in its runs, not the 320 that the spacings
allow for.

Release 1.6 review of the resets and the port rate
--------------------------------------------------

Release 1.5's ports were driven with two more cases that the documents allow,
at the MAC's port rate and at power-up, and the mend of the power-up case was
reviewed from the requirements, the specification and the RTL by working cases
in edges and with a handshake harness of the register file, the core side, the
reset synchronizers and a table-port stub, run in Verilator from random state.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - MAC at its port rate, ``LEAD_WINDOW`` at its floor of 1,024, about 8%
       idle blocks, channel 1 in a 30,000-slot burst and channel 0 with
       700-slot grants whose windows open at every point of channel 1's
       codeword. Channel 1's closing codeword is left one place short at a
       credit of 2, channel 0 opens an envelope of 440 places meanwhile, and
       channel 1's burst goes late (R2 and R3 at the port rate).
     - high
     - The envelope form of release 1.6 (credit of 442, the cap while the other
       channel holds places).
     - ``line_rate``, case ``port_floor``
   * - P2
     - MAC at the line rate in its strict form (a missed slot is not made up),
       16% to 24% idle blocks, both lanes in 40,000-slot bursts. A lane goes
       late after 14 to 25 codewords.
     - high
     - The envelope form of release 1.6 (R1 to R3).
     - ``line_rate``, case ``strict_line``
   * - P3
     - Power-up with the resets falling together, ``core_rst_n`` released
       after 4.1 ns and ``hresetn`` after 32.5 ns. The register file clears
       its request toggle only once it sees the core reset, after the core
       has left it, and the core takes the cleared toggle as a request for
       fields from power-up state. ``grant_ready`` rises with ``hresetn`` low.
     - high
     - The register file clears its toggles in its own reset, and the core
       follows each request while it sees that reset through a view of its
       own (specification, "Resets").
     - ``make power-up-check``
   * - H1
     - The first form of P3's mend: ``hresetn`` cuts a table write that the
       core has taken and that waits for the encoder. The cleared request
       equals the acknowledge, so the next access is issued at once and is
       answered by the cut access's late acknowledge. The next write is lost
       with an OKAY response.
     - high
     - The core ends a table access when it sees the register file's reset.
     - ``make unit-handshake``
   * - H2
     - The specification said that each acknowledge follows its request in
       the register file's reset, which held only for an idle window, and
       that the core takes only requests sent after both resets.
     - medium
     - Corrected with H1.
     - the specification
   * - H3
     - "The core holds the reset values until the register file's send" held
       only after power-up or a core reset.
     - low
     - Corrected.
     - the specification and the integration notes
   * - H4
     - The margin between the end of the core's view and the first send
       rests on an ``hclk`` period longer than three ``core_clk`` periods,
       which was not stated.
     - low
     - Stated.
     - the specification
   * - H5
     - The power-up reasoning assumes that all three resets are asserted from
       power-up, which the integration notes did not ask for.
     - low
     - The integration notes ask for it.
     - the integration notes
   * - H6
     - A lane underrun toggle cleared by a core reset can reach the core after
       a core reset of the shortest length, when the ``pma`` view's third
       stage misses an edge, and count once in ``UNDERRUN`` (reasoning only).
     - low
     - None in release 1.6. The toggle would be cleared by the ``pma`` reset
       alone. Open.
     - none
   * - P4
     - Back-to-back grants: the rule asked for is one spacing for every MAC
       rate, no weaker than 555 cycles. Release 1.6 derives 606 cycles at the
       port rate and 914 at the line rate (specification, "Back-to-back
       grants"), because the encoder, which is not preempted, may first
       finish the other channel's codeword and the running channel's capped
       envelopes are chosen first.
     - medium
     - None in release 1.6. Open.
     - ``line_rate``, case ``spacing_line`` (by 914 cycles)

The review found these to hold, by worked cases and in the harness (300 random
seeds of one to four resets, alone or overlapping, with ``core_clk`` stopped in
some core resets, and random writes and table traffic): no control toggle made
by a reset or by power-up state is taken; no send is lost, and the core's
fields equal the register file's at the end of every seed; a window request
cut by the core reset ends in ERROR with the toggles equal; at power-up the
FIFO sides, the underrun events, the wake and the handshakes ignore whatever a
domain's first edge sends. It did not run the full block with the encoder for
H1, gate-level or metastable behaviour, the ``pma`` reset in the harness, or
the ``test_mode`` paths of the new view.

Release 1.7 review of the envelope order
----------------------------------------

Release 1.6's ports were driven at the lanes' line rate with back-to-back
grants 555 to 620 cycles apart beside a long burst on the other channel. The
first form of the mend, a new order of envelopes, was reviewed from the
specification and the RTL by working cases in edges, without simulation. The
cases that this review found were mended in the RTL or the derivations, and
the ones that the testbench can reach were run there.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Back-to-back grants with the MAC at the strict line rate and 8% idle
       blocks, 566 to 612 cycles apart, beside the other channel's long burst.
       The next grant's first codeword got envelopes only where the running
       channel was no candidate, closed just after one of its codewords, and
       the encoder took that one first. The first codeword was late.
     - high
     - Envelopes go in the order remainder, closing envelope, other, and
       between two of a kind by the open codeword's due time.
     - ``line_rate``, cases ``spacing_strict`` and ``running_strict``
       (``spacing_port`` passes on release 1.6 too)
   * - L2
     - A grant that had just started, due earlier, took an envelope between a
       running codeword's closing envelope and its remainder, so the running
       codeword got two envelopes of the other channel before its close and
       its burst was late.
     - high
     - The remainder goes first, and the hold below.
     - reasoning; ``line_rate``, case ``running_strict`` keeps the long burst
       whole, but on release 1.6 it fails only through next bursts
   * - L3
     - The first form: a deletion reaches the choice six edges after its
       transfer, and the next envelope opens at the edge after the last one.
       A remainder left by idle blocks in a closing envelope's last five
       cycles was not seen, and the other channel's envelope came first, so
       L2 stayed open in that form.
     - high
     - After such an envelope the other channel waits until the deletions are
       seen (specification, "Envelopes").
     - reasoning only
   * - L4
     - The first form sized a remainder by the credit, so a remainder of a
       channel whose next step had returned could hold the stream for 159
       cycles ahead of the other channel's closing envelope.
     - medium
     - A remainder has two blocks.
     - the specification (reasoning only)
   * - L5
     - The first form's budgets left out the other channel's remainder and the
       five edges between a step and the choice that sees it, counted 47 idle
       returns where idle deletion returns at most 40 for a codeword, and gave
       one envelope's time differently in two sections.
     - medium
     - Derived again: a running codeword encoded by 899 of 907 cycles, and
       back-to-back grants on time from 547 cycles at the line rate and 448
       at the port rate.
     - the specification
   * - L6
     - Both derivations assume that a codeword's places from its earlier steps
       have been taken before its last step returns. Under the new order an
       earlier-due channel's envelopes can come first, and no bound on the
       places that a codeword still lacks at its last step is given.
     - medium
     - None. Stated as a premise in "Envelopes". Open.
     - none
   * - L7
     - The documents said "ties go to channel 0" where the RTL compares due
       times between two of a kind first.
     - low
     - Corrected in the specification and the interface.
     - the specification
   * - L8
     - The hold costs the other channel up to two transfer slots with the MAC
       at the line rate. A stream whose idle deletion in each codeword ends in
       its last transfers, at the deletion limit, needs more MAC time than the
       line rate gives.
     - low
     - None. Stated in "Throughput". Open.
     - none

The review found these to hold in the RTL: the order and the length come from
the same state of the choice pipeline; the due count follows charges, idle
deletions and refunds in both directions, and the take of a short codeword's
empty places never moves a new grant's due; the 32-bit due compare survives
the time wrap; a channel closes at most once for each codeword, so neither
starves. The lead window's floor of 1,024 and default of 2,048 still hold,
because the new order only relaxes the running channel's first place. It did
not read the framer, the encoder or the grant scheduler, and ran nothing.

Release 1.8 review of the hold
------------------------------

Release 1.7's ports were driven at the lanes' line rate and at the port rate
with idle blocks at random places, short grants on one channel beside a long
burst on the other, and every ``ENV_QUEUE_BLOCKS`` value from 8 to 24. That
found N1 to N4 in release 1.7's hold. The mended form was then reviewed from
the specification and the RTL by working cases in edges, and probed in
simulation with copies of the RTL that count the unread idle blocks and the
hold lengths, at queue sizes of 9 and 24 (N5 to N7).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - During the hold after a closing envelope only the other channel
       waited. The closing channel opened an envelope of 104 blocks that
       closed nothing, ahead of the other channel's codeword that the order
       put first, and then its closing envelopes and remainder went first by
       kind. The other lane's running burst went late after 30 codewords and
       the rest of its grant was dropped.
     - high
     - No envelope of either channel opens during the hold.
     - ``line_rate``, case ``hold_running``
   * - N2
     - The closing envelope's idle block was the codeword's 40th deletion.
       The hold required the deleter's room, which had fallen with that very
       deletion, so no hold began and the other channel's envelope came
       before the remainder.
     - medium
     - The hold follows the unread idle blocks, whatever the deleter's room.
     - ``line_rate``, case ``remainder_limit``
   * - N3
     - The codeword count showed the remainder, but the credit that it needed
       came back one edge later, so the channel was no candidate when the
       hold ended and the other channel's envelope went first.
     - medium
     - The hold lasts until the choice's candidacy has seen the last deletion.
     - ``line_rate``, case ``remainder_credit``
   * - N4
     - An idle block waited in the queue behind other entries, so its deletion
       reached the choice after the hold of six edges had ended.
     - medium
     - The splitter counts each channel's idle blocks written and not yet read
       by idle deletion, and the hold lasts while any is unread.
     - ``line_rate``, case ``remainder_queue``
   * - N5
     - A closing envelope's last transfer carried the codeword's last block
       and an idle block of the next codeword. That deletion cannot leave a
       remainder, but the hold waits for it, one edge longer, and the next
       envelope's first transfer comes 12 cycles after the last at the line
       rate, three transfer slots.
     - low
     - None. The cost is stated in "Envelopes" and "Throughput" and counted in
       the budgets.
     - the specification
   * - N6
     - A remainder whose two blocks were idle and deleted left its codeword one
       place short again, so a second hold and a second remainder followed.
       The other channel's chain took 18 cycles, the running codeword was
       encoded by 908 of 907 cycles and the back-to-back rule needed 556.
       Also true of release 1.7.
     - low
     - Idle deletion keeps the blocks of an envelope of two blocks.
     - the specification (reasoning only); the testbench's deletion model
   * - N7
     - With blocks waiting in the queue the hold lasts until the last idle
       block is read: up to 8 edges after the last transfer measured with 9
       entries and 15 with 24.
     - low
     - None. The budgets use the bound measured with 9 entries, the
       design's setting.
     - the probes (not part of the project)

The review found these to hold in the RTL: a deletion reaches the order and
the candidacy exactly at the edge at which the hold ends; the count of unread
idle blocks follows what idle deletion reads, including last blocks and idle
blocks kept at the limit, and stays below 27; a channel's trunk cannot stop
while the read count is not zero; and no hold can last without bound, since
at most two charged places wait for a buffer. In the probes, over about
13,300 envelopes at each queue size, no remainder was passed over and the
longest hold with a candidate waiting was 7 cycles with 9 entries and 14 with
24. The review did not time the new paths or read the netlists.

The controller netlist simulations and the insertion and skew script run on
the routed design. Their results, with those of every other test named here,
are in the run records.

Not reached by either review, and settled in the specification: the 32-bit
time wrap, zero- and maximum-length grants, shift-table writes while the encoder
runs, scan chain balance, capture-mode masking across domains, the LDPC parity
structure, and the skew rule for port registers.
