-- ============================================================================
-- link_msg.m : message model of the credit and relock protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DEPTH    : 3;           -- receive FIFO words, hold stage included
  WINDOW   : DEPTH;
  SLOTS    : 8;           -- slot number modulus
  MODULUS  : 8;           -- SENT and CONSUMED modulus
  WIRE     : 2;           -- beats in flight on the data link
  CREDITS  : 1;           -- credit messages in flight
  FAULTS   : 2;           -- link losses and retrains in one run

  -- Broken variants, selected by the make fragment
  --   1 full free space announced at link-up
  --   2 whole FIFO flushed at a loss
  --   3 hold released without waiting for the loss decision
  --   4 receiver hold-down shorter than the credit messages in flight
  --   5 abort range attached to the FIFO head
  --   6 credit message sent only when its contents change
  BROKEN   : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  slot_t    : 0..SLOTS-1;
  count_t   : 0..MODULUS-1;
  beat_idx_t: 0..1;
  fill_t    : 0..DEPTH;
  wire_n_t  : 0..WIRE;

  link_state_t : enum { DOWN, ALIGNING, UP };
  tx_state_t   : enum { TX_TRAIN, TX_UP };
  beat_kind_t  : enum { BEAT_TRAIN, BEAT_CTRL, BEAT_PAY };

  beat_t : record
    kind    : beat_kind_t;
    slot    : slot_t;
    index   : beat_idx_t;
    corrupt : boolean;
    stale   : boolean;        -- sent while a stale credit message was in flight
  end;

  -- slots flagged aborted after a word, or ahead of an empty FIFO
  abort_range_t : record
    valid : boolean;
    first : slot_t;
    last  : slot_t;
  end;

  entry_t : record
    slot     : slot_t;
    index    : beat_idx_t;
    corrupt  : boolean;
    released : boolean;
    abort    : abort_range_t;
  end;

  message_t : record
    state    : link_state_t;
    consumed : count_t;
    stale    : boolean;      -- sent before the last loss was declared
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- sender
  tx_state     : tx_state_t;
  tx_sent      : count_t;
  tx_consumed  : count_t;
  tx_slot      : slot_t;
  tx_open      : boolean;
  tx_index     : beat_idx_t;

  -- data link
  link_ok      : boolean;
  loss_pending : boolean;
  faults_left  : 0..FAULTS;
  wire         : array [0..WIRE-1] of beat_t;
  wire_count   : wire_n_t;

  -- receiver write side
  rx_state     : link_state_t;
  rx_holddown  : boolean;
  rx_open      : boolean;
  rx_slot      : slot_t;
  rx_index     : beat_idx_t;
  rx_expected  : slot_t;
  rx_consumed  : count_t;
  rx_last_sent : message_t;
  fifo         : array [0..DEPTH-1] of entry_t;
  fifo_count   : fill_t;
  pending      : abort_range_t;

  -- credit channel
  credit       : array [0..CREDITS-1] of message_t;
  credit_count : 0..CREDITS;

  -- core read side
  rd_open      : boolean;
  rd_slot      : slot_t;
  rd_index     : beat_idx_t;
  rd_corrupt   : boolean;
  rd_expected  : slot_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function slot_length(slot : slot_t) : beat_idx_t;
begin
  -- even slots carry one payload beat, odd slots two
  if slot % 2 = 0 then return 0; else return 1; endif;
end;

function next_slot(slot : slot_t) : slot_t;
begin
  return (slot + 1) % SLOTS;
end;

function outstanding() : count_t;
begin
  return (tx_sent + MODULUS - tx_consumed) % MODULUS;
end;

function credited_words() : count_t;
var total : count_t;
begin
  total := 0;
  for i : 0..DEPTH-1 do
    if i < fifo_count then
      total := total + 1;
    endif;
  endfor;
  for i : 0..WIRE-1 do
    if i < wire_count then
      if wire[i].kind = BEAT_PAY & !wire[i].corrupt then total := total + 1; endif;
    endif;
  endfor;
  return total;
end;

function first_held() : fill_t;
begin
  for i : 0..DEPTH-1 do
    if i < fifo_count then
      if !fifo[i].released then return i; endif;
    endif;
  endfor;
  return fifo_count;
end;

