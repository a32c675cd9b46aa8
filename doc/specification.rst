Pamir-UTX specification
=======================

Pamir-UTX is the upstream transmitter of a 25G/50G-EPON ONU. It takes 64B/66B
blocks from the MAC, cuts them into envelopes for two wavelength channels,
encodes them with a quasi-cyclic LDPC code and frames them into bursts for two
SerDes TX lanes at 25.78125 Gb/s each. The block is one flat level, ``utx``, in
ASAP7, with nine SRAM macros and about 50,000 instances. Its core clock runs at
1.171875 GHz.

The formats follow the structure of IEEE Std 802.3ca-2020 (Physical Layer
Specifications and Management Parameters for 25 Gb/s and 50 Gb/s Passive
Optical Networks), clauses "Multi-Channel Reconciliation Sublayer (MCRS)" and
"Physical Coding Sublayer and Physical Media Attachment for Nx25G-EPON",
wherever this document does not fix them. Where a field
value, a code or a pattern is given here, it is this design's own and departs
from the standard. The departures are listed in `Departures from the
standard`_. What is seen at the ports and registers is specified in
:doc:`interface`. The unit boundaries inside the block are in :doc:`units`.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``core_clk``
     - SoC PLL
     - 853.333 ps
     - time base, grant scheduler, splitter, queues, packers, staging, encoder,
       framers, FIFO write sides, core register side
   * - ``pma_clk``
     - SerDes TX PLL, asynchronous
     - 1241.212 ps
     - FIFO read sides, gearboxes, lane outputs
   * - ``hclk``
     - fabric, asynchronous
     - 4.0 ns
     - AHB-Lite slave and register file
   * - ``test_clk``
     - tester
     - 10.0 ns
     - scan shift of every domain, nothing else

A lane block slot (66 bits at 25.78125 Gb/s) lasts 2.56 ns, which is exactly
three core cycles. The time base therefore counts core cycles, and a grant's
length in block slots is three core cycles per slot. One 64-bit lane word lasts
2.4824 ns, which is 32/11 core cycles, or two ``pma_clk`` cycles.

The three timing modes are ``func`` (``test_mode`` = 0), ``shift``
(``test_mode`` = 1, ``scan_en`` = 1) and ``capture`` (``test_mode`` = 1,
``scan_en`` = 0). ``test_mode`` is static in every mode.

On-chip clock controllers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each functional domain has its own on-chip clock controller (OCC). It consists
of a clock mux between the functional clock and ``test_clk``, the pulse-window
logic, and one clock gate at the head of every trunk of its domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Always-on trunk
     - Gated trunks
   * - core
     - time base, grant checks and burst starts, splitter, register side, wake
       control
     - channel 0, channel 1, encoder, grant
   * - pma
     - wake synchronizers, reset side of both FIFOs' read logic
     - lane 0, lane 1
   * - hclk
     - AHB-Lite slave and register file
     - none

The enable of each trunk gate is:

* in ``func``, the trunk's wake signal (1 for the always-on trunk), forced to 1
  while the domain's reset is asserted and, for the channel and lane trunks,
  while the other domain's reset is seen in this domain;
* in ``capture``, the controller's pulse window;
* in ``shift``, the controller's shift window.

The controller's state machine runs on the free functional clock, ahead of the
mux, and sees ``scan_en`` through a two-stage synchronizer. Its states are:

.. list-table::
   :header-rows: 1

   * - State
     - Mux selects
     - Gates
     - Leaves when
   * - ``FUNC``
     - functional clock
     - wake
     - ``test_mode`` is 1 (to ``TO_TEST``)
   * - ``TO_TEST``
     - changes to ``test_clk``
     - closed
     - four functional cycles have passed (to ``SHIFT``)
   * - ``SHIFT``
     - ``test_clk``
     - open
     - synchronized ``scan_en`` is 0 (to ``TO_FUNC``)
   * - ``TO_FUNC``
     - changes to the functional clock
     - closed
     - four functional cycles have passed (to ``WAIT``)
   * - ``WAIT``
     - functional clock
     - closed
     - four more functional cycles have passed (to ``PULSE``)
   * - ``PULSE``
     - functional clock
     - open for exactly two functional cycles
     - the second pulse has passed (to ``DONE``)
   * - ``DONE``
     - functional clock
     - closed
     - synchronized ``scan_en`` is 1 (to ``TO_TEST``)

The select changes only in ``TO_TEST`` and ``TO_FUNC``, while every gate of the
domain is closed, so the switch is glitch-free. The gates open for shift only
after the mux has selected ``test_clk``, so no functional pulse reaches a
register that is already shifting. The tester must hold ``test_clk`` low for at
least 16 functional cycles of the slowest domain (64 ns of ``hclk``) after each
edge of ``scan_en``. The controller's own registers and its synchronizers are
not on the scan chains.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM clock pin has its own clock gate inside the SRAM's wrapper: the
staging and table macros' clock on their chip enable, each accumulator's read
clock on its read enable and its write clock on its write enable. The gate is
the kit's integrated clock gate in its SLVT flavour and fifth drive strength
(``ICGx5``), behind the wrapper ``utx_macro_clock_gate``. It latches the enable
while the clock is low, so it passes exactly the edges at which the macro
samples an asserted enable. Every read and write therefore happens in the same
cycle as without the gate, and the macro's outputs hold as before between
accesses. The macros are on no scan chain, so the gate's test enable is tied
low, and in ``shift`` and ``capture`` the gates follow the same enables as in
``func``. The macro clock pins stay on their trunks' clocks in every mode.

