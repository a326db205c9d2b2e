-- Credit links of the top two copies and the chip's ends, one rule per clock cycle

const
  ENTRIES: 8;
  LONG_PULSE: 8;

  -- traffic on the down-link, the up-link, or both
  DOWN_TRAFFIC: true;
  UP_TRAFFIC: true;

  -- reset stretch after the captured rst_n rises
  STRETCH: 7;

  -- edge after the receiver's own reset at which its first credit is driven
  DL_FIRST_CREDIT: 3;
  UL_FIRST_CREDIT: 14;
  CHIP_FIRST_CREDIT: 3;
  MAX_WAIT: 16;

  -- cycles that pending traffic may sit with nothing moving
  STALL_LIMIT: 2;

  -- chip's ends follow the top copy's internal reset, or only the pin
  CHIP_DL_STRETCHED: true;
  CHIP_UL_STRETCHED: true;

  -- faults, each set by one of the failing runs
  A_DL_ENTRIES: ENTRIES;
  A_FORWARDS_OWN: false;
  A_UL_LIFO: false;
  A_UL_DROPS_HELD_WORD: false;
  A_RECORD_SURVIVES_RESET: false;
  CHECK_EXCESS: true;
  CHECK_LOSS: true;
  CHECK_ORDER: true;

type
  copy_t: enum { COPY_A, COPY_B };
  tag_t: 0..1;
  count_t: 0..ENTRIES;
  slot_t: 1..ENTRIES;
  wait_t: 0..MAX_WAIT;
  sum_t: 0..(4 * ENTRIES + 5);

  beat_t: record
    valid: boolean;
    copy: copy_t;
    tag: tag_t;
  end;

  entry_t: record
    copy: copy_t;
    tag: tag_t;
  end;

  receiver_t: record
    input: beat_t;
    count: count_t;
    entry: array [slot_t] of entry_t;
    credit: boolean;
    owed: count_t;
    wait: wait_t;
  end;

  sender_t: record
    credit: boolean;
    credits: count_t;
    output: beat_t;
  end;

  source_t: record
    busy: boolean;
    copy: copy_t;
    tag: tag_t;
  end;

  check_t: record
    resync: boolean;
    tag: tag_t;
  end;

  reset_t: record
    captured: boolean;
    count: 0..STRETCH;
    internal: boolean;
    out1: boolean;
    out2: boolean;
  end;

var
  pin_low: 0..LONG_PULSE;
  stall: 0..(STALL_LIMIT + 1);
  ctl: array [copy_t] of reset_t;

  chip_source: source_t;
  chip_tx: sender_t;
  a_dl_rx: receiver_t;
  a_dl_tx: sender_t;
  b_dl_rx: receiver_t;

  b_source: source_t;
  b_ul_tx: sender_t;
  a_ul_rx: receiver_t;
  a_source: source_t;
  a_ul_tx: sender_t;
  chip_rx: receiver_t;

  check_down: array [copy_t] of check_t;
  check_up: array [copy_t] of check_t;

-- reset state of each party

function copy_reset(c: copy_t): boolean;
begin
  return !ctl[c].internal;
end;

function chip_dl_reset(): boolean;
begin
  if CHIP_DL_STRETCHED then
    return !ctl[COPY_A].internal;
  end;
  return pin_low > 0;
end;

function chip_ul_reset(): boolean;
begin
  if CHIP_UL_STRETCHED then
    return !ctl[COPY_A].internal;
  end;
  return pin_low > 0;
end;

function any_reset(): boolean;
begin
  return copy_reset(COPY_A) | copy_reset(COPY_B) | chip_dl_reset() | chip_ul_reset();
end;

function pulse_length(choice: 0..3): 0..LONG_PULSE;
begin
  switch choice
  case 1: return 1;
  case 2: return 2;
  case 3: return LONG_PULSE;
  else return 0;
  end;
end;

function offer_copy(offer: 0..2): copy_t;
begin
  if offer = 1 then
    return COPY_A;
  end;
  return COPY_B;
end;

-- what moves in this cycle

function chip_sends(): boolean;
begin
  return !chip_dl_reset() & chip_source.busy & chip_tx.credits > 0;
