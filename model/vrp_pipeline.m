const
  LineCount : 2;
  WayCount : 1;
  IdCount : 4;
  OpLimit : 2;
  RecentCount : 1;
  EvictLimit : 2;
  NumberCount : 2 * OpLimit + 2 * EvictLimit;
  CountModulus : 4;
  PendingLimit : CountModulus - 1;
  CreditCount : 1;

  -- broken variants for single runs, 0 is the design
  Fault : 0;

type
  Line : 0..LineCount-1;
  Way : 0..WayCount-1;
  Key : 0..WayCount;
  Id : 0..IdCount-1;
  IdCounter : 0..IdCount;
  Parity : 0..1;
  Number : 0..NumberCount-1;
  Count : 0..CountModulus-1;
  Slot : 0..OpLimit;
  SlotCount : 0..OpLimit+1;
  RecentIndex : 0..RecentCount-1;
  RecentFill : 0..RecentCount;
  EvictIndex : 0..EvictLimit-1;
  EvictFill : 0..EvictLimit;
  Credit : 0..CreditCount;
  Channel : 0..1;

  Kind : enum { Gather, Scatter, ClearGroup };
  Stage : enum { C1, C2, F1, F2, M1, Past };
  Carry : enum { ById, ByNumber };
  EntryState : enum { Free, Waiting, Requested, Filled };
  BarrierState : enum { Open, Raised, Reached, Done };
  UpdateKind : enum { Insert, Retire };
  ReadKind : enum { LookupRead, UpdateRead };

  Ref : record
    carry : Carry;
    number : Number;
    id : Id;
  end;

  Lane : record
    fresh : boolean;
    carry : Carry;
    number : Number;
    id : Id;
    read : boolean;
    held : boolean;
    key : Key;
    ticket : Count;
    done : boolean;
    offered : boolean;
    inserted : boolean;
    retired : boolean;
  end;

  Op : record
    kind : Kind;
    mask : array [Line] of boolean;
    stage : Stage;
    lane : array [Line] of Lane;
    evict : array [EvictIndex] of Ref;
    evicts : EvictFill;
    completed : boolean;
  end;

  Recent : record
    line : Line;
    write : boolean;
    ref : Ref;
  end;

  File : array [RecentIndex] of Recent;

  Entry : record
    state : EntryState;
    line : Line;
    write : boolean;
    named : boolean;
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
  Set : array [Key] of Word;

  Update : record
    valid : boolean;
    kind : UpdateKind;
    line : Line;
    channel : Channel;
  end;

  Event : record
    valid : boolean;
    key : Key;
    count : Count;
  end;

  InsertPort : record
    valid : boolean;
    slot : Slot;
    line : Line;
    last : boolean;
    refused : boolean;
  end;

  RetirePort : record
    valid : boolean;
    line : Line;
  end;

var
  op : array [Slot] of Op;
  ops : SlotCount;
  barrier : BarrierState;
  recent : File;
  recents : RecentFill;
  granted : array [Number] of Id;
  word : Set;
  update : Update;
  release : Event;
  lastRead : ReadKind;
  entry : array [Id] of Entry;
  freeCount : array [Parity] of IdCounter;
  lastGrant : array [Parity] of Id;
  credit : array [Parity] of Credit;
  queued : array [Id] of boolean;
  queueLine : array [Id] of Line;
  insertPin : array [Channel] of InsertPort;
  retirePin : RetirePort;
  dropped : 0..3;

-- state queries

function At(st : Stage) : SlotCount;
begin
  for s : Slot do
    if s < ops then
      if op[s].stage = st then
        return s;
      endif;
    endif;
  endfor;
  return OpLimit + 1;
end;

function IsMicroOp(s : Slot) : boolean;
begin
  return op[s].kind != ClearGroup;
end;

function RealOps() : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for s : Slot do
    if s < ops then
      if IsMicroOp(s) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function Head() : SlotCount;
