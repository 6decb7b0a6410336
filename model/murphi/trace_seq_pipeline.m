-- Trace sequencer update pipeline, cycle by cycle

const
  LANES : 6;
  N : 3;
  DEPTH : 6;
  FEED_STAGE : 4;
  WORDS : N / 2 + 1;
  SLOTS : 2 * WORDS;
  LAST_WORD : (N + 1) / 2;
  AXES : (LANES = 3) ? 2 : 1;
  STEP : (LANES = 12) ? 2 : 1;
  GROUP_A : (LANES = 3) ? 12 : 6;
  GROUP_B : 32;
  GROUP_C : (LANES = 12) ? 32 : 31;
  PASSES : (LANES = 3) ? 2 : 1;
  LOAD_WORDS : 13;

type
  phase_t : enum {P_LOAD, P_A, P_B, P_C, P_D, P_DONE};
  value_t : enum {OLD, ERR_SAMPLE, FEED, W, V, FNEW};
  kind_t : enum {K_ERR, K_FF};
  axis_t : 0..AXES - 1;
  slot_t : 0..SLOTS - 1;
  sample_t : -20..SLOTS + 36;
  word_t : -10..WORDS + 18;
  group_t : 0..SLOTS + 1;
  snap_t : record
    word : word_t;
    lo : value_t;
    hi : value_t;
  end;
  token_t : record
    valid : boolean;
    phase : phase_t;
    sub : 0..1;
    n : group_t;
    t : 0..31;
    win_read : boolean;
    win : array [axis_t] of snap_t;
    f_read : boolean;
    f : array [axis_t] of snap_t;
  end;
  owner_t : enum {C0_NONE, C0_SERVO, C0_SPI, C0_UPDATE};
  c0_read_t : record
    owner : owner_t;
    addr : 0..255;
  end;
  prev_t : record
    sample : sample_t;
    value : value_t;
  end;

var
  mem : array [axis_t] of array [kind_t] of array [slot_t] of value_t;
  dout : array [axis_t] of array [kind_t] of snap_t;
  prev : prev_t;
  pipe : array [1..DEPTH] of token_t;
  phase : phase_t;
  sub : 0..1;
  n : group_t;
  t : 0..31;
  draining : boolean;
  write_count : group_t;
  cur_valid : boolean;
  cur_word : 0..255;
  next_valid : boolean;
  next_word : 0..255;
  slot : 0..2;
  prefetch_addr : 0..255;
  load_issued : 0..LOAD_WORDS;
  load_done : 0..LOAD_WORDS;
  c0_pipe : array [1..3] of c0_read_t;
  spi : 0..4;

-- Index functions

function floor_half(x : sample_t) : word_t;
begin
  if x >= 0 then
    return x / 2;
  else
    return -((1 - x) / 2);
  endif;
end;

function group_size(p : phase_t) : 0..32;
begin
  switch p
  case P_A: return GROUP_A;
  case P_B: return GROUP_B;
  case P_C: return GROUP_C;
  else return 1;
  endswitch;
end;

function window_sample(p : phase_t; g : group_t; k : 0..31) : sample_t;
begin
  if p = P_C & LANES != 12 then
    return g - 15 + k;
  else
    return g - 16 + k;
  endif;
end;

function in_scan(s : sample_t) : boolean;
begin
  return s >= 0 & s < N;
end;

function half_value(w : snap_t; s : sample_t) : value_t;
begin
  if s % 2 = 0 then
    return w.lo;
  else
    return w.hi;
  endif;
end;

function load_addr(i : 0..LOAD_WORDS) : 0..255;
begin
  if i < 12 then
    return 160 + i;
  else
    return 138;
  endif;
end;

function window_kind(p : phase_t) : kind_t;
begin
  if p = P_C then
    return K_FF;
  else
    return K_ERR;
  endif;
end;

function window_value(p : phase_t) : value_t;
begin
  if p = P_C then
    return V;
  else
    return W;
  endif;
end;

-- Tap source of a token: 0 FIFO, 1 held word 138, 2 zero

