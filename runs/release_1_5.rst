Release 1.5
===========

Release 1.5 mends four faults of release 1.4's RTL and lays the block out once
by the ordinary flow, with layer revision 3 and metal revision 0 (``ID`` reads
0x5554_5830). The bench cases that show the first three faults are recorded in
``runs/release_1_5_bench.rst``, and the unit bench of the fourth in
``runs/release_1_5_race.rst``.

Causes and mends
----------------

An envelope that filled behind its own framer held the MAC stream. The
splitter returned all 220 places of a buffer to the credit when the framer took
its codeword, and sized the next envelope with them, while the packer could
write those places only at the framer's pace. The other lane's burst then ran
dry. The credit now counts only the places that can be written now and one
queue entry (441), and a buffer's places come back in four steps as the framer
reads it. An envelope opens at a credit of ``min(R, 48)``, or at one that closes
the open codeword, which the splitter counts modulo 220. The lead window's
floor rises from 768 to 1,024 cycles.

An envelope sized before the previous short codeword closed waited for that
earlier burst, because the packer took the codeword's ``220 - b`` empty places
from the credit only when its last column left the write queue. The channel now
opens no envelope from a grant's last block or end marker until the packer's
close has charged those places (``take_last``).

A core reset released while ``core_clk`` was stopped turned a laser on. The
``pma`` and ``hclk`` domains took the end of the core reset from the pin, so the
FIFO's read side left reset with the old write pointer. Each domain's view of
the core or ``pma`` reset is now cleared by that domain's own synchronizer (its
second and third stages) and released through the view's own synchronizer, so
it ends only after the domain itself has left reset.

A reset asserted asynchronously was sampled as data by registers that it does
not reset (the framer's ``take`` against ``abort``, the register file's toggles
against their held fields). Every reset synchronizer gains a third stage
without a clear, and every register reads its domain's reset and the other
domains' views through it. The register file loads its table window fields
under the toggle's own condition, and the lane data clear asynchronously with
``tx_en``, since the gearbox now sees a ``pma`` reset only at the edge after its
fall.

The first form and the layout that replaced it
----------------------------------------------

The design review (``doc/design_review.rst``, release 1.5, U1 to U9) found that
a minimum of ``min(R, 64)`` alone made codewords late, and the splitter gained
the open codeword's count. The first layout of that form, layout-15a, returned
a buffer's places column by column, which took two divisions in each channel's
buffer control. It missed two of release 1.4's targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4 rebuilt (power-r14)
     - layout-15a (power-15a)
     - layout-15 (power-15)
   * - standard-cell power at full load, SS; TT
     - 13.57; 16.52 mW
     - 14.42; 17.25 mW
     - 13.68; 16.62 mW
   * - clock networks; registers (TT)
     - 4.83; 9.77 mW
     - 5.30; 10.00 mW
     - 4.81; 9.90 mW
   * - idle share, SS
     - 12.14%
     - 13.25%
     - 12.50%
   * - placed utilization (``make cell-mix``)
     - 54.59%
     - 55.22%
     - 55.02%
   * - synthesized area
     - 14,627.0 um2
     - 14,784.6 um2
     - 14,731.1 um2

The column return gave way to four steps (58 places at 15 columns read, 112 at
29, 166 at 43, and the rest when the information has been read), which took the
buffer control from 111.3 to 88.6 um2 (release 1.4: 76.9 um2) when each module
was synthesized alone. The credit gained one queue entry, so that a header and
an even number of blocks fill both buffers, and the minimum fell to
``min(R, 48)``, below the smallest step. Layout-15 meets the power targets.
Its placed utilization stays 0.02 point above the 55% limit: of its 104 um2 of
synthesized area above release 1.4, the buffer control takes 23, the splitter
39 and the lane data and synchronizer stages 9, and the rest comes from
mapping (a variant without the open codeword's count gave 14,740.2 um2, more
than with it). No further variant was laid out. The figure stands in
``signoff/pending``. Power-r14 rebuilt release 1.4 from its commit with the
same scripts, and gave release 1.4's recorded figures.

Layout-15b: placement without the timing-driven passes' repairs
--------------------------------------------------------------