The gate sits behind its trunk's gate, so a closed trunk closes it too. Its
clock comes from the head of its trunk, ahead of the trunk's tree: one buffer
beside the trunk gate takes the SRAM lines of that trunk, and each SRAM (an
accumulator's two gates together) has a line of one or two buffers to its gate.
The clock tree stage builds the registers' tree first and then chooses each
line's buffers so that the SRAM pin arrives at the mean arrival of its trunk's
registers, at the slow corner. The tree is thus balanced at the SRAM pins, not
at the gates' clock pins, and the gate's delay lies inside the SRAM's branch.

Clock path budget
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, before the 5% derate
     - Budget
   * - port to the controller's mux, on M6 and M7 with a non-default rule
     - 50 ps
   * - controller mux
     - 25 ps
   * - trunk clock gate
     - 35 ps
   * - trunk and leaf tree, or an SRAM's branch: head buffer, line buffers,
       wire and the SRAM clock gate (about 45 ps into the 25 fF pin)
     - 210 ps
   * - total
     - 320 ps

With the 5% late derate the total is 336 ps, against the 350 ps limit on
insertion delay. The SRAM branch has the same budget as the registers' tree,
since the SRAM pin is balanced with the registers. Skew within each domain must stay under 80 ps. Both limits
apply to every clock in every mode in which it reaches registers. Clock
buffers are LVT or SLVT and use M5 and above. ``test_clk`` has its own line from
its pin to each of the three muxes.


Data path
---------

The MAC delivers two 66-bit blocks per transfer on ``mac_data``. Grants arrive
on their own port and wait in a four-entry grant queue per channel. The units
are listed in data-flow order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Trunk
     - Function
   * - time base
     - 1
     - always-on
     - 32-bit local time in core cycles, loaded from the MAC port
   * - grant scheduler
     - 1
     - always-on, grant
     - checks and queues grants, computes each grant's block capacity, opens
       lead windows, starts bursts
   * - envelope splitter
     - 1
     - always-on
     - cuts the MAC stream into envelopes with headers and gives each to a
       channel; drives ``mac_llid``
   * - envelope queue
     - 2
     - channel
     - ``ENV_QUEUE_BLOCKS`` entries (default 9, 8 to 24), flip-flops
   * - idle deletion
     - 2
     - channel
     - deletes idle blocks, up to 40 for each codeword
   * - packer
     - 2
     - channel
     - packs up to 220 blocks into 256-bit columns and writes them into staging
   * - buffer control and staging port
     - 2
     - channel
     - owns the states of the two staging buffers and their accumulator slots
   * - staging
     - 2
     - channel
     - two fakeram7_64x256 for each channel, used as a double buffer
   * - LDPC encoder
     - 1
     - encoder
     - shift table, column register, rotator and accumulator, shared by both
       channels, earliest deadline first
   * - framer
     - 2
     - channel
     - sync pattern, burst delimiter, codewords, end-of-burst delimiter,
       scrambling, 64-bit words
   * - asynchronous FIFO
     - 2
     - channel, lane
     - 8 words of 64 bits and two flags, Gray pointers
   * - gearbox
     - 2
     - lane
     - 64 to 32 bits, registered lane outputs
   * - register file
     - 1
     - hclk, always-on core
     - control, status, counters, and the shift-table window

Throughput
~~~~~~~~~~

A full codeword carries 220 blocks (14,520 bits) and 72 zero bits as 57
information columns of 256 bits, and 2,688 parity bits. It occupies 17,280 bits,
270 words of 64 bits, 670.25 ns or 785.45 core cycles on its lane. Both lanes at
full rate need one codeword every 392.7 core cycles, and 0.56 blocks per core
cycle from the MAC, or 0.66 when 40 idle blocks are deleted from each codeword,
99.3% of the lanes' line rate. The MAC can deliver two blocks per cycle. With
the MAC at the lanes' line rate no envelope boundary costs a transfer slot
(`Envelopes`_), so the two lanes need 780 of every 785.45 cycles of the MAC's
time at the deletion limit, whatever the number of envelopes. The one
exception is the hold after a closing envelope whose last transfers carried
idle blocks (`Envelopes`_), during which no envelope opens, and which costs
the MAC stream up to three transfer slots. A stream that carries idle blocks
in the last transfers of every codeword, at the deletion limit, therefore
needs more MAC time than the line rate gives.

The encoder processes one shift-table entry per cycle. A codeword takes at most
the number of entries it processes, plus 10 cycles of pipeline fill and drain,
plus one cycle for each parity row that a framer reads from the accumulator
while it runs (at most 11 for each framer). A full table of 256 entries gives
256 + 10 + 22 = 288 cycles, against the limit of 320.


Codewords and the LDPC code
---------------------------

Information bits
~~~~~~~~~~~~~~~~

A codeword holds ``b`` blocks, 1 to 220. A codeword that is not the last of its
burst holds exactly 220. Block ``k`` of the codeword occupies information bits
``66k`` to ``66k + 65``, block bit ``j`` at information bit ``66k + j``. The
information bits are grouped into columns of 256 bits. Column ``c`` holds
information bits ``256c`` to ``256c + 255``, column bit ``j`` being information
bit ``256c + j``. The codeword has ``m = ceil(66b / 256)`` columns that hold
data. A full codeword has ``m`` = 57. Bits beyond ``66b`` are zero, and columns
``m`` to 56 are zero and are neither encoded nor transmitted.

Parity structure
~~~~~~~~~~~~~~~~

The code is quasi-cyclic with circulants of 256 bits, 57 information columns
and 12 parity rows. Its parity-check matrix is ``H = [A | I]``, where ``A`` is a
12 by 57 array of circulants, each zero or a single cyclic shift, and ``I`` is
the identity. Parity row ``r`` is therefore

``P_r = XOR over the processed entries e with row(e) = r of rot(U_col(e), shift(e))``

where ``U_c`` is information column ``c`` and ``rot(x, s)[j] = x[(j + s) mod 256]``
for ``j`` = 0 to 255. A row that no processed entry names is zero. Because the
parity part is the identity, the accumulated rows are the parity rows, and the
encoder needs no back substitution. This structure is this design's own; the
standard's code has another parity part.

Puncturing
~~~~~~~~~~

The first 384 bits of the parity sequence are punctured: all of row 0 and bits
0 to 127 of row 1. The transmitted parity is row 1 bits 128 to 255, then rows 2
to 11, 2,688 bits in all. A codeword with ``m`` columns therefore occupies
``4m + 42`` lane words of 64 bits (270 for a full one).

Shift table
~~~~~~~~~~~

The shift table is a fakeram7_256x32, loaded over AHB. Each word describes one
non-zero circulant of ``A``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``shift``
     - cyclic shift, 0 to 255
   * - 11:8
     - ``row``
     - parity row, 0 to 11
   * - 17:12
     - ``column``
     - information column, 0 to 56
   * - 18
     - ``column_last``
     - the last entry of its column
   * - 19
     - ``table_last``
     - the last entry of the table
   * - 31:20
     - reserved
     - written 0, ignored

The encoder accepts a table that meets these rules: at most 256 entries from
address 0, columns in non-decreasing order, ``column_last`` set on exactly the
last entry of each column, ``table_last`` set on the last entry, every column
from 0 to 56 present with at least two entries, rows 0 to 11, columns 0 to 56.
The cycle bound above holds for such a table.

For any table, the encoder does exactly this for a codeword with ``m``
columns. It reads entries from address 0. It stops before the first entry whose
``column`` is ``m`` or more, and after an entry with ``table_last`` set or after
address 255. Its column register is loaded with information column
``column(e)`` for the first entry and for each entry that follows one with
``column_last`` set. Each entry with ``row`` 0 to 11 and ``column`` 0 to 56
rotates the column register's content by ``shift`` and adds it into its row. An
entry with a row of 12 or more adds nothing and counts in ``TABLE_SKIP``, but it
still loads the column register and its ``column_last`` still counts. An entry
with a column of 57 or more always stops the codeword, since ``m`` is at most 57.
A table outside the rules thus still gives a defined parity, and the reference
model computes the same. For a table within the rules this is the formula of
`Parity structure`_. Table words that were never written are undefined
after reset, so load all 256 words or end the table with ``table_last``. A codeword with ``m`` = 0 processes no entry and has
zero parity.

Accumulator
~~~~~~~~~~~

The accumulator is four fakeregfile_64x64. Macro ``k`` holds bits ``64k`` to
``64k + 63`` of a 256-bit row. The address is ``16 s + r`` for slot ``s`` and
row ``r``. Slot ``s`` = ``2c + b`` belongs to staging buffer ``b`` of channel
``c``. Each slot has a 12-bit touched mask, cleared when the encoder starts a
codeword in it. The value written for an entry is ``rotated XOR previous``,
where ``previous`` is

* zero, when the row's touched bit is clear (its first touch in this codeword);
* the value written in the same clock edge at which this entry's read was
  issued, when that write was to the same row of the same slot;
* the macro's read data otherwise.

The framer reads only rows whose touched bit is set, and sends zeros for the
others, so a row that a shortened codeword never touches is never taken from an
earlier codeword. The touched bit is set when an entry's read is issued, so a
second entry on the same row in the next cycle takes the forwarded value, not
zero.

The read of a row is issued one cycle before its write. A framer's read of the
accumulator has priority, and the encoder's read waits one cycle. The
fakeregfile model returns the row as it was before a write in the same edge.


Bursts
------

Grants and capacity
~~~~~~~~~~~~~~~~~~~

A grant names a channel, a start time in core cycles of the local time, a
length in block slots and an LLID. Its length is lane time: the burst must end
on the lane within ``3 L`` core cycles of its start. The grant scheduler
computes, when it accepts a grant, the number of blocks that fit, including
envelope headers:

* ``D = floor(66 L / 64) - SP_WORDS - 2`` lane words remain for codewords;
* ``f = floor(D / 270)`` full codewords fit, leaving ``R = D - 270 f`` words;
* a last codeword of ``t`` columns fits, ``t = min(floor((R - 42) / 4), 56)``
  when ``R`` is 46 or more, else 0;
* the capacity is ``C = 220 f + floor(256 t / 66)`` blocks, and 0 when ``D`` is
  not positive.

A grant with ``C`` below 3 (room for a header and two blocks) carries no data.
The capacity uses ``SP_WORDS`` as it stands when the grant is accepted, and the
framer uses it as it stands when the burst starts, so change ``SP_WORDS`` only
while no grant is queued.

Checks
~~~~~~

Each accepted grant is checked in this order against the local time ``now`` of
the cycle in which it is accepted. All time comparisons are of the 32-bit
difference read as a signed number, so the time may wrap.

#. In the past: ``start - now`` is less than 16. The grant is dropped and
   counted in ``PAST``.
#. Overlapping: ``start`` is before the end (``start + 3 L``) of the last grant
   queued on its channel. It is dropped and counted in ``OVERLAP``. The last end
   is forgotten once ``now`` reaches it, since no later grant can then start
   before it.
#. Short: ``L`` is zero or ``C`` is below 3. It is dropped and counted in
   ``SHORT``.

A dropped grant produces no burst and does not change the end that the next
grant is compared with. A grant must start within 2^31 - 1 core cycles (1.83 s)
of ``now``, since a later start reads as the past. A grant of the largest
length, 65,535 slots (167.8 us), carries 55,003 blocks at the default
``SP_WORDS``. Its data is streamed through the buffers while the burst runs.

Lead window
~~~~~~~~~~~

The splitter takes a grant's data only once the grant is the oldest of its
channel whose data is not complete, and ``start - now`` is at most
``LEAD_WINDOW``. The first codeword must have its parity before the framer has
written the burst delimiter. With the default 32 sync-pattern words, the framer
writes the delimiter about 85 core cycles after the start, because the
eight-word FIFO lets it run ahead of the lane. The encoder may first finish a
codeword of the other channel, so the buffer must be full
85 - 640 = -555 cycles from the start. Taking 220 blocks from the MAC at two
blocks a cycle, through the splitter, queue and packer, takes about 122 cycles.

Before that, envelopes of the other channel may hold the MAC stream. None
waits for a framer or for a later burst (`Envelopes`_), so each holds the
stream only for its own ``n + 1`` places at the MAC's rate, plus the packer's
pace. An envelope holds the stream from the edge at which it opens to the next
open: ``2 + n/2`` cycles with the MAC at its port rate (the open, the cycle
before ``mac_ready`` rises and one cycle a transfer) and ``3 n/2`` at the
lanes' line rate. An envelope that closes a codeword can add a hold, during
which no envelope opens: at most 7 cycles at the port rate and 9 at the line
rate (`Envelopes`_). The window must cover the longest of three cases, with idle
deletion at its limit, so that the first codeword takes 260 MAC blocks, 130
transfers and 12 cycles through the queue and packer (142 cycles at the port
rate, 402 at the line rate).

* The other channel is drained when the window opens, so its first envelope is
  not capped: the credit is at most 442, ``n`` at most 440, which holds the
  stream for 222 cycles (port rate) or 660 (line rate). That envelope, which can
  span two codewords, gets back up to 80 places for deleted idles, enough for
  one more envelope of 80 blocks, 42 or 120 cycles. This channel is then capped,
  so its first codeword takes three envelopes, 148 cycles at the port rate. The
  other channel's two envelopes and a remainder can each end in a hold. The
  sums are 555 + 148 + 222 + 42 + 21 = 988 and 555 + 402 + 660 + 120 + 27 =
  1,764.
* The other channel is between two grants, with its next grant not started
  and this channel drained: it can be given at most 442 + 80 = 522 places
  before that grant starts, 261 transfers and about six opens, 273 cycles at
  the port rate and 783 at the line rate. Each open can close one of its two
  codewords or a remainder and end in a hold, 42 cycles at the port rate and
  54 at the line rate for six. The sums are 555 + 148 + 273 + 42 = 1,018 and
  555 + 402 + 783 + 54 = 1,794.
* The other channel's burst runs: at worst it is chosen first (its closing
  envelopes and remainders always, its others while its open codeword is due
  before this channel's first one), and this channel's envelopes are capped at
  105 places. At the port rate its envelopes, one step
  and fewer than 48 returns each, take 54 cycles, and at most two fall in the
  window since its steps come at least 163 cycles apart: 555 + 148 + 108 = 811.
  At the line rate this channel gets only the MAC time that the running
  channel leaves: its 163 places held at the start, with idle deletion at its
  limit, and the steps that return in whole in a span of ``T`` (382 places in
  1,284 cycles), at 1.5 cycles a place. Counted so, ``T`` is 1,324 to 1,368
  cycles. In that span the running channel closes at most two codewords,
  each with a remainder, and four holds take 36 cycles, so the sum is at most
  555 + 1,368 + 36 = 1,959.

With the MAC at its port rate the window must be at least 1,018 core cycles,
rounded up to 1,024, which is the register's floor. A write of
``LEAD_WINDOW`` below 1,024 stores 1,024. A MAC that delivers only the two
lanes' line rate, at most one transfer of two blocks in three core cycles,
needs 1,959 cycles, and the default is 2,048.

Envelopes
~~~~~~~~~

Among the channels that have an open window, remaining capacity ``R`` of at
least 3 blocks, credit of at least 3 blocks and a free entry in their envelope
queue, the splitter gives the next envelope in this order:

#. a remainder: an envelope that closes a codeword lacking at most two places,
   which idle deletion can leave after the envelope that was to close it;
#. an envelope that closes its channel's open codeword, because its places
   cover what the codeword still lacks or it is the grant's last;
#. any other envelope.

Between two envelopes of one kind, the one whose open codeword is due first
goes first, and channel 0 on a tie. A codeword is due at its grant's start plus
785 cycles for each codeword before it in the burst, which is the encoder's
deadline (`Encoder scheduling`_). The splitter counts a grant's codewords as
its charged places pass each multiple of 220. The credit must also reach
``min(R, 48)``, or else cover the places that the channel's open codeword
still lacks.

The envelope's length ``n`` (MAC blocks, not counting the header) is the
largest even number not above ``min(R, credit) - 1``, except that a remainder
has two blocks, and while the other
channel holds places (its credit is below 442: it has codewords that a burst
still sends or fills), not above ``min(R, credit, 105) - 1``, so that the
envelope holds at most 104 blocks and its header. The length, the cap, the
last flag and the order are taken from the channels' state three edges before
the open, where the choice pipeline forms them, so returns and a cap that ends
in those edges are left out: an envelope can only come out shorter than the
state at its open allows. The length is fixed when the envelope opens, and the envelope
is never interrupted by the other channel. Because ``n`` is even, every transfer of two
blocks belongs wholly to one envelope. If fewer than 3 blocks of capacity would
remain after it, the envelope is the grant's last and its last block is marked
last of burst.

An envelope is charged whole when it opens: its ``n + 1`` places (header and
blocks) leave the credit, the remaining capacity and the open codeword's count
at the edge after the open. An envelope cut by an abort gives back the blocks that it did not take.
The next envelope can therefore open at the edge after the last transfer of the
one before, and no earlier than the fourth edge after that one opened, when the
choice has seen its charge. A MAC at the lanes' line rate, which has a transfer
to offer every third cycle, then loses no transfer at an envelope boundary: the
new envelope's first transfer can come three cycles after the last one. An end
marker is followed by two idle cycles before the next choice.

Idle deletion deletes or keeps an idle block when it reads the block from the
envelope queue, behind the entries written before it, at the second edge after
its transfer when nothing waits ahead of it. A deletion reaches the order four
edges after that read, and the credit that makes the channel a candidate five
edges after it. After an envelope that closes a codeword and is not its
grant's last, no envelope of either channel opens while that channel's queue
holds an idle block not yet read, or before the choice has seen the last
deletion. Once begun, the hold also lasts while that queue has no entry free
for a header. The codeword's remainder, if the deletions left one, is then
seen and goes first.

With a deletion in the envelope's last transfer and nothing waiting ahead of
it, the next envelope opens at the seventh edge after that transfer and its
first transfer comes nine cycles after it, six later than without the hold. An
idle block kept at the deletion limit holds the choice until it is read, three
cycles. Entries waiting in the queue for the packer delay the read. In the
testbench's runs at both MAC rates, with up to six idle blocks queued, the read
came at most a cycle late, and the first transfer at most ten cycles after the
closing envelope's last one. That bound is measured, not derived, and the
budgets below use it. With ``ENV_QUEUE_BLOCKS`` at 24 the hold ended up to 15
edges after the last transfer. A MAC at the lanes' line rate offers a transfer every
third cycle, and then sends the first one 12 cycles after the last: a hold
costs the MAC stream at most three transfer slots.

A channel's credit counts the places of its two staging buffers that can be
written now, and two entries of its envelope queue, so that a header and an
even number of blocks can fill both buffers and can always close an open
codeword. An envelope therefore never waits for a framer or for a later burst:
at most two of its blocks wait in the queue for a place, which leaves the queue
room for every transfer. The credit starts at 442, and it is a signed count of
12 bits, since a short codeword's empty places can be taken before the framer
has returned them (down to -220). One place returns for each idle block
deleted. A codeword of ``b < 220`` blocks also takes the ``220 - b`` places of
its buffer that stay empty when it closes. A buffer's places return in four
steps as the framer reads it: 58 once it has read 15 of the buffer's
information columns, 112 at 29 columns and 166 at 43 (the blocks that lie
wholly below the column, ``floor(256 c / 66)``), and all 220 once its
information has been read or the codeword has been discarded. After a grant's
last block or its end marker, the channel opens no envelope until the packer
has closed that codeword and its ``220 - b`` places have been taken. An end
marker takes nothing. A header or an end marker waits for a free queue entry,
counting the entries given to the queue and not yet written, as a MAC transfer
does. When no codeword is open, an end marker closes an empty codeword
(``b`` = 0, ``m`` = 0) marked last of burst, so the framer's discard always
ends. A MAC transfer waits for room for its two blocks in the queue, so the
packer's pace can slow an envelope.

The minimum credit of ``min(R, 48)`` keeps envelopes long while idle blocks
return their places one or two at a time. An envelope that opens at the minimum
holds at least 47 places, so it spends at most one in 47 on its header. The
minimum lies below the smallest step of 54 places, so each step opens an
envelope as soon as the MAC stream is free, and shorter envelopes open only to
end a grant or to close a codeword. When the framer has read a buffer's
information, its last step returns at most 54 places, and at most 40 can wait
beside them from idle returns, since idle deletion deletes at most 40 blocks of
a codeword. If the earlier steps' places have been taken, the codeword then
lacks at most 94 places, which one closing envelope of 95 places fills in 47
transfers, 141 cycles at the line rate and 49 at the port rate. A remainder
with its hold takes at most 12 cycles more at the line rate and 10 at the port
rate, and the queue and packer 12. Ahead of the closing envelope can come the
envelope in progress, or one opened in the five edges before the choice sees
the step (at most 105 places, 5 + 156 = 161 cycles at the line rate), and a
closing envelope of the other channel whose codeword is due earlier (141 + 12 =
153 cycles). The codeword is then full at most 161 + 153 + 153 + 12 = 479
cycles after the buffer's information has been read, and its deadline is 122 +
785 = 907 cycles after that point. The encoder takes the other channel's
codeword first, since it is due earlier. That codeword is full by 161 + 153 +
12 = 326 and encoded by 326 + 288 = 614 (288 for a full table), and this one by
614 + 288 = 902. At the MAC's port rate the same sums are 59 + 59 + 59 + 12 =
189 and 130 + 288 + 288 = 706. The two queue entries in the credit close a
codeword whose last places are even in number, which a header and an even
number of blocks cannot fill exactly, and one that lacks one or two places when
idle blocks of its closing envelope were deleted, since the credit is then the
lack plus two, at least 3.

Idle deletion
~~~~~~~~~~~~~

An idle block is ``{56'h0, 8'h1E, 2'b01}``. Idle deletion removes idle blocks
from a channel's stream, at most 40 for each codeword. The count restarts when a
codeword closes, so idles that arrive between two codewords count against the
next one. The last block of a burst is never deleted, so a burst never needs an
empty codeword. The two blocks of an envelope of two blocks, a remainder or a
grant's end, are never deleted either, so a remainder always closes its
codeword and is never followed by a hold and a second remainder. Envelope
headers and every other block pass.

Buffers and ownership
~~~~~~~~~~~~~~~~~~~~~

Each channel's codewords use its two staging buffers alternately, so codeword
``k`` of a channel is in buffer ``k mod 2``, and its parity in that buffer's
slot. Each buffer has a fill side and a send side.

.. list-table::
   :header-rows: 1

   * - Fill side
     - Meaning
   * - ``EMPTY``
     - no codeword of the fill side
   * - ``FILLING``
     - the packer is writing columns
   * - ``FULL``
     - closed, with ``m`` columns, its last-of-burst flag and its deadline
   * - ``ENCODING``
     - the encoder is processing it
   * - ``ENCODED``
     - its parity is complete

.. list-table::
   :header-rows: 1

   * - Send side
     - Meaning
   * - ``IDLE``
     - no codeword is being sent
   * - ``INFO``
     - the framer is reading information columns; it has read ``read`` of them
   * - ``PARITY``
     - all information has been read; the framer is reading parity rows

The transitions are:

#. The packer claims the channel's next buffer in order when its fill side is
   ``EMPTY`` (``FILLING``). It writes column ``c`` only while ``c < read`` or the
   send side is ``IDLE`` or ``PARITY``, so it fills behind the framer.
#. The packer closes the codeword at 220 blocks, at a last-of-burst block or at
   an end marker (``FULL``).
#. The encoder takes the channel's next codeword in order when it is ``FULL``
   and the send side of its buffer is ``IDLE``, which means the slot is free
   (``ENCODING``). When its last write is done, it is ``ENCODED``.
#. The framer takes the channel's next codeword in order when it is
   ``ENCODED`` (fill side ``EMPTY``, send side ``INFO`` with ``read`` = 0).
#. When the framer has read the last information column, the send side is
   ``PARITY``. When it has read the last parity row, the send side is ``IDLE`` and
   the slot is free.

A buffer's columns are therefore never written while the encoder reads them,
and never written before the framer has read them. The packer may fill a new
codeword behind the framer, but the encoder cannot start it before the slot is
free.

Encoder scheduling
~~~~~~~~~~~~~~~~~~

Each channel offers at most one candidate, its next codeword in order. The
encoder takes the candidate with the earlier deadline, and the channel 0
candidate on a tie. It is not preempted. A codeword's deadline is its burst's
start time plus 785 cycles for each codeword before it in the burst, which is
when it is due on the lane, give or take the sync pattern. Codewords are thus
taken in the order in which they are due, as the splitter gives out envelopes,
not in the order in which they closed. A pending write or read of the shift
table takes priority over starting a new codeword.

Framing
~~~~~~~

Back-to-back grants
~~~~~~~~~~~~~~~~~~~

A burst's first codeword goes into the buffer after the one that holds the
previous burst's last codeword. Its slot frees only when the codeword before
that last one has sent its parity, which is when the last codeword starts on
the lane. That buffer's last step returns 122 cycles before that point, and the
envelopes that fill it open only after the previous grant's last codeword has
closed and been charged. After the last step the codeword still needs at most
94 places (`Envelopes`_), one closing envelope of 141 cycles with the MAC at
the lanes' line rate and 49 at its port rate, a remainder with its hold of 12
cycles at the line rate and 10 at the port rate, and 12 cycles through the
queue and packer. The first codeword must be encoded when the framer has
written the burst delimiter, 85 cycles after the start, that is 122 + ``g`` +
85 cycles after the step for a start ``g`` cycles after the previous burst's
last codeword starts on the lane.

Ahead of the closing envelope can come the envelope in progress, or one opened
in the five edges before the choice sees the step (161 cycles at the line
rate), and a closing envelope of the other channel only if that channel's
codeword is due before this burst's start. A running codeword is due 822 cycles
after its last step, and this burst starts 122 + ``g`` cycles after this step,
so for ``g`` of 555 that codeword's last step came more than 145 cycles before
this one. Its closing envelope waited only for the envelope in progress at its
step, which therefore ends within 161 - 145 = 16 cycles after this step. At the
line rate the worst case is then:

* the other channel's closing envelope and remainder end 16 + 153 = 169 cycles
  after the step, its codeword is full at 181 and encoded by 469;
* this codeword's closing envelope and remainder end at 169 + 153 = 322, it is
  full at 334 and encoded by 469 + 288 = 757.

When the envelope in progress is the other channel's closing envelope, of at
most 5 + 141 = 146 cycles, that codeword is encoded by 146 + 12 + 12 + 288 =
458 and this one by 746. A burst is therefore on time if ``g`` is at least
757 - 207 = 550 cycles at the line rate. At the port rate this codeword is
encoded by 59 + 10 + 12 + 288 + 288 = 657 at worst, and ``g`` must be at least
450. The rule for every MAC rate is 555 cycles.

After a full last codeword (785 cycles on the lane) any gap serves. After a
shortened one of ``m`` columns, the next start must be at least
``555 - (4m + 43) x 32 / 11`` cycles after the previous burst ends on the lane
(419 after a one-column codeword). A closer grant can give a late first
codeword, which is counted in ``LATE``. The other lane's running burst stays
on time whatever the spacing, because its codewords' budget (`Envelopes`_)
does not depend on it.

Starting a burst
~~~~~~~~~~~~~~~~

When ``now`` reaches or passes a grant's start (``start - now`` is zero or
negative), the framer of its channel begins the burst. The grant scheduler
compares ``now`` with ``start - 1`` and registers the result, so while ``now``
counts, the burst begins in the cycle in which ``now`` equals the start.

The MAC loads the time from every MPCPDU it receives, GATEs included, so a load
normally arrives while grants are queued and moves ``now`` by a few cycles
either way. A load changes no queued grant. Each start keeps its value, and its
burst begins when the new ``now`` reaches or passes it:

* A load that moves ``now`` forward past a queued start begins that burst at
  once, late against its grant. If ``now`` showed ``start - 1`` before the load,
  the burst begins in the next cycle, as it would have without the load. If the
  load skipped ``start - 1``, the burst begins one cycle after the first cycle
  in which ``now`` is past the start, which adds 0.85 ns to the grant latency.
* A load that moves ``now`` back delays every start that ``now`` has not yet
  reached by the same number of cycles. A burst that has begun goes on, and
  ``now`` passing its start a second time begins nothing.
* Grants taken after the load are checked against the new time, and a grant
  taken in the cycle of the load against the time before it (`Checks`_). A
  channel's last end that ``now`` has reached stays forgotten after a load back.
* The lead window follows the new time, so a load forward only opens it
  sooner. The splitter judges the window from ``start - now`` in the four
  previous cycles, so it can still open an envelope in the few cycles after a
  load back of any size has closed the window. That envelope is finished and
  all its blocks reach the lane exactly once, the first of them up to ``k - 7``
  cycles before the window of the new time for a load of ``k`` cycles, and the
  grant's later envelopes wait until the window opens again by the new time.

A grant is queued 11 cycles after it is taken, and its channel wakes for it
four cycles later. The grant scheduler signals no start before the channel is
awake for the edge on which the framer takes it. If loads bring ``now`` to the
start sooner, on a channel that has no other work, the burst therefore begins
15 cycles after the grant is taken, up to 4 cycles (3.4 ns) after ``now``
reaches the start. A load can even pass the start before the grant is queued.
The start cannot take effect earlier, so the latency of that burst counts from
the cycle in which the grant is queued.

If the framer is still sending the channel's previous burst when a start is
passed, it begins the new burst right after that burst's end-of-burst
delimiter, or right after a ``pma`` reset aborts it, with the same latency
from that point as from a start. The framer holds one such pending start. A start that it can neither begin nor hold is
cut: a start while one start is pending, and any start while earlier cut starts
still wait. Cut starts wait in grant order behind the burst that runs or is
pending. Once that burst has ended (sent its end-of-burst delimiter, or been
aborted by a ``pma`` reset), the framer ends them, one a cycle, each as a late
burst whose first codeword was late, except that nothing at all reaches the
lane for it: no sync pattern and no delimiter. Each counts once in ``LATE``,
its intake stops, and its codewords are discarded (`Late codewords`_). Cut
starts wait for the end of the burst ahead, not only for its last codeword,
because each end reaches the grant queue in grant order. Only forward time
loads cut a start, one load or several that pass more queued starts of one
channel than the framer can run and hold. Every later burst of the channel
carries its own grant's data, whatever the number of starts that the loads
passed.

The framer writes ``SP_WORDS`` sync-pattern words, the burst delimiter, the
burst's codewords in order, and the end-of-burst delimiter. Every codeword
except the last carries 220 blocks. The formats and the scrambler are given in
:doc:`interface`.

Late codewords
~~~~~~~~~~~~~~

A codeword is late if its parity is not complete when the framer has written
the word before it. The framer then writes the end-of-burst delimiter at once,
counts the burst in ``LATE``, and discards every later codeword of the burst:
it takes each one when it is encoded and frees its buffer and slot without
reading it, until it has discarded the one marked last of burst. If the
splitter is still taking data for that grant, the grant scheduler stops the
intake and the splitter sends an end marker, which closes the burst's last
codeword. If the intake was already complete, no end marker is sent. A
``pma`` reset in the middle of a codeword frees its buffer and slot at once and
counts the codeword as discarded.

A burst is counted for discard once, whether lateness, a cut start or a
``pma`` reset cut it. A late burst that a ``pma`` reset then aborts, while its
end-of-burst delimiter waits for room in the FIFO, counts once in ``LATE`` and
once in ``ABORT``, and only its own codewords are discarded. The framer
discards only while no burst takes codewords ahead of the discarded ones, so a
burst that begins while codewords of an earlier cut burst are still owed finds
its first codeword late.

A grant's queue entry frees once its burst has ended and its intake is
complete, and only while the framer owes no discards on that channel for any
cut burst whose codewords have not all passed. A cut grant's entry therefore
stays until its last codeword has been discarded. Cut starts that still wait
hold only their own entries, which cannot free before their ends. Every cut
start and every cut burst still owing discards then holds an entry of its
channel's queue, so the framer's two counts of them add up to at most the
queue depth of four. Each count is 3 bits wide, which holds that bound, and an
assertion in the framer checks it.

``ABORT`` counts the bursts that the framer has not finished when it sees a
``pma`` reset. A burst whose end-of-burst delimiter the framer has already
written is not counted, although the reset cuts its tail at the lane.

A burst whose first codeword is late consists of the sync pattern and the two
delimiters.

The lane's ``tx_en`` rises with the first sync-pattern bit and falls after the
last bit of the end-of-burst delimiter. The burst fits in its grant's lane time
by the capacity rule, and it reaches the lane port a fixed latency after the
start.

Grant latency
~~~~~~~~~~~~~

From the core cycle in which ``now`` equals the start, the framer's first word
is written two cycles later and seen in the FIFO one cycle after that. The read
side sees it after at most three ``pma_clk`` cycles of pointer synchronization,
and the gearbox registers its first half in the next two. This gives about
3 x 0.853 + 5 x 1.241 = 8.8 ns against the limit of 16 ns. A channel's trunks
are awake whenever a grant of that channel is in its lead window, so wake-up
adds nothing to a grant taken at least 16 cycles before its start while
``now`` counts. Only a forward time load just after such a grant is taken can
bring the start before the channel wakes, which adds up to 4 cycles (3.4 ns,
`Starting a burst`_).


Wake control
------------

.. list-table::
   :header-rows: 1

   * - Trunk
     - Awake while
   * - channel ``c``
     - a grant of channel ``c`` is in its lead window or its burst runs; its
       queue holds a block; a buffer of the channel is not ``EMPTY`` and
       ``IDLE``, or has places not yet returned to the credit; its framer is
       busy or its FIFO is not empty
   * - encoder
     - a buffer is ``FULL`` or ``ENCODING``; a slot is held; a shift-table access
       is pending; the encoder is busy
   * - grant
     - ``grant_valid`` is 1; a grant is being checked or its capacity computed;
       a grant queue of either channel holds a grant
   * - lane ``c``
     - channel ``c`` is awake (through a synchronizer); the lane is in a burst;
       its FIFO is not empty; and for 4 ``pma_clk`` cycles after the last of these
       ends

Each wake signal is registered in the always-on trunk of its domain and drives
the trunk gate's enable.

The grant trunk clocks the two grant queues (entries, pointers, the end of the
last queued grant, and the start and data registers loaded from the entries)
and the capacity unit. The registers that compare with ``now`` or follow the
lanes and the splitter in every cycle stay on the always-on trunk: the grant
port's handshake and the checks, the burst-start comparison, the lead-window
comparison, and the flag that forgets the last end once ``now`` reaches it. A
time load while the grant trunk sleeps is therefore seen as it would be with the
trunk running.

The grant port's handshake is on the always-on trunk, so ``grant_ready`` is
the same as with the trunk running. A grant is taken at a clock edge of the
always-on trunk. The wake register samples ``grant_valid`` at that same edge, so
the grant trunk's first edge is the next one, at which the capacity unit
starts. The grant is queued nine edges later, when its capacity is known, and
the trunk stays awake while it is queued.


Resets
------

There are three resets, ``core_rst_n``, ``pma_rst_n`` and ``hresetn``. Each is
asserted asynchronously and released through a reset synchronizer, which
``test_mode`` bypasses. The pin clears the synchronizer's first two stages at
once, and they release it at the second clock edge after the pin rises. A
third stage without a clear follows them, and control registers read the reset
through it as a synchronous reset. The reset therefore reaches every register
of the domain at the same clock edge, even when the pin falls inside the spread
of the registers' clock arrival. A domain's registers reset at its second clock
edge after the pin falls and leave reset at the third edge after the pin rises.
Datapath registers have no reset. The trunk gates are open while their
domain's reset is asserted.

The ready and lane outputs follow the pin at once, with the clock running or
stopped.
``mac_ready`` and ``grant_ready`` are gated with the core synchronizer's second
stage (`Ready outputs in a core reset`_). ``lane0_tx_en``, ``lane1_tx_en`` and
the lane data come from flip-flops with an asynchronous clear from the ``pma``
synchronizer, which its pin clears at once. These flip-flops are kept off the
scan chains.

Each domain sees the core and ``pma`` resets of the other domains through reset
synchronizers of its own, whose third stage its registers read as they read
their own reset. Such a synchronizer is cleared by the other domain's
synchronizer, not by the pin. Its view therefore starts at once when that
domain's pin falls, and ends only after that domain itself has left reset,
three edges of the viewing clock later. A core reset released while
``core_clk`` is stopped thus lasts in the ``pma`` and ``hclk`` domains until
``core_clk`` has run its edges. Until then ``tx_en`` stays 0, ``STATUS`` bit 0
reads 1, and counter and table accesses get an ERROR response. A ``pma`` reset
released while ``pma_clk`` is stopped lasts in the same way in the core and
``hclk`` domains.

The control fields and the table window cross from the register file to the
core by request and acknowledge toggles. The register file clears its request
toggles in its own reset, and the core sees that reset through a synchronizer
of its own, as it sees the ``pma`` reset. While the core is in reset or sees
the register file's reset, no field or window request is taken: each
acknowledge follows its synchronized request, and a table access under way is
ended, so that its late answer cannot be taken for the next request's. The
core sees the register file's reset from its second ``core_clk`` edge after
``hresetn`` falls, while a cleared toggle reaches it no earlier than its third
edge after the register file's second ``hclk`` edge. The view ends at most four
``core_clk`` edges (3.4 ns) after the register file has left reset, and the
register file's first send reaches the core no earlier than one ``hclk`` period
and two ``core_clk`` edges (5.7 ns) after that. This margin needs the ``hclk``
period to be longer than three ``core_clk`` periods, as 4.0 ns is. The core
therefore takes only fields and window requests that the register file sent
after both had left reset, whatever the order and length of the resets and
whatever state the registers powered up in. After power-up or a core reset it
holds the reset values (``ENABLE`` = 0) until the register file's send, which
after a core reset alone restores the written fields. After power-up
``grant_ready`` and ``mac_ready`` stay 0 until software sets ``ENABLE``.

At power-up, with all three resets asserted from the start, a domain's first
clock edge, before its third stage has taken the reset, works from the
registers' power-up state. Whatever that edge sends to
another domain arrives there no earlier than that domain's third edge, when it
already sees the sending domain's reset through the view's third stage. The
receiving side then ignores it: a request or a lane event is followed and not
taken, and a FIFO side is held clear.

Each side of each asynchronous FIFO clears its pointers while its own reset or
the other side's reset is seen, so both sides stay clear until both domains
have left reset. The channel trunk gates are open while the ``pma`` reset is
seen in the core domain, and the lane trunk gates while the core reset is seen
in the ``pma`` domain, so the pointers clear even on a trunk that was gated.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Own domain
     - Other domains
   * - ``core_rst_n``
     - Grant queues, envelope queues, buffers, slots, encoder, framers,
       counters, the local time and the envelope position count, which
       restarts at 0, are cleared. ``mac_ready`` and ``grant_ready`` fall
       asynchronously within the entry latency, with ``core_clk`` running or
       stopped, and are 0 until the reset ends. The shift table keeps its
       content.
     - Both FIFOs are cleared on both sides. A burst on a lane is cut: its
       ``tx_en`` falls within 4 ``pma_clk`` cycles. Table and counter accesses on
       AHB end with an ERROR response until three ``hclk`` edges after the core
       domain has left reset. When the reset ends, every control field is sent
       to the core again.
   * - ``pma_rst_n``
     - ``lane*_tx_en`` and ``lane*_data`` fall to 0 at once. Gearboxes and
       FIFO read sides are cleared.
     - The FIFO write sides are cleared. A burst in progress is dropped and
       counted in ``ABORT`` of its channel. A burst that starts while the reset
       is seen is dropped and counted the same way, and its codewords are
       discarded. Grants are still accepted.
   * - ``hresetn``
     - The register file returns to its reset values. ``hreadyout`` is 1 and
       ``hresp`` 0 from the second ``hclk`` edge after ``hresetn`` falls.
     - The core keeps its control fields while ``hresetn`` is asserted. When it
       ends, every control field is sent to the core again, so the core then
       holds the reset values (``ENABLE`` = 0).

A one-domain reset thus gives the same result whatever writes came before it.
A counter that would count an event caused by a core reset is itself cleared
by it, so a burst cut by ``core_rst_n`` is not counted.

Ready outputs in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mac_ready`` and ``grant_ready`` are registers with a synchronous reset, so on
their own they keep their value from the fall of ``core_rst_n`` to the second
``core_clk`` edge after it, and through the whole reset if the clock stops in it
(a PLL relocking under reset, say). At the first edge after a restart the MAC or
the grant source would then count a transfer that the core, in reset, drops.
Each port is therefore its register ANDed with the second stage of the core
reset synchronizer (output ``released`` of the wrapper), which the reset clears
at once. The gate takes the stage itself and not the synchronizer's output,
because ``test_mode`` ORs the raw pin into that output, which would give
``core_rst_n`` a path through gates alone to the west edge in shift and capture.

Synthesis maps each gate to one two-input cell on the stage's and the ready
register's outputs: in release-18 an AND2 for each port. It drives the port's
existing buffer.

The entry latency is the time from the fall of ``core_rst_n`` to both ports at
0, through the stage's clear arc. Its bound is 447.7 ps, the core period less
the 25.6 ps setup uncertainty and the west edge's 380 ps budget. At the slow
corner with the 5% derate, the final layout gives the figures below (entry
check, release-18). Each part is rounded on its own.

.. list-table::
   :header-rows: 1

   * - Part of the entry path
     - ``mac_ready``
     - ``grant_ready``
   * - ``core_rst_n`` to the stage's clear pin
     - 153.7 ps
     - 153.7 ps
   * - the stage's clear arc
     - 99.6 ps
     - 99.6 ps
   * - branch from the stage to the gate
     - 52.1 ps
     - 51.9 ps
   * - gate
     - 26.4 ps (AND2x4, SLVT)
     - 25.7 ps (AND2x2, SLVT)
   * - port buffer
     - 22.8 ps
     - 20.9 ps
   * - entry latency
     - 354.6 ps
     - 351.9 ps

Both ready outputs therefore fall asynchronously, within the entry latency of
the fall of ``core_rst_n``, whatever ``core_clk`` does. A fall that comes
760.2 ps (354.6 + 380 + 25.6) or more before a ``core_clk`` edge gives both
ports 0 at that edge. That is less than one period, so both read 0 at every
edge from the second after the fall, with the clock running, stopped or
restarted. A fall less than 760.2 ps before the first edge can change a ready
output inside the source's setup window for that edge. A source that keeps
running through a core reset must treat its handshake at that one edge as
undefined. It may or may not count a transfer, and its register may go
metastable. The core is in reset at that edge and drops whatever it takes
there with its queues.

The second stage's clock-to-port path is timed as a one-cycle path, like any
port register's. Sign-off's slack check passes on it in every mode with no
exception (release-17). In release 1.5 its setup slack at SS in ``func`` was
+232.8 ps to ``mac_ready`` and +232.1 ps to ``grant_ready`` (the project's
timing of the final database with its parasitics, timing-15b); that timing was
not repeated on the layouts of releases 1.6 to 1.8. Release
1.3.1 left out setup on this path, because the stage's clock edge moves a port
only as the reset ends, while the ready registers hold 0. Its stage stood by
the reset pin, 165 um from the gates. Release 1.4 needs no such exception. Hold
stays checked, and the testbench checks at every reset that both ports are 0
through the second edge after ``core_rst_n`` rises.

The timer's clear arcs stay off in every session that repairs the layout,
because the setting is global. In ``shift`` it would time ``core_rst_n``
through the second stage's clear to the ready ports, and ``pma_rst_n`` through
the gearbox's ``tx_en`` clear to the lane enables. The reset pins are bounded
at 1,706.666 ps and those ports have a 4,000 ps output delay in ``shift``,
which gives a required time of about -2.3 ns that repair cannot meet. In
``func`` it would add checks through every synchronizer's clear that sign-off
does not make. Repair therefore holds the entry path through two bounds on its
parts (`Sizes and margins`_). The entry check (``make entry-check``) times the
whole path on the final layout at SS with the derate, with clear arcs on in its
own ``func`` session alone. It finds each gate by walking back from the port
through the port buffer, and fails above 447.7 ps or where it finds no path. It
fails on release 1.3.1's final layout (588.2 and 571.4 ps) and on release
1.3's, which has no gate between the register and the port.


Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write pointer to the read side, read pointer to the write side
     - Gray code through two-stage synchronizers
   * - FIFO words
     - qualified by the synchronized write pointer
   * - channel wake to the lane
     - two-stage synchronizer
   * - lane underrun events to the core
     - toggle through a two-stage synchronizer
   * - control fields, register file to the core
     - held values qualified by a toggle handshake (request and acknowledge),
       loaded under exactly the condition that flips the request toggle
   * - shift-table and counter window
     - request and acknowledge toggles with held address and data, loaded
       under exactly the condition that flips the request toggle
   * - each reset to its own domain's registers
     - the synchronizer's third stage, so that the reset asserts at a clock
       edge
   * - core and ``pma`` resets into the other domains, the ``hclk`` domain's
       reset into the core
     - reset synchronizers cleared by the source domain's synchronizer and
       read through their third stage, so that each view ends three edges
       after the source domain has left reset
   * - ``scan_en`` into each controller
     - two-stage synchronizer

Every synchronizer, clock gate and clock mux sits behind a wrapper module.


Test
----

Scan uses 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, each within one
clock domain, so no chain needs a lockup latch. Flip-flops are swapped for scan
flip-flops after the floorplan and stitched by placement after a first global
placement. No chain ends on a synchronizer's first stage. The controllers'
registers, the reset synchronizers and the lane outputs' flip-flops (``tx_en``
and data), which have an asynchronous clear, stay off the chains. In the RTL,
the scan ports exist and ``scan_out`` is tied low.

