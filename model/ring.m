const
  NSLOTS   : 4;               -- ring cut down from eight slots
  SEQ_MAX  : 2;               -- last field a capture run may start before it must restart
  RUN_MAX  : 7;               -- run labels in use at once, NSLOTS + writer + two messages
  FIFO_MAX : 2;

  -- Restart rule of the DONE message. The literal rule sets restart when the
  -- capture FIFO closed since the previous DONE. The latched rule takes it
  -- from the field itself, sampled at its START.
  RESTART_AT_START : true;

  -- The writer sends NEED on a far reset of its outgoing FIFO only. Setting
  -- this also reacts to the far reset of the incoming FIFO.
  NEED_ON_BOTH_FAR_RESETS : false;

  -- The manager takes a message only when its GRANT can be pushed at once.
  -- Clearing this lets it take one while the GRANT FIFO is closed, and the
  -- GRANT is then lost.
  STALL_FOR_ANSWER : true;

  -- A loss job finds the last job's fields by slot index, and takes a slot
  -- only while it still holds the same field (the ord check of the RTL).
  -- Clearing this takes any READY field at those indices.
  LOSS_SAME_FIELD : true;

  -- Liveness holds trivially while a domain reset is always one step away,
  -- so the liveness run may stop the memory and core resets for good at any
  -- point. Every state is then also checked in a copy where only the input
  -- and the protocol move. The run labels only serve the pairing check and
  -- are dropped there.
  LIVENESS_RUN : true;
  GHOST_RUNS   : true;

type
  slot_t  : 0..NSLOTS-1;
  seq_t   : 0..SEQ_MAX;
  run_t   : 0..RUN_MAX;
  age_t   : 0..NSLOTS-1;
  count_t : 0..FIFO_MAX;

  kind_t : enum { NEED, DONE, GRANT };

  message_t : record
    kind    : kind_t;
    slot    : slot_t;
    seq     : seq_t;
    ok      : boolean;
    restart : boolean;
    run     : run_t;              -- ghost, capture run of the field
  end;

  -- Two-entry message FIFO of two clock domains. Either side's reset closes
  -- it and drops what it holds. It reopens as one step, and each side gets a
  -- far reset when the other side asked for the clear.
  fifo_t : record
    count   : count_t;
    entry   : array [0..FIFO_MAX-1] of message_t;
    open    : boolean;
    req_in  : boolean;            -- writing side asked for a clear
    req_out : boolean;            -- reading side asked for a clear
  end;

  slot_state_t : enum { FREE, WRITER, READY, HELD };

  entry_t : record
    state   : slot_state_t;
    seq     : seq_t;
    age     : age_t;              -- arrival order, 0 is the newest
    fresh   : boolean;            -- arrived after the last job's F0
    current : boolean;            -- field of the current epoch
    last    : boolean;            -- ghost, one of the fields of the last job
    run     : run_t;              -- ghost
  end;

  writer_state_t : enum { W_IDLE, W_FIELD, W_DRAIN };

var
  -- MESSAGE FIFOS
  up   : fifo_t;                  -- writer to manager
  down : fifo_t;                  -- manager to writer

  -- CAPTURE
  cap_seq      : 0..SEQ_MAX+1;
  cap_in_field : boolean;

  -- FIELD WRITER
  w_state           : writer_state_t;
  w_has_slot        : boolean;
  w_slot            : slot_t;
  w_seq             : seq_t;
  w_run             : run_t;
  w_ok              : boolean;
  w_restart         : boolean;    -- restart latched for the open field
  w_restart_pending : boolean;
  w_need            : boolean;
  w_waiting         : boolean;

  -- RING MANAGER AND JOB SEQUENCER
  table       : array [slot_t] of entry_t;
  job_running : boolean;
  job_started : boolean;          -- set by a job start, cleared by every other step

  -- Fields of the last job, kept while its F0 holds the same field
  last_valid : boolean;
  last_full  : boolean;
  last_f0    : slot_t;
  last_f1    : slot_t;
  last_f2    : slot_t;
  calm        : boolean;          -- memory and core resets have stopped

-- FIFO HELPERS

procedure fifo_clear(var f : fifo_t);
begin
  f.count := 0;
  for i : 0..FIFO_MAX-1 do undefine f.entry[i]; end;
end;

procedure fifo_push(var f : fifo_t; m : message_t);
begin
  assert f.open & f.count < FIFO_MAX "push into a closed or full FIFO";
  f.entry[f.count] := m;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f : fifo_t);
begin
  for i : 0..FIFO_MAX-2 do f.entry[i] := f.entry[i+1]; end;
  undefine f.entry[FIFO_MAX-1];
  f.count := f.count - 1;
