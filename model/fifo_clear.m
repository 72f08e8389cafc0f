const
  PTR_BITS : 2;                -- Gray pointer of AW + 1 bits
  PTR_MAX  : 3;
  DEPTH    : 2;

  -- Open is settled and the far request unseen, where settled is the flop.
  -- Clearing this takes settled from its next value instead, so a side
  -- opens in the clock in which it lowers clear_ack.
  OPEN_FROM_FLOP : true;

  -- The requester lowers clear_req one clock after it clears. Clearing this
  -- lowers it in the clock of the clear.
  LOWER_AFTER_CLEAR : true;

  -- A reset raises clear_req and leaves the pointers alone. Clearing this
  -- also clears the pointers at once.
  RESET_HOLDS_POINTERS : true;

  -- The writer's decoded copy is held at zero while the writer is closed.
  -- Clearing this lets it follow the synchronized copy all the time.
  DECODE_HELD_CLOSED : true;

  -- A reset may come at any clock. Clearing this allows it only while its
  -- side neither acknowledges nor waits for clear_ack to fall.
  RESET_MID_HANDSHAKE : true;

  -- Candidate fix, not in the RTL. A reset leaves wait_ack_low and the
  -- acknowledge synchronizer running, a request waits for the acknowledge
  -- to fall, and the request line stays low while wait_ack_low is set.
  WAIT_ACK_LOW_KEPT : false;

  -- Resets and holds may stop for good at any point. From there both sides
  -- must open within ROUNDS rounds, a round being a stretch in which both
  -- clocks tick.
  LIVENESS_RUN : true;
  ROUNDS       : 18;

type
  side_t  : enum { W, R };     -- write side, read side
  ptr_t   : 0..PTR_MAX;        -- binary pointer or Gray code
  round_t : 0..ROUNDS;
  bit_t   : 0..PTR_BITS-1;

  side_state_t : record
    in_reset     : boolean;

    -- vpu_fifo_clear
    clear_req    : boolean;
    req_cleared  : boolean;
    wait_ack_low : boolean;
    clear_ack    : boolean;
    ack_cleared  : boolean;
    far_pending  : boolean;
    settled      : boolean;
    req_sync     : array [0..1] of boolean;   -- [1] is far_req_seen
    ack_sync     : array [0..1] of boolean;   -- [1] is far_ack_seen

    -- vpu_dcfifo
    bin          : ptr_t;                     -- wbin or rbin
    ptr_sync     : array [0..1] of ptr_t;     -- [1] is rgray_seen or wgray_seen
    decoded      : ptr_t;                     -- rbin_seen, writer only
    used         : ptr_t;                     -- w_used, writer only

    -- Far lines that changed since our last edge, which the first flop of
    -- their synchronizer may still miss at our next edge
    req_fresh    : boolean;
    ack_fresh    : boolean;
    ptr_fresh    : ptr_t;                     -- bits of the far pointer's last change

    -- ghost, far pointer values (binary) launched since our last clear
    launched     : array [1..PTR_MAX] of boolean;
  end;

var
  side    : array [side_t] of side_state_t;
  calm    : boolean;                          -- resets and holds have stopped
  rounds  : round_t;
  ticked  : array [side_t] of boolean;

-- BITS AND CODES

function bit(value : ptr_t; i : bit_t) : boolean;
begin
  return (value >> i) % 2 = 1;
end;

function gray(value : ptr_t) : ptr_t;
begin
  return value ^ (value >> 1);
end;

function binary(code : ptr_t) : ptr_t;
var value : ptr_t;
begin
  value := code;
  for i : 1..PTR_BITS-1 do value := value ^ (code >> i); end;
  return value;
end;

-- The new value, with the bits in late kept from the old one
function merge(new_value : ptr_t; old_value : ptr_t; late : ptr_t) : ptr_t;
var result : 0..PTR_MAX;
begin
  result := 0;
  for i : bit_t do
    if (bit(late, i) & bit(old_value, i)) | (!bit(late, i) & bit(new_value, i)) then
      result := result + (1 << i);
    endif;
  end;
  return result;
end;

function subset(part : ptr_t; whole : ptr_t) : boolean;
begin
  return forall i : bit_t do bit(part, i) -> bit(whole, i) endforall;
end;

function far(s : side_t) : side_t;
begin
  if s = W then return R; else return W; endif;
end;

-- HANDSHAKE

function settled_next(x : side_state_t) : boolean;
var clear_req, wait_ack_low, clear_ack : boolean;
begin
  -- Only used where far_req_seen is low, so hold and ack_clear play no part
  clear_req := x.clear_req & !x.req_cleared;
  wait_ack_low := x.req_cleared | (x.wait_ack_low & x.ack_sync[1]);
  clear_ack := x.ack_cleared | (x.clear_ack & x.req_sync[1]);
  return !clear_req & !wait_ack_low & !clear_ack;
end;

function is_open(s : side_t) : boolean;
begin
  if side[s].in_reset then return false; endif;
  if OPEN_FROM_FLOP then
    return side[s].settled & !side[s].req_sync[1];
  else
    return settled_next(side[s]) & !side[s].req_sync[1];
  endif;
