Pamir-UTX interface
===================

This document gives everything that is seen at the ports and registers of
``utx``, enough to verify the block from. The design and its reasons are in
:doc:`specification`. Bits are numbered from 0, and bit 0 of every lane field is
transmitted first.


Ports
-----

Every output comes straight from a register, except ``mac_ready`` and
``grant_ready``, which are also gated by the core reset (`MAC port`_).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.171875 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, low active
   * - ``pma_clk``
     - in
     - 1
     -
     - east
     - lane clock, 805.664 MHz
   * - ``pma_rst_n``
     - in
     - 1
     - async
     - east
     - lane reset, low active
   * - ``hclk``
     - in
     - 1
     -
     - south
     - AHB clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - AHB reset, low active
   * - ``test_clk``
     - in
     - 1
     -
     - south
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - south
     - 1 in shift, 0 in capture
   * - ``scan_in``
     - in
     - 16
     - ``test_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``test_clk``
     - south
     - chain outputs
   * - ``mac_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - two blocks are offered
   * - ``mac_data``
     - in
     - 132
     - ``core_clk``
     - west
     - first block on bits 65:0, second on 131:66
   * - ``mac_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - the two blocks are taken
   * - ``mac_llid``
     - out
     - 16
     - ``core_clk``
     - west
     - LLID whose blocks the MAC must offer
   * - ``mac_time_load``
     - in
     - 1
     - ``core_clk``
     - west
     - load the local time
   * - ``mac_time_value``
     - in
     - 32
     - ``core_clk``
     - west
     - value to load
   * - ``grant_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - a grant is offered
   * - ``grant_channel``
     - in
     - 1
     - ``core_clk``
     - west
     - wavelength channel, 0 or 1
   * - ``grant_start``
     - in
     - 32
     - ``core_clk``
     - west
     - start, local time in core cycles
   * - ``grant_length``
     - in
     - 16
     - ``core_clk``
     - west
     - length in block slots of 2.56 ns
   * - ``grant_llid``
     - in
     - 16
     - ``core_clk``
     - west
     - LLID
   * - ``grant_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - the grant is taken
   * - ``lane0_data``, ``lane1_data``
     - out
     - 32
     - ``pma_clk``
     - east
     - lane words
   * - ``lane0_tx_en``, ``lane1_tx_en``
     - out
     - 1
     - ``pma_clk``
     - east
     - laser enable
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - south
     - AHB-Lite slave outputs

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Drive and load
   * - ``mac_*``, ``grant_*``
     - 380 ps in and out of ``core_clk``
     - BUFx4 drive, 4 fF load
   * - ``lane*``
     - 680 ps out of ``pma_clk``
     - 4 fF load
   * - ``h*``
     - 1.6 ns in and out of ``hclk``
     - BUFx4 drive, 4 fF load
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 4 ns in and out of ``test_clk``
     - BUFx4 drive, 4 fF load
   * - clocks, resets, ``test_mode``
     - none (asynchronous or static)
     - BUFx4 drive

Budgets count from the mean clock arrival at the block's registers.


MAC port
--------

A transfer takes place in a cycle in which ``mac_valid`` and ``mac_ready`` are
both 1. It carries two blocks, ``mac_data[65:0]`` first. ``mac_llid`` shows the
LLID of the envelope being taken. ``mac_ready`` is 0 in the last cycle that
shows the old LLID and in the first cycle that shows the new one, so the MAC
sees the new LLID before the first transfer of the envelope. The MAC must offer
only blocks of the LLID on ``mac_llid``. The MAC may hold ``mac_valid`` low at
any time. ``mac_ready`` is 0 while the core is in reset and while ``ENABLE`` is
0.

When ``core_rst_n`` falls, ``mac_ready`` and ``grant_ready`` fall
asynchronously within the entry latency, whether ``core_clk`` runs or not, and
stay 0 until the reset has ended. The entry latency is 354.6 ps to
``mac_ready`` and 351.9 ps to ``grant_ready`` at the slow corner, against a
bound of 447.7 ps (entry check, release-18). With the 380 ps budget and the
25.6 ps setup uncertainty, both read 0 at any ``core_clk`` edge that comes
760.2 ps or more after the fall. That is less than one period, so both read 0
at every edge from the second after the fall, while the clock runs, after it
stops and after it restarts.

A fall less than 760.2 ps before the first edge can change ``mac_ready``
inside the MAC's setup window for that edge. If your MAC keeps running through
a core reset, treat the handshake at that one edge as undefined. The MAC may
or may not count a transfer there, and its register may go metastable. The core
is in reset at that edge and discards whatever it takes with the queues. After
``core_rst_n`` rises, both ports stay 0 through the third ``core_clk`` edge.

