const
  CHIPS : 3;
  WINDOWS : 2;
  -- window numbers here stay below half the range, so the tie is not reached
  NUMBERS : 8;
  FAULTS : true;
  FREE_BEFORE_READ : false;

type
  chip_t : 0..CHIPS-1;
  window_t : 0..WINDOWS;
  hop_t : 0..7;

  slot_state_t : enum { FREE, CLAIMED, HELD };
  forward_t : enum { PENDING, SENDING, DONE };

  slot_t : record
    state : slot_state_t;
    window : window_t;
    hop : hop_t;
    forward : forward_t;
  end;

  -- a link carries one frame at a time
  -- OFFER: header on the link, not yet accepted
  -- BUSY: header accepted, rest of the frame under way
  -- TRUNCATED: sender reset mid-frame, receiver still mid-frame
  -- TAIL: receiver reset mid-frame, sender still sending the rest
  link_state_t : enum { EMPTY, OFFER, BUSY, TRUNCATED, TAIL };

  link_t : record
    state : link_state_t;
    source : chip_t;
    window : window_t;
    hop : hop_t;
    decoded : chip_t;
  end;

  chip_state_t : record
    in_reset : boolean;
    synced : boolean;
    base : window_t;
    slot : array [chip_t] of slot_t;
  end;

var
  chip : array [chip_t] of chip_state_t;
  link : array [chip_t] of link_t;
  resets_left : 0..1;

  -- checker state, not hardware
  unread : array [chip_t] of array [chip_t] of boolean;
  unforwarded : array [chip_t] of array [chip_t] of boolean;
  next_read : array [chip_t] of array [chip_t] of window_t;
  solved : array [chip_t] of window_t;

function next_chip(c : chip_t) : chip_t;
begin
  return (c + 1) % CHIPS;
end;

function previous_chip(c : chip_t) : chip_t;
begin
  return (c + CHIPS - 1) % CHIPS;
end;

function oldest_pending(c : chip_t) : window_t;
var oldest : window_t;
begin
  oldest := WINDOWS;
  for p : chip_t do
    if chip[c].slot[p].state = HELD & chip[c].slot[p].forward = PENDING then
      if chip[c].slot[p].window < oldest then
        oldest := chip[c].slot[p].window;
      end;
    end;
  end;
  return oldest;
end;

function own_open(c : chip_t) : boolean;
begin
  return chip[c].synced & chip[c].slot[c].state = HELD & chip[c].slot[c].window = chip[c].base;
end;

function set_complete(c : chip_t) : boolean;
begin
  return chip[c].synced & forall p : chip_t do
    chip[c].slot[p].state = HELD & chip[c].slot[p].window = chip[c].base
  end;
end;

-- serial comparison with the open window
function distance(c : chip_t; window : window_t) : 0..NUMBERS-1;
begin
  return (window + NUMBERS - chip[c].base) % NUMBERS;
end;

function newer(c : chip_t; source : chip_t; window : window_t) : boolean;
begin
  return (distance(c, window) >= 1 & distance(c, window) < NUMBERS / 2)
    | (distance(c, window) = NUMBERS / 2 & source < c);
end;

function older(c : chip_t; source : chip_t; window : window_t) : boolean;
begin
  return distance(c, window) != 0 & !newer(c, source, window);
end;

function newer_in_slot(c : chip_t; state : slot_state_t) : boolean;
begin
  return chip[c].synced & exists p : chip_t do
    chip[c].slot[p].state = state & newer(c, p, chip[c].slot[p].window)
  end;
end;

-- header waiting on the link because the slot of its source is not free
function newer_refused(c : chip_t) : boolean;
begin
  return chip[c].synced & link[previous_chip(c)].state = OFFER
    & chip[c].slot[link[previous_chip(c)].source].state != FREE
    & newer(c, link[previous_chip(c)].source, link[previous_chip(c)].window);
end;

function behind(c : chip_t) : boolean;
begin
  return !chip[c].in_reset & newer_in_slot(c, HELD);
end;

-- window numbers here stay below half the range, so the transmit order is the
-- plain order of window numbers
function switch_due(c : chip_t) : boolean;
begin
  return !chip[c].in_reset & link[c].state = OFFER & oldest_pending(c) < link[c].window;
end;

procedure free_slot(c : chip_t; p : chip_t);
begin
  undefine chip[c].slot[p];
  chip[c].slot[p].state := FREE;
end;

