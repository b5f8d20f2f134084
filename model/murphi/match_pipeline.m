-- Match pipeline cycles

const
  SLOTS : 2;
  TAGS : 2;
  CHILDREN : 2;
  B0 : true;

type
  slot_t : 0..SLOTS-1;
  tag_t : 0..TAGS-1;
  child_t : 0..CHILDREN-1;
  beat_t : 0..3;
  mask_t : array [child_t] of boolean;

  state_t : enum { FREE, FILLING, DONE };
  kind_t : enum { DATA, ABORT, RELEASE };
  choice_t : enum { IDLE, NEXT_BEAT, ABORT_CHUNK, NEW_CHUNK, RELEASE_SLOT };
  class_t : enum { ALLOCATE, ALLOCATE_LAST, COMBINE, LAST, DROP };

  entry_t : record
    state : state_t;
    tag : tag_t;
    mask : mask_t;
  end;

  word_t : record
    valid : boolean;
    kind : kind_t;
    slot : slot_t;
    tag : tag_t;
    child : child_t;
    beat : beat_t;
  end;

  macro_word_t : record
    known : boolean;
    tag : tag_t;
    mask : mask_t;
  end;

  update_t : record
    valid : boolean;
    slot : slot_t;
    entry : entry_t;
  end;

  chunk_state_t : record
    open : boolean;
    slot : slot_t;
    tag : tag_t;
    child : child_t;
    beat : beat_t;
  end;

var
  macro : array [slot_t] of macro_word_t;
  state_flop : array [slot_t] of state_t;
  reference : array [slot_t] of entry_t;

  stage1 : word_t;
  stage2 : word_t;
  read_data : macro_word_t;
  update : update_t;
  written : update_t;

  held_class : class_t;
  held_entry : entry_t;

  link : chunk_state_t;
  completions : boolean;

-- Give each tag its expected children
function expected(t : tag_t; c : child_t) : boolean;
begin
  return t = 0 | c = 0;
end;

-- Classify a chunk against a slot entry
function classify(e : entry_t; w : word_t) : class_t;
var
  whole : boolean;
begin
  whole := forall c : child_t do
    !expected(w.tag, c) | c = w.child | (e.state = FILLING & e.mask[c])
  endforall;

  if e.state = FILLING & e.tag != w.tag then
    return DROP;
  endif;

  if B0 & e.state != FREE & e.tag = w.tag & e.mask[w.child] then
    return DROP;
  endif;

  if e.state = FILLING then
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

function free_entry() : entry_t;
var
  e : entry_t;
begin
  e.state := FREE;
  undefine e.tag;
  undefine e.mask;
  return e;
end;

-- Build the entry that beat 3 writes
function next_entry(class : class_t; e : entry_t; w : word_t) : entry_t;
var
  n : entry_t;
begin
  n.tag := w.tag;
  if class = ALLOCATE | class = ALLOCATE_LAST then
    for c : child_t do
      n.mask[c] := c = w.child;
    endfor;
  else
    n.mask := e.mask;
    n.mask[w.child] := true;
  endif;
  if class = ALLOCATE | class = COMBINE then
    n.state := FILLING;
  else
    n.state := DONE;
  endif;
  return n;
end;

-- Compare two entries where they are defined
function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  if a.state != b.state then
    return false;
  endif;
  if a.state = FREE then
    return true;
  endif;
  return a.tag = b.tag & a.mask = b.mask;
end;

-- Read a slot through the bypass
function slot_view(i : slot_t) : entry_t;
var
  e : entry_t;
begin
  if update.valid & update.slot = i then
    return update.entry;
  endif;
  if written.valid & written.slot = i then
    return written.entry;
  endif;

  e.state := state_flop[i];
  if e.state = FREE then
    undefine e.tag;
    undefine e.mask;
  else
    assert "unknown macro word never reaches a decision" read_data.known;
    e.tag := read_data.tag;
    e.mask := read_data.mask;
  endif;
  return e;
end;

procedure clear_word(var w : word_t);
begin
  w.valid := false;
  undefine w.kind;
  undefine w.slot;
  undefine w.tag;
  undefine w.child;
  undefine w.beat;
end;

procedure clear_update(var u : update_t);
begin
  u.valid := false;
  undefine u.slot;
  undefine u.entry;
end;

