Specification
=============

paterna_ssp is the SSP target proxy of a SAS drive-emulator chip. It
terminates two 6 Gb/s SAS lanes (ports A and B) at the link and transport
layers for one emulated dual-ported drive. It answers every WRITE with an
XFER_RDY that it generates itself from free buffer pages, holds the write data
in 16 KB of SRAM and passes every command and its data, in offset order, to a
slower emulation backend over a 64-bit stream. RESPONSE records from the
backend wait in the buffer until the tag's data has been accepted, and are
then sent on the lane that carried the command.

The block is built in IHP SG13G2 as one flat level, ``paterna_ssp``, and is
signed off at 150 MHz at the slow corner (1.08 V, 125 C) in two modes,
``func`` and ``shift``. It holds about 46,000 standard cells and ten SRAM
macros.

What you see at the ports and registers is given in the Interface document,
and the signals between the unit groups in the Unit interfaces document.

Scope
-----

The block has no read path. Every COMMAND, with or without data, is
forwarded to the backend as a COMMAND record as soon as it has a tag, and the
backend answers each one with exactly one RESPONSE record unless it gets an
ABORT (Interface, Backend records). The block never sends a DATA frame to an
initiator. A COMMAND that finds no free tag is answered on its own lane with
TASK SET FULL and never reaches the backend.

Data flow
---------

A received dword is registered on its lane's rx clock. ALIGN and NOTIFY are
dropped there, and the rest is written into the lane's elastic buffer. On the
core clock the dword is read, descrambled and checked, and frame assembly
sorts address frames to the connection manager and SSP frames by type.

A good COMMAND frame gets a tag from the tag engine. Its information unit is
written into the tag's command slot, and the target port sends the COMMAND
record from that slot at once. For a WRITE, the tag engine waits for a
resequencer entry and free data pages, then sends an XFER_RDY for the burst.
The DATA frames of the burst are checked against the tag's context, packed
into 64-bit words and written into the granted pages.

The resequencer passes each tag's complete pages, in offset order, to the
target port, which streams them to the backend as DATA records through the
core-to-tgt FIFO. A page or command slot is freed only when the backend has
wholly accepted its record, which the target port learns from the
accepted-record count that crosses back from the tgt domain.

RESPONSE records from the backend cross the tgt-to-core FIFO and are written
into a response slot. Frame build sends the RESPONSE frame on the tag's lane
once every record of that tag has been accepted, and the tag is released when
the initiator acknowledges it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Unit
     - Clock
     - Function
   * - rx front end (one per lane)
     - rx_X
     - Input register, ALIGN and NOTIFY drop, elastic buffer write
   * - elastic buffer (one per lane)
     - rx_X to core
     - 8 x 36-bit asynchronous FIFO with Gray pointers
   * - descrambler, CRC check (one per lane)
     - core
     - Scrambler sequence reset at SOF and SOAF, CRC-32 checked at EOF
   * - frame assembly (one per lane)
     - core
     - Framing, header decode, DATA check, 32 to 64-bit packing, page writes
   * - connection manager (one per lane)
     - core
     - IDENTIFY, OPEN, OPEN_ACCEPT, DONE, CLOSE, ACK and NAK with timeout,
       RRDY credit in both directions
   * - frame build (one per lane)
     - core
     - XFER_RDY, RESPONSE and address frames, CRC-32
   * - scrambler, primitive insertion (one per lane)
     - core
     - Scrambling, ALIGN rotation, ACK, NAK, RRDY and connection
       primitives, output register
   * - tag engine
     - core
     - 64 contexts in two 64x64 SRAMs, XFER_RDY generation, retry of
       XFER_RDY and DATA, release scan on lane loss
   * - page allocator
     - core
     - Twelve 1 KB data pages, one grant of up to four pages and the
       releases of the cycle on one free map
   * - data buffer
     - core
     - Eight 256x64 banks, word-interleaved, one access per bank per cycle
   * - resequencer
     - core
     - ``RESEQ_DEPTH`` bursts reordered at once, pages passed on in offset
       order, an entry freed with its burst's last page
   * - target port
     - core
     - COMMAND, DATA and ABORT records out, RESPONSE and ABORT_DONE records
       in, resend after backend idle
   * - backend port
     - tgt
     - Request stream register, response beats into the response FIFO at
       the edge that takes them, count of records wholly accepted
   * - register file
     - hclk
     - AHB-Lite slave, configuration, status, counters, interrupt

Pipelines and cycle budgets
---------------------------

Every unit is pipelined for its own clock, and no path crosses a unit
boundary without a register at one end. The latencies below are the budgets
that the RTL is built to. They are counted in cycles of the unit's clock.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Unit
     - Stages
     - Latency
   * - rx front end
     - input register, primitive decode and drop, buffer write with the Gray
       write pointer
     - 3 rx cycles
   * - elastic buffer read
     - two synchronizer stages, read register
     - 3 core cycles
   * - descrambler, CRC check
     - primitive decode and descrambled dword, framing with the CRC compare
       at EOF
     - 2
   * - frame assembly
     - header decode, then one payload dword a cycle into the packer, tag
       engine request registered at ``rx_end``
     - 1 a dword
   * - tag engine
     - issue into the macro input register, macro access, output register,
       modify with the write issued in the same cycle
     - 4 for a read-modify-write
   * - page allocator
     - free map, the grant and the releases of the cycle
     - 1
   * - bank write
     - two-entry port queue at the column edge, arbiter into the held grant
       with the popped head's held copy, bank input register in the channel,
       macro
     - 4 to the macro edge
   * - bank read
     - the same four stages in, macro output register, pair register at the
       channel's east end, east read mux and return register
     - 7 to the requester
   * - frame build to PHY
     - ``tx_req`` register, SOF chosen and output register
     - 2
   * - backend port, requests
     - request stream register
     - 1 tgt cycle
   * - backend port, responses
     - none, a beat is written into the response FIFO at the edge that
       accepts it
     - 0

Tag engine
~~~~~~~~~~

The tag RAM is single-ported, so the tag engine runs every operation on a
context through one four-stage pipeline. An operation is issued into the
macro's input registers, the context returns from the output registers three
cycles later, and the new value is formed and written in that same fourth
cycle. The write takes the RAM port, so nothing is issued in a cycle in which
a write is due. A read issued one or two cycles before a write to the same
context would return the old value from the macro, so the last two written
contexts are kept and take the place of the RAM data (bypass).

The operations are allocation, the DATA check at header dword 5, the commit at
a good EOF, the XFER_RDY ACK and retry, release, burst grant, COMMAND record
issue, the release scan, the RESPONSE check and the TAG fetch for a RESPONSE
frame. Per-tag flags that are needed every cycle (in use, COMMAND record
pending or issued, ABORT pending or awaited, waiting for a burst) are kept in
flops beside the RAM.

A COMMAND frame takes a free tag speculatively when its first dword arrives
(lane A the lowest free index, lane B the highest), and gives it back if the
frame turns out bad. The allocation at ``rx_end`` therefore needs no search.
The allocation grants the first burst in its modify stage and stages the
XFER_RDY into a register in frame build when pages, a resequencer entry and
its lane's staging register are free, no write of its lane is queued and the
allocation carries its lane's current epoch. The writes that could take a
burst ahead of it hold it back only when the free pages cannot cover
``MAX_BURST`` pages for each of them and for the new write, or the
resequencer limit leaves no entry for each of them and one for the new
write. These are the started writes of its lane that wait for their next
burst and, while the other lane's staging register is free and that lane is
up, every waiting write of the other lane. Otherwise the allocation joins
its lane's wait queue. The XFER_RDY is built from the staging register,
never from a tag RAM read.

