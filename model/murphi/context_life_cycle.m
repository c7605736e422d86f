-- Context life cycle

const
  WAYS: 2;
  KEYS: 2;
  FRAGMENTS: 5;
  UNITS: 2;
  QUEUE_DEPTH: 2;
  CHANNEL_DEPTH: 2;
  EVENT_DEPTH: 1;

type
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  fragment_t: 0..FRAGMENTS-1;
  unit_t: 0..UNITS-1;
  slot_t: 0..QUEUE_DEPTH-1;

  way_state_t: enum { WAY_FREE, WAY_ALLOCATED, WAY_RELEASING };
  row_state_t: enum { ROW_FREE, ROW_OPEN, ROW_COMPLETE, ROW_SLOW };
  kind_t: enum { KIND_FRAGMENT, KIND_RELEASE, KIND_PASS };
  fate_t: enum { FATE_WAITING, FATE_IN_FLIGHT, FATE_STORED, FATE_COMPLETED, FATE_SLOW, FATE_RESOLVED };

  message_t: record
    kind: kind_t;
    way: way_t;
    generation: boolean;
    new: boolean;
    slow: boolean;
    fragment: fragment_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [slot_t] of message_t;
  end;

  way_record_t: record
    state: way_state_t;
    key: key_t;
    generation: boolean;
    slow: boolean;
    releases: 0..2;
  end;

  row_t: record
    state: row_state_t;
    generation: boolean;
    owner: key_t;
    covered: array [unit_t] of boolean;
    total_known: boolean;
    readout: 0..UNITS;
    release_absorbed: boolean;
  end;

  bank_t: record
    row: row_t;
    commands: queue_t;
    channel: 0..CHANNEL_DEPTH;
    events: 0..EVENT_DEPTH;
    datagram_open: boolean;
  end;

var
  ways: array [way_t] of way_record_t;
  results: queue_t;
  banks: array [way_t] of bank_t;
  fate: array [fragment_t] of fate_t;
  stored_in: array [fragment_t] of way_t;

-- Fragment table: key 0 sends units 0 and 1 and a duplicate of unit 0, key 1 sends units 0 and 1
function FragmentKey(f: fragment_t): key_t;
begin
  if f <= 2 then return 0; endif;
  return 1;
end;

function FragmentUnit(f: fragment_t): unit_t;
begin
  if f = 1 | f = 4 then return 1; endif;
  return 0;
end;

function FragmentLast(f: fragment_t): boolean;
begin
  return f = 1 | f = 4;
end;

-- Queues
procedure Push(var q: queue_t; m: message_t);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: queue_t);
begin
  assert q.count > 0 "queue underflow";
  for i: slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure SendFragment(w: way_t; new: boolean; slow: boolean; f: fragment_t);
var m: message_t;
begin
  m.kind := KIND_FRAGMENT;
  m.way := w;
  m.generation := ways[w].generation;
  m.new := new;
  m.slow := slow;
  m.fragment := f;
  Push(results, m);
end;

procedure SendRelease(w: way_t);
var m: message_t;
begin
  undefine m;
  m.kind := KIND_RELEASE;
  m.way := w;
  m.generation := ways[w].generation;
  Push(results, m);
  ways[w].state := WAY_RELEASING;
  ways[w].releases := ways[w].releases + 1;
  assert ways[w].releases = 1 "context released twice";
end;

procedure SendPass(w: way_t; f: fragment_t);
var m: message_t;
begin
  undefine m;
  m.kind := KIND_PASS;
  m.way := w;
  m.fragment := f;
  Push(results, m);
end;

-- Lookup classification
function HitWay(f: fragment_t): way_t;
begin
  for w: way_t do
    if ways[w].state != WAY_FREE & ways[w].key = FragmentKey(f) then
      return w;
    endif;
  endfor;
  error "no hit";
end;

function Hits(f: fragment_t): boolean;
begin
  return exists w: way_t do ways[w].state != WAY_FREE & ways[w].key = FragmentKey(f) endexists;
end;

