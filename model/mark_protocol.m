-- ============================================================================
-- mark_protocol.m  Mark and rewind protocol of one matcher group
-- ============================================================================

-- Every time is held relative to the BX count, so the count itself is always
-- zero and each crossing subtracts one from every stored time modulo the
-- orbit. Comparisons use the same modulo rules as the RTL and are unchanged
-- by this, while the count drops out of the state.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CHANNELS     : 2;
  OPEN_WINDOWS : 2;
  DEPTH        : 4;
  HITS         : 3;
  QUEUE        : 1;
  LINK         : 1;
  ORBIT        : 8;
  OFFSET       : 1;
  WIDTH        : 2;
  LATENCY      : 0;
  HALF         : ORBIT / 2;
  LAG_LIMIT    : HALF - 1;
  FUTURE       : OPEN_WINDOWS - 1;
  EVENTS       : OPEN_WINDOWS + QUEUE;

type
  time_t    : 0..ORBIT - 1;
  pointer_t : 0..DEPTH - 1;
  count_t   : 0..WIDTH * (LATENCY + 1) * HITS;
  channel_t : 0..CHANNELS - 1;
  slot_t    : 0..OPEN_WINDOWS - 1;
  tracked_t : 0..OPEN_WINDOWS;
  event_t   : 0..EVENTS - 1;
  queue_t   : 0..QUEUE - 1;
  link_t    : 0..LINK - 1;
  age_t     : 0..OFFSET;

  mark_t : record
    set   : boolean;
    value : pointer_t;
  end;

  channel_state_t : record
    entry         : array [pointer_t] of time_t;
    read_pointer  : pointer_t;
    write_pointer : pointer_t;
    mark          : array [slot_t] of mark_t;
    last_time     : time_t;
  end;

  link_word_t : record
    is_end   : boolean;
    channel  : channel_t;
    time     : time_t;
    entry    : pointer_t;
    overflow : boolean;
    event    : event_t;
  end;

  queue_word_t : record
    start : time_t;
    event : event_t;
  end;

  ghost_event_t : record
    start      : time_t;
    expect     : array [channel_t] of count_t;
    got        : array [channel_t] of count_t;
    last_entry : array [channel_t] of pointer_t;
    last_time  : time_t;
    dropped    : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- trigger unit
  queue        : array [queue_t] of queue_word_t;
  queued       : 0..QUEUE;
  in_flight    : tracked_t;
  triggered    : boolean;

  -- matcher group
  channel      : array [channel_t] of channel_state_t;
  window_start : array [slot_t] of time_t;
  window_event : array [slot_t] of event_t;
  current      : slot_t;
  tracked      : tracked_t;
  future_time  : time_t;
  drop_valid   : boolean;
  drop_low     : time_t;
  drop_high    : time_t;

  -- link from the group to the packer
  link         : array [link_t] of link_word_t;
  link_count   : 0..LINK;

  -- packer
  header       : array [slot_t] of event_t;
  headers      : tracked_t;
  event_open   : boolean;
  packer_event : event_t;

  -- checking only
  ghost        : array [event_t] of ghost_event_t;
  live         : array [event_t] of boolean;
  recent_drop  : array [age_t] of boolean;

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

function passed(a : time_t; b : time_t) : boolean;
begin
  return reached(a, b) & a != b;
end;

function inside(t : time_t; start : time_t) : boolean;
begin
  return dist(t, start) < WIDTH;
end;

function after_window(t : time_t; start : time_t) : boolean;
begin
  return reached(t, start) & !inside(t, start);
end;

function window_end(start : time_t) : time_t;
begin
  return (start + WIDTH - 1) % ORBIT;
end;

function age(t : time_t) : time_t;
begin
  return dist(0, t);
end;

function older(t : time_t) : time_t;
begin
  return (t + ORBIT - 1) % ORBIT;
end;

-- ============================================================================
-- Trigger unit outputs
-- ============================================================================

-- Idle threshold: the earliest start of any trigger not yet dispatched
function threshold() : time_t;
begin
  if queued > 0 then
    return queue[0].start;
  else
    return (ORBIT - OFFSET) % ORBIT;
  end;
end;

-- No hit for the window can arrive any more
function complete(start : time_t) : boolean;
begin
  return age(window_end(start)) > LATENCY;
end;

-- ============================================================================
-- Group state helpers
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
  return channel[c].read_pointer != channel[c].write_pointer;
end;

function head(c : channel_t) : time_t;
begin
  return channel[c].entry[channel[c].read_pointer];
end;

