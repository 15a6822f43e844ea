-- Credit links of a partition

const
  IN_CREDITS  : 3;    -- row buffer pool entries, 64 in the design
  OUT_CREDITS : 3;    -- entries of the next receiver, 64 in the design
  BEATS       : 4;    -- beats the column-scan unit sends after each reset
  ROWS        : 4;
  RESETS      : 1;    -- core resets in mid-traffic, after the power-on reset

type
  BeatId    : 0..BEATS-1;
  RowCount  : 0..ROWS;
  InCount   : 0..IN_CREDITS;
  OutCount  : 0..OUT_CREDITS;
  Survivors : array [BeatId] of RowCount;

  PartitionState : enum { PartReset, PartClearing, PartAnnouncing, PartRunning };
  ReceiverState  : enum { RecvReset, RecvAnnouncing, RecvRunning };

  Slot : record
    valid : boolean;
    id    : BeatId;
  end;

  OutSlot : record
    valid : boolean;
    rows  : Survivors;
  end;

var
  -- resets
  coreReset     : boolean;    -- core_rst_n asserted
  internalReset : boolean;    -- the top's synchronized reset, released later
  resetsLeft    : 0..RESETS;

  -- column-scan unit
  senderReset   : boolean;
  senderCredits : InCount;
  senderNext    : 0..BEATS;

  -- north spine station
  stationRow     : Slot;
  stationCredits : InCount;   -- rin_credit pulses in the station and its wires

  -- partition input
  partState : PartitionState;
  owedIn    : InCount;        -- rin_credit pulses still to be sent
  p0        : Slot;
  pool      : array [0..IN_CREDITS-1] of BeatId;
  poolCount : InCount;
  head      : Slot;
  p1        : Slot;

  -- partition issue and compactor
  nextCredits  : OutCount;
  pipe         : array [0..OUT_CREDITS-1] of BeatId;
  pipeCount    : OutCount;
  held         : Survivors;
  heldRows     : 0..ROWS-1;
  reservations : OutCount;    -- reservations held by the compactor
  p10          : OutSlot;
  returnCredits : OutCount;   -- rout_credit pulses in the south station

  -- next receiver (aggregation unit)
  recvState   : ReceiverState;
  owedOut     : OutCount;
  recvBuffered : OutCount;

  -- scoreboard
  expected : array [BeatId] of RowCount;
  received : Survivors;


-- Slot functions

procedure ClearSlot(var s : Slot);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearOut(var s : OutSlot);
begin
  undefine s;
  s.valid := false;
end;

function NoRows() : Survivors;
var r : Survivors;
begin
  for i : BeatId do r[i] := 0; endfor;
  return r;
end;


-- Core reset

procedure ResetAll();
begin
  coreReset := true;
  internalReset := true;

  senderReset := true;
  senderCredits := 0;
  senderNext := 0;

  ClearSlot(stationRow);
  stationCredits := 0;

  partState := PartReset;
  owedIn := 0;
  ClearSlot(p0);
  undefine pool;
  poolCount := 0;
  ClearSlot(head);
  ClearSlot(p1);
  nextCredits := 0;
  undefine pipe;
  pipeCount := 0;
  held := NoRows();
  heldRows := 0;
  reservations := 0;
  ClearOut(p10);
  returnCredits := 0;

  recvState := RecvReset;
  owedOut := 0;
  recvBuffered := 0;

  undefine expected;
  received := NoRows();
end;

startstate "power on"
begin
  resetsLeft := RESETS;
  ResetAll();
end;

rule "core reset in mid-traffic"
  resetsLeft > 0 & !coreReset
==>
begin
  resetsLeft := resetsLeft - 1;
  ResetAll();
end;

-- Release core_rst_n at the column-scan and aggregation units
rule "core_rst_n released"
  coreReset
==>
begin
  coreReset := false;
  senderReset := false;
  recvState := RecvAnnouncing;
  owedOut := OUT_CREDITS;
end;

-- Release the internal reset after its synchronizer and the APB hold
rule "internal reset released"
  !coreReset & internalReset
==>
begin
  internalReset := false;
  partState := PartClearing;
end;

-- The 256-cycle clear ends long after the column-scan unit leaves reset.
rule "partition table clear done"
  partState = PartClearing & !senderReset
==>
begin
  partState := PartAnnouncing;
  owedIn := IN_CREDITS;
