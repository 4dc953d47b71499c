-- =============================================================================
-- accumulate_pipeline.m : lookup and accumulate pipeline, cycle level
-- =============================================================================

const
  SOURCES  : 2;
  GROUPS   : 3;
  SLOTS    : 2;
  ROWS     : 4;
  INTERVAL : 4;

  -- variant switches
  TAGGED_FORWARD : true;
  FORWARD_DEPTH  : 4;
  READ_SKIP      : true;

type
  source_t   : 0..SOURCES-1;
  group_t    : 0..GROUPS-1;
  slot_t     : 0..SLOTS-1;
  row_t      : 0..ROWS-1;
  count_t    : 1..ROWS;
  reg_t      : 0..1;
  expect_t   : 1..2;
  arrivals_t : 1..2;
  age_t      : 0..INTERVAL;

  request_t  : enum { Contribution, CountWrite, Flush };
  decision_t : enum { Allocate, Contribute, Complete, Conflict, Reject, Config };

  -- a sum is known by the contributions in it, not by its value
  sum_t : record
    known : boolean;
    clean : boolean;
    owner : group_t;
    mask  : array [source_t] of boolean;
  end;

  tag_word_t : record
    group    : group_t;
    count    : count_t;
    expected : expect_t;
    bitmap   : array [source_t] of boolean;
    arrivals : arrivals_t;
  end;

  flit_t : record
    valid    : boolean;
    request  : request_t;
    group    : group_t;
    source   : source_t;
    count    : count_t;
    reg      : reg_t;
    value    : expect_t;
    slot     : slot_t;
    decision : decision_t;
    load     : boolean;
    write    : boolean;
    produce  : boolean;
    expect   : sum_t;
  end;

  read_t : record
    valid    : boolean;
    row      : row_t;
    data     : sum_t;
  end;

  operand_t : record
    valid    : boolean;
    row      : row_t;
    data     : sum_t;
    slot     : slot_t;
    group    : group_t;
    source   : source_t;
    active   : boolean;
    load     : boolean;
    write    : boolean;
    produce  : boolean;
    expect   : sum_t;
  end;

  stage_t : record
    valid  : boolean;
    slot   : slot_t;
    row    : row_t;
    write  : boolean;
    active : boolean;
    sum    : sum_t;
  end;

var
  -- group table
  valid     : array [slot_t] of boolean;
  tag_words : array [slot_t] of tag_word_t;
  table_read : tag_word_t;
  regs      : array [reg_t] of expect_t;

  -- arrival-order sums
  reference : array [slot_t] of sum_t;

  -- issue and decision
  latest  : flit_t;
  decided : flit_t;
  age     : age_t;

  -- lanes and bank
  bank_read : read_t;
  operand   : operand_t;
  stage_a, stage_b, stage_c, stage_d : stage_t;
  write_reg, history0, history1     : stage_t;
  bank : array [slot_t] of array [row_t] of sum_t;

function Slot(g : group_t) : slot_t;
begin
  if g = 2 then
    return 1;
  end;
  return 0;
end;

function Rows(g : group_t) : count_t;
begin
  if g = 1 then
    return 1;
  end;
  return ROWS;
end;

function Reg(g : group_t) : reg_t;
begin
  if g = 1 then
    return 1;
  end;
  return 0;
end;

procedure Unknown(var x : sum_t);
begin
  undefine x;
  x.known := false;
end;

procedure Idle(var x : stage_t);
begin
  undefine x;
  x.valid := false;
end;

function Element(g : group_t; s : source_t) : sum_t;
var
  x : sum_t;
begin
  x.known := true;
  x.clean := true;
  x.owner := g;
  for i : source_t do
    x.mask[i] := (i = s);
  end;
  return x;
end;

function Add(a : sum_t; g : group_t; s : source_t) : sum_t;
var
  x : sum_t;
begin
  if !a.known then
    Unknown(x);
    return x;
  end;
  x := a;
  x.clean := a.clean & a.owner = g & !a.mask[s];
  x.owner := g;
  x.mask[s] := true;
  return x;
end;

function Same(a : sum_t; b : sum_t) : boolean;
begin
  if !a.known | !b.known then
    return false;
  end;
  if !a.clean | !b.clean | a.owner != b.owner then
    return false;
  end;
  return forall i : source_t do a.mask[i] = b.mask[i] endforall;
end;

-- forward sources, newest first
function Forward(x : stage_t; slot : slot_t; row : row_t) : boolean;
begin
  return x.valid & x.slot = slot & x.row = row & (x.write | !TAGGED_FORWARD);
