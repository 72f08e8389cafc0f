const
  NBUFFERS : 3;
  FIFO_MAX : 2;

  -- The core sends REQUEST on a far reset of its outgoing FIFO only. Setting
  -- this also reacts to the far reset of the incoming FIFO.
  REQUEST_ON_BOTH_FAR_RESETS : false;

  -- The core and output resets may stop for good at any point, so that
  -- liveness is also checked where only the protocol moves.
  LIVENESS_RUN : true;

type
  buffer_t : 0..NBUFFERS-1;
  count_t  : 0..FIFO_MAX;

  kind_t : enum { REQUEST, DONE, GRANT };

  message_t : record
    kind   : kind_t;
    buffer : buffer_t;
  end;

  -- Two-entry message FIFO of two clock domains, as in the ring model
  fifo_t : record
    count   : count_t;
    entry   : array [0..FIFO_MAX-1] of message_t;
    open    : boolean;
    req_in  : boolean;            -- writing side asked for a clear
    req_out : boolean;            -- reading side asked for a clear
  end;

  buffer_state_t : enum { FREE, WRITING, NEWEST, SHOWING };

  core_state_t : enum { C_NONE, C_HELD, C_JOB, C_DONE };

var
  -- MESSAGE FIFOS
  up   : fifo_t;                  -- core to owner
  down : fifo_t;                  -- owner to core

  -- CORE
  c_state   : core_state_t;
  c_buffer  : buffer_t;
  c_need    : boolean;
  c_waiting : boolean;

  -- OUTPUT OWNER
  table     : array [buffer_t] of buffer_state_t;
  done_seen : array [buffer_t] of boolean;  -- DONE seen since the owner's reset
  shown_new : boolean;            -- set by a frame start that shows a new frame
  calm      : boolean;            -- core and output resets have stopped

  -- GHOST
  complete : array [buffer_t] of boolean;   -- SDRAM holds a whole frame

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

-- DOMAINS

procedure core_reset();
begin
  c_state := C_NONE;
  undefine c_buffer;
  c_need := true;
  c_waiting := false;
end;

procedure owner_reset();
begin
  for b : buffer_t do
    table[b] := FREE;
    done_seen[b] := false;
  end;
end;

procedure core_far_reset();
begin
  if c_state = C_NONE then c_need := true; endif;
end;

function holds(b : buffer_t) : boolean;
begin
  return (c_state = C_HELD | c_state = C_JOB) & c_buffer = b;
end;

startstate
begin
  undefine up;
  undefine down;
  fifo_clear(up);
  fifo_clear(down);
  up.open := false;    up.req_in := true;    up.req_out := true;
  down.open := false;  down.req_in := true;  down.req_out := true;
  core_reset();
  owner_reset();
  for b : buffer_t do complete[b] := false; end;
  shown_new := false;
  calm := false;
end;

-- RESETS

rule "resets stop"
  LIVENESS_RUN & !calm
==>
begin
  shown_new := false;
  calm := true;
end;

rule "core reset"
  !calm
==>
begin
  shown_new := false;
  core_reset();
  up.open := false;    up.req_in := true;    fifo_clear(up);
  down.open := false;  down.req_out := true; fifo_clear(down);
end;

rule "output reset"
  !calm
==>
begin
  shown_new := false;
  owner_reset();
  up.open := false;    up.req_out := true;   fifo_clear(up);
  down.open := false;  down.req_in := true;  fifo_clear(down);
end;

rule "up reopens"
  !up.open
==>
begin
  shown_new := false;
  if up.req_out then core_far_reset(); endif;
  up.open := true;
  up.req_in := false;
  up.req_out := false;
end;

rule "down reopens"
  !down.open
==>
begin
  shown_new := false;
  if down.req_in & REQUEST_ON_BOTH_FAR_RESETS then core_far_reset(); endif;
  down.open := true;
  down.req_in := false;
  down.req_out := false;
end;

-- CORE

rule "core sends REQUEST"
  c_need & fifo_room(up)
