const
  LineCount : 2;
  WayCount : 1;
  IdCount : 4;
  OpLimit : 3;
  RecentCount : 1;
  CountModulus : 4;
  PendingLimit : CountModulus - 1;
  CreditCount : 2;

  -- broken variants for single runs, 0 is the design
  Fault : 0;

type
  Line : scalarset(LineCount);
  Way : 0..WayCount-1;
  Key : 0..WayCount;
  Id : scalarset(IdCount);
  Count : 0..CountModulus-1;
  Slot : 0..OpLimit-1;
  SlotCount : 0..OpLimit;
  RecentIndex : 0..RecentCount-1;
  RecentFill : 0..RecentCount;
  Credit : 0..CreditCount;

  Kind : enum { Gather, Scatter };
  Stage : enum { Queued, LookedUp, Granted };
  EntryState : enum { Free, Waiting, Requested, Filled };

  Lane : record
    id : Id;
    fresh : boolean;
    held : boolean;
    key : Key;
    ticket : Count;
    done : boolean;
    inserted : boolean;
    retired : boolean;
  end;

  Op : record
    kind : Kind;
    mask : array [Line] of boolean;
    stage : Stage;
    lane : array [Line] of Lane;
    completed : boolean;
  end;

  Entry : record
    state : EntryState;
    line : Line;
    write : boolean;
    held : boolean;
    key : Key;
    ticket : Count;
  end;

  -- key WayCount is the set's overflow counter pair, whose valid and tag stay undefined
  Word : record
    valid : boolean;
    tag : Line;
    inserts : Count;
    retires : Count;
  end;

  Recent : record
    line : Line;
    id : Id;
    pending : boolean;
    write : boolean;
  end;

var
  op : array [Slot] of Op;
  ops : SlotCount;
  barrier : boolean;
  recent : array [RecentIndex] of Recent;
  recents : RecentFill;
  word : array [Key] of Word;
  entry : array [Id] of Entry;
  credit : Credit;
  queued : array [Id] of boolean;
  queueLine : array [Id] of Line;
  dropped : 0..3;

-- state queries

function Pending(k : Key) : Count;
begin
  return (word[k].inserts + CountModulus - word[k].retires) % CountModulus;
end;

function MatchWay(l : Line) : Key;
begin
  for w : Way do
    if word[w].valid & word[w].tag = l then
      return w;
    endif;
  endfor;
  return WayCount;
end;

function InsertKey(l : Line) : Key;
var k : Key;
begin
  k := MatchWay(l);
  if k < WayCount then
    return k;
  endif;
  if Pending(WayCount) > 0 & Fault != 6 then
    return WayCount;
  endif;
  for w : Way do
    if !word[w].valid then
      return w;
    endif;
  endfor;
  return WayCount;
end;

function Named(i : Id) : boolean;
begin
  for r : RecentIndex do
    if r < recents then
      if !recent[r].pending & recent[r].id = i then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Referenced(i : Id) : boolean;
begin
  for s : Slot do
    if s < ops then
      for l : Line do
        if op[s].mask[l] then
          if !isundefined(op[s].lane[l].id) & !op[s].lane[l].done then
            if op[s].lane[l].id = i then
              return true;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function FreshLanes(s : Slot) : 0..LineCount;
var n : 0..LineCount;
begin
  n := 0;
  for l : Line do
    if op[s].mask[l] then
      if op[s].lane[l].fresh then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function FirstStage(st : Stage) : SlotCount;
begin
  for s : Slot do
    if s < ops then
      if op[s].stage = st then
        return s;
      endif;
    endif;
  endfor;
  return OpLimit;
end;

function Head() : SlotCount;
begin
  for s : Slot do
    if s < ops then
      if !op[s].completed then
        return s;
      endif;
    endif;
  endfor;
  return OpLimit;
end;

function OldestScatterTo(insert : boolean) : SlotCount;
begin
  for s : Slot do
    if s < ops then
      if op[s].kind = Scatter then
        for l : Line do
          if op[s].mask[l] then
            if (insert & !op[s].lane[l].inserted) | (!insert & !op[s].lane[l].retired) then
              return s;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return OpLimit;
end;

function AllInserted(s : Slot) : boolean;
begin
  for l : Line do
    if op[s].mask[l] then
      if !op[s].lane[l].inserted then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function AllRetired(s : Slot) : boolean;
begin
  for l : Line do
    if op[s].mask[l] then
      if !op[s].lane[l].retired then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function LaneReady(s : Slot; l : Line) : boolean;
begin
  if !op[s].mask[l] then
    return false;
  endif;
  if op[s].lane[l].done then
    return false;
  endif;
  return entry[op[s].lane[l].id].state = Filled & !entry[op[s].lane[l].id].held;