end;


-- Credit return to the column-scan unit

-- Send one pulse a cycle from announcements and issued beats alike
rule "partition sends rin_credit"
  owedIn > 0
==>
begin
  assert stationCredits < IN_CREDITS "rin_credit beyond the pool size";
  stationCredits := stationCredits + 1;
  owedIn := owedIn - 1;
  if partState = PartAnnouncing & owedIn = 0 then
    partState := PartRunning;
  endif;
end;

rule "station delivers rin_credit"
  stationCredits > 0
==>
begin
  if senderReset then
    error "rin_credit reached the column-scan unit in reset";
  endif;
  assert senderCredits < IN_CREDITS "column-scan unit credits overflow";
  senderCredits := senderCredits + 1;
  stationCredits := stationCredits - 1;
end;


-- Row path into the partition

rule "column-scan unit sends a beat"
  !senderReset & senderCredits > 0 & senderNext < BEATS & !stationRow.valid
==>
begin
  if internalReset then
    error "beat sent into a station in reset";
  endif;
  stationRow.valid := true;
  stationRow.id := senderNext;
  senderNext := senderNext + 1;
  senderCredits := senderCredits - 1;
end;

rule "station delivers a beat"
  stationRow.valid & !p0.valid
==>
begin
  if partState = PartReset | partState = PartClearing then
    error "beat reached a partition in reset or clear";
  endif;
  p0 := stationRow;
  ClearSlot(stationRow);
end;

procedure Park(id : BeatId);
begin
  assert poolCount < IN_CREDITS "row buffer pool overflow";
  pool[poolCount] := id;
  poolCount := poolCount + 1;
end;

-- Bypass into P1, or park while P1 is busy or takes an aged head
ruleset bypass : boolean do
  rule "beat arrives at the partition"
    p0.valid & (bypass ? !p1.valid : (p1.valid | head.valid))
  ==>
  begin
    if bypass then
      p1 := p0;
    else
      if !p1.valid then
        p1 := head;
        ClearSlot(head);
      endif;
      Park(p0.id);
    endif;
    ClearSlot(p0);
  end;
end;

rule "head refilled from the pool"
  !head.valid & poolCount > 0
==>
begin
  head.valid := true;
  head.id := pool[0];
  for i := 0 to IN_CREDITS - 2 do
    if i + 1 < poolCount then
      pool[i] := pool[i + 1];
    endif;
  endfor;
  poolCount := poolCount - 1;
  undefine pool[poolCount];
end;

rule "P1 takes the head"
  !p1.valid & head.valid
==>
begin
  p1 := head;
  ClearSlot(head);
end;

-- Reserve one credit of the next receiver and return one rin_credit
rule "beat moves from P1 to P2"
  p1.valid & nextCredits > 0
==>
begin
  assert pipeCount < OUT_CREDITS "more beats in P2 to P8 than credits";
  pipe[pipeCount] := p1.id;
  pipeCount := pipeCount + 1;
  nextCredits := nextCredits - 1;
  ClearSlot(p1);
  assert owedIn < IN_CREDITS "rin_credit owed beyond the pool size";
  owedIn := owedIn + 1;
end;


-- Compactor at P9

procedure Refund();
begin
  assert nextCredits < OUT_CREDITS "refund beyond the next receiver's credits";
  nextCredits := nextCredits + 1;
end;

procedure Emit(rows : Survivors);
begin
  assert !p10.valid "two beats leave P9 in one cycle";
  assert reservations = 1 "a leaving beat carries no reservation";
  reservations := reservations - 1;
  p10.valid := true;
  p10.rows := rows;
end;