Each lane has its own order list of started writes and its own wait queue
of new writes, so a write that waits for its lane's staging register holds
back only the writes of that lane. Each lane's candidate for the next grant
(its oldest started write that waits, else the head of its queue) is
registered a cycle ahead, and a grant is issued for a lane whose staging
register is free, or for a lane that is down, which drops the write. When
both lanes' candidates can be issued, a started write goes ahead of a new
one, and the lane that did not have the last grant goes first between two
of a kind. The engine counts each lane's waiting writes from its order list's
flags and its queue's length, and decides the room for a new write of each
lane a cycle ahead, so that only registers and the staging flags reach the
grant. A released tag that
is still queued is not picked for a new COMMAND until its entry reaches the
head and is dropped, so a queue only holds writes of its own lane. A queue
head whose tag was released or belongs to a lost lane is dropped without
pages or staging, so such a tag is free again within a few cycles.

The target port takes an ABORT record only in a cycle with no DATA record at
its input, so the DATA records of every tag wait while an ABORT record
waits. A lane that streams DATA without a pause would otherwise keep the
ABORTs of a lost lane, and with them its tags, back without a bound.

Frame check
~~~~~~~~~~~

Each lane's frame assembly asks the tag engine to check a DATA frame when
its header is complete (dword 5) and decides the frame at its end. A frame
is decided on the result of its own check alone. One check is open per
lane, from the cycle its request is taken to the cycle its frame resolves.
The check of the next header waits in the check registers meanwhile, and
if that frame ends first only its length and CRC flag wait beside them. The
receive stream never stalls, so the payload of every frame goes on into the
word queue of 8 words, where it waits for its frame's decision.

