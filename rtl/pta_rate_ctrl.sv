// Rate change sequencer: quiesces the transport, switches the core clock and shows the new rate.
module pta_rate_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic tx_idle,
  output logic sel_gen4,
  output logic rate_gen4,
  output logic strobe_enable,
  output logic input_enable,
  output logic switching,
  output logic switch_done
);

  // Counted from the cycle in which the synchronized rate_sel first differs
  localparam int INPUT_STOP   = 24;
  localparam int MUX_SWITCH   = 64;
  localparam int OLD_EDGES    = 4;    // old-clock edges the mux passes after sel_gen4 changes
  localparam int NEW_CYCLES   = 8;
  localparam int RATE_SHOWN   = MUX_SWITCH + OLD_EDGES + NEW_CYCLES;
  localparam int START_CYCLES = 32;

  logic       rate_sel_sync;
  logic [6:0] count;
  logic       started;         // start wait after reset is over
  logic       change_seen;

  pta_sync u_rate_sel_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rate_sel),
    .q     (rate_sel_sync)
  );

  // The synchronizer shows its reset value for two cycles after release
  assign change_seen = !switching && (started || count >= 7'd2) && (rate_sel_sync != rate_gen4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      started     <= 1'b0;
      switching   <= 1'b0;
      sel_gen4    <= 1'b1;
      rate_gen4   <= 1'b1;
      switch_done <= 1'b0;
    end else begin
      switch_done <= 1'b0;
      if (switching) begin
        count <= count + 7'd1;
        if (count == 7'(MUX_SWITCH - 1))
          sel_gen4 <= ~rate_gen4;
        if (count == 7'(RATE_SHOWN - 1)) begin
          rate_gen4   <= ~rate_gen4;
          switching   <= 1'b0;
          switch_done <= 1'b1;
          started     <= 1'b1;
        end
      end else if (change_seen) begin
        count     <= 7'd1;
        switching <= 1'b1;
      end else if (!started) begin
        count <= count + 7'd1;
        if (count == 7'(START_CYCLES - 1))
          started <= 1'b1;
      end
    end
  end

  assign strobe_enable = started && !switching && (rate_sel_sync == rate_gen4);
  assign input_enable  = !(switching && count >= 7'(INPUT_STOP));

  // The packet in progress must have ended before the inputs are dropped
  idle_before_input_stop : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (switching && count == 7'(INPUT_STOP)) |-> tx_idle);

endmodule
