-- =============================================================================
-- group_table.m : group-table protocol, message level
-- =============================================================================

const
  SOURCES     : 2;
  GROUPS      : 3;
  ENTRIES     : 2;
  STAGING     : 2;
  EGRESS      : 2;
  QUEUE       : 4;

  WRITE_REG   : 0;
  WRITE_VALUE : 1;

  -- variant switches
  HOL_RETRY          : false;
  CONFIG_AT_ARRIVAL  : false;
  LIVE_AFTER_FLUSH   : false;
  LIVE_AFTER_FAULT   : false;
  LIVE_AFTER_RELEASE : false;

type
  source_t : 0..SOURCES-1;
  group_t  : 0..GROUPS-1;
  entry_t  : 0..ENTRIES-1;
  reg_t    : 0..1;
  expect_t : 1..2;
  count_t  : 0..2;
  depth_t  : 0..QUEUE;

  packet_t : enum { Contribution, CountWrite, Flush, Release };
  kind_t   : enum { Silent, Result, Retry, Reject };
  status_t : enum { Unsent, Returned, Staged, Bounced, Accepted, Finished, Dropped, Refused };
  mode_t   : enum { Clean, Flushing, Faulty };

  sum_t : array [source_t] of count_t;

  output_t : record
    kind   : kind_t;
    group  : group_t;
    source : source_t;
    fault  : boolean;
    sum    : sum_t;
  end;

  flit_t : record
    packet  : packet_t;
    group   : group_t;
    source  : source_t;
    matches : boolean;
    fault   : boolean;
    golden  : output_t;
  end;

  entry_rec : record
    valid    : boolean;
    group    : group_t;
    matches  : boolean;
    expected : expect_t;
    bitmap   : array [source_t] of boolean;
    arrivals : count_t;
    sum      : sum_t;
  end;

  table_t : array [entry_t] of entry_rec;
  regs_t  : array [reg_t] of expect_t;

var
  -- block
  table         : table_t;
  regs          : regs_t;
  staging       : array [0..STAGING-1] of flit_t;
  staged        : 0..STAGING;
  egress        : array [0..EGRESS-1] of output_t;
  queued        : 0..EGRESS;

  -- arrival-order model
  golden_table  : table_t;
  golden_regs   : regs_t;
  golden_out    : array [0..QUEUE-1] of output_t;
  golden_queued : depth_t;

  -- senders
  mode          : mode_t;
  status        : array [source_t] of array [group_t] of status_t;
  retrying      : array [source_t] of array [group_t] of boolean;
  duplicate_sent : boolean;
  mismatch_sent  : boolean;
  write_sent     : boolean;
  flush_sent     : boolean;
  release_sent   : boolean;
  flushed        : boolean;
  faulted        : boolean;
  released       : boolean;

-- hash
function Slot(g : group_t) : entry_t;
begin
  if g = 2 then
    return 1;
  end;
  return 0;
end;

function Reg(g : group_t) : reg_t;
begin
  if g = 1 then
    return 1;
  end;
  return 0;
end;

procedure Invalidate(var e : entry_rec);
begin
  undefine e;
  e.valid := false;
end;

-- decision rule of the group table
procedure Decide(var t : table_t; var r : regs_t; f : flit_t; var out : output_t);
var
  e : entry_t;
begin
  undefine out;
  out.kind := Silent;
  out.group := f.group;
  out.source := f.source;
  out.fault := f.fault;

  switch f.packet
  case CountWrite:
    r[WRITE_REG] := WRITE_VALUE;

  case Flush:
    for i : entry_t do
      Invalidate(t[i]);
    end;

  case Release:
    e := Slot(f.group);
    if t[e].valid & t[e].group = f.group then
      Invalidate(t[e]);
    end;

  case Contribution:
    e := Slot(f.group);
    if !t[e].valid then
      t[e].valid := true;
      t[e].group := f.group;
      t[e].matches := f.matches;
      t[e].expected := r[Reg(f.group)];
      for s : source_t do
        t[e].bitmap[s] := (s = f.source);
        t[e].sum[s] := 0;
      end;
      t[e].sum[f.source] := 1;
      t[e].arrivals := 1;
      if t[e].expected = 1 then
        out.kind := Result;
        out.sum := t[e].sum;
        Invalidate(t[e]);
      end;
    elsif t[e].group = f.group then
      if f.matches != t[e].matches | t[e].bitmap[f.source] then
        out.kind := Reject;
      else
        t[e].bitmap[f.source] := true;
        t[e].arrivals := t[e].arrivals + 1;
        if t[e].sum[f.source] < 2 then
          t[e].sum[f.source] := t[e].sum[f.source] + 1;
        end;
        if t[e].arrivals = t[e].expected then
          out.kind := Result;
          out.sum := t[e].sum;
          Invalidate(t[e]);
        end;
      end;
    else
      out.kind := Retry;
    end;
  end;
