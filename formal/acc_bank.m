-- Accumulator bank pipeline

const
  LANES: 2;
  WINDOWS: 2;
  BINS: 1;
  PER_WINDOW: LANES * BINS;
  WORDS: WINDOWS * PER_WINDOW;
  MOD: 8;
  WIN_CYCLES: 5;
  IDLE_MAX: 3;
  OPEN_LIMIT: 32;
  WINDOW_AT_READ: 1;
  FIRST_READ_DELAY: 0;
  CLOSE_HOLD_MAX: 3;

type
  lane_t: 0..LANES-1;
  window_t: 0..WINDOWS-1;
  bin_t: 0..BINS-1;
  address_t: 0..WORDS-1;
  value_t: 0..MOD-1;
  kind_t: enum { NONE, FEED, DRAIN };

  word_t: record
    count: value_t;
    sum: value_t;
  end;

  feed_t: record
    valid: boolean;
    value: value_t;
    bin: bin_t;
    window: window_t;
  end;

  -- word read in the previous cycle, on its way to the write port
  stage_t: record
    kind: kind_t;
    address: address_t;
    value: value_t;
    data: word_t;
  end;

  write_t: record
    valid: boolean;
    address: address_t;
    data: word_t;
  end;

var
  mem: array[address_t] of word_t;
  expect: array[address_t] of word_t;
  clearing: 0..WORDS;
  slot: 0..LANES-1;
  feed: array[lane_t] of feed_t;
  stage: stage_t;
  last: write_t;
  window: window_t;
  timer: 0..WIN_CYCLES+1;
  open_age: 0..OPEN_LIMIT;
  draining: boolean;
  next: 0..PER_WINDOW;
  idle: 0..IDLE_MAX;
  delay: 0..FIRST_READ_DELAY;
  held: 0..CLOSE_HOLD_MAX;

function address(w: window_t; n: lane_t; b: bin_t): address_t;
begin
  return (w * LANES + n) * BINS + b;
end;

function add(a: word_t; v: value_t): word_t;
var r: word_t;
begin
  r.count := (a.count + 1) % MOD;
  r.sum := (a.sum + v) % MOD;
  return r;
end;

function zero(): word_t;
var r: word_t;
begin
  r.count := 0;
  r.sum := 0;
  return r;
end;

startstate
begin
  undefine mem;
  for a: address_t do
    expect[a] := zero();
  endfor;
  clearing := 0;
  slot := 0;
  for n: lane_t do
    feed[n].valid := false;
    undefine feed[n].value;
    undefine feed[n].bin;
    undefine feed[n].window;
  endfor;
  undefine stage;
  stage.kind := NONE;
  last.valid := false;
  undefine last.address;
  undefine last.data;
  window := 0;
  timer := WIN_CYCLES;
  open_age := 0;
  draining := false;
  undefine next;
  undefine idle;
  undefine delay;
  held := 0;
end;

-- arrive: feed valid per lane, value: sample sign, bin: bank word, go: engine reads the next drain word
-- (the first one follows the swap without a choice), longer: next window one cycle longer,
-- hold: the swap waits for the lanes to copy the last apply
ruleset arrive0: boolean; arrive1: boolean; value0: 0..1; value1: 0..1; bin0: bin_t; bin1: bin_t; go: boolean; longer: boolean; hold: boolean do
rule "core cycle"
  (slot = 0 | (!arrive0 & !arrive1 & value0 = 0 & value1 = 0))
  & (arrive0 | (value0 = 0 & bin0 = 0)) & (arrive1 | (value1 = 0 & bin1 = 0))
  & (slot = 0 | (bin0 = 0 & bin1 = 0))
  & (draining | !go)
  & (!longer | timer <= 1)
  & (!hold | (timer <= 1 & !draining & held < CLOSE_HOLD_MAX))
==>
var
  data: word_t;
  written: write_t;
  read_kind: kind_t;
  read_address: address_t;
  read_value: value_t;
  n: lane_t;
  w: window_t;
