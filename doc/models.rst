Protocol models
===============

Two Murphi models check the ordering and replay rules of the proxy before the
tag engine and target port are final. The message model follows frames,
records and answers between the initiator, the proxy and the backend, and
the connections that carry them on the lane. The pipeline model follows the
tag engine one core clock at a time. Both are built with Rumur and run
outside CI:

.. code-block:: sh

   make -f model/model.mk model

The target generates each verifier, compiles it with ``cc -O2 -mcx16`` into
``build/model/`` and runs it for at most 300 s. The search runs on one
thread, because a depth-bounded search on several threads can reach a state
first by a longer path and then leave out its successors. Two runs on two
threads gave 13.9 and 9.7 million states for the same pipeline model. A
model fails when the verifier reports an error, finds a deadlock, stops on a
time-out or never prints its final summary. The log of each run is
``build/model/NAME.log`` and holds the counterexample trace of a failure.

The same target then runs six variants of the message model (see Close rule
variants below). Each sets one constant in a copy under ``build/model/`` and
must stop on its own error within 300 s. A variant that finds no error,
finds another error or names a constant that is not in the model fails the
target. You can run them alone with ``make -f model/model.mk
model-variants``.

Message model
-------------

``model/murphi/ssp_messages.m`` holds one lane, the tag contexts, the data
pages, the request records with the accepted-record count, the response
stream and an abstract initiator and backend. A backend record, a response
beat or an answer to the initiator that arrives in a state which does not
expect it stops the check with an error. A DATA frame that fails its check
is discarded and acknowledged, as the interface requires.

Frames travel inside connections. Each direction of the lane is an ordered
line that holds frames and primitives. An ACK or NAK is put on the line when
its frame is received, so it always leaves ahead of the target's next DONE,
CLOSE or BREAK. RRDY and the target's own frames are delivered at once, and
only while the target's line is empty, so they keep their place in line
order. Each side keeps its own view of the connection. The target follows
the release 1.1 close rules of the Interface document, section Connections:

* after its DONE, the close wait may expire at any point, because every
  received frame only restarts it, and after the expiry no RRDY is granted;
* CLOSE leaves after both DONEs, or after the expiry, and always behind
  every answer;
* a frame that reaches the target after its CLOSE, or outside a
  connection, is dropped with no tag, record or answer;
* in the CLOSE wait, an OPEN is taken as the close and accepted;
* when the CLOSE wait expires, the target sends BREAK and opens nothing in
  the BREAK window, takes the first BREAK received there as the reply, and
  answers every other BREAK with BREAK;
* a COMMAND cut by BREAK after its first dword picks a tag, and the bad end
  of frame releases it without an answer;
* frames of the target that were sent and not answered when a connection
  ends go again in a later connection, which the target opens for any frame
  that waits.

The initiator may open a connection, send DONE, send CLOSE or lose it on
the line, reply to a BREAK at once, late or never, start its own BREAK
(also while its last frame is still being sent, which cuts that frame) and
time out its own BREAK or OPEN. After a close it sends again every frame
that got no answer. After a BREAK it sends again DATA frames and the frame
that it cut, but not a COMMAND whose EOF it had sent, because the target
may already hold that task (finding 12).

Time is abstract. An expiry can happen at any step in which its wait runs,
with three exceptions that stand for bounds longer than a round trip on the
line: the BREAK window ends only with both lines empty, and the initiator's
BREAK and OPEN time out only once they have arrived and nothing is on its
way back.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - tags
     - 2
   * - data pages
     - 2, one DATA frame and one DATA record each
   * - initiator tasks
     - 3: two send writes of 2 pages, one sends commands without data
   * - RRDY credit
     - 2
   * - pages per XFER_RDY
     - 1
   * - generation, epoch
     - 1 bit and 2 bits, both wrap
   * - request records not yet passed by the count
     - 2
   * - response slots
     - 1
   * - line from the initiator, from the target
     - 3 frames or primitives each

