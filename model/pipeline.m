-- Request stage and bank pipeline of one set, edge by edge, against the same requests taken
-- one at a time.

-- SIZES
const
  CTX_COUNT: 2;
  WAY_COUNT: 2;
  SEQUENCE_EDGES: 2;
  READER: 0;                  -- issues speculative loads
  WRITER: 1;                  -- issues stores and owns the pairs

-- DECISIONS
-- Each one closes a counterexample. Setting one to false brings its trace back.
const
  CAPTURE_BYPASS: true;       -- row capture at edge 3 takes the write landing at the same edge
  LOOKUP_BYPASS: true;        -- lookup between edges 3 and 4 takes the write pending in stage 3
  GANG_ON_PIPELINE: true;     -- gang function also applied to the captured row and pending write
  COLLISION_RETRY: true;      -- data read at edge 4 meeting a write at edge 5 on one macro retries
  READY_AT_STAGE: true;       -- the top's stage sends only while the bank's ready is high, else retries
  CREATION_ALERTS: true;
  CLEAR_KEEPS: true;

type
  Ctx: 0..CTX_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Countdown: 0..SEQUENCE_EDGES;

  Version: enum { V_N, V_S, V_C, V_I };
  Kind: enum { K_NONE, K_LOAD, K_STORE, K_L2 };
  GangOp: enum { G_COMMIT, G_RESTORE, G_CLEAR };
  Status: enum { R_HIT, R_MISS, R_RETRY, R_CONFLICT, R_DONE, R_CREATE, R_TAKEN };

  Entry: record
    vs: Version;
    dirty: boolean;
    rd: array [Ctx] of boolean;
  end;

  Row: array [Way] of Entry;

  Request: record
    kind: Kind;
    ctx: Ctx;
    spec: boolean;
    partial: boolean;
  end;

  Write: record
    valid: boolean;
    way: Way;
    set_rd: boolean;
    rd_ctx: Ctx;
    set_dirty: boolean;
    data: boolean;            -- data macro write at edge 5
  end;

  Outcome: record
    status: Status;
    way: Way;
    alerts: array [Ctx] of boolean;
    write: Write;
    reads_macro: boolean;     -- data macro read at edge 4
  end;

  Gang: record
    valid: boolean;
    op: GangOp;
    ctx: Ctx;
  end;

var
  -- BANK
  flops: Row;
  stage1: Request;
  stage1_retry: boolean;
  stage2: Request;
  stage2_retry: boolean;
  stage2_row: Row;
  stage3: Request;
  stage3_outcome: Outcome;
  sequence_left: Countdown;
  sequence_creating: boolean;
  ready: boolean;
  bank_gang: Gang;

  -- TOP
  gang_pending: Gang;
  gang_command: Gang;
  top_stage: Request;         -- request register in front of the bank's pins
  top_stage_gang: Gang;       -- the gang broadcast, delayed by the same stage
  ready_seen: boolean;        -- the bank's ready, registered at the stage

  -- REFERENCE STATE
  serial: Row;

-- LOOKUP
function way_matches(row: Row; w: Way; c: Ctx): boolean;
var cwar: Ctx; swar: Ctx;
begin
  -- Table I(a) cut to two ways: context 0 has c-way 0 and s-way 1, context 1 the reverse.
  cwar := w;
  swar := 1 - w;
  if row[w].vs = V_I then return false; endif;
  if cwar = c then return row[w].vs = V_N; endif;
  if swar = c then return true; endif;
  return row[w].vs = V_N | row[w].vs = V_C;
end;

function apply_write(row: Row; write: Write): Row;
var result: Row;
begin
  result := row;
  if write.valid & result[write.way].vs != V_I then
    if write.set_rd then result[write.way].rd[write.rd_ctx] := true; endif;
    if write.set_dirty then result[write.way].dirty := true; endif;
  endif;
  return result;
end;