A block is a 66-bit vector. Bits 1:0 are the sync header (``2'b10`` for a data
block, ``2'b01`` for a control block) and bits 9:2 of a control block are its
block type. The idle block is ``{56'h0, 8'h1E, 2'b01}``. The MAC must not send a
control block of type ``8'hC3``, nor a block with the sync header ``2'b00`` or
``2'b11``. A receiver takes a trailing all-zero vector in a codeword's last
column as zero fill.

``mac_time_load`` sets the local time to ``mac_time_value`` in the next cycle,
from which it counts up by one each core cycle, wrapping at 2^32. A grant
accepted in the same cycle is checked against the time before the load, and
later grants against the new time. The MAC may load the time in any cycle,
also while grants are queued, as it does for every MPCPDU it receives. Queued
grants keep their starts. The specification (Bursts, "Starting a burst") gives
when their bursts then begin, and the one case in which a start is lost.


Grant port
----------

A grant is taken in a cycle in which ``grant_valid`` and ``grant_ready`` are
both 1. ``grant_ready`` is 1 when the core is out of reset, ``ENABLE`` is 1, both
channels' grant queues have a free entry, and no earlier grant is still being
checked, which takes at most 12 cycles. A grant offered while a queue is full
waits with ``grant_valid`` held, and is taken once an entry frees.

In a core reset, ``grant_ready`` falls asynchronously within the entry latency after the
fall of ``core_rst_n``, as ``mac_ready`` does (`MAC port`_). If your grant
source keeps running through a core reset, treat its handshake at the first
``core_clk`` edge after a fall that comes less than 760.2 ps before that edge as
undefined. From the second edge after the fall, ``grant_ready`` reads 0.

The checks of a grant, its capacity, and the burst that it produces are in the
specification (Bursts). Dropped grants are counted in ``PAST``, ``OVERLAP`` and
``SHORT``, and produce no burst. Grants of one channel are sent in the order of
their starts, which is the order of acceptance because overlapping grants are
dropped.


Lane output
-----------

Between bursts ``laneN_tx_en`` is 0 and ``laneN_data`` is 0. When ``pma_rst_n``
falls, ``laneN_tx_en`` and ``laneN_data`` fall to 0 at once, with ``pma_clk``
running or stopped. A burst is a sequence of 64-bit words, each sent as two
lane words: bits 31:0 first, then bits 63:32. ``laneN_tx_en`` is 1 exactly for
the lane words of a burst.

.. list-table::
   :header-rows: 1

   * - Part
     - Words
     - Content
   * - sync pattern
     - ``SP_WORDS``
     - ``64'h3C3C_A5A5_C3C3_5A5A`` each, not scrambled
   * - burst delimiter
     - 1
     - ``64'hB32D_9A1E_C4F7_0E85``, not scrambled
   * - codewords
     - ``4m + 42`` each
     - information columns 0 to ``m - 1`` (four words each, column bits 63:0
       first), then parity: row 1 bits 255:128 as two words, rows 2 to 11 as four
       words each; scrambled
   * - end-of-burst delimiter
     - 1
     - ``64'h4CD2_65E1_3B08_F17A``, not scrambled

Word ``j`` of a 256-bit column or row holds its bits ``64j + 63`` to ``64j``. A
parity row that the codeword never touched is sent as zeros (before
scrambling).

Scrambler
~~~~~~~~~

The codeword words of a burst are scrambled by an additive sequence that
restarts at the first bit of the burst's first codeword and runs across its
codewords. The sequence is ``p[n] = 1`` for ``n`` below 58 and
``p[n] = p[n - 39] XOR p[n - 58]`` from then on, which is the polynomial
``x^58 + x^39 + 1`` with an all-ones seed. Bit ``n`` of the burst's codeword
stream, counted from bit 0 of its first codeword word, is sent as
``data[n] XOR p[n]``.

Envelope header
~~~~~~~~~~~~~~~

Each envelope starts with a header block, which is the first block of the
envelope's place in the codeword's information.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - ``2'b01``, control block
   * - 9:2
     - ``8'hC3``, block type
   * - 25:10
     - LLID
   * - 35:26
     - length: MAC blocks in the envelope, even, not counting the header
   * - 65:36
     - position: the number of non-idle MAC blocks taken before the envelope's
       first block, modulo 2^30

Idle blocks may have been deleted from an envelope, so it can hold fewer blocks
on the lane than its length. An envelope of two blocks keeps both. A receiver finds the next envelope by its header,
and rebuilds the MAC stream of non-idle blocks from both lanes by their
positions. The blocks of a burst fill its codewords in order, 220 to a
codeword, the last codeword holding the rest.


AHB-Lite registers
------------------

The register file is an AHB-Lite slave on ``hclk``. A transfer's address phase
is taken when ``hsel``, ``htrans[1]`` and ``hready`` are 1. Only word accesses
(``hsize`` = 2, ``haddr[1:0]`` = 0) are supported, and any other size or
alignment gets an ERROR response. Registers in the ``hclk`` domain answer
without wait states. Registers in the core domain and the shift-table window
are reached through a request and acknowledge handshake and answer with wait
states, about 6 ``hclk`` cycles, longer while a table access waits for the
encoder. A table access that ``hresetn`` cuts is ended in the core. A write
that the encoder had already taken is done, and one that it had not is lost. Unmapped addresses read 0 and ignore writes,
with an OKAY response, also during a core reset. Writes to read-only registers
are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Domain
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5554_5860
     - hclk
     - block identity (bits 31:8 0x555458), layer revision (bits 7:4) and metal revision (bits 3:0)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - hclk, sent to core
     - bit 0 ``ENABLE``: accept grants and MAC blocks. Clearing ``ENABLE``
       stops only the taking of grants and MAC blocks. Grants already queued
       still begin their bursts, which are late and empty if their data was not
       taken.
   * - 0x008
     - ``LEAD_WINDOW``
     - RW
     - 2048
     - hclk, sent to core
     - bits 15:0, core cycles. A write whose bits 15:0 are below 1024 stores
       1024.
   * - 0x00C
     - ``SP_WORDS``
     - RW
     - 32
     - hclk, sent to core
     - bits 7:0, sync-pattern words. A write whose bits 7:0 are below 4 stores
       4.
   * - 0x010
     - ``STATUS``
     - RO
     - 
     - hclk
     - bit 0 core domain in reset, bit 1 ``pma`` domain in reset, bit 2 a control
       send is in flight
   * - 0x040
     - ``LATE0``
     - RO
     - 0
     - core
     - channel 0 bursts with a late codeword
   * - 0x044
     - ``LATE1``
     - RO
     - 0
     - core
     - channel 1 bursts with a late codeword
   * - 0x048
     - ``PAST``
     - RO
     - 0
     - core
     - grants dropped as in the past
   * - 0x04C
     - ``OVERLAP``
     - RO
     - 0
     - core
     - grants dropped as overlapping
   * - 0x050
     - ``SHORT``
     - RO
     - 0
     - core
     - grants dropped as too short
   * - 0x054
     - ``ABORT0``
     - RO
     - 0
     - core
     - channel 0 bursts dropped by a ``pma`` reset
   * - 0x058
     - ``ABORT1``
     - RO
     - 0
     - core
     - channel 1 bursts dropped by a ``pma`` reset
   * - 0x05C
     - ``UNDERRUN0``
     - RO
     - 0
     - core
     - lane 0 FIFO underruns
   * - 0x060
     - ``UNDERRUN1``
     - RO
     - 0
     - core
     - lane 1 FIFO underruns
   * - 0x064
     - ``CODEWORDS0``
     - RO
     - 0
     - core
     - codewords written whole towards lane 0. One that a ``pma`` reset then
       cuts at the lane is counted.
   * - 0x068
     - ``CODEWORDS1``
     - RO
     - 0
     - core
     - codewords written whole towards lane 1. One that a ``pma`` reset then
       cuts at the lane is counted.
   * - 0x06C
     - ``TABLE_SKIP``
     - RO
     - 0
     - core
     - entries processed with a row of 12 or more
   * - 0x070
     - ``ENC_MAX_CYCLES``
     - RO
     - 0
     - core
     - most core cycles any codeword took from its first staging read to its
       last accumulator write
   * - 0x400 to 0x7FC
     - ``TABLE[0..255]``
     - RW
     - undefined
     - core
     - shift-table words, address ``(offset - 0x400) / 4``

Bits outside a register's fields read 0 and ignore writes.

Each reset clears its domain's registers at the domain's second clock edge
after the pin falls. ``mac_ready`` and ``grant_ready`` fall at once on a core
reset, and ``laneN_tx_en`` and ``laneN_data`` on a ``pma`` reset. Each reset
ends three edges of the domain's clock after its pin rises, because the block
releases it through a synchronizer. Start AHB transfers no earlier than the
fourth ``hclk`` cycle after ``hresetn`` rises. The ``hclk`` domain sees the end
of a core reset three ``hclk`` edges after the core domain has left reset, so
with ``core_clk`` stopped only after it has run again. Until then ``STATUS``
bit 0 reads 1 and counter and table accesses get an ERROR response. ``STATUS``
bit 1 follows the end of a ``pma`` reset in the same way.

Counters are 16 bits wide, saturate at 0xFFFF and are cleared by the core
reset. Each control field is sent to the core after every write, after
``hresetn`` ends and after the core reset ends. A write while a send is in
flight is sent when that send completes, with the latest values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a shift-table write or read while the encoder runs
     - the access waits, with wait states on AHB, until the current codeword's
       last accumulator write; it takes priority over starting the next
       codeword, so each codeword uses the table as it stood at its start
   * - an AHB access during a core reset
     - ``hclk``-domain registers answer normally. Counter and table accesses
       get an ERROR response, as does one that was waiting when the reset
       began. A table write that gets ERROR may or may not have been written,
       so write it again after the reset.
   * - an AHB access during ``hresetn``
     - from the second ``hclk`` edge after ``hresetn`` falls, none is taken,
       ``hreadyout`` is 1 and ``hresp`` is 0. A table write whose data phase
       ``hresetn`` cuts may or may not be written, with the old word or the new
       one, so write it again.
   * - a grant while a grant queue is full
     - ``grant_ready`` is 0; the grant waits and is taken when an entry frees
   * - a MAC transfer or a grant at the first ``core_clk`` edge after
       ``core_rst_n`` falls, when the fall comes less than 760.2 ps before it
     - the handshake at that edge is undefined for the source, and whatever the
       core takes there is discarded with the queues; at a later edge both
       ready outputs read 0, with ``core_clk`` running or stopped
   * - two channels' envelopes competing for the MAC stream
     - among the channels with a free envelope-queue entry and credit for an
       envelope, the envelope goes first to one that ends a codeword lacking at
       most two places (two blocks), then to one that closes its channel's open
       codeword, and between two of a kind to the channel whose open codeword
       is due first on its lane, channel 0 on a tie. The order is judged on the
       channels' state of three edges before the open. After an envelope that
       closes a codeword, no envelope of either channel opens until idle
       deletion has read every idle block of that channel and the order has
       seen its deletions, so that a remainder they leave goes next. While
       the other channel holds staging places an envelope has at most 104
       blocks. An envelope, once open, is finished before the next opens.
   * - two framers reading the accumulator in one cycle
     - they alternate; both go ahead of the encoder, which waits a cycle
   * - a framer and a packer on one staging macro
     - the framer reads first, the packer writes in a later cycle
   * - a grant in the cycle of a time load
     - it is checked against the time before the load, and later grants against
       the new time
   * - a time load while grants are queued
     - every start keeps its value; a start that the load passes begins its
       burst at once, a start that it moves away begins later, and a burst
       that has begun goes on
   * - a time load back while a grant's envelope is being chosen
     - an envelope chosen from the lead window of the last four cycles is
       finished, and its first blocks may come before the window of the new
       time; the grant's next envelope waits for the window by the new time
   * - a control write while a send is in flight
     - the latest values are sent when that send completes
   * - a burst start on a channel whose framer is still discarding
     - the framer starts the new burst on time and goes on discarding; the new
       burst's first codeword is late if the discarded ones have not all passed
   * - a burst start while a burst runs and one start is pending, or while cut
       starts wait
     - the start is cut: nothing reaches the lane for it, and after the burst
       ahead of it has ended it counts once in ``LATE`` and its data is
       discarded; the bursts before and after it carry their own grants' data

Errors seen on the lane
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Lane output
     - Counter
   * - a grant in the past, overlapping, zero-length or too short
     - no burst
     - ``PAST``, ``OVERLAP``, ``SHORT``
   * - late data
     - the burst ends with the end-of-burst delimiter after the last codeword
       that was ready; the rest of the grant's data is dropped
     - ``LATE0``, ``LATE1``
   * - ``pma_rst_n`` during a burst
     - ``tx_en`` falls at once; the burst is dropped
     - ``ABORT0``, ``ABORT1``
   * - ``pma_rst_n`` while a late burst's end-of-burst delimiter waits
     - ``tx_en`` falls at once; only that burst's data is dropped
     - ``LATE`` and ``ABORT`` once each
   * - a start that the framer can neither begin nor hold
     - no burst for that grant
     - ``LATE0``, ``LATE1``
   * - ``core_rst_n`` during a burst
     - ``tx_en`` falls within 4 ``pma_clk`` cycles and stays 0 until a later
       grant's burst, also while ``core_clk`` is stopped; the burst is dropped
     - none (cleared)
   * - FIFO underrun in a burst
     - ``tx_en`` falls; the rest of the burst is dropped
     - ``UNDERRUN0``, ``UNDERRUN1``; the framer, which then finds room in the
       FIFO sooner, can also count the burst in ``LATE``
