// Unit testbench of the transmit direction: framer, replay buffer and scheduler against a far-end receiver model.
`timescale 1ps/1ps
module tb;

  localparam logic [63:0] POLY = 64'h42F0_E1EB_A9EA_3693;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // DEVICE UNDER TEST
  logic         fifo_valid = 1'b0;
  logic         fifo_ready;
  logic [256:0] fifo_data = '0;
  logic         flit_valid;
  logic         flit_resync;
  logic [9:0]   flit_seq;
  logic         flit_take;
  logic         flit_error;
  logic [255:0] flit_data;
  logic         event_crc_err;
  logic         event_seq_disc;
  logic         event_cut;
  logic         next_read;
  logic         next_write;
  logic [4:0]   next_slot;
  logic [2:0]   next_beat;
  logic [255:0] beat_data;
  logic         kind_write;
  logic [4:0]   kind_write_slot;
  logic         kind_write_error;
  logic [4:0]   kind_read_slot;
  logic         kind_read_error;
  logic         tp_tx_valid;
  logic         tp_tx_sop;
  logic [255:0] tp_tx_data;
  logic         tp_tx_credit = 1'b0;
  logic         input_enable = 1'b1;
  logic         strobe_enable = 1'b1;
  logic         tx_hold = 1'b0;
  logic         tx_idle;
  logic         tx_held;
  logic [15:0]  replay_timeout = 16'd300;
  logic [5:0]   outstanding;
  logic         resync_pending;
  logic         event_nak;
  logic         event_replay;
  logic         event_timeout;
  logic         rx_ack_valid = 1'b0;
  logic         rx_nak_valid = 1'b0;
  logic         rx_echo_valid = 1'b0;
  logic [9:0]   rx_ack_seq = '0;
  logic         ack_due = 1'b0;
  logic [9:0]   ack_seq = '0;
  logic         nak_due = 1'b0;
  logic [9:0]   nak_seq = '0;
  logic         echo_due = 1'b0;
  logic [9:0]   echo_seq = '0;
  logic         ack_taken;
  logic         nak_taken;
  logic         echo_taken;

  pta_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .fifo_valid     (fifo_valid),
    .fifo_ready     (fifo_ready),
    .fifo_data      (fifo_data),
    .flit_valid     (flit_valid),
    .flit_resync    (flit_resync),
    .flit_seq       (flit_seq),
    .flit_take      (flit_take),
    .flit_error     (flit_error),
    .flit_data      (flit_data),
    .event_crc_err  (event_crc_err),
    .event_seq_disc (event_seq_disc),
    .event_cut      (event_cut)
  );

  // The derivative part's bench is built with PTA_REPLAY_2X128 defined,
  // which puts the replay buffer into two 256x128 SRAMs
`ifdef PTA_REPLAY_2X128
  localparam int SRAMS = 2;
`else
  localparam int SRAMS = 4;
`endif

  pta_replay #(.SRAMS(SRAMS)) u_replay (
    .clk              (clk),
    .rst_n            (rst_n),
    .next_read        (next_read),
    .next_write       (next_write),
    .next_slot        (next_slot),
    .next_beat        (next_beat),
    .write_data       (flit_data),
    .beat_data        (beat_data),
    .kind_write       (kind_write),
    .kind_write_slot  (kind_write_slot),
    .kind_write_error (kind_write_error),
    .kind_read_slot   (kind_read_slot),
    .kind_read_error  (kind_read_error)
  );

  pta_tx u_tx (.*);

  // CYCLE COUNT
  // Inputs change on the falling edge; monitors on the rising edge see the
  // cycle that ends there under the same count.
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // SRAM PORTS AND CLOCK GATES
  // Each SRAM sees one access a cycle at most, and its gated clock rises at
  // exactly the edges where its wrapper makes an access.
  wire [SRAMS-1:0] lane_read;
  wire [SRAMS-1:0] lane_write;
  wire [SRAMS-1:0] macro_clk;

`ifdef PTA_REPLAY_2X128
  assign lane_read    = {u_replay.u_sram_1.read, u_replay.u_sram_0.read};
  assign lane_write   = {u_replay.u_sram_1.write, u_replay.u_sram_0.write};
  assign macro_clk    = {u_replay.u_sram_1.u_macro.clk, u_replay.u_sram_0.u_macro.clk};
`else
  assign lane_read    = {u_replay.u_sram_3.read, u_replay.u_sram_2.read,
                         u_replay.u_sram_1.read, u_replay.u_sram_0.read};
  assign lane_write   = {u_replay.u_sram_3.write, u_replay.u_sram_2.write,
                         u_replay.u_sram_1.write, u_replay.u_sram_0.write};
  assign macro_clk    = {u_replay.u_sram_3.u_macro.clk, u_replay.u_sram_2.u_macro.clk,
                         u_replay.u_sram_1.u_macro.clk, u_replay.u_sram_0.u_macro.clk};
