const
  CHIPS : 3;
  OWN : 1;
  WINDOWS : 2;
  -- window numbers here stay below half the range, so the tie is not reached
  NUMBERS : 8;
  BODY : 2;
  FAULTS : true;
  EARLY_CLOSE : false;
  LEVEL_READY : false;

type
  chip_t : 0..CHIPS-1;
  window_t : 0..WINDOWS;
  hop_t : 0..7;
  index_t : 0..BODY-1;
  kind_t : enum { HEADER, BINS };

  word_t : record
    kind : kind_t;
    source : chip_t;
    window : window_t;
    hop : hop_t;
    index : index_t;
    last : boolean;
  end;

  slot_state_t : enum { FREE, RECEIVING, HELD };
  forward_t : enum { PENDING, SENDING, DONE };

  slot_t : record
    state : slot_state_t;
    forward : forward_t;
  end;

  header_t : record
    window : window_t;
    hop : hop_t;
  end;

  tag_t : record
    source : chip_t;
    window : window_t;
  end;

  phase_t : enum { IDLE, SHOW, LEARN };
  receive_t : enum { RX_IDLE, RX_FRAME, RX_DRAIN };
  solver_t : enum { SOLVER_IDLE, SOLVER_READ };

  -- chip 2's pin register and the header that its ready was raised for
  pin_t : record
    valid : boolean;
    taken : boolean;
    kind : kind_t;
    last : boolean;
    source : chip_t;
    window : window_t;
  end;

  decision_t : record
    valid : boolean;
    source : chip_t;
    window : window_t;
  end;

var
  -- chip 0 transmitter, abstract
  up_phase : phase_t;
  up_word : word_t;
  up_taken : boolean;
  up_next : array [chip_t] of window_t;
  up_bad_left : 0..1;

  -- receiver
  in_reset : boolean;
  resets_left : 0..1;
  rx_ready : boolean;
  pin_valid : boolean;
  pin_taken : boolean;
  pin_word : word_t;
  rx_state : receive_t;
  rx_slot : chip_t;
  rx_index : index_t;

  -- tables
  slot : array [chip_t] of slot_t;
  header : array [chip_t] of header_t;
  bins : array [chip_t] of array [index_t] of tag_t;

  -- solver
  synced : boolean;
  base : window_t;
  solver : solver_t;
  solver_index : chip_t;
  solver_window : window_t;

  -- transmitter towards the next chip
  tx_phase : phase_t;
  tx_word : word_t;
  tx_taken : boolean;
  tx_slot : chip_t;

  -- chip 2 receiver, abstract
  dn_ready : boolean;
  dn_pin : pin_t;
  dn_decision : decision_t;

  -- checker state
  dn_window : window_t;
  dn_source : chip_t;
  dn_in_frame : boolean;
  dn_next : array [chip_t] of window_t;
  solved : window_t;

function own_open() : boolean;
begin
  return synced & slot[OWN].state = HELD & header[OWN].window = base;
end;

function set_complete() : boolean;
begin
  return synced & forall s : chip_t do
    slot[s].state = HELD & header[s].window = base
  end;
end;

-- serial comparison with the open window
function distance(window : window_t) : 0..NUMBERS-1;
begin
  return (window + NUMBERS - base) % NUMBERS;
end;

function newer(source : chip_t; window : window_t) : boolean;
begin
  return (distance(window) >= 1 & distance(window) < NUMBERS / 2)
    | (distance(window) = NUMBERS / 2 & source < OWN);
end;

function older(source : chip_t; window : window_t) : boolean;
begin
  return distance(window) != 0 & !newer(source, window);
end;

-- a claim from a bin word leaves the header undefined, and that frame is always dropped
function newer_in_slot(state : slot_state_t) : boolean;
begin
  return synced & exists s : chip_t do
    slot[s].state = state & !isundefined(header[s].window) & newer(s, header[s].window)
  end;
end;

function slot_free(s : chip_t) : boolean;
begin
  return slot[s].state = FREE
    | (slot[s].state = HELD & slot[s].forward = DONE & synced & older(s, header[s].window));
end;