The model covers:

* RRDY credit, with a place reserved for TASK SET FULL on every grant;
* ACK, NAK and ACK time-out of every frame in both directions, with the
  frame received or lost;
* XFER_RDY sent again with the next generation, and DATA checked against the
  context (current generation, TAG, next expected offset, inside the burst);
* DATA sent again by the initiator after a lost ACK, and discarded below the
  expected offset;
* lane loss at any point, the release scan in any order, ABORT and
  ABORT_DONE, and a RESPONSE of a released tag;
* backend idle at any point, with request records resent from the oldest
  that the count has not passed, and pages freed only when the count passes
  their record;
* response records with a first-beat mark, cut by idle and sent again, each
  beat taken into the response FIFO at the edge that accepts it and read by
  the core while the backend idles;
* connections opened by either side, with crossing OPENs, the close and
  BREAK rules above, and lane loss in any of their waits.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked by
   * - No page is held by two tags, or by a tag and a pending record
     - invariant on every state
   * - Every DATA record carries the data of its own write, at the next
       offset, exactly once
     - backend check of each accepted record
   * - Every COMMAND gets exactly one answer (RESPONSE or TASK SET FULL), and
       no answer reaches a later command
     - initiator check of each answer
   * - Every backend record matches the state of its tag
     - backend and response writer checks
   * - No ACK or NAK reaches the initiator outside its connection
     - initiator check of each answer
   * - No COMMAND holds two tags (no task is started twice)
     - invariant on every state
   * - No tag is held by a frame cut by BREAK
     - invariant on every state
   * - With both lines empty and no timed wait running, the target and the
       initiator agree on whether the connection is open
     - invariant on every state
   * - Neither side receives an OPEN inside its own connection
     - target and initiator checks of each OPEN
   * - No state without a next step
     - deadlock detection (see What the models leave out)

Pipeline model
--------------

``model/murphi/ssp_pipeline.m`` follows ``ssp_tag_engine`` as written: one
operation issued a cycle while the tag RAM port is free, the read returned
three cycles later in the modify stage, the write registered in the memory
wrapper, and the bypass from the last two writes. Requests from both lanes,
the RESPONSE check, the record registers towards the target port, the page
allocator with its grant, issue, cancel and release in one cycle, and the
release scan with lane epochs all act in the same cycle.

Lane A is lost and restored at any cycle. Lane B goes on allocating and
releasing tags meanwhile, so that its COMMANDs arrive during lane A's scan.
Each DATA commit may carry the current or a stale generation. An XFER_RDY's
ACK or retry and a release carry the generation and epoch that the context
had when frame build asked for them, so an answer still in the pipeline at
a loss meets the new epoch.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked by
   * - The modify stage always sees the last write to its context (no update
       is lost)
     - comparison with a reference copy written at once
   * - No page is granted while held, and none is freed while free
     - allocator checks in every cycle
   * - The scan frees only contexts whose COMMAND came before the loss
     - check of every freed context
   * - When the scan is over, no context from before the loss is left
     - check in every cycle after the scan
   * - No grant or retry stages an XFER_RDY for a context of an older epoch
     - check in the modify stage

What the models leave out
-------------------------

Both state spaces run far past 300 s at these sizes. Without a bound the
message model grew past 19 million states in 300 s without an error, before
connections were added, and the
pipeline model reached 15 million states at a depth of 24 in 170 s. Each is
therefore checked to a fixed depth from reset, which covers every scenario
of up to that many steps and no longer one. The depth of each is set in
``model/model.mk``. Longer scenarios, such as several lane losses or idle
periods around one write, are left to the testbench.

Because of the depth bound, neither model checks liveness. That every tag
and page is freed again in the end is not shown, and neither is the bound on
the close (the target's CLOSE within B + 64 core cycles, its OPEN within 64
core cycles after a close). The deadlock check finds nothing in the message
model, because lane loss, backend idle and the initiator's own moves are
enabled in every state. A target that waits forever on the initiator would
therefore go unnoticed.

