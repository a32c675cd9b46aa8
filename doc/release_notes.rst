Release notes
=============

Release 1.8
-----------

Release 1.8 of ``utx`` is a base-layer revision that mends the hold after a
closing envelope of release 1.7, which let a running burst go late with the
MAC at the lanes' line rate and lose the rest of its grant, and in other cases
let the other channel's envelope go before a remainder. It is laid out afresh
by the ordinary flow with the pins, pin order, outline and abstract of
releases 1.3 to 1.7, and built by ``make -k signoff`` from a clean checkout
(run release-18). You receive a new netlist, new timing views, new parasitics
and a new GDS, and the same abstract, pins and outline. It is not signed off:
the mutant draw stays below its bar, which stands in ``signoff/pending`` (see
Open items).

Changes since 1.7
~~~~~~~~~~~~~~~~~

* After an envelope that closes a codeword, no envelope of either channel
  opens until idle deletion has read every idle block of that channel and the
  choice has seen the last deletion, and, once held, while that channel's
  queue has no entry free for a header (:doc:`specification`, "Envelopes").
  Release 1.7 held only the other channel, for six edges, and only while idle
  deletion had room.
* Idle deletion keeps the blocks of an envelope of two blocks, so a remainder
  always closes its codeword (:doc:`specification`, "Idle deletion").
* A hold costs the MAC stream up to three transfer slots at the line rate. The
  running codeword is encoded by 902 of its 907 cycles, back-to-back grants
  stay on time from 555 cycles at every MAC rate (550 derived at the line
  rate, 450 at the port rate), and the lead window needs 1,018 cycles at the
  port rate and 1,959 at the line rate, within the floor of 1,024 and the
  default of 2,048. Part of the hold's length is measured in the testbench,
  not derived.
* ``ID`` reads 0x5554_5860 (layer revision 6, metal revision 0).
* The testbench gains the ``line_rate`` cases ``hold_running``,
  ``remainder_limit``, ``remainder_credit`` and ``remainder_queue``, a check
  that a remainder left by idle deletion is the next envelope of either
  channel, and ``make bench-queue-24``, which runs ``remainder_queue`` with a
  queue of 24 entries on the RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.7
     - Release 1.8
   * - every burst on time and whole beside short grants on the other channel,
       MAC at the lanes' line rate, idle blocks at random places
     - no late or cut burst
     - the long burst late in ``hold_running`` (bench-18-old)
     - passes (``line_rate``)
   * - a remainder left by idle deletion is the next envelope of either channel
     - as the specification's "Envelopes"
     - passed over in ``remainder_limit``, ``remainder_credit`` and, with 24
       queue entries, ``remainder_queue`` (bench-18-old)
     - passes (``line_rate``, ``make bench-queue-24``)
   * - running codeword's budget; back-to-back grants at the line rate
     - 907 cycles; 555 cycles
     - 899 and 547 by the derivation, 908 and 556 with a second remainder
     - 902 and 550
   * - setup at SS; hold at FF, every mode
     - 0 ps
     - +19.9 ps; +12.4 ps
     - +14.6 ps; +12.0 ps (estimates)
   * - standard-cell power at full load, SS and TT
     - not above 13.85 and 16.84 mW
     - 13.73 and 16.69 mW
     - 13.70 and 16.67 mW
   * - idle share at SS and TT
     - at most 15%
     - 13.16%, 11.43%
     - 13.18%, 11.42%
   * - SLVT share of the final layout
     - at most 25%
     - 1.43%
     - 1.81%
   * - placed utilization
     - 54%, within one point
     - 54.94%
     - 54.74%
   * - ready outputs' entry latency at SS
     - at most 447.7 ps
     - 281.2 ps, 274.6 ps
     - 354.6 ps, 351.9 ps
   * - mutants caught
     - 26 of 30
     - 24 of 30
     - 24 of 30 (open)

Release 1.8's figures come from release-18. The other targets keep within their
limits: power at full load 53.21 mW, clock insertion 274.2 ps and skew 67.0 ps
at worst, static drop 1.65% (11.5 mV), encoder 271 cycles (281 at most), grant
latency 6.2 ns (10.3 at most), and coverage 99.2% of lines and 99.0% of
branches. Synthesis gives 51,284 cells and the final layout 60,051
instances. The undefined-handshake window of a core reset's first edge grows
with the entry latency to 760.2 ps (:doc:`interface`).

Open items
~~~~~~~~~~

* The mutant draw catches 24 of 30 over all modules, against a bar of 26,
  and the run at the release bars fails on it alone. Survivors 92 and 107 of
  the control draw were not analysed.
* The hold's length with blocks waiting in the queue, which the budgets use,
  is measured in the testbench and in probes, not derived (:doc:`design_review`,
  "Release 1.8 review of the hold", N7). The running codeword's budget leaves
  5 cycles and the back-to-back rule 5 cycles by these derivations.
