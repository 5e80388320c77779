-- SIZES
const
  PAGES: 2;                 -- one set per page, one way, one bank
  CHANGED: 0;               -- the page whose mapping software changes
  DOMAINS: 2;               -- domain 0 looks up, domain 1 only invalidates
  OTHER: 1;
  SLOTS: 2;
  ENTRIES: 1;               -- lost record entries, one fewer than the domains
  EPOCHS: 10;               -- epoch counter modulus, walks of up to four activations
  VERSIONS: 2;              -- page table versions of the changed page
  WAITS: 2;                 -- outstanding waits that software allows

type
  page_t: 0..PAGES-1;
  domain_t: 0..DOMAINS-1;
  slot_t: 0..SLOTS-1;
  epoch_t: 0..EPOCHS-1;
  version_t: 0..VERSIONS-1;
  token_t: 1..WAITS;        -- waits sent since, this one included
  wait_count_t: 0..WAITS;
  fifo_index_t: 0..SLOTS-1;
  fifo_count_t: 0..SLOTS;
  entry_index_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;

  floor_t: array [page_t] of version_t;
  covers_t: array [page_t] of boolean;

  descriptor_t: record
    domain: domain_t;
    covers: covers_t;
    wait: boolean;
    token: token_t;
    floor: floor_t;         -- page table versions when sent
  end;

  slot_state_t: enum { FREE, ACTIVE, RETAINED };

  slot_entry_t: record
    state: slot_state_t;
    desc: descriptor_t;
    epoch: epoch_t;
    start: page_t;
    done: boolean;
  end;

  entry_t: record
    valid: boolean;
    version: version_t;
  end;

  -- a lost descriptor as the record matches it, epoch undefined once it
  -- cannot be after the walk's
  lost_t: record
    domain: domain_t;
    covers: covers_t;
    epoch: epoch_t;
  end;

  walker_state_t: enum { WALKER_IDLE, WALKER_WALKING, WALKER_READ };

var
  -- SOFTWARE AND PAGE TABLE
  page_table: array [page_t] of version_t;
  waits: wait_count_t;

  -- LINKS
  command_full: boolean;
  command: descriptor_t;
  completion_full: boolean;
  completion: token_t;

  -- WALKER
  walker_state: walker_state_t;
  walker_page: page_t;
  walker_epoch: epoch_t;
  walker_version: version_t;

  -- IOTLB
  slots: array [slot_t] of slot_entry_t;
  head: slot_t;
  tail: slot_t;
  epoch: epoch_t;
  pending_valid: boolean;
  pending: lost_t;
  entries: array [entry_index_t] of lost_t;   -- in order of writing, least recent first
  entry_count: entry_count_t;
  floor_valid: boolean;
  floor_epoch: epoch_t;
  cursor: page_t;
  tlb: array [page_t] of entry_t;
  completions: array [fifo_index_t] of token_t;
  completion_count: fifo_count_t;

  -- CHECKER STATE
  retired_floor: floor_t;
  own_loss: boolean;        -- domain 0 lost a descriptor activated after the walk's epoch

-- EPOCH ORDER
function after(later: epoch_t; earlier: epoch_t): boolean;
var difference: epoch_t;
begin
  difference := (later + EPOCHS - earlier) % EPOCHS;
  return difference != 0 & difference < EPOCHS / 2;
end;

function age(e: epoch_t): epoch_t;
begin
  return (epoch + EPOCHS - e) % EPOCHS;
end;

function active_count(): fifo_count_t;
var n: fifo_count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = ACTIVE then n := n + 1; endif;
  endfor;
  return n;
end;

function covered(desc: descriptor_t; p: page_t): boolean;
begin
  return desc.domain = 0 & desc.covers[p];
end;

function masked(p: page_t): boolean;
begin
  return exists s: slot_t do slots[s].state = ACTIVE & covered(slots[s].desc, p) endexists;
end;

function held_waits(): wait_count_t;
var n: 0..WAITS + SLOTS + 2;
begin
  n := completion_count;
  if completion_full then n := n + 1; endif;
  if command_full & command.wait then n := n + 1; endif;
  for s: slot_t do
    if slots[s].state = ACTIVE & slots[s].desc.wait then n := n + 1; endif;
  endfor;
  if n > WAITS then return WAITS; endif;
  return n;
end;