begin
  for s : Slot do
    if s < ops then
      if IsMicroOp(s) & !op[s].completed then
        return s;
      endif;
    endif;
  endfor;
  return OpLimit + 1;
end;

-- the barrier scatter is the youngest micro-op, since the port stays closed behind it
function BarrierSlot() : SlotCount;
var b : SlotCount;
begin
  b := OpLimit + 1;
  for s : Slot do
    if s < ops then
      if IsMicroOp(s) then
        b := s;
      endif;
    endif;
  endfor;
  return b;
end;

function HasLanes(s : Slot) : boolean;
begin
  for l : Line do
    if op[s].mask[l] then
      return true;
    endif;
  endfor;
  return false;
end;

function Pending(k : Key) : Count;
begin
  return (word[k].inserts + CountModulus - word[k].retires) % CountModulus;
end;

function SetPending(w : Set) : boolean;
begin
  for v : Way do
    if w[v].valid then
      return true;
    endif;
  endfor;
  return w[WayCount].inserts != w[WayCount].retires;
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
  if Pending(WayCount) > 0 then
    return WayCount;
  endif;
  for w : Way do
    if !word[w].valid then
      return w;
    endif;
  endfor;
  return WayCount;
end;

function LoneParity() : Parity;
begin
  if freeCount[1] > freeCount[0] then
    return 1;
  endif;
  return 0;
end;

function FreeHead(p : Parity) : Id;
begin
  if Fault = 4 & !isundefined(lastGrant[p]) then
    return lastGrant[p];
  endif;
  for i : Id do
    if i % 2 = p & entry[i].state = Free then
      return i;
    endif;
  endfor;
  error "no free miss ID";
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

function CanGrant(s : Slot) : boolean;
var n : 0..LineCount;
begin
  n := FreshLanes(s);
  if n = 0 then
    return true;
  elsif n = 1 then
    return freeCount[LoneParity()] > 0;
  else
    return freeCount[0] > 0 & freeCount[1] > 0;
  endif;
end;

function ReadsLeft(s : Slot) : 0..LineCount;
var n : 0..LineCount;
begin
  n := 0;
  if op[s].kind = Gather then
    for l : Line do
      if op[s].mask[l] then
        if op[s].lane[l].fresh & !op[s].lane[l].read then
          n := n + 1;
        endif;
      endif;
    endfor;
  endif;
  return n;
end;

function BeforeGrant(s : Slot) : boolean;
begin
  return op[s].stage = C1 | op[s].stage = C2 | op[s].stage = F1 | op[s].stage = F2 | op[s].stage = M1;
end;

function NumberUsed(n : Number; before : File; beforeCount : RecentFill) : boolean;
begin
  for s : Slot do
    if s < ops then
      if BeforeGrant(s) then
        for l : Line do
          if op[s].mask[l] & !isundefined(op[s].lane[l].number) then
            if op[s].lane[l].number = n then
              return true;
            endif;
          endif;
        endfor;
        for e : EvictIndex do
          if e < op[s].evicts then
            if op[s].evict[e].carry = ByNumber & op[s].evict[e].number = n then
              return true;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  for r : RecentIndex do
    if r < recents then
      if recent[r].ref.carry = ByNumber & recent[r].ref.number = n then
        return true;
      endif;
    endif;
    if r < beforeCount then
      if before[r].ref.carry = ByNumber & before[r].ref.number = n then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function FreeNumber(before : File; beforeCount : RecentFill) : Number;
begin
  for n : Number do
    if !NumberUsed(n, before, beforeCount) then
      return n;
    endif;
  endfor;
  error "no free allocation number";
end;

function Busy(i : Id) : boolean;
begin
  for s : Slot do
    if s < ops then
      if op[s].stage = Past & IsMicroOp(s) then
        for l : Line do
          if op[s].mask[l] then
            if !op[s].lane[l].done then
              if op[s].lane[l].id = i then
                return true;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return false;
