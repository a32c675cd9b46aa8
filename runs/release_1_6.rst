Release 1.6
===========

Release 1.6 mends the data-loss faults of release 1.5's envelope sizing with
the MAC at its port rate and at the lanes' line rate, and a power-up order in
which the core took control fields that nobody wrote. It lays the block out
once by the ordinary flow, with layer revision 4 and metal revision 0 (``ID``
reads 0x5554_5840), and keeps the pins, pin order, outline and abstract.

Causes and mends
----------------

Release 1.5 returned a buffer's places to the credit in four steps and sized an
envelope from them, but the next envelope opened six cycles after the last
transfer, a channel that got a whole buffer back could open an envelope of up
to 441 places ahead of the other lane's running codeword, and a closing
codeword left one or two places short by idle deletion waited at a credit of 2
for the next step (design review, R1 to R3). With the MAC at the line rate each
of these made a running burst late, and R2 with R3 did so at the port rate too,
at the floor of ``LEAD_WINDOW``. Release 1.6 charges a whole envelope at its
open and refunds what it did not use, opens the next one at the edge after the
last transfer, counts two queue entries in a credit of 442, caps an envelope at
104 blocks while the other channel holds places, and chooses started grants
first. ``ENV_QUEUE_BLOCKS`` is 9.

At power-up the register file cleared its request toggle only once it saw the
core reset, two or three ``hclk`` edges after ``core_rst_n`` fell. A core reset
of the documented length could end before that, and the core then took the
cleared toggle as a request for fields from power-up state. Release 1.6 clears
the toggles in the register file's own reset and lets the core see that reset
through a synchronizer of its own, while which it takes nothing. The first form
of this mend left a table access that ``hresetn`` cut running in the core, and
its late answer was taken for the next request's (design review, H1). The core
now ends such an access when it sees the register file's reset.

Tests before and after
----------------------

Run bench-16-old is the testbench of commit e04c9db, with its ``ID`` values set
back to release 1.5's, on release 1.5's RTL (commit 4aceea0), in Verilator
5.046, each line-rate case alone. Run bench-16 is the whole testbench on the
RTL of commit e04c9db in the simulator (``make bench-sim``); the testbench
before ``strict_line`` and ``port_floor`` also passed all 13 runs in Verilator
on the RTL of commit 6e5c150. The two new cases' results on release 1.5's RTL
come from the runs that added them, in Verilator and in the simulator.

.. list-table::
   :header-rows: 1

   * - Test
     - release 1.5's RTL
     - release 1.6's RTL
   * - ``line_rate``, ``idle_limit_line``
     - lane 0 late after 89 codewords (19,580 of 33,568 blocks)
     - passes
   * - ``line_rate``, ``refill_line``, ``spacing_line``
     - a first envelope of 440 and 222 blocks where the cap gives 104
     - pass
   * - ``line_rate``, ``closing_line``
     - lane 1 late after 31 codewords (6,820 of 12,540 blocks)
     - passes
   * - ``line_rate``, ``between_line``
     - lane 1's grant late with no codeword sent
     - passes
   * - ``line_rate``, ``strict_line`` (whole run; alone)
     - lane 1 late after 14 codewords; after 15, 16,031 MAC slots lost
     - passes; passes alone, 1,645 slots lost
   * - ``line_rate``, ``port_floor`` (whole run; alone)
     - lane 1 late after 13 codewords; after 57
     - passes; passes alone
   * - ``make power-up-check`` (512 power-up states)
     - 84 of 512 fail, ``grant_ready`` up with ``hresetn`` low
     - 512 of 512 pass
   * - ``make unit-handshake`` (356 runs)
     - does not build: release 1.5 has no view of the bus reset in the core;
       62 of 356 fail on the first form of the mend (commit 6e5c150)
     - 356 of 356 pass
   * - every bench run
     - fails ``line_rate``
     - 13 of 13 pass (bench-16)

