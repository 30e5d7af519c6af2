-- Tag engine pipeline model

const
  TAG_COUNT: 2;
  PAGE_COUNT: 2;
  GEN_COUNT: 2;
  EPOCH_COUNT: 4;
  WRITE_PAGES: 2;

type
  TagIndex: 0..TAG_COUNT-1;
  PageIndex: 0..PAGE_COUNT-1;
  Lane: 0..1;
  Generation: 0..GEN_COUNT-1;
  Epoch: 0..EPOCH_COUNT-1;
  PagesLeft: 0..WRITE_PAGES;

  Op: enum { OP_ALLOC, OP_COMMIT, OP_XACK, OP_XRETRY, OP_RELEASE,
             OP_GRANT, OP_CMD, OP_SCAN, OP_RSP };

  -- the fields of a 128-bit context that decide what the pipeline does
  Context: record
    active: boolean;
    lane: Lane;
    epoch: Epoch;
    gen: Generation;
    burst: boolean;
    acked: boolean;
    written: boolean;
    left: PagesLeft;
  end;

  Slot: record
    valid: boolean;
    op: Op;
    index: TagIndex;
    lane: Lane;
    epoch: Epoch;
    gen: Generation;
    stale: boolean;
    data: Context;
  end;

  Request: record
    valid: boolean;
    op: Op;
    index: TagIndex;
    epoch: Epoch;
    gen: Generation;
  end;

  PageState: enum { P_FREE, P_GRANTED, P_ISSUED };

var
  -- tag RAM, the write registered in the wrapper, and the bypass history
  ram: array[TagIndex] of Context;
  pending_valid: boolean;
  pending_index: TagIndex;
  pending_data: Context;
  hist0_valid: boolean;
  hist0_index: TagIndex;
  hist0_data: Context;
  hist1_data: Context;
  take_hist0: boolean;
  take_hist1: boolean;

  -- pipeline
  s1: Slot;
  s2: Slot;
  s3: Slot;
  grant_inflight: boolean;
  cmd_inflight: boolean;
  rsp_inflight: boolean;

  -- tag vectors
  busy: array[TagIndex] of boolean;
  cmd_pending: array[TagIndex] of boolean;
  cmd_out: array[TagIndex] of boolean;
  abort_pending: array[TagIndex] of boolean;
  abort_wait: array[TagIndex] of boolean;
  abort_sent: array[TagIndex] of boolean;
  zombie: array[TagIndex] of boolean;
  queued: array[TagIndex] of boolean;
  tag_lane: array[TagIndex] of Lane;
  queue: array[0..TAG_COUNT-1] of TagIndex;
  queue_count: 0..TAG_COUNT;

  -- record registers towards the target port
  cmd_rec_valid: boolean;
  cmd_rec_tag: TagIndex;
  cmd_taken: array[TagIndex] of boolean;
  abort_rec_valid: boolean;
  abort_rec_tag: TagIndex;

  -- lanes, epochs and the release scan
  lane_down: array[Lane] of boolean;
  down_last: array[Lane] of boolean;
  epoch: array[Lane] of Epoch;
  scan_running: boolean;
  scan_index: TagIndex;
  scan_wait: array[Lane] of boolean;

  -- requests held until the pipeline takes them
  assembly: array[Lane] of Request;
  build: array[Lane] of Request;
  rsp_check: Request;

  -- page allocator
  page_state: array[PageIndex] of PageState;
  page_owner: array[PageIndex] of TagIndex;
  issue_valid: boolean;
  issue_page: PageIndex;
  done_valid: boolean;
  done_page: PageIndex;

  -- reference copy of every context, written at once, and the truth of
  -- which contexts hold a COMMAND from before their lane was lost
  shadow: array[TagIndex] of Context;
  stale: array[TagIndex] of boolean;

-- common procedures

procedure idle_context(var c: Context; gen: Generation);
begin
  undefine c;
  c.active := false;
  c.gen := gen;
end;

procedure clear_slot(var s: Slot);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