-- Settle the arriving beat, and flush in the same cycle if due
ruleset survivors : RowCount; flush : boolean do
  rule "beat reaches the compactor"
    pipeCount > 0 & !p10.valid
  ==>
  var
    id    : BeatId;
    total : 0..2*ROWS;
    take  : RowCount;
    full  : Survivors;
  begin
    id := pipe[0];
    for i := 0 to OUT_CREDITS - 2 do
      if i + 1 < pipeCount then
        pipe[i] := pipe[i + 1];
      endif;
    endfor;
    pipeCount := pipeCount - 1;
    undefine pipe[pipeCount];

    assert isundefined(expected[id]) "beat reached P9 twice";
    expected[id] := survivors;
    total := heldRows + survivors;

    if survivors = 0 then
      Refund();
    elsif heldRows = 0 then
      reservations := reservations + 1;
      held[id] := survivors;
      heldRows := survivors % ROWS;
      if survivors = ROWS then
        Emit(held);
        held := NoRows();
      endif;
    elsif total <= ROWS then
      Refund();
      held[id] := held[id] + survivors;
      heldRows := total % ROWS;
      if total = ROWS then
        Emit(held);
        held := NoRows();
      endif;
    else
      -- Fill a full beat from the held rows first, and keep the rest with this beat's reservation
      take := ROWS - heldRows;
      full := held;
      full[id] := full[id] + take;
      Emit(full);
      held := NoRows();
      held[id] := survivors - take;
      heldRows := total - ROWS;
      reservations := reservations + 1;
    endif;

    if flush & heldRows > 0 & !p10.valid then
      Emit(held);
      held := NoRows();
      heldRows := 0;
    endif;
  end;
end;

rule "compactor flushes a partial beat"
  heldRows > 0 & !p10.valid
==>
begin
  Emit(held);
  held := NoRows();
  heldRows := 0;
end;


-- Next receiver

rule "beat reaches the next receiver"
  p10.valid
==>
begin
  if recvState = RecvReset then
    error "beat reached the next receiver in reset";
  endif;
  assert recvBuffered < OUT_CREDITS "next receiver overflow";
  recvBuffered := recvBuffered + 1;
  for i : BeatId do
    if p10.rows[i] > 0 then
      assert !isundefined(expected[i]) "rows of a beat that never reached P9";
      assert received[i] + p10.rows[i] <= expected[i] "rows duplicated";
      received[i] := received[i] + p10.rows[i];
    endif;
  endfor;
  ClearOut(p10);
end;

rule "next receiver drains a beat"
  recvState != RecvReset & recvBuffered > 0
==>
begin
  recvBuffered := recvBuffered - 1;
  assert owedOut < OUT_CREDITS "rout_credit owed beyond the receiver size";
  owedOut := owedOut + 1;
end;

-- Hold the pulses until rout_link_up, which rises after the internal reset ends
rule "next receiver sends rout_credit"
  owedOut > 0 & !internalReset
==>
begin
  if internalReset then
    error "rout_credit reached the south station in reset";
  endif;
  assert returnCredits < OUT_CREDITS "rout_credit beyond the receiver size";
  returnCredits := returnCredits + 1;
  owedOut := owedOut - 1;
  if recvState = RecvAnnouncing & owedOut = 0 then
    recvState := RecvRunning;
  endif;
end;

rule "station delivers rout_credit"
  returnCredits > 0
==>
begin
  assert nextCredits < OUT_CREDITS "next receiver credits overflow";
  nextCredits := nextCredits + 1;
  returnCredits := returnCredits - 1;
end;


-- End of a run

function Drained() : boolean;
begin
  return !coreReset & !internalReset
       & partState = PartRunning & recvState = RecvRunning
       & senderNext = BEATS & !stationRow.valid & !p0.valid
       & poolCount = 0 & !head.valid & !p1.valid
       & pipeCount = 0 & heldRows = 0 & !p10.valid & recvBuffered = 0
       & owedIn = 0 & stationCredits = 0 & owedOut = 0 & returnCredits = 0;
end;

rule "run complete"
  Drained()
==>
begin
end;


-- Properties

invariant "rin credits conserved"
  (!senderReset & !internalReset) ->
    senderCredits + stationCredits + owedIn
    + (stationRow.valid ? 1 : 0) + (p0.valid ? 1 : 0)
    + poolCount + (head.valid ? 1 : 0) + (p1.valid ? 1 : 0)
    + (partState = PartClearing ? IN_CREDITS : 0)
    = IN_CREDITS;

invariant "rout credits conserved"
  (recvState != RecvReset & !internalReset) ->
    nextCredits + pipeCount + reservations + (p10.valid ? 1 : 0)
    + recvBuffered + owedOut + returnCredits
    = OUT_CREDITS;

invariant "compactor holds at most one reservation"
  reservations <= 1 & ((reservations = 1) = (heldRows > 0));

invariant "every beat reaches P9 and every survivor arrives"
  Drained() ->
    forall i : BeatId do
      !isundefined(expected[i]) & received[i] = expected[i]
    endforall;

liveness "backlog drains"
  Drained();
