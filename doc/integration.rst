Integration notes
=================

``utx`` is delivered as one hard block for the ONU SoC. It sits between the
50G MAC and two SerDes TX lanes, and it is programmed over AHB-Lite. The ports,
registers, formats and port timing budgets are in :doc:`interface`. These notes
give what you need to place, connect, clock, reset and test the block. The
figures come from release 1.8 and its clean build and sign-off run
(release-18) that the views' manifest names (`Hand-off views`_). Release 1.8
is laid out afresh with every pin placed from the pin table, so its outline,
pins and abstract are release 1.3's, which are those of every earlier release.
Integration receives a new netlist, timing views, parasitics and GDS, and the
same abstract.

Outline and pins
----------------

The block is a 3:2 rectangle of 214.1 um by 143.6 um, with the long sides north
and south. Its core is 211.36 um by 140.67 um inside a margin of 1.35 um.
Signals use M1 to M7, and M8 and M9 hold only the supply mesh.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``mac_*``, ``grant_*``
     - M4
   * - east, north part
     - ``lane0_data``, ``lane0_tx_en``
     - M4
   * - east, middle
     - ``pma_clk``, ``pma_rst_n``
     - M4
   * - east, south part
     - ``lane1_data``, ``lane1_tx_en``
     - M4
   * - south, western 40%
     - ``hclk``, ``hresetn`` and the AHB-Lite pins
     - M5
   * - south, 44% to 48% from the west
     - ``core_clk``, ``test_clk``
     - M5
   * - south, east of 48%
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5

The pin positions are in the LEF. Route the lane pins straight east to the
SerDes, because their budget is counted to ``pma_clk`` at the block's pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Frequency
     - Insertion delay added by the block (SS, with the 5% derate)
   * - ``core_clk``
     - SoC PLL
     - 1.171875 GHz
     - 274.2 ps
   * - ``pma_clk``
     - SerDes TX PLL's word clock, asynchronous
     - 805.664 MHz
     - 159.9 ps
   * - ``hclk``
     - fabric, asynchronous
     - 250 MHz
     - 157.5 ps
   * - ``test_clk``
     - tester, shift only
     - 100 MHz
     - 269.0 ps to the core registers, 195.5 ps to the lane registers and
       149.5 ps to the register file

Each delay runs from the pin, through the domain's clock controller and trunk
gate, to the latest register (``make clock-insertion`` on release 1.8's final
layout, run release-18). The block's own port budgets already count from
the mean arrival at its registers, so balance the SoC's clock at each pin
against these delays, as the Liberty models give them. The three functional
clocks are asynchronous to each other, and the block does its own crossings.

Resets
------

Each reset may be asserted asynchronously and alone, and is released through
the block's own synchronizer. Hold ``core_rst_n`` low for at least four
``core_clk`` periods (3.4 ns), and ``core_clk`` may run or stop meanwhile. Hold
``pma_rst_n`` low for four ``pma_clk`` cycles and ``hresetn`` for four ``hclk``
cycles. No port accepts a transfer while the logic behind it is in reset.

Each domain's registers take their reset at the domain's second clock edge
after the pin falls and leave it three edges after the pin rises. The other
domains see a core or ``pma`` reset end only three of their own clock edges
after that domain has left reset. A core reset released while ``core_clk`` is
stopped therefore keeps the lanes off and ``STATUS`` bit 0 at 1 until
``core_clk`` has run again, and a ``pma`` reset released while ``pma_clk`` is
stopped lasts in the same way for the core and the register file.

Hold all three resets asserted from power-up, and release them in any order.
The core takes control fields and table or counter requests only once both it
and the register file have left reset, so after power-up it holds the reset
values (``ENABLE`` = 0) until the register file sends them, and
``grant_ready`` and ``mac_ready`` stay 0 until you set ``ENABLE``.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect in its own domain
     - Effect on the other domains
   * - ``core_rst_n``
     - Grants, envelopes, buffers, the encoder, the framers, the counters, the
       local time and the envelope position count, which restarts at 0, are
       cleared. ``mac_ready`` and ``grant_ready`` fall asynchronously within
       354.6 ps of the pin's fall and are 0 until three ``core_clk`` edges
       after the pin rises (`Ready outputs in a core reset`_). The shift table
       keeps its content.
     - A burst on a lane is cut, its ``tx_en`` falling within four ``pma_clk``
       cycles. Table and counter accesses end in an AHB ERROR until three
       ``hclk`` edges after the core has left reset. When the reset ends, the
       register file sends every control field to the core again.
   * - ``pma_rst_n``
     - ``lane0_tx_en``, ``lane1_tx_en`` and the lane data fall to 0 at once,
       even while ``pma_clk`` is stopped.
     - A burst in progress, or one that starts during the reset, is dropped and
       counted in ``ABORT``. Grants are still taken.
   * - ``hresetn``
     - The registers return to their reset values, and ``hreadyout`` is 1 and
       ``hresp`` 0 from the second ``hclk`` edge after ``hresetn`` falls. Start
       transfers from the fourth ``hclk`` cycle after ``hresetn`` rises.
     - The core keeps its control fields during the reset and takes the reset
       values (``ENABLE`` 0) when it ends, so ``grant_ready`` and ``mac_ready``
       then fall.

