-- SIZES
const
  PAGES: 2;                 -- one set per page, one way, one bank
  CHANGED: 0;               -- the page whose mapping software changes
  SLOTS: 2;
  EPOCHS: 8;                -- epoch counter modulus
  VERSIONS: 2;              -- page table versions of the changed page
  WAITS: 3;                 -- outstanding waits that software allows

type
  page_t: 0..PAGES-1;
  slot_t: 0..SLOTS-1;
  epoch_t: 0..EPOCHS-1;
  version_t: 0..VERSIONS-1;
  token_t: 1..WAITS;        -- waits sent since, this one included
  wait_count_t: 0..WAITS;
  fifo_index_t: 0..SLOTS-1;
  fifo_count_t: 0..SLOTS;

  floor_t: array [page_t] of version_t;

  descriptor_t: record
    covers: array [page_t] of boolean;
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
  lost_valid: boolean;
  lost_epoch: epoch_t;
  cursor: page_t;
  tlb: array [page_t] of entry_t;
  completions: array [fifo_index_t] of token_t;
  completion_count: fifo_count_t;

  -- CHECKER STATE
  retired_floor: floor_t;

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

function masked(p: page_t): boolean;
begin
  return exists s: slot_t do slots[s].state = ACTIVE & slots[s].desc.covers[p] endexists;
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
function fill_dropped(p: page_t; e: epoch_t): boolean;
begin
  if after(e, epoch) then return true; endif;
  for s: slot_t do
    if slots[s].state = ACTIVE & slots[s].desc.covers[p] then return true; endif;
    if slots[s].state = RETAINED & slots[s].desc.covers[p] & after(slots[s].epoch, e) then return true; endif;
  endfor;
  if lost_valid & after(lost_epoch, e) then return true; endif;
  return false;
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
  lost_valid := false;
  undefine lost_epoch;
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

procedure clear_walker();
begin
  walker_state := WALKER_IDLE;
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
  page_table[CHANGED] < VERSIONS - 1
==>
begin
  page_table[CHANGED] := page_table[CHANGED] + 1;
end;

ruleset target: page_t; wait: boolean do
  rule "software sends an invalidation"
    !command_full & (!wait | waits < WAITS)
  ==>
  begin
    undefine command;
    for p: page_t do
      command.covers[p] := p = target;
      if command.covers[p] then command.floor[p] := page_table[p]; endif;
    endfor;
    command.wait := wait;
    if wait then
      age_tokens();
      command.token := 1;
      waits := waits + 1;
    endif;
    command_full := true;
  end;
end;

rule "software takes a completion"
  completion_full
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
    true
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
  walker_state = WALKER_WALKING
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
    if slot.state = RETAINED then
      lost_valid := true;
      lost_epoch := slot.epoch;
    endif;
    epoch := (epoch + 1) % EPOCHS;
    slot.state := ACTIVE;
    slot.desc := command;
    slot.epoch := epoch;
    slot.start := cursor;
    slot.done := false;
  endalias;
  tail := (tail + 1) % SLOTS;
  command_full := false;
  undefine command;
end;

rule "sweep clears a set"
  exists s: slot_t do slots[s].state = ACTIVE & !slots[s].done endexists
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
  slots[head].state = ACTIVE & slots[head].done & (!slots[head].desc.wait | completion_count < SLOTS)
==>
begin
  alias slot: slots[head] do
    slot.state := RETAINED;
    undefine slot.start;
    undefine slot.done;
    for p: page_t do
      if slot.desc.covers[p] & retired_floor[p] < slot.desc.floor[p] then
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
  completion_count > 0 & !completion_full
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
  true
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