* The derivations of "Envelopes" and "Back-to-back grants" assume that a
  codeword's places from its earlier steps are taken before its last step,
  which is not proven (:doc:`design_review`, "Release 1.7 review of the
  envelope order", L6).
* A hold can wait for an idle block that spills into the next codeword and
  cannot leave a remainder, and costs the MAC stream up to three transfer
  slots at the line rate (N5).
* The queue path of the remainder shows only with 24 queue entries, which the
  sign-off's bench does not build.
* A lane underrun toggle cleared by a core reset of the shortest length can
  count once in ``UNDERRUN`` (H6, by reasoning only).
* The power-up check and the handshake bench run on the RTL only.
* The protocol models keep release 1.4's credit rule.
* As in release 1.7: no sign-off check through clear arcs, the SRAMs'
  typical-only views, DRC on 66 of 330 windows, LVS without devices, and
  gate-level runs without cell delays.

Release 1.7
-----------

Release 1.7 of ``utx`` is a base-layer revision that mends the order in which
release 1.6 gave envelopes to the two channels, which lost data with the MAC at
the lanes' line rate when a grant followed the previous one closely or had just
started beside the other lane's running burst. It is laid out afresh by the
ordinary flow with the pins, pin order, outline and abstract of releases 1.3 to
1.6, and built by ``make -k signoff`` from a clean checkout (run release-17).
You receive a new netlist, new timing views, new parasitics and a new GDS, and
the same abstract, pins and outline. It is not signed off: the mutant draw
stays below its bar, which stands in ``signoff/pending`` (see Open items).

Changes since 1.6
~~~~~~~~~~~~~~~~~

* The splitter gives the next envelope first to a remainder (two blocks that
  close a codeword left short by idle deletion), then to an envelope that
  closes its channel's open codeword, and between two of a kind to the channel
  whose open codeword is due first on its lane (:doc:`specification`,
  "Envelopes"). Release 1.6 served a started grant first and otherwise the
  earlier next block.
* After an envelope that closes a codeword and carried idle blocks in its last
  five cycles, the other channel waits until the sixth edge after its last
  transfer, so that a remainder is seen. With the MAC at the line rate this
  can cost the other channel two transfer slots.
* Back-to-back grants on one channel are on time when the next start is at
  least 555 cycles after the previous burst's last codeword starts on the
  lane, at every MAC rate. Release 1.6 stated 606 and 914 cycles.
* ``ID`` reads 0x5554_5850 (layer revision 5, metal revision 0).
* Repair after the clock tree uses RVT and LVT cells alone, which brings the
  SLVT share from 8.85% to 1.43% of the final layout and standard-cell power
  at SS back under its limit.
* The testbench gains the ``line_rate`` cases ``spacing_strict``,
  ``spacing_port`` and ``running_strict``, and checks every back-to-back grant
  against 555 cycles at every MAC rate. The two strict-rate cases fail on
  release 1.6's RTL with next bursts late.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.6
     - Release 1.7
   * - every burst on time and whole with grants 555 cycles or more apart,
       MAC at its port rate and at the strict line rate, beside the other
       lane's long burst
     - no late or cut burst
     - next bursts late in ``spacing_strict`` and ``running_strict``
       (bench-17-old)
     - passes (``line_rate``)
   * - setup at SS; hold at FF, every mode
     - 0 ps
     - +13.4 ps; +9.8 ps
     - +19.9 ps; +12.4 ps (estimates)
   * - standard-cell power at full load, SS and TT
     - not above 13.85 and 16.84 mW
     - 13.91 (over) and 16.62 mW
     - 13.73 and 16.69 mW
   * - idle share at SS and TT
     - at most 15%
     - 14.25%, 11.34%
     - 13.16%, 11.43%
   * - SLVT share of the final layout
     - at most 25%
     - 8.85%
     - 1.43%
   * - placed utilization
     - 54%, within one point
     - 54.68%
     - 54.94%
   * - ready outputs' entry latency at SS
     - at most 447.7 ps
     - 264.7 ps, 262.9 ps
     - 281.2 ps, 274.6 ps
   * - mutants caught
     - 26 of 30
     - 23 of 30
     - 24 of 30 (open)

Release 1.7's figures come from release-17. The other targets keep within their
limits: power at full load 53.21 mW, clock insertion 274.5 ps and skew 62.0 ps
at worst, static drop 1.64% (11.5 mV), encoder 271 cycles (281 at most), grant
latency 6.2 ns (10.3 at most), and coverage 99.2% of lines and 99.0% of
branches. Synthesis gives 51,388 cells and the final layout 60,192
instances.

Open items
~~~~~~~~~~

* The mutant draw catches 24 of 30 over all modules, against a bar of 26,
  and the run at the release bars fails on it alone. Survivor 95 of the
  control draw, a grant's codeword due time off by one cycle at its load, was
  not analysed.
* The derivations of "Envelopes" and "Back-to-back grants" assume that a
  codeword's places from its earlier steps are taken before its last step,
  which is not proven for the new order (:doc:`design_review`, "Release 1.7
  review of the envelope order", L6). The running codeword's budget leaves
  8 cycles and the back-to-back rule 8 cycles by these derivations.
* No bench case makes a long burst late on release 1.6's RTL, so the running
  burst's fault of two envelopes before its close is shown by reasoning.
* The hold after a closing envelope can cost the other channel two transfer
  slots at the line rate (L8).
* A lane underrun toggle cleared by a core reset of the shortest length can
  count once in ``UNDERRUN`` (H6, by reasoning only).
* The power-up check and the handshake bench run on the RTL only.
* The protocol models keep release 1.4's credit rule.
* As in release 1.6: no sign-off check through clear arcs, the SRAMs'
  typical-only views, DRC on 66 of 330 windows, LVS without devices, and
  gate-level runs without cell delays.

Release 1.6
-----------

Release 1.6 of ``utx`` is a base-layer revision that mends the envelope sizing
of release 1.5, which lost data with the MAC at the lanes' line rate and in
some cases at its port rate, and a power-up order in which the core took
control fields that nobody wrote. It is laid out afresh by the ordinary flow
with the pins, pin order, outline and abstract of releases 1.3 to 1.5, and
built by ``make -k signoff`` from a clean checkout (run release-16). You
receive a new netlist, new timing views, new parasitics and a new GDS, and the
same abstract, pins and outline. It is not signed off: the mutant draw stays
below its bar, which stands in ``signoff/pending``, standard-cell power at SS is
over its limit, and two other items stay open (see Open items).

Changes since 1.5
~~~~~~~~~~~~~~~~~

* Both lanes keep every burst on time and whole with the MAC at its port rate
  and at the lanes' line rate, at the floor and at the default of
  ``LEAD_WINDOW``, with idle deletion at its limit. An envelope is charged
  whole when it opens and refunded what it did not use, the next one opens at
  the edge after the last transfer, a channel's credit is 442, an envelope is
  capped at 104 blocks while the other channel holds places, and a grant whose
  burst has started is served first (:doc:`specification`, "Envelopes").
* ``ENV_QUEUE_BLOCKS`` is 9 (10 in release 1.5).
* Back-to-back grants on one channel are on time when the next start is at
  least 606 cycles (MAC at its port rate) or 914 cycles (at the line rate)
  after the previous burst's last codeword starts on the lane. Release 1.5
  stated 555 and 755.
* The core takes control fields and table or counter requests only once both
  it and the register file have left reset. After power-up ``grant_ready`` and
  ``mac_ready`` stay 0 until you set ``ENABLE``, in any order of the three
  resets. A table access that ``hresetn`` cuts is ended in the core.
* ``ID`` reads 0x5554_5840 (layer revision 4, metal revision 0).
* The testbench gains the ``line_rate`` cases ``idle_limit_line``,
  ``refill_line``, ``closing_line``, ``between_line``, ``spacing_line``,
  ``strict_line`` and ``port_floor``, a MAC model in the strict line-rate form,
  and an envelope model. ``make power-up-check`` (512 power-up states) and
  ``make unit-handshake`` are new. Each fails on release 1.5's RTL or on the
  first form of the mend.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5
     - Release 1.6
   * - every burst on time and whole, both lanes busy, MAC at its port rate
       and at the line rate (strict form), idle deletion at its limit, floor
       and default ``LEAD_WINDOW``
     - no late or cut burst
     - late bursts in the line-rate cases and ``port_floor`` (bench-16-old)
     - passes (``line_rate``)
   * - ready outputs after power-up, before ``ENABLE`` is written
     - 0
     - 1 in 84 of 512 power-up states (``make power-up-check``)
     - 0 in 512 of 512
   * - setup at SS; hold at FF, every mode
     - 0 ps
     - +24.3 ps; +12.4 ps
     - +13.4 ps; +9.8 ps (estimates)
   * - ready outputs' entry latency at SS
     - at most 447.7 ps
     - 355.9 ps, 356.3 ps
     - 264.7 ps, 262.9 ps
   * - standard-cell power at full load, SS and TT
     - not above 13.85 and 16.84 mW
     - 13.59 and 16.55 mW
     - 13.91 (over, unmet) and 16.62 mW
   * - idle share at SS and TT
     - at most 15%
     - 12.21%, 10.45%
     - 14.25%, 11.34%
   * - placed utilization
     - 54%, within one point
     - 54.81%
     - 54.68%
   * - mutants caught
     - 26 of 30
     - 23 of 30
     - 23 of 30 (open)

Release 1.6's figures come from release-16. The other targets keep within their
limits: power at full load 53.11 mW, clock insertion 266.1 ps and skew 62.9 ps
at worst, static drop 1.64%, SLVT share 8.85% of the final layout, encoder 271
cycles (282 at most), grant latency 6.2 ns (10.5 at most), and coverage 99.5%
of lines and 99.3% of branches.

Open items
~~~~~~~~~~

* Standard-cell power at full load at SS is 13.91 mW, over the 13.85 mW of
  release 1.1 that every release since 1.2 kept (13.59 mW in release 1.5). The
  SLVT cells' leakage at SS rose to 0.47 mW of it, with the final layout's SLVT
  share at 8.85% (2.60% in release 1.5); the cause of the swaps was not
  analysed.
* Back-to-back grants need 606 cycles at the port rate and 914 at the line
  rate, not one rule within 555 cycles for every MAC rate (:doc:`design_review`,
  "Release 1.6 review of the resets and the port rate", P4).
* A lane underrun toggle cleared by a core reset of the shortest length can
  count once in ``UNDERRUN`` (H6, by reasoning only).
* The mutant draw catches 23 of 30 over all modules, against a bar of 26,
  and the run at the release bars fails on it alone.
* The power-up check and the handshake bench run on the RTL only.
* The protocol models keep release 1.4's credit rule.
* As in release 1.5: no sign-off check through clear arcs, the SRAMs'
  typical-only views, DRC on 66 of 330 windows, LVS without devices, and
  gate-level runs without cell delays.

Release 1.5
-----------

Release 1.5 of ``utx`` is a base-layer revision that mends four faults of
release 1.4's RTL, laid out afresh by the ordinary flow with the pins, pin order,
outline and abstract of releases 1.3 and 1.4, and built by ``make -k signoff``
from a clean checkout (run release-15b, which rebuilt layout-15b's final DEF
byte for byte). You receive a new netlist, new timing views, new parasitics and
a new GDS, and the same abstract, pins and outline. It is not signed off: the
mutant draw stays below its bar, which stands in ``signoff/pending``, and with
the MAC at the lanes' line rate three cases still lose data (see Open items).

Changes since 1.4
~~~~~~~~~~~~~~~~~

* Both lanes keep every burst on time and whole with the MAC at its port rate,
  and in the bench's busy-lane cases at the lanes' line rate. A channel's
  credit counts only the staging places that can be written now and one queue
  entry (441), a buffer's places return in four steps as the framer reads it,
  and an envelope opens at a credit of ``min(R, 48)`` or at one that closes the
  open codeword (:doc:`specification`, "Envelopes"). Headers now take up to one place in 47 of
  a grant, where release 1.4's envelopes were up to 449 places long.
* The next grant's envelope on a channel waits until the packer has charged the
  empty places of the previous grant's last codeword.
* ``LEAD_WINDOW``'s floor is 1,024 cycles (768 in release 1.4). A write below
  1,024 stores 1,024. The default stays 2,048.
* A core reset released while ``core_clk`` is stopped keeps the lanes off, the
  FIFOs clear, ``STATUS`` bit 0 at 1 and counter and table accesses at ERROR
  until the core has run its edges and left reset. The same holds for a ``pma``
  reset with ``pma_clk`` stopped.
* Every register reads its reset through a third synchronizer stage, so each
  domain's registers reset at the second edge of its clock after the pin falls
  and leave reset at the third edge after it rises (the second and the second
  in release 1.4). An AHB access taken at the first ``hclk`` edge after
  ``hresetn`` falls ends at the second with OKAY. Transfers are taken from the
  fourth ``hclk`` edge after ``hresetn`` rises. ``mac_ready``, ``grant_ready``
  and ``laneN_tx_en`` still fall at once.
* ``laneN_data`` fall to 0 at once with ``laneN_tx_en`` on a ``pma`` reset. Their
  64 flip-flops leave the scan chains.
* ``ID`` reads 0x5554_5830 (layer revision 3, metal revision 0).
* The testbench gains the busy-lane cases of ``line_rate``, ``short_then_next``
  of ``short_bursts`` and ``stop_after_start`` of ``core_reset``, and the unit
  benches gain ``make unit-reset-race``. Each fails on release 1.4's RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
     - Release 1.5
   * - every burst on time and whole, both lanes busy, MAC at its port and
       line rate, default and floor ``LEAD_WINDOW``
     - no late or cut burst
     - late bursts (bench-r14)
     - passes (``line_rate``); three other line-rate cases fail (open)
   * - ``laneN_tx_en`` after a core reset released with ``core_clk`` stopped
     - 0 until a later grant's burst
     - 1 again while the core is still in reset (bench-r14)
     - 0 (``core_reset``)
   * - setup at SS; hold at FF, every mode
     - 0 ps
     - +36.1 ps; +9.7 ps
     - +24.3 ps; +12.4 ps (estimates)
   * - ready outputs' entry latency at SS
     - at most 447.7 ps
     - 275.5 ps, 276.2 ps
     - 355.9 ps, 356.3 ps
   * - standard-cell power at full load, SS and TT
     - not above 13.85 and 16.84 mW
     - 13.57 and 16.52 mW
     - 13.59 and 16.55 mW
   * - placed utilization
     - 54%, within one point
     - 54.59%
     - 54.81%
   * - mutants caught
     - 26 of 30
     - 23 of 30
     - 23 of 30 (open)

Release 1.5's figures come from release-15b and layout-15b. The other targets
of release 1.4's table keep within their limits: power at full load 53.08 mW,
idle share 12.21% at SS and 10.45% at TT, clock insertion 277.5 ps and skew
71.1 ps at worst, static drop 1.65%, SLVT share 2.60%, and coverage 99.9% of
lines and 99.5% of branches. Release-15, the first clean build of release 1.5,
placed at 55.02%, over the utilization target; layout-15b places without
keeping the timing-driven placement's own repairs.

Open items
~~~~~~~~~~

* With the MAC at the lanes' line rate three cases lose data
  (:doc:`design_review`, "Release 1.5 review of the final form", R1 to R3):
  an envelope boundary costs a MAC transfer slot, which idle deletion at its
  limit cannot spare, so both lanes' long bursts go late; a channel that gets a
  whole buffer back opens an envelope of up to 441 places and holds the stream
  past the other lane's running codeword's budget; and a closing codeword left
  one or two places short by idle deletion waits for the next buffer. The
  back-to-back spacing of 555 cycles does not hold at the line rate (R4).
* The mutant draw catches 23 of 30 over all modules, against a bar of 26.
* The run at the release bars (release-15b) fails on the mutant draw alone.
* The protocol models keep release 1.4's credit rule.
* As in release 1.4: no sign-off check through clear arcs, the SRAMs'
  typical-only views, DRC on 66 of 330 windows, LVS without devices, and
  gate-level runs without cell delays.

Release 1.4
-----------

Release 1.4 of ``utx`` is an all-layer revision. It is release 1.3.1's
function, laid out afresh by the ordinary flow with release 1.3's pins,
outline and abstract, and built by ``make -k signoff`` from a clean checkout
(run release-14, which rebuilt layout-14's final DEF byte for byte).
The core reset synchronizer now stands where the ready outputs' entry path
adds no wire, so the ready outputs fall within 276.2 ps of ``core_rst_n``
against the 447.7 ps bound (entry check, layout-14). You receive a new
netlist, new timing views, new parasitics and a new GDS, and the same
abstract, pins and outline. It is not signed off: the mutant draw stays below
its bar and stands in ``signoff/pending``. The entry latency no longer stands
there.

Changes since 1.3.1
~~~~~~~~~~~~~~~~~~~

* ``mac_ready`` and ``grant_ready`` fall asynchronously within 275.5 ps and
  276.2 ps of ``core_rst_n`` at SS (entry check, layout-14), against 588.2 ps
  and 571.4 ps in release 1.3.1. Both read 0 at every ``core_clk`` edge from
  the second after the fall. A source that keeps running through a core reset
  must treat its handshake at the first edge as undefined when the fall comes
  less than 681.8 ps before it (:doc:`interface`, MAC port and grant port).
* The two stages of the core reset synchronizer stand at (105.6, 53.5) um and
  (107.0, 53.5) um, between the two south staging SRAMs, FIRM from the
  floorplan on. The floorplan finds the place by query
  (:doc:`specification`, "Core reset synchronizer").
* The path from the second stage to the ready ports is timed as a one-cycle
  path. Release 1.3.1 left out its setup by an exception, which is gone. Its
  setup slack at SS in ``func`` is +126.7 ps to ``mac_ready`` and +126.0 ps to
  ``grant_ready`` (final database with its parasitics, layout-14).
* Repair holds the entry path with two ``func`` bounds, 170 ps from
  ``core_rst_n`` to the second stage's clear pin and 200 ps from the stage's
  clock through each gate to its port, and the timer's clear arcs stay off in
  every repair session. ``make entry-check`` times the whole path on the final
  layout and fails above 447.7 ps or where it finds no path.
* ``ID`` reads 0x5554_5820 (layer revision 2, metal revision 0). The RTL is
  release 1.3.1's with these two constants changed.
* No spare cell is used, and all 76 groups are complete. The views no longer
  hold ``utx_gds_layers.tsv``.
* The testbench's core reset run gains cases with ``core_clk`` stopped high,
  with the reset asserted while the clock is already stopped, and with the
  reset released while the clock is stopped and the clock restarted afterwards.
* ``make signoff`` builds release 1.3 for the pin table check and the frozen
  ports, pins, pin order and outline, then release 1.4 in ``build/flow``. It has
  no ECO stage, no ECO timing check and no GDS layer comparison. ``make
  release-1.3.1``, outside ``make signoff``, rebuilds release 1.3.1 from its own
  commit on the checked release 1.3 build, checks its final DEF against
  release-131's sum, and runs the GDS layer comparison, the ECO's timing check
  and the patch check.

The entry bounds' slack at each stage of layout-14 is given below, in ps, with
the arrival in parentheses.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_rst_n`` to the clear pin (170 ps)
     - stage to ``mac_ready`` (200 ps)
     - stage to ``grant_ready`` (200 ps)
   * - placement
     - 51.7 (125.5)
     - 25.3 (174.7)
     - 29.6 (170.4)
   * - clock tree, repaired
     - 68.7 (114.6)
     - 29.6 (170.4)
     - 32.5 (167.5)
   * - global route, repaired
     - 58.5 (124.6)
     - 45.3 (154.7)
     - 45.2 (154.8)
   * - detailed route
     - 69.2 (114.6)
     - 49.7 (150.3)
     - 49.0 (151.0)

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3.1
     - Release 1.4
   * - ready outputs at 0 from the fall of ``core_rst_n`` (entry latency, SS)
     - at most 447.7 ps
     - 588.2 ps, 571.4 ps (open)
     - 275.5 ps, 276.2 ps
   * - second stage to the ready ports, setup at SS
     - 0 ps
     - not timed (exception)
     - +126.7 ps, +126.0 ps; +126.3 ps, +125.7 ps with sign-off's parasitics
       (signoff-14)
   * - setup at SS, every mode
     - 0 ps
     - +89.5 ps (estimate)
     - flow at detailed route: +27.6 ps in ``func`` and ``capture``, +249.7 ps
       in ``shift``; +36.1 ps at sign-off (signoff-14)
   * - hold at FF, every mode
     - 0 ps
     - +10.4 ps (estimate)
     - flow at detailed route: +10.2 ps in ``func``; +9.7 ps at sign-off
       (signoff-14)
   * - complete spare groups
     - every cell within 20 um of one
     - 72 of 76
     - 76 of 76
   * - mutants caught
     - 26 of 30
     - 23 of 30
     - 23 of 30

Release 1.4's figures come from layout-14 where no other run is named. The
other targets of release 1.3.1's table (power, clock insertion and skew,
static drop, idle share, utilization, placed cells, SLVT share and coverage)
come from signoff-14 and the project's own checks on layout-14: power at full
load 53.04 mW (52.81 in release 1.3.1), standard-cell power at full load 13.57
and 16.52 mW at SS and TT (13.33 and 16.28), clock insertion 275.8 ps and skew
66.9 ps at worst (260.4 and 62.0), static drop 1.64% (1.64%), idle share 12.14%
at SS and 10.38% at TT (11.97% and 10.27%), utilization 54.59% placed and
55.90% final (54.85% and 55.94%), 59,541 placed cells (59,638), SLVT share
3.39% (3.07%), and coverage 100% of lines and 99.8% of branches (the same).

Open items
~~~~~~~~~~

* The mutant draw catches 23 of 30 over all modules, against a bar of 26.
* Sign-off makes no check through clear arcs, so the entry latency rests on the
  project's entry check alone.
* As in release 1.3.1: the SRAMs' typical-only views, DRC on 66 of 330 windows,
  LVS without devices, and gate-level runs without cell delays.

Release 1.3.1
-------------

Release 1.3.1 of ``utx`` is a metal-only ECO on release 1.3's routed layout,
made by ``make -k signoff`` from a clean checkout in run release-131
(``runs/release_1_3_1.rst``). It keeps every cell of release 1.3 in its place,
fill included, and changes metal and vias only: the GDS differs from release
1.3's on M2 to M7 and V1 to V6 and on no layer below M1, and the abstract is
byte for byte release 1.3's. You receive a new netlist, new timing views and
new parasitics. It is not signed off: the sign-off run at the release bars
fails on the mutant draw alone, and the entry latency of the ready outputs
misses its bound; both stand in ``signoff/pending``.

Changes since 1.3
~~~~~~~~~~~~~~~~~

* ``mac_ready`` and ``grant_ready`` fall within 588.2 ps of ``core_rst_n``
  (at SS), whether ``core_clk`` runs or not, and stay 0 through the reset.
  Release 1.3 held them at their last value while the clock was stopped in a
  core reset, and took a transfer at the first edge after the restart that the
  core, in reset, dropped. A transfer at the first edge after the fall, and at
  the second when the fall comes less than 140.5 ps before the first, can still
  be taken and is discarded (:doc:`interface`, MAC port).
* ``ID`` reads 0x5554_5811 (metal revision 1).
* Four spare cells are used: a NOR2x1 at each ready port's buffer, and two
  BUFx2 on the branch from the reset synchronizer. ``utx_spares.tsv`` marks
  them, and 72 groups stay complete.
* The views gain ``utx_gds_layers.tsv``, the layers that differ from release
  1.3's.
* ``make signoff`` builds release 1.3 from its own commit and checks it against
  its sum, then the ECO; it no longer builds release 1.2.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Release 1.3.1
   * - ready outputs at 0 from the fall of ``core_rst_n`` (entry latency, SS)
     - at most 447.7 ps
     - not bounded with ``core_clk`` stopped
     - 588.2 ps, 571.4 ps (open)
   * - cells added, removed, resized, moved; base layers
     - none; unchanged
     - (laid out afresh)
     - 0, 0, 0, 0; no layer below M1 changed; 14 nets rerouted
   * - power at full load
     - at most 58.0 mW
     - 52.8 mW (estimate)
     - 52.8 mW (estimate)
   * - setup at SS, every mode
     - 0 ps
     - +89.4 ps (estimate)
     - +89.5 ps (estimate)
   * - hold at FF, every mode
     - 0 ps
     - +10.4 ps (estimate)
     - +10.4 ps (estimate)
   * - clock insertion delay and skew at SS with the derate
     - 350 ps, 80 ps
     - 260.4 ps, 62.1 ps at worst
     - 260.4 ps, 62.0 ps at worst
   * - static drop per rail
     - 3%
     - 1.64% (estimate)
     - 1.64% (estimate)
   * - idle standard-cell power, share of full load
     - at most 15%
     - 12.0% at SS, 10.3% at TT
     - 12.0% at SS, 10.3% at TT
   * - grant start to the first sync-pattern bit
     - at most 16 ns
     - 10.2 ns at most over the runs
     - 10.2 ns at most over the runs
   * - encoder cycles per codeword
     - at most 320
     - 279 at most over the runs
     - 279 at most over the runs
   * - utilization, placed
     - 54%, within one point
     - 54.85%, spares included
     - 54.85% (release 1.3's placement)
   * - cells placed in the final layout (``placed_cells``)
     - about 50,000 (100,000 locked)
     - 59,638
     - 59,638
   * - SLVT share of instances
     - at most 25%
     - 3.1%
     - 3.1%
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 100% and 99.8%; 23 of 30 and 17 of 20
     - 100% and 99.8%; 23 of 30 and 17 of 20

Open items
~~~~~~~~~~

* The entry latency of the ready outputs is 588.2 ps against the plan's
  447.7 ps. The reset synchronizer stands 165 um from the ports, and a
  metal-only change has only the RVT spare gates and BUFx2 buffers to bridge
  it; five ways of driving the branch were routed and timed.
* The mutant draw catches 23 of 30 over all modules, against a bar of 26, with
  release 1.3's survivors. The changed lines drew no mutant.
* Four spare groups are no longer complete; the farthest cell is 26.24 um from
  a complete group (a figure, since the 20 um limit is the base layout's).
* As in release 1.3: the SRAMs' typical-only views, DRC on 66 of 330 windows,
  LVS without devices, and gate-level runs without cell delays.

Release 1.3
-----------

Release 1.3 of ``utx`` is the routed block of commit 9067bbd, built from a
clean checkout by ``make -k signoff`` in run release-13
(``runs/release_1_3.rst``). It adds spare cells for metal-only changes and a
revision in ``ID``, and is laid out afresh with release 1.2's pins. You receive
a new netlist, new timing views, new parasitics and a new GDS, and the same
abstract, pins and outline (the LEF is byte for byte release 1.2's). It is not
signed off: the sign-off run at the release bars fails on the mutant draw
alone, which stands in ``signoff/pending``. Every other check of the sign-off
command passes or has nothing to judge, and every check of the project's own
passes.

Changes since 1.2
~~~~~~~~~~~~~~~~~

* ``ID`` reads 0x5554_5810: bits 7:4 are the layer revision (1) and bits 3:0
  the metal revision (0). Releases 1.0 to 1.2 read 0x5554_5801. Nothing else
  that the ports or registers show changes; in :doc:`interface` only the
  ``ID`` row changed.
* Each metal revision bit comes from its own TIEHIx1 and TIELOx1, side by side
  and fixed, so that a later metal-only change can move the bit.
* 76 groups of 13 spare cells (inverters, buffer, NAND2, NOR2, XOR2, XNOR2,
  AOI22, OAI22, AO22, a plain flip-flop and a tie cell) stand FIXED over the
  rows, every cell of the block within 20 um of one. The views gain
  ``utx_spares.tsv``, and :doc:`integration` describes how a metal-only
  change uses the groups and the revision pairs.
* The spare flip-flops are sinks of the core clock trees, off the scan chains.
  The chains hold the same flip-flops in the same counts as in release 1.2,
  stitched afresh; read the order from ``utx.scan_chains``.
* ``make release-1.2`` builds release 1.2 from its own commit and checks it
  against its sum; ``make signoff`` no longer builds release 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Release 1.3
   * - power at full load
     - at most 58.0 mW
     - 53.3 mW (estimate)
     - 52.8 mW (estimate)
   * - setup at SS, every mode
     - 0 ps
     - +41.1 ps (estimate)
     - +89.4 ps (estimate)
   * - hold at FF, every mode
     - 0 ps
     - +12.4 ps (estimate)
     - +10.4 ps (estimate)
   * - clock insertion delay and skew at SS with the derate
     - 350 ps, 80 ps
     - 268.7 ps, 63.1 ps at worst
     - 260.4 ps, 62.1 ps at worst
   * - static drop per rail
     - 3%
     - 1.64% (estimate)
     - 1.64% (estimate)
   * - idle standard-cell power, share of full load
     - at most 15%
     - 11.8% at SS, 10.1% at TT
     - 12.0% at SS, 10.3% at TT
   * - grant start to the first sync-pattern bit
     - at most 16 ns
     - 10.2 ns at most over the runs
     - 10.2 ns at most over the runs
   * - encoder cycles per codeword
     - at most 320
     - 279 at most over the runs
     - 279 at most over the runs
   * - utilization, placed
     - 54%, within one point
     - 54.46%
     - 54.85%, spares included
   * - cells placed in the final layout (``placed_cells``)
     - about 50,000 (100,000 locked)
     - 59,194
     - 59,638
   * - SLVT share of instances
     - at most 25%
     - 3.2%
     - 3.1%

Open items
~~~~~~~~~~

* The mutant draw catches 23 of 30 over all modules, against a bar of 26, with
  release 1.2's survivors and numbers (``tb/README.rst``). The revision logic
  drew no mutant.
* A spare flip-flop used in a fix is on no scan chain, and the spare
  flip-flops run on the core clock only.
* Power and the SRAM timing rest on the SRAMs' typical-only views, and the
  3 mW that sign-off adds for each SRAM does not follow its activity.
* Sign-off's DRC deck ran on 66 of the die's 330 windows, and LVS traced the
  metal to the cells' pins without extracting devices, since the kit has no
  LVS deck.
* Gate-level runs and the power activity use no cell delays. The controllers'
  netlist simulation with delays is the project's own check.

Release 1.2
-----------

Release 1.2 of ``utx`` is the routed block of commit 95581d4, built from a
clean checkout by ``make -k signoff`` in run release-12
(``runs/release_1_2.rst``). It is a power release: each SRAM clock pin has its
own clock gate, and the block is laid out afresh with release 1.1's pins. You
receive a new netlist, new timing views, new parasitics and a new GDS, and the
same abstract, pins and outline (the LEF is byte for byte release 1.1's). It
is not signed off: the sign-off run at the release bars fails on the mutant
draw alone, which stands in ``signoff/pending``. Every other check of the
sign-off command passes or has nothing to judge, and every check of the
project's own passes.

Changes since 1.1
~~~~~~~~~~~~~~~~~

* Each SRAM clock pin is gated on its enable: the staging and table macros'
  clock on their chip enable, each accumulator's read and write clocks on its
  read and write enables. Every read and write happens in the same cycle as
  before, the SRAM outputs hold as before, and nothing changes at the ports or
  in the registers, in any mode. :doc:`interface` is unchanged.
* Full-load power falls from 68.3 mW to 53.3 mW (estimate): the SRAM clock
  pins take 8.2 mW instead of 23.2 mW. Standard-cell power is 16.8 mW as
  before, and the idle share 11.8% at SS.
* Each SRAM gate is fed from the head of its trunk, so that the SRAM pins meet
  the registers around them; insertion delay and skew stay as in release 1.1.
* The scan chains are stitched afresh: chains 1 to 14 hold 806 or 807
  flip-flops each (805, 806 or 812 in release 1.1). Chain 0 (``hclk``) holds 147 and chain 15 (``pma_clk``)
  174, as before. Read the chain order from ``utx.scan_chains``.
* ``make release-1.1`` still builds release 1.1 from its own commit and checks
  it against its sum.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.2
   * - power at full load
     - at most 58.0 mW for release 1.2
     - 68.3 mW (estimate)
     - 53.3 mW (estimate)
   * - setup at SS, every mode
     - 0 ps
     - +53.6 ps (estimate)
     - +41.1 ps (estimate)
   * - hold at FF, every mode
     - 0 ps
     - +10.8 ps (estimate)
     - +12.4 ps (estimate)
   * - clock insertion delay and skew at SS with the derate
     - 350 ps, 80 ps
     - 264.9 ps, 58.5 ps at worst
     - 268.7 ps, 63.1 ps at worst
   * - static drop per rail
     - 3%
     - 2.25% (estimate)
     - 1.64% (estimate)
   * - idle standard-cell power, share of full load
     - at most 15%
     - 12.1% at SS, 10.3% at TT
     - 11.8% at SS, 10.1% at TT
   * - grant start to the first sync-pattern bit
     - at most 16 ns
     - 10.2 ns at most over the runs
     - 10.2 ns at most over the runs
   * - encoder cycles per codeword
     - at most 320
     - 279 at most over the runs
     - 279 at most over the runs
   * - cells placed in the final layout (``placed_cells``)
     - about 50,000 (100,000 locked)
     - 57,846
     - 59,194
   * - SLVT share of instances
     - at most 25%
     - 3.4%
     - 3.2%

Open items
~~~~~~~~~~

* The mutant draw catches 23 of 30 over all modules, against a bar of 26, with
  the same survivors as release 1.1, renumbered (``tb/README.rst``). No
  survivor lies in the lines that release 1.2 changed. The testbench was
  locked for this release and was not changed.
* Power and the SRAM timing rest on the SRAMs' typical-only views, and the
  3 mW that sign-off adds for each SRAM does not follow its activity.
* Registers take 9.7 mW at full load; no register-level clock gate was added.
* Sign-off's DRC deck ran on 66 of the die's 330 windows, and LVS traced the
  metal to the cells' pins without extracting devices, since the kit has no
  LVS deck.
* Gate-level runs and the power activity use no cell delays. The controllers'
  netlist simulation with delays is the project's own check.

Release 1.1
-----------

Release 1.1 of ``utx`` is the routed block of commit cb166a6, built from a
clean checkout by ``make -k signoff`` in run release-11
(``runs/release_1_1.rst``). It is a functional ECO on release 1.0's layout, so
you receive a new netlist, new timing views and a new GDS, and the same
abstract, pins and outline. It is not signed off: the sign-off run at the
release bars fails on the mutant draw alone, which stands in
``signoff/pending``. Every other check of the sign-off command passes or has
nothing to judge, and every check of the project's own passes.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* No burst carries another grant's data after a forward time load, however
  many queued starts of one channel the loads pass. The framer holds one
  pending start as before, and cuts any further start: a cut grant sends
  nothing on the lane, counts once in ``LATE`` and has its data discarded,
  and later bursts carry their own grants' data without a reset. Release 1.0
  lost the third such start, and every later burst of the channel then
  carried the grant before it.
* A late burst that a ``pma`` reset aborts while its end-of-burst delimiter
  waits for room in the FIFO is discarded once. Release 1.0 counted it twice,
  so that the next grant's codewords were discarded or later bursts took
  another grant's codewords.
* A channel's grant queue holds its entries while its framer owes discards,
  so a grant may be taken later after such a case than in release 1.0.
  :doc:`specification` ("Starting a burst", "Late codewords") and
  :doc:`interface` give the new behaviour and the counts.
* The netlist has six more flip-flops (the framers' cut-start counts) in scan
  chain 9, which now holds 812 flip-flops. All other chains are unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
   * - setup at SS, every mode
     - 0 ps
     - +53.6 ps (estimate)
     - +53.6 ps (estimate)
   * - hold at FF, every mode
     - 0 ps
     - +10.8 ps (estimate)
     - +10.8 ps (estimate)
   * - clock insertion delay and skew at SS with the derate
     - 350 ps, 80 ps
     - 263.2 ps, 57.8 ps at worst
     - 264.9 ps, 58.5 ps at worst
   * - static drop per rail
     - 3%
     - 2.25% (estimate)
     - 2.25% (estimate)
   * - idle standard-cell power, share of full load
     - at most 15%
     - 12.1% at SS, 10.3% at TT
     - 12.1% at SS, 10.3% at TT
   * - grant start to the first sync-pattern bit
     - at most 16 ns
     - 10.2 ns at most over the runs
     - 10.2 ns at most over the runs
   * - encoder cycles per codeword
     - at most 320
     - 279 at most over the runs
     - 279 at most over the runs
   * - cells placed in the final layout (``placed_cells``)
     - about 50,000 (100,000 locked)
     - 57,431
     - 57,846
   * - SLVT share of instances
     - at most 25%
     - 3.3%
     - 3.4%

Open items
~~~~~~~~~~

* The mutant draw catches 23 of 30 over all modules, against a bar of 26, with
  the same survivors as release 1.0 (``tb/README.rst``). No mutant of the draw
  lies in the lines that release 1.1 changed.
* The ECO's comparison left 2,921 register cones unpatched on the evidence of
  8,192 random patterns. Sign-off's equivalence check proved the whole patched
  netlist equal to the new RTL's.
* Timing, power and static drop through the SRAMs rest on typical-only views.
* Sign-off's DRC deck ran on 66 of the die's 330 windows, and LVS traced the
  metal to the cells' pins without extracting devices, since the kit has no
  LVS deck.
* Gate-level runs and the power activity use no cell delays. The controllers'
  netlist simulation with delays is the project's own check.

Release 1.0
-----------

Release 1.0 of ``utx`` is the routed block of commit b442881, built from
a clean checkout by ``make -k signoff`` in run release-1 (``runs/closure.rst``).
It is not signed off: the sign-off run at the release bars fails on the mutant
draw alone, which stands in ``signoff/pending``. Every other check of the
sign-off command passes or has nothing to judge, and every check of the
project's own passes.

The block takes the 50G MAC's 64B/66B stream and per-wavelength grants, cuts
the stream into envelopes for two channels, encodes them with one shared
quasi-cyclic LDPC encoder into 17,280-bit codewords, and frames them into
bursts for two SerDes TX lanes at 25.78125 Gb/s. It is programmed over
AHB-Lite, and each of its three clock domains has its own clock controller for
scan shift and at-speed capture. :doc:`specification` describes it, and
:doc:`interface` gives what is seen at its ports and registers.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - setup at SS, every mode
     - 0 ps
     - +53.6 ps (estimate)
   * - hold at FF, every mode
     - 0 ps
     - +10.8 ps (estimate)
   * - clock insertion delay and skew at SS with the derate
     - 350 ps, 80 ps
     - 263.2 ps, 57.8 ps at worst
   * - static drop per rail
     - 3%
     - 2.25% (estimate)
   * - idle standard-cell power, share of full load
     - at most 15%
     - 12.1% at SS, 10.3% at TT
   * - grant start to the first sync-pattern bit
     - at most 16 ns
     - 10.2 ns at most over the runs
   * - encoder cycles per codeword
     - at most 320
     - 279 at most over the runs
   * - utilization, placed and scan-stitched
     - 54%
     - 54.1%
   * - SLVT share of instances
     - at most 25%
     - 3.3%

Figures marked as estimates rest on the SRAMs' typical-only timing and power
views. The README's table gives every figure with its run.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A burst start waits until the grant has woken its channel. A forward time
  load just after a grant was taken on an idle channel could otherwise lose the
  burst and shift every later burst of the channel by one grant.
* The splitter keeps a channel awake from the choice of an envelope to its
  end. A time load of 6 or more cycles back as the envelope was chosen could
  otherwise lose its first transfers.
* The hand-off views hold one self-contained constraints file per mode, the
  SPEF of each corner, the clock audit and the controller simulation, with a
  manifest.
* The testbench has a ``capture`` run that the netlists pass too, and
  directed cases for time loads while grants are queued and for four more
  mutants.

Open items
~~~~~~~~~~

* The mutant draw catches 23 of 30 over all modules, against a bar of 26. The
  seven survivors are either unseen at the ports by reading of the RTL, power
  only, or a 16-bit counter's saturation, so this draw allows at most 25
  (``tb/README.rst``).
* A time load that passes three queued starts of one channel loses the third
  start. Release 1.1 fixes this.
* Timing, power and static drop through the SRAMs rest on typical-only views.
* Sign-off's DRC deck ran on 66 of the die's 330 windows, and LVS traced the
  metal to the cells' pins without extracting devices, since the kit has no
  LVS deck.
* Gate-level runs and the power activity use no cell delays. The controllers'
  netlist simulation with delays is the project's own check.
