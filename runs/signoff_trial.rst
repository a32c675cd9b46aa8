Sign-off checks on the trial netlist
====================================

Two sign-off runs judge what exists before the clock trees: the function
group on the RTL and the early run on the placed DEF of run place-3 (RTL of
commit 7628353, with the testbench of commit 3d3568d and the scan run moved to
an extra bench).

Function group
--------------

``signoff run signoff/utx.toml --only lock,design,bench,mutants -j 8``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        17 of 17 items passed, 145 s
   OPEN  mutants      1 of 2 items passed, 563 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)

The control-logic draw passes with 16 of 20. The first mutant run, before the
testbench was extended, caught 15 of 30; the testbench's README lists the
survivors that remain and why each stands, and the shortfall is in the pending
list.

Early run on the placed design
------------------------------

``signoff run signoff/utx.toml --early build/flow/place/utx.def -j 4``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 13 s
           note: only taps were judged, by the rows and by the 53784 of 53784 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 652 s
           note: a set_max_delay of 32 ns is over twice the longest period, and bounds little
   PASS  sdc          32 of 32 items passed, 654 s
   PASS  constrained  26 of 26 items passed, 673 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, hresetn, pma_rst_n, scan_en
   SIGNOFF PARTIAL utx (not signed off): 5 passed

The 32 ns bound is the capture-mode limit on ``scan_en``: eight ``hclk``
cycles, the controller's wait before its first pulse. The resets and
``scan_en`` are asynchronous inputs, bounded by a maximum delay and not by a
port budget, as the constraints state.

Not run here: coverage, gate simulation, and every layout, timing and deck
check, which need the routed design.