end;

function AllDone(s : Slot) : boolean;
begin
  for l : Line do
    if op[s].mask[l] then
      if !op[s].lane[l].done then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function PendingTotal() : 0..16;
var n : 0..16;
begin
  n := 0;
  for k : Key do
    n := n + Pending(k);
  endfor;
  return n;
end;

function Unretired() : 0..16;
var n : 0..16;
begin
  n := 0;
  for s : Slot do
    if s < ops & op[s].kind = Scatter then
      for l : Line do
        if op[s].mask[l] then
          if op[s].lane[l].inserted & !op[s].lane[l].retired then
            n := n + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

-- recent-line file

procedure DropRecent(r : RecentIndex);
begin
  for j : RecentIndex do
    if j >= r & j + 1 < recents then
      recent[j] := recent[j + 1];
    endif;
  endfor;
  recents := recents - 1;
  undefine recent[recents];
end;

procedure DropRecentLine(l : Line);
var r : RecentFill;
begin
  r := 0;
  while r < recents do
    if recent[r].line = l then
      DropRecent(r);
    else
      r := r + 1;
    endif;
  endwhile;
end;

procedure WriteRecent(l : Line; write : boolean);
begin
  DropRecentLine(l);
  if recents = RecentCount then
    DropRecent(0);
  endif;
  recent[recents].line := l;
  recent[recents].pending := true;
  recent[recents].write := write;
  recents := recents + 1;
end;

procedure ClearRecent();
begin
  for r : RecentIndex do
    undefine recent[r];
  endfor;
  recents := 0;
end;

-- miss-table freeing

procedure Sweep();
begin
  for i : Id do
    if entry[i].state = Filled & !Referenced(i) & (!Named(i) | Fault = 2) then
      undefine entry[i];
      entry[i].state := Free;
    endif;
  endfor;
end;

procedure RemoveOp(s : Slot);
begin
  for j : Slot do
    if j >= s & j + 1 < ops then
      op[j] := op[j + 1];
    endif;
  endfor;
  ops := ops - 1;
  undefine op[ops];
end;

-- release compare

procedure Release(k : Key; s : Slot);
begin
  for t : Slot do
    if t < ops then
      if op[t].stage = LookedUp & Fault != 4 then
        for l : Line do
          if op[t].mask[l] then
            if op[t].lane[l].fresh & op[t].lane[l].held then
              if op[t].lane[l].key = k & op[t].lane[l].ticket = word[k].retires then
                op[t].lane[l].held := false;
                undefine op[t].lane[l].key;
                undefine op[t].lane[l].ticket;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  for i : Id do
    if entry[i].state != Free then
      if entry[i].held & entry[i].key = k & entry[i].ticket = word[k].retires then
        for t : Slot do
          if t < ops & op[t].kind = Gather then
            for l : Line do
              if op[t].mask[l] then
                if !isundefined(op[t].lane[l].id) & !op[t].lane[l].done then
                  assert op[t].lane[l].id != i | t > s "younger scatter releases an older gather";
                endif;
              endif;
            endfor;
          endif;
        endfor;
        entry[i].held := false;
        undefine entry[i].key;
        undefine entry[i].ticket;
      endif;
    endif;
  endfor;
end;

startstate "reset"
  for s : Slot do
    undefine op[s];
  endfor;
  ops := 0;
  barrier := false;
  for r : RecentIndex do
    undefine recent[r];
  endfor;
  recents := 0;
  for k : Key do
    undefine word[k];
    word[k].inserts := 0;
    word[k].retires := 0;
  endfor;
  for w : Way do
    word[w].valid := false;
  endfor;
  for i : Id do
    undefine entry[i];
    entry[i].state := Free;
    queued[i] := false;
    undefine queueLine[i];
  endfor;
  credit := CreditCount;
  dropped := 0;
end;

-- core issue

ruleset kind : Kind; a : Line; b : Line do
  rule "issue"
    ops < OpLimit
  ==>
  begin
    op[ops].kind := kind;
    op[ops].stage := Queued;
    op[ops].completed := false;
    for l : Line do
      op[ops].mask[l] := l = a | l = b;
      if l = a | l = b then
        op[ops].lane[l].done := false;
        if kind = Scatter then
          op[ops].lane[l].inserted := false;
          op[ops].lane[l].retired := false;
        endif;
      endif;
    endfor;
    ops := ops + 1;
  end;
endruleset;

rule "issue empty scatter"
  ops < OpLimit
