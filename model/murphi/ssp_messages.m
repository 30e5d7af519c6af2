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

  -- frames between initiator and target
  FrameKind: enum { F_COMMAND, F_DATA };
  Frame: record
    kind: FrameKind;
    task: Task;
    instance: Instance;
    write: boolean;
    tag: TagIndex;
    gen: Generation;
    offset: Offset;
  end;

  -- a target frame: waiting to be sent, sent and received, or sent and lost
  TxState: enum { TX_IDLE, TX_READY, TX_DELIVERED, TX_LOST };

  -- tag contexts
  ContextState: enum { C_FREE, C_LIVE, C_ABORTING };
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

  link: array[0..CREDIT_MAX-1] of Frame;
  link_count: 0..CREDIT_MAX;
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
  stream: Beat;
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

procedure drop_link_head();
begin
  for i: PlaceIndex do
    if i < CREDIT_MAX - 1 then
      link[i] := link[i + 1];
    endif;
  endfor;
  undefine link[CREDIT_MAX - 1];
  link_count := link_count - 1;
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
  clear_beat(stream);
  expect_first := true;
  writer_partial := false;
  undefine writer_tag;
  undefine writer_task;
  undefine writer_instance;
  slots_used := 0;
end;

-- link credit

rule "target grants RRDY"
  lane_up & places_used < CREDIT_MAX
==>
begin
  places_used := places_used + 1;
  credit := credit + 1;
end;

-- initiator

-- Tasks 0 and 1 send writes and the probe task sends commands without data.
ruleset task: Task do
  rule "initiator sends a new COMMAND"
    lane_up & initiator[task].state = T_IDLE & credit > 0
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
    link[link_count].task := task;
    link[link_count].instance := initiator[task].instance;
    link[link_count].write := write;
    link_count := link_count + 1;
  end;
endruleset;

ruleset task: Task do
  rule "initiator sends its COMMAND again"
    lane_up & initiator[task].state = T_OPEN & initiator[task].command_due & credit > 0
  ==>
  begin
    initiator[task].command_due := false;
    credit := credit - 1;
    undefine link[link_count];
    link[link_count].kind := F_COMMAND;
    link[link_count].task := task;
    link[link_count].instance := initiator[task].instance;
    link[link_count].write := initiator[task].write;
    link_count := link_count + 1;
  end;

  rule "initiator sends DATA"
    lane_up & initiator[task].state = T_OPEN & initiator[task].window
    & initiator[task].next < initiator[task].window_end & credit > 0
  ==>
  begin
    credit := credit - 1;
    undefine link[link_count];
    link[link_count].kind := F_DATA;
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

rule "target receives a bad frame and sends NAK"
  lane_up & link_count > 0
==>
begin
  initiator_retry(link[0]);
  drop_link_head();
  places_used := places_used - 1;
end;

ruleset t: TagIndex do
  rule "target allocates a tag for a COMMAND"
    lane_up & link_count > 0 & link[0].kind = F_COMMAND & context[t].state = C_FREE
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
    drop_link_head();
    places_used := places_used - 1;
  end;
endruleset;

ruleset i: PlaceIndex do
  rule "target answers a COMMAND with TASK SET FULL"
    lane_up & link_count > 0 & link[0].kind = F_COMMAND & !free_tag_exists()
    & task_set_full[i].tx = TX_IDLE
  ==>
  begin
    task_set_full[i].tx := TX_READY;
    task_set_full[i].retransmit := false;
    task_set_full[i].task := link[0].task;
    task_set_full[i].instance := link[0].instance;
    drop_link_head();
  end;
endruleset;

ruleset acked: boolean do
  rule "target receives DATA"
    lane_up & link_count > 0 & link[0].kind = F_DATA
  ==>
  var frame: Frame;
  begin
    frame := link[0];
    receive_data(frame);
    drop_link_head();
    places_used := places_used - 1;
    if !acked then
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
    lane_up & context[t].state = C_LIVE & context[t].epoch = lane_epoch
    & context[t].xfer = TX_READY
  ==>
  begin
    context[t].announced := true;
    context[t].xfer := TX_DELIVERED;
    initiator_xfer_rdy(t);
  end;

  rule "target sends XFER_RDY and it is lost"
    lane_up & context[t].state = C_LIVE & context[t].epoch = lane_epoch
    & context[t].xfer = TX_READY
  ==>
  begin
    context[t].announced := true;
    context[t].xfer := TX_LOST;
  end;

  rule "XFER_RDY is acknowledged"
    context[t].state = C_LIVE & context[t].xfer = TX_DELIVERED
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

rule "response beat enters the stream register"
  !backend_idle & sending & !stream.valid & slots_used < RESPONSE_SLOTS
==>
var t: TagIndex;
begin
  t := sending_tag;
  stream.valid := true;
  stream.first := expect_first;
  stream.kind := sending_kind;
  stream.tag := t;
  stream.last := sending_kind = S_ABORT_DONE | sending_beat = 1;
  if sending_kind = S_RESPONSE then
    stream.task := backend[t].task;
    stream.instance := backend[t].instance;
  endif;
  expect_first := stream.last;
  if stream.last then
    sending := false;
    undefine sending_kind;
    undefine sending_tag;
    undefine sending_beat;
    if stream.kind = S_RESPONSE then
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

-- The stream register keeps its beat across backend idle, because the
-- backend counts a record as sent once its last beat is taken.
rule "response writer takes a beat"
  !backend_idle & stream.valid
==>
var beat: Beat;
begin
  beat := stream;
  clear_beat(stream);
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
    lane_up & context[t].state = C_LIVE & context[t].epoch = lane_epoch
    & context[t].response_stored & context[t].response_tx = TX_IDLE
    & !records_pending(t)
  ==>
  begin
    if delivered then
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
    context[t].state = C_LIVE & context[t].response_tx = TX_DELIVERED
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
    lane_up & task_set_full[i].tx = TX_READY
  ==>
  begin
    if delivered then
      task_set_full[i].tx := TX_DELIVERED;
      initiator_answer(task_set_full[i].task, task_set_full[i].instance, task_set_full[i].retransmit);
    else
      task_set_full[i].tx := TX_LOST;
    endif;
  end;
endruleset;

ruleset i: PlaceIndex do
  rule "TASK SET FULL is acknowledged"
    task_set_full[i].tx = TX_DELIVERED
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
  credit + link_count
  + (exists i: PlaceIndex do task_set_full[i].tx != TX_IDLE endexists ? 1 : 0) <= CREDIT_MAX;