-- FILL-DROP RULE
-- Only domain 0 fills, so a fill is matched on its page within domain 0.
function lost_covers(lost: lost_t; p: page_t): boolean;
begin
  return lost.domain = 0 & lost.covers[p];
end;

function slot_drops(p: page_t; e: epoch_t): boolean;
begin
  if after(e, epoch) then return true; endif;
  for s: slot_t do
    if slots[s].state = ACTIVE & covered(slots[s].desc, p) then return true; endif;
    if slots[s].state = RETAINED & covered(slots[s].desc, p) & after(slots[s].epoch, e) then return true; endif;
  endfor;
  return false;
end;

function record_drops(p: page_t; e: epoch_t): boolean;
begin
  if pending_valid & lost_covers(pending, p) then
    if !isundefined(pending.epoch) & after(pending.epoch, e) then return true; endif;
  endif;
  for i: entry_index_t do
    if i < entry_count & lost_covers(entries[i], p) then
      if !isundefined(entries[i].epoch) & after(entries[i].epoch, e) then return true; endif;
    endif;
  endfor;
  if floor_valid & after(floor_epoch, e) then return true; endif;
  return false;
end;

function fill_dropped(p: page_t; e: epoch_t): boolean;
begin
  return slot_drops(p, e) | record_drops(p, e);
end;

-- LOST RECORD
procedure remove_entry(index: entry_index_t);
begin
  for i: entry_index_t do
    if i >= index & i + 1 < entry_count then entries[i] := entries[i + 1]; endif;
  endfor;
  entry_count := entry_count - 1;
  undefine entries[entry_count];
end;

-- With two pages, the smallest aligned range that covers two descriptors of
-- a domain is their union.
procedure merge_pending();
var
  merged: lost_t;
  index: entry_count_t;
begin
  merged := pending;
  index := entry_count;
  for i: entry_index_t do
    if i < entry_count & entries[i].domain = pending.domain then index := i; endif;
  endfor;
  if index < entry_count then
    for p: page_t do
      merged.covers[p] := entries[index].covers[p] | pending.covers[p];
    endfor;
    remove_entry(index);
  elsif entry_count = ENTRIES then
    if walker_state != WALKER_IDLE & !isundefined(entries[0].epoch) then
      floor_valid := true;
      floor_epoch := entries[0].epoch;
    endif;
    remove_entry(0);
  endif;
  if walker_state = WALKER_IDLE then
    undefine merged.epoch;
  elsif !isundefined(merged.epoch) then
    if !after(merged.epoch, walker_epoch) then undefine merged.epoch; endif;
  endif;
  entries[entry_count] := merged;
  entry_count := entry_count + 1;
  pending_valid := false;
  undefine pending;
end;

-- Epochs in the record are distinct, so at most one entry is cleared.
procedure expire_record();
var old: epoch_t;
begin
  old := (epoch + EPOCHS / 2) % EPOCHS;
  for i: entry_index_t do
    if i < entry_count then
      if !isundefined(entries[i].epoch) then
        if entries[i].epoch = old then remove_entry(i); endif;
      endif;
    endif;
  endfor;
  if floor_valid & floor_epoch = old then
    floor_valid := false;
    undefine floor_epoch;
  endif;
end;

-- TOKENS
-- A token is kept as the number of waits sent since it, so software's next
-- token is always the same and drops out of the state.
procedure age_tokens();
begin
  for s: slot_t do
    if slots[s].state = ACTIVE & slots[s].desc.wait then
      slots[s].desc.token := slots[s].desc.token + 1;
    endif;
  endfor;
  for i: fifo_index_t do
    if i < completion_count then completions[i] := completions[i] + 1; endif;
  endfor;
  if completion_full then completion := completion + 1; endif;
end;

-- RESET STATE
procedure clear_iotlb();
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
  endfor;
  head := 0;
  tail := 0;
  epoch := 0;
  pending_valid := false;
  undefine pending;
  undefine entries;
  entry_count := 0;
  floor_valid := false;
  undefine floor_epoch;
  cursor := 0;
  for p: page_t do
    undefine tlb[p];
    tlb[p].valid := false;
  endfor;
  undefine completions;
  completion_count := 0;
  completion_full := false;
  undefine completion;
end;