-- a good header in the pin register that was not taken because its slot is not free;
-- a bin word seen as a header has no window and is taken as not newer
function newer_refused() : boolean;
begin
  return synced & pin_valid & !pin_taken & rx_state = RX_IDLE
    & pin_word.kind = HEADER & !pin_word.last & pin_word.source != OWN
    & pin_word.hop >= 1 & pin_word.hop < CHIPS
    & !slot_free(pin_word.source) & newer(pin_word.source, pin_word.window);
end;

function behind() : boolean;
begin
  return newer_in_slot(HELD);
end;

-- chip 1's own frame of the window has left it completely
function own_sent(window : window_t) : boolean;
begin
  return dn_next[OWN] > window & !(dn_in_frame & dn_source = OWN);
end;

function oldest_pending() : window_t;
var oldest : window_t;
begin
  oldest := WINDOWS;
  for s : chip_t do
    if slot[s].state = HELD & slot[s].forward = PENDING & header[s].window < oldest then
      oldest := header[s].window;
    end;
  end;
  return oldest;
end;

-- window numbers here stay below half the range, so the transmit order is the
-- plain order of window numbers
function switch_due() : boolean;
begin
  return tx_phase = LEARN & !tx_taken & tx_word.kind = HEADER & oldest_pending() < tx_word.window;
end;

function up_oldest() : window_t;
begin
  return (up_next[0] < up_next[2]) ? up_next[0] : up_next[2];
end;

procedure clear_slot(s : chip_t);
begin
  undefine slot[s];
  undefine header[s];
  undefine bins[s];
  slot[s].state := FREE;
end;

procedure clear_chip();
begin
  for s : chip_t do
    clear_slot(s);
  end;
  rx_ready := false;
  pin_valid := false;
  pin_taken := false;
  undefine pin_word;
  rx_state := RX_IDLE;
  undefine rx_slot;
  undefine rx_index;
  synced := false;
  undefine base;
  solver := SOLVER_IDLE;
  undefine solver_index;
  undefine solver_window;
  tx_phase := IDLE;
  undefine tx_word;
  tx_taken := false;
  undefine tx_slot;
  dn_ready := false;
  undefine dn_pin;
  dn_pin.valid := false;
  undefine dn_decision;
  dn_decision.valid := false;
  dn_in_frame := false;
  undefine dn_window;
  undefine dn_source;
  for t : chip_t do
    dn_next[t] := 0;
  end;
end;

procedure initialize();
begin
  up_phase := IDLE;
  undefine up_word;
  up_taken := false;
  for s : chip_t do
    up_next[s] := (s = OWN) ? WINDOWS : 0;
  end;
  up_bad_left := FAULTS ? 1 : 0;
  in_reset := false;
  resets_left := FAULTS ? 1 : 0;
  clear_chip();
  synced := true;
  base := 0;
  solved := 0;
end;

startstate "power-up"
  initialize();
end;

function all_done() : boolean;
begin
  return !in_reset & up_phase = IDLE & up_oldest() = WINDOWS & !pin_valid
    & rx_state = RX_IDLE & tx_phase = IDLE & solver = SOLVER_IDLE
    & synced & base = WINDOWS
    & forall s : chip_t do slot[s].state = FREE | slot_free(s) end;
end;

function own_possible() : boolean;
begin
  return synced & base < WINDOWS & slot_free(OWN) & !behind() & !newer_in_slot(RECEIVING);
end;

function timeout_possible() : boolean;
begin
  return solver = SOLVER_IDLE & !set_complete() & (own_open() | !synced);
end;

-- one rule firing is one core clock cycle; every decision is taken from the
-- registers as they are at the start of the cycle, and written at its end
ruleset start : 0..3; up_withdraw : boolean; tx_withdraw : boolean; dn_accept : boolean;
        own_ready : boolean; timeout : boolean; reset : boolean do
rule "clock"
  !all_done()
  & (FAULTS | (!up_withdraw & !tx_withdraw & !timeout & !reset & start != 3))
  & (start = 1 | up_phase = IDLE)
  & (!up_withdraw | (up_phase = LEARN & !up_taken))
  & (!tx_withdraw | (tx_phase = LEARN & !tx_taken & tx_word.kind = HEADER))
  & (!dn_accept | (dn_pin.valid & !(dn_pin.taken & dn_pin.last)))
  & (!own_ready | (!in_reset & own_possible()))
  & (!timeout | (!in_reset & timeout_possible()))
  & (!reset | in_reset | resets_left > 0)
