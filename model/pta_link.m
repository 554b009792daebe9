-- SIZES
const
  WINDOW: 2;                 -- replay slots
  SEQ: 8;                    -- sequence space, a multiple of WINDOW
  DATA: 8;                   -- flit identities, for the data and order checks
  CAP: 2;                    -- packets in flight each way
  SKIPS: 1;                  -- number jumps from the switch port
  RESETS: 1;                 -- core resets of each end
  HOLDS: 0;                  -- transmit holds of the sending end, 0 leaves both ends unheld
  BUG: 0;                    -- planted fault, 0 for none

type
  seq_t: 0..SEQ-1;
  data_t: 0..DATA-1;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  place_t: 0..CAP-1;
  fill_t: 0..CAP;

  down_kind: enum {FLIT, RESYNC};
  down_packet: record
    kind: down_kind;
    num: seq_t;
    data: data_t;            -- flits only
  end;

  up_code: enum {ACK, NAK, ECHO};
  up_packet: record
    code: up_code;
    num: seq_t;
  end;

  sync_state: enum {SYNC_NONE, SYNC_PENDING, SYNC_WAIT};
  nak_state: enum {NAK_NONE, NAK_DUE, NAK_SENT};

var
  -- SWITCH PORT
  port_num: seq_t;
  port_data: data_t;
  port_skips: 0..SKIPS;
  tx_resets: 0..RESETS;
  rx_resets: 0..RESETS;
  tx_holds: 0..HOLDS;

  -- SENDING END (framer and transmitter)
  frame_expect: seq_t;       -- undefined after a core reset
  head_valid: boolean;
  head_num: seq_t;
  head_data: data_t;
  head_resync: boolean;
  tx_next: seq_t;            -- next new number, undefined until the first resync ends
  tx_out: count_t;
  tx_slot: array [slot_t] of data_t;
  tx_replaying: boolean;
  tx_replay_num: seq_t;
  tx_sync: sync_state;
  tx_fresh: boolean;         -- core reset, first request not yet sent
  tx_hold: boolean;          -- CONTROL.TX_HOLD

  -- TRANSPORT
  down: array [place_t] of down_packet;
  down_fill: fill_t;
  up: array [place_t] of up_packet;
  up_fill: fill_t;

  -- RECEIVING END
  rx_expect: seq_t;          -- undefined after a core reset
  rx_nak: nak_state;
  rx_ack_due: boolean;
  rx_echo_due: boolean;
  rx_echo_num: seq_t;
  rx_hold: boolean;          -- its own TX_HOLD, which stops only flits of the other direction

  -- CHECKER STATE
  check_last: data_t;        -- last flit delivered
  check_done: array [slot_t] of boolean; -- slot delivered, or lost to a receiver restart
  check_gap_ok: boolean;     -- a counted resync after a sending-end restart
  check_tx_restart: boolean; -- sending end reset, its resync not yet echoed
  check_rx_restart: boolean; -- receiving end reset, nothing delivered since
  check_rx_rejoin: boolean;  -- receiving end reset, no two flits delivered in order since
  check_delivered: boolean;  -- the last step delivered a flit

-- SEQUENCE ARITHMETIC
function seq_add(a: seq_t; b: 0..SEQ): seq_t;
begin
  return (a + b) % SEQ;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function is_ahead(s: seq_t; e: seq_t): boolean;
begin
  return seq_diff(s, e) >= 1 & seq_diff(s, e) <= SEQ / 2 - 1;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function data_add(a: data_t; b: 0..DATA): data_t;
begin
  return (a + b) % DATA;
end;

-- TRANSPORT QUEUES
procedure send_down(kind: down_kind; num: seq_t; data: data_t);
begin
  assert down_fill < CAP "send into a full channel";
  down[down_fill].kind := kind;
  down[down_fill].num := num;
  if kind = FLIT then
    down[down_fill].data := data;
  end;
  down_fill := down_fill + 1;
end;

procedure drop_down(i: place_t);
begin
  for j: place_t do
    if j >= i & j + 1 < down_fill then
      down[j] := down[j + 1];
    end;
  end;
  down_fill := down_fill - 1;
  undefine down[down_fill];
end;

procedure send_up(code: up_code; num: seq_t);
begin
  assert up_fill < CAP "send into a full channel";
  up[up_fill].code := code;
  up[up_fill].num := num;
  up_fill := up_fill + 1;
end;

procedure drop_up(i: place_t);
begin
  for j: place_t do
    if j >= i & j + 1 < up_fill then
      up[j] := up[j + 1];
    end;
  end;
  up_fill := up_fill - 1;
  undefine up[up_fill];
end;

-- DELIVERY CHECK
procedure deliver(num: seq_t; d: data_t);
var
  oldest: seq_t;
  s: seq_t;