end;

function Empty() : flit_t;
var
  f : flit_t;
begin
  undefine f;
  f.valid := false;
  return f;
end;

-- decision cycle
procedure Free(e : slot_t);
begin
  valid[e] := false;
  undefine tag_words[e];
  Unknown(reference[e]);
end;

procedure Decide();
var
  e : slot_t;
  w : tag_word_t;
begin
  decided := latest;
  decided.load := false;
  decided.write := false;
  decided.produce := false;
  Unknown(decided.expect);

  switch latest.request
  case CountWrite:
    decided.decision := Config;
    regs[latest.reg] := latest.value;

  case Flush:
    decided.decision := Config;
    for i : slot_t do
      Free(i);
    end;

  case Contribution:
    e := latest.slot;
    if !valid[e] then
      w.group := latest.group;
      w.count := latest.count;
      w.expected := regs[Reg(latest.group)];
      for i : source_t do
        w.bitmap[i] := (i = latest.source);
      end;
      w.arrivals := 1;
      -- the old rows are never read again, so they are dropped to keep the state space small
      for r : row_t do
        Unknown(bank[e][r]);
      end;

      reference[e] := Element(latest.group, latest.source);
      decided.load := true;
      decided.produce := true;
      decided.expect := reference[e];
      if w.expected = 1 then
        decided.decision := Complete;
        Free(e);
      else
        decided.decision := Allocate;
        decided.write := true;
        valid[e] := true;
        tag_words[e] := w;
      end;

    elsif table_read.group = latest.group then
      if table_read.count != latest.count | table_read.bitmap[latest.source] then
        decided.decision := Reject;
      else
        w := table_read;
        w.bitmap[latest.source] := true;
        reference[e] := Add(reference[e], latest.group, latest.source);
        decided.produce := true;
        decided.expect := reference[e];
        if w.arrivals + 1 = w.expected then
          decided.decision := Complete;
          Free(e);
        else
          decided.decision := Contribute;
          decided.write := true;
          w.arrivals := w.arrivals + 1;
          tag_words[e] := w;
        end;
      end;

    else
      decided.decision := Conflict;
    end;
  end;
end;

-- one clock cycle
procedure Clock(issue : boolean; f : flit_t);
var
  a         : age_t;
  next_a    : stage_t;
  next_op   : operand_t;
  next_read : read_t;
  source    : stage_t;
  found     : boolean;
  sum       : sum_t;
  writing   : boolean;
  skip      : boolean;
