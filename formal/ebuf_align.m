-- Elastic buffer and lane alignment

const
  LANES: 2;
  RING: 8;
  FRAME: 16;
  SPAN: 32;
  WINDOW: 15;
  PLACE_MARGIN: 1;
  MOVE_STEP: 1;
  GUARD_LIMIT: 11;
  OCCUPANCY: 6;
  WHOLE_READ: 1;
  WAIT_JOIN: 1;
  JOIN_LIMIT: 0;
  PULL_IN: 1;
  WAIT_PULL_IN: 1;
  WAIT_SPLIT: 10;
  PLACE_FROM_REPORT: 1;
  PHASE: 3;
  SKEW_LIMIT: 8 * PHASE;
  SKEW_FROM: -SKEW_LIMIT;
  SKEW_TO: SKEW_LIMIT;
  HELD_START: 0;
  DRIFT_STEPS: 1;
  RESETS: 1;
  DRIFT: 1;
  DRIFT_HELD: 0;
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
  age_t: 0..14;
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

  -- CLK_CORE side of one lane (lane_align)
  reader_t: record
    reset: boolean;
    release: 0..2;
    sync1: entry_t;
    sync2: entry_t;
    count: entry_t;
    visible: entry_t;
    seen: boolean;
    marker: entry_t;
    waited: 0..12;
    state: lstate_t;
    head: entry_t;
    pairs: pairs_t;
    last_index: entry_t;
    last_half: half_t;
  end;

  -- tick placement in the top (align_ctrl)
  top_t: record
    reset: boolean;
    release: 0..2;
    state: tstate_t;
    age: age_t;
    newest: age_t;
    reported: array[lane_t] of boolean;
    placed: array[lane_t] of boolean;
    to_start: count_t;
    since: count_t;
    margin: array[lane_t] of margin_t;
    early: array[lane_t] of boolean;
    early_most: margin_t;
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

-- drift only at a marker slot, outside resets or only while a lane pin is held,
-- late sight only for a write near a core edge
function drift_ok(n: lane_t): boolean;
begin
  if writer[n].gap != 1 | writer[n].index % FRAME != 0 then
    return false;
  endif;
  if DRIFT_HELD = 1 then
    return (pin_lane[0] | pin_lane[1]) & !pin_core & !top.reset;
  endif;
  return !resetting();
end;

function late_ok(n: lane_t): boolean;
begin
  return writer[n].gap = 1 & writer[n].phase = 0 & !writer[n].reset;
end;

-- lanes whose marker reports align_ctrl measures
function member(n: lane_t): boolean;
begin
  if reader[n].reset | isundefined(reader[n].state) then
    return false;
  endif;
  if top.placed[n] | reader[n].state = RUN then
    return true;
  endif;
  return WAIT_JOIN = 1 & reader[n].state = WAIT;
end;

function waiting(n: lane_t): boolean;
begin
  return member(n) & !top.placed[n] & reader[n].state = WAIT;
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
    top.placed[n] := false;
    top.early[n] := false;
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
  assume start_skew >= SKEW_FROM & start_skew <= SKEW_TO;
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

  -- hold lane 1 in its own reset for the rejoin cases
  if HELD_START = 1 then
    pin_lane[1] := true;
    undefine writer[1].release;
    undefine reader[1].release;
  endif;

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
  & (HELD_START = 0 | event = 0 | event = 3)
  & (event < 2 | release_ok(event - 2))
  & (drift0 = 0 | (DRIFT = 1 & drift_ok(0))) & (drift1 = 0 | (DRIFT = 1 & drift_ok(1)))
  & (!late0 | late_ok(0)) & (!late1 | late_ok(1))
  & (drift0 = drift1 | (skew + drift1 - drift0 >= -SKEW_LIMIT & skew + drift1 - drift0 <= SKEW_LIMIT))