procedure wire_push(kind : beat_kind_t; slot : slot_t; index : beat_idx_t; with_data : boolean);
begin
  assert wire_count < WIRE "wire overflow";
  wire[wire_count].kind := kind;
  wire[wire_count].corrupt := !link_ok;
  wire[wire_count].stale := exists i : 0..CREDITS-1 do i < credit_count & credit[i].stale end;
  if with_data then
    wire[wire_count].slot := slot;
    wire[wire_count].index := index;
  endif;
  wire_count := wire_count + 1;
end;

procedure wire_pop();
begin
  for i : 0..WIRE-2 do
    wire[i] := wire[i + 1];
  endfor;
  undefine wire[WIRE-1];
  wire_count := wire_count - 1;
end;

procedure fifo_write(slot : slot_t; index : beat_idx_t; corrupt : boolean);
begin
  assert fifo_count < DEPTH "receive FIFO overflow";
  fifo[fifo_count].slot := slot;
  fifo[fifo_count].index := index;
  fifo[fifo_count].corrupt := corrupt;
  fifo[fifo_count].released := false;
  fifo[fifo_count].abort.valid := false;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop();
begin
  for i : 0..DEPTH-2 do
    fifo[i] := fifo[i + 1];
  endfor;
  undefine fifo[DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure merge_range(var range : abort_range_t; first : slot_t; last : slot_t);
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

-- Flag slots first..last after every word now queued.
procedure flag_slots(first : slot_t; last : slot_t);
begin
  if fifo_count = 0 then
    merge_range(pending, first, last);
  elsif BROKEN = 5 then
    merge_range(fifo[0].abort, first, last);
  else
    merge_range(fifo[fifo_count - 1].abort, first, last);
  endif;
end;

procedure credit_pop();
var i : 0..CREDITS;
begin
  i := 0;
  while i + 1 < CREDITS do
    credit[i] := credit[i + 1];
    i := i + 1;
  endwhile;
  undefine credit[CREDITS-1];
  credit_count := credit_count - 1;
end;

procedure tx_retrain();
begin
  tx_state := TX_TRAIN;
  -- the slot on the link is abandoned, the next one follows after relock
  if tx_open then
    tx_open := false;
    tx_slot := next_slot(tx_slot);
  endif;
  undefine tx_index;
end;

procedure break_link();
begin
  link_ok := false;
  loss_pending := true;
  faults_left := faults_left - 1;
  for i : 0..WIRE-1 do
    if i < wire_count then wire[i].corrupt := true; endif;
  endfor;
end;

procedure rx_close_word();
begin
  if rx_index = slot_length(rx_slot) then
    rx_open := false;
    undefine rx_slot;
    undefine rx_index;
  else
    rx_index := rx_index + 1;
  endif;
end;

-- Loss declaration. Every word still in the hold stage is dropped, and the
-- slots from the oldest held word up to the last one opened are flagged.
procedure rx_declare_loss();
var first : slot_t; have_range : boolean; kept : fill_t;
begin
  kept := first_held();
  if BROKEN = 2 then kept := 0; endif;

  -- range to flag
  have_range := false;
  if kept < fifo_count then
    have_range := true;
    first := fifo[kept].slot;
  elsif rx_open then
    have_range := true;
    first := rx_slot;
  endif;

  -- drop held words
  for i : 0..DEPTH-1 do
    if i >= kept & i < fifo_count then
      assert !fifo[i].released "complete slot discarded at loss";
      undefine fifo[i];
    endif;
  endfor;
  fifo_count := kept;

  if have_range then
    flag_slots(first, (rx_expected + SLOTS - 1) % SLOTS);
  endif;

  -- messages already on the credit line
  for i : 0..CREDITS-1 do
    if i < credit_count then credit[i].stale := true; endif;
  endfor;

  rx_state := DOWN;
  rx_holddown := true;
  rx_open := false;
  undefine rx_slot;
  undefine rx_index;
  undefine rx_consumed;
  loss_pending := false;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------
rule "tx send training beat"
  tx_state = TX_TRAIN & wire_count < WIRE
==>
begin
  wire_push(BEAT_TRAIN, 0, 0, false);
end;

rule "tx send control beat"
  tx_state = TX_UP & !tx_open & wire_count < WIRE
==>
begin
  wire_push(BEAT_CTRL, tx_slot, 0, true);
  tx_open := true;
  tx_index := 0;
end;

rule "tx send payload beat"
  tx_state = TX_UP & tx_open & wire_count < WIRE & outstanding() < WINDOW
==>
begin
  wire_push(BEAT_PAY, tx_slot, tx_index, true);
  tx_sent := (tx_sent + 1) % MODULUS;
  if tx_index = slot_length(tx_slot) then
    tx_open := false;
    undefine tx_index;
    tx_slot := next_slot(tx_slot);
  else
    tx_index := tx_index + 1;
  endif;
end;

-- Retrain from our own side (tx reset, TX_RETRAIN). The sender holds the
-- link silent for longer than the detection time, so the receiver declares
-- a loss whatever its state.
rule "tx retrain"
  tx_state = TX_UP & link_ok & faults_left > 0
==>
begin
  tx_retrain();
  break_link();
end;

rule "tx receive credit message"
  credit_count > 0
==>
var message : message_t;
begin
  message := credit[0];
  credit_pop();

  switch tx_state
    case TX_TRAIN:
      if message.state = UP then
        tx_state := TX_UP;
        tx_sent := 0;
        tx_consumed := message.consumed;
      endif;

    case TX_UP:
      switch message.state
        case UP:
          tx_consumed := message.consumed;
        case DOWN:
          tx_retrain();
        else
          error "ALIGNING seen by a sender that is up";
      endswitch;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Data link
-- ----------------------------------------------------------------------------
rule "link loss"
  link_ok & faults_left > 0
==>
begin
  break_link();
end;

rule "link restored"
  !link_ok & !loss_pending
==>
begin
  link_ok := true;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------
rule "rx declare loss"
  loss_pending
==>
begin
  rx_declare_loss();
end;

-- After a loss the receiver ignores the link for longer than two credit
-- messages and the link delay. An UP sent before the loss may pull a
-- training sender up, and the data it then sends must not meet an aligned
-- receiver.
rule "rx hold-down over"
  rx_state = DOWN & rx_holddown
  & (BROKEN = 4
     | forall i : 0..CREDITS-1 do i >= credit_count | !credit[i].stale end
       & forall i : 0..WIRE-1 do i >= wire_count | !wire[i].stale end)
==>
begin
  rx_holddown := false;
end;

rule "rx receive beat"
  wire_count > 0
==>
var beat : beat_t;
begin
  beat := wire[0];
  wire_pop();

  switch rx_state
    case DOWN:
      if beat.kind = BEAT_TRAIN & !beat.corrupt & !rx_holddown then
        rx_state := ALIGNING;
      endif;

    case ALIGNING:
      if !beat.corrupt then
        if beat.kind != BEAT_TRAIN then
          error "data beat while aligning";
        endif;
        rx_state := UP;
        rx_consumed := (MODULUS - fifo_count) % MODULUS;
        if BROKEN = 1 then rx_consumed := 0; endif;
      endif;

    case UP:
      if beat.corrupt then
        -- misaligned payload passes framing and is written like a good beat
        if beat.kind = BEAT_PAY & rx_open & fifo_count < DEPTH then
          fifo_write(rx_slot, rx_index, true);
          rx_close_word();
        endif;
      else
        switch beat.kind
          case BEAT_TRAIN:
            -- trailing training beats until the sender has seen UP

          case BEAT_CTRL:
            if rx_open then error "control beat inside a slot"; endif;
            -- slots whose control beat was lost in a loss
            if beat.slot != rx_expected then
              flag_slots(rx_expected, (beat.slot + SLOTS - 1) % SLOTS);
            endif;
            rx_open := true;
            rx_slot := beat.slot;
            rx_index := 0;
            rx_expected := next_slot(beat.slot);

          case BEAT_PAY:
            if !rx_open then error "payload beat outside a slot"; endif;
            if beat.slot != rx_slot | beat.index != rx_index then
              error "payload beat out of order";
            endif;
            fifo_write(rx_slot, rx_index, false);
            rx_close_word();
        endswitch;
      endif;
  endswitch;
end;

-- A word leaves the hold stage once it is 2 us old. A word that arrived
-- after a loss is younger than the loss, so it is still held when the loss
-- is declared.
rule "rx release word"
  first_held() < fifo_count
  & (BROKEN = 3 | !(fifo[first_held()].corrupt & loss_pending))
==>
begin
  fifo[first_held()].released := true;
end;

rule "rx send credit message"
  credit_count < CREDITS
==>
var message : message_t;
begin
  message.state := rx_state;
  message.stale := false;
  if rx_state = UP then
    message.consumed := rx_consumed;
  else
    message.consumed := 0;
  endif;
  if BROKEN != 6 then
    credit[credit_count] := message;
    credit_count := credit_count + 1;
  elsif message != rx_last_sent then
    credit[credit_count] := message;
    credit_count := credit_count + 1;
    rx_last_sent := message;
  endif;
end;

rule "credit message dropped"
  credit_count > 0
==>
begin
  credit_pop();
end;

-- ----------------------------------------------------------------------------
-- Core read side
-- ----------------------------------------------------------------------------
procedure rd_abort(range : abort_range_t);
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

rule "core take abort ahead of an empty FIFO"
  pending.valid
==>
begin
  rd_abort(pending);
  pending.valid := false;
  undefine pending.first;
  undefine pending.last;
end;

rule "core read word"
  fifo_count > 0 & fifo[0].released & !pending.valid
==>
var entry : entry_t;
begin
  entry := fifo[0];
  fifo_pop();
  if rx_state = UP then
    rx_consumed := (rx_consumed + 1) % MODULUS;
  endif;

  if !rd_open then
    if entry.slot != rd_expected then error "slot order: data out of sequence"; endif;
    if entry.index != 0 then error "slot starts without its first word"; endif;
    rd_open := true;
    rd_slot := entry.slot;
    rd_index := 0;
    rd_corrupt := false;
  else
    if entry.slot != rd_slot | entry.index != rd_index then
      error "word out of order inside a slot";
    endif;
  endif;
  rd_corrupt := rd_corrupt | entry.corrupt;
  if rd_index = slot_length(rd_slot) then
    if rd_corrupt then error "corrupted slot delivered unflagged"; endif;
    rd_open := false;
    undefine rd_slot;
    undefine rd_index;
    rd_expected := next_slot(entry.slot);
  else
    rd_index := rd_index + 1;
  endif;

  if entry.abort.valid then
    rd_abort(entry.abort);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "both sides down"
begin
  tx_state := TX_TRAIN;
  tx_sent := 0;
  tx_consumed := 0;
  tx_slot := 0;
  tx_open := false;
  undefine tx_index;

  link_ok := true;
  loss_pending := false;
  faults_left := FAULTS;
  undefine wire;
  wire_count := 0;

  rx_state := DOWN;
  rx_holddown := false;
  rx_open := false;
  undefine rx_slot;
  undefine rx_index;
  rx_expected := 0;
  undefine rx_consumed;
  undefine rx_last_sent;
  if BROKEN = 6 then
    rx_last_sent.state := DOWN;
    rx_last_sent.consumed := 0;
    rx_last_sent.stale := false;
  endif;
  undefine fifo;
  fifo_count := 0;
  pending.valid := false;
  undefine pending.first;
  undefine pending.last;

  undefine credit;
  credit_count := 0;

  rd_open := false;
  undefine rd_slot;
  undefine rd_index;
  rd_corrupt := false;
  rd_expected := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "receive FIFO within its depth"
  fifo_count <= DEPTH;

invariant "credits in flight match the words held once both sides are up"
  (tx_state = TX_UP & rx_state = UP & link_ok & !loss_pending)
  -> (tx_sent + MODULUS - rx_consumed) % MODULUS = credited_words();

liveness "every slot sent can be delivered and the link can go idle"
  tx_state = TX_UP & rx_state = UP & link_ok & !tx_open & wire_count = 0
  & fifo_count = 0 & !pending.valid & !rd_open & rd_expected = tx_slot & outstanding() = 0;

cover "loss declared with complete slots queued"
  loss_pending & fifo_count > 0 & fifo[0].released & fifo[0].index = slot_length(fifo[0].slot);

cover "relock with a full FIFO"
  tx_state = TX_UP & rx_state = UP & fifo_count = DEPTH;
