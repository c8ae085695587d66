const
  CHIPS : 3;
  -- with 8, chips that start apart can drift half the range apart
  NUMBERS : 16;
  PERIOD : 3;
  -- the least setting above PERIOD + (CHIPS - 1)^2 hops
  TIMEOUT : 8;
  BOUND : 4;
  RESTARTS : 0;
  -- steps from the first start within which the other chips start, 0 for any time
  SPREAD : 0;
  -- steps between chips 0 and 2 starting and chip 1 starting, for PHASE_LOCK
  LATE : 33;
  NO_CATCH_UP : false;
  NO_SWITCH : false;
  -- the rules before Finding 13 was fixed: the own slot counting for catching up and freeing only once
  -- older, and of the frames far from the current window only one exactly half the range away taken by chip number
  OWN_UNTIL_OLDER : false;
  TIE_ONLY : false;

  -- start states
  ANY_TIME : 0;
  TOGETHER : 1;
  RESTART_ALONE : 2;
  IN_TURN : 3;
  HALF_RANGE : 4;
  PHASE_LOCK : 5;
  HALF_RANGE_RESTART : 6;
  START : ANY_TIME;

type
  chip_t : 0..CHIPS-1;
  window_t : 0..NUMBERS-1;
  timer_t : 0..TIMEOUT;
  ready_t : 0..PERIOD;

  slot_state_t : enum { FREE, RECEIVING, HELD };
  forward_t : enum { PENDING, SENDING, DONE };

  slot_t : record
    state : slot_state_t;
    window : window_t;
    forward : forward_t;
  end;

  -- OFFER: header waiting for its slot
  -- MOVING: header taken, the frame arrives at the end of the step
  -- STALLED: receiver reset inside the frame, the rest waits at the transmitter
  link_state_t : enum { EMPTY, OFFER, MOVING, STALLED };

  link_t : record
    state : link_state_t;
    source : chip_t;
    window : window_t;
    wait : timer_t;
  end;

  chip_state_t : record
    running : boolean;
    synced : boolean;
    base : window_t;
    opened : boolean;
    ready : ready_t;
    window_timer : timer_t;
    sync_timer : timer_t;
    slot : array [chip_t] of slot_t;
  end;

var
  chip : array [chip_t] of chip_state_t;
  link : array [chip_t] of link_t;
  restarts_left : 0..RESTARTS;

  -- checker state, not hardware
  unsolved : array [chip_t] of 0..BOUND;
  since_first : 0..SPREAD + LATE;

function next_chip(c : chip_t) : chip_t;
begin
  return (c + 1) % CHIPS;
end;

function previous_chip(c : chip_t) : chip_t;
begin
  return (c + CHIPS - 1) % CHIPS;
end;

-- serial comparison of window numbers
function distance(a : window_t; b : window_t) : window_t;
begin
  return (a + NUMBERS - b) % NUMBERS;
end;

-- a frame a quarter of the range or more from the current window either way is newer only from a lower chip
-- number, so that of two chips that far apart exactly one takes the other as newer
function far(c : chip_t; window : window_t) : boolean;
begin
  return TIE_ONLY & distance(window, chip[c].base) = NUMBERS / 2
    | !TIE_ONLY & distance(window, chip[c].base) >= NUMBERS / 4 & distance(window, chip[c].base) <= NUMBERS - NUMBERS / 4;
end;

function newer(c : chip_t; source : chip_t; window : window_t) : boolean;
begin
  return (distance(window, chip[c].base) >= 1 & distance(window, chip[c].base) < NUMBERS / 2 & !far(c, window))
    | (far(c, window) & source < c);
end;

function older(c : chip_t; source : chip_t; window : window_t) : boolean;
begin
  return distance(window, chip[c].base) != 0 & !newer(c, source, window);
end;

function quiet() : boolean;
begin
  return restarts_left = 0 & forall c : chip_t do chip[c].running end;
end;

-- the own slot holds a frame of a window that the chip numbered itself, so it does not count
function newer_in_slot(c : chip_t; state : slot_state_t) : boolean;
begin
  return chip[c].running & chip[c].synced & exists p : chip_t do
    (p != c | OWN_UNTIL_OLDER) & chip[c].slot[p].state = state & newer(c, p, chip[c].slot[p].window)
  end;