function AnyFree(): boolean;
begin
  return exists w: way_t do ways[w].state = WAY_FREE endexists;
end;

function AnyAllocated(): boolean;
begin
  return exists w: way_t do ways[w].state = WAY_ALLOCATED endexists;
end;

-- Lookup of one fragment. The choice picks the free way that the allocator takes, or the
-- victim of a full set. Oversize is known at lookup and applies only to a last fragment.
ruleset f: fragment_t; choice: way_t; oversize: boolean do
  rule "lookup"
    fate[f] = FATE_WAITING
    & (oversize -> FragmentLast(f))
    & (Hits(f) -> (choice = 0 & results.count < QUEUE_DEPTH))
    & (!Hits(f) & AnyFree() -> (ways[choice].state = WAY_FREE & results.count < QUEUE_DEPTH))
    & (!Hits(f) & !AnyFree() & AnyAllocated() -> (ways[choice].state = WAY_ALLOCATED & results.count + 2 <= QUEUE_DEPTH))
    & (!Hits(f) & !AnyFree() & !AnyAllocated() -> (choice = 0 & results.count < QUEUE_DEPTH))
  ==>
  var w: way_t;
  begin
    fate[f] := FATE_IN_FLIGHT;
    if Hits(f) then
      w := HitWay(f);
      if ways[w].state = WAY_ALLOCATED & oversize then
        ways[w].slow := true;
      endif;
      SendFragment(w, false, ways[w].slow | ways[w].state = WAY_RELEASING, f);
    elsif AnyFree() then
      ways[choice].state := WAY_ALLOCATED;
      ways[choice].key := FragmentKey(f);
      ways[choice].generation := !ways[choice].generation;
      ways[choice].slow := oversize;
      ways[choice].releases := 0;
      SendFragment(choice, true, oversize, f);
    elsif AnyAllocated() then
      SendRelease(choice);
      SendPass(choice, f);
    else
      SendPass(choice, f);
    endif;
  endrule;
endruleset;

-- Ager proposes a timeout release
ruleset w: way_t do
  rule "ager releases"
    ways[w].state = WAY_ALLOCATED & results.count < QUEUE_DEPTH
  ==>
  begin
    SendRelease(w);
  endrule;
endruleset;

-- Context takes a bank report
ruleset w: way_t do
  rule "context takes event"
    banks[w].events > 0
  ==>
  begin
    assert ways[w].state != WAY_FREE "event for a free way";
    assert banks[w].row.state = ROW_FREE "way freed while its bank row is live";
    banks[w].events := banks[w].events - 1;
    ways[w].state := WAY_FREE;
    undefine ways[w].key;
    undefine ways[w].slow;
    undefine ways[w].releases;
  endrule;
endruleset;

-- Steer one result into its bank stream
rule "steer"
  results.count > 0 & banks[results.entry[0].way].commands.count < QUEUE_DEPTH
==>
begin
  Push(banks[results.entry[0].way].commands, results.entry[0]);
  Pop(results);
endrule;

-- Egress takes a beat from a channel
ruleset w: way_t do
  rule "egress"
    banks[w].channel > 0
  ==>
  begin
    banks[w].channel := banks[w].channel - 1;
  endrule;
endruleset;

-- Bank output helpers
procedure EmitSlow(w: way_t);
begin
  assert !banks[w].datagram_open "slow fragment inside a datagram on its channel";
  assert banks[w].channel < CHANNEL_DEPTH "channel overflow";
  banks[w].channel := banks[w].channel + 1;
end;

function StoredAny(w: way_t): boolean;
begin
  return exists u: unit_t do banks[w].row.covered[u] endexists;
end;

procedure Flush(w: way_t);
begin
  if StoredAny(w) then
    EmitSlow(w);
  endif;
  for g: fragment_t do
    if fate[g] = FATE_STORED & stored_in[g] = w then
      fate[g] := FATE_SLOW;
      undefine stored_in[g];
    endif;
  endfor;
  for u: unit_t do
    banks[w].row.covered[u] := false;
  endfor;
end;

