Design review
=============

The plan was reviewed before design work against the requirements. Each
finding came with a concrete case worked step by step through the plan, and
each fix is part of the Specification and the Interface document. R1 to R11
are serious, m1 to m6 are minor.

The last column names the bench run or the flow step that covers the
finding. Results are recorded in runs/, not here. R10 and R11 were first
covered on the routed layout of run route_78d5c56, the first that passed the
whole sign-off, and are covered now on the release run, route_b766c5f.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An idle reset cleared the tgt read pointer from Gray 0110 to 0000
       while core held write pointer 6, so core could sample a false pointer
       and the backend received COMMAND records 0 to 5 twice after restart.
     - serious
     - The FIFO pointers and the accepted-record count are on ``rst_n``
       alone. Core rewinds its write pointer to the tgt read pointer while
       the tgt synchronizers are held in reset, and response records carry a
       first-beat mark so that a cut record is discarded.
     - backend_idle, stop_restart
   * - R2
     - Page 3 was freed when its last beat entered the FIFO and was granted
       to tag 9, and when idle cut the record at beat 120 of 129 the resend
       read tag 9's data.
     - serious
     - The accepted-record count crosses to core in Gray code. A page or
       command slot is freed only when the count passes its record, and the
       resend starts at the oldest record not passed.
     - stop_restart, backend_idle
   * - R3
     - A raw ``phy_a_lock`` clearing core logic at a random phase could
       corrupt shared arbiters (tag 45 read as tag 5), a 4 ns drop could be
       missed, and the release scan could free a tag that a new COMMAND on
       the returned lane had just taken.
     - serious
     - Loss and idle reach core only as one synchronous level from a
       pulse-catching flop and two flops, and no core flop is cleared by
       them. Each context holds the lane epoch, the scan frees only older
       epochs, and ABORTs wait in a pending vector.
     - lane_loss
   * - R4
     - With the transfer tag equal to the tag index, an XFER_RDY sent again
       after a lost ACK let DATA frames for the same offsets arrive twice
       under one tag.
     - serious
     - The transfer tag is {generation, index}. The generation is advanced
       at each retransmission, and DATA frames with an old generation are
       dropped.
     - link_errors
   * - R5
     - A RESPONSE for tag 12 already on ``be_rsp`` when lane A was lost was
       taken as the answer to ABORT(12), index 12 was reused, and a second
       RESPONSE(12) landed on the new command.
     - serious
     - ABORT is answered by its own ABORT_DONE record, exactly once and
       after any RESPONSE of the tag. The index stays reserved until it
       arrives, and a RESPONSE for a released tag is dropped.
     - lane_loss
   * - R6
     - A WRITE's COMMAND information unit had nowhere to wait while every
       page was granted, and a command without data never reached the
       backend and was never answered.
     - serious
     - Pages 12 and 13 hold one 32-byte command slot per tag, and the
       COMMAND record goes out as soon as the tag is allocated, with or
       without data.
     - credit
   * - R7
     - With all 64 tags in use, withholding RRDY also blocked the DATA
       frames that would free tags, and granting it let a 65th COMMAND
       arrive with no context and no answer.
     - serious
     - That COMMAND is answered on its lane with TASK SET FULL from a header
       register of the lane, and RRDY is withheld only while that register
       is busy.
     - credit
   * - R8
     - The allocator's two grant ports both served the lanes, so under
       throttled load a response slot page was either granted twice or
       never.
     - serious
     - Command and response slot pages are fixed at reset and never pass
       through the allocator.
     - reseq_depth
   * - R9
     - A 1,020-byte DATA frame left its last bytes in the high half of word
       127, and the next frame of the tag rewrote the whole word.
     - serious
     - The write mask is driven in two 32-bit halves, so a frame that
       starts or ends on an odd dword writes only its own half.
     - reseq_depth, link_errors
   * - R10
     - A designed 0.4 ns advance on the macro clocks plus the 0.27 to
       0.33 ns left between gated and free branches came to 0.67 to 0.73 ns
       of skew, over the 0.6 ns limit.
     - serious
     - Macro clock pins hang on their registers' leaves with no advance and
       count in the skew. The input hold is met with delay cells
       on about 750 macro input nets.
     - ``make check-clocks`` at the slow and fast corners and the sign-off
       hold check in every mode and corner, on run route_b766c5f
   * - R11
     - With writes entering at the west end and reads leaving at both ends,
       214 to 278 wires ran along a 70 um channel against about 189 usable
       tracks.
     - serious
     - Writes enter from the west and reads leave to the east only, about
       130 data wires at any section. The lanes read responses over one
       shared bus, and channels start at 90 um and are set from a trial
       global route of one pair.
     - the trial global route at placement and the routed layout with no
       router violation, on run route_b766c5f (the single-pair trial route
       was not run)
   * - m1
     - A RESPONSE with more than 104 bytes of descriptor sense overran its
       128-byte slot.
     - minor
     - 128 bytes is an interface rule. A longer record is cut and counted in
       RESPONSES_CUT.
     - backend_idle, registers
   * - m2
     - Writes of 512 bytes cap the backend figure at 91%.
     - minor
     - The sustained workload uses writes of 4 KB to 64 KB, and the figure
       is stated with them.
     - workload
   * - m3
     - ``set_max_delay`` on a Gray bus bounds each bit's data path but not
       the arrival spread with launch skew.
     - minor
     - The data path is bounded at 1.0 ns, and the project's script measures
       the spread, launch clock included, against 1.5 ns.
     - the Gray skew script
   * - m4
     - The SRAM read margin left out the 5% late derate.
     - minor
     - Restated as 0.65 to 0.75 ns, and closed by the capture registers
       beside the pins.
     - the sign-off slack report (read path)
   * - m5
     - One build cannot show throughput across resequencer depths 8 to 24.
     - minor
     - The RESEQ_LIMIT register and a second workload run at 8, with the
       rest of the range argued in the Specification, section Throughput.
     - workload_limit8
   * - m6
     - The core trunk reaches 3.7 mm, not 3.2 mm, so its delay budget was
       short.
     - minor
     - Trunk budget 1.4 ns, leaving a margin of 0.4 ns against 3.0 ns.
     - the clock tree run