end;

-- header waiting on the link because the slot of its source is not free
function newer_refused(c : chip_t) : boolean;
begin
  return chip[c].running & chip[c].synced & link[previous_chip(c)].state = OFFER
    & chip[c].slot[link[previous_chip(c)].source].state != FREE
    & newer(c, link[previous_chip(c)].source, link[previous_chip(c)].window);
end;

function behind(c : chip_t) : boolean;
begin
  return !NO_CATCH_UP & newer_in_slot(c, HELD);
end;

function complete(c : chip_t) : boolean;
begin
  return chip[c].opened & forall p : chip_t do
    chip[c].slot[p].state = HELD & chip[c].slot[p].window = chip[c].base
  end;
end;

-- transmit order, oldest first: frames far from the current window and older, the other older frames, the
-- open window, the newer frames, then frames far from it and newer, as in newer()
function age(c : chip_t; source : chip_t; window : window_t) : 0..NUMBERS;
begin
  if far(c, window) then
    return (source < c) ? NUMBERS : 0;
  end;
  return (distance(window, chip[c].base) + NUMBERS / 2) % NUMBERS;
end;

function pending(c : chip_t; p : chip_t) : boolean;
begin
  return chip[c].slot[p].state = HELD & chip[c].slot[p].forward = PENDING;
end;

function oldest_age(c : chip_t) : 0..NUMBERS;
var oldest : 0..NUMBERS;
begin
  oldest := NUMBERS;
  for p : chip_t do
    if pending(c, p) & age(c, p, chip[c].slot[p].window) < oldest then
      oldest := age(c, p, chip[c].slot[p].window);
    end;
  end;
  return oldest;
end;

-- lowest chip number among equal windows
function pick(c : chip_t) : chip_t;
var chosen : chip_t;
begin
  chosen := CHIPS - 1;
  for p : chip_t do
    if pending(c, p) & age(c, p, chip[c].slot[p].window) = oldest_age(c) & p < chosen then
      chosen := p;
    end;
  end;
  return chosen;
end;

function has_pending(c : chip_t) : boolean;
begin
  return exists p : chip_t do pending(c, p) end;
end;

-- events that are due in the current step
function can_take_own(c : chip_t) : boolean;
begin
  return chip[c].running & chip[c].synced & chip[c].ready = 0 & !chip[c].opened
    & chip[c].slot[c].state = FREE & !behind(c)
    & (NO_CATCH_UP | !newer_in_slot(c, RECEIVING));
end;

function can_solve(c : chip_t) : boolean;
begin
  return chip[c].running & complete(c);
end;

function can_time_out(c : chip_t) : boolean;
begin
  return chip[c].running & chip[c].opened & chip[c].window_timer = TIMEOUT & !complete(c);
end;

function can_resync(c : chip_t) : boolean;
begin
  return chip[c].running & !chip[c].synced & chip[c].ready = 0 & chip[c].sync_timer = TIMEOUT;
end;

function can_send(c : chip_t) : boolean;
begin
  return chip[c].running & link[c].state = EMPTY & has_pending(c);
end;

-- a header not yet taken gives way to a pending frame of an older window
function can_switch(c : chip_t) : boolean;
begin
  return !NO_SWITCH & chip[c].running & link[c].state = OFFER
    & exists p : chip_t do
      pending(c, p) & age(c, p, chip[c].slot[p].window) < age(c, link[c].source, link[c].window)
    end;
end;

function can_accept(c : chip_t) : boolean;
begin
  return link[c].state = OFFER & chip[next_chip(c)].running
    & chip[next_chip(c)].slot[link[c].source].state = FREE;
end;

function can_discard(c : chip_t) : boolean;
begin
  return (link[c].state = OFFER | link[c].state = STALLED) & link[c].wait = TIMEOUT;
end;

function settled() : boolean;
begin
  return forall c : chip_t do
    !can_take_own(c) & !can_solve(c) & !can_time_out(c) & !behind(c) & !can_resync(c)
    & !can_send(c) & !can_switch(c) & !can_accept(c) & !can_discard(c)
  end;