In ``capture``, ``scan_en`` is left free and bounded by a maximum delay of the
controller's wait before its first pulse (eight functional cycles, from the
``TO_FUNC`` and ``WAIT`` states), because its tree must settle at every scan
enable pin before that pulse.


Revision
--------

The ``ID`` register (:doc:`interface`) reads 0x555458 in bits 31:8, the layer
revision in bits 7:4 and the metal revision in bits 3:0. Release 1.3 reads
0x5554_5810, and release 1.3.1, whose change is metal-only, 0x5554_5811.
Release 1.4 changes every layer and reads 0x5554_5820 (layer revision 2,
metal revision 0), release 1.5 changes every layer again and reads
0x5554_5830 (layer revision 3, metal revision 0), release 1.6 reads
0x5554_5840 (layer revision 4, metal revision 0), release 1.7 reads
0x5554_5850 (layer revision 5, metal revision 0), and release 1.8, which also
changes every layer, reads 0x5554_5860 (layer revision 6, metal revision 0).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Set by
     - Encoding
   * - layer revision
     - 7:4
     - ``LAYER_REVISION`` in the RTL of the register block
     - 1 in release 1.3, one higher in each release that changes base layers
   * - metal revision
     - 3:0
     - four pairs of tie cells, one pair a bit
     - binary, 0 on each new layer revision, one higher in each metal-only change