The failing lines of release 1.5's RTL, from bench-16-old::

   idle_limit_line  69066.567 ns   ERROR: lane 0 burst of grant 0 (LLID 0x8101) is late: 89 codewords, 19580 blocks of a capacity of 33568
   closing_line     30167.127 ns   ERROR: lane 1 burst of grant 0 (LLID 0x0101) is late: 31 codewords, 6820 blocks of a capacity of 12540
   between_line     12274.875 ns   ERROR: lane 1 burst of grant 1 (LLID 0x4102) is late: 0 codewords, 0 blocks of a capacity of 660

The four-state reset check now releases ``core_rst_n`` first, 4.1 ns after the
fall, and expects both ready outputs at 0 after every reset. It passes on both
RTLs, so it does not show the power-up fault, whose cleared toggle an unknown
acknowledge never equals in four-state simulation. Its self-test now also fails
it on a copy whose ``ENABLE`` resets to 1.

Layouts
-------

Layout-16a is ``make gds`` with 8 threads in the workspace from the RTL of
commit 6e5c150, the first form of the power-up mend. Its router ended with
setup +6.3 ps and hold +27.9 ps, the entry check gave 334.7 ps (``mac_ready``)
and 329.8 ps (``grant_ready``), placement 54.61%, and clock insertion and skew
stayed within 350 ps and 80 ps. Ws16a, a sign-off run of it with only timing,
power, placement and routing, passed 11 checks with setup +13.4 ps, hold
+10.3 ps and 53.07 mW. The table-access mend then changed the RTL, so the
release layout is release-16's own.

Release-16 and release 1.5
--------------------------

