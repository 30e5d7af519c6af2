Interface
=========

paterna_ssp terminates two SAS lanes (port A and port B) for one emulated SSP
target. It answers each WRITE command with a locally generated XFER_RDY,
stores the write data in its data buffer and passes commands and data in
offset order to the emulation backend over two 64-bit streams. The backend's
RESPONSE records are sent back to the initiator on the lane that carried the
command. This chapter gives everything that is seen at the ports and
registers. Values named here in capitals are defined once in
``rtl/ssp_pkg.sv`` and the tables below repeat them.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``rx_a_clk``, ``rx_b_clk``
     - in
     - own
     - Recovered receive clocks, 150 MHz, may stop while lock is low
   * - ``core_clk``
     - in
     - own
     - Core clock, 150 MHz, also the transmit dword rate
   * - ``tgt_clk``
     - in
     - own
     - Backend clock, 100 MHz, may stop while ``be_idle`` is high
   * - ``hclk``
     - in
     - own
     - Register bus clock, 75 MHz
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``hresetn``
     - in
     - async
     - Register bus reset, active low
   * - ``phy_a_rx_data[31:0]``, ``phy_a_rx_ctrl[3:0]``
     - in
     - rx_a
     - Received dword and its K-character flags
   * - ``phy_a_lock``
     - in
     - async
     - PHY A receive lock, high while ``rx_a_clk`` is valid
   * - ``phy_a_tx_data[31:0]``, ``phy_a_tx_ctrl[3:0]``
     - out
     - core
     - Transmitted dword and its K-character flags
   * - ``phy_b_*``
     - 
     - rx_b, core
     - The same for port B
   * - ``be_req_data[63:0]``, ``be_req_last``, ``be_req_valid``
     - out
     - tgt
     - Request records to the backend
   * - ``be_req_ready``
     - in
     - tgt
     - Backend accepts a request beat
   * - ``be_rsp_data[63:0]``, ``be_rsp_last``, ``be_rsp_valid``
     - in
     - tgt
     - Response records from the backend
   * - ``be_rsp_ready``
     - out
     - tgt
     - Block accepts a response beat
   * - ``be_idle``
     - in
     - tgt
     - Backend is idle; driven from a backend register on ``tgt_clk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - hclk
     - Interrupt, active high level
   * - ``test_mode``
     - in
     - static
     - Test mode: clock gates open, resets taken from ``rst_n`` (hclk: ``hresetn``)
   * - ``scan_en``, ``scan_in[11:0]``
     - in
     - shift
     - Scan enable and chain inputs
   * - ``scan_out[11:0]``
     - out
     - shift
     - Chain outputs

A handshake transfer takes place on a rising clock edge where valid and ready
are both high. Once valid is raised it stays high, and the data stays
unchanged, until the transfer. ``last`` marks the final beat of a record.
While valid is low, data and ``last`` carry no meaning, and they can be
unknown after a reset until the first beat.

PHY dwords
----------

Each rx and tx port carries one dword per clock. ``ctrl[n]`` marks byte n
(``data[8n+7:8n]``) as a K character. Two kinds of dword are used:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``ctrl``
     - ``data``
   * - Data dword
     - ``4'b0000``
     - Frame content, scrambled, or an idle dword outside frames
   * - Primitive
     - ``4'b1000``
     - ``{8'hBC, CODE, 16'h4A4A}``

Any other ``ctrl`` value, or a primitive with an unknown code, is an invalid
dword. Inside a frame it makes the frame bad, and the frame is answered with
NAK. Outside a frame it is ignored.

.. list-table:: Primitive codes
   :header-rows: 1

   * - Primitive
     - CODE
     - Use
   * - ALIGN(0) to ALIGN(3)
     - 0x01 to 0x04
     - Clock compensation, dropped on receipt anywhere
   * - NOTIFY
     - 0x05
     - Dropped on receipt anywhere
   * - SOF, EOF
     - 0x10, 0x11
     - Start and end of an SSP frame
   * - SOAF, EOAF
     - 0x12, 0x13
     - Start and end of an address frame
   * - ACK, NAK
     - 0x20, 0x21
     - Frame received with good or bad CRC
   * - RRDY
     - 0x22
     - One frame credit granted
   * - OPEN_ACCEPT, OPEN_REJECT
     - 0x30, 0x31
     - Answer to an OPEN address frame
   * - DONE, CLOSE
     - 0x32, 0x33
     - Connection closing
   * - BREAK
     - 0x34
     - Ends the connection at once, or answers a BREAK (release 1.1)

