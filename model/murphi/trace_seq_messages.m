-- Trace sequencer messages: scans, update phases, SPI and MBIST on the traces

const
  MAX_LENGTH : 3;
  SLOTS : 4;
  -- design rules, each cleared by run.sh once to show what it prevents
  FRAME_FLAG : true;
  SPI_BEFORE_LOAD : true;
  BIST_DROPS_SPI : true;

type
  scan_t : enum {S_IDLE, S_ARMED, S_RUNNING, S_UPDATE};
  update_t : enum {U_LOAD, U_A, U_B, U_C, U_D};
  frame_t : enum {F_NONE, F_OPEN, F_GOOD, F_BAD};
  value_t : enum {OLD, ERR_SAMPLE, FEED, W, V, FNEW};
  holder_t : enum {H_NONE, H_SCAN, H_UPDATE, H_SPI, H_MBIST};
  request_t : enum {R_NONE, R_TAPS, R_COEF, R_TRACE};
  slot_t : 0..SLOTS - 1;
  length_t : 1..MAX_LENGTH;
  count_t : 0..MAX_LENGTH;
  applied_t : -1..MAX_LENGTH;

var
  -- environment
  halt : boolean;
  learn_en : boolean;
  frame : frame_t;
  err_valid : boolean;
  mbist : boolean;
  spi : request_t;
  spi_issued : boolean;
  taps : 0..1;

  -- sequencer
  scan : scan_t;
  update : update_t;
  length : length_t;
  count : count_t;
  frame_in_scan : boolean;
  record_pending : boolean;
  applied : applied_t;
  update_taps : 0..1;
  holder : holder_t;

  -- traces
  err_mem : array [slot_t] of value_t;
  ff_mem : array [slot_t] of value_t;
  err_before : array [slot_t] of value_t;

-- Scan end without update

procedure end_scan();
begin
  scan := S_IDLE;
  record_pending := false;
  frame_in_scan := false;
  undefine length;
  count := 0;
  holder := H_NONE;
end;

-- Record one sample

procedure record_sample();
begin
  assert holder = H_SCAN "error record while the scan does not hold the traces";
  assert scan = S_ARMED | scan = S_RUNNING "error record outside a scan";
  assert applied = count "sample recorded without its own feedforward";
  err_mem[count] := ERR_SAMPLE;
  count := count + 1;
  record_pending := false;
  scan := S_RUNNING;
  if count = length then
    frame_in_scan := false;
    if learn_en then
      scan := S_UPDATE;
      update := U_LOAD;
      holder := H_UPDATE;
      for s : slot_t do
        err_before[s] := err_mem[s];
      endfor;
    else
      scan := S_IDLE;
      holder := H_NONE;
      undefine length;
      count := 0;
    endif;
  endif;
end;

-- Link and servo

rule "frame_start"
  frame != F_OPEN & !(frame = F_GOOD & !err_valid) & !halt & !mbist
==>
begin
  assert !record_pending "frame starts while the previous record waits";
  frame := F_OPEN;
  err_valid := false;
  switch scan
  case S_ARMED, S_RUNNING:
    assert holder = H_SCAN "feedforward read while the scan does not hold the traces";
    assert ff_mem[count] = FEED "feedforward read returns a stale sample";
    frame_in_scan := true;
    applied := count;
  case S_IDLE, S_UPDATE:
    frame_in_scan := false;
    applied := -1;
  endswitch;
end;

rule "err_valid"
  frame != F_NONE & !err_valid
==>
begin
  err_valid := true;
  if record_pending then
    record_sample();
  endif;
end;

rule "frame_good"
  frame = F_OPEN
==>
begin
  frame := F_GOOD;
  switch scan
  case S_ARMED, S_RUNNING:
    if frame_in_scan | !FRAME_FLAG then
      record_pending := true;
      if err_valid then
        record_sample();
      endif;
    endif;
  case S_IDLE, S_UPDATE:
  endswitch;
end;

rule "frame_bad"
  frame = F_OPEN
==>
begin
  frame := F_BAD;
  switch scan
  case S_RUNNING:
    end_scan();
  case S_ARMED, S_IDLE, S_UPDATE:
  endswitch;
end;

rule "frame_drop without frame_start"
  frame != F_OPEN
==>
begin
  switch scan
  case S_RUNNING:
    end_scan();
  case S_ARMED, S_IDLE, S_UPDATE:
  endswitch;
end;

-- Control register writes

rule "halt set"
  !halt
==>
begin
  halt := true;
  switch scan
  case S_ARMED, S_RUNNING:
    end_scan();
  case S_IDLE, S_UPDATE:
  endswitch;
end;

rule "halt cleared"
  halt & !mbist
==>
begin
  halt := false;
end;

rule "learn_en toggled"
  true
==>
begin
  learn_en := !learn_en;
end;