end;

function NamedSomewhere(i : Id) : boolean;
begin
  for r : RecentIndex do
    if r < recents then
      if recent[r].ref.carry = ById & recent[r].ref.id = i then
        return true;
      endif;
    endif;
  endfor;
  for s : Slot do
    if s < ops then
      if BeforeGrant(s) then
        for e : EvictIndex do
          if e < op[s].evicts then
            if op[s].evict[e].carry = ById & op[s].evict[e].id = i then
              return true;
            endif;
            if op[s].evict[e].carry = ByNumber then
              if !isundefined(granted[op[s].evict[e].number]) then
                if granted[op[s].evict[e].number] = i then
                  return true;
                endif;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return false;
end;

function OldestScatterTo(insert : boolean) : SlotCount;
begin
  for s : Slot do
    if s < ops then
      if op[s].kind = Scatter then
        for l : Line do
          if op[s].mask[l] then
            if (insert & !op[s].lane[l].offered) | (!insert & !op[s].lane[l].retired) then
              return s;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return OpLimit + 1;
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

function Unoffered(s : Slot) : 0..LineCount;
var n : 0..LineCount;
begin
  n := 0;
  for l : Line do
    if op[s].mask[l] then
      if !op[s].lane[l].offered then
        n := n + 1;
      endif;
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

procedure Evict(s : Slot; r : RecentIndex);
begin
  op[s].evict[op[s].evicts] := recent[r].ref;
  op[s].evicts := op[s].evicts + 1;
  if Fault = 3 & recent[r].ref.carry = ById then
    entry[recent[r].ref.id].named := false;
  endif;
  DropRecent(r);
end;

procedure WriteRecent(s : Slot);
begin
  for l : Line do
    if op[s].mask[l] then
      if op[s].lane[l].fresh then
        if recents = RecentCount then
          Evict(s, 0);
        endif;
        recent[recents].line := l;
        recent[recents].write := op[s].kind = Scatter;
        recent[recents].ref.carry := ByNumber;
        recent[recents].ref.number := op[s].lane[l].number;
        recents := recents + 1;
      endif;
    endif;
  endfor;
end;

procedure ClearLaneLookup(s : Slot; l : Line);
begin
  undefine op[s].lane[l].fresh;
  undefine op[s].lane[l].carry;
  undefine op[s].lane[l].number;
  undefine op[s].lane[l].read;
  undefine op[s].lane[l].held;
  undefine op[s].lane[l].key;
  undefine op[s].lane[l].ticket;
end;

procedure ReleaseLane(s : Slot; l : Line);
begin
  op[s].lane[l].held := false;
  undefine op[s].lane[l].key;
  undefine op[s].lane[l].ticket;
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
  for c : Channel do
    if insertPin[c].valid & insertPin[c].slot > s then
      insertPin[c].slot := insertPin[c].slot - 1;
    endif;
  endfor;
end;

-- completion

procedure Complete();
var s : SlotCount;
    i : Id;
begin
  s := Head();
  if s > OpLimit then
    return;
  endif;
  if op[s].stage != Past then
    return;
  endif;

  for l : Line do
    if op[s].mask[l] then
      if !op[s].lane[l].done then
        i := op[s].lane[l].id;
        if entry[i].state = Filled & !entry[i].held then
          assert entry[i].line = l "element completes on another line";
          assert entry[i].write | op[s].kind = Gather "scatter line filled without write intent";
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
      endif;
    endif;
  endfor;

  if AllDone(s) then
    op[s].completed := true;
  endif;
end;

-- miss requests, one a channel a cycle

procedure Request();
var sent : boolean;
begin
  for p : Parity do
    sent := false;
    for i : Id do
      if !sent & i % 2 = p & credit[p] > 0 then
        if entry[i].state = Waiting & !entry[i].held then
          assert !queued[i] "miss ID already at the L2";
          entry[i].state := Requested;
          queued[i] := true;
          queueLine[i] := entry[i].line;
          credit[p] := credit[p] - 1;
          sent := true;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure Fill(i : Id);
