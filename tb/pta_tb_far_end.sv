// Crossbar and far adapter seen from the transport ports.
module pta_tb_far_end
  import pta_ref_pkg::*;
  import pta_tb_pkg::*;
(
  input  logic         clk_g4,
  input  logic         clk_g3,
  input  logic         rate_sel,
  input  logic         xbar_rst_n,     // crossbar credit state, normally rst_core_n
  input  logic         dut_rst_n,
  input  logic         tp_tx_valid,
  input  logic         tp_tx_sop,
  input  logic [255:0] tp_tx_data,
  input  logic         tp_rx_credit,
  input  logic         tp_rate_gen4,
  output logic         tp_tx_credit,
  output logic         tp_rx_valid,
  output logic         tp_rx_sop,
  output logic [255:0] tp_rx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  BUFFER_BEATS = 128;
  localparam int  START_CYCLES = 32;
  localparam int  WINDOW       = 32;

  // CONTROLS SET BY THE TESTS
  bit      checks_on       = 1'b0;
  int      far_limit       = 0;      // egress flits the far end may send
  bit      pause_flits     = 1'b0;
  bit      suppress_ack    = 1'b0;
  int      ack_delay       = 16;
  int      far_timeout     = 300;
  bit      credit_stall    = 1'b0;
  int      rx_gap_pct      = 0;
  int      bad_flit_index  = -1;     // egress flit sent as kind 1 with a broken CRC
  bit      link_reset      = 1'b0;   // holds the far link layer in reset

  bit       force_pending  = 1'b0;   // one control packet built by the test
  longint   force_at       = 0;
  int       force_after_sop = -1;    // else sent this many cycles after the next new flit's sop
  bit [1:0] force_code     = ACK_NONE;
  bit [9:0] force_ack_seq  = '0;
  int       force_back     = -1;     // else the ack sequence is the expected number less this
  longint   force_cycle    = 0;
  bit [9:0] force_sent_seq = '0;
  int       credit_budget  = -1;     // credits still allowed, -1 for no limit
  bit       probe_ignore   = 1'b0;   // strobes where a rate change ignores them
  int       probes         = 0;
  int       reset_wait     = 0;      // cycles the adapter's first resync request waits after rst_core_n
  bit       nak_expected   = 1'b0;   // the next adapter NAK must name nak_expect
  bit [9:0] nak_expect     = '0;
  bit       hold_echo      = 1'b0;   // a due echo waits until this clears
  bit       hold_on        = 1'b0;   // TX_HOLD in force: only control packets may start

  int       bad_hec_left   = 0;      // one-beat packets with a broken HEC
  bit       bad_hec_mixed  = 1'b0;   // sent at random packet boundaries among the others

  // Error injection, each counter arms that many packets
  int       inj_rx_flit      = 0;    // flit payload bit on tp_rx
  int       inj_rx_flit_beat = 3;
  int       inj_rx_hec       = 0;    // header check on tp_rx
  int       inj_rx_hec_code  = -1;   // only packets with this ack code, -1 for any
  bit       inj_rx_hec_flit  = 1'b0; // only flit packets
  int       inj_tx_flit      = 0;    // flit payload bit on tp_tx
  int       inj_tx_flit_beat = 5;
  int       inj_tx_hec_nak   = 0;    // header check on tp_tx, packets that carry a NAK
  int       inj_tx_hec       = 0;    // header check on tp_tx, packets of this kind
  bit [1:0] inj_tx_hec_kind  = KIND_RESYNC;

  bit      trace = 1'b0;            // +trace prints every packet

  // CROSSBAR STATE
  bit     gen4            = 1'b1;    // clock the crossbar samples on
  longint cycle           = 0;
  int     xbar_run        = 0;       // cycles since the crossbar left reset
  int     dut_run         = 0;       // cycles since rst_core_n was released
  int     dut_in_reset    = 0;
  int     tx_credit_held  = 0;       // credits given to tp_tx and not yet used
  int     credit_return   = 0;       // beats freed here and not yet credited
  int     rx_credit       = 0;       // tp_rx credits granted by the adapter
  longint credits_given   = 0;
  longint rx_credits_seen = 0;

  int     rate_phase      = 0;       // 0 steady, 1 stopping, 2 switched, waiting for tp_rate_gen4
  int     rate_count      = 0;
  bit     rate_target     = 1'b1;
  int     stop_at         = 0;
  int     switch_at       = 0;
  bit     strobes_on      = 1'b1;
  int     switches        = 0;
  bit     switching       = 1'b0;
  bit     rate_at_edge    = 1'b1;    // rate_sel at the last edge

  // MONITOR OF THE ADAPTER OUTPUT
  flit_t    mon_packet    = '0;
  header_t  mon_header    = '0;
  int       mon_beat      = 0;
  int       mon_left      = 0;
  longint   mon_sop_cycle = 0;
  bit       mon_hi_valid  = 1'b0;
  bit [9:0] mon_hi        = '0;      // highest new flit number sent
  int       seen_index[1024];
  bit [1:0] seen_kind[1024];
  longint   tx_beats      = 0;
  longint   tx_packets    = 0;
  longint   tx_new_flits  = 0;
  longint   tx_replayed   = 0;
  longint   tx_controls   = 0;
  longint   tx_resyncs    = 0;
  longint   tx_naks       = 0;
  int       dut_idle      = 0;
  int       far_idle      = 0;
  longint   first_sop_after_force = 0;
  realtime  last_body_time = 0.0;    // newest beat of a flit packet on tp_tx
  longint   new_flit_cycle[$];
  longint   flit_cycle[$];
  bit [9:0] flit_seq_log[$];
  bit       flit_new_log[$];

  // FAR TRANSMITTER
  int       next_index     = 0;
  bit [9:0] next_seq       = 10'd0;
  bit [9:0] base_seq       = 10'd0;
  int       outstanding    = 0;
  flit_t    store[WINDOW];
  bit [1:0] store_kind[WINDOW];
  bit       replaying      = 1'b0;
  bit [9:0] replay_seq     = '0;
  int       timer          = 0;
  bit       resync_pending = 1'b1;
  bit       resync_wait    = 1'b0;
  bit [9:0] resync_seq     = '0;
  int       resync_timer   = 0;
  int       resync_hold    = 0;      // a restarted far end waits this long before its first request
  bit [9:0] last_sent_seq  = '0;     // newest far flit whose last beat went out
  bit       dut_resync_open = 1'b0;  // adapter request not yet answered by an intact echo
  bit [9:0] dut_resync_seq = '0;
  bit       dut_first_request = 1'b0;
  flit_t    send_packet    = '0;
  int       send_beat      = 0;
  int       send_left      = 0;
  longint   far_beats      = 0;
  longint   far_new_flits  = 0;
  longint   far_replays    = 0;
  longint   far_timeouts   = 0;
  longint   far_naks_sent  = 0;
  longint   far_echoes_sent = 0;
  longint   rx_hec_injected = 0;
  longint   rx_naks_broken = 0;
  longint   sent_cycle[1024];        // cycle of the last beat of each far flit
  longint   max_ack_latency = 0;     // last beat of a far flit to the ACK that frees it
  longint   resync_cycle[$];         // adapter resync requests
  longint   nak_cycle[$];            // adapter NAKs
  longint   rx_crc_injected = 0;

  // Flits the adapter holds for replay, from the headers it was sent intact
  bit [9:0] dut_oldest     = '0;
  int       dut_outstanding = 0;

  // FAR RECEIVER
  bit       e_valid        = 1'b0;
  bit [9:0] e_seq          = '0;
  bit       nak_sent       = 1'b0;
  bit       nak_due        = 1'b0;
  bit [9:0] nak_seq        = '0;
  int       nak_lock_age   = 0;      // cycles without a commit while a NAK is out
  bit       ack_due        = 1'b0;
  int       ack_age        = 0;
  bit       echo_due       = 1'b0;
  bit [9:0] echo_seq       = '0;
  longint   far_commits    = 0;
  longint   far_hec_err    = 0;
  longint   far_crc_err    = 0;
  longint   far_seq_err    = 0;
  longint   far_dup        = 0;
  longint   far_ingress_flag = 0;
  longint   far_resync_req = 0;
  longint   far_resync_moved = 0;
  longint   far_naks_taken = 0;
  longint   far_acks_taken = 0;
  longint   far_window_drops = 0;
  longint   far_restarts   = 0;

  // Ingress scoreboard: commits must follow the source's order. A forward
  // jump is allowed only after a resync request moved the expected number.
  // After a receiver restart, flits may also repeat until two are committed
  // in order. A flit counts as lost only when it was never committed.
  int       sb_next        = 0;
  int       sb_top         = 0;      // one past the highest flit committed
  bit       sb_skip_ok     = 1'b0;
  bit       sb_restart     = 1'b0;
  int       sb_in_order    = 0;
  longint   sb_lost        = 0;
  longint   sb_repeated    = 0;

  initial begin
    trace = $test$plusargs("trace");
    for (int s = 0; s < 1024; s++) begin
      seen_index[s] = -1;
      seen_kind[s] = 2'd0;
    end
    for (int s = 0; s < 1024; s++)
      sent_cycle[s] = 0;
    for (int s = 0; s < WINDOW; s++) begin
      store[s] = '0;
      store_kind[s] = KIND_FLIT;
    end
  end

  // CLOCK LOOP
  // Outputs are read and inputs driven after the edge of the clock in force
  // at the crossbar, so the adapter takes them at the next edge. Each cycle's
  // credits and packets follow from what was read in it, so both happen at
  // the sample time, which the transport budgets allow.
  real step_time = sample_delay();

  initial begin
    tp_tx_credit = 1'b0;
    tp_rx_valid  = 1'b0;
    tp_rx_sop    = 1'b0;
    tp_rx_data   = '0;
    forever begin
      if (gen4)
        @(posedge clk_g4);
      else
        @(posedge clk_g3);
      rate_at_edge = rate_sel;
      #(step_time);
      step();
    end
  end

  task automatic step();
    cycle++;
    track_resets();
    rate_contract();
    monitor();
    far_timers();
    drive_credit();
    drive_packets();
  endtask

  // RESETS
  task automatic track_resets();
    if (!dut_rst_n) begin
      dut_in_reset++;
      dut_run = 0;
      dut_first_request = 1'b1;
      dut_resync_open = 1'b0;
      mon_left = 0;
      mon_hi_valid = 1'b0;
      dut_outstanding = 0;
      for (int s = 0; s < 1024; s++)
        seen_index[s] = -1;
    end else begin
      dut_in_reset = 0;
      dut_run++;
    end

    if (!xbar_rst_n) begin
      xbar_run = 0;
      tx_credit_held = 0;
      credit_return = BUFFER_BEATS;
      rx_credit = 0;
      send_left = 0;
      gen4 = rate_sel;
      rate_phase = 2;
      strobes_on = 1'b0;
    end else begin
      xbar_run++;
    end

    if (link_reset) begin
      outstanding = 0;
      base_seq = next_seq;
      replaying = 1'b0;
      timer = 0;
      resync_pending = 1'b1;
      resync_wait = 1'b0;
      resync_hold = far_timeout;
      e_valid = 1'b0;
      nak_sent = 1'b0;
      nak_due = 1'b0;
      ack_due = 1'b0;
      echo_due = 1'b0;
      rx_credit += send_left;         // beats of a cut packet never use their credits
      send_left = 0;
    end
  endtask

  // RATE CONTRACT
  // Strobes stop at a random cycle up to 8 after rate_sel changes, the clock
  // changes at a random cycle from 32 to 60, and traffic resumes once
  // tp_rate_gen4 shows the new rate.
  task automatic rate_contract();
    if (!xbar_rst_n)
      return;
    if (rate_phase == 0 && rate_at_edge != gen4) begin
      rate_phase = 1;
      switching = 1'b1;
      rate_count = 0;
      rate_target = rate_at_edge;
      if (trace)
        $display("TRACE %0d rate_sel now %b", cycle, rate_at_edge);
      stop_at = $urandom_range(8, 1);
      switch_at = $urandom_range(60, 32);
    end
    if (rate_phase == 1) begin
      rate_count++;
      if (rate_count >= stop_at)
        strobes_on = 1'b0;
      if (rate_count == switch_at) begin
        gen4 = rate_target;
        rate_phase = 2;
      end
    end else if (rate_phase == 2) begin
      if (tp_rate_gen4 === gen4 && rate_at_edge == gen4) begin
        if (switching)
          switches++;
        switching = 1'b0;
        rate_phase = 0;
        strobes_on = 1'b1;
      end
    end
  endtask

  // MONITOR
  task automatic monitor();
    bool_checks();
    if (!dut_rst_n)
      return;

    if (tp_tx_valid) begin
      dut_idle = 0;
      tx_beats++;
      tx_credit_held--;
      if (tx_credit_held < 0) begin
        fail($sformatf("cycle %0d: tp_tx beat without a credit", cycle));
        tx_credit_held = 0;
      end
      if (tp_tx_sop) begin
        if (mon_left != 0)
          fail($sformatf("cycle %0d: tp_tx sop after %0d beats of a packet", cycle, mon_beat));
        mon_header = tp_tx_data[31:0];
        mon_packet = '0;
        mon_beat = 0;
        mon_left = packet_beats(mon_header.kind);
        mon_sop_cycle = cycle;
        if (hold_on && mon_header.kind != KIND_CONTROL)
          fail($sformatf("cycle %0d: packet kind %0d seq %0d started on tp_tx under TX_HOLD", cycle,
                         mon_header.kind, mon_header.seq));
        if (force_pending && force_after_sop >= 0 && packet_beats(mon_header.kind) == 8
            && mon_hi_valid && mon_header.seq == seq_add(mon_hi, 1)) begin
          force_at = cycle + force_after_sop;
          force_after_sop = -1;
        end
        if (force_cycle != 0 && first_sop_after_force == 0 && cycle > force_cycle)
          first_sop_after_force = cycle;
      end else if (mon_left == 0) begin
        fail($sformatf("cycle %0d: tp_tx beat outside a packet", cycle));
      end
      if (mon_left > 0) begin
        if (packet_beats(mon_header.kind) == 8)
          last_body_time = $realtime;
        mon_packet[256*mon_beat +: 256] = tp_tx_data;
        mon_beat++;
        mon_left--;
        if (mon_left == 0)
          packet_done();
      end
    end else begin
      dut_idle++;
      if (mon_left != 0) begin
        fail($sformatf("cycle %0d: tp_tx packet cut after %0d beats", cycle, mon_beat));
        mon_left = 0;
      end
    end

    if (tp_rx_credit) begin
      rx_credit++;
      rx_credits_seen++;
      if (rx_credit > BUFFER_BEATS)
        fail($sformatf("cycle %0d: %0d tp_rx credits outstanding", cycle, rx_credit));
    end
  endtask

  // Port rules: quiet in reset, at start and through a rate change
  task automatic bool_checks();
    if (!checks_on)
      return;
    if (!dut_rst_n) begin
      if (dut_in_reset > 1 && (tp_tx_valid !== 1'b0 || tp_rx_credit !== 1'b0))
        fail($sformatf("cycle %0d: tp_tx_valid %b tp_rx_credit %b in core reset", cycle,
                       tp_tx_valid, tp_rx_credit));
      return;
    end
    if (tp_tx_valid !== 1'b1 && tp_tx_data !== '0)
      fail($sformatf("cycle %0d: tp_tx_data not zero while tp_tx_valid is low", cycle));
    if (gen4 && dut_run <= START_CYCLES && (tp_tx_valid || tp_rx_credit))
      fail($sformatf("cycle %0d: strobe %0d cycles after core reset release", cycle, dut_run));
    if (rate_phase == 1 && rate_count >= 6 && tp_tx_valid && tp_tx_sop)
      fail($sformatf("cycle %0d: packet started %0d cycles after rate_sel changed", cycle,
                     rate_count));
    if (rate_phase == 1 && rate_count >= 5 && tp_rx_credit)
      fail($sformatf("cycle %0d: tp_rx_credit %0d cycles after rate_sel changed", cycle,
                     rate_count));
    if (((rate_phase == 1 && rate_count >= 14) || rate_phase == 2) && (tp_tx_valid || tp_rx_credit))
      fail($sformatf("cycle %0d: strobe during the rate change (phase %0d, cycle %0d)", cycle,
                     rate_phase, rate_count));
  endtask

  task automatic packet_done();
    header_t h = mon_packet[31:0];
    flit_t packet = mon_packet;

    tx_packets++;
    if (trace)
      $display("TRACE %0d adapter kind %0d seq %0d ack %0d/%0d index %0d credit %0d", mon_sop_cycle,
               h.kind, h.seq, h.ack_code, h.ack_seq, flit_index(packet_flit(mon_packet)),
               tx_credit_held);
    if (!header_ok(h))
      fail($sformatf("cycle %0d: adapter header %h has a bad HEC", cycle, h));
    if (h.ack_code == ACK_NONE && h.ack_seq != 0)
      fail($sformatf("cycle %0d: header %h carries an ack sequence with no ack code", cycle, h));
    if (h.ack_code == ACK_NAK) begin
      tx_naks++;
      nak_cycle.push_back(mon_sop_cycle);
    end

    case (h.kind)
      KIND_FLIT, KIND_FLIT_ERR: check_flit_packet(h);
      KIND_CONTROL: begin
        tx_controls++;
        if (h.seq != 0)
          fail($sformatf("cycle %0d: control packet with sequence %0d", cycle, h.seq));
        if (mon_packet[255:32] != '0)
          fail($sformatf("cycle %0d: control beat bytes 4 to 31 not zero", cycle));
      end
      default: begin
        tx_resyncs++;
        resync_cycle.push_back(mon_sop_cycle);
        if (dut_first_request && dut_run - (cycle - mon_sop_cycle) < reset_wait)
          fail($sformatf("cycle %0d: first resync request %0d cycles after rst_core_n, REPLAY_TIMEOUT %0d",
                         cycle, dut_run - (cycle - mon_sop_cycle), reset_wait));
        dut_first_request = 1'b0;
        dut_resync_open = 1'b1;
        dut_outstanding = 0;
        dut_resync_seq = h.seq;
        if (mon_packet[255:32] != '0)
          fail($sformatf("cycle %0d: resync beat bytes 4 to 31 not zero", cycle));
        mon_hi = seq_add(h.seq, -1);
        mon_hi_valid = 1'b1;
      end
    endcase

    // Crossbar faults, then the far end sees the packet
    if (inj_tx_hec_nak > 0 && h.ack_code == ACK_NAK) begin
      packet[27] = ~packet[27];
      inj_tx_hec_nak--;
      note($sformatf("cycle %0d: header check of adapter NAK %0d broken", cycle, h.ack_seq));
    end
    if (inj_tx_hec > 0 && h.kind == inj_tx_hec_kind) begin
      packet[27] = ~packet[27];
      inj_tx_hec--;
      note($sformatf("cycle %0d: header check of adapter packet kind %0d seq %0d broken", cycle,
                     h.kind, h.seq));
    end
    if (inj_tx_flit > 0 && packet_beats(h.kind) == 8) begin
      packet[256*inj_tx_flit_beat + 8*10 + 2] = ~packet[256*inj_tx_flit_beat + 8*10 + 2];
      inj_tx_flit--;
      note($sformatf("cycle %0d: payload of adapter flit %0d broken in beat %0d", cycle, h.seq,
                     inj_tx_flit_beat));
    end
    credit_return += packet_beats(h.kind);
    far_receive(packet);
  endtask

  task automatic check_flit_packet(header_t h);
    flit_t flit = packet_flit(mon_packet);
    int index = flit_index(flit);
    bit is_new;

    if (dut_resync_open)
      fail($sformatf("cycle %0d: flit %0d sent before the echo of resync request %0d", cycle, h.seq,
                     dut_resync_seq));

    if (mon_packet[2047:2032] != '0)
      fail($sformatf("cycle %0d: packet bytes 254 and 255 not zero", cycle));
    if (flit_stream(flit) != INGRESS_STREAM || !ingress_log.exists(index)) begin
      fail($sformatf("cycle %0d: tp_tx flit seq %0d is no flit the switch port sent", cycle, h.seq));
      return;
    end
    if (flit != ingress_log[index])
      fail($sformatf("cycle %0d: tp_tx flit %0d differs from the flit sent", cycle, index));
    if (ingress_bad[index] != (h.kind == KIND_FLIT_ERR))
      fail($sformatf("cycle %0d: flit %0d sent as kind %0d", cycle, index, h.kind));
    if (h.kind == KIND_FLIT && h.seq != flit_seq(flit))
      fail($sformatf("cycle %0d: header sequence %0d, flit %0d carries %0d", cycle, h.seq, index,
                     flit_seq(flit)));
    if (h.kind == KIND_FLIT_ERR && h.seq != ingress_seq[index])
      fail($sformatf("cycle %0d: kind 1 flit %0d numbered %0d, expected %0d", cycle, index, h.seq,
                     ingress_seq[index]));

    is_new = !mon_hi_valid || h.seq == seq_add(mon_hi, 1);
    if (is_new) begin
      mon_hi = h.seq;
      mon_hi_valid = 1'b1;
      seen_index[h.seq] = index;
      seen_kind[h.seq] = h.kind;
      tx_new_flits++;
      new_flit_cycle.push_back(mon_sop_cycle);
      if (dut_outstanding == 0)
        dut_oldest = h.seq;
      dut_outstanding++;
    end else begin
      tx_replayed++;
      if (((int'(mon_hi) - int'(h.seq)) & 1023) >= WINDOW)
        fail($sformatf("cycle %0d: flit %0d is neither new (%0d) nor in the replay window", cycle,
                       h.seq, seq_add(mon_hi, 1)));
      else if (seen_index[h.seq] != index || seen_kind[h.seq] != h.kind)
        fail($sformatf("cycle %0d: replayed flit %0d carries flit %0d kind %0d, first sent %0d kind %0d",
                       cycle, h.seq, index, h.kind, seen_index[h.seq], seen_kind[h.seq]));
    end
    flit_cycle.push_back(mon_sop_cycle);
    flit_seq_log.push_back(h.seq);
    flit_new_log.push_back(is_new);
  endtask

  // FAR RECEIVER
  task automatic far_receive(flit_t packet);
    header_t h = packet[31:0];
    if (link_reset)
      return;
    if (!header_ok(h)) begin
      far_hec_err++;
      return;
    end
    take_ack(h.ack_code, h.ack_seq);
    case (h.kind)
      KIND_FLIT, KIND_FLIT_ERR: receive_flit(h, packet_flit(packet));
      KIND_RESYNC: begin
        far_resync_req++;
        if (e_valid && e_seq != h.seq)
          far_resync_moved++;
        if (!e_valid || e_seq != h.seq)
          sb_skip_ok = 1'b1;
        e_seq = h.seq;
        e_valid = 1'b1;
        nak_sent = 1'b0;
        nak_due = 1'b0;
        echo_due = 1'b1;
        echo_seq = h.seq;
      end
      default: ;
    endcase
  endtask

  task automatic receive_flit(header_t h, flit_t flit);
    if (!e_valid) begin
      e_seq = h.seq;
      e_valid = 1'b1;
      sb_skip_ok = 1'b1;
    end
    if (h.seq == e_seq) begin
      if (h.kind == KIND_FLIT_ERR || flit_crc_ok(flit)) begin
        commit(flit, h.kind);
        e_seq = seq_add(e_seq, 1);
        ack_due = 1'b1;
        nak_sent = 1'b0;
        nak_due = 1'b0;
        nak_lock_age = 0;
      end else begin
        far_crc_err++;
        request_nak();
      end
    end else if (seq_ahead(h.seq, e_seq)) begin
      far_seq_err++;
      request_nak();
    end else begin
      far_dup++;
      ack_due = 1'b1;
    end
  endtask

  task automatic request_nak();
    if (!nak_sent) begin
      nak_lock_age = 0;
      nak_sent = 1'b1;
      nak_due = 1'b1;
      nak_seq = e_seq;
    end
  endtask

  task automatic commit(flit_t flit, bit [1:0] kind);
    int index = flit_index(flit);
    int first_lost;
    far_commits++;
    if (kind == KIND_FLIT_ERR)
      far_ingress_flag++;
    if (!ingress_log.exists(index) || flit_stream(flit) != INGRESS_STREAM) begin
      fail($sformatf("cycle %0d: far end committed an unknown flit", cycle));
      return;
    end
    if (flit != ingress_log[index])
      fail($sformatf("cycle %0d: far end committed flit %0d with other content", cycle, index));
    if (index == sb_next) begin
      if (++sb_in_order >= 2)
        sb_restart = 1'b0;
    end else if (sb_skip_ok && index > sb_next) begin
      first_lost = sb_top > sb_next ? sb_top : sb_next;
      if (index > first_lost) begin
        note($sformatf("ingress flits %0d to %0d lost across a resync", first_lost, index - 1));
        sb_lost += index - first_lost;
      end
      sb_in_order = 0;
    end else if (sb_restart && index < sb_next) begin
      note($sformatf("ingress flit %0d committed again after a receiver restart", index));
      sb_repeated++;
      sb_in_order = 0;
    end else begin
      fail($sformatf("cycle %0d: far end committed ingress flit %0d, expected %0d", cycle, index,
                     sb_next));
    end
    sb_next = index + 1;
    if (sb_next > sb_top)
      sb_top = sb_next;
    sb_skip_ok = 1'b0;
  endtask

  // The far receiver alone restarts: its expected number, NAK state and due
  // fields are lost, and the transmitter carries on.
  task automatic restart_receiver();
    e_valid = 1'b0;
    nak_sent = 1'b0;
    nak_due = 1'b0;
    nak_lock_age = 0;
    ack_due = 1'b0;
    echo_due = 1'b0;
    sb_restart = 1'b1;
    sb_in_order = 0;
    far_restarts++;
  endtask

  // ADAPTER REPLAY WINDOW
  // Headers that reach the adapter intact free its flits as the replay buffer
  // rules say. While a resync waits for its echo the buffer is empty.
  function automatic void adapter_takes(bit [1:0] code, bit [9:0] s);
    int offset = (int'(s) - int'(dut_oldest)) & 1023;
    if (dut_resync_open || dut_outstanding == 0)
      return;
    if (code == ACK_ACK && offset < dut_outstanding) begin
      dut_oldest = seq_add(s, 1);
      dut_outstanding -= offset + 1;
    end else if (code == ACK_NAK) begin
      if (offset <= dut_outstanding) begin
        dut_oldest = s;
        dut_outstanding -= offset;
      end else begin
        dut_outstanding = 0;
      end
    end
  endfunction

  // FAR TRANSMITTER, ACKS AND TIMER
  function automatic bit in_window(bit [9:0] s);
    return ((int'(s) - int'(base_seq)) & 1023) < outstanding;
  endfunction

  task automatic release_flits(int count);
    base_seq = seq_add(base_seq, count);
    outstanding -= count;
    timer = 0;
    if (replaying && (outstanding == 0 || !in_window(replay_seq))) begin
      replaying = outstanding > 0;
      replay_seq = base_seq;
    end
  endtask

  task automatic start_replay(bit [9:0] s);
    replaying = 1'b1;
    replay_seq = s;
    timer = 0;
    far_replays++;
  endtask

  task automatic take_ack(bit [1:0] code, bit [9:0] s);
    if (code == ACK_NONE)
      return;
    if (resync_wait) begin
      if (code == ACK_ECHO && s == resync_seq) begin
        resync_wait = 1'b0;
        resync_pending = 1'b0;
      end
      return;
    end
    if (code == ACK_ACK) begin
      if (outstanding > 0 && seq_ahead(s, last_sent_seq))
        fail($sformatf("cycle %0d: ACK %0d of a flit not yet sent whole (last %0d)", cycle, s,
                       last_sent_seq));
      if (in_window(s)) begin
        far_acks_taken++;
        if (cycle - sent_cycle[s] > max_ack_latency)
          max_ack_latency = cycle - sent_cycle[s];
        release_flits(((int'(s) - int'(base_seq)) & 1023) + 1);
      end
    end else if (code == ACK_NAK) begin
      if (nak_expected && s != nak_expect)
        fail($sformatf("cycle %0d: adapter NAKed %0d, the first flit it lost was %0d", cycle, s,
                       nak_expect));
      nak_expected = 1'b0;
      if (in_window(s) || s == next_seq) begin
        far_naks_taken++;
        release_flits((int'(s) - int'(base_seq)) & 1023);
        if (s != next_seq)
          start_replay(s);
      end else if (seq_ahead(s, next_seq)) begin
        fail($sformatf("cycle %0d: NAK %0d of a flit not yet sent (next %0d)", cycle, s, next_seq));
      end else if (outstanding > 0) begin
        // Behind the window: the adapter's receiver restarted. Every
        // outstanding flit is dropped and the next one starts a resync.
        note($sformatf("cycle %0d: NAK %0d behind the window, far end resyncs", cycle, s));
        far_window_drops++;
        outstanding = 0;
        base_seq = next_seq;
        replaying = 1'b0;
        resync_pending = 1'b1;
      end
    end
  endtask

  task automatic far_timers();
    if (outstanding > 0 && !resync_wait) begin
      timer++;
      if (timer >= far_timeout) begin
        far_timeouts++;
        start_replay(base_seq);
      end
    end else begin
      timer = 0;
    end
    if (resync_wait)
      resync_timer++;
    if (resync_hold > 0)
      resync_hold--;
    if (nak_sent)
      nak_lock_age++;
    if (nak_sent && far_timeout > 0 && nak_lock_age >= far_timeout) begin
      nak_sent = 1'b0;
      nak_lock_age = 0;
    end
    if (ack_due)
      ack_age++;
    else
      ack_age = 0;
  endtask

  // CREDITS TO THE ADAPTER
  // From d + 24 the adapter ignores its inputs until the new rate shows, so
  // a credit and a packet beat driven at cycles 30 and 31 must change nothing.
  function automatic bit probe_cycle();
    return probe_ignore && xbar_rst_n && rate_phase == 1 && (rate_count == 30 || rate_count == 31);
  endfunction

  task automatic drive_credit();
    tp_tx_credit = 1'b0;
    if (probe_cycle()) begin
      tp_tx_credit = 1'b1;
      return;
    end
    if (xbar_rst_n && xbar_run > START_CYCLES && strobes_on && !credit_stall && credit_return > 0
        && credit_budget != 0) begin
      if (credit_budget > 0)
        credit_budget--;
      tp_tx_credit = 1'b1;
      credit_return--;
      tx_credit_held++;
      credits_given++;
    end
  endtask

  // PACKETS TO THE ADAPTER
  task automatic drive_packets();
    tp_rx_valid = 1'b0;
    tp_rx_sop = $urandom_range(1, 0);
    tp_rx_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (probe_cycle()) begin
      header_t junk = make_header(KIND_CONTROL, ACK_NONE, '0, '0);
      junk.hec = ~junk.hec;
      tp_rx_valid = 1'b1;
      tp_rx_sop = 1'b1;
      tp_rx_data = {224'd0, junk};
      probes++;
      return;
    end
    if (!xbar_rst_n || !strobes_on || xbar_run <= START_CYCLES || link_reset) begin
      far_idle++;
      return;
    end
    if (send_left == 0 && !choose_packet()) begin
      far_idle++;
      return;
    end
    if (rx_gap_pct > 0 && $urandom_range(99, 0) < rx_gap_pct) begin
      far_idle = 0;
      return;
    end
    tp_rx_valid = 1'b1;
    tp_rx_sop = send_beat == 0;
    tp_rx_data = send_packet[256*send_beat +: 256];
    send_beat++;
    send_left--;
    if (send_left == 0 && send_beat == 8) begin
      sent_cycle[send_packet[13:4]] = cycle;
      if (!seq_behind(send_packet[13:4], last_sent_seq))
        last_sent_seq = send_packet[13:4];
    end
    far_beats++;
    far_idle = 0;
  endtask

  function automatic bit resync_due();
    if (resync_wait)
      return resync_timer >= far_timeout;
    return resync_pending && resync_hold == 0 && outstanding == 0 && !pause_flits
           && next_index < far_limit;
  endfunction

  function automatic bit new_flit_ready();
    return !pause_flits && next_index < far_limit && outstanding < WINDOW && !resync_pending
           && !resync_wait;
  endfunction

  // Picks the next packet in the order of the specification's scheduler and
  // starts it only when the adapter has credited its whole length.
  function automatic bit choose_packet();
    header_t h;
    flit_t flit = '0;
    bit [1:0] kind;
    bit [9:0] seq = '0;
    bit [1:0] code = ACK_NONE;
    bit [9:0] code_seq = '0;
    int beats;
    int slot;
    bit is_new = 1'b0;
    bit is_forced = 1'b0;
    bit is_junk = 1'b0;

    if (force_pending && cycle >= force_at) begin
      kind = KIND_CONTROL;
      code = force_code;
      code_seq = force_back >= 0 ? seq_add(e_seq, -force_back) : force_ack_seq;
      is_forced = 1'b1;
    end else if (bad_hec_left > 0 && (!bad_hec_mixed || $urandom_range(1, 0) == 1)) begin
      kind = KIND_CONTROL;
      is_junk = 1'b1;
    end else if (resync_due()) begin
      kind = KIND_RESYNC;
      seq = next_seq;
    end else if (replaying) begin
      slot = replay_seq % WINDOW;
      kind = store_kind[slot];
      seq = replay_seq;
      flit = store[slot];
    end else if (new_flit_ready()) begin
      kind = next_index == bad_flit_index ? KIND_FLIT_ERR : KIND_FLIT;
      seq = next_seq;
      is_new = 1'b1;
    end else if ((echo_due && !hold_echo) || nak_due
                 || (ack_due && !suppress_ack && ack_age >= ack_delay)) begin
      kind = KIND_CONTROL;
    end else begin
      return 1'b0;
    end

    beats = packet_beats(kind);
    if (rx_credit < beats)
      return 1'b0;
    rx_credit -= beats;

    if (!is_forced && !is_junk) begin
      if (echo_due && !hold_echo) begin
        code = ACK_ECHO;
        code_seq = echo_seq;
        echo_due = 1'b0;
        far_echoes_sent++;
      end else if (nak_due) begin
        code = ACK_NAK;
        code_seq = nak_seq;
        nak_due = 1'b0;
        ack_due = 1'b0;
        far_naks_sent++;
      end else if (ack_due && !suppress_ack) begin
        code = ACK_ACK;
        code_seq = seq_add(e_seq, -1);
        ack_due = 1'b0;
      end
    end

    if (is_new) begin
      flit = make_flit(EGRESS_STREAM, next_index, next_seq);
      if (kind == KIND_FLIT_ERR)
        flit = corrupt_flit(flit);
      egress_log[next_index] = flit;
      egress_bad[next_index] = kind == KIND_FLIT_ERR;
      slot = next_seq % WINDOW;
      store[slot] = flit;
      store_kind[slot] = kind;
      if (outstanding == 0)
        timer = 0;
      outstanding++;
      next_seq = seq_add(next_seq, 1);
      next_index++;
      far_new_flits++;
    end else if (kind == KIND_FLIT || kind == KIND_FLIT_ERR) begin
      replay_seq = seq_add(replay_seq, 1);
      if (replay_seq == next_seq)
        replaying = 1'b0;
    end else if (kind == KIND_RESYNC) begin
      resync_wait = 1'b1;
      resync_seq = seq;
      resync_timer = 0;
    end

    h = make_header(kind, code, seq, code_seq);
    if (is_junk) begin
      h.hec = ~h.hec;
      bad_hec_left--;
    end
    if (is_forced) begin
      force_pending = 1'b0;
      force_cycle = cycle;
      force_sent_seq = code_seq;
      first_sop_after_force = 0;
    end

    send_packet = make_packet(h, flit);
    if (trace)
      $display("TRACE %0d far kind %0d seq %0d ack %0d/%0d index %0d credit %0d", cycle, kind,
               seq, code, code_seq, flit_index(flit), rx_credit);
    if (inj_rx_hec > 0 && !is_junk && (inj_rx_hec_code < 0 || code == inj_rx_hec_code)
        && (!inj_rx_hec_flit || beats == 8)) begin
      send_packet[26] = ~send_packet[26];
      inj_rx_hec--;
      rx_hec_injected++;
      if (beats == 8 && !nak_expected) begin
        nak_expected = 1'b1;
        nak_expect = seq;
      end
      if (code == ACK_NAK)
        rx_naks_broken++;
      note($sformatf("cycle %0d: header check of far packet kind %0d code %0d seq %0d broken",
                     cycle, kind, code, code_seq));
    end else if (inj_rx_flit > 0 && beats == 8 && kind == KIND_FLIT) begin
      send_packet[256*inj_rx_flit_beat + 8*10 + 5] = ~send_packet[256*inj_rx_flit_beat + 8*10 + 5];
      inj_rx_flit--;
      rx_crc_injected++;
      if (!nak_expected) begin
        nak_expected = 1'b1;
        nak_expect = seq;
      end
      note($sformatf("cycle %0d: payload of far flit %0d broken in beat %0d", cycle, seq,
                     inj_rx_flit_beat));
    end
    if (header_ok(send_packet[31:0]))
      adapter_takes(code, code_seq);

    // A forced echo stands for a stale copy from before an adapter reset, so it
    // answers no request that the monitor has seen.
    if (code == ACK_ECHO && code_seq == dut_resync_seq && header_ok(send_packet[31:0]) && !is_forced)
      dut_resync_open = 1'b0;
    send_beat = 0;
    send_left = beats;
    return 1'b1;
  endfunction

endmodule