A frame is decided once its result and its end are both in, on the result
in the cycle it arrives or as kept. A frame that commits asks for its
commit from the registers that hold its result and end, and it resolves
when the tag engine takes the commit. The next check is then taken one
cycle later at the earliest, so it reads the next offset that the commit
writes (the engine's bypass serves it). A frame that does not commit
resolves in the cycle it is decided. The allocation of a COMMAND frame has
a register of its own and goes first at the port, then a commit, then a
check. Lane loss and core reset clear the open check, the held check and
both ends.

A request of lane B waits at most 5 cycles at the engine's issue stage, up
to 3 behind the writes issued in the 3 cycles before it and up to 2 behind
lane A's allocation or commit and its check. A commit of lane B and the
check held behind it are both taken within 8 cycles of the commit request,
since the same 3 writes and 2 requests of lane A, the write of lane A's
action, the commit itself and the commit's own write can each take one
cycle. The worst case for the word queue is a DATA frame N-1 with one
payload dword, the shortest frame that commits, followed at once by frame
N. Cycles count from the core edge that brings N-1's header dword 5.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - header dword 5 of N-1
   * - 1
     - check of N-1 requested, payload dword of N-1
   * - 2
     - ``rx_end`` of N-1
   * - 4
     - first dword of N, two cycles after ``rx_end``
   * - 6
     - check of N-1 taken, after 5 cycles at the issue stage
   * - 9
     - header dword 5 of N
   * - 10
     - result of N-1, N-1 decided and its commit requested, the check of N
       requested and held
   * - 11
     - the word of N-1 leaves the queue
   * - 18
     - check of N taken, 8 cycles after the commit request
   * - 22
     - result of N, N decided
   * - 23
     - the first word of N leaves the queue

The payload of N arrives at one dword per core cycle at most, so up to 14
dwords arrive in cycles 10 to 23. They fill 7 words, or 7 words and the
half word of an odd first dword, so the queue holds 8 words at most when
the first word of N leaves, and nothing is pushed in a cycle in which it is
full. From then on a word can leave in every cycle while one is pushed only
every second cycle. The derivation rests on three conditions. Dwords reach
frame assembly at one per core cycle at most, and a frame's first dword
comes two cycles after the ``rx_end`` before it at the earliest, both from
the link. The check of N-1 is not held itself. The write port takes the head
word in each cycle from cycle 23 on, which holds while the data buffer's
port queue, empty since cycle 12, keeps its five-cycle bound.

A third DATA header that completes while a check still waits (a lane whose
check is held for 10 cycles or more) finds no room, and frame assembly
writes that frame not at all, so the initiator's transport retry resends
it. The bounds above keep that from happening, and the RTL asserts it
(``check_room_kept``).

Every commit that the tag engine accepts reports the pages of its burst
that are complete so far, four cycles after the engine takes the commit.
Frame assembly keeps each report in its report hold until the write port
has accepted every word queued ahead of it and 14 cycles more have passed
(section Ordering and replay rules). Reports are passed on to the
resequencer in the order in which they arrived, one a cycle. A report of the
entry and tag of the newest held report replaces it, because each report
gives the pages complete so far, and any other report takes a place of its
own. The hold has five places, which the bounds above give as follows.
Cycles count from the core edge that brings the report of frame k.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - report of k, with at most 8 words in the word queue and 1 at the
       write port
   * - 4
     - check of k+1 taken at the latest, 8 cycles after the commit request
       of k or 5 cycles after its own request
   * - 8
     - result of k+1, whose words leave the queue from cycle 9
   * - 14
     - result of k+2 at the latest, where a word of k+2 is queued at cycle 0
   * - 16
     - the last word queued at cycle 0 leaves the queue
   * - 17
     - the write port accepts that word
   * - 30
     - the report leaves its place
   * - 31
     - the report is passed on, 14 cycles after that word was accepted

A word of k+2 is queued at cycle 0 only where the header of k+2 came by
cycle -2. The check of k+1 was then taken by that header, so k+1 was decided
by cycle 2, and the check of k+2 was taken by cycle 10, within 8 cycles of
the commit request of k+1. A place is therefore taken from cycle 1 to
cycle 30 at the latest, and a report that arrives in the cycle in which the
oldest report leaves takes its place, so two reports share the hold only
where they arrive at most 29 cycles apart.

A report of frame k arrives at least 9 cycles after the header dword 5 of
k (the check request, its result four cycles later, the commit in that
cycle and its report four cycles after it). It arrives at most 3 cycles
after the header dword 5 of frame k+2, because the commit of k is taken
before the check of k+1, and that check by the header of k+2
(``check_room_kept``). The DATA headers of one lane are at least 8 cycles
apart, and 9 after a frame with payload. Where the reports of frames j and
m share the hold, the header of m therefore comes at most 29 - 9 + 3 = 23
cycles after the header of j+2. Three more headers would take 24 cycles, so
m is j+4 at most and no more than five reports ever share the hold. The
derivation rests on the conditions of the word queue above, with the write
port taking a word in every cycle in which one is ready. The RTL asserts
that no report finds every place taken (``hold_room``).

Page allocator
~~~~~~~~~~~~~~

Bursts for both lanes are granted by the tag engine's one pipeline, so the
allocator takes at most one grant a cycle, of up to ``MAX_BURST`` pages.
That grant and every release of the cycle (the page of a DATA record that
``rec_done`` reports and the pages of cancelled bursts) are settled in one
core cycle on one free map, so a page is never granted twice. A released page
can be granted in the next cycle. Pages 12 to 15 never pass through the
allocator.

XFER_RDY turnaround
~~~~~~~~~~~~~~~~~~~

With pages and a resequencer entry free, the connection open and the lane
idle, the XFER_RDY must leave within 24 core cycles of the COMMAND's EOF. The
bench measures from the rx edge that presents EOF at ``phy_X_rx_*`` to the
core edge that presents the XFER_RDY's SOF at ``phy_X_tx_*``
(``FIGURE xfer_rdy_cycles``). The rx and core clocks both run at 150 MHz, so
rx cycles are counted as core cycles. The steps below follow the RTL.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Step
     - Cycles
     - Total
   * - rx input register, primitive drop, buffer entry and Gray write
       pointer
     - 3
     - 3
   * - write pointer through two synchronizer stages, buffer read register
     - 3
     - 6
   * - primitive decode and descrambler register, EOF and CRC give
       ``rx_end``
     - 2
     - 8
   * - allocation request registered in frame assembly
     - 1
     - 9
   * - tag engine issue, two macro stages, modify with the page grant and
       the XFER_RDY staged, ``tx_req`` registered
     - 4
     - 13
   * - SOF chosen and output register
     - 1
     - 14
   * - two ALIGNs in the way (worst case)
     - 2
     - 16

The path takes 16 cycles against the limit of 24. The margin of 8 cycles
covers the phase of the rx clock at the synchronizer (up to one cycle), an
RRDY that goes out ahead of the SOF (one cycle), and a tag RAM write or a
DATA check of the other lane that delays the allocation by a cycle or two.
Writes that wait for a burst are not on the path while the free pages and
entries cover them, because the allocation then takes its burst ahead of
them (section Tag engine), and the other lane's writes are not counted while
that lane cannot take a burst.
The ACK of the COMMAND leaves at about cycle 10, while the tag engine works,
so it is not on the path. The operation code and transfer length are decoded
while the CDB passes, and the information unit goes to its command slot in
parallel.

The bench's turnaround run on commit 73cf2a6, in a copy with a probe module
that prints the events of both lanes (the probe is not part of the
repository), gives 21 cycles as its worst of 54 samples. Fifty samples took 15
cycles, two took 14, one 16 and one 21. The bench rounds up from the edge that
presents EOF, so its 14 and 15 are the 14-cycle path of the table without
ALIGNs. The 16 had two ALIGNs and an RRDY ahead of the SOF. The 21 came when
the COMMANDs of both lanes ended in the same cycle. The second allocation
reached its modify stage while the first grant was still updating the
allocator's page list, so it went to the burst wait queue, and its grant was
issued behind the first lane's COMMAND record, six cycles later. That case
leaves 3 cycles of margin.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 40 8 34

   * - Use
     - Macro
     - Count
     - Organisation
   * - data buffer
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8
     - 784.48 x 118.78 um, word w of page p in bank (w mod 8), row
       16p + (w div 8)
   * - tag contexts
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2
     - 784.48 x 64.36 um, low and high 64 bits of a context at one
       address

Every macro sits behind a wrapper (``ssp_sram_256x64`` or
``ssp_sram_64x64``) that ties the BIST pins off, ties ``A_DLY`` to 1, drives
``A_BM`` in two 32-bit halves and registers ``A_DIN``, ``A_ADDR`` and the
controls. Every ``A_DOUT`` bit goes straight into a register beside its pin.

Page map
~~~~~~~~

The buffer is 16 KB, or sixteen 1 KB pages of 128 words. The word address is
``page * 128 + word``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Pages
     - Word addresses
     - Use
   * - 0 to 11
     - 0 to 1535
     - Write data, granted by the page allocator
   * - 12, 13
     - 1536 to 1791
     - 64 command slots of 32 bytes, tag t at ``1536 + 4t``
   * - 14, 15
     - 1792 to 2047
     - 16 response slots of 128 bytes, slot s at ``1792 + 16s``

The slot pages are fixed at reset. A command slot holds the 28-byte COMMAND
information unit and 4 zero bytes, which is exactly the 4-beat payload of
the COMMAND record. A response slot holds the longest RESPONSE record that
the interface allows.

Bank interleave
~~~~~~~~~~~~~~~

Bank ``addr[2:0]`` holds row ``addr[10:3]``, so consecutive words fall in
consecutive banks. A stream of one requester visits each bank once every
eight words. Each bank has a round-robin arbiter over five requesters: the
two lane writers, the response writer, the target port reader and the
response reader. A requester that is refused keeps its request and is served
within five cycles, and sequential streams fall into step after one conflict.

In release 1.1 each bank's arbiter favours the target port reader (the data
reader) through its rotation pointer alone; the grant stays the plain
rotation. Each port counts the refusals of its queue head. A meeting that the
reader loses moves the pointer to the winner, as before. In any other cycle
the pointer goes to the place just before the reader, so that the reader
wins the bank's next meeting, but only where every requester refused in that
cycle would still be served within its five cycles, counting its refusals so
far, this one and its places behind the reader; where one would not, a
meeting moves the pointer to the winner. With plain rotation, as in release
1.0, the reader could fall into step with both lane writers at half rate
(1,509 words in 3,000 cycles, where the backend's rate needs 2 in 3),
because the rotation gave every meeting of the reader and one lane to the
lane. The Unit interfaces document, section Data buffer ports, gives the
argument for the bound.

The load is light. The two lanes write at most one word every two core cycles
each, and the target port reads at most 8 bytes per tgt cycle, or 0.67 words
per core cycle. That is at most 1.67 accesses per core cycle against eight
banks.

Tag context
~~~~~~~~~~~

A context is 128 bits, split over the two tag RAMs at the tag's index, bits
63:0 in the low RAM and 127:64 in the high one.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Bits
     - Width
     - Field
   * - 127:112
     - 16
     - initiator TAG
   * - 111:102
     - 10
     - generation of the target port transfer tag
   * - 101
     - 1
     - lane
   * - 100:99
     - 2
     - lane epoch at allocation
   * - 98
     - 1
     - context active
   * - 97
     - 1
     - burst granted and not yet complete
   * - 96
     - 1
     - XFER_RDY of the burst acknowledged
   * - 95
     - 1
     - write ends on a half page
   * - 94:73
     - 22
     - pages of the write not yet granted
   * - 72:51
     - 22
     - burst start, in 1 KB units
   * - 50:35
     - 16
     - burst pages, four 4-bit page numbers
   * - 34:32
     - 3
     - burst page count
   * - 31
     - 1
     - burst ends on a half page
   * - 30:18
     - 13
     - bytes accepted in the burst (the next expected offset is the start
       plus this)
   * - 17:13
     - 5
     - resequencer entry of the burst
   * - 12:0
     - 13
     - unused, written as zero

The generation is advanced when the XFER_RDY is sent again and when the tag
is released, and an allocation never clears it. A burst always starts on a
1 KB offset, because every burst but the last of a write ends on a page
boundary. Writes are counted in pages with a half-page flag, because a write
is a whole number of 512-byte blocks.

SRAM read path
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item at the slow corner
     - ns
   * - period
     - 6.666
   * - setup uncertainty
     - -0.20
   * - ``A_CLK`` to ``A_DOUT`` (5.15 to 5.29), with 5% late derate
     - -5.41 to -5.55
   * - setup of the capture register
     - about -0.25 to -0.30
   * - left before clock skew
     - 0.65 to 0.75

The path closes only because the capture register sits beside the pin with no
logic in between, and because each macro's clock pin hangs on the same leaf
as its registers, so the skew between them is small. No part of this margin
may be spent on a mux or a long wire. The figures come from the kit's Liberty
views of the macros.

Buffers and FIFOs
-----------------

Elastic buffer
~~~~~~~~~~~~~~

The write side writes at most one dword per rx cycle, and the read side reads
whenever the buffer is not empty. The transmitter of the far side removes two
dwords in every 2,048 by sending ALIGNs, which are dropped before the buffer.
That is about 980 ppm, more than the frequency offset between two SAS clocks,
so the write side can never outrun the reader.

The depth is set by the pointer round trip. A dword written at one rx edge is
visible to the reader after the write pointer register, two synchronizer
stages and up to one cycle of phase, and is read in the cycle after that. The
read pointer returns to the writer the same way. In a continuous stream the
writer therefore sees about 3 entries in flight towards the reader and up to
3 more that have been read but not yet reported, plus the one being written.
Seven entries are needed, and 8 leaves one spare, so the buffer never
reports full in normal operation.

A lane loss resets the writer to zero at once, but core moves its reader to
the writer's zero only in its flush. The flush reaches the reader at most
four core cycles after the lock drop, and the writer's copy of the reader
follows two rx cycles later, about 40 ns after the drop. The writer can be a
lap ahead only after eight writes since its reset, because the reader never
stands behind the writer's restart, so it takes no full flag before then.
Its ninth write comes at least ten rx cycles after lock rises, more than
55 ns after the drop, when its copy already shows the flushed reader.

Core and tgt FIFOs
~~~~~~~~~~~~~~~~~~

The request FIFO carries 65 bits (data and ``last``) from core to tgt. The
response FIFO carries 66 bits (data, ``last`` and a first-beat mark) from tgt
to core. Both use Gray pointers.

The request FIFO must keep the backend busy at one beat per tgt cycle. When
the backend pops an entry, the core learns of it after the read pointer
register (one tgt cycle, 10 ns), two core synchronizer stages and up to one
cycle of phase (20 ns). It writes the next entry in the following core cycle
(6.7 ns), and the backend sees it after two tgt synchronizer stages and up to
one cycle of phase (30 ns). The round trip is about 67 ns, or 6.7 beats.
The target port also issues each buffer read only against a free entry, and
a read takes 7 core cycles to return (47 ns), so the loop is about 113 ns and
the request FIFO needs at least 12 entries. It has 16, which also rides out
the gap between records (about 15 core cycles), because the target port sends
a record's header only when every buffer read of the record before it has
come back.

The response FIFO is drained by the faster clock, so the same round trip only
decides whether the backend ever waits for ``be_rsp_ready``. RESPONSE records
are short (at most 17 beats) and rare next to the write data, so 4 entries
are enough. The backend may then wait for ``be_rsp_ready`` within a long
record.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rate
     - Value
   * - one lane, one dword per core cycle
     - 600 MB/s
   * - two lanes, payload after framing, ALIGN and ACK
     - about 1,150 MB/s
   * - backend, 8 bytes per tgt cycle
     - 800 MB/s
   * - one 1 KB page to the backend (128 beats)
     - 1.28 us
   * - twelve buffered data pages
     - 15.4 us
   * - credit loop
     - about 5 us

The lanes offer more than the backend takes, so page credit throttles them. A
1 KB DATA frame is 265 dwords on the lane (SOF, 6 header dwords, 256 payload
dwords, CRC and EOF), which leaves about 575 MB/s of payload a lane after the
primitives. The credit loop is the time from a page's release to the first
new data in it. It is the accepted-record count crossing to core and the grant
(about 0.1 us), the XFER_RDY (about 0.1 us), the initiator's turnaround (taken
as 3 us, an assumption about the host adapter) and one 1 KB DATA frame
(1.77 us). About 5 us against 15.4 us of buffered pages means that the
backend never waits for data.

