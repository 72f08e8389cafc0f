const
  PTR_BITS : 2;                -- Gray pointer of AW + 1 bits
  PTR_MAX  : 3;
  DEPTH    : 2;

  -- The handshake flops, the two line synchronizers and the synchronizer of
  -- the domain reset run on the power-on reset of their own side. A domain
  -- reset closes the side at once and raises clear_req through the
  -- synchronizer, once the previous handshake has ended. Clearing this gives
  -- the RTL as built, in which the domain reset sets clear_req at once and
  -- clears the rest.
  HANDSHAKE_ON_POR : true;

  -- With the handshake on power-on, settled rises only once the handshake
  -- logic has seen in_reset since the last domain reset (reset_seen, a flop
  -- on the domain reset). Without it, a reset that the first flop of the
  -- in_reset synchronizer misses at one edge is let go before in_reset
  -- rises, and the side opens for a clock before it raises its request.
  RESET_SEEN : true;

  -- With the handshake on power-on, clear_req rises only after the
  -- acknowledge of the previous request has fallen.
  RAISE_AFTER_ACK_LOW : true;

  -- With the handshake on power-on, want, wait_ack_low and the line
  -- synchronizers keep running through a domain reset. Clearing one puts
  -- that flop on the domain reset instead.
  WANT_ON_POR         : true;
  WAIT_ACK_LOW_ON_POR : true;
  LINES_ON_POR        : true;

  -- With the handshake on power-on, a side clears its pointers only while
  -- its logic sees no domain reset.
  CLEAR_OUT_OF_RESET : true;

  -- Open is settled and the far request unseen, where settled is the flop.
  -- Clearing this takes settled from its next value instead, so a side
  -- opens in the clock in which it lowers clear_ack.
  OPEN_FROM_FLOP : true;

  -- The requester lowers clear_req one clock after it clears. Clearing this
  -- lowers it in the clock of the clear.
  LOWER_AFTER_CLEAR : true;

  -- A reset leaves the pointers alone. Clearing this also clears them at
  -- once.
  RESET_HOLDS_POINTERS : true;

  -- The writer's decoded copy is held at zero while the writer is closed.
  -- Clearing this lets it follow the synchronized copy all the time.
  DECODE_HELD_CLOSED : true;

  -- A reset may come at any clock. Clearing this allows it only while its
  -- side neither acknowledges nor waits for clear_ack to fall.
  RESET_MID_HANDSHAKE : true;

  -- First attempt at a fix of the RTL as built. A reset leaves wait_ack_low
  -- and the acknowledge synchronizer running, a request waits for the
  -- acknowledge to fall, and the request line stays low while wait_ack_low
  -- is set.
  WAIT_ACK_LOW_KEPT : false;

  -- The pointers, their copies and the ghosts that follow them are in the
  -- state. The handshake never reads them, so the liveness run drops them.
  POINTERS : true;

  -- Resets and holds may stop for good at any point. From there both sides
  -- must open within ROUNDS rounds, a round being a stretch in which both
  -- clocks tick.
  LIVENESS_RUN : true;
  ROUNDS       : 30;

type
  side_t  : enum { W, R };     -- write side, read side
  ptr_t   : 0..PTR_MAX;        -- binary pointer or Gray code
  round_t : 0..ROUNDS;
  bit_t   : 0..PTR_BITS-1;

  side_state_t : record
    rst          : boolean;                   -- domain reset asserted
    rst_sync     : array [0..1] of boolean;   -- [1] is in_reset, power-on only
    rst_fresh    : boolean;
    reset_seen   : boolean;                   -- on the domain reset

    -- vpu_fifo_clear
    clear_req    : boolean;
    req_cleared  : boolean;
    wait_ack_low : boolean;
    want         : boolean;                   -- power-on only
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

    -- ghost, reset whose own request has not cleared yet
    unserved     : boolean;
  end;

var
  side    : array [side_t] of side_state_t;
  calm    : boolean;                          -- resets and holds have stopped
  rounds  : round_t;
  ticked  : array [side_t] of boolean;

-- Pointers are kept until resets and holds stop. The handshake never reads
-- them, and every handshake state after that point is also reached before
-- it, so dropping them there loses no check.
function pointers() : boolean;
begin
  return POINTERS & !calm;
end;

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

-- Bits set in both
function common(a : ptr_t; b : ptr_t) : ptr_t;
var result : 0..PTR_MAX;
begin
  result := 0;
  for i : bit_t do
    if bit(a, i) & bit(b, i) then result := result + (1 << i); endif;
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

