Pamir-UTX units
===============

The RTL of ``utx`` is split into four groups, which meet at the ports listed
here. Inside a group, module boundaries are the group's own. All signals are
active high unless they end in ``_n``. Per-channel vectors pack channel 1 above
channel 0 (for example ``tx_columns[11:6]`` is channel 1). Unless noted, a
request and its grant or data are in the same clock domain. ``rst_n`` inputs are
synchronous, from the domain's reset synchronizer.

Top level and clocking
----------------------

``utx`` (``rtl/utx.v``) instantiates the groups, the three clock controllers,
the reset synchronizers, the register file and the wake control. It also
gates ``mac_ready`` and ``grant_ready`` with the core reset synchronizer's
``released``, so that both fall with ``core_rst_n`` even while ``core_clk`` is
stopped. Its only
parameter is ``ENV_QUEUE_BLOCKS`` (default 10), which it checks against the
range 8 to 24 and passes to ``utx_ingress``.

Trunk clocks: ``clk_core_aon``, ``clk_ch[1:0]``, ``clk_enc``, ``clk_grant``,
``clk_pma_aon``, ``clk_lane[1:0]``, ``clk_h``.

Wrappers shared by every group:

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Function
   * - ``utx_sync2``
     - ``#(WIDTH)``: ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two-stage synchronizer, no reset
   * - ``utx_reset_sync``
     - ``clk``, ``arst_n``, ``test_mode``, ``rst_n``, ``released``
     - asserted at once, released after two edges of ``clk``; ``test_mode``
       passes ``arst_n`` straight through to ``rst_n``; ``released`` is the
       second stage alone, which ``test_mode`` does not bypass
   * - ``utx_clock_gate``
     - ``clk``, ``enable``, ``gclk``
     - one trunk gate
   * - ``utx_clock_mux``
     - ``clk_func``, ``clk_test``, ``select_test``, ``clk``
     - the controller's mux
   * - ``utx_macro_clock_gate``
     - ``clk``, ``enable``, ``gclk``
     - one SRAM clock pin's gate, the SLVT ``ICGx5``, test enable tied low;
       the SRAM wrappers (``utx_stage_ram``, ``utx_table_ram``,
       ``utx_acc_ram``) hold one for each clock pin, on that pin's enable
   * - ``utx_revision_tie``
     - ``#(VALUE)``: ``value``
     - one metal revision bit: a TIEHIx1 and a TIELOx1, both kept, with
       ``value`` from the one that ``VALUE`` names; ``utx_ahb_regs`` holds
       four, for bits 3:0 of ``ID``

Ingress group
-------------

``utx_ingress`` (time base, grant scheduler, splitter, and for each channel
the envelope queue, idle deletion, packer, buffer control, staging port and two
staging RAMs).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_aon``, ``clk_ch``, ``clk_grant``
     - in
     - 1, 2, 1
     - always-on core trunk, channel trunks, grant trunk (grant queues and
       capacity unit)
   * - ``rst_n``
     - in
     - 1
     - core reset
   * - ``cfg_enable``, ``cfg_lead_window``, ``cfg_sp_words``
     - in
     - 1, 16, 8
     - control fields
   * - ``mac_*``, ``grant_*``
     - 
     - 
     - the top-level ports of the same names
   * - ``burst_start``
     - out
     - 2
     - pulse: ``now`` equals the start of channel ``c``'s next burst
   * - ``burst_end``
     - in
     - 2
     - pulse: the framer has finished or dropped that burst
   * - ``burst_abort``
     - in
     - 2
     - pulse with ``burst_end`` when the burst was cut (late, a cut start, or
       ``pma`` reset); the splitter's intake for that grant stops and an end
       marker follows
   * - ``discard_owed``
     - in
     - 2
     - the channel's framer still owes discards of a cut burst; its queue's
       entries are held
   * - ``tx_valid``, ``tx_buffer``, ``tx_columns``, ``tx_last``
     - out
     - 2, 2, 12, 2
     - the channel's next codeword in order is ``ENCODED``: its buffer, ``m``,
       last of burst
   * - ``tx_start``
     - in
     - 2
     - pulse: the framer takes it (send side ``INFO``, or discards it)
   * - ``tx_column_read``
     - in
     - 12
     - information columns read so far from the buffer being sent
   * - ``tx_info_done``, ``tx_parity_done``
     - in
     - 2, 2
     - pulses: last column read (``PARITY``), last row read (``IDLE``)
   * - ``fr_rd``, ``fr_rd_buffer``, ``fr_rd_column``
     - in
     - 2, 2, 12
     - framer read of a staging column; always served
   * - ``fr_rd_data``
     - out
     - 512
     - framer read data, the cycle after the request, straight from the macro
   * - ``cand_valid``, ``cand_buffer``, ``cand_columns``, ``cand_deadline``
     - out
     - 2, 2, 12, 64
     - the channel's next codeword in order is ``FULL`` and its slot free
   * - ``enc_start``, ``enc_done``
     - in
     - 2, 2
     - pulses from the encoder for channel ``c``'s candidate
   * - ``stage_rd``, ``stage_rd_buffer``, ``stage_rd_column``
     - in
     - 2, 2, 12
     - encoder read of a staging column; always served
   * - ``stage_rd_data``
     - out
     - 512
     - encoder read data, the cycle after the request, straight from the macro
   * - ``grant_active``
     - out
     - 2
     - a grant of channel ``c`` is in its window or its burst runs
   * - ``grant_queued``
     - out
     - 2
     - channel ``c``'s grant queue holds a grant
   * - ``grant_busy``
     - out
     - 1
     - a grant is being checked or its capacity computed
   * - ``chan_busy``
     - out
     - 2
     - channel ``c``'s queue, idle deletion, packer or buffers hold anything
   * - ``enc_need``
     - out
     - 1
     - a buffer is ``FULL`` or ``ENCODING`` or a slot is held
   * - ``ev_past``, ``ev_overlap``, ``ev_short``
     - out
     - 1 each
     - counter events

