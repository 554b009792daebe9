// Transmit scheduler: picks resync requests, replays, new flits and control packets, and builds every header at send time.
module pta_tx (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tp_tx_valid,
  output logic         tp_tx_sop,
  output logic [255:0] tp_tx_data,
  input  logic         tp_tx_credit,
  input  logic         input_enable,
  input  logic         strobe_enable,
  input  logic         tx_hold,
  output logic         tx_idle,
  output logic         tx_held,
  input  logic [15:0]  replay_timeout,
  output logic [5:0]   outstanding,
  output logic         resync_pending,
  output logic         event_nak,
  output logic         event_replay,
  output logic         event_timeout,
  input  logic         rx_ack_valid,
  input  logic         rx_nak_valid,
  input  logic         rx_echo_valid,
  input  logic [9:0]   rx_ack_seq,
  input  logic         ack_due,
  input  logic [9:0]   ack_seq,
  input  logic         nak_due,
  input  logic [9:0]   nak_seq,
  input  logic         echo_due,
  input  logic [9:0]   echo_seq,
  output logic         ack_taken,
  output logic         nak_taken,
  output logic         echo_taken,
  input  logic         flit_valid,
  input  logic         flit_resync,
  input  logic [9:0]   flit_seq,
  input  logic         flit_error,
  output logic         flit_take,
  output logic         next_read,
  output logic         next_write,
  output logic [4:0]   next_slot,
  output logic [2:0]   next_beat,
  input  logic [255:0] beat_data,
  output logic         kind_write,
  output logic [4:0]   kind_write_slot,
  output logic         kind_write_error,
  output logic [4:0]   kind_read_slot,
  input  logic         kind_read_error
);

  localparam logic [1:0] KIND_FLIT    = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd2;
  localparam logic [1:0] KIND_RESYNC  = 2'd3;

  localparam logic [1:0] CODE_NONE = 2'd0;
  localparam logic [1:0] CODE_ACK  = 2'd1;
  localparam logic [1:0] CODE_NAK  = 2'd2;
  localparam logic [1:0] CODE_ECHO = 2'd3;

  typedef struct packed {
    logic       valid;
    logic       sop;
    logic       body;      // carries flit bytes
    logic       fresh;     // beat of a new flit
    logic [1:0] kind;      // final for control packets and replays
    logic [4:0] slot;
    logic [9:0] number;
    logic [1:0] ack_code;
    logic [9:0] ack_seq;
  } beat_t;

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

  // WINDOW
  // Outstanding flits are oldest to next_number - 1, each in slot number mod 32.
  // Both ends are kept so that every window sum is one subtraction from an
  // input. The window is empty during a resync, so only a NAK of the next
  // number needs to be ignored there.
  logic [9:0] oldest;
  logic [9:0] next_number;
  logic [5:0] count;
  logic [9:0] ack_distance;                      // from the oldest flit
  logic [5:0] ack_remaining;                     // to the next new flit
  logic       ack_ok;
  logic       nak_reach;                         // outstanding or the next new number
  logic       nak_ok;
  logic       nak_outside;
  logic [5:0] nak_left;                          // flits a NAK replays
  logic       frees;
  logic [5:0] replay_left;                       // flits still to replay
  logic [9:0] replay_number;                     // the next one of them

  assign ack_distance  = rx_ack_seq - oldest;
  assign ack_remaining = next_number[5:0] - rx_ack_seq[5:0];
  assign ack_ok   = rx_ack_valid & (ack_distance[9:6] == 4'd0) & (ack_distance[5:0] < count);
  assign nak_reach = (ack_distance[9:6] == 4'd0) & (ack_distance[5:0] <= count);
  assign nak_ok    = rx_nak_valid & ~resync_pending & nak_reach;

  // Only a far receiver that restarted behind the window can NAK a flit that
  // has been freed. No replay can serve it, so every outstanding flit is
  // dropped and the next flit starts a resync.
  assign nak_outside = rx_nak_valid & ~resync_pending & ~nak_reach;
  assign nak_left = ack_remaining;
  assign frees    = ack_ok | (nak_ok & (ack_distance[5:0] != 6'd0));

  assign outstanding = count;

  // REPLAY TIMER
  logic [15:0] timer;
  logic        timer_stopped;
  logic        timing;
  logic        expire;
  logic        reset_wait;                       // no resync request yet after reset

  // The timer rests while a replay is being sent, so a replay longer than
  // REPLAY_TIMEOUT still completes before the next one starts.
  assign timer_stopped = (replay_timeout == 16'd0);
  assign timing        = (resync_pending | reset_wait | (count != 6'd0)) & (replay_left == 6'd0);

  // The timer counts down from REPLAY_TIMEOUT, so the limit stays out of the
  // compare; it expires REPLAY_TIMEOUT cycles after the cycle of the restart.
  assign expire = timing & (timer == 16'd1) & ~timer_stopped & ~ack_ok & ~nak_ok;

  // PICK
  // A NAK takes effect in its own cycle at a packet boundary, which gives the
  // five-cycle NAK path. A timer expiry blocks the pick for one cycle instead.
  logic       boundary;
  logic [2:0] remaining;                         // beats still to issue after this cycle
  logic [7:0] credit;
  logic       replay_from_nak;
  logic [5:0] pick_left;
  logic [9:0] pick_number;
  logic       resync_echoed;
  logic       repeat_due;
  logic [9:0] resync_number;
  logic [4:0] ack_age;
  logic       control_due;

  assign boundary        = (remaining == 3'd0) & strobe_enable & ~expire;
  assign replay_from_nak = nak_ok & (nak_left != 6'd0);
  assign pick_left       = nak_ok ? nak_left : replay_left;
  assign pick_number     = nak_ok ? rx_ack_seq : replay_number;
  assign control_due     = echo_due | nak_due | (ack_due & ack_age[4]);

  logic resync_forced;                           // set by a NAK outside the window
  logic needs_resync;
  logic want_resync;
  logic want_replay;
  logic want_new;
  logic want_control;
  logic credit_flit;
  logic credit_beat;
  logic start_resync;
  logic start_replay;
  logic start_new;
  logic start_control;
  logic start;

  assign needs_resync = flit_resync | resync_forced;
  // The hold masks the requests ahead of their priority, so control packets
  // still go out while flits wait.
  logic flit_offered;

  assign flit_offered = flit_valid & ~tx_hold;
  assign want_resync  = flit_offered & needs_resync & ~resync_echoed & ~reset_wait & (count == 6'd0) & (~resync_pending | repeat_due);
  assign want_replay  = (pick_left != 6'd0) & ~tx_hold;
  assign want_new     = flit_offered & (~needs_resync | resync_echoed) & ~count[5];
  assign want_control = control_due;
  assign credit_flit  = (credit >= 8'd8);
  assign credit_beat  = (credit != 8'd0);

  assign start_resync  = boundary & want_resync & credit_beat;
  assign start_replay  = boundary & ~want_resync & want_replay & credit_flit;
  assign start_new     = boundary & ~want_resync & ~want_replay & want_new & credit_flit;
  assign start_control = boundary & ~want_resync & ~want_replay & ~want_new & want_control & credit_beat;
  assign start         = start_resync | start_replay | start_new | start_control;

  assign flit_take = start_new;

  // Echo before NAK before ACK, one code a header
  logic [1:0] code;
  logic [9:0] code_seq;

  always_comb begin
    if (echo_due) begin
      code     = CODE_ECHO;
      code_seq = echo_seq;
    end else if (nak_due) begin
      code     = CODE_NAK;
      code_seq = nak_seq;
    end else if (ack_due) begin
      code     = CODE_ACK;
      code_seq = ack_seq;
    end else begin
      code     = CODE_NONE;
      code_seq = 10'd0;
    end
  end

  assign echo_taken = start & (code == CODE_ECHO);
  assign nak_taken  = start & (code == CODE_NAK);
  assign ack_taken  = start & (code == CODE_ACK);

  // ACCESS STAGE
  beat_t access;
  beat_t access_next;
  logic  access_read;
  logic  access_write;

  always_comb begin
    access_next       = access;
    access_next.valid = 1'b0;
    access_next.sop   = 1'b0;
    if (start) begin
      access_next.valid    = 1'b1;
      access_next.sop      = 1'b1;
      access_next.body     = start_replay | start_new;
      access_next.fresh    = start_new;
      access_next.kind     = start_resync ? KIND_RESYNC : start_control ? KIND_CONTROL : KIND_FLIT;
      access_next.slot     = start_new ? flit_seq[4:0] : pick_number[4:0];
      access_next.number   = start_new | start_resync ? flit_seq : start_replay ? pick_number : 10'd0;
      access_next.ack_code = code;
      access_next.ack_seq  = code_seq;
    end else if (remaining != 3'd0) begin
      access_next.valid = 1'b1;
    end
  end

  logic [2:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access       <= '0;
      access_read  <= 1'b0;
      access_write <= 1'b0;
      remaining    <= 3'd0;
      beat         <= 3'd0;
    end else begin
      access       <= access_next;
      access_read  <= next_read;
      access_write <= next_write;
      beat         <= next_beat;
      if (start)
        remaining <= (start_replay | start_new) ? 3'd7 : 3'd0;
      else if (remaining != 3'd0)
        remaining <= remaining - 3'd1;
    end
  end

  assign next_read  = start ? start_replay : (remaining != 3'd0) & access_read;
  assign next_write = start ? start_new : (remaining != 3'd0) & access_write;
  assign next_slot  = access_next.slot;

  always_comb begin
    if (start)
      next_beat = 3'd0;
    else
      next_beat = beat + 3'd1;
  end

  assign kind_read_slot = access.slot;

  // SRAM STAGE
  beat_t sram_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_beat <= '0;
    end else begin
      sram_beat      <= access;
      sram_beat.kind <= (access.body & ~access.fresh) ? {1'b0, kind_read_error} : access.kind;
    end
  end

  // The verdict of a new flit is final by the time its first beat is here
  logic        header_start;
  logic [1:0]  header_kind;
  logic [23:0] header;

  assign header_start = sram_beat.valid & sram_beat.sop;
  assign header_kind  = sram_beat.fresh ? {1'b0, flit_error} : sram_beat.kind;
  assign header       = {sram_beat.ack_seq, sram_beat.number, sram_beat.ack_code, header_kind};

  assign kind_write       = header_start & sram_beat.fresh;
  assign kind_write_slot  = sram_beat.slot;
  assign kind_write_error = flit_error;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tp_tx_valid <= 1'b0;
      tp_tx_sop   <= 1'b0;
    end else begin
      tp_tx_valid <= sram_beat.valid;
      tp_tx_sop   <= header_start;
    end
  end

  // The replay buffer's read pipeline is not reset and still passes beats
  // when a reset cuts a packet, so every load of the data is qualified with
  // the valid bit and the reset. Both are early, so this costs one gate behind
  // the SRAM read data and the header check. Bytes 4 to 31 of a one-beat
  // packet arrive as zero, because the framer drives zero while it is not read.
  logic send;                                    // a beat leaves in the next cycle
  logic header_load;

  assign send        = rst_n & sram_beat.valid;
  assign header_load = send & sram_beat.sop;

  // The check is linear in the header, so the error bit of a new flit's kind,
  // which arrives last from the CRC engine, is added after the rest of the
  // check is formed. Synthesis otherwise puts it at the start of the XOR tree,
  // and the gate above then costs that path its setup margin.
  localparam logic [7:0] ERROR_CHECK = header_check(24'd1) ^ header_check(24'd0);

  logic [7:0] check;

  assign check = header_check({header[23:1], 1'b0}) ^ (header_kind[0] ? ERROR_CHECK : 8'h00);

  always_ff @(posedge clk) begin
    tp_tx_data[31:0]   <= header_load ? {check, header} : send ? beat_data[31:0] : 32'd0;
    tp_tx_data[255:32] <= send ? beat_data[255:32] : 224'd0;
  end

  assign tx_idle = ~access.valid & ~sram_beat.valid & ~tp_tx_valid;
  // The SRAM stage keeps no body bit, so a flit beat there is a valid beat
  // whose kind is not a one-beat packet
  assign tx_held = tx_hold & ~(access.valid & access.body) & ~(sram_beat.valid & ~sram_beat.kind[1]);

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 8'd0;
    else
      credit <= credit + {7'd0, tp_tx_credit & input_enable}
                - (start_replay | start_new ? 8'd8 : {7'd0, start});
  end

  // ACK AGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_age <= 5'd0;
    else if (!ack_due || ack_taken)
      ack_age <= 5'd0;
    else if (!ack_age[4])
      ack_age <= ack_age + 5'd1;
  end

  // WINDOW AND REPLAY STATE
  logic [5:0] count_left;                        // after this cycle's ACK or NAK
  logic [5:0] left_after;
  logic [9:0] number_after;
  logic [9:0] number_sent;                       // next new number after this cycle

  assign count_left  = ack_ok ? ack_remaining - 6'd1 : nak_ok ? nak_left : count;
  assign number_sent = start_new ? flit_seq + 10'd1 : next_number;

  // A replay never sends a flit that an ACK has just freed. ACK and NAK come
  // from one header, so an ACK always meets the registered replay state, and
  // both outcomes of this cycle's pick are compared ahead of it.
  logic ack_clamp;

  assign ack_clamp = ack_ok & (start_replay ? (replay_left > ack_remaining) : (replay_left >= ack_remaining));

  always_comb begin
    left_after   = start_replay ? pick_left - 6'd1 : pick_left;
    number_after = start_replay ? pick_number + 10'd1 : pick_number;
    if (ack_clamp) begin
      left_after   = ack_remaining - 6'd1;
      number_after = rx_ack_seq + 10'd1;
    end
    if (expire) begin
      left_after   = count;
      number_after = oldest;
    end
    if (nak_outside)
      left_after = 6'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest        <= 10'd0;
      next_number   <= 10'd0;
      count         <= 6'd0;
      replay_left   <= 6'd0;
      replay_number <= 10'd0;
    end else begin
      // With flits still out, a new flit follows on and an ACK or NAK already
      // gives the same oldest number, so only an empty window takes it. A NAK
      // outside the window drops a new flit picked in its cycle as well.
      if (nak_outside)
        oldest <= number_sent;
      else if (start_new && count == 6'd0)
        oldest <= flit_seq;
      else if (ack_ok)
        oldest <= rx_ack_seq + 10'd1;
      else if (nak_ok)
        oldest <= rx_ack_seq;
      next_number   <= number_sent;
      count         <= nak_outside ? 6'd0 : count_left + {5'd0, start_new};
      replay_left   <= left_after;
      replay_number <= number_after;
    end
  end

  // RESYNC HANDSHAKE
  // The echo wins over a repeat picked in its cycle. The repeat carries the
  // same number, since the framer keeps its flit until it is taken, so it
  // still goes out and flit r follows it.
  logic echo_match;

  assign echo_match = rx_echo_valid & resync_pending & (rx_ack_seq == resync_number);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_pending <= 1'b0;
      resync_echoed  <= 1'b0;
      resync_forced  <= 1'b0;
      repeat_due     <= 1'b0;
      resync_number  <= 10'd0;
    end else begin
      if (echo_match) begin
        resync_pending <= 1'b0;
        resync_echoed  <= 1'b1;
        repeat_due     <= 1'b0;
      end else if (start_resync) begin
        resync_pending <= 1'b1;
        resync_number  <= flit_seq;
        repeat_due     <= 1'b0;
      end else if (expire && resync_pending) begin
        repeat_due <= 1'b1;
      end
      if (start_new)
        resync_echoed <= 1'b0;
      if (nak_outside)
        resync_forced <= 1'b1;
      else if (start_new)
        resync_forced <= 1'b0;
    end
  end

  // The first request after a reset waits one timer period, so that every
  // packet in flight and every echo already due from before the reset has
  // arrived and cannot answer it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_wait <= 1'b1;
    else if (expire || timer_stopped)
      reset_wait <= 1'b0;
  end

  // TIMER
  // A stopped timer rests at zero and takes up a new limit at once.
  always_ff @(posedge clk) begin
    if (!rst_n)
      timer <= 16'd0;
    else if (!timing || expire || start_resync || frees || replay_from_nak || timer == 16'd0)
      timer <= replay_timeout;
    else
      timer <= timer - 16'd1;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_nak     <= 1'b0;
      event_replay  <= 1'b0;
      event_timeout <= 1'b0;
    end else begin
      event_nak     <= nak_ok;
      event_replay  <= replay_from_nak | (expire & ~resync_pending & ~reset_wait);
      event_timeout <= expire & ~resync_pending & ~reset_wait;
    end
  end

  // ASSERTIONS
  credit_covers : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(tp_tx_credit && input_enable && credit == 8'hFF));

  empty_during_resync : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    resync_pending |-> (count == 6'd0));

  repeat_same_number : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (start_resync && resync_pending) |-> (flit_seq == resync_number));

  window_size : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    count <= 6'd32);

  numbers_follow_on : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (start_new && count_left != 6'd0) |-> (flit_seq == next_number));

  window_ends_agree : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    next_number == oldest + {4'd0, count});

  one_ack_code : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({rx_ack_valid, rx_nak_valid, rx_echo_valid}));

  start_at_boundary : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> (remaining == 3'd0));

  zero_without_body : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (sram_beat.valid && sram_beat.body) || (beat_data == '0));

  beats_back_to_back : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (remaining != 3'd0) |=> (access.valid && !access.sop));

endmodule
