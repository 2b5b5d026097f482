-- ============================================================================
-- bridge_pipe.m : cycle model of the speed bridge credit pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DEPTH    : 3;           -- FIFO words
  WINDOW   : DEPTH;
  PTR_MOD  : 2 * DEPTH;   -- pointers carry a wrap bit
  HOLD     : 2;           -- release age in cycles, stands for 2 us
  DETECT   : 2;           -- latest declaration, cycles after the loss
  MESSAGE  : 2;           -- cycles from credit snapshot to delivery
  SLOTS    : 4;
  MODULUS  : 8;
  FAULTS   : 2;
  HOLDDOWN : 2 * MESSAGE; -- cycles the receiver stays down after a loss

  -- Broken variants, selected by the make fragment
  --   1 release gated by the registered loss flag only
  --   2 link-up CONSUMED load drops the read of the same cycle
  --   3 no hold-down after a loss
  BROKEN   : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  ptr_t   : 0..PTR_MOD-1;
  slot_t  : 0..SLOTS-1;
  index_t : 0..1;
  count_t : 0..MODULUS-1;
  age_t   : 0..HOLD;

  link_state_t : enum { DOWN, UP };

  range_t : record
    valid : boolean;
    first : slot_t;
    last  : slot_t;
  end;

  word_t : record
    slot    : slot_t;
    index   : index_t;
    corrupt : boolean;
    age     : age_t;
    abort   : range_t;
  end;

  message_t : record
    state    : link_state_t;
    consumed : count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- sender and wire register
  tx_up        : boolean;
  tx_sent      : count_t;
  tx_consumed  : count_t;
  tx_slot      : slot_t;
  tx_index     : index_t;
  wire_valid   : boolean;
  wire         : word_t;

  -- loss
  faults_left  : 0..FAULTS;
  loss_age     : 0..DETECT;
  loss_pending : boolean;
  declared     : boolean;     -- registered loss flag

  -- FIFO
  mem          : array [0..DEPTH-1] of word_t;
  wr_ptr       : ptr_t;
  rel_ptr      : ptr_t;
  rd_ptr       : ptr_t;
  pending      : range_t;
  rx_state     : link_state_t;
  rx_holddown  : 0..HOLDDOWN;
  rx_open      : boolean;
  rx_slot      : slot_t;
  rx_expected  : slot_t;
  rx_consumed  : count_t;

  -- credit sampler
  sample       : message_t;
  sample_timer : 0..MESSAGE;

  -- core read side
  rd_open      : boolean;
  rd_slot      : slot_t;
  rd_index     : index_t;
  rd_corrupt   : boolean;
  rd_expected  : slot_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function slot_length(slot : slot_t) : index_t;
begin
  if slot % 2 = 0 then return 0; else return 1; endif;
end;

function next_slot(slot : slot_t) : slot_t;
begin
  return (slot + 1) % SLOTS;
end;

function used(tail : ptr_t; head : ptr_t) : 0..PTR_MOD;
begin
  return (head + PTR_MOD - tail) % PTR_MOD;
end;

function outstanding() : count_t;
begin
  return (tx_sent + MODULUS - tx_consumed) % MODULUS;
end;

procedure merge_range(var range : range_t; first : slot_t; last : slot_t);
begin
  if range.valid then
    assert next_slot(range.last) = first "abort ranges not contiguous";
    range.last := last;
  else
    range.valid := true;
    range.first := first;
    range.last := last;
  endif;
end;

-- Flag slots after every word between head and tail, or ahead of an empty
-- FIFO.
procedure flag_slots(first : slot_t; last : slot_t; head : ptr_t; tail : ptr_t);
begin
  if head = tail then
    merge_range(pending, first, last);
  else
    merge_range(mem[(tail + PTR_MOD - 1) % DEPTH].abort, first, last);
  endif;
end;

procedure rd_abort(range : range_t);
begin
  if rd_open then
    if range.first != rd_slot then error "abort for a slot other than the open one"; endif;
  else
    if range.first != rd_expected then error "slot order: abort out of sequence"; endif;
  endif;
  rd_open := false;
  undefine rd_slot;
  undefine rd_index;
  rd_corrupt := false;
  rd_expected := next_slot(range.last);
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- send: the sender puts a payload word on the wire register
-- read: the core takes the head word
-- lose: the link breaks in this cycle, so the word arriving now is bad
-- detect: the loss is declared in this cycle
-- drop: the credit message delivered in this cycle fails its CRC
ruleset send : boolean; read : boolean; lose : boolean; detect : boolean; drop : boolean do
rule "core cycle"
  (!send | tx_up & outstanding() < WINDOW)
  & (!read | (rd_ptr != rel_ptr | pending.valid))
  & (!lose | faults_left > 0 & !loss_pending & !declared & rx_state = UP)
  & (!detect | loss_pending)
  & (detect | !loss_pending | loss_age < DETECT)
  & (!drop | sample_timer = 1)