procedure ClearRow(w: way_t);
var g: boolean;
begin
  g := banks[w].row.generation;
  undefine banks[w].row;
  banks[w].row.state := ROW_FREE;
  banks[w].row.generation := g;
end;

procedure ReportEvent(w: way_t);
begin
  assert banks[w].events < EVENT_DEPTH "event overflow";
  banks[w].events := banks[w].events + 1;
end;

-- Slots that a command needs on the channel and in the event queue
function ChannelNeed(w: way_t; noroom: boolean): 0..2;
var m: message_t;
var need: 0..2;
begin
  m := banks[w].commands.entry[0];
  need := 0;
  switch m.kind
  case KIND_PASS:
    need := 1;
  case KIND_RELEASE:
    if banks[w].row.state = ROW_OPEN & StoredAny(w) then
      need := 1;
    endif;
  case KIND_FRAGMENT:
    if m.new then
      if m.slow | noroom then need := 1; endif;
    elsif banks[w].row.state = ROW_OPEN & (m.slow | noroom) then
      need := 1;
      if StoredAny(w) then need := 2; endif;
    elsif banks[w].row.state = ROW_SLOW | banks[w].row.state = ROW_FREE then
      need := 1;
    endif;
  endswitch;
  return need;
end;

function EventNeed(w: way_t): 0..1;
var m: message_t;
begin
  m := banks[w].commands.entry[0];
  if m.kind = KIND_RELEASE & (banks[w].row.state = ROW_OPEN | banks[w].row.state = ROW_SLOW) then
    return 1;
  endif;
  return 0;
end;

-- Bank takes the head of its command stream. A store may find no free page. A command that
-- sends beats waits until a readout under way has queued its last beat, so that the beats
-- of one datagram stay together on the channel.
ruleset w: way_t; noroom: boolean do
  rule "bank takes command"
    banks[w].commands.count > 0
    & (noroom -> (banks[w].commands.entry[0].kind = KIND_FRAGMENT & !banks[w].commands.entry[0].slow
                  & (banks[w].commands.entry[0].new | banks[w].row.state = ROW_OPEN)))
    & banks[w].channel + ChannelNeed(w, noroom) <= CHANNEL_DEPTH
    & (ChannelNeed(w, noroom) > 0 -> !(banks[w].row.state = ROW_COMPLETE & banks[w].row.readout < UNITS))
    & banks[w].events + EventNeed(w) <= EVENT_DEPTH
  ==>
  var m: message_t;
  var f: fragment_t;
  begin
    m := banks[w].commands.entry[0];
    Pop(banks[w].commands);
    alias row: banks[w].row do

    switch m.kind
    case KIND_PASS:
      EmitSlow(w);
      fate[m.fragment] := FATE_SLOW;

    case KIND_RELEASE:
      if m.generation != row.generation then
        error "stale release reached a bank";
      endif;

      -- A release that the ager sent before the completion report reached it finds the row
      -- already read out. Absorb it, because the completion report has freed the way.
      switch row.state
      case ROW_FREE:
      case ROW_OPEN:
        Flush(w);
        ClearRow(w);
        ReportEvent(w);
      case ROW_SLOW:
        ClearRow(w);
        ReportEvent(w);
      case ROW_COMPLETE:
        assert !row.release_absorbed "second release during readout";
        row.release_absorbed := true;
      endswitch;

    case KIND_FRAGMENT:
      f := m.fragment;
      if m.new then
        assert row.state = ROW_FREE "new datagram over a live row";
        row.state := ROW_OPEN;
        row.generation := m.generation;
        row.owner := FragmentKey(f);
        for u: unit_t do row.covered[u] := false; endfor;
        row.total_known := false;
        row.release_absorbed := false;
      elsif m.generation != row.generation then
        error "stale command reached a bank";
      endif;

      if row.state = ROW_OPEN & (m.slow | noroom) then
        Flush(w);
        row.state := ROW_SLOW;
        EmitSlow(w);
        fate[f] := FATE_SLOW;
      elsif row.state = ROW_OPEN then
        assert row.owner = FragmentKey(f) "beat stored into another datagram";
        if row.covered[FragmentUnit(f)] then
          fate[f] := FATE_RESOLVED;
        else
          row.covered[FragmentUnit(f)] := true;
          fate[f] := FATE_STORED;
          stored_in[f] := w;
        endif;
        if FragmentLast(f) then
          row.total_known := true;
        endif;
        if row.total_known & forall u: unit_t do row.covered[u] endforall then
          row.state := ROW_COMPLETE;
          row.readout := 0;
        endif;
      elsif row.state = ROW_COMPLETE then
        fate[f] := FATE_RESOLVED;
      elsif row.state = ROW_SLOW then
        EmitSlow(w);
        fate[f] := FATE_SLOW;
      else
        -- A duplicate that hit the way before the completion report reached the lookup finds
        -- the row already read out and cleared. Pass it slow, because it can no longer be compared.
        EmitSlow(w);
        fate[f] := FATE_SLOW;
      endif;
    endswitch;

    endalias;
  endrule;