The connections cost depth. Opening a connection and granting the first
credit takes four steps, so a scenario of the message model is that much
shorter than before. Within 20 steps the model reaches a target that opens a
new connection for an XFER_RDY after its own BREAK (16 steps), but not a
RESPONSE that became ready after the target's DONE, because the backend's
records take too many steps. The RESPONSE case is left to the testbench.

The message model also leaves out the second lane (the check that a DATA
frame arrived on the tag's lane), the resequencer limit, bursts of more than
one page, core reset, the ACK_TIMEOUT register and its changes during a
wait, OPEN_REJECT from the target, and a lost ACK of a COMMAND inside a
connection. Because answers go on the line as soon as their frame is
received, a target that sends CLOSE with answers still queued cannot be
expressed, and the rule that CLOSE waits for an empty answer queue is
assumed, not checked. The initiator reuses a TAG only after its ACK of the
answer has reached the target, because a RESPONSE sent again after a lost
ACK could otherwise meet a later command with the same TAG. This is a
property of the protocol, not of the proxy.

The pipeline model reduces a context to the fields that steer the pipeline.
Lane B is never lost, and its requests are limited to COMMANDs and tag
releases. The model leaves out the XFER_RDY staging registers, the frame
assembly check that does not write the context, the resequencer (any
granted page may be issued at any time) and MAX_BURST above 1. It also
leaves out the order lists of started writes. Its one wait queue, where the
RTL has an order list and a queue for each lane, takes new writes and next
bursts alike, so the rule by which an allocation takes its first burst ahead
of writes that wait, while the free pages and resequencer entries cover each
of them, is not checked. The response slot
table, which drops a RESPONSE check result that arrives while its lane is
down, is outside the model.

Results
-------

The figures below come from one run of ``make model`` on commit 9b57a4f, on
one thread, which took about 8 min with the variants, beside a layout run.
Before connections were added, the message model reached 4,829,645 states at
a depth of 19 in 150 s (figures recorded at commit 73cf2a6).

.. list-table::
   :header-rows: 1

   * - Model
     - Depth (steps from reset)
     - States
     - Rules fired
     - Time
     - Result
   * - ``ssp_messages``
     - 20
     - 2,828,683
     - 12,992,807
     - 112 s
     - pass
   * - ``ssp_pipeline``
     - 16
     - 14,867,720
     - 40,722,749
     - 158 s
     - pass

A step of the message model is one message, one primitive or one internal
action. A step of the pipeline model is one clock edge or one new request,
so a depth of 16 holds about eight core cycles of traffic.

Each model was also seen to fail on a seeded fault, in a copy under
``build/model/``. The message model rows are from copies of commit 52904de,
run to a depth of 20:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Error reported
   * - Message model: a page is freed when its DATA record is issued, not
       when the count passes it
     - ``DATA record carries another write's data``, after 16 steps
   * - Message model: XFER_RDY sent for a context of an older epoch
     - ``XFER_RDY for a task that has no open write``, after 13 steps
       (lane lost and back before the scan)
   * - Pipeline model: the bypass from the write two cycles back removed
     - ``the modify stage read a context older than its last write``, after
       8 steps
   * - Pipeline model, copy of commit e403880: the allocation grants its
       first burst without the epoch test
     - ``an XFER_RDY was staged for a context of an older epoch``, after 6
       steps (COMMAND taken, lane A lost while the allocation is in the
       pipeline)

Close rule variants
-------------------

Two constants at the top of the message model select the variants. The
value 0 of each is the rule that the model checks. ``make -f
model/model.mk model`` runs every variant below and passes only when each
stops on its own error. The figures are from the run on commit 52904de.

.. list-table::
   :header-rows: 1
   :widths: 18 37 25 20

   * - Variant
     - Rule brought back
     - Error reported
     - Steps, states, time
   * - ``close_at_expiry`` (``CLOSE_RULES`` 1)
     - CLOSE at the expiry of the close wait, and frames received after it
       are taken and answered (Design review, E-R1)
     - ``ACK or NAK outside a connection``
     - 11, 6,542, 0 s
   * - ``cut_keeps_tag`` (``CLOSE_RULES`` 2)
     - A COMMAND cut by BREAK keeps the tag picked at its first dword
       (E-R4)
     - ``no tag is held by a cut frame``
     - 7, 243, 0 s
   * - ``open_after_break`` (``CLOSE_RULES`` 3)
     - No BREAK window: the target may open or accept an OPEN at once after
       its own BREAK, and takes the next BREAK as the reply (E-R5)
     - ``both sides agree on the connection when the line is quiet``
     - 13, 27,942, 1 s
   * - ``resend_after_break`` (``CLOSE_RULES`` 4)
     - The initiator sends again a COMMAND whose answer a BREAK overtook
     - ``no COMMAND holds two tags``
     - 16, 262,120, 10 s
   * - ``window_reject`` (``OPEN_IN_WINDOW`` 1)
     - An OPEN received in the BREAK window gets OPEN_REJECT
     - ``both sides agree on the connection when the line is quiet``
     - 18, 625,950, 23 s
   * - ``window_accept`` (``OPEN_IN_WINDOW`` 2)
     - An OPEN received in the BREAK window is accepted
     - ``both sides agree on the connection when the line is quiet``
     - 13, 27,944, 1 s

The search is breadth first, so each trace is a shortest one. In
``close_at_expiry`` the initiator sends a COMMAND on a credit granted after
the target's DONE, the close wait expires and CLOSE leaves, and the COMMAND
arrives behind it. The target answers it (here with NAK), the initiator
replies to CLOSE, and the answer reaches it after the connection has
closed. In ``open_after_break`` the initiator lost its CLOSE and opens again
while the target's BREAK is on the line. The target accepts the OPEN, the
initiator takes the BREAK as closing its own OPEN, drops the OPEN_ACCEPT,
and the target is left in a connection that the initiator does not hold.
The case of the review, where the target itself opens for a frame that
waits and the initiator's BREAK closes that OPEN, takes 20 steps. It was
seen on the same check in a copy of commit 52904de in which the initiator
opens only once: the target sends BREAK with an XFER_RDY waiting, the
initiator's own BREAK crosses it, the target opens at once, takes the
initiator's BREAK as the reply and closes its OPEN, and then drops the
OPEN_ACCEPT that the initiator sent.

The model was also checked for reach, with a probe in a copy of commit
52904de that stops at the first state of a kind. Within the depth it
reaches a COMMAND dropped after CLOSE (9 steps), CLOSE after the expiry
right behind a COMMAND's ACK
(9), a cut COMMAND whose tag is picked and released (7), an OPEN taken as
the close (10), a late BREAK reply that the target answers (13), the
initiator's BREAK received in the window with a frame waiting (15), and the
target opening for that frame after its own BREAK (16). It does not reach
the target opening for a RESPONSE.

Findings
--------

These are what the models found, and what had to be decided to write them.
Each decision must be kept by the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - No.
     - Finding
     - Decision
   * - 1
     - With a one-bit epoch, a lane that is lost twice before the scan
       reaches a context brings the epoch back to that context's value. The
       context then looks current, and its XFER_RDY goes out on the new
       connection to an initiator that has dropped the command (message
       model counterexample).
     - A lane that is lost while its own scan is still running stays down
       until that scan has ended. Then at most three epochs are live, and a
       2-bit epoch never wraps.
   * - 2
     - ``ssp_tag_engine`` restarts the scan at every loss and never holds a
       lane down. Four losses of one lane (a chattering lock) before the
       scan reaches a context wrap its 2-bit epoch, and the context is never
       freed. The pipeline model does not reach this depth, so the case was
       found by reading the RTL against finding 1.
     - Open in the RTL. Hold the lane down as in finding 1.
   * - 3
     - Between the return of a lane and the visit of the scan, a context of
       the older epoch still exists. If it sends an XFER_RDY or RESPONSE,
       the initiator takes it for a new command with the same TAG.
     - No frame is built for a context whose epoch is not its lane's
       current epoch. In the RTL every grant, the allocation's first one
       included, and the RESPONSE check test the epoch. An XFER_RDY's ACK
       or retry acts only on a current context with the generation that the
       XFER_RDY carried, and a release only on the epoch that its RESPONSE
       was built with, because an operation issued before the loss is seen
       can reach the modify stage after the epoch bump. The pipeline model
       follows these tests and checks that no grant or retry stages an
       XFER_RDY for an older epoch.
   * - 4
     - When core computes the resend point from an accepted-record count
       that has not yet crossed from tgt, a record that the backend had
       wholly accepted is sent again.
     - Core takes the resend point only once the synchronized count has
       settled after it sees idle. The minimum high time of ``be_idle`` must
       cover the idle synchronizer, the count synchronizer and this flush.
   * - 5
     - The tgt side marks the first beat of a response record from a flag
       that follows ``last``. If that flag kept its value across idle, the
       header of a record sent again would be joined to the cut one.
     - The first-beat flag is set again at every edge with ``be_idle``
       high. A beat already taken is in the response FIFO, which keeps it
       across idle, because the backend counts a record as sent once its
       last beat is taken.
   * - 6
     - An XFER_RDY whose ACK is lost can be sent again after its burst is
       already complete. If the next burst was granted meanwhile, its
       XFER_RDY carries a generation that the retry makes stale.
     - The next burst of a tag is granted only once the XFER_RDY of the
       current burst is acknowledged. The RTL does this.
   * - 7
     - A RESPONSE or TASK SET FULL frame that is sent again after a lost ACK
       can reach an initiator that has already reused the TAG.
     - A resent RESPONSE, TASK SET FULL included, always has RETRANSMIT set.
       Reuse of a TAG is the initiator's concern and is assumed in the
       model.
   * - 8
     - After a resent XFER_RDY the next expected offset could either stay or
       go back to the burst start.
     - It stays, and copies below it are dropped, as the interface says.
       ``ssp_tag_engine`` first went back to the burst start and now keeps
       the offset, which the pipeline model follows.
   * - 9
     - ``ssp_tag_engine`` grants at most one burst at a time through its
       pipeline (one GRANT in flight), and ``ssp_page_allocator`` takes one
       grant, one release and one cancel a cycle. The plan asks for two
       grants and any number of releases in one cycle.
     - The pipeline model checks the RTL as written. The plan or the RTL
       must be brought into line.
   * - 10
     - The tag RAM has one port. A context write in the modify stage takes
       the port, so no operation is issued in that cycle, and the bypass
       must cover the two writes still inside the memory wrapper.
     - The pipeline model shows no lost update within its depth with the
       two-entry history of the RTL.
   * - 11
     - An OPEN that the initiator sends just before it receives the
       target's BREAK reaches the target in its BREAK window. Accepting it
       leaves the target in a connection that the initiator has closed
       (variant ``window_accept``). Rejecting it lets the OPEN_REJECT reach
       the initiator's next OPEN, sent after its reply, and close that one
       while the target accepts it (variant ``window_reject``). The release
       1.1 close rules do not say how such an OPEN is answered.
     - The model leaves an OPEN in the BREAK window unanswered, and the
       initiator's OPEN times out. The Interface document must state this,
       and the window must be longer than a round trip on the line.
   * - 12
     - When the initiator starts BREAK after a COMMAND's EOF but before its
       ACK has arrived, the target already holds the task. An initiator that
       sends the COMMAND again, as after an ACK timeout, starts it under a
       second tag (variant ``resend_after_break``). The target cannot tell
       the copy from a new command. The release 1.1 close rules also do not
       say whether an ACK still queued when a BREAK arrives is sent or
       dropped. The initiator cannot receive it in either case.
     - Assumed of the initiator in the model: after a BREAK it sends again
       only DATA and a frame that it cut itself. A NAK lost to the BREAK
       then leaves the command open at the initiator with no task at the
       target, which the model does not check. The Integration document must
       state the rule for the initiator.
   * - 13
     - A BREAK reply that arrives after the BREAK window is a BREAK that the
       target did not start, so the target answers it (reached in 13
       steps). An initiator that applies the same rule answers that BREAK
       again, and the two sides exchange BREAKs without end. This is found
       by reading the rules, because the model does not check liveness.
     - The model's initiator takes the first BREAK after its own reply or
       time-out as the answer to it and does not reply. A separate reply
       primitive would remove the case.
   * - 14
     - With expiries that may fire at any step, the BREAK window could end
       while the target's BREAK was still on the line, and an OPEN that
       crossed it was accepted. The two sides then disagreed.
     - The model ends the window only with both lines empty. The
       Interface document must state that the floor of 64 core cycles of
       the close bound covers a round trip on the line.

Testbench scenarios
-------------------

Each finding that a counterexample showed is replayed at the top level.
Scenarios 5 to 10 come from the close rules and their variants, and are not
yet in the testbench:

#. Lane A takes a WRITE, its COMMAND record is sent, and ``phy_a_lock``
   drops twice within 40 core cycles, then once more per 40 cycles up to
   four times. After the lane is identified again, no XFER_RDY or RESPONSE
   with the old TAG appears on lane A, an ABORT record is sent for the tag,
   and its index is used again only after ABORT_DONE.
#. ``be_idle`` rises in the cycle after the backend takes the last beat of a
   COMMAND record. After restart the backend receives that record once, and
   RECORDS_RESENT counts only the records after it.
#. ``be_idle`` rises after the header beat of a RESPONSE record. After
   restart the record is sent again whole, the RESPONSE frame goes out once,
   and the cut copy is discarded.
#. The ACK of an XFER_RDY is withheld until the ACK time-out while the
   initiator sends the data. The XFER_RDY is sent again with the next
   generation, the data reaches the backend once, and the next burst's
   XFER_RDY follows only after the ACK.
#. The close wait expires while the initiator sends a COMMAND, and then a
   DATA frame, on a credit granted after the target's DONE, with the SOF
   placed in each cycle around the expiry. A frame whose SOF reaches the
   framer after CLOSE has left gets no tag, no record and no ACK or NAK,
   and is sent again in the next connection under one tag. A frame whose
   SOF arrived before is answered ahead of CLOSE.
#. The initiator sends BREAK after the first dword of a COMMAND, and then
   of a DATA frame. The COMMAND's tag is free again, neither frame gets an
   answer, and a workload that then uses all 64 tags gets no TASK SET FULL.
#. The initiator loses its CLOSE and sends OPEN in the cycle before the
   target's BREAK reaches it. The target does not accept that OPEN, and
   after the initiator's reply (at once, late and never) both sides are
   closed, or both open, once the line is quiet.
#. The target sends BREAK with an XFER_RDY waiting, and the initiator
   replies at once, late and never, and in a fourth run sends its own BREAK
   instead. The target opens for the XFER_RDY only after the reply or the
   end of the window, and the initiator accepts that OPEN.
#. The initiator starts BREAK after a COMMAND's EOF and before its ACK. The
   target keeps the task and sends its RESPONSE in a later connection. The
   bench's initiator must not send that COMMAND again.
#. A BREAK reply arrives after the target's window. The target answers it
   within 16 core cycles, and the bench's initiator does not answer again.