A RESPONSE frame reads its slot two words ahead, and each slot read takes
about 11 core cycles from request to the word in the frame build, so a long
RESPONSE frame is sent at about 36% of the line rate, with ALIGN between its
dwords (the turnaround run's longest, 36 dwords, took 113 cycles).

The sustained workload uses writes of 4 KB to 64 KB on both lanes. Each write
costs a 5-beat COMMAND record and one header beat per 1 KB DATA record, which
is about 2% of the beats for a 4 KB write and less for longer ones. The bench
prints ``FIGURE backend_write_pct N``, the write-data beats accepted on
``be_req`` as a percentage of tgt cycles over the measured window, and the
target is 95 at the built ``RESEQ_DEPTH``. Note that 512-byte writes would cap
the figure at 91% (64 data beats in 70), so the workload keeps to 4 KB and
more.

Resequencer depth
~~~~~~~~~~~~~~~~~

A burst holds one resequencer entry until its last page is passed to the
target port for its DATA record, and 1 to ``MAX_BURST`` pages until the
backend has wholly accepted their records. With no record accepted, a ninth
burst can therefore be granted at RESEQ_LIMIT 8 while STATUS shows 8 entries
in use. A second workload run sets RESEQ_LIMIT to 8, the low end
of the accepted range of 8 to 24. Even if every one of the 8 bursts held a
single page, 8 buffered pages last 10.2 us, which is still twice the credit
loop, so 8 entries keep the backend busy.

The rest of the range follows without a run. With more entries the page pool
and the grant order are unchanged, and a waiting burst is never granted later
than with fewer entries, so the figure at 8 is a lower bound for every depth
up to 24. Above 12 entries the pages run out before the entries do, because
every burst holds at least one of the 12 data pages. This is an argument, not
a measurement. Only depth 8 and the built depth are run, and with the built
depth at 8 (section Size) both workload runs measure the same configuration,
so every depth above 8 rests on the argument alone.

Size
----

The plan set the block at about 32,000 cells. The first synthesis of the
whole design (``make synth`` on commit ee8233a, with the top's
``RESEQ_DEPTH`` set in a copy of the checkout) gives far more.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``RESEQ_DEPTH``
     - Cells
     - Flops
     - Clock gates
   * - 8
     - 46,022
     - 13,117
     - 190
   * - 16
     - 47,864
     - 13,686
     - 198

Cells are counted in the synthesized netlist, buffers and ties aside, and the
hold delay cells on the macro inputs come on top. ``RESEQ_DEPTH`` is the value
in the range 8 to 24 that brings the count nearest the planned size, which is
8. A resequencer entry costs about 230 cells, not the 150 of the plan. Even at
depth 8 the count is 44% over the plan, so the planned size is corrected to
about 46,000 cells and 13,000 flops. A run at depth 24 on an earlier commit
(15a8073) gave about 4,400 cells more than depth 16. The function is neither
padded nor cut to meet the old figure.

The planned size and the sign-off ceiling are two separate figures. The
planned size is the corrected figure of about 46,000 cells, which the layout
and the run records are judged against. The ceiling of sign-off's size check
is 64,000 cells, twice the first estimate of 32,000, since synthesis settings
alone move the count by half. Nothing fails under the ceiling, so it bounds
growth only.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Unit
     - Cells, plan
     - Flops, plan
     - Cells
     - Flops
   * - two lanes: links, frame assembly, frame build, TASK SET FULL
     - 16,600
     - 3,100
     - 17,736
     - 5,290
   * - tag engine and page allocator
     - 4,400
     - 740
     - 10,295
     - 2,065
   * - data buffer and crossbar
     - 3,800
     - 1,140
     - 6,130
     - 1,846
   * - resequencer (plan at depth 16, synthesis at 8)
     - 2,500
     - 960
     - 1,992
     - 560
   * - target port, response slots, FIFOs, backend port, resend
     - 4,800
     - 1,780
     - 6,473
     - 2,496
   * - register file, resets
     - 1,700
     - 560
     - 2,908
     - 889
   * - total
     - 33,800
     - 8,280
     - 45,534
     - 13,146

The unit figures come from synthesizing each unit alone at the same commit
and settings, which is why they add up to a little less than the whole. Most
of the growth is in flops. The tag engine keeps eight 64-bit flag vectors,
two bypass contexts, three pipeline stages, and the burst wait queue and
COMMAND order of 64 tags in flops. Each of the five buffer ports has a
two-entry queue, and frame assembly holds payload words while a DATA check is
in flight.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 12 12 12 16

   * - Clock
     - Period (func)
     - Setup uncertainty
     - Hold uncertainty
     - Insertion max
     - Skew max
     - Source
     - Stops
   * - rx_a, rx_b
     - 6.666 ns
     - 0.20 ns
     - 0.05 ns
     - 2.7 ns
     - 0.6 ns
     - PHY recovered
     - while lock is low
   * - core
     - 6.666 ns
     - 0.20 ns
     - 0.05 ns
     - 3.0 ns
     - 0.6 ns
     - chip PLL
     - never
   * - tgt
     - 10.0 ns
     - 0.30 ns
     - 0.05 ns
     - 2.7 ns
     - 0.6 ns
     - backend
     - while ``be_idle`` is high
   * - hclk
     - 13.333 ns
     - 0.40 ns
     - 0.05 ns
     - 2.7 ns
     - 0.6 ns
     - fabric
     - never

In ``shift`` every clock port carries the 25 MHz test clock (40 ns), with a
setup uncertainty of 1.2 ns. Setup uncertainty is 3% of the period in both
modes. All five clocks are asynchronous to each other.

Crossings
~~~~~~~~~

These are the only crossings between clock domains:

* the two elastic buffers (rx_X to core), with Gray pointers in both
  directions
* the request FIFO (core to tgt) and the response FIFO (tgt to core), with
  Gray pointers
* the count of records wholly accepted by the backend (Gray, tgt to core)
* the handshakes between the register file and its core side, which carry
  the configuration copies, the counter and status fetches and the interrupt
  events
* the synchronizers on ``phy_a_lock``, ``phy_b_lock``, ``be_idle`` and every
  reset

Every Gray bus is launched from a register and enters an ``ssp_sync`` first
stage with no logic in between. Its data path is bounded with
``set_max_delay`` of 1.0 ns (clock latency ignored), and the project's own
script measures the bit-to-bit arrival spread, launch clock included, against
1.5 ns at every corner. The bound on the data path alone does not limit the
spread, because the launch registers of one bus can sit on different clock
leaves. Words that are stored on one clock and read on another (FIFO
entries, the register copies) are read only after a synchronized pointer or
handshake has said they are stable, two or more edges later. Their data paths
are bounded by one period of the reading clock.

Resets
------

Each domain's reset asserts asynchronously and is released through that
domain's own ``ssp_reset_sync``. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Asserted by
     - Released through
   * - core
     - ``rst_n`` low
     - core synchronizer
   * - rx_X
     - ``rst_n`` low or ``phy_X_lock`` low
     - rx_X synchronizer
   * - tgt
     - ``rst_n`` low or ``be_idle`` high
     - tgt synchronizer
   * - tgt FIFO pointers, accepted-record count
     - ``rst_n`` low
     - tgt synchronizer
   * - hclk
     - ``hresetn`` low
     - hclk synchronizer

Lane loss and backend idle reach the core only as synchronous levels
(``lane_X_down``, ``backend_idle``) from a pulse-catching flop (asynchronous
set, synchronous release) followed by two flops, so even a short loss is seen
and every path from it is timed. No core flop is cleared by ``phy_X_lock`` or
``be_idle``. The core side of a lane is flushed synchronously on that level.
The request and response FIFO pointers and the accepted-record count are on
``rst_n`` alone, so they never jump when the backend idles.

Minimum lengths
~~~~~~~~~~~~~~~

Each minimum length below is set by what the reset must clear and how long
that takes. The specified value in the Interface document, section Resets,
covers the derived need with margin.

.. list-table::
   :header-rows: 1
   :widths: 14 58 14 14

   * - Reset
     - What it must clear
     - Needs
     - Specified
   * - ``rst_n``
     - Every flop is cleared asynchronously. The SRAM wrappers' input and
       read-data registers have no reset and are cleared by clocking the idle
       requests through them (3 core cycles, 20 ns). The register file must
       see the core reset through its hclk synchronizer, so that it ends a
       pending fetch and copies the configuration again when the reset ends
       (2 stages and one cycle of phase, 3 hclk cycles, 40 ns).
     - 40 ns
     - 300 ns
   * - ``hresetn``
     - Every hclk flop is cleared asynchronously. A configuration copy that
       the reset cuts short must be dropped on the core side before the hclk
       side starts the next one. The core sees the request fall after 3 core
       cycles and drops its acknowledge in the next (27 ns, about 2 hclk
       cycles).
     - 2 hclk cycles
     - 4 hclk cycles
   * - ``be_idle``
     - The core must see idle (3 core cycles and 1 to register it), wait 8
       cycles until the last change of the tgt read pointer and the count has
       passed its synchronizers, let its outstanding buffer reads return
       (7 cycles, and up to 15 when a read waits the five cycles that a bank
       may refuse it) and set its write pointer to the tgt read pointer
       (1 cycle, and 1 more to launch it), all before the tgt side leaves
       reset. That is at most 29 core cycles, 193 ns. ``tgt_clk`` must run for 8
       cycles before the fall, so that the tgt synchronizers on ``rst_n``
       alone have caught up with the core (3 cycles needed) on a settled
       clock.
     - 193 ns
     - 300 ns
   * - ``phy_X_lock``
     - The drop must clear both rx synchronizer flops and the pulse-catching
       flop, or the rx side and the core disagree about the loss. Their
       ``RESET_B`` pins need a low pulse of 1.24 ns at the 0.75 ns slew that
       repair allows, and on the layout of run route_94a2ceb the paths from
       the pin shorten it by up to 0.12 ns, so 1.35 ns is needed, and 2 ns
       leaves a margin over 1.25 (``make check-lock-pulse`` reads the pins
       of the final layout). The lane is ready again within 256
       ``rx_X_clk`` cycles of lock returning.
     - 1.35 ns
     - 2 ns

After the core reset ends, the tag engine writes zero into every context
before it issues anything, because the macros power up unknown and an
allocation keeps the generation that it finds. The clear takes 64 core cycles.
The first IDENTIFY after a core reset waits 32 cycles, so that it carries the
port address copied from the register bus. The earliest COMMAND, which must
follow both IDENTIFY frames and an OPEN, therefore reaches the tag engine
about 80 core cycles after the reset at the earliest, after the clear has
ended.

Modes
-----

``func`` is normal operation, with ``test_mode`` and ``scan_en`` low. In
``shift`` both are high and every clock port carries the 25 MHz test clock.

With ``test_mode`` high every clock gate is open through its test enable, and
every asynchronous reset or set pin of the core, rx and tgt registers is
driven straight from ``rst_n``, bypassing the reset synchronizers,
``phy_X_lock`` and ``be_idle``, and every hclk register's from ``hresetn``.
The synchronizers' own flops keep their functional reset, so the tester holds
``rst_n`` and ``hresetn`` high, both locks high and ``be_idle`` low while it
shifts. Every flop is a scan flop.

There are twelve scan chains: one each for rx_a, rx_b, tgt and hclk, and
eight for core. No chain mixes clocks, because the trees of the five clocks
are built apart and a chain across two of them would need hold fixing between
trees. No chain ends on a synchronizer's first stage, because that flop
captures a value from another domain in the capture cycle and would put an
unpredictable bit straight onto ``scan_out``. The clock gates are
``sg13g2_slgcp_1`` behind ``ssp_clock_gate``, placed on the wide registers of
every domain: buffer and FIFO storage, resequencer entries, bank input
registers and the register file.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Plan
     - Synthesis, depth 8
   * - cells, every flop counted as a scan flop
     - 0.78 mm2
     - 1.17 mm2
   * - the same after clock tree, hold cells and repair (15% more)
     - 0.89 mm2
     - 1.35 mm2
   * - 8 banks at 93,181 um2 and 2 tag RAMs at 50,490 um2
     - 0.85 mm2
     - 0.85 mm2
   * - core at 52% utilization
     - 3.35 mm2
     - 4.22 mm2
   * - 3:2 core
     - 2,240 x 1,495 um
     - 2,517 x 1,678 um

Utilization counts standard cells without fill, plus macros, over the core
area, on the routed layout. The plan's cells were 33,800 with 8,280 scan flops
at 63.5 um2. The synthesis column is from the same run as the size table. The
figures below use the synthesis outline.

The outline is frozen with the RTL. The routed layout of run route_78d5c56,
the first that passed the whole sign-off, holds 2,294,317 um2 of standard
cells without fill and macros. At 52% utilization and 3:2 that takes a core
of 2,572.6 x 1,715.1 um, which the site and row grid rounds to
2,573.76 x 1,716.12 um (5,362 sites by 454 rows), inside a die of
2,593.92 x 1,738.80 um, 4,510,308 um2 against the goal of at most
4,510,400 um2. The floorplan takes this core from the settings instead of
sizing it from the netlist.

Placement
~~~~~~~~~

.. code-block:: text

   north edge: ahb_* and test ports (west half)                    y = 1678
   +-----------------+----------------------------------+-----------+
   | register file   |  bank 7 (R0, pins down)          |           |
   |                 |  == channel 6/7 ==               |           |
   | tag RAM high R0 |  bank 6 (MX, pins up)            |  target   |
   | == tag chan ==  |  bank 5 ... channel 4/5          |  port,    |
   | tag RAM low MX  |  bank 4                          |  reseq-   | be_req_*
   | tag engine,     |  bank 3 ... channel 2/3          |  uencer,  | be_rsp_*
   | page allocator  |  bank 2                          |  FIFOs,   | tgt_clk
   | lane B | lane A |  bank 1 ... channel 0/1          |  backend  | be_idle
   |                 |  bank 0                          |  port     | (east)
   +-----------------+----------------------------------+-----------+ y = 0
   x = 0            ~1300                             ~2090        2517

The data flows from west to east. The lanes sit in the southwest corner next
to their pins, the bank column (784.5 um wide) lies between them and the
target port, and the target port and backend port sit against the east edge.
The width beside the column is shared in proportion to the planned cells of
each side, 22,700 in the west (lanes, tag engine, register file) against 7,300
in the east (target port, resequencer, FIFOs), so the column starts about
1,300 um from the west edge. The tag RAM pair lies in the west region above
the lanes, face to face around a 60 um channel that holds the tag engine's
macro registers. The register file lies under the AHB pins.

Macros are placed in R0 or MX only, never turned by 90 degrees. All signal
pins of both macro types lie on one long edge, so the banks are paired face
to face (the lower one in MX, pins up, and the upper one in R0, pins down).
Each pair shares one channel of standard cells that holds both banks' input
and output registers and their arbiters. Bank data enters each
channel from its west end and leaves from its east end.

Eight banks take 950 um of the 1,678 um height, and four channels of 90 um take
360 um more. That leaves 368 um for the gaps between pairs, with a 10 um halo
on each macro, and the margins at the top and bottom. With the halos counted,
the column stopped fitting above about 120 um of channel at the plan's 1,495
um, and at this outline it stops at about 160 um. Beyond that the banks are
split into two columns of two pairs each and the area is checked again. Signals
that cross the column between the west and east regions run on Metal5 over the
macros, whose obstructions stop at Metal4, or through the gaps between pairs.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Place
   * - ``phy_a_*``, ``rx_a_clk``
     - lower half of the west edge, ``rx_a_clk`` in the middle of the
       receive pins
   * - ``phy_b_*``, ``rx_b_clk``
     - left half of the south edge, ``rx_b_clk`` in the middle of the
       receive pins
   * - ``core_clk``
     - southwest corner
   * - ``be_*``, ``tgt_clk``
     - centred on the east edge
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_*``
     - west half of the north edge

Layers
~~~~~~

Signals use Metal1 to Metal5. The block's grid uses Metal1 rails, Metal5
horizontal straps and TopMetal1 vertical straps, which are the block's
``VDD`` and ``VSS`` pins. TopMetal2 is left to the chip.

Channel width
~~~~~~~~~~~~~

Writes enter a channel from its west end and reads leave from its east end.
``A_DIN[i]`` and ``A_DOUT[i]`` of one macro lie within 8 um of each other, so
at any section of the channel exactly one of the two crosses it, the write bit
if the pin lies east of the section and the read bit if it lies west. Each
bank therefore puts 64 data wires through every section, and a pair puts 128.
In the west half of the channel the address, the three controls and the two
mask halves of both banks add about 26, so the worst section carries about
154 wires and the east half about 130.

Metal3 and Metal5 run horizontally at a 0.42 um pitch. After the router's layer
adjustments for this kit, about 2.7 tracks per um of channel height are usable.
The Metal5 straps lie over the macros only and take none of them. With at most
65% of them taken by wires that only pass through, the channel needs 154 / (2.7
x 0.65) = 88 um. The cells agree. A pair holds the two wrappers' registers and
the bank arbiters and muxes, about 290 flops, and the two held grants and
the pair's two 64-bit return registers (one for each reader) at its east end
add 138. That is at most about 38,000 um2, which fills 90 um of 784.5 um to
about 54%. The channel starts at 90 um and is
then set from a trial global route of one bank pair.

Power grid
~~~~~~~~~~

The static drop limit is 3% of the supply on each rail, 36 mV at the typical
corner (1.2 V). The sign-off analysis feeds each net along its TopMetal1
pins, so the drop builds up in the Metal1 rails, the via stacks and the Metal5
straps.

The power figure used here is an estimate from the kit's Liberty data, to be
replaced by the first measured figure. It assumes every flop's clock pin
toggles at 150 MHz with no credit for clock gating.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part (estimate, typical corner)
     - mW
   * - 13,117 flop clock pins at about 0.026 pJ a cycle
     - 51
   * - clock tree buffers and wires, about 65 pF
     - 14
   * - logic, 33,000 cells at 10% activity
     - 10
   * - banks, 144 M writes and 100 M reads a second at 63 and 50 pJ
     - 14
   * - leakage
     - under 0.1
   * - total
     - about 89

The flop count is that of the synthesis at depth 8. The cells draw about 63 mA
over about 3.4 mm2 of rows. Taken three times denser where the cells are
packed, that is 5.7e-8 A/um2, and each Metal1 rail (0.44 um wide, 0.307 ohm/um)
feeds a 3.78 um band, or 2.1e-7 A per um of rail. A rail segment fed from one
end only, beside a macro or the core edge, drops ``i r d^2 / 2``. It stays
within 36 mV up to d = 1,050 um, and within 9 mV, a quarter of the limit, up to
520 um. That is the largest pitch that the drop alone allows.

The grid takes a TopMetal1 strap of each net every 100 um, 6 um wide. That
puts about 0.3 mV on the worst one-sided rail segment and 0.1 mV on a rail fed
from both ends. A via stack from Metal1 to TopMetal1 carries the 21 uA of
100 um of rail through about 6 ohm, another 0.1 mV.

The macros are fed from their Metal4 supply pins through Metal5 straps that
are drawn over each macro only, 2 um wide at a 20 um pitch and placed from
the macro's own outline, so that a strap of each net crosses every supply
band of the macro. They take a fifth of the Metal5 tracks over the macros and
none elsewhere. A bank at one access every cycle draws 9 mA. Spread over
784 um and two straps, it drops about 0.4 mV between TopMetal1 crossings.

The estimated drop is about 1 mV on either rail, so the estimate can be off by
a factor of 30 before the limit binds. The pitch is not what decides the drop
here, and 100 um keeps every rail segment short wherever the macros cut the
rows.

Hold on the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The macros' input hold is about 1.0 ns at the slow corner and 0.4 ns at the
fast one, against about 0.4 ns of clock-to-output from the wrapper's input
registers at the slow corner and 0.17 ns at the fast one. Note that the slow
corner needs more delay here, not the fast one. Each input net needs about
0.7 ns more at the slow corner and 0.3 ns at the fast corner, which is one or
two delay cells (``sg13g2_dlygate4sd3_1`` gives 0.66 to 0.73 ns at the slow
corner and 0.29 to 0.32 ns at the fast one).

A macro has 64 data, 8 or 6 address and 3 control nets, and its 64 mask pins
are driven by two registered nets, one for each half. Ten macros give about
750 nets, and about 1,500 delay cells are budgeted.

Clock trees
-----------

The core tree starts at ``core_clk`` in the southwest corner and must reach
the northeast corner of the east region, 3.7 mm away along the routes at the
plan's outline and 4.2 mm at the synthesis outline. The plan built its trunk
by script from large buffers on Metal4 and Metal5, with double width and
spacing, to three taps (the west region, the bank column and the east
region), and left the leaves to the tree builder. That trunk missed the
insertion limit after routing (the Implementation flow document, section
Clock tree), so the whole core tree is the tree builder's, with a fanout of 8
or less and a skew bound.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Core insertion, slow corner
     - Plan
     - Routed, stock tree (run route_a97e068)
   * - to the first branch point
     - 1.4 (trunk to a tap)
     - 0.64
   * - below it
     - 1.2 (leaves below a tap)
     - 1.72 to 2.19
   * - margin to the limit
     - 0.4
     - 0.18
   * - limit
     - 3.0
     - 3.0

The tree builder balances every branch to its slowest, which sits below the
clock gates whose registers are spread widest (a resequencer entry's 52
registers over about 1.1 mm, a pair register's 64 over 1.2 mm). Those need
1.1 to 1.2 ns below the gate, so the insertion is about the time at which the
builder reaches the first of these gates plus that. The number of buffer
levels that the builder places before the gates depends on the placement,
and the Implementation flow document records the figures of each try.

Each macro's clock pin hangs on the same leaf as its registers, with no
advance, and counts in the skew measurement. The transmit output registers
sit near the root, but they and the other port registers must still land
within the sign-off window of the mean arrival, so they take a leaf of the
normal depth and are not fed from the trunk. Keep clock gates near the root
of their branch, because the tree builder balances gated against free branches
only coarsely.

The rx, tgt and hclk trees are local to their regions. Every tree has a skew
of 0.6 ns at most. The project's own script measures insertion and skew per
domain at every corner.

Ordering and replay rules
-------------------------

The two protocol models (see the Protocol models document, section Findings)
settled these rules, which the RTL must keep:

* When a lane is lost, every allocated tag of that lane is marked stale at
  once, and the release scan frees a context that is marked or carries an
  older epoch. Four losses of one lane before the scan reaches a context
  would otherwise wrap the 2-bit epoch back to the context's value and leave
  it looking current. The models proposed holding the lane down until its
  scan ends, and the RTL closes the same case with the mark instead.
* No frame is built for a context whose epoch is not its lane's current
  epoch, and no answer to a frame of an older epoch acts on the context. An
  operation issued before the loss is seen can complete after the epoch
  bump and after ``lane_down`` has fallen, so the test is made where the
  operation completes. Every grant, the allocation's first one included,
  and the RESPONSE check test the epoch, and the response slot table drops
  a check result that arrives while its lane is down. An XFER_RDY's ACK or
  retry acts only on a current context with the generation that the
  XFER_RDY carried, and a release only on a context with the epoch that its
  RESPONSE was built with.
* The next burst of a tag is granted only once the XFER_RDY of the current
  burst has been acknowledged, so a retried XFER_RDY never makes a newer
  burst's generation stale.
* After backend idle, the core takes the resend point only once the
  synchronized accepted-record count has settled. The minimum high time of
  ``be_idle`` covers the idle synchronizer, the count synchronizer and this
  flush (section Resets).
* Each beat of the response stream is written into the response FIFO at
  the edge that takes it, and the FIFO keeps it across idle, because the
  backend counts a record as sent once its last beat is taken and
  ``tgt_clk`` may make no further edge.
* The first-beat flag of the response stream is set again at every tgt
  edge with ``be_idle`` high, of which there are at least 8 before it
  falls. It is on ``rst_n`` alone, not on the idle reset, because it goes
  into the FIFO entries, which stay through idle, and the timer does not
  report the idle reset's clear.
* A RESPONSE frame sent again, TASK SET FULL included, has RETRANSMIT set.

The connection close of release 1.1 follows the rules of the Interface
document, section Closing with a bound. The message model settled three of
them. A frame whose SOF the target sees after its CLOSE is dropped with no
tag, record or answer, since an answer queued behind the CLOSE would leave
outside the connection. A frame cut by BREAK releases its tag and gets no
answer. An OPEN that arrives in the window after the target's own BREAK gets
no answer, since it left the initiator before the BREAK reached it, and
accepting it split the two sides' view of the connection.

The data buffer orders a write and a later read of the same word by
different ports only through the units that issue them. A bank may refuse a
request for up to five cycles, so a word can wait behind the head of its
queue and reach the macro up to 12 cycles after the buffer accepted it. Frame
assembly reports a page 14 cycles after its last word is accepted, and the
target port releases a response slot 17 cycles after its last beat, so both
settle counts rest on the bank write latency and must grow with it. The
command slot has no settle count of its own: the tag engine's pipeline
delays the target port's first read of it enough that, with all four slot
words refused for the full five cycles, the last word still reaches the
macro 2 cycles before that read.

RTL freeze
----------

The RTL is frozen at commit e494d22. The whole sign-off first passed on the
RTL of commit 78d5c56, whose channel register stages of the data buffer and
queue heads' bank request flops were the last functional changes, both made
for setup misses in sign-off's slack report. Commit e494d22 changed only
assertions and comments, for a review finding (Design review, section Third
review). A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message, and the
function checks of sign-off, coverage among them, run in CI on every change.

Release 1.1 was a functional ECO on the layout of release 1.0: its RTL was
the release 1.0 RTL with a patch that bounds the connection close and adds
BREAK (section Ordering and replay rules) and lets each bank's rotation
pointer favour the data reader (section Bank interleave). Release 1.2 lays
the block out again from synthesis. Its ``rtl/`` is release 1.0's RTL with
release 1.1's patch applied (commit 483e5c4), then the frame check of
section Frame check (commit a2fedc9, which fixes the frame assembly unit
tests late_result_wrong_offset, end_meets_resolve and short_frame_burst)
and the page report hold's merge in either place (commit 9632261, which
fixes interleaved_short_frames). The RTL of release 1.2 is frozen at commit
9632261.

Open points
-----------

These were found by reading the RTL against this document and the models'
findings.

* The lane loss run now drops one lane's lock twice within 20 core cycles
  and then four more times 40 cycles apart, with ABORT_DONE held back, and no
  old TAG reappears; whether the scan had not yet reached the tag at the
  fourth drop is not observed at the ports.
* Two mutants of the sign-off mutant run survive within its bars. One
  inverts a round-robin order bit of bank 2's arbiter alone: it changes the
  order in which that bank serves the target port's reader against the other
  requesters by a cycle or so, which the FIFOs absorb, and no rule that shows
  at the ports tells the two orders apart (a mutant of the same bit on every
  bank drops the workload to 84%). The other removes the reset of the
  response read's valid flag. Its input is the OR of flops that the core
  reset clears, and the core clock runs through every reset of the minimum
  length, so the first edge of any legal reset clears the flag as well, and
  no legal stimulus tells it apart.
* The tag engine's modify stage, from the context in the third stage into
  the tag RAMs' input registers, is the block's closest setup path at the
  slow corner, 0.02 to 0.14 ns in the routed runs after the data buffer was
  pipelined.
* A mutant of release 1.1's bank arbiter survived the system bench: the
  condition that a meeting lost by the data reader moves the pointer to the
  winner, stuck at 1 in bank 5, so that this bank's pointer follows the
  winner in every cycle. The other seven banks carry the reader's rate, so
  no rate check tells the two apart. The system bench's turnaround run now
  catches it with its RESPONSE pacing check, and the data buffer's unit
  bench checks every bank arbiter's grant against the pointer rule, which
  fails on the same mutant at each of the eight banks
  (``make buffer-mutants``).
* Release 1.1's layout meets setup at the slow corner in func with
  +0.009 ns (run record eco_b31bad5). The worst paths run between the data
  reader's and the lane writers' request queues through start gates alone,
  from bank 6's request flop to lane A's write queue first; the patch
  rerouted their nets, and they moved by about 0.1 ns with each change of
  the patch's placement (release 1.0 had 0.29 ns there). The reset tree's
  recovery paths follow at +0.077 ns, and the core clock's skew is 0.555 ns
  against its 0.6 ns limit.
* Release 1.1's routed layout uses 51.99% of the core at release 1.0's
  frozen outline (run record eco_b31bad5), about 300 um2 under the 52% of
  the floorplan target. It gets there by joining new loads to database
  nets without a tap where the start has slack, and by sharing the SRAM
  test inputs' tie cells; a further ECO at this outline has no area left.
* Frame assembly's DATA check is fixed in release 1.2 (section Frame
  check). In release 1.1 the flag that a check result is known was cleared
  only by the next header, so a frame that ended before its own result
  returned could be decided on the result of the frame before it, and an
  end in the cycle of the previous frame's resolve dropped that resolve.
  Four more faults of the same logic in release 1.1 were found by the
  frame assembly proof and fixed with it. Any frame end loaded the end
  registers, so a short frame of another kind overwrote a waiting DATA
  frame's length and CRC flag. A COMMAND frame's end could overwrite a
  commit that waited at the port, and one in the cycle of a committing
  resolve lost its allocation. A held check taken in the cycle of the next
  header was lost.