Run release-16 is ``make -k signoff`` with 12 threads (the layout stages of
release 1.3's rebuild with 8) in a clean clone of commit e04c9db, with an
empty ``HOME`` and an empty ``build/``, from 17:11 to 20:30. ``make release-1.3``
rebuilt release 1.3 and its final DEF matched its sum, and the pin table check
and the frozen check passed against it. The flow's router ended with setup
+7.1 ps and hold +10.0 ps, and the final stage with +7.0 ps and +23.6 ps. The
final DEF's sha256 is 6a18f12e....

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.5 (release-15b)
     - release 1.6 (release-16)
   * - setup at SS, worst; hold at FF, worst
     - +24.3 ps; +12.4 ps
     - +13.4 ps (the splitter's ``stage_nonidle[0]`` to ``stage_block0[65]``);
       +9.8 ps (the grant scheduler's ``held_start[1]`` to ``held_end[4]``)
   * - power at full load
     - 53.08 mW
     - 53.11 mW
   * - standard-cell power at full load, SS and TT
     - 13.59, 16.55 mW
     - 13.91 mW (over the 13.85 mW limit), 16.62 mW
   * - idle share at SS and TT
     - 12.21%, 10.45%
     - 14.25%, 11.34%
   * - clock insertion and skew at worst
     - 277.5 ps, 71.1 ps
     - 266.1 ps, 62.9 ps
   * - static drop
     - 1.65% (11.5 mV)
     - 1.64% (11.5 mV)
   * - entry latency of ``mac_ready``, ``grant_ready``
     - 355.9, 356.3 ps
     - 264.7, 262.9 ps (pin to stage 69.7, clear arc 108.8)
   * - grant latency, encoder cycles (bench)
     - 6.2 ns (10.2 at most), 275 (279 at most)
     - 6.2 ns (10.5 at most), 271 (282 at most)
   * - utilization placed, final; SLVT share placed, final
     - 54.81%, 56.58%; 2.60% final
     - 54.68%, 56.08%; 2.58%, 8.85%
   * - synthesized, placed cells
     - 50,964; 59,694
     - 50,935; 58,515
   * - coverage; mutants
     - 99.9%, 99.5%; 23 of 30, 17 of 20
     - 99.5%, 99.3%; 23 of 30, 18 of 20

Every target that release 1.5 met is met but standard-cell power at full load
at SS, 13.91 mW against 13.85 mW (the power breakdown, which the make run
printed after the views). Of it, the SLVT cells' leakage is 0.47 mW, with the
final layout's SLVT share at 8.85% against 2.60%; the swaps that raised it
were not traced. Setup lost 10.9 ps and hold 2.6 ps,
the idle share rose by two points to 14.25% against its 15% limit, and the
final layout's SLVT share rose from 2.60% to 8.85% against 25%; their causes
were not analysed. The entry latency fell by 91 ps, because the pin's path to
the stage is 80 ps shorter in this placement. The survivors of the mutant draw
changed with the RTL: survivor 2 is in the new splitter logic and was not
analysed.

The own checks all passed but ``clock-audit``, which failed on the three stages
of ``u_h_rst_core_sync`` as belonging to no domain of its map::

    FAIL u_h_rst_core_sync.stage1$_DFF_PP0_/CLK belongs to no domain of flow/../tests/audit/clock_domains.tcl

With the view named in the core domain (commit 2ae9b7f) the audit, run by its
script on release-16's final database, printed ``CLOCK AUDIT PASS``. The other
own checks' lines::

    CELL MIX PASS (placed 54.68%, final 56.08%)
    CLOCK INSERTION PASS: 18 clocks within 350 ps insertion and 80 ps skew
    OCC SIM PASS: 774 checks on 30 probes, 5 captures
    SCAN FLUSH PASS
    IDLE POWER PASS: idle standard-cell power is at most 14.25% of full load, limit 15%
    RESET CHECK PASS
    UNIT GRANT LOCKSTEP PASS
    reset race: 17 cases, 0 failed, 0 not run
    check_floorplan: all checks passed
    REVISION CHECK PASS / REVISION READ PASS: ID 0x55545840, and 0x55545842 with bit 1 moved
    entry check: PASS, both ready outputs within 447.7 ps of the fall of core_rst_n
    POWER-UP CHECK PASS: 512 of 512 seeds

The recording run ended SIGNOFF OPEN with 27 checks passed and the mutants
open, and its record is ``runs/signoff.csv``. It ran with the pending row of
release 1.5's draw, whose survivor numbers no longer match; the row was
rewritten for this draw after the run::

    PASS  gatesim      24 of 24 items passed, 4444 s
    OPEN  mutants      1 of 2 items passed, 4638 s
    figures: ... synth_cells=50935 ... power_mw=53.11 ... setup_slack_ns=0.013365 hold_slack_ns=0.009818
    SIGNOFF OPEN utx (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

The run at the release bars followed and took 62 minutes. It ended SIGNOFF FAIL
on the mutants alone, since a release takes no pending row, and its record
check found the recorded run's 20 figures again::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL utx (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

``make -k`` then went on with the views. Their clock audit failed as the own
check had, so the views' manifest was not written in the make run. The views'
timing check gave 18 of 18 worst slacks within 2 ps of sign-off (0.465 ps at
most), the abstract equals release 1.3's, and the power breakdown's total lies
within 0.20% of sign-off's (53.217 against 53.110 mW), with standard-cell power
of 13.912 mW at SS and 16.617 mW at TT. Make ended with status 2, on
``clock-audit``, the views and the run at the release bars. In the clone, with
the domain map of commit 2ae9b7f copied in, ``make views`` then reran only the
clock audit, which passed, and wrote the manifest, which notes the tree as
dirty (the map, the record and the two pictures).

What was not run
----------------

* The power-up check and the handshake unit bench run on the RTL only, not on
  a gate-level netlist from random state.
* The whole-codeword sweep of ``port_floor`` and the 40,000-slot bursts of
  ``strict_line`` run only when each case runs alone, which the sign-off does
  not do.
* The back-to-back rule stays at 606 cycles at the port rate and 914 at the
  line rate (design review, P4), not one rule for every rate within 555.
* The underrun toggle of H6 is not mended.
* The protocol models keep release 1.4's credit rule.