begin
  -- write port: finish the word read last cycle
  written.valid := false;
  if clearing < WORDS then
    written.valid := true;
    written.address := clearing;
    written.data := zero();
    clearing := clearing + 1;
  elsif stage.kind != NONE then
    -- take the word written last cycle through the bypass
    if last.valid & last.address = stage.address then
      data := last.data;
      if stage.kind = DRAIN then
        cover "drain read through the bypass" true;
      endif;
    else
      assert !isundefined(stage.data.count) "macro read of a word written in the same cycle";
      data := stage.data;
    endif;
    written.valid := true;
    written.address := stage.address;
    if stage.kind = FEED then
      written.data := add(data, stage.value);
    else
      assert data = expect[stage.address] "drained word differs from the sum of its fed samples";
      expect[stage.address] := zero();
      written.data := zero();
    endif;
  endif;

  -- read port: the drain has priority, a feed word without the port is dropped
  read_kind := NONE;
  if clearing = WORDS then
    n := (slot + LANES - 1) % LANES;
    if draining & delay = 0 & (go | idle = IDLE_MAX) then
      read_kind := DRAIN;
      read_address := (window + 1) % WINDOWS * PER_WINDOW + next;
      if feed[n].valid then
        cover "feed word dropped for the drain" true;
      endif;
    elsif feed[n].valid then
      read_kind := FEED;
      if WINDOW_AT_READ = 1 then
        w := window;
      else
        w := feed[n].window;
      endif;
      read_address := address(w, n, feed[n].bin);
      read_value := feed[n].value;
      assert !(draining & w != window) "feed word reaches the window under drain";
      expect[read_address] := add(expect[read_address], read_value);
    endif;
  endif;

  -- capture the macro read before this cycle's write lands
  undefine stage;
  stage.kind := read_kind;
  if read_kind != NONE then
    stage.address := read_address;
    if read_kind = FEED then
      stage.value := read_value;
    endif;
    if !(written.valid & written.address = read_address) then
      stage.data := mem[read_address];
    endif;
  endif;
  if written.valid then
    mem[written.address] := written.data;
  endif;
  last := written;
  if !written.valid then
    undefine last.address;
    undefine last.data;
  endif;

  -- step the drain
  if read_kind = DRAIN then
    idle := 0;
    next := next + 1;
    if next = PER_WINDOW then
      draining := false;
      undefine next;
      undefine idle;
      undefine delay;
    endif;
  elsif draining & delay > 0 then
    delay := delay - 1;
  elsif draining then
    cover "drain idles between reads" true;
    idle := idle + 1;
  endif;

  -- close the window when its time is up and the last drain is done
  if clearing = WORDS then
    if timer > 0 then
      timer := timer - 1;
    endif;
    if timer = 0 & !draining & stage.kind != DRAIN & hold then
      cover "swap held for the copy of the last apply" true;
      held := held + 1;
    elsif timer = 0 & !draining & stage.kind != DRAIN then
      held := 0;
      window := (window + 1) % WINDOWS;
      for k: 0..PER_WINDOW-1 do
        assert mem[window * PER_WINDOW + k] = zero() & expect[window * PER_WINDOW + k] = zero() "window opens with words not cleared";
      endfor;
      timer := WIN_CYCLES;
      if longer then
        timer := WIN_CYCLES + 1;
      endif;
      open_age := 0;
      draining := true;
      next := 0;
      idle := IDLE_MAX;
      delay := FIRST_READ_DELAY;
    elsif timer = 0 then
      cover "window held open for the drain" true;
    endif;
    assert open_age < OPEN_LIMIT "window never closes";
    open_age := open_age + 1;
  endif;

  -- register the lanes' feed words of a slot together
  if slot = 0 then
    for k: lane_t do
      feed[k].valid := false;
      undefine feed[k].value;
      undefine feed[k].bin;
      undefine feed[k].window;
    endfor;
    if clearing = WORDS then
      if arrive0 then
        feed[0].valid := true;
        feed[0].value := 2 * value0 + 1;
        feed[0].bin := bin0;
        feed[0].window := window;
      endif;
      if arrive1 then
        feed[1].valid := true;
        feed[1].value := 2 * value1 + 1;
        feed[1].bin := bin1;
        feed[1].window := window;
      endif;
    endif;
  endif;
  slot := (slot + 1) % LANES;
end;
end;
