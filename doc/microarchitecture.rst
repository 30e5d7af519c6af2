Unit interfaces
===============

The proxy is split into three groups of units that meet at the signals
below. The link layer of each lane (``ssp_link``) turns PHY dwords into
checked frames and back. The transport layer (frame assembly, frame build,
tag engine, page allocator and resequencer) owns the tag contexts and decides
what is sent. The buffer and backend side (data buffer, target port, backend
port, register file and resets) stores the data and talks to the backend and
the register bus. Every signal here is on ``core_clk`` unless its table says
otherwise, and every output named here comes from a register unless noted.

Module names
------------

.. list-table::
   :header-rows: 1

   * - Group
     - Modules
   * - link (one per lane)
     - ``ssp_link``, ``ssp_rx_front``, ``ssp_elastic_buffer``,
       ``ssp_rx_framer``, ``ssp_crc32``, ``ssp_scrambler``,
       ``ssp_connection``, ``ssp_tx_framer``
   * - transport
     - ``ssp_transport``, ``ssp_frame_assembly`` (one per lane),
       ``ssp_frame_build`` (one per lane), ``ssp_tag_engine``,
       ``ssp_page_allocator``, ``ssp_resequencer``
   * - buffer and backend
     - ``paterna_ssp`` (top), ``ssp_resets``, ``ssp_data_buffer``,
       ``ssp_bank_arbiter``, ``ssp_target_port``, ``ssp_async_fifo``,
       ``ssp_backend_port``, ``ssp_register_file``, ``ssp_core_registers``
   * - shared wrappers
     - ``ssp_sync``, ``ssp_reset_sync``, ``ssp_clock_gate``,
       ``ssp_sram_256x64``, ``ssp_sram_64x64``

The top ``paterna_ssp`` instantiates ``u_resets``, ``u_link_a``,
``u_link_b``, ``u_transport``, ``u_data_buffer``, ``u_target_port``,
``u_backend_port`` and ``u_registers``, and nothing else.

Resets and lane state
---------------------

``ssp_resets`` makes every domain's reset and the synchronous lane and
backend levels.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``core_rst_n``
     - core
     - core domain reset
   * - ``rx_a_rst_n``, ``rx_b_rst_n``
     - rx_X
     - asserted by ``rst_n`` or ``phy_X_lock`` low
   * - ``tgt_rst_n``
     - tgt
     - asserted by ``rst_n`` or ``be_idle``
   * - ``tgt_ptr_rst_n``
     - tgt
     - asserted by ``rst_n`` alone: FIFO pointers, accepted-record count
   * - ``hclk_rst_n``
     - hclk
     - asserted by ``hresetn``
   * - ``lane_a_down``, ``lane_b_down``
     - core
     - high while the lane is lost or disabled; from a pulse-catching
       synchronizer, so a lock drop of 0.5 ns or more gives at least one cycle
   * - ``backend_idle``
     - core
     - high while ``be_idle`` is seen, by the same kind of synchronizer

Link to transport
-----------------

One set per lane. The link sends ACK, NAK, RRDY and the connection
primitives on its own; the transport never sees a primitive.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Signal
     - Dir
     - Meaning
   * - ``rx_valid``, ``rx_data[31:0]``, ``rx_first``
     - link to transport
     - Descrambled content dwords of an SSP frame, header first
       (``rx_first`` on dword 0), CRC dword removed, at most one a cycle
   * - ``rx_end``, ``rx_good``
     - link to transport
     - One cycle after the frame's last content dword; ``rx_good`` is
       valid with it. A frame cut by ``lane_down`` gets no ``rx_end``, and
       one cut by BREAK ends with ``rx_good`` low
   * - ``rx_credit_ok``
     - transport to link
     - Level: one more credit may be granted. The link sends an RRDY only
       when it was high in this and the previous cycle, and no ``rx_end``
       came in those two cycles
   * - ``rx_credit_granted``
     - link to transport
     - Pulse: an RRDY was sent
   * - ``credits_outstanding[1:0]``
     - link to transport
     - Credits granted and not yet used in this connection; drops at each
       frame's ``rx_end`` and to zero when the connection closes
   * - ``tx_req``
     - transport to link
     - Level: a frame is waiting; held until ``tx_start``
   * - ``tx_start``
     - link to transport
     - Pulse: SOF of the frame has been sent
   * - ``tx_valid``, ``tx_data[31:0]``, ``tx_last``
     - transport to link
     - Content dwords of the frame, CRC excluded; taken when ``tx_ready``
       is high. A gap is filled with ALIGN by the link
   * - ``tx_ready``
     - link to transport
     - The link takes ``tx_data`` in this cycle (may be combinational)
   * - ``tx_acked``, ``tx_naked``, ``tx_timeout``
     - link to transport
     - Pulses, one per frame in transmit order: ACK, NAK or ACK timeout.
       Frames left unanswered by a BREAK time out at once
   * - ``identified``, ``connected``, ``peer_hashed_addr[23:0]``
     - link to transport
     - Lane state and the initiator's hashed address from its IDENTIFY
   * - ``cfg_sas_addr[63:0]``, ``cfg_ack_timeout[19:0]``,
       ``cfg_done_timeout[11:0]``
     - registers to link
     - Configuration