Ready outputs in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mac_ready`` and ``grant_ready`` fall when ``core_rst_n`` falls, whether
``core_clk`` runs or not. The path runs from the pin through the clear of the
core reset synchronizer's second stage, a two-input gate at each port that
combines the stage with the ready register (an AND2 for ``mac_ready`` and a NOR2 for ``grant_ready`` in this layout), and the
port buffer. At SS with the 5% derate it takes 354.6 ps to ``mac_ready`` and
351.9 ps to ``grant_ready`` on the final layout (entry check, release-18),
against a bound of 447.7 ps. With the 380 ps
budget and the 25.6 ps setup uncertainty, both ports read 0 at every
``core_clk`` edge that comes 760.2 ps or more after the fall, so at every edge
from the second after it. If your MAC or grant source keeps running through a
core reset, treat its handshake as undefined at the first edge after a fall
that comes less than 760.2 ps before that edge, as :doc:`interface` describes
for the MAC port.

The Liberty models carry no arc from ``core_rst_n`` to the ready outputs, and
the hand-off constraints time the ready outputs as clocked outputs only. The
views are written with the timer's clear arcs off, as sign-off times the
block, because a path through an asynchronous clear is not a timing arc of the
synchronous interface. Turning clear arcs on for the views would also add arcs
from every reset pin through every clear, such as ``pma_rst_n`` to the lane
enables. Release 1.3.1's slow model was read for this and holds no arc related
to ``core_rst_n``, and release 1.8's views are written in the same way. Budget
the reset path with the figure above, not from the models.

Start-up
--------

#. Release the three resets.
#. Load the shift table through the ``TABLE`` window.
#. Write ``LEAD_WINDOW`` and ``SP_WORDS`` if the defaults do not suit.
#. Load the local time from the MAC port with ``mac_time_load``.
#. Set ``ENABLE``. Grants and MAC blocks are then taken.

Load the table while ``ENABLE`` is 0, or accept that a codeword started during
the load uses the table as it stood at its start. The MAC may load the local
time at any point, as :doc:`interface` describes for loads while grants are
queued.

Test mode
---------

Tie ``test_mode`` to 0 in mission mode. For scan test, the procedure is:

#. With the three functional clocks running and ``test_clk`` low, set
   ``scan_en`` to 1 and then ``test_mode`` to 1. ``test_mode`` stays 1 for the
   whole test.
#. Keep ``test_clk`` low for at least 64 ns (16 ``hclk`` cycles). Each clock
   controller sees ``test_mode`` and a synchronized ``scan_en`` on its own
   functional clock and moves its mux to ``test_clk`` while its gates are
   closed.
#. Shift with ``test_clk`` at up to 100 MHz. The functional clocks may run or
   stop.
#. Stop ``test_clk`` low, set ``scan_en`` to 0, and keep ``test_clk`` low for at
   least 64 ns with the three functional clocks running. Each controller moves
   its mux back, waits eight functional cycles, and passes exactly two
   full-period functional pulses to every trunk of its domain.
#. Set ``scan_en`` to 1 again, wait 64 ns, and shift out the response while the
   next pattern shifts in.

There are 16 chains, each within one clock domain, so none needs a lockup
latch. The chains run from ``scan_in[i]`` to ``scan_out[i]``. The scan
flip-flop of this library has an inverting output, so a chain inverts the bit
at each flip-flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops each
   * - 0
     - ``hclk``
     - 147
   * - 1 to 14
     - ``core_clk``
     - 806 or 807
   * - 15
     - ``pma_clk``
     - 174

The chains are stitched afresh in each full layout. The chain order is written beside the layout as
``utx.scan_chains``. The clock
controllers' registers, the reset synchronizers and the lane outputs'
flip-flops (``tx_en`` and data) are not on the chains. ``test_mode`` bypasses
the reset synchronizers, so hold the three reset pins high during scan test.

Power
-----