Layout-15's second global placement weighted nets by timing and kept what its
repair passes at overflows of 0.3 and 0.18 had done: 302 um2 of buffers, sized
for the wires of a half-spread placement, after which ``repair_design`` on the
final places mended only 35 nets. Read from the placed database, the buffers
behind the scan enable's tree took 55 um2 and the rest were spread over the
logic's high-fanout nets. Placement now keeps none of those passes' changes
(``-keep_resize_below_overflow 0``), so that the passes still weight the nets and
``repair_design`` buffers once, on the final places (1,984 buffers in 727 nets).
Two other trials of the placement stage, run once each before this one (at 8
and 6 threads) and not kept, let the repairs give slack for area (placed
utilization 55.10%) and raised the price of area in the setup repair (55.15%).

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-15
     - layout-15b
   * - movable cell area after placement
     - 8,593 um2
     - 8,530 um2
   * - placed utilization (``make cell-mix``)
     - 55.02%
     - 54.81%
   * - worst setup after the placement's repair (router's estimate)
     - -26.5 ps
     - +4.1 ps
   * - router's final setup; hold
     - +14.8 ps; +29.9 ps
     - +13.5 ps; +26.0 ps
   * - final utilization; SLVT share
     - 56.55%; 3.76%
     - 56.58%; 2.60%

Ws15b is a sign-off run of layout-15b with ``--only
timing,power,placement,routing``: all 11 checks passed (setup +24.3 ps, hold
+12.4 ps, power 53.08 mW). Power-15b, the power breakdown against ws15b, gave
standard-cell power of 13.59 mW at SS and 16.55 mW at TT (limits 13.85 and
16.84), clock networks 4.82 mW and registers 9.85 mW at TT, and a total within
0.14% of ws15b's. The own checks on layout-15b gave an idle share of 12.21% at
SS and 10.45% at TT, the ready outputs' entry latency 355.9 and 356.3 ps, and
every clock within 350 ps of insertion and 80 ps of skew. Timing-15b timed the
second stage's paths to the ready outputs on layout-15b's final database with
the flow's parasitics and propagated clocks, at SS in ``func``: +232.8 ps to
``mac_ready`` and +232.1 ps to ``grant_ready``, as one-cycle paths, and +231.0
and +230.4 ps with release-15b's sign-off parasitics at SS, where the stage's
clock arrives at 241.0 ps and the ``mac_ready`` register's at 243.9 ps. The
entry check on layout-15b's placed database, with wires estimated, gave 365.7
and 361.0 ps.

Release 1.5 before and after
----------------------------