`endif

  int sram_accesses = 0;
  int sram_collisions = 0;
  int gate_faults = 0;

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram_check
    bit access_edge = 1'b0;
    bit clock_edge = 1'b0;

    always @(posedge clk)
      access_edge = (lane_read[s] | lane_write[s]) === 1'b1;

    always @(posedge macro_clk[s])
      clock_edge = 1'b1;

    // Sampled half a cycle after the edge, once the gate has answered it
    always @(negedge clk) begin
      if (rst_n === 1'b1 && cycle > 2) begin
        if (access_edge && !clock_edge) begin
          gate_faults++;
          fail($sformatf("SRAM %0d access without a clock edge", s));
        end
        if (!access_edge && clock_edge) begin
          gate_faults++;
          fail($sformatf("SRAM %0d clock edge without an access", s));
        end
        if (lane_read[s] === 1'b1 && lane_write[s] === 1'b1) begin
          sram_collisions++;
          fail($sformatf("SRAM %0d read and written in one cycle", s));
        end
        if (s == 0)
          sram_accesses += access_edge;
      end
      clock_edge = 1'b0;
    end
  end

  // The scheduler's own access request, one port for both kinds
  always @(posedge clk)
    if (rst_n === 1'b1 && next_read === 1'b1 && next_write === 1'b1)
      fail("replay read and new flit write requested in one cycle");

  // REFERENCE FUNCTIONS
  function automatic logic [63:0] crc_byte(input logic [63:0] remainder, input logic [7:0] value);
    logic feedback;
    for (int q = 7; q >= 0; q--) begin
      feedback  = remainder[63] ^ value[q];
      remainder = {remainder[62:0], 1'b0} ^ (feedback ? POLY : 64'd0);
    end
    return remainder;
  endfunction

  function automatic logic [7:0] header_check(input logic [23:0] header);
    logic [7:0] check;
    logic       feedback;
    check = 8'd0;
    for (int b = 0; b < 3; b++)
      for (int q = 7; q >= 0; q--) begin
        feedback = check[7] ^ header[8*b + q];
        check    = {check[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
    return check ^ 8'h55;
  endfunction

  // Flit bytes 0 to 249 of a packet, with the pad zero, give a zero remainder when good
  function automatic bit packet_crc_good(input logic [2047:0] packet);
    logic [63:0] remainder;
    remainder = '1;
    for (int j = 0; j < 256; j++)
      remainder = crc_byte(remainder, (j < 250) ? packet[8*(j + 4) +: 8] : 8'd0);
    return remainder == 64'd0;
  endfunction

  // FRAMING MODEL
  typedef struct {
    logic [9:0]    number;
    bit            error;
    bit            resync;
    logic [2047:0] packet;    // packet bytes with the header bytes zero
  } framed_t;

  framed_t      framed [$];      // framed and not yet committed by the far end
  framed_t      committed [$];   // the last ones committed, which replays may still repeat
  logic [256:0] input_beats [$];
  bit           model_expected_valid = 1'b0;
  logic [9:0]   model_expected = '0;
  int           model_crc_err = 0;
  int           model_seq_disc = 0;
  int           model_cut = 0;
  int           model_flits = 0;
  bit           in_flit = 1'b0;

  localparam int GOOD = 0;
  localparam int FLIP_BIT = 1;
  localparam int FLIP_NUMBER = 2;
  localparam int FLIP_PAD = 3;

  task automatic push_flit(input logic [9:0] seq, input int fault, input int cut_after);
    logic [7:0]    flit [256];
    logic [63:0]   remainder;
    logic [2047:0] packet;
    framed_t       entry;
    int            flip;
    bit            good;
    good = (fault == GOOD);
    remainder = '1;
    for (int j = 0; j < 242; j++) begin
      flit[j] = 8'($urandom);
      if (j == 236)
        flit[j] = seq[7:0];
      if (j == 237)
        flit[j] = {flit[j][7:2], seq[9:8]};
      remainder = crc_byte(remainder, flit[j]);
    end
    for (int j = 0; j < 8; j++)
      flit[242 + j] = remainder[63 - 8*j -: 8];
    for (int j = 250; j < 256; j++)
      flit[j] = 8'd0;
    case (fault)
      FLIP_BIT: flip = $urandom_range(2047);
      FLIP_NUMBER: flip = 8 * 236 + $urandom_range(9);
      FLIP_PAD: flip = 8 * 250 + $urandom_range(47);
      default: flip = -1;
    endcase
    if (flip >= 0)
      flit[flip / 8][flip % 8] = ~flit[flip / 8][flip % 8];
    if (in_flit)
      model_cut++;
    for (int k = 0; k < 8 && k < cut_after; k++) begin
      logic [255:0] beat;
      for (int i = 0; i < 32; i++)
        beat[8*i +: 8] = flit[32*k + i];
      input_beats.push_back({k == 0, beat});
    end
    if (cut_after < 8) begin
      in_flit = 1'b1;
      return;
    end
    in_flit = 1'b0;
    model_flits++;

    packet = '0;
    for (int j = 0; j < 250; j++)
      packet[8*(j + 4) +: 8] = flit[j];
    entry.packet = packet;
    entry.error  = !good;
    entry.resync = 1'b0;
    if (good && model_expected_valid && seq == model_expected) begin
      entry.number = seq;
    end else if (good) begin
      if (model_expected_valid)
        model_seq_disc++;
      entry.number = seq;
      entry.resync = 1'b1;
      model_expected_valid = 1'b1;
    end else begin
      model_crc_err++;
      if (!model_expected_valid)
        return;
      entry.number = model_expected;
    end
    model_expected = entry.number + 10'd1;
    framed.push_back(entry);
  endtask

  // Junk beats without sof outside a flit are discarded without a count
  task automatic push_junk();
    input_beats.push_back({1'b0, {8{$urandom}}});
  endtask

  // SWITCH-PORT SIDE
  int  gap_percent = 0;
  bit  accepted = 1'b0;

  always @(posedge clk)
    accepted <= fifo_valid & fifo_ready;

  always @(negedge clk) begin
    if (!fifo_valid || accepted) begin
      if (input_beats.size() != 0 && rst_n && $urandom_range(99) >= gap_percent) begin
        fifo_valid = 1'b1;
        fifo_data  = input_beats.pop_front();
      end else begin
        fifo_valid = 1'b0;
        fifo_data  = {1'b0, {8{$urandom}}};
      end
    end
  end

  // LOCAL ACK REQUESTS
  // Levels held until taken, as the receive side holds them.
  int  due_percent = 0;
  bit  taken_ack = 1'b0;
  bit  taken_nak = 1'b0;
  bit  taken_echo = 1'b0;

  always @(posedge clk) begin
    taken_ack  <= ack_taken;
    taken_nak  <= nak_taken;
    taken_echo <= echo_taken;
  end

  always @(negedge clk) begin
    if (taken_ack)
      ack_due = 1'b0;
    if (taken_nak)
      nak_due = 1'b0;
    if (taken_echo)
      echo_due = 1'b0;
    if (!ack_due && $urandom_range(999) < due_percent) begin
      ack_due = 1'b1;
      ack_seq = 10'($urandom);
    end
    if (!nak_due && $urandom_range(999) < due_percent / 4) begin
      nak_due = 1'b1;
      nak_seq = 10'($urandom);
    end
    if (!echo_due && $urandom_range(999) < due_percent / 8) begin
      echo_due = 1'b1;
      echo_seq = 10'($urandom);
    end
  end

  // FAR END
  int         reverse_percent = 30;
  int         loss_percent = 0;
  int         corrupt_percent = 0;
  bit         far_valid = 1'b0;
  logic [9:0] far_expected = '0;
  bit         far_nak_sent = 1'b0;
  bit         far_ack_due = 1'b0;
  bit         far_nak_due = 1'b0;
  logic [9:0] far_nak_seq = '0;
  bit         far_echo_due = 1'b0;
  logic [9:0] far_echo_seq = '0;
  int         far_commits = 0;
  int         far_dups = 0;
  int         far_naks = 0;
  int         credit_pool = 128;        // beats the far end can still accept credit for
  int         credit_return = 0;
  int         credit_granted = 0;
  int         spurious_credits = 0;
  int         credit_percent = 100;

  always @(negedge clk) begin
    tp_tx_credit = 1'b0;
    if (!input_enable) begin
      tp_tx_credit = ($urandom_range(3) == 0);
      spurious_credits += tp_tx_credit;
    end else if (credit_pool + credit_return > 0 && rst_n && $urandom_range(99) < credit_percent) begin
      tp_tx_credit = 1'b1;
      if (credit_pool > 0)
        credit_pool--;
      else
        credit_return--;
    end
  end

  bit         inject_nak = 1'b0;
  bit         inject_ack = 1'b0;
  bit         inject_echo = 1'b0;
  int         bogus_permille = 0;
  bit         bogus_sent = 1'b0;
  logic [9:0] inject_seq;

  always @(negedge clk) begin
    rx_ack_valid  = 1'b0;
    rx_nak_valid  = 1'b0;
    rx_echo_valid = 1'b0;
    bogus_sent    = 1'b0;
    if (inject_nak) begin
      rx_nak_valid = 1'b1;
      rx_ack_seq   = inject_seq;
      inject_nak   = 1'b0;
    end else if (inject_ack) begin
      rx_ack_valid = 1'b1;
      rx_ack_seq   = inject_seq;
      inject_ack   = 1'b0;
    end else if (inject_echo) begin
      rx_echo_valid = 1'b1;
      rx_ack_seq    = inject_seq;
      inject_echo   = 1'b0;
    end else if (rst_n && $urandom_range(999) < bogus_permille) begin
      // Replies that must be ignored: a stale echo, an ACK of the next new
      // number and, during a resync, a NAK of it
      bogus_sent = 1'b1;
      case ($urandom_range(2))
        0: begin
          rx_echo_valid = 1'b1;
          rx_ack_seq    = u_tx.resync_number + 10'($urandom_range(1, 1000));
        end
        1: begin
          rx_ack_valid = 1'b1;
          rx_ack_seq   = u_tx.oldest + 10'(u_tx.count);
        end
        default: begin
          rx_nak_valid = resync_pending;
          rx_ack_seq   = u_tx.oldest;
        end
      endcase
    end else if (rst_n && $urandom_range(99) < reverse_percent) begin
      bit lost;
      lost = ($urandom_range(99) < loss_percent);
      if (far_echo_due) begin
        rx_echo_valid = !lost;
        rx_ack_seq    = far_echo_seq;
        far_echo_due  = 1'b0;
      end else if (far_nak_due) begin
        rx_nak_valid = !lost;
        rx_ack_seq   = far_nak_seq;
        far_nak_due  = 1'b0;
      end else if (far_ack_due) begin
        rx_ack_valid = !lost;
        rx_ack_seq   = far_expected - 10'd1;
        far_ack_due  = 1'b0;
      end
    end
  end

  function automatic bit ahead(input logic [9:0] number, input logic [9:0] expected);
    logic [9:0] distance;
    distance = number - expected;
    return distance >= 10'd1 && distance <= 10'd511;
  endfunction

  task automatic far_receive(input logic [31:0] header, input logic [2047:0] packet);
    logic [1:0] kind;
    logic [9:0] number;
    kind   = header[1:0];
    number = header[13:4];
    if (header[31:24] != header_check(header[23:0]))
      return;
    if (kind == 2'd3) begin
      far_valid    = 1'b1;
      far_expected = number;
      far_nak_sent = 1'b0;
      far_echo_due = 1'b1;
      far_echo_seq = number;
      return;
    end
    if (kind == 2'd2)
      return;
    if (!far_valid) begin
      fail("flit before any resync request");
      far_valid    = 1'b1;
      far_expected = number;
    end
    if (number == far_expected) begin
      if (kind == 2'd1 || packet_crc_good(packet)) begin
        if (framed.size() == 0) begin
          fail($sformatf("flit %0d committed with none framed", number));
        end else begin
          if (framed[0].number != number || framed[0].error != kind[0] || framed[0].packet[2047:32] != packet[2047:32])
            fail($sformatf("flit %0d committed, %0d framed next", number, framed[0].number));
          committed.push_back(framed.pop_front());
          if (committed.size() > 64)
            void'(committed.pop_front());
        end
        far_commits++;
        far_expected = far_expected + 10'd1;
        far_nak_sent = 1'b0;
        far_ack_due  = 1'b1;
      end else if (!far_nak_sent) begin
        far_nak_due  = 1'b1;
        far_nak_seq  = far_expected;
        far_nak_sent = 1'b1;
        far_naks++;
      end
    end else if (ahead(number, far_expected)) begin
      if (!far_nak_sent) begin
        far_nak_due  = 1'b1;
        far_nak_seq  = far_expected;
        far_nak_sent = 1'b1;
        far_naks++;
      end
    end else begin
      far_dups++;
      far_ack_due = 1'b1;
    end
  endtask

  // OUTPUT CHECKS
  // A packet is decided three cycles before its first beat leaves, so the ack
  // field and credits are checked against that cycle.
  localparam int LATENCY = 3;

  logic [1:0]    due_code  [int];
  logic [9:0]    due_seq   [int];
  bit            due_taken [int];
  bit            strobe_at [int];
  int            granted_at [int];
  int            beats_started = 0;
  int            packet_beats = 0;
  int            packet_length = 0;
  logic [31:0]   packet_header;
  logic [2047:0] packet_data;
  int            packets = 0;
  int            flit_packets = 0;
  int            replayed_packets = 0;
  int            control_packets = 0;
  int            resync_requests = 0;
  int            new_flit_sops [$];
  int            nak_due_at = -1;
  logic [9:0]    nak_number;
  int            nak_checks = 0;
  int            release_at = -1;
  int            first_request_at = -1;
  logic [9:0]    highest_sent = '0;
  bit            any_sent = 1'b0;
  int            ack_wait = 0;
  int            ack_rise = 0;
  bit            ack_was_due = 1'b0;
  bit            ack_heard = 1'b0;      // an ACK or NAK has reached the scheduler
  logic [9:0]    ack_heard_seq;         // the last number it acknowledged
  int            rise_at [int];

  typedef struct {
    int         at;
    logic [1:0] kind;
    logic [9:0] number;
  } start_t;

  start_t        starts [$];            // the last packet starts, oldest first
  int            nak_heard_at = -1;     // cycle of a NAK with the output idle and credited
  logic [9:0]    nak_heard_number;
  int            nak_latency_max = 0;
  int            echo_good_at = -1;     // cycle of the last echo of last_request
  logic [9:0]    last_request = '0;
  bit            after_core_reset = 1'b0;
  int            core_release_at = 0;
  bit            heard_at [int];
  logic [9:0]    heard_seq_at [int];

  always @(posedge clk) begin
    logic [1:0] code;
    logic [9:0] seq;
    if (echo_due) begin
      code = 2'd3;
      seq  = echo_seq;
    end else if (nak_due) begin
      code = 2'd2;
      seq  = nak_seq;
    end else if (ack_due) begin
      code = 2'd1;
      seq  = ack_seq;
    end else begin
      code = 2'd0;
      seq  = 10'd0;
    end
    if (ack_due && (!ack_was_due || taken_ack))
      ack_rise = cycle;
    ack_was_due = ack_due;
    rise_at[cycle] = ack_rise;
    heard_at[cycle]     = ack_heard;
    heard_seq_at[cycle] = ack_heard_seq;
    if (rx_ack_valid && !bogus_sent) begin
      ack_heard     = 1'b1;
      ack_heard_seq = rx_ack_seq;
    end
    if (rx_nak_valid) begin
      ack_heard     = 1'b1;
      ack_heard_seq = rx_ack_seq - 10'd1;
    end
    if (rx_echo_valid)
      ack_heard = 1'b0;
    due_code[cycle]   = code;
    due_seq[cycle]    = seq;
    due_taken[cycle]  = ack_taken | nak_taken | echo_taken;
    strobe_at[cycle]  = strobe_enable;
    granted_at[cycle] = credit_granted + (tp_tx_credit & input_enable);
    credit_granted    = granted_at[cycle];
    if (due_code.exists(cycle - 64)) begin
      due_code.delete(cycle - 64);
      due_seq.delete(cycle - 64);
      due_taken.delete(cycle - 64);
      heard_at.delete(cycle - 64);
      rise_at.delete(cycle - 64);
      heard_seq_at.delete(cycle - 64);
      strobe_at.delete(cycle - 64);
      granted_at.delete(cycle - 64);
    end
    if ((ack_taken + nak_taken + echo_taken) > 1)
      fail("two codes taken at once");
    if ((ack_taken && code != 2'd1) || (nak_taken && code != 2'd2) || (echo_taken && code != 2'd3))
      fail("taken code is not the one of highest priority");
  end

  // An ACK due for 16 cycles goes out within a packet length when credit
  // allows; a header that takes a NAK or echo instead starts the count again
  always @(posedge clk) begin
    if (ack_due && !ack_taken && !nak_taken && !echo_taken && strobe_enable && u_tx.credit >= 8)
      ack_wait++;
    else
      ack_wait = 0;
    if (ack_wait > 16 + 8 + LATENCY)
      fail("ACK due too long without a header");
  end

  always @(posedge clk) begin
    if (rst_n && cycle > LATENCY + 1) begin
      if (!tp_tx_valid && tp_tx_sop !== 1'b0)
        fail("sop while valid is low");
      if (tp_tx_valid && packet_beats != 0 && packet_beats < packet_length && tp_tx_sop)
        fail("sop inside a packet");
      if (!tp_tx_valid && packet_beats != 0 && packet_beats < packet_length)
        fail("gap inside a packet");
      if (tp_tx_valid && !tp_tx_sop && packet_beats == packet_length)
        fail("beat outside a packet");
      if (tp_tx_valid && tp_tx_sop) begin
        int decided;
        starts.push_back('{cycle, tp_tx_data[1:0], tp_tx_data[13:4]});
        if (starts.size() > 256)
          void'(starts.pop_front());
        if (nak_heard_at >= 0 && tp_tx_data[1:0] < 2'd2 && tp_tx_data[13:4] == nak_heard_number) begin
          nak_latency_max = (cycle - nak_heard_at > nak_latency_max) ? cycle - nak_heard_at : nak_latency_max;
          if (cycle - nak_heard_at > 8)
            fail($sformatf("first replayed beat %0d cycles after the NAK, at most 8", cycle - nak_heard_at));
          nak_heard_at = -1;
        end
        if (after_core_reset && tp_tx_data[1:0] != 2'd3)
          fail($sformatf("packet of kind %0d before the resync request after a core reset", tp_tx_data[1:0]));
        if (after_core_reset && tp_tx_data[1:0] == 2'd3) begin
          after_core_reset = 1'b0;
          if (cycle - core_release_at < replay_timeout)
            fail($sformatf("resync request %0d cycles after a core reset", cycle - core_release_at));
        end
        decided       = cycle - LATENCY;
        packet_header = tp_tx_data[31:0];
        packet_length = (tp_tx_data[1:0] >= 2'd2) ? 1 : 8;
        packet_beats  = 0;
        packet_data   = '0;
        packets++;
        if (tp_tx_data[31:24] != header_check(tp_tx_data[23:0]))
          fail("header check wrong");
        if (tp_tx_data[3:2] != due_code[decided] || tp_tx_data[23:14] != due_seq[decided])
          fail($sformatf("ack field %0d/%0d, due %0d/%0d", tp_tx_data[3:2], tp_tx_data[23:14],
                         due_code[decided], due_seq[decided]));
        if ((tp_tx_data[3:2] != 2'd0) != due_taken[decided])
          fail("taken pulse does not match the header");
        if (!strobe_at[decided])
          fail("packet started while strobes were disabled");
        if (granted_at[decided - 1] - beats_started < packet_length)
          fail("packet started without credit");
        beats_started += packet_length;
        if (tp_tx_data[1:0] == 2'd2 && tp_tx_data[3:2] == 2'd1 && decided - rise_at[decided] < 16)
          fail("ACK sent as a control packet before it was due for 16 cycles");
        if (tp_tx_data[1:0] < 2'd2 && heard_at[decided] && !ahead(tp_tx_data[13:4], heard_seq_at[decided])
            && 10'(heard_seq_at[decided] - tp_tx_data[13:4]) < 10'd64)
          fail($sformatf("flit %0d sent after it was acknowledged", tp_tx_data[13:4]));
        if (nak_due_at == cycle) begin
          if (tp_tx_data[1:0] >= 2'd2 || tp_tx_data[13:4] != nak_number)
            fail("NAK not followed by its replay in time");
          nak_checks++;
          nak_due_at = -1;
        end
      end else if (nak_due_at == cycle) begin
        fail("NAK not followed by a replay in time");
        nak_due_at = -1;
      end
      if (tp_tx_valid) begin
        packet_data[256*packet_beats +: 256] = tp_tx_data;
        packet_beats++;
        if (packet_beats == packet_length)
          check_packet();
      end
    end
  end

  // Data is zero whenever valid is low, in and after a core reset too
  int idle_data_cycles = 0;

  always @(posedge clk) begin
    if (cycle > LATENCY + 1 && tp_tx_valid === 1'b0 && tp_tx_data !== '0) begin
      idle_data_cycles++;
      fail($sformatf("data while valid is low, %0s", rst_n ? "out of reset" : "in reset"));
    end
  end

  // Idle and credited with flits to replay: the replay leaves three cycles after the NAK
  always @(posedge clk) begin
    if (rst_n && rx_nak_valid && tx_idle && strobe_enable && !resync_pending && u_tx.credit >= 8
        && 10'(rx_ack_seq - u_tx.oldest) < 10'(u_tx.count)) begin
      nak_due_at = cycle + LATENCY;
      nak_number = rx_ack_seq;
      nak_heard_at = cycle;
      nak_heard_number = rx_ack_seq;
    end
  end

  // WINDOW LIMIT AND CORE RESET
  // No port takes a transfer and no SRAM is accessed while the core is in
  // reset, and a new flit never starts with 32 flits outstanding.
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges = (rst_n === 1'b0) ? reset_edges + 1 : 0;
    if (reset_edges > 1) begin
      if (tp_tx_valid !== 1'b0 || flit_take !== 1'b0 || ack_taken !== 1'b0 || nak_taken !== 1'b0 || echo_taken !== 1'b0)
        fail("transfer while the core is in reset");
      if (next_read !== 1'b0 || next_write !== 1'b0 || lane_read !== '0 || lane_write !== '0)
        fail("replay SRAM access while the core is in reset");
    end
    if (rst_n === 1'b1 && outstanding > 6'd32)
      fail($sformatf("%0d flits outstanding", outstanding));
    if (rst_n === 1'b1 && flit_take === 1'b1 && outstanding == 6'd32)
      fail("new flit taken with 32 flits outstanding");
  end

  int corrupt_header = 0;
  int corrupt_body = 0;
  int dropped = 0;

  task automatic check_packet();
    logic [1:0] kind;
    logic [9:0] number;
    int         index;
    kind   = packet_header[1:0];
    number = packet_header[13:4];
    if (kind >= 2'd2) begin
      if (packet_data[255:32] != '0)
        fail("control beat with data");
      if (kind == 2'd2 && number != 10'd0)
        fail("control packet with a number");
      if (kind == 2'd3) begin
        resync_requests++;
        if (first_request_at < 0)
          first_request_at = cycle;
        // An echo in the cycle of a repeat's pick or later still answers it
        if (number != last_request || echo_good_at < cycle - LATENCY)
          echo_good_at = -1;
        last_request = number;
        if (framed.size() == 0 || !framed[0].resync || framed[0].number != number)
          fail($sformatf("resync request %0d not for the next framed flit", number));
      end else begin
        control_packets++;
      end
    end else begin
      flit_packets++;
      if (packet_data[2047:2032] != '0)
        fail("packet bytes 254 and 255 not zero");
      begin
        framed_t entry;
        bit      found;
        found = 1'b0;
        foreach (committed[i])
          if (committed[i].number == number) begin
            entry = committed[i];
            found = 1'b1;
          end
        foreach (framed[i])
          if (!found && framed[i].number == number) begin
            entry = framed[i];
            found = 1'b1;
          end
        if (found && entry.resync && number == last_request && !(echo_good_at >= 0 && echo_good_at < cycle - 7 - LATENCY))
          fail($sformatf("flit %0d sent before the echo of its resync", number));
        if (!found) begin
          fail($sformatf("flit %0d sent but not framed", number));
        end else begin
          if (entry.packet[2047:32] != packet_data[2047:32])
            fail($sformatf("flit %0d bytes differ", number));
          if (entry.error != kind[0])
            fail($sformatf("flit %0d kind %0d", number, kind));
        end
      end
      if (any_sent && ahead(number, highest_sent) || !any_sent) begin
        highest_sent = number;
        any_sent     = 1'b1;
        new_flit_sops.push_back(cycle - 7);
      end else begin
        replayed_packets++;
      end
    end

    // Faults on the link, seen by the far end only
    if ($urandom_range(99) < corrupt_percent) begin
      case ($urandom_range(2))
        0: begin
          packet_header[$urandom_range(31)] ^= 1'b1;
          corrupt_header++;
        end
        1: begin
          if (kind == 2'd0) begin
            packet_data[32 + $urandom_range(1999)] ^= 1'b1;
            corrupt_body++;
          end
        end
        default: begin
          dropped++;
          credit_return += packet_length;
          return;
        end
      endcase
    end
    credit_return += packet_length;
    far_receive(packet_header, packet_data);
  endtask

  // RESYNC ECHO AGAINST A REPEAT
  // An echo that meets the pick of a repeat of its request, and the cycle in
  // which a watched flit is taken
  int         echo_meetings = 0;
  int         watch_taken_at = -1;
  logic [9:0] watch_number = '0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && u_tx.start_resync === 1'b1 && rx_echo_valid && rx_ack_seq == u_tx.resync_number)
      echo_meetings++;
    if (rst_n === 1'b1 && flit_take === 1'b1 && flit_seq == watch_number && watch_taken_at < 0)
      watch_taken_at = cycle;
  end

  // EVENT COUNTS
  int count_crc_err = 0;
  int count_seq_disc = 0;
  int count_cut = 0;
  int count_nak = 0;
  int count_replay = 0;
  int count_timeout = 0;

  int timeouts [$];
  int naks_in_window = 0;

  always @(posedge clk) begin
    if (rx_nak_valid && !resync_pending && 10'(rx_ack_seq - u_tx.oldest) <= 10'(u_tx.count))
      naks_in_window++;
    if (rx_echo_valid && resync_pending && rx_ack_seq == last_request)
      echo_good_at = cycle;
  end

  always @(posedge clk) begin
    if (event_timeout)
      timeouts.push_back(cycle);
    count_crc_err  += event_crc_err;
    count_seq_disc += event_seq_disc;
    count_cut      += event_cut;
    count_nak      += event_nak;
    count_replay   += event_replay;
    count_timeout  += event_timeout;
  end

  // TRAFFIC
  logic [9:0] next_number = 10'd40;

  task automatic traffic(input int flits, input bit faults);
    for (int n = 0; n < flits; n++) begin
      int choice;
      choice = faults ? $urandom_range(99) : 99;
      if (choice < 3) begin
        push_flit(next_number, 1 + $urandom_range(2), 8);
        next_number++;
      end else if (choice < 5) begin
        next_number = next_number + 10'($urandom_range(2, 60));
        push_flit(next_number, GOOD, 8);
        next_number++;
      end else if (choice < 7) begin
        push_flit(next_number, GOOD, $urandom_range(1, 7));
        push_flit(next_number, GOOD, 8);
        next_number++;
      end else if (choice < 8) begin
        push_junk();
        push_flit(next_number, GOOD, 8);
        next_number++;
      end else begin
        push_flit(next_number, GOOD, 8);
        next_number++;
      end
      while (input_beats.size() > 64)
        @(negedge clk);
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((input_beats.size() != 0 || framed.size() != 0 || outstanding != 0 || !tx_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained: %0d framed, %0d outstanding", framed.size(), outstanding));
  endtask

  // Frees every outstanding flit with one ACK of the newest
  task automatic acknowledge_all();
    while (!tx_idle)
      @(negedge clk);
    if (outstanding != 6'd0) begin
      inject_seq = u_tx.oldest + 10'(outstanding) - 10'd1;
      inject_ack = 1'b1;
      repeat (3) @(negedge clk);
    end
    if (outstanding != 6'd0)
      fail($sformatf("%0d flits outstanding after an ACK of the newest", outstanding));
  endtask

  // Input drained, nothing at the framer or on the output, and a given
  // number of flits outstanding
  task automatic wait_quiet(input int flits);
    int waited;
    waited = 0;
    while ((input_beats.size() != 0 || flit_valid || !tx_idle || outstanding != 6'(flits)) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("not quiet with %0d flits out: %0d outstanding", flits, outstanding));
  endtask

  task automatic wait_replayed(input int limit);
    int waited;
    repeat (2) @(negedge clk);
    waited = 0;
    while ((u_tx.replay_left != 6'd0 || !tx_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("replay not done after %0d cycles", limit));
  endtask

  // Returns just after the rising edge that starts cycle n
  task automatic wait_cycle(input int n);
    while (cycle < n) begin
      @(posedge clk);
      #1;
    end
  endtask

  // The crossbar's credit state is reset with the core, a packet cut on the
  // output is dropped, and the framer starts again without an expected number
  task automatic reset_model();
    packet_beats         = 0;
    packet_length        = 0;
    credit_pool          = 128;
    credit_return        = 0;
    credit_granted       = 0;
    beats_started        = 0;
    model_expected_valid = 1'b0;
    in_flit              = 1'b0;
    ack_heard            = 1'b0;
    nak_due_at           = -1;
    nak_heard_at         = -1;
  endtask

  int collision_checks = 0;
  int window_checks = 0;
  int resets_checked = 0;
  int beat_resets = 0;
  int echo_checks = 0;
  int ack_take_cycles = -1;
  int nak_distances [6] = '{0, 31, 1, 30, 16, 15};

  initial begin
    int requests_before;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    release_at = cycle;

    // Junk, a cut flit and a flit with a bad CRC, dropped for want of an
    // expected number, before the first good one
    push_junk();
    push_flit(next_number, GOOD, 3);
    push_flit(next_number, FLIP_BIT, 8);
    next_number++;
    push_flit(next_number, GOOD, 8);
    next_number++;

    // Throughput with no faults
    traffic(200, 1'b0);
    drain(5000);
    if (new_flit_sops.size() >= 180) begin
      real per_flit;
      per_flit = real'(new_flit_sops[180] - new_flit_sops[20]) / 160.0;
      $display("FIGURE unit_tx_cycles_per_flit %.3f", per_flit);
      if (per_flit > 8.0)
        fail($sformatf("%.3f cycles a flit", per_flit));
    end else begin
      fail("too few flits for the throughput figure");
    end

    // Scarce credit
    credit_percent = 12;
    due_percent    = 50;
    traffic(60, 1'b1);
    drain(20000);
    credit_percent = 100;

    // Faults on both sides
    gap_percent     = 20;
    due_percent     = 20;
    corrupt_percent = 4;
    loss_percent    = 10;
    reverse_percent = 20;
    bogus_permille  = 5;
    fault_phase = 1'b1;
    traffic(1500, 1'b1);
    fault_phase = 1'b0;
    gap_percent     = 0;
    bogus_permille  = 0;
    corrupt_percent = 0;
    loss_percent    = 0;
    due_percent     = 0;
    drain(20000);

    // NAK with the output idle: hold the far end's replies, then NAK the oldest
    reverse_percent = 0;
    for (int trial = 0; trial < 4; trial++) begin
      traffic(3 + trial, 1'b0);
      while (input_beats.size() != 0 || outstanding != 6'(3 + trial) || !tx_idle)
        @(negedge clk);
      repeat (trial * 3) @(negedge clk);
      inject_seq = u_tx.oldest + 10'(trial % 2);
      inject_nak = 1'b1;
      repeat (30) @(negedge clk);
      reverse_percent = 30;
      drain(5000);
      reverse_percent = 0;
    end
    reverse_percent = 30;

    // NAK behind the window, as from a far receiver that restarted: every
    // outstanding flit is dropped, during a replay too, and the next flit
    // starts a resync. The far end has committed the flits, so none is lost.
    for (int trial = 0; trial < 2; trial++) begin
      reverse_percent = 0;
      traffic(4, 1'b0);
      while (input_beats.size() != 0 || outstanding != 6'd4 || !tx_idle)
        @(negedge clk);
      if (trial == 1) begin
        inject_seq = u_tx.oldest;
        inject_nak = 1'b1;
        repeat (12) @(negedge clk);
      end
      requests_before = resync_requests;
      inject_seq = u_tx.oldest - 10'd3;
      inject_nak = 1'b1;
      repeat (3) @(negedge clk);
      if (outstanding != 6'd0 || u_tx.replay_left != 6'd0)
        fail($sformatf("%0d flits still out after a NAK behind the window", outstanding));
      traffic(1, 1'b0);
      framed[0].resync = 1'b1;
      reverse_percent = 30;
      drain(5000);
      if (resync_requests == requests_before)
        fail("no resync after a NAK behind the window");
    end

    // Timer expiry with all replies lost, then a stopped timer
    loss_percent   = 100;
    replay_timeout = 16'd150;
    traffic(5, 1'b0);
    timeouts.delete();
    repeat (1000) @(negedge clk);
    if (timeouts.size() < 5)
      fail($sformatf("%0d expiries in 1000 cycles", timeouts.size()));
    // Each expiry replays every outstanding flit, 8 cycles apart, and the
    // timer starts again after the last one
    for (int i = 1; i < timeouts.size(); i++)
      if (timeouts[i] - timeouts[i-1] != 150 + 8 * (outstanding - 1) + 1)
        fail($sformatf("expiries %0d cycles apart with %0d flits out", timeouts[i] - timeouts[i-1], outstanding));
    replay_timeout = 16'd0;
    repeat (10) @(negedge clk);
    timeouts.delete();
    repeat (66000) @(negedge clk);
    if (timeouts.size() != 0)
      fail("expiry with the timer stopped");
    replay_timeout = 16'd300;
    loss_percent   = 0;
    drain(5000);

    // The directed phases below keep the far end silent unless they say
    // otherwise, and stop the timer, so that only their own ACKs and NAKs
    // move the window.
    replay_timeout  = 16'd0;
    reverse_percent = 0;

    // NEW FLIT WRITE AGAINST A NAK'S REPLAY READ
    // A NAK that arrives while a new flit is being written into the replay
    // SRAMs takes effect at the packet boundary, so the replay's reads start
    // right behind the last write. It comes in each beat of the write and
    // names the oldest flit or the flit being written, whose slot is then
    // read in the cycle after its last beat was written.
    for (int offset = 0; offset < 16; offset++) begin
      logic [9:0] written;
      logic [9:0] named;
      int         taken_at;
      int         first;
      acknowledge_all();
      traffic(2, 1'b0);
      wait_quiet(2);
      traffic(1, 1'b0);
      @(posedge clk iff flit_take === 1'b1);
      written  = flit_seq;
      taken_at = cycle;
      repeat (offset % 8) @(negedge clk);
      @(negedge clk);
      named      = (offset < 8) ? u_tx.oldest : written;
      inject_seq = named;
      inject_nak = 1'b1;
      wait_replayed(2000);
      first = -1;
      foreach (starts[i])
        if (first < 0 && starts[i].at > taken_at && starts[i].number == written)
          first = i;
      if (first < 0 || first + 1 >= starts.size())
        fail($sformatf("NAK %0d in beat %0d of the write of flit %0d: no replay seen", named, offset % 8, written));
      else if (starts[first + 1].number != named || starts[first + 1].kind >= 2'd2
               || starts[first + 1].at != starts[first].at + 8)
        fail($sformatf("NAK %0d in beat %0d of the write of flit %0d: next packet %0d of kind %0d %0d cycles later",
                       named, offset % 8, written, starts[first + 1].number, starts[first + 1].kind,
                       starts[first + 1].at - starts[first].at));
      else
        collision_checks++;
    end

    // ACK AT THE 32-FLIT LIMIT
    // With 32 flits outstanding the next one waits at the framer. An ACK of
    // the oldest frees its slot alone, which the waiting flit then takes. An
    // ACK behind the window frees nothing.
    begin
      logic [9:0] oldest;
      int         acked_at;
      int         waited;
      acknowledge_all();
      traffic(33, 1'b0);
      while (outstanding != 6'd32 || !tx_idle || !flit_valid)
        @(negedge clk);
      repeat (40) @(negedge clk);
      inject_seq = u_tx.oldest - 10'd1;
      inject_ack = 1'b1;
      repeat (20) @(negedge clk);
      if (outstanding != 6'd32)
        fail($sformatf("%0d flits outstanding after an ACK behind the window", outstanding));
      oldest     = u_tx.oldest;
      inject_seq = oldest;
      inject_ack = 1'b1;
      @(posedge clk);
      acked_at = cycle;
      waited = 0;
      while (flit_take !== 1'b1 && waited < 20) begin
        @(posedge clk);
        waited++;
      end
      if (flit_take !== 1'b1) begin
        fail("no new flit after an ACK at the 32-flit limit");
      end else begin
        ack_take_cycles = cycle - acked_at;
        if (flit_seq[4:0] != oldest[4:0])
          fail($sformatf("flit %0d after the ACK of %0d takes slot %0d", flit_seq, oldest, flit_seq[4:0]));
      end
      @(negedge clk);
      if (outstanding != 6'd32)
        fail($sformatf("%0d flits outstanding after one was freed and one taken", outstanding));
      while (!tx_idle)
        @(negedge clk);

      // The whole window replayed, the reused slot last
      inject_seq = u_tx.oldest;
      inject_nak = 1'b1;
      wait_replayed(4000);
      window_checks++;
    end

    // NAK TO FIRST REPLAYED BEAT WITH THE WINDOW FULL
    // NAKs from the oldest to the newest of 32 outstanding flits, so that the
    // replay starts at both ends of the SRAM address range
    foreach (nak_distances[trial]) begin
      traffic(32 - outstanding, 1'b0);
      wait_quiet(32);
      inject_seq = u_tx.oldest + 10'(nak_distances[trial]);
      inject_nak = 1'b1;
      wait_replayed(4000);
    end

    // CORE RESET IN MID-REPLAY
    // The core alone is reset while the whole window is being replayed, with
    // a packet on the output. Nothing may leave during the reset, no replay
    // may go on after it, and the first packet after it is a resync request
    // after REPLAY_TIMEOUT cycles. A credit and the first beat of a new flit
    // arrive in the first cycle after the release and must both be taken.
    begin
      traffic(32 - outstanding, 1'b0);
      wait_quiet(32);
      inject_seq = u_tx.oldest;
      inject_nak = 1'b1;
      while (!(u_tx.replay_left != 6'd0 && u_tx.replay_left < 6'd29 && packet_beats == 3))
        @(negedge clk);

      // Reset and release 100 ps after a rising edge, away from the falling
      // edge where the credit and switch-port models drive
      @(posedge clk);
      #100;
      rst_n = 1'b0;
      reset_model();
      repeat (10) @(negedge clk);
      replay_timeout = 16'd300;
      push_flit(next_number, GOOD, 8);
      next_number++;
      @(posedge clk);
      #100;
      rst_n = 1'b1;
      @(posedge clk);
      #1;
      core_release_at = cycle;
      after_core_reset = 1'b1;
      if (accepted !== 1'b1)
        fail("first beat after the core reset not taken in the first cycle");
      if (u_tx.credit != 8'd1)
        fail($sformatf("%0d credits after the first cycle out of reset, 1 granted", u_tx.credit));
      reverse_percent = 30;
      drain(5000);
      if (after_core_reset)
        fail("no resync request after the core reset");
      resets_checked++;
    end

    // CORE RESET IN EACH BEAT
    // The core is reset while beat k of a new flit, then of a replayed one,
    // is on the output. Valid falls at the first edge of the reset and the
    // data must be zero from that edge on, while the replay buffer's read
    // pipeline still holds the next beats. A new flit cut this way is lost.
    replay_timeout = 16'd0;
    for (int trial = 0; trial < 16; trial++) begin
      bit replayed;
      int beat;
      int index;
      int waited;
      replayed = (trial >= 8);
      beat     = trial % 8;

      // One flit through the resync, so that the next one leaves at once
      reverse_percent = 30;
      traffic(1, 1'b0);
      drain(5000);
      reverse_percent = 0;

      traffic(1, 1'b0);
      if (replayed) begin
        wait_quiet(1);
        inject_seq = u_tx.oldest;
        inject_nak = 1'b1;
      end
      index  = -1;
      waited = 0;
      while (index != beat && waited < 2000) begin
        @(posedge clk);
        #100;
        if (!tp_tx_valid || (tp_tx_sop && tp_tx_data[1]))
          index = -1;
        else if (tp_tx_sop)
          index = 0;
        else if (index >= 0)
          index++;
        waited++;
      end
      if (index != beat)
        fail($sformatf("beat %0d of a %0s flit not seen on the output", beat, replayed ? "replayed" : "new"));

      rst_n = 1'b0;
      reset_model();
      framed.delete();
      repeat (4) @(negedge clk);
      @(posedge clk);
      #100;
      rst_n = 1'b1;
      @(posedge clk);
      #1;
      core_release_at  = cycle;
      after_core_reset = 1'b1;
      beat_resets++;
    end
    reverse_percent = 30;
    traffic(1, 1'b0);
    drain(5000);

    // ECHO MEETING A REPEAT
    // A jump in the numbering makes flit r need a resync, and the echo of its
    // request is held back. Its first beat reaches the transport input 0 to 8
    // cycles before the repeat is picked, so rx_echo_valid comes two cycles
    // later. The repeat is picked one cycle after the timer expires, or under
    // TX_HOLD at the release. The echo ends the wait in every case, and flit r
    // is taken in the next cycle, or at the release.
    replay_timeout = 16'd200;
    for (int trial = 0; trial < 18; trial++) begin
      bit         held;
      int         lead;
      int         requested;
      int         pick;
      int         echo_at;
      int         expected;
      logic [9:0] number;
      held = (trial >= 9);
      lead = trial % 9;

      reverse_percent = 0;
      next_number = next_number + 10'd17;
      push_flit(next_number, GOOD, 8);
      number = next_number;
      next_number++;
      watch_number   = number;
      watch_taken_at = -1;
      @(posedge clk iff u_tx.start_resync === 1'b1);
      requested = cycle;
      pick      = held ? requested + 240 : requested + int'(replay_timeout) + 1;
      echo_at   = pick + 2 - lead;
      expected  = (held && pick > echo_at + 1) ? pick : echo_at + 1;

      for (int at = requested + 20; at <= pick || at <= echo_at; at++) begin
        wait_cycle(at);
        if (held && at == requested + 20)
          tx_hold = 1'b1;
        if (at == echo_at) begin
          inject_seq   = number;
          inject_echo  = 1'b1;
          far_echo_due = 1'b0;
        end
        if (held && at == pick)
          tx_hold = 1'b0;
      end

      // Replies resume after the expected take, so a lost echo is answered
      // again at the next repeat
      wait_cycle(expected + 8);
      reverse_percent = 30;
      while (watch_taken_at < 0 && cycle < expected + 1000)
        @(negedge clk);
      if (watch_taken_at != expected)
        fail($sformatf("echo %0d cycles ahead of the repeat %0s: flit %0d taken %0d cycles after the echo, expected %0d",
                       lead, held ? "at the TX_HOLD release" : "after the timer", number,
                       watch_taken_at < 0 ? -1 : watch_taken_at - echo_at, expected - echo_at));
      drain(5000);
      echo_checks++;
    end
    replay_timeout = 16'd300;

    // Every credit granted is either used or still held
    repeat (20) @(negedge clk);
    if (u_tx.credit != 8'(credit_granted - beats_started))
      fail($sformatf("%0d credits held, %0d granted and %0d used since the core reset",
                     u_tx.credit, credit_granted, beats_started));

    repeat (20) @(negedge clk);
    if (count_crc_err != model_crc_err)
      fail($sformatf("%0d CRC errors counted, %0d made", count_crc_err, model_crc_err));
    if (count_seq_disc != model_seq_disc)
      fail($sformatf("%0d discontinuities counted, %0d made", count_seq_disc, model_seq_disc));
    if (count_cut != model_cut)
      fail($sformatf("%0d cuts counted, %0d made", count_cut, model_cut));
    if (count_nak != naks_in_window || count_nak == 0)
      fail($sformatf("%0d NAKs counted, %0d in the window", count_nak, naks_in_window));
    if (nak_checks < 4)
      fail($sformatf("NAK latency checked %0d times", nak_checks));
    if (count_timeout == 0)
      fail("no timer expiry seen");
    if (collision_checks != 16)
      fail($sformatf("NAK against a write checked %0d of 16 times", collision_checks));
    if (window_checks != 1 || resets_checked != 1)
      fail("32-flit limit or core reset phase did not finish");
    if (beat_resets != 16 || echo_checks != 18)
      fail($sformatf("%0d of 16 resets in a beat, %0d of 18 echo trials", beat_resets, echo_checks));
    if (echo_meetings != 2)
      fail($sformatf("an echo met the pick of a repeat %0d times, 2 planned", echo_meetings));
    if (nak_latency_max == 0)
      fail("no NAK to replay time measured");
    if (sram_accesses == 0)
      fail("no replay SRAM access seen");
    if (first_request_at < 0 || first_request_at - release_at < 300)
      fail($sformatf("first resync request %0d cycles after the reset release", first_request_at - release_at));

    $display("transmit path: %0d flits framed, %0d committed, %0d packets (%0d flit, %0d replayed, %0d control, %0d resync)",
             model_flits, far_commits, packets, flit_packets, replayed_packets, control_packets, resync_requests);
    $display("faults: %0d headers and %0d bodies corrupted, %0d packets lost, %0d NAKs, %0d replays, %0d timeouts, %0d duplicates",
             corrupt_header, corrupt_body, dropped, count_nak, count_replay, count_timeout, far_dups);
    $display("ingress events: %0d CRC, %0d discontinuities, %0d cuts; %0d NAK latency checks; %0d errors",
             count_crc_err, count_seq_disc, count_cut, nak_checks, errors);
    $display("first resync request %0d cycles after the reset release", first_request_at - release_at);
    $display("replay memory: %0d SRAMs, %0d accesses a lane, %0d gate faults, %0d collisions",
             SRAMS, sram_accesses, gate_faults, sram_collisions);
    $display("core resets in a beat: %0d; cycles with data while valid is low: %0d; echo trials: %0d, %0d meeting a repeat",
             beat_resets, idle_data_cycles, echo_checks, echo_meetings);
    $display("FIGURE unit_nak_replay_cycles_max %0d", nak_latency_max);
    $display("FIGURE unit_ack_to_new_flit_cycles %0d", ack_take_cycles);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $fatal(1, "0 passed, 1 failed");
    $finish;
  end

  // Strobe and input pauses, as a rate change makes them
  bit fault_phase = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (fault_phase && $urandom_range(399) == 0) begin
        if ($urandom_range(1) == 1) begin
          strobe_enable = 1'b0;
          repeat ($urandom_range(5, 40)) @(negedge clk);
          strobe_enable = 1'b1;
        end else begin
          input_enable = 1'b0;
          repeat ($urandom_range(5, 40)) @(negedge clk);
          input_enable = 1'b1;
        end
      end
    end
  end

  initial begin
    #(400_000_000);
    $fatal(1, "0 passed, 1 failed: time limit");
  end

endmodule