function free_count(): 0..PAGE_COUNT;
var count: 0..PAGE_COUNT;
begin
  count := 0;
  for p: PageIndex do
    if page_state[p] = P_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function writes_context(op: Op): boolean;
begin
  return op != OP_CMD & op != OP_RSP;
end;

function scan_in_flight(): boolean;
begin
  return s1.valid & s1.op = OP_SCAN | s2.valid & s2.op = OP_SCAN | s3.valid & s3.op = OP_SCAN;
end;

function abort_pick_found(): boolean;
begin
  return exists t: TagIndex do abort_pending[t] endexists;
end;

function abort_pick(): TagIndex;
begin
  for t: TagIndex do
    if abort_pending[t] then
      return t;
    endif;
  endfor;
  return 0;
end;

startstate
begin
  for t: TagIndex do
    idle_context(ram[t], 0);
    idle_context(shadow[t], 0);
    busy[t] := false;
    cmd_pending[t] := false;
    cmd_out[t] := false;
    abort_pending[t] := false;
    abort_wait[t] := false;
    abort_sent[t] := false;
    zombie[t] := false;
    queued[t] := false;
    tag_lane[t] := 0;
    cmd_taken[t] := false;
    stale[t] := false;
  endfor;
  pending_valid := false;
  undefine pending_index;
  undefine pending_data;
  hist0_valid := false;
  undefine hist0_index;
  undefine hist0_data;
  undefine hist1_data;
  take_hist0 := false;
  take_hist1 := false;
  clear_slot(s1);
  clear_slot(s2);
  clear_slot(s3);
  grant_inflight := false;
  cmd_inflight := false;
  rsp_inflight := false;
  undefine queue;
  queue_count := 0;
  cmd_rec_valid := false;
  undefine cmd_rec_tag;
  abort_rec_valid := false;
  undefine abort_rec_tag;
  for l: Lane do
    lane_down[l] := false;
    down_last[l] := false;
    epoch[l] := 0;
    scan_wait[l] := false;
    clear_request(assembly[l]);
    clear_request(build[l]);
  endfor;
  scan_running := false;
  scan_index := 0;
  clear_request(rsp_check);
  for p: PageIndex do
    page_state[p] := P_FREE;
    undefine page_owner[p];
  endfor;
  issue_valid := false;
  undefine issue_page;
  done_valid := false;
  undefine done_page;
end;

-- requests from the lanes, held until taken

ruleset l: Lane; write: boolean do
  rule "frame assembly asks for a tag for a COMMAND"
    !lane_down[l] & !assembly[l].valid
    & exists t: TagIndex do !busy[t] endexists
  ==>
  var pick: TagIndex;
  begin
    -- lane A picks from the bottom, lane B from the top
    undefine pick;
    for t: TagIndex do
      if !busy[t] & (l = 1 | isundefined(pick)) then
        pick := t;
      endif;
    endfor;
    busy[pick] := true;
    assembly[l].valid := true;
    assembly[l].op := OP_ALLOC;
    assembly[l].index := pick;
    assembly[l].gen := (write ? 1 : 0);
  end;
endruleset;

ruleset l: Lane; t: TagIndex; gen: Generation do
  rule "frame assembly commits a DATA frame"
    l = 0 & !lane_down[l] & !assembly[l].valid & shadow[t].active & shadow[t].lane = l
    & shadow[t].burst
  ==>
  begin
    assembly[l].valid := true;
    assembly[l].op := OP_COMMIT;
    assembly[l].index := t;
    assembly[l].gen := gen;
  end;
endruleset;

ruleset l: Lane; t: TagIndex; op: Op do
  rule "frame build reports on a frame"
    (l = 0 | op = OP_RELEASE) & !lane_down[l] & !build[l].valid & shadow[t].active & shadow[t].lane = l
    & ((op = OP_XACK | op = OP_XRETRY) & shadow[t].burst & !shadow[t].acked
       | op = OP_RELEASE)
  ==>
  begin
    -- the answer carries the generation and epoch its frame was built with
    build[l].valid := true;
    build[l].op := op;
    build[l].index := t;
    build[l].epoch := shadow[t].epoch;
    build[l].gen := shadow[t].gen;
  end;