-- The domain reset as the handshake logic sees it
function in_reset_of(x : side_state_t) : boolean;
begin
  if HANDSHAKE_ON_POR then return x.rst_sync[1]; else return x.rst; endif;
end;

function raise_of(x : side_state_t) : boolean;
begin
  return HANDSHAKE_ON_POR & (in_reset_of(x) | x.want) & !x.clear_req &
         !(RAISE_AFTER_ACK_LOW & x.wait_ack_low);
end;

function req_clear_of(x : side_state_t; hold : boolean) : boolean;
begin
  return x.clear_req & !x.req_cleared & x.ack_sync[1] & !hold &
         !(WAIT_ACK_LOW_KEPT & x.wait_ack_low) &
         !(CLEAR_OUT_OF_RESET & in_reset_of(x));
end;

function ack_clear_of(x : side_state_t; hold : boolean) : boolean;
begin
  return x.req_sync[1] & !x.clear_ack & !x.ack_cleared & !hold &
         !(CLEAR_OUT_OF_RESET & in_reset_of(x));
end;

function settled_next(x : side_state_t) : boolean;
var clear_req, wait_ack_low, want, clear_ack : boolean;
begin
  -- Only used where far_req_seen is low, so hold and ack_clear play no part
  clear_req := (x.clear_req & !x.req_cleared) | raise_of(x);
  wait_ack_low := x.req_cleared | (x.wait_ack_low & x.ack_sync[1]);
  clear_ack := x.ack_cleared | (x.clear_ack & x.req_sync[1]);
  if HANDSHAKE_ON_POR then
    want := (x.want & !raise_of(x)) |
            (in_reset_of(x) & (x.req_cleared | x.wait_ack_low));
    return !clear_req & !wait_ack_low & !want & !clear_ack & !in_reset_of(x) &
           (!RESET_SEEN | x.reset_seen);
  endif;
  return !clear_req & !wait_ack_low & !clear_ack;
end;

function is_open(s : side_t) : boolean;
begin
  if side[s].rst then return false; endif;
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

-- The line synchronizers of a side run rather than being held in reset
function lines_run(s : side_t) : boolean;
begin
  return (HANDSHAKE_ON_POR & LINES_ON_POR) | !side[s].rst;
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
    if !side[f].rst then
      side[f].ptr_fresh := gray(side[s].bin) ^ gray(value);
    endif;
    if value != 0 then side[f].launched[value] := true; endif;
    side[s].bin := value;
  endif;
end;

procedure clear_pointers(s : side_t);
begin
  assert !is_open(far(s)) "pointers cleared while the far side is open";
  if pointers() then
    for v : 1..PTR_MAX do side[s].launched[v] := false; end;
    move_pointer(s, 0);
  endif;
end;

-- Marks the lines that a rule changed as fresh at the far synchronizers,
-- where those run
procedure mark_lines(s : side_t; old_req : boolean; old_ack : boolean);
var f : side_t;
begin
  f := far(s);
  if req_line(s) != old_req & lines_run(f) then side[f].req_fresh := true; endif;
  if side[s].clear_ack != old_ack & (WAIT_ACK_LOW_KEPT | lines_run(f)) then
    side[f].ack_fresh := true;
  endif;
end;

-- A fresh bit that the first flop already holds arrives on time either way,
-- so it is dropped to keep equal states apart from each other no longer
procedure settle_fresh();
var f : side_t;
begin
  for s : side_t do
    f := far(s);
    if side[s].req_sync[0] = req_line(f) then side[s].req_fresh := false; endif;
    if side[s].ack_sync[0] = side[f].clear_ack then side[s].ack_fresh := false; endif;
    if pointers() then
      side[s].ptr_fresh := common(side[s].ptr_fresh, side[s].ptr_sync[0] ^ gray(side[f].bin));
    endif;
    if HANDSHAKE_ON_POR & side[s].rst_sync[0] = side[s].rst then
      side[s].rst_fresh := false;
    endif;
  end;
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

-- The flops on the domain reset, cleared while it is asserted
procedure hold_in_reset(s : side_t);
begin
  side[s].far_pending := false;
  side[s].settled := false;
  if HANDSHAKE_ON_POR & RESET_SEEN then side[s].reset_seen := false; endif;
  if pointers() then
    for i : 0..1 do side[s].ptr_sync[i] := 0; end;
    side[s].ptr_fresh := 0;
  endif;
  if HANDSHAKE_ON_POR then
    if !WANT_ON_POR then side[s].want := false; endif;
    if !WAIT_ACK_LOW_ON_POR then side[s].wait_ack_low := false; endif;
  endif;
  if !lines_run(s) then
    for i : 0..1 do side[s].req_sync[i] := false; end;
    side[s].req_fresh := false;
    if !WAIT_ACK_LOW_KEPT then
      for i : 0..1 do side[s].ack_sync[i] := false; end;
      side[s].ack_fresh := false;
    endif;
  endif;