end;

function b_sends(): boolean;
begin
  return !copy_reset(COPY_B) & b_source.busy & b_ul_tx.credits > 0;
end;

function a_passes(): boolean;
begin
  return !copy_reset(COPY_A) & a_ul_rx.count > 0 & a_ul_tx.credits > 0;
end;

function a_sends_own(): boolean;
begin
  return !copy_reset(COPY_A) & a_ul_rx.count = 0 & a_source.busy & a_ul_tx.credits > 0;
end;

function up_head(): slot_t;
begin
  if A_UL_LIFO & a_ul_rx.count > 0 then
    return a_ul_rx.count;
  end;
  return 1;
end;

function stuck(moving: boolean): boolean;
begin
  if moving | any_reset() | chip_rx.count > 0 |
     a_dl_rx.wait > 0 | b_dl_rx.wait > 0 | a_ul_rx.wait > 0 | chip_rx.wait > 0 then
    return false;
  end;
  if chip_tx.output.valid | a_dl_tx.output.valid | b_ul_tx.output.valid | a_ul_tx.output.valid |
     a_dl_rx.input.valid | b_dl_rx.input.valid | a_ul_rx.input.valid | chip_rx.input.valid |
     a_dl_rx.credit | b_dl_rx.credit | a_ul_rx.credit | chip_rx.credit |
     chip_tx.credit | a_dl_tx.credit | b_ul_tx.credit | a_ul_tx.credit then
    return false;
  end;
  return chip_source.busy | a_source.busy | b_source.busy |
         a_dl_rx.count > 0 | b_dl_rx.count > 0 | a_ul_rx.count > 0;
end;

-- a source may take a new beat when it is empty or sends in this cycle

function chip_may_offer(offer: 0..2): boolean;
var
  next_tag: tag_t;
begin
  if offer = 0 then
    return true;
  end;
  if !DOWN_TRAFFIC | chip_dl_reset() then
    return false;
  end;
  if chip_source.busy & !chip_sends() then
    return false;
  end;
  next_tag := chip_source.tag;
  if chip_source.busy then
    next_tag := 1 - chip_source.tag;
  end;
  if next_tag = 1 then
    return chip_source.copy = offer_copy(offer);
  end;
  return true;
end;

function own_may_offer(c: copy_t; busy: boolean; sends: boolean): boolean;
begin
  return UP_TRAFFIC & !copy_reset(c) & (!busy | sends);
end;

-- packet and record order at each consumer

procedure check_beat(var check: check_t; tag: tag_t);
begin
  if check.resync then
    assert !CHECK_ORDER | tag = 0 "fragment from before a reset";
    check.resync := false;
    check.tag := 1;
  else
    assert !CHECK_ORDER | tag = check.tag "beat out of order, repeated or lost outside a reset";
    check.tag := 1 - check.tag;
  end;
end;

procedure resync(var check: check_t; cut: boolean);
begin
  if cut then
    check.resync := true;
    undefine check.tag;
  end;
end;

-- one clock edge of a receiver, a sender and a source

procedure clear_receiver(var rx: receiver_t; first_credit: wait_t);
begin
  undefine rx;
  rx.input.valid := false;
  rx.count := 0;
  rx.credit := false;
  rx.owed := ENTRIES;
  rx.wait := first_credit - 1;
end;

procedure clock_receiver(var rx: receiver_t; in_reset: boolean; first_credit: wait_t;
                         capacity: count_t; keep: boolean; var beat: beat_t;
                         pop: boolean; slot: slot_t);
var
  total: 0..(ENTRIES + 1);