end;

-- The request line that the far side synchronizes
function req_line_of(x : side_state_t) : boolean;
begin
  return x.clear_req & !(WAIT_ACK_LOW_KEPT & x.wait_ack_low);
end;

function req_line(s : side_t) : boolean;
begin
  return req_line_of(side[s]);
end;

-- Every launched value of the far side that a copy may show
function valid_copy(s : side_t; value : ptr_t) : boolean;
begin
  return value = 0 | side[s].launched[value];
end;

-- Own pointer to a new value, seen by the far side's synchronizer
procedure move_pointer(s : side_t; value : ptr_t);
var f : side_t;
begin
  f := far(s);
  if value != side[s].bin then
    if !side[f].in_reset then
      side[f].ptr_fresh := gray(side[s].bin) ^ gray(value);
    endif;
    if value != 0 then side[f].launched[value] := true; endif;
    side[s].bin := value;
  endif;
end;

procedure clear_pointers(s : side_t);
begin
  assert !is_open(far(s)) "pointers cleared while the far side is open";
  for v : 1..PTR_MAX do side[s].launched[v] := false; end;
  move_pointer(s, 0);
end;

-- Marks the lines that a rule changed as fresh at the far synchronizers.
-- The far request and pointer synchronizers do not sample while the far
-- side is in reset.
procedure mark_lines(s : side_t; old_req : boolean; old_ack : boolean);
var f : side_t;
begin
  f := far(s);
  if req_line(s) != old_req & !side[f].in_reset then side[f].req_fresh := true; endif;
  if side[s].clear_ack != old_ack & (WAIT_ACK_LOW_KEPT | !side[f].in_reset) then
    side[f].ack_fresh := true;
  endif;
end;

procedure count_tick(s : side_t);
begin
  if calm then
    ticked[s] := true;
    if ticked[W] & ticked[R] then
      if rounds < ROUNDS then rounds := rounds + 1; endif;
      ticked[W] := false;
      ticked[R] := false;
    endif;
  endif;
end;

-- Asynchronous reset. The synchronizers are reset too, so their copies read
-- zero until the first edge after the release.
procedure assert_reset(s : side_t);
var old_req, old_ack : boolean;
begin
  old_req := req_line(s);
  old_ack := side[s].clear_ack;
  if !RESET_HOLDS_POINTERS then clear_pointers(s); endif;
  side[s].in_reset := true;
  side[s].clear_req := true;
  side[s].clear_ack := false;
  side[s].req_cleared := false;
  side[s].ack_cleared := false;
  side[s].far_pending := false;
  side[s].settled := false;
  for i : 0..1 do
    side[s].req_sync[i] := false;
    side[s].ptr_sync[i] := 0;
  end;
  side[s].req_fresh := false;
  side[s].ptr_fresh := 0;
  if !WAIT_ACK_LOW_KEPT then
    side[s].wait_ack_low := false;
    for i : 0..1 do side[s].ack_sync[i] := false; end;
    side[s].ack_fresh := false;
  endif;
  undefine side[s].decoded;
  undefine side[s].used;
  mark_lines(s, old_req, old_ack);
end;

-- Synchronizer of the far acknowledge
procedure sample_ack(s : side_t; ack_late : boolean);
begin
  side[s].ack_sync[1] := side[s].ack_sync[0];
  if !ack_late then side[s].ack_sync[0] := side[far(s)].clear_ack; endif;
  side[s].ack_fresh := false;
end;

-- One edge of a side's clock out of reset. Everything on the right-hand
-- side is taken from x, the state before the edge.
procedure tick(s : side_t; hold : boolean; enable : boolean;
               req_late : boolean; ack_late : boolean; ptr_late : ptr_t);
