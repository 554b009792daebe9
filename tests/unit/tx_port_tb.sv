// Unit testbench of the egress crossing FIFO and the switch-port output stage under resets.
`timescale 1ps/1ps
module tb;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_pcie = 1'b0;
  int   core_half = 500;
  logic rst_core_n = 1'b0;
  logic rst_pcie_n = 1'b0;
  logic rst_core_sync_n;
  logic rst_pcie_sync_n;
  logic fifo_core_rst_n;
  logic fifo_pcie_rst_n;

  initial begin
    #211;
    forever begin
      clk_core = ~clk_core;
      #(core_half);
    end
  end

  always #500 clk_pcie = ~clk_pcie;

  pta_reset_sync u_core_reset_sync (.clk(clk_core), .rst_n_in(rst_core_n), .test_mode(1'b0), .rst_n_out(rst_core_sync_n));
  pta_reset_sync u_pcie_reset_sync (.clk(clk_pcie), .rst_n_in(rst_pcie_n), .test_mode(1'b0), .rst_n_out(rst_pcie_sync_n));
  pta_reset_sync u_fifo_core_reset_sync (.clk(clk_core), .rst_n_in(rst_core_n & rst_pcie_n), .test_mode(1'b0), .rst_n_out(fifo_core_rst_n));
  pta_reset_sync u_fifo_pcie_reset_sync (.clk(clk_pcie), .rst_n_in(rst_core_n & rst_pcie_n), .test_mode(1'b0), .rst_n_out(fifo_pcie_rst_n));

  // DUT
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [256:0] wr_data = '0;
  logic         fifo_valid;
  logic         fifo_ready;
  logic [256:0] fifo_data;
  logic         pcie_tx_valid;
  logic         pcie_tx_sof;
  logic [255:0] pcie_tx_data;
  logic         pcie_tx_ready = 1'b0;

  pta_cdc_fifo u_egress_fifo (
    .wr_clk      (clk_core),
    .wr_rst_n    (fifo_core_rst_n),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .rd_clk      (clk_pcie),
    .rd_rst_n    (fifo_pcie_rst_n),
    .rd_valid    (fifo_valid),
    .rd_ready    (fifo_ready),
    .rd_data     (fifo_data),
    .test_enable (1'b0)
  );

  pta_pcie_tx_port u_pcie_tx_port (
    .clk           (clk_pcie),
    .rst_n         (rst_pcie_sync_n),
    .fifo_rst_n    (fifo_pcie_rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_data     (fifo_data),
    .pcie_tx_valid (pcie_tx_valid),
    .pcie_tx_sof   (pcie_tx_sof),
    .pcie_tx_data  (pcie_tx_data),
    .pcie_tx_ready (pcie_tx_ready)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("ERROR: %s at %0t", what, $time);
    errors++;
  endtask

  // Beat b of flit f carries f and b in every 32-bit word, so any mix-up shows
  function automatic logic [255:0] beat_data(input int flit, input int beat);
    return {8{flit[23:0], 5'd0, beat[2:0]}};
  endfunction

  // CORE-SIDE WRITER
  // A core reset restarts the writer at a flit boundary; a switch-port reset alone does not.
  int  next_flit = 1;
  int  next_beat = 0;
  int  ready_percent = 100;
  int  write_percent = 100;

  always @(posedge clk_core) begin
    if (rst_core_sync_n !== 1'b1) begin
      if (next_beat != 0)
        next_flit++;
      next_beat = 0;
      wr_valid <= 1'b0;
    end else begin
      if (wr_valid && wr_ready && fifo_core_rst_n) begin
        next_beat = (next_beat + 1) % 8;
        if (next_beat == 0)
          next_flit++;
      end
      wr_valid <= ($urandom_range(99) < write_percent);
      wr_data  <= {next_beat == 0, beat_data(next_flit, next_beat)};
    end
  end

  // SWITCH-PORT CHECKER
  int  flits_seen = 0;
  int  beats_seen = 0;
  int  cut_flits = 0;
  int  lost_flits = 0;
  int  rx_beat = 0;           // beats of the current flit received
  int  rx_flit = 0;
  bit  rx_zero = 1'b0;        // current flit has turned into zero beats
  int  last_flit = 0;
  bit  stalled = 1'b0;
  logic [256:0] stalled_beat;
  bit  allow_gap = 1'b1;
  bit  zero_check = 1'b0;     // from the end of the first reset on
  int  idle_data_cycles = 0;

  always @(posedge clk_pcie) begin
    // Zero while valid is low in every cycle, in a reset too
    if (zero_check && pcie_tx_valid === 1'b0 && (pcie_tx_sof !== 1'b0 || pcie_tx_data !== '0)) begin
      idle_data_cycles++;
      fail($sformatf("pcie_tx data or sof not zero while valid is low, %0s",
                     rst_pcie_sync_n === 1'b1 ? "out of reset" : "in reset"));
    end
    if (rst_pcie_sync_n !== 1'b1) begin
      rx_beat  = 0;
      stalled  = 1'b0;
    end else begin
      if (stalled && (!pcie_tx_valid || {pcie_tx_sof, pcie_tx_data} !== stalled_beat))
        fail("pcie_tx changed while stalled");
      stalled = pcie_tx_valid && !pcie_tx_ready;
      stalled_beat = {pcie_tx_sof, pcie_tx_data};

      if (pcie_tx_valid && pcie_tx_ready) begin
        if (pcie_tx_sof !== (rx_beat == 0))
          fail($sformatf("sof %b at beat %0d of a flit", pcie_tx_sof, rx_beat));
        if (rx_beat == 0) begin
          rx_flit = int'(pcie_tx_data[31:8]);
          rx_zero = 1'b0;
          if (pcie_tx_data !== beat_data(rx_flit, 0))
            fail("first beat of a flit is not one that was written");
          if (rx_flit <= last_flit)
            fail($sformatf("flit %0d after flit %0d", rx_flit, last_flit));
          else if (rx_flit != last_flit + 1 && !allow_gap)
            fail($sformatf("flit %0d after flit %0d with no reset", rx_flit, last_flit));
          if (rx_flit > last_flit + 1)
            lost_flits += rx_flit - last_flit - 1;
          last_flit = rx_flit;
          allow_gap = 1'b0;
        end else if (pcie_tx_data === '0 && (rx_zero || rx_beat != 0)) begin
          if (!rx_zero)
            cut_flits++;
          rx_zero = 1'b1;
        end else if (rx_zero || pcie_tx_data !== beat_data(rx_flit, rx_beat)) begin
          fail($sformatf("beat %0d of flit %0d is wrong", rx_beat, rx_flit));
        end
        rx_beat = (rx_beat + 1) % 8;
        beats_seen++;
        if (rx_beat == 0)
          flits_seen++;
      end
    end
    pcie_tx_ready <= ($urandom_range(99) < ready_percent);
  end

  // A reset of either side may lose flits
  always @(negedge rst_core_n or negedge rst_pcie_n)
    allow_gap = 1'b1;

  // STIMULUS
  int load_resets = 0;

  initial begin
    #20000;
    rst_core_n = 1'b1;
    rst_pcie_n = 1'b1;
    zero_check = 1'b1;

    // Full rate with the switch port always ready
    ready_percent = 100;
    #100000;
    begin
      int start_beats;
      start_beats = beats_seen;
      #200000;
      $display("FIGURE tx_port_beats_per_cycle %.3f", real'(beats_seen - start_beats) / 200.0);
      if (beats_seen - start_beats < 200)
        fail("switch-port output below one beat a cycle");
    end
    ready_percent = 70;
    write_percent = 90;
    #200000;

    // Each reset alone, at random beat positions, traffic from the first cycle after release
    for (int trial = 0; trial < 80; trial++) begin
      #($urandom_range(60000) + 5000);
      if (trial % 2 == 0) begin
        rst_core_n = 1'b0;
        #($urandom_range(20000) + 300);
        rst_core_n = 1'b1;
      end else begin
        rst_pcie_n = 1'b0;
        #($urandom_range(20000) + 300);
        rst_pcie_n = 1'b1;
      end
      if (trial == 40)
        core_half = 1000;
    end
    #200000;

    // Switch-port reset asserted in the cycle that loads beat b of a flit,
    // three times for each beat. The FIFO still offers that beat at the first
    // edge of the reset, where valid is cleared.
    for (int trial = 0; trial < 24; trial++) begin
      int beat;
      int waited;
      beat   = trial % 8;
      waited = 0;
      do begin
        @(negedge clk_pcie);
        waited++;
      end while (!(rst_pcie_sync_n === 1'b1 && u_pcie_tx_port.load_beat === 1'b1
                   && (fifo_data[256] ? 0 : int'(u_pcie_tx_port.position)) == beat) && waited < 100000);
      if (waited >= 100000)
        fail($sformatf("beat %0d of a flit never loaded", beat));
      rst_pcie_n = 1'b0;
      @(posedge clk_pcie);
      if (u_pcie_tx_port.take_beat === 1'b1 && (u_pcie_tx_port.hunting === 1'b0 || fifo_data[256] === 1'b1))
        load_resets++;
      #1;
      if (pcie_tx_valid !== 1'b0)
        fail("pcie_tx_valid not cleared at the first edge of the reset");
      #($urandom_range(5000) + 2000);
      rst_pcie_n = 1'b1;
      #($urandom_range(20000) + 10000);
    end
    #200000;

    $display("FIGURE tx_port_flits %0d", flits_seen);
    $display("FIGURE tx_port_cut_flits_completed %0d", cut_flits);
    $display("FIGURE tx_port_flits_lost_to_resets %0d", lost_flits);
    $display("switch-port resets at a beat offered for loading: %0d; cycles with data while valid is low: %0d",
             load_resets, idle_data_cycles);
    if (flits_seen < 150 || cut_flits == 0)
      fail("too little traffic or no flit cut");
    if (load_resets != 24)
      fail($sformatf("%0d of 24 switch-port resets met a beat offered for loading", load_resets));
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $fatal(1, "0 passed, 1 failed");
    $finish;
  end

endmodule
