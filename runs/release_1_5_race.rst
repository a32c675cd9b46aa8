Reset race at one clock edge
============================

Each reset may be asserted asynchronously and alone (integration notes,
"Resets"). In release 1.4 the synchronizer outputs that fall at once with the
pin were also read as data by registers that they do not reset. In the framer,
``tx_start`` follows ``take`` while ``state``, ``info_owed`` and
``parity_owed`` follow ``abort``, both from ``pma_rst_in_core``. In the
register file, ``win_req`` and ``ctl_req`` toggle under ``rst_n`` while their
held fields load under a condition of their own. A fall inside the spread of
arrival times at one edge lets these registers see different values, which
zero-delay simulation never shows. Release 1.5 reads every reset through a third
synchronizer stage without a clear, so the assertion reaches the registers at
a clock edge.

How the race is presented
-------------------------

``make unit-reset-race`` builds ``reset_race_tb`` in Verilator with ten copies
of ``utx``, each with its own MAC, grant source, bus master and lane monitor.
The early copy sees the reset pin fall 1 ps before the race edge and the late
copy 1 ps after it, and no other clock rises within 3 ps of that edge. 2 ps
after the edge, each of the other eight copies takes every register that
differs between the two copies from one or the other. Only a register that read
the asserted reset at that edge can differ, so exactly those are mixed. The
register list comes from the elaborated RTL at each build. It holds every
flip-flop, latch and memory row, 552 registers and 882 rows in release 1.4 and
564 registers and 890 rows in release 1.5.

A case runs two controls (all from the late copy, all from the early copy),
each differing register alone from either copy, and 16 seeded random mixes,
half of whole registers and half of single flip-flops. A mix passes when its
ports, the control fields and table requests that reach the core, sampled in
every cycle of each clock, and all its registers at the end equal those of one
copy. The controls must hold their copies' registers in 12 checks over the
6 ns after the snapshot, and every write is read back. The two copies must run
whole themselves.

.. list-table::
   :header-rows: 1

   * - Case
     - Reset
     - Race edge
     - The copies must show
   * - framer
     - ``pma_rst_n`` during bursts on both lanes
     - the edge at which channel 0's framer takes codeword 1, 2 or 3, the edge
       after codeword 2, and channel 1's codeword 2
     - the next burst on each lane whole (1,640 and 1,100 lane words), its
       codewords counted, no ``LATE`` or ``ABORT``
   * - table
     - ``hresetn`` during a table write
     - edges 0 to 5 from the write's address phase
     - the table words written before and after read back
   * - control
     - ``hresetn`` during a ``LEAD_WINDOW`` write
     - edges 0 to 5 from the write's address phase
     - the same

Release 1.4
-----------

``make unit-reset-race-selftest`` builds the bench on release 1.4's RTL from
commit 037169f and requires it to fail. It failed in 7 of the 17 cases, in all
three kinds, with both copies whole in every case::

    framer ch0 take 2            27     72     45       0     9  FAIL
    table edge 1                  9     40     12       0     5  FAIL
    control edge 2                6     32      9       0     4  FAIL
    reset race: 17 cases, 7 failed, 0 not run, 24 s with 4 jobs

With ``tx_start`` alone from the late copy the buffers move on without the
framer, and the next burst on lane 0 is cut::

    mix 16 (differing register 14 from the late copy, 1 of 27 registers from the late copy): FAIL ...
        mix 16 run: lane 0 burst after the reset has 560 lane words, expected 1640

With ``win_req`` and some held bits from the late copy, the core writes a word
mixed from two requests to an address that is neither (77 and 200 were written)::

    mix 25: at 175592 the core sees ... table write 205 0x0008527a, ...

With ``ctl_req`` and some bits of ``ctl_lead_window`` from the late copy (3072
early, 4864 late), the core takes a window below release 1.4's floor of 768::

    mix 21: at 179857 the core sees ENABLE 0 LEAD_WINDOW 512 SP_WORDS 8 ...

Release 1.5
-----------

``make unit-reset-race-commit RACE_COMMIT=...`` runs the same cases on a
commit's RTL. In both commits run, the copies differ in exactly one register
after the edge, the third stage of the reading domain's synchronizer
(``u_pma_rst_core_sync.stage3`` in the framer cases, ``u_h_rst_sync.stage3`` in
the others), and every mix ends as one copy.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4: registers, mixes apart
     - Release 1.5 (41a16c2 and 3b2f56f): registers, mixes apart
   * - framer, channel 0, codewords 1, 2, 3
     - 24, 45 of 72; 27, 45 of 72; 25, 47 of 72
     - 1, 0 of 24 each
   * - framer, channel 0, edge after codeword 2
     - 21, 45 of 64
     - 1, 0 of 24
   * - framer, channel 1, codeword 2
     - 30, 48 of 80
     - 1, 0 of 24
   * - table, edge 1
     - 9, 12 of 40
     - 1, 0 of 24
   * - control, edge 2
     - 6, 9 of 32
     - 1, 0 of 24
   * - table and control, other edges
     - 3 to 6, none apart
     - 1, 0 of 24 each
   * - total
     - 7 of 17 cases fail
     - 17 of 17 cases pass

A build takes 3 to 4 minutes with 4 threads. The 17 cases ran in 24 s on
release 1.4 and in 11 to 12 s on release 1.5 with 4 jobs.

Not checked
-----------

* The race is presented only at ``core_clk`` edges for ``pma_rst_n`` and at
  ``hclk`` edges for ``hresetn``. A ``core_rst_n`` race, and the pma reset's
  views in the ``pma_clk`` and ``hclk`` domains, are not presented.
* A register takes one copy's value or the other's. A value that stays
  metastable past the edge is not modelled.
* With 16 random mixes a case tries few of the combinations of 20 to 30
  differing registers that release 1.4 shows.
* In 12 of the 17 cases the two copies end with equal registers in release 1.5,
  so there the end state cannot tell the copies apart. The controls' checks in
  the first 6 ns are what show that the mixing takes effect.
* In release 1.4 some mixes leave the outputs as one copy's and differ only in
  registers (a toggle's parity, queue pointers). They count as failures, since
  the outcome must be one copy's.
* The bench finds the framer's race edge from the framer's ``take`` by its
  name. The copies start from zero, and the design's assertions are counted
  against their copy without ending the run.
