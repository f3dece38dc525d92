-- Version protocol of one cache set between the core, the bank and the L2.

-- SIZES
const
  CTX_COUNT: 2;
  WAY_COUNT: 4;
  LINE_COUNT: 2;
  VALUE_COUNT: 2;
  EVICT_DEPTH: 1;             -- two lines give at most one eviction per sequence
  L2_DEPTH: 1;
  SPARSE_ALLOCATION: true;
  READER: 1;                  -- issues speculative loads, commits and restores
  WRITER: 0;                  -- issues stores and every gang operation

-- DECISIONS
-- Each one closes a counterexample. Setting one to false brings its trace back.
const
  GANG_DRAIN: true;           -- gang command waits until earlier stores and their alerts are in
  CLEAR_KEEPS: true;          -- clear leaves a dirty C line as N
  CREATION_ALERTS: true;      -- version creation alerts the other readers of the line
  STICKY_PROBES: true;        -- the L2 probes before every foreign write, even after an eviction
  HOLD_SPEC_LOADS: true;      -- no speculative load of a context while its gang operation is open
  SIG_EN: true;

type
  Ctx: 0..CTX_COUNT-1;
  CtxOrNone: 0..CTX_COUNT;    -- CTX_COUNT stands for a context that is not modelled
  Way: 0..WAY_COUNT-1;
  Line: scalarset(LINE_COUNT);
  Value: scalarset(VALUE_COUNT);
  EvictIndex: 0..EVICT_DEPTH-1;
  L2Index: 0..L2_DEPTH-1;

  Version: enum { V_N, V_S, V_C, V_I };
  Mesi: enum { M_S, M_E };    -- M is E with the dirty flop set
  GangOp: enum { G_COMMIT, G_RESTORE, G_CLEAR };
  GangPhase: enum { P_IDLE, P_SENT };
  FillState: enum { F_S, F_E };
  Directory: enum { D_NONE, D_SHARED, D_OWNED };

  WayEntry: record
    vs: Version;
    line: Line;
    mesi: Mesi;
    dirty: boolean;
    data: Value;
    rd: array [Ctx] of boolean;
  end;

  EvictEntry: record
    line: Line;
    dirty: boolean;
    data: Value;
  end;

  L2Message: record
    line: Line;
    share: boolean;
  end;

  LookupResult: record
    hits: 0..WAY_COUNT;
    way: Way;
    conflict: boolean;
  end;

var
  -- BANK
  cache: array [Way] of WayEntry;
  swar: array [Way] of CtxOrNone;
  cwar: array [Way] of CtxOrNone;

  -- TOP
  evict_queue: array [EvictIndex] of EvictEntry;
  evict_count: 0..EVICT_DEPTH;
  l2_queue: array [L2Index] of L2Message;
  l2_count: 0..L2_DEPTH;
  conflict_flag: array [Ctx] of boolean;
  signature: array [Ctx] of array [Line] of boolean;
  gang_phase: GangPhase;
  gang_op: GangOp;
  gang_ctx: Ctx;

  -- L2
  directory: array [Line] of Directory;
  l2_data: array [Line] of Value;

  -- REFERENCE STATE
  committed: array [Line] of Value;
  spec_valid: array [Ctx] of array [Line] of boolean;
  spec_data: array [Ctx] of array [Line] of Value;
  read_set: array [Ctx] of array [Line] of boolean;
  next_read_set: array [Ctx] of array [Line] of boolean;
  conflicted: array [Ctx] of boolean;

-- LOOKUP
function way_matches(w: Way; c: Ctx; l: Line; nsro: boolean): boolean;
begin
  if cache[w].vs = V_I then return false; endif;
  if cache[w].line != l then return false; endif;
  if nsro then return cache[w].vs = V_N | cache[w].vs = V_C; endif;
  if cwar[w] = c then return cache[w].vs = V_N; endif;
  if swar[w] = c then return true; endif;
  return cache[w].vs = V_N | cache[w].vs = V_C;
end;

function way_conflicts(w: Way; c: Ctx): boolean;
begin
  return cache[w].vs = V_C & cwar[w] != c;