function tap_source(p : phase_t; k : 0..31) : 0..2;
begin
  if p = P_B then
    if k >= 30 then return 1; else return 0; endif;
  elsif LANES = 12 then
    if k = 0 then return 2; elsif k = 1 then return 1; else return 0; endif;
  else
    if k = 0 then return 1; else return 0; endif;
  endif;
end;

function tap_index(p : phase_t; k : 0..31) : 0..63;
begin
  if p = P_B then
    return k;
  elsif LANES = 12 then
    return 31 + k;
  else
    return 32 + k;
  endif;
end;

function read_word(a : axis_t; k : kind_t; w : word_t) : snap_t;
var r : snap_t;
begin
  r.word := w;
  if w >= 0 & w < WORDS then
    r.lo := mem[a][k][2 * w];
    r.hi := mem[a][k][2 * w + 1];
  else
    r.lo := OLD;
    r.hi := OLD;
  endif;
  return r;
end;

function pipe_empty() : boolean;
begin
  for i : 1..DEPTH do
    if pipe[i].valid then return false; endif;
  endfor;
  for i : 1..3 do
    if c0_pipe[i].owner = C0_UPDATE then return false; endif;
  endfor;
  return true;
end;

-- Phase start

procedure start_phase(p : phase_t; pass : 0..1);
begin
  phase := p;
  sub := pass;
  n := 0;
  t := 0;
  draining := false;
  write_count := 0;
  cur_valid := false;
  undefine cur_word;
  next_valid := false;
  undefine next_word;
  slot := 0;
  undefine prev;
  if p = P_C then
    prefetch_addr := 139;
  else
    prefetch_addr := 128;
  endif;
end;

procedure next_phase();
begin
  switch phase
  case P_A:
    start_phase(P_B, 0);
  case P_B:
    if sub + 1 < PASSES then start_phase(P_B, sub + 1); else start_phase(P_C, 0); endif;
  case P_C:
    if sub + 1 < PASSES then start_phase(P_C, sub + 1); else start_phase(P_D, 0); endif;
  case P_D:
    phase := P_DONE;
  else
    error "phase change from an unexpected phase";
  endswitch;
end;

-- Write one sample of a trace

procedure write_sample(a : axis_t; k : kind_t; s : sample_t; v : value_t);
begin
  assert s >= 0 & s < N "write outside the scan";
  mem[a][k][s] := v;
end;

-- One clock cycle

procedure clock(servo_req : boolean; spi_req : boolean);
var
  access : array [axis_t] of array [kind_t] of 0..3;
  arrive : c0_read_t;
  grant : c0_read_t;
  tok : token_t;
  issue : boolean;
  pop : boolean;
  occupancy : 0..6;
  s : sample_t;
  a : axis_t;
  k : kind_t;
  w : word_t;
  expect : value_t;
  target : axis_t;
  size : 0..32;
  source : 0..2;
  tap : 0..63;
  drained : boolean;