==>
var
  drift: array[lane_t] of drift_t;
  late: array[lane_t] of boolean;
  ticking: boolean;
  tick: boolean;
  start: boolean;
  deciding: boolean;
  hold: boolean;
  before: array[lane_t] of lstate_t;
  r: reader_t;
  w: writer_t;
  wrote: boolean;
  found: boolean;
  marker_next: entry_t;
  reading: boolean;
  slot_read: boolean;
  read_entry: entry_t;
  read_half: half_t;
  failed: boolean;
  join: boolean;
  frame_end: boolean;
  valid: array[lane_t] of boolean;
  index: array[lane_t] of entry_t;
  half: array[lane_t] of half_t;
  report: array[lane_t] of boolean;
  any_report: boolean;
  any_ready: boolean;
  collecting: boolean;
  done: boolean;
  since: count_t;
  engaged: boolean;
  least: margin_t;
  most: margin_t;
  m: margin_t;
  move: count_t;
  pull: count_t;
  moved_later: boolean;
  moved_four: boolean;
  replaced: boolean;
  pulled: boolean;
  abandoned: boolean;
  skipped: boolean;
  skipped_at_zero: boolean;
  skipped_early: boolean;
  split: array[lane_t] of boolean;
  early_pulled: boolean;
  wait_pulled: boolean;
  rejoined: boolean;
  skew_at_limit: boolean;
  all_valid: boolean;
  frame_edge: boolean;
  step: -40..40;
  shift: -2..2;
  phase: 0..PHASE-1;