Releases 1.0 to 1.2 read 0x01 in the low byte, which no later release reads,
because the layer revision is at least 1 from release 1.3 on.

Each metal revision bit comes from one TIEHIx1 and one TIELOx1 (RVT) that stand
side by side in one row, FIXED, where placement puts the register block's read
logic. The bit's net runs from the tie of its value to the read logic, and the
other tie's output is open. A metal-only change moves a bit by taking its net
off one tie's output and onto the other's, which changes M1 and the vias and
wires above it, not the cells. Synthesis reads a tie cell as a constant and
would fold it into the read logic, leaving no net to move, so the eight cells
and the four nets are dont_touch in synthesis and layout.


Spare cells
-----------

Groups of spare cells stand over the rows, ready for a metal-only change. A
group is one row segment of 13 cells, 5.40 um wide and 1.458 um2, every input
tied to the group's own TIELOx1 and no output connected:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Release 1.2's logic cells
   * - inverter
     - 3 INVx1
     - 21.1%
   * - buffer
     - 1 BUFx2
     - 10.7%
   * - NAND, NOR
     - 1 NAND2x1, 1 NOR2x1
     - 0.4%, 2.6%
   * - XOR, XNOR
     - 1 XOR2x2, 1 XNOR2x2
     - 1.0%
   * - AOI, OAI
     - 1 AOI22x1, 1 OAI22x1
     - 2.8%
   * - multiplexing
     - 1 AO22x1
     - 34.7% (and-or cells)
   * - flip-flop
     - 1 DFFHQNx1
     - 19.7%
   * - clock gate
     - none
     - 22 cells

