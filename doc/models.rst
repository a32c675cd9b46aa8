Protocol models
===============

Two Murphi models check the ownership-and-order protocol of the Pamir-UTX
specification (sections "Bursts" and "Codewords and the LDPC code"). The
message model, ``model/murphi/ownership.m``, follows codewords from the
splitter through the queues, packers, staging buffers, encoder and framers. The
pipeline model, ``model/murphi/encoder_pipeline.m``, follows one codeword
through the encoder cycle by cycle. Both model the specification, not the RTL.

The message model keeps the credit rule that the specification had before
release 1.5: credit that also counts the envelope queue, and a buffer's places
returned all at once when the framer takes its codeword. The present rule, with
places returned in four steps, two queue entries in the credit, the envelope
minimum, the whole-envelope charge, the cap, the order of envelopes and
the hold until a closing codeword's empty places are charged, is not modelled,
and no model was run on it. The testbench cases that the design review's
release 1.5 sections name exercise it; they do not search its states as a
model would.

You run them with ``make model``. It generates C with rumur (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16``, runs each verifier with four
threads and a time-out of 300 s, and writes the logs under ``build/model/``.
The target fails when rumur is missing, when a model reports an error, when
the verifier crashes or times out, and when a log has no "No error found"
verdict. ``make model-clean`` removes the output.


Message model
-------------

Contents
~~~~~~~~

The model has one rule for each message or step of the protocol:

* the grant scheduler accepts grants and starts bursts;
* the splitter opens envelopes (header first), takes MAC transfers of two
  blocks, marks the last block of a grant, charges credit and sends end
  markers after a cut burst;
* each channel's idle deletion and packer claim the two buffers alternately,
  fill behind the framer by the fence rule, and close codewords at the full
  size, at a last-of-burst block or at an end marker;
* buffer control keeps the fill side (``EMPTY``, ``FILLING``, ``FULL``,
  ``ENCODING``, ``ENCODED``) and the send side (``IDLE``, ``INFO`` with its
  ``read`` count, ``PARITY``) of every buffer;
* the shared encoder takes one candidate at a time, reads the columns one by
  one and writes the parity into the buffer's slot;
* each framer takes codewords in order, reads the information column by
  column and then the parity rows, declares a codeword late, discards the rest
  of a cut burst until the codeword marked last of burst, and is cut by a
  ``pma`` reset at any point of a burst.

A message that a unit's state does not expect stops the run with an
assertion. The encoder's choice between the two candidates is
nondeterministic, which stands for every order of deadlines. The same holds
for the splitter's choice between channels, so any due-time order is covered.
Time is not modelled. A burst can start whenever its framer is free, and a
framer can declare its next codeword late whenever that codeword is not
``ENCODED``.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - channels, buffers, slots
     - 2, 2 each, 4
     - 2, 2 each, 4
   * - blocks in a full codeword
     - 2 (one block per column)
     - 220
   * - parity rows read by the framer
     - 1
     - 11 (punctured row 0 not read)
   * - envelope queue
     - 2 entries
     - ``ENV_QUEUE_BLOCKS``
   * - initial credit
     - 2 + 2 x 2 = 6
     - ``ENV_QUEUE_BLOCKS`` + 440
   * - grant capacity
     - 3 or 6 blocks
     - 3 to 55,220 blocks
   * - grant queue
     - 2 per channel, 2 held by both channels together
     - 4 per channel
   * - idle blocks deleted per codeword
     - 1
     - 40
   * - stream positions, codeword ids
     - modulo 4
     - position modulo 2^30

The channel index is a scalarset, so rumur merges states that differ only by
swapping the channels. Stream positions are stored relative to the next block
the MAC gives, codeword ids relative to the framer's next codeword, buffer
indices relative to the framer's next buffer, and the grant queue keeps its
oldest entry at index 0. These encodings remove only the absolute value of
each counter. Fields that a state does not use are undefined.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - single ownership of columns
     - a column is undefined once its last reader (the framer, or the discard)
       is done; the packer asserts that the column it writes is undefined, and
       the encoder and framer assert that the column they read is defined
   * - single ownership of slots
     - the encoder asserts that every row of a slot is free when it starts;
       rows are freed only by the framer's read, a discard or an abort
   * - data
     - every column carries the id of the codeword that wrote it; the encoder
       writes that id into the slot only when every column it read carries its
       codeword's id; the framer asserts both for the columns and the parity
       rows it sends
   * - per-channel order
     - the framer asserts that every codeword it takes, to send or to discard,
       is the next one in cut order
   * - stream rebuilt from the headers
     - a receiver on each lane asserts that every non-idle block's position is
       its header's position plus its offset, that a grant's first header
       opens its burst, that each later header continues where the grant's
       previous envelope ended, and that a burst that ends normally ends at
       the grant's last block
   * - credit and queue
     - credit never goes below zero or above the storage, credit plus the
       blocks held in the queue and the buffers is always the initial credit,
       and no queue takes an entry when it is full
   * - freedom from deadlock
     - an invariant requires, in every state that is not empty and idle, that
       some rule of the splitter, a packer, the encoder or a framer is enabled,
       or that a framer without a burst has a burst start to wait for;
       rumur's own deadlock check runs as well

What it leaves out
~~~~~~~~~~~~~~~~~~

* Time: the lead window, the due-time order of envelopes, deadlines, the
  capacity formula and every lane-side timing. Late data is allowed at any
  moment that the next codeword has no parity.
* Starts passed by a time load. A burst starts only when its framer is free,
  so the framer's pending start and the cut starts of release 1.1 are not
  reached. The bench's cases of passed starts cover them (``tb/README.rst``).
  The model's rule that an entry frees only after its last codeword has been
  sent or discarded is the one that release 1.1's grant queue keeps.
* Block layout: one block fills one column, so a block never straddles two
  columns and the zero fill of a last column is not modelled. Only the second
  block of a MAC transfer can be idle.
* The accumulator's rows, the touched mask and the puncturing (the pipeline
  model covers the first two).
