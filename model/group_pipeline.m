-- ============================================================================
-- group_pipeline.m  One matcher group's pipeline, cycle by cycle
-- ============================================================================

-- One rule is one core cycle. Its parameters are the inputs of that cycle
-- (a hit written, a trigger sampled), and every register loads at its end. Times are held relative to the BX count as in
-- the protocol model, and a crossing is three cycles.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CHANNELS     : 2;
  OPEN_WINDOWS : 2;
  DEPTH        : 4;
  HITS         : 2;
  PREFETCH     : 4;
  ORBIT        : 24;
  OFFSET       : 1;
  WIDTH        : 2;
  LATENCY      : 0;
  HALF         : ORBIT / 2;
  LAG_LIMIT    : HALF - 1;
  FUTURE       : OPEN_WINDOWS - 1;
  NONE         : CHANNELS;

type
  time_t    : 0..ORBIT - 1;
  pointer_t : 0..DEPTH - 1;
  count_t   : 0..DEPTH;
  channel_t : 0..CHANNELS - 1;
  source_t  : 0..CHANNELS;
  slot_t    : 0..OPEN_WINDOWS - 1;
  tracked_t : 0..OPEN_WINDOWS;
  phase_t   : 0..2;
  held_t    : 0..PREFETCH;
  tally_t   : 0..WIDTH * 3;

  mark_t : record
    set   : boolean;
    value : pointer_t;
  end;

  channel_state_t : record
    entry         : array [pointer_t] of time_t;
    read_pointer  : pointer_t;
    write_pointer : pointer_t;
    held          : held_t;
    mark          : array [slot_t] of mark_t;
    last_time     : time_t;
  end;

  -- a register stage of the trigger path and window bus
  window_word_t : record
    valid     : boolean;
    start     : time_t;
    slot      : slot_t;
    threshold : time_t;
  end;

  -- a read in flight on port B: channel, or NONE, and whether a rewind has
  -- made it stale
  read_t : record
    channel : source_t;
    stale   : boolean;
  end;

  link_word_t : record
    valid    : boolean;
    is_end   : boolean;
    channel  : channel_t;
    time     : time_t;
    entry    : pointer_t;
    slot     : slot_t;
  end;

  ghost_event_t : record
    start      : time_t;
    expect     : array [channel_t] of tally_t;
    got        : array [channel_t] of tally_t;
    last_entry : array [channel_t] of pointer_t;
    last_time  : time_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  phase        : phase_t;
  triggered    : boolean;

  -- trigger unit: dispatch register, two bus stages
  dispatch     : window_word_t;
  bus          : array [0..1] of window_word_t;
  in_flight    : tracked_t;
  next_slot    : slot_t;

  -- matcher group
  channel      : array [channel_t] of channel_state_t;
  window_start : array [slot_t] of time_t;
  current      : slot_t;
  tracked      : tracked_t;
  future_time  : time_t;
  read         : array [0..2] of read_t;
  fetch_next   : channel_t;

  -- link to the region node, taken by the packer side
  link         : link_word_t;

  -- checking only
  ghost        : array [slot_t] of ghost_event_t;
  live         : array [slot_t] of boolean;

-- ============================================================================
-- Time arithmetic
-- ============================================================================

function dist(a : time_t; b : time_t) : time_t;
begin
  return (a + ORBIT - b) % ORBIT;
end;

function reached(a : time_t; b : time_t) : boolean;
begin
  return dist(a, b) < HALF;
end;

function inside(t : time_t; start : time_t) : boolean;
begin
  return dist(t, start) < WIDTH;
end;

function age(t : time_t) : time_t;
begin
  return dist(0, t);
end;

function older(t : time_t) : time_t;
begin
  return (t + ORBIT - 1) % ORBIT;
end;

function complete(start : time_t) : boolean;
begin
  return age((start + WIDTH - 1) % ORBIT) > LATENCY;
end;

-- ============================================================================
-- Group helpers
-- ============================================================================

function slot_of(pending : tracked_t) : slot_t;
begin
  return (current + 1 + pending) % OPEN_WINDOWS;
end;

function mark_in_use(i : slot_t) : boolean;
begin
  return i + 1 < tracked | (i = FUTURE & tracked > 0);