begin
  if !isundefined(check_last) & d != data_add(check_last, 1) then
    -- A switch port that renumbers around a restart can give the next flit
    -- the number that the receiver expects, so no resync counts the loss.
    -- Such runs are held to the ownership check alone.
    assert check_gap_ok | check_rx_rejoin | (port_skips > 0 & tx_resets + rx_resets > 0)
      "flit lost or repeated without a counted resync";
  else
    check_rx_rejoin := false;
  end;

  if !isundefined(tx_next) then
    oldest := seq_diff(tx_next, tx_out);
    if seq_diff(num, oldest) < tx_out & tx_slot[slot_of(num)] = d then
      check_done[slot_of(num)] := true;

      -- flits skipped by a restarted receiver
      if check_rx_restart then
        for i: count_t do
          s := seq_add(oldest, i);
          if seq_diff(num, oldest) > i then
            check_done[slot_of(s)] := true;
          end;
        end;
      end;
    end;
  end;

  check_last := d;
  if !check_tx_restart then
    check_gap_ok := false;
  end;
  check_rx_restart := false;
  check_delivered := true;
end;

-- SENDING END
procedure free_slots(count: count_t);
var
  oldest: seq_t;
  s: seq_t;
begin
  oldest := seq_diff(tx_next, tx_out);
  for i: count_t do
    if i < count then
      s := seq_add(oldest, i);
      assert check_rx_restart | check_done[slot_of(s)] "slot freed before its flit was delivered";
      undefine tx_slot[slot_of(s)];
      undefine check_done[slot_of(s)];
    end;
  end;
  tx_out := tx_out - count;
  if tx_replaying then
    if tx_out = 0 then
      tx_replaying := false;
      undefine tx_replay_num;
    elsif seq_diff(tx_replay_num, oldest) < count then
      tx_replay_num := seq_diff(tx_next, tx_out);
    end;
  end;
end;

procedure tx_receive(p: up_packet);
var
  oldest: seq_t;
  offset: seq_t;
begin
  if tx_sync = SYNC_WAIT then
    if p.code = ECHO & p.num = head_num then
      head_resync := false;
      tx_next := head_num;
      tx_sync := SYNC_NONE;
      check_tx_restart := false;
    end;
    return;
  end;

  if p.code = ECHO | isundefined(tx_next) then
    return;
  end;

  assert !is_ahead(p.num, seq_add(tx_next, SEQ - 1)) | (p.code = NAK & p.num = tx_next)
    "acknowledge of a number never sent";

  oldest := seq_diff(tx_next, tx_out);
  offset := seq_diff(p.num, oldest);
  if p.code = ACK then
    if offset < tx_out then
      if BUG = 1 & offset + 2 <= tx_out then
        free_slots(offset + 2);
      else
        free_slots(offset + 1);
      end;
    end;
  elsif offset <= tx_out then
    free_slots(offset);
    if tx_out > 0 then
      tx_replaying := true;
      tx_replay_num := p.num;
    end;
  elsif BUG != 6 then
    -- A NAK for a freed flit comes from a receiver that restarted behind
    -- the window. No replay can serve it, so drop the outstanding flits and
    -- move the receiver to the next new flit by a resync.
    assert rx_resets > 0 "NAK outside the window without a receiver restart";
    undefine tx_slot;
    undefine check_done;
    tx_out := 0;
    tx_replaying := false;
    undefine tx_replay_num;
    undefine frame_expect;
    check_tx_restart := true;
    if head_valid then
      head_resync := true;
      tx_sync := SYNC_PENDING;
    end;
  end;
end;

procedure tx_reset();
begin
  undefine frame_expect;
  head_valid := false;
  undefine head_num;
  undefine head_data;
  undefine head_resync;
  undefine tx_next;
  tx_out := 0;
  undefine tx_slot;
  undefine check_done;
  tx_replaying := false;
  undefine tx_replay_num;
  tx_sync := SYNC_NONE;
  tx_hold := false;
end;

-- RECEIVING END
procedure rx_nak_request();
begin
  if rx_nak = NAK_NONE then
    rx_nak := NAK_DUE;
  end;
end;

procedure rx_receive(p: down_packet; crc_ok: boolean);
begin
  if p.kind = RESYNC then
    if !isundefined(rx_expect) & rx_expect != p.num & (check_tx_restart | check_rx_rejoin) then
      check_gap_ok := true;
    end;
    rx_expect := p.num;
    rx_nak := NAK_NONE;
    rx_echo_due := true;
    rx_echo_num := p.num;
    return;
  end;

  if isundefined(rx_expect) then
    rx_expect := p.num;
  end;

  if p.num = rx_expect then
    if crc_ok then
      deliver(p.num, p.data);
      rx_expect := seq_add(rx_expect, 1);
      rx_nak := NAK_NONE;
      rx_ack_due := true;
    else
      rx_nak_request();
    end;
  elsif is_ahead(p.num, rx_expect) then
    rx_nak_request();
  else
    rx_ack_due := true;
  end;