Outside frames the transmitter sends the idle dword ``32'h00000000`` with
``ctrl`` zero, and the receiver ignores data dwords outside frames.

The transmitter sends two ALIGNs in a row after every 2,046 other dwords. It
may also put an ALIGN between two data dwords of a frame when the next dword
is not ready. Each ALIGN sent takes the next code of the rotation ALIGN(0) to
ALIGN(3), so a pair holds two consecutive codes. ACK, NAK and RRDY may be sent
between two data dwords of a frame. The receiver accepts all of these.

Frames, scrambling and CRC
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is SOF (or SOAF), its content dwords, one CRC dword and EOF (or
EOAF). Frame content is written here with byte 0 in ``data[31:24]``.

The CRC is computed over the content dwords before scrambling::

    crc = 32'hFFFFFFFF
    for each content dword d:
      for i = 31 downto 0:
        fb = crc[31] ^ d[i]
        crc = {crc[30:0], 1'b0}
        if (fb) crc = crc ^ 32'h04C11DB7
    CRC dword = ~crc

Every data dword between SOF and EOF (or SOAF and EOAF), the CRC dword
included, is scrambled. The scrambler is reset at each SOF and SOAF, and
advances only on data dwords::

    state = 16'hFFFF                     at SOF or SOAF
    for each data dword:
      for i = 0 to 31:
        mask[i] = state[15]
        fb = state[15] ^ state[14] ^ state[12] ^ state[3]
        state = {state[14:0], fb}
      sent = dword ^ mask

A received frame is good when its CRC matches, it holds no invalid dword, and
it holds at most 262 content dwords (6 header dwords and 1,024 bytes of
payload) before its CRC dword. Any other frame is bad.

Lane operation
--------------

Bring-up
~~~~~~~~

A lane is down while its ``phy_X_lock`` is low, while the chip reset is
asserted, or while its enable bit in CONTROL is clear (disabling a lane
raises its port-lost interrupt, as a loss does). Once it comes up, the
target sends its IDENTIFY address frame and waits for the initiator's
IDENTIFY. The lane is identified when it has both sent and received an
IDENTIFY. The target sends the SOAF of its IDENTIFY within 256 ``rx_X_clk``
periods after ``phy_X_lock`` rises, which is the lane's ready time. The same
bound holds from the end of the core reset and from the completion of the
CONTROL write that enables the lane.

Address frames hold seven content dwords:

.. list-table::
   :header-rows: 1

   * - Dword
     - IDENTIFY
     - OPEN
   * - 0
     - ``{8'h00, 24'h0}``
     - ``{8'h01, 24'h0}``
   * - 1, 2
     - zero
     - destination SAS address, high then low dword
   * - 3, 4
     - sender's SAS address, high then low dword
     - source SAS address, high then low dword
   * - 5, 6
     - zero
     - zero

The target's own SAS address for each port is set in its PORT_X_ADDR
registers. The hashed address used in frame headers is the low 24 bits of a
SAS address. A bad address frame is ignored and gets no answer.

Connections
~~~~~~~~~~~

Frames are sent only inside a connection. The initiator opens one with an
OPEN address frame whose destination is the port's SAS address. The target
answers OPEN_ACCEPT, or OPEN_REJECT when the lane is not identified or the
destination differs. When the target has a frame to send and no connection
is open, it sends its own OPEN (destination: the address from the
initiator's IDENTIFY) and waits for OPEN_ACCEPT. If it receives an OPEN
while its own is unanswered, it withdraws its OPEN and answers
OPEN_ACCEPT. It tries again 64 core cycles after it sees an OPEN_REJECT. If
neither answer has arrived B core cycles after the EOAF of its OPEN (B as in
Closing with a bound), the target sends BREAK within 16 core cycles, as at
the end of a CLOSE wait, and opens again when the BREAK window ends.

The target sends DONE once DONE_TIMEOUT core cycles have passed since the
last cycle in which it had a frame to send, being sent or unanswered, or
since the connection opened.
After DONE it sends no frame in that connection, but still grants credit
and answers frames. A side that has both sent and received DONE sends CLOSE,
and the target sends it with no ACK or NAK left to send. The connection is
closed when CLOSE has been both sent and received. A connection is also
closed when its lane goes down or the core is reset, and either ends every
wait below at once. Backend idle does not change the close.

Closing with a bound
^^^^^^^^^^^^^^^^^^^^

The rules in this section are those of release 1.1. Release 1.0 waited for
the initiator's DONE with no bound, so a frame that the target had to send
after its DONE waited as long as the initiator kept the connection open.

Every wait of the close ends after B core cycles, where
B = max(ACK_TIMEOUT, 64). The target reads ACK_TIMEOUT in every cycle and
ends a wait once its count is at least B, so a value lowered during a wait
ends it in the next cycle, a raised one extends it, and 0 gives the floor of
64. Each count starts in the cycle in which the target sends the primitive
that opens the wait. The target sees a dword about 7 core cycles after it is
on the rx pins, and its counts see received dwords at that time.

.. list-table::
   :header-rows: 1
   :widths: 16 22 26 36

   * - Wait
     - Starts with the target's
     - Ends with
     - After B core cycles
   * - DONE wait
     - DONE
     - the initiator's DONE; each SSP frame received (its EOF, good or bad)
       starts the count again
     - no more RRDY, then CLOSE
   * - CLOSE wait
     - CLOSE
     - the initiator's CLOSE or OPEN
     - BREAK, and the connection is closed
   * - BREAK window
     - BREAK after a CLOSE wait or an unanswered OPEN (see Connections)
     - the first BREAK received
     - the target may open again

When the DONE wait ends without the initiator's DONE, the target grants no
more RRDY. A frame whose SOF the target sees within 16 core cycles after
that is received to its end and answered with ACK or NAK. The target sends
CLOSE once no frame is being received and no answer is left to send, at most
B + 64 core cycles after the later of its DONE and the EOF of the last frame
it received. An SSP frame whose SOF the target sees after it has sent CLOSE,
on either path, is dropped: it gets no tag, no record and no ACK or NAK, and
counts in no counter.

An OPEN address frame received in the CLOSE wait is taken as the close,
because the initiator's CLOSE was lost, and it is answered as in a closed
connection (OPEN_ACCEPT when the lane is identified and the destination is
the port's, else OPEN_REJECT). If neither CLOSE nor OPEN arrives within B,
the target sends BREAK within 16 core cycles and takes the connection as
closed. It then opens nothing until a BREAK arrives or B more core cycles
have passed. The first BREAK received in that window is the reply and gets
no answer. An OPEN received in the window gets no answer. The line keeps
its order, so an OPEN that arrives ahead of the reply left the initiator
before it saw the target's BREAK, and the initiator has given it up. The
initiator's own open time-out ends such an OPEN.

A BREAK that the target did not start, received at any other time (in a
connection, while opening, while closed or in the close waits), is answered
with BREAK within 16 core cycles of its arrival at the rx pins and closes
the connection at once. ACK and NAK that the target has not yet sent are
dropped with it. A frame being received when the BREAK arrives is cut. It
ends towards the transport as a bad frame, so a tag picked at its first
dword is released, and it gets neither ACK nor NAK and counts in no counter.

The target's own frames that were sent and not answered when a connection
ends by BREAK are sent again in a later connection, as after an ACK timeout,
and each counts as an ACK timeout in ACK_TIMEOUTS and IRQ_STATUS. A frame of
the target that is still being sent when the target must send BREAK is cut
without its EOF. It also counts as an ACK timeout and is sent again as after
one (an XFER_RDY with the next generation, a RESPONSE with RETRANSMIT set). An
IDENTIFY cut by BREAK is sent again at once.

The initiator must keep three rules for the close to end on both sides.
It answers the target's BREAK with BREAK, and it takes the first BREAK that
arrives within B after its own BREAK, started or answered, as the reply and
sends nothing back, so that a late reply does not start a second exchange.
It does not send again a COMMAND whose ACK a BREAK overtook, because the
target holds that task and will answer it; DATA may be sent again, since
DATA below the expected offset is acknowledged and discarded. The floor of
64 core cycles must also cover a round trip on the line, so that a BREAK
cannot end a wait while the reply to an earlier primitive is still on the
way.

A frame that waits, for example a RESPONSE that became ready after the
target's DONE, goes out in a new connection that the target opens, as after
any close. Its OPEN leaves within 64 core cycles after the close ends, which
is when CLOSE has gone both ways, the BREAK window has passed or the reply to
the target's BREAK has arrived.

Credit and acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~

A side sends one SSP frame for each RRDY it has received in the
connection. Credit does not carry into the next connection. The target keeps
at most CREDIT_MAX (2) credits outstanding. It grants a credit only when it
has reserved a place for a COMMAND that might find no free tag (see TASK SET
FULL below), so it never receives a frame that it cannot answer.

Every SSP frame is answered in order with ACK (good frame) or NAK (bad
frame). The target's ACK or NAK for a frame leaves within 16 core cycles of
the frame's EOF. When the target receives neither for one of its frames
within ACK_TIMEOUT core cycles of that frame's EOF, it counts an ACK timeout
and sends the frame again, as for a NAK. The count runs from the cycle in
which the target sends the frame's EOF to the cycle in which it sees the
answer, about 7 core cycles after the answer is on the rx pins. A new
ACK_TIMEOUT value, the reset value that ``hresetn`` restores included, also
applies to frames already sent. At most two frames of the target are
unanswered at once. A frame sent again after a NAK or a time-out waits for a
free place like any other, so it can wait for the time-outs of frames sent
after it. Address frames get no ACK.

SSP frames
----------

Every SSP frame begins with a six-dword header:

.. list-table::
   :header-rows: 1

   * - Dword
     - Content
   * - 0
     - ``{FRAME_TYPE[7:0], hashed destination address[23:0]}``
   * - 1
     - ``{8'h00, hashed source address[23:0]}``
   * - 2
     - ``{16'h0, FLAGS[7:0], 6'h0, FILL_BYTES[1:0]}``; FLAGS bit 1 is
       RETRANSMIT
   * - 3
     - zero
   * - 4
     - ``{TAG[15:0], TARGET_PORT_TRANSFER_TAG[15:0]}``
   * - 5
     - DATA_OFFSET[31:0]

.. list-table:: Frame types
   :header-rows: 1

   * - Type
     - Code
     - Direction
     - Information unit
   * - DATA
     - 0x01
     - initiator to target
     - 1 to 256 dwords of write data
   * - XFER_RDY
     - 0x05
     - target to initiator
     - REQUESTED_OFFSET, WRITE_DATA_LENGTH, zero (3 dwords)
   * - COMMAND
     - 0x06
     - initiator to target
     - 28 bytes (7 dwords): LUN (8), reserved, task attribute, reserved,
       additional CDB length, CDB (16)
   * - RESPONSE
     - 0x07
     - target to initiator
     - 24 to 128 bytes
   * - TASK
     - 0x16
     - initiator to target
     - acknowledged and discarded

The target fills the header of its own frames with the hashed sender address
of the initiator's IDENTIFY as destination and its port's hashed address as
source. TAG is the initiator's tag from the COMMAND. In a RESPONSE the target
port transfer tag is 0xFFFF. DATA_OFFSET is zero in every frame of the target,
and an XFER_RDY has RETRANSMIT clear, also when it is sent again. The target
ignores the hashed addresses of
received frames. DATA frames carry whole dwords, and their FILL_BYTES field
is ignored. A COMMAND frame with fewer than 13 content dwords is acknowledged
(if good) and discarded.

Commands
~~~~~~~~

A good COMMAND frame is given a free tag (index 0 to 63). Its information
unit is kept in the tag's command slot, and a COMMAND record goes to the
backend as soon as the tag is allocated, whatever the command. Byte 0 of the
CDB selects a write:

.. list-table::
   :header-rows: 1

   * - Operation code
     - Transfer length
   * - 0x2A WRITE(10)
     - CDB bytes 7 and 8, in 512-byte blocks
   * - 0x8A WRITE(16)
     - CDB bytes 10 to 13, in 512-byte blocks

A WRITE(16) transfer length above 8,388,606 blocks is taken as 8,388,606
blocks, so that the write data length fits the COMMAND record's 32-bit field.

A write of length zero, and any other command, moves no data and is
answered once the backend's RESPONSE arrives. Read data is not part of this
block: the backend answers every command that gets no ABORT with one
RESPONSE record, and the block carries no DATA frames to the initiator.

Transfer ready
~~~~~~~~~~~~~~

A write with data is granted in bursts. Each burst takes a resequencer entry
and as many free data pages as MAX_BURST and the rest of the write allow, one
page for each kilobyte, and is announced by an XFER_RDY frame with
REQUESTED_OFFSET at the burst's start and WRITE_DATA_LENGTH up to the end of
its last page or of the write, whichever comes first. The entry is freed when
the burst's last page is passed on for its DATA record, while the pages stay
held until their records are wholly accepted. The next burst of a tag is
granted when the current one is complete. A write waits while no page or no
entry is free.

Each lane's waiting writes get their bursts in turn: first those that have
had a burst, in the order of their first bursts, and then the others in the
order in which their COMMANDs arrived. First bursts therefore keep COMMAND
order on each lane. A lane cannot take a burst while it is down or while an
XFER_RDY of that lane waits behind another of its frames (one that waits for
credit or is being sent, or four unanswered frames). Its writes then wait (a
lane that is down loses them, section Lane loss), and the other lane's writes
are served without waiting for them. When writes
of both lanes can take a burst, a write that has had a burst goes first, and
between two writes of the same kind the lanes take turns.

A new write takes its first burst ahead of the writes that wait when no
earlier write of its lane waits for its first burst, the free pages cover
MAX_BURST pages for each waiting write that could take a burst ahead of it
and for itself, and RESEQ_LIMIT leaves an entry for each of them and one for
itself. The writes counted are the started writes of its own lane that wait
for their next burst and, while the other lane can take a burst, every
waiting write of the other lane. With none of them waiting, one free page and
one entry are enough.

When a new write finds that room, the connection open, the initiator's credit
in hand and the lane idle (no other frame of the target being sent or waiting
to be sent, and at most one unanswered), the XFER_RDY's SOF appears at
``phy_X_tx_*`` within 24 core cycles of the rx edge that presents the
COMMAND's EOF at ``phy_X_rx_*``. Writes of the other lane that wait while
that lane cannot take a burst are not counted in the room, so the bound holds
whatever the other lane's initiator does with its credit.

The target port transfer tag of an XFER_RDY is ``{GENERATION[9:0],
INDEX[5:0]}``. Each tag's generation is advanced when its XFER_RDY is sent
again and when the tag is released, and is never cleared by an allocation.
An XFER_RDY that is answered with NAK or not answered within ACK_TIMEOUT is
sent again with the next generation, with the same offset and length.

Write data
~~~~~~~~~~

A DATA frame is checked against its tag's context, found by INDEX. It is
accepted when all of these hold:

* the tag holds a write whose current burst has been announced
* the frame arrived on the tag's lane
* GENERATION and TAG equal the context's
* DATA_OFFSET equals the tag's next expected offset (the burst's start, then
  the end of the last accepted frame)
* the frame ends at or before the end of the burst

An accepted frame's payload is written to the burst's pages, and at a good
EOF the next expected offset moves to the frame's end. A frame that fails
the check is discarded and counted in DATA_DROPPED, and nothing of it is
written. This covers a frame sent again after a lost ACK, whose offset lies
below the expected one, and a frame whose header was damaged. ACK or NAK
depend only on the frame being good, so a discarded good frame is still
acknowledged. A bad frame changes no state, and the initiator sends it
again.

A burst's pages are passed to the backend in offset order, one DATA record a
page, as each page is complete. A page is free again once the backend has
wholly accepted its record.

Responses
~~~~~~~~~

A RESPONSE record from the backend is stored in a response slot and sent as
a RESPONSE frame on the tag's lane once every record of that tag has been
wholly accepted by the backend. Its information unit is the record's payload,
and FILL_BYTES makes the length up to whole dwords. A RESPONSE frame that is
answered with NAK or not answered is sent again with RETRANSMIT set. The tag
is released once the RESPONSE frame is acknowledged. The 16 response slots are
shared by both lanes, so RESPONSEs that one lane's initiator is slow to take
can hold back the other lane's.

TASK SET FULL
~~~~~~~~~~~~~

A good COMMAND that finds no free tag is answered on its lane with a
RESPONSE frame of status TASK SET FULL (0x28), with the COMMAND's TAG and a
24-byte information unit whose byte 11 is the status and whose other bytes
are zero. It never reaches the backend. Each lane keeps CREDIT_MAX places
for such COMMANDs, reserves one for every credit it grants and frees it when
the frame turns out to be something else or when the TASK SET FULL RESPONSE
is acknowledged.

Lane loss
~~~~~~~~~

When a lane goes down, every frame in flight on it is dropped, its
connection is closed and every tag of that lane is released. A frame whose
EOF was on the rx pins less than 40 core cycles before ``phy_X_lock`` fell
may be taken as received or dropped. A released tag
whose COMMAND record was issued to the backend gets an ABORT record, and
its index stays in use until the backend's ABORT_DONE arrives. An ABORT
record is sent only when no COMMAND or DATA record is ready to go, so it can
follow the loss by as long as those records take, and the index stays in use
for that time too. A released
tag's pages return to the free pool once their records, if any, have been
wholly accepted. A RESPONSE for a released tag is dropped. Frames of the
other lane are not affected.

Backend records
---------------

Every record begins with a one-beat header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - record type
   * - 59
     - lane (0 for port A, 1 for port B)
   * - 57:52
     - tag index
   * - 47:32
     - length in bytes
   * - 31:0
     - offset (DATA), write data length (COMMAND, zero for a command that moves
       no data), zero otherwise

Bits 58 and 51:48 are zero. Payload beats carry bytes in order, the first
byte in bits 63:56.

.. list-table::
   :header-rows: 1

   * - Record
     - Type
     - Direction
     - Payload
   * - COMMAND
     - 1
     - request
     - 4 beats: the 28-byte COMMAND information unit and 4 zero bytes;
       length 28
   * - DATA
     - 2
     - request
     - length / 8 beats of write data (length 512 or 1,024)
   * - ABORT
     - 3
     - request
     - none (the header beat is the last)
   * - RESPONSE
     - 4
     - response
     - length / 8 beats, rounded up; length 24 to 128
   * - ABORT_DONE
     - 5
     - response
     - none

Request records are never interleaved beat by beat. A tag's COMMAND record
comes before its DATA records, which come in offset order, and its ABORT
comes after all of its other records. Records of different tags may come in
any order. A RESPONSE longer than 128 bytes is cut to 128 bytes, the rest of
its beats are accepted and discarded, and it is counted in RESPONSES_CUT.
When every response slot is full, the next RESPONSE waits in the block's
response FIFO, and ``be_rsp_ready`` falls only once that FIFO is full.
Nothing is lost.

The backend must answer each COMMAND record that gets no ABORT with exactly
one RESPONSE record, sent after it has received all of that command's DATA
records. A COMMAND that gets an ABORT is answered with at most one RESPONSE,
sent before its ABORT_DONE, and the block drops that RESPONSE. Each ABORT is
answered with exactly one ABORT_DONE.

Backend idle
~~~~~~~~~~~~

The backend raises ``be_idle`` from a register on ``tgt_clk``. While it is
high the block's tgt logic is held in reset and ``tgt_clk`` may stop.
``be_req_valid`` and ``be_rsp_ready`` fall during the first cycle with
``be_idle`` high and are low from the next ``tgt_clk`` edge on, so the backend
takes no request beat and sends no response beat at any edge at which its
``be_idle`` is high. The backend drops any
request record that it had not wholly accepted, and sends again, after
restart, any response record that it had not wholly sent. ``be_idle`` must
stay high for at least 300 ns, and ``tgt_clk`` must run for at least 8
cycles before ``be_idle`` falls. After restart the block sends every request
record again from the oldest one that the backend had not wholly accepted,
so that each record is wholly accepted exactly once.

Registers
---------

Registers are 32 bits wide at word addresses. Only 32-bit transfers are
supported, and a transfer of another size gets an ERROR response. An unmapped
address reads zero and ignores writes. Bits outside the listed fields read
zero and ignore writes, and writes to RO registers are ignored. Configuration
registers live on ``hclk`` and are copied to the core domain after each write.
A write while the core domain is in reset is kept and copied when that reset
ends. IRQ_STATUS and IRQ_ENABLE also live on ``hclk``. They read with no wait
state and keep their values through a core reset. Counter
and status reads are fetched from the core domain, with wait states. While
the core domain is in reset they read zero with no wait state.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53535001
     -
   * - 0x004
     - CONTROL
     - RW
     - 0x3
     - [0] port A enable, [1] port B enable
   * - 0x008
     - MAX_BURST
     - RW
     - 4
     - [2:0] pages per XFER_RDY, 1 to 4 (0 reads as 1, over 4 as 4)
   * - 0x00C
     - RESEQ_LIMIT
     - RW
     - RESEQ_DEPTH
     - [4:0] resequencer entries in use, 8 to RESEQ_DEPTH (a value outside is
       stored and read as the nearer end)
   * - 0x010
     - ACK_TIMEOUT
     - RW
     - 150000
     - [19:0] core cycles (1 ms); bounds the answer to each frame sent and,
       as max(ACK_TIMEOUT, 64), every close wait (release 1.1). The frame
       bound has no floor, so a value shorter than an answer's round trip
       times every frame out and sends it again. Write 64 or more.
   * - 0x014
     - DONE_TIMEOUT
     - RW
     - 64
     - [11:0] core cycles
   * - 0x018, 0x01C
     - PORT_A_ADDR_LO, _HI
     - RW
     - 0x5000C500_12345670
     - port A SAS address
   * - 0x020, 0x024
     - PORT_B_ADDR_LO, _HI
     - RW
     - 0x5000C500_12345671
     - port B SAS address
   * - 0x040
     - STATUS
     - RO
     - 
     - [0] A identified, [1] B identified, [2] A connected, [3] B
       connected, [4] backend idle, [14:8] tags in use,
       [19:16] data pages free, [28:24] resequencer entries in use
   * - 0x044
     - IRQ_STATUS
     - W1C
     - 0
     - [0] CRC error, [1] NAK received, [2] ACK timeout, [3] port A lost,
       [4] port B lost, [5] backend idle, [6] response cut, [7] TASK SET
       FULL, [8] data dropped. A core reset sets neither [3] nor [4], and
       neither does disabling a lane that is already down. ``be_idle``
       rising while ``rst_n`` is low does not set [5].
   * - 0x048
     - IRQ_ENABLE
     - RW
     - 0
     - same bits; ``ahb_irq`` is high while any enabled bit is set
   * - 0x050
     - COMMANDS
     - RO
     - 0
     - good COMMAND frames of 13 content dwords or more, both lanes
   * - 0x054
     - XFER_RDYS
     - RO
     - 0
     - XFER_RDY frames whose SOF was sent, retransmissions and frames cut by
       BREAK or by a lane loss included
   * - 0x058
     - DATA_FRAMES
     - RO
     - 0
     - DATA frames accepted
   * - 0x05C
     - CRC_ERRORS
     - RO
     - 0
     - bad frames received, address frames included
   * - 0x060
     - NAKS_RECEIVED
     - RO
     - 0
     - NAKs received for the target's frames
   * - 0x064
     - ACK_TIMEOUTS
     - RO
     - 0
     - frames of the target not answered within ACK_TIMEOUT or when a
       BREAK ended their connection
   * - 0x068
     - TASK_SET_FULL
     - RO
     - 0
     - TASK SET FULL responses sent
   * - 0x06C
     - RESPONSES_CUT
     - RO
     - 0
     -
   * - 0x070
     - DATA_DROPPED
     - RO
     - 0
     - good DATA frames discarded by the check
   * - 0x074
     - RECORDS_RESENT
     - RO
     - 0
     - request records sent again after backend idle, every one from the
       oldest that was not wholly accepted

Counters are 32 bits, wrap, and are cleared by the core reset only.
TASK_SET_FULL counts each TASK SET FULL once, however often its RESPONSE is
sent. RESPONSES_CUT counts every over-long RESPONSE record once, when it has
been received whole, so a record that backend idle cut short counts only when
the backend sends it again. An event sets its IRQ_STATUS bit in
the same way whether or not it is enabled.

Resets
------

Every domain's reset asserts asynchronously and is released through that
domain's own synchronizer. No port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Effect of that reset alone
   * - core
     - ``rst_n`` low
     - Whole proxy state is cleared: tags, pages, connections, counters;
       both transmitters send idle dwords
   * - rx_X
     - ``rst_n`` low or ``phy_X_lock`` low
     - The lane is down (see lane loss); the other lane goes on
   * - tgt
     - ``rst_n`` low or ``be_idle`` high
     - Backend idle (see backend idle); the pointers and accepted-record
       count of the backend FIFOs are cleared by ``rst_n`` alone
   * - hclk
     - ``hresetn`` low
     - Registers return to their reset values. The core domain keeps its
       old copy of the configuration until the copy that follows, a few
       hclk cycles after ``hresetn`` rises, and traffic goes on with the new
       values from then

Each reset has a minimum length:

* ``rst_n`` low for 300 ns with ``core_clk`` and ``hclk`` running (the rx and
  tgt domains are released on their own clocks once they run)
* ``hresetn`` low for 4 ``hclk`` cycles
* ``be_idle`` high for 300 ns, as above

A ``phy_X_lock`` drop must last at least 2 ns. Every such drop, even one far
shorter than a core cycle, is a lane loss in both the rx_X domain and the core.

While the core domain is in reset, ``be_rsp_ready`` and ``be_req_valid`` are
low and register writes still complete. In the first cycle after a reset
ends, a port may present a transfer and it is handled normally. For the rx_X
domain that cycle begins with the first ``rx_X_clk`` edge that comes at least
3 ns after ``phy_X_lock`` or ``rst_n`` rises at the pin, which a lock that the
PHY launches on ``rx_X_clk`` within its receive budget meets. For the hclk
domain it ends with the first ``hclk`` edge that comes at least 3 ns after
``hresetn`` rises, which a reset released after an ``hclk`` edge, as AHB-Lite
asks, meets. The block's constraints bound the path from each of these pins
to its synchronizer to 3.0 ns, recovery included.

Test
----

With ``test_mode`` high every clock gate is open, every core, rx and tgt
register's reset comes straight from ``rst_n`` and every hclk register's from
``hresetn``. The flops of the reset synchronizers themselves keep their
functional reset (``rst_n`` with ``phy_a_lock``, ``phy_b_lock`` or ``be_idle``,
and ``hresetn``), so for shift ``rst_n`` and ``hresetn`` must be high,
``phy_a_lock`` and ``phy_b_lock`` high and ``be_idle`` low. ``scan_out[n]``
follows the last flop of chain n and carries no meaning in functional
operation. With ``scan_en`` high as well, the twelve chains shift from
``scan_in[n]`` to ``scan_out[n]`` on the 25 MHz test clock applied to every
clock port: chains 0 to 7 hold core registers, 8 rx_a, 9 rx_b, 10 tgt and 11
hclk. In functional operation ``test_mode`` and
``scan_en`` are low.