begin
  drained := draining & pipe_empty();
  for i : axis_t do
    for j : kind_t do
      access[i][j] := 0;
    endfor;
  endfor;

  -- u_coef0 read lands
  arrive := c0_pipe[3];
  if spi = 3 then
    assert arrive.owner = C0_SPI "SPI read data not on c0_dout in its ack cycle";
  endif;

  -- trace reads land in the capture registers
  for i : axis_t do
    if pipe[3].win_read then
      dout[i][window_kind(pipe[3].phase)] := pipe[3].win[i];
    endif;
    if pipe[3].f_read then
      dout[i][K_FF] := pipe[3].f[i];
    endif;
  endfor;

  -- consume stage
  tok := pipe[3];
  if tok.valid then
    switch tok.phase
    case P_A:
      if tok.t = 0 then
        for i : axis_t do
          assert dout[i][K_ERR].word = floor_half(tok.n) "ring loads the wrong error word";
          if LANES = 12 then
            assert dout[i][K_ERR].lo = ERR_SAMPLE "ring 0 loads a stale error";
            if tok.n + 1 < N then
              assert dout[i][K_ERR].hi = ERR_SAMPLE "ring 1 loads a stale error";
            endif;
          else
            assert half_value(dout[i][K_ERR], tok.n) = ERR_SAMPLE "ring loads a stale error";
          endif;
        endfor;
      endif;
    case P_B, P_C:
      a := tok.sub;
      k := window_kind(tok.phase);
      expect := window_value(tok.phase);
      s := window_sample(tok.phase, tok.n, tok.t);
      if LANES = 12 then
        if in_scan(s) then
          if s % 2 = 0 then
            assert dout[a][k].word = floor_half(s) "even lane sees the wrong word";
            assert dout[a][k].lo = expect "even lane reads a stale sample";
          else
            assert prev.sample = s "even lane holds the wrong upper half";
            assert prev.value = expect "even lane holds a stale upper half";
          endif;
        endif;
        if in_scan(s + 1) then
          assert dout[a][k].word = floor_half(s + 1) "odd lane sees the wrong word";
          assert half_value(dout[a][k], s + 1) = expect "odd lane reads a stale sample";
        endif;
        prev.sample := 2 * dout[a][k].word + 1;
        prev.value := dout[a][k].hi;
      else
        if in_scan(s) then
          assert dout[a][k].word = floor_half(s) "lane sees the wrong word";
          assert half_value(dout[a][k], s) = expect "lane reads a stale sample";
        endif;
      endif;
    case P_D:
      for i : axis_t do
        assert dout[i][K_ERR].word = tok.n "copy reads the wrong word";
        assert dout[i][K_ERR].lo = FNEW "copy reads a stale lower half";
        if 2 * tok.n + 1 < N then
          assert dout[i][K_ERR].hi = FNEW "copy reads a stale upper half";
        endif;
        assert write_count = tok.n "copy write counter out of step";
        access[i][K_FF] := access[i][K_FF] + 1;
        write_sample(i, K_FF, 2 * tok.n, dout[i][K_ERR].lo);
        if 2 * tok.n + 1 < N then
          write_sample(i, K_FF, 2 * tok.n + 1, dout[i][K_ERR].hi);
        endif;
      endfor;
      write_count := write_count + 1;
    else
      error "unexpected token at the consume stage";
    endswitch;
  endif;

  -- multiply stage: phase B takes f, from which the sum starts
  tok := pipe[FEED_STAGE];
  if tok.valid & tok.phase = P_B & tok.t = 0 then
    a := tok.sub;
    assert dout[a][K_FF].word = floor_half(tok.n) "f word gone from ff_dout";
    if LANES = 12 then
      assert dout[a][K_FF].lo = FEED "f of the even sample is stale";
      if tok.n + 1 < N then
        assert dout[a][K_FF].hi = FEED "f of the odd sample is stale";
      endif;
    else
      assert half_value(dout[a][K_FF], tok.n) = FEED "f is stale";
    endif;
  endif;

  -- write-back stage
  tok := pipe[DEPTH];
  if tok.valid & tok.phase != P_D then
    size := group_size(tok.phase);
    if tok.phase = P_A & tok.t % 6 = 5 then
      if LANES = 3 then target := tok.t / 6; else target := 0; endif;
      assert write_count = tok.n "w write counter out of step";
      access[target][K_ERR] := access[target][K_ERR] + 1;
      write_sample(target, K_ERR, tok.n, W);
      if LANES = 12 & tok.n + 1 < N then
        write_sample(target, K_ERR, tok.n + 1, W);
      endif;
      if LANES != 3 | tok.t = 11 then
        write_count := write_count + STEP;
      endif;
    elsif tok.phase = P_B & tok.t = size - 1 then
      a := tok.sub;
      assert write_count = tok.n "v write counter out of step";
      access[a][K_FF] := access[a][K_FF] + 1;
      write_sample(a, K_FF, tok.n, V);
      if LANES = 12 & tok.n + 1 < N then
        write_sample(a, K_FF, tok.n + 1, V);
      endif;
      write_count := write_count + STEP;
    elsif tok.phase = P_C & tok.t = size - 1 then
      a := tok.sub;
      assert write_count = tok.n "f' write counter out of step";
      access[a][K_ERR] := access[a][K_ERR] + 1;
      write_sample(a, K_ERR, tok.n, FNEW);
      if LANES = 12 & tok.n + 1 < N then
        write_sample(a, K_ERR, tok.n + 1, FNEW);
      endif;
      write_count := write_count + STEP;
    endif;
  endif;

  -- issue stage
  issue := false;
  source := 0;
  pop := false;
  undefine tok;
  tok.valid := false;
  tok.win_read := false;
  tok.f_read := false;
  if (phase = P_A | phase = P_B | phase = P_C | phase = P_D) & !draining then
    size := group_size(phase);
    issue := true;
    if phase = P_B | phase = P_C then
      source := tap_source(phase, t);
      if source = 0 then
        issue := cur_valid;
        if issue then
          tap := tap_index(phase, t);
          assert cur_word = 128 + tap / 3 "tap word out of order";
          assert slot = tap % 3 "tap slot out of order";
          pop := slot = 2;
        endif;
      endif;
    endif;
    if issue then
      tok.valid := true;
      tok.phase := phase;
      tok.sub := sub;
      tok.n := n;
      tok.t := t;
      tok.win_read := false;
      tok.f_read := false;
      switch phase
      case P_A:
        if t = 0 & n % 2 = 0 then
          tok.win_read := true;
          for i : axis_t do
            tok.win[i] := read_word(i, K_ERR, floor_half(n));
            access[i][K_ERR] := access[i][K_ERR] + 1;
          endfor;
        endif;
      case P_B, P_C:
        s := window_sample(phase, n, t);
        k := window_kind(phase);
        if LANES = 12 then
          tok.win_read := t = 0 | s % 2 != 0;
          w := floor_half(s + 1);
        else
          tok.win_read := t = 0 | s % 2 = 0;
          w := floor_half(s);
        endif;
        if tok.win_read then
          tok.win[sub] := read_word(sub, k, w);
          access[sub][k] := access[sub][k] + 1;
        endif;
        -- f of the next group, on every axis
        if phase = P_B & t = 30 then
          tok.f_read := true;
          for i : axis_t do
            tok.f[i] := read_word(i, K_FF, floor_half(n + STEP));
            access[i][K_FF] := access[i][K_FF] + 1;
          endfor;
        endif;
      case P_D:
        tok.win_read := true;
        for i : axis_t do
          tok.win[i] := read_word(i, K_ERR, n);
          access[i][K_ERR] := access[i][K_ERR] + 1;
        endfor;
      endswitch;
      if source = 0 & (phase = P_B | phase = P_C) then
        if slot = 2 then slot := 0; else slot := slot + 1; endif;
      endif;
      if t + 1 = size then
        t := 0;
        if phase = P_D then
          n := n + 1;
          draining := n >= LAST_WORD;
        else
          n := n + STEP;
          draining := n >= N;
        endif;
      else
        t := t + 1;
      endif;
    endif;
  endif;

  -- f of group 0 while the pipeline is empty before phase B
  if drained & (phase = P_A | (phase = P_B & sub + 1 < PASSES)) then
    tok.f_read := true;
    for i : axis_t do
      tok.f[i] := read_word(i, K_FF, 0);
      access[i][K_FF] := access[i][K_FF] + 1;
    endfor;
  endif;

  -- u_coef0 arbitration: servo, then SPI, then update
  grant.owner := C0_NONE;
  grant.addr := 0;
  occupancy := 0;
  if cur_valid then occupancy := occupancy + 1; endif;
  if next_valid then occupancy := occupancy + 1; endif;
  for i : 1..3 do
    if c0_pipe[i].owner = C0_UPDATE then occupancy := occupancy + 1; endif;
  endfor;
  if servo_req then
    grant.owner := C0_SERVO;
  elsif spi = 0 & spi_req then
    grant.owner := C0_SPI;
    spi := 1;
  elsif phase = P_LOAD & load_issued < LOAD_WORDS then
    grant.owner := C0_UPDATE;
    grant.addr := load_addr(load_issued);
    load_issued := load_issued + 1;
  elsif (phase = P_B | phase = P_C) & !draining & occupancy - (pop ? 1 : 0) < 2 then
    grant.owner := C0_UPDATE;
    grant.addr := prefetch_addr;
    if phase = P_B then
      if prefetch_addr = 137 then prefetch_addr := 128; else prefetch_addr := prefetch_addr + 1; endif;
    else
      if prefetch_addr = 148 then prefetch_addr := 139; else prefetch_addr := prefetch_addr + 1; endif;
    endif;
  endif;
  if spi = 3 then
    spi := 4;
  elsif spi = 4 then
    spi := 0;
  elsif spi > 0 & grant.owner != C0_SPI then
    spi := spi + 1;
  endif;

  -- one access per macro and cycle
  for i : axis_t do
    for j : kind_t do
      assert access[i][j] <= 1 "two accesses on one trace macro in one cycle";
    endfor;
  endfor;

  -- tap words and coefficient loads land
  if arrive.owner = C0_UPDATE then
    if phase = P_LOAD then
      assert arrive.addr = load_addr(load_done) "coefficient load out of order";
      load_done := load_done + 1;
    else
      assert phase = P_B | phase = P_C "tap word lands outside phases B and C";
    endif;
  endif;
  if phase = P_B | phase = P_C then
    if pop then
      if next_valid then
        cur_word := next_word;
        cur_valid := true;
        if arrive.owner = C0_UPDATE then
          next_word := arrive.addr;
        else
          next_valid := false;
          undefine next_word;
        endif;
      elsif arrive.owner = C0_UPDATE then
        cur_word := arrive.addr;
      else
        cur_valid := false;
        undefine cur_word;
      endif;
    elsif arrive.owner = C0_UPDATE then
      if !cur_valid then
        cur_valid := true;
        cur_word := arrive.addr;
      else
        assert !next_valid "tap buffer overrun";
        next_valid := true;
        next_word := arrive.addr;
      endif;
    endif;
  endif;

  -- advance pipelines
  for i := DEPTH to 2 by -1 do
    pipe[i] := pipe[i - 1];
  endfor;
  pipe[1] := tok;
  c0_pipe[3] := c0_pipe[2];
  c0_pipe[2] := c0_pipe[1];
  c0_pipe[1] := grant;

  -- phase changes
  if phase = P_LOAD & load_done = LOAD_WORDS then
    start_phase(P_A, 0);
  elsif drained then
    next_phase();
  endif;