* A lane's frame check holds two frames at most, the open one and the held
  one. A third DATA header while a check still waits finds no room and its
  frame is not written, which the port wait bound of section Frame check
  excludes; the proof's port model rests on the tag engine's issue order,
  and a slower port would cost a frame and a transport retry, not data.
* The five places of the report hold in frame assembly rest on the port
  bounds of section Frame check and on a write port that takes a word in
  every cycle in which one is ready. A write port that refuses words keeps
  each report longer, and a report that found every place taken would take
  the place of the oldest report (RTL assertion ``hold_room``).
* A mutant of lane B's frame assembly that loads the open check's index,
  TAG and generation in every cycle but the one in which its check is taken
  is caught by the frame assembly unit test ``interleaved_commands`` from a
  check delay of 4 cycles, and by the system bench's frame_check test, whose
  last part alternates the DATA frames of two writes on lane B while lane A
  drops its lock 120 times and the backend holds lane B's RESPONSEs back, so
  that the tag engine's release scan delays lane B's checks and commits.
* The close of release 1.1 rests on three rules of the initiator (Interface
  document, section Closing with a bound). An initiator that answers a late
  BREAK reply with another BREAK starts a second exchange, one that sends a
  COMMAND again after a BREAK overtook its ACK opens a second task, and one
  that never answers BREAK keeps its next OPEN unanswered until the window
  ends. A COMMAND whose NAK a BREAK overtook is not sent again by such an
  initiator, and the target holds no task for it, so that command waits for
  the initiator's own recovery.