function behind(c : channel_t; p : pointer_t) : count_t;
begin
  return (channel[c].write_pointer + DEPTH - p) % DEPTH;
end;

-- Rule 8: the oldest entry the channel still needs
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

-- Rule 1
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

-- Rule 2
function ready(c : channel_t) : boolean;
begin
  if present(c) then
    return !to_discard(c);
  else
    return tracked > 0 & complete(window_start[current]);
  end;
end;

function done(c : channel_t) : boolean;
begin
  if present(c) then
    return after_window(head(c), window_start[current]);
  else
    return complete(window_start[current]);
  end;
end;

function overlaps_drop(start : time_t) : boolean;
begin
  return drop_valid
       & reached(drop_high, start)
       & reached(window_end(start), drop_low);
end;

-- ============================================================================
-- Buffer ownership check
-- ============================================================================

-- A hit leaves the channel buffer only when no window can still own it
procedure check_release(c : channel_t; first : pointer_t);
var
  p : pointer_t;
  t : time_t;
begin
  assert behind(c, oldest(c)) <= behind(c, first) "oldest entry moved back";
  p := first;
  while p != oldest(c) do
    t := channel[c].entry[p];
    if queued > 0 then
      assert !reached(t, queue[0].start)
        "hit released that a queued trigger can own";
    end;
    if triggered then
      assert !reached(t, (ORBIT - OFFSET + 1) % ORBIT)
        "hit released that a later trigger can own";
    else
      assert !reached(t, (ORBIT - OFFSET) % ORBIT)
        "hit released that a later trigger can own";
    end;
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
-- Group rules
-- ============================================================================

-- Rule 4, and rule 7 while no window is tracked
procedure update_marks(c : channel_t);
var
  t : time_t;
begin
  if tracked = 0 then
    channel[c].mark[FUTURE].set := false;
    undefine channel[c].mark[FUTURE].value;
  elsif present(c) then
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

procedure update_all_marks();
begin
  for c : channel_t do
    update_marks(c);
  end;
end;

-- A set mark at the head moves on with it while the head has not reached
-- the mark's time, so that a mark copied as a lower bound tightens again.
procedure pop(c : channel_t);
var
  first : pointer_t;
  rp    : pointer_t;
  t     : time_t;
begin
  first := oldest(c);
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
  check_release(c, first);
end;

-- Rule 10, with the low end raised to the floor so that it never ages past
-- half an orbit while drops go on
procedure update_drop();
var
  floor : time_t;
begin
  if drop_valid then
    if tracked > 0 then
      floor := window_start[current];
    else
      floor := threshold();
    end;
    if passed(floor, drop_high) then
      drop_valid := false;
      undefine drop_low;
      undefine drop_high;
    elsif passed(floor, drop_low) then
      drop_low := floor;
    end;
  end;
end;

-- Rule 6. The last tracked window rewinds to the future mark, because a
-- trigger still queued in the trigger unit may start where it was taken.
procedure close_window();
var
  first : array [channel_t] of pointer_t;
begin
  for c : channel_t do
    first[c] := oldest(c);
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
    else
      if channel[c].mark[FUTURE].set then
        channel[c].read_pointer := channel[c].mark[FUTURE].value;
      end;
    end;
  end;

  undefine window_start[current];
  undefine window_event[current];
  current := (current + 1) % OPEN_WINDOWS;
  tracked := tracked - 1;
  if tracked = 0 then
    undefine future_time;
  end;

  for c : channel_t do
    update_marks(c);
    check_release(c, first[c]);
  end;
end;

-- Rule 5, for a window that the trigger unit dispatches
procedure take_window(start : time_t; e : event_t);
var
  s : slot_t;
begin
  update_all_marks();
  assert tracked < OPEN_WINDOWS "window arrives with every slot in use";
  s := (current + tracked) % OPEN_WINDOWS;
  if tracked > 0 then
    assert passed(start, window_start[(s + OPEN_WINDOWS - 1) % OPEN_WINDOWS])
      "window starts out of order";
    for c : channel_t do
      channel[c].mark[tracked - 1] := channel[c].mark[FUTURE];
    end;
  end;
  window_start[s] := start;
  window_event[s] := e;
  future_time := (start + 1) % ORBIT;
  tracked := tracked + 1;
  update_all_marks();
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  undefine queue;
  queued := 0;
  in_flight := 0;
  triggered := false;

  for c : channel_t do
    undefine channel[c].entry;
    channel[c].read_pointer := 0;
    channel[c].write_pointer := 0;
    for s : slot_t do
      channel[c].mark[s].set := false;
      undefine channel[c].mark[s].value;
    end;
    undefine channel[c].last_time;
  end;
  undefine window_start;
  undefine window_event;
  current := 0;
  tracked := 0;
  undefine future_time;
  drop_valid := false;
  undefine drop_low;
  undefine drop_high;

  undefine link;
  link_count := 0;

  undefine header;
  headers := 0;
  event_open := false;
  undefine packer_event;

  undefine ghost;
  for e : event_t do
    live[e] := false;
  end;
  for a : age_t do
    recent_drop[a] := false;
  end;