begin
  moved_later := false;
  moved_four := false;
  replaced := false;
  pulled := false;
  abandoned := false;
  skipped := false;
  skipped_at_zero := false;
  skipped_early := false;
  early_pulled := false;
  wait_pulled := false;
  rejoined := false;
  drift[0] := drift0;
  drift[1] := drift1;
  late[0] := late0;
  late[1] := late1;
  ticking := !top.reset & !isundefined(top.state) & top.state = TICKING;
  tick := ticking & top.to_start = 1;
  start := ticking & top.to_start = 0;
  deciding := false;
  frame_edge := writer[0].gap = 1 & writer[0].index % FRAME = 0;
  hold := ticking & top.hold;

  -- collect the first markers and place the tick
  if top.reset then
    if !isundefined(top.release) then
      if top.release = 1 then
        start_top();
      else
        top.release := top.release - 1;
      endif;
    endif;
  else
    any_report := false;
    for n: lane_t do
      report[n] := !reader[n].reset & reader[n].seen;
      if report[n] then
        any_report := true;
      endif;
    endfor;
    if top.state = COLLECT then
      collecting := !isundefined(top.age);
      if collecting | any_report then
        done := true;
        any_ready := false;
        for n: lane_t do
          if report[n] then
            top.reported[n] := true;
          endif;
          if !reader[n].reset then
            any_ready := true;
            if !top.reported[n] then
              done := false;
            endif;
          endif;
        endfor;
        if done & any_ready then
          top.state := TICKING;
          top.to_start := 2 * FRAME - 1 + PLACE_MARGIN;
          if PLACE_FROM_REPORT = 1 & !any_report then
            top.to_start := top.to_start - top.newest - 1;
          endif;
          undefine top.age;
          undefine top.newest;
          for n: lane_t do
            top.placed[n] := top.reported[n] & !reader[n].reset;
            top.reported[n] := false;
          endfor;
        elsif !collecting then
          top.age := 0;
          if PLACE_FROM_REPORT = 1 then
            top.newest := 0;
          endif;
        elsif top.age = 14 then
          undefine top.age;
          undefine top.newest;
          for n: lane_t do
            top.reported[n] := false;
          endfor;
        else
          top.age := top.age + 1;
          if PLACE_FROM_REPORT = 1 then
            if any_report then
              top.newest := 0;
            else
              top.newest := top.newest + 1;
            endif;
          endif;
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
        if !isundefined(since) & since <= WINDOW then
          top.since := since + 1;
        else
          undefine top.since;
        endif;
      endif;

      -- take a waiting lane's report late after the tick for the next tick
      for n: lane_t do
        split[n] := WAIT_SPLIT > 0 & report[n] & waiting(n) & !isundefined(since) & since > WAIT_SPLIT;
        if split[n] then
          m := top.to_start + 1;
          top.early[n] := true;
          if isundefined(top.early_most) | m > top.early_most then
            top.early_most := m;
          endif;
        endif;
      endfor;

      -- decide the next tick from this tick's margins
      deciding := !isundefined(since) & since = WINDOW + 1;
      if deciding & !isundefined(top.early_most) then
        -- place the next tick so that the earliest of those waiting lanes reads below the guard limit
        early_pulled := true;
        if CALM_CHECK = 1 then
          assert recent < 2 "tick keeps moving with the phases at rest";
          recent := recent + 1;
        endif;
        undefine top.margin;
        pull := top.early_most - GUARD_LIMIT + 1;
        assert top.early_most >= GUARD_LIMIT "waiting lane for the next tick below the guard limit";
        top.to_start := top.to_start - pull;
        assert top.to_start >= 1 "pulled tick in the past";
        for n: lane_t do
          if top.early[n] then
            top.margin[n] := GUARD_LIMIT - 1;
          endif;
          top.early[n] := false;
        endfor;
        undefine top.early_most;
        top.hold := true;
        top.moved := true;
      elsif deciding then
        engaged := false;
        least := 40;
        most := -16;
        for n: lane_t do
          if !isundefined(top.margin[n]) then
            engaged := true;
            m := top.margin[n];
            if m < least then least := m; endif;
            if m > most then most := m; endif;
          endif;
        endfor;
        undefine top.margin;
        if !engaged then
          start_top();
        elsif least <= 0 then
          moved_later := true;
          if CALM_CHECK = 1 then
            assert recent < 2 "tick keeps moving with the phases at rest";
            recent := recent + 1;
          endif;
          move := MOVE_STEP;
          if WAIT_JOIN = 1 & 1 - least > move then
            move := 1 - least;
          endif;
          moved_four := move >= 4;
          top.to_start := top.to_start + move;
        elsif most >= GUARD_LIMIT & least > 12 then
          assert PULL_IN = 0 | WAIT_PULL_IN = 0 "decision above the guard limit with every lane pulling in";
          start_top();
        elsif most >= GUARD_LIMIT then
          assert PULL_IN = 0 | WAIT_PULL_IN = 0 "decision above the guard limit with every lane pulling in";
          replaced := true;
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

      -- measure the marker reports against the tick they belong to
      if top.state = TICKING then
        for n: lane_t do
          if report[n] & member(n) & !split[n] then
            if !isundefined(since) & since <= WINDOW then
              m := -since;
            else
              m := top.to_start + 1;
            endif;
            if !deciding & m >= -WINDOW & m <= WINDOW then
              if !isundefined(top.margin[n]) then
                error "second marker report in one tick window";
              endif;
              top.margin[n] := m;

              -- pull the coming tick in so that a running lane never reads at the guard limit
              if PULL_IN = 1 & m >= GUARD_LIMIT & (reader[n].state = RUN | WAIT_PULL_IN = 1) & (isundefined(since) | since > WINDOW) then
                pulled := true;
                if reader[n].state != RUN then
                  wait_pulled := true;
                endif;
                if CALM_CHECK = 1 then
                  assert recent < 2 "tick keeps moving with the phases at rest";
                  recent := recent + 1;
                endif;
                pull := m - GUARD_LIMIT + 1;
                top.to_start := top.to_start - pull;
                for k: lane_t do
                  if !isundefined(top.margin[k]) then
                    top.margin[k] := top.margin[k] - pull;
                  endif;
                endfor;
                top.hold := true;
                top.moved := true;
              endif;
            else
              assert reader[n].state != RUN "running lane's marker report falls outside both windows";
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
      -- synchronize and count the write pointer
      if late[n] | !wrote then
        reader[n].sync1 := writer[n].index;
      else
        reader[n].sync1 := wrap(writer[n].index + 1);
      endif;
      reader[n].sync2 := r.sync1;
      reader[n].count := r.sync2;
      reader[n].visible := r.count;

      -- check the newest counted entry for the marker
      found := false;
      if r.count != r.visible then
        found := is_marker(n, wrap(r.count - 1));
      endif;
      reader[n].seen := found;
      if found then
        marker_next := wrap(r.count - 1);
        reader[n].marker := marker_next;
        reader[n].waited := 0;
      elsif !isundefined(r.marker) then
        marker_next := r.marker;
      else
        undefine marker_next;
      endif;
      if !found & !isundefined(r.waited) & r.waited <= JOIN_LIMIT then
        reader[n].waited := r.waited + 1;
      endif;

      -- read this cycle's pair, with the lane's own checks first
      reading := r.state = RUN & !isundefined(r.pairs) & r.pairs < 2 * FRAME;
      failed := false;
      if reading then
        read_entry := r.head;
        read_half := r.pairs % 2;
        slot_read := WHOLE_READ = 0 | read_half = 0;
        if slot_read & (ahead(r.visible, read_entry) = 0 | ahead(r.visible, read_entry) > OCCUPANCY) then
          failed := true;
        else
          if slot_read then
            assert !isundefined(writer[n].ring[read_entry % RING]) "read of an entry never written";
            assert writer[n].ring[read_entry % RING] = read_entry "read of an overwritten or unwritten entry";
            assert !(wrote & writer[n].index % RING = read_entry % RING) "read of a slot while it is written";
          endif;
          valid[n] := true;
          index[n] := read_entry;
          half[n] := read_half;

          -- check this lane's own sample order
          if r.pairs = 0 then
            assert read_entry % FRAME = 0 "frame starts off the marker";
          endif;
          if !isundefined(r.last_index) then
            if read_half = 1 then
              assert read_entry = r.last_index & r.last_half = 0 "second pair out of order";
            elsif r.pairs > 0 | (r.last_half = 1 & wrap(r.last_index + 1) % FRAME = 0) then
              assert read_entry = wrap(r.last_index + 1) & r.last_half = 1 "entry out of order";
            else
              assert wrap(read_entry - r.last_index) >= 1 & wrap(read_entry - r.last_index) <= FRAME "frame start behind the last read";
            endif;
          endif;
          reader[n].last_index := read_entry;
          reader[n].last_half := read_half;

          reader[n].pairs := r.pairs + 1;
          if read_half = 1 & r.pairs < 2 * FRAME - 1 then
            reader[n].head := wrap(read_entry + 1);
          endif;
        endif;
      endif;

      -- take frame_tick, which a failed read overrides
      if failed then
        if STRICT = 1 then
          error "align_err at legal skew";
        endif;
        reader[n].state := SEARCH;
        undefine reader[n].head;
        undefine reader[n].pairs;
        undefine reader[n].last_index;
        undefine reader[n].last_half;
      elsif tick & (r.state = WAIT | r.state = RUN) then
        join := true;
        if r.state = WAIT & WAIT_JOIN = 1 & JOIN_LIMIT > 0 then
          join := !found & r.waited + 1 <= JOIN_LIMIT;
          if !join & !found then
            skipped_early := true;
          endif;
        elsif r.state = WAIT & WAIT_JOIN = 1 then
          join := !found & !isundefined(r.marker) & ahead(r.visible, r.marker) >= 1 & ahead(r.visible, r.marker) <= 7;
        endif;
        if r.state = WAIT & WAIT_JOIN = 1 then
          if !join then
            skipped := true;
            if found then
              skipped_at_zero := true;
            endif;
          endif;
        endif;
        if join then
          if r.state = RUN then
            frame_end := r.pairs = 2 * FRAME | (reading & r.pairs = 2 * FRAME - 1);
            if frame_end then
              if marker_next % 16 != wrap(r.head + 1) % 16 & STRICT = 1 then
                error "align_err at legal skew";
              endif;
            else
              if !top.moved then
                error "tick inside a frame without re-placement";
              endif;
              abandoned := true;
            endif;
          elsif n = 1 & before[0] = RUN then
            rejoined := true;
          endif;
          reader[n].state := RUN;
          reader[n].head := marker_next;
          reader[n].pairs := 0;
        endif;
      elsif r.state = SEARCH & found then
        reader[n].state := WAIT;
      endif;
      if JOIN_LIMIT = 0 | reader[n].state != WAIT then
        undefine reader[n].waited;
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
            reader[n].count := wrap(w.index + 1);
            reader[n].visible := wrap(w.index + 1);
          endif;
        else
          writer[n].release := w.release - 1;
        endif;
      endif;
      writer[n].index := wrap(w.index + 1);

      -- move the phase of the next slot by one step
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
  skew_at_limit := skew = SKEW_LIMIT | skew = -SKEW_LIMIT;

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
        top.placed[event - 2] := false;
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

  -- reach every case the configuration allows
  cover "tick moved later" moved_later;
  cover "skew at the legal limit" skew_at_limit;
  cover "tick re-placed earlier" DRIFT = 0 | PULL_IN = 1 | replaced;
  cover "frame abandoned" DRIFT = 0 | abandoned;
  cover "tick pulled in before the guard limit" DRIFT = 0 | PULL_IN = 0 | pulled;
  cover "lane rejoins a running tick" RESETS = 0 | rejoined;
  cover "lane in WAIT skips a tick" RESETS = 0 | WAIT_JOIN = 0 | skipped;
  cover "lane in WAIT skips a tick at margin 0" RESETS = 0 | WAIT_JOIN = 0 | skipped_at_zero;
  cover "tick moved later by four cycles for a rejoining lane" RESETS = 0 | WAIT_JOIN = 0 | moved_four;
  cover "lane in WAIT skips a tick above the join limit" RESETS = 0 | JOIN_LIMIT = 0 | skipped_early;
  cover "waiting lane pulls the tick in" RESETS = 0 | DRIFT_HELD = 0 | WAIT_PULL_IN = 0 | wait_pulled;
  cover "waiting lane's report taken for the next tick" RESETS = 0 | DRIFT_HELD = 0 | WAIT_SPLIT = 0 | early_pulled;
end;
end;
