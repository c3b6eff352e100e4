-- Elastic buffer and lane alignment

const
  LANES: 2;
  RING: 8;
  FRAME: 16;
  SPAN: 32;
  WINDOW: 16;
  GUARD_LIMIT: 9;
  MOVE_STEP: 2;
  PHASE: 3;
  SKEW_LIMIT: 8 * PHASE;
  DRIFT_STEPS: 1;
  RESETS: 1;
  DRIFT: 1;
  STRICT: 1;
  DARK_FRAMES: 8;
  CALM_CHECK: 0;

type
  lane_t: 0..LANES-1;
  entry_t: 0..SPAN-1;
  slot_t: 0..RING-1;
  gap_t: 1..3;
  pairs_t: 0..2*FRAME;
  half_t: 0..1;
  margin_t: -16..40;
  count_t: 0..40;
  skew_t: -SKEW_LIMIT..SKEW_LIMIT;
  drift_t: -DRIFT_STEPS..DRIFT_STEPS;
  event_t: 0..3;
  lstate_t: enum { SEARCH, WAIT, RUN };
  tstate_t: enum { COLLECT, TICKING };

  -- converter phase and LCLK side of one lane
  writer_t: record
    gap: gap_t;
    phase: 0..PHASE-1;
    index: entry_t;
    reset: boolean;
    release: 0..2;
    ring: array[slot_t] of entry_t;
  end;

  -- CLK_CORE side of one lane
  reader_t: record
    reset: boolean;
    release: 0..2;
    sync1: entry_t;
    sync2: entry_t;
    visible: entry_t;
    seen: boolean;
    marker: entry_t;
    state: lstate_t;
    head: entry_t;
    pairs: pairs_t;
    last_index: entry_t;
    last_half: half_t;
  end;

  -- tick placement in the top
  top_t: record
    reset: boolean;
    release: 0..2;
    state: tstate_t;
    age: count_t;
    newest: count_t;
    reported: array[lane_t] of boolean;
    to_start: count_t;
    since: count_t;
    margin: array[lane_t] of margin_t;
    hold: boolean;
    moved: boolean;
  end;

var
  pin_core: boolean;
  pin_lane: array[lane_t] of boolean;
  writer: array[lane_t] of writer_t;
  reader: array[lane_t] of reader_t;
  top: top_t;
  skew: skew_t;
  out_index: entry_t;
  out_half: half_t;
  out_gap: boolean;
  dark: 0..DARK_FRAMES;
  recent: 0..3;

function wrap(x: -64..64): entry_t;
begin
  return (x + 2 * SPAN) % SPAN;
end;

-- distance as the lane's 4-bit pointers see it
function ahead(a: entry_t; b: entry_t): 0..15;
begin
  return (a - b + SPAN) % 16;
end;

function is_marker(n: lane_t; e: entry_t): boolean;
begin
  assert !isundefined(writer[n].ring[e % RING]) "marker bit of an entry never written";
  assert writer[n].ring[e % RING] = e "marker bit of an overwritten entry";
  return e % FRAME = 0;
end;

function resetting(): boolean;
begin
  if pin_core | top.reset then
    return true;
  endif;
  for n: lane_t do
    if pin_lane[n] | writer[n].reset | reader[n].reset then
      return true;
    endif;
  endfor;
  return false;
end;

-- release a lane pin only while the other lane runs or is held, so rejoins do not overlap
function release_ok(n: lane_t): boolean;
begin
  if !pin_lane[n] then
    return true;
  endif;
  for k: lane_t do
    if k != n & !pin_lane[k] & !pin_core & (reader[k].reset | isundefined(reader[k].state) | reader[k].state != RUN) then
      return false;
    endif;
  endfor;
  return true;
end;

-- drift only at a marker slot outside resets, late sight only for a write near a core edge
function drift_ok(n: lane_t): boolean;
begin
  return writer[n].gap = 1 & writer[n].index % FRAME = 0 & !resetting();
end;

