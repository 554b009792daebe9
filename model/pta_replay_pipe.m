-- SIZES
const
  BEATS: 3;                  -- beats in a flit packet
  SLOTS: 3;                  -- replay slots
  SEQ: 6;                    -- sequence space, twice the slots
  TAGS: 6;                   -- flit identities, for the data check
  CREDITS: 6;                -- largest transmit credit count
  HOLDS: 2;                  -- transmit hold periods
  BUG: 0;                    -- planted fault, 0 for none

type
  seq_t: 0..SEQ-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  count_t: 0..SLOTS;
  credit_t: 0..CREDITS;
  source: enum {NEW, REPLAY};

  beat_reg: record
    valid: boolean;
    kind: source;
    num: seq_t;
    beat: beat_t;
    tag: tag_t;
  end;

var
  -- INGRESS
  ingress_num: seq_t;
  ingress_tag: tag_t;

  -- REPLAY BUFFER
  sram: array [slot_t] of array [beat_t] of tag_t;
  oldest: seq_t;
  outstanding: count_t;
  replay_on: boolean;
  replay_num: seq_t;

  -- ACCESS STAGE SCHEDULE
  packet_on: boolean;
  packet_kind: source;
  packet_num: seq_t;
  packet_beat: beat_t;
  packet_tag: tag_t;         -- checker only, flit identity at the packet start

  -- NAK PATH
  rx_nak: seq_t;             -- tp_rx input register
  decode_nak: seq_t;         -- header decode
  start_nak: seq_t;          -- NAK waiting for a packet boundary

  -- PIPELINE
  access: beat_reg;          -- SRAM address register
  sram_out: beat_reg;        -- SRAM read data, or the new beat beside it
  read_reg: beat_reg;
  tx: beat_reg;              -- tp_tx register
  credit: credit_t;

  -- TRANSMIT HOLD
  hold: boolean;             -- CONTROL.TX_HOLD
  holds: 0..HOLDS;

  -- CHECKER STATE
  check_tag: array [slot_t] of tag_t;     -- flit held in each slot
  check_last_new: seq_t;
  check_wait: 1..8;          -- cycles since a NAK met an idle, credited output
  check_owed: seq_t;         -- next flit that a NAK still owes a replay of
  check_held: boolean;       -- TX_HELD seen since the hold was set

-- SEQUENCE ARITHMETIC
function seq_add(a: seq_t; b: 0..SEQ): seq_t;
begin
  return (a + b) % SEQ;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function held(n: seq_t): boolean;
begin
  return seq_diff(n, oldest) < outstanding;
end;

procedure clear_reg(var r: beat_reg);
begin
  undefine r;
  r.valid := false;
end;

-- START
startstate "reset"
begin
  ingress_num := 0;
  ingress_tag := 0;
  undefine sram;
  oldest := 0;
  outstanding := 0;
  replay_on := false;
  undefine replay_num;
  packet_on := false;
  undefine packet_kind;
  undefine packet_num;
  undefine packet_beat;
  undefine packet_tag;
  undefine rx_nak;
  undefine decode_nak;
  undefine start_nak;
  clear_reg(access);
  clear_reg(sram_out);
  clear_reg(read_reg);
  clear_reg(tx);
  credit := 0;
  hold := false;
  holds := 0;
  undefine check_tag;
  undefine check_last_new;
  undefine check_wait;
  undefine check_owed;
  check_held := false;
end;

-- ONE CORE CYCLE
-- Inputs: a whole flit waiting in the ingress delay line, a NAK beat on
-- tp_rx (or the replay timer, which acts as a NAK of the oldest flit), an
-- ACK of the oldest flit and a tp_tx_credit pulse.
ruleset flit_ready: boolean; nak: 0..2; ack: boolean; credit_in: boolean do
rule "clock"
  (nak = 0 | outstanding > 0)
  & (!ack | (outstanding > 0 & !(packet_on & packet_kind = NEW & packet_num = oldest)))
==>
var
  next_access: beat_reg;
  write_now: boolean;
  read_now: boolean;
  s: slot_t;
  idle: boolean;
