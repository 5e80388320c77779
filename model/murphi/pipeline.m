-- SIZES
const
  SETS: 2;                  -- one bank, one way, page p in set p
  SLOTS: 2;
  EPOCHS: 4;                -- epoch counter modulus
  VERSIONS: 2;              -- page table versions of the changed page
  CHANGED: 0;               -- the page whose mapping software changes
  WAITS: 1;                 -- outstanding waits that software allows
  URGENT: 2;                -- losses after which a fill or sweep read is urgent
  STARVED: 3;               -- losses that must never be exceeded

type
  set_t: 0..SETS-1;
  slot_t: 0..SLOTS-1;
  epoch_t: 0..EPOCHS-1;
  version_t: 0..VERSIONS-1;
  wait_count_t: 0..WAITS;
  token_t: 1..WAITS;        -- waits sent since, this one included
  count_t: 0..SLOTS;
  loss_t: 0..STARVED;

  slot_mask_t: array [slot_t] of boolean;

  descriptor_t: record
    target: set_t;
    wait: boolean;
    token: token_t;
    floor: version_t;       -- page table version when sent
  end;

  slot_state_t: enum { FREE, ACTIVE, RETAINED };

  slot_entry_t: record
    state: slot_state_t;
    desc: descriptor_t;
    epoch: epoch_t;
    start: set_t;
    reads_done: boolean;
    done: boolean;
  end;

  entry_t: record
    valid: boolean;
    version: version_t;
  end;

  kind_t: enum { KIND_NONE, KIND_INIT, KIND_LOOKUP, KIND_FILL, KIND_SWEEP, KIND_CLEAR };
  status_t: enum { HIT, MISS };

  -- bank-mouth register and the request the SRAM sampled
  request_t: record
    kind: kind_t;
    set: set_t;
    version: version_t;     -- fill data
    clear_way: boolean;     -- the way matched at e3
    finish: slot_mask_t;    -- sweep and clear: slots whose pass ends here
  end;

  -- e3 flag registers
  flags_t: record
    kind: kind_t;
    set: set_t;
    status: status_t;
    version: version_t;
    epoch: epoch_t;
    clear_way: boolean;
    finish: slot_mask_t;
  end;

  -- e4 response register and e5 port output register
  response_t: record
    valid: boolean;
    set: set_t;
    status: status_t;
    version: version_t;
    epoch: epoch_t;
  end;

  completion_t: record
    token: token_t;
    target: set_t;
    floor: version_t;
  end;

  -- a lost descriptor as the record matches it
  lost_t: record
    covers: array [set_t] of boolean;
    epoch: epoch_t;
  end;

  walker_state_t: enum { WALKER_IDLE, WALKER_WALKING, WALKER_FILL };

  software_t: enum { SOFTWARE_IDLE, SOFTWARE_CHANGE, SOFTWARE_SEND };

var
  -- SOFTWARE AND PAGE TABLE
  page_table: array [set_t] of version_t;
  waits: wait_count_t;

  -- REQUESTER AND WALKER
  outstanding: boolean;
  outstanding_set: set_t;
  walker_state: walker_state_t;
  walker_set: set_t;
  walker_epoch: epoch_t;
  walker_version: version_t;

  -- QUEUE, SLOT TABLE, COMPLETIONS
  queue_full: boolean;
  queue: descriptor_t;
  slots: array [slot_t] of slot_entry_t;
  head: slot_t;
  tail: slot_t;
  epoch: epoch_t;
  pending_valid: boolean;   -- lost record input register
  pending: lost_t;
  entry_valid: boolean;     -- the one record entry, of the one domain
  entry: lost_t;
  completions: array [slot_t] of completion_t;
  completion_count: count_t;

  -- BANK
  cursor: set_t;
  copy_active: slot_mask_t;
  copy_target: array [slot_t] of set_t;
  copy_epoch: epoch_t;
  init_busy: boolean;
  init_set: set_t;
  fill_losses: loss_t;
  sweep_losses: loss_t;
  skid_valid: boolean;
  skid_set: set_t;
  mouth: request_t;
  sram_stage: request_t;
  flags: flags_t;
  response: response_t;
  port_output: response_t;
  tlb: array [set_t] of entry_t;

  -- CHECKER STATE
  retired_floor: array [set_t] of version_t;
  completed_floor: array [set_t] of version_t;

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