begin
  if in_reset then
    clear_receiver(rx, first_credit);
    return;
  end;

  if rx.input.valid then
    assert rx.count < capacity "beat arrived at a full buffer";
  end;

  if pop then
    if keep then
      for i: slot_t do
        if i >= slot & i < rx.count then
          rx.entry[i] := rx.entry[i + 1];
        end;
      end;
      undefine rx.entry[rx.count];
    end;
    rx.count := rx.count - 1;
  end;

  if rx.input.valid then
    rx.count := rx.count + 1;
    if keep then
      rx.entry[rx.count].copy := rx.input.copy;
      rx.entry[rx.count].tag := rx.input.tag;
    end;
  end;

  rx.input := beat;
  if !beat.valid then
    undefine rx.input.copy;
    undefine rx.input.tag;
  end;

  total := rx.owed;
  if pop then
    total := total + 1;
  end;
  if rx.wait > 0 then
    rx.wait := rx.wait - 1;
    rx.credit := false;
    rx.owed := total;
  else
    rx.credit := total > 0;
    if total > 0 then
      rx.owed := total - 1;
    else
      rx.owed := 0;
    end;
  end;
end;

-- the credit pin is registered like every input, so a credit reaches the counter one edge after it is sampled

procedure clock_sender(var tx: sender_t; in_reset: boolean; var beat: beat_t; credit: boolean);
var
  credits: 0..(ENTRIES + 1);
begin
  undefine tx.output;
  tx.output.valid := false;
  if in_reset then
    tx.credits := 0;
    tx.credit := false;
    return;
  end;

  credits := tx.credits;
  if beat.valid then
    credits := credits - 1;
    tx.output := beat;
  end;
  if tx.credit & credits < ENTRIES then
    credits := credits + 1;
  end;
  tx.credits := credits;
  tx.credit := credit;
end;

procedure clock_source(var src: source_t; in_reset: boolean; sent: boolean;
                       offer: boolean; copy: copy_t; restart: boolean);
begin
  if in_reset then
    src.busy := false;
    if restart then
      src.tag := 0;
      undefine src.copy;
    end;
    return;
  end;

  if sent then
    src.busy := false;
    src.tag := 1 - src.tag;
    if src.tag = 0 then
      undefine src.copy;
    end;
  end;
  if offer then
    src.busy := true;
    src.copy := copy;
  end;
end;

procedure clock_reset(var r: reset_t; pin: boolean);
begin
  r.out2 := r.out1;
  r.out1 := r.internal;
  r.internal := r.captured & r.count = 0;
  if !r.captured then
    r.count := STRETCH;
  elsif r.count > 0 then
    r.count := r.count - 1;
  end;
  r.captured := pin;
end;

-- credits held by a sender or owed to it, plus beats on their way, never exceed the buffer

function link_total(var tx: sender_t; var rx: receiver_t): sum_t;
var
  total: sum_t;
begin
  total := tx.credits + rx.count + rx.owed;
  if tx.credit then
    total := total + 1;
  end;
  if tx.output.valid then
    total := total + 1;
  end;
  if rx.input.valid then
    total := total + 1;
  end;
  if rx.credit then
    total := total + 1;
  end;
  return total;
end;

startstate "column idle with full credits"
begin
  pin_low := 0;
  stall := 0;
  for c: copy_t do
    ctl[c].captured := true;
    ctl[c].count := 0;
    ctl[c].internal := true;
    ctl[c].out1 := true;
    ctl[c].out2 := true;
  end;

  undefine chip_source;
  chip_source.busy := false;
  chip_source.tag := 0;
  undefine b_source;
  b_source.busy := false;
  b_source.tag := 0;
  undefine a_source;
  a_source.busy := false;
  a_source.tag := 0;

  undefine chip_tx;
  chip_tx.credits := ENTRIES;
  chip_tx.credit := false;
  chip_tx.output.valid := false;
  undefine a_dl_tx;
  a_dl_tx.credits := ENTRIES;
  a_dl_tx.credit := false;
  a_dl_tx.output.valid := false;
  undefine b_ul_tx;
  b_ul_tx.credits := ENTRIES;
  b_ul_tx.credit := false;
  b_ul_tx.output.valid := false;
  undefine a_ul_tx;
  a_ul_tx.credits := ENTRIES;
  a_ul_tx.credit := false;
  a_ul_tx.output.valid := false;

  clear_receiver(a_dl_rx, 1);
  a_dl_rx.owed := 0;
  clear_receiver(b_dl_rx, 1);
  b_dl_rx.owed := 0;
  clear_receiver(a_ul_rx, 1);
  a_ul_rx.owed := 0;
  clear_receiver(chip_rx, 1);
  chip_rx.owed := 0;

  for c: copy_t do
    check_down[c].resync := false;
    check_down[c].tag := 0;
    check_up[c].resync := false;
    check_up[c].tag := 0;
  end;
