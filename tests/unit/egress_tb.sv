// Unit testbench of the egress deframer against a go-back-N far end.
`timescale 1ns / 1ps

module tb;

  localparam logic [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;
  localparam int CREDITS = 128;
  localparam int WINDOW = 32;
  localparam int LINK_DELAY = 12;
  localparam int FAR_TIMEOUT = 150;

  // SETTINGS
  int seed = 1;
  int flit_total = 600;
  bit reset_test = 1'b0;
  int error_rate = 6;                             // percent of packets corrupted or lost
  bit reset_pending = 1'b0;
  int gap_rate = 10;                              // percent of cycles with a gap inside a packet

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tp_rx_valid = 1'b0;
  logic         tp_rx_sop = 1'b0;
  logic [255:0] tp_rx_data = '0;
  logic         input_enable = 1'b1;
  logic         strobe_enable = 1'b1;
  logic [15:0]  replay_timeout = 16'd400;
  logic         tp_rx_credit;
  logic         fifo_valid;
  logic         fifo_ready = 1'b1;
  logic [256:0] fifo_data;
  logic         rx_ack_valid;
  logic         rx_nak_valid;
  logic         rx_echo_valid;
  logic [9:0]   rx_ack_seq;
  logic         ack_due;
  logic [9:0]   ack_seq;
  logic         nak_due;
  logic [9:0]   nak_seq;
  logic         echo_due;
  logic [9:0]   echo_seq;
  logic         ack_taken = 1'b0;
  logic         nak_taken = 1'b0;
  logic         echo_taken = 1'b0;
  logic         expected_valid;
  logic [9:0]   expected_seq;
  logic         event_hec_err;
  logic         event_crc_err;
  logic         event_seq_err;
  logic         event_dup;
  logic         event_ingress_flag;
  logic         event_resync;

  always #0.5 clk = ~clk;

  pta_egress dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // FORMATS
  function automatic logic [7:0] pattern(input int index, input int position);
    logic [31:0] value;
    value = index * 32'h9E3779B1 + position * 32'h85EBCA77 + 32'h1234567;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2AE3D;
    return value[23:16];
  endfunction

  function automatic logic [7:0] header_check(input logic [23:0] fields);
    logic [7:0] remainder = 8'h00;
    for (int index = 0; index < 3; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        logic feedback = remainder[7] ^ fields[8 * index + bit_index];
        remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
    end
    return remainder ^ 8'h55;
  endfunction

  function automatic logic [31:0] make_header(input logic [1:0] kind, input logic [1:0] code,
                                              input logic [9:0] seq, input logic [9:0] ack);
    logic [23:0] fields = {ack, seq, code, kind};
    return {header_check(fields), fields};
  endfunction

  // Flit of a logical index: the index in bytes 0 to 3, its sequence number in bytes 236 and 237
  function automatic void make_flit(input int index, input logic [9:0] seq, input bit ingress_bad,
                                    output logic [7:0] flit [256]);
    logic [63:0] crc = '1;
    for (int j = 0; j < 242; j++)
      flit[j] = pattern(index, j);
    for (int j = 0; j < 4; j++)
      flit[j] = 8'(index >> (8 * j));
    flit[236] = seq[7:0];
    flit[237] = {flit[237][7:2], seq[9:8]};
    for (int j = 0; j < 242; j++) begin
      for (int b = 7; b >= 0; b--) begin
        logic feedback = crc[63] ^ flit[j][b];
        crc = {crc[62:0], 1'b0} ^ (feedback ? CRC_POLY : 64'd0);
      end
    end
    for (int k = 0; k < 8; k++)
      flit[242 + k] = crc[63 - 8 * k -: 8];
    if (ingress_bad)
      flit[100] = flit[100] ^ 8'h10;
    for (int j = 250; j < 256; j++)
      flit[j] = 8'h00;
  endfunction

  // FAR END
  // Logical flits in order, each with the sequence number and kind it was first given
  logic [9:0] flit_seq [int];
  bit         flit_kind1 [int];

  int         next_new = 0;
  logic [9:0] next_seq = 10'd1000;
  int         window_index [$];
  int         replay_position = -1;
  bit         resync_pending = 1'b1;
  bit         resync_wait = 1'b0;
  logic [9:0] resync_number = 10'd1000;
  int         far_credits = 0;
  int         far_timer = 0;
  bit         sending_allowed = 1'b1;
  int         resync_at = -1;
  int         epoch_start = 0;                    // first index numbered after the last resync

  // Expected counts
  int sent_hec_bad = 0;
  int sent_crc_bad = 0;
  int sent_lost = 0;
  int sent_flits = 0;
  int sent_resync = 0;

  // Far-end ack fields sent, for the rx_* outputs
  logic [11:0] expected_codes [$];

  // Messages from the DUT's requests, delivered after the link delay
  typedef struct {
    longint     arrival;
    logic [1:0] code;
    logic [9:0] number;
  } message_t;
  message_t messages [$];
  longint   cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic int window_position(input logic [9:0] number);
    for (int p = 0; p < window_index.size(); p++) begin
      if (flit_seq[window_index[p]] == number)
        return p;
    end
    return -1;
  endfunction

  function automatic int oldest_unacked();
    return (window_index.size() > 0) ? window_index[0] : next_new;
  endfunction

  function automatic bit not_yet_sent(input logic [9:0] number);
    logic [9:0] distance = number - next_seq;
    return distance < 10'd512;
  endfunction

  task automatic take_message(input message_t message);
    int position;
    if (message.code == 2'd3) begin
      if (resync_wait && message.number == resync_number) begin
        resync_wait = 1'b0;
        far_timer = 0;
      end
      return;
    end
    if (resync_wait)
      return;
    position = window_position(message.number);
    if (message.code == 2'd1) begin
      if (position >= 0) begin
        repeat (position + 1)
          void'(window_index.pop_front());
        if (replay_position >= 0)
          replay_position = (replay_position > position) ? replay_position - position - 1 : 0;
        far_timer = 0;
      end else if (not_yet_sent(message.number) && !reset_test) begin
        fail($sformatf("ACK %0d of a flit never sent (next %0d)", message.number, next_seq));
      end
    end else begin
      if (position >= 0) begin
        repeat (position)
          void'(window_index.pop_front());
        replay_position = 0;
        far_timer = 0;
      end else if (message.number == next_seq) begin
        window_index.delete();
        replay_position = -1;
        far_timer = 0;
      end else if (not_yet_sent(message.number) && !reset_test) begin
        fail($sformatf("NAK %0d ahead of the next flit %0d", message.number, next_seq));
      end
    end
    if (window_index.size() == 0)
      replay_position = -1;
  endtask

  task automatic send_beat(input bit sop, input logic [255:0] data);
    tp_rx_valid <= 1'b1;
    tp_rx_sop   <= sop;
    tp_rx_data  <= data;
    @(posedge clk);
    tp_rx_valid <= 1'b0;
    tp_rx_sop   <= 1'b0;
    tp_rx_data  <= {8{$urandom}};
    while ($urandom_range(0, 99) < gap_rate)
      @(posedge clk);
  endtask

  // One packet; mode 0 clean, 1 bad HEC, 2 bad CRC, 3 lost, 4 cut short
  task automatic send_packet(input logic [1:0] kind, input logic [9:0] seq, input int index, input int mode);
    logic [7:0]  flit [256];
    logic [7:0]  packet [256];
    logic [1:0]  code = 2'($urandom_range(0, 3));
    logic [9:0]  ack = (code == 2'd0) ? 10'd0 : 10'($urandom);
    logic [31:0] header = make_header(kind, code, seq, ack);
    int          beats = kind[1] ? 1 : (mode == 4) ? $urandom_range(1, 7) : 8;
    if (mode == 3)
      return;
    for (int j = 0; j < 256; j++)
      packet[j] = 8'h00;
    if (!kind[1]) begin
      make_flit(index, seq, kind[0], flit);
      for (int j = 0; j < 250; j++)
        packet[j + 4] = flit[j];
    end
    if (mode == 1) begin
      header = header ^ (32'd1 << $urandom_range(0, 31));
    end else if (mode == 2) begin
      int position = $urandom_range(4, 253);
      packet[position] = packet[position] ^ (8'd1 << $urandom_range(0, 7));
    end
    // Packet bytes 254 and 255 are not part of the flit and must not reach it
    if (!kind[1] && mode == 0 && $urandom_range(0, 99) < 5) begin
      packet[254] = 8'($urandom_range(1, 255));
      packet[255] = 8'($urandom);
    end
    for (int j = 0; j < 4; j++)
      packet[j] = header[8 * j +: 8];
    if (mode != 1 && code != 2'd0)
      expected_codes.push_back({code, ack});
    far_credits -= beats;
    for (int b = 0; b < beats; b++) begin
      logic [255:0] beat;
      if (!rst_n || reset_pending)
        return;
      for (int j = 0; j < 32; j++)
        beat[8 * j +: 8] = packet[32 * b + j];
      send_beat(b == 0, beat);
      if (b == 3 && gap_rate > 0 && $urandom_range(0, 99) < 3)
        send_ignored(3);
    end
    model_packet(kind, seq, mode);
  endtask

  // Beats with input_enable low count for nothing
  task automatic send_ignored(input int count);
    input_enable <= 1'b0;
    repeat (count) begin
      tp_rx_valid <= 1'b1;
      tp_rx_sop   <= $urandom_range(0, 1);
      tp_rx_data  <= {8{$urandom}};
      @(posedge clk);
    end
    tp_rx_valid  <= 1'b0;
    tp_rx_sop    <= 1'b0;
    input_enable <= 1'b1;
  endtask

  // REFERENCE RECEIVER
  // Applies the receiving rules to each packet as it ends
  logic [9:0] model_expected = '0;
  bit         model_valid = 1'b0;
  int         model_crc = 0;
  int         model_seq = 0;
  int         model_dup = 0;
  int         model_flag = 0;
  int         model_resync = 0;

  task automatic model_packet(input logic [1:0] kind, input logic [9:0] seq, input int mode);
    logic [9:0] expected;
    logic [9:0] distance;
    if (mode == 1 || mode == 3 || mode == 4 || kind == 2'd2)
      return;
    if (kind == 2'd3) begin
      if (model_valid && model_expected != seq)
        model_resync++;
      model_expected = seq;
      model_valid = 1'b1;
      return;
    end
    expected = model_valid ? model_expected : seq;
    distance = seq - expected;
    model_valid = 1'b1;
    model_expected = expected;
    if (distance == 10'd0 && (mode == 0 || kind == 2'd1)) begin
      model_expected = expected + 10'd1;
      model_flag += (kind == 2'd1);
    end else if (distance == 10'd0) begin
      model_crc++;
    end else if (distance < 10'd512) begin
      model_seq++;
    end else begin
      model_dup++;
    end
  endtask


  function automatic int pick_mode(input bit flit_packet, input bit kind1);
    int roll = $urandom_range(0, 99);
    if (roll >= error_rate || reset_pending)
      return 0;
    roll = $urandom_range(0, 3);
    if (roll == 1 && (!flit_packet || kind1))
      return 0;
    if (roll >= 2 && !flit_packet)
      return 0;
    return roll + 1;
  endfunction

  task automatic far_end();
    forever begin
      while (messages.size() > 0 && (messages[0].arrival <= cycle || messages[0].arrival == 64'h7FFF_FFFF_FFFF_FFFF)) begin
        message_t message = messages.pop_front();
        if (message.arrival <= cycle)
          take_message(message);
      end

      if (!rst_n || !sending_allowed || reset_pending) begin
        @(posedge clk);
        continue;
      end

      if (resync_at >= 0 && next_new >= resync_at && window_index.size() == 0 && !resync_wait) begin
        resync_at = -1;
        resync_pending = 1'b1;
        resync_number = 10'($urandom);
        next_seq = resync_number;
        epoch_start = next_new;
      end

      if (far_timer >= FAR_TIMEOUT) begin
        far_timer = 0;
        if (resync_wait)
          resync_pending = 1'b1;
        else if (window_index.size() > 0)
          replay_position = 0;
      end

      if (resync_pending && far_credits >= 1) begin
        int mode = pick_mode(1'b0, 1'b0);
        resync_pending = 1'b0;
        resync_wait = 1'b1;
        far_timer = 0;
        if (mode == 1)
          sent_hec_bad++;
        else
          sent_resync++;
        send_packet(2'd3, resync_number, 0, mode);
      end else if (!resync_wait && replay_position >= 0 && far_credits >= 8) begin
        int index = window_index[replay_position];
        int mode = pick_mode(1'b1, flit_kind1[index]);
        replay_position++;
        if (replay_position >= window_index.size())
          replay_position = -1;
        count_mode(mode);
        send_packet({1'b0, flit_kind1[index]}, flit_seq[index], index, mode);
      end else if (!resync_wait && far_credits >= 8 && $urandom_range(0, 199) < error_rate && oldest_unacked() > epoch_start) begin
        int index = $urandom_range(epoch_start > oldest_unacked() - 20 ? epoch_start : oldest_unacked() - 20, oldest_unacked() - 1);
        send_packet({1'b0, flit_kind1[index]}, flit_seq[index], index, 0);
      end else if (!resync_wait && window_index.size() < WINDOW && next_new < flit_total && far_credits >= 8) begin
        int index = next_new;
        int mode;
        flit_seq[index] = next_seq;
        flit_kind1[index] = ($urandom_range(0, 99) < 3);
        mode = pick_mode(1'b1, flit_kind1[index]);
        next_new++;
        next_seq++;
        window_index.push_back(index);
        count_mode(mode);
        send_packet({1'b0, flit_kind1[index]}, flit_seq[index], index, mode);
      end else if ($urandom_range(0, 99) < 5 && far_credits >= 1) begin
        int mode = pick_mode(1'b0, 1'b0);
        if (mode == 1)
          sent_hec_bad++;
        send_packet(2'd2, 10'd0, 0, mode);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  function automatic void count_mode(input int mode);
    sent_flits++;
    if (mode == 1)
      sent_hec_bad++;
    if (mode == 2)
      sent_crc_bad++;
    if (mode >= 3)
      sent_lost++;
  endfunction

  always @(posedge clk) begin
    if (tp_rx_credit)
      far_credits++;
    if (far_credits > CREDITS)
      fail($sformatf("far end holds %0d credits", far_credits));
    if (!rst_n || (window_index.size() == 0 && !resync_wait))
      far_timer = 0;
    else
      far_timer++;
  end

  // TRANSMIT SIDE MODEL
  // Takes the DUT's requests at random header starts, echo first, then NAK, then ACK
  int cooldown = 0;
  int take_rate = 25;                             // percent of cycles that start a header

  always @(posedge clk) begin
    ack_taken  <= 1'b0;
    nak_taken  <= 1'b0;
    echo_taken <= 1'b0;
    if (cooldown > 0) begin
      cooldown--;
    end else if (rst_n && $urandom_range(0, 99) < take_rate) begin
      message_t message;
      message.arrival = ($urandom_range(0, 99) < error_rate) ? 64'h7FFF_FFFF_FFFF_FFFF : cycle + longint'(LINK_DELAY);
      if (echo_due) begin
        echo_taken <= 1'b1;
        message.code = 2'd3;
        message.number = echo_seq;
        messages.push_back(message);
        cooldown = 2;
      end else if (nak_due) begin
        nak_taken <= 1'b1;
        message.code = 2'd2;
        message.number = nak_seq;
        messages.push_back(message);
        cooldown = 2;
      end else if (ack_due) begin
        ack_taken <= 1'b1;
        message.code = 2'd1;
        message.number = ack_seq;
        messages.push_back(message);
        cooldown = 2;
      end
    end
  end

  // SWITCH-PORT SIDE
  int  ready_mode = 0;                            // 0 always ready, 1 random, 2 long stalls, 3 one in eight
  int  delivered = 0;
  int  delivered_kind1 = 0;
  int  expected_index = 0;
  bit  jump_allowed = 1'b0;
  int  beat_count = 0;
  logic [7:0] current_flit [256];
  int  current_index;
  longint first_delivery = -1;
  longint last_delivery = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count = 0;
      jump_allowed = (delivered > 0);
    end
    if (rst_n && fifo_valid && fifo_ready) begin
      automatic logic [255:0] beat = fifo_data[255:0];
      if (fifo_data[256] != (beat_count == 0))
        fail($sformatf("sof %0b on beat %0d", fifo_data[256], beat_count));
      if (beat_count == 0) begin
        automatic int index = int'(beat[31:0]);
        if (!flit_seq.exists(index)) begin
          fail($sformatf("delivered flit of unknown index %0d", index));
          index = 0;
        end
        if (index != expected_index) begin
          if (jump_allowed)
            $display("note: delivery moves from %0d to %0d after the reset", expected_index, index);
          else
            fail($sformatf("delivered flit %0d, expected %0d", index, expected_index));
        end
        jump_allowed = 1'b0;
        current_index = index;
        make_flit(index, flit_seq[index], flit_kind1[index], current_flit);
        if (first_delivery < 0)
          first_delivery = cycle;
      end
      for (int j = 0; j < 32; j++) begin
        if (beat[8 * j +: 8] !== current_flit[32 * beat_count + j]) begin
          fail($sformatf("flit %0d byte %0d is %h, expected %h", current_index, 32 * beat_count + j,
                         beat[8 * j +: 8], current_flit[32 * beat_count + j]));
          break;
        end
      end
      beat_count = (beat_count + 1) % 8;
      if (beat_count == 0) begin
        delivered++;
        delivered_kind1 += flit_kind1[current_index];
        expected_index = current_index + 1;
        last_delivery = cycle;
      end
    end
  end

  always @(posedge clk) begin
    case (ready_mode)
      0: fifo_ready <= 1'b1;
      1: fifo_ready <= $urandom_range(0, 99) < 70;
      3: fifo_ready <= (cycle % 8) != 0;
      default: fifo_ready <= ($urandom_range(0, 99) < 97) ? fifo_ready : ~fifo_ready;
    endcase
  end

  // OUTPUT CHECKS
  int count_hec = 0;
  int count_crc = 0;
  int count_seq = 0;
  int count_dup = 0;
  int count_flag = 0;
  int count_resync = 0;
  logic strobe_enable_before = 1'b0;
  logic nak_due_before = 1'b0;
  logic ack_due_before = 1'b0;
  logic [9:0] ack_seq_before = '0;
  logic [9:0] expected_seq_before = '0;
  bit         nak_since_commit = 1'b0;
  longint     nak_at = 0;
  int         nak_count = 0;
  bit         covered_check = 1'b0;

  always @(posedge clk) begin
    if (rst_n && $isunknown({tp_rx_credit, fifo_valid, rx_ack_valid, rx_nak_valid, rx_echo_valid, rx_ack_seq,
                             ack_due, ack_seq, nak_due, nak_seq, echo_due, echo_seq, expected_valid, expected_seq,
                             event_hec_err, event_crc_err, event_seq_err, event_dup, event_ingress_flag,
                             event_resync}))
      fail("unknown control output");
    if (rst_n) begin
      count_hec    += event_hec_err;
      count_crc    += event_crc_err;
      count_seq    += event_seq_err;
      count_dup    += event_dup;
      count_flag   += event_ingress_flag;
      count_resync += event_resync;
      if (rx_ack_valid + rx_nak_valid + rx_echo_valid > 1)
        fail("two ack codes in one cycle");
      if (rx_ack_valid || rx_nak_valid || rx_echo_valid) begin
        automatic logic [1:0] code = rx_ack_valid ? 2'd1 : rx_nak_valid ? 2'd2 : 2'd3;
        if (expected_codes.size() == 0) begin
          fail("ack field with no packet");
        end else begin
          automatic logic [11:0] expected = expected_codes.pop_front();
          if ({code, rx_ack_seq} != expected)
            fail($sformatf("ack field %0d %0d, expected %0d %0d", code, rx_ack_seq, expected[11:10], expected[9:0]));
        end
      end
      if (tp_rx_credit && !strobe_enable_before)
        fail("credit without strobe_enable");
      if (expected_seq != expected_seq_before || echo_due)
        nak_since_commit = 1'b0;
      if (nak_due && nak_seq != expected_seq)
        fail($sformatf("NAK %0d due with E at %0d", nak_seq, expected_seq));
      if (covered_check && ack_due && ack_seq == ack_seq_before && !event_dup)
        fail($sformatf("ACK %0d still due after the NAK that covers it", ack_seq));
      covered_check = nak_taken && ack_due && (ack_seq + 10'd1 == nak_seq);
      if (nak_due && !nak_due_before) begin
        if (nak_seq != expected_seq)
          fail($sformatf("NAK %0d with E at %0d", nak_seq, expected_seq));
        if (nak_since_commit && (replay_timeout == 16'd0 || cycle - nak_at < longint'(replay_timeout)))
          fail($sformatf("second NAK of %0d after %0d cycles", nak_seq, cycle - nak_at));
        nak_since_commit = 1'b1;
        nak_at = cycle;
        nak_count++;
      end
      if (ack_due && (!ack_due_before || ack_seq != ack_seq_before) && ack_seq != expected_seq - 10'd1)
        fail($sformatf("ACK %0d with E at %0d", ack_seq, expected_seq));
    end
    strobe_enable_before <= strobe_enable;
    nak_due_before <= nak_due;
    ack_due_before <= ack_due;
    ack_seq_before <= ack_seq;
    expected_seq_before <= expected_seq;
  end

  // RESET AND STIMULUS
  task automatic reset_dut(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles)
      @(posedge clk);
    far_credits = 0;
    expected_codes.delete();
    rst_n <= 1'b1;
  endtask

  task automatic wait_idle(input int limit);
    for (int c = 0; c < limit; c++) begin
      if (expected_index == flit_total && window_index.size() == 0 && !resync_wait && !resync_pending)
        break;
      @(posedge clk);
    end
    sending_allowed = 1'b0;
    repeat (300)
      @(posedge clk);
  endtask

  // Beats while input_enable is low are ignored and take no credit
  task automatic ignored_input();
    int before_credits = far_credits;
    input_enable <= 1'b0;
    @(posedge clk);
    for (int b = 0; b < 12; b++) begin
      tp_rx_valid <= 1'b1;
      tp_rx_sop   <= (b % 4 == 0);
      tp_rx_data  <= {224'd0, make_header(2'd3, 2'd2, 10'(b), 10'd5)};
      @(posedge clk);
    end
    tp_rx_valid <= 1'b0;
    tp_rx_sop   <= 1'b0;
    input_enable <= 1'b1;
    repeat (20)
      @(posedge clk);
    if (far_credits != before_credits || echo_due || expected_valid || expected_codes.size() != 0)
      fail("beats taken while input_enable was low");
  endtask

  // NAK lock: after NAK E, flits ahead of E make no NAK until REPLAY_TIMEOUT
  // cycles have passed without a commit, and never with the timer stopped
  task automatic nak_lock(input logic [15:0] limit);
    int naks_before;
    replay_timeout = limit;
    send_packet(2'd3, 10'd100, 0, 0);
    repeat (20)
      @(posedge clk);
    naks_before = nak_count;
    send_packet(2'd0, 10'd101, 0, 0);
    repeat (40)
      @(posedge clk);
    if (nak_count != naks_before + 1)
      fail($sformatf("%0d NAKs for a flit ahead of E", nak_count - naks_before));
    send_packet(2'd0, 10'd102, 0, 0);
    repeat (40)
      @(posedge clk);
    if (nak_count != naks_before + 1)
      fail("NAK made again inside the lock time");
    repeat (int'(limit) + 300)
      @(posedge clk);
    send_packet(2'd0, 10'd103, 0, 0);
    repeat (40)
      @(posedge clk);
    if (nak_count != naks_before + ((limit == 16'd0) ? 1 : 2))
      fail($sformatf("%0d NAKs after the lock time of %0d cycles, expected %0d", nak_count - naks_before, limit,
                     (limit == 16'd0) ? 1 : 2));
  endtask

  initial begin
    longint start_cycle;
    int measured_flits;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flits=%d", flit_total));
    void'($value$plusargs("reset=%b", reset_test));
    void'($value$plusargs("errors=%d", error_rate));
    void'($urandom(seed));

    sending_allowed = 1'b0;
    repeat (4)
      @(posedge clk);
    reset_dut(4);

    // Credits come back only with strobe_enable
    strobe_enable <= 1'b0;
    repeat (40)
      @(posedge clk);
    if (far_credits != 0)
      fail("credits before strobe_enable");
    strobe_enable <= 1'b1;
    repeat (140)
      @(posedge clk);
    if (far_credits != CREDITS)
      fail($sformatf("%0d credits after reset, expected %0d", far_credits, CREDITS));
    ignored_input();

    nak_lock(16'd200);
    nak_lock(16'd0);
    replay_timeout = 16'd400;
    repeat (LINK_DELAY + 20)
      @(posedge clk);
    messages.delete();
    model_valid = 1'b0;
    reset_dut(4);
    repeat (180)
      @(posedge clk);
    if (far_credits != CREDITS)
      fail($sformatf("%0d credits after the NAK lock cases, expected %0d", far_credits, CREDITS));

    // Clean stream at full rate for the throughput figure
    fork
      far_end();
    join_none
    begin
      automatic int saved_rate = error_rate;
      error_rate = 0;
      gap_rate = 0;
      sending_allowed = 1'b1;
      wait (delivered >= 20);
      start_cycle = cycle;
      measured_flits = delivered;
      wait (delivered >= measured_flits + 100 || next_new >= flit_total);
      if (delivered >= measured_flits + 100)
        $display("FIGURE egress_unit_cycles_per_flit %0.2f", real'(cycle - start_cycle) / 100.0);
      if (delivered >= measured_flits + 100 && cycle - start_cycle > 810)
        fail($sformatf("100 flits took %0d cycles", cycle - start_cycle));

      // A FIFO that refuses one cycle in eight must cost no more than that cycle
      ready_mode = 3;
      start_cycle = cycle;
      measured_flits = delivered;
      wait (delivered >= measured_flits + 100 || next_new >= flit_total);
      if (delivered >= measured_flits + 100)
        $display("FIGURE egress_unit_cycles_per_flit_refused %0.2f", real'(cycle - start_cycle) / 100.0);
      if (delivered >= measured_flits + 100 && cycle - start_cycle > 925)
        fail($sformatf("100 flits took %0d cycles with one refusal in eight", cycle - start_cycle));
      ready_mode = 0;
      error_rate = saved_rate;
      gap_rate = 10;
    end

    // Errors, stalls and credit pauses
    ready_mode = 1;
    resync_at = flit_total / 2;
    fork
      begin
        while (next_new < flit_total) begin
          repeat ($urandom_range(50, 400))
            @(posedge clk);
          ready_mode = $urandom_range(0, 3);
          take_rate = ($urandom_range(0, 3) == 0) ? 1 : 25;
          if ($urandom_range(0, 3) == 0) begin
            strobe_enable <= 1'b0;
            repeat ($urandom_range(5, 60))
              @(posedge clk);
            strobe_enable <= 1'b1;
          end
          if (reset_test && next_new < flit_total - 100 && $urandom_range(0, 2) == 0) begin
            reset_pending = 1'b1;
            repeat ($urandom_range(0, 30))
              @(posedge clk);
            reset_dut($urandom_range(2, 6));
            reset_pending = 1'b0;
          end
        end
      end
    join
    ready_mode = 0;
    wait_idle(20000);

    if (next_new != flit_total || expected_index != flit_total)
      fail($sformatf("%0d flits sent, delivery reached %0d of %0d", next_new, expected_index, flit_total));
    if (window_index.size() != 0)
      fail($sformatf("%0d flits never acknowledged", window_index.size()));
    if (far_credits != CREDITS)
      fail($sformatf("%0d credits at the end, expected %0d", far_credits, CREDITS));
    if (!reset_test) begin
      if (count_hec != sent_hec_bad)
        fail($sformatf("%0d HEC errors counted, %0d sent", count_hec, sent_hec_bad));
      if (count_flag != delivered_kind1)
        fail($sformatf("%0d ingress flags counted, %0d delivered", count_flag, delivered_kind1));
      if (count_crc != model_crc || count_seq != model_seq || count_dup != model_dup || count_resync != model_resync
          || count_flag != model_flag)
        fail($sformatf("counted crc %0d seq %0d dup %0d flag %0d resync %0d, expected %0d %0d %0d %0d %0d",
                       count_crc, count_seq, count_dup, count_flag, count_resync,
                       model_crc, model_seq, model_dup, model_flag, model_resync));
      if (delivered != flit_total)
        fail($sformatf("%0d flits delivered of %0d", delivered, flit_total));
    end
    if (expected_codes.size() != 0)
      fail($sformatf("%0d ack fields never shown", expected_codes.size()));
    if (!expected_valid || expected_seq != next_seq)
      fail($sformatf("expected number %0d (valid %0b), far end next %0d", expected_seq, expected_valid, next_seq));

    $display("flits %0d delivered %0d: hec %0d/%0d crc %0d/%0d seq %0d dup %0d lost %0d flag %0d resync %0d",
             flit_total, delivered, count_hec, sent_hec_bad, count_crc, sent_crc_bad, count_seq, count_dup,
             sent_lost, count_flag, count_resync);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
