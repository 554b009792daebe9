// Unit testbench of the rate mux and rate controller: 40 switches each way, resets, pulse widths.
`timescale 1ps/1ps
module tb;

  localparam int SWITCHES = 40;

  logic clk_g4   = 1'b0;
  logic clk_g3   = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rate_sel   = 1'b1;
  logic test_mode  = 1'b0;
  logic clk_core;
  logic core_rst_n;
  logic sel_gen4;
  logic rate_gen4;
  logic strobe_enable;
  logic input_enable;
  logic switching;
  logic switch_done;
  logic tx_idle;

  int errors = 0;

  // Unrelated periods, so every switch meets another phase of the two clocks.
  // clk_g3 rises at odd and clk_g4 at even picoseconds, so each clk_core edge has one source.
  always #500 clk_g4 = ~clk_g4;

  initial begin
    #333;
    forever begin
      clk_g3 = 1'b1;
      #1007;
      clk_g3 = 1'b0;
      #1007;
    end
  end

  always #5000 scan_clk = ~scan_clk;

  pta_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  pta_rate_ctrl u_rate_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rate_sel      (rate_sel),
    .tx_idle       (tx_idle),
    .sel_gen4      (sel_gen4),
    .rate_gen4     (rate_gen4),
    .strobe_enable (strobe_enable),
    .input_enable  (input_enable),
    .switching     (switching),
    .switch_done   (switch_done)
  );

  pta_rate_mux u_rate_mux (
    .clk_g4    (clk_g4),
    .clk_g3    (clk_g3),
    .scan_clk  (scan_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .sel_gen4  (sel_gen4),
    .clk_core  (clk_core)
  );

  task automatic fail(input string what);
    $display("ERROR: %s at %0t", what, $time);
    errors++;
  endtask

  // PULSE WIDTHS
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime narrowest_high = 1.0e9;
  realtime narrowest_low  = 1.0e9;
  bit      pulses_checked = 1'b0;   // from the first reset release, after power-up X

  always @(posedge clk_core) begin
    if (pulses_checked && last_fall > 0) begin
      if ($realtime - last_fall < narrowest_low)
        narrowest_low = $realtime - last_fall;
      if ($realtime - last_fall < 450)
        fail($sformatf("clk_core low for %0.0f ps", $realtime - last_fall));
    end
    last_rise = $realtime;
  end

  always @(negedge clk_core) begin
    if (pulses_checked && last_rise > 0) begin
      if ($realtime - last_rise < narrowest_high)
        narrowest_high = $realtime - last_rise;
      if ($realtime - last_rise < 450)
        fail($sformatf("clk_core high for %0.0f ps", $realtime - last_rise));
    end
    last_fall = $realtime;
  end

  // TRANSMITTER MODEL
  int beats_left = 0;

  assign tx_idle = (beats_left == 0);

  always @(posedge clk_core) begin
    if (core_rst_n !== 1'b1)
      beats_left <= 0;
    else if (beats_left != 0)
      beats_left <= beats_left - 1;
    else if (strobe_enable && $urandom_range(3) == 0)
      beats_left <= 8;
  end

  // Reference copy of the controller's rate_sel synchronizer, equal to it in a simulation without delays
  logic rate_sel_meta;
  logic rate_sel_sync;

  always @(posedge clk_core) begin
    if (core_rst_n !== 1'b1) begin
      rate_sel_meta <= 1'b0;
      rate_sel_sync <= 1'b0;
    end else begin
      rate_sel_meta <= rate_sel;
      rate_sel_sync <= rate_sel_meta;
    end
  end

  // Source of each clk_core edge, by the time of the last clk_g4 rise
  realtime g4_rise = -1;

  always @(posedge clk_g4)
    g4_rise = $realtime;

  // SEQUENCE CHECK
  // Each cycle is checked just after the clk_core edge that starts it.
  int  since_release = 0;
  bit  in_sequence   = 1'b0;
  int  step          = 0;
  bit  old_rate;
  int  new_edges     = 0;
  int  old_edges     = 0;
  int  to_gen3       = 0;
  int  to_gen4       = 0;
  bit  edge_from_g4;
  realtime edge_time;
  bit  expect_strobe;

  always @(posedge clk_core) begin
    edge_time = $realtime;
    #1;
    edge_from_g4 = (g4_rise == edge_time);
    if (test_mode) begin
      in_sequence = 1'b0;
    end else if (core_rst_n !== 1'b1) begin
      since_release = 0;
      in_sequence   = 1'b0;
      if (rst_core_n === 1'b1 && !edge_from_g4)
        fail("core clock is not clk_g4 after reset");
    end else begin
      if (!in_sequence && since_release >= 2 && rate_sel_sync != rate_gen4) begin
        in_sequence = 1'b1;
        step        = 0;
        old_rate    = rate_gen4;
        new_edges   = 0;
        old_edges   = 0;
      end

      if (in_sequence) begin
        if (step >= 64) begin
          if (edge_from_g4 == old_rate) begin
            if (new_edges != 0)
              fail("old clock edge after the new clock started");
            old_edges++;
          end else begin
            new_edges++;
          end
        end else if (edge_from_g4 != old_rate) begin
          fail("new clock edge before the mux switch");
        end

        if (new_edges <= 8) begin
          if (strobe_enable !== 1'b0)
            fail($sformatf("strobe enabled at step %0d of a rate change", step));
          if (input_enable !== (step < 24))
            fail($sformatf("input_enable %b at step %0d", input_enable, step));
          if (sel_gen4 !== (step >= 64 ? !old_rate : old_rate))
            fail($sformatf("sel_gen4 %b at step %0d", sel_gen4, step));
          if (switching !== (step >= 1))
            fail($sformatf("switching %b at step %0d", switching, step));
          if (rate_gen4 !== old_rate || switch_done !== 1'b0)
            fail($sformatf("rate shown early at step %0d", step));
          if (step == 8 && tx_idle !== 1'b1)
            fail("packet still running 8 cycles into a rate change");
        end else begin
          if (old_edges != 4)
            fail($sformatf("%0d old clock edges after the switch", old_edges));
          if (rate_gen4 !== !old_rate || switch_done !== 1'b1 || switching !== 1'b0 || input_enable !== 1'b1)
            fail("rate not shown 8 new clock cycles after the switch");
          if (strobe_enable !== (rate_sel_sync == rate_gen4))
            fail("strobe_enable wrong as the rate is shown");
          if (rate_gen4)
            to_gen4++;
          else
            to_gen3++;
          in_sequence = 1'b0;
          // rate_sel moved during the change, so the next change starts here
          if (rate_sel_sync != rate_gen4) begin
            in_sequence = 1'b1;
            step        = 0;
            old_rate    = rate_gen4;
            new_edges   = 0;
            old_edges   = 0;
          end
        end
        step++;
      end

      if (!in_sequence) begin
        expect_strobe = (since_release >= 32) && (rate_sel_sync == rate_gen4);
        if (strobe_enable !== expect_strobe)
          fail($sformatf("strobe_enable %b, %0d cycles after reset", strobe_enable, since_release));
        if (input_enable !== 1'b1)
          fail("inputs dropped outside a rate change");
        if (switch_done === 1'b1 && step == 0)
          fail("switch_done outside a rate change");
        if (sel_gen4 !== rate_gen4 || edge_from_g4 !== rate_gen4)
          fail("clock does not match the rate shown");
      end
      since_release++;
    end
  end

  // STIMULUS
  task automatic wait_for_rate();
    int stable = 0;
    int cycles = 0;
    while (stable < 20) begin
      cycles++;
      if (cycles > 5000) begin
        fail("rate never settled");
        break;
      end
      @(posedge clk_core);
      #2;
      if (core_rst_n === 1'b1 && !in_sequence && since_release >= 40 && rate_gen4 === rate_sel)
        stable++;
      else
        stable = 0;
    end
  endtask

  task automatic pulse_reset(int length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  initial begin
    #(4000 + $urandom_range(999));
    rst_core_n = 1'b1;
    pulses_checked = 1'b1;
    wait_for_rate();

    for (int i = 0; i < 2 * SWITCHES; i++) begin
      #(20000 + $urandom_range(200000));
      rate_sel = ~rate_sel;
      wait_for_rate();

      // Resets in Gen3, during a switch and with rate_sel low
      if (i % 20 == 10) begin
        #($urandom_range(50000));
        pulse_reset(3000 + $urandom_range(5000));
        wait_for_rate();
      end
      if (i == 20 || i == 61) begin
        rate_sel = ~rate_sel;
        #(40000 + $urandom_range(40000));
        pulse_reset(2000 + $urandom_range(5000));
        wait_for_rate();
        rate_sel = ~rate_sel;
        wait_for_rate();
      end
    end

    // Scan mode: clk_core follows scan_clk whichever rate is selected
    pulses_checked = 1'b0;
    for (int mode = 0; mode < 2; mode++) begin
      rate_sel = mode[0];
      wait_for_rate();
      @(negedge scan_clk);
      test_mode = 1'b1;
      repeat (3) @(posedge scan_clk);
      for (int i = 0; i < 40; i++) begin
        @(scan_clk or clk_g4 or clk_g3);
        #1;
        if (clk_core !== scan_clk)
          fail("clk_core does not follow scan_clk in test mode");
      end
      @(negedge scan_clk);
      test_mode = 1'b0;
      pulse_reset(5000);
      wait_for_rate();
    end

    $display("FIGURE rate_switches_to_gen3 %0d", to_gen3);
    $display("FIGURE rate_switches_to_gen4 %0d", to_gen4);
    $display("FIGURE clk_core_narrowest_high_ps %0.0f", narrowest_high);
    $display("FIGURE clk_core_narrowest_low_ps %0.0f", narrowest_low);
    if (to_gen3 < SWITCHES || to_gen4 < SWITCHES)
      fail("too few completed rate changes");
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $fatal(1, "0 passed, 1 failed");
    $finish;
  end

endmodule