end;

function mark_time(i : slot_t) : time_t;
begin
  if i = FUTURE then
    return future_time;
  else
    return window_start[slot_of(i)];
  end;
end;

function present(c : channel_t) : boolean;
begin
  return channel[c].held > 0;
end;

function empty(c : channel_t) : boolean;
begin
  return channel[c].read_pointer = channel[c].write_pointer;
end;

function head(c : channel_t) : time_t;
begin
  return channel[c].entry[channel[c].read_pointer];
end;

function behind(c : channel_t; p : pointer_t) : count_t;
begin
  return (channel[c].write_pointer + DEPTH - p) % DEPTH;
end;

function oldest(c : channel_t) : pointer_t;
var
  result : pointer_t;
begin
  result := channel[c].read_pointer;
  if tracked > 1 & channel[c].mark[0].set then
    if behind(c, channel[c].mark[0].value) > behind(c, result) then
      result := channel[c].mark[0].value;
    end;
  elsif tracked = 1 & channel[c].mark[FUTURE].set then
    if behind(c, channel[c].mark[FUTURE].value) > behind(c, result) then
      result := channel[c].mark[FUTURE].value;
    end;
  end;
  return result;
end;

function full(c : channel_t) : boolean;
begin
  return (channel[c].write_pointer + 1) % DEPTH = oldest(c);
end;

function stored() : count_t;
var
  n : count_t;
begin
  n := 0;
  for c : channel_t do
    n := n + behind(c, oldest(c));
  end;
  return n;
end;

function in_reads(c : channel_t) : held_t;
var
  n : held_t;
begin
  n := 0;
  for r : 0..2 do
    if read[r].channel = c & !read[r].stale then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Idle threshold as it reaches the group this cycle
function threshold() : time_t;
begin
  return bus[1].threshold;
end;

function to_discard(c : channel_t) : boolean;
begin
  if !present(c) then
    return false;
  elsif tracked = 0 then
    return !reached(head(c), threshold());
  else
    return !reached(head(c), window_start[current]);
  end;
end;

function ready(c : channel_t) : boolean;
begin
  if present(c) then
    return !to_discard(c);
  else
    return empty(c) & tracked > 0 & complete(window_start[current]);
  end;
end;

-- ============================================================================
-- Ownership check
-- ============================================================================

-- Earliest start any trigger not yet tracked by the group can have
function owner_floor() : time_t;
var
  result : time_t;
begin
  if triggered then
    result := (ORBIT - OFFSET + 1) % ORBIT;
  else
    result := (ORBIT - OFFSET) % ORBIT;
  end;
  if dispatch.valid then
    result := dispatch.start;
  end;
  if bus[0].valid then
    result := bus[0].start;
  end;
  if bus[1].valid then
    result := bus[1].start;
  end;
  return result;
end;

procedure check_release(c : channel_t; first : pointer_t; floor : time_t);
var
  p : pointer_t;
  t : time_t;
begin
  assert behind(c, oldest(c)) <= behind(c, first) "oldest entry moved back";
  p := first;
  while p != oldest(c) do
    t := channel[c].entry[p];
    assert !reached(t, floor) "hit released that a later trigger can own";
    for i : slot_t do
      if i + 1 < tracked then
        assert !inside(t, window_start[slot_of(i)])
          "hit released that a pending window owns";
      end;
    end;
    undefine channel[c].entry[p];
    p := (p + 1) % DEPTH;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure clear_word(var w : window_word_t);
begin
  w.valid := false;
  undefine w.start;
  undefine w.slot;
  undefine w.threshold;
end;

startstate "reset"
begin
  phase := 0;
  triggered := false;
  clear_word(dispatch);
  dispatch.threshold := (ORBIT - OFFSET) % ORBIT;
  for b : 0..1 do
    clear_word(bus[b]);
    bus[b].threshold := (ORBIT - OFFSET) % ORBIT;
  end;
  in_flight := 0;
  next_slot := 0;

  for c : channel_t do
    undefine channel[c].entry;
    channel[c].read_pointer := 0;
    channel[c].write_pointer := 0;
    channel[c].held := 0;
    for s : slot_t do
      channel[c].mark[s].set := false;
      undefine channel[c].mark[s].value;
    end;
    undefine channel[c].last_time;
  end;
  undefine window_start;
  current := 0;
  tracked := 0;
  undefine future_time;
  for r : 0..2 do
    read[r].channel := NONE;
    read[r].stale := false;
  end;
  fetch_next := 0;

  link.valid := false;
  undefine link.is_end;
  undefine link.channel;
  undefine link.time;
  undefine link.entry;
  undefine link.slot;

  undefine ghost;
  for s : slot_t do
    live[s] := false;
  end;
