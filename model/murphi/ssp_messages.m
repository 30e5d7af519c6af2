-- SSP message model

const
  TAG_COUNT: 2;
  PAGE_COUNT: 2;
  TASK_COUNT: 3;
  PROBE_TASK: 2;
  CREDIT_MAX: 2;
  WRITE_PAGES: 2;
  MAX_BURST: 1;
  GEN_COUNT: 2;
  EPOCH_COUNT: 4;
  RECORD_DEPTH: 2;
  RESPONSE_SLOTS: 1;
  LINK_DEPTH: 3;
  DOWN_DEPTH: 3;

  -- Close rules: 0 is release 1.1. Each other value brings back one earlier
  -- or naive rule, to show the check that catches it:
  -- 1 sends CLOSE at the expiry and still takes frames after it,
  -- 2 leaves the tag of a frame cut by BREAK picked,
  -- 3 lets the target open at once after its own BREAK,
  -- 4 has the initiator send again a COMMAND whose answer a BREAK overtook.
  CLOSE_RULES: 0;

  -- An OPEN in the BREAK window is left unanswered (0), rejected (1) or
  -- accepted (2). The rules leave this open, and 1 and 2 both fail.
  OPEN_IN_WINDOW: 0;

type
  TagIndex: scalarset(TAG_COUNT);
  PageIndex: scalarset(PAGE_COUNT);
  Task: 0..TASK_COUNT-1;
  Offset: 0..WRITE_PAGES;
  Generation: 0..GEN_COUNT-1;
  Epoch: 0..EPOCH_COUNT-1;
  Instance: 0..1;
  Places: 0..CREDIT_MAX;
  PlaceIndex: 0..CREDIT_MAX-1;
  RecordCount: 0..RECORD_DEPTH;
  RecordIndex: 0..RECORD_DEPTH-1;
  PageSlot: 0..WRITE_PAGES-1;
  SlotCount: 0..RESPONSE_SLOTS;

  -- frames and primitives from the initiator, in line order
  FrameKind: enum { F_COMMAND, F_DATA, F_DONE, F_CLOSE, F_BREAK,
                    F_OPEN, F_OPEN_ACCEPT };
  Frame: record
    kind: FrameKind;
    task: Task;
    instance: Instance;
    write: boolean;
    tag: TagIndex;
    gen: Generation;
    offset: Offset;
    cut: boolean;
  end;

  -- answers and primitives from the target, in line order
  SignalKind: enum { D_ACK, D_NAK, D_DONE, D_CLOSE, D_BREAK,
                     D_OPEN, D_OPEN_ACCEPT, D_OPEN_REJECT };
  Signal: record
    kind: SignalKind;
    frame: Frame;
  end;

  -- each side's view of the connection
  TargetLink: enum { TL_CLOSED, TL_OPENING, TL_OPEN, TL_CLOSE_WAIT, TL_BREAK_WAIT };
  InitiatorLink: enum { IL_CLOSED, IL_OPENING, IL_OPEN, IL_BREAK };

  -- a target frame: waiting to be sent, sent and received, or sent and lost
  TxState: enum { TX_IDLE, TX_READY, TX_DELIVERED, TX_LOST };

  -- tag contexts
  ContextState: enum { C_FREE, C_PICKED, C_LIVE, C_ABORTING };
  Context: record
    state: ContextState;
    gen: Generation;
    task: Task;
    instance: Instance;
    epoch: Epoch;
    write: boolean;
    command_issued: boolean;
    expected: Offset;
    issued: Offset;
    burst_start: Offset;
    burst_end: Offset;
    offset_page: array[PageSlot] of PageIndex;
    announced: boolean;
    xfer: TxState;
    response_stored: boolean;
    response_task: Task;
    response_instance: Instance;
    response_tx: TxState;
    response_retransmit: boolean;
    abort_pending: boolean;
  end;

  -- data pages and what they hold
  PageState: enum { P_FREE, P_GRANTED, P_FULL, P_ISSUED };
  Page: record
    state: PageState;
    tag: TagIndex;
    offset: Offset;
    task: Task;
    instance: Instance;
  end;

  -- request records kept until the accepted-record count passes them
  RecordKind: enum { RQ_COMMAND, RQ_DATA, RQ_ABORT };
  Request: record
    kind: RecordKind;
    tag: TagIndex;
    page: PageIndex;
    offset: Offset;
    task: Task;
    instance: Instance;
    write: boolean;
  end;

  -- backend view of each tag index
  BackendState: enum { B_FREE, B_ACTIVE };
  BackendTag: record
    state: BackendState;
    task: Task;
    instance: Instance;
    write: boolean;
    expected: Offset;
    response_due: boolean;
    abort_done_due: boolean;
  end;

  -- response stream
  ResponseKind: enum { S_RESPONSE, S_ABORT_DONE };
  Beat: record
    valid: boolean;
    first: boolean;
    last: boolean;
    kind: ResponseKind;
    tag: TagIndex;
    task: Task;
    instance: Instance;
  end;

  -- initiator tasks
  TaskState: enum { T_IDLE, T_OPEN, T_ANSWERED };
  InitiatorTask: record
    state: TaskState;
    instance: Instance;
    write: boolean;
    command_due: boolean;
    window: boolean;
    tag: TagIndex;
    gen: Generation;
    next: Offset;
    window_end: Offset;
  end;

  TaskSetFull: record
    tx: TxState;
    task: Task;
    instance: Instance;
    retransmit: boolean;
  end;

var
  lane_up: boolean;
  lane_epoch: Epoch;
  scan_pending: array[TagIndex] of boolean;
  lane_hold: boolean;

  link: array[0..LINK_DEPTH-1] of Frame;
  link_count: 0..LINK_DEPTH;
  down: array[0..DOWN_DEPTH-1] of Signal;
  down_count: 0..DOWN_DEPTH;

  target_link: TargetLink;
  target_done_sent: boolean;
  target_done_received: boolean;
  target_close_received: boolean;
  target_expired: boolean;
  target_reply_expected: boolean;

  initiator_link: InitiatorLink;
  initiator_done_sent: boolean;
  initiator_done_received: boolean;
  initiator_close_sent: boolean;
  break_reply_due: boolean;
  break_drop: boolean;
  credit: Places;
  places_used: Places;
  task_set_full: array[PlaceIndex] of TaskSetFull;

  initiator: array[Task] of InitiatorTask;
  context: array[TagIndex] of Context;
  page: array[PageIndex] of Page;

  request: array[RecordIndex] of Request;
  request_count: RecordCount;
  accepted_unseen: RecordCount;
  backend_idle: boolean;

  backend: array[TagIndex] of BackendTag;
  sending: boolean;
  sending_kind: ResponseKind;
  sending_tag: TagIndex;
  sending_beat: 0..1;
  fifo_beat: Beat;
  expect_first: boolean;
  writer_partial: boolean;
  writer_tag: TagIndex;
  writer_task: Task;
  writer_instance: Instance;
  slots_used: SlotCount;

