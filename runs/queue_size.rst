Envelope queue size for the instance count
==========================================

The first synthesis at the default ``ENV_QUEUE_BLOCKS`` of 16 gave 55,430
cells, about 5,400 over the planned 50,000 instances. Each queue entry costs
about 900 cells across both channels (66 flip-flops per channel and their
read multiplexers), so the queue was synthesized again at the lower end of its
range and around the crossing point. Every run used the same RTL, the
functional constraints at 853.333 ps and the slow corner.

.. list-table::
   :header-rows: 1

   * - ``ENV_QUEUE_BLOCKS``
     - Cells
     - Registers
     - Buffers and ties
     - Area (um2, macros included)
     - Worst slack (ps)
   * - 8
     - 48,202
     - 11,287
     -
     - 14,346.8
     - -85.7
   * - 9
     - 49,026
     - 11,493
     -
     - 14,483.5
     - -109.3
   * - 10
     - 50,563
     - 11,699
     - 112
     - 14,676.8
     - -121.7
   * - 11
     - 51,092
     - 11,905
     -
     - 14,782.8
     - -67.6
   * - 16
     - 55,430
     - 12,935
     - 142
     - 15,418.0
     - -138.1

A setting of 10 comes nearest 50,000 instances (50,563, 50,451 logic cells
without buffers and ties). It was first passed to synthesis as a top-level
parameter, and then made the RTL's default, so that the testbench, equivalence
and sign-off see the same design (run place-3).

The worst slack is the synthesis estimate with ideal clocks and fan-out wire
loads, before any repair. Its own layout estimate met 853 ps with 1 to 3 ps to
spare in every run. The slack does not fall with the queue size, because each
run draws its cells anew.

The standard-cell area at 10 entries is 7,165 um2 before the scan swap, and
the macros take 7,512 um2. The mix is 95.9% RVT, 2.3% LVT and 1.8% SLVT by
instance count.

The throughput with a queue of 10 entries is checked by the testbench's
workload and line-rate runs, which pass with the default of 10.