Second review
-------------

A second review worked six cases through the fixed rules for DATA frames,
tags and backend idle. Each is closed by a rule of the Interface document or
the Specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 36 20

   * - Case
     - Failing sequence
     - Rule that handles it
     - Covered by
   * - 1
     - The ACK of an accepted DATA frame is lost, and the initiator sends
       the frame again after the tag's page has been released and granted to
       another tag. The copy would be written into the other tag's data.
     - A DATA frame is accepted only at its tag's next expected offset. The
       copy's offset lies below it, so it is discarded, counted in
       DATA_DROPPED and still acknowledged.
     - link_errors
   * - 2
     - A DATA frame with a damaged header points at another tag. Its payload
       would be written as it arrives, over data already accepted, before
       the bad CRC is found at EOF.
     - Tag, lane, generation, TAG and offset are checked against the context
       before the first word is written. A frame that fails the check writes
       nothing.
     - link_errors
   * - 3
     - A lane is lost, a released tag index is given to a new command, and a
       late DATA frame of the old command arrives with the old transfer tag.
       It would be accepted into the new command's pages.
     - The generation is advanced when a tag is released, and the frame's
       TAG must equal the initiator TAG kept in the context.
     - lane_loss
   * - 4
     - Two COMMANDs arrive back to back on one lane while every tag is in
       use. One TASK SET FULL register holds the first, and the second has
       nowhere to go.
     - Each lane keeps CREDIT_MAX places for TASK SET FULL and sends an RRDY
       only when it has reserved a place for the frame it invites.
     - credit
   * - 5
     - ``be_idle`` rises in the tgt cycle in which the last beat of a
       RESPONSE is accepted. The idle reset clears the beat before it
       reaches the FIFO, and the backend, which saw it accepted, never sends
       it again.
     - The response FIFO takes each beat, with its first-beat mark, at the
       edge that accepts it, and its entries and write pointer are on the
       ``rst_n``-only reset. An accepted beat is kept and reaches the core
       whether or not ``tgt_clk`` makes another edge.
     - backend_idle, with response_in_stopped_idle inside it
   * - 6
     - Core samples the tgt read pointer and the accepted-record count as
       soon as it sees idle, while their last change can still be on its way
       to the synchronizers. After restart the tgt copies of the write
       pointer leave reset at zero, and the tgt side pops stale entries.
     - Core samples the pointer and the count several cycles after idle is
       seen, and the tgt side pops nothing until the write pointer
       synchronizers have refilled after the idle reset.
     - backend_idle