function active_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = ACTIVE then n := n + 1; endif;
  endfor;
  return n;
end;

-- SLOT MATCH AGAINST THE BANK COPY
function copy_match(set: set_t): boolean;
begin
  return exists s: slot_t do copy_active[s] & copy_target[s] = set endexists;
end;

function held_waits(): wait_count_t;
var n: 0..WAITS + SLOTS + 1;
begin
  n := completion_count;
  if queue_full & queue.wait then n := n + 1; endif;
  for s: slot_t do
    if slots[s].state = ACTIVE & slots[s].desc.wait then n := n + 1; endif;
  endfor;
  if n > WAITS then return WAITS; endif;
  return n;
end;

-- FILL-DROP RULE
function fill_dropped(set: set_t; e: epoch_t): boolean;
begin
  if after(e, epoch) then return true; endif;
  for s: slot_t do
    if slots[s].state = ACTIVE & slots[s].desc.target = set then return true; endif;
    if slots[s].state = RETAINED & slots[s].desc.target = set & after(slots[s].epoch, e) then return true; endif;
  endfor;
  if pending_valid & pending.covers[set] & after(pending.epoch, e) then return true; endif;
  if entry_valid & entry.covers[set] & after(entry.epoch, e) then return true; endif;
  return false;
end;

-- TOKENS
-- A token is kept as the number of waits sent since it, so software's next
-- token drops out of the state.
procedure age_tokens();
begin
  if queue_full & queue.wait then queue.token := queue.token + 1; endif;
  for s: slot_t do
    if slots[s].state = ACTIVE & slots[s].desc.wait then
      slots[s].desc.token := slots[s].desc.token + 1;
    endif;
  endfor;
  for i: slot_t do
    if i < completion_count then completions[i].token := completions[i].token + 1; endif;
  endfor;
end;

-- RESET STATE
procedure clear_core();
begin
  queue_full := false;
  undefine queue;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    copy_active[s] := false;
    undefine copy_target[s];
  endfor;
  head := 0;
  tail := 0;
  epoch := 0;
  copy_epoch := 0;
  pending_valid := false;
  undefine pending;
  entry_valid := false;
  undefine entry;
  undefine completions;
  completion_count := 0;
  cursor := 0;
  init_busy := true;
  init_set := 0;
  fill_losses := 0;
  sweep_losses := 0;
  skid_valid := false;
  undefine skid_set;
  undefine mouth;
  mouth.kind := KIND_NONE;
  undefine sram_stage;
  sram_stage.kind := KIND_NONE;
  undefine flags;
  flags.kind := KIND_NONE;
  undefine response;
  response.valid := false;
  undefine port_output;
  port_output.valid := false;
  outstanding := false;
  undefine outstanding_set;
  walker_state := WALKER_IDLE;
  undefine walker_set;
  undefine walker_epoch;
  undefine walker_version;
end;

startstate
begin
  for p: set_t do
    page_table[p] := 0;
    retired_floor[p] := 0;
    completed_floor[p] := 0;
  endfor;
  waits := 0;
  undefine tlb;
  clear_core();
end;

-- CLOCK CYCLE
-- Everything below reads the registers as they were at the start of the
-- cycle and writes them at its closing edge.
procedure cycle(action: software_t; target: set_t; wait: boolean; lookup: boolean; walker_step: boolean);
var
  reserved: boolean;
  sweep_request: boolean;
  fill_request: boolean;
  fill_drop: boolean;
  lookup_request: boolean;
  grantable: boolean;
  grant: kind_t;
  next_mouth: request_t;
  next_flags: flags_t;
  next_cursor: set_t;
  activate: boolean;
  retire: boolean;
  pop: boolean;
  miss_epoch: epoch_t;
  miss_set: set_t;
  miss: boolean;
  sampled: boolean;