function gang_row(row: Row; gang: Gang): Row;
var result: Row; owner_c: Ctx; owner_s: Ctx;
begin
  result := row;
  if !gang.valid then return result; endif;
  for w: Way do
    owner_c := w;
    owner_s := 1 - w;
    if owner_s = gang.ctx & result[w].vs = V_S then
      if gang.op = G_COMMIT then result[w].vs := V_N; else result[w].vs := V_I; endif;
    endif;
    if owner_c = gang.ctx & result[w].vs = V_C then
      switch gang.op
      case G_COMMIT:
        result[w].vs := V_I;
      case G_RESTORE:
        result[w].vs := V_N;
      case G_CLEAR:
        if CLEAR_KEEPS & result[w].dirty then result[w].vs := V_N; else result[w].vs := V_I; endif;
      endswitch;
    endif;
    if result[w].vs = V_I then
      result[w].dirty := false;
      for c: Ctx do result[w].rd[c] := false; endfor;
    else
      result[w].rd[gang.ctx] := false;
    endif;
  endfor;
  return result;
end;

-- A pending write seen through the gang: a read bit of the gang's context is dropped.
function gang_write(write: Write; gang: Gang): Write;
var result: Write;
begin
  result := write;
  if gang.valid & write.valid & write.set_rd & write.rd_ctx = gang.ctx then
    result.set_rd := false;
  endif;
  return result;
end;

function no_write(): Write;
var result: Write;
begin
  undefine result;
  result.valid := false;
  return result;
end;

function execute(row: Row; request: Request): Outcome;
var result: Outcome; hits: 0..WAY_COUNT; w: Way;
begin
  undefine result;
  result.write := no_write();
  result.reads_macro := false;
  for c: Ctx do result.alerts[c] := false; endfor;
  hits := 0;
  for v: Way do
    if way_matches(row, v, request.ctx) then hits := hits + 1; w := v; endif;
  endfor;
  if hits > 1 then error "two ways match one lookup"; endif;

  if request.kind = K_L2 then
    result.status := R_TAKEN;
    return result;
  endif;
  if hits = 0 then
    result.status := R_MISS;
    return result;
  endif;
  result.way := w;

  if request.kind = K_LOAD then
    result.status := R_HIT;
    result.reads_macro := true;
    if request.spec then
      result.write.valid := true;
      result.write.way := w;
      result.write.set_rd := true;
      result.write.rd_ctx := request.ctx;
      result.write.set_dirty := false;
      result.write.data := false;
    endif;
    return result;
  endif;

  switch row[w].vs
  case V_N:
    if request.spec then
      result.status := R_CREATE;
      if CREATION_ALERTS then
        for c: Ctx do
          result.alerts[c] := c != request.ctx & row[w].rd[c];
        endfor;
      endif;
      return result;
    endif;
  case V_S:
    if !request.spec then
      result.status := R_CONFLICT;
      return result;
    endif;
  case V_C:
    result.status := R_CONFLICT;
    return result;
  endswitch;

  result.status := R_DONE;
  for c: Ctx do
    result.alerts[c] := c != request.ctx & row[w].rd[c];
  endfor;
  result.reads_macro := request.partial;
  result.write.valid := true;
  result.write.way := w;
  result.write.set_rd := false;
  result.write.rd_ctx := request.ctx;
  result.write.set_dirty := true;
  result.write.data := true;
  return result;
end;

-- SEQUENCES
-- A version creation copies the N line into the writer's other way. An L2 request fills an
-- empty set or invalidates the line.
function sequence_effect(row: Row; creating: boolean; fill_way: Way): Row;
var result: Row; source: Way;
begin
  result := row;
  if creating then
    for w: Way do
      if result[w].vs = V_N then source := w; endif;
    endfor;
    result[1 - source] := result[source];
    if source = WRITER then
      result[source].vs := V_C;
      result[1 - source].vs := V_S;
    else
      result[source].vs := V_S;
      result[1 - source].vs := V_C;
    endif;
  elsif forall w: Way do result[w].vs = V_I endforall then
    result[fill_way].vs := V_N;
    result[fill_way].dirty := false;
    for c: Ctx do result[fill_way].rd[c] := false; endfor;
  else
    for w: Way do
      undefine result[w];
      result[w].vs := V_I;
    endfor;
  endif;
  return result;
end;