end;

-- ============================================================================
-- Environment: crossings, hits and triggers
-- ============================================================================

-- Times are compared correctly only while no live time is half an orbit old.
-- The crossing waits for the group and packer, so this model leaves out
-- stalls that hold a window that long.
function lag_ok() : boolean;
begin
  for q : queue_t do
    if q < queued & age(queue[q].start) >= LAG_LIMIT then
      return false;
    end;
  end;
  for e : event_t do
    if live[e] & age(ghost[e].start) >= LAG_LIMIT then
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
  if drop_valid & age(drop_low) >= LAG_LIMIT then
    return false;
  end;
  return true;
end;

rule "crossing"
  lag_ok()
==>
begin
  for q : queue_t do
    if q < queued then
      queue[q].start := older(queue[q].start);
    end;
  end;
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
  end;
  if !isundefined(future_time) then
    future_time := older(future_time);
  end;
  if drop_valid then
    drop_low := older(drop_low);
    drop_high := older(drop_high);
  end;
  for b : link_t do
    if b < link_count & !link[b].is_end then
      link[b].time := older(link[b].time);
    end;
  end;
  for e : event_t do
    if live[e] then
      ghost[e].start := older(ghost[e].start);
      if !isundefined(ghost[e].last_time) then
        ghost[e].last_time := older(ghost[e].last_time);
      end;
    end;
  end;
  for a := OFFSET to 1 by -1 do
    recent_drop[a] := recent_drop[a - 1];
  end;
  recent_drop[0] := false;
  triggered := false;
  update_drop();
end;

-- A channel's hits come in time order, at most one per crossing and never
-- later than the hit latency
ruleset c : channel_t; a : 0..LATENCY do
  rule "hit"
    (stored() < HITS | full(c))
  & (isundefined(channel[c].last_time) | a < age(channel[c].last_time))
  ==>
  var
    t : time_t;
  begin
    t := (ORBIT - a) % ORBIT;
    channel[c].last_time := t;
    if full(c) then
      if drop_valid then
        if !reached(t, drop_low) then
          drop_low := t;
        end;
        if passed(t, drop_high) then
          drop_high := t;
        end;
      else
        drop_valid := true;
        drop_low := t;
        drop_high := t;
      end;
      recent_drop[a] := true;
      for e : event_t do
        if live[e] & inside(t, ghost[e].start) then
          ghost[e].dropped := true;
        end;
      end;
    else
      channel[c].entry[channel[c].write_pointer] := t;
      channel[c].write_pointer := (channel[c].write_pointer + 1) % DEPTH;
      for e : event_t do
        if live[e] & inside(t, ghost[e].start) then
          ghost[e].expect[c] := ghost[e].expect[c] + 1;
        end;
      end;
    end;
  end;
end;

rule "trigger"
  !triggered & queued < QUEUE
==>
var
  start : time_t;
  e     : event_t;
  p     : pointer_t;
begin
  start := (ORBIT - OFFSET) % ORBIT;

  -- Ghost event numbers are labels only, so the lowest free one is taken
  e := 0;
  while live[e] do
    e := e + 1;
  end;
  live[e] := true;
  ghost[e].start := start;
  ghost[e].dropped := false;
  for a : age_t do
    if recent_drop[a] & inside((ORBIT - a) % ORBIT, start) then
      ghost[e].dropped := true;
    end;
  end;
  for c : channel_t do
    ghost[e].expect[c] := 0;
    ghost[e].got[c] := 0;
    p := oldest(c);
    while p != channel[c].write_pointer do
      if inside(channel[c].entry[p], start) then
        ghost[e].expect[c] := ghost[e].expect[c] + 1;
      end;
      p := (p + 1) % DEPTH;
    end;
  end;

  queue[queued].start := start;
  queue[queued].event := e;
  queued := queued + 1;
  triggered := true;
end;

-- ============================================================================
-- Trigger unit and group
-- ============================================================================

rule "trigger unit dispatches a window"
  queued > 0 & in_flight < OPEN_WINDOWS