function late_ok(n: lane_t): boolean;
begin
  return writer[n].gap = 1 & writer[n].phase = 0 & !writer[n].reset;
end;

procedure clear_writer(n: lane_t);
begin
  writer[n].reset := true;
  undefine writer[n].release;
  undefine writer[n].ring;
end;

procedure clear_reader(n: lane_t);
begin
  undefine reader[n];
  reader[n].reset := true;
end;

procedure start_reader(n: lane_t);
begin
  undefine reader[n];
  reader[n].reset := false;
  reader[n].seen := false;
  reader[n].state := SEARCH;
end;

procedure clear_top();
begin
  undefine top;
  top.reset := true;
end;

procedure start_top();
begin
  undefine top;
  top.reset := false;
  top.state := COLLECT;
  top.hold := false;
  top.moved := false;
  for n: lane_t do
    top.reported[n] := false;
  endfor;
end;

procedure forget_output();
begin
  undefine out_index;
  undefine out_half;
  undefine out_gap;
  undefine dark;
end;

-- start out of a core reset with any legal phase of the lanes
ruleset start_skew: skew_t; start_phase: 0..PHASE-1 do
startstate
var position: 0..4*SKEW_LIMIT+8*PHASE;
    cycle: 0..4*SKEW_LIMIT+8;
begin
  assume DRIFT = 0 | (start_skew = 0 & start_phase = 1);
  pin_core := false;
  skew := start_skew;
  for n: lane_t do
    pin_lane[n] := false;
    clear_writer(n);
    writer[n].release := 2;
    clear_reader(n);
    reader[n].release := 2;
  endfor;
  writer[0].gap := 1;
  writer[0].phase := start_phase;
  writer[0].index := 0;

  -- place lane 1 start_skew phase steps after lane 0
  position := (SKEW_LIMIT / PHASE + 2) * PHASE + (start_phase + PHASE - 1) % PHASE + start_skew;
  cycle := position / PHASE;
  writer[1].phase := (position % PHASE + 1) % PHASE;
  writer[1].gap := cycle % 2 + 1;
  writer[1].index := (SPAN + (SKEW_LIMIT / PHASE + 2) / 2 - cycle / 2) % SPAN;
  clear_top();
  top.release := 2;
  recent := 0;
  forget_output();
end;
end;

-- drift: phase steps of each lane, late: synchronizer takes the write a cycle late,
-- event: toggle the core pin (1) or a lane pin (2, 3)
ruleset drift0: drift_t; drift1: drift_t; late0: boolean; late1: boolean; event: event_t do
rule "core cycle"
  (event = 0 | RESETS = 1)
  & (event < 2 | release_ok(event - 2))
  & (drift0 = 0 | (DRIFT = 1 & drift_ok(0))) & (drift1 = 0 | (DRIFT = 1 & drift_ok(1)))
  & (!late0 | late_ok(0)) & (!late1 | late_ok(1))
  & (drift0 = drift1 | (skew + drift1 - drift0 >= -SKEW_LIMIT & skew + drift1 - drift0 <= SKEW_LIMIT))
==>
var
  drift: array[lane_t] of drift_t;
  late: array[lane_t] of boolean;
  start: boolean;
  ticking: boolean;
  hold: boolean;
  moved: boolean;
  before: array[lane_t] of lstate_t;
  r: reader_t;
  w: writer_t;
  wrote: boolean;
  e: entry_t;
  found: boolean;
  newest: entry_t;
  read_entry: entry_t;
  read_half: half_t;
  reading: boolean;
  failed: boolean;
  completed: boolean;
  valid: array[lane_t] of boolean;
  index: array[lane_t] of entry_t;
  half: array[lane_t] of half_t;
  report: array[lane_t] of boolean;
  age: count_t;
  latest: count_t;
  since: count_t;
  done: boolean;
  engaged: boolean;
  least: margin_t;
  most: margin_t;
  m: margin_t;
  all_valid: boolean;
  frame_edge: boolean;
  step: -40..40;
  shift: -2..2;
  phase: 0..PHASE-1;