begin
  if entry[i].state = Requested then
    assert entry[i].line = queueLine[i] "fill of another line";
    entry[i].state := Filled;
  elsif dropped < 3 then
    dropped := dropped + 1;
  endif;
  queued[i] := false;
  undefine queueLine[i];
  credit[i % 2] := credit[i % 2] + 1;
end;

-- release event, a cycle after the write

procedure Release(k : Key; count : Count);
begin
  for s : Slot do
    if s < ops then
      if op[s].stage = M1 | ((op[s].stage = F1 | op[s].stage = F2) & Fault != 2) then
        for l : Line do
          if op[s].mask[l] then
            if op[s].lane[l].fresh & op[s].lane[l].read then
              if op[s].lane[l].held then
                if op[s].lane[l].key = k & op[s].lane[l].ticket = count then
                  ReleaseLane(s, l);
                endif;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  for i : Id do
    if entry[i].state != Free then
      if entry[i].held & entry[i].key = k & entry[i].ticket = count then
        entry[i].held := false;
        undefine entry[i].key;
        undefine entry[i].ticket;
      endif;
    endif;
  endfor;
end;

-- filter write

procedure Write();
var k : Key;
    c : Channel;
    s : Slot;
begin
  if update.kind = Insert then
    c := update.channel;
    k := InsertKey(update.line);
    if Pending(k) >= PendingLimit then
      insertPin[c].refused := true;
      return;
    endif;
    if k < WayCount & !word[k].valid then
      word[k].valid := true;
      word[k].tag := update.line;
    endif;
    word[k].inserts := (word[k].inserts + 1) % CountModulus;
    s := insertPin[c].slot;
    op[s].lane[update.line].inserted := true;
    if insertPin[c].last & Fault = 1 then
      barrier := Done;
    endif;
    undefine insertPin[c];
    insertPin[c].valid := false;
    if AllInserted(s) then
      barrier := Done;
    endif;
    return;
  endif;

  k := MatchWay(update.line);
  assert Pending(k) > 0 "retire with no accepted insert";
  word[k].retires := (word[k].retires + 1) % CountModulus;
  release.valid := true;
  release.key := k;
  release.count := word[k].retires;
  if Pending(k) = 0 then
    undefine word[k];
    if k < WayCount then
      word[k].valid := false;
    endif;
    word[k].inserts := 0;
    word[k].retires := 0;
  endif;
  for d : Channel do
    if insertPin[d].valid then
      insertPin[d].refused := false;
    endif;
  endfor;
  undefine retirePin;
  retirePin.valid := false;
end;

-- grant at M1

procedure Grant(s : Slot);
var n : 0..LineCount;
    p : Parity;
    first : boolean;
    i : Id;
    taken : array [Parity] of boolean;
    took : array [Parity] of Id;