endruleset;

-- Readout of a complete datagram, one beat per step, then the report
ruleset w: way_t do
  rule "readout beat"
    banks[w].row.state = ROW_COMPLETE & banks[w].row.readout < UNITS & banks[w].channel < CHANNEL_DEPTH
  ==>
  begin
    banks[w].channel := banks[w].channel + 1;
    banks[w].row.readout := banks[w].row.readout + 1;
    banks[w].datagram_open := banks[w].row.readout < UNITS;
  endrule;

  rule "readout done"
    banks[w].row.state = ROW_COMPLETE & banks[w].row.readout = UNITS & banks[w].events < EVENT_DEPTH
  ==>
  begin
    for g: fragment_t do
      if fate[g] = FATE_STORED & stored_in[g] = w then
        fate[g] := FATE_COMPLETED;
        undefine stored_in[g];
      endif;
    endfor;
    ClearRow(w);
    ReportEvent(w);
  endrule;
endruleset;

-- Final state
function Drained(): boolean;
begin
  return results.count = 0
    & (forall f: fragment_t do fate[f] = FATE_COMPLETED | fate[f] = FATE_SLOW | fate[f] = FATE_RESOLVED endforall)
    & (forall w: way_t do
         ways[w].state = WAY_FREE & banks[w].row.state = ROW_FREE & banks[w].commands.count = 0
         & banks[w].channel = 0 & banks[w].events = 0
       endforall);
end;

rule "drained"
  Drained()
==>
begin
endrule;

startstate
begin
  undefine ways;
  undefine results;
  undefine banks;
  undefine stored_in;
  results.count := 0;
  for w: way_t do
    ways[w].state := WAY_FREE;
    ways[w].generation := false;
    banks[w].row.state := ROW_FREE;
    banks[w].row.generation := false;
    banks[w].commands.count := 0;
    banks[w].channel := 0;
    banks[w].events := 0;
    banks[w].datagram_open := false;
  endfor;
  for f: fragment_t do
    fate[f] := FATE_WAITING;
  endfor;
endstartstate;

-- Ownership
invariant "a live row belongs to its way"
  forall w: way_t do
    (banks[w].row.state != ROW_FREE & ways[w].state != WAY_FREE)
    -> (banks[w].row.owner = ways[w].key & banks[w].row.generation = ways[w].generation)
  endforall;

invariant "a stored fragment sits in its own live row"
  forall f: fragment_t do
    fate[f] = FATE_STORED
    -> ((banks[stored_in[f]].row.state = ROW_OPEN | banks[stored_in[f]].row.state = ROW_COMPLETE)
        & banks[stored_in[f]].row.covered[FragmentUnit(f)]
        & banks[stored_in[f]].row.owner = FragmentKey(f))
  endforall;

invariant "one way per key"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].state != WAY_FREE & ways[w].state != WAY_FREE) -> ways[v].key != ways[w].key
  endforall endforall;

-- Deadlock and loss
liveness "every fragment delivered and every way free"
  Drained();