end;

procedure rx_reset();
begin
  undefine rx_expect;
  rx_nak := NAK_NONE;
  rx_ack_due := false;
  rx_echo_due := false;
  undefine rx_echo_num;
  rx_hold := false;
end;

-- ROTATION
-- Every state is turned so that the switch port's number lies in the first
-- window and its flit identity is zero. The protocol only compares numbers
-- modulo SEQ, and a turn by whole windows keeps each slot, so this cuts the
-- state count without losing a behaviour.
procedure turn_seq(var x: seq_t; shift: seq_t);
begin
  if !isundefined(x) then
    x := seq_diff(x, shift);
  end;
end;

procedure turn_data(var x: data_t; shift: data_t);
begin
  if !isundefined(x) then
    x := (x + DATA - shift) % DATA;
  end;
end;

procedure normalize();
var
  shift: seq_t;
  data_shift: data_t;
begin
  shift := port_num - port_num % WINDOW;
  data_shift := port_data;

  turn_seq(port_num, shift);
  turn_seq(frame_expect, shift);
  turn_seq(head_num, shift);
  turn_seq(tx_next, shift);
  turn_seq(tx_replay_num, shift);
  turn_seq(rx_expect, shift);
  turn_seq(rx_echo_num, shift);
  for i: place_t do
    turn_seq(down[i].num, shift);
    turn_seq(up[i].num, shift);
    turn_data(down[i].data, data_shift);
  end;

  turn_data(port_data, data_shift);
  turn_data(head_data, data_shift);
  turn_data(check_last, data_shift);
  for i: slot_t do
    turn_data(tx_slot[i], data_shift);
  end;
end;

-- START
startstate "link up"
begin
  port_num := 0;
  port_data := 0;
  port_skips := 0;
  tx_resets := 0;
  rx_resets := 0;
  tx_holds := 0;
  tx_reset();
  tx_fresh := true;
  undefine down;
  down_fill := 0;
  undefine up;
  up_fill := 0;
  rx_reset();
  undefine check_last;
  check_gap_ok := false;
  check_tx_restart := false;
  check_rx_restart := false;
  check_rx_rejoin := false;
  check_delivered := false;
end;

-- SWITCH PORT AND FRAMER
ruleset back: boolean do
  rule "switch port jumps by one number"
    port_skips < SKIPS
  ==>
  begin
    check_delivered := false;
    port_skips := port_skips + 1;
    if back then
      port_num := seq_diff(port_num, 1);
    else
      port_num := seq_add(port_num, 1);
    end;
    normalize();
  end;
end;

rule "framer takes a flit"
  !head_valid
==>
begin
  check_delivered := false;
  head_valid := true;
  head_num := port_num;
  head_data := port_data;
  head_resync := isundefined(frame_expect) | frame_expect != port_num;
  frame_expect := seq_add(port_num, 1);
  port_num := seq_add(port_num, 1);
  port_data := data_add(port_data, 1);
  if head_resync & tx_sync = SYNC_NONE then
    tx_sync := SYNC_PENDING;
  end;
  normalize();
end;

-- TRANSMITTER
-- The first request after a core reset waits one replay timeout, by which
-- time every packet in flight and every echo already due has arrived.
rule "send resync request"
  tx_sync = SYNC_PENDING & tx_out = 0 & down_fill < CAP & !tx_hold
  & (!tx_fresh | BUG = 7 | (down_fill = 0 & up_fill = 0 & !rx_echo_due))
==>
begin
  check_delivered := false;
  tx_fresh := false;
  send_down(RESYNC, head_num, 0);
  if BUG = 2 then
    tx_sync := SYNC_NONE;
    head_resync := false;
    tx_next := head_num;
    check_tx_restart := false;
    else
    tx_sync := SYNC_WAIT;
  end;
  normalize();
end;

rule "repeat resync request"
  tx_sync = SYNC_WAIT & down_fill < CAP & !tx_hold
==>
begin
  check_delivered := false;
  send_down(RESYNC, head_num, 0);
  normalize();
end;

rule "send replayed flit"
  tx_replaying & down_fill < CAP & !tx_hold
==>
var
  s: seq_t;
begin
  check_delivered := false;
  s := tx_replay_num;
  if BUG = 3 then
    send_down(FLIT, s, tx_slot[slot_of(seq_diff(tx_next, 1))]);
  else
    send_down(FLIT, s, tx_slot[slot_of(s)]);
  end;
  tx_replay_num := seq_add(s, 1);
  if tx_replay_num = tx_next then
    tx_replaying := false;
    undefine tx_replay_num;
  end;
  normalize();