end;

ruleset servo_req : boolean; spi_req : boolean do
  rule "clock"
    phase != P_DONE
  ==>
  begin
    clock(servo_req, spi_req);
  end;
endruleset;

rule "update finished"
  phase = P_DONE
==>
begin
end;

startstate
begin
  for a : axis_t do
    for s : slot_t do
      if s < N then
        mem[a][K_ERR][s] := ERR_SAMPLE;
        mem[a][K_FF][s] := FEED;
      else
        mem[a][K_ERR][s] := OLD;
        mem[a][K_FF][s] := OLD;
      endif;
    endfor;
    for k : kind_t do
      undefine dout[a][k];
    endfor;
  endfor;
  undefine prev;
  for i : 1..DEPTH do
    undefine pipe[i];
    pipe[i].valid := false;
    pipe[i].win_read := false;
    pipe[i].f_read := false;
  endfor;
  phase := P_LOAD;
  sub := 0;
  n := 0;
  t := 0;
  draining := false;
  write_count := 0;
  cur_valid := false;
  undefine cur_word;
  next_valid := false;
  undefine next_word;
  slot := 0;
  prefetch_addr := 128;
  load_issued := 0;
  load_done := 0;
  for i : 1..3 do
    c0_pipe[i].owner := C0_NONE;
    c0_pipe[i].addr := 0;
  endfor;
  spi := 0;
end;

-- Results

invariant "traces hold f' on samples 0 to N-1 and keep the rest"
  phase = P_DONE ->
    forall a : axis_t do
      forall s : slot_t do
        (s < N -> mem[a][K_FF][s] = FNEW & mem[a][K_ERR][s] = FNEW) &
        (s >= N -> mem[a][K_FF][s] = OLD & mem[a][K_ERR][s] = OLD)
      endforall
    endforall;

liveness "update completes"
  phase = P_DONE;