end;

-- ============================================================================
-- One cycle
-- ============================================================================

function lag_ok() : boolean;
begin
  for s : slot_t do
    if live[s] & age(ghost[s].start) >= LAG_LIMIT then
      return false;
    end;
  end;
  for c : channel_t do
    for p : pointer_t do
      if !isundefined(channel[c].entry[p]) & age(channel[c].entry[p]) >= LAG_LIMIT then
        return false;
      end;
    end;
  end;
  for b : 0..1 do
    if age(bus[b].threshold) >= LAG_LIMIT then
      return false;
    end;
  end;
  return age(dispatch.threshold) < LAG_LIMIT;
end;

procedure crossing();
begin
  for c : channel_t do
    for p : pointer_t do
      if !isundefined(channel[c].entry[p]) then
        channel[c].entry[p] := older(channel[c].entry[p]);
      end;
    end;
    if !isundefined(channel[c].last_time) then
      if age(channel[c].last_time) >= LATENCY then
        undefine channel[c].last_time;
      else
        channel[c].last_time := older(channel[c].last_time);
      end;
    end;
  end;
  for s : slot_t do
    if !isundefined(window_start[s]) then
      window_start[s] := older(window_start[s]);
    end;
    if live[s] then
      ghost[s].start := older(ghost[s].start);
      if !isundefined(ghost[s].last_time) then
        ghost[s].last_time := older(ghost[s].last_time);
      end;
    end;
  end;
  if !isundefined(future_time) then
    future_time := older(future_time);
  end;
  if dispatch.valid then
    dispatch.start := older(dispatch.start);
  end;
  dispatch.threshold := older(dispatch.threshold);
  for b : 0..1 do
    if bus[b].valid then
      bus[b].start := older(bus[b].start);
    end;
    bus[b].threshold := older(bus[b].threshold);
  end;
  if link.valid & !link.is_end then
    link.time := older(link.time);
  end;
  triggered := false;
end;

-- Packer side of the link: check and retire
procedure take_link();
var
  s : slot_t;
  c : channel_t;
begin
  s := link.slot;
  assert live[s] "merge word of no event";
  if link.is_end then
    for k : channel_t do
      assert ghost[s].got[k] = ghost[s].expect[k] "hit of the window missing";
    end;
    assert s = (next_slot + OPEN_WINDOWS - in_flight) % OPEN_WINDOWS
      "end marker out of window order";
    live[s] := false;
    undefine ghost[s];
    in_flight := in_flight - 1;
  else
    c := link.channel;
    assert inside(link.time, ghost[s].start) "hit outside the window";
    if ghost[s].got[c] > 0 then
      assert link.entry = (ghost[s].last_entry[c] + 1) % DEPTH "hit repeated or skipped";
    end;
    if !isundefined(ghost[s].last_time) then
      assert dist(ghost[s].last_time, ghost[s].start) <= dist(link.time, ghost[s].start)
        "hits out of time order";
    end;
    assert ghost[s].got[c] < ghost[s].expect[c] "more hits than in the window";
    ghost[s].got[c] := ghost[s].got[c] + 1;
    ghost[s].last_entry[c] := link.entry;
    ghost[s].last_time := link.time;
  end;
  link.valid := false;
  undefine link.is_end;
  undefine link.channel;
  undefine link.time;
  undefine link.entry;
  undefine link.slot;
end;

