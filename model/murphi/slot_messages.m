-- Slot protocol messages

const
  CHILDREN : 3;
  CHANNELS : 2;
  SLOTS : 2;
  WINDOW : 2;
  BASE : 1;
  SEQUENCES : 8;
  DEPTH : 2;
  FAULTS : 2;
  B0 : false;
  COUNT_RULE : false;
  LATE_REPLAY : false;

type
  child_t : 0..CHILDREN-1;
  channel_id_t : 0..CHANNELS-1;
  slot_t : 0..SLOTS-1;
  seq_t : 0..SEQUENCES-1;
  offset_t : 0..WINDOW;
  op_t : 0..1;
  count_t : 0..3;
  depth_t : 0..DEPTH;
  fault_t : 0..FAULTS;

  state_t : enum { FREE, FILLING, DONE };
  class_t : enum { ALLOCATE, ALLOCATE_LAST, COMBINE, LAST,
                   OP_MISMATCH, SLOT_CONFLICT, REPEATED_CHILD };

  chunk_t : record
    seq : seq_t;
    child : child_t;
    op : op_t;
    short : boolean;
    copy : boolean;
  end;

  channel_t : record
    entry : array [0..DEPTH-1] of chunk_t;
    length : depth_t;
  end;

  slot_entry_t : record
    state : state_t;
    tag : seq_t;
    op : op_t;
    mask : array [child_t] of boolean;
    count : array [child_t] of count_t;
    replayed : boolean;
    original : array [child_t] of boolean;
  end;

var
  slot : array [slot_t] of slot_entry_t;
  channel : array [channel_id_t] of channel_t;
  low : seq_t;
  sent : array [child_t] of array [offset_t] of boolean;
  received : array [offset_t] of boolean;
  error_seen : array [slot_t] of boolean;
  faults : fault_t;
  parity : boolean;
  advanced : boolean;

-- Map a sequence to its slot
function slot_of(s : seq_t) : slot_t;
begin
  return (BASE + (s % WINDOW)) % SLOTS;
end;

function offset_of(s : seq_t) : 0..SEQUENCES-1;
begin
  return (s + SEQUENCES - low) % SEQUENCES;
end;

function tracked(s : seq_t) : boolean;
begin
  return offset_of(s) <= WINDOW;
end;

function all_children(mask : array [child_t] of boolean) : boolean;
begin
  return forall c : child_t do mask[c] endforall;
end;

function completed(s : seq_t) : boolean;
begin
  return !tracked(s) | received[offset_of(s)];
end;

-- Find a replay that arrives after its slot moved on
function late(k : chunk_t) : boolean;
var
  i : slot_t;
begin
  i := slot_of(k.seq);
  return k.copy & completed(k.seq)
    & (slot[i].state = FREE | (slot[i].state = DONE & slot[i].tag != k.seq));
end;

-- Classify a chunk against its slot
function classify(k : chunk_t) : class_t;
var
  i : slot_t;
  whole : boolean;
begin
  i := slot_of(k.seq);
  whole := forall c : child_t do c = k.child | (slot[i].state = FILLING & slot[i].mask[c]) endforall;

  if slot[i].state = FILLING & slot[i].tag != k.seq then
    return SLOT_CONFLICT;
  endif;

  if B0 & slot[i].state != FREE & slot[i].tag = k.seq & slot[i].mask[k.child] then
    return REPEATED_CHILD;
  endif;

  if slot[i].state = FILLING & slot[i].op != k.op then
    return OP_MISMATCH;
  endif;

  if slot[i].state = FILLING then
    if whole then
      return LAST;
    else
      return COMBINE;
    endif;
  endif;

  if whole then
    return ALLOCATE_LAST;
  else
    return ALLOCATE;
  endif;
end;

-- Clear a slot to free
procedure clear_slot(i : slot_t);
begin
  slot[i].state := FREE;
  undefine slot[i].tag;
  undefine slot[i].op;
  undefine slot[i].mask;
  undefine slot[i].count;
  undefine slot[i].replayed;
  undefine slot[i].original;
end;

-- Return lost contributions to their children
procedure return_partial(i : slot_t);
var
  k : 0..SEQUENCES-1;
