// Four-state check that no control output of the netlist is unknown after each domain's reset.
module netsim_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SETTLE = 100.0;   // 10 clk_apb cycles, 100 core cycles
  localparam realtime WINDOW = 600.0;

  // CLOCKS
  logic clk_g4   = 1'b0;
  logic clk_g3   = 1'b0;
  logic clk_pcie = 1'b0;
  logic clk_apb  = 1'b0;

  initial begin
    fork
      forever #0.5 clk_g4 = ~clk_g4;
      begin
        #0.13;
        forever #1.0 clk_g3 = ~clk_g3;
      end
      begin
        #0.21;
        forever #0.5 clk_pcie = ~clk_pcie;
      end
      begin
        #0.29;
        forever #5.0 clk_apb = ~clk_apb;
      end
    join_none
  end

  // PINS
  // Every input is driven from time zero and the design starts unknown.
  logic        rst_core_n  = 1'b0;
  logic        rst_pcie_n  = 1'b0;
  logic        rst_apb_n   = 1'b0;
  logic        rate_sel    = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;

  wire  [9:0]  scan_out;
  wire         pcie_rx_ready;
  wire         pcie_tx_valid;
  wire         pcie_tx_sof;
  wire         tp_tx_valid;
  wire         tp_tx_sop;
  wire         tp_rx_credit;
  wire         tp_rate_gen4;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  pta dut (
    .clk_g4        (clk_g4),
    .clk_g3        (clk_g3),
    .clk_pcie      (clk_pcie),
    .clk_apb       (clk_apb),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_pcie_n    (rst_pcie_n),
    .rst_apb_n     (rst_apb_n),
    .rate_sel      (rate_sel),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .pcie_rx_valid (1'b0),
    .pcie_rx_ready (pcie_rx_ready),
    .pcie_rx_sof   (1'b0),
    .pcie_rx_data  ('0),
    .pcie_tx_valid (pcie_tx_valid),
    .pcie_tx_ready (1'b1),
    .pcie_tx_sof   (pcie_tx_sof),
    .pcie_tx_data  (),
    .tp_tx_valid   (tp_tx_valid),
    .tp_tx_sop     (tp_tx_sop),
    .tp_tx_data    (),
    .tp_tx_credit  (1'b0),
    .tp_rx_valid   (1'b0),
    .tp_rx_sop     (1'b0),
    .tp_rx_data    ('0),
    .tp_rx_credit  (tp_rx_credit),
    .tp_rate_gen4  (tp_rate_gen4),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (3'b000),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // OUTPUTS UNDER CHECK
  localparam int OUTPUTS = 20;
  localparam string NAMES [OUTPUTS] = '{
    "pcie_rx_ready", "pcie_tx_valid", "pcie_tx_sof", "tp_tx_valid", "tp_tx_sop", "tp_rx_credit",
    "tp_rate_gen4", "apb_pready", "apb_pslverr", "scan_out[0]", "scan_out[1]", "scan_out[2]",
    "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]",
    "scan_out[9]", "apb_prdata at pready"};

  wire [OUTPUTS-2:0] watched = {scan_out, apb_pslverr, apb_pready, tp_rate_gen4, tp_rx_credit, tp_tx_sop,
                                tp_tx_valid, pcie_tx_sof, pcie_tx_valid, pcie_rx_ready};

  // SAMPLER
  // Every 100 ps while checking is on. Checking stops while any reset is
  // held and for SETTLE after its release. During SETTLE the last unknown
  // sample of each output is kept, to show how soon the outputs settle.
  bit      checking = 1'b0;
  bit      settling = 1'b0;
  realtime released = 0.0;
  longint  samples = 0;
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime settle_time [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      settle_time[i] = 0.0;
    end
    forever begin
      #0.1;
      if (checking)
        samples++;
      for (int i = 0; i < OUTPUTS - 1; i++) begin
        if (checking && $isunknown(watched[i]))
          note_unknown(i);
        if (settling && $isunknown(watched[i]) && $realtime - released > settle_time[i])
          settle_time[i] = $realtime - released;
      end
    end
  end

  function automatic void note_unknown(int index);
    if (unknown[index] == 0) begin
      first_unknown[index] = $realtime;
      $display("%s unknown at %t", NAMES[index], $realtime);
    end
    unknown[index]++;
  endfunction

  // APB MASTER
  int accesses = 0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    for (int waited = 0; waited < 64; waited++) begin
      @(posedge clk_apb);
      if (checking && $isunknown(apb_pready))
        break;
      if (apb_pready === 1'b1) begin
        if (checking && !write && $isunknown(apb_prdata))
          note_unknown(OUTPUTS - 1);
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    accesses++;
  endtask

  // One window of checking with a read, a write and a read back
  task automatic window();
    released = $realtime;
    settling = 1'b1;
    #(SETTLE);
    settling = 1'b0;
    checking = 1'b1;
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h004, 32'h0000_0300);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b0, 12'h008, 32'h0);
    #(WINDOW);
    checking = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 10);
    #100;
    rst_core_n = 1'b1;
    rst_pcie_n = 1'b1;
    rst_apb_n = 1'b1;
    $display("all resets released at %t", $realtime);
    window();

    rst_core_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    $display("rst_core_n alone released at %t", $realtime);
    window();

    rst_pcie_n = 1'b0;
    #50;
    rst_pcie_n = 1'b1;
    $display("rst_pcie_n alone released at %t", $realtime);
    window();

    rst_apb_n = 1'b0;
    #50;
    rst_apb_n = 1'b1;
    $display("rst_apb_n alone released at %t", $realtime);
    window();

    // Gen3 after reset runs the rate change before the first strobe
    rate_sel = 1'b0;
    rst_core_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    $display("rst_core_n alone with rate_sel low released at %t", $realtime);
    window();

    finish_run();
  end

  task automatic finish_run();
    int failures = 0;
    realtime worst = 0.0;
    for (int i = 0; i < OUTPUTS - 1; i++) begin
      if (settle_time[i] > 0.0)
        $display("SETTLED %s %0.1f ns after a release", NAMES[i], settle_time[i]);
      worst = settle_time[i] > worst ? settle_time[i] : worst;
    end
    $display("SETTLE_WORST %0.1f ns of %0.1f ns allowed", worst, SETTLE);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("UNKNOWN %s in %0d samples, first at %t", NAMES[i], unknown[i], first_unknown[i]);
        failures++;
      end
    end
    $display("SAMPLES %0d of %0d outputs, %0d APB accesses, tp_rate_gen4 %b", samples, OUTPUTS - 1,
             accesses, tp_rate_gen4);
    if (failures == 0 && samples > 0 && accesses == 20 && tp_rate_gen4 === 1'b0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d outputs unknown", failures);
    $finish;
  endtask

endmodule