end;

function fifo_room(f : fifo_t) : boolean;
begin
  return f.open & f.count < FIFO_MAX;
end;

-- ORDER HELPERS

function holds_field(s : slot_t) : boolean;
begin
  return table[s].state = READY | table[s].state = HELD;
end;

-- Renumber arrival ages to 0..k-1 so that equal orders are equal states.
procedure compact_ages();
var rank : age_t;
var next_age : array [slot_t] of age_t;
begin
  for s : slot_t do
    if holds_field(s) then
      rank := 0;
      for t : slot_t do
        if holds_field(t) & table[t].age < table[s].age then rank := rank + 1; endif;
      end;
      next_age[s] := rank;
    else
      undefine next_age[s];
    endif;
  end;
  for s : slot_t do
    if holds_field(s) then table[s].age := next_age[s]; endif;
  end;
end;

-- The record of the last job is dropped as soon as its F0 is gone, and a
-- full record falls back to F0 alone when a reference goes, because no later
-- loss job can use what is left.
procedure forget_last();
begin
  last_valid := false;
  undefine last_full;
  undefine last_f0;
  undefine last_f1;
  undefine last_f2;
end;

procedure free_slot(s : slot_t);
begin
  table[s].state := FREE;
  undefine table[s].seq;
  undefine table[s].age;
  undefine table[s].fresh;
  undefine table[s].current;
  table[s].last := false;
  undefine table[s].run;
  if LOSS_SAME_FIELD & last_valid then
    if s = last_f0 then
      forget_last();
    elsif last_full & (s = last_f1 | s = last_f2) then
      last_full := false;
      undefine last_f1;
      undefine last_f2;
    endif;
  endif;
end;

-- RUN LABELS

function run_used(v : run_t) : boolean;
begin
  for s : slot_t do
    if holds_field(s) & table[s].run = v then return true; endif;
  end;
  if w_state != W_IDLE & w_run = v then return true; endif;
  for i : 0..FIFO_MAX-1 do
    if i < up.count then
      if up.entry[i].kind = DONE & up.entry[i].run = v then return true; endif;
    endif;
  end;
  return false;
end;

procedure lower_runs_above(v : run_t);
begin
  for s : slot_t do
    if holds_field(s) & table[s].run > v then table[s].run := table[s].run - 1; endif;
  end;
  if w_state != W_IDLE & w_run > v then w_run := w_run - 1; endif;
  for i : 0..FIFO_MAX-1 do
    if i < up.count then
      if up.entry[i].kind = DONE & up.entry[i].run > v then up.entry[i].run := up.entry[i].run - 1; endif;
    endif;
  end;
end;

-- Label 0 is the running capture run. A capture restart ages every stored
-- label by one, then the gaps are closed.
procedure age_runs();
begin
  if !GHOST_RUNS then return; endif;
  for s : slot_t do
    if holds_field(s) then
      assert table[s].run < RUN_MAX "run labels exhausted";
      table[s].run := table[s].run + 1;
    endif;
  end;
  if w_state != W_IDLE then w_run := w_run + 1; endif;
  for i : 0..FIFO_MAX-1 do
    if i < up.count then
      if up.entry[i].kind = DONE then up.entry[i].run := up.entry[i].run + 1; endif;
    endif;
  end;
  for pass : 1..RUN_MAX do
    for v : 1..RUN_MAX-1 do
      if !run_used(v) then lower_runs_above(v); endif;
    end;
  end;
end;

-- MANAGER

procedure advance_epoch();
begin
  for s : slot_t do
    if holds_field(s) then table[s].current := false; endif;
  end;
end;

procedure send_grant();
var chosen : slot_t;
var found : boolean;
var m : message_t;
begin
  found := false;
  for s : slot_t do
    if !found & table[s].state = FREE then chosen := s; found := true; endif;
  end;

  -- No free slot: the oldest READY field is dropped
  if !found then
    for s : slot_t do
      if table[s].state = READY then
        if !found then
          chosen := s; found := true;
        elsif table[s].age > table[chosen].age then
          chosen := s;
        endif;
      endif;
    end;
  endif;
  assert found "no slot to grant";

  free_slot(chosen);
  compact_ages();
  table[chosen].state := WRITER;
  undefine m;
  m.kind := GRANT;
  m.slot := chosen;
  if fifo_room(down) then fifo_push(down, m); endif;
end;

procedure manager_reset();
begin
  for s : slot_t do free_slot(s); end;
  forget_last();
  job_running := false;
end;

-- WRITER