==>
var
  wire_valid : boolean;
  wire_word : word_t;
  transfer : boolean;
  dn_transfer : boolean;
  next_up_phase : phase_t;
  next_up_word : word_t;
  next_ready : boolean;
  w : word_t;
  s : chip_t;
  decoded : chip_t;
  bad : boolean;
  -- decisions
  solver_step : boolean;
  solver_start : boolean;
  solver_done : boolean;
  window_timeout : boolean;
  catch_up : boolean;
  resync : boolean;
  rx_claim : boolean;
  rx_write : boolean;
  rx_end : boolean;
  rx_drop : boolean;
  rx_next_state : receive_t;
  rx_target : chip_t;
  tx_pick : boolean;
  tx_pick_slot : chip_t;
  tx_done : boolean;
  tx_switch : boolean;
  own_write : boolean;
  oldest : window_t;
  cur_base : window_t;
begin
  if synced then
    cur_base := base;
  else
    undefine cur_base;
  end;
  wire_valid := up_phase = SHOW;
  wire_word := up_word;
  transfer := wire_valid & rx_ready;
  dn_transfer := tx_phase = SHOW & dn_ready;

  -- upstream transmitter
  next_up_phase := up_phase;
  next_up_word := up_word;
  switch up_phase
    case SHOW:
      next_up_phase := LEARN;
    case LEARN:
      if up_taken then
        if up_word.last then
          next_up_phase := IDLE;
          undefine next_up_word;
        else
          next_up_phase := SHOW;
          next_up_word.kind := BINS;
          next_up_word.index := (up_word.kind = HEADER) ? 0 : up_word.index + 1;
          next_up_word.last := next_up_word.index = BODY - 1;
          undefine next_up_word.hop;
        end;
      elsif up_withdraw then
        next_up_phase := IDLE;
        undefine next_up_word;
      else
        next_up_phase := SHOW;
      end;
    case IDLE:
      if start = 0 | start = 2 then
        -- without faults chips 0 and 2 open window w + 1 only after chip 2 has
        -- received chip 1's frame of w
        if up_next[start] < WINDOWS & up_next[start] = up_oldest()
           & (FAULTS | up_next[start] = 0 | own_sent(up_next[start] - 1)) then
          next_up_phase := SHOW;
          next_up_word.kind := HEADER;
          next_up_word.source := start;
          next_up_word.window := up_next[start];
          next_up_word.hop := (start = 0) ? 1 : 2;
          undefine next_up_word.index;
          next_up_word.last := false;
          up_next[start] := up_next[start] + 1;
        end;
      elsif start = 3 & up_bad_left > 0 then
        up_bad_left := 0;
        next_up_phase := SHOW;
        next_up_word.kind := HEADER;
        next_up_word.source := OWN;
        next_up_word.window := 0;
        next_up_word.hop := 1;
        undefine next_up_word.index;
        next_up_word.last := false;
      end;
  end;
  up_taken := transfer;
  up_phase := next_up_phase;
  up_word := next_up_word;

  if in_reset then
    if !reset then
      in_reset := false;
    end;
  elsif reset then
    resets_left := 0;
    in_reset := true;
    clear_chip();
  else

  -- solver and timeout
  solver_step := solver = SOLVER_READ;
  solver_done := solver_step & solver_index = CHIPS - 1;
  solver_start := !solver_step & set_complete();
  window_timeout := !solver_step & !solver_start & timeout & own_open();
  catch_up := !solver_step & !solver_start & behind();
  resync := timeout & !synced;
  if solver_step then
    assert slot[solver_index].state = HELD & header[solver_index].window = solver_window
      "solver read a header of another window";
  end;

  -- receiver, on the word in the pin register
  rx_claim := false;
  rx_write := false;
  rx_end := false;
  rx_drop := false;
  rx_next_state := rx_state;
  next_ready := false;
  if pin_valid then
    w := pin_word;
    if w.kind = HEADER then
      decoded := w.source;
    else
      decoded := (w.source + w.index + 1) % CHIPS;
    end;
    bad := w.last | decoded = OWN | (w.kind = HEADER & (w.hop = 0 | w.hop >= CHIPS));
    if pin_taken then
      switch rx_state
        case RX_IDLE:
          if bad then
            rx_next_state := w.last ? RX_IDLE : RX_DRAIN;
          else
            assert slot_free(decoded) "slot written while not free";
            rx_claim := true;
            rx_target := decoded;
            rx_next_state := RX_FRAME;
          end;
        case RX_FRAME:
          rx_target := rx_slot;
          if w.kind = BINS & w.index = rx_index & w.last = (rx_index = BODY - 1) then
            rx_write := true;
            rx_end := w.last;
            rx_next_state := w.last ? RX_IDLE : RX_FRAME;
          else
            rx_drop := true;
            rx_next_state := w.last ? RX_IDLE : RX_DRAIN;
          end;
        case RX_DRAIN:
          if w.last then
            rx_next_state := RX_IDLE;
          end;
      end;
      next_ready := rx_next_state != RX_IDLE;
    elsif rx_state != RX_IDLE then
      next_ready := true;
    else
      next_ready := bad | slot_free(decoded);
    end;
  elsif LEVEL_READY & rx_state = RX_IDLE & rx_ready then
    next_ready := true;
  end;

  -- transmitter towards the next chip
  tx_pick := false;
  tx_done := false;
  tx_switch := false;
  if tx_phase = IDLE then
    oldest := oldest_pending();
    if oldest < WINDOWS then
      for t : chip_t do
        if !tx_pick & slot[t].state = HELD & slot[t].forward = PENDING & header[t].window = oldest then
          tx_pick := true;
          tx_pick_slot := t;
        end;
      end;
    end;
  elsif tx_phase = LEARN then
    tx_done := (tx_taken & tx_word.last) | (!tx_taken & tx_withdraw);
    tx_switch := !tx_done & switch_due();
  end;

  -- own window from the peak search
  own_write := own_ready;

  -- apply: solver and timeout
  if solver_done then
    if !EARLY_CLOSE then
      base := base + 1;
    end;
    solved := solved + 1;
    solver := SOLVER_IDLE;
    undefine solver_index;
    undefine solver_window;
  elsif solver_step then
    solver_index := solver_index + 1;
  elsif solver_start then
    solver := SOLVER_READ;
    solver_index := 0;
    solver_window := base;
    if EARLY_CLOSE then
      base := base + 1;
    end;
  elsif window_timeout | catch_up then
    base := base + 1;
  end;

  -- apply: receiver
  if rx_claim then
    clear_slot(rx_target);
    slot[rx_target].state := RECEIVING;
    if w.kind = HEADER then
      header[rx_target].window := w.window;
      header[rx_target].hop := w.hop;
    end;
    rx_slot := rx_target;
    rx_index := 0;
  elsif rx_write then
    bins[rx_target][rx_index].source := w.source;
    bins[rx_target][rx_index].window := w.window;
    if rx_end then
      slot[rx_target].state := HELD;
      slot[rx_target].forward := (header[rx_target].hop < CHIPS - 1) ? PENDING : DONE;
      undefine rx_slot;
      undefine rx_index;
    else
      rx_index := rx_index + 1;
    end;
  elsif rx_drop then
    clear_slot(rx_target);
    undefine rx_slot;
    undefine rx_index;
  end;
  rx_state := rx_next_state;
  rx_ready := next_ready;
  pin_valid := wire_valid;
  pin_taken := transfer;
  if wire_valid then
    pin_word := wire_word;
  else
    undefine pin_word;
  end;

  -- apply: window number after a reset
  if rx_end & !synced then
    synced := true;
    base := header[rx_target].window + 1;
  elsif resync then
    synced := true;
    base := 0;
  end;

  -- apply: chip 2 receiver, ready for one presentation after a word it has seen
  if dn_transfer & tx_word.kind = HEADER then
    assert dn_decision.valid & dn_decision.source = tx_word.source
      & dn_decision.window = tx_word.window
      "header taken under a decision made for another header";
  end;
  dn_ready := dn_accept;
  if dn_accept & !dn_pin.taken & dn_pin.kind = HEADER then
    dn_decision.valid := true;
    dn_decision.source := dn_pin.source;
    dn_decision.window := dn_pin.window;
  else
    undefine dn_decision;
    dn_decision.valid := false;
  end;
  undefine dn_pin;
  dn_pin.valid := tx_phase = SHOW;
  if tx_phase = SHOW then
    dn_pin.taken := dn_transfer;
    dn_pin.kind := tx_word.kind;
    dn_pin.last := tx_word.last;
    dn_pin.source := tx_word.source;
    dn_pin.window := tx_word.window;
  end;

  -- apply: transmitter
  switch tx_phase
    case SHOW:
      if dn_transfer then
        if tx_word.kind = HEADER then
          assert !dn_in_frame "header inside a forwarded frame";
          assert tx_word.window >= dn_next[tx_word.source] "forwarded frames out of order";
          dn_next[tx_word.source] := tx_word.window + 1;
          dn_in_frame := true;
          dn_source := tx_word.source;
          dn_window := tx_word.window;
        else
          assert dn_in_frame & tx_word.source = dn_source & tx_word.window = dn_window
            "forwarded frame mixes windows";
          if tx_word.last then
            dn_in_frame := false;
            undefine dn_source;
            undefine dn_window;
          end;
        end;
      end;
      tx_taken := dn_transfer;
      tx_phase := LEARN;
    case LEARN:
      if tx_done then
        slot[tx_slot].forward := DONE;
        tx_phase := IDLE;
        undefine tx_word;
        undefine tx_slot;
      elsif tx_switch then
        -- idle at the next presentation, since the receiver may have raised
        -- ready for the withdrawn header
        slot[tx_slot].forward := PENDING;
        tx_phase := IDLE;
        undefine tx_word;
        undefine tx_slot;
      elsif tx_taken then
        tx_word.index := (tx_word.kind = HEADER) ? 0 : tx_word.index + 1;
        tx_word.kind := BINS;
        undefine tx_word.hop;
        tx_word.source := bins[tx_slot][tx_word.index].source;
        tx_word.window := bins[tx_slot][tx_word.index].window;
        tx_word.last := tx_word.index = BODY - 1;
        tx_phase := SHOW;
      else
        tx_phase := SHOW;
      end;
      tx_taken := false;
    case IDLE:
      if tx_pick then
        slot[tx_pick_slot].forward := SENDING;
        tx_slot := tx_pick_slot;
        tx_word.kind := HEADER;
        tx_word.source := tx_pick_slot;
        tx_word.window := header[tx_pick_slot].window;
        tx_word.hop := header[tx_pick_slot].hop + 1;
        undefine tx_word.index;
        tx_word.last := false;
        tx_phase := SHOW;
      end;
  end;

  -- apply: own window
  if own_write then
    clear_slot(OWN);
    slot[OWN].state := HELD;
    slot[OWN].forward := PENDING;
    header[OWN].window := cur_base;
    header[OWN].hop := 0;
    for k : index_t do
      bins[OWN][k].source := OWN;
      bins[OWN][k].window := cur_base;
    end;
  end;

  -- clear free slots, or states that differ only in stale contents count apart
  for t : chip_t do
    if slot[t].state = HELD & slot_free(t) then
      clear_slot(t);
    end;
  end;
  end;
end;
end;

rule "every window closed, start again"
  all_done()
==>
  assert FAULTS | solved = WINDOWS "a window closed without its set";
  initialize();
end;

invariant "held slot holds one frame"
  forall s : chip_t do
    slot[s].state = HELD ->
      forall k : index_t do
        bins[s][k].source = s & bins[s][k].window = header[s].window
      end
  end;

-- a refused newer header is expected while the set of the open window is complete
invariant "no catching up without faults"
  FAULTS | (!newer_in_slot(HELD) & !newer_in_slot(RECEIVING) & (!newer_refused() | set_complete()));

invariant "no switch without faults"
  FAULTS | !switch_due();

liveness "every window closes"
  all_done();