procedure try_release(c : chip_t; p : chip_t);
begin
  if chip[c].slot[p].state = HELD & chip[c].slot[p].forward = DONE & chip[c].synced then
    if older(c, p, chip[c].slot[p].window) | (FREE_BEFORE_READ & p != c) then
      free_slot(c, p);
    end;
  end;
end;

procedure close_window(c : chip_t);
begin
  chip[c].base := chip[c].base + 1;
  for p : chip_t do
    try_release(c, p);
  end;
end;

procedure close_unsolved(c : chip_t);
begin
  for p : chip_t do
    if chip[c].slot[p].state = HELD & chip[c].slot[p].window = chip[c].base then
      unread[c][p] := false;
    end;
  end;
  close_window(c);
end;

procedure forwarded(c : chip_t; p : chip_t);
begin
  assert chip[c].slot[p].state = HELD & chip[c].slot[p].forward = SENDING
    "link transfer ends on a slot that was not sending";
  chip[c].slot[p].forward := DONE;
  unforwarded[c][p] := false;
  try_release(c, p);
end;

procedure clear_link(c : chip_t);
begin
  undefine link[c];
  link[c].state := EMPTY;
end;

procedure initialize();
begin
  for c : chip_t do
    chip[c].in_reset := false;
    chip[c].synced := true;
    chip[c].base := 0;
    for p : chip_t do
      free_slot(c, p);
      unread[c][p] := false;
      unforwarded[c][p] := false;
      next_read[c][p] := 0;
    end;
    clear_link(c);
    solved[c] := 0;
  end;
  resets_left := FAULTS ? 1 : 0;
end;

startstate "power-up"
  initialize();
end;