end;

procedure free_slot(c : chip_t; p : chip_t);
begin
  undefine chip[c].slot[p];
  chip[c].slot[p].state := FREE;
end;

-- a forwarded frame frees once its window is older; the own frame also with no window open
procedure release(c : chip_t);
begin
  for p : chip_t do
    if chip[c].slot[p].state = HELD & chip[c].slot[p].forward = DONE
       & (older(c, p, chip[c].slot[p].window) | (p = c & !chip[c].opened & !OWN_UNTIL_OLDER)) then
      free_slot(c, p);
    end;
  end;
end;

procedure advance(c : chip_t);
begin
  chip[c].base := (chip[c].base + 1) % NUMBERS;
  release(c);
end;

-- a window passed without an own frame is not counted, since the ring closed it long ago
procedure close_window(c : chip_t; solved : boolean);
begin
  assert solved | START != TOGETHER "a window closed without its set after a common start";
  if !solved & quiet() then
    assert unsolved[c] < BOUND "a window closed without its set after the faults ended";
    unsolved[c] := unsolved[c] + 1;
  end;
  chip[c].opened := false;
  undefine chip[c].window_timer;
  advance(c);
end;

procedure forwarded(c : chip_t; p : chip_t);
begin
  if chip[c].running then
    chip[c].slot[p].forward := DONE;
    release(c);
  end;
end;

procedure clear_link(c : chip_t);
begin
  undefine link[c];
  link[c].state := EMPTY;
end;

procedure start(c : chip_t);
begin
  chip[c].running := true;
  chip[c].synced := false;
  chip[c].opened := false;
  chip[c].ready := PERIOD;
  chip[c].sync_timer := 0;
end;

procedure start_at(c : chip_t; window : window_t);
begin
  start(c);
  chip[c].synced := true;
  chip[c].base := window;
  undefine chip[c].sync_timer;
end;

procedure stop(c : chip_t);
var previous : chip_t;
begin
  previous := previous_chip(c);
  undefine chip[c];
  chip[c].running := false;
  for p : chip_t do
    free_slot(c, p);
  end;

  -- the receiver of a cut frame is modelled as dropping it at once
  if link[c].state = MOVING then
    free_slot(next_chip(c), link[c].source);
  end;
  if link[c].state != EMPTY then
    clear_link(c);
  end;

  if link[previous].state = MOVING then
    link[previous].state := STALLED;
    link[previous].wait := 0;
  end;
end;

startstate "power-up"
  for c : chip_t do
    undefine chip[c];
    chip[c].running := false;
    for p : chip_t do
      free_slot(c, p);
    end;
    clear_link(c);
    unsolved[c] := 0;
  end;
  restarts_left := RESTARTS;
  since_first := 0;

  switch START
    case TOGETHER:
      for c : chip_t do
        start_at(c, 0);
      end;
    case RESTART_ALONE:
      -- chip 1 restarts while chip 0 is silent and chip 2 runs on its own numbers
      start(1);
      start_at(2, 2);
    case IN_TURN:
      start(0);
    case HALF_RANGE:
      start_at(0, 0);
      start_at(1, NUMBERS / 2);
      start_at(2, 0);
    case PHASE_LOCK:
      start(0);
      start(2);
    case HALF_RANGE_RESTART:
      -- as RESTART_ALONE, with chip 2 one below half the range from the number at which chip 1 starts
      start(1);
      start_at(2, NUMBERS / 2 - 1);
  end;
end;