begin
  if slot[i].state = FILLING & tracked(slot[i].tag) then
    k := offset_of(slot[i].tag);
    for c : child_t do
      if slot[i].original[c] then
        sent[c][k] := false;
      endif;
    endfor;
  endif;
end;

-- Return a dropped original chunk to its child
procedure return_chunk(k : chunk_t);
begin
  if !k.copy & tracked(k.seq) then
    sent[k.child][offset_of(k.seq)] := false;
  endif;
end;

-- Deliver a result and slide the window
procedure deliver(i : slot_t);
var
  k : 0..SEQUENCES-1;
begin
  -- Allow a second result in A0 only from a slot that replays reopened.
  if !B0 & !(exists c : child_t do slot[i].original[c] endexists) then
    return;
  endif;

  assert "result only for a started reduction" tracked(slot[i].tag);
  k := offset_of(slot[i].tag);
  assert "result only once per reduction" !received[k];

  for c : child_t do
    if B0 | !slot[i].replayed then
      assert "result holds each child exactly once" slot[i].count[c] = 1;
    else
      assert "A0 result with a replay holds each child at least once" slot[i].count[c] >= 1;
    endif;
  endfor;

  received[k] := true;
  parity := !parity;

  while received[0] do
    for j : offset_t do
      if j < WINDOW then
        received[j] := received[j + 1];
        for c : child_t do
          sent[c][j] := sent[c][j + 1];
        endfor;
      endif;
    endfor;
    received[WINDOW] := false;
    for c : child_t do
      sent[c][WINDOW] := false;
    endfor;
    low := (low + 1) % SEQUENCES;
    advanced := true;
  endwhile;
end;

procedure push(c : child_t; k : chunk_t);
begin
  channel[c % CHANNELS].entry[channel[c % CHANNELS].length] := k;
  channel[c % CHANNELS].length := channel[c % CHANNELS].length + 1;
end;

function pop(c : channel_id_t) : chunk_t;
var
  k : chunk_t;
begin
  k := channel[c].entry[0];
  for j : 0..DEPTH-2 do
    channel[c].entry[j] := channel[c].entry[j + 1];
  endfor;
  channel[c].length := channel[c].length - 1;
  undefine channel[c].entry[channel[c].length];
  return k;
end;

function in_flight(j : offset_t) : boolean;
begin
  return !received[j] & exists c : child_t do sent[c][j] endexists;
end;

function outstanding() : 0..WINDOW+1;
var
  n : 0..WINDOW+1;
begin
  n := 0;
  for j : offset_t do
    if in_flight(j) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Keep the count rule only to show the conflict that it allows. It lets
-- WINDOW sequences be in flight in any order.
function may_send(c : child_t; j : offset_t) : boolean;
begin
  if sent[c][j] | received[j] | channel[c % CHANNELS].length = DEPTH then
    return false;
  endif;
  if COUNT_RULE then
    return in_flight(j) | outstanding() < WINDOW;
  else
    return j < WINDOW;
  endif;
end;

function chunk(c : child_t; j : offset_t; op : op_t; short : boolean; copy : boolean) : chunk_t;
var
  k : chunk_t;
begin
  k.seq := (low + j) % SEQUENCES;
  k.child := c;
  k.op := op;
  k.short := short;
  k.copy := copy;
  return k;
end;

-- Send chunks from the children

ruleset c : child_t; j : offset_t do

  rule "send"
    may_send(c, j)
  ==>
  begin
    push(c, chunk(c, j, 0, false, false));
    sent[c][j] := true;
  endrule;

  rule "send short chunk"
    may_send(c, j) & faults < FAULTS
  ==>
  begin
    push(c, chunk(c, j, 0, true, false));
    sent[c][j] := true;
    faults := faults + 1;
  endrule;

  rule "send with wrong operation"
    may_send(c, j) & faults < FAULTS
  ==>
  begin
    push(c, chunk(c, j, 1, false, false));
    sent[c][j] := true;
    faults := faults + 1;
  endrule;

  rule "replay sent chunk"
    j < WINDOW & sent[c][j] & channel[c % CHANNELS].length < DEPTH & faults < FAULTS
  ==>
  begin
    push(c, chunk(c, j, 0, false, true));
    faults := faults + 1;
  endrule;

endruleset;

-- Replay a chunk after its result

