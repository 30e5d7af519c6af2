Protocol models
===============

Two Murphi models check the ordering and replay rules of the proxy before the
tag engine and target port are final. The message model follows frames,
records and answers between the initiator, the proxy and the backend. The
pipeline model follows the tag engine one core clock at a time. Both are
built with Rumur and run outside CI:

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

Message model
-------------

``model/murphi/ssp_messages.m`` holds one lane, the tag contexts, the data
pages, the request records with the accepted-record count, the response
stream and an abstract initiator and backend. A backend record, a response
beat or an answer to the initiator that arrives in a state which does not
expect it stops the check with an error. A DATA frame that fails its check
is discarded and acknowledged, as the interface requires.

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
* response records with a first-beat mark, cut by idle and sent again, and a
  stream register that keeps its beat across idle.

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
   * - No state without a next step
     - deadlock detection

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
Each DATA commit may carry the current or a stale generation.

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

What the models leave out
-------------------------

Both state spaces run far past 300 s at these sizes. Without a bound the
message model grew past 19 million states in 300 s without an error, and the
pipeline model reached 15 million states at a depth of 24 in 170 s. Each is
therefore checked to a fixed depth from reset, which covers every scenario
of up to that many steps and no longer one. The depth of each is set in
``model/model.mk``. Longer scenarios, such as several lane losses or idle
periods around one write, are left to the testbench.

Because of the depth bound, neither model checks liveness. That every tag
and page is freed again in the end is not shown.

The message model also leaves out the second lane (the check that a DATA
frame arrived on the tag's lane), connections and DONE and CLOSE, the
resequencer limit, and bursts of more than one page. The initiator reuses a
TAG only after its ACK of the answer has reached the target, because a
RESPONSE sent again after a lost ACK could otherwise meet a later command
with the same TAG. This is a property of the protocol, not of the proxy.

The pipeline model reduces a context to the fields that steer the pipeline.
Lane B is never lost, and its requests are limited to COMMANDs and tag
releases. The model leaves out the XFER_RDY staging registers, the frame assembly check that
does not write the context, the resequencer (any granted page may be issued
at any time) and MAX_BURST above 1.

Results
-------

The figures below come from ``make -f model/model.mk model`` on the
committed models and ``model/model.mk``, on one thread. The pipeline row is
from a later run of its own target, after its depth was raised from 15
(6,056,384 states in 63 s) to 16 and its XFER_RDY resend was brought in line
with the RTL.

.. list-table::
   :header-rows: 1

   * - Model
     - Depth (steps from reset)
     - States
     - Rules fired
     - Time
     - Result
   * - ``ssp_messages``
     - 19
     - 4,829,645
     - 21,963,500
     - 150 s
     - pass
   * - ``ssp_pipeline``
     - 16
     - 15,131,611
     - 41,526,686
     - 171 s
     - pass

A step of the message model is one message or one internal action. A step
of the pipeline model is one clock edge or one new request, so a depth of 16
holds about eight core cycles of traffic.

Each model was also seen to fail on a seeded fault, in a copy under
``build/model/``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Error reported
   * - Message model: a page is freed when its DATA record is issued, not
       when the count passes it
     - ``no page is held by two tags or records``, after 12 steps
   * - Message model: XFER_RDY sent for a context of an older epoch
     - ``XFER_RDY for a task that has no open write``, after 7 steps
       (lane lost and back before the scan)
   * - Pipeline model: the bypass from the write two cycles back removed
     - ``the modify stage read a context older than its last write``, after
       8 steps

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
       current epoch. In the RTL the grant and the RESPONSE check test the
       epoch. The XFER_RDY retry does not, and relies on frame build
       forgetting every frame of a lost lane.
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
     - The first-beat flag is cleared by the idle reset. The stream
       register that holds a beat already taken keeps it across idle,
       because the backend counts a record as sent once its last beat is
       taken.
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

Testbench scenarios
-------------------

Each finding that a counterexample showed is replayed at the top level:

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