The block's grid ends in an M8 and M9 mesh of 1.6 um straps at a 10.8 um
pitch, which you connect to the SoC's bumps. Sign-off fed each supply at 20
points on M9, on a 43.2 um pitch, where every fourth M9 strap of the net crosses
every fourth M8 strap of the same net, with each SRAM drawing 3 mW. The worst
static drop was then 1.64% (11.5 mV) per rail, against the 3% limit. A sparser
feed gives more drop. The feed points are listed in the sign-off
configuration's ``[power]`` table.

Spare cells and the revision
----------------------------

The block holds 76 groups of spare cells for a metal-only change, each within
20 um of every standard cell. A group is one row segment of 13 RVT cells: three
INVx1, BUFx2, NAND2x1, NOR2x1, XOR2x2, XNOR2x2, AOI22x1, OAI22x1, AO22x1, a plain
DFFHQNx1 and the TIELOx1 that ties every input of the group. Their instances
are named ``spare_gNNN_TAG`` and the tie net ``spare_gNNN_low``. No spare output
is connected. Each spare flip-flop's clock pin is on a leaf of the core clock
tree (``core_clk_occ``, ``test_clk_core`` in shift), so it clocks in every mode
and captures its tied input. The view ``utx_spares.tsv`` lists every spare cell
with its location and nets.

To use a spare in a metal-only change, take its inputs off the group's tie net
and wire them to the new logic, and connect its output. Leave the unused cells
of the group tied. A spare flip-flop used so is on no scan chain, so its
logic is not covered by the scan patterns. It runs on the core clock, so logic
of the ``pma_clk`` or ``hclk`` domain needs its flip-flops from the netlist.
The cells are FIXED, so the change moves no cell and needs only the metal and
via masks.

Release 1.6 uses no spare, so all 76 groups are complete and the column
``used`` of ``utx_spares.tsv`` is empty. Release 1.3.1 had used four spares for
the gating of the ready outputs, which releases 1.4 to 1.6 build from ordinary
cells.

Bits 3:0 of ``ID`` are the metal revision (:doc:`interface`). Each bit's net
runs from one cell of a TIEHIx1 and TIELOx1 pair, named
``u_ahb_regs.g_metal_revision[I].u_tie.u_high`` and ``...u_low``, which stand
side by side. Release 1.6 reads layer revision 4 and metal revision 0, so each
net starts at its TIELOx1. A metal-only change raises the revision by moving
the nets of the bits that change to the other cell of their pair, in binary
(metal revision 1 moves bit 0 to its TIEHIx1). The layer revision in bits 7:4
changes only with the RTL.

Estimates
---------

The nine SRAMs have only a typical timing and power view. Every setup and hold
figure of a path that starts or ends at an SRAM pin, the power figures and the
static drop therefore rest on those views and are estimates. Timing derates
the SRAMs' delays by 10% each way to cover the corners, and the static drop
takes the 3 mW per SRAM that the requirements give.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views``, with a manifest
that names the commit, the layout's stage stamps and the sign-off run that
they come from. ``make -k signoff`` writes them so. The abstract ``utx.lef``
is byte for byte release 1.3's (and that of every earlier release).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``utx.gds``
     - the merged layout
   * - ``utx.lef``
     - the abstract, with pins and obstructions
   * - ``utx.v``
     - the routed netlist, without fill, decap and tap cells
   * - ``utx_SS.spef``, ``utx_TT.spef``, ``utx_FF.spef``
     - the parasitics that sign-off timed at each corner
   * - ``utx_slow.lib``, ``utx_fast.lib``
     - timing models of the slow and the fast corner, each written in a session
       with its own corner alone and without the ports' driving cells
   * - ``sdc/utx_func.sdc``, ``sdc/utx_shift.sdc``, ``sdc/utx_capture.sdc``
     - one self-contained constraints file for each mode, with the port budgets
       as numbers and a reason beside every exception
   * - ``reports/clock_audit.log``
     - the clock audit of each mode
   * - ``reports/occ_netlist.log``
     - the controllers' netlist simulation with the routed delays
   * - ``utx_spares.tsv``
     - every spare cell with its cell, function, location, orientation, status,
       tie net and, for the flip-flops, clock net, written from the final
       layout, and the connections of each spare that a metal-only change used
   * - ``MANIFEST.txt``
     - origin and checksum of each file

Each constraints file was read in a fresh session with the netlist and each
corner's parasitics, and gave the sign-off run's worst setup and hold slack in
its mode at each corner within 2 ps (``make handoff-sdc-check``; 0.081 ps at
most in release 1.8, run release-18). The port budgets name a register of the block as their
reference pin, so read the constraints in the block's own scope. The three
SPEF files are the same, because the kit has one set of extraction rules.