Layout-15 is ``make final`` with 8 threads in the workspace from commit
3b2f56f's RTL, and release-15 rebuilt its final DEF byte for byte (sha256
1f5f5a32...). Ws15 was a sign-off run of layout-15a without the bench, whose
checks all passed but the goals that need the bench (setup +30.4 ps, hold
+12.3 ps). Layout-15b is ``make final`` with 8 threads in the workspace from
commit 2bc03d4, and release-15b rebuilt its final DEF byte for byte (sha256
21dde2cc...). The figures of release 1.5 now come from release-15b's
recording run and own checks, and release-15's are kept beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4 (release-14)
     - release-15
     - release-15b
   * - setup at SS, worst; hold at FF, worst
     - +36.1 ps; +9.7 ps
     - +21.3 ps (``now[2]`` to ``now[31]`` of the time base); +12.2 ps
     - +24.3 ps (``win_ack`` to the register block's window state); +12.4 ps
   * - flow at detailed route, setup; hold
     - +27.6 ps; +10.2 ps
     - +14.8 ps; +29.9 ps
     - +13.5 ps; +26.0 ps
   * - power at full load
     - 53.04 mW
     - 53.15 mW
     - 53.08 mW
   * - standard-cell power at full load, SS and TT
     - 13.57, 16.52 mW
     - 13.68, 16.62 mW
     - 13.59, 16.55 mW
   * - idle share at SS and TT
     - 12.14%, 10.38%
     - 12.50%, 10.59%
     - 12.21%, 10.45%
   * - clock insertion and skew at worst
     - 275.8 ps, 66.9 ps
     - 275.4 ps, 66.9 ps
     - 277.5 ps, 71.1 ps
   * - static drop
     - 1.64%
     - 1.64% (11.5 mV)
     - 1.65% (11.5 mV)
   * - entry latency of ``mac_ready``, ``grant_ready``
     - 275.5, 276.2 ps
     - 339.1, 337.7 ps (pin to stage 135.9, clear arc 106.8)
     - 355.9, 356.3 ps (pin to stage 149.8, clear arc 103.8)
   * - grant latency, encoder cycles (bench)
     - 6.2 ns (10.2 at most), 271 (279 at most)
     - 6.2 ns (10.2 at most), 275 (279 at most)
     - 6.2 ns (10.2 at most), 275 (279 at most)
   * - utilization placed, final; SLVT share
     - 54.59%, 55.90%; 3.39%
     - 55.02% (pending), 56.55%; 3.76%
     - 54.81%, 56.58%; 2.60%
   * - synthesized, placed cells
     - 50,190; 59,541
     - 50,964; 60,950
     - 50,964; 59,694
   * - coverage; mutants
     - 100%, 99.8%; 23 of 30, 17 of 20
     - 99.9%, 99.5%; 23 of 30, 17 of 20
     - 99.9%, 99.5%; 23 of 30, 17 of 20

In release-15, setup lost 15 ps at sign-off against release 1.4, and the entry
latency 63 ps: the core reset's second stage now also drives the third stage
and the other domains' views, and its clear arc takes 106.8 ps where it took
72.8. Layout-15b's placement gave the pin's path to the stage 14 ps more (149.8
against 135.9 ps), and the clock-tree stage's skew on ``test_clk_core`` rose to
71.1 ps. All stay within their bounds. The two lines of the splitter that coverage misses are the open
codeword count's wrap below zero and above 439, which no run reaches.

The release runs
----------------

Run release-15b is ``make -k signoff`` with 8 threads in a clean clone of
commit 492817e, with an empty ``HOME`` and an empty ``build/``, from 06:49.
``make release-1.3`` rebuilt release 1.3 and its final DEF matched its sum, and
the pin table check and the frozen check passed against it. Layout-15b's final
DEF came out byte for byte (sha256 21dde2cc...). Every own check passed,
``cell-mix`` among them (54.81%). The recording run ended SIGNOFF OPEN with 27
checks passed and the mutants open (23 of 30 against 26, 17 of 20 against 14,
the same mutants caught as in release-15), and its record is
``runs/signoff.csv``:

::

    OPEN  mutants      1 of 2 items passed, 4453 s
    figures: ... synth_cells=50964 ... power_mw=53.08 ... setup_slack_ns=0.024298 hold_slack_ns=0.01238
    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

The run at the release bars followed, the first of release 1.5, and took 62
minutes. It ended SIGNOFF FAIL on the mutants alone, since a release takes no
pending row, and its record check found the recorded run's 20 figures again:

::

    FAIL  mutants      1 of 2 items passed, 3713 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL utx (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

``make -k`` then went on with the views, their timing check, the abstract check
and the power breakdown from the recorded run. The views' timing check gave 18
of 18 worst slacks within 2 ps of sign-off (0.362 ps at most), the abstract
equals release 1.3's, and the power breakdown's total lies within 0.14% of
sign-off's (53.154 against 53.080 mW), with standard-cell power of 13.59 mW at
SS and 16.55 mW at TT. Make ended with status 2, on the run at the release bars
alone. The recording run rewrote ``runs/signoff.csv`` and the pictures in the
clone, which are committed from it.

Run release-15 is ``make -k signoff`` with 8 threads in a clean clone of
commit 4aae411, with an empty ``HOME`` and an empty ``build/``, from 02:43.
``make release-1.3`` rebuilt release 1.3 and its final DEF matched its sum, and
the pin table check and the frozen check passed against it. Every own check
passed but ``cell-mix`` (55.02%). The recording run ended SIGNOFF OPEN with 27
checks passed and the mutants open (23 of 30 against 26, 17 of 20 against 14),
and its record is ``runs/signoff.csv``:

::

    OPEN  mutants      1 of 2 items passed, 4885 s
    figures: ... synth_cells=50964 ... power_mw=53.152 ... setup_slack_ns=0.021295 hold_slack_ns=0.012228
    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

The recording run took 89 minutes, twice release 1.4's, because each build of
the testbench's model now takes about 20 minutes. The run at the release bars
started at 04:54 and was stopped, by its process id, after a minute, because
it could not end within the working session, so it was not run. By reasoning
only: it judges the same checks, and the mutants, which stand open, would
fail it.
``make -k`` then went on with the views, their timing check, the abstract check
and the power breakdown from the recorded run. The views' timing check gave 18
of 18 worst slacks within 2 ps of sign-off (0.363 ps at most), the abstract
equals release 1.3's, and the power breakdown's total lies within 0.20% of
sign-off's (53.258 against 53.152 mW). Make ended with status 2, on
``cell-mix`` and on the stopped run alone. The manifest notes the clone's tree
as dirty: the recording run rewrote ``runs/signoff.csv`` and the pictures, which
are committed from the clone after it.

What was not run
----------------

* The protocol models keep the credit rule of release 1.4 and were not run on
  the new one (``doc/models.rst``).
* The final form of the envelope sizing (steps, 441, ``min(R, 48)``) was
  reviewed after release-15 (``doc/design_review.rst``, "Release 1.5 review of
  the final form"). The review ran short simulations of a copy of the testbench
  with three added cases and found three faults that lose data with the MAC at
  the lanes' line rate (R1 to R3), among them both lanes at the idle-deletion
  limit, and that the 555-cycle spacing of back-to-back grants does not hold at
  the line rate (R4). They are open in release 1.5: none is mended, and the
  project's testbench has no case for them, so release-15b's runs pass without
  them.
* No gate-level simulation with delays covers the reset paths, and the race
  bench presents the race at ``core_clk`` edges for ``pma_rst_n`` and at
  ``hclk`` edges for ``hresetn`` only.