begin
  drift[0] := drift0;
  drift[1] := drift1;
  late[0] := late0;
  late[1] := late1;
  ticking := !top.reset & !isundefined(top.state) & top.state = TICKING;
  start := ticking & top.to_start = 0;
  frame_edge := writer[0].gap = 1 & writer[0].index % FRAME = 0;
  hold := ticking & top.hold;
  moved := ticking & top.moved;

  -- place and check the tick
  if top.reset then
    if !isundefined(top.release) then
      if top.release = 1 then
        start_top();
      else
        top.release := top.release - 1;
      endif;
    endif;
  else
    for n: lane_t do
      report[n] := !reader[n].reset & reader[n].seen;
    endfor;
    if top.state = COLLECT then
      if isundefined(top.age) then
        undefine age;
        undefine latest;
      else
        age := top.age + 1;
        latest := top.newest + 1;
      endif;
      for n: lane_t do
        if report[n] then
          if isundefined(age) then
            age := 0;
          endif;
          latest := 0;
          top.reported[n] := true;
        endif;
      endfor;
      if !isundefined(age) then
        done := true;
        for n: lane_t do
          if !reader[n].reset & !top.reported[n] then
            done := false;
          endif;
        endfor;
        if done then
          start_top();
          top.state := TICKING;
          top.to_start := 2 * FRAME - latest;
        elsif age >= WINDOW then
          start_top();
        else
          top.age := age;
          top.newest := latest;
        endif;
      endif;
    else
      if start then
        since := 0;
        top.to_start := 2 * FRAME - 1;
        top.since := 1;
        top.moved := false;
      else
        if isundefined(top.since) then
          undefine since;
        else
          since := top.since;
        endif;
        top.to_start := top.to_start - 1;
        if !isundefined(since) & since < WINDOW then
          top.since := since + 1;
        else
          undefine top.since;
        endif;
      endif;

      -- decide the next tick from this tick's margins
      if !isundefined(since) & since = WINDOW then
        engaged := false;
        least := 40;
        most := -16;
        for n: lane_t do
          if !reader[n].reset & reader[n].state != SEARCH then
            engaged := true;
            if isundefined(top.margin[n]) then
              m := -16;
            else
              m := top.margin[n];
            endif;
            if m < least then least := m; endif;
            if m > most then most := m; endif;
          endif;
        endfor;
        undefine top.margin;
        if !engaged then
          start_top();
        elsif least <= 0 then
          cover "tick moved later" true;
          if CALM_CHECK = 1 then
            assert recent < 2 "tick keeps moving with the phases at rest";
            recent := recent + 1;
          endif;
          top.to_start := top.to_start + MOVE_STEP;
        elsif most > GUARD_LIMIT then
          cover "tick re-placed earlier" true;
          if CALM_CHECK = 1 then
            assert recent < 2 "tick keeps moving with the phases at rest";
            recent := recent + 1;
          endif;
          step := top.to_start - (least - 1);
          assert step >= 1 "re-placed tick in the past";
          top.to_start := step;
          top.hold := true;
          top.moved := true;
        endif;
      endif;

      -- record the margins of this cycle's marker reports
      if top.state = TICKING then
        for n: lane_t do
          if report[n] then
            if !isundefined(since) & since < WINDOW then
              m := -since;
            else
              m := top.to_start + 1;
            endif;

            -- drop a marker of a frame that no tick reads, seen only from lanes not yet running
            if m <= WINDOW then
              if !isundefined(top.margin[n]) then
                error "second marker report in one tick window";
              endif;
              top.margin[n] := m;
            else
              assert reader[n].state != RUN "running lane reports a marker far ahead of the tick";
            endif;
          endif;
        endfor;
        if top.to_start = 0 then
          top.hold := false;
        endif;
      endif;
    endif;
  endif;

  -- run the core side of every lane
  for n: lane_t do
    if reader[n].reset | isundefined(reader[n].state) then
      before[n] := SEARCH;
    else
      before[n] := reader[n].state;
    endif;
  endfor;
  for n: lane_t do
    r := reader[n];
    valid[n] := false;
    wrote := !writer[n].reset & writer[n].gap = 1;
    if r.reset then
      if !isundefined(r.release) then
        if r.release = 1 then
          assert writer[n].reset "core side left reset after the write side";
          start_reader(n);
        else
          reader[n].release := r.release - 1;
        endif;
      endif;
    elsif !isundefined(r.sync1) then
      -- synchronize the write pointer
      if late[n] | !wrote then
        reader[n].sync1 := writer[n].index;
      else
        reader[n].sync1 := wrap(writer[n].index + 1);
      endif;
      reader[n].sync2 := r.sync1;
      reader[n].visible := r.sync2;

      -- look for a marker among the entries that become visible
      found := false;
      e := r.visible;
      while e != r.sync2 do
        if is_marker(n, e) then
          found := true;
          newest := e;
        endif;
        e := wrap(e + 1);
      endwhile;
      reader[n].seen := found;
      if found then
        reader[n].marker := newest;
      endif;

      -- choose this cycle's read
      reading := false;
      failed := false;
      completed := false;
      if r.state = SEARCH then
        if r.seen then
          reader[n].state := WAIT;
        endif;
      elsif r.state = WAIT then
        -- hold the newest marker, which the ring may overwrite before the next one shows
        if start & !r.seen & ahead(r.visible, r.marker) >= 1 & ahead(r.visible, r.marker) <= 7 then
          reading := true;
          read_entry := r.marker;
          read_half := 0;
        endif;
      else
        if start then
          if r.pairs < 2 * FRAME then
            if !moved then
              error "tick inside a frame without re-placement";
            endif;
            cover "frame abandoned" true;
          else
            completed := true;
            if r.marker % 16 != r.head % 16 then
              failed := true;
            endif;
          endif;
          reading := !failed;
          read_entry := r.marker;
          read_half := 0;
        elsif r.pairs < 2 * FRAME then
          reading := true;
          read_entry := r.head;
          read_half := r.pairs % 2;
        elsif ahead(r.visible, r.head) > 7 then
          failed := true;
        endif;
      endif;

      -- read one pair, with the lane's own checks first
      if reading then
        if ahead(r.visible, read_entry) = 0 | ahead(r.visible, read_entry) > 7 then
          failed := true;
        else
          assert !isundefined(writer[n].ring[read_entry % RING]) "read of an entry never written";
          assert writer[n].ring[read_entry % RING] = read_entry "read of an overwritten or unwritten entry";
          assert !(wrote & writer[n].index % RING = read_entry % RING) "read of a slot while it is written";
          valid[n] := true;
          index[n] := read_entry;
          half[n] := read_half;

          -- check this lane's own sample order
          if start then
            assert read_entry % FRAME = 0 "frame starts off the marker";
          endif;
          if !isundefined(r.last_index) then
            if read_half = 1 then
              assert read_entry = r.last_index & r.last_half = 0 "second pair out of order";
            elsif r.state = RUN & (!start | completed) then
              assert read_entry = wrap(r.last_index + 1) & r.last_half = 1 "entry out of order";
            else
              assert wrap(read_entry - r.last_index) >= 1 & wrap(read_entry - r.last_index) <= FRAME "frame start behind the last read";
            endif;
          endif;
          reader[n].last_index := read_entry;
          reader[n].last_half := read_half;

          -- count rejoins only where resets are modelled
          if RESETS = 0 | (r.state = WAIT & n = 1 & before[0] = RUN) then
            cover "lane rejoins a running tick" true;
          endif;
          reader[n].state := RUN;
          if read_half = 1 then
            reader[n].head := wrap(read_entry + 1);
          else
            reader[n].head := read_entry;
          endif;
          if start then
            reader[n].pairs := 1;
          else
            reader[n].pairs := r.pairs + 1;
          endif;
        endif;
      endif;

      -- raise align_err and search again
      if failed then
        if STRICT = 1 then
          error "align_err at legal skew";
        endif;
        reader[n].state := SEARCH;
        undefine reader[n].head;
        undefine reader[n].pairs;
        if !found then
          undefine reader[n].marker;
        endif;
      endif;
    endif;
  endfor;

  -- lanes must read the same sample index together
  if valid[0] & valid[1] then
    assert index[0] = index[1] & half[0] = half[1] "lanes read different samples";
  endif;

  -- advance the converter and the write sides
  for n: lane_t do
    w := writer[n];
    if w.gap = 1 then
      if !w.reset then
        writer[n].ring[w.index % RING] := w.index;
      elsif !isundefined(w.release) then
        if w.release = 1 then
          writer[n].reset := false;
          undefine writer[n].release;
          if !reader[n].reset then
            reader[n].sync1 := wrap(w.index + 1);
            reader[n].sync2 := wrap(w.index + 1);
            reader[n].visible := wrap(w.index + 1);
          endif;
        else
          writer[n].release := w.release - 1;
        endif;
      endif;
      writer[n].index := wrap(w.index + 1);

      -- move the phase of the next slot by half core cycles
      shift := 0;
      phase := w.phase;
      for k := 1 to DRIFT_STEPS do
        if k <= drift[n] then
          if phase = 0 then shift := shift + 1; endif;
          phase := (phase + 1) % PHASE;
        elsif k <= -drift[n] then
          if phase = 1 then shift := shift - 1; endif;
          phase := (phase + PHASE - 1) % PHASE;
        endif;
      endfor;
      writer[n].phase := phase;
      writer[n].gap := 2 + shift;
      if drift[n] != 0 then recent := 0; endif;
      if n = 0 then
        skew := skew - drift[n];
      else
        skew := skew + drift[n];
      endif;
    else
      writer[n].gap := w.gap - 1;
    endif;
  endfor;
  if skew = SKEW_LIMIT | skew = -SKEW_LIMIT then
    cover "skew at the legal limit" true;
  endif;

  -- form the output word and check its order
  all_valid := ticking & !hold & valid[0] & valid[1];
  if all_valid then
    if !isundefined(out_index) then
      if !out_gap then
        if half[0] = 1 then
          assert index[0] = out_index & out_half = 0 "output skips or repeats a pair";
        else
          assert index[0] = wrap(out_index + 1) & out_half = 1 "output skips or repeats an entry";
        endif;
      elsif !(half[0] = 1 & index[0] = out_index & out_half = 0)
          & !(half[0] = 0 & index[0] = wrap(out_index + 1) & out_half = 1) then
        assert half[0] = 0 & index[0] % FRAME = 0 "output resumes off a frame start";
        assert wrap(index[0] - out_index) >= 1 & wrap(index[0] - out_index) <= FRAME "output resumes behind";
      endif;
    endif;
    out_index := index[0];
    out_half := half[0];
    out_gap := false;
  elsif !isundefined(out_index) then
    out_gap := true;
  endif;

  -- apply at most one reset pin change
  if event = 1 then
    pin_core := !pin_core;
    if pin_core then
      clear_top();
      for n: lane_t do
        clear_writer(n);
        clear_reader(n);
      endfor;
    else
      top.release := 2;
      for n: lane_t do
        if !pin_lane[n] then
          writer[n].release := 2;
          reader[n].release := 2;
        endif;
      endfor;
    endif;
  elsif event >= 2 then
    pin_lane[event - 2] := !pin_lane[event - 2];
    if pin_lane[event - 2] then
      clear_writer(event - 2);
      clear_reader(event - 2);
      if !top.reset then
        top.reported[event - 2] := false;
      endif;
    elsif !pin_core then
      writer[event - 2].release := 2;
      reader[event - 2].release := 2;
    endif;
  endif;

  -- count the frames without output since the last reset
  if pin_core | pin_lane[0] | pin_lane[1] then
    forget_output();
  elsif all_valid | isundefined(dark) then
    dark := 0;
  elsif frame_edge then
    assert dark < DARK_FRAMES "no aligned output long after the last reset";
    dark := dark + 1;
  endif;
end;
end;