Third review
------------

The channel register stages of the data buffer (each bank's held grant and
the held queue heads, the pair return registers and the queue heads' bank
request flops) changed the plan's bank latencies, so they had a review of
their own. It worked six cases through the RTL cycle by cycle: a page's last
lane write against the target port's first read of it, a response slot
write against the lane's first read, five ports on one bank, resets and
backend idle in mid-traffic, the reader of each access through the new
stage, and throughput. It found one minor fault and seven points that the
documents did not state.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - t1
     - Both readers are granted banks of one pair, and a core reset comes two
       or three cycles later. The reader of each access is reset at once,
       while the wrappers' read flags clear three cycles later, so the
       one-return-per-reader assertions fire during reset. Nothing reaches
       the ports.
     - minor
     - The assertions hold only outside reset.
     - unit_buffer (resets in mid-traffic)
   * - t2
     - The request FIFO's sizing left out the 7-cycle buffer read. The loop
       needs about 12 entries where the Specification said 8.
     - note
     - Sizing restated, 16 entries built.
     - workload, workload_limit8 (99%)
   * - t3
     - The minimum ``be_idle`` length counted 5 cycles for the outstanding
       reads, now 7 and up to 15.
     - note
     - 193 ns against the 300 ns minimum.
     - backend_idle
   * - t4
     - The page and response slot settle counts rest on the bank write
       latency, and a queued word can reach its macro 12 cycles after it was
       accepted. The command slot's order rests on the tag engine's
       pipeline, with 2 cycles to spare in the worst case.
     - note
     - Stated in the Specification, section Ordering and replay rules.
     - unit_buffer for the bank latencies; the margins are an argument, and
       no run forces the worst case
   * - t5
     - A long RESPONSE frame now runs at about 36% of the line rate, with
       ALIGN between its dwords.
     - note
     - Stated in the Specification, section Throughput.
     - turnaround
   * - t6
     - The SRAM wrappers' comment relied on the macro model holding its
       output between reads.
     - note
     - Comment rewritten. Every user takes the word only with its valid
       flag.
     - none needed
   * - t7
     - "Served within five cycles" holds for each request at the bank, not
       from the buffer's acceptance of a word.
     - note
     - Stated with t4.
     - unit_buffer

Release 1.1 functional ECO
--------------------------