==>
begin
  assert headers < OPEN_WINDOWS "header queue overrun";
  header[headers] := queue[0].event;
  headers := headers + 1;
  in_flight := in_flight + 1;
  take_window(queue[0].start, queue[0].event);

  for q : queue_t do
    if q + 1 < queued then
      queue[q] := queue[q + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
  update_drop();
end;

ruleset c : channel_t do
  rule "group discards a head"
    to_discard(c)
  ==>
  begin
    update_all_marks();
    pop(c);
    update_drop();
  end;
end;

rule "group selects"
  tracked > 0 & link_count < LINK
& forall c : channel_t do ready(c) end
==>
var
  best  : channel_t;
  found : boolean;
  start : time_t;
  t     : time_t;
begin
  update_all_marks();
  start := window_start[current];
  found := false;
  for c : channel_t do
    if present(c) then
      t := head(c);
      if inside(t, start) then
        if !found then
          best := c;
          found := true;
        elsif dist(t, start) < dist(head(best), start) then
          best := c;
        end;
      end;
    end;
  end;

  if found then
    link[link_count].is_end := false;
    link[link_count].channel := best;
    link[link_count].time := head(best);
    link[link_count].entry := channel[best].read_pointer;
    undefine link[link_count].overflow;
    link[link_count].event := window_event[current];
    link_count := link_count + 1;
    pop(best);
  else
    for c : channel_t do
      assert done(c) "select with a channel neither inside nor done";
    end;
    link[link_count].is_end := true;
    undefine link[link_count].channel;
    undefine link[link_count].time;
    undefine link[link_count].entry;
    link[link_count].overflow := overlaps_drop(start);
    link[link_count].event := window_event[current];
    link_count := link_count + 1;
    close_window();
  end;
  update_drop();
end;

-- ============================================================================
-- Packer
-- ============================================================================

-- The header is written when the first word of its event arrives
rule "packer takes a merge word"
  link_count > 0
==>
var
  word : link_word_t;
  e    : event_t;
  c    : channel_t;
begin
  if !event_open then
    assert headers > 0 "merge word without a header";
    event_open := true;
    packer_event := header[0];
    for h : slot_t do
      if h + 1 < headers then
        header[h] := header[h + 1];
      end;
    end;
    headers := headers - 1;
    undefine header[headers];
  end;

  word := link[0];
  for b : link_t do
    if b + 1 < link_count then
      link[b] := link[b + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];

  e := packer_event;
  assert word.event = e "merge word of another event";

  if word.is_end then
    for k : channel_t do
      assert ghost[e].got[k] = ghost[e].expect[k] "hit of the window missing";
    end;
    assert !ghost[e].dropped | word.overflow "dropped hit without overflow flag";

    -- trailer and retire
    event_open := false;
    undefine packer_event;
    live[e] := false;
    undefine ghost[e];
    assert in_flight > 0 "retire with no event in flight";
    in_flight := in_flight - 1;
  else
    c := word.channel;
    assert inside(word.time, ghost[e].start) "hit outside the window";
    if ghost[e].got[c] > 0 then
      assert word.entry = (ghost[e].last_entry[c] + 1) % DEPTH
        "hit repeated or skipped";
    end;
    if !isundefined(ghost[e].last_time) then
      assert dist(ghost[e].last_time, ghost[e].start) <= dist(word.time, ghost[e].start)
        "hits out of time order";
    end;
    assert ghost[e].got[c] < ghost[e].expect[c] "more hits than in the window";
    ghost[e].got[c] := ghost[e].got[c] + 1;
    ghost[e].last_entry[c] := word.entry;
    ghost[e].last_time := word.time;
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

invariant "marks lie between the oldest entry and the write pointer"
  forall c : channel_t do
    forall i : slot_t do
      (mark_in_use(i) & channel[c].mark[i].set)
        -> behind(c, channel[c].mark[i].value) <= behind(c, oldest(c))
    end
  end;

-- A stale mark would pin the buffer and lengthen every later rewind
invariant "no mark behind the head holds a hit before the current start"
  forall c : channel_t do
    forall i : slot_t do
      (mark_in_use(i) & channel[c].mark[i].set
       & behind(c, channel[c].mark[i].value) > behind(c, channel[c].read_pointer))
        -> reached(channel[c].entry[channel[c].mark[i].value], window_start[current])
    end
  end;

invariant "group tracks no window that is not in flight"
  tracked <= in_flight;

-- Hits and triggers only add work, so a path that drains the block exists
-- exactly when one exists without them
liveness "every dispatched window is retired"
  queued = 0 & in_flight = 0 & link_count = 0;