end;

function SameOutput(a : output_t; b : output_t) : boolean;
begin
  if a.kind != b.kind then
    return false;
  end;
  if a.kind = Silent then
    return true;
  end;
  if a.group != b.group | a.source != b.source then
    return false;
  end;
  if a.kind = Result then
    for s : source_t do
      if a.sum[s] != b.sum[s] then
        return false;
      end;
    end;
  end;
  return true;
end;

function Ones(b : array [source_t] of boolean) : count_t;
var
  n : count_t;
begin
  n := 0;
  for s : source_t do
    if b[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function PendingOf(g : group_t) : boolean;
begin
  return exists s : source_t do
    status[s][g] = Unsent | status[s][g] = Returned |
    status[s][g] = Staged | status[s][g] = Bounced
  endexists;
end;

function Pending() : boolean;
begin
  return exists g : group_t do PendingOf(g) endexists;
end;

-- deadlock checks waived
function Waived() : boolean;
begin
  return (flushed & !LIVE_AFTER_FLUSH) |
         (faulted & !LIVE_AFTER_FAULT) |
         (released & !LIVE_AFTER_RELEASE);
end;

-- arrival
procedure Arrive(f : flit_t);
var
  flit : flit_t;
begin
  flit := f;
  Decide(golden_table, golden_regs, flit, flit.golden);
  if flit.golden.kind != Silent then
    golden_out[golden_queued] := flit.golden;
    golden_queued := golden_queued + 1;
  end;

  -- variant: configuration decoded at ingress ahead of the staged flits
  if CONFIG_AT_ARRIVAL & flit.packet = CountWrite then
    regs[WRITE_REG] := WRITE_VALUE;
  end;

  staging[staged] := flit;
  staged := staged + 1;
end;

function Blocked(s : source_t; g : group_t) : boolean;
begin
  return exists h : group_t do h != g & retrying[s][h] endexists;
end;

-- senders
ruleset s : source_t; g : group_t do
  rule "send contribution"
    staged < STAGING &
    (status[s][g] = Unsent | status[s][g] = Returned) &
    !Blocked(s, g)
  ==>
  var
    f : flit_t;
  begin
    undefine f;
    f.packet := Contribution;
    f.group := g;
    f.source := s;
    f.matches := true;
    f.fault := false;
    status[s][g] := Staged;
    Arrive(f);
  end;
end;

rule "send duplicate of source 0, group 0"
  mode = Faulty & staged < STAGING & !duplicate_sent
==>
var
  f : flit_t;
begin
  undefine f;
  f.packet := Contribution;
  f.group := 0;
  f.source := 0;
  f.matches := true;
  f.fault := true;
  duplicate_sent := true;
  Arrive(f);
end;

rule "send mismatch from source 1, group 1"
  mode = Faulty & staged < STAGING & !mismatch_sent
==>
var
  f : flit_t;
begin
  undefine f;
  f.packet := Contribution;
  f.group := 1;
  f.source := 1;
  f.matches := false;
  f.fault := true;
  mismatch_sent := true;
  Arrive(f);
end;

rule "send count write"
  staged < STAGING & !write_sent
==>
var
  f : flit_t;
begin
  undefine f;
  f.packet := CountWrite;
  f.group := WRITE_REG;
  f.source := 0;
  f.matches := true;
  f.fault := false;
  write_sent := true;
  Arrive(f);
end;

rule "send flush"
  mode = Flushing & staged < STAGING & !flush_sent
==>
var
  f : flit_t;
begin
  undefine f;
  f.packet := Flush;
  f.group := 0;
  f.source := 0;
  f.matches := true;
  f.fault := false;
  flush_sent := true;
  Arrive(f);
end;

ruleset g : group_t do
  rule "send release"
    staged < STAGING & !release_sent
  ==>
  var
    f : flit_t;
  begin
    undefine f;
    f.packet := Release;
    f.group := g;
    f.source := 0;
    f.matches := true;
    f.fault := false;
    release_sent := true;
    Arrive(f);
  end;
end;

-- decision at the head of staging
rule "decide"
  staged > 0 & queued < EGRESS
==>
var
  f   : flit_t;
  out : output_t;
  e        : entry_t;
  ones     : count_t;
  expected : expect_t;
begin
  f := staging[0];
  for i := 0 to STAGING-2 do
    staging[i] := staging[i+1];
  end;
  staged := staged - 1;
  undefine staging[staged];

  if f.packet = Flush then
    if Pending() then
      flushed := true;
    end;
    for i : entry_t do
      if table[i].valid then
        for s : source_t do
          if status[s][table[i].group] = Accepted then
            status[s][table[i].group] := Dropped;
          end;
        end;
      end;
    end;
  end;

  -- A release that frees its group while a contribution of the group is still
  -- to come breaks its rule of use, and it waives the deadlock checks as a
  -- flush does. A release that misses changes nothing and waives nothing.
  if f.packet = Release then
    e := Slot(f.group);
    if table[e].valid & table[e].group = f.group then
      if PendingOf(f.group) then
        released := true;
      end;
      for s : source_t do
        if status[s][f.group] = Accepted then
          status[s][f.group] := Dropped;
        end;
      end;
    end;
  end;

  if f.packet = Contribution & !f.fault then
    if status[f.source][f.group] != Staged then
      error "decision on a flit that is not staged";
    end;
  end;

  if f.packet = Contribution then
    e := Slot(f.group);
    if table[e].valid then
      if table[e].group = f.group then
        expected := table[e].expected;
      end;
    else
      expected := regs[Reg(f.group)];
    end;
  end;

  Decide(table, regs, f, out);

  if !SameOutput(out, f.golden) then
    error "decision differs from the arrival-order model";
  end;

  if f.packet = Contribution then
    if f.fault & (out.kind = Result | out.kind = Silent) then
      faulted := true;
    end;

    -- An entry whose group has no contribution left to send never frees, so
    -- a flit retried against it is retried for ever.
    if out.kind = Retry & !Waived() & !PendingOf(table[e].group) then
      error "flit retried against a stuck entry";
    end;

    if !f.fault then
      switch out.kind
      case Retry:
        status[f.source][f.group] := Bounced;
        retrying[f.source][f.group] := HOL_RETRY;
      case Reject:
        status[f.source][f.group] := Refused;
        retrying[f.source][f.group] := false;
      else
        status[f.source][f.group] := Accepted;
        retrying[f.source][f.group] := false;
      end;
    end;

    -- data check on a completed result
    if out.kind = Result then
      ones := 0;
      for s : source_t do
        if out.sum[s] > 1 then
          error "contribution counted twice";
        end;
        if out.sum[s] = 1 then
          ones := ones + 1;
        end;
        if status[s][f.group] = Accepted then
          if out.sum[s] = 0 then
            error "accepted contribution lost";
          end;
          status[s][f.group] := Finished;
        end;
      end;
      if ones != expected then
        error "result does not hold the expected number of contributions";
      end;
    end;
  end;

  if out.kind != Silent then
    egress[queued] := out;
    queued := queued + 1;
  end;
end;

-- egress, towards the replicator and back to the senders
rule "leave"
  queued > 0
==>
var
  out : output_t;
begin
  out := egress[0];
  for i := 0 to EGRESS-2 do
    egress[i] := egress[i+1];
  end;
  queued := queued - 1;
  undefine egress[queued];

  if golden_queued = 0 then
    error "egress flit that the arrival-order model did not produce";
  end;
  if !SameOutput(out, golden_out[0]) then
    error "egress out of arrival order";
  end;
  for i := 0 to QUEUE-2 do
    golden_out[i] := golden_out[i+1];
  end;
  golden_queued := golden_queued - 1;
  undefine golden_out[golden_queued];

  -- a faulty sender drops its own bounced flit
  if out.kind = Retry & !out.fault then
    if status[out.source][out.group] != Bounced then
      error "retry flit for a flit that was not bounced";
    end;
    status[out.source][out.group] := Returned;
  end;
end;

ruleset m : mode_t do
startstate
begin
  mode := m;
  for e : entry_t do
    Invalidate(table[e]);
    Invalidate(golden_table[e]);
  end;
  regs[0] := 2;
  regs[1] := 1;
  golden_regs := regs;
  undefine staging;
  staged := 0;
  undefine egress;
  queued := 0;
  undefine golden_out;
  golden_queued := 0;
  for s : source_t do
    for g : group_t do
      status[s][g] := Unsent;
      retrying[s][g] := false;
    end;
  end;
  duplicate_sent := false;
  mismatch_sent := false;
  write_sent := false;
  flush_sent := false;
  release_sent := false;
  flushed := false;
  faulted := false;
  released := false;
end;
end;

-- ownership
invariant "accepted flit held by its own group"
  forall s : source_t do forall g : group_t do
    status[s][g] = Accepted ->
      (table[Slot(g)].valid & table[Slot(g)].group = g & table[Slot(g)].sum[s] = 1)
  endforall endforall;

invariant "entry held only by a group hashing to it"
  forall e : entry_t do
    table[e].valid -> Slot(table[e].group) = e
  endforall;

-- data
invariant "arrivals equal the contributors in the sum"
  forall e : entry_t do
    table[e].valid ->
      (table[e].arrivals < table[e].expected &
       table[e].arrivals = Ones(table[e].bitmap) &
       forall s : source_t do
         (table[e].bitmap[s] -> table[e].sum[s] = 1) & (!table[e].bitmap[s] -> table[e].sum[s] = 0)
       endforall)
  endforall;

-- deadlock
liveness "every group completes"
  Waived() |
  (staged = 0 & queued = 0 & !Pending() &
   forall e : entry_t do !table[e].valid endforall);