begin
  n := FreshLanes(s);
  p := LoneParity();
  first := true;
  taken[0] := false;
  taken[1] := false;

  for l : Line do
    if op[s].mask[l] then
      if op[s].lane[l].fresh then
        if n = 2 then
          p := first ? 0 : 1;
          first := false;
        endif;
        i := FreeHead(p);
        freeCount[p] := freeCount[p] - 1;
        entry[i].state := Waiting;
        entry[i].line := l;
        entry[i].write := op[s].kind = Scatter;
        entry[i].named := true;
        entry[i].held := op[s].lane[l].held;
        if op[s].lane[l].held then
          entry[i].key := op[s].lane[l].key;
          entry[i].ticket := op[s].lane[l].ticket;
        endif;
        granted[op[s].lane[l].number] := i;
        for r : RecentIndex do
          if r < recents then
            if recent[r].ref.carry = ByNumber & recent[r].ref.number = op[s].lane[l].number then
              recent[r].ref.carry := ById;
              recent[r].ref.id := i;
              undefine recent[r].ref.number;
            endif;
          endif;
        endfor;
        taken[p] := true;
        took[p] := i;
        op[s].lane[l].id := i;
      elsif op[s].lane[l].carry = ByNumber then
        assert !isundefined(granted[op[s].lane[l].number]) "allocation number used before its grant";
        op[s].lane[l].id := granted[op[s].lane[l].number];
      endif;
    endif;
  endfor;

  for e : EvictIndex do
    if e < op[s].evicts then
      if op[s].evict[e].carry = ById then
        i := op[s].evict[e].id;
      else
        assert !isundefined(granted[op[s].evict[e].number]) "eviction of an allocation not yet granted";
        i := granted[op[s].evict[e].number];
      endif;
      entry[i].named := false;
    endif;
  endfor;
  undefine op[s].evict;
  op[s].evicts := 0;

  for l : Line do
    if op[s].mask[l] then
      ClearLaneLookup(s, l);
    endif;
  endfor;
  op[s].stage := Past;

  -- only the broken variant keeps last cycle's grant, as a head that moved a cycle late
  for q : Parity do
    if Fault = 4 & taken[q] then
      lastGrant[q] := took[q];
    else
      undefine lastGrant[q];
    endif;
  endfor;
end;

-- lookup of one slot

procedure Lookup(s : Slot; l : Line; read : Set);
var k : Key;
begin
  for t : Slot do
    if t < ops then
      if op[t].kind = Scatter & t < s then
        assert AllInserted(t) "gather looks up before an older scatter's inserts are counted";
      endif;
      if op[t].kind = Scatter & t > s then
        for m : Line do
          if op[t].mask[m] then
            assert !op[t].lane[m].inserted "younger scatter insert seen at lookup";
          endif;
        endfor;
      endif;
    endif;
  endfor;

  k := WayCount;
  for w : Way do
    if read[w].valid & read[w].tag = l then
      k := w;
    endif;
  endfor;
  op[s].lane[l].read := true;
  if k < WayCount | read[WayCount].inserts != read[WayCount].retires then
    op[s].lane[l].held := true;
    op[s].lane[l].key := k;
    op[s].lane[l].ticket := read[k].inserts;
  endif;
end;

-- a lane ignores an entry that C2 writes over at this edge and compares with C2's slot lines instead

procedure Coalesce(s : Slot; c2 : SlotCount; before : File; beforeCount : RecentFill);
var matched : boolean;
    scatter : boolean;
    overwritten : RecentFill;
begin
  scatter := op[s].kind = Scatter;
  overwritten := 0;
  if c2 <= OpLimit & Fault != 9 then
    if beforeCount + FreshLanes(c2) > RecentCount then
      overwritten := beforeCount + FreshLanes(c2) - RecentCount;
      if overwritten > beforeCount then
        overwritten := beforeCount;
      endif;
    endif;
  endif;

  for l : Line do
    if op[s].mask[l] then
      matched := false;
      for r : RecentIndex do
        if !matched & r < beforeCount & r >= overwritten then
          if before[r].line = l & (!scatter | before[r].write | Fault = 6) then
            op[s].lane[l].fresh := false;
            op[s].lane[l].carry := before[r].ref.carry;
            if before[r].ref.carry = ById then
              op[s].lane[l].id := before[r].ref.id;
            else
              op[s].lane[l].number := before[r].ref.number;
            endif;
            matched := true;
          endif;
        endif;
      endfor;
      if !matched & c2 <= OpLimit then
        if op[c2].mask[l] & (!scatter | op[c2].kind = Scatter | Fault = 6) then
          if op[c2].lane[l].fresh then
            op[s].lane[l].fresh := false;
            op[s].lane[l].carry := ByNumber;
            op[s].lane[l].number := op[c2].lane[l].number;
            matched := true;
          endif;
        endif;
      endif;
      if !matched then
        op[s].lane[l].fresh := true;
        op[s].lane[l].read := false;
        op[s].lane[l].held := false;
        op[s].lane[l].number := FreeNumber(before, beforeCount);
        undefine granted[op[s].lane[l].number];
      endif;
    endif;
  endfor;