end;

function lookup(c: Ctx; l: Line; nsro: boolean): LookupResult;
var result: LookupResult;
begin
  result.hits := 0;
  result.way := 0;
  result.conflict := false;
  for w: Way do
    if way_matches(w, c, l, nsro) then
      result.hits := result.hits + 1;
      result.way := w;
      result.conflict := way_conflicts(w, c);
    endif;
  endfor;
  return result;
end;

function match_count(c: Ctx; l: Line; nsro: boolean): 0..WAY_COUNT;
var result: LookupResult;
begin
  result := lookup(c, l, nsro);
  return result.hits;
end;

function line_in_evict_queue(l: Line): boolean;
begin
  for i: EvictIndex do
    if i < evict_count & evict_queue[i].line = l then return true; endif;
  endfor;
  return false;
end;

function partner_of(w: Way): Way;
var wanted: Version;
begin
  if cache[w].vs = V_S then wanted := V_C; else wanted := V_S; endif;
  for other: Way do
    if cache[other].vs = wanted & cache[other].line = cache[w].line then
      return other;
    endif;
  endfor;
  error "S or C line without its partner";
  return w;
end;

function owner_of(w: Way): CtxOrNone;
begin
  if cache[w].vs = V_S then return swar[w]; endif;
  return cwar[w];
end;

function needs_writeback(w: Way): boolean;
begin
  return cache[w].vs != V_I & (cache[w].mesi = M_E | cache[w].dirty);
end;

function fill_allowed(l: Line; fill_way: Way): boolean;
var first_invalid: Way; any_invalid: boolean; any_normal: boolean;
begin
  any_invalid := false;
  any_normal := false;
  for w: Way do
    if cache[w].vs != V_I & cache[w].line = l then return fill_way = 0; endif;
  endfor;
  for w: Way do
    if cache[w].vs = V_I & !any_invalid then any_invalid := true; first_invalid := w; endif;
    if cache[w].vs = V_N then any_normal := true; endif;
  endfor;
  if any_invalid then return fill_way = first_invalid; endif;
  if any_normal then return cache[fill_way].vs = V_N; endif;
  return true;
end;

function l2_busy(l: Line): boolean;
begin
  for i: L2Index do
    if i < l2_count & l2_queue[i].line = l then return true; endif;
  endfor;
  return false;
end;

-- ALERTS
procedure forget_reads(c: Ctx);
begin
  for l: Line do
    read_set[c][l] := false;
    next_read_set[c][l] := false;
  endfor;
end;

procedure raise_alert(c: Ctx);
begin
  conflict_flag[c] := true;
  conflicted[c] := true;
  forget_reads(c);
end;

procedure drop_speculation(c: Ctx; l: Line);
begin
  spec_valid[c][l] := false;
  undefine spec_data[c][l];
end;

-- EVICTION
procedure free_way(w: Way);
begin
  undefine cache[w];
  cache[w].vs := V_I;
end;

procedure push_eviction(w: Way);
begin
  if evict_count = EVICT_DEPTH then error "eviction queue overflow"; endif;
  evict_queue[evict_count].line := cache[w].line;
  evict_queue[evict_count].dirty := cache[w].dirty;
  evict_queue[evict_count].data := cache[w].data;
  evict_count := evict_count + 1;
end;

-- The line in w leaves the cache: read bits go to the signatures and E or dirty data to the L2.
procedure line_leaves(w: Way);
begin
  for c: Ctx do
    if cache[w].rd[c] then signature[c][cache[w].line] := true; endif;
  endfor;
  if needs_writeback(w) then push_eviction(w); endif;
  free_way(w);
end;

-- A victim in S or C ends its pair as a restore and alerts the pair's context.
procedure take_victim(w: Way);
var partner: Way; owner: CtxOrNone;
begin
  switch cache[w].vs
  case V_I:
  case V_N:
    line_leaves(w);
  case V_S:
    partner := partner_of(w);
    owner := swar[w];
    if owner < CTX_COUNT then
      raise_alert(owner);
      drop_speculation(owner, cache[w].line);
    endif;
    cache[partner].vs := V_N;
    free_way(w);
  case V_C:
    partner := partner_of(w);
    owner := cwar[w];
    if owner < CTX_COUNT then
      raise_alert(owner);
      drop_speculation(owner, cache[w].line);
    endif;
    free_way(partner);
    cache[w].vs := V_N;
    line_leaves(w);
  endswitch;