ruleset c : child_t do

  rule "replay after completion"
    advanced & channel[c % CHANNELS].length < DEPTH & faults < FAULTS
  ==>
  var
    k : chunk_t;
  begin
    k.seq := (low + SEQUENCES - 1) % SEQUENCES;
    k.child := c;
    k.op := 0;
    k.short := false;
    k.copy := true;
    push(c, k);
    faults := faults + 1;
  endrule;

endruleset;

-- Reuse the last completed tag

ruleset release_first : boolean do

  rule "reuse tag after completion"
    faults < FAULTS
    & (forall c : channel_id_t do channel[c].length = 0 endforall)
    & (forall j : offset_t do !received[j] & forall c : child_t do !sent[c][j] endforall endforall)
  ==>
  begin
    low := (low + SEQUENCES - 1) % SEQUENCES;
    if release_first then
      clear_slot(slot_of(low));
    endif;
    faults := faults + 1;
  endrule;

endruleset;

-- Take a chunk at the slice

ruleset c : channel_id_t do

  rule "slice takes chunk"
    channel[c].length > 0
  ==>
  var
    k : chunk_t;
    i : slot_t;
    class : class_t;
  begin
    k := pop(c);
    i := slot_of(k.seq);

    -- Lose a late replay on the link, because the link replays only
    -- while the slot still holds the tag.
    if !LATE_REPLAY & late(k) then
      return;
    endif;

    class := classify(k);

    assert "no drop without a fault" faults > 0 | class = ALLOCATE | class = ALLOCATE_LAST | class = COMBINE | class = LAST;

    if class = OP_MISMATCH | class = SLOT_CONFLICT | class = REPEATED_CHILD then
      return_chunk(k);
      if !k.copy then
        error_seen[i] := true;
      endif;

    else
      if class = ALLOCATE | class = ALLOCATE_LAST then
        slot[i].state := FILLING;
        slot[i].tag := k.seq;
        slot[i].op := k.op;
        slot[i].replayed := false;
        for d : child_t do
          slot[i].original[d] := false;
          slot[i].mask[d] := false;
          slot[i].count[d] := 0;
        endfor;
      endif;

      assert "count fits" slot[i].count[k.child] < 3;
      slot[i].count[k.child] := slot[i].count[k.child] + 1;
      slot[i].replayed := slot[i].replayed | k.copy;
      slot[i].original[k.child] := slot[i].original[k.child] | !k.copy;

      -- Abort a short chunk after its beats were combined, because the
      -- slice has already written them into the buffer.
      if k.short then
        return_partial(i);
        return_chunk(k);
        clear_slot(i);
      else
        slot[i].mask[k.child] := true;
      endif;
    endif;

    if !k.short & (class = ALLOCATE_LAST | class = LAST) then
      deliver(i);
      slot[i].state := DONE;
      undefine slot[i].count;
      undefine slot[i].replayed;
      undefine slot[i].original;
    endif;
  endrule;

endruleset;

-- Release a slot after an error

ruleset i : slot_t do

  rule "release slot"
    error_seen[i]
  ==>
  begin
    return_partial(i);
    clear_slot(i);
    error_seen[i] := false;
  endrule;

endruleset;

startstate
begin
  for i : slot_t do
    clear_slot(i);
    error_seen[i] := false;
  endfor;
  for c : channel_id_t do
    channel[c].length := 0;
    undefine channel[c].entry;
  endfor;
  for c : child_t do
    for j : offset_t do
      sent[c][j] := false;
    endfor;
  endfor;
  for j : offset_t do
    received[j] := false;
  endfor;
  low := 0;
  faults := 0;
  parity := false;
  advanced := false;
endstartstate;

-- Check ownership and progress

invariant "a filling slot holds only its own tag"
  forall i : slot_t do
    slot[i].state = FILLING ->
      slot_of(slot[i].tag) = i
      & exists c : child_t do slot[i].mask[c] endexists
      & forall c : child_t do slot[i].mask[c] = (slot[i].count[c] > 0) endforall
  endforall;

invariant "sequences in the window use distinct slots"
  forall a : offset_t do forall b : offset_t do
    (a < WINDOW & b < WINDOW & a != b) -> slot_of((low + a) % SEQUENCES) != slot_of((low + b) % SEQUENCES)
  endforall endforall;

liveness "a result can always follow" parity;

liveness "a second result can always follow" !parity;