end;

ruleset pulse: 0..3; offer: 0..2; a_offer: boolean; b_offer: boolean; take: boolean do
rule "clock"
  (pulse = 0 | pin_low = 0) &
  chip_may_offer(offer) &
  (!a_offer | own_may_offer(COPY_A, a_source.busy, a_sends_own())) &
  (!b_offer | own_may_offer(COPY_B, b_source.busy, b_sends())) &
  (!take | (chip_rx.count > 0 & !chip_ul_reset()))
==>
var
  a_reset: boolean;
  b_reset: boolean;
  dl_reset: boolean;
  ul_reset: boolean;
  cut_down: array [copy_t] of boolean;
  cut_up: array [copy_t] of boolean;

  a_dl_pop: boolean;
  forward: beat_t;
  b_dl_pop: boolean;
  a_ul_pop: boolean;
  up: beat_t;
  own_sent: boolean;
  b_up: beat_t;
  chip_down: beat_t;
  head: entry_t;

  chip_beat: beat_t;
  a_forward_beat: beat_t;
  b_up_beat: beat_t;
  a_up_beat: beat_t;
  a_dl_credit: boolean;
  b_dl_credit: boolean;
  a_ul_credit: boolean;
  chip_ul_credit: boolean;
begin
  a_reset := copy_reset(COPY_A);
  b_reset := copy_reset(COPY_B);
  dl_reset := chip_dl_reset();
  ul_reset := chip_ul_reset();

  -- each consumer starts over when its own reset clears its decoder
  for c: copy_t do
    cut_down[c] := copy_reset(c);
    cut_up[c] := ul_reset;
  end;

  -- pins in this cycle
  chip_beat := chip_tx.output;
  a_forward_beat := a_dl_tx.output;
  b_up_beat := b_ul_tx.output;
  a_up_beat := a_ul_tx.output;
  a_dl_credit := a_dl_rx.credit;
  b_dl_credit := b_dl_rx.credit;
  a_ul_credit := a_ul_rx.credit;
  chip_ul_credit := chip_rx.credit;

  -- head of the down-link buffer in copy A
  a_dl_pop := false;
  undefine forward;
  forward.valid := false;
  if !a_reset & a_dl_rx.count > 0 then
    head := a_dl_rx.entry[1];
    if head.copy = COPY_A & !A_FORWARDS_OWN then
      a_dl_pop := true;
      if !cut_down[COPY_A] then
        check_beat(check_down[COPY_A], head.tag);
      end;
    elsif a_dl_tx.credits > 0 then
      a_dl_pop := true;
      forward.valid := true;
      forward.copy := head.copy;
      forward.tag := head.tag;
    end;
  end;

  -- copy B takes every beat that reaches it
  b_dl_pop := false;
  if !b_reset & b_dl_rx.count > 0 then
    b_dl_pop := true;
    if !cut_down[COPY_B] then
      head := b_dl_rx.entry[1];
      assert head.copy = COPY_B "beat reached the wrong copy";
      check_beat(check_down[COPY_B], head.tag);
    end;
  end;

  -- up-link merge in copy A, passed words first
  a_ul_pop := a_passes() | (A_UL_DROPS_HELD_WORD & !copy_reset(COPY_A) & a_ul_rx.count > 0);
  own_sent := a_sends_own();
  undefine up;
  up.valid := a_passes() | own_sent;
  if a_passes() then
    up.copy := a_ul_rx.entry[up_head()].copy;
    up.tag := a_ul_rx.entry[up_head()].tag;
  elsif own_sent then
    up.copy := COPY_A;
    up.tag := a_source.tag;
  end;

  undefine b_up;
  b_up.valid := b_sends();
  if b_up.valid then
    b_up.copy := COPY_B;
    b_up.tag := b_source.tag;
  end;

  undefine chip_down;
  chip_down.valid := chip_sends();
  if chip_down.valid then
    chip_down.copy := chip_source.copy;
    chip_down.tag := chip_source.tag;
  end;

  -- chip's up-link receiver checks each word as it enters its buffer
  if !ul_reset & chip_rx.input.valid & !cut_up[chip_rx.input.copy] then
    check_beat(check_up[chip_rx.input.copy], chip_rx.input.tag);
  end;

  -- pending traffic with nothing in motion, while no reset, credit wait or chip hold explains it
  if stuck(a_dl_pop | b_dl_pop | a_ul_pop | own_sent | b_up.valid | chip_down.valid) then
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- clock edge
  clock_reset(ctl[COPY_B], ctl[COPY_A].out2);
  clock_reset(ctl[COPY_A], pin_low = 0);
  if pin_low > 0 then
    pin_low := pin_low - 1;
  else
    pin_low := pulse_length(pulse);
  end;

  -- a direction without traffic stays idle with full credits, because its run checks the resets
  if DOWN_TRAFFIC then
    clock_receiver(a_dl_rx, a_reset, DL_FIRST_CREDIT, A_DL_ENTRIES, true,
                   chip_beat, a_dl_pop, 1);
    clock_receiver(b_dl_rx, b_reset, DL_FIRST_CREDIT, ENTRIES, true,
                   a_forward_beat, b_dl_pop, 1);
    clock_sender(chip_tx, dl_reset, chip_down, a_dl_credit);
    clock_sender(a_dl_tx, a_reset, forward, b_dl_credit);
    clock_source(chip_source, dl_reset, chip_down.valid, offer != 0, offer_copy(offer), true);
    for c: copy_t do
      resync(check_down[c], cut_down[c]);
    end;
  end;

  if UP_TRAFFIC then
    clock_receiver(a_ul_rx, a_reset, UL_FIRST_CREDIT, ENTRIES, true,
                   b_up_beat, a_ul_pop, up_head());
    clock_receiver(chip_rx, ul_reset, CHIP_FIRST_CREDIT, ENTRIES, false,
                   a_up_beat, take, 1);
    clock_sender(b_ul_tx, b_reset, b_up, a_ul_credit);
    clock_sender(a_ul_tx, a_reset, up, chip_ul_credit);
    clock_source(b_source, b_reset, b_up.valid, b_offer, COPY_B, true);
    clock_source(a_source, a_reset, own_sent, a_offer, COPY_A, !A_RECORD_SURVIVES_RESET);
    for c: copy_t do
      resync(check_up[c], cut_up[c]);
    end;
  end;