-- common procedures

procedure clear_beat(var beat: Beat);
begin
  beat.valid := false;
  undefine beat.first;
  undefine beat.last;
  undefine beat.kind;
  undefine beat.tag;
  undefine beat.task;
  undefine beat.instance;
end;

procedure clear_window(var t: InitiatorTask);
begin
  t.window := false;
  undefine t.tag;
  undefine t.gen;
  undefine t.next;
  undefine t.window_end;
end;

procedure free_page(p: PageIndex);
begin
  page[p].state := P_FREE;
  undefine page[p].tag;
  undefine page[p].offset;
  undefine page[p].task;
  undefine page[p].instance;
end;

procedure free_context(t: TagIndex);
var gen: Generation;
begin
  for p: PageIndex do
    if page[p].state != P_FREE & page[p].state != P_ISSUED & page[p].tag = t then
      error "context freed while it still holds a page";
    endif;
  endfor;
  gen := (context[t].gen + 1) % GEN_COUNT;
  undefine context[t];
  context[t].state := C_FREE;
  context[t].gen := gen;
end;

procedure push_request(kind: RecordKind; t: TagIndex);
begin
  assert request_count < RECORD_DEPTH "request record queue overflow";
  undefine request[request_count];
  request[request_count].kind := kind;
  request[request_count].tag := t;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: RecordIndex do
    if i < RECORD_DEPTH - 1 then
      request[i] := request[i + 1];
    endif;
  endfor;
  undefine request[RECORD_DEPTH - 1];
  request_count := request_count - 1;
end;

function records_pending(t: TagIndex): boolean;
begin
  for i: RecordIndex do
    if i < request_count & request[i].tag = t & request[i].kind != RQ_ABORT then
      return true;
    endif;
  endfor;
  return false;
end;

function free_tag_exists(): boolean;
begin
  for t: TagIndex do
    if context[t].state = C_FREE then
      return true;
    endif;
  endfor;
  return false;
end;

function free_pages(): 0..PAGE_COUNT;
var count: 0..PAGE_COUNT;
begin
  count := 0;
  for p: PageIndex do
    if page[p].state = P_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- A page is held by its tag from the grant until its DATA record is issued,
-- and then by that record until the count passes it.
function page_owners(p: PageIndex): 0..TAG_COUNT * MAX_BURST + RECORD_DEPTH;
var count: 0..TAG_COUNT * MAX_BURST + RECORD_DEPTH;
begin
  count := 0;
  for t: TagIndex do
    if context[t].state = C_LIVE & context[t].write then
      for o: PageSlot do
        if o >= context[t].issued & o < context[t].burst_end then
          if context[t].offset_page[o] = p then
            count := count + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for i: RecordIndex do
    if i < request_count & request[i].kind = RQ_DATA & request[i].page = p then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- initiator answers and XFER_RDY

procedure initiator_answer(task: Task; instance: Instance; retransmit: boolean);
begin
  if initiator[task].state = T_OPEN & initiator[task].instance = instance then
    initiator[task].state := T_ANSWERED;
    initiator[task].command_due := false;
    undefine initiator[task].write;
    clear_window(initiator[task]);
  elsif !retransmit then
    error "RESPONSE for a command that is not open";
  endif;
end;

-- The initiator reuses a TAG only once the ACK of its answer has reached the
-- target, so that a resent answer can never meet a newer command.
procedure initiator_close(task: Task; instance: Instance);
begin
  if initiator[task].state = T_ANSWERED & initiator[task].instance = instance then
    initiator[task].state := T_IDLE;
  endif;
end;

procedure initiator_xfer_rdy(t: TagIndex);
var task: Task;
begin
  task := context[t].task;
  if initiator[task].state != T_OPEN | !initiator[task].write then
    error "XFER_RDY for a task that has no open write";
  endif;
  if initiator[task].instance != context[t].instance then
    error "XFER_RDY of an earlier command reached a new one";
  endif;
  initiator[task].window := true;
  initiator[task].tag := t;
  initiator[task].gen := context[t].gen;
  initiator[task].next := context[t].burst_start;
  initiator[task].window_end := context[t].burst_end;
end;

-- the initiator sends a frame again after NAK or ACK timeout
procedure initiator_retry(frame: Frame);
var task: Task;
begin
  task := frame.task;
  if initiator[task].state = T_OPEN & initiator[task].instance = frame.instance then
    if frame.kind = F_COMMAND then
      initiator[task].command_due := true;
    elsif initiator[task].window & initiator[task].tag = frame.tag & initiator[task].gen = frame.gen then
      if initiator[task].next > frame.offset then
        initiator[task].next := frame.offset;
      endif;
    endif;
  endif;
end;

-- line order in both directions

procedure drop_link_head();
begin
  for i: 0..LINK_DEPTH-1 do
    if i < LINK_DEPTH - 1 then
      link[i] := link[i + 1];
    endif;
  endfor;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
end;

procedure send_up(kind: FrameKind);
begin
  assert link_count < LINK_DEPTH "initiator line overflow";
  undefine link[link_count];
  link[link_count].kind := kind;
  link_count := link_count + 1;
end;

procedure drop_down_head();
begin
  for i: 0..DOWN_DEPTH-1 do
    if i < DOWN_DEPTH - 1 then
      down[i] := down[i + 1];
    endif;
  endfor;
  undefine down[DOWN_DEPTH - 1];
  down_count := down_count - 1;
end;

procedure send_down(kind: SignalKind);
begin
  assert down_count < DOWN_DEPTH "target line overflow";
  undefine down[down_count];
  down[down_count].kind := kind;
  down_count := down_count + 1;
end;

-- The answer goes on the line at once, so an answer that is queued is always
-- ahead of the target's next DONE, CLOSE or BREAK.
procedure send_answer(ack: boolean; frame: Frame);
begin
  if ack then
    send_down(D_ACK);
  else
    send_down(D_NAK);
  endif;
  down[down_count - 1].frame := frame;
end;

function is_frame(kind: FrameKind): boolean;
begin
  return kind = F_COMMAND | kind = F_DATA;
end;