ruleset c : chip_t do

  -- own window
  rule "own frame ready"
    !chip[c].in_reset & chip[c].synced
    & chip[c].base < WINDOWS & chip[c].slot[c].state = FREE
    & !behind(c) & !newer_in_slot(c, CLAIMED)
  ==>
    chip[c].slot[c].state := HELD;
    chip[c].slot[c].window := chip[c].base;
    chip[c].slot[c].hop := 0;
    chip[c].slot[c].forward := PENDING;
    unread[c][c] := true;
    unforwarded[c][c] := true;
  end;

  -- solver read
  rule "solver reads a complete set"
    !chip[c].in_reset & set_complete(c)
  ==>
    for p : chip_t do
      assert next_read[c][p] <= chip[c].base "solver reads a window of a chip twice or out of order";
      next_read[c][p] := chip[c].base + 1;
      unread[c][p] := false;
    end;
    solved[c] := solved[c] + 1;
    close_window(c);
  end;

  rule "window timeout"
    FAULTS & !chip[c].in_reset & own_open(c) & !set_complete(c)
  ==>
    close_unsolved(c);
  end;

  -- catching up
  rule "behind, open window closed"
    behind(c) & own_open(c) & !set_complete(c)
  ==>
    close_unsolved(c);
  end;

  rule "behind, window passed"
    behind(c) & !own_open(c)
  ==>
    close_unsolved(c);
  end;

  rule "no header after reset"
    FAULTS & !chip[c].in_reset & !chip[c].synced
  ==>
    chip[c].synced := true;
    chip[c].base := 0;
  end;

  -- transmitter
  ruleset p : chip_t do
    rule "transmitter sends the oldest frame"
      !chip[c].in_reset
      & (link[c].state = EMPTY | link[c].state = TRUNCATED)
      & chip[c].slot[p].state = HELD & chip[c].slot[p].forward = PENDING
      & chip[c].slot[p].window = oldest_pending(c)
    ==>
      if link[c].state = EMPTY then
        link[c].state := OFFER;
        link[c].source := p;
        link[c].window := chip[c].slot[p].window;
        link[c].hop := chip[c].slot[p].hop + 1;
        chip[c].slot[p].forward := SENDING;
      else
        -- the receiver is still inside the frame cut by our reset and takes
        -- this one as its continuation; both are dropped at the last word
        free_slot(next_chip(c), link[c].source);
        clear_link(c);
        chip[c].slot[p].forward := SENDING;
        forwarded(c, p);
      end;
    end;
  end;

  -- the receiver can take the header before the switch, as on the link
  rule "transmitter switches to an older frame"
    switch_due(c)
  ==>
    chip[c].slot[link[c].source].forward := PENDING;
    clear_link(c);
  end;

  rule "transmitter timeout"
    FAULTS & !chip[c].in_reset & (link[c].state = OFFER | link[c].state = TAIL)
  ==>
    forwarded(c, link[c].source);
    clear_link(c);
  end;

  -- receiver of the link from chip c
  rule "receiver accepts a header"
    !chip[next_chip(c)].in_reset & link[c].state = OFFER
    & chip[next_chip(c)].slot[link[c].source].state = FREE
  ==>
    alias d : next_chip(c); s : link[c].source do
      assert s != d "frame came back to its source";
      assert link[c].hop >= 1 & link[c].hop <= CHIPS - 1 "hop count out of range";
      assert !unread[d][s] "slot written before the solver read it";
      assert !unforwarded[d][s] "slot written before it was forwarded";
      chip[d].slot[s].state := CLAIMED;
      chip[d].slot[s].window := link[c].window;
      link[c].state := BUSY;
    end;
  end;

  rule "receiver stores the frame"
    !chip[next_chip(c)].in_reset & link[c].state = BUSY
  ==>
    alias d : next_chip(c); s : link[c].source; w : link[c].window do
      if !chip[d].synced then
        chip[d].synced := true;
        chip[d].base := w + 1;
      end;
      assert !newer(d, s, w) | distance(d, w) = 1 "frame of a window the receiver cannot have reached";

      chip[d].slot[s].state := HELD;
      chip[d].slot[s].window := w;
      chip[d].slot[s].hop := link[c].hop;
      if link[c].hop < CHIPS - 1 then
        chip[d].slot[s].forward := PENDING;
        unforwarded[d][s] := true;
      else
        chip[d].slot[s].forward := DONE;
      end;
      if !older(d, s, w) then
        unread[d][s] := true;
      end;

      forwarded(c, s);
      try_release(d, s);
      clear_link(c);
    end;
  end;

  rule "receiver drops a headless frame"
    !chip[next_chip(c)].in_reset & link[c].state = TAIL
    & (link[c].decoded = next_chip(c)
       | chip[next_chip(c)].slot[link[c].decoded].state = FREE)
  ==>
    forwarded(c, link[c].source);
    clear_link(c);
  end;

  rule "receiver abandons a cut frame"
    FAULTS & !chip[next_chip(c)].in_reset & link[c].state = TRUNCATED
  ==>
    free_slot(next_chip(c), link[c].source);
    clear_link(c);
  end;

  -- reset
  ruleset decoded : chip_t do
    rule "chip enters reset"
      resets_left > 0 & !chip[c].in_reset
    ==>
      var previous : chip_t;
    begin
      resets_left := resets_left - 1;
      previous := (c + CHIPS - 1) % CHIPS;

      chip[c].in_reset := true;
      chip[c].synced := false;
      undefine chip[c].base;
      for p : chip_t do
        free_slot(c, p);
        unread[c][p] := false;
        unforwarded[c][p] := false;
        next_read[c][p] := 0;
      end;

      switch link[c].state
        case OFFER:
          clear_link(c);
        case BUSY:
          link[c].state := TRUNCATED;
          undefine link[c].window;
          undefine link[c].hop;
      end;

      switch link[previous].state
        case BUSY:
          link[previous].state := TAIL;
          link[previous].decoded := decoded;
          undefine link[previous].window;
          undefine link[previous].hop;
        case TRUNCATED:
          clear_link(previous);
      end;
    end;
  end;

  rule "chip leaves reset"
    chip[c].in_reset
  ==>
    chip[c].in_reset := false;
  end;

end;

function all_done() : boolean;
begin
  return forall c : chip_t do
    !chip[c].in_reset & chip[c].synced & chip[c].base = WINDOWS
    & link[c].state = EMPTY
    & forall p : chip_t do chip[c].slot[p].state = FREE end
  end;
end;

rule "every window closed, start again"
  all_done()
==>
  for c : chip_t do
    assert FAULTS | solved[c] = WINDOWS "a window closed without its set";
  end;
  initialize();
end;

-- a refused newer header is expected while the set of the open window is complete
invariant "no catching up without faults"
  FAULTS | forall c : chip_t do
    !newer_in_slot(c, HELD) & !newer_in_slot(c, CLAIMED) & (!newer_refused(c) | set_complete(c))
  end;

invariant "no switch without faults"
  FAULTS | forall c : chip_t do !switch_due(c) end;

liveness "every chip closes every window"
  all_done();