end;

-- STORE ALERTS
procedure alert_readers(c: Ctx; w: Way);
var l: Line; alerted: boolean;
begin
  l := cache[w].line;
  for other: Ctx do
    if other != c then
      alerted := cache[w].rd[other] | (SIG_EN & signature[other][l]);
      if alerted then raise_alert(other); endif;
      if read_set[other][l] & !alerted & !conflicted[other] then
        error "store of another context missed a speculative read";
      endif;
    endif;
  endfor;
end;

-- VERSION CREATION
procedure copy_way(source: Way; target: Way; vs: Version);
begin
  cache[target] := cache[source];
  cache[target].vs := vs;
end;

procedure create_version(c: Ctx; o: Way; cw: Way; sw: Way);
begin
  if CREATION_ALERTS then alert_readers(c, o); endif;
  if cwar[o] = c then
    take_victim(sw);
    copy_way(o, sw, V_S);
    cache[o].vs := V_C;
  elsif swar[o] = c then
    take_victim(cw);
    copy_way(o, cw, V_C);
    cache[o].vs := V_S;
  else
    take_victim(cw);
    take_victim(sw);
    copy_way(o, cw, V_C);
    copy_way(o, sw, V_S);
    free_way(o);
  endif;
end;

-- GANG OPERATION
procedure apply_gang(op: GangOp; c: Ctx);
begin
  for w: Way do
    if swar[w] = c & cache[w].vs = V_S then
      if op = G_COMMIT then cache[w].vs := V_N; else free_way(w); endif;
    endif;
    if cwar[w] = c & cache[w].vs = V_C then
      switch op
      case G_COMMIT:
        free_way(w);
      case G_RESTORE:
        cache[w].vs := V_N;
      case G_CLEAR:
        if CLEAR_KEEPS & cache[w].dirty then
          cache[w].vs := V_N;
        else
          free_way(w);
        endif;
      endswitch;
    endif;
  endfor;
  for w: Way do
    if cache[w].vs != V_I then cache[w].rd[c] := false; endif;
  endfor;
  for l: Line do
    signature[c][l] := false;
  endfor;
end;

-- START
procedure reset_cache(initial: Value);
begin
  for w: Way do free_way(w); endfor;
  undefine evict_queue;
  evict_count := 0;
  undefine l2_queue;
  l2_count := 0;
  gang_phase := P_IDLE;
  undefine gang_op;
  undefine gang_ctx;
  for c: Ctx do
    conflict_flag[c] := false;
    conflicted[c] := false;
    for l: Line do
      signature[c][l] := false;
      spec_valid[c][l] := false;
      undefine spec_data[c][l];
      read_set[c][l] := false;
      next_read_set[c][l] := false;
    endfor;
  endfor;
  for l: Line do
    directory[l] := D_NONE;
    l2_data[l] := initial;
    committed[l] := initial;
  endfor;
end;

-- Table I(a) gives context 0 c-ways 0, 1 and s-ways 2, 3, and context 1 the reverse. The
-- sparse allocation gives each context one c-way and one s-way, so that both also have
-- foreign ways.
ruleset initial: Value do
  startstate "empty cache"
  begin
    reset_cache(initial);
    if SPARSE_ALLOCATION then
      swar[0] := CTX_COUNT; swar[1] := 0; swar[2] := 1; swar[3] := CTX_COUNT;
      cwar[0] := 0; cwar[1] := 1; cwar[2] := CTX_COUNT; cwar[3] := CTX_COUNT;
    else
      swar[0] := 1; swar[1] := 1; swar[2] := 0; swar[3] := 0;
      cwar[0] := 0; cwar[1] := 0; cwar[2] := 1; cwar[3] := 1;
    endif;
  endstartstate;