function frames_in_link(): 0..LINK_DEPTH;
var count: 0..LINK_DEPTH;
begin
  count := 0;
  for i: 0..LINK_DEPTH-1 do
    if i < link_count & is_frame(link[i].kind) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- connections

-- Credit does not carry into the next connection, so credit still held by the
-- initiator is dropped together with its places.
procedure revoke_credit();
begin
  places_used := places_used - credit;
  credit := 0;
end;

function target_has_frame(): boolean;
begin
  for t: TagIndex do
    if context[t].state = C_LIVE & context[t].epoch = lane_epoch then
      if context[t].xfer = TX_READY then
        return true;
      endif;
      if context[t].response_stored & context[t].response_tx = TX_IDLE & !records_pending(t) then
        return true;
      endif;
    endif;
  endfor;
  for i: PlaceIndex do
    if task_set_full[i].tx = TX_READY then
      return true;
    endif;
  endfor;
  return false;
end;

function target_frames_answered(): boolean;
begin
  for t: TagIndex do
    if context[t].state = C_LIVE then
      if context[t].xfer = TX_DELIVERED | context[t].xfer = TX_LOST
         | context[t].response_tx = TX_DELIVERED | context[t].response_tx = TX_LOST then
        return false;
      endif;
    endif;
  endfor;
  for i: PlaceIndex do
    if task_set_full[i].tx = TX_DELIVERED | task_set_full[i].tx = TX_LOST then
      return false;
    endif;
  endfor;
  return true;
end;

function target_may_send(): boolean;
begin
  return lane_up & target_link = TL_OPEN & !target_done_sent & down_count = 0;
end;

function target_takes_frames(): boolean;
begin
  return target_link = TL_OPEN | (CLOSE_RULES = 1 & target_link = TL_CLOSE_WAIT);
end;

-- Frames of the target that were sent and not answered go again in a later
-- connection, as after an ACK timeout.
procedure target_ends();
begin
  target_link := TL_CLOSED;
  target_done_sent := false;
  target_done_received := false;
  target_close_received := false;
  target_expired := false;
  revoke_credit();
  for t: TagIndex do
    if context[t].state = C_LIVE then
      if context[t].xfer = TX_DELIVERED | context[t].xfer = TX_LOST then
        context[t].gen := (context[t].gen + 1) % GEN_COUNT;
        context[t].xfer := TX_READY;
      endif;
      if context[t].response_tx = TX_DELIVERED | context[t].response_tx = TX_LOST then
        context[t].response_tx := TX_IDLE;
        context[t].response_retransmit := true;
      endif;
    endif;
  endfor;
  for i: PlaceIndex do
    if task_set_full[i].tx = TX_DELIVERED | task_set_full[i].tx = TX_LOST then
      task_set_full[i].tx := TX_READY;
      task_set_full[i].retransmit := true;
    endif;
  endfor;
end;

procedure target_opens();
begin
  target_link := TL_OPEN;
  target_done_sent := false;
  target_done_received := false;
  target_close_received := false;
  target_expired := false;
end;

-- A frame that got no answer before the connection ended is sent again,
-- except a COMMAND that a BREAK overtook after its EOF: the target may hold
-- its task, so the initiator keeps the command open and waits for the answer.
procedure initiator_unanswered(frame: Frame; by_break: boolean);
begin
  if frame.kind = F_DATA | !by_break | CLOSE_RULES = 4 then
    initiator_retry(frame);
  endif;
end;

procedure initiator_ends(by_break: boolean);
begin
  for i: 0..LINK_DEPTH-1 do
    if i < link_count & is_frame(link[i].kind) then
      if !link[i].cut then
        initiator_unanswered(link[i], by_break);
      endif;
    endif;
  endfor;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_count & (down[i].kind = D_ACK | down[i].kind = D_NAK) then
      initiator_unanswered(down[i].frame, by_break);
    endif;
  endfor;
  initiator_link := IL_CLOSED;
  initiator_done_sent := false;
  initiator_done_received := false;
  initiator_close_sent := false;
  revoke_credit();
end;

-- target checks a DATA frame against its context
procedure receive_data(frame: Frame);
var t: TagIndex;
var p: PageIndex;
begin
  t := frame.tag;
  if context[t].state = C_LIVE & context[t].write & context[t].announced
     & context[t].gen = frame.gen & context[t].task = frame.task
     & context[t].expected = frame.offset & frame.offset < context[t].burst_end then
    p := context[t].offset_page[frame.offset];
    assert page[p].state = P_GRANTED "DATA written to a page that is not granted";
    page[p].state := P_FULL;
    page[p].task := frame.task;
    page[p].instance := frame.instance;
    context[t].expected := context[t].expected + 1;
  endif;
end;

-- release a context of an older epoch
procedure release_context(t: TagIndex);
begin
  for p: PageIndex do
    if (page[p].state = P_GRANTED | page[p].state = P_FULL) & page[p].tag = t then
      free_page(p);
    endif;
  endfor;
  if context[t].response_stored then
    slots_used := slots_used - 1;
  endif;
  if context[t].command_issued then
    context[t].state := C_ABORTING;
    context[t].abort_pending := true;
    context[t].xfer := TX_IDLE;
    context[t].response_stored := false;
    context[t].response_tx := TX_IDLE;
    undefine context[t].task;
    undefine context[t].instance;
    undefine context[t].epoch;
    undefine context[t].write;
    undefine context[t].expected;
    undefine context[t].issued;
    undefine context[t].burst_start;
    undefine context[t].burst_end;
    undefine context[t].offset_page;
    undefine context[t].announced;
    undefine context[t].response_task;
    undefine context[t].response_instance;
    undefine context[t].response_retransmit;
  else
    free_context(t);
  endif;
end;

-- backend takes a whole request record
procedure backend_accept(entry: Request);
var t: TagIndex;
begin
  t := entry.tag;
  switch entry.kind
  case RQ_COMMAND:
    if backend[t].state != B_FREE then
      error "COMMAND record for a tag index that the backend still holds";
    endif;
    backend[t].state := B_ACTIVE;
    backend[t].task := entry.task;
    backend[t].instance := entry.instance;
    backend[t].write := entry.write;
    backend[t].expected := 0;
    backend[t].response_due := !entry.write;
  case RQ_DATA:
    if backend[t].state != B_ACTIVE | !backend[t].write then
      error "DATA record for a tag without a write";
    endif;
    if entry.offset != backend[t].expected then
      error "DATA record out of offset order or repeated";
    endif;
    if page[entry.page].state != P_ISSUED | page[entry.page].task != backend[t].task
       | page[entry.page].instance != backend[t].instance
       | page[entry.page].offset != entry.offset then
      error "DATA record carries another write's data";
    endif;
    backend[t].expected := backend[t].expected + 1;
    if backend[t].expected = WRITE_PAGES then
      backend[t].response_due := true;
    endif;
  case RQ_ABORT:
    if backend[t].abort_done_due then
      error "second ABORT before ABORT_DONE";
    endif;
    backend[t].abort_done_due := true;
    if backend[t].state = B_ACTIVE & !backend[t].response_due
       & !(sending & sending_tag = t & sending_kind = S_RESPONSE) then
      undefine backend[t];
      backend[t].state := B_FREE;
      backend[t].response_due := false;
      backend[t].abort_done_due := true;
    endif;
  endswitch;
