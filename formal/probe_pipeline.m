-- Probe pipeline of a partition

const
  LANES       : 2;
  BANKS       : 2;
  BANK_CODES  : 4;            -- BANKS ** LANES
  POOL        : 3;            -- pool entries, equal to the sender's credits
  AGE_LIMIT   : 2;
  NEXT_CREDITS : 4;           -- credits of the next receiver
  WORDS       : 2;            -- longest load in data words
  SEQS        : 8;            -- more than P1 to P8 can hold
  DRAIN_BOUND : 3 * LANES + 1;

type
  Lane    : 0..LANES-1;
  Bank    : 0..BANKS-1;
  Seq     : 0..SEQS-1;        -- place in issue order, 0 is the oldest
  Age     : 0..AGE_LIMIT;
  Banks   : array [Lane] of Bank;
  LaneSet : array [Lane] of boolean;

  Parked : record
    valid : boolean;
    banks : Banks;
    age   : Age;
  end;

  Beat : record
    valid : boolean;
    seq   : Seq;
    banks : Banks;
  end;

  Tail : record
    valid : boolean;
    seq   : Seq;
  end;

  Result : record
    valid : boolean;
    seq   : Seq;
    stale : boolean;            -- read the table before the last load
  end;

  Results   : array [Lane] of Result;
  LoadState : enum { LoadIdle, LoadDrain, LoadWrite };

var
  -- sender and port
  senderCredits : 0..POOL;
  creditPulse   : boolean;    -- rin_credit, counted by the sender next cycle
  p0            : Parked;

  -- pool and head
  pool        : array [0..POOL-1] of Parked;
  poolCount   : 0..POOL;
  readPending : boolean;
  readData    : Parked;
  head        : Parked;

  -- P1 to P8
  p1, p2, p3, p4 : Beat;
  pending        : LaneSet;
  p5, p6, p7, p8 : Tail;
  result5, result6, result7 : Results;
  laneResult     : Results;   -- per-lane result registers in front of P8
  nextSeq        : Seq;

  -- next receiver
  nextCredits : 0..NEXT_CREDITS;
  outstanding : 0..NEXT_CREDITS;

  -- table load
  loadState   : LoadState;
  wordsLeft   : 0..WORDS;
  broadcast   : boolean;
  drainCycles : 0..DRAIN_BOUND;


-- Register functions