ruleset c : chip_t do

  -- start and restart, at the beginning of a step
  rule "chip starts"
    !chip[c].running & settled()
    & ((START = ANY_TIME & (SPREAD = 0 | since_first < SPREAD))
       | ((START = RESTART_ALONE | START = HALF_RANGE_RESTART) & c = 0)
       | (START = IN_TURN & chip[previous_chip(c)].running))
  ==>
    start(c);
  end;

  rule "chip stops"
    chip[c].running & restarts_left > 0 & settled()
  ==>
    restarts_left := restarts_left - 1;
    stop(c);
  end;

  -- own window
  rule "own frame taken"
    can_take_own(c)
  ==>
    chip[c].slot[c].state := HELD;
    chip[c].slot[c].window := chip[c].base;
    chip[c].slot[c].forward := PENDING;
    chip[c].opened := true;
    chip[c].window_timer := 0;
    chip[c].ready := PERIOD;
  end;

  rule "window solved"
    can_solve(c)
  ==>
    close_window(c, true);
  end;

  rule "window timeout"
    can_time_out(c)
  ==>
    close_window(c, false);
  end;

  rule "behind, open window closed"
    behind(c) & chip[c].opened & !complete(c)
  ==>
    close_window(c, false);
  end;

  rule "behind, window passed"
    behind(c) & !chip[c].opened
  ==>
    advance(c);
  end;

  rule "no header after reset"
    can_resync(c)
  ==>
    chip[c].synced := true;
    chip[c].base := 0;
    undefine chip[c].sync_timer;
  end;

  -- link from chip c
  rule "transmitter sends the oldest frame"
    can_send(c)
  ==>
    alias p : pick(c) do
      link[c].state := OFFER;
      link[c].source := p;
      link[c].window := chip[c].slot[p].window;
      link[c].wait := 0;
      chip[c].slot[p].forward := SENDING;
    end;
  end;

  rule "transmitter switches to an older frame"
    can_switch(c)
  ==>
    chip[c].slot[link[c].source].forward := PENDING;
    clear_link(c);
  end;

  rule "receiver takes the header"
    can_accept(c)
  ==>
    alias d : next_chip(c); s : link[c].source do
      chip[d].slot[s].state := RECEIVING;
      chip[d].slot[s].window := link[c].window;
      link[c].state := MOVING;
      undefine link[c].wait;
    end;
  end;

  rule "transmitter timeout"
    can_discard(c)
  ==>
    forwarded(c, link[c].source);
    clear_link(c);
  end;

end;

-- a frame moves one hop a step, and every timer counts one step
rule "step"
  settled()
==>
  for c : chip_t do
    alias d : next_chip(c); s : link[c].source do
      switch link[c].state
        case MOVING:
          if !chip[d].synced then
            chip[d].synced := true;
            chip[d].base := (link[c].window + 1) % NUMBERS;
            undefine chip[d].sync_timer;
          end;
          chip[d].slot[s].state := HELD;
          chip[d].slot[s].forward := (next_chip(d) = s) ? DONE : PENDING;
          forwarded(c, s);
          clear_link(c);
          release(d);
        case OFFER, STALLED:
          if link[c].state = STALLED & chip[d].running then
            forwarded(c, s);
            clear_link(c);
          elsif link[c].wait < TIMEOUT then
            link[c].wait := link[c].wait + 1;
          end;
      end;
    end;
  end;

  if since_first < SPREAD & exists c : chip_t do chip[c].running end then
    since_first := since_first + 1;
  end;

  for c : chip_t do
    if chip[c].running then
      if !chip[c].synced & chip[c].ready = 0 then
        if chip[c].sync_timer < TIMEOUT then
          chip[c].sync_timer := chip[c].sync_timer + 1;
        end;
      end;
      if chip[c].ready > 0 then
        chip[c].ready := chip[c].ready - 1;
      end;
      if chip[c].opened & chip[c].window_timer < TIMEOUT then
        chip[c].window_timer := chip[c].window_timer + 1;
      end;
    end;
  end;

  -- chip 1 starts at the beginning of the next step
  if START = PHASE_LOCK & !chip[1].running then
    if since_first < LATE then
      since_first := since_first + 1;
    end;
    if since_first = LATE then
      start(1);
    end;
  end;
end;

invariant "no catching up without faults"
  START != TOGETHER | forall c : chip_t do
    !newer_in_slot(c, HELD) & !newer_in_slot(c, RECEIVING) & (!newer_refused(c) | complete(c))
  end;

invariant "no switch without faults"
  START != TOGETHER | forall c : chip_t do !can_switch(c) end;

rule "faults end"
  restarts_left > 0 & settled() & forall c : chip_t do chip[c].running end
==>
  restarts_left := 0;
end;