The grant scheduler runs on ``clk_aon`` and ``clk_grant``. Its grant queues and
capacity unit are on ``clk_grant``, whose wake is ``grant_valid``,
``grant_busy`` or ``grant_queued``, registered in the wake control.
Its handshake, checks, burst starts and lead windows are on ``clk_aon``.

The encoder reads only buffers that are ``FULL`` or ``ENCODING``, and the
framer only buffers whose send side is ``INFO``, so the two never read one
macro in the same cycle. The staging port gives each a read data bus of its
own. Packer writes wait for a cycle in which the framer does not read their
macro.

Encoder group
-------------

``utx_encoder`` on ``clk_enc`` (scheduler, table reader, column register,
rotator, accumulator read-modify-write, touched masks, table window, the four
accumulator RAMs and the table RAM).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - encoder trunk, core reset
   * - ``cand_*``
     - in
     - 
     - from ``utx_ingress``
   * - ``enc_start``, ``enc_done``
     - out
     - 2, 2
     - pulses to ``utx_ingress``
   * - ``stage_rd``, ``stage_rd_buffer``, ``stage_rd_column``
     - out
     - 2, 2, 12
     - staging reads
   * - ``stage_rd_data``
     - in
     - 512
     - staging read data, the cycle after the read
   * - ``acc_req``, ``acc_slot``, ``acc_row``
     - in
     - 2, 4, 8
     - framer reads of a parity row (2 and 4 bits for each channel)
   * - ``acc_grant``
     - out
     - 2
     - same cycle: the read is taken
   * - ``acc_rdata``
     - out
     - 256
     - the row, the cycle after the grant, shared by both framers
   * - ``slot_touched``
     - out
     - 48
     - touched mask of slot ``s`` at bits ``12s + 11`` to ``12s``
   * - ``tbl_req``, ``tbl_write``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 1, 8, 32
     - table access, held until ``tbl_ack``
   * - ``tbl_ack``, ``tbl_rdata``
     - out
     - 1, 32
     - pulse, and the word read
   * - ``busy``
     - out
     - 1
     - a codeword or table access is in progress
   * - ``max_cycles``
     - out
     - 16
     - ``ENC_MAX_CYCLES``
   * - ``ev_table_skip``
     - out
     - 1
     - an entry was skipped

Lane group
----------

``utx_lane_path``, one for each channel (framer, scrambler, asynchronous FIFO,
gearbox, underrun event crossing).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_n_core``
     - in
     - 1, 1
     - channel trunk, core reset
   * - ``pma_rst_in_core``
     - in
     - 1
     - the ``pma`` reset seen in the core domain
   * - ``cfg_sp_words``
     - in
     - 8
     - control field
   * - ``burst_start``, ``burst_end``, ``burst_abort``, ``discard_owed``
     - in, out, out, out
     - 1 each
     - as in ``utx_ingress``
   * - ``tx_*``, ``fr_rd*``
     - 
     - 
     - this channel's bits of the ``utx_ingress`` ports
   * - ``acc_req``, ``acc_slot``, ``acc_row``, ``acc_grant``, ``acc_rdata``
     - 
     - 1, 2, 4, 1, 256
     - this channel's bits of the ``utx_encoder`` ports
   * - ``slot_touched_a``, ``slot_touched_b``
     - in
     - 12, 12
     - touched masks of this channel's slots (buffer 0 and 1)
   * - ``busy``
     - out
     - 1
     - a burst or a discard is in progress, or the FIFO is not empty (write
       side view)
   * - ``ev_late``, ``ev_abort``, ``ev_codeword``, ``ev_underrun``
     - out
     - 1 each
     - counter events, all in the core domain
   * - ``clk_pma``, ``rst_n_pma``, ``arst_n_pma``
     - in
     - 1, 1, 1
     - lane trunk, ``pma`` reset, and the same reset for the asynchronous clear
       of ``tx_en``
   * - ``core_rst_in_pma``
     - in
     - 1
     - the core reset seen in the ``pma`` domain
   * - ``lane_data``, ``lane_tx_en``
     - out
     - 32, 1
     - the lane ports
   * - ``lane_busy``
     - out
     - 1
     - ``pma`` domain: in a burst or the FIFO is not empty

Register group
--------------

``utx_ahb_regs`` on ``clk_h`` and ``utx_core_regs`` on ``clk_core_aon`` meet
through two handshakes (control fields, and the window of counters and table).
``utx_core_regs`` drives ``cfg_enable``, ``cfg_lead_window``, ``cfg_sp_words``
and the table port, and counts the ``ev_*`` events. It takes input
``bus_rst_in``, the register file's reset seen in the core domain through
``u_h_rst_core_sync``, and takes no request while it is 1.