The plan of release 1.1 (a bounded connection close with BREAK, and the data
reader's rate in the banks, placed and routed into the final database of
release 1.0) was reviewed in the same way before its RTL was written.
E-R1 to E-R5 are serious, E-m1 to E-m3 minor. Each new test was first seen
to fail on the release 1.0 RTL (``make tests-on-releases`` keeps them so). The system
testbench's close tests (close_timeout, close_break, close_cuts and
close_resets) run one after another in its run link_rules_close, the unit
tests are named by their bench, and the message model's variants are those
that ``make model`` requires to fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-R1
     - The initiator, holding a credit granted after the target's DONE,
       starts a COMMAND about 6 cycles before the wait expires. The framer
       sees the SOF 2 cycles after CLOSE has left and queues its ACK behind
       the CLOSE, the ACK leaves outside the connection, and the COMMAND is
       sent again under a second tag.
     - serious
     - No RRDY after the expiry. CLOSE leaves only once no frame is being
       received and no answer is left to send, and a frame whose SOF is seen
       after CLOSE is dropped with no tag, record or answer.
     - close_timeout (COMMAND and DATA started in each cycle around the
       expiry),
       link unit tests frames_around_expiry and frame_after_close_dropped,
       message model variant close_at_expiry
   * - E-R2
     - With lane A, lane B, the response writer and the data reader waiting
       on one bank, a rule that lets the reader win after a loss grants A,
       R, B, R, W, R, R, A, so lane A waits 7 cycles and the ordering margins
       that rest on the five-cycle bound fail.
     - serious
     - The five-cycle bound stays the first rule, and the grant stays the
       plain rotation. Only the rotation pointer changes: after any cycle
       that the reader does not lose it goes just before the reader, and
       only where every requester refused in that cycle keeps its bound
       (Unit interfaces document, section Data buffer ports).
     - data buffer unit tests one_bank_saturated (unchanged),
       page_read_sweep (seeds 100 to 400) and page_read_phase (48 fixed
       phases); with the bound condition taken out of the patched RTL,
       one_bank_saturated sees a lane write wait 1,010 cycles, and, in the
       present form where the data buffer passes each head's urgent flag,
       with the flags ignored, both lane writes and the response write wait
       more than 5 cycles at cycle 2,813
   * - E-R3
     - Leaves hold up to 7 sinks against a fanout limit of 8, so three new
       flops on the nearest leaf fail the fanout check, a leaf buffer is a
       clock cell that the frozen check rejects unless listed, and a new sink
       moves its leaf's other sinks by more than the 0.015 ns hold margin.
     - serious
     - Each new flop goes on a leaf with room or on an added branch of a
       branch and a leaf buffer at its sinks, one branch to an upper net
       where another is near, all listed under the frozen exceptions. Every
       path is timed and repaired after the reroute, and antenna repair and
       detailed routing are repeated until clean.
     - sign-off of run eco_b31bad5 (SIGNOFF PASS): fanout, antenna, frozen
       (16 leaf and 16 branch buffers listed), setup (+0.009 ns) and hold
       (+0.014 ns) in both modes at every corner pass, and the core clock
       keeps its targets (insertion 2.877 ns, skew 0.555 ns at the slow
       corner, ``make check-clocks``)
   * - E-R4
     - A BREAK after a COMMAND's first dword leaves the tag picked at that
       dword busy, and after 64 such BREAKs every COMMAND gets TASK SET FULL.
     - serious
     - A frame cut by BREAK ends towards the transport as a bad frame, so
       its tag is released, and it gets no answer.
     - close_cuts (BREAK after the first dword of a COMMAND and of a DATA
       frame, then all 64 tags in use), link unit test frame_cut_by_break_ended_bad,
       message model variant cut_keeps_tag
   * - E-R5
     - The target sends BREAK and at once OPEN, the initiator's BREAK reply
       closes that OPEN, the initiator accepts it all the same, and the
       target opens into a connection that the initiator holds open.
     - serious
     - After its own BREAK the target opens nothing until the first BREAK
       comes back or the bound passes, takes that BREAK as the reply, and
       answers any other BREAK. An OPEN received in that window gets no
       answer.
     - close_break (reply at once, late and never, and the initiator's own
       BREAK),
       link unit tests break_reply_at_once, break_reply_late,
       break_reply_never and break_reply_after_window, message model
       variants open_after_break and window_accept
   * - E-m1
     - ACK_TIMEOUT has no floor and can change during a wait. At 0, CLOSE and
       BREAK would follow DONE at once.
     - minor
     - The waits compare with ``>=`` against max(ACK_TIMEOUT, 64), read in
       every cycle.
     - close_timeout (ACK_TIMEOUT lowered, raised and set to 0 in a wait),
       link unit tests ack_timeout_lowered_in_wait,
       ack_timeout_raised_in_wait, ack_timeout_floor and
       ack_timeout_floor_edge
   * - E-m2
     - The released layout is the final database after the release's own
       repair and fill, and no checksum showed that a rebuild equals it. New
       flops change the chain lengths that the chip's patterns depend on.
     - minor
     - The ECO starts from the rebuilt final database and stops when its DEF
       or GDS differs from the release run's committed checksums. The
       Integration notes give the new chain lengths.
     - ``make eco-start``, ``make eco-start-fails``
   * - E-m3
     - An OPEN received while the target waits for CLOSE (the initiator's
       CLOSE lost to a bit error) got no answer for a whole bound.
     - minor
     - Such an OPEN is taken as the close and answered as in a closed
       connection.
     - close_timeout (CLOSE dropped on the line, then OPEN), link unit tests
       open_in_close_wait_accepted and open_in_close_wait_rejected

Release 1.2 frame check and new layout
--------------------------------------