Frames that the transport has started but not seen answered when the lane
goes down are forgotten by both sides: the transport flushes on
``lane_down``.

A frame cut short by a new SOF or SOAF (its EOF lost) ends with ``rx_end``
and ``rx_good`` low when the new delimiter arrives, so that ``rx_end`` can
come more than one cycle after the frame's last content dword. A frame cut
by BREAK ends in the same way, one cycle after the BREAK, but gets no ACK or
NAK. The link keeps at most two of its own frames unanswered, so a third
``tx_req`` waits. Each transmitted frame times out ``cfg_ack_timeout``
cycles after its own EOF.

Connection manager
------------------

``ssp_connection`` holds the lane's connection state (closed, opening,
open), the credit in both directions, the queue of ACK and NAK to send and
the ACK timers of the target's two frames that may be unanswered. The
framers ask it for each primitive through a request and take pair, such as
``close_request`` and ``take_close``. The transmitter serves the requests in
a fixed order and puts BREAK ahead of all of them.

Release 1.1 bounds the close as the Interface, section Connections, states.
These signals inside the link carry it:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Signal
     - Dir
     - Meaning
   * - ``prim_break``
     - receiver to manager
     - A BREAK was received
   * - ``frame_receiving``
     - receiver to manager
     - An SSP frame is being received, or its SOF is at the framer in this
       cycle (combinational)
   * - ``frame_accept``
     - manager to receiver
     - An SSP frame whose SOF arrives now goes to the transport; low from
       the cycle after ``take_close``
   * - ``break_request``, ``take_break``
     - manager to transmitter and back
     - Send BREAK; the transmitter cuts any frame in that slot

The close waits have no counter of their own. They use the ACK timer of the
oldest frame (``sent_timer[0]``), which is free from DONE to the end of the
connection, because DONE waits for every answer and no frame follows it.
The timer is set to 1 when DONE, CLOSE or BREAK is taken, when an EOF
arrives after DONE and when the DONE wait ends, so it counts the cycles
since that event. A wait ends once the timer is at least ``cfg_ack_timeout``
and 64, and the drain after the DONE wait once it is at least 16. Three new
flops hold the rest: ``close_expired`` (the DONE wait has ended, so no RRDY
and CLOSE after the drain), ``break_request`` and ``break_window``.

CLOSE is requested combinationally and withheld in every cycle in which
``frame_receiving`` is high. A frame whose SOF met a registered request
would otherwise be delivered and answered after the CLOSE.

A received BREAK or the end of the CLOSE wait clears the connection's
credit, its answer queue and any OPEN answer not yet sent, in that cycle.
While the state is not open, every frame left in the list of unanswered
frames, and the frame being sent when BREAK is taken, times out at once, one
``tx_timeout`` a cycle in transmit order, so the transport sends it again.
The transmitter takes the rest of a cut frame from the transport with
``tx_ready`` high and sends none of it (its ``discard`` flag). The receive
front end ends its frame on BREAK as on EOF, so idle dwords after a cut
frame stay out of the elastic buffer.

An OPEN received in the BREAK window is not answered, so no connection
opens inside the window and the shared timer runs undisturbed to B.

Frame assembly to tag engine
----------------------------

One set per lane. Frame assembly asks the tag engine for one operation at a
time, and the tag engine takes lane A's request ahead of lane B's and ahead
of every other source.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Signals
     - Dir
     - Meaning
   * - ``req_valid``, ``req_ready``, ``req_op[1:0]``, ``req_index[5:0]``,
       ``req_tag[15:0]``, ``req_gen[9:0]``, ``req_value[31:0]``
     - to engine
     - Allocation (0), DATA check (1) or commit (2), taken in a cycle with
       ``req_ready`` high
   * - ``check_valid``, ``check_accept``, ``check_pages[15:0]``,
       ``check_next_rel[12:0]``, ``check_bytes[12:0]``
     - from engine
     - Result of a DATA check, four cycles after it was taken
   * - ``commit_valid``, ``commit_ok``
     - from engine
     - Result of a commit, four cycles after it was taken