end;

procedure Sweep();
begin
  for i : Id do
    if entry[i].state = Filled & !entry[i].named & !Busy(i) then
      undefine entry[i];
      entry[i].state := Free;
      if Fault != 7 then
        freeCount[i % 2] := freeCount[i % 2] + 1;
      endif;
    endif;
  endfor;
  for n : Number do
    if !NumberUsed(n, recent, recents) then
      undefine granted[n];
    endif;
  endfor;
end;

startstate "reset"
  for s : Slot do
    undefine op[s];
  endfor;
  ops := 0;
  barrier := Open;
  for r : RecentIndex do
    undefine recent[r];
  endfor;
  recents := 0;
  for n : Number do
    undefine granted[n];
  endfor;
  for k : Key do
    undefine word[k];
    word[k].inserts := 0;
    word[k].retires := 0;
  endfor;
  for w : Way do
    word[w].valid := false;
  endfor;
  undefine update;
  update.valid := false;
  undefine release;
  release.valid := false;
  lastRead := LookupRead;
  for i : Id do
    undefine entry[i];
    entry[i].state := Free;
    queued[i] := false;
    undefine queueLine[i];
  endfor;
  for p : Parity do
    credit[p] := CreditCount;
    freeCount[p] := 0;
    undefine lastGrant[p];
  endfor;
  for i : Id do
    freeCount[i % 2] := freeCount[i % 2] + 1;
  endfor;
  for c : Channel do
    undefine insertPin[c];
    insertPin[c].valid := false;
  endfor;
  undefine retirePin;
  retirePin.valid := false;
  dropped := 0;
end;

-- core and L2, sampled at the clock edge

procedure Issue(kind : Kind; a : Line; b : Line; empty : boolean);
begin
  op[ops].kind := kind;
  op[ops].stage := C1;
  op[ops].completed := false;
  op[ops].evicts := 0;
  for l : Line do
    op[ops].mask[l] := !empty & (l = a | l = b);
    if op[ops].mask[l] then
      op[ops].lane[l].done := false;
      if kind = Scatter then
        op[ops].lane[l].offered := false;
        op[ops].lane[l].inserted := false;
        op[ops].lane[l].retired := false;
      endif;
    endif;
  endfor;
  if kind = Scatter & !empty then
    barrier := Raised;
  endif;
  ops := ops + 1;
end;

-- the micro-op port stays closed from a scatter's C1 until C2 has cleared the file
ruleset kind : Kind; a : Line; b : Line do
  rule "issue"
    kind != ClearGroup & RealOps() < OpLimit & At(C1) > OpLimit & barrier = Open & a <= b
  ==>
  begin
    Issue(kind, a, b, false);
  end;
endruleset;

rule "issue empty scatter"
  RealOps() < OpLimit & At(C1) > OpLimit & barrier = Open
==>
begin
  Issue(Scatter, 0, 0, true);
end;

-- inserts are taken only when counted
ruleset l : Line; c : Channel do
  rule "offer insert"
    !insertPin[c].valid
    & OldestScatterTo(true) <= OpLimit
    & op[OldestScatterTo(true)].mask[l]
    & !op[OldestScatterTo(true)].lane[l].offered
  ==>
  var s : Slot;
  begin
    s := OldestScatterTo(true);
    insertPin[c].valid := true;
    insertPin[c].slot := s;
    insertPin[c].line := l;
    insertPin[c].last := Unoffered(s) = 1;
    insertPin[c].refused := false;
    op[s].lane[l].offered := true;
    if Fault = 5 then
      op[s].lane[l].inserted := true;
    endif;
  end;