procedure writer_reset();
begin
  w_state := W_IDLE;
  w_has_slot := false;
  undefine w_slot;
  undefine w_seq;
  undefine w_run;
  undefine w_ok;
  undefine w_restart;
  w_restart_pending := false;
  w_need := true;
  w_waiting := false;
end;

-- Far reset reactions at a reopen
procedure writer_far_reset();
begin
  if !w_has_slot then w_need := true; endif;
end;

procedure manager_far_reset();
begin
  advance_epoch();
  for s : slot_t do
    if table[s].state = READY then free_slot(s); endif;
  end;
  compact_ages();
end;

startstate
begin
  undefine up;
  undefine down;
  fifo_clear(up);
  fifo_clear(down);
  up.open := false;    up.req_in := true;    up.req_out := true;
  down.open := false;  down.req_in := true;  down.req_out := true;
  cap_seq := 0;
  cap_in_field := false;
  undefine table;
  last_valid := false;
  writer_reset();
  manager_reset();
  job_started := false;
  calm := false;
end;

-- RESETS

rule "resets stop"
  LIVENESS_RUN & !calm
==>
begin
  job_started := false;
  calm := true;
end;

rule "memory reset"
  !calm
==>
begin
  job_started := false;
  writer_reset();
  up.open := false;    up.req_in := true;    fifo_clear(up);
  down.open := false;  down.req_out := true; fifo_clear(down);
  -- The capture FIFO closes as well, and the writer starts at the next START.
  cap_in_field := false;
end;

rule "core reset"
  !calm
==>
begin
  job_started := false;
  manager_reset();
  up.open := false;    up.req_out := true;   fifo_clear(up);
  down.open := false;  down.req_in := true;  fifo_clear(down);
end;

rule "capture reset"
begin
  job_started := false;
  cap_seq := 0;
  cap_in_field := false;
  if w_state = W_FIELD then
    -- Field abandoned, the slot is kept for the next field
    w_state := W_IDLE;
    undefine w_seq;
    undefine w_run;
    undefine w_ok;
    undefine w_restart;
  endif;
  w_restart_pending := true;
  age_runs();
end;

rule "up reopens"
  !up.open
==>
var to_writer, to_manager : boolean;
begin
  job_started := false;
  to_writer := up.req_out;
  to_manager := up.req_in;
  up.open := true;
  up.req_in := false;
  up.req_out := false;
  if to_writer then writer_far_reset(); endif;
  if to_manager then manager_far_reset(); endif;
end;

rule "down reopens"
  !down.open
==>
begin
  job_started := false;
  if down.req_in & NEED_ON_BOTH_FAR_RESETS then writer_far_reset(); endif;
  down.open := true;
  down.req_in := false;
  down.req_out := false;
end;

-- CAPTURE AND WRITER

rule "capture START"
  !cap_in_field & cap_seq <= SEQ_MAX & w_state != W_DRAIN
==>
begin
  job_started := false;
  if w_has_slot then
    w_state := W_FIELD;
    w_seq := cap_seq;
    w_run := 0;
    if RESTART_AT_START then
      w_restart := w_restart_pending;
      w_restart_pending := false;
    endif;
  endif;
  cap_seq := cap_seq + 1;
  cap_in_field := true;
end;

ruleset ok : boolean do
  rule "capture END"
    cap_in_field & w_state != W_DRAIN
  ==>
  begin
    job_started := false;
    if w_state = W_FIELD then
      w_state := W_DRAIN;
      w_ok := ok;
    endif;
    cap_in_field := false;
  end;
end;

-- The drain of the field's last bursts is the delay before this rule.
rule "writer sends DONE"
  w_state = W_DRAIN & fifo_room(up)
==>
var m : message_t;
begin
  job_started := false;
  undefine m;
  m.kind := DONE;
  m.slot := w_slot;
  m.seq := w_seq;
  m.ok := w_ok;
  m.run := w_run;
  if RESTART_AT_START then
    m.restart := w_restart;
  else
    m.restart := w_restart_pending;
    w_restart_pending := false;
  endif;
  fifo_push(up, m);
  w_state := W_IDLE;
  w_has_slot := false;
  undefine w_slot;
  undefine w_seq;
  undefine w_run;
  undefine w_ok;
  undefine w_restart;
  w_waiting := true;
end;

rule "writer sends NEED"
  w_need & fifo_room(up)
==>
var m : message_t;
begin
  job_started := false;
  undefine m;
  m.kind := NEED;
  fifo_push(up, m);
  w_need := false;
  w_waiting := true;
end;

rule "writer takes GRANT"
  down.open & down.count > 0