end;

rule "send new flit"
  head_valid & tx_sync = SYNC_NONE & !tx_replaying & tx_out < WINDOW & down_fill < CAP & !tx_hold
==>
begin
  check_delivered := false;
  assert head_num = tx_next "new flit out of sequence";
  tx_slot[slot_of(head_num)] := head_data;
  check_done[slot_of(head_num)] := false;
  send_down(FLIT, head_num, head_data);
  tx_out := tx_out + 1;
  tx_next := seq_add(head_num, 1);
  head_valid := false;
  undefine head_num;
  undefine head_data;
  undefine head_resync;
  normalize();
end;

-- The timer rests while a replay waits for the end of a hold.
rule "replay timer expires"
  tx_out > 0 & !(tx_hold & tx_replaying) & BUG != 4
==>
begin
  check_delivered := false;
  tx_replaying := true;
  tx_replay_num := seq_diff(tx_next, tx_out);
  normalize();
end;

rule "transmitter takes an ack field"
  up_fill > 0
==>
var
  p: up_packet;
begin
  check_delivered := false;
  p := up[0];
  drop_up(0);
  tx_receive(p);
  normalize();
end;

-- RECEIVER
-- A packet lost anywhere on the way is modelled as one that the receiver
-- drops for a bad HEC, and a flit corrupted on the way as one whose CRC
-- fails at the receiver.
rule "receiver drops a packet with a bad HEC"
  down_fill > 0
==>
begin
  check_delivered := false;
  drop_down(0);
  normalize();
end;

ruleset crc_ok: boolean do
  rule "receiver takes a packet"
    down_fill > 0 & (crc_ok | down[0].kind = FLIT)
  ==>
  var
    p: down_packet;
  begin
    check_delivered := false;
    p := down[0];
    drop_down(0);
    rx_receive(p, crc_ok);
    normalize();
  end;
end;

rule "transmitter drops a packet with a bad HEC"
  up_fill > 0
==>
begin
  check_delivered := false;
  drop_up(0);
  normalize();
end;

rule "receiver sends an ack field"
  up_fill < CAP & (rx_echo_due | rx_nak = NAK_DUE | rx_ack_due) & !(BUG = 9 & rx_hold)
==>
begin
  check_delivered := false;
  if rx_echo_due then
    send_up(ECHO, rx_echo_num);
    rx_echo_due := false;
    undefine rx_echo_num;
  elsif rx_nak = NAK_DUE then
    send_up(NAK, rx_expect);
    rx_nak := NAK_SENT;
    rx_ack_due := false;
  else
    if BUG = 5 then
      send_up(ACK, rx_expect);
    else
      send_up(ACK, seq_diff(rx_expect, 1));
    end;
    rx_ack_due := false;
  end;
  normalize();
end;

rule "receiver NAK lock expires"
  rx_nak = NAK_SENT & BUG != 8
==>
begin
  check_delivered := false;
  rx_nak := NAK_NONE;
  normalize();
end;

-- TRANSMIT HOLD
-- A held sending end delivers nothing until the router releases it, so the
-- release is always enabled and only a state after the last release can be
-- a deadlock. The receiving end may stay held for ever while its ACK, NAK
-- and echo still flow, so its hold is never released.
rule "router sets the transmit hold"
  !tx_hold & tx_holds < HOLDS
==>
begin
  check_delivered := false;
  tx_hold := true;
  tx_holds := tx_holds + 1;
end;

rule "router releases the transmit hold"
  tx_hold
==>
begin
  check_delivered := false;
  tx_hold := false;
end;

rule "router holds the receiving end"
  HOLDS > 0 & !rx_hold
==>
begin
  check_delivered := false;
  rx_hold := true;
end;

-- CORE RESETS
rule "core reset of the sending end"
  tx_resets < RESETS
==>
begin
  check_delivered := false;
  tx_resets := tx_resets + 1;

  tx_reset();
  tx_fresh := true;
  check_tx_restart := true;
  normalize();
end;

rule "core reset of the receiving end"
  rx_resets < RESETS
==>
begin
  check_delivered := false;
  rx_resets := rx_resets + 1;
  rx_reset();
  check_rx_restart := true;
  check_rx_rejoin := true;
  normalize();
end;

-- PROPERTIES
invariant "replay buffer within the window"
  tx_out <= WINDOW;

invariant "resync of a new number starts with the replay buffer empty"
  tx_sync = SYNC_WAIT -> tx_out = 0;

invariant "slots hold exactly the outstanding flits"
  forall s: slot_t do
    isundefined(tx_slot[s]) = (isundefined(tx_next) | seq_diff(seq_add(tx_next, SEQ - 1), s) % WINDOW >= tx_out)
  end;

liveness "a flit can always be delivered"
  check_delivered;