begin
  -- ARBITER REQUESTS
  reserved := flags.kind = KIND_SWEEP;
  sweep_request := exists s: slot_t do slots[s].state = ACTIVE & !slots[s].reads_done endexists;
  fill_drop := walker_state = WALKER_FILL & fill_dropped(walker_set, walker_epoch);
  fill_request := walker_state = WALKER_FILL & !fill_drop;
  lookup_request := skid_valid;

  -- GRANT
  grantable := !init_busy & !reserved;
  grant := KIND_NONE;
  if init_busy then
    grant := KIND_INIT;
  elsif reserved then
    grant := KIND_CLEAR;
  elsif fill_request & fill_losses >= URGENT then
    grant := KIND_FILL;
  elsif sweep_request & sweep_losses >= URGENT then
    grant := KIND_SWEEP;
  elsif lookup_request then
    grant := KIND_LOOKUP;
  elsif fill_request then
    grant := KIND_FILL;
  elsif sweep_request then
    grant := KIND_SWEEP;
  endif;

  undefine next_mouth;
  next_mouth.kind := grant;
  switch grant
  case KIND_INIT:
    next_mouth.set := init_set;
  case KIND_CLEAR:
    next_mouth.set := flags.set;
    next_mouth.clear_way := flags.clear_way & !(mouth.kind = KIND_FILL & mouth.set = flags.set);
    next_mouth.finish := flags.finish;
  case KIND_LOOKUP:
    next_mouth.set := skid_set;
  case KIND_FILL:
    next_mouth.set := walker_set;
    next_mouth.version := walker_version;
  case KIND_SWEEP:
    -- Only the first read of a slot's last set ends its pass. A later lap
    -- would carry the slot's index to a clear that can land after the slot
    -- has retired and been reused.
    next_mouth.set := cursor;
    for s: slot_t do
      next_mouth.finish[s] := slots[s].state = ACTIVE & !slots[s].reads_done
                              & (cursor + 1) % SETS = slots[s].start;
    endfor;
  endswitch;

  -- E3 FLAGS FROM THE SRAM READ DATA
  undefine next_flags;
  next_flags.kind := KIND_NONE;
  switch sram_stage.kind
  case KIND_LOOKUP:
    next_flags.kind := KIND_LOOKUP;
    next_flags.set := sram_stage.set;
    if tlb[sram_stage.set].valid & !copy_match(sram_stage.set) then
      assert tlb[sram_stage.set].version >= retired_floor[sram_stage.set] "hit on a mapping whose slot retired";
      next_flags.status := HIT;
      next_flags.version := tlb[sram_stage.set].version;
    else
      next_flags.status := MISS;
      next_flags.epoch := copy_epoch;
    endif;
  case KIND_SWEEP:
    next_flags.kind := KIND_SWEEP;
    next_flags.set := sram_stage.set;
    next_flags.clear_way := tlb[sram_stage.set].valid & copy_match(sram_stage.set);
    next_flags.finish := sram_stage.finish;

    -- A way refilled after the read is left out of its clear.
    if mouth.kind = KIND_FILL & mouth.set = sram_stage.set then
      next_flags.clear_way := false;
    endif;
  case KIND_CLEAR:
    next_flags.kind := KIND_CLEAR;
    next_flags.finish := sram_stage.finish;
  endswitch;

  -- SLOT TABLE
  activate := queue_full & active_count() < SLOTS;
  retire := slots[head].state = ACTIVE & slots[head].done
            & (!slots[head].desc.wait | completion_count < SLOTS);
  pop := completion_count > 0;
  if grant = KIND_SWEEP then
    next_cursor := (cursor + 1) % SETS;
  else
    next_cursor := cursor;
  endif;

  -- REQUESTER SAMPLES AT E6
  miss := false;
  sampled := port_output.valid;
  if port_output.valid then
    assert outstanding & port_output.set = outstanding_set "response without a lookup";
    if port_output.status = HIT then
      assert port_output.version >= completed_floor[port_output.set] "hit returned after the wait that removed it";
      assert port_output.version <= page_table[port_output.set] "hit on a mapping the page table never held";
    else
      miss := true;
      miss_set := port_output.set;
      miss_epoch := port_output.epoch;
    endif;
  endif;

  -- COMPLETION LINK
  if pop then
    assert waits > 0 "completion without a wait";
    assert completions[0].token = waits "completion out of order";
    waits := waits - 1;
    if completed_floor[completions[0].target] < completions[0].floor then
      completed_floor[completions[0].target] := completions[0].floor;
    endif;
    for i: slot_t do
      if i + 1 < completion_count then completions[i] := completions[i + 1]; endif;
    endfor;
    completion_count := completion_count - 1;
    undefine completions[completion_count];
  endif;

  -- CLOSING EDGE: PIPELINE
  port_output := response;
  undefine response;
  response.valid := false;
  if flags.kind = KIND_LOOKUP then
    response.valid := true;
    response.set := flags.set;
    response.status := flags.status;
    if flags.status = HIT then
      response.version := flags.version;
    else
      response.epoch := flags.epoch;
    endif;
  endif;
  if flags.kind = KIND_CLEAR then
    for s: slot_t do
      if flags.finish[s] then slots[s].done := true; endif;
    endfor;
  endif;
  flags := next_flags;

  switch mouth.kind
  case KIND_INIT:
    undefine tlb[mouth.set];
    tlb[mouth.set].valid := false;
  case KIND_FILL:
    assert mouth.version >= retired_floor[mouth.set] "stale fill written after its slot retired";
    tlb[mouth.set].valid := true;
    tlb[mouth.set].version := mouth.version;
  case KIND_CLEAR:
    if mouth.clear_way then
      undefine tlb[mouth.set];
      tlb[mouth.set].valid := false;
    endif;
  endswitch;
  if mouth.kind = KIND_LOOKUP | mouth.kind = KIND_SWEEP then
    sram_stage := mouth;
  elsif mouth.kind = KIND_CLEAR then
    undefine sram_stage;
    sram_stage.kind := KIND_CLEAR;
    sram_stage.finish := mouth.finish;
  else
    undefine sram_stage;
    sram_stage.kind := KIND_NONE;
  endif;
  mouth := next_mouth;

  -- CLOSING EDGE: ARBITER
  if grant = KIND_INIT then
    if init_set = SETS - 1 then
      init_busy := false;
      init_set := 0;
    else
      init_set := init_set + 1;
    endif;
  endif;
  if grantable then
    if grant = KIND_FILL then
      fill_losses := 0;
    elsif fill_request then
      assert fill_losses < STARVED "fill starved";
      fill_losses := fill_losses + 1;
    endif;
    if grant = KIND_SWEEP then
      sweep_losses := 0;
    elsif sweep_request then
      assert sweep_losses < STARVED "sweep read starved";
      sweep_losses := sweep_losses + 1;
    endif;
  endif;
  if grant = KIND_LOOKUP then
    skid_valid := false;
    undefine skid_set;
  endif;

  -- CLOSING EDGE: SWEEP
  if grant = KIND_SWEEP then
    for s: slot_t do
      if next_mouth.finish[s] then
        slots[s].reads_done := true;
        undefine slots[s].start;
      endif;
    endfor;
  endif;
  cursor := next_cursor;

  -- CLOSING EDGE: RETIRE AND ACTIVATION
  -- The bank's copy is written at the same edge as the central table.
  if retire then
    alias slot: slots[head] do
      slot.state := RETAINED;
      if retired_floor[slot.desc.target] < slot.desc.floor then
        retired_floor[slot.desc.target] := slot.desc.floor;
      endif;
      if slot.desc.wait then
        completions[completion_count].token := slot.desc.token;
        completions[completion_count].target := slot.desc.target;
        completions[completion_count].floor := slot.desc.floor;
        completion_count := completion_count + 1;
      endif;
      undefine slot.desc.wait;
      undefine slot.desc.token;
      undefine slot.desc.floor;
      undefine slot.start;
      undefine slot.reads_done;
      undefine slot.done;
    endalias;
    copy_active[head] := false;
    head := (head + 1) % SLOTS;
  endif;

  -- CLOSING EDGE: LOST RECORD
  -- Every descriptor is of the one domain, so the input register is always
  -- merged into the entry, as the union of their pages, and the floor is
  -- never set. An entry that expires at an activation is cleared first.
  if activate & entry_valid & entry.epoch = (epoch + 1 + EPOCHS / 2) % EPOCHS then
    entry_valid := false;
    undefine entry;
  endif;
  if pending_valid then
    if entry_valid then
      for p: set_t do
        pending.covers[p] := pending.covers[p] | entry.covers[p];
      endfor;
    endif;
    entry_valid := true;
    entry := pending;
    pending_valid := false;
    undefine pending;
  endif;

  if activate then
    alias slot: slots[tail] do
      assert slot.state != ACTIVE "activation into an active slot";
      if slot.state = RETAINED then
        pending_valid := true;
        for p: set_t do
          pending.covers[p] := p = slot.desc.target;
        endfor;
        pending.epoch := slot.epoch;
      endif;
      epoch := (epoch + 1) % EPOCHS;
      slot.state := ACTIVE;
      slot.desc := queue;
      slot.epoch := epoch;
      slot.start := next_cursor;
      slot.reads_done := false;
      slot.done := false;
    endalias;
    copy_active[tail] := true;
    copy_target[tail] := queue.target;
    copy_epoch := epoch;
    tail := (tail + 1) % SLOTS;
    queue_full := false;
    undefine queue;
  endif;

  -- CLOSING EDGE: WALKER
  if walker_state = WALKER_FILL & (fill_drop | grant = KIND_FILL) then
    walker_state := WALKER_IDLE;
    undefine walker_set;
    undefine walker_epoch;
    undefine walker_version;
  elsif walker_state = WALKER_WALKING & walker_step then
    walker_state := WALKER_FILL;
    walker_version := page_table[walker_set];
  elsif walker_state = WALKER_IDLE & miss then
    walker_state := WALKER_WALKING;
    walker_set := miss_set;
    walker_epoch := miss_epoch;
  endif;

  -- CLOSING EDGE: REQUESTER
  if sampled then
    outstanding := false;
    undefine outstanding_set;
  endif;
  if lookup then
    skid_valid := true;
    skid_set := CHANGED;
    outstanding := true;
    outstanding_set := CHANGED;
  endif;

  -- CLOSING EDGE: SOFTWARE
  switch action
  case SOFTWARE_CHANGE:
    page_table[CHANGED] := page_table[CHANGED] + 1;
  case SOFTWARE_SEND:
    if wait then
      age_tokens();
      waits := waits + 1;
    endif;
    queue_full := true;
    undefine queue;
    queue.target := target;
    queue.wait := wait;
    if wait then queue.token := 1; endif;
    queue.floor := page_table[target];
  endswitch;