==>
begin
  job_started := false;
  if !w_waiting | w_has_slot then
    error "GRANT the writer did not expect";
  endif;
  w_has_slot := true;
  w_slot := down.entry[0].slot;
  w_waiting := false;
  fifo_pop(down);
end;

-- MANAGER

-- One message a step, and only when the answer can be sent at once.
rule "manager takes a message"
  up.open & up.count > 0 & (fifo_room(down) | !STALL_FOR_ANSWER)
==>
var m : message_t;
begin
  job_started := false;
  m := up.entry[0];
  fifo_pop(up);
  if m.kind = NEED then
    for s : slot_t do
      if table[s].state = WRITER then free_slot(s); endif;
    end;
  elsif m.kind = DONE then
    if holds_field(m.slot) then
      error "DONE for a slot that is READY or HELD";
    endif;
    if m.restart then advance_epoch(); endif;
    free_slot(m.slot);
    if m.ok then
      for s : slot_t do
        if holds_field(s) then table[s].age := table[s].age + 1; endif;
      end;
      table[m.slot].state := READY;
      table[m.slot].seq := m.seq;
      table[m.slot].age := 0;
      table[m.slot].fresh := true;
      table[m.slot].current := true;
      table[m.slot].last := false;
      table[m.slot].run := m.run;
    endif;
    compact_ages();
  else
    error "GRANT arrived at the manager";
  endif;
  send_grant();
end;

-- JOBS

rule "job starts"
  !job_running & exists s : slot_t do table[s].state = READY & table[s].fresh endexists
==>
var f0, f1, f2 : slot_t;
var found, found1, found2 : boolean;
begin
  found := false;
  for s : slot_t do
    if table[s].state = READY then
      if !found then
        f0 := s; found := true;
      elsif table[s].age < table[f0].age then
        f0 := s;
      endif;
    endif;
  end;
  assert table[f0].fresh "newest READY field is not newer than the last F0";

  found1 := false;
  found2 := false;
  if table[f0].current & table[f0].seq >= 2 then
    for s : slot_t do
      if table[s].state = READY & table[s].current then
        if !found1 & table[s].seq = table[f0].seq - 1 then f1 := s; found1 := true; endif;
        if !found2 & table[s].seq = table[f0].seq - 2 then f2 := s; found2 := true; endif;
      endif;
    end;
  endif;

  for s : slot_t do
    if holds_field(s) then table[s].last := false; endif;
  end;
  table[f0].state := HELD;
  table[f0].last := true;
  last_valid := true;
  last_f0 := f0;
  last_full := found1 & found2;
  if found1 & found2 then
    -- Full job: F-1 and F-2 must be the two fields captured just before F0
    assert table[f1].run = table[f0].run & table[f2].run = table[f0].run
      "full job pairs fields of different capture runs";
    table[f1].state := HELD;
    table[f2].state := HELD;
    table[f1].last := true;
    table[f2].last := true;
    last_f1 := f1;
    last_f2 := f2;
  else
    undefine last_f1;
    undefine last_f2;
  endif;

  for s : slot_t do
    if holds_field(s) then table[s].fresh := false; endif;
  end;
  job_running := true;
  job_started := true;
end;

-- The loss and the layer write that a loss job needs are not modelled, so a
-- loss job may start at any step while no job runs. It leaves the freshness
-- of every field alone and counts as no job start for the liveness check.
rule "loss job starts"
  !job_running & last_valid & table[last_f0].state = READY
==>
var full : boolean;
begin
  job_started := false;
  assert table[last_f0].last "loss job runs on a field other than the last job's";
  full := false;
  if last_full then
    full := table[last_f1].state = READY & table[last_f2].state = READY;
  endif;
  table[last_f0].state := HELD;
  if full then
    assert table[last_f1].last & table[last_f2].last "loss job runs on a field other than the last job's";
    table[last_f1].state := HELD;
    table[last_f2].state := HELD;
  elsif last_full then
    -- Intra loss job, and every later one too
    table[last_f1].last := false;
    table[last_f2].last := false;
    last_full := false;
    undefine last_f1;
    undefine last_f2;
  endif;
  job_running := true;
end;

-- Normal end and abandonment look the same to the ring.
rule "job ends"
  job_running
==>
begin
  job_started := false;
  for s : slot_t do
    if table[s].state = HELD then table[s].state := READY; endif;
  end;
  job_running := false;
end;

-- PROPERTIES

invariant "writer slot is never READY or HELD"
  w_has_slot -> !holds_field(w_slot);

invariant "HELD only while a job runs"
  !job_running -> forall s : slot_t do table[s].state != HELD endforall;

liveness "jobs keep starting" job_started;