==>
var m : message_t;
begin
  shown_new := false;
  undefine m;
  m.kind := REQUEST;
  fifo_push(up, m);
  c_need := false;
  c_waiting := true;
end;

rule "core takes GRANT"
  down.open & down.count > 0
==>
begin
  shown_new := false;
  if !c_waiting | c_state != C_NONE then
    error "GRANT the core did not expect";
  endif;
  c_state := C_HELD;
  c_buffer := down.entry[0].buffer;
  c_waiting := false;
  fifo_pop(down);
end;

rule "job starts"
  c_state = C_HELD
==>
begin
  shown_new := false;
  c_state := C_JOB;
  complete[c_buffer] := false;
end;

rule "job writes its last burst"
  c_state = C_JOB
==>
begin
  shown_new := false;
  c_state := C_DONE;
  complete[c_buffer] := true;
end;

-- A port of channel A or B closed during the job
rule "job abandoned"
  c_state = C_JOB
==>
begin
  shown_new := false;
  c_state := C_NONE;
  undefine c_buffer;
  c_need := true;
end;

rule "core sends DONE"
  c_state = C_DONE & fifo_room(up)
==>
var m : message_t;
begin
  shown_new := false;
  undefine m;
  m.kind := DONE;
  m.buffer := c_buffer;
  fifo_push(up, m);
  c_state := C_NONE;
  undefine c_buffer;
  c_need := true;
end;

-- OWNER

rule "owner takes DONE"
  up.open & up.count > 0 & up.entry[0].kind = DONE
==>
var b : buffer_t;
begin
  shown_new := false;
  b := up.entry[0].buffer;
  fifo_pop(up);
  if table[b] = NEWEST | table[b] = SHOWING then
    error "DONE for a buffer that is NEWEST or SHOWING";
  endif;
  for other : buffer_t do
    if table[other] = NEWEST then table[other] := FREE; endif;
  end;
  table[b] := NEWEST;
  done_seen[b] := true;
end;

rule "owner takes REQUEST"
  up.open & up.count > 0 & up.entry[0].kind = REQUEST & fifo_room(down)
==>
var chosen : buffer_t;
var found : boolean;
var m : message_t;
begin
  shown_new := false;
  fifo_pop(up);
  for b : buffer_t do
    if table[b] = WRITING then table[b] := FREE; endif;
  end;
  found := false;
  for b : buffer_t do
    if !found & table[b] != NEWEST & table[b] != SHOWING then chosen := b; found := true; endif;
  end;
  assert found "no buffer to grant";
  table[chosen] := WRITING;
  undefine m;
  m.kind := GRANT;
  m.buffer := chosen;
  fifo_push(down, m);
end;

rule "owner takes GRANT"
  up.open & up.count > 0 & up.entry[0].kind = GRANT
==>
begin
  error "GRANT arrived at the owner";
end;

rule "output frame start"
begin
  shown_new := false;
  if exists b : buffer_t do table[b] = NEWEST endexists then
    for b : buffer_t do
      if table[b] = SHOWING then table[b] := FREE; endif;
    end;
    for b : buffer_t do
      if table[b] = NEWEST then table[b] := SHOWING; endif;
    end;
    shown_new := true;
  endif;
end;

-- PROPERTIES

invariant "buffer held by the core is never NEWEST or SHOWING"
  forall b : buffer_t do holds(b) -> (table[b] != NEWEST & table[b] != SHOWING) endforall;

invariant "a shown frame is complete"
  forall b : buffer_t do table[b] = SHOWING -> complete[b] endforall;

invariant "SHOWING only after DONE since the owner's reset"
  forall b : buffer_t do table[b] = SHOWING -> done_seen[b] endforall;

invariant "at most one buffer SHOWING"
  forall b : buffer_t do forall c : buffer_t do
    (b != c & table[b] = SHOWING) -> table[c] != SHOWING
  endforall endforall;

liveness "new frames keep being shown" shown_new;