A DATA frame's check is requested when its header dword 5 arrives, and its
payload is written once the result accepts it. These registers carry a
frame from its header to its resolve.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Register
     - Set
     - Cleared
   * - ``check_want`` and the check fields
     - header dword 5 of a DATA frame that finds no other check waiting
     - the check is taken
   * - ``check_issued_pending``, ``issued_index``, ``issued_tag``, ``issued_gen``
     - the check is taken
     - its result returns
   * - ``result_known`` and the result fields
     - the result returns and the frame does not resolve in that cycle
     - the frame resolves
   * - ``end_ended``, ``end_good``, ``end_dwords``
     - ``rx_end`` of the frame whose check is open, or its check taken
       after it ended
     - the frame resolves
   * - ``held_ended``, ``held_good``, ``held_dwords``
     - ``rx_end`` of the frame whose check waits
     - that check is taken
   * - ``action_want`` and the allocation fields
     - ``rx_end`` of a whole good COMMAND frame with a tag
     - the allocation is taken

A frame is decided once its result and its end are both in, on the result
in the cycle it arrives (``check_valid``) or as kept. A frame that commits
requests the commit from the registers that hold its result and end, and
resolves when the engine takes it; any other frame resolves in the cycle it
is decided. The check that waits is taken one cycle after the resolve at
the earliest, so it reaches the engine's modify stage one cycle after the
commit's write and reads the new next offset through the engine's bypass.
A frame's own end never holds its check, so a DATA frame that ends the
cycle after its header still gets its result. The request multiplexer
serves the allocation, then the commit, then the check. Lane loss and the
core reset clear ``check_want``, ``check_issued_pending``,
``result_known``, both end flags and ``action_want``.

The module's assertions state these rules.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Assertion
     - Rule
   * - ``check_room_kept``
     - no DATA header completes while a check still waits
   * - ``one_open``
     - no check is taken while another is open
   * - ``no_resolve_lost``
     - no DATA end of an open check arrives while an end waits, unless that
       end resolves in the same cycle
   * - ``end_with_check``
     - an end waits only with its check open
   * - ``commit_first``
     - no check is taken while a commit waits or a frame resolves
   * - ``one_action``
     - no allocation arrives while one waits
   * - ``queue_room``
     - no word is pushed into a full word queue unless one leaves
   * - ``decision_free``
     - no decision slot is loaded while its frame still has words queued
   * - ``hold_room``
     - no complete page report that needs a place of its own arrives while
       all five places of the report hold are taken and none leaves
   * - ``end_apart``
     - ``rx_end`` and a first dword never fall in one cycle

Data buffer ports
-----------------

Word address ``addr[10:0] = page * 128 + word``; bank ``addr[2:0]``, row
``addr[10:3]``. Bytes run from bits 63:56 down, so the dword at an even
dword offset is in bits 63:32 (``mask[1]``) and the odd one in bits 31:0
(``mask[0]``). The command slot of tag t is at ``1536 + 4t`` (four words),
response slot s at ``1792 + 16s`` (sixteen words).

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Port
     - Owner
     - Signals
   * - write A, write B
     - frame assembly A, B
     - ``wr_valid``, ``wr_ready``, ``wr_addr[10:0]``, ``wr_data[63:0]``,
       ``wr_mask[1:0]``
   * - response write
     - target port
     - the same
   * - data read
     - target port
     - ``rd_valid``, ``rd_ready``, ``rd_addr[10:0]``; returns
       ``rd_data_valid``, ``rd_data[63:0]`` in request order
   * - response read
     - transport (both frame builds)
     - the same

Each bank serves one access a cycle, chosen by its arbiter
(``ssp_bank_arbiter``) among the requesters that address it. A requester that
is refused keeps its request and is served within five cycles. Writes are
done in order per port. A write and a later read of the same word by
different ports are ordered only by the units that issue them.

The arbiter is a round robin over the five ports, indexed 0 to 4 as lane A,
lane B, response write, data read and response read. The ports after its
pointer L come first, and the grant is this rotation alone. Release 1.0
moved the pointer to the winner in a cycle where two or more requesters met
and left it otherwise; there the data reader could fall into step with both
lanes writing every other cycle and read one word in two cycles, because the
rotation gave every meeting of the reader and lane B to lane B.

In release 1.1 only the pointer's next value changes. Each port counts the
cycles in which its queue head was refused (``head_waited``, 3 bits, cleared
when the head is empty or popped). From the count register alone the data
buffer derives one flag a port, ``head_urgent(p)``, set where
``waited(p) + 1 + ((p - 3) mod 5) > 4``, and gives the five flags to every
bank arbiter (port ``urgent``). In each cycle:

* if the data reader asks and is refused, the pointer goes to the winner, as
  in plain rotation, so the reader comes next;
* otherwise, if no port other than the reader asks, is refused in this cycle
  and is urgent, the pointer goes to port 2, just before the data reader, so
  the reader goes first at this bank from the next cycle on;
* otherwise, where some refused port is urgent, the pointer goes to the
  winner.

The flags are ready early in the cycle, so the arbiter's added logic after
the grant is one AND-OR level and the pointer's multiplexer.

A cycle with one requester or none refuses no port, so the pointer then goes
before the reader.

The grant logic and the paths from the queue heads through the grants to the
pops are those of release 1.0; only the pointer's input and the refusal
counts are new.

The bound rests on one invariant: for every port p that asks, its refusals so
far plus the number of ports ahead of it in the present order (its places,
``(p - L - 1) mod 5``) are at most four. A port that starts to ask has no
refusals and at most four places. A grant by rotation to another port moves
the pointer to that port, which stood ahead of p, so p loses at least one
place for the refusal that it gains. A move to the place before the reader puts
p at ``(p - 3) mod 5`` places, and the rule makes that move only where every
refused port then still meets the invariant. No port is therefore refused
more than four times, the bound of plain rotation, so the page, response
slot and command slot ordering margins are unchanged. The data buffer's unit
bench shows the rule doing its work: with the safety condition taken out,
``one_bank_saturated`` sees a lane write wait over 1,000 cycles. The same
bench keeps each bank's pointer by the rule above and checks every grant and
urgent flag against it in every cycle.

Transport to target port
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Signals
     - Dir
     - Meaning
   * - ``cmd_rec_valid``, ``cmd_rec_ready``, ``cmd_rec_tag[5:0]``,
       ``cmd_rec_lane``, ``cmd_rec_length[31:0]``
     - to port
     - Send a COMMAND record from the tag's command slot
   * - ``data_rec_valid``, ``data_rec_ready``, ``data_rec_tag[5:0]``,
       ``data_rec_lane``, ``data_rec_page[3:0]``,
       ``data_rec_offset[31:0]``, ``data_rec_bytes[10:0]``
     - to port
     - Send a DATA record from a complete page
   * - ``abort_rec_valid``, ``abort_rec_ready``, ``abort_rec_tag[5:0]``,
       ``abort_rec_lane``
     - to port
     - Send an ABORT record
   * - ``rec_done_valid``, ``rec_done_type[3:0]``, ``rec_done_tag[5:0]``,
       ``rec_done_page[3:0]``
     - from port
     - A record was wholly accepted by the backend (record type codes);
       for DATA the page may be granted again
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_tag[5:0]``, ``rsp_slot[3:0]``,
       ``rsp_bytes[7:0]``
     - from port
     - A RESPONSE record is stored in a response slot
   * - ``abort_done_valid``, ``abort_done_ready``, ``abort_done_tag[5:0]``
     - from port
     - An ABORT_DONE record arrived
   * - ``rsp_slot_free_valid``, ``rsp_slot_free[3:0]``
     - to port
     - The response slot may be used again

The target port takes at most one record request a cycle and reports at most
one ``rec_done`` a cycle. It keeps every issued record until the backend has
wholly accepted it, and sends them again after backend idle.

Registers to core
-----------------

``ssp_core_registers`` holds the core copies of the configuration, the
counters and the status, and talks to ``ssp_register_file`` on hclk by
request and acknowledge handshakes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal
     - Meaning
   * - ``cfg_lane_enable[1:0]``, ``cfg_max_burst[2:0]``,
       ``cfg_reseq_limit[4:0]``, ``cfg_ack_timeout[19:0]``,
       ``cfg_done_timeout[11:0]``, ``cfg_port_a_addr[63:0]``,
       ``cfg_port_b_addr[63:0]``
     - Configuration, already clamped to its legal range
   * - ``ev_crc_error[1:0]``, ``ev_nak_received[1:0]``,
       ``ev_ack_timeout[1:0]``
     - Event pulses from the links, one bit per lane
   * - ``ev_command[1:0]``, ``ev_xfer_rdy[1:0]``, ``ev_data_frame[1:0]``,
       ``ev_task_set_full[1:0]``, ``ev_data_dropped[1:0]``
     - Event pulses from the transport, one bit per lane
   * - ``ev_response_cut``, ``ev_record_resent``
     - Event pulses from the target port
   * - ``tags_in_use[6:0]``, ``pages_free[3:0]``, ``reseq_in_use[4:0]``
     - Status from the transport