procedure ClearBeat(var b : Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearTail(var b : Tail);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearParked(var b : Parked);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearResults(var r : Results);
begin
  undefine r;
  for l : Lane do r[l].valid := false; endfor;
end;

function Decode(code : 0..BANK_CODES-1) : Banks;
var
  banks : Banks;
  rest  : 0..BANK_CODES-1;
begin
  rest := code;
  for l : Lane do
    banks[l] := rest % BANKS;
    rest := rest / BANKS;
  endfor;
  return banks;
end;

function Older(b : Parked) : Parked;
var r : Parked;
begin
  r := b;
  if r.valid & r.age < AGE_LIMIT then r.age := r.age + 1; endif;
  return r;
end;

function Occupied(valid : boolean) : 0..1;
begin
  return valid ? 1 : 0;
end;

procedure Renumber(var r : Results);
begin
  for l : Lane do
    if r[l].valid then r[l].seq := r[l].seq - 1; endif;
  endfor;
end;

procedure MarkStale(var r : Results);
begin
  for l : Lane do
    if r[l].valid then r[l].stale := true; endif;
  endfor;
end;


startstate "after reset"
begin
  senderCredits := POOL;
  creditPulse := false;
  ClearParked(p0);

  undefine pool;
  poolCount := 0;
  readPending := false;
  ClearParked(readData);
  ClearParked(head);

  ClearBeat(p1); ClearBeat(p2); ClearBeat(p3); ClearBeat(p4);
  undefine pending;
  ClearTail(p5); ClearTail(p6); ClearTail(p7); ClearTail(p8);
  ClearResults(result5); ClearResults(result6); ClearResults(result7);
  ClearResults(laneResult);
  nextSeq := 0;

  nextCredits := NEXT_CREDITS;
  outstanding := 0;

  loadState := LoadIdle;
  wordsLeft := 0;
  broadcast := false;
  drainCycles := 0;
end;


-- Step one core_clk cycle. send codes the banks of an arriving beat, and header
-- the word count of a load and whether it goes to all partitions. During a load
-- to all partitions no partition moves a beat from P1 to P2, so the next
-- receiver returns no credit until the load ends.
ruleset send : 0..BANK_CODES; header : 0..2*(WORDS+1); credit : boolean; dropped : boolean do
rule "cycle"
  (send > 0 -> senderCredits > 0)
  & (header > 0 -> loadState = LoadIdle)
  & (credit -> outstanding > 0 & !(loadState != LoadIdle & broadcast))
  & (dropped -> p8.valid)
==>
var
  issued     : LaneSet;
  claimed    : array [Bank] of boolean;
  finished   : boolean;
  stall      : boolean;
  drained    : boolean;
  writing    : boolean;
  open       : boolean;
  advance    : boolean;
  canTake    : boolean;
  arrival    : boolean;
  poolWrite  : boolean;
  headTaken  : boolean;
  read       : boolean;
  taken      : Parked;
  incoming   : Parked;
begin
  -- arbitrate at P4, lowest pending lane first for each bank
  finished := true;
  for b : Bank do claimed[b] := false; endfor;
  for l : Lane do
    issued[l] := false;
    if p4.valid then
      if pending[l] then
        if !claimed[p4.banks[l]] then
          claimed[p4.banks[l]] := true;
          issued[l] := true;
        else
          finished := false;
        endif;
      endif;
    endif;
  endfor;
  stall := p4.valid & !finished;

  -- sample the load window before anything moves
  drained := !p2.valid & !p3.valid & !p4.valid & !p5.valid;
  writing := loadState = LoadWrite | (loadState = LoadDrain & drained & wordsLeft > 0);
  open := loadState = LoadIdle & header = 0;
  advance := p1.valid & !stall & open & nextCredits > 0;

  for l : Lane do
    if issued[l] then
      assert !writing "probe read in a table write cycle";
    endif;
  endfor;

  -- append at P8
  if p8.valid then
    assert p8.seq = 0 "beat left P8 out of order";
    for l : Lane do
      assert laneResult[l].valid & laneResult[l].seq = p8.seq "lane result missing at P8";
      assert laneResult[l].stale = laneResult[0].stale "beat probed two table versions";
    endfor;
    if dropped then
      assert nextCredits < NEXT_CREDITS "refund beyond the next receiver's credits";
      nextCredits := nextCredits + 1;
    else
      outstanding := outstanding + 1;
    endif;
    ClearResults(laneResult);

    -- renumber the beats behind it
    if p1.valid then p1.seq := p1.seq - 1; endif;
    if p2.valid then p2.seq := p2.seq - 1; endif;
    if p3.valid then p3.seq := p3.seq - 1; endif;
    if p4.valid then p4.seq := p4.seq - 1; endif;
    if p5.valid then p5.seq := p5.seq - 1; endif;
    if p6.valid then p6.seq := p6.seq - 1; endif;
    if p7.valid then p7.seq := p7.seq - 1; endif;
    Renumber(result5); Renumber(result6); Renumber(result7);
    nextSeq := nextSeq - 1;
  endif;

  -- collect lane results issued in earlier replay cycles
  for l : Lane do
    if result7[l].valid then
      assert !laneResult[l].valid "lane result overwritten";
      laneResult[l] := result7[l];
    endif;
  endfor;

  -- shift P5 to P8, which never stall
  p8 := p7;
  p7 := p6;
  p6 := p5;
  result7 := result6;
  result6 := result5;
  ClearResults(result5);
  for l : Lane do
    if issued[l] then
      result5[l].valid := true;
      result5[l].seq := p4.seq;
      result5[l].stale := false;
    endif;
  endfor;
  if p4.valid & finished then
    p5.valid := true;
    p5.seq := p4.seq;
  else
    ClearTail(p5);
  endif;

  -- move P1 to P4 together, or hold them while P4 replays
  if stall then
    for l : Lane do
      pending[l] := pending[l] & !issued[l];
    endfor;
  else
    p4 := p3;
    if p4.valid then
      for l : Lane do pending[l] := true; endfor;
    else
      undefine pending;
    endif;
    p3 := p2;
    if advance then
      p2 := p1;
      nextCredits := nextCredits - 1;
    else
      ClearBeat(p2);
    endif;
  endif;

  -- choose what P1 takes: aged head, bypass, or head
  arrival := p0.valid;
  canTake := !p1.valid | advance;
  poolWrite := false;
  headTaken := false;
  ClearParked(taken);
  if canTake & head.valid & head.age >= AGE_LIMIT then
    taken := head;
    headTaken := true;
    poolWrite := arrival;
  elsif arrival & canTake then
    taken := p0;
  elsif arrival then
    poolWrite := true;
  elsif canTake & head.valid then
    taken := head;
    headTaken := true;
  endif;

  if taken.valid then
    p1.valid := true;
    p1.seq := nextSeq;
    p1.banks := taken.banks;
    nextSeq := (nextSeq + 1) % SEQS;
  elsif advance then
    ClearBeat(p1);
  endif;

  -- refill the head only in a cycle without a pool write
  read := !poolWrite & !readPending & poolCount > 0 & (!head.valid | headTaken);
  assert !(read & poolWrite) "pool macro read and written in one cycle";

  if headTaken then
    ClearParked(head);
  endif;
  head := Older(head);
  if readPending then
    assert !head.valid "head overwritten by a pool read";
    head := Older(readData);
  endif;

  readPending := read;
  if read then
    readData := Older(pool[0]);
    for i := 0 to POOL - 2 do
      if i + 1 < poolCount then
        pool[i] := pool[i + 1];
      endif;
    endfor;
    poolCount := poolCount - 1;
    undefine pool[poolCount];
  else
    ClearParked(readData);
  endif;
  for i := 0 to POOL - 1 do
    if i < poolCount then
      pool[i] := Older(pool[i]);
    endif;
  endfor;
  if poolWrite then
    assert poolCount < POOL "row buffer pool overflow";
    incoming := p0;
    incoming.age := 0;
    pool[poolCount] := incoming;
    poolCount := poolCount + 1;
  endif;

  -- sender: count rin_credit, then send
  if creditPulse then
    assert senderCredits < POOL "sender credits overflow";
    senderCredits := senderCredits + 1;
  endif;
  creditPulse := advance;
  if send > 0 then
    senderCredits := senderCredits - 1;
    p0.valid := true;
    p0.banks := Decode(send - 1);
    p0.age := 0;
  else
    ClearParked(p0);
  endif;

  -- next receiver returns a credit
  if credit then
    assert nextCredits < NEXT_CREDITS "next receiver credits overflow";
    nextCredits := nextCredits + 1;
    outstanding := outstanding - 1;
  endif;

  -- run the load window
  switch loadState
  case LoadIdle:
    if header > 0 then
      loadState := LoadDrain;
      wordsLeft := (header - 1) % (WORDS + 1);
      broadcast := header > WORDS + 1;
      drainCycles := 1;
    endif;
  case LoadDrain:
    if !drained then
      assert drainCycles < DRAIN_BOUND "P2 to P5 not empty within the drain bound";
      drainCycles := drainCycles + 1;
    elsif wordsLeft = 0 then
      loadState := LoadIdle;
    else
      MarkStale(result5); MarkStale(result6); MarkStale(result7);
      MarkStale(laneResult);
      wordsLeft := wordsLeft - 1;
      loadState := wordsLeft = 0 ? LoadIdle : LoadWrite;
    endif;
  case LoadWrite:
    wordsLeft := wordsLeft - 1;
    if wordsLeft = 0 then
      loadState := LoadIdle;
    endif;
  endswitch;
  if loadState = LoadIdle then
    wordsLeft := 0;
    broadcast := false;
    drainCycles := 0;
  endif;
end;
end;


-- Properties

invariant "rin credits conserved"
  senderCredits + (creditPulse ? 1 : 0) + (p0.valid ? 1 : 0) + poolCount
  + (readPending ? 1 : 0) + (head.valid ? 1 : 0) + Occupied(p1.valid)
  = POOL;

invariant "next receiver credits conserved"
  nextCredits + outstanding
  + Occupied(p2.valid) + Occupied(p3.valid) + Occupied(p4.valid)
  + Occupied(p5.valid) + Occupied(p6.valid) + Occupied(p7.valid)
  + Occupied(p8.valid)
  = NEXT_CREDITS;

liveness "pipeline drains and the load ends"
  loadState = LoadIdle & !p0.valid & poolCount = 0 & !readPending & !head.valid
  & !p1.valid & !p2.valid & !p3.valid & !p4.valid
  & !p5.valid & !p6.valid & !p7.valid & !p8.valid;