ruleset hit : source_t; hit_age : 0..LATENCY; trigger : boolean do
  rule "cycle"
    (hit = NONE | hit_age = 0)
  & (hit = NONE
     | ((isundefined(channel[hit].last_time) | hit_age < age(channel[hit].last_time))
        & (stored() < HITS | full(hit))))
  & (!trigger | (!triggered & in_flight < OPEN_WINDOWS))
  ==>
  var
    first      : array [channel_t] of pointer_t;
    floor      : time_t;
    arrive     : window_word_t;
    pop        : source_t;
    discard    : source_t;
    send_end   : boolean;
    best       : source_t;
    t          : time_t;
    s          : slot_t;
    rp         : pointer_t;
    fetch      : source_t;
    k          : channel_t;
  begin
    for c : channel_t do
      first[c] := oldest(c);
    end;
    floor := owner_floor();
    arrive := bus[1];

    -- ------------------------------------------------------------------
    -- Packer takes the link word; the readout FIFO is assumed to have room
    -- ------------------------------------------------------------------
    if link.valid then
      take_link();
    end;

    -- ------------------------------------------------------------------
    -- Group: discard, select, marks (rules 1 to 4)
    -- ------------------------------------------------------------------
    pop := NONE;
    discard := NONE;
    send_end := false;
    for c : channel_t do
      if discard = NONE & to_discard(c) then
        discard := c;
      end;
    end;
    if discard = NONE & tracked > 0 & !link.valid
     & forall c : channel_t do ready(c) end then
      best := NONE;
      for c : channel_t do
        if present(c) then
          t := head(c);
          if inside(t, window_start[current]) then
            if best = NONE then
              best := c;
            elsif dist(t, window_start[current]) < dist(head(best), window_start[current]) then
              best := c;
            end;
          end;
        end;
      end;
      if best != NONE then
        pop := best;
        link.valid := true;
        link.is_end := false;
        link.channel := best;
        link.time := head(best);
        link.entry := channel[best].read_pointer;
        link.slot := current;
      else
        send_end := true;
        link.valid := true;
        link.is_end := true;
        link.slot := current;
      end;
    end;

    -- Rule 4 on this cycle's heads, against the windows held in the slot
    -- registers (a window on the bus this cycle is not among them)
    for c : channel_t do
      if tracked > 0 & present(c) then
        t := head(c);
        for i : slot_t do
          if mark_in_use(i) then
            if !channel[c].mark[i].set & reached(t, mark_time(i)) then
              channel[c].mark[i].set := true;
              channel[c].mark[i].value := channel[c].read_pointer;
            end;
          end;
        end;
      end;
    end;

    -- Pop or discard at the end of the cycle, with set marks at the head
    -- moving on while the head has not reached their time
    for c : channel_t do
      if pop = c | discard = c then
        rp := channel[c].read_pointer;
        t := head(c);
        for i : slot_t do
          if mark_in_use(i) then
            if channel[c].mark[i].set & channel[c].mark[i].value = rp
             & !reached(t, mark_time(i)) then
              channel[c].mark[i].value := (rp + 1) % DEPTH;
            end;
          end;
        end;
        channel[c].read_pointer := (rp + 1) % DEPTH;
        channel[c].held := channel[c].held - 1;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Close (rule 6): rewind, empty the prefetch, mark reads stale
    -- ------------------------------------------------------------------
    if send_end then
      for c : channel_t do
        if tracked > 1 then
          if channel[c].mark[0].set then
            channel[c].read_pointer := channel[c].mark[0].value;
          end;
          for i : slot_t do
            if i + 2 < tracked then
              channel[c].mark[i] := channel[c].mark[i + 1];
            end;
          end;
          undefine channel[c].mark[tracked - 2];
        elsif channel[c].mark[FUTURE].set then
          channel[c].read_pointer := channel[c].mark[FUTURE].value;
        end;
        channel[c].held := 0;
      end;
      for r : 0..2 do
        if read[r].channel != NONE then
          read[r].stale := true;
        end;
      end;
      undefine window_start[current];
      current := (current + 1) % OPEN_WINDOWS;
      tracked := tracked - 1;
      if tracked = 0 then
        undefine future_time;
      end;
    end;

    -- ------------------------------------------------------------------
    -- New window (rule 5), taken after a close in the same cycle. The copy
    -- takes the future mark as this cycle's rule 4 left it.
    -- ------------------------------------------------------------------
    if arrive.valid then
      assert tracked < OPEN_WINDOWS "window arrives with every slot in use";
      s := (current + tracked) % OPEN_WINDOWS;
      assert arrive.slot = s "window arrives for an unexpected slot";
      if tracked > 0 then
        for c : channel_t do
          channel[c].mark[tracked - 1] := channel[c].mark[FUTURE];
        end;
      end;
      window_start[s] := arrive.start;
      future_time := (arrive.start + 1) % ORBIT;
      tracked := tracked + 1;
    end;

    -- Rule 7
    if tracked = 0 then
      for c : channel_t do
        channel[c].mark[FUTURE].set := false;
        undefine channel[c].mark[FUTURE].value;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Read port (rule 9): decoded words join the prefetch, one new read
    -- ------------------------------------------------------------------
    if read[2].channel != NONE & !read[2].stale then
      k := read[2].channel;
      channel[k].held := channel[k].held + 1;
    end;
    read[2] := read[1];
    read[1] := read[0];
    fetch := NONE;
    for n : channel_t do
      k := (fetch_next + n) % CHANNELS;
      if fetch = NONE
       & channel[k].held + in_reads(k) < PREFETCH
       & channel[k].held + in_reads(k) < behind(k, channel[k].read_pointer) then
        fetch := k;
      end;
    end;
    read[0].channel := fetch;
    read[0].stale := false;
    if fetch != NONE then
      fetch_next := (fetch + 1) % CHANNELS;
    end;

    -- ------------------------------------------------------------------
    -- Ownership of released entries
    -- ------------------------------------------------------------------
    for c : channel_t do
      check_release(c, first[c], floor);
    end;

    -- ------------------------------------------------------------------
    -- Trigger path: dispatch register, bus stages. A trigger is stamped
    -- on its way into the dispatch register, so the threshold that the
    -- register takes with it is its own start.
    -- ------------------------------------------------------------------
    bus[1] := bus[0];
    bus[0] := dispatch;
    dispatch.threshold := (ORBIT - OFFSET) % ORBIT;
    if trigger then
      s := next_slot;
      dispatch.valid := true;
      dispatch.start := (ORBIT - OFFSET) % ORBIT;
      dispatch.slot := s;
      next_slot := (next_slot + 1) % OPEN_WINDOWS;
      in_flight := in_flight + 1;
      triggered := true;

      assert !live[s] "slot of a new trigger still in use";
      live[s] := true;
      ghost[s].start := dispatch.start;
      for c : channel_t do
        ghost[s].expect[c] := 0;
        ghost[s].got[c] := 0;
        rp := oldest(c);
        while rp != channel[c].write_pointer do
          if inside(channel[c].entry[rp], dispatch.start) then
            ghost[s].expect[c] := ghost[s].expect[c] + 1;
          end;
          rp := (rp + 1) % DEPTH;
        end;
      end;
    else
      dispatch.valid := false;
      undefine dispatch.start;
      undefine dispatch.slot;
    end;

    -- ------------------------------------------------------------------
    -- Write side: one hit a cycle for the group
    -- ------------------------------------------------------------------
    if hit != NONE then
      t := (ORBIT - hit_age) % ORBIT;
      channel[hit].last_time := t;
      if !full(hit) then
        channel[hit].entry[channel[hit].write_pointer] := t;
        channel[hit].write_pointer := (channel[hit].write_pointer + 1) % DEPTH;
        for e : slot_t do
          if live[e] & inside(t, ghost[e].start) then
            ghost[e].expect[hit] := ghost[e].expect[hit] + 1;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Crossing
    -- ------------------------------------------------------------------
    if phase = 2 then
      phase := 0;
      assert lag_ok() "a held time would reach half an orbit";
      crossing();
    else
      phase := phase + 1;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "set marks form a prefix"
  forall c : channel_t do
    forall i : slot_t do
      forall j : slot_t do
        (j < i & mark_in_use(i) & mark_in_use(j) & channel[c].mark[i].set)
          -> channel[c].mark[j].set
      end
    end
  end;

invariant "prefetch and reads cover only written entries"
  forall c : channel_t do
    channel[c].held + in_reads(c) <= behind(c, channel[c].read_pointer)
  end;

invariant "group tracks no window that is not in flight"
  tracked <= in_flight;
