Placement of the RTL with a default queue of 10
===============================================

Three RTL changes followed the placement trial and the first mutant run, and
this run (place-3) takes the RTL of commit 7628353 through the same flow.

* ``ENV_QUEUE_BLOCKS`` now defaults to 10 in the RTL, so synthesis, the
  testbench, equivalence and sign-off all see the same design. The flow no
  longer passes the parameter.
* The reset synchronizer's test bypass is written as ``stage2 | (test_mode &
  arst_n)``. Synthesis had built the earlier ``test_mode ? arst_n : stage2``
  as a glitch-free mux whose redundant term let the raw ``pma_rst_n`` reach
  106 registers of the pma domain in func, which the crossings check of
  place-1 reported.
* The splitter selects a channel's write count with an ``if`` instead of a
  variable part-select on the left of an assignment.

The third change came from the first mutant run. With no mutant on, the
workload run failed on the RTL as it is read for mutation: lane 1 carried no
codewords at all. Simulating that reading with probes showed that channel 1's
envelope queue never received an entry, although the splitter gave channel 1
its envelopes. The reader had turned ``write_count[2*env_channel+:2] <= ...``
into a select with a negative offset, which Verilator evaluates as zero. The
RTL as written was correct in both simulators and in synthesis, so the change
only keeps the construct out of the design.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - cells at synthesis
     - 50,547 (queue of 10 passed to synthesis)
     - 49,319 (default of 10)
   * - instances placed, taps included
     - 59,741
     - 58,631
   * - utilization (cells, taps, macros)
     - 54.3%
     - 54.4%
   * - global placement overflow
     - 0.0994
     - 0.0988
   * - worst setup slack, ``core_clk_occ``, func and capture
     - +27.4 ps
     - +33.7 ps
   * - worst setup slack, ``pma_clk_occ``
     - +312.2 ps
     - +330.4 ps
   * - worst setup slack, ``hclk_occ``
     - +610.9 ps
     - +609.9 ps

The cell count fell by 1,228 between the two runs with the same queue size.
Synthesis restructures the design anew on each run, and the register file and
splitter changed in between, so the figure moves by a few percent.

Checks of this run: the flow's checks and the floorplan check passed, and the
floorplan check failed as it must on its bad case. The early sign-off run on
the placed DEF passed lock, placement, sdc (32 items), constrained (26) and
exceptions (3), which took 673 s. The placed netlist was proved equivalent to
the RTL with ``scan_en`` held at 0.

Not run here: the crossings check on this layout, clock trees and routing.