==>
begin
  op[ops].kind := Scatter;
  op[ops].stage := Queued;
  op[ops].completed := false;
  for l : Line do
    op[ops].mask[l] := false;
  endfor;
  ops := ops + 1;
end;

-- coalescer and filter lookup

rule "look up"
  FirstStage(Queued) < ops
  & FirstStage(LookedUp) = OpLimit
  & (!barrier | (Fault = 1 & op[FirstStage(Queued)].kind = Gather))
==>
var s : Slot;
    matched : boolean;
    k : Key;
begin
  s := FirstStage(Queued);
  for t : Slot do
    if t > s & t < ops then
      for l : Line do
        if op[t].mask[l] & op[t].kind = Scatter then
          assert !op[t].lane[l].inserted "younger scatter insert seen at lookup";
        endif;
      endfor;
    endif;
  endfor;

  for l : Line do
    if op[s].mask[l] then
      matched := false;
      for r : RecentIndex do
        if r < recents & !matched then
          if recent[r].line = l & (op[s].kind = Gather | recent[r].write | Fault = 5) then
            assert !recent[r].pending "match on a pending allocation";
            op[s].lane[l].id := recent[r].id;
            matched := true;
          endif;
        endif;
      endfor;
      op[s].lane[l].fresh := !matched;
      if !matched then
        WriteRecent(l, op[s].kind = Scatter);
        op[s].lane[l].held := false;
        if op[s].kind = Gather then
          k := MatchWay(l);
          if k < WayCount | Pending(WayCount) > 0 then
            op[s].lane[l].held := true;
            op[s].lane[l].key := k;
            op[s].lane[l].ticket := word[k].inserts;
          endif;
        endif;
      endif;
    endif;
  endfor;

  op[s].stage := LookedUp;
  if op[s].kind = Scatter & !AllInserted(s) then
    barrier := true;
  endif;
  Sweep();
end;

-- allocation grant

procedure Take(s : Slot; l : Line; i : Id);
begin
  assert entry[i].state = Free "grant of a miss ID in use";
  entry[i].state := Waiting;
  entry[i].line := l;
  entry[i].write := op[s].kind = Scatter;
  entry[i].held := op[s].lane[l].held;
  if op[s].lane[l].held then
    entry[i].key := op[s].lane[l].key;
    entry[i].ticket := op[s].lane[l].ticket;
  endif;
  op[s].lane[l].id := i;
  for r : RecentIndex do
    if r < recents then
      if recent[r].pending & recent[r].line = l then
        recent[r].pending := false;
        recent[r].id := i;
      endif;
    endif;
  endfor;
end;

procedure FinishGrant(s : Slot);
begin
  for l : Line do
    if op[s].mask[l] then
      undefine op[s].lane[l].fresh;
      undefine op[s].lane[l].held;
      undefine op[s].lane[l].key;
      undefine op[s].lane[l].ticket;
    endif;
  endfor;
  op[s].stage := Granted;
end;

-- any free ID may be granted, which covers every free-list order and parity choice

rule "grant none"
  FirstStage(LookedUp) < ops & FreshLanes(FirstStage(LookedUp)) = 0
==>
begin
  FinishGrant(FirstStage(LookedUp));
end;

ruleset i : Id do
  rule "grant one"
    FirstStage(LookedUp) < ops
    & FreshLanes(FirstStage(LookedUp)) = 1
    & entry[i].state = Free
  ==>
  var s : Slot;
  begin
    s := FirstStage(LookedUp);
    for l : Line do
      if op[s].mask[l] then
        if op[s].lane[l].fresh then
          Take(s, l, i);
        endif;
      endif;
    endfor;
    FinishGrant(s);
  end;
endruleset;

ruleset i : Id; j : Id do
  rule "grant two"
    FirstStage(LookedUp) < ops
    & FreshLanes(FirstStage(LookedUp)) = 2
    & i != j & entry[i].state = Free & entry[j].state = Free
  ==>
  var s : Slot;
      first : boolean;
  begin
    s := FirstStage(LookedUp);
    first := true;
    for l : Line do
      if op[s].mask[l] then
        if op[s].lane[l].fresh then
          if first then
            Take(s, l, i);
            first := false;
          else
            Take(s, l, j);
          endif;
        endif;
      endif;
    endfor;
    FinishGrant(s);
  end;
endruleset;

-- scatter inserts