The shares come from the count of release 1.2's final netlist by function
(``flow/spare_mix.py``), where AND and OR cells (5.8%) and adders (0.5%) make up
the rest. Every function that the netlist uses in more than a few cells has at
least one cell in a group, and inverters, the most common cell, have three.
Synthesis builds the encoder's parity logic and most multiplexers from and-or
cells, so the netlist shows few XOR cells, but a fix in the parity logic needs
XOR and XNOR, and a group holds one of each. The AO22 makes a multiplexer with
one of the inverters. Drives are the smallest that synthesis also uses, in RVT,
so spares add little leakage: x1, with BUFx2 as the smallest buffer and x2 for
XOR and XNOR, which are narrower than their x1. The fractional drives stay out,
as in synthesis, for pin access. Clock gates are left out, since the netlist
holds 22 and a fix can gate a register with the AO22 on its data input.

The spare flip-flop is a plain flip-flop, so a fix that uses one leaves it off
the scan chains. Its data input is tied, and its clock pin is joined at
placement to the core trunk of the nearest scan flip-flop on ``core_clk_occ``,
so that it is a clocked register with no path in every mode and a fix finds the
core clock at hand. A flip-flop with a tied clock would be an unclocked
register to the sign-off's constraint check. The clock audit lists the spare
flip-flops in each mode.