-- A record epoch that is not after the walk's epoch can drop neither its
-- fill nor, since it expires first, a later walk's. Such epochs are
-- forgotten to keep the state space small: the floor is cleared, entries
-- keep their domain and pages until merged or replaced, and the other
-- domain's slots, whose epochs only ever reach the record, drop theirs. So
-- a merge covers at least the pages that the block's does.
procedure forget_epochs();
begin
  floor_valid := false;
  undefine floor_epoch;
  for i: entry_index_t do
    if i < entry_count then undefine entries[i].epoch; endif;
  endfor;
  for s: slot_t do
    if slots[s].state != FREE then
      if slots[s].desc.domain = OTHER then undefine slots[s].epoch; endif;
    endif;
  endfor;
end;

procedure clear_walker();
begin
  walker_state := WALKER_IDLE;
  forget_epochs();
  own_loss := false;
  undefine walker_page;
  undefine walker_epoch;
  undefine walker_version;
end;

startstate
begin
  for p: page_t do
    page_table[p] := 0;
    retired_floor[p] := 0;
  endfor;
  waits := 0;
  command_full := false;
  undefine command;
  clear_iotlb();
  clear_walker();
end;

-- SOFTWARE
rule "software changes a mapping"
  !pending_valid & page_table[CHANGED] < VERSIONS - 1
==>
begin
  page_table[CHANGED] := page_table[CHANGED] + 1;
end;

-- Descriptors for page 1 always wait. The other domain's descriptors take
-- the place of its silent ones.
ruleset target: page_t; wait: boolean do
  rule "software sends an invalidation"
    !pending_valid & !command_full & (!wait | waits < WAITS) & (wait | target = CHANGED)
  ==>
  begin
    undefine command;
    for p: page_t do
      command.covers[p] := p = target;
      if command.covers[p] then command.floor[p] := page_table[p]; endif;
    endfor;
    command.domain := 0;
    command.wait := wait;
    if wait then
      age_tokens();
      command.token := 1;
      waits := waits + 1;
    endif;
    command_full := true;
  end;
end;

-- The other domain's descriptors name page CHANGED of their own domain,
-- which the requester never looks up.
rule "other domain sends an invalidation"
  !pending_valid & !command_full
==>
begin
  undefine command;
  command.domain := OTHER;
  for p: page_t do
    command.covers[p] := p = CHANGED;
  endfor;
  command.wait := false;
  command_full := true;
end;

rule "software takes a completion"
  !pending_valid & completion_full
==>
begin
  assert waits > 0 "completion without a wait";
  assert completion = waits "completion out of order";
  waits := waits - 1;
  completion_full := false;
  undefine completion;
end;

-- REQUESTER
-- A lookup's answer goes back at once. A miss goes to the walker when it is
-- free, and is dropped otherwise.
ruleset p: page_t do
  rule "requester looks up a page"
    !pending_valid
  ==>
  begin
    alias entry: tlb[p] do
      if entry.valid & !masked(p) then
        assert entry.version >= retired_floor[p] "hit on a mapping whose slot retired";
        assert entry.version <= page_table[p] "hit on a mapping the page table never held";
      elsif walker_state = WALKER_IDLE then
        walker_state := WALKER_WALKING;
        walker_page := p;
        walker_epoch := epoch;
      endif;
    endalias;
  end;
end;

-- WALKER
rule "walker reads the page table"
  !pending_valid & walker_state = WALKER_WALKING
==>
begin
  walker_version := page_table[walker_page];
  walker_state := WALKER_READ;
end;

-- IOTLB
rule "slot activates"
  command_full & active_count() < SLOTS
==>
begin
  alias slot: slots[tail] do
    assert slot.state != ACTIVE "activation into an active slot";
    epoch := (epoch + 1) % EPOCHS;
    expire_record();
    if pending_valid then merge_pending(); endif;
    if slot.state = RETAINED then
      pending_valid := true;
      pending.domain := slot.desc.domain;
      pending.covers := slot.desc.covers;
      if isundefined(slot.epoch) then
        undefine pending.epoch;
      else
        pending.epoch := slot.epoch;
      endif;
      if walker_state != WALKER_IDLE & slot.desc.domain = 0 & after(slot.epoch, walker_epoch) then
        own_loss := true;
      endif;
    endif;
    slot.state := ACTIVE;
    slot.desc := command;
    slot.epoch := epoch;
    if command.domain = OTHER & walker_state = WALKER_IDLE then undefine slot.epoch; endif;
    slot.start := cursor;
    slot.done := false;
  endalias;
  tail := (tail + 1) % SLOTS;
  command_full := false;
  undefine command;