end;

-- core side of a complete response record
procedure deliver_response(t: TagIndex; task: Task; instance: Instance);
begin
  switch context[t].state
  case C_LIVE:
    if context[t].response_stored | context[t].response_tx != TX_IDLE then
      error "second RESPONSE record for one tag";
    endif;
    context[t].response_stored := true;
    context[t].response_task := task;
    context[t].response_instance := instance;
    context[t].response_tx := TX_IDLE;
    context[t].response_retransmit := false;
  case C_ABORTING:
    slots_used := slots_used - 1;
  case C_FREE:
    error "RESPONSE record for a free tag";
  endswitch;
end;

procedure deliver_abort_done(t: TagIndex);
begin
  if context[t].state != C_ABORTING | context[t].abort_pending then
    error "ABORT_DONE without an ABORT";
  endif;
  free_context(t);
end;

-- start state

startstate
begin
  lane_up := true;
  lane_epoch := 0;
  for t: TagIndex do
    scan_pending[t] := false;
  endfor;
  lane_hold := false;
  undefine link;
  link_count := 0;
  undefine down;
  down_count := 0;
  target_link := TL_CLOSED;
  target_done_sent := false;
  target_done_received := false;
  target_close_received := false;
  target_expired := false;
  target_reply_expected := false;
  initiator_link := IL_CLOSED;
  initiator_done_sent := false;
  initiator_done_received := false;
  initiator_close_sent := false;
  break_reply_due := false;
  break_drop := false;
  credit := 0;
  places_used := 0;
  for i: PlaceIndex do
    task_set_full[i].tx := TX_IDLE;
    undefine task_set_full[i].task;
    undefine task_set_full[i].instance;
    undefine task_set_full[i].retransmit;
  endfor;
  for task: Task do
    initiator[task].state := T_IDLE;
    initiator[task].instance := 0;
    initiator[task].command_due := false;
    undefine initiator[task].write;
    clear_window(initiator[task]);
  endfor;
  for t: TagIndex do
    undefine context[t];
    context[t].state := C_FREE;
    context[t].gen := 0;
    undefine backend[t];
    backend[t].state := B_FREE;
    backend[t].response_due := false;
    backend[t].abort_done_due := false;
  endfor;
  for p: PageIndex do
    free_page(p);
  endfor;
  undefine request;
  request_count := 0;
  accepted_unseen := 0;
  backend_idle := false;
  sending := false;
  undefine sending_kind;
  undefine sending_tag;
  undefine sending_beat;
  clear_beat(fifo_beat);
  expect_first := true;
  writer_partial := false;
  undefine writer_tag;
  undefine writer_task;
  undefine writer_instance;
  slots_used := 0;
end;

-- link credit

-- RRDY reaches the initiator at once, so it waits for the line to empty to
-- keep its place behind the target's DONE.
rule "target grants RRDY"
  lane_up & target_link = TL_OPEN & !target_expired & initiator_link = IL_OPEN
  & down_count = 0 & places_used < CREDIT_MAX
==>
begin
  places_used := places_used + 1;
  credit := credit + 1;
end;

-- initiator

function initiator_may_send(): boolean;
begin
  return lane_up & initiator_link = IL_OPEN & !initiator_done_sent
         & link_count < LINK_DEPTH;
end;

-- Tasks 0 and 1 send writes and the probe task sends commands without data.
ruleset task: Task do
  rule "initiator sends a new COMMAND"
    initiator_may_send() & initiator[task].state = T_IDLE & credit > 0
  ==>
  var write: boolean;
  begin
    write := task != PROBE_TASK;
    initiator[task].state := T_OPEN;
    initiator[task].instance := (initiator[task].instance + 1) % 2;
    initiator[task].write := write;
    initiator[task].command_due := false;
    credit := credit - 1;
    undefine link[link_count];
    link[link_count].kind := F_COMMAND;
    link[link_count].cut := false;
    link[link_count].task := task;
    link[link_count].instance := initiator[task].instance;
    link[link_count].write := write;
    link_count := link_count + 1;
  end;
endruleset;

ruleset task: Task do
  rule "initiator sends its COMMAND again"
    initiator_may_send() & initiator[task].state = T_OPEN & initiator[task].command_due
    & credit > 0
  ==>
  begin
    initiator[task].command_due := false;
    credit := credit - 1;
    undefine link[link_count];
    link[link_count].kind := F_COMMAND;
    link[link_count].cut := false;
    link[link_count].task := task;
    link[link_count].instance := initiator[task].instance;
    link[link_count].write := initiator[task].write;
    link_count := link_count + 1;
  end;

  rule "initiator sends DATA"
    initiator_may_send() & initiator[task].state = T_OPEN & initiator[task].window
    & initiator[task].next < initiator[task].window_end & credit > 0
  ==>
  begin
    credit := credit - 1;
    undefine link[link_count];
    link[link_count].kind := F_DATA;
    link[link_count].cut := false;
    link[link_count].task := task;
    link[link_count].instance := initiator[task].instance;
    link[link_count].tag := initiator[task].tag;
    link[link_count].gen := initiator[task].gen;
    link[link_count].offset := initiator[task].next;
    link_count := link_count + 1;
    initiator[task].next := initiator[task].next + 1;
  end;
endruleset;

-- target receives frames

function target_receives(): boolean;
begin
  return lane_up & link_count > 0 & is_frame(link[0].kind) & !link[0].cut
         & target_takes_frames() & down_count < DOWN_DEPTH;
end;

rule "target receives a bad frame and sends NAK"
  target_receives()
==>
begin
  send_answer(false, link[0]);
  drop_link_head();
  places_used := places_used - 1;
end;