* Shift-table accesses and their priority over a codeword start, the core
  reset, wake control, counters, the register file, the FIFOs and the
  scrambler.
* Cycle conflicts on the staging port (the framer's read ahead of the
  packer's write). Each message is one atomic step.
* States in which both channels hold two grants. The limit of two grants for
  both channels together keeps the run under five minutes. A burst that starts
  while its framer still discards the previous burst is reached only while
  the other channel holds no grant.
* Errors that shift a position or a codeword id by a multiple of 4.
* Liveness: the model shows that some unit can always move, not that every
  burst ends. Rumur's liveness proof was tried on a smaller size and proved
  about 230,000 of 2.16 million constraints in 74 s, so it is not run.

A first version with 3 columns, 2 parity rows, 3 queue entries, grant
capacities of 3 to 7 blocks and no limit on grants held did not finish within
300 s (28 million states explored, 3 million queued). The sizes above are the
result of cutting it down.


Pipeline model
--------------

Contents
~~~~~~~~

One rule is one core cycle. Its inputs are the two framers' requests for the
accumulator read port and the table word read at that edge, all chosen
nondeterministically. The start states choose ``m`` from 0 to 3. The pipeline
has these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - table read
     - the next word is read one ahead of the word being used
   * - table word
     - stop rules (column ``m`` or more, ``table_last``, last address);
       decides whether the entry loads the column register (first entry, or
       the previous entry had ``column_last``); staging read issued
   * - column load
     - staging data present; the column register loads at the edge that
       leaves this stage
   * - rotator 1
     - reads the column register
   * - rotator 2
     - issues the accumulator read when the entry adds to a row
   * - write
     - three-way select of the previous value, write of ``rotated XOR
       previous``, sets the touched bit

A framer's read has priority on the accumulator port. The two framers
alternate when both ask, and each can take two cycles in a run. When a framer
holds the port and the entry in rotator 2 needs a read, every stage ahead of
the write stage holds for that cycle and the write stage completes. An entry
with a row outside the table's range passes without a read or a write. The
slot starts with the content of an earlier codeword and its touched mask is
cleared at the start.

Sizes and data
~~~~~~~~~~~~~~

The model has 3 information columns, 3 parity rows and tables of up to 4
entries. Each entry's row is 0 to 2 or out of range, its column is 0 to 2,
and ``column_last`` and ``table_last`` are free, so tables inside and outside
the rules are both covered.

Data is symbolic rather than a few bits wide. A row holds the name of the
table entry whose write produced it, or ``STALE`` for the earlier codeword,
and the zero value is ``ZERO``. The shift travels with its entry, so the
rotation itself is treated as the identity on that name. Small numeric values
were not used because two columns with equal values would hide a wrong
column.

Properties
~~~~~~~~~~

A reference model processes the same table entry by entry, exactly as the
specification's encoder does, and records for each entry the column that the
column register holds and the row's previous writer. The checks are:

* every write's previous value, as chosen by the three-way select, is the
  value of the row's previous writer in the reference, or zero when the
  reference has none (no write is lost on consecutive updates of one row);
* the column register holds the reference's column when an entry reads it;
* at the end, every row as the framer reads it (touched rows from the macro,
  others as zero) is the reference's last writer, and the touched mask equals
  the set of rows the reference touched, so a row never touched reads as
  zero.

Because each write is the rotated column of its own entry XOR the row's
previous value, the first two checks give by induction that every row equals
the specification's sum over the processed entries, for every interleaving of
framer reads.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The rotation network and the 64-bit split of a row over four macros.
* Staging port conflicts. Staging data is taken as present in the column load
  stage.
* The cycle bound of the encoder, ``ENC_MAX_CYCLES`` and ``TABLE_SKIP``.
* More than one codeword per run, and the framer's reads of the slot being
  encoded (the message model keeps the encoder and the framer on different
  slots).
* Tables of 5 or more entries. With 5 entries the run did not finish within
  300 s (14 million states explored).


Results
-------

Both runs below are from one ``make model`` run on this machine (four
threads). An earlier ``make model`` run gave the same state counts in 77 s and
137 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 6,378,808
     - 29,571,679
     - 66 s
     - no error found
   * - pipeline model
     - 5,600,505
     - 95,211,707
     - 139 s
     - no error found


Decisions the specification leaves open
---------------------------------------

Writing the models needed the following rules, which the specification does
not state or states differently. Each of the first seven has a counterexample
on the rule as written, listed below. The models use the rule given here.

#. Credit of a short codeword. A closed codeword holds a whole buffer, so
   ``220 - b`` credits are taken when a codeword of ``b < 220`` blocks closes,
   and 220 return when the framer takes it.
#. Credit of a discarded codeword returns when the framer takes it to
   discard, as when it takes it to send.
#. Idle deletion never deletes a block marked last of burst.
#. The splitter sends an end marker only when the grant's last-of-burst block
   has not yet gone to the channel.
#. An end marker that finds no open codeword closes an empty codeword
   (``m`` = 0) marked last of burst, which the framer discards.
#. The splitter writes a header or an end marker only into a queue with a
   free entry.
#. A grant's entry in the grant queue frees when its burst has ended, its
   intake is complete and its last codeword has been sent or discarded. The
   framer's count of cut bursts still to discard is then at most the queue
   depth.
#. A ``pma`` reset in the middle of a codeword sets the send side to
   ``IDLE`` and frees the slot at once. The columns not yet read are dropped,
   and the codeword counts as discarded.
#. The three-way select checks the forward case before the zero case, or
   equivalently samples the touched bit after the write of the same edge.
#. For a table outside the rules, the added value is the rotated content of
   the column register, which holds the column of the last entry that loaded
   it. The formula with ``U_col(e)`` holds only for tables inside the rules.

The encoder's in-order rule is not needed for ownership, data or order. A
mutant that lets the encoder take either full buffer of a channel found no
error in 240 s. The rule serves the deadlines only.


Counterexamples on the specified protocol
-----------------------------------------

Each trace was found by a copy of the model with the rule as the
specification states it. The design terms given with each trace turn it into
a testbench case.

Credit of a short codeword
~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a 3-block grant starts and goes late before any data, the end marker
closes an empty codeword, and the close returns a full codeword's credit on
top of the initial credit ("credit above the storage"). The same happens for
every short codeword: it takes ``b`` credits and returns ``220 - b + b``, so
credit grows by ``220 - b`` for each one.

Testbench case: one channel, bursts of one short codeword each (a grant of
86 slots at the default ``SP_WORDS``, capacity 11 blocks, one envelope of 10
MAC blocks). After the first burst the channel's credit
is above ``ENV_QUEUE_BLOCKS + 440``, and after a few bursts the splitter sizes
envelopes larger than the queue and buffers can hold.

Credit of a discarded codeword
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: channel 1 holds a 3-block grant A and a 6-block grant B. A starts and
goes late before any data, and its empty codeword is discarded without
returning credit. When B's codeword closes, credit goes below zero.

Testbench case: a grant of three full codewords on channel 0 whose data the
MAC withholds (``mac_valid`` low) until its start, so the first codeword is
late and the buffered codewords are discarded. Under the rule as written each
discarded full codeword keeps 220 credits, so after two of them the channel's
credit stays below 3, the splitter never gives it another envelope, and every
later burst on channel 0 is late.

Idle deletion of the last block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a 3-block grant of header, data and an idle block marked last. The
header and data close a full codeword, and the idle block is deleted with its
mark. No codeword of the burst is marked last, and the framer's discard after
the cut waits for one forever (no unit can move).

Testbench case: a grant whose last MAC block is an idle block, in a codeword
that has deleted fewer than 40 idles. The last codeword stays open and takes
the next grant's header and data, or, with no next grant, never closes and
the burst ends late.

End marker after a complete intake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a 3-block grant fills two codewords, the second marked last. A
``pma`` reset cuts the burst while the framer sends the first codeword. The
end marker then makes an extra empty codeword marked last, which is still
``ENCODED`` after the discard ends, with no grant to take it.

Testbench case: assert ``pma_rst_n`` during the first codeword of a burst
whose data is all in the buffers, then run a normal burst on the same
channel. Under the rule as written that burst takes the extra empty codeword
as its first codeword and ends after it.

End marker with no open codeword
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a 3-block grant starts and goes late before the splitter has taken
any of its data. The end marker finds no open codeword and closes nothing,
and the framer waits for a codeword marked last that never comes.

Testbench case: a grant whose data the MAC withholds (``mac_valid`` low)
until its first codeword is late, followed by a second grant on the same
channel. Under the rule as written the framer
discards the second grant's codewords as part of the first burst.

Header into a full queue
~~~~~~~~~~~~~~~~~~~~~~~~

Trace: two 3-block grants on one channel. After the first envelope's
transfer the queue is full, the credit is still 3, and the splitter writes
the second envelope's header into the full queue ("envelope queue
overflow").

Testbench case: a long grant in which the packer waits behind the framer
until the queue holds ``ENV_QUEUE_BLOCKS`` blocks, with an envelope boundary
at that moment. The credit still allows the envelope.

Grant entry freed before the discard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: three 3-block grants on one channel, each started and cut late before
its data, while the earlier cut bursts' codewords are not yet encoded. The
count of cut bursts still to discard reaches 3 with a two-entry grant queue
and has no bound.

Testbench case: five short grants on channel 0 in a row, each with its data
withheld past its start, while channel 1 keeps the encoder busy with full
codewords. The count must stay within the grant queue depth.

Select on a first touch
~~~~~~~~~~~~~~~~~~~~~~~

Trace (pipeline model, ``m`` = 1): table entries 0 and 1 both name column 0
and row 2, with no framer read. Entry 1's read is issued at the edge of entry
0's write, the first touch of row 2. The touched bit is still clear before
that edge, so the zero case is taken and entry 0's contribution is lost.

Testbench case: a table in which the last entry of column 0 and the first
entry of column 1 both name a row that no other entry of column 0 names. The
parity row differs from the reference unless the forward case is checked
first.

Column register for a table outside the rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace (pipeline model, ``m`` = 3): entry 0 names column 0 without
``column_last`` and entry 1 names column 1. The column register keeps column
0 for entry 1, while the formula adds column 1. This is not a fault of the
pipeline, but the specification gives two different parities for such a
table.

Testbench case: the same two entries followed by ``table_last``. The
reference model must follow the column register rule.


Mutation check
--------------

Each property was seen to fail once on a deliberately broken copy of a model.
The copies are made by a script outside the repository and are not kept.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Property that failed
     - Trace in short
   * - slot freed when the information is done
     - slot reused before its parity was read
     - a 6-block grant; the framer reads the first codeword's columns, the
       packer fills the third codeword behind it, and the encoder starts the
       third codeword in the same slot before the parity row is read
   * - packer ignores the fence
     - column written while still needed
     - two 3-block grants; the second grant's header is written into column 0
       of the buffer whose codeword the framer has just taken
   * - framer takes the later of two encoded codewords
     - codeword out of cut order
     - one 3-block grant of two codewords, both encoded; the framer takes the
       second
   * - header carries the position one block late
     - stream position does not follow the header
     - one 3-block grant; the first data block on the lane does not follow
       its header
   * - header takes no credit
     - credit balance
     - the first envelope opens
   * - splitter never sends the end marker
     - deadlock
     - both channels start a 3-block grant and go late before any data
   * - encoder reads memory instead of the forwarded value
     - write does not extend its row
     - two entries on row 1 in a row (``m`` = 1)
   * - column register loads a stage early
     - contribution from the column the table names
     - entry 0 with ``column_last`` on column 0, entry 1 on column 1
       (``m`` = 2)
   * - framer reads untouched rows from the macro
     - parity equals the reference
     - ``m`` = 0, no entry processed, the framer reads the earlier codeword
   * - touched mask not cleared at the start
     - parity equals the reference
     - ``m`` = 1 and the first entry names column 1, so nothing is processed;
       the framer reads the earlier codeword's rows as touched