ruleset new_length : length_t do
  rule "scan_arm"
    scan = S_IDLE & spi = R_NONE & !mbist
  ==>
  begin
    if !halt then
      assert holder = H_NONE "scan armed while the traces are held";
      scan := S_ARMED;
      length := new_length;
      count := 0;
      record_pending := false;
      holder := H_SCAN;
    endif;
  end;
endruleset;

-- SPI memory requests after the refusal rules

ruleset kind : request_t do
  rule "mem_req"
    kind != R_NONE & spi = R_NONE & !mbist &
    (kind != R_TRACE | scan = S_IDLE) &
    (kind != R_TAPS | scan != S_UPDATE)
  ==>
  begin
    spi := kind;
    spi_issued := false;
    if kind = R_TRACE then
      assert holder = H_NONE "SPI trace access while the traces are held";
      holder := H_SPI;
    endif;
  end;
endruleset;

rule "SPI access issued"
  spi != R_NONE & !spi_issued & (!mbist | !BIST_DROPS_SPI)
==>
begin
  spi_issued := true;
  if spi = R_TRACE then
    assert holder = H_SPI "SPI trace access without holding the traces";
  endif;
  if spi = R_TAPS then
    taps := 1 - taps;
  endif;
end;

rule "mem_ack"
  spi != R_NONE & spi_issued
==>
begin
  if spi = R_TRACE & holder = H_SPI then
    holder := H_NONE;
  endif;
  spi := R_NONE;
end;

-- MBIST

rule "mbist start"
  !mbist & halt & scan = S_IDLE
==>
begin
  if spi = R_TRACE & !BIST_DROPS_SPI then
    assert holder = H_NONE "MBIST starts while an SPI trace access is under way";
  endif;
  if spi != R_NONE & !spi_issued & BIST_DROPS_SPI then
    spi_issued := true;
  endif;
  mbist := true;
  holder := H_MBIST;
  for s : slot_t do
    err_mem[s] := OLD;
    ff_mem[s] := FEED;
  endfor;
end;

rule "mbist end"
  mbist
==>
begin
  mbist := false;
  holder := H_NONE;
end;

-- Update phases

rule "update step"
  scan = S_UPDATE & (update != U_LOAD | spi != R_TAPS | !SPI_BEFORE_LOAD)
==>
begin
  assert holder = H_UPDATE "update step without holding the traces";
  switch update
  case U_LOAD:
    update_taps := taps;
    update := U_A;
  case U_A:
    for s : slot_t do
      if s < length then
        assert err_mem[s] = ERR_SAMPLE "phase A reads a stale error";
        err_mem[s] := W;
      endif;
    endfor;
    update := U_B;
  case U_B:
    assert taps = update_taps "taps changed under the update";
    for s : slot_t do
      if s < length then
        assert err_mem[s] = W & ff_mem[s] = FEED "phase B reads stale data";
        ff_mem[s] := V;
      endif;
    endfor;
    update := U_C;
  case U_C:
    assert taps = update_taps "taps changed under the update";
    for s : slot_t do
      if s < length then
        assert ff_mem[s] = V "phase C reads a stale v";
        err_mem[s] := FNEW;
      endif;
    endfor;
    update := U_D;
  case U_D:
    for s : slot_t do
      if s < length then
        assert err_mem[s] = FNEW "copy-back reads a stale f'";
        ff_mem[s] := FEED;
        err_mem[s] := OLD;
      else
        assert err_mem[s] = err_before[s] "update touched an error sample past the scan";
        assert ff_mem[s] = FEED "update touched a feedforward sample past the scan";
      endif;
    endfor;
    scan := S_IDLE;
    holder := H_NONE;
    undefine update;
    undefine length;
    undefine update_taps;
    count := 0;
    for s : slot_t do
      undefine err_before[s];
    endfor;
  endswitch;
end;

startstate
begin
  halt := true;
  learn_en := false;
  frame := F_NONE;
  err_valid := false;
  mbist := false;
  spi := R_NONE;
  spi_issued := false;
  taps := 0;
  scan := S_IDLE;
  undefine update;
  undefine length;
  count := 0;
  frame_in_scan := false;
  record_pending := false;
  applied := -1;
  undefine update_taps;
  holder := H_NONE;
  for s : slot_t do
    err_mem[s] := OLD;
    ff_mem[s] := FEED;
    undefine err_before[s];
  endfor;
end;

-- Ownership

invariant "one holder of the traces"
  (scan = S_ARMED | scan = S_RUNNING -> holder = H_SCAN) &
  (scan = S_UPDATE -> holder = H_UPDATE) &
  (mbist -> holder = H_MBIST) &
  (holder = H_SPI -> spi = R_TRACE);

liveness "every update ends"
  scan != S_UPDATE;

liveness "every SPI request is answered"
  spi = R_NONE;