endruleset;

ruleset t: TagIndex do
  rule "target port checks a RESPONSE record"
    !rsp_check.valid & busy[t]
  ==>
  begin
    rsp_check.valid := true;
    rsp_check.op := OP_RSP;
    rsp_check.index := t;
  end;
endruleset;

-- Only lane A is lost, and lane B goes on taking COMMANDs and releasing tags.
ruleset l: Lane do
  rule "lane goes down or comes back"
    l = 0
  ==>
  begin
    lane_down[l] := !lane_down[l];
    -- a lost lane drops its frame in reception and gives back the tag it picked
    if lane_down[l] & assembly[l].valid then
      if assembly[l].op = OP_ALLOC then
        busy[assembly[l].index] := false;
      endif;
      clear_request(assembly[l]);
    endif;
    if lane_down[l] then
      clear_request(build[l]);
    endif;
  end;
endruleset;

-- backend side

rule "target port takes the COMMAND record"
  cmd_rec_valid
==>
begin
  cmd_taken[cmd_rec_tag] := true;
  cmd_rec_valid := false;
  undefine cmd_rec_tag;
end;

ruleset t: TagIndex do
  rule "backend accepts a COMMAND record"
    cmd_taken[t] & !done_valid
  ==>
  begin
    cmd_taken[t] := false;
    cmd_out[t] := false;
  end;

  rule "backend returns ABORT_DONE"
    abort_sent[t]
  ==>
  begin
    abort_sent[t] := false;
    abort_wait[t] := false;
  end;
endruleset;

rule "target port takes the ABORT record"
  abort_rec_valid
==>
begin
  abort_sent[abort_rec_tag] := true;
  abort_rec_valid := false;
  undefine abort_rec_tag;
end;

ruleset p: PageIndex do
  rule "resequencer issues a page"
    page_state[p] = P_GRANTED & !issue_valid
  ==>
  begin
    issue_valid := true;
    issue_page := p;
  end;

  rule "backend accepts a DATA record"
    page_state[p] = P_ISSUED & !done_valid
    & !(issue_valid & issue_page = p)
  ==>
  begin
    done_valid := true;
    done_page := p;
  end;
endruleset;

-- one core clock edge

rule "clock"
  true