end;

-- Asynchronous domain reset. The pointer synchronizers are reset too, so
-- their copies read zero until the first edge after the release.
procedure assert_reset(s : side_t);
var old_req, old_ack : boolean;
begin
  old_req := req_line(s);
  old_ack := side[s].clear_ack;
  if !RESET_HOLDS_POINTERS then clear_pointers(s); endif;
  side[s].rst := true;
  if HANDSHAKE_ON_POR then
    side[s].rst_fresh := !side[s].rst_sync[0];
  else
    side[s].clear_req := true;
    side[s].clear_ack := false;
    side[s].req_cleared := false;
    side[s].ack_cleared := false;
    if !WAIT_ACK_LOW_KEPT then side[s].wait_ack_low := false; endif;
  endif;
  hold_in_reset(s);
  undefine side[s].decoded;
  undefine side[s].used;
  if pointers() then side[s].unserved := true; endif;
  mark_lines(s, old_req, old_ack);
end;

-- Synchronizer of the far acknowledge
procedure sample_ack(s : side_t; ack_late : boolean);
begin
  side[s].ack_sync[1] := side[s].ack_sync[0];
  if !ack_late then side[s].ack_sync[0] := side[far(s)].clear_ack; endif;
  side[s].ack_fresh := false;
end;

-- One edge of a side's clock, out of reset or, with the handshake on
-- power-on, in it. Everything on the right-hand side is taken from x, the
-- state before the edge.
procedure tick(s : side_t; hold : boolean; enable : boolean;
               req_late : boolean; ack_late : boolean; ptr_late : ptr_t;
               rst_late : boolean; release : boolean);
var x : side_state_t;
var f : side_t;
var open, in_reset, raise, req_clear, ack_clear, clearing, step : boolean;
begin
  x := side[s];
  f := far(s);
  open := is_open(s);
  in_reset := in_reset_of(x);
  raise := raise_of(x);
  req_clear := req_clear_of(x, hold);
  ack_clear := ack_clear_of(x, hold);
  clearing := req_clear | ack_clear;

  -- own request
  if raise then
    side[s].clear_req := true;
    side[s].want := false;
  endif;
  if HANDSHAKE_ON_POR & in_reset & (x.req_cleared | x.wait_ack_low) then
    side[s].want := true;
  endif;
  if req_clear & pointers() then side[s].unserved := false; endif;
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
  if HANDSHAKE_ON_POR then
    side[s].settled := side[s].settled & !side[s].want & !in_reset &
                       (!RESET_SEEN | x.reset_seen);
    if RESET_SEEN & in_reset then side[s].reset_seen := true; endif;
  endif;

  -- synchronizers
  side[s].req_sync[1] := x.req_sync[0];
  if !req_late then side[s].req_sync[0] := req_line(f); endif;
  sample_ack(s, ack_late);
  side[s].req_fresh := false;
  if pointers() then
    side[s].ptr_sync[1] := x.ptr_sync[0];
    side[s].ptr_sync[0] := merge(gray(side[f].bin), x.ptr_sync[0], ptr_late);
    side[s].ptr_fresh := 0;
  endif;
  if HANDSHAKE_ON_POR then
    side[s].rst_sync[1] := x.rst_sync[0];
    if !rst_late then side[s].rst_sync[0] := x.rst; endif;
    side[s].rst_fresh := false;
  endif;

  -- pointers
  if !pointers() then
    step := false;
  elsif s = W then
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

  -- domain reset held, or let go after this edge
  if x.rst then
    hold_in_reset(s);
    if release then
      side[s].rst := false;
      side[s].rst_fresh := true;
    endif;
  endif;

  mark_lines(s, req_line_of(x), x.clear_ack);
  settle_fresh();
  count_tick(s);
end;

-- START