end;

-- The input register is merged at the next edge, or by the next activation
-- after its own expiry. Only the fill check reads the record and only an
-- activation writes it, so every other step is held until the merge, which
-- it commutes with.
rule "lost record merges"
  pending_valid
==>
begin
  merge_pending();
end;

rule "sweep clears a set"
  !pending_valid & exists s: slot_t do slots[s].state = ACTIVE & !slots[s].done endexists
==>
begin
  if tlb[cursor].valid & masked(cursor) then
    undefine tlb[cursor];
    tlb[cursor].valid := false;
  endif;
  for s: slot_t do
    if slots[s].state = ACTIVE & slots[s].start = (cursor + 1) % PAGES then
      slots[s].done := true;
    endif;
  endfor;
  cursor := (cursor + 1) % PAGES;
end;

rule "slot retires"
  !pending_valid & slots[head].state = ACTIVE & slots[head].done & (!slots[head].desc.wait | completion_count < SLOTS)
==>
begin
  alias slot: slots[head] do
    slot.state := RETAINED;
    undefine slot.start;
    undefine slot.done;
    for p: page_t do
      if covered(slot.desc, p) & retired_floor[p] < slot.desc.floor[p] then
        retired_floor[p] := slot.desc.floor[p];
      endif;
    endfor;
    if slot.desc.wait then
      completions[completion_count] := slot.desc.token;
      completion_count := completion_count + 1;
    endif;
    undefine slot.desc.wait;
    undefine slot.desc.token;
    undefine slot.desc.floor;
  endalias;
  head := (head + 1) % SLOTS;
end;

rule "completion is sent"
  !pending_valid & completion_count > 0 & !completion_full
==>
begin
  completion := completions[0];
  completion_full := true;
  for i: fifo_index_t do
    if i + 1 < completion_count then completions[i] := completions[i + 1]; endif;
  endfor;
  completion_count := completion_count - 1;
  undefine completions[completion_count];
end;

rule "fill is checked"
  walker_state = WALKER_READ
==>
begin
  assert slot_drops(walker_page, walker_epoch) | !record_drops(walker_page, walker_epoch) | own_loss
    "fill dropped for another domain's invalidation";
  if !fill_dropped(walker_page, walker_epoch) then
    assert walker_version >= retired_floor[walker_page] "stale fill written after its slot retired";
    tlb[walker_page].valid := true;
    tlb[walker_page].version := walker_version;
  endif;
  clear_walker();
end;

-- CORE RESET
-- Software keeps the descriptor that is still on the command link. All that
-- the block had accepted is lost, so no mapping older than the page table
-- may remain.
rule "core reset"
  !pending_valid
==>
begin
  clear_iotlb();
  clear_walker();
  if command_full & command.wait then waits := 1; else waits := 0; endif;
  retired_floor := page_table;
end;

-- WALK LENGTH
-- A walk must see fewer than half the epoch range of activations, or the
-- modular order cannot tell its epoch from a later one.
assume "walks span fewer than half the epochs"
  walker_state = WALKER_IDLE | age(walker_epoch) < EPOCHS / 2;

-- PROPERTIES
invariant "no entry older than a retired wait"
  forall p: page_t do tlb[p].valid -> tlb[p].version >= retired_floor[p] endforall;

invariant "every outstanding wait is held"
  waits = held_waits();

-- Each of these steps ends after a bounded number of others, so a wait that
-- can always move on completes.
invariant "a wait can always move on"
  waits > 0 ->
    completion_full
    | (completion_count > 0)
    | (command_full & active_count() < SLOTS)
    | (exists s: slot_t do slots[s].state = ACTIVE & !slots[s].done endexists)
    | (slots[head].state = ACTIVE & slots[head].done & (!slots[head].desc.wait | completion_count < SLOTS));

cover "walk in flight across the epoch wrap" walker_state != WALKER_IDLE & walker_epoch > epoch;

cover "fill dropped by the floor alone"
  walker_state = WALKER_READ & !slot_drops(walker_page, walker_epoch)
  & floor_valid & after(floor_epoch, walker_epoch)
  & !(exists i: entry_index_t do
        i < entry_count & lost_covers(entries[i], walker_page) & !isundefined(entries[i].epoch)
      endexists);