The plan of release 1.2 (each DATA frame decided on its own check, tests
for the two surviving mutants, and the whole block laid out again at the
same outline) was reviewed in the same way before its RTL was written.
F-R1 to F-R3 are serious, F-m1 to F-m3 minor. Each new test was first seen
to fail on the RTL that the finding names, and ``make tests-on-releases``
keeps it so (``tests/fail_on_release.txt``). The proofs are those of
``make formal``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-R1
     - Back-to-back DATA frames with one payload dword on lane B, with
       frame N-1's check delayed 3 cycles at the tag engine's port: a held
       header would stall the receive stream, which has no stall input, so
       dwords are dropped, the frame fails its CRC and the resent frame
       meets the same timing.
     - serious
     - The receive stream never stalls. Only the next header's check and,
       if that frame ends first, its length and CRC flag wait, and the
       payload goes on into the word queue. The Specification (section
       Frame check) derives the longest wait against the queue's 8 words.
     - frame assembly unit test short_frame_burst (fails on release 1.1);
       system run frame_check in link_errors; proof frame_check
       (``header_room``, ``own_result``, ``resolve_due``) to 28 cycles;
       the RTL's ``queue_room`` in ``make bench-assertions``. The proof
       frame_room is a known miss: the write port's sustained rate is not
       derived (tests/formal/frame_check/README.rst).
   * - F-R2
     - With N-1's check delayed 5 cycles, N's check released at N-1's
       resolve reads the context before N-1's commit writes the next
       offset, so the good frame N and every later frame of the burst are
       rejected.
     - serious
     - A frame that commits resolves when the tag engine takes its commit,
       and the held check is taken one cycle later at the earliest.
     - proof frame_check (``check_after_commit``), with the control
       check_before_commit (a copy whose check goes ahead of the commit),
       which fails at step 16; unit tests end_meets_resolve and
       short_frame_burst (both fail on release 1.1)
   * - F-R3
     - Margins taken from single routed runs would likely be missed by a
       fresh layout that passes every limit.
     - serious
     - The release condition is every locked limit, 52% utilization and
       margins better than release 1.1's. The aims are setup +0.100 ns at
       the slow corner and hold and removal +0.015 ns at the fast corner in
       both modes, core insertion 2.85 ns and skew 0.50 ns.
     - release runs route_e44f35b and route_71d442f and record run
       route_1a794c7 (run record
       route_1a794c7, sections Against releases 1.0 and 1.1 and Margins)
   * - F-m1
     - The hold and removal aim named the slow corner, while the tightest
       hold lies at the fast corner.
     - minor
     - The aim is at the fast corner in both modes.
     - run record route_1a794c7, section Margins (``make margins``)
   * - F-m2
     - The test of the bad DATA frame that ends the cycle after its header
       with the port busy cannot fail on release 1.1, which fixed it.
     - minor
     - It is seen to fail on release 1.0's RTL.
     - unit test bad_frame_port_busy and system run frame_check, both
       listed under release 1.0
   * - F-m3
     - The data buffer bench's bound of 2,000 words in 3,000 cycles misses
       the bank arbiter mutant on one bank, since the reader still gets
       about 2,400 words.
     - minor
     - The bench checks every bank arbiter's grant against the pointer rule
       in every cycle.
     - ``make buffer-mutants``: the mutant of each of the eight banks fails
       the check at its own bank (tests/unit/buffer/README.rst)

Release 1.3 mends
-----------------

