Integration notes
=================

``utx`` is delivered as one hard block for the ONU SoC. It sits between the
50G MAC and two SerDes TX lanes, and it is programmed over AHB-Lite. The ports,
registers and formats are in :doc:`interface`. These notes cover what you need
to place and connect the block.

Clocks and resets
-----------------

Connect ``core_clk`` to the SoC PLL output at 1.171875 GHz, ``pma_clk`` to the
SerDes TX PLL's word clock at 805.664 MHz and ``hclk`` to the fabric clock. The
three are asynchronous to each other, and the block does its own crossings.
``test_clk`` serves scan shift only. The block's insertion delay from each clock
pin to its registers is budgeted at 320 ps at the slow corner (336 ps with the
derate), which you must allow for when you balance the SoC's clocks against the
block's port budgets.

Each reset may be asserted asynchronously and alone. The block releases it
through its own synchronizer. Hold ``core_rst_n`` low for at least four
``core_clk`` cycles, ``pma_rst_n`` for four ``pma_clk`` cycles and ``hresetn``
for four ``hclk`` cycles. Each reset ends inside the block two clock edges
after its pin rises, so start AHB transfers from the third ``hclk`` cycle after
``hresetn`` rises. ``lane0_tx_en`` and ``lane1_tx_en`` fall as soon as
``pma_rst_n`` is asserted, even without ``pma_clk``.

Start-up
--------

#. Release the three resets.
#. Load the shift table through the ``TABLE`` window.
#. Write ``LEAD_WINDOW`` and ``SP_WORDS`` if the defaults do not suit.
#. Load the local time from the MAC port with ``mac_time_load``.
#. Set ``ENABLE``. Grants and MAC blocks are then taken.

Load the table while ``ENABLE`` is 0, or accept that a codeword started during
the load uses the table as it stood at its start.

Test
----

Tie ``test_mode`` to 0 in mission mode. In scan, ``test_mode`` is 1 and
``scan_en`` selects shift (1) or capture (0). Hold ``test_clk`` low for 64 ns
after each edge of ``scan_en``, because each clock controller first
synchronizes ``scan_en`` on its functional clock and switches its mux only while
its trunk gates are closed. All three functional clocks must run during
capture. Each capture gives exactly two functional pulses in every domain.

Floorplan and power
-------------------

The block is a 3:2 rectangle of 214.1 um by 143.6 um with the long sides north
and south. MAC and grant
pins are on the west edge, lane pins on the east edge, and AHB, clock, reset,
test and scan pins on the south edge. Signals use M1 to M7. The block's power
grid ends in an M8 and M9 mesh of 1.6 um straps at a 10.8 um pitch, which you
connect to the SoC's grid at its bumps. The static drop of 2.24% was found with
the block fed at 20 points of each net on M9, on a 43.2 um pitch, with each
SRAM drawing 3 mW; a sparser feed gives more drop.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views``: the abstract LEF,
the netlist, the SPEF, the GDS, a Liberty model for the slow and one for the
fast corner, and the constraints of the three modes. Each Liberty model is
written in a session with its own corner alone, from the constraints without
the ports' driving cells, so the fast model carries the fast clock-to-output
times. The constraints count the port budgets from the mean clock arrival at
the block's registers, through the helper that the sign-off command installs
(``/opt/signoff/sdc.tcl``). Read them with that helper, or replace its two
calls by the reference pins that it picks.