The groups stand on a staggered grid of 22 um, each grid row shifted by 11 um,
each group on the nearest free row space within 5 um of its grid point. Groups
keep clear of the macro halos and of a 6 um strip in front of each macro's pin
edge, where the hold buffers and the wires into the pins crowd. Then the rows
are sampled every micrometre, and a group is added on the free row space
nearest the sample farthest from any group, until every sample lies within
19 um of a group's centre. That leaves every standard cell within 20 um
(Manhattan, cell centre to group centre) of a complete group, the rows of the
channels between the macros included. Release 1.3 has 76 groups, 42 on grid
points and 34 added, 988 cells and 110.8 um2, which is 0.37% of the core.
Releases 1.4 to 1.8 place the same count (floorplan, layout-14, layout-15b,
release-16, release-17 and release-18) and use none. They
are placed FIXED at the floorplan stage after the scan swap, whose skip list
holds their names (``spare_*``), and no later stage moves, sizes, buffers,
stitches or removes them: the gates, the tie cells and the tie nets are
dont_touch from the start, and the flip-flops once the clock tree is built,
because the tree builder joins their clock pins to its leaves.


Floorplan and power
-------------------

The outline is a 3:2 rectangle with the long sides north and south, sized for
54% utilization of the placed design after the scan swap and stitching
(standard cells, taps and macros over the core). The first estimate was 208 um
by 139 um. The die is 214.1 um by 143.6 um, a core of 211.36 um by 140.67 um
inside a margin of 1.35 um, and the placed, scan-stitched design of layout run
route-3 fills 54.2% of that core (`Sizes and margins`_). The routed layout,
with its clock trees and hold buffers, fills 55.5%.