var x : side_state_t;
var f : side_t;
var open, req_clear, ack_clear, clearing, step : boolean;
begin
  x := side[s];
  f := far(s);
  open := is_open(s);
  req_clear := x.clear_req & !x.req_cleared & x.ack_sync[1] & !hold &
               !(WAIT_ACK_LOW_KEPT & x.wait_ack_low);
  ack_clear := x.req_sync[1] & !x.clear_ack & !x.ack_cleared & !hold;
  clearing := req_clear | ack_clear;

  -- own request
  if req_clear then
    if LOWER_AFTER_CLEAR then
      side[s].req_cleared := true;
    else
      side[s].clear_req := false;
      side[s].wait_ack_low := true;
    endif;
  endif;
  if x.req_cleared then
    side[s].clear_req := false;
    side[s].req_cleared := false;
    side[s].wait_ack_low := true;
  endif;
  if x.wait_ack_low & !x.ack_sync[1] then side[s].wait_ack_low := false; endif;

  -- far request
  if ack_clear then side[s].ack_cleared := true; endif;
  if x.ack_cleared then
    side[s].clear_ack := true;
    side[s].ack_cleared := false;
    side[s].far_pending := true;
  endif;
  if x.clear_ack & !x.req_sync[1] then side[s].clear_ack := false; endif;
  if open then side[s].far_pending := false; endif;

  side[s].settled := !side[s].clear_req & !side[s].wait_ack_low &
                     !side[s].ack_cleared & !side[s].clear_ack;

  -- synchronizers
  side[s].req_sync[1] := x.req_sync[0];
  if !req_late then side[s].req_sync[0] := side[f].clear_req; endif;
  sample_ack(s, ack_late);
  side[s].ptr_sync[1] := x.ptr_sync[0];
  side[s].ptr_sync[0] := merge(gray(side[f].bin), x.ptr_sync[0], ptr_late);
  side[s].req_fresh := false;
  side[s].ptr_fresh := 0;

  -- pointers
  if s = W then
    step := enable & open & !bit(x.used, PTR_BITS-1);
    if !open then
      side[s].used := 0;
    elsif step then
      side[s].used := (x.bin + PTR_MAX + 1 - x.decoded + 1) % (PTR_MAX + 1);
    else
      side[s].used := (x.bin + PTR_MAX + 1 - x.decoded) % (PTR_MAX + 1);
    endif;
    if open | !DECODE_HELD_CLOSED then
      side[s].decoded := binary(x.ptr_sync[1]);
    else
      side[s].decoded := 0;
    endif;
  else
    step := enable & open & x.ptr_sync[1] != gray(x.bin);
  endif;

  if clearing then
    clear_pointers(s);
  elsif step then
    move_pointer(s, (x.bin + 1) % (PTR_MAX + 1));
  endif;

  mark_lines(s, req_line_of(x), x.clear_ack);
  count_tick(s);
end;

-- START

-- Both sides come out of power-up in reset, with pointers that take no reset
ruleset wbin : ptr_t; rbin : ptr_t do
startstate
begin
  undefine side;
  for s : side_t do
    side[s].in_reset := true;
    side[s].clear_req := true;
    side[s].clear_ack := false;
    side[s].wait_ack_low := false;
    for i : 0..1 do side[s].ack_sync[i] := false; end;
    side[s].ack_fresh := false;
    for v : 1..PTR_MAX do side[s].launched[v] := false; end;
  end;
  side[W].bin := wbin;
  side[R].bin := rbin;
  for s : side_t do assert_reset(s); end;
  calm := false;
  undefine rounds;
  undefine ticked;
end;
endruleset;

-- RESETS AND HOLDS

rule "resets and holds stop"
  LIVENESS_RUN & !calm
==>
begin
  calm := true;
  rounds := 0;
  for s : side_t do ticked[s] := false; end;
end;

ruleset s : side_t do

rule "reset"
  !calm & !side[s].in_reset &
  (RESET_MID_HANDSHAKE | (!side[s].clear_ack & !side[s].wait_ack_low))
==>
begin
  assert_reset(s);
end;

-- An edge while the side is in reset. Every flop with a reset holds, the
-- writer's decoded copy and count load zero because the side is closed, and
-- with the fix wait_ack_low and the acknowledge synchronizer keep running.
-- The reset synchronizer may let go at any such edge.
ruleset release : boolean; ack_late : boolean do
rule "ticks in reset"
  side[s].in_reset &
  (calm -> release) &
  (ack_late -> side[s].ack_fresh)
==>
var old_req : boolean;
begin
  old_req := req_line(s);
  if WAIT_ACK_LOW_KEPT then
    side[s].wait_ack_low := side[s].wait_ack_low & side[s].ack_sync[1];
    sample_ack(s, ack_late);
  endif;
  if s = W then
    side[s].decoded := 0;
    side[s].used := 0;
  endif;
  side[s].in_reset := !release;
  mark_lines(s, old_req, side[s].clear_ack);
  count_tick(s);
end;
endruleset;

-- CLOCKS

-- A late bit is one that changed since this side's last edge and that the
-- first synchronizer flop misses, so it arrives one clock later.
ruleset hold : boolean; enable : boolean; req_late : boolean; ack_late : boolean; ptr_late : ptr_t do
rule "ticks"
  !side[s].in_reset &
  (calm -> !hold) &
  (req_late -> side[s].req_fresh) &
  (ack_late -> side[s].ack_fresh) &
  subset(ptr_late, side[s].ptr_fresh)
==>
begin
  tick(s, hold, enable, req_late, ack_late, ptr_late);
end;
endruleset;

endruleset;

-- PROPERTIES

invariant "open writer holds a read pointer copy that the reader did not launch since the writer's clear"
  is_open(W) -> valid_copy(W, binary(side[W].ptr_sync[1]));

invariant "open writer holds a decoded read pointer that the reader did not launch since the writer's clear"
  is_open(W) -> valid_copy(W, side[W].decoded);

invariant "open reader holds a write pointer copy that the writer did not launch since the reader's clear"
  is_open(R) -> valid_copy(R, binary(side[R].ptr_sync[1]));

invariant "open FIFO holds more words than its depth"
  (is_open(W) & is_open(R)) -> (side[W].bin + PTR_MAX + 1 - side[R].bin) % (PTR_MAX + 1) <= DEPTH;

invariant "both sides open within the rounds after resets and holds stop"
  (calm & rounds = ROUNDS) -> (is_open(W) & is_open(R));

liveness "both sides open" is_open(W) & is_open(R);