function same_outcome(a: Outcome; b: Outcome): boolean;
begin
  if a.status != b.status then return false; endif;
  if (a.status = R_HIT | a.status = R_DONE) & a.way != b.way then return false; endif;
  return forall c: Ctx do a.alerts[c] = b.alerts[c] endforall;
end;

function same_row(a: Row; b: Row): boolean;
begin
  return forall w: Way do
    a[w].vs = b[w].vs
    & (a[w].vs != V_I -> (a[w].dirty = b[w].dirty
                          & forall c: Ctx do a[w].rd[c] = b[w].rd[c] endforall))
  endforall;
end;

function holds_store_or_l2(): boolean;
begin
  return top_stage.kind = K_STORE | top_stage.kind = K_L2
       | stage1.kind = K_STORE | stage1.kind = K_L2
       | stage2.kind = K_STORE | stage2.kind = K_L2
       | stage3.kind = K_STORE | stage3.kind = K_L2;
end;

-- START
procedure clear_request(var request: Request);
begin
  undefine request;
  request.kind := K_NONE;
end;

procedure clear_gang(var gang: Gang);
begin
  undefine gang;
  gang.valid := false;
end;

startstate "one N line in the writer's c-way"
begin
  undefine flops;
  for w: Way do flops[w].vs := V_I; endfor;
  flops[WRITER].vs := V_N;
  flops[WRITER].dirty := false;
  for c: Ctx do flops[WRITER].rd[c] := false; endfor;
  serial := flops;
  clear_request(stage1);
  stage1_retry := false;
  clear_request(stage2);
  stage2_retry := false;
  undefine stage2_row;
  clear_request(stage3);
  undefine stage3_outcome;
  stage3_outcome.write := no_write();
  stage3_outcome.status := R_RETRY;
  sequence_left := 0;
  undefine sequence_creating;
  ready := true;
  clear_gang(bank_gang);
  clear_gang(gang_pending);
  clear_gang(gang_command);
  clear_request(top_stage);
  clear_gang(top_stage_gang);
  ready_seen := true;
end;

