// Top-level testbench of the PCIe tunnel adapter, one test per +test= run.
module pta_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pta_ref_pkg::*;
  import pta_tb_pkg::*;

  real drive_time  = drive_delay();
  real sample_time = sample_delay();

  // REGISTER MAP
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_REPLAY_TIMEOUT  = 12'h004;
  localparam bit [11:0] REG_STATUS          = 12'h008;
  localparam bit [11:0] REG_ING_CRC_ERR     = 12'h010;
  localparam bit [11:0] REG_ING_SEQ_DISC    = 12'h014;
  localparam bit [11:0] REG_ING_CUT         = 12'h018;
  localparam bit [11:0] REG_TX_NAK          = 12'h01C;
  localparam bit [11:0] REG_TX_REPLAY       = 12'h020;
  localparam bit [11:0] REG_TX_TIMEOUT      = 12'h024;
  localparam bit [11:0] REG_EG_HEC_ERR      = 12'h028;
  localparam bit [11:0] REG_EG_CRC_ERR      = 12'h02C;
  localparam bit [11:0] REG_EG_SEQ_ERR      = 12'h030;
  localparam bit [11:0] REG_EG_DUP          = 12'h034;
  localparam bit [11:0] REG_EG_INGRESS_FLAG = 12'h038;
  localparam bit [11:0] REG_EG_RESYNC       = 12'h03C;
  localparam bit [11:0] REG_RATE_SWITCH     = 12'h040;
  localparam bit [11:0] REG_CONTROL         = 12'h044;

  localparam bit [31:0] ID_VALUE            = 32'h50544102;
  localparam bit [31:0] TIMEOUT_RESET       = 32'h00000200;

  // CLOCKS
  real  g4_period = 1.0;
  real  phase_ns  = 0.0;
  logic clk_g4    = 1'b0;
  logic clk_g3    = 1'b0;
  logic clk_pcie  = 1'b0;
  logic clk_apb   = 1'b0;
  logic scan_clk  = 1'b0;

  // In the test-mode run the models follow scan_clk, and the functional clock
  // pins get their own waveforms, held low at first and later running at
  // their own rates. A domain left on its functional clock stops in the first
  // part, and a functional clock that leaks into a tree shows in the second.
  // The functional runs keep scan_clk running for the same reason.
  bit   scan_run     = 1'b0;
  bit   pins_running = 1'b0;
  logic free_g4      = 1'b0;
  logic free_g3      = 1'b0;
  logic free_pcie    = 1'b0;
  logic free_apb     = 1'b0;
  wire  pin_clk_g4   = scan_run ? free_g4 : clk_g4;
  wire  pin_clk_g3   = scan_run ? free_g3 : clk_g3;
  wire  pin_clk_pcie = scan_run ? free_pcie : clk_pcie;
  wire  pin_clk_apb  = scan_run ? free_apb : clk_apb;

  // PINS
  logic         rst_core_n  = 1'b0;
  logic         rst_pcie_n  = 1'b0;
  logic         rst_apb_n   = 1'b0;
  logic         xbar_rst_n  = 1'b0;
  logic         rate_sel    = 1'b1;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [9:0]   scan_in     = '0;
  wire  [9:0]   scan_out;

  wire          pcie_rx_valid;
  wire          pcie_rx_sof;
  wire  [255:0] pcie_rx_data;
  wire          pcie_rx_ready;
  wire          pcie_tx_valid;
  wire          pcie_tx_sof;
  wire  [255:0] pcie_tx_data;
  wire          pcie_tx_ready;
  wire          tp_tx_valid;
  wire          tp_tx_sop;
  wire  [255:0] tp_tx_data;
  wire          tp_tx_credit;
  wire          tp_rx_valid;
  wire          tp_rx_sop;
  wire  [255:0] tp_rx_data;
  wire          tp_rx_credit;
  wire          tp_rate_gen4;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // DESIGN
  pta dut (
    .clk_g4        (pin_clk_g4),
    .clk_g3        (pin_clk_g3),
    .clk_pcie      (pin_clk_pcie),
    .clk_apb       (pin_clk_apb),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_pcie_n    (rst_pcie_n),
    .rst_apb_n     (rst_apb_n),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pcie_rx_valid (pcie_rx_valid),
    .pcie_rx_sof   (pcie_rx_sof),
    .pcie_rx_data  (pcie_rx_data),
    .pcie_rx_ready (pcie_rx_ready),
    .pcie_tx_valid (pcie_tx_valid),
    .pcie_tx_sof   (pcie_tx_sof),
    .pcie_tx_data  (pcie_tx_data),
    .pcie_tx_ready (pcie_tx_ready),
    .tp_tx_valid   (tp_tx_valid),
    .tp_tx_sop     (tp_tx_sop),
    .tp_tx_data    (tp_tx_data),
    .tp_tx_credit  (tp_tx_credit),
    .tp_rx_valid   (tp_rx_valid),
    .tp_rx_sop     (tp_rx_sop),
    .tp_rx_data    (tp_rx_data),
    .tp_rx_credit  (tp_rx_credit),
    .tp_rate_gen4  (tp_rate_gen4),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // MODELS
  pta_tb_far_end u_far (
    .clk_g4       (clk_g4),
    .clk_g3       (clk_g3),
    .rate_sel     (rate_sel),
    .xbar_rst_n   (xbar_rst_n),
    .dut_rst_n    (rst_core_n),
    .tp_tx_valid  (tp_tx_valid),
    .tp_tx_sop    (tp_tx_sop),
    .tp_tx_data   (tp_tx_data),
    .tp_rx_credit (tp_rx_credit),
    .tp_rate_gen4 (tp_rate_gen4),
    .tp_tx_credit (tp_tx_credit),
    .tp_rx_valid  (tp_rx_valid),
    .tp_rx_sop    (tp_rx_sop),
    .tp_rx_data   (tp_rx_data)
  );

  pta_tb_switch_port u_port (
    .clk_pcie      (clk_pcie),
    .rst_pcie_n    (rst_pcie_n),
    .rst_core_n    (rst_core_n),
    .pcie_rx_valid (pcie_rx_valid),
    .pcie_rx_sof   (pcie_rx_sof),
    .pcie_rx_data  (pcie_rx_data),
    .pcie_rx_ready (pcie_rx_ready),
    .pcie_tx_valid (pcie_tx_valid),
    .pcie_tx_sof   (pcie_tx_sof),
    .pcie_tx_data  (pcie_tx_data),
    .pcie_tx_ready (pcie_tx_ready)
  );

  initial begin
    int phase_ps;
    void'($value$plusargs("period_ns=%f", g4_period));
    if ($value$plusargs("phase_ps=%d", phase_ps))
      phase_ns = phase_ps / 1000.0;
    scan_run = $test$plusargs("test=test_mode");
    if (scan_run) begin
      test_mode = 1'b1;
      fork
        forever begin
          #(5.0);
          scan_clk = ~scan_clk;
          clk_g4 = scan_clk;
          clk_g3 = scan_clk;
          clk_pcie = scan_clk;
          clk_apb = scan_clk;
        end
        begin
          wait (pins_running);
          fork
            forever #(0.5) free_g4 = ~free_g4;
            forever #(1.0) free_g3 = ~free_g3;
            begin
              #(0.21);
              forever #(0.5) free_pcie = ~free_pcie;
            end
            begin
              #(3.7);
              forever #(5.0) free_apb = ~free_apb;
            end
          join_none
        end
      join_none
    end else fork
      forever #(g4_period / 2.0) clk_g4 = ~clk_g4;
      begin
        #(0.13);
        forever #(1.0) clk_g3 = ~clk_g3;
      end
      begin
        #(phase_ns);
        forever #(0.5) clk_pcie = ~clk_pcie;
      end
      begin
        #(0.29);
        forever #(5.0) clk_apb = ~clk_apb;
      end
      begin
        #(2.3);
        forever #(5.0) scan_clk = ~scan_clk;
      end
    join_none
  end

  // APB PORT RULES
  bit apb_checks = 1'b0;
  int apb_reset_cycles = 0;

  always @(posedge clk_apb) begin
    #(sample_time);
    if (!rst_apb_n) begin
      apb_reset_cycles++;
      if (apb_checks && apb_reset_cycles > 1 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high %0d cycles into rst_apb_n", apb_reset_cycles));
    end else begin
      apb_reset_cycles = 0;
    end
  end

  // TEST-MODE OUTPUT TIMING
  // Every register runs on scan_clk in test mode, so an output may move only
  // just after a rising edge. We compare the two halves of each period and
  // skip a period in which a reset pin moved, because resets act at once.
  wire [562:0] outputs = {tp_tx_valid, tp_tx_sop, tp_tx_data, tp_rx_credit, tp_rate_gen4,
                          pcie_rx_ready, pcie_tx_valid, pcie_tx_sof, pcie_tx_data,
                          apb_prdata, apb_pready, apb_pslverr, scan_out};
  logic [562:0] high_phase_outputs;
  bit reset_moved = 1'b0;

  always @(rst_core_n or rst_pcie_n or rst_apb_n)
    reset_moved = 1'b1;

  initial begin
    wait (scan_run);
    forever begin
      @(posedge scan_clk);
      #(2.5);
      high_phase_outputs = outputs;
      reset_moved = 1'b0;
      @(negedge scan_clk);
      #(2.5);
      if (!reset_moved && outputs !== high_phase_outputs)
        fail($sformatf("%0d output bits moved after a falling scan_clk edge",
                       $countones(outputs ^ high_phase_outputs)));
    end
  end

  // APB MASTER
  // With first set, the setup phase is driven at once, so that the first
  // clk_apb edge after the caller's reset release already sees it.
  realtime apb_end_time = 0.0;   // when the last access saw apb_pready

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            input bit [3:0] strobe, output bit [31:0] rdata, output bit slverr,
                            input bit first = 1'b0);
    int waited = 0;
    bit ready;
    if (!first) begin
      @(posedge clk_apb);
      #(drive_time);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'($urandom_range(7, 0));
    @(posedge clk_apb);
    #(drive_time);
    apb_penable = 1'b1;
    forever begin
      if (sample_time > drive_time)
        #(sample_time - drive_time);
      ready = apb_pready;
      rdata = apb_prdata;
      slverr = apb_pslverr;
      if (ready === 1'b1)
        apb_end_time = $realtime;
      @(posedge clk_apb);
      #(drive_time);
      if (ready === 1'b1)
        break;
      if (++waited > 300) begin
        fail($sformatf("APB access to %h never ended", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit slverr;
    apb_access(1'b0, address, '0, '0, data, slverr);
    if (slverr)
      fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data,
                           input bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit slverr;
    apb_access(1'b1, address, data, strobe, unused, slverr);
    if (slverr)
      fail($sformatf("APB write of %h ended with pslverr", address));
  endtask

  task automatic reg_check(input bit [11:0] address, input bit [31:0] expected,
                           input bit [31:0] mask = '1, input string what = "");
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h%s reads %h, expected %h (mask %h)", address, what, data,
                     expected, mask));
  endtask

  function automatic string reg_name(bit [11:0] address);
    case (address)
      REG_ING_CRC_ERR:     return "ING_CRC_ERR";
      REG_ING_SEQ_DISC:    return "ING_SEQ_DISC";
      REG_ING_CUT:         return "ING_CUT";
      REG_TX_NAK:          return "TX_NAK";
      REG_TX_REPLAY:       return "TX_REPLAY";
      REG_TX_TIMEOUT:      return "TX_TIMEOUT";
      REG_EG_HEC_ERR:      return "EG_HEC_ERR";
      REG_EG_CRC_ERR:      return "EG_CRC_ERR";
      REG_EG_SEQ_ERR:      return "EG_SEQ_ERR";
      REG_EG_DUP:          return "EG_DUP";
      REG_EG_INGRESS_FLAG: return "EG_INGRESS_FLAG";
      REG_EG_RESYNC:       return "EG_RESYNC";
      REG_RATE_SWITCH:     return "RATE_SWITCH";
      default:             return $sformatf("%h", address);
    endcase
  endfunction

  task automatic counter_check(input bit [11:0] address, input int low, input int high);
    bit [31:0] data;
    reg_read(address, data);
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", reg_name(address), data, low, high));
    else
      note($sformatf("%s = %0d", reg_name(address), data));
  endtask

  // RUN CONTROL
  string test = "workload";

  task automatic finish_run();
    note($sformatf("ingress: %0d sent, %0d committed at the far end, %0d lost across resyncs",
                   u_port.src_index, u_far.far_commits, u_far.sb_lost));
    note($sformatf("egress: %0d sent, %0d delivered, %0d lost, %0d repeated, %0d cut by reset",
                   u_far.next_index, u_port.snk_flits, u_port.eg_lost, u_port.eg_repeated,
                   u_port.eg_cut));
    note($sformatf("tp_tx: %0d new flits, %0d replayed, %0d control, %0d resync requests",
                   u_far.tx_new_flits, u_far.tx_replayed, u_far.tx_controls, u_far.tx_resyncs));
    note($sformatf("pcie_rx_ready low under an offered beat in %0d cycles", u_port.src_stalls));
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WATCHDOG
  // Every test ends in well under half its limit, so a hung design fails fast.
  initial begin
    int limit_us = 150;
    string name = "workload";
    void'($value$plusargs("test=%s", name));
    if (name == "apb")
      limit_us = 300;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end in %0d us", limit_us));
    finish_run();
  end

  // RESETS AND TRAFFIC
  task automatic start(input bit gen4_rate);
    rate_sel = gen4_rate;
    u_port.src_seq = 10'($urandom_range(1023, 0));
    u_far.next_seq = 10'($urandom_range(1023, 0));
    u_far.base_seq = u_far.next_seq;
    #(100);
    u_far.checks_on = 1'b1;
    u_port.checks_on = 1'b1;
    apb_checks = 1'b1;
    #(100);
    rst_apb_n = 1'b1;
    rst_pcie_n = 1'b1;
    rst_core_n = 1'b1;
    xbar_rst_n = 1'b1;
    #(200);
  endtask

  task automatic send(input int ingress, input int egress);
    u_port.src_limit += ingress;
    u_far.far_limit += egress;
  endtask

  task automatic traffic_on();
    u_port.src_limit = 1 << 30;
    u_far.far_limit = 1 << 30;
  endtask

  task automatic traffic_off();
    u_port.src_limit = u_port.src_index;
    u_far.far_limit = u_far.next_index;
  endtask

  task automatic wait_delivered(input int timeout_ns, input string what);
    int waited = 0;
    while (u_far.sb_next < u_port.src_limit || u_port.eg_next < u_far.far_limit) begin
      #(10);
      waited += 10;
      if (waited > timeout_ns) begin
        fail($sformatf("%s: %0d of %0d ingress and %0d of %0d egress flits delivered", what,
                       u_far.sb_next, u_port.src_limit, u_port.eg_next, u_far.far_limit));
        return;
      end
    end
  endtask

  task automatic drain(input int timeout_ns, input string what);
    int waited = 0;
    wait_delivered(timeout_ns, what);
    while (u_far.outstanding != 0 || u_far.dut_idle < 64 || u_far.far_idle < 64) begin
      #(10);
      waited += 10;
      if (waited > timeout_ns) begin
        fail($sformatf("%s: link not idle, %0d far flits unacknowledged", what, u_far.outstanding));
        return;
      end
    end
  endtask

  task automatic wait_progress(input int flits, input int timeout_ns, input string what);
    longint ingress = u_far.far_commits;
    longint egress = u_port.snk_flits;
    int waited = 0;
    while (u_far.far_commits < ingress + flits || u_port.snk_flits < egress + flits) begin
      #(10);
      waited += 10;
      if (waited > timeout_ns) begin
        fail($sformatf("%s: only %0d ingress and %0d egress flits in %0d ns", what,
                       u_far.far_commits - ingress, u_port.snk_flits - egress, timeout_ns));
        return;
      end
    end
  endtask

  task automatic wait_new_flits(input int flits, input int timeout_ns, input string what);
    longint start_count = u_far.tx_new_flits;
    int waited = 0;
    while (u_far.tx_new_flits < start_count + flits) begin
      #(1);
      waited++;
      if (waited > timeout_ns) begin
        fail($sformatf("%s: no new flits on tp_tx", what));
        return;
      end
    end
  endtask

  // Holds the reset for hold_ns, releases it just after a clock edge and, when
  // asked, starts an APB read of ID in the first clk_apb cycle after the release.
  task automatic core_reset(input int hold_ns, input bit access);
    bit [31:0] data;
    bit slverr;
    rst_core_n = 1'b0;
    xbar_rst_n = 1'b0;
    #(hold_ns);
    @(posedge clk_g4);
    #(0.3);
    rst_core_n = 1'b1;
    xbar_rst_n = 1'b1;
    if (access) begin
      apb_access(1'b0, REG_ID, '0, '0, data, slverr, 1'b1);
      if (slverr ? data != 0 : data != ID_VALUE)
        fail($sformatf("ID read just after rst_core_n: %h, pslverr %b", data, slverr));
    end
  endtask

  task automatic pcie_reset(input int hold_ns, input bit access);
    bit [31:0] data;
    bit slverr;
    rst_pcie_n = 1'b0;
    #(hold_ns);
    @(posedge clk_pcie);
    #(0.3);
    rst_pcie_n = 1'b1;
    if (access) begin
      apb_access(1'b0, REG_ID, '0, '0, data, slverr, 1'b1);
      if (slverr || data != ID_VALUE)
        fail($sformatf("ID read just after rst_pcie_n: %h, pslverr %b", data, slverr));
    end
  endtask

  task automatic apb_reset(input int hold_ns, input bit access);
    bit [31:0] data;
    bit slverr;
    rst_apb_n = 1'b0;
    #(hold_ns);
    @(posedge clk_apb);
    #(0.3);
    rst_apb_n = 1'b1;
    if (access) begin
      apb_access(1'b0, REG_ID, '0, '0, data, slverr, 1'b1);
      if (slverr || data != ID_VALUE)
        fail($sformatf("ID read just after rst_apb_n: %h, pslverr %b", data, slverr));
    end
  endtask

  // CREDIT AUDIT
  // New far flits and tp_tx credits stop until both ends are idle. The
  // adapter must then hold fewer than 8 credits by our count, and after a
  // top-up to exactly 8 it must send one more flit, so any credit it lost or
  // gained shows. On the receive side it must have returned all 128.
  task automatic credit_audit(input string where);
    int waited = 0;
    int held;
    longint sent = u_far.tx_new_flits;
    if (u_port.src_limit < u_port.src_index + 24)
      u_port.src_limit = u_port.src_index + 24;
    for (int waited = 0; u_far.tx_new_flits == sent && waited < 2_000; waited++)
      #(1);
    u_far.pause_flits = 1'b1;
    u_far.credit_stall = 1'b1;
    while (u_far.dut_idle < 64 || u_far.far_idle < 64 || u_far.send_left != 0) begin
      #(10);
      waited += 10;
      if (waited > 20_000) begin
        fail($sformatf("%s: transport never idle for the credit audit", where));
        break;
      end
    end

    held = u_far.tx_credit_held;
    if (held >= 8) begin
      fail($sformatf("%s: adapter idle with %0d tp_tx credits and flits waiting", where, held));
    end else begin
      u_far.credit_budget = 8 - held;
      u_far.credit_stall = 1'b0;
      waited = 0;
      while (u_far.tx_credit_held != 0 || u_far.credit_budget != 0 || u_far.dut_idle < 16) begin
        #(10);
        waited += 10;
        if (waited > 2_000) begin
          fail($sformatf("%s: adapter holds %0d of our credits and does not send", where,
                         u_far.tx_credit_held));
          break;
        end
      end
    end

    waited = 0;
    while (u_far.rx_credit != 128) begin
      #(10);
      waited += 10;
      if (waited > 2_000) begin
        fail($sformatf("%s: %0d of 128 tp_rx credits returned", where, u_far.rx_credit));
        break;
      end
    end
    u_far.credit_budget = -1;
    u_far.credit_stall = 1'b0;
    u_far.pause_flits = 1'b0;
  endtask

  task automatic check_clean_counters();
    counter_check(REG_ING_CRC_ERR, 0, 0);
    counter_check(REG_ING_SEQ_DISC, 0, 0);
    counter_check(REG_ING_CUT, 0, 0);
    counter_check(REG_TX_NAK, 0, 0);
    counter_check(REG_TX_REPLAY, 0, 0);
    counter_check(REG_TX_TIMEOUT, 0, 0);
    counter_check(REG_EG_HEC_ERR, 0, 0);
    counter_check(REG_EG_CRC_ERR, 0, 0);
    counter_check(REG_EG_SEQ_ERR, 0, 0);
    counter_check(REG_EG_DUP, 0, 0);
    counter_check(REG_EG_INGRESS_FLAG, 0, 0);
  endtask

  task automatic check_lossless(input string what);
    if (u_far.sb_lost != 0 || u_port.eg_lost != 0 || u_port.eg_repeated != 0 || u_port.eg_cut != 0)
      fail($sformatf("%s: flits lost or repeated without a reset", what));
  endtask

  // REPLAY ORDER
  longint replay_delay = 0;

  // After a NAK or a timer expiry at cycle after, at most lead packets may
  // still start. The replay must then send start, start+1 and so on up to the
  // highest new number sent before it. With then_new, new flits follow;
  // without it, only the first 12 are checked, because a replay timer shorter
  // than the replay may restart it.
  task automatic check_replay(input longint after, input bit [9:0] start, input int lead,
                              input int latest, input string what, input bit then_new = 1'b1);
    int first = -1;
    int replay_at = -1;
    bit [9:0] hi;
    bit [9:0] expected;
    int k;

    for (int i = 0; i < u_far.flit_cycle.size(); i++)
      if (u_far.flit_cycle[i] > after) begin
        first = i;
        break;
      end
    if (first < 0) begin
      fail($sformatf("%s: no flit after the event", what));
      return;
    end
    for (int i = first; i < u_far.flit_cycle.size() && i <= first + lead; i++)
      if (u_far.flit_seq_log[i] == start && !u_far.flit_new_log[i]) begin
        replay_at = i;
        break;
      end
    if (replay_at < 0) begin
      fail($sformatf("%s: replay from %0d did not start within %0d packets", what, start, lead + 1));
      return;
    end
    if (u_far.flit_cycle[replay_at] > after + latest)
      fail($sformatf("%s: replay started %0d cycles after the event", what,
                     u_far.flit_cycle[replay_at] - after));

    k = replay_at;
    while (k > 0 && !u_far.flit_new_log[k])
      k--;
    hi = u_far.flit_seq_log[k];
    expected = start;
    for (k = replay_at; k < u_far.flit_cycle.size(); k++) begin
      if (u_far.flit_seq_log[k] != expected) begin
        fail($sformatf("%s: replay sent %0d where %0d was due", what, u_far.flit_seq_log[k],
                       expected));
        return;
      end
      if (expected == seq_add(hi, then_new ? 1 : 0) || (!then_new && k - replay_at == 11))
        break;
      expected = seq_add(expected, 1);
    end
    replay_delay = u_far.flit_cycle[replay_at] - after;
    note($sformatf("%s: replay %0d to %0d, started %0d cycles after the event", what, start, hi,
                   replay_delay));
  endtask

  task automatic wait_quiet(input string what);
    int waited = 0;
    while (u_far.dut_idle < 32 || u_far.far_idle < 32 || u_far.send_left != 0) begin
      #(10);
      waited += 10;
      if (waited > 10_000) begin
        fail($sformatf("%s: transport never quiet", what));
        return;
      end
    end
  endtask

  // STATUS bits 9:4 against the flits sent and not freed by an intact ACK or NAK
  task automatic check_outstanding(input string what);
    bit [31:0] status;
    wait_quiet(what);
    reg_read(REG_STATUS, status);
    if (status[9:4] != 6'(u_far.dut_outstanding))
      fail($sformatf("%s: STATUS shows %0d outstanding flits, the scoreboard %0d", what,
                     status[9:4], u_far.dut_outstanding));
    else
      note($sformatf("%s: %0d flits outstanding", what, status[9:4]));
  endtask

  task automatic force_packet(input bit [1:0] code, input int back, input bit [9:0] ack_seq,
                              input int after_sop);
    u_far.force_code = code;
    u_far.force_back = back;
    u_far.force_ack_seq = ack_seq;
    u_far.force_after_sop = after_sop;
    u_far.force_at = after_sop >= 0 ? 64'h7FFF_FFFF_FFFF_FFFF : 0;
    u_far.force_pending = 1'b1;
    for (int waited = 0; u_far.force_pending; waited++) begin
      #(1);
      if (waited > 2_000) begin
        fail("forced control packet never sent");
        u_far.force_pending = 1'b0;
      end
    end
  endtask

  // THROUGHPUT
  task automatic measure(input string prefix, input real core_period);
    localparam int FIRST = 40;
    localparam int COUNT = 1024;
    real ingress;
    real egress;
    if (u_far.new_flit_cycle.size() <= FIRST + COUNT || u_port.flit_time.size() <= FIRST + COUNT) begin
      fail($sformatf("too few flits to measure: %0d ingress, %0d egress",
                     u_far.new_flit_cycle.size(), u_port.flit_time.size()));
      return;
    end
    ingress = real'(u_far.new_flit_cycle[FIRST + COUNT] - u_far.new_flit_cycle[FIRST]) / COUNT;
    egress = (u_port.flit_time[FIRST + COUNT] - u_port.flit_time[FIRST]) / COUNT / core_period;
    $display("FIGURE %singress_cycles_per_flit %0.3f", prefix, ingress);
    $display("FIGURE %segress_cycles_per_flit %0.3f", prefix, egress);
    if (ingress > 8.0005)
      fail($sformatf("ingress %0.3f cycles per flit, limit 8.0", ingress));
    if (egress > 8.0005)
      fail($sformatf("egress %0.3f cycles per flit, limit 8.0", egress));
  endtask

  // TRANSMIT HOLD
  realtime held_time     = 0.0;   // answer of the STATUS read that first showed TX_HELD
  longint  release_cycle = 0;

  task automatic wait_cycles(input int cycles);
    longint last = u_far.cycle + cycles;
    while (u_far.cycle < last)
      #(1);
  endtask

  // The monitor fails every flit or resync request that starts after the
  // write's apb_pready. A packet in progress leaves within 10 core cycles of
  // the write, and the next access takes longer than that to reach the core,
  // so the first STATUS read must already show TX_HELD.
  task automatic hold_set(input string what);
    bit [31:0] status;
    fork
      reg_write(REG_CONTROL, 32'h1);
      begin
        wait (apb_pready === 1'b1);
        u_far.hold_on = 1'b1;
      end
    join
    reg_read(REG_STATUS, status);
    held_time = apb_end_time;
    if (!status[20])
      fail($sformatf("%s: STATUS %h without TX_HELD after the hold was set", what, status));
    if (u_far.last_body_time > held_time)
      fail($sformatf("%s: TX_HELD read while a flit beat was still to leave", what));
  endtask

  task automatic hold_release(input string what);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[20])
      fail($sformatf("%s: STATUS %h lost TX_HELD before the release", what, status));
    if (u_far.last_body_time > held_time)
      fail($sformatf("%s: flit beat on tp_tx after STATUS showed TX_HELD", what));
    u_far.hold_on = 1'b0;
    release_cycle = u_far.cycle;
    reg_write(REG_CONTROL, 32'h0);
    reg_read(REG_STATUS, status);
    if (status[20])
      fail($sformatf("%s: STATUS %h still shows TX_HELD after the release", what, status));
  endtask

  // STATUS bits 9:4 against the flits that the far end's ACKs and NAKs left
  // outstanding. The far end sends no ACK meanwhile, so the link need not be quiet.
  task automatic check_window(input int expected, input string what);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[9:4] != 6'(u_far.dut_outstanding) || (expected >= 0 && u_far.dut_outstanding != expected))
      fail($sformatf("%s: STATUS shows %0d outstanding flits, the scoreboard %0d, expected %0d", what,
                     status[9:4], u_far.dut_outstanding, expected));
  endtask

  // A resync request must be the first packet after the release
  task automatic check_resync_first(input longint requests, input string what);
    for (int waited = 0; u_far.tx_resyncs == requests && waited < 2_000; waited++)
      wait_cycles(1);
    if (u_far.tx_resyncs == requests) begin
      fail($sformatf("%s: no resync request after the release", what));
      return;
    end
    foreach (u_far.flit_cycle[i])
      if (u_far.flit_cycle[i] > release_cycle && u_far.flit_cycle[i] < u_far.resync_cycle[requests]) begin
        fail($sformatf("%s: flit %0d went out before the resync request", what, u_far.flit_seq_log[i]));
        break;
      end
  endtask

  // Holds set on a busy link, each kept for 400 cycles. Far flits must still
  // be delivered and ACKed by control packets, and the ingress must fill.
  // The ingress restarts from empty k core cycles after a clk_apb edge, and
  // the write follows a fixed number of clk_apb cycles later, so over eight
  // holds it meets every cycle of the flit period, the one in which a packet
  // starts included. The first hold takes credits that were held back, the
  // second NAKs a far flit with a bad CRC, and the third echoes a far resync
  // request.
  task automatic hold_sweep(input real core_period);
    longint far_timeouts = u_far.far_timeouts;
    longint held_flits = 0;
    longint held_acks = 0;
    longint delivered;
    longint accepted;
    longint stalls;
    longint naks;
    longint acks;
    longint sent;
    int waited;

    traffic_on();
    wait_progress(4, 10_000, "hold sweep start");
    for (int k = 0; k < 12; k++) begin
      string what = $sformatf("hold %0d", k);

      // Ingress restart at a known phase
      u_port.src_limit = u_port.src_index;
      for (waited = 0; waited < 20; waited++) begin
        sent = u_far.tx_new_flits;
        wait_cycles(32);
        if (u_far.tx_new_flits == sent)
          break;
      end
      @(posedge clk_apb);
      #(core_period * (k % 8) + 0.37);
      u_port.src_limit = 1 << 30;
      repeat (5)
        @(posedge clk_apb);

      u_far.credit_stall = k == 0;
      hold_set(what);
      u_far.credit_stall = 1'b0;
      u_far.max_ack_latency = 0;
      delivered = u_port.snk_flits;
      stalls = u_port.src_stalls;
      acks = u_far.far_acks_taken;
      naks = u_far.tx_naks;

      if (k == 1) begin
        u_far.inj_rx_flit = 1;
        for (waited = 0; u_far.tx_naks == naks && waited < 400; waited++)
          wait_cycles(1);
        if (u_far.tx_naks == naks)
          fail($sformatf("%s: no NAK of a bad far flit under the hold", what));
      end

      if (k == 2) begin
        u_far.pause_flits = 1'b1;
        for (waited = 0; u_far.outstanding != 0 && waited < 400; waited++)
          wait_cycles(1);
        if (u_far.outstanding != 0) begin
          fail($sformatf("%s: far flits not ACKed under the hold", what));
        end else begin
          u_far.next_seq = seq_add(u_far.next_seq, 5);
          u_far.base_seq = u_far.next_seq;
          u_far.resync_pending = 1'b1;
        end
        u_far.pause_flits = 1'b0;
        for (waited = 0; (u_far.resync_pending || u_far.resync_wait) && waited < 400; waited++)
          wait_cycles(1);
        if (u_far.resync_pending || u_far.resync_wait)
          fail($sformatf("%s: no echo of a far resync request under the hold", what));
      end

      wait_cycles(300);
      accepted = u_port.src_flits;
      wait_cycles(100);
      if (u_port.src_flits != accepted)
        fail($sformatf("%s: pcie_rx took %0d flits after 300 cycles of the hold", what,
                       u_port.src_flits - accepted));
      if (u_port.src_stalls == stalls)
        fail($sformatf("%s: pcie_rx_ready never fell under the hold", what));
      if (u_port.snk_flits - delivered < 20)
        fail($sformatf("%s: %0d far flits delivered under the hold", what, u_port.snk_flits - delivered));
      if (u_far.far_acks_taken == acks || u_far.max_ack_latency > 48)
        fail($sformatf("%s: %0d ACKs under the hold, up to %0d cycles after their flits", what,
                       u_far.far_acks_taken - acks, u_far.max_ack_latency));
      held_flits += u_port.snk_flits - delivered;
      held_acks += u_far.far_acks_taken - acks;
      hold_release(what);
      wait_new_flits(2, 2_000, $sformatf("%s: after the release", what));
    end
    if (u_far.far_timeouts != far_timeouts)
      fail($sformatf("the far end timed out %0d times under the holds", u_far.far_timeouts - far_timeouts));
    note($sformatf("12 holds: %0d far flits delivered and %0d ACKs taken under them", held_flits,
                   held_acks));
  endtask

  // A timer expiry and two NAKs under one hold, with the far end ACKing
  // nothing. Each counts, the timer rests while a replay is kept, and the
  // replay from the last NAK is the one sent after the release.
  task automatic hold_kept_replays(input int timeout);
    bit [31:0] naks;
    bit [31:0] replays;
    bit [31:0] timeouts;
    bit [9:0] last;

    reg_write(REG_REPLAY_TIMEOUT, timeout);
    reg_read(REG_TX_NAK, naks);
    reg_read(REG_TX_REPLAY, replays);
    reg_read(REG_TX_TIMEOUT, timeouts);
    traffic_on();
    u_far.suppress_ack = 1'b1;
    wait_new_flits(6, 2_000, "kept replays");
    hold_set("kept replays");

    wait_cycles(timeout * 5 / 2);
    counter_check(REG_TX_TIMEOUT, int'(timeouts) + 1, int'(timeouts) + 1);
    counter_check(REG_TX_REPLAY, int'(replays) + 1, int'(replays) + 1);
    check_window(-1, "timer expiry under the hold");

    force_packet(ACK_NAK, 6, '0, -1);
    check_window(6, "first NAK under the hold");
    wait_cycles(timeout * 2);
    force_packet(ACK_NAK, 2, '0, -1);
    last = u_far.force_sent_seq;
    check_window(2, "second NAK under the hold");
    counter_check(REG_TX_NAK, int'(naks) + 2, int'(naks) + 2);
    counter_check(REG_TX_REPLAY, int'(replays) + 3, int'(replays) + 3);
    counter_check(REG_TX_TIMEOUT, int'(timeouts) + 1, int'(timeouts) + 1);

    hold_release("kept replays");
    wait_new_flits(4, 2_000, "after the kept replays");
    check_replay(release_cycle, last, 0, 200, "replay kept over the hold");
    u_far.suppress_ack = 1'b0;
    traffic_off();
    drain(10_000, "after the kept replays");
  endtask

  // A hold that lands in a replay of 20 flits. The replay resumes after the
  // release where it stopped, and counts once.
  task automatic hold_during_replay();
    bit [31:0] replays;
    longint replayed;
    longint after;
    bit [9:0] first;

    reg_write(REG_REPLAY_TIMEOUT, 0);
    reg_read(REG_TX_REPLAY, replays);
    traffic_on();
    u_far.suppress_ack = 1'b1;
    wait_new_flits(24, 5_000, "hold during a replay");
    replayed = u_far.tx_replayed;
    force_packet(ACK_NAK, 20, '0, -1);
    after = u_far.force_cycle;
    first = u_far.force_sent_seq;
    hold_set("hold during a replay");
    replayed = u_far.tx_replayed - replayed;
    if (replayed == 0 || replayed >= 20)
      fail($sformatf("hold during a replay: %0d of 20 flits replayed before the hold", replayed));
    wait_cycles(200);
    counter_check(REG_TX_REPLAY, int'(replays) + 1, int'(replays) + 1);
    hold_release("hold during a replay");
    wait_new_flits(4, 5_000, "after the hold during a replay");
    check_replay(after, first, 2, 16, "replay across a hold");
    u_far.suppress_ack = 1'b0;
    traffic_off();
    drain(10_000, "after the hold during a replay");
  endtask

  // A NAK behind the window under a hold drops every outstanding flit
  // without counting, and the resync request waits for the release.
  task automatic hold_window_drop(input int timeout);
    bit [31:0] naks;
    longint requests;

    reg_write(REG_REPLAY_TIMEOUT, timeout);
    traffic_on();
    u_far.suppress_ack = 1'b1;
    wait_new_flits(4, 2_000, "NAK behind the window under a hold");
    hold_set("NAK behind the window");
    reg_read(REG_TX_NAK, naks);
    requests = u_far.tx_resyncs;
    force_packet(ACK_NAK, 200, '0, -1);
    check_window(0, "NAK behind the window under a hold");
    wait_cycles(timeout);
    counter_check(REG_TX_NAK, int'(naks), int'(naks));
    hold_release("NAK behind the window");
    u_far.suppress_ack = 1'b0;
    check_resync_first(requests, "NAK behind the window");
    wait_new_flits(4, 5_000, "after the NAK behind the window");
    traffic_off();
    drain(10_000, "after the NAK behind the window");
  endtask

  // A resync request waiting for its echo under a hold. Each timer expiry
  // counts and makes the request due again, and it goes first after the
  // release.
  task automatic hold_resync_wait(input int timeout);
    bit [31:0] timeouts;
    bit [31:0] status;
    longint requests = u_far.tx_resyncs;

    reg_write(REG_REPLAY_TIMEOUT, timeout);
    u_far.hold_echo = 1'b1;
    u_port.jump_to[u_port.src_index + 1] = seq_add(u_port.src_seq, 101);
    traffic_on();
    for (int waited = 0; u_far.tx_resyncs == requests && waited < 5_000; waited++)
      wait_cycles(1);
    if (u_far.tx_resyncs == requests)
      fail("resync under a hold: no resync request for a discontinuity");
    hold_set("resync under a hold");
    reg_read(REG_TX_TIMEOUT, timeouts);
    wait_cycles(timeout * 7 / 2);
    reg_read(REG_STATUS, status);
    if (!status[2])
      fail($sformatf("resync under a hold: STATUS %h does not show the resync waiting", status));
    // Expiries while the resync waits for its echo are not counted
    counter_check(REG_TX_TIMEOUT, int'(timeouts), int'(timeouts));
    requests = u_far.tx_resyncs;
    hold_release("resync under a hold");
    check_resync_first(requests, "resync under a hold");
    u_far.hold_echo = 1'b0;
    wait_new_flits(4, 5_000, "after the resync under a hold");
    traffic_off();
    drain(10_000, "after the resync under a hold");
  endtask

  // Run after the figures of the Gen4 and Gen3 workloads
  task automatic hold_phase(input real core_period);
    reg_write(REG_REPLAY_TIMEOUT, 300);
    hold_sweep(core_period);
    credit_audit("hold sweep");
    traffic_off();
    drain(10_000, "after the hold sweep");
    hold_kept_replays(300);
    hold_during_replay();
    hold_window_drop(300);
    hold_resync_wait(300);
    check_lossless("transmit hold");
  endtask

  // Far flits must still be delivered after a rate change under the hold,
  // and TX_HOLD and TX_HELD stay set across it
  task automatic hold_after_rate_switch(input string what);
    bit [31:0] status;
    longint delivered = u_port.snk_flits;
    for (int waited = 0; u_port.snk_flits < delivered + 4 && waited < 5_000; waited += 10)
      #(10);
    if (u_port.snk_flits < delivered + 4)
      fail($sformatf("%s: far flits not delivered under the hold", what));
    reg_check(REG_CONTROL, 32'h1, '1, $sformatf(" (after %s)", what));
    reg_read(REG_STATUS, status);
    if (status[0] !== rate_sel)
      fail($sformatf("%s: STATUS %h, rate_sel %b", what, status, rate_sel));
    hold_release(what);
  endtask

  // TESTS
  task automatic test_workload(input bit gen4_rate, input string prefix);
    int ready_pct = 100;
    start(gen4_rate);
    if ($value$plusargs("ready_pct=%d", ready_pct))
      u_port.ready_pct = ready_pct;
    send(1100, 1100);
    wait_delivered(gen4_rate ? 40_000 : 80_000, "workload");
    measure(prefix, gen4_rate ? g4_period : 2.0);
    u_port.ready_pct = 100;
    drain(5_000, "workload drain");
    check_lossless("workload");
    check_clean_counters();
    reg_check(REG_STATUS, {12'd0, u_far.next_seq, 6'd0, 4'b1000 | 4'(gen4_rate)}, 32'h1FFFFF,
              " (STATUS idle)");
    if (gen4_rate && prefix == "")
      nak_latency_trials();
    if (prefix != "phase_")
      hold_phase(gen4_rate ? g4_period : 2.0);
  endtask

  task automatic test_nak_latency();
    start(1'b1);
    nak_latency_trials();
  endtask

  // The workload run ends with these trials too, so that the run list can
  // do without the short NAK latency run
  task automatic nak_latency_trials();
    int worst = 0;
    int latency;
    bit [9:0] first;
    int delivered = u_far.sb_next;
    reg_write(REG_REPLAY_TIMEOUT, 0);
    u_far.suppress_ack = 1'b1;
    send(16, 0);
    while (u_far.sb_next < delivered + 16 || u_far.dut_idle < 40 || u_far.credit_return != 0)
      #(10);
    first = seq_add(u_far.e_seq, -16);
    for (int trial = 0; trial < 4; trial++) begin
      force_packet(ACK_NAK, -1, seq_add(first, 2 * trial), -1);
      #(400);
      latency = int'(u_far.first_sop_after_force - u_far.force_cycle);
      check_replay(u_far.force_cycle, seq_add(first, 2 * trial), 0, 8, $sformatf("NAK %0d", trial));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE nak_replay_cycles %0d", worst);
    if (worst > 8)
      fail($sformatf("NAK to first replayed beat %0d cycles, limit 8", worst));
    u_far.suppress_ack = 1'b0;
    drain(5_000, "NAK drain");
    counter_check(REG_TX_NAK, 4, 4);
    counter_check(REG_TX_REPLAY, 4, 4);
    counter_check(REG_TX_TIMEOUT, 0, 0);
  endtask

  task automatic test_errors();
    longint lost;
    bit [9:0] base;
    longint naks;
    longint replays;
    longint hec_errors;
    start(1'b1);
    reg_write(REG_REPLAY_TIMEOUT, 200);

    // Flit CRC errors, a jump from 17 to 600, a gap of two, one bad egress flit
    u_port.src_seq = 10'd10;
    u_port.jump_to[8] = 10'd600;
    u_port.jump_to[70] = 10'd600 + 10'd62 + 10'd2;
    u_port.bad_at[20] = 1'b1;
    u_port.bad_at[45] = 1'b1;
    u_port.cut_at[90] = 3;
    u_port.cut_at[95] = 7;
    u_far.bad_flit_index = 30;
    send(100, 60);
    wait_delivered(20_000, "flit errors");

    // Valid gaps both ways and pcie_tx backpressure
    u_port.src_gap_pct = 30;
    u_far.rx_gap_pct = 30;
    u_port.ready_pct = 70;
    send(40, 40);
    wait_delivered(20_000, "valid gaps");
    u_port.src_gap_pct = 0;
    u_far.rx_gap_pct = 0;
    u_port.ready_pct = 100;
    drain(5_000, "after gaps");

    // Header check error on a flit to the adapter
    u_far.inj_rx_hec = 1;
    u_far.inj_rx_hec_code = -1;
    u_far.inj_rx_hec_flit = 1'b1;
    send(20, 20);
    wait_delivered(20_000, "HEC error");
    drain(5_000, "after HEC error");

    // Transport CRC error, NAKed exactly once
    naks = u_far.tx_naks;
    u_far.inj_rx_flit = 1;
    u_far.inj_rx_flit_beat = 5;
    send(20, 20);
    wait_delivered(20_000, "CRC error");
    drain(5_000, "after CRC error");
    if (u_far.tx_naks - naks != 1)
      fail($sformatf("transport CRC error NAKed %0d times", u_far.tx_naks - naks));

    // ACKs of egress flits go as control packets when no ingress flit is due
    u_far.max_ack_latency = 0;
    send(0, 20);
    wait_delivered(10_000, "egress only");
    drain(5_000, "after egress only");
    if (u_far.max_ack_latency > 48)
      fail($sformatf("egress only: an ACK came %0d cycles after its flit", u_far.max_ack_latency));
    note($sformatf("egress only: ACKs within %0d cycles of their flits", u_far.max_ack_latency));

    // A lone far flit is ACKed by a control packet once the ACK has been due
    // for 16 cycles, while a NAK goes at once. Both fall due at the flit's
    // verdict, so their delays from the flit's last beat differ by 16 cycles.
    begin
      longint nak_delay = 0;
      longint ack_delay;
      naks = u_far.tx_naks;
      u_far.inj_rx_flit = 1;
      send(0, 1);
      for (int waited = 0; u_far.tx_naks == naks && waited < 2_000; waited++)
        #(1);
      if (u_far.tx_naks == naks)
        fail("lone flit with a bad CRC: no NAK");
      else
        nak_delay = u_far.nak_cycle[$] - u_far.sent_cycle[u_far.nak_expect];
      wait_delivered(10_000, "lone NAKed flit");
      drain(5_000, "after the lone NAKed flit");
      u_far.max_ack_latency = 0;
      send(0, 1);
      wait_delivered(10_000, "lone ACKed flit");
      drain(5_000, "after the lone ACKed flit");
      ack_delay = u_far.max_ack_latency;
      if (ack_delay - nak_delay < 15 || ack_delay - nak_delay > 17)
        fail($sformatf("lone flits: ACK %0d and NAK %0d cycles after the last beat", ack_delay,
                       nak_delay));
      else
        note($sformatf("lone flits: ACK %0d and NAK %0d cycles after the last beat", ack_delay,
                       nak_delay));
    end

    // Single egress flits among ingress flits, so that their ACKs ride flit
    // headers picked at every offset from the commit. Each flit must be freed
    // long before a far timer of 100 cycles runs out.
    replays = u_far.far_timeouts;
    u_far.far_timeout = 100;
    u_port.src_limit = 1 << 30;
    for (int i = 0; i < 48; i++) begin
      send(0, 1);
      #($urandom_range(160, 100) + 0.5);
    end
    traffic_off();
    wait_delivered(10_000, "single egress flits");
    drain(5_000, "after single egress flits");
    u_far.far_timeout = 300;
    if (u_far.far_timeouts != replays)
      fail($sformatf("single egress flits: the far timer ran out %0d times", u_far.far_timeouts
                     - replays));

    // Lost ACKs: every ACK broken until the replay timer resends
    replays = u_far.tx_replayed;
    u_far.inj_rx_hec = 1_000_000;
    u_far.inj_rx_hec_code = ACK_ACK;
    u_far.inj_rx_hec_flit = 1'b0;
    send(8, 0);
    for (int waited = 0; u_far.tx_replayed == replays && waited < 5_000; waited += 10)
      #(10);
    if (u_far.tx_replayed == replays)
      fail("lost ACKs: no replay by the timer");
    u_far.inj_rx_hec = 0;
    drain(10_000, "after lost ACKs");

    // Lost NAK: a broken flit to the far end, and the NAK for it broken too
    hec_errors = u_far.rx_hec_injected;
    u_far.inj_tx_flit = 1;
    u_far.inj_tx_flit_beat = 2;
    u_far.inj_rx_hec = 1;
    u_far.inj_rx_hec_code = ACK_NAK;
    send(8, 0);
    wait_delivered(10_000, "lost NAK");
    drain(10_000, "after lost NAK");
    if (u_far.rx_hec_injected != hec_errors + 1)
      fail("lost NAK: the NAK was never sent");

    // Lost NAK riding a flit header
    hec_errors = u_far.rx_hec_injected;
    u_far.inj_tx_flit = 1;
    u_far.inj_tx_flit_beat = 6;
    u_far.inj_rx_hec = 1;
    u_far.inj_rx_hec_code = ACK_NAK;
    send(12, 12);
    wait_delivered(10_000, "lost NAK in a flit");
    drain(10_000, "after lost NAK in a flit");
    u_far.inj_rx_hec = 0;

    check_lossless("errors");
    if (u_far.far_ingress_flag != 2)
      fail($sformatf("far end took %0d kind 1 flits, expected 2", u_far.far_ingress_flag));
    if (u_far.far_resync_moved != 2)
      fail($sformatf("far end saw %0d resyncs move its number, expected 2", u_far.far_resync_moved));
    counter_check(REG_ING_CRC_ERR, 2, 2);
    counter_check(REG_ING_SEQ_DISC, 2, 2);
    counter_check(REG_ING_CUT, 2, 2);
    counter_check(REG_EG_HEC_ERR, int'(u_far.rx_hec_injected), int'(u_far.rx_hec_injected));
    counter_check(REG_EG_CRC_ERR, 2, 2);
    counter_check(REG_EG_INGRESS_FLAG, 1, 1);
    counter_check(REG_TX_TIMEOUT, 2, 1000);
    counter_check(REG_TX_NAK, int'(u_far.far_naks_sent - u_far.rx_naks_broken),
                  int'(u_far.far_naks_sent - u_far.rx_naks_broken));
    counter_check(REG_TX_REPLAY, 3, 1000);
    counter_check(REG_EG_SEQ_ERR, 1, 1000);

    // A REPLAY_TIMEOUT write leaves every counter as it is
    begin
      bit [31:0] value[13];
      bit [31:0] data;
      for (int i = 0; i < 13; i++)
        reg_read(REG_ING_CRC_ERR + 12'(4 * i), value[i]);
      reg_write(REG_REPLAY_TIMEOUT, 200);
      for (int i = 0; i < 13; i++) begin
        reg_read(REG_ING_CRC_ERR + 12'(4 * i), data);
        if (data != value[i])
          fail($sformatf("%s changed from %0d to %0d on a REPLAY_TIMEOUT write",
                         reg_name(REG_ING_CRC_ERR + 12'(4 * i)), value[i], data));
      end
    end

    // ACKs toward the far end lost: its timer resends flits the adapter
    // already holds, which it must drop as duplicates and ACK again
    replays = u_far.far_timeouts;
    u_far.inj_tx_hec = 1_000_000;
    u_far.inj_tx_hec_kind = KIND_CONTROL;
    send(0, 6);
    for (int waited = 0; u_far.far_timeouts == replays && waited < 5_000; waited += 10)
      #(10);
    u_far.inj_tx_hec = 0;
    wait_delivered(10_000, "lost ACKs toward the far end");
    drain(10_000, "after lost ACKs toward the far end");
    if (u_far.far_timeouts == replays)
      fail("lost ACKs toward the far end: its timer never expired");
    counter_check(REG_EG_DUP, 1, 1000);
    check_lossless("lost ACKs toward the far end");

    // The adapter's only NAK lost: its NAK lock must expire after
    // REPLAY_TIMEOUT cycles without a commit, so a later flit ahead is NAKed.
    // The far end sends with gaps, so flits ahead still arrive after 300
    // cycles, a timer value that needs bit 8.
    naks = u_far.tx_naks;
    reg_write(REG_REPLAY_TIMEOUT, 300);
    u_far.far_timeout = 3000;
    u_far.rx_gap_pct = 40;
    u_far.inj_rx_flit = 1;
    u_far.inj_rx_flit_beat = 2;
    u_far.inj_tx_hec_nak = 1;
    send(0, 40);
    wait_delivered(20_000, "lost NAK from the adapter");
    drain(10_000, "after the lost NAK from the adapter");
    u_far.far_timeout = 300;
    u_far.rx_gap_pct = 0;
    reg_write(REG_REPLAY_TIMEOUT, 200);
    if (u_far.tx_naks - naks != 2)
      fail($sformatf("lost NAK from the adapter: %0d NAKs, expected 2", u_far.tx_naks - naks));
    else if (u_far.nak_cycle[$] - u_far.nak_cycle[$-1] < 300 - 16)
      fail($sformatf("second NAK %0d cycles after the first, REPLAY_TIMEOUT 300",
                     u_far.nak_cycle[$] - u_far.nak_cycle[$-1]));
    else
      note($sformatf("lost NAK from the adapter: NAKed again after %0d cycles",
                     u_far.nak_cycle[$] - u_far.nak_cycle[$-1]));
    check_lossless("lost NAK from the adapter");

    // Broken one-beat packets among flits, controls and dropped flits, with
    // gaps and pcie_tx backpressure, so credits come back from several
    // sources in one cycle. The credit audit at the end counts them.
    hec_errors = u_far.rx_hec_injected;
    u_far.bad_hec_left = 40;
    u_far.bad_hec_mixed = 1'b1;
    u_far.inj_rx_hec = 4;
    u_far.inj_rx_hec_code = -1;
    u_far.inj_rx_hec_flit = 1'b1;
    u_far.rx_gap_pct = 25;
    u_port.ready_pct = 60;
    send(20, 40);
    wait_delivered(20_000, "mixed broken packets");
    u_port.ready_pct = 100;
    u_far.rx_gap_pct = 0;
    drain(10_000, "after mixed broken packets");
    u_far.bad_hec_mixed = 1'b0;
    u_far.inj_rx_hec = 0;
    credit_audit("mixed broken packets");
    traffic_off();
    drain(10_000, "after the mixed audit");
    check_lossless("mixed broken packets");

    // A discontinuity at the far end moves the adapter's expected number
    u_far.next_seq = seq_add(u_far.next_seq, 5);
    u_far.base_seq = u_far.next_seq;
    u_far.resync_pending = 1'b1;
    send(0, 4);
    wait_delivered(10_000, "far-end discontinuity");
    drain(10_000, "after the far-end discontinuity");
    counter_check(REG_EG_RESYNC, 1, 1);

    // A broken flit toward the far end, NAKed and replayed
    naks = u_far.far_naks_sent;
    u_far.inj_tx_flit = 1;
    u_far.inj_tx_flit_beat = 4;
    send(4, 0);
    wait_delivered(10_000, "NAK toward the adapter");
    drain(10_000, "after the NAK toward the adapter");
    if (u_far.far_naks_sent != naks + 1)
      fail("broken flit toward the far end: no NAK");
    counter_check(REG_TX_NAK, int'(u_far.far_naks_sent - u_far.rx_naks_broken),
                  int'(u_far.far_naks_sent - u_far.rx_naks_broken));

    // Each counter clears alone, and a REPLAY_TIMEOUT write clears none
    begin
      bit [31:0] value[13];
      bit [31:0] data;
      for (int i = 0; i < 13; i++)
        reg_read(REG_ING_CRC_ERR + 12'(4 * i), value[i]);
      reg_write(REG_REPLAY_TIMEOUT, 200);
      for (int i = 0; i < 13; i++) begin
        if (i > 0)
          reg_write(REG_ING_CRC_ERR + 12'(4 * (i - 1)), 32'h0, 4'b1000);
        for (int j = i > 0 ? i - 1 : 0; j < 13; j++) begin
          reg_read(REG_ING_CRC_ERR + 12'(4 * j), data);
          if (j == i - 1 && data != 0)
            fail($sformatf("%s reads %0d after its clear", reg_name(REG_ING_CRC_ERR + 12'(4 * j)),
                           data));
          if (j >= i && data != value[j])
            fail($sformatf("%s changed from %0d to %0d on a write elsewhere",
                           reg_name(REG_ING_CRC_ERR + 12'(4 * j)), value[j], data));
        end
      end
    end

    // A bad flit first after a core reset, while the expected number has no
    // value: counted and dropped
    lost = u_far.sb_lost;
    @(posedge clk_g4);
    #(0.3);
    core_reset(20, 1'b0);
    #(100);
    u_port.bad_at[u_port.src_index] = 1'b1;
    send(6, 0);
    wait_delivered(10_000, "bad flit after a core reset");
    drain(10_000, "after a bad flit after a core reset");
    if (u_far.sb_lost - lost != 1)
      fail($sformatf("bad flit after a core reset: %0d flits lost, expected 1", u_far.sb_lost - lost));
    counter_check(REG_ING_CRC_ERR, 1, 1);
    counter_check(REG_ING_SEQ_DISC, 0, 0);
    credit_audit("errors");
    traffic_off();
    drain(10_000, "errors end");
  endtask

  task automatic test_replay();
    int ack_steps[4] = '{0, 3, -4, 5};
    longint requests;
    bit [31:0] status;
    bit [9:0] start_seq;
    longint after;
    longint replays;
    start(1'b1);
    reg_write(REG_REPLAY_TIMEOUT, 0);
    for (int i = 13; i < 5000; i += 5)
      u_port.bad_at[i] = 1'b1;
    u_port.src_limit = 1 << 30;
    wait_new_flits(8, 2_000, "replay start");

    // NAK at each beat of a new packet
    for (int k = 0; k < 10; k++) begin
      u_far.suppress_ack = 1'b1;
      wait_new_flits(5, 500, "NAK sweep");
      force_packet(ACK_NAK, 3, '0, k);
      after = u_far.force_cycle;
      start_seq = u_far.force_sent_seq;
      #(400);
      check_replay(after, start_seq, 2, 16, $sformatf("NAK at beat %0d", k));
      u_far.suppress_ack = 1'b0;
      #(200);
    end

    // Timer expiry at each beat of a new packet
    reg_write(REG_REPLAY_TIMEOUT, 100);
    for (int k = 0; k < 10; k++) begin
      u_far.suppress_ack = 1'b1;
      wait_new_flits(2, 500, "timer sweep");
      replays = u_far.tx_replayed;
      force_packet(ACK_ACK, 1, '0, k);
      after = u_far.force_cycle;
      start_seq = seq_add(u_far.force_sent_seq, 1);
      for (int waited = 0; u_far.tx_replayed == replays && waited < 1_000; waited++)
        #(1);
      #(300);
      check_replay(after, start_seq, 16, 200, $sformatf("timer after ACK at beat %0d", k), 1'b0);
      if (replay_delay < 100 || replay_delay > 100 + 24)
        fail($sformatf("timer after ACK at beat %0d: replay %0d cycles after the ACK, timer 100",
                       k, replay_delay));
      u_far.suppress_ack = 1'b0;
      #(200);
    end
    counter_check(REG_TX_TIMEOUT, 10, 1000);

    // NAK during a replay
    reg_write(REG_REPLAY_TIMEOUT, 0);
    u_far.suppress_ack = 1'b1;
    wait_new_flits(12, 1_000, "NAK during replay");
    replays = u_far.tx_replayed;
    force_packet(ACK_NAK, 10, '0, -1);
    start_seq = u_far.force_sent_seq;
    for (int waited = 0; u_far.tx_replayed < replays + 1 && waited < 500; waited++)
      #(1);
    force_packet(ACK_NAK, -1, seq_add(start_seq, 5), -1);
    after = u_far.force_cycle;
    #(400);
    check_replay(after, seq_add(start_seq, 5), 2, 16, "NAK during a replay");
    u_far.suppress_ack = 1'b0;
    #(300);

    // Replay window full
    u_far.suppress_ack = 1'b1;
    for (int waited = 0; u_far.dut_idle < 200 && waited < 5_000; waited += 10)
      #(10);
    reg_read(REG_STATUS, status);
    if (status[9:4] != 6'd32)
      fail($sformatf("window full: STATUS shows %0d outstanding flits", status[9:4]));
    force_packet(ACK_NAK, -1, seq_add(u_far.mon_hi, -31), -1);
    after = u_far.force_cycle;
    #(600);
    check_replay(after, seq_add(u_far.mon_hi, -31), 0, 16, "NAK with the window full");
    u_far.suppress_ack = 1'b0;
    #(300);

    // A NAK behind the window, as from a far receiver that restarted: the
    // adapter drops every outstanding flit and resyncs with its next flit
    u_far.suppress_ack = 1'b1;
    wait_new_flits(6, 1_000, "NAK behind the window");
    requests = u_far.tx_resyncs;
    replays = u_far.tx_replayed;
    force_packet(ACK_NAK, 200, '0, -1);
    for (int waited = 0; u_far.tx_resyncs == requests && waited < 2_000; waited++)
      #(1);
    if (u_far.tx_resyncs == requests)
      fail("NAK behind the window: no resync request followed");
    if (u_far.tx_replayed != replays)
      fail("NAK behind the window started a replay");
    u_far.suppress_ack = 1'b0;
    wait_new_flits(6, 2_000, "after the NAK behind the window");

    // Outstanding count after ACKs, with the timer stopped
    reg_write(REG_REPLAY_TIMEOUT, 0);
    u_far.suppress_ack = 1'b1;
    u_port.src_limit = u_port.src_index + 24;
    check_outstanding("ACKs held");
    foreach (ack_steps[i]) begin
      force_packet(ACK_ACK, -1, seq_add(u_far.dut_oldest, ack_steps[i]), -1);
      check_outstanding($sformatf("ACK of oldest %0d", ack_steps[i]));
    end
    force_packet(ACK_NAK, -1, seq_add(u_far.dut_oldest, 2), -1);
    check_outstanding("NAK of oldest + 2");
    force_packet(ACK_ACK, -1, u_far.mon_hi, -1);
    check_outstanding("ACK of the newest flit");
    u_far.suppress_ack = 1'b0;
    u_port.src_limit = 1 << 30;

    credit_audit("replay");
    traffic_off();
    drain(10_000, "replay drain");
    if (u_far.sb_lost != 0)
      fail("replay: ingress flits lost");
    counter_check(REG_TX_NAK, 12, 1000);
  endtask

  task automatic test_rate_switch();
    start(1'b1);
    u_far.probe_ignore = 1'b1;
    traffic_on();
    wait_progress(10, 5_000, "rate start");
    for (int i = 0; i < 80; i++) begin
      bit under_hold = (i % 37) == 3 || (i % 37) == 4;
      #($urandom_range(600, 100) + 0.37);
      if (under_hold)
        hold_set($sformatf("rate switch %0d", i));
      rate_sel = ~rate_sel;
      for (int waited = 0; u_far.switches < i + 1 || tp_rate_gen4 !== rate_sel; waited += 10) begin
        #(10);
        if (waited > 5_000) begin
          fail($sformatf("rate switch %0d to Gen%0d never completed", i, rate_sel ? 4 : 3));
          break;
        end
      end
      if (under_hold)
        hold_after_rate_switch($sformatf("rate switch %0d under TX_HOLD", i));
      wait_progress(2, 10_000, $sformatf("after rate switch %0d", i));
      credit_audit($sformatf("rate switch %0d", i));
    end
    traffic_off();
    drain(20_000, "rate drain");
    check_lossless("rate switch");
    if (u_far.probes < 80)
      fail($sformatf("only %0d ignored strobes probed over 80 rate switches", u_far.probes));
    counter_check(REG_RATE_SWITCH, 80, 80);
    reg_write(REG_REPLAY_TIMEOUT, TIMEOUT_RESET);
    reg_write(REG_EG_HEC_ERR, 32'h0);
    counter_check(REG_RATE_SWITCH, 80, 80);
    check_clean_counters();
  endtask

  // Flits lost across one reset. A core reset may lose the replay window and
  // the framer's flit on ingress, and the hold buffer, the FIFO and the output
  // stage on egress. rst_pcie_n loses at most what its FIFOs hold.
  task automatic check_losses(input string what, input longint ingress_before,
                              input longint egress_before, input int ingress_max,
                              input int egress_max);
    longint ingress = u_far.sb_lost - ingress_before;
    longint egress = u_port.eg_lost - egress_before;
    if (ingress > ingress_max || egress > egress_max)
      fail($sformatf("%s: %0d ingress and %0d egress flits lost, at most %0d and %0d expected", what,
                     ingress, egress, ingress_max, egress_max));
  endtask

  task automatic test_resets();
    bit [31:0] cut_before;
    bit [31:0] cut_after;
    longint ingress_lost;
    longint egress_lost;
    int limits[3][2] = '{'{35, 18}, '{1, 2}, '{0, 0}};
    u_far.reset_wait = 512;
    start(1'b1);
    traffic_on();
    wait_progress(20, 5_000, "reset start");

    // Core resets at many points against a far end that keeps its state
    for (int i = 0; i < 20; i++) begin
      #($urandom_range(1500, 200));
      @(posedge clk_g4);
      #(0.3);
      ingress_lost = u_far.sb_lost;
      egress_lost = u_port.eg_lost;
      core_reset($urandom_range(40, 5), 1'b1);
      wait_progress(10, 30_000, $sformatf("core reset %0d", i));
      check_losses($sformatf("core reset %0d", i), ingress_lost, egress_lost, limits[0][0],
                   limits[0][1]);
    end
    credit_audit("after core resets");

    // Core reset under the hold: TX_HOLD clears, and the first flit after
    // the reset starts a resync
    begin
      longint requests;
      int flits;
      hold_set("core reset under TX_HOLD");
      wait_cycles(100);
      ingress_lost = u_far.sb_lost;
      egress_lost = u_port.eg_lost;
      requests = u_far.tx_resyncs;
      flits = u_far.flit_cycle.size();
      u_far.hold_on = 1'b0;
      @(posedge clk_g4);
      #(0.3);
      core_reset(20, 1'b1);
      reg_check(REG_CONTROL, 32'h0, '1, " (after a core reset under TX_HOLD)");
      wait_progress(10, 30_000, "core reset under TX_HOLD");
      if (u_far.tx_resyncs == requests)
        fail("core reset under TX_HOLD: no resync request after the reset");
      else if (u_far.flit_cycle.size() > flits && u_far.flit_cycle[flits] < u_far.resync_cycle[requests])
        fail("core reset under TX_HOLD: a flit went out before the resync request");
      check_losses("core reset under TX_HOLD", ingress_lost, egress_lost, limits[0][0], limits[0][1]);
    end

    // Each reset at each beat of an outgoing flit
    for (int which = 0; which < 3; which++) begin
      for (int k = 0; k < 8; k++) begin
        int waited = 0;
        do begin
          @(posedge clk_pcie);
          #(0.2);
          waited++;
        end while (!(u_port.snk_beat == k && pcie_tx_valid === 1'b1) && waited < 10_000);
        ingress_lost = u_far.sb_lost;
        egress_lost = u_port.eg_lost;
        case (which)
          0: core_reset($urandom_range(20, 3), 1'b1);
          1: pcie_reset($urandom_range(20, 3), 1'b1);
          default: apb_reset($urandom_range(60, 20), 1'b1);
        endcase
        wait_progress(6, 30_000, $sformatf("reset %0d at pcie_tx beat %0d", which, k));
        check_losses($sformatf("reset %0d at pcie_tx beat %0d", which, k), ingress_lost,
                     egress_lost, limits[which][0], limits[which][1]);
      end
    end

    // rst_pcie_n at each beat of an incoming flit
    reg_read(REG_ING_CUT, cut_before);
    for (int k = 1; k < 8; k++) begin
      int waited = 0;
      do begin
        @(posedge clk_pcie);
        #(0.2);
        waited++;
      end while (!(u_port.src_active && u_port.src_beat == k && pcie_rx_valid === 1'b1)
                 && waited < 10_000);
      ingress_lost = u_far.sb_lost;
      egress_lost = u_port.eg_lost;
      pcie_reset($urandom_range(20, 3), 1'b0);
      wait_progress(6, 30_000, $sformatf("rst_pcie_n at pcie_rx beat %0d", k));
      check_losses($sformatf("rst_pcie_n at pcie_rx beat %0d", k), ingress_lost, egress_lost,
                   limits[1][0], limits[1][1]);
    end
    reg_read(REG_ING_CUT, cut_after);
    if (cut_after - cut_before < 1 || cut_after - cut_before > 7)
      fail($sformatf("ING_CUT rose by %0d over 7 cut flits", cut_after - cut_before));

    credit_audit("after all resets");
    traffic_off();
    drain(20_000, "reset drain");
    note($sformatf("far end saw %0d resyncs move its number", u_far.far_resync_moved));

    // The receiver took its expected number from the first flit after the last core reset
    reg_check(REG_STATUS, {12'd0, u_far.next_seq, 6'd0, 4'b1001}, '1, " (link idle)");
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit [31:0] count_before;
    bit slverr;
    int result[$];
    bit [11:0] unmapped[6] = '{12'h00C, 12'h048, 12'h04C, 12'h100, 12'h800, 12'hFFC};

    start(1'b1);

    // Reset values
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_REPLAY_TIMEOUT, TIMEOUT_RESET);
    reg_check(REG_STATUS, 32'h1);
    for (bit [11:0] a = REG_ING_CRC_ERR; a <= REG_RATE_SWITCH; a += 4)
      reg_check(a, 0, '1, " (reset value)");
    reg_check(REG_CONTROL, 0, '1, " (reset value)");
    reg_check(12'h003, ID_VALUE, '1, " (low address bits ignored)");

    // REPLAY_TIMEOUT and byte strobes
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_1234);
    reg_check(REG_REPLAY_TIMEOUT, 32'h0000_1234);
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_AB00, 4'b0010);
    reg_check(REG_REPLAY_TIMEOUT, 32'h0000_AB34, 32'hFFFF);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0000, 4'b0000);
    reg_check(REG_REPLAY_TIMEOUT, 32'h0000_AB34, 32'hFFFF, " (write without strobes)");
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_FF56, 4'b0001);
    reg_check(REG_REPLAY_TIMEOUT, 32'h0000_AB56, 32'hFFFF, " (low byte only)");
    reg_write(REG_REPLAY_TIMEOUT, TIMEOUT_RESET);

    // Read-only registers ignore writes without an error
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'h1);

    // CONTROL holds bit 0 alone, written only with apb_pstrb[0]. With no
    // packet in flight TX_HELD follows TX_HOLD.
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_check(REG_CONTROL, 32'h1, '1, " (all bits written)");
    reg_check(REG_STATUS, 32'h0010_0001, '1, " (held, no traffic)");
    reg_write(REG_CONTROL, 32'h0, 4'b1110);
    reg_check(REG_CONTROL, 32'h1, '1, " (zero written without strobe 0)");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE, 4'b0001);
    reg_check(REG_CONTROL, 32'h0, '1, " (low byte only)");
    reg_check(REG_STATUS, 32'h1, '1, " (released, no traffic)");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    reg_check(REG_CONTROL, 32'h0, '1, " (one written without strobe 0)");
    reg_write(REG_CONTROL, 32'h1, 4'b0000);
    reg_check(REG_CONTROL, 32'h0, '1, " (write without strobes)");
    reg_check(REG_REPLAY_TIMEOUT, TIMEOUT_RESET, '1, " (after CONTROL writes)");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, '0, data, slverr);
      if (!slverr || data != 0)
        fail($sformatf("read of unmapped %h: %h, pslverr %b", unmapped[i], data, slverr));
      apb_access(1'b1, unmapped[i], 32'h1, 4'hF, data, slverr);
      if (!slverr)
        fail($sformatf("write of unmapped %h ended without pslverr", unmapped[i]));
    end
    reg_check(REG_REPLAY_TIMEOUT, TIMEOUT_RESET, '1, " (after unmapped writes)");
    reg_check(REG_CONTROL, 32'h0, '1, " (after unmapped writes)");

    // STATUS with the link up and idle
    send(40, 40);
    drain(20_000, "apb traffic");
    reg_check(REG_STATUS, {12'd0, u_far.next_seq, 6'd0, 4'b1001}, '1, " (link idle)");

    // Saturation: 65540 one-beat packets with a broken header check
    u_far.bad_hec_left = 65540;
    while (u_far.bad_hec_left > 0)
      #(100);
    #(200);
    reg_check(REG_EG_HEC_ERR, 32'hFFFF, '1, " (saturated)");
    reg_check(REG_EG_HEC_ERR, 32'hFFFF, '1, " (read again)");
    reg_write(REG_EG_HEC_ERR, 32'h0, 4'b0000);
    reg_check(REG_EG_HEC_ERR, 32'hFFFF, '1, " (write without strobes)");
    reg_write(REG_CONTROL, 32'h0);
    reg_check(REG_EG_HEC_ERR, 32'hFFFF, '1, " (after a CONTROL write)");
    reg_write(REG_EG_HEC_ERR, 32'h0, 4'b0100);
    reg_check(REG_EG_HEC_ERR, 32'h0, '1, " (cleared)");

    // Clear meeting an increment: one event placed at each offset from the
    // write. It must count either before the clear (0) or after it (1), and
    // the outcome may only change once over the sweep.
    for (int offset = 0; offset < 80; offset++) begin
      u_far.bad_hec_left = 3;
      #(50);
      @(posedge clk_apb);
      #(drive_time);
      fork
        apb_access(1'b1, REG_EG_HEC_ERR, 32'h0, 4'hF, data, slverr, 1'b1);
        begin
          #(offset);
          u_far.bad_hec_left = 1;
        end
      join
      #(50);
      reg_read(REG_EG_HEC_ERR, data);
      result.push_back(data);
      if (data > 1)
        fail($sformatf("clear with an event %0d ns after the write start left %0d", offset, data));
    end
    if (result[0] != 0 || result[$] != 1)
      fail($sformatf("clear sweep: %0d at the start, %0d at the end", result[0], result[$]));
    for (int i = 1; i < result.size(); i++)
      if (result[i] < result[i-1])
        fail($sformatf("clear sweep not monotonic at %0d ns", i));

    // Read meeting an increment returns the count before or after it
    result.delete();
    reg_write(REG_EG_HEC_ERR, 32'h0);
    for (int offset = 0; offset < 32; offset++) begin
      reg_read(REG_EG_HEC_ERR, count_before);
      @(posedge clk_apb);
      #(drive_time);
      fork
        apb_access(1'b0, REG_EG_HEC_ERR, '0, '0, data, slverr, 1'b1);
        begin
          #(offset);
          u_far.bad_hec_left = 1;
        end
      join
      #(50);
      if (data != count_before && data != count_before + 1)
        fail($sformatf("read with an event at %0d ns: %0d, count before %0d", offset, data, count_before));
    end

    // Access during a core reset, which must also clear TX_HOLD
    // The reset starts 1 ns after the pready of an ID read, while apb_prdata
    // still holds ID. A read in the reset must return zero, not that value.
    reg_write(REG_CONTROL, 32'h1);
    fork
      begin
        wait (apb_pready === 1'b1);
        #(1.0);
        rst_core_n = 1'b0;
        xbar_rst_n = 1'b0;
      end
    join_none
    reg_check(REG_ID, ID_VALUE, '1, " (read before the core reset)");
    #(100);
    apb_access(1'b0, REG_ID, '0, '0, data, slverr);
    if (!slverr || data != 0)
      fail($sformatf("ID read in core reset: %h, pslverr %b", data, slverr));
    apb_access(1'b1, REG_REPLAY_TIMEOUT, 32'h77, 4'hF, data, slverr);
    if (!slverr)
      fail("REPLAY_TIMEOUT write in core reset ended without pslverr");
    apb_access(1'b1, REG_CONTROL, 32'h1, 4'hF, data, slverr);
    if (!slverr)
      fail("CONTROL write in core reset ended without pslverr");
    u_far.credit_stall = 1'b1;
    @(posedge clk_g4);
    #(0.3);
    rst_core_n = 1'b1;
    xbar_rst_n = 1'b1;
    apb_access(1'b0, REG_ID, '0, '0, data, slverr, 1'b1);
    if (slverr ? data != 0 : data != ID_VALUE)
      fail($sformatf("ID read just after rst_core_n: %h, pslverr %b", data, slverr));

    // ACK due with no tp_tx credit
    // One far flit is committed while the crossbar grants no credit. The
    // adapter must hold the ACK, which the monitor checks beat by beat.
    begin
      longint delivered = u_port.snk_flits;
      longint packets = u_far.tx_packets;
      int waited = 0;
      send(0, 1);
      while (u_port.snk_flits == delivered && waited < 2_000) begin
        #(10);
        waited += 10;
      end
      if (u_port.snk_flits == delivered)
        fail("far flit after the core reset never delivered");
      #(60);
      if (u_far.tx_packets != packets)
        fail($sformatf("%0d packets on tp_tx with no credit granted", u_far.tx_packets - packets));
      u_far.credit_stall = 1'b0;
      drain(5_000, "ACK after the credit stall");
      if (u_far.tx_packets == packets)
        fail("no ACK on tp_tx once credits returned");
    end
    #(200);
    reg_check(REG_REPLAY_TIMEOUT, TIMEOUT_RESET, '1, " (after core reset)");
    reg_check(REG_EG_HEC_ERR, 0, '1, " (after core reset)");
    reg_check(REG_CONTROL, 0, '1, " (after core reset)");

    // A core reset that starts while an access waits for the core. The
    // access must still end, and reads zero if it ends with pslverr.
    for (int offset = 0; offset < 60; offset += 7) begin
      bit write = offset % 2;
      @(posedge clk_apb);
      #(drive_time);
      fork
        apb_access(write, write ? REG_REPLAY_TIMEOUT : REG_ID, 32'h55, 4'hF, data, slverr, 1'b1);
        begin
          #(offset);
          rst_core_n = 1'b0;
          xbar_rst_n = 1'b0;
          #(30);
          rst_core_n = 1'b1;
          xbar_rst_n = 1'b1;
        end
      join
      if (!write && (slverr ? data != 0 : data != ID_VALUE))
        fail($sformatf("ID read with a core reset %0d ns into it: %h, pslverr %b", offset, data,
                       slverr));
      #(200);
      reg_check(REG_ID, ID_VALUE, '1, $sformatf(" (after a core reset %0d ns into an access)",
                                                offset));
    end

    // Access in the first cycle after each of the other resets
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0321);
    pcie_reset(30, 1'b1);
    apb_reset(50, 1'b1);
    reg_check(REG_REPLAY_TIMEOUT, 32'h0000_0321, '1, " (kept through rst_apb_n)");
    credit_audit("apb");
    traffic_off();
    send(20, 20);
    drain(20_000, "apb end");
  endtask

  task automatic test_backpressure();
    start(1'b1);
    u_far.far_timeout = 4000;
    reg_write(REG_REPLAY_TIMEOUT, 4000);
    traffic_on();
    wait_progress(10, 10_000, "backpressure start");

    for (int i = 0; i < 10; i++) begin
      #($urandom_range(300, 60) + 0.3);
      u_far.credit_stall = 1'b1;
      #(20);
      u_far.credit_stall = 1'b0;
      #($urandom_range(300, 60) + 0.4);
      u_port.ready_hold = 1'b1;
      #(20);
      u_port.ready_hold = 1'b0;
    end

    // Starvation of each side
    u_far.credit_stall = 1'b1;
    #(600);
    u_far.credit_stall = 1'b0;
    wait_progress(10, 5_000, "after credit starvation");
    u_port.ready_hold = 1'b1;
    #(600);
    u_port.ready_hold = 1'b0;
    wait_progress(10, 5_000, "after pcie_tx starvation");

    // Random backpressure and gaps
    u_port.ready_pct = 50;
    u_port.src_gap_pct = 20;
    u_far.rx_gap_pct = 20;
    #(3_000);
    u_port.ready_pct = 100;
    u_port.src_gap_pct = 0;
    u_far.rx_gap_pct = 0;

    credit_audit("backpressure");
    traffic_off();
    drain(20_000, "backpressure drain");
    check_lossless("backpressure");
    check_clean_counters();
  endtask

  // Far receiver restart behind the window. The adapter holds flits n and n+1,
  // and credits for one packet only, when its timer replays n into a far
  // receiver that has just restarted. The held ACK of n+1 then frees both, the
  // next new flit is ahead of the receiver, and its NAK of n+1 lies outside
  // the adapter's window.
  task automatic restart_behind_window();
    int held;
    int waited = 0;
    bit [9:0] first;
    bit [31:0] naks_before;
    bit [31:0] naks_after;
    longint commits;
    longint replays;
    longint requests;
    longint new_flits;
    longint far_naks;
    longint lost;
    longint moved;

    reg_write(REG_REPLAY_TIMEOUT, 200);
    new_flits = u_far.tx_new_flits;
    u_port.src_limit = u_port.src_index + 24;
    u_far.credit_stall = 1'b1;
    for (waited = 0; u_far.tx_new_flits == new_flits && waited < 2_000; waited++)
      #(1);
    waited = 0;
    while (u_far.dut_idle < 64 || u_far.far_idle < 64 || u_far.send_left != 0
           || u_far.dut_outstanding != 0) begin
      #(10);
      waited += 10;
      if (waited > 20_000) begin
        fail("receiver restart: the adapter never went idle");
        break;
      end
    end
    held = u_far.tx_credit_held;
    if (held >= 8)
      fail($sformatf("receiver restart: adapter idle with %0d tp_tx credits and flits waiting", held));
    reg_read(REG_TX_NAK, naks_before);

    // Flits n and n+1, committed and ACKed, the ACK held
    commits = u_far.far_commits;
    u_far.suppress_ack = 1'b1;
    u_far.credit_budget = 16 - held;
    u_far.credit_stall = 1'b0;
    for (waited = 0; u_far.far_commits < commits + 2 && waited < 2_000; waited++)
      #(1);
    first = seq_add(u_far.e_seq, -2);
    check_outstanding("two flits held");
    if (u_far.dut_outstanding != 2)
      fail($sformatf("receiver restart: %0d flits sent instead of 2", u_far.dut_outstanding));

    // Timer replay of n into the restarted receiver
    #(250);
    u_far.restart_receiver();
    replays = u_far.tx_replayed;
    u_far.credit_budget = 8;
    for (waited = 0; u_far.tx_replayed == replays && waited < 1_000; waited++)
      #(1);
    if (u_far.tx_replayed != replays + 1 || !u_far.e_valid || u_far.e_seq != seq_add(first, 1))
      fail($sformatf("receiver restart: %0d flits replayed, far end expects %0d, n is %0d",
                     u_far.tx_replayed - replays, u_far.e_seq, first));

    // The held ACK arrives after the restart
    force_packet(ACK_ACK, -1, seq_add(first, 1), -1);
    check_outstanding("held ACK after the restart");

    requests = u_far.tx_resyncs;
    replays = u_far.tx_replayed;
    new_flits = u_far.tx_new_flits;
    far_naks = u_far.far_naks_sent;
    lost = u_far.sb_lost;
    moved = u_far.far_resync_moved;
    u_far.suppress_ack = 1'b0;
    u_far.credit_budget = -1;
    for (waited = 0; u_far.tx_resyncs == requests && waited < 3_000; waited++)
      #(1);
    if (u_far.far_naks_sent == far_naks)
      fail("receiver restart: the far end never NAKed");
    if (u_far.tx_resyncs == requests)
      fail($sformatf("receiver restart: no resync request followed the NAK of %0d",
                     seq_add(first, 1)));
    if (u_far.tx_replayed != replays)
      fail($sformatf("receiver restart: %0d flits replayed after the NAK outside the window",
                     u_far.tx_replayed - replays));
    new_flits = u_far.tx_new_flits - new_flits;

    wait_delivered(20_000, "receiver restart");
    drain(10_000, "after the receiver restart");
    check_outstanding("after the receiver restart");
    if (u_far.sb_lost - lost > new_flits + 1)
      fail($sformatf("receiver restart: %0d ingress flits lost, %0d were outstanding", u_far.sb_lost
                     - lost, new_flits));
    if (u_far.far_resync_moved == moved)
      fail("receiver restart: the resync did not move the far end's expected number");
    reg_read(REG_TX_NAK, naks_after);
    if (naks_after != naks_before)
      fail($sformatf("receiver restart: TX_NAK rose by %0d on a NAK outside the window",
                     naks_after - naks_before));
    note($sformatf("receiver restart: %0d flit repeated, %0d lost across the resync",
                   u_far.sb_repeated, u_far.sb_lost - lost));
  endtask

  // Stale echo after a core reset. The adapter repeats a resync request while
  // the echo is held, takes one echo, sends its flit and is reset. The second
  // echo reaches it after the reset and must answer nothing.
  task automatic stale_echo_after_reset();
    bit [9:0] number;
    longint requests;
    longint commits;
    longint lost;
    longint moved;
    int waited;

    u_far.reset_wait = int'(TIMEOUT_RESET);
    u_far.hold_echo = 1'b1;
    requests = u_far.far_resync_req;
    commits = u_far.far_commits;
    number = seq_add(u_port.src_seq, 40);
    u_port.jump_to[u_port.src_index] = number;
    send(1, 0);
    for (waited = 0; u_far.far_resync_req < requests + 2 && waited < 3_000; waited++)
      #(1);
    if (u_far.far_resync_req < requests + 2)
      fail("stale echo: the resync request was not repeated while its echo was held");
    u_far.hold_echo = 1'b0;
    for (waited = 0; u_far.far_commits == commits && waited < 2_000; waited++)
      #(1);

    // Reset just after the flit that the first echo let go
    lost = u_far.sb_lost;
    moved = u_far.far_resync_moved;
    @(posedge clk_g4);
    #(0.3);
    core_reset(20, 1'b0);
    u_port.jump_to[u_port.src_index] = number;
    u_far.inj_tx_hec = 1;
    u_far.inj_tx_hec_kind = KIND_RESYNC;
    send(6, 0);
    while (u_far.dut_run < 100)
      #(1);
    requests = u_far.tx_resyncs;
    force_packet(ACK_ECHO, -1, number, -1);
    if (u_far.tx_resyncs != requests)
      note("stale echo: the adapter's request left before the stale echo");
    note($sformatf("stale echo %0d sent %0d cycles after rst_core_n", number,
                   u_far.dut_run - (u_far.cycle - u_far.force_cycle)));

    wait_delivered(20_000, "stale echo");
    drain(10_000, "after the stale echo");
    if (u_far.tx_resyncs < requests + 2)
      fail("stale echo: the broken first request after the reset was not repeated");
    if (u_far.sb_lost != lost)
      fail($sformatf("stale echo: %0d ingress flits lost with none in flight at the reset",
                     u_far.sb_lost - lost));
    if (u_far.far_resync_moved != moved + 1)
      fail($sformatf("stale echo: %0d resyncs moved the far end's number, expected 1",
                     u_far.far_resync_moved - moved));
    u_far.inj_tx_hec = 0;
    u_far.reset_wait = 0;
    reg_write(REG_REPLAY_TIMEOUT, 150);
  endtask

  // Stale NAKs reach the adapter in the wait after a core reset, while its
  // replay buffer is empty. None of them may restart the wait.
  task automatic stale_naks_after_reset();
    longint requests = u_far.tx_resyncs;
    int first;
    int waited;

    u_far.reset_wait = int'(TIMEOUT_RESET);
    @(posedge clk_g4);
    #(0.3);
    core_reset(20, 1'b0);
    send(2, 0);
    for (int number = 0; number < 4; number++) begin
      while (u_far.dut_run < 100 * (number + 1))
        #(1);
      force_packet(ACK_NAK, -1, 10'(number), -1);
    end
    for (waited = 0; u_far.tx_resyncs == requests && waited < 2_000; waited++)
      #(1);
    if (u_far.tx_resyncs == requests) begin
      fail("stale NAKs: no resync request after the core reset");
    end else begin
      first = u_far.dut_run - int'(u_far.cycle - u_far.resync_cycle[$]);
      if (first > int'(TIMEOUT_RESET) + 24)
        fail($sformatf("stale NAKs: first resync request %0d cycles after rst_core_n, REPLAY_TIMEOUT %0d",
                       first, TIMEOUT_RESET));
      else
        note($sformatf("stale NAKs: first resync request %0d cycles after rst_core_n", first));
    end

    wait_delivered(20_000, "stale NAKs");
    drain(10_000, "after the stale NAKs");
    u_far.reset_wait = 0;
    reg_write(REG_REPLAY_TIMEOUT, 150);
  endtask

  // A second echo of the last request arrives after its flit has gone. It
  // answers nothing, so the flit after a later NAK behind the window must
  // still wait for a resync.
  task automatic late_echo_then_nak();
    longint requests;
    longint replays;
    int waited;

    u_far.suppress_ack = 1'b1;
    send(8, 0);
    wait_new_flits(3, 2_000, "late echo");
    force_packet(ACK_ECHO, -1, u_far.dut_resync_seq, -1);
    requests = u_far.tx_resyncs;
    replays = u_far.tx_replayed;
    force_packet(ACK_NAK, 200, '0, -1);
    for (waited = 0; u_far.tx_resyncs == requests && waited < 2_000; waited++)
      #(1);
    if (u_far.tx_resyncs == requests)
      fail("late echo: no resync request after the NAK behind the window");
    if (u_far.tx_replayed != replays)
      fail("late echo: the NAK behind the window started a replay");
    u_far.suppress_ack = 1'b0;
    wait_delivered(20_000, "late echo");
    drain(10_000, "after the late echo");
  endtask

  // The far adapter alone restarts in the middle of one of its flits. The
  // packet after the restart cuts that flit, which the adapter must drop,
  // and the credit of every beat it took must come back.
  task automatic far_restart_in_flit(input int beats);
    int waited = 0;
    int cut;

    u_far.far_limit = u_far.next_index + 3;
    do begin
      @(posedge clk_g4);
      #(0.3);
      waited++;
    end while (!(u_far.send_beat == beats && u_far.send_left == 8 - beats
                 && u_far.send_packet[1] == 1'b0 && !u_far.replaying) && waited < 5_000);
    if (waited >= 5_000) begin
      fail($sformatf("far restart: no far flit reached beat %0d", beats));
      return;
    end
    cut = u_far.next_index - 1;
    u_far.link_reset = 1'b1;
    #(20);
    u_far.link_reset = 1'b0;

    // The cut flit is lost, so the sink may skip it once the flits ahead are out
    for (waited = 0; u_port.eg_next < cut && waited < 10_000; waited += 10)
      #(10);
    u_port.allow_jump = 1'b1;
    wait_delivered(20_000, $sformatf("far restart after %0d beats", beats));
    drain(10_000, $sformatf("after the far restart after %0d beats", beats));
    if (u_port.eg_next != u_far.next_index)
      fail($sformatf("far restart after %0d beats: %0d of %0d far flits delivered", beats,
                     u_port.eg_next, u_far.next_index));
    credit_audit($sformatf("far restart after %0d beats", beats));
    traffic_off();
    drain(10_000, $sformatf("audit after the far restart after %0d beats", beats));
  endtask

  task automatic test_resync();
    bit [31:0] status;
    longint requests;
    longint replays;
    int offsets[5] = '{-16, -9, 0, 5, 16};
    start(1'b1);
    reg_write(REG_REPLAY_TIMEOUT, 150);
    u_far.far_timeout = 200;
    send(10, 10);
    wait_delivered(10_000, "resync start");

    // A resync request with a broken header check is repeated
    requests = u_far.far_resync_req;
    u_port.jump_to[30] = seq_add(u_port.src_seq, 20 + 100);
    u_far.inj_tx_hec = 1;
    u_far.inj_tx_hec_kind = KIND_RESYNC;
    send(50, 30);
    wait_delivered(20_000, "broken resync request");
    drain(10_000, "after broken resync request");
    if (u_far.inj_tx_hec != 0 || u_far.far_resync_req != requests + 1)
      fail($sformatf("broken resync request: %0d requests taken, expected 1",
                     u_far.far_resync_req - requests));
    if (u_far.resync_cycle.size() < 2)
      fail("broken resync request: not repeated");
    else if (u_far.resync_cycle[$] - u_far.resync_cycle[$-1] < 148
             || u_far.resync_cycle[$] - u_far.resync_cycle[$-1] > 150 + 24)
      fail($sformatf("resync request repeated after %0d cycles, REPLAY_TIMEOUT 150",
                     u_far.resync_cycle[$] - u_far.resync_cycle[$-1]));

    // ACKs lost while the adapter waits to resync, then the echo lost
    requests = u_far.far_resync_req;
    replays = u_far.tx_replayed;
    u_port.jump_to[u_port.src_index + 6] = seq_add(u_port.src_seq, 6 + 300);
    u_far.inj_rx_hec = 1_000_000;
    u_far.inj_rx_hec_code = ACK_ACK;
    send(30, 0);
    for (int waited = 0; u_far.tx_replayed == replays && waited < 10_000; waited += 10)
      #(10);
    if (u_far.tx_replayed == replays)
      fail("ACKs lost before a resync: no replay by the timer");
    u_far.inj_rx_hec = 1;
    u_far.inj_rx_hec_code = ACK_ECHO;
    for (int waited = 0; u_far.inj_rx_hec != 0 && waited < 5_000; waited++)
      #(1);
    reg_read(REG_STATUS, status);
    if (!status[2])
      fail($sformatf("STATUS %h does not show the resync waiting for its echo", status));
    wait_delivered(20_000, "lost ACKs and echo");
    drain(10_000, "after lost ACKs and echo");
    if (u_far.far_resync_req < requests + 2)
      fail("lost echo: the resync request was not repeated");
    u_far.inj_rx_hec = 0;
    if (u_far.sb_lost != 0)
      fail($sformatf("resync: %0d ingress flits lost", u_far.sb_lost));

    restart_behind_window();
    stale_echo_after_reset();
    stale_naks_after_reset();
    late_echo_then_nak();
    for (int beats = 1; beats < 8; beats++)
      far_restart_in_flit(beats);

    // Both ends reset, released up to 16 cycles apart
    traffic_on();
    foreach (offsets[i]) begin
      wait_progress(10, 10_000, "before paired reset");
      @(posedge clk_g4);
      #(0.3);
      rst_core_n = 1'b0;
      xbar_rst_n = 1'b0;
      u_far.link_reset = 1'b1;
      #(20);
      @(posedge clk_g4);
      #(0.3);
      if (offsets[i] >= 0) begin
        rst_core_n = 1'b1;
        #(offsets[i]);
        xbar_rst_n = 1'b1;
        u_far.link_reset = 1'b0;
      end else begin
        xbar_rst_n = 1'b1;
        u_far.link_reset = 1'b0;
        #(-offsets[i]);
        rst_core_n = 1'b1;
      end
      u_port.allow_jump = 1'b1;
      wait_progress(10, 20_000, $sformatf("paired reset %0d apart", offsets[i]));
      credit_audit($sformatf("paired reset %0d apart", offsets[i]));
    end
    traffic_off();
    drain(20_000, "resync drain");
  endtask

  // TEST MODE
  // test_mode high and scan_en low. Every domain runs on scan_clk, and the
  // resets reach the registers without their synchronizers.
  task automatic exchange(input int flits, input string what);
    longint commits = u_far.far_commits;
    longint new_flits = u_far.tx_new_flits;
    longint replays = u_far.tx_replayed;
    longint delivered = u_port.snk_flits;
    send(flits, flits);
    wait_delivered(20_000, what);
    drain(20_000, what);
    if (u_far.tx_new_flits - new_flits != flits || u_far.tx_replayed != replays
        || u_far.far_commits - commits != flits)
      fail($sformatf("%s: %0d flits sent on tp_tx, %0d replayed and %0d committed, expected %0d",
                     what, u_far.tx_new_flits - new_flits, u_far.tx_replayed - replays,
                     u_far.far_commits - commits, flits));
    if (u_port.snk_flits - delivered != flits)
      fail($sformatf("%s: %0d flits delivered on pcie_tx, expected %0d", what,
                     u_port.snk_flits - delivered, flits));
  endtask

  // Stopping the timer ends the wait after a core reset at once, which saves
  // 512 cycles before the first resync request.
  task automatic skip_reset_wait();
    reg_write(REG_REPLAY_TIMEOUT, 32'h0);
    reg_write(REG_REPLAY_TIMEOUT, 32'd200);
  endtask

  // The fabric drops its access when rst_apb_n asserts in the access phase.
  // The port rules then see that apb_pready stays low through the reset.
  task automatic apb_reset_in_access(input int hold_ns);
    bit [31:0] data;
    bit slverr;
    @(posedge clk_apb);
    #(drive_time);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    @(posedge clk_apb);
    #(drive_time);
    apb_penable = 1'b1;
    @(posedge clk_apb);
    #(drive_time);
    if (apb_pready === 1'b1)
      fail("ID read ended before rst_apb_n could meet it");
    rst_apb_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(hold_ns);
    @(posedge clk_apb);
    #(0.3);
    rst_apb_n = 1'b1;
    apb_access(1'b0, REG_ID, '0, '0, data, slverr, 1'b1);
    if (slverr || data != ID_VALUE)
      fail($sformatf("ID read just after rst_apb_n: %h, pslverr %b", data, slverr));
  endtask

  task automatic test_test_mode();
    longint ingress_lost;
    longint egress_lost;
    int waited = 0;
    start(1'b1);

    // Functional clock pins held low
    reg_check(REG_ID, ID_VALUE);
    skip_reset_wait();
    reg_check(REG_REPLAY_TIMEOUT, 32'd200);
    exchange(8, "clock pins low");
    check_clean_counters();
    reg_check(REG_STATUS, {12'd0, u_far.next_seq, 6'd0, 4'b1001}, '1, " (link idle)");
    if (tp_rate_gen4 !== 1'b1)
      fail($sformatf("tp_rate_gen4 %b in test mode with rate_sel high", tp_rate_gen4));

    // Functional clock pins running
    pins_running = 1'b1;
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0180);
    reg_check(REG_REPLAY_TIMEOUT, 32'h0000_0180);
    exchange(8, "clock pins running");
    check_lossless("test mode");

    // Each reset alone in mid-traffic, each with an access in the first cycle after it
    traffic_on();
    wait_progress(4, 20_000, "test mode traffic");
    ingress_lost = u_far.sb_lost;
    egress_lost = u_port.eg_lost;
    core_reset(30, 1'b1);
    skip_reset_wait();
    wait_progress(4, 20_000, "after rst_core_n in test mode");
    check_losses("rst_core_n in test mode", ingress_lost, egress_lost, 35, 18);

    do begin
      @(posedge clk_pcie);
      #(0.2);
      waited++;
    end while (!(u_port.snk_beat == 3 && pcie_tx_valid === 1'b1) && waited < 2_000);
    ingress_lost = u_far.sb_lost;
    egress_lost = u_port.eg_lost;
    pcie_reset(30, 1'b1);
    wait_progress(4, 20_000, "after rst_pcie_n in test mode");
    check_losses("rst_pcie_n in test mode", ingress_lost, egress_lost, 1, 2);

    ingress_lost = u_far.sb_lost;
    egress_lost = u_port.eg_lost;
    apb_reset_in_access(30);
    wait_progress(4, 20_000, "after rst_apb_n in test mode");
    check_losses("rst_apb_n in test mode", ingress_lost, egress_lost, 0, 0);

    credit_audit("test mode");
    traffic_off();
    drain(20_000, "test mode end");
  endtask

  // MAIN
  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (self_test() != 0)
      fail("reference model self test");
    note($sformatf("test %s", test));
    case (test)
      "workload":    test_workload(1'b1, "");
      "phase":       test_workload(1'b1, "phase_");
      "gen3":        test_workload(1'b0, "g3_");
      "nak_latency": test_nak_latency();
      "errors":      test_errors();
      "replay":      test_replay();
      "rate_switch": test_rate_switch();
      "resets":      test_resets();
      "apb":         test_apb();
      "backpressure": test_backpressure();
      "resync":      test_resync();
      "test_mode":   test_test_mode();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