end;
end;

function link_open(tx_reset: boolean; rx_reset: boolean): boolean;
begin
  return !tx_reset & !rx_reset;
end;

invariant "credits never exceed free entries"
  !CHECK_EXCESS |
  (!link_open(chip_dl_reset(), copy_reset(COPY_A)) | link_total(chip_tx, a_dl_rx) <= ENTRIES) &
  (!link_open(copy_reset(COPY_A), copy_reset(COPY_B)) | link_total(a_dl_tx, b_dl_rx) <= ENTRIES) &
  (!link_open(copy_reset(COPY_B), copy_reset(COPY_A)) | link_total(b_ul_tx, a_ul_rx) <= ENTRIES) &
  (!link_open(copy_reset(COPY_A), chip_ul_reset()) | link_total(a_ul_tx, chip_rx) <= ENTRIES);

invariant "no credit is lost"
  !CHECK_LOSS |
  (!link_open(chip_dl_reset(), copy_reset(COPY_A)) | link_total(chip_tx, a_dl_rx) >= ENTRIES) &
  (!link_open(copy_reset(COPY_A), copy_reset(COPY_B)) | link_total(a_dl_tx, b_dl_rx) >= ENTRIES) &
  (!link_open(copy_reset(COPY_B), copy_reset(COPY_A)) | link_total(b_ul_tx, a_ul_rx) >= ENTRIES) &
  (!link_open(copy_reset(COPY_A), chip_ul_reset()) | link_total(a_ul_tx, chip_rx) >= ENTRIES);

invariant "pending traffic never sits still"
  stall <= STALL_LIMIT;