end;

-- INPUTS
-- Software does one thing a cycle: change the mapping, send a descriptor,
-- or nothing, and always takes a completion. The requester has one lookup
-- outstanding, always to the changed page.
ruleset action: software_t; target: set_t; wait: boolean; lookup: boolean; walker_step: boolean do
  rule "clock"
    (action = SOFTWARE_CHANGE -> page_table[CHANGED] < VERSIONS - 1)
    & (action = SOFTWARE_SEND -> !queue_full & !init_busy & (!wait | waits < WAITS))
    & (action != SOFTWARE_SEND -> target = 0 & !wait)
    & (lookup -> !outstanding & !init_busy)
    & (walker_step -> walker_state = WALKER_WALKING)
  ==>
  begin
    cycle(action, target, wait, lookup, walker_step);
  end;
end;

-- CORE RESET
-- The walker is reset with the core, and the requester drops what it had
-- outstanding. Software abandons every wait that was accepted.
rule "core reset"
  true
==>
begin
  clear_core();
  waits := 0;
  retired_floor := page_table;
  completed_floor := page_table;
end;

-- WALK LENGTH
-- A walk must see fewer than half the epoch range of activations, or the
-- modular order cannot tell its epoch from a later one.
assume "walks span fewer than half the epochs"
  (walker_state = WALKER_IDLE | age(walker_epoch) < EPOCHS / 2)
  & (flags.kind != KIND_LOOKUP | flags.status != MISS | age(flags.epoch) < EPOCHS / 2)
  & (!response.valid | response.status != MISS | age(response.epoch) < EPOCHS / 2)
  & (!port_output.valid | port_output.status != MISS | age(port_output.epoch) < EPOCHS / 2);

-- PROPERTIES
invariant "no entry older than a retired wait"
  !init_busy & mouth.kind != KIND_INIT -> forall p: set_t do tlb[p].valid -> tlb[p].version >= retired_floor[p] endforall;

invariant "every outstanding wait is held"
  waits = held_waits();

invariant "an active slot's pass can always move on"
  forall s: slot_t do
    slots[s].state = ACTIVE ->
      !slots[s].reads_done | slots[s].done
      | ((mouth.kind = KIND_SWEEP | mouth.kind = KIND_CLEAR) & mouth.finish[s])
      | ((sram_stage.kind = KIND_SWEEP | sram_stage.kind = KIND_CLEAR) & sram_stage.finish[s])
      | ((flags.kind = KIND_SWEEP | flags.kind = KIND_CLEAR) & flags.finish[s])
  endforall;

cover "walk in flight across the epoch wrap" walker_state != WALKER_IDLE & walker_epoch > epoch;