ruleset l : Line do
  rule "insert"
    OldestScatterTo(true) < ops
    & op[OldestScatterTo(true)].mask[l]
    & !op[OldestScatterTo(true)].lane[l].inserted
    & (barrier | (Fault = 7 & op[OldestScatterTo(true)].stage = Queued))
    & (Pending(InsertKey(l)) < PendingLimit | Fault = 3)
  ==>
  var s : Slot;
      k : Key;
  begin
    s := OldestScatterTo(true);
    assert barrier & op[s].stage != Queued "insert before its barrier";

    k := InsertKey(l);
    if k < WayCount & !word[k].valid then
      word[k].valid := true;
      word[k].tag := l;
    endif;
    word[k].inserts := (word[k].inserts + 1) % CountModulus;
    op[s].lane[l].inserted := true;

    if AllInserted(s) then
      barrier := false;
      ClearRecent();
    endif;
    Sweep();
  end;
endruleset;

-- scatter retires

ruleset l : Line do
  rule "retire"
    OldestScatterTo(false) < ops
    & op[OldestScatterTo(false)].mask[l]
    & !op[OldestScatterTo(false)].lane[l].retired
    & AllInserted(OldestScatterTo(false))
    & Head() >= OldestScatterTo(false)
  ==>
  var s : Slot;
      k : Key;
  begin
    s := OldestScatterTo(false);
    k := MatchWay(l);
    assert Pending(k) > 0 "retire with no accepted insert";

    word[k].retires := (word[k].retires + 1) % CountModulus;
    Release(k, s);
    if Pending(k) = 0 then
      undefine word[k];
      if k < WayCount then
        word[k].valid := false;
      endif;
      word[k].inserts := 0;
      word[k].retires := 0;
    endif;

    op[s].lane[l].retired := true;
    if op[s].completed & AllRetired(s) then
      RemoveOp(s);
    endif;
  end;
endruleset;

-- miss requests and the L2

ruleset i : Id do
  rule "request"
    entry[i].state = Waiting & !entry[i].held & credit > 0
  ==>
  begin
    assert !queued[i] "miss ID already at the L2";
    entry[i].state := Requested;
    queued[i] := true;
    queueLine[i] := entry[i].line;
    credit := credit - 1;
  end;

  rule "fill"
    queued[i]
  ==>
  begin
    if entry[i].state = Requested then
      assert entry[i].line = queueLine[i] "fill of another line";
      entry[i].state := Filled;
    elsif dropped < 3 then
      dropped := dropped + 1;
    endif;
    queued[i] := false;
    undefine queueLine[i];
    credit := credit + 1;
    Sweep();
  end;
endruleset;

-- completion in micro-op order

rule "complete"
  Head() < ops
  & op[Head()].stage = Granted
  & (AllDone(Head()) | exists l : Line do LaneReady(Head(), l) endexists)
==>
var s : Slot;
begin
  s := Head();
  for l : Line do
    if LaneReady(s, l) then
      assert entry[op[s].lane[l].id].line = l "element completes on another line";
      assert entry[op[s].lane[l].id].write | op[s].kind = Gather "scatter line filled without write intent";
      if op[s].kind = Gather then
        for t : Slot do
          if t < s then
            if op[t].kind = Scatter & op[t].mask[l] then
              assert op[t].lane[l].retired "gather completes before an older scatter retires";
            endif;
          endif;
        endfor;
      endif;
      op[s].lane[l].done := true;
      undefine op[s].lane[l].id;
    endif;
  endfor;

  if AllDone(s) then
    op[s].completed := true;
    if op[s].kind = Gather | AllRetired(s) then
      RemoveOp(s);
    endif;
  endif;
  Sweep();
end;

-- properties

invariant "ownership: every lane maps to a live entry of its own line"
  forall s : Slot do
    s < ops -> forall l : Line do
      (op[s].mask[l] & !op[s].lane[l].done & !isundefined(op[s].lane[l].id))
      -> (entry[op[s].lane[l].id].state != Free & entry[op[s].lane[l].id].line = l)
    endforall
  endforall;

invariant "ownership: an L2 request belongs to an outstanding entry of its line"
  forall i : Id do
    queued[i] -> (entry[i].state = Requested & entry[i].line = queueLine[i])
  endforall;

invariant "no fill is dropped"
  dropped = 0;

invariant "order: completed micro-ops are the oldest"
  forall s : Slot do
    forall t : Slot do
      (t < s & s < ops & op[s].completed) -> op[t].completed
    endforall
  endforall;

invariant "order: a held entry waits on a pending counter"
  forall i : Id do
    (entry[i].state != Free & entry[i].held)
    -> ((entry[i].key = WayCount | word[entry[i].key].valid)
        & (entry[i].ticket + CountModulus - word[entry[i].key].retires) % CountModulus > 0
        & (entry[i].ticket + CountModulus - word[entry[i].key].retires) % CountModulus <= Pending(entry[i].key))
  endforall;

invariant "filter counts match the accepted inserts not yet retired"
  PendingTotal() = Unretired();