endruleset;

ruleset l : Line do
  rule "retire"
    !retirePin.valid
    & OldestScatterTo(false) <= OpLimit
    & op[OldestScatterTo(false)].mask[l]
    & !op[OldestScatterTo(false)].lane[l].retired
    & AllInserted(OldestScatterTo(false))
    & Head() >= OldestScatterTo(false)
  ==>
  begin
    op[OldestScatterTo(false)].lane[l].retired := true;
    retirePin.valid := true;
    retirePin.line := l;
  end;
endruleset;

ruleset i : Id do
  rule "fill"
    queued[i]
  ==>
  begin
    Fill(i);
  end;
endruleset;

-- one core clock cycle

rule "clock"
  true
==>
var writing : boolean;
    m1 : SlotCount;
    f2 : SlotCount;
    f1 : SlotCount;
    c2 : SlotCount;
    c1 : SlotCount;
    m1Free : boolean;
    f2Free : boolean;
    f1Free : boolean;
    c2Free : boolean;
    grantedNow : boolean;
    insertAsk : boolean;
    insertChannel : Channel;
    lookupAsk : boolean;
    lookupLine : Line;
    retireAsk : boolean;
    read : Set;
    file : File;
    fileCount : RecentFill;
    b : SlotCount;
    s : SlotCount;
begin
  read := word;
  file := recent;
  fileCount := recents;
  writing := update.valid;

  Complete();
  Request();

  if release.valid then
    Release(release.key, release.count);
    undefine release;
    release.valid := false;
  endif;

  if writing then
    Write();
    undefine update;
    update.valid := false;
  endif;

  -- M1
  m1 := At(M1);
  m1Free := true;
  grantedNow := false;
  if m1 <= OpLimit then
    if CanGrant(m1) then
      Grant(m1);
      grantedNow := true;
    else
      m1Free := false;
    endif;
  endif;
  if !grantedNow then
    for q : Parity do
      undefine lastGrant[q];
    endfor;
  endif;

  -- F2
  f2 := At(F2);
  f2Free := true;
  if f2 <= OpLimit then
    if m1Free then
      op[f2].stage := M1;
    else
      f2Free := false;
    endif;
  endif;

  -- F1, reading only sets with a pending scatter
  f1 := At(F1);
  if f1 <= OpLimit & !SetPending(read) then
    for l : Line do
      if op[f1].mask[l] then
        if op[f1].kind = Gather & op[f1].lane[l].fresh & !op[f1].lane[l].read then
          op[f1].lane[l].read := true;
        endif;
      endif;
    endfor;
  endif;

  -- bank read: inserts first, then lookups and retires in turn
  insertAsk := false;
  lookupAsk := false;
  retireAsk := false;
  if !writing then
    b := BarrierSlot();
    for c : Channel do
      if !insertAsk & insertPin[c].valid then
        if !insertPin[c].refused & barrier = Reached & insertPin[c].slot = b then
          insertAsk := true;
          insertChannel := c;
        endif;
      endif;
    endfor;
    if f1 <= OpLimit then
      if ReadsLeft(f1) > 1 | (ReadsLeft(f1) = 1 & f2Free) then
        for l : Line do
          if op[f1].mask[l] & !lookupAsk then
            if op[f1].lane[l].fresh & !op[f1].lane[l].read then
              lookupAsk := true;
              lookupLine := l;
            endif;
          endif;
        endfor;
      endif;
    endif;
    retireAsk := retirePin.valid;
  endif;

  if insertAsk then
    update.valid := true;
    update.kind := Insert;
    update.line := insertPin[insertChannel].line;
    update.channel := insertChannel;
    lastRead := UpdateRead;
  elsif lookupAsk & (!retireAsk | lastRead = UpdateRead) then
    Lookup(f1, lookupLine, read);
    lastRead := LookupRead;
  elsif retireAsk then
    update.valid := true;
    update.kind := Retire;
    update.line := retirePin.line;
    undefine update.channel;
    lastRead := UpdateRead;
  endif;

  f1Free := true;
  if f1 <= OpLimit then
    if ReadsLeft(f1) = 0 & f2Free then
      op[f1].stage := F2;
      if barrier = Raised & op[f1].kind = Scatter & HasLanes(f1) then
        barrier := Reached;
      endif;
    else
      f1Free := false;
    endif;
  endif;

  -- C2 and C1
  c2 := At(C2);
  c1 := At(C1);
  c2Free := c2 > OpLimit | f1Free;
  if c1 <= OpLimit & c2Free then
    Coalesce(c1, c2, file, fileCount);
  endif;
  if c2 <= OpLimit & f1Free then
    WriteRecent(c2);
    op[c2].stage := F1;
  endif;
  if c1 <= OpLimit & c2Free then
    op[c1].stage := C2;
  endif;

  -- file clear after the barrier
  if barrier = Done & At(C1) > OpLimit & At(C2) > OpLimit then
    op[ops].kind := ClearGroup;
    op[ops].stage := C2;
    op[ops].completed := true;
    op[ops].evicts := 0;
    for l : Line do
      op[ops].mask[l] := false;
    endfor;
    ops := ops + 1;
    while recents > 0 & Fault != 8 do
      Evict(ops - 1, 0);
    endwhile;
    barrier := Open;
  endif;

  Sweep();

  s := 0;
  while s < ops do
    if op[s].completed & op[s].stage = Past & (op[s].kind != Scatter | AllRetired(s)) then
      RemoveOp(s);
    else
      s := s + 1;
    endif;
  endwhile;