-- CLOCK EDGE
-- One rule is one rising edge. Its parameters are the request that the arbitration issues
-- into the top's stage, a gang operation arriving at the head of the store port, and the way
-- a fill would take.
ruleset kind: Kind; ctx: Ctx; spec: boolean; partial: boolean;
        new_gang: boolean; gang_op: GangOp; gang_ctx: Ctx; fill_way: Way do
  rule "edge"
    -- issued request, against the registered copy of the bank's ready
    (kind = K_NONE -> (ctx = 0 & !spec & !partial))
    & (kind = K_LOAD -> (((ctx = READER) | !spec) & !partial))
    & (kind = K_STORE -> ctx = WRITER)
    & (kind = K_L2 -> (ctx = 0 & !spec & !partial))
    -- stores and L2 traffic wait behind a gang operation
    & ((kind = K_STORE | kind = K_L2)
       -> (!gang_pending.valid & !gang_command.valid & !top_stage_gang.valid & !bank_gang.valid))
    & (kind != K_NONE -> ready_seen)
    & (new_gang -> (!gang_pending.valid & kind != K_STORE))
    & (!new_gang -> (gang_op = G_COMMIT & gang_ctx = 0))
    & (fill_way = 0 | sequence_left = 1)
  ==>
  var
    row: Row;
    outcome: Outcome;
    expected: Outcome;
    retry: boolean;
    gang_now: Gang;
    flops_next: Row;
    sequence_starts: boolean;
    creating: boolean;
    ready_before: boolean;
    enters: boolean;
  begin
    gang_now := bank_gang;
    ready_before := ready;

    -- EDGE 2: the top's stage sends its request to the bank's pins, or answers it retry
    enters := top_stage.kind != K_NONE & (ready_before | !READY_AT_STAGE);
    if enters & !ready_before then
      error "request at the bank's pins while its ready is low";
    endif;

    -- EDGE 4: lookup of the request in stage 2, taken against the serial order
    undefine outcome;
    outcome.status := R_RETRY;
    outcome.write := no_write();
    outcome.reads_macro := false;
    if stage2.kind != K_NONE then
      row := stage2_row;
      if LOOKUP_BYPASS then row := apply_write(row, stage3_outcome.write); endif;
      outcome := execute(row, stage2);
      retry := stage2_retry | sequence_left > 0
             | stage3_outcome.status = R_CREATE | stage3_outcome.status = R_TAKEN;
      if !retry & outcome.reads_macro & stage3_outcome.write.valid & stage3_outcome.write.data
         & stage3_outcome.write.way = outcome.way then
        if COLLISION_RETRY then
          retry := true;
        else
          error "data macro read and written at one edge";
        endif;
      endif;
      if retry then
        undefine outcome;
        outcome.status := R_RETRY;
        outcome.write := no_write();
        outcome.reads_macro := false;
      else
        expected := execute(serial, stage2);
        if !same_outcome(outcome, expected) then
          error "pipeline answer differs from the serial answer";
        endif;
        serial := apply_write(serial, expected.write);
      endif;
      if GANG_ON_PIPELINE then outcome.write := gang_write(outcome.write, gang_now); endif;
    endif;
    serial := gang_row(serial, gang_now);

    -- EDGE 5: stage 3 writes and answers
    flops_next := apply_write(flops, stage3_outcome.write);
    flops_next := gang_row(flops_next, gang_now);
    sequence_starts := stage3.kind != K_NONE
                     & (stage3_outcome.status = R_CREATE | stage3_outcome.status = R_TAKEN);
    creating := stage3_outcome.status = R_CREATE;

    -- EDGE 3: set row of the request in stage 1
    if stage1.kind != K_NONE then
      row := flops;
      if CAPTURE_BYPASS then row := apply_write(row, stage3_outcome.write); endif;
      if GANG_ON_PIPELINE then row := gang_row(row, gang_now); endif;
      stage2_row := row;
    else
      undefine stage2_row;
    endif;
    stage2_retry := stage1_retry | sequence_left > 0 | sequence_starts;

    -- sequencer
    if sequence_left > 0 then
      sequence_left := sequence_left - 1;
      if sequence_left = 0 then
        flops_next := sequence_effect(flops_next, sequence_creating, fill_way);
        serial := sequence_effect(serial, sequence_creating, fill_way);
        undefine sequence_creating;
      endif;
    endif;
    if sequence_starts then
      sequence_left := SEQUENCE_EDGES;
      sequence_creating := creating;
    endif;
    flops := flops_next;

    -- pipeline shift
    stage3 := stage2;
    stage3_outcome := outcome;
    stage2 := stage1;
    if enters then
      stage1 := top_stage;
    else
      clear_request(stage1);
    endif;
    top_stage.kind := kind;
    top_stage.ctx := ctx;
    top_stage.spec := spec;
    top_stage.partial := partial;
    if kind = K_NONE then clear_request(top_stage); endif;
    ready_seen := ready_before;
    stage1_retry := sequence_left > 0 | sequence_starts;
    if stage2.kind = K_NONE then clear_request(stage2); endif;
    if stage3.kind = K_NONE then
      clear_request(stage3);
      undefine stage3_outcome;
      stage3_outcome.status := R_RETRY;
      stage3_outcome.write := no_write();
      stage3_outcome.reads_macro := false;
    endif;
    ready := sequence_left = 0 & !(stage3_outcome.status = R_CREATE | stage3_outcome.status = R_TAKEN);

    -- GANG PATH: command register, the top's stage, bank gang register, then the state flops
    bank_gang := top_stage_gang;
    top_stage_gang := gang_command;
    clear_gang(gang_command);
    -- the next gang operation waits until the one before has reached the flops
    if gang_pending.valid & sequence_left = 0 & !holds_store_or_l2()
       & !top_stage_gang.valid & !bank_gang.valid then
      gang_command := gang_pending;
      clear_gang(gang_pending);
    endif;
    if new_gang then
      gang_pending.valid := true;
      gang_pending.op := gang_op;
      gang_pending.ctx := gang_ctx;
    endif;

    -- state the serial order predicts once stage 3 has written
    if !same_row(apply_write(flops, stage3_outcome.write), serial) then
      error "set state differs from the serial order";
    endif;
  endrule;
endruleset;