endruleset;

-- CORE REQUESTS
ruleset c: Ctx; l: Line; spec: boolean; nsro: boolean do
  rule "load"
    (spec -> c = READER)
    & !(HOLD_SPEC_LOADS & spec & gang_phase != P_IDLE & gang_ctx = c)
  ==>
  var found: LookupResult; expected: Value; early: boolean;
  begin
    if !line_in_evict_queue(l) then
      found := lookup(c, l, nsro);
      if found.hits > 1 then error "two ways match one lookup"; endif;
      if found.hits = 1 then
        if !nsro & spec_valid[c][l] then
          expected := spec_data[c][l];
        else
          expected := committed[l];
        endif;
        if cache[found.way].data != expected then
          error "load returned stale or foreign data";
        endif;
        if spec then
          cache[found.way].rd[c] := true;
          -- A speculative load that meets another context's C line sets the conflict flag.
          if found.conflict then
            raise_alert(c);
          elsif !conflicted[c] then
            early := gang_phase = P_SENT & gang_ctx = c;
            if early then
              next_read_set[c][l] := true;
            else
              read_set[c][l] := true;
            endif;
          endif;
        endif;
      endif;
    endif;
  endrule;
endruleset;

-- With the drain, every store issued before a gang operation has been answered and its
-- alerts counted when the top loads the command register. Without it, a store of another
-- context issued just before the gang operation can still reach the bank afterwards.
function store_allowed(c: Ctx): boolean;
begin
  if gang_phase = P_IDLE then return true; endif;
  return !GANG_DRAIN & c != gang_ctx;
end;

function matched_normal_exclusive(c: Ctx; l: Line): boolean;
var found: LookupResult;
begin
  if line_in_evict_queue(l) then return false; endif;
  found := lookup(c, l, false);
  return found.hits = 1 & cache[found.way].vs = V_N & cache[found.way].mesi = M_E;
end;

ruleset c: Ctx; l: Line; spec: boolean; v: Value do
  rule "store"
    c = WRITER & store_allowed(c) & !(spec & matched_normal_exclusive(c, l))
  ==>
  var found: LookupResult; w: Way;
  begin
    if !line_in_evict_queue(l) then
      found := lookup(c, l, false);
      if found.hits > 1 then error "two ways match one store"; endif;
      w := found.way;
      if found.hits = 1 then
        switch cache[w].vs
        case V_N:
          if cache[w].mesi = M_E then
            alert_readers(c, w);
            cache[w].data := v;
            cache[w].dirty := true;
            committed[l] := v;
          endif;
        case V_S:
          if spec then
            alert_readers(c, w);
            cache[w].data := v;
            cache[w].dirty := true;
            spec_valid[c][l] := true;
            spec_data[c][l] := v;
          endif;
        endswitch;
      endif;
    endif;
  endrule;
endruleset;

-- The store is answered with retry and the sequencer copies the line. The target ways are
-- taken from the context's own pair by the replacement state, here by choice.
ruleset c: Ctx; l: Line; cw: Way; sw: Way do
  rule "store starts a version creation"
    c = WRITER & store_allowed(c) & matched_normal_exclusive(c, l)
    & cwar[cw] = c & swar[sw] = c & evict_count = 0
  ==>
  var found: LookupResult;
  begin
    found := lookup(c, l, false);
    create_version(c, found.way, cw, sw);
  endrule;
endruleset;

ruleset c: Ctx; op: GangOp do
  rule "top loads the gang command register"
    gang_phase = P_IDLE & (c = READER -> op != G_CLEAR)
  ==>
  begin
    gang_phase := P_SENT;
    gang_ctx := c;
    if op = G_COMMIT & conflict_flag[c] then gang_op := G_RESTORE; else gang_op := op; endif;
  endrule;
endruleset;