==>
var s0: Slot;
var ctx: Context;
var next: Context;
var s3_writes: boolean;
var ram_free: boolean;
var scan_step: boolean;
var head_lane: Lane;
var lane_current: boolean;
var owner_match: boolean;
var take: 0..1;
var answer_match: boolean;
var restage: boolean;
var grant_possible: boolean;
var do_grant: boolean;
var burst_done: boolean;
var queue_push: boolean;
var queue_pop: boolean;
var free_now: boolean;
var make_zombie: boolean;
var cancel: boolean;
var load_cmd: boolean;
var set_cmd_pending: boolean;
var clear_cmd_pending: boolean;
var load_abort: boolean;
var pick: TagIndex;
var granted: PageIndex;
var bump: array[Lane] of boolean;
begin
  -- issue stage
  clear_slot(s0);
  s3_writes := s3.valid & writes_context(s3.op);
  ram_free := !s3_writes;
  scan_step := scan_running & !scan_wait[0] & !scan_wait[1];
  if queue_count > 0 then
    head_lane := tag_lane[queue[0]];
  endif;
  if ram_free then
    if assembly[0].valid & !lane_down[0] then
      s0.valid := true; s0.op := assembly[0].op; s0.index := assembly[0].index;
      s0.lane := 0; s0.gen := assembly[0].gen; s0.epoch := epoch[0];
      clear_request(assembly[0]);
    elsif assembly[1].valid & !lane_down[1] then
      s0.valid := true; s0.op := assembly[1].op; s0.index := assembly[1].index;
      s0.lane := 1; s0.gen := assembly[1].gen; s0.epoch := epoch[1];
      clear_request(assembly[1]);
    elsif build[0].valid & !lane_down[0] then
      s0.valid := true; s0.op := build[0].op; s0.index := build[0].index; s0.lane := 0;
      s0.epoch := build[0].epoch; s0.gen := build[0].gen;
      clear_request(build[0]);
    elsif build[1].valid & !lane_down[1] then
      s0.valid := true; s0.op := build[1].op; s0.index := build[1].index; s0.lane := 1;
      s0.epoch := build[1].epoch; s0.gen := build[1].gen;
      clear_request(build[1]);
    elsif rsp_check.valid & !rsp_inflight then
      s0.valid := true; s0.op := OP_RSP; s0.index := rsp_check.index;
      clear_request(rsp_check);
    elsif queue_count > 0 & !grant_inflight
          & (lane_down[head_lane] | free_count() != 0) then
      s0.valid := true; s0.op := OP_GRANT; s0.index := queue[0]; s0.lane := head_lane;
    elsif (exists t: TagIndex do cmd_pending[t] endexists) & !cmd_rec_valid & !cmd_inflight then
      s0.valid := true; s0.op := OP_CMD;
      for t: TagIndex do
        if cmd_pending[t] & isundefined(s0.index) then
          s0.index := t;
        endif;
      endfor;
    elsif scan_step & busy[scan_index] then
      s0.valid := true; s0.op := OP_SCAN; s0.index := scan_index;
    endif;
  endif;
  if s0.valid then
    s0.stale := false;
  endif;

  -- modify stage, with the bypass taken one or two writes back
  do_grant := false;
  burst_done := false;
  queue_push := false;
  queue_pop := false;
  free_now := false;
  make_zombie := false;
  cancel := false;
  load_cmd := false;
  restage := false;
  set_cmd_pending := false;
  clear_cmd_pending := false;
  undefine next;
  if s3.valid then
    if take_hist0 then
      ctx := hist0_data;
    elsif take_hist1 then
      ctx := hist1_data;
    else
      ctx := s3.data;
    endif;
    if ctx != shadow[s3.index] then
      error "the modify stage read a context older than its last write";
    endif;
    next := ctx;
    lane_current := ctx.active & ctx.epoch = epoch[ctx.lane];
    take := (free_count() > 0 ? 1 : 0);
    grant_possible := take != 0;

    -- an XFER_RDY's answer acts only on the generation that it carried
    answer_match := false;
    if s3.op = OP_XACK | s3.op = OP_XRETRY then
      answer_match := busy[s3.index] & ctx.active & ctx.burst & !ctx.acked & lane_current
                      & ctx.lane = s3.lane & ctx.gen = s3.gen;
    endif;

    switch s3.op
    case OP_ALLOC:
      idle_context(next, ctx.gen);
      next.active := true;
      next.lane := s3.lane;
      next.epoch := s3.epoch;
      next.burst := false;
      next.acked := false;
      next.written := false;
      next.left := (s3.gen = 1 ? WRITE_PAGES : 0);
      set_cmd_pending := true;
      if next.left != 0 & s3.epoch = epoch[s3.lane] then
        if queue_count = 0 & grant_possible then
          do_grant := true;
        elsif !queued[s3.index] then
          queue_push := true;
        endif;
      endif;
    case OP_COMMIT:
      owner_match := busy[s3.index] & ctx.active & lane_current & ctx.lane = s3.lane
                     & ctx.gen = s3.gen;
      if owner_match & ctx.burst & !ctx.written then
        next.written := true;
        if ctx.acked then
          burst_done := true;
        endif;
      endif;
    case OP_XACK:
      if answer_match then
        next.acked := true;
        burst_done := ctx.written;
      endif;
    case OP_XRETRY:
      if answer_match then
        next.gen := (ctx.gen + 1) % GEN_COUNT;
        restage := true;
      endif;
    case OP_RELEASE:
      if busy[s3.index] & ctx.active & ctx.lane = s3.lane & ctx.epoch = s3.epoch then
        idle_context(next, (ctx.gen + 1) % GEN_COUNT);
        cancel := true;
        free_now := true;
      endif;
    case OP_GRANT:
      if !(busy[s3.index] & ctx.active & lane_current & !ctx.burst & ctx.left != 0) then
        queue_pop := true;
      elsif grant_possible then
        queue_pop := true;
        do_grant := true;
      endif;
    case OP_CMD:
      if cmd_pending[s3.index] & ctx.active then
        load_cmd := true;
        clear_cmd_pending := true;
      endif;
    case OP_SCAN:
      if ctx.active & !lane_current then
        if !stale[s3.index] then
          error "the release scan freed a context of the current epoch";
        endif;
        idle_context(next, (ctx.gen + 1) % GEN_COUNT);
        cancel := true;
        if cmd_pending[s3.index] then
          clear_cmd_pending := true;
          free_now := true;
        else
          make_zombie := true;
        endif;
      endif;
    case OP_RSP:
    endswitch;

    -- no XFER_RDY for an older epoch
    if (do_grant | restage) & next.epoch != epoch[next.lane] then
      error "an XFER_RDY was staged for a context of an older epoch";
    endif;
    if do_grant then
      next.burst := true;
      next.acked := false;
      next.written := false;
      next.left := next.left - 1;
    endif;
    if burst_done then
      next.burst := false;
      if next.left != 0 & !queued[s3.index] then
        queue_push := true;
      endif;
    endif;
  endif;

  -- page allocator: this cycle's grant, issue, cancel and release on one map
  if cancel then
    if issue_valid & page_owner[issue_page] = s3.index & page_state[issue_page] = P_GRANTED then
      issue_valid := false;
      undefine issue_page;
    endif;
  endif;
  if do_grant then
    undefine granted;
    for p: PageIndex do
      if page_state[p] = P_FREE & isundefined(granted) then
        granted := p;
      endif;
    endfor;
  endif;
  if done_valid then
    if page_state[done_page] != P_ISSUED then
      error "a page was released that was not held";
    endif;
    page_state[done_page] := P_FREE;
    undefine page_owner[done_page];
    done_valid := false;
    undefine done_page;
  endif;
  if cancel then
    for p: PageIndex do
      if page_state[p] = P_GRANTED & page_owner[p] = s3.index then
        page_state[p] := P_FREE;
        undefine page_owner[p];
      endif;
    endfor;
  endif;
  if issue_valid then
    if page_state[issue_page] != P_GRANTED then
      error "a page was issued that was not granted";
    endif;
    page_state[issue_page] := P_ISSUED;
    issue_valid := false;
    undefine issue_page;
  endif;
  if do_grant then
    if page_state[granted] != P_FREE then
      error "a page was granted twice";
    endif;
    page_state[granted] := P_GRANTED;
    page_owner[granted] := s3.index;
  endif;

  -- write the context and the bypass history
  if s3_writes then
    shadow[s3.index] := next;
    if s3.op = OP_ALLOC then
      stale[s3.index] := s3.stale;
    endif;
  endif;
  if s3.valid & s3.op = OP_ALLOC & s3.stale & !scan_running & !scan_in_flight() then
    error "a COMMAND from before a lane loss was allocated after the release scan";
  endif;
  take_hist0 := s2.valid & s3_writes & s3.index = s2.index;
  take_hist1 := s2.valid & hist0_valid & hist0_index = s2.index;
  if hist0_valid then
    hist1_data := hist0_data;
  else
    undefine hist1_data;
  endif;
  hist0_valid := s3_writes;
  if s3_writes then
    hist0_index := s3.index;
    hist0_data := next;
  else
    undefine hist0_index;
    undefine hist0_data;
  endif;

  -- the macro runs the write registered last cycle, then the read in s1
  if pending_valid then
    ram[pending_index] := pending_data;
  endif;
  pending_valid := s3_writes;
  if s3_writes then
    pending_index := s3.index;
    pending_data := next;
  else
    undefine pending_index;
    undefine pending_data;
  endif;

  -- tag vectors
  if set_cmd_pending then
    cmd_pending[s3.index] := true;
    tag_lane[s3.index] := s3.lane;
  elsif clear_cmd_pending then
    cmd_pending[s3.index] := false;
  endif;
  if load_cmd then
    cmd_out[s3.index] := true;
    cmd_rec_valid := true;
    cmd_rec_tag := s3.index;
  endif;
  if free_now then
    busy[s3.index] := false;
  endif;
  if make_zombie then
    zombie[s3.index] := true;
    abort_pending[s3.index] := true;
    abort_wait[s3.index] := true;
  endif;
  for t: TagIndex do
    if zombie[t] & !abort_wait[t] & !abort_pending[t] & !cmd_out[t] & !(make_zombie & s3.index = t) then
      zombie[t] := false;
      busy[t] := false;
    endif;
  endfor;
  if queue_pop then
    queued[queue[0]] := false;
    if queue_count = 2 then
      queue[0] := queue[1];
    endif;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  endif;
  if queue_push then
    queued[s3.index] := true;
    queue[queue_count] := s3.index;
    queue_count := queue_count + 1;
  endif;

  -- ABORT record, never ahead of a COMMAND record of the same tag
  load_abort := abort_pick_found() & !abort_rec_valid
                & !(cmd_rec_valid & cmd_rec_tag = abort_pick());
  if load_abort then
    pick := abort_pick();
    abort_rec_valid := true;
    abort_rec_tag := pick;
    abort_pending[pick] := false;
  endif;

  -- single-in-flight operations
  if s0.valid & s0.op = OP_GRANT then
    grant_inflight := true;
  elsif s3.valid & s3.op = OP_GRANT then
    grant_inflight := false;
  endif;
  if s0.valid & s0.op = OP_CMD then
    cmd_inflight := true;
  elsif s3.valid & s3.op = OP_CMD then
    cmd_inflight := false;
  endif;
  if s0.valid & s0.op = OP_RSP then
    rsp_inflight := true;
  elsif s3.valid & s3.op = OP_RSP then
    rsp_inflight := false;
  endif;

  -- lane epochs and the release scan
  for l: Lane do
    bump[l] := lane_down[l] & !down_last[l];
    down_last[l] := lane_down[l];
  endfor;
  if scan_step & (!busy[scan_index] | (s0.valid & s0.op = OP_SCAN)) then
    if scan_index = TAG_COUNT - 1 then
      scan_running := false;
      scan_index := 0;
    else
      scan_index := scan_index + 1;
    endif;
  endif;
  for l: Lane do
    scan_wait[l] := false;
    if bump[l] then
      epoch[l] := (epoch[l] + 1) % EPOCH_COUNT;
      scan_wait[l] := true;
      scan_running := true;
      scan_index := 0;
      -- every COMMAND of this lane taken so far is now from before the loss
      for t: TagIndex do
        if shadow[t].active & shadow[t].lane = l then
          stale[t] := true;
        endif;
      endfor;
      if s1.valid & s1.op = OP_ALLOC & s1.lane = l then s1.stale := true; endif;
      if s2.valid & s2.op = OP_ALLOC & s2.lane = l then s2.stale := true; endif;
      if s3.valid & s3.op = OP_ALLOC & s3.lane = l then s3.stale := true; endif;
      if s0.valid & s0.op = OP_ALLOC & s0.lane = l then s0.stale := true; endif;
    endif;
  endfor;

  -- pipeline registers: the read of s1 returns in s3
  s3 := s2;
  s2 := s1;
  if s2.valid then
    s2.data := ram[s2.index];
  endif;
  s1 := s0;
  if s1.valid then
    undefine s1.data;
  endif;
  -- once the scan and its last operation are done, nothing stale is left
  if !scan_running & !scan_in_flight() then
    for t: TagIndex do
      if shadow[t].active & stale[t] then
        error "the release scan ended and left a context from before a lane loss";
      endif;
    endfor;
  endif;
end;

-- properties

invariant "a granted page has one owner"
  forall p: PageIndex do
    page_state[p] != P_FREE -> !isundefined(page_owner[p])
  endforall;