ruleset t: TagIndex do
  rule "target allocates a tag for a COMMAND"
    target_receives() & link[0].kind = F_COMMAND & context[t].state = C_FREE
  ==>
  var gen: Generation;
  begin
    gen := context[t].gen;
    undefine context[t];
    context[t].state := C_LIVE;
    context[t].gen := gen;
    context[t].task := link[0].task;
    context[t].instance := link[0].instance;
    context[t].epoch := lane_epoch;
    context[t].write := link[0].write;
    context[t].command_issued := false;
    context[t].xfer := TX_IDLE;
    context[t].response_stored := false;
    context[t].response_tx := TX_IDLE;
    context[t].abort_pending := false;
    if link[0].write then
      context[t].expected := 0;
      context[t].issued := 0;
      context[t].burst_start := 0;
      context[t].burst_end := 0;
      context[t].announced := false;
    endif;
    send_answer(true, link[0]);
    drop_link_head();
    places_used := places_used - 1;
  end;
endruleset;

ruleset i: PlaceIndex do
  rule "target answers a COMMAND with TASK SET FULL"
    target_receives() & link[0].kind = F_COMMAND & !free_tag_exists()
    & task_set_full[i].tx = TX_IDLE
  ==>
  begin
    task_set_full[i].tx := TX_READY;
    task_set_full[i].retransmit := false;
    task_set_full[i].task := link[0].task;
    task_set_full[i].instance := link[0].instance;
    send_answer(true, link[0]);
    drop_link_head();
  end;
endruleset;

ruleset acked: boolean do
  rule "target receives DATA"
    target_receives() & link[0].kind = F_DATA
  ==>
  var frame: Frame;
  begin
    frame := link[0];
    receive_data(frame);
    drop_link_head();
    places_used := places_used - 1;
    if acked then
      send_answer(true, frame);
    else
      initiator_retry(frame);
    endif;
  end;
endruleset;

-- bursts and XFER_RDY

ruleset t: TagIndex do
  rule "allocator grants a burst"
    context[t].state = C_LIVE & context[t].write & context[t].xfer = TX_IDLE
    & context[t].expected = context[t].burst_end & context[t].expected < WRITE_PAGES
    & free_pages() > 0
  ==>
  var count: 0..MAX_BURST;
  var want: 0..WRITE_PAGES;
  begin
    want := WRITE_PAGES - context[t].expected;
    if want > MAX_BURST then
      want := MAX_BURST;
    endif;
    count := 0;
    context[t].burst_start := context[t].expected;
    for p: PageIndex do
      if page[p].state = P_FREE & count < want then
        page[p].state := P_GRANTED;
        page[p].tag := t;
        page[p].offset := context[t].expected + count;
        context[t].offset_page[context[t].expected + count] := p;
        count := count + 1;
      endif;
    endfor;
    context[t].burst_end := context[t].expected + count;
    context[t].announced := false;
    context[t].xfer := TX_READY;
  end;

  rule "target sends XFER_RDY and the initiator receives it"
    target_may_send() & initiator_link = IL_OPEN
    & context[t].state = C_LIVE & context[t].epoch = lane_epoch
    & context[t].xfer = TX_READY
  ==>
  begin
    context[t].announced := true;
    context[t].xfer := TX_DELIVERED;
    initiator_xfer_rdy(t);
  end;

  rule "target sends XFER_RDY and it is lost"
    target_may_send() & context[t].state = C_LIVE & context[t].epoch = lane_epoch
    & context[t].xfer = TX_READY
  ==>
  begin
    context[t].announced := true;
    context[t].xfer := TX_LOST;
  end;

  rule "XFER_RDY is acknowledged"
    target_link = TL_OPEN & initiator_link = IL_OPEN
    & context[t].state = C_LIVE & context[t].xfer = TX_DELIVERED
  ==>
  begin
    context[t].xfer := TX_IDLE;
  end;

  rule "XFER_RDY gets NAK or times out and is sent again with the next generation"
    context[t].state = C_LIVE & (context[t].xfer = TX_DELIVERED | context[t].xfer = TX_LOST)
  ==>
  begin
    context[t].gen := (context[t].gen + 1) % GEN_COUNT;
    context[t].xfer := TX_READY;
  end;
endruleset;

-- records to the backend

ruleset t: TagIndex do
  rule "target port issues the COMMAND record"
    context[t].state = C_LIVE & !context[t].command_issued & request_count < RECORD_DEPTH
  ==>
  begin
    push_request(RQ_COMMAND, t);
    request[request_count - 1].task := context[t].task;
    request[request_count - 1].instance := context[t].instance;
    request[request_count - 1].write := context[t].write;
    context[t].command_issued := true;
  end;

  rule "resequencer issues the next DATA record"
    context[t].state = C_LIVE & context[t].write & context[t].command_issued
    & context[t].issued < context[t].expected & request_count < RECORD_DEPTH
  ==>
  var p: PageIndex;
  begin
    p := context[t].offset_page[context[t].issued];
    assert page[p].state = P_FULL "DATA record from a page that is not full";
    page[p].state := P_ISSUED;
    push_request(RQ_DATA, t);
    request[request_count - 1].page := p;
    request[request_count - 1].offset := context[t].issued;
    context[t].issued := context[t].issued + 1;
  end;

  rule "target port issues an ABORT record"
    context[t].state = C_ABORTING & context[t].abort_pending & request_count < RECORD_DEPTH
  ==>
  begin
    push_request(RQ_ABORT, t);
    context[t].abort_pending := false;
  end;
endruleset;

-- The backend drops a record that it has not wholly accepted, so a stop in
-- any beat of a record leaves the same state as a stop before its header.
rule "backend wholly accepts a record"
  !backend_idle & accepted_unseen < request_count
==>
begin
  backend_accept(request[accepted_unseen]);
  accepted_unseen := accepted_unseen + 1;
end;

-- the accepted-record count reaches core one record at a time
rule "core sees the accepted-record count pass a record"
  accepted_unseen > 0
==>
var entry: Request;
begin
  entry := request[0];
  if entry.kind = RQ_DATA then
    free_page(entry.page);
  endif;
  pop_request();
  accepted_unseen := accepted_unseen - 1;
end;

-- backend idle

rule "backend goes idle"
  !backend_idle
==>
begin
  backend_idle := true;
  expect_first := true;
  if sending then
    sending_beat := 0;
  endif;
end;

-- Core restarts the request stream only after the count has settled, because
-- a resend point taken from a stale count sends a whole record twice.
rule "backend leaves idle"
  backend_idle & accepted_unseen = 0
==>
begin
  backend_idle := false;
end;

-- backend answers