==>
var
  release     : boolean;
  rel_next    : ptr_t;
  wr_next     : ptr_t;
  rd_next     : ptr_t;
  first       : slot_t;
  have_range  : boolean;
  read_word   : word_t;
  words_read  : 0..1;
  link_up_now : boolean;
  snapshot    : message_t;
  position    : ptr_t;
begin
  -- the sampler reads the registers as they stand at the start of the cycle
  snapshot.state := rx_state;
  if rx_state = UP then snapshot.consumed := rx_consumed; else snapshot.consumed := 0; endif;

  -- hold stage
  -- The release must lose to a declaration in the same cycle, because the
  -- youngest word it could free arrived in the cycle of the loss.
  release := rel_ptr != wr_ptr & mem[rel_ptr % DEPTH].age = HOLD & !declared;
  if BROKEN != 1 then
    release := release & !detect;
  endif;
  rel_next := rel_ptr;
  if release then rel_next := (rel_ptr + 1) % PTR_MOD; endif;

  -- core read side
  rd_next := rd_ptr;
  words_read := 0;
  if read then
    if pending.valid then
      rd_abort(pending);
      pending.valid := false;
      undefine pending.first;
      undefine pending.last;
    else
      read_word := mem[rd_ptr % DEPTH];
      undefine mem[rd_ptr % DEPTH];
      rd_next := (rd_ptr + 1) % PTR_MOD;
      words_read := 1;
      if !rd_open then
        if read_word.slot != rd_expected then error "slot order: data out of sequence"; endif;
        if read_word.index != 0 then error "slot starts without its first word"; endif;
        rd_open := true;
        rd_slot := read_word.slot;
        rd_index := 0;
        rd_corrupt := false;
      elsif read_word.slot != rd_slot | read_word.index != rd_index then
        error "word out of order inside a slot";
      endif;
      rd_corrupt := rd_corrupt | read_word.corrupt;
      if rd_index = slot_length(rd_slot) then
        if rd_corrupt then error "corrupted slot delivered unflagged"; endif;
        rd_open := false;
        undefine rd_slot;
        undefine rd_index;
        rd_expected := next_slot(read_word.slot);
      else
        rd_index := rd_index + 1;
      endif;
      if read_word.abort.valid then rd_abort(read_word.abort); endif;
    endif;
  endif;

  -- ages
  for i : 0..DEPTH-1 do
    if !isundefined(mem[i].age) then
      if mem[i].age < HOLD then mem[i].age := mem[i].age + 1; endif;
    endif;
  endfor;

  -- write side
  wr_next := wr_ptr;
  if wire_valid & rx_state = UP & !detect then
    if rx_open | !(wire.corrupt | lose) then
      if used(rd_ptr, wr_ptr) = DEPTH then
        if !(wire.corrupt | lose) then error "receive FIFO overflow"; endif;
      else
        if !(wire.corrupt | lose) & wire.index = 0 then
          if rx_open then error "slot start inside a slot"; endif;
          if wire.slot != rx_expected then
            flag_slots(rx_expected, (wire.slot + SLOTS - 1) % SLOTS, rd_next, wr_ptr);
          endif;
          rx_open := true;
          rx_slot := wire.slot;
          rx_expected := next_slot(wire.slot);
        endif;
        if rx_open then
          -- ages count whole cycles at the start of the next cycle
          mem[wr_ptr % DEPTH] := wire;
          mem[wr_ptr % DEPTH].slot := rx_slot;
          mem[wr_ptr % DEPTH].corrupt := wire.corrupt | lose;
          mem[wr_ptr % DEPTH].age := 1;
          mem[wr_ptr % DEPTH].abort.valid := false;
          undefine mem[wr_ptr % DEPTH].abort.first;
          undefine mem[wr_ptr % DEPTH].abort.last;
          wr_next := (wr_ptr + 1) % PTR_MOD;
          if wire.index = slot_length(rx_slot) then
            rx_open := false;
            undefine rx_slot;
          endif;
        endif;
      endif;
    endif;
  endif;

  -- loss declaration
  if detect then
    -- held words are dropped, the write pointer returns to the release pointer
    have_range := false;
    if rel_next != wr_next then
      have_range := true;
      first := mem[rel_next % DEPTH].slot;
    elsif rx_open then
      have_range := true;
      first := rx_slot;
    endif;
    position := rel_next;
    while position != wr_next do
      undefine mem[position % DEPTH];
      position := (position + 1) % PTR_MOD;
    endwhile;
    assert used(rd_next, rel_next) <= used(rd_next, wr_next) "release pointer beyond write pointer";
    wr_next := rel_next;
    if have_range then
      flag_slots(first, (rx_expected + SLOTS - 1) % SLOTS, rd_next, wr_next);
    endif;
    rx_state := DOWN;
    rx_open := false;
    undefine rx_slot;
    loss_pending := false;
    loss_age := 0;
  endif;

  -- consumed count and link-up
  -- link-up stands for training, which needs a sender that has seen DOWN
  link_up_now := rx_state = DOWN & declared & !detect & !tx_up & !wire_valid
                 & (rx_holddown = 0 | BROKEN = 3);
  if rx_holddown > 0 then rx_holddown := rx_holddown - 1; endif;
  if detect then rx_holddown := HOLDDOWN; endif;
  if rx_state = UP then
    rx_consumed := (rx_consumed + words_read) % MODULUS;
  endif;
  if link_up_now then
    rx_state := UP;
    if BROKEN = 2 then
      rx_consumed := (MODULUS - used(rd_ptr, wr_ptr)) % MODULUS;
    else
      rx_consumed := (MODULUS - used(rd_next, wr_next)) % MODULUS;
    endif;
  endif;
  if rx_state = DOWN then undefine rx_consumed; endif;

  -- sender and wire register
  wire_valid := send;
  undefine wire;
  if send then
    wire.slot := tx_slot;
    wire.index := tx_index;
    wire.corrupt := loss_pending | lose;
    tx_sent := (tx_sent + 1) % MODULUS;
    if tx_index = slot_length(tx_slot) then
      tx_slot := next_slot(tx_slot);
      tx_index := 0;
    else
      tx_index := tx_index + 1;
    endif;
  endif;

  -- credit sampler
  if sample_timer = 1 then
    if !drop then
      if sample.state = DOWN then
        if tx_up then
          -- the slot on the link is abandoned
          tx_up := false;
          if tx_index != 0 then tx_slot := next_slot(tx_slot); endif;
          tx_index := 0;
        endif;
      elsif tx_up then
        tx_consumed := sample.consumed;
      else
        tx_up := true;
        tx_sent := 0;
        tx_consumed := sample.consumed;
      endif;
    endif;
    sample_timer := 0;
    undefine sample;
  elsif sample_timer > 1 then
    sample_timer := sample_timer - 1;
  endif;
  if sample_timer = 0 then
    sample := snapshot;
    sample_timer := MESSAGE;
  endif;

  -- loss bookkeeping
  if lose then
    faults_left := faults_left - 1;
    loss_pending := true;
    loss_age := 1;
  elsif loss_pending then
    loss_age := loss_age + 1;
  endif;
  declared := detect | declared & rx_state = DOWN & !link_up_now;
  if rx_state = UP then declared := false; endif;

  wr_ptr := wr_next;
  rel_ptr := rel_next;
  rd_ptr := rd_next;