::

   north +------------------------------------------------------------+
         | MAC,    | queue 0,  | STG0a  STG0b       | table | framer 0 | gearbox 0
   west  | grant,  | packer 0  |  (north edge)      |       | FIFO 0   |      east
   pins  | splitter|---- column registers, rotator, accumulator x4 ---|      pins
         | time    | queue 1,  | STG1a  STG1b       |       | framer 1 |
         | base    | packer 1  |  (south edge)      |       | FIFO 1   | gearbox 1
   south +--AHB, hclk domain-------core_clk, test and scan pins---------+

Data flows from west to east. Channel 0 occupies the northern half and channel
1 the southern half, as mirror images. The two staging macros of a channel
stand side by side against their edge, mirrored so that their pin edges face a
shared channel where the write data and read multiplexers sit. The encoder's
column registers, rotator and the four accumulator macros run along the centre
band, and the shift table stands beside the encoder control. Signals use M1 to
M7. The power grid uses the M1 and M2 rails, M5 straps at 2.7 um, M6 straps at
5.4 um, M7 straps at 10.8 um, and an M8 and M9 mesh at 10.8 um over every macro.
The M5 pitch gives each register file's 19 M4 supply stripes three or four
straps of each net. The static drop must stay under 3% on each rail, with each
SRAM drawing 3 mW.

The SoC feeds the mesh from its bumps, which are assumed on a 43.2 um pitch,
one for every fourth M9 strap of a net. Sign-off therefore feeds each supply at
20 points on M9, where every fourth M9 strap of the net crosses every fourth M8
strap of the same net. A grid fed over all its top straps would show almost no
drop and hide the weak spots.

Idle power is limited to 15% of full-load standard-cell power. The gated
trunks, the wake control and a Vt mix with RVT off the critical paths serve
this limit. SLVT stays at or below 25% of instances.

Full-load power is the workload run's average over the whole run at TT, from
activity on the extracted layout, plus the 3 mW that each SRAM draws whatever
its activity (27.0 mW). Release 1.2's target is at most 58.0 mW, 15% below
release 1.1's 68.3 mW, with standard-cell power not above release 1.1's.
Release 1.2 gives 53.3 mW at sign-off. The project's power breakdown, whose
total lies within 0.2% of that figure, puts 26.4 mW on activity: 8.2 mW in
the SRAM clock pins (23.2 mW in release 1.1), 9.7 mW in registers, 5.2 mW in
the clock networks, 1.9 mW in combinational logic, 1.4 mW in the SRAMs' other
pins and leakage, and 0.05 mW of standard-cell leakage (run records, release
1.2).

Core reset synchronizer
~~~~~~~~~~~~~~~~~~~~~~~

The first two stages of the core reset synchronizer are placed by the floorplan.
The second stage starts the path on which ``core_rst_n`` clears the ready
outputs (`Ready outputs in a core reset`_), and it drives the third stage, which
drives the reset tree of every core register and is left to placement. The
floorplan script finds the reset pin and the two ready ports by query.
``core_rst_n`` stands on the south edge at x 177.3 um, and the ready ports on
the west edge, ``grant_ready`` at y 53.6 um and ``mac_ready`` at y 80.2 um.
Every point of the box spanned by the pin and the lower port (x 0 to 177.3 um,
y 0 to 53.6 um) lies on a shortest path from the pin to both ports, so a stage
there adds no wire to the entry path, which is 231 um to ``grant_ready`` and
258 um to ``mac_ready``. Within the box, the target is the point nearest the
core's centre (107.0, 71.8 um), because the third stage and the reset tree
behind it then stay close. That gives (107.0, 53.6) um.