ruleset t: TagIndex do
  rule "backend starts a RESPONSE record"
    !backend_idle & !sending & backend[t].state = B_ACTIVE & backend[t].response_due
  ==>
  begin
    sending := true;
    sending_kind := S_RESPONSE;
    sending_tag := t;
    sending_beat := 0;
  end;

  rule "backend starts an ABORT_DONE record"
    !backend_idle & !sending & backend[t].abort_done_due
    & !(backend[t].state = B_ACTIVE & backend[t].response_due)
  ==>
  begin
    sending := true;
    sending_kind := S_ABORT_DONE;
    sending_tag := t;
    sending_beat := 0;
  end;
endruleset;

rule "response beat enters the response FIFO"
  !backend_idle & sending & !fifo_beat.valid & slots_used < RESPONSE_SLOTS
==>
var t: TagIndex;
begin
  t := sending_tag;
  fifo_beat.valid := true;
  fifo_beat.first := expect_first;
  fifo_beat.kind := sending_kind;
  fifo_beat.tag := t;
  fifo_beat.last := sending_kind = S_ABORT_DONE | sending_beat = 1;
  if sending_kind = S_RESPONSE then
    fifo_beat.task := backend[t].task;
    fifo_beat.instance := backend[t].instance;
  endif;
  expect_first := fifo_beat.last;
  if fifo_beat.last then
    sending := false;
    undefine sending_kind;
    undefine sending_tag;
    undefine sending_beat;
    if fifo_beat.kind = S_RESPONSE then
      undefine backend[t];
      backend[t].state := B_FREE;
      backend[t].response_due := false;
      backend[t].abort_done_due := false;
    else
      backend[t].abort_done_due := false;
    endif;
  else
    sending_beat := 1;
  endif;
end;

-- The FIFO keeps its beat across backend idle and the core reads it while
-- the backend idles, because the backend counts a record as sent once its
-- last beat is taken and tgt_clk may stop.
rule "response writer takes a beat"
  fifo_beat.valid
==>
var beat: Beat;
begin
  beat := fifo_beat;
  clear_beat(fifo_beat);
  if beat.first then
    if writer_partial then
      writer_partial := false;
      undefine writer_tag;
      undefine writer_task;
      undefine writer_instance;
      slots_used := slots_used - 1;
    endif;
    if beat.kind = S_ABORT_DONE then
      deliver_abort_done(beat.tag);
    else
      writer_partial := true;
      writer_tag := beat.tag;
      writer_task := beat.task;
      writer_instance := beat.instance;
      slots_used := slots_used + 1;
    endif;
  else
    if !writer_partial then
      error "response payload beat without a header";
    endif;
    if beat.kind != S_RESPONSE | beat.tag != writer_tag then
      error "response beat joined to another record";
    endif;
    writer_partial := false;
    deliver_response(writer_tag, writer_task, writer_instance);
    undefine writer_tag;
    undefine writer_task;
    undefine writer_instance;
  endif;
end;

-- RESPONSE and TASK SET FULL frames

ruleset t: TagIndex; delivered: boolean do
  rule "target sends a RESPONSE frame"
    target_may_send() & context[t].state = C_LIVE & context[t].epoch = lane_epoch
    & context[t].response_stored & context[t].response_tx = TX_IDLE
    & !records_pending(t)
  ==>
  begin
    if delivered & initiator_link = IL_OPEN then
      context[t].response_tx := TX_DELIVERED;
      if context[t].response_task != context[t].task then
        error "RESPONSE payload of another command";
      endif;
      initiator_answer(context[t].task, context[t].response_instance, context[t].response_retransmit);
    else
      context[t].response_tx := TX_LOST;
    endif;
  end;
endruleset;

ruleset t: TagIndex do
  rule "RESPONSE frame is acknowledged and the tag released"
    target_link = TL_OPEN & initiator_link = IL_OPEN
    & context[t].state = C_LIVE & context[t].response_tx = TX_DELIVERED
  ==>
  begin
    initiator_close(context[t].task, context[t].response_instance);
    slots_used := slots_used - 1;
    free_context(t);
  end;

  rule "RESPONSE frame gets NAK or times out"
    context[t].state = C_LIVE
    & (context[t].response_tx = TX_DELIVERED | context[t].response_tx = TX_LOST)
  ==>
  begin
    context[t].response_tx := TX_IDLE;
    context[t].response_retransmit := true;
  end;
endruleset;

ruleset i: PlaceIndex; delivered: boolean do
  rule "target sends TASK SET FULL"
    target_may_send() & task_set_full[i].tx = TX_READY
  ==>
  begin
    if delivered & initiator_link = IL_OPEN then
      task_set_full[i].tx := TX_DELIVERED;
      initiator_answer(task_set_full[i].task, task_set_full[i].instance, task_set_full[i].retransmit);
    else
      task_set_full[i].tx := TX_LOST;
    endif;
  end;
endruleset;

ruleset i: PlaceIndex do
  rule "TASK SET FULL is acknowledged"
    target_link = TL_OPEN & initiator_link = IL_OPEN & task_set_full[i].tx = TX_DELIVERED
  ==>
  begin
    initiator_close(task_set_full[i].task, task_set_full[i].instance);
    task_set_full[i].tx := TX_IDLE;
    undefine task_set_full[i].task;
    undefine task_set_full[i].instance;
    undefine task_set_full[i].retransmit;
    places_used := places_used - 1;
  end;

  rule "TASK SET FULL gets NAK or times out"
    task_set_full[i].tx = TX_DELIVERED | task_set_full[i].tx = TX_LOST
  ==>
  begin
    task_set_full[i].tx := TX_READY;
    task_set_full[i].retransmit := true;
  end;
endruleset;

-- target side of the connection

rule "target opens a connection for a frame that waits"
  lane_up & target_link = TL_CLOSED & target_has_frame() & down_count < DOWN_DEPTH
==>
begin
  send_down(D_OPEN);
  target_link := TL_OPENING;
end;

rule "target sends DONE"
  lane_up & target_link = TL_OPEN & !target_done_sent & !target_has_frame()
  & target_frames_answered() & down_count < DOWN_DEPTH
==>
begin
  send_down(D_DONE);
  target_done_sent := true;
end;

-- Time is abstract: the close wait may expire at any point while it runs,
-- since every frame received only restarts it.
rule "close wait expires"
  lane_up & target_link = TL_OPEN & target_done_sent & !target_done_received
  & !target_expired & (CLOSE_RULES != 1 | down_count < DOWN_DEPTH)
==>
begin
  target_expired := true;
  if CLOSE_RULES = 1 then
    send_down(D_CLOSE);
    target_link := TL_CLOSE_WAIT;
  endif;
end;