* A BREAK flushes the target's unanswered frames as ACK timeouts, so
  ACK_TIMEOUTS and its interrupt count them.
* The first IDENTIFY after a core reset waits 32 core cycles, so that it
  carries the port address copied from the register bus at 75 MHz; a slower
  hclk is not covered.
* No bench run tells the grant room rule apart from a rule that always lets
  a new write pass: with the room forced true every transport unit test
  still passes, and the system bench has not been run that way on the
  lanes' own lists. The RTL assertion ``room_kept`` checks every grant taken
  on the room against the room counted in its own cycle. The release checks of the tag engine (the epoch read with a
  RESPONSE's TAG, the generation carried by an XFER_RDY's answer) are not
  reached by a run either, and an XFER_RDY retry staged across a lane loss
  is not exercised. The allocation's epoch check and the response slot
  table's drop on a lost lane are each caught by a lane_loss test.
* The depth of each lane's order list rests on every listed write that is
  not waiting holding an entry. A burst whose pages the backend has all
  accepted before its XFER_RDY is acknowledged holds none, so several such
  bursts at once could pass the list's RESEQ_DEPTH places. Only the RTL
  assertion ``order_room`` guards it.
* The OPEN wait's bound can fire in the one or two cycles before an
  OPEN_REJECT for a wrong-destination OPEN goes out, and the BREAK then
  takes its place. This was found by reasoning and is not reached by a
  test.
* A frame whose EOF was on the rx pins less than 40 core cycles before a
  lock drop may be taken or dropped (Interface, section Lane loss). The
  bound rests on the longest path found in the RTL, about 30 cycles from
  the EOF to the tag engine's commit, and no test probes the window.
* Some lane_loss seeds report an SOF inside a target frame when a short
  lock drop lands as the target starts a frame: the target sends the SOF
  before it sees the loss and then its IDENTIFY. This is seen on release
  1.2's RTL too and is not analysed, so it may lie in the initiator model
  or in the transmitter.