The stages take the free row span nearest the target. The second stage stands
at (105.6, 53.5) um and the first beside it at (107.0, 53.5) um, in the channel
between the two south staging SRAMs (x 98.0 to 122.0 um), above their top
edge at y 48.2 um and below the accumulators' bottom edge at y 57.7 um. Both
are FIRM from the floorplan on. The second stage's paths to the registers that
it feeds, the third stage and the other domains' views, close in one cycle,
with a worst slack of 663.0 ps at placement and 627.6 ps after detailed routing
(the flow's stage reports, release-18).


Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - codeword on the lane
     - 17,280 bits at 25.78125 Gb/s
     - 785.45 core cycles
   * - encoder time, full table
     - 256 entries + 10 + 22 framer reads
     - 288 cycles (limit 320)
   * - encoder wait, worst
     - one codeword of the other channel and its own
     - 640 cycles
   * - channel credit
     - two buffers of 220 places and two queue entries
     - 442 blocks
   * - envelope cap
     - the other channel's running codeword's budget: 105 places at the line
       rate take 159 cycles
     - 104 blocks and the header, while the other channel holds places
   * - minimum envelope
     - at least 47 places each, below the smallest step of 54
     - credit of ``min(R, 48)``
   * - envelopes holding the MAC stream ahead of a first codeword
     - 522 places of the other channel between its grants: 273 cycles at the
       port rate; a running channel chosen first at the line rate
     - 273 cycles; up to 1,368 cycles for the first codeword with it
   * - lead window minimum
     - 555 + 148 + 273 + 42 (six holds), MAC at its port rate, idle deletion
       at its limit
     - 1,024 cycles (1,018 rounded up)
   * - lead window default
     - 555 + 1,368 + 36 (four holds), MAC at the lanes' line rate, idle
       deletion at its limit
     - 2,048 cycles (1,959 rounded up)
   * - back-to-back grants
     - from the previous burst's last codeword's start on the lane, this
       codeword and one of the other channel closed and encoded
     - 555 cycles at every MAC rate (550 derived at the line rate, 450 at the
       port rate)
   * - running codeword's budget
     - the envelope in progress and a closing envelope of a codeword due
       earlier ahead of its own, each closing envelope with a remainder and
       its hold, line rate
     - encoded 902 of 907 cycles after its last step
   * - grant latency
     - 3 core + 5 ``pma_clk`` cycles
     - 8.8 ns (limit 16 ns)
   * - clock insertion
     - 320 ps x 1.05
     - 336 ps (limit 350 ps)
   * - FIFO depth
     - 8 words cover the pointer round trip (about 6 core and 3 ``pma_clk``
       cycles) with the writer running ahead
     - 8 words
   * - entry latency of the ready outputs
     - 853.3 ps period - 25.6 ps setup uncertainty - 380 ps port budget
     - at most 447.7 ps
   * - entry pin bound
     - ``core_rst_n`` to the second stage's clear pin (RESETN)
     - 170 ps
   * - entry port bound
     - the second stage's clock through each gate to its port, written as
       200 + 380 ps
     - 200 ps
   * - entry path held by repair
     - 170 + 200 ps, plus the clear arc's excess over the clock-to-QN arc
       (about 10 ps)
     - about 380 ps, about 70 ps left for routing

``ENV_QUEUE_BLOCKS`` is set to 9. The credit lets at most two blocks of a
channel wait in its queue for a place, and a transfer is taken only with room
for its two blocks and those of the transfer before it (four) beside the
staged entries (up to two), so eight entries are the least with which a
transfer can be taken while two blocks wait; the ninth leaves room for a
header beside them. The first syntheses at 853.333 ps gave 48,202 cells at
8, 50,563 at 10 and 55,430 at 16 (run records, queue size). With the envelope
rules of release 1.6 (credit of two entries, whole-envelope charge, cap and
order) the queue of 9 comes nearest the planned 50,000 instances (50,767 cells
and 14,687.7 um2, against 51,952 and 14,837.6 at 10). The core is 211.36 um by
140.67 um, which gives 54.3% utilization on the placed, scan-stitched design
of that netlist (run records, placement trial), and 54.2% with the grant trunk
of the frozen RTL (run records, first full pass).

Repair cannot time the entry path itself, since clear arcs stay off in every
repair session (`Ready outputs in a core reset`_). Two bounds in ``func`` stand
in for it. They are set in the flow's settings (``flow/config.tcl``) and
applied by ``flow/entry_bounds.tcl`` in every repair session, after each
reading of the constraints. The port bound is written as 580 ps, because a
path bound that ends on a port is taken less the port's 380 ps output delay.
It counts the stage's clock-to-QN arc (about 64 to 72 ps) where the entry path
has its clear arc (about 73 to 80 ps). Together the two bounds hold the entry
path near 380 ps against its 447.7 ps, which leaves about 70 ps for routing.


RTL freeze
----------

The RTL was frozen at commit 3acda4d. Its last changes before the freeze, the
grant trunk and a comment in the wake control, came from the idle power
measurement on the first routed layout (run records, first full pass). After
the freeze an RTL change needs a reason from a report, a review or a failing
test, and its commit and run record give that reason. Two changes were made
so, each after a bench case had failed on the frozen RTL (run records,
closure):

* The grant scheduler signals a burst start only once the grant has woken its
  channel. A forward time load in the cycle in which a grant 16 cycles ahead
  was taken, on an idle channel, had fired the start before the channel's
  trunk woke, so the framer missed it and every later burst of that channel
  carried the grant before it.
* The splitter keeps a channel's trunk awake from the choice of an envelope to
  its end. A time load of 6 or more cycles back, two or three cycles before
  ``mac_llid`` showed a grant's LLID, had closed the lead window and stopped
  the trunk while the envelope's first entries went into its queue.

Release 1.1 changes the framer and the grant scheduler as a functional ECO on
release 1.0's layout (run records, release 1.1). A forward time load
past three queued starts of one channel had lost the third start, and a
``pma`` reset while a late burst's end-of-burst delimiter waited had counted
that burst's discard twice. In both cases later bursts of the channel carried
the data of another grant. The framer now cuts starts that it cannot hold and
ends them in grant order (`Starting a burst`_), counts each burst for discard
once, and the grant scheduler holds a channel's entries while its framer owes
discards (`Late codewords`_).

Release 1.2 gates each SRAM clock pin on its enable (`SRAM clock gates`_) and
is laid out afresh with release 1.1's pins. The reason is the power breakdown
of release 1.1 (run records, release 1.2): of the 41.4 mW that its full-load
workload draws from activity at TT, 23.2 mW went into SRAM clock pins that saw
every edge of their awake trunk, while the staging enables are high in about
8% of the traffic window and the table's and accumulators' in about 48%.
Nothing that the ports or registers show changes, in any mode.

Release 1.3 changes what ``ID`` reads in its low byte (`Revision`_), so that
software and test can tell releases apart, and adds groups of spare cells
(`Spare cells`_) for metal-only changes. It is laid out afresh with release
1.2's pins, and nothing else that the ports or registers show changes.

Release 1.3.1 gates the ready outputs with the core reset's second stage
(`Ready outputs in a core reset`_) and moves the metal revision to 1, as a
metal-only ECO on release 1.3's layout (run records, release 1.3.1). The
reason is a failing bench case: with ``core_clk`` stopped in a core reset,
release 1.3 held both ready outputs at 1 and took a transfer at the first edge
after the restart, which the core, in reset, dropped. The change is the patch
in ``eco/`` on release 1.3's three files.

Release 1.4 changes two constants of the register block, ``LAYER_REVISION``
from 1 to 2 and ``METAL_REVISION`` from 1 to 0, so that ``ID`` reads
0x5554_5820. Its RTL is otherwise release 1.3.1's. The reason is release
1.3.1's entry latency, 588.2 ps against the 447.7 ps bound (run records,
release 1.3.1). A metal-only change cannot move the reset synchronizer away from
the reset pin, so release 1.4 is laid out afresh by the ordinary flow, with
release 1.3's pins and outline and the synchronizer placed where the entry path
adds no wire (`Core reset synchronizer`_).

Release 1.5 changes the envelope splitter, the packer, buffer control, the
reset synchronizers and their wiring, the register file's window request and
the gearbox's lane data, and sets ``LAYER_REVISION`` to 3 (``ID`` reads
0x5554_5830). The reason is four failing bench cases on release 1.4's RTL: an
envelope that held the MAC stream behind its own framer, one sized before the
previous short codeword had closed, a core reset released with ``core_clk``
stopped that turned a laser on, and a reset sampled as data at one edge (run
records, release 1.5). The credit, the envelope minimum and the lead window's
floor are as `Envelopes`_ and `Lead window`_ give them, and the resets as
`Resets`_ gives them. Release 1.5 is laid out afresh with the pins, pin order
and outline of releases 1.3 and 1.4.

Release 1.6 changes the splitter, the ingress, the envelope queue and
``ENV_QUEUE_BLOCKS``, the register handshakes and their reset views, and sets
``LAYER_REVISION`` to 4 (``ID`` reads 0x5554_5840). The reason is cases in
which release 1.5 lost data or enabled the core with fields nobody wrote,
worked out by design reviews and shown by bench cases that fail on release
1.5's RTL (design review, "Release 1.5 review of the final form" and
"Release 1.6 review"): a MAC slot lost at each envelope boundary, an envelope
of up to 441 places ahead of a running burst, a closing codeword left one or
two places short at a credit of 2, the last two also at the MAC's port rate,
and a power-up in which the core left reset before the register file had
cleared its request toggle. The charge,
the cap, the order and the credit are as `Envelopes`_ gives them, the lead
window and the spacing of back-to-back grants as `Lead window`_ and
`Back-to-back grants`_ derive them, the queue of 9 entries as
`Sizes and margins`_ gives it, and the handshakes as `Resets`_ gives them.
Release 1.6 is laid out afresh with the pins, pin order and outline of
releases 1.3 to 1.5.

Release 1.7 changes the splitter's order of envelopes and sets
``LAYER_REVISION`` to 5 (``ID`` reads 0x5554_5850). The reason is bench cases
in which release 1.6 lost data with the MAC at the lanes' line rate (run
records, release 1.7): a next grant's first codeword that filled only between
the running channel's envelopes, and a just-started grant's envelopes that came
ahead of a running codeword's remainder. The order is as `Envelopes`_ gives
it, and the spacing of back-to-back grants as `Back-to-back grants`_ derives
it. Release 1.7 is laid out afresh with the pins, pin order and outline of
releases 1.3 to 1.6.

Release 1.8 changes the splitter's hold after a closing envelope and the idle
flags of an envelope of two blocks, gives idle deletion an output of the idle
blocks it reads, and sets ``LAYER_REVISION`` to 6 (``ID`` reads 0x5554_5860).
The reason is bench cases in which release 1.7 lost data with the MAC at the
lanes' line rate, and passed over a remainder (run records, release 1.8): the
channel that closed a codeword opened an envelope during the hold ahead of the
other channel's codeword due first, and a deletion reached the choice after
the hold had ended. The hold is as `Envelopes`_ gives it, and idle deletion as
`Idle deletion`_ gives it. Release 1.8 is laid out afresh with the pins, pin
order and outline of releases 1.3 to 1.7.


Departures from the standard
----------------------------

* The parity part of the code is the identity (``H = [A | I]``), and the shift
  table, not the standard's matrix, defines ``A``.
* The puncturing pattern, the sync-pattern word, the burst and end-of-burst
  delimiter words, the envelope header's block type and field layout, and the
  additive scrambler with its seed are this design's own.
* A shortened codeword sends whole information columns, zero-filled.
* Idle deletion is bounded by a fixed 40 blocks per codeword.