-- Every answer is already on the line, so CLOSE leaves behind it.
rule "target sends CLOSE"
  lane_up & target_link = TL_OPEN & down_count < DOWN_DEPTH
  & ((target_done_sent & target_done_received) | target_expired)
==>
begin
  send_down(D_CLOSE);
  if target_close_received then
    target_ends();
  else
    target_link := TL_CLOSE_WAIT;
  endif;
end;

rule "CLOSE wait expires and the target sends BREAK"
  lane_up & target_link = TL_CLOSE_WAIT & down_count < DOWN_DEPTH
==>
begin
  send_down(D_BREAK);
  target_ends();
  if CLOSE_RULES = 3 then
    target_reply_expected := true;
  else
    target_link := TL_BREAK_WAIT;
  endif;
end;

-- The window is longer than a round trip on the line, so it ends only once
-- both lines are empty.
rule "BREAK window ends"
  target_link = TL_BREAK_WAIT & link_count = 0 & down_count = 0
==>
begin
  target_link := TL_CLOSED;
end;

-- frames that the target does not take

rule "target drops a frame outside its connection"
  lane_up & link_count > 0 & is_frame(link[0].kind) & !link[0].cut & !target_takes_frames()
==>
begin
  drop_link_head();
  places_used := places_used - 1;
end;

-- The cut frame and the BREAK behind it are taken in one step. A COMMAND cut
-- after its first dword picks a tag, and the bad end of frame releases it.
rule "target receives a frame cut by BREAK"
  lane_up & link_count > 1 & is_frame(link[0].kind) & link[0].cut & down_count < DOWN_DEPTH
==>
var picked: boolean;
begin
  assert link[1].kind = F_BREAK "cut frame without its BREAK";
  picked := false;
  if target_link = TL_OPEN & link[0].kind = F_COMMAND then
    for t: TagIndex do
      if !picked & context[t].state = C_FREE then
        picked := true;
        if CLOSE_RULES = 2 then
          context[t].state := C_PICKED;
        endif;
      endif;
    endfor;
  endif;
  drop_link_head();
  places_used := places_used - 1;
end;

rule "target receives DONE"
  lane_up & link_count > 0 & link[0].kind = F_DONE
==>
begin
  if target_link = TL_OPEN then
    target_done_received := true;
  endif;
  drop_link_head();
end;

rule "target receives CLOSE"
  lane_up & link_count > 0 & link[0].kind = F_CLOSE
==>
begin
  if target_link = TL_OPEN then
    target_close_received := true;
  elsif target_link = TL_CLOSE_WAIT then
    target_ends();
  endif;
  drop_link_head();
end;

rule "target receives BREAK"
  lane_up & link_count > 0 & link[0].kind = F_BREAK & down_count < DOWN_DEPTH
==>
begin
  if target_link = TL_BREAK_WAIT then
    target_link := TL_CLOSED;
  elsif target_reply_expected then
    target_reply_expected := false;
    if target_link = TL_OPENING then
      target_link := TL_CLOSED;
    endif;
  else
    send_down(D_BREAK);
    target_ends();
  endif;
  drop_link_head();
end;

-- An OPEN in the CLOSE wait means that the initiator's CLOSE was lost. An
-- OPEN in the BREAK window may have crossed the target's BREAK, which closes
-- it at the initiator, so it gets no answer and the window goes on. An
-- OPEN_REJECT there could reach a later OPEN of the initiator and close it.
rule "target receives OPEN"
  lane_up & link_count > 0 & link[0].kind = F_OPEN & down_count < DOWN_DEPTH
==>
begin
  if target_link = TL_OPEN then
    error "OPEN received inside the target's connection";
  endif;
  if target_link = TL_BREAK_WAIT then
    if OPEN_IN_WINDOW = 1 then
      send_down(D_OPEN_REJECT);
    elsif OPEN_IN_WINDOW = 2 then
      send_down(D_OPEN_ACCEPT);
      target_opens();
    endif;
  else
    if target_link = TL_CLOSE_WAIT then
      target_ends();
    endif;
    send_down(D_OPEN_ACCEPT);
    target_opens();
  endif;
  drop_link_head();
end;

rule "target receives OPEN_ACCEPT"
  lane_up & link_count > 0 & link[0].kind = F_OPEN_ACCEPT
==>
begin
  if target_link = TL_OPENING then
    target_opens();
  endif;
  drop_link_head();
end;

-- initiator side of the connection

rule "initiator opens a connection"
  lane_up & initiator_link = IL_CLOSED & link_count < LINK_DEPTH
==>
begin
  send_up(F_OPEN);
  initiator_link := IL_OPENING;
  break_reply_due := false;
end;

rule "initiator sends DONE"
  lane_up & initiator_link = IL_OPEN & !initiator_done_sent & link_count < LINK_DEPTH
==>
begin
  send_up(F_DONE);
  initiator_done_sent := true;
end;

ruleset lost: boolean do
  rule "initiator sends CLOSE"
    lane_up & initiator_link = IL_OPEN & initiator_done_sent & initiator_done_received
    & !initiator_close_sent & link_count < LINK_DEPTH
  ==>
  begin
    if !lost then
      send_up(F_CLOSE);
    endif;
    initiator_close_sent := true;
  end;
endruleset;

-- A BREAK may cut the frame that is still being sent, the last one on the line.
ruleset cut: boolean do
  rule "initiator starts BREAK"
    lane_up & initiator_link = IL_OPEN & link_count < LINK_DEPTH
    & (!cut | (link_count > 0 & is_frame(link[link_count - 1].kind)))
  ==>
  begin
    if cut then
      link[link_count - 1].cut := true;
      initiator_retry(link[link_count - 1]);
    endif;
    initiator_ends(true);
    initiator_link := IL_BREAK;
    send_up(F_BREAK);
  end;
endruleset;

-- The time-out is longer than the target's answer, so it ends the wait only
-- once the BREAK has arrived and nothing more is on its way back. The target
-- answers a BREAK that came after its window, so a BREAK that arrives after
-- the initiator's own reply or time-out is taken as that answer.
rule "initiator's BREAK times out"
  initiator_link = IL_BREAK & down_count = 0
  & !exists i: 0..LINK_DEPTH-1 do i < link_count & link[i].kind = F_BREAK endexists
==>
begin
  initiator_link := IL_CLOSED;
  break_drop := true;
end;

rule "initiator replies BREAK"
  lane_up & break_reply_due & initiator_link = IL_CLOSED & link_count < LINK_DEPTH
==>
begin
  send_up(F_BREAK);
  break_reply_due := false;
  break_drop := true;
end;