-- Advance one clock cycle
ruleset choice : choice_t; i : slot_t; t : tag_t; c : child_t do

  rule "clock"
    (choice = IDLE & i = 0 & t = 0 & c = 0)
    | (choice = NEXT_BEAT & link.open & i = 0 & t = 0 & c = 0)
    | (choice = ABORT_CHUNK & link.open & link.beat < 3 & i = 0 & t = 0 & c = 0)
    | (choice = NEW_CHUNK & !link.open & expected(t, c))
    | (choice = RELEASE_SLOT & !link.open & t = 0 & c = 0)
  ==>
  var
    view : entry_t;
    class : class_t;
    next_update : update_t;
    next_read : macro_word_t;
    incoming : word_t;
  begin
    clear_update(next_update);

    -- Classify beat 0 in stage 2
    if stage2.valid & stage2.kind = DATA & stage2.beat = 0 then
      view := slot_view(stage2.slot);
      assert "chunk sees the latest slot state" same_entry(view, reference[stage2.slot]);
      class := classify(view, stage2);
      assert "class matches the reference" class = classify(reference[stage2.slot], stage2);
      held_class := class;
      held_entry := view;
    endif;

    -- Build the slot update in stage 2
    if stage2.valid then
      if stage2.kind = DATA & stage2.beat = 3 & held_class != DROP then
        next_update.valid := true;
        next_update.slot := stage2.slot;
        next_update.entry := next_entry(held_class, held_entry, stage2);
        if held_class = LAST | held_class = ALLOCATE_LAST then
          completions := !completions;
        endif;
      elsif stage2.kind = ABORT & held_class != DROP then
        next_update.valid := true;
        next_update.slot := stage2.slot;
        next_update.entry := free_entry();
      elsif stage2.kind = RELEASE then
        next_update.valid := true;
        next_update.slot := stage2.slot;
        next_update.entry := free_entry();
      endif;

      if next_update.valid then
        reference[next_update.slot] := next_update.entry;
      endif;

      if (stage2.kind = DATA & stage2.beat = 3) | stage2.kind = ABORT then
        undefine held_class;
        undefine held_entry;
      endif;
    endif;

    -- Mark a read of the address written at the same edge as unknown,
    -- because the macro returns an unknown word then.
    undefine next_read;
    if stage1.valid then
      if update.valid & update.slot = stage1.slot then
        next_read.known := false;
      else
        next_read := macro[stage1.slot];
      endif;
    endif;

    -- Write the update register
    if update.valid then
      state_flop[update.slot] := update.entry.state;
      macro[update.slot].known := true;
      if update.entry.state = FREE then
        undefine macro[update.slot].tag;
        undefine macro[update.slot].mask;
      else
        macro[update.slot].tag := update.entry.tag;
        macro[update.slot].mask := update.entry.mask;
      endif;
    endif;

    -- Take the next link word
    clear_word(incoming);
    if choice = NEXT_BEAT then
      link.beat := link.beat + 1;
      incoming.valid := true;
      incoming.kind := DATA;
      incoming.slot := link.slot;
      incoming.tag := link.tag;
      incoming.child := link.child;
      incoming.beat := link.beat;
    elsif choice = ABORT_CHUNK then
      incoming.valid := true;
      incoming.kind := ABORT;
      incoming.slot := link.slot;
      link.open := false;
    elsif choice = NEW_CHUNK then
      link.open := true;
      link.slot := i;
      link.tag := t;
      link.child := c;
      link.beat := 0;
      incoming.valid := true;
      incoming.kind := DATA;
      incoming.slot := i;
      incoming.tag := t;
      incoming.child := c;
      incoming.beat := 0;
    elsif choice = RELEASE_SLOT then
      incoming.valid := true;
      incoming.kind := RELEASE;
      incoming.slot := i;
    endif;

    if link.open & link.beat = 3 then
      link.open := false;
    endif;
    if !link.open then
      undefine link.slot;
      undefine link.tag;
      undefine link.child;
      undefine link.beat;
    endif;

    -- Shift the pipeline
    written := update;
    update := next_update;
    stage2 := stage1;
    read_data := next_read;
    stage1 := incoming;
  endrule;

endruleset;

startstate
begin
  for i : slot_t do
    undefine macro[i];
    macro[i].known := false;
    state_flop[i] := FREE;
    reference[i] := free_entry();
  endfor;
  clear_word(stage1);
  clear_word(stage2);
  undefine read_data;
  clear_update(update);
  clear_update(written);
  undefine held_class;
  undefine held_entry;
  link.open := false;
  undefine link.slot;
  undefine link.tag;
  undefine link.child;
  undefine link.beat;
  completions := false;
endstartstate;

-- Check the committed table

invariant "committed table and update register give the reference"
  forall i : slot_t do
    (update.valid & update.slot = i)
    | (state_flop[i] = reference[i].state
       & (state_flop[i] = FREE
          | (macro[i].known & macro[i].tag = reference[i].tag & macro[i].mask = reference[i].mask)))
  endforall;

liveness "a chunk can always complete" completions;

liveness "another chunk can always complete" !completions;