-- Both sides come out of power-on in reset, with pointers that take no reset
ruleset wbin : ptr_t; rbin : ptr_t do
startstate
begin
  undefine side;
  calm := false;
  for s : side_t do
    side[s].rst := true;
    side[s].clear_req := true;
    side[s].req_cleared := false;
    side[s].wait_ack_low := false;
    side[s].clear_ack := false;
    side[s].ack_cleared := false;
    for i : 0..1 do
      side[s].req_sync[i] := false;
      side[s].ack_sync[i] := false;
    end;
    side[s].req_fresh := false;
    side[s].ack_fresh := false;
    side[s].rst_fresh := false;
    if HANDSHAKE_ON_POR then
      side[s].want := false;
      for i : 0..1 do side[s].rst_sync[i] := true; end;
    endif;
    if POINTERS then
      for v : 1..PTR_MAX do side[s].launched[v] := false; end;
    endif;
  end;
  if POINTERS then
    side[W].bin := wbin;
    side[R].bin := rbin;
  endif;
  for s : side_t do
    side[s].rst := false;
    assert_reset(s);
  end;
  settle_fresh();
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
  for s : side_t do
    ticked[s] := false;
    undefine side[s].bin;
    undefine side[s].ptr_sync;
    undefine side[s].ptr_fresh;
    undefine side[s].decoded;
    undefine side[s].used;
    undefine side[s].launched;
    undefine side[s].unserved;
  end;
end;

ruleset s : side_t do

rule "reset"
  !calm & !side[s].rst &
  (RESET_MID_HANDSHAKE | (!side[s].clear_ack & !side[s].wait_ack_low))
==>
begin
  assert_reset(s);
  settle_fresh();
end;

-- An edge in reset of the RTL as built. Every flop with a reset holds, the
-- writer's decoded copy and count load zero because the side is closed, and
-- in the first attempt wait_ack_low and the acknowledge synchronizer keep
-- running. The reset synchronizer may let go at any such edge.
ruleset release : boolean; ack_late : boolean do
rule "ticks in reset"
  !HANDSHAKE_ON_POR &
  side[s].rst &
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
  if s = W & pointers() then
    side[s].decoded := 0;
    side[s].used := 0;
  endif;
  side[s].rst := !release;
  mark_lines(s, old_req, side[s].clear_ack);
  settle_fresh();
  count_tick(s);
end;
endruleset;

-- CLOCKS

-- A late bit is one that changed since this side's last edge and that the
-- first synchronizer flop misses, so it arrives one clock later. The domain
-- reset is held until the first flop of its synchronizer has caught it,
-- because vpu_reset_sync keeps it asserted for two edges after its source
-- lets go. Hold and enable are offered only where they change the edge.
ruleset hold : boolean; enable : boolean; req_late : boolean; ack_late : boolean;
        ptr_late : ptr_t; rst_late : boolean; release : boolean do
rule "ticks"
  (HANDSHAKE_ON_POR | !side[s].rst) &
  (hold -> !calm & (req_clear_of(side[s], false) | ack_clear_of(side[s], false))) &
  (enable -> is_open(s)) &
  (req_late -> side[s].req_fresh) &
  (ack_late -> side[s].ack_fresh) &
  (!pointers() -> ptr_late = 0) &
  (!pointers() | subset(ptr_late, side[s].ptr_fresh)) &
  (rst_late -> HANDSHAKE_ON_POR & side[s].rst_fresh) &
  (release -> HANDSHAKE_ON_POR & side[s].rst & (!rst_late | side[s].rst_sync[0])) &
  ((calm & side[s].rst) -> release)
==>
begin
  tick(s, hold, enable, req_late, ack_late, ptr_late, rst_late, release);
end;
endruleset;

endruleset;

-- PROPERTIES


invariant "open writer holds a read pointer copy that the reader did not launch since the writer's clear"
  (pointers() & is_open(W)) -> valid_copy(W, binary(side[W].ptr_sync[1]));

invariant "open writer holds a decoded read pointer that the reader did not launch since the writer's clear"
  (pointers() & is_open(W)) -> valid_copy(W, side[W].decoded);

invariant "open reader holds a write pointer copy that the writer did not launch since the reader's clear"
  (pointers() & is_open(R)) -> valid_copy(R, binary(side[R].ptr_sync[1]));

invariant "open FIFO holds more words than its depth"
  (pointers() & is_open(W) & is_open(R)) ->
  (side[W].bin + PTR_MAX + 1 - side[R].bin) % (PTR_MAX + 1) <= DEPTH;

invariant "side opens before its own request has cleared since its reset"
  pointers() -> forall s : side_t do is_open(s) -> !side[s].unserved endforall;

invariant "both sides open within the rounds after resets and holds stop"
  (calm & rounds = ROUNDS) -> (is_open(W) & is_open(R));

liveness "both sides open" is_open(W) & is_open(R);