end;

-- properties

invariant "ownership: a lane carries a live entry of its own line"
  forall s : Slot do
    s < ops -> forall l : Line do
      (op[s].mask[l] & !isundefined(op[s].lane[l].id))
      -> (entry[op[s].lane[l].id].state != Free & entry[op[s].lane[l].id].line = l)
    endforall
  endforall;

invariant "ownership: a lane carries a live allocation number"
  forall s : Slot do
    s < ops -> forall l : Line do
      (op[s].mask[l] & !isundefined(op[s].lane[l].carry))
      -> (op[s].lane[l].carry = ById
          | exists t : Slot do
              t < ops & op[t].mask[l] & !isundefined(op[t].lane[l].fresh)
              & op[t].lane[l].fresh & op[t].lane[l].number = op[s].lane[l].number
            endexists
          | !isundefined(granted[op[s].lane[l].number]))
    endforall
  endforall;

invariant "ownership: the file and eviction records name live entries"
  forall i : Id do
    NamedSomewhere(i) -> entry[i].state != Free
  endforall;

invariant "ownership: a named entry is in the file or in an eviction record"
  forall i : Id do
    (entry[i].state != Free & entry[i].named) -> NamedSomewhere(i)
  endforall;

invariant "ownership: the file names entries of its lines"
  forall r : RecentIndex do
    (r < recents & recent[r].ref.carry = ById)
    -> entry[recent[r].ref.id].line = recent[r].line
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
      (t < s & s < ops & op[s].completed & IsMicroOp(s) & IsMicroOp(t)) -> op[t].completed
    endforall
  endforall;

invariant "order: a held entry waits on a pending counter or a release event"
  forall i : Id do
    (entry[i].state != Free & entry[i].held)
    -> ((release.valid & release.key = entry[i].key & release.count = entry[i].ticket)
        | ((entry[i].key = WayCount | word[entry[i].key].valid)
           & (entry[i].ticket + CountModulus - word[entry[i].key].retires) % CountModulus > 0
           & (entry[i].ticket + CountModulus - word[entry[i].key].retires) % CountModulus <= Pending(entry[i].key)))
  endforall;
