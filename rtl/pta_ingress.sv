// Ingress framer: checks each flit from the switch port and holds it in packet order until the scheduler takes it.
module pta_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [256:0] fifo_data,          // [256] sof
  output logic         flit_valid,         // a checked flit can start
  output logic         flit_resync,        // it needs the resync handshake first
  output logic [9:0]   flit_seq,           // number it is sent with
  input  logic         flit_take,
  output logic         flit_error,         // kind 1, final from the second cycle after flit_take
  output logic [255:0] flit_data,          // beat k of the taken flit, k + 1 cycles after flit_take
  output logic         event_crc_err,
  output logic         event_seq_disc,
  output logic         event_cut
);

  localparam int SLICES = 4;

  // INPUT FRAMING
  logic       pop;
  logic       sof;
  logic       in_flit;         // beats 1 to 7 of a flit are due
  logic [2:0] in_count;
  logic       keep;
  logic [2:0] pop_index;

  assign sof       = fifo_data[256];
  assign pop       = fifo_valid & fifo_ready;
  assign keep      = sof | in_flit;
  assign pop_index = sof ? 3'd0 : in_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit  <= 1'b0;
      in_count <= 3'd0;
    end else if (pop && keep) begin
      in_flit  <= (pop_index != 3'd7);
      in_count <= pop_index + 3'd1;
    end
  end

  // CRC CHECK
  logic crc_valid;
  logic crc_ok;

  pta_crc64 u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pop & keep),
    .in_first  (sof),
    .in_last   (~sof & in_flit & (in_count == 3'd7)),
    .in_data   (fifo_data[255:0]),
    .out_valid (crc_valid),
    .out_ok    (crc_ok)
  );

  // The verdict belongs to the flit whose last beat was popped most recently
  logic verdict_known;
  logic verdict_ok;

  always_ff @(posedge clk) begin
    if (!rst_n)
      verdict_known <= 1'b0;
    else if (crc_valid)
      verdict_known <= 1'b1;
    else if (pop && !sof && in_flit && in_count == 3'd7)
      verdict_known <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (crc_valid)
      verdict_ok <= crc_ok;
  end

  // A flit taken while its last beat waits in the read register has its
  // verdict two cycles later at the latest, so the engine's output is passed
  // straight through in the cycle it arrives.
  assign flit_error = crc_valid ? ~crc_ok : ~verdict_ok;

  // READ REGISTER
  // Beat k of a flit is written into slot k of the store once that slot has
  // been read, so a cut flit is simply overwritten by the next one.
  logic         read_valid;
  logic [2:0]   read_index;
  logic [255:0] read_data;
  logic [31:0]  carry;                           // bytes 28 to 31 of the previous beat
  logic [7:0]   open;                            // slots that may be written this cycle, registered
  logic         advance;

  assign advance    = read_valid & open[read_index];
  assign fifo_ready = ~read_valid | advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= 3'd0;
    end else if (fifo_ready) begin
      read_valid <= pop & keep;
      read_index <= pop_index;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      carry <= read_data[255:224];
  end

  // FLIT STORE STATE
  logic       fill_full;                         // all 8 beats of the newest flit are in
  logic [2:0] fill;                              // beats of the newest flit, while not full
  logic       taken;                             // the full flit was taken or dropped
  logic       reading;
  logic [2:0] read_slot;
  logic       waiting;

  assign waiting = fill_full & ~taken;

  function automatic logic [7:0] open_slots(input logic waiting_flit, input logic active, input logic [2:0] slot);
    logic [7:0] result;
    for (int k = 0; k < 8; k++)
      result[k] = ~waiting_flit & (~active | (3'(k) <= slot));
    return result;
  endfunction

  // SEQUENCE CHECK
  // A flit whose number follows on is offered as soon as its last beat is in
  // the read register; its CRC verdict is only needed for the header kind.
  logic       expected_valid;
  logic [9:0] expected;
  logic       classified;                        // waiting flit sorted by the slow path
  logic       classified_resync;
  logic [9:0] classified_seq;
  logic       last_in_read;
  logic       candidate;
  logic [9:0] stored_seq;
  logic       read_follows;
  logic       stored_follows;
  logic       follows;
  logic       sort;

  assign last_in_read   = read_valid & (read_index == 3'd7) & ~fill_full & (fill == 3'd7) & open[7];
  assign candidate      = last_in_read | (waiting & ~classified);
  assign read_follows   = ({read_data[105:104], read_data[103:96]} == expected);
  assign stored_follows = (stored_seq == expected);
  assign follows        = candidate & expected_valid & (last_in_read ? read_follows : stored_follows);
  assign sort           = waiting & ~classified & ~follows & verdict_known;

  assign flit_valid  = follows | classified;
  assign flit_resync = classified & classified_resync;
  assign flit_seq    = classified ? classified_seq : expected;

  logic [7:0] open_next;
  logic       fill_next_full;
  logic       taken_next;
  logic       reading_next;
  logic [2:0] read_slot_next;

  always_comb begin
    fill_next_full = fill_full;
    taken_next     = taken;
    if (advance) begin
      fill_next_full = (read_index == 3'd7);
      if (read_index == 3'd0)
        taken_next = 1'b0;
    end
    if (flit_take || (sort && !verdict_ok && !expected_valid))
      taken_next = 1'b1;
  end

  always_comb begin
    reading_next   = reading & (read_slot != 3'd7);
    read_slot_next = read_slot + 3'd1;
    if (flit_take) begin
      reading_next   = 1'b1;
      read_slot_next = 3'd0;
    end
  end

  assign open_next = open_slots(fill_next_full & ~taken_next, reading_next, read_slot_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open      <= 8'hFF;
      fill_full <= 1'b0;
      fill      <= 3'd0;
      taken     <= 1'b1;
      reading   <= 1'b0;
      read_slot <= 3'd0;
    end else begin
      open      <= open_next;
      fill_full <= fill_next_full;
      taken     <= taken_next;
      reading   <= reading_next;
      read_slot <= read_slot_next;
      if (advance)
        fill <= read_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && read_index == 3'd7)
      stored_seq <= {read_data[105:104], read_data[103:96]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_valid    <= 1'b0;
      expected          <= 10'd0;
      classified        <= 1'b0;
      classified_resync <= 1'b0;
      classified_seq    <= 10'd0;
    end else if (flit_take) begin
      classified <= 1'b0;
      if (!classified)
        expected <= expected + 10'd1;
    end else if (sort && verdict_ok) begin
      classified        <= 1'b1;
      classified_resync <= 1'b1;
      classified_seq    <= stored_seq;
      expected_valid    <= 1'b1;
      expected          <= stored_seq + 10'd1;
    end else if (sort && expected_valid) begin
      classified        <= 1'b1;
      classified_resync <= 1'b0;
      classified_seq    <= expected;
      expected          <= expected + 10'd1;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_crc_err  <= 1'b0;
      event_seq_disc <= 1'b0;
      event_cut      <= 1'b0;
    end else begin
      event_crc_err  <= crc_valid & ~crc_ok;
      event_seq_disc <= sort & verdict_ok & expected_valid;
      event_cut      <= pop & sof & in_flit;
    end
  end

  // FLIT STORE
  // Each slice keeps its own copies of the read register state and the slot
  // selects, so no enable crosses the bus in one cycle.
  logic [255:0] write_data;
  logic [7:0]   slice_open   [SLICES];
  logic         slice_valid  [SLICES];
  logic [7:0]   slice_index  [SLICES];           // one-hot read_index
  logic [7:0]   slice_select [SLICES];           // one-hot slot being read

  assign write_data = {read_data[223:0], carry};

  logic         read_valid_next;

  assign read_valid_next = fifo_ready ? (pop & keep) : read_valid;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [7:0]  write_slot;
    logic        load;
    logic [63:0] value [8];

    assign write_slot = (slice_valid[s] ? slice_index[s] : 8'd0) & slice_open[s];
    assign load       = ~slice_valid[s] | (write_slot != 8'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_open[s]   <= 8'hFF;
        slice_valid[s]  <= 1'b0;
        slice_index[s]  <= 8'd1;
        slice_select[s] <= 8'd0;
      end else begin
        slice_open[s]   <= open_next;
        slice_valid[s]  <= read_valid_next;
        if (fifo_ready)
          slice_index[s] <= 8'd1 << pop_index;
        slice_select[s] <= reading_next ? 8'd1 << read_slot_next : 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (load)
        read_data[64*s +: 64] <= fifo_data[64*s +: 64];
    end

    // Header bytes are rebuilt at send time and packet bytes 254 and 255 are zero
    for (genvar k = 0; k < 8; k++) begin : g_slot
      localparam int LOW  = (s == 0 && k == 0) ? 32 : 0;
      localparam int HIGH = (s == SLICES - 1 && k == 7) ? 47 : 63;

      logic [HIGH:LOW] stored;

      always_ff @(posedge clk) begin
        if (write_slot[k])
          stored <= write_data[64*s + LOW +: HIGH - LOW + 1];
      end

      always_comb begin
        value[k] = '0;
        value[k][HIGH:LOW] = stored;
      end
    end

    always_comb begin
      flit_data[64*s +: 64] = '0;
      for (int k = 0; k < 8; k++)
        flit_data[64*s +: 64] = flit_data[64*s +: 64] | (value[k] & {64{slice_select[s][k]}});
    end

    slice_copies_agree : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (slice_open[s] == open) && (open == open_slots(waiting, reading, read_slot))
      && (slice_valid[s] == read_valid) && (slice_index[s] == 8'd1 << read_index)
      && (slice_select[s] == (reading ? 8'd1 << read_slot : 8'd0)));
  end

  // ASSERTIONS
  in_order_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (advance && read_index != 3'd0) |-> (!fill_full && fill == read_index));

  take_when_offered : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    flit_take |-> (flit_valid && (!reading || read_slot == 3'd7)));

  verdict_before_kind : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(flit_take, 2) |-> (verdict_known || crc_valid));

endmodule