rule "initiator never replies BREAK"
  break_reply_due
==>
begin
  break_reply_due := false;
end;

-- initiator receives from the target

rule "initiator receives ACK or NAK"
  lane_up & down_count > 0 & (down[0].kind = D_ACK | down[0].kind = D_NAK)
==>
begin
  if initiator_link = IL_OPEN then
    if down[0].kind = D_NAK then
      initiator_retry(down[0].frame);
    endif;
  elsif initiator_link != IL_BREAK then
    error "ACK or NAK outside a connection";
  endif;
  drop_down_head();
end;

rule "initiator receives DONE"
  lane_up & down_count > 0 & down[0].kind = D_DONE
==>
begin
  if initiator_link = IL_OPEN then
    initiator_done_received := true;
  endif;
  drop_down_head();
end;

ruleset lost: boolean do
  rule "initiator receives CLOSE"
    lane_up & down_count > 0 & down[0].kind = D_CLOSE
    & (lost | initiator_close_sent | initiator_link != IL_OPEN | link_count < LINK_DEPTH)
  ==>
  begin
    if initiator_link = IL_OPEN then
      if !initiator_close_sent & !lost then
        send_up(F_CLOSE);
      endif;
      initiator_ends(false);
    endif;
    drop_down_head();
  end;
endruleset;

rule "initiator receives BREAK"
  lane_up & down_count > 0 & down[0].kind = D_BREAK
==>
begin
  if initiator_link = IL_BREAK then
    initiator_link := IL_CLOSED;
  elsif break_drop then
    break_drop := false;
  else
    if initiator_link = IL_OPEN then
      initiator_ends(true);
    endif;
    initiator_link := IL_CLOSED;
    break_reply_due := true;
  endif;
  drop_down_head();
end;

rule "initiator receives OPEN"
  lane_up & down_count > 0 & down[0].kind = D_OPEN
  & (initiator_link != IL_CLOSED | link_count < LINK_DEPTH)
==>
begin
  if initiator_link = IL_OPEN then
    error "OPEN from the target inside the initiator's connection";
  elsif initiator_link = IL_CLOSED then
    send_up(F_OPEN_ACCEPT);
    initiator_link := IL_OPEN;
    break_reply_due := false;
  endif;
  drop_down_head();
end;

-- The time-out is longer than a round trip, so it ends only an OPEN that has
-- arrived and got no answer.
rule "initiator's OPEN times out"
  initiator_link = IL_OPENING & down_count = 0
  & !exists i: 0..LINK_DEPTH-1 do i < link_count & link[i].kind = F_OPEN endexists
==>
begin
  initiator_link := IL_CLOSED;
end;

rule "initiator receives OPEN_REJECT"
  lane_up & down_count > 0 & down[0].kind = D_OPEN_REJECT
==>
begin
  if initiator_link = IL_OPENING then
    initiator_link := IL_CLOSED;
  endif;
  drop_down_head();
end;

rule "initiator receives OPEN_ACCEPT"
  lane_up & down_count > 0 & down[0].kind = D_OPEN_ACCEPT
==>
begin
  if initiator_link = IL_OPENING then
    initiator_link := IL_OPEN;
  endif;
  drop_down_head();
end;

-- lane loss and the release scan

rule "lane is lost"
  lane_up
==>
begin
  lane_up := false;
  lane_epoch := (lane_epoch + 1) % EPOCH_COUNT;
  if exists t: TagIndex do scan_pending[t] endexists then
    lane_hold := true;
  endif;
  for t: TagIndex do
    scan_pending[t] := true;
  endfor;
  undefine link;
  link_count := 0;
  undefine down;
  down_count := 0;
  target_link := TL_CLOSED;
  target_done_sent := false;
  target_done_received := false;
  target_close_received := false;
  target_expired := false;
  target_reply_expected := false;
  initiator_link := IL_CLOSED;
  initiator_done_sent := false;
  initiator_done_received := false;
  initiator_close_sent := false;
  break_reply_due := false;
  break_drop := false;
  credit := 0;
  places_used := 0;
  for i: PlaceIndex do
    task_set_full[i].tx := TX_IDLE;
    undefine task_set_full[i].task;
    undefine task_set_full[i].instance;
    undefine task_set_full[i].retransmit;
  endfor;
  for task: Task do
    initiator[task].state := T_IDLE;
    initiator[task].command_due := false;
    undefine initiator[task].write;
    clear_window(initiator[task]);
  endfor;
  for t: TagIndex do
    if context[t].state = C_LIVE then
      if context[t].xfer != TX_IDLE then
        context[t].xfer := TX_READY;
      endif;
      if context[t].response_tx != TX_IDLE then
        context[t].response_tx := TX_IDLE;
      endif;
    endif;
  endfor;
end;

-- A lane lost again while its scan runs stays down until the scan ends, so
-- that no more than three epochs are ever live and the epoch never wraps.
rule "lane comes back"
  !lane_up & !lane_hold
==>
begin
  lane_up := true;
end;

-- The scan order is left free, so every order of visits is checked.
ruleset t: TagIndex do
  rule "release scan visits a context"
    scan_pending[t]
  ==>
  begin
    if context[t].state = C_LIVE & context[t].epoch != lane_epoch then
      release_context(t);
    endif;
    scan_pending[t] := false;
    if forall u: TagIndex do !scan_pending[u] endforall then
      lane_hold := false;
    endif;
  end;
endruleset;

-- properties

invariant "no page is held by two tags or records"
  forall p: PageIndex do
    page_owners(p) <= 1
  endforall;

invariant "TASK SET FULL places are reserved"
  credit + frames_in_link()
  + (exists i: PlaceIndex do task_set_full[i].tx != TX_IDLE endexists ? 1 : 0) <= CREDIT_MAX;

invariant "no COMMAND holds two tags"
  forall t: TagIndex do
    forall u: TagIndex do
      t = u | context[t].state != C_LIVE | context[u].state != C_LIVE
      | context[t].task != context[u].task | context[t].instance != context[u].instance
    endforall
  endforall;

invariant "no tag is held by a cut frame"
  forall t: TagIndex do
    context[t].state != C_PICKED
  endforall;

-- With the line quiet and no timed wait running, both sides must see the
-- connection the same way.
invariant "both sides agree on the connection when the line is quiet"
  !lane_up | link_count > 0 | down_count > 0
  | !(target_link = TL_CLOSED | target_link = TL_OPEN)
  | !(initiator_link = IL_CLOSED | initiator_link = IL_OPEN)
  | ((target_link = TL_OPEN) = (initiator_link = IL_OPEN));