The mends of release 1.3 (the register file's first cycle after hresetn,
the OPEN collision and the bounded OPEN wait, lane loss against the tag
engine's pipeline, the first rx edge after relock, the report hold, the
XFER_RDY turnaround beside the other lane's next burst, the lock-low time
and the be_idle paths) were reviewed after their RTL was written, in the
same way, against the Interface, the Specification and AHB-Lite. G-R1 and
G-R2 are serious, G-m1 and G-m2 minor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-R1
     - ``phy_X_lock`` rises at the pin 1.0 ns before the first rx edge,
       and its path to the rx reset synchronizer takes 1.5 ns. The
       synchronizer is released one edge later, so the SOAF taken at the
       first edge is dropped, as before the mend.
     - serious
     - The Interface (section Resets) states that the first cycle begins
       with the first ``rx_X_clk`` edge at least 3 ns after ``phy_X_lock``
       or ``rst_n`` rises at the pin, the bound that the constraints put on
       those paths with recovery.
     - sign-off slack (the 3.0 ns bound on the asynchronous inputs); link
       unit tests identify_at_first_rx_edge_after_relock and
       _after_reset at zero wire delay
   * - G-R2
     - MAX_BURST 4, 7 of 12 pages free and lane B's write waiting for its
       next burst: the new write needs 8 pages of room, so it waits its
       turn and its XFER_RDY comes 25 cycles after the EOF. The same
       holds behind a queued write of the other lane.
     - serious
     - Each lane's writes wait in an order list and a queue of their own,
       and the room that a new write needs counts the other lane's waiting
       writes only while that lane can take a burst. The Interface (section
       Transfer ready) promises the 24 cycles with that room.
     - system runs turnaround_burst_wait and turnaround_other_lane_queued
       inside turnaround
   * - G-m1
     - The Interface said that ``be_req_valid`` and ``be_rsp_ready`` are low
       while ``be_idle`` is high, which the 5.0 ns input and output budgets
       cannot give at the first tgt edge.
     - minor
     - The Interface (section Backend idle) says that both fall during the
       first cycle with ``be_idle`` high, and that the backend moves no
       beat at an edge at which its ``be_idle`` is high.
     - backend unit test idle_clear_late; ``make check-idle-paths``
   * - G-m2
     - The Specification's Tag engine section still said that the
       allocation grants only when no burst is waiting.
     - minor
     - The section states the room rule.
     - the Specification, section Tag engine

Changes from the plan
---------------------

The Specification departs from the reviewed plan where the RTL or the first
synthesis showed a better or a necessary choice. Only the data buffer's
channel register stages have had a review of their own (Third review).

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 26 18

   * - Item
     - Plan
     - Specification
     - Reason
     - Covered by
   * - page grants
     - two grants, one per lane, and any number of releases a cycle
     - one grant of up to MAX_BURST pages a cycle, with the releases of the
       cycle on one free map
     - Every grant is decided in the tag engine's single-ported pipeline,
       which issues one operation a cycle, so a second grant port would
       never be used.
     - pipeline model, reseq_depth
   * - size
     - 33,800 cells, 8,280 flops
     - about 46,000 cells, 13,000 flops
     - The first synthesis of the whole design. The function is neither
       padded nor cut.
     - the synthesis run named in the Specification, section Size
   * - RESEQ_DEPTH
     - 16
     - 8
     - The size rule takes the depth nearest the planned size within 8 to
       24.
     - workload, workload_limit8
   * - outline and core trunk
     - 2,240 x 1,495 um, trunk 3.7 mm in 1.4 ns, built by script
     - 2,573.76 x 1,716.12 um, frozen at RTL freeze; the core tree is the
       tree builder's
     - The outline follows the measured cell area. A scripted trunk missed
       the insertion limit after routing (Implementation flow, section Clock
       tree).
     - the floorplan run, ``make check-clocks``
   * - data buffer pipeline
     - one register stage at the column edge and one in the channel
     - also a held grant and held heads before the bank inputs, and a pair
       register for each reader at each channel's east end
     - Sign-off setup misses across the bank column on the routed layouts
       of runs 89717f7 and 43c43f1.
     - Third review, unit_buffer, every bench run
   * - XFER_RDY turnaround
     - 18 of 24 cycles
     - 16 of 24 cycles
     - A COMMAND takes its tag while it is received, so the allocation at
       ``rx_end`` needs no search.
     - turnaround
   * - Metal5 straps
     - across the core, crossing every macro
     - over the macros only
     - The Metal1 rails are fed from TopMetal1, and Metal5 straps over the
       cells would run beside the rails and take tracks from the bank
       channels.
     - the sign-off grid and drop checks
   * - lane loss
     - a lane epoch in each context, the scan frees older epochs
     - the same, and every allocated tag of a lost lane is marked stale at
       once, so the scan frees it whatever its epoch
     - A chattering lock wraps the 2-bit epoch (the Protocol models
       document, section Findings).
     - not covered yet, no run drops one lock four times within a scan