begin
  -- TP_TX STAGE
  if tx.valid then
    if BUG = 2 then
      assert credit > 0 "beat sent without credit";
      credit := credit - 1;
    end;
  end;
  if !isundefined(check_wait) then
    if tx.valid & tx.kind = REPLAY then
      assert check_wait <= 6 "first replayed beat later than 6 cycles";
      undefine check_wait;
    else
      assert check_wait < 8 "no replayed beat within 8 cycles";
      check_wait := check_wait + 1;
    end;
  end;

  -- SRAM PORT
  -- The access register holds exactly one read or one write, except in the
  -- planted fault that writes new beats at the tp_tx stage.
  read_now := access.valid & access.kind = REPLAY;
  if BUG = 1 then
    write_now := tx.valid & tx.kind = NEW;
  else
    write_now := access.valid & access.kind = NEW;
  end;
  assert !(read_now & write_now) "SRAM read and write in one cycle";
  if BUG = 1 then
    if write_now then
      sram[tx.num % SLOTS][tx.beat] := tx.tag;
    end;
  elsif write_now then
    sram[access.num % SLOTS][access.beat] := access.tag;
  end;

  -- PIPELINE ADVANCE
  if read_reg.valid & read_reg.beat > 0 then
    assert tx.valid & tx.kind = read_reg.kind & tx.num = read_reg.num & tx.beat + 1 = read_reg.beat
      "packet cut on tp_tx";
  end;
  tx := read_reg;
  read_reg := sram_out;
  sram_out := access;
  if read_now then
    assert !isundefined(sram[access.num % SLOTS][access.beat]) "replayed beat differs from the original";
    assert sram[access.num % SLOTS][access.beat] = access.tag "replayed beat differs from the original";
    sram_out.tag := sram[access.num % SLOTS][access.beat];
  end;

  -- ACK
  if ack then
    undefine check_tag[oldest % SLOTS];
    oldest := seq_add(oldest, 1);
    outstanding := outstanding - 1;
    if replay_on & !held(replay_num) & BUG != 3 then
      if outstanding = 0 then
        replay_on := false;
        undefine replay_num;
      else
        replay_num := oldest;
      end;
    end;
    if !isundefined(check_owed) & !held(check_owed) then
      if outstanding = 0 then
        undefine check_owed;
      else
        check_owed := oldest;
      end;
    end;
  end;

  -- ACCESS STAGE SCHEDULE
  -- A NAK waits in the start register for the next packet boundary.
  idle := !packet_on & !access.valid & !sram_out.valid & !read_reg.valid & !tx.valid;
  if !isundefined(decode_nak) then
    start_nak := decode_nak;
  end;
  if (!packet_on | BUG = 4) & !isundefined(start_nak) then
    if held(start_nak) then
      replay_on := true;
      replay_num := start_nak;
      check_owed := start_nak;
    else
      undefine check_wait;
    end;
    undefine start_nak;
  end;

  if BUG = 7 & hold & replay_on then
    replay_on := false;
    undefine replay_num;
  end;

  -- The hold masks both requests, so a replay that a NAK started waits for
  -- the release.
  if !packet_on | (BUG = 4 & replay_on & packet_kind = NEW & replay_num != packet_num) then
    if replay_on & (!hold | BUG = 6) & (BUG = 2 | credit >= BEATS) then
      packet_on := true;
      packet_kind := REPLAY;
      packet_num := replay_num;
      packet_beat := 0;
      assert held(packet_num) "replay of a freed slot";
      assert packet_num = check_owed "replay out of order";
      packet_tag := check_tag[packet_num % SLOTS];
      if BUG != 2 then
        credit := credit - BEATS;
      end;
      replay_num := seq_add(replay_num, 1);
      if !held(replay_num) then
        replay_on := false;
        undefine replay_num;
      end;
      check_owed := seq_add(check_owed, 1);
      if !held(check_owed) then
        undefine check_owed;
      end;
    elsif !replay_on & !hold & flit_ready & outstanding < SLOTS & (BUG = 2 | credit >= BEATS) then
      assert isundefined(check_owed) "new flit ahead of an owed replay";
      packet_on := true;
      packet_kind := NEW;
      packet_num := ingress_num;
      packet_beat := 0;
      if BUG != 2 then
        credit := credit - BEATS;
      end;
      s := ingress_num % SLOTS;
      assert isundefined(check_tag[s]) "slot written while still held";
      check_tag[s] := ingress_tag;
      packet_tag := ingress_tag;
      if !isundefined(check_last_new) then
        assert ingress_num = seq_add(check_last_new, 1) "new flits out of order";
      end;
      check_last_new := ingress_num;
      outstanding := outstanding + 1;
      ingress_num := seq_add(ingress_num, 1);
      ingress_tag := (ingress_tag + 1) % TAGS;
      undefine check_wait;
    end;
  end;

  if packet_on & !(BUG = 5 & hold) then
    next_access.valid := true;
    next_access.kind := packet_kind;
    next_access.num := packet_num;
    next_access.beat := packet_beat;
    next_access.tag := packet_tag;
    if packet_beat = BEATS - 1 then
      packet_on := false;
      undefine packet_kind;
      undefine packet_num;
      undefine packet_beat;
      undefine packet_tag;
    else
      packet_beat := packet_beat + 1;
    end;
    access := next_access;
  else
    clear_reg(access);
  end;

  -- NAK PATH
  if isundefined(rx_nak) then
    undefine decode_nak;
  else
    decode_nak := rx_nak;
  end;
  if nak = 0 then
    undefine rx_nak;
  else
    rx_nak := seq_add(oldest, nak - 1);
    if idle & !hold & !packet_on & !replay_on & credit >= BEATS & held(rx_nak) & isundefined(check_wait) then
      check_wait := 1;
    end;
  end;

  -- CREDIT
  if credit_in & credit < CREDITS then
    credit := credit + 1;
  end;

  -- TX_HELD
  check_held := hold & (check_held | (!access.valid & !sram_out.valid & !read_reg.valid));
end;
end;

-- TRANSMIT HOLD
-- An APB write changes TX_HOLD between two cycles, so the pick of the cycle
-- that served it still saw the old value. The release is always enabled,
-- so a hold that the router keeps is not taken for a stall.
rule "router sets TX_HOLD"
  !hold & holds < HOLDS
==>
begin
  hold := true;
  holds := holds + 1;
  check_held := !access.valid & !sram_out.valid & !read_reg.valid;

  -- The NAK figure holds only with the hold off.
  undefine check_wait;
end;

rule "router clears TX_HOLD"
  hold
==>
begin
  hold := false;
  check_held := false;
end;

-- PROPERTIES
invariant "credit never negative after reservations"
  credit <= CREDITS;

invariant "no flit beat behind TX_HELD"
  check_held -> !access.valid & !sram_out.valid & !read_reg.valid;

liveness "a beat can always be sent"
  tx.valid;