end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "link up, FIFO empty"
begin
  tx_up := true;
  tx_sent := 0;
  tx_consumed := 0;
  tx_slot := 0;
  tx_index := 0;
  wire_valid := false;
  undefine wire;

  faults_left := FAULTS;
  loss_age := 0;
  loss_pending := false;
  declared := false;

  undefine mem;
  wr_ptr := 0;
  rel_ptr := 0;
  rd_ptr := 0;
  pending.valid := false;
  undefine pending.first;
  undefine pending.last;
  rx_state := UP;
  rx_holddown := 0;
  rx_open := false;
  undefine rx_slot;
  rx_expected := 0;
  rx_consumed := 0;

  undefine sample;
  sample_timer := 0;

  rd_open := false;
  undefine rd_slot;
  undefine rd_index;
  rd_corrupt := false;
  rd_expected := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "FIFO within its depth"
  used(rd_ptr, wr_ptr) <= DEPTH
  & used(rd_ptr, rel_ptr) <= used(rd_ptr, wr_ptr);

invariant "credits in flight match the words held once both sides are up"
  (tx_up & rx_state = UP & !loss_pending)
  -> (tx_sent + MODULUS - rx_consumed) % MODULUS
     = used(rd_ptr, wr_ptr) + (wire_valid ? 1 : 0);

liveness "every slot sent can be delivered and the link can go idle"
  tx_up & rx_state = UP & !wire_valid & tx_index = 0 & !loss_pending
  & wr_ptr = rd_ptr & !pending.valid & !rd_open & rd_expected = tx_slot
  & outstanding() = 0;

cover "loss declared in the last allowed cycle"
  loss_pending & loss_age = DETECT;