begin
  -- issue, table read at the end of the cycle
  a := age;
  if issue then
    latest := f;
    a := 0;
    if latest.request = Contribution & valid[latest.slot] then
      table_read := tag_words[latest.slot];
    else
      undefine table_read;
    end;
  end;

  if latest.valid & a = 1 then
    Decide();
    undefine table_read;
  end;

  -- stage A with the forward mux
  Idle(next_a);
  if operand.valid then
    found := false;
    undefine source;
    if Forward(stage_d, operand.slot, operand.row) then
      source := stage_d;
      found := true;
    elsif FORWARD_DEPTH >= 2 & Forward(write_reg, operand.slot, operand.row) then
      source := write_reg;
      found := true;
    elsif FORWARD_DEPTH >= 3 & Forward(history0, operand.slot, operand.row) then
      source := history0;
      found := true;
    elsif FORWARD_DEPTH >= 4 & Forward(history1, operand.slot, operand.row) then
      source := history1;
      found := true;
    end;

    -- at an interval of 4 or more the priority order never decides
    if (Forward(stage_d, operand.slot, operand.row) & Forward(write_reg, operand.slot, operand.row)) |
       (Forward(write_reg, operand.slot, operand.row) & Forward(history0, operand.slot, operand.row)) |
       (Forward(history0, operand.slot, operand.row) & Forward(history1, operand.slot, operand.row)) |
       (Forward(stage_d, operand.slot, operand.row) & Forward(history0, operand.slot, operand.row)) |
       (Forward(stage_d, operand.slot, operand.row) & Forward(history1, operand.slot, operand.row)) |
       (Forward(write_reg, operand.slot, operand.row) & Forward(history1, operand.slot, operand.row)) then
      error "two forward sources match one row";
    end;

    if operand.load then
      sum := Element(operand.group, operand.source);
    elsif found then
      if source.active then
        sum := Add(source.sum, operand.group, operand.source);
      else
        Unknown(sum);
      end;
    else
      sum := Add(operand.data, operand.group, operand.source);
    end;

    -- idle lanes hold their registers, so their sum is stale
    if !operand.active then
      Unknown(sum);
    end;

    -- a bubble's sum is never used, so drop it to keep the state space small
    if !operand.produce then
      Unknown(sum);
    end;

    if operand.produce & operand.active & !Same(sum, operand.expect) then
      error "sum differs from the arrival-order model";
    end;

    next_a.valid := true;
    next_a.slot := operand.slot;
    next_a.row := operand.row;
    next_a.write := operand.write;
    next_a.active := operand.active;
    next_a.sum := sum;
  end;

  -- bank write from the write register
  writing := write_reg.valid & write_reg.write & write_reg.active;

  -- bank read of row a at the end of cycle issue + a
  undefine next_read;
  next_read.valid := false;
  if latest.valid & latest.request = Contribution & a < ROWS then
    next_read.valid := true;
    next_read.row := a;

    -- Skip the read when stage B, C, D or the write register holds this row from a writer
    -- of the slot. Its data would be forwarded anyway, and at distance 7 the read lands on
    -- the write edge of that row.
    skip := READ_SKIP &
            (Forward(stage_b, latest.slot, a) |
             (FORWARD_DEPTH >= 2 & Forward(stage_c, latest.slot, a)) |
             (FORWARD_DEPTH >= 3 & Forward(stage_d, latest.slot, a)) |
             (FORWARD_DEPTH >= 4 & Forward(write_reg, latest.slot, a)));

    if skip then
      Unknown(next_read.data);
    elsif writing & write_reg.slot = latest.slot & write_reg.row = a then
      error "bank read met a write of the same row";
    else
      next_read.data := bank[latest.slot][a];
    end;
  end;

  -- operand registers take the decision with the bank data
  undefine next_op;
  next_op.valid := false;
  if bank_read.valid then
    next_op.valid := true;
    next_op.row := bank_read.row;
    next_op.data := bank_read.data;
    next_op.slot := decided.slot;
    next_op.group := decided.group;
    next_op.source := decided.source;
    next_op.active := bank_read.row < decided.count;
    next_op.load := decided.load;
    next_op.write := decided.write;
    next_op.produce := decided.produce;
    next_op.expect := decided.expect;
  end;

  if writing then
    bank[write_reg.slot][write_reg.row] := write_reg.sum;
  end;

  -- shift
  history1 := history0;
  history0 := write_reg;
  write_reg := stage_d;
  stage_d := stage_c;
  stage_c := stage_b;
  stage_b := stage_a;
  stage_a := next_a;
  operand := next_op;
  bank_read := next_read;

  if a < INTERVAL then
    age := a + 1;
  else
    age := INTERVAL;
  end;
  if age = INTERVAL then
    latest := Empty();
  end;
  if !bank_read.valid then
    decided := Empty();
  end;
end;

rule "idle cycle"
  true
==>
begin
  Clock(false, Empty());
end;

ruleset g : group_t; s : source_t do
  rule "issue contribution"
    age = INTERVAL
  ==>
  var
    f : flit_t;
  begin
    f := Empty();
    f.valid := true;
    f.request := Contribution;
    f.group := g;
    f.source := s;
    f.count := Rows(g);
    f.slot := Slot(g);
    Clock(true, f);
  end;
end;

ruleset r : reg_t; v : expect_t do
  rule "issue count write"
    age = INTERVAL
  ==>
  var
    f : flit_t;
  begin
    f := Empty();
    f.valid := true;
    f.request := CountWrite;
    f.reg := r;
    f.value := v;
    Clock(true, f);
  end;
end;

rule "issue flush"
  age = INTERVAL
==>
var
  f : flit_t;
begin
  f := Empty();
  f.valid := true;
  f.request := Flush;
  Clock(true, f);
end;

startstate
begin
  for i : slot_t do
    valid[i] := false;
    undefine tag_words[i];
    Unknown(reference[i]);
    for r : row_t do
      Unknown(bank[i][r]);
    end;
  end;
  undefine table_read;
  regs[0] := 2;
  regs[1] := 1;
  latest := Empty();
  decided := Empty();
  age := INTERVAL;
  undefine bank_read;
  bank_read.valid := false;
  undefine operand;
  operand.valid := false;
  Idle(stage_a);
  Idle(stage_b);
  Idle(stage_c);
  Idle(stage_d);
  Idle(write_reg);
  Idle(history0);
  Idle(history1);
end;

invariant "open entry holds a group of its own slot"
  forall i : slot_t do
    valid[i] -> (Slot(tag_words[i].group) = i & reference[i].known)
  endforall;