-- The L2 grants a line and the bank installs it in one step. The first invalid way is
-- taken, else any N way, else any way, which covers every tree-PLRU choice.
ruleset l: Line; state: FillState; fill_way: Way do
  rule "fill"
    gang_phase = P_IDLE & evict_count < EVICT_DEPTH & !l2_busy(l)
    & (directory[l] = D_NONE | (directory[l] = D_SHARED & state = F_E))
    & fill_allowed(l, fill_way)
  ==>
  var present: boolean; paired: boolean;
  begin
    present := false;
    paired := false;
    for w: Way do
      if cache[w].vs != V_I & cache[w].line = l then
        if cache[w].vs = V_N then
          present := true;
          if cache[w].dirty then error "fill over a modified line"; endif;
          cache[w].mesi := (state = F_S ? M_S : M_E);
          cache[w].data := l2_data[l];
        else
          paired := true;
        endif;
      endif;
    endfor;
    if !present & !paired then
      take_victim(fill_way);
      cache[fill_way].vs := V_N;
      cache[fill_way].line := l;
      cache[fill_way].mesi := (state = F_S ? M_S : M_E);
      cache[fill_way].dirty := false;
      cache[fill_way].data := l2_data[l];
      for c: Ctx do cache[fill_way].rd[c] := false; endfor;
    endif;
    if state = F_S then directory[l] := D_SHARED; else directory[l] := D_OWNED; endif;
  endrule;
endruleset;

-- A probe of a line still in the eviction queue waits until the eviction has left, and
-- its answer then misses. The answer is taken by the L2 in the same step.
ruleset write: boolean; v: Value do
  rule "bank answers a probe"
    l2_count > 0 & gang_phase = P_IDLE
    & !line_in_evict_queue(l2_queue[0].line)
    & (write -> (STICKY_PROBES & !l2_queue[0].share))
  ==>
  var l: Line; share: boolean; found: boolean; w: Way; alerted: boolean;
  begin
    l := l2_queue[0].line;
    share := l2_queue[0].share;
    found := false;
    for u: Way do
      if cache[u].vs != V_I & cache[u].line = l & (cache[u].vs = V_N | cache[u].vs = V_C) then
        found := true;
        w := u;
      endif;
    endfor;

    -- answer
    if found & cache[w].dirty then
      l2_data[l] := cache[w].data;
    endif;
    if share & found then directory[l] := D_SHARED; else directory[l] := D_NONE; endif;

    if share then
      if found then
        if cache[w].vs = V_C then
          if cwar[w] < CTX_COUNT then
            raise_alert(cwar[w]);
            drop_speculation(cwar[w], l);
          endif;
          free_way(partner_of(w));
          cache[w].vs := V_N;
        endif;
        cache[w].mesi := M_S;
        cache[w].dirty := false;
      endif;
    else
      for c: Ctx do
        alerted := SIG_EN & signature[c][l];
        for u: Way do
          if cache[u].vs != V_I & cache[u].line = l then
            if cache[u].rd[c] then alerted := true; endif;
            if owner_of(u) = c & (cache[u].vs = V_S | cache[u].vs = V_C) then alerted := true; endif;
          endif;
        endfor;
        if alerted then raise_alert(c); drop_speculation(c, l); endif;
        if read_set[c][l] & !alerted & !conflicted[c] then
          error "invalidate probe missed a speculative read";
        endif;
      endfor;
      for u: Way do
        if cache[u].vs != V_I & cache[u].line = l then free_way(u); endif;
      endfor;
    endif;

    -- another core writes the line once the invalidation is answered
    if write & l2_data[l] != v then
      l2_data[l] := v;
      committed[l] := v;
    endif;

    undefine l2_queue[0];
    l2_count := 0;
  endrule;
endruleset;

-- GANG CONTROL
rule "gang takes effect"
  gang_phase = P_SENT
==>
var c: Ctx;
begin
  c := gang_ctx;
  if gang_op = G_COMMIT & conflicted[c] then
    error "commit succeeded after a conflict";
  endif;
  apply_gang(gang_op, c);
  for l: Line do
    if gang_op = G_COMMIT & spec_valid[c][l] then committed[l] := spec_data[c][l]; endif;
    drop_speculation(c, l);
    read_set[c][l] := next_read_set[c][l];
    next_read_set[c][l] := false;
  endfor;
  conflicted[c] := false;
  conflict_flag[c] := false;
  gang_phase := P_IDLE;
  undefine gang_op;
  undefine gang_ctx;
endrule;

-- L2
ruleset l: Line; share: boolean do
  rule "L2 sends a probe"
    l2_count < L2_DEPTH & !l2_busy(l) & (STICKY_PROBES | directory[l] != D_NONE)
  ==>
  begin
    l2_queue[l2_count].line := l;
    l2_queue[l2_count].share := share;
    l2_count := l2_count + 1;
  endrule;
endruleset;

rule "L2 takes an eviction"
  evict_count > 0
==>
var l: Line;
begin
  l := evict_queue[0].line;
  if evict_queue[0].dirty then
    l2_data[l] := evict_queue[0].data;
  endif;
  directory[l] := D_NONE;
  for i: EvictIndex do
    if i + 1 < evict_count then evict_queue[i] := evict_queue[i + 1]; endif;
  endfor;
  evict_count := evict_count - 1;
  undefine evict_queue[evict_count];
endrule;

-- Without probes before foreign writes, another core writes a line as soon as the
-- directory holds no copy here.
ruleset l: Line; v: Value do
  rule "another core writes the line"
    !STICKY_PROBES & directory[l] = D_NONE & !l2_busy(l) & l2_data[l] != v
  ==>
  begin
    for c: Ctx do
      if read_set[c][l] & !conflicted[c] then
        error "foreign write missed a speculative read";
      endif;
    endfor;
    l2_data[l] := v;
    committed[l] := v;
  endrule;
endruleset;

-- INVARIANTS
invariant "one match per lookup"
  forall c: Ctx do forall l: Line do forall nsro: boolean do
    match_count(c, l, nsro) <= 1
  endforall endforall endforall;

invariant "S and C coeval"
  forall w: Way do
    (cache[w].vs = V_S | cache[w].vs = V_C) ->
      exists p: Way do
        p != w & cache[p].vs != V_I & cache[p].line = cache[w].line
        & ((cache[w].vs = V_S & cache[p].vs = V_C & cwar[p] = swar[w])
           | (cache[w].vs = V_C & cache[p].vs = V_S & swar[p] = cwar[w]))
        & cache[p].mesi = cache[w].mesi
      endexists
  endforall;

invariant "one copy of a line outside pairs"
  forall w: Way do forall v: Way do
    (w != v & cache[w].vs != V_I & cache[v].vs != V_I & cache[w].line = cache[v].line)
      -> (cache[w].vs != V_N & cache[v].vs != V_N)
  endforall endforall;

invariant "clean versions hold the committed data"
  forall w: Way do
    (cache[w].vs = V_N | cache[w].vs = V_C) -> cache[w].data = committed[cache[w].line]
  endforall;

invariant "speculative versions hold the latest speculative write"
  forall w: Way do
    cache[w].vs = V_S ->
      (swar[w] < CTX_COUNT
       & (spec_valid[swar[w]][cache[w].line]
          -> cache[w].data = spec_data[swar[w]][cache[w].line])
       & (!spec_valid[swar[w]][cache[w].line]
          -> cache[w].data = committed[cache[w].line]))
  endforall;

invariant "evictions carry the committed data"
  forall i: EvictIndex do
    i < evict_count -> evict_queue[i].data = committed[evict_queue[i].line]
  endforall;

invariant "a dirty line is never lost"
  forall l: Line do
    (exists w: Way do cache[w].vs != V_I & cache[w].line = l & cache[w].dirty endexists
     | exists i: EvictIndex do i < evict_count & evict_queue[i].line = l & evict_queue[i].dirty endexists
     | l2_data[l] = committed[l])
  endforall;

invariant "pairs only in E"
  forall w: Way do
    (cache[w].vs = V_S | cache[w].vs = V_C) -> cache[w].mesi = M_E
  endforall;

-- PROGRESS
liveness "gang operation completes" gang_phase = P_IDLE;
liveness "eviction queue drains" evict_count = 0;
liveness "L2 queue drains" l2_count = 0;
