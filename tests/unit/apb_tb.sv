// Unit testbench of the APB slave with the core-domain registers and counters.
`timescale 1ps/1ps
module tb;

  // CLOCKS AND RESETS
  logic clk_apb  = 1'b0;
  logic clk_core = 1'b0;
  int   core_half = 500;
  logic rst_apb_n  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_sync_n;
  logic rst_core_sync_n;

  always #5000 clk_apb = ~clk_apb;

  initial begin
    #137;
    forever begin
      clk_core = ~clk_core;
      #(core_half);
    end
  end

  pta_reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .test_mode (1'b0),
    .rst_n_out (rst_apb_sync_n)
  );

  pta_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (rst_core_sync_n)
  );

  // DUT
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [3:0]  pstrb   = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [12:0] random_events = '0;
  logic [12:0] held_events   = '0;
  logic [12:0] event_on_access = '0;   // counters that count in every core access cycle
  logic [12:0] events;
  logic [31:0] status = 32'h0000_0001;
  logic [15:0] replay_timeout;
  logic        tx_hold;

  assign events = random_events | held_events | (event_on_access & {13{reg_valid}});

  pta_apb u_apb (
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_sync_n),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_pstrb   (pstrb),
    .apb_pprot   (3'b000),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .clk_core    (clk_core),
    .core_rst_n  (rst_core_sync_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  pta_counters u_counters (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_strb       (reg_strb),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .events         (events),
    .status         (status),
    .replay_timeout (replay_timeout),
    .tx_hold        (tx_hold)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("ERROR: %s at %0t", what, $time);
    errors++;
  endtask

  // REFERENCE MODEL
  logic [15:0] model_count [13];
  logic [15:0] model_timeout;
  logic        model_hold;
  logic [32:0] answers [$];         // {error, read data} of each core access
  bit          in_access = 1'b0;    // an APB access is under way
  bit          late_access = 1'b0;  // an access cut by an APB reset may still reach the core
  bit          effect = 1'b0;       // the current access reached the core and no core reset followed
  bit          reached = 1'b0;      // the current access reached the core
  int          core_reset_edges = 1000;   // clk_apb edges since the last core reset started
  int          core_accesses = 0;
  bit          cur_write;
  logic [11:0] cur_addr;
  logic [31:0] cur_wdata;
  logic [3:0]  cur_strb;

  function automatic logic [32:0] model_read(input logic [11:0] addr);
    int word = int'(addr[11:2]);
    case (word)
      0: return {1'b0, 32'h5054_4102};
      1: return {1'b0, 16'd0, model_timeout};
      2: return {1'b0, status};
      17: return {1'b0, 31'd0, model_hold};
      default:
        if (word >= 4 && word <= 16)
          return {1'b0, 16'd0, model_count[word - 4]};
        else
          return {1'b1, 32'd0};
    endcase
  endfunction

  bit effect_at_ready;   // effect when the slave decided the response
  bit reached_at_ready;
  int core_reset_edges_at_ready;

  always @(negedge rst_core_sync_n) begin
    effect = 1'b0;
    core_reset_edges = 0;
  end

  always @(posedge clk_apb)
    if (core_reset_edges < 1000)
      core_reset_edges++;

  always @(posedge pready) begin
    effect_at_ready = effect;
    reached_at_ready = reached;
    core_reset_edges_at_ready = core_reset_edges;
  end

  always @(posedge clk_core) begin
    if (rst_core_sync_n !== 1'b1) begin
      for (int i = 0; i < 13; i++)
        model_count[i] = '0;
      model_timeout = 16'h0200;
      model_hold = 1'b0;
    end else begin
      if (replay_timeout !== model_timeout)
        fail("replay_timeout output differs from the model");
      if (tx_hold !== model_hold)
        fail("tx_hold output differs from the model");
      if (reg_valid) begin
        core_accesses++;
        if (!in_access && !late_access)
          fail("core access with no APB access under way");
        late_access = 1'b0;
        if (in_access && (reg_write !== cur_write || reg_addr !== cur_addr || reg_strb !== cur_strb ||
                          (cur_write && reg_wdata !== cur_wdata)))
          fail("core access differs from the APB access");
        answers.push_back(model_read(reg_addr));
        reached = 1'b1;
        if (!model_read(reg_addr)[32])
          effect = 1'b1;
      end
      for (int i = 0; i < 13; i++) begin
        if (reg_valid && reg_write && reg_strb != 0 && int'(reg_addr[11:2]) == i + 4)
          model_count[i] = {15'd0, events[i]};
        else if (events[i] && model_count[i] != 16'hFFFF)
          model_count[i] = model_count[i] + 16'd1;
      end
      if (reg_valid && reg_write && reg_addr[11:2] == 10'd17 && reg_strb[0])
        model_hold = reg_wdata[0];
      if (reg_valid && reg_write && reg_addr[11:2] == 10'd1) begin
        if (reg_strb[0])
          model_timeout[7:0] = reg_wdata[7:0];
        if (reg_strb[1])
          model_timeout[15:8] = reg_wdata[15:8];
      end
    end
  end

  // Random events and status
  int event_percent = 5;
  bit status_random = 1'b1;

  always @(posedge clk_core) begin
    for (int i = 0; i < 13; i++)
      random_events[i] <= ($urandom_range(99) < event_percent);
    if (status_random && $urandom_range(63) == 0)
      status <= $urandom;
  end

  // APB MASTER
  logic [31:0] last_rdata;
  bit          last_error;
  int          last_cycles;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, input int abort_after = 0);
    logic [32:0] answer;
    bit          aborted = 1'b0;
    cur_write = write;
    cur_addr  = addr;
    cur_wdata = wdata;
    cur_strb  = strb;
    answers.delete();
    effect = 1'b0;
    reached = 1'b0;
    @(posedge clk_apb);
    #1;
    in_access = 1'b1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    pstrb   = strb;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    last_cycles = 0;
    forever begin
      @(posedge clk_apb);
      last_cycles++;
      if (pready === 1'b1)
        break;
      if (abort_after != 0 && last_cycles == abort_after) begin
        aborted = 1'b1;
        break;
      end
      if (last_cycles > 300) begin
        fail("APB access never ended");
        break;
      end
    end
    last_rdata = prdata;
    last_error = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = 12'($urandom);
    pwdata  = $urandom;
    pstrb   = 4'($urandom);
    pwrite  = 1'($urandom);
    in_access = 1'b0;
    if (aborted) begin
      late_access = 1'b1;
      return;
    end

    // One core access for every access that ends without error, none that survives otherwise.
    // The APB side sees a core reset at the third clk_apb edge after it starts, so an
    // access that the core served before the reset may still end without error at the
    // first two.
    if (last_error && effect_at_ready)
      fail($sformatf("access to %03h ended with an error but reached the registers", addr));
    if (last_error && last_rdata !== 32'd0)
      fail("access ended with an error but read data is not zero");
    if (!last_error) begin
      if (!reached_at_ready || answers.size() == 0) begin
        fail($sformatf("access to %03h ended without error but never reached the core", addr));
      end else begin
        answer = answers[answers.size() - 1];
        if (answer[32])
          fail($sformatf("unmapped address %03h ended without error", addr));
        else if (!effect_at_ready && core_reset_edges_at_ready > 2)
          fail($sformatf("access to %03h ended without error %0d clk_apb edges after a core reset started",
                         addr, core_reset_edges_at_ready));
        if (!write && last_rdata !== answer[31:0])
          fail($sformatf("read of %03h gave %08h, expected %08h", addr, last_rdata, answer[31:0]));
      end
    end else if (answers.size() != 0 && answers[answers.size() - 1][32] !== 1'b1 && rst_core_sync_n === 1'b1 && effect_at_ready) begin
      fail("mapped address ended with an error");
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value);
    apb_access(1'b0, addr, 32'd0, 4'd0);
    if (last_error || last_rdata !== value)
      fail($sformatf("read of %03h gave %08h (error %b), expected %08h", addr, last_rdata, last_error, value));
  endtask

  function automatic logic [11:0] random_address();
    case ($urandom_range(9))
      0: return 12'h000;
      1: return 12'h004;
      2: return 12'h008;
      3: return 12'h00C;
      4: return $urandom_range(1) ? 12'h044 : 12'h048;
      5: return 12'($urandom) & 12'hFFC;
      default: return 12'h010 + 12'(4 * $urandom_range(12)) + 12'($urandom_range(3));
    endcase
  endfunction

  task automatic random_accesses(int count);
    for (int i = 0; i < count; i++)
      apb_access(1'($urandom), random_address(), $urandom, 4'($urandom));
  endtask

  // Write cut by an APB reset offset ps after the edge that raises the request. The
  // master is reset with the slave, so it drops psel at once and drives other values:
  // pwdata zero (variant 0), pstrb 0001 (variant 1), or the address of CONTROL with
  // pwdata all ones (variant 2).
  task automatic cut_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                           input int offset, input int variant);
    cur_write = 1'b1;
    cur_addr  = addr;
    cur_wdata = wdata;
    cur_strb  = strb;
    @(posedge clk_apb);
    #1;
    in_access = 1'b1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = addr;
    pwdata  = wdata;
    pstrb   = strb;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    @(posedge clk_apb);
    #1;
    if (u_apb.request !== 1'b1)
      fail("cut write raised no request");
    #(offset - 1);
    rst_apb_n   = 1'b0;
    in_access   = 1'b0;
    late_access = 1'b1;
    psel    = 1'b0;
    penable = 1'b0;
    case (variant)
      0: pwdata = 32'd0;
      1: pstrb = 4'b0001;
      default: begin
        paddr  = 12'h044;
        pwdata = 32'hFFFF_FFFF;
      end
    endcase
    repeat (3) @(posedge clk_apb);
    #1;
    rst_apb_n = 1'b1;
    @(posedge rst_apb_sync_n);
  endtask

  int access_cycles;
  logic [31:0] prdata_before;
  logic [15:0] kept;
  logic [15:0] written;

  // TESTS
  initial begin
    #20000;
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;
    #30000;

    // Reset values and fixed registers
    read_expect(12'h000, 32'h5054_4102);
    access_cycles = last_cycles;
    read_expect(12'h004, 32'h0000_0200);
    status_random = 1'b0;
    #20000;
    status = 32'h000A_5001;
    read_expect(12'h008, 32'h000A_5001);
    status_random = 1'b1;
    for (int i = 0; i < 13; i++)
      apb_access(1'b0, 12'h010 + 12'(4 * i), 32'd0, 4'd0);

    // Replay timeout by byte strobes, writes to read-only registers ignored
    apb_access(1'b1, 12'h004, 32'hFFFF_1234, 4'b1111);
    read_expect(12'h004, 32'h0000_1234);
    apb_access(1'b1, 12'h004, 32'hFFFF_FFAB, 4'b0001);
    read_expect(12'h004, 32'h0000_12AB);
    apb_access(1'b1, 12'h004, 32'h0000_5555, 4'b0000);
    read_expect(12'h004, 32'h0000_12AB);
    apb_access(1'b1, 12'h000, 32'h0, 4'b1111);
    if (last_error)
      fail("write to ID ended with an error");
    read_expect(12'h000, 32'h5054_4102);

    // CONTROL: bit 0 by strobe 0, other bits read zero
    read_expect(12'h044, 32'h0000_0000);
    apb_access(1'b1, 12'h044, 32'hFFFF_FFFF, 4'b1110);
    read_expect(12'h044, 32'h0000_0000);
    apb_access(1'b1, 12'h044, 32'hFFFF_FFFF, 4'b0001);
    read_expect(12'h044, 32'h0000_0001);
    apb_access(1'b1, 12'h044, 32'h0000_0000, 4'b1111);
    read_expect(12'h044, 32'h0000_0000);
    apb_access(1'b1, 12'h044, 32'h0000_0001, 4'b1111);
    read_expect(12'h044, 32'h0000_0001);

    // Unmapped addresses
    apb_access(1'b0, 12'h00C, 32'd0, 4'd0);
    if (!last_error) fail("no error for 0x00C");
    apb_access(1'b1, 12'h048, 32'hFFFF_FFFF, 4'b1111);
    if (!last_error) fail("no error for 0x048");
    apb_access(1'b1, 12'h444, 32'hFFFF_FFFF, 4'b1111);
    if (!last_error) fail("no error for 0x444");
    apb_access(1'b0, 12'hFFC, 32'd0, 4'd0);
    if (!last_error) fail("no error for 0xFFC");

    // Random traffic with events
    random_accesses(300);

    // Clear and event in one cycle leaves 1, read in the cycle of an event gives the value before
    event_percent = 0;
    #20000;
    for (int i = 0; i < 13; i++) begin
      event_on_access = 13'd1 << i;
      apb_access(1'b1, 12'h010 + 12'(4 * i), 32'd0, 4'b0100);
      apb_access(1'b0, 12'h010 + 12'(4 * i), 32'd0, 4'd0);
      if (last_rdata !== 32'd1)
        fail($sformatf("counter %0d reads %0d after a clear with an event", i, last_rdata));
    end
    event_on_access = '0;
    apb_access(1'b1, 12'h020, 32'd0, 4'b0000);
    read_expect(12'h020, 32'd2);

    // Saturation
    held_events[5] = 1'b1;
    #70000000;
    held_events[5] = 1'b0;
    read_expect(12'h024, 32'h0000_FFFF);
    apb_access(1'b1, 12'h024, 32'd0, 4'b1000);
    read_expect(12'h024, 32'd0);
    event_percent = 5;

    // Gen3 core clock
    core_half = 1000;
    random_accesses(100);
    core_half = 500;

    // Accesses while the core is in reset
    rst_core_n = 1'b0;
    #30000;
    apb_access(1'b1, 12'h004, 32'h0000_7777, 4'b1111);
    if (!last_error) fail("write during core reset ended without error");
    apb_access(1'b0, 12'h000, 32'd0, 4'd0);
    if (!last_error || last_rdata !== 0) fail("read during core reset did not end with an error and zero");
    rst_core_n = 1'b1;
    #100000;
    read_expect(12'h004, 32'h0000_0200);

    // Core resets of every length at every point of a write
    for (int trial = 0; trial < 120; trial++) begin
      automatic int length = (trial % 3 == 0) ? 500 + $urandom_range(3000) : 2000 + $urandom_range(40000);
      automatic int delay  = $urandom_range(60000);
      fork
        apb_access(1'b1, 12'h004, 32'($urandom_range(65535)), 4'b0011);
        begin
          #(delay);
          rst_core_n = 1'b0;
          #(length);
          rst_core_n = 1'b1;
        end
      join
      // Access in the first APB cycle after the release
      if (trial % 2 == 0)
        apb_access(1'b0, 12'h004, 32'd0, 4'd0);
      #($urandom_range(50000));
    end

    // APB resets in mid-access, then an access in the first cycle after the release
    for (int trial = 0; trial < 40; trial++) begin
      fork
        apb_access(1'b0, 12'h000, 32'd0, 4'd0, 1 + $urandom_range(3));
        begin
          @(posedge clk_apb);
          @(posedge clk_apb);
          repeat ($urandom_range(3)) @(posedge clk_apb);
          #($urandom_range(9000));
          rst_apb_n = 1'b0;
        end
      join
      #($urandom_range(20000));
      rst_apb_n = 1'b1;
      @(posedge rst_apb_sync_n);
      apb_access(1'b0, 12'h004, 32'd0, 4'd0);
      if (last_error) fail("access after an APB reset ended with an error");
      random_accesses(2);
    end

    // Writes cut by an APB reset, swept over two core periods after the edge that
    // raises the request. REPLAY_TIMEOUT must keep the old value or take the new one,
    // and CONTROL must not change.
    for (int gen3 = 0; gen3 < 2; gen3++) begin
      core_half = gen3 ? 1000 : 500;
      for (int offset = 100; offset < 4 * core_half; offset += 250) begin
        for (int variant = 0; variant < 3; variant++) begin
          kept    = (variant == 1) ? 16'hF69C : 16'h0384;
          written = (variant == 1) ? 16'h331E : 16'hAB9F;
          apb_access(1'b1, 12'h004, {16'd0, kept}, 4'b0011);
          apb_access(1'b1, 12'h044, 32'd0, 4'b1111);
          cut_write(12'h004, {16'h5A5A, written}, 4'b0011, offset, variant);
          apb_access(1'b0, 12'h004, 32'd0, 4'd0);
          if (last_error || (last_rdata !== {16'd0, kept} && last_rdata !== {16'd0, written}))
            fail($sformatf("write of %04h over %04h cut %0d ps after the request (variant %0d) left %08h",
                           written, kept, offset, variant, last_rdata));
          read_expect(12'h044, 32'd0);
        end
      end
    end
    core_half = 500;

    // Core reset just before a clk_apb edge, with a request waiting for the
    // acknowledge or with the access phase first seen at that edge. No answer flop
    // may take the fall of the core-active flag at that edge, so request, pready,
    // pslverr and prdata must show what they would without the reset.
    for (int trial = 0; trial < 4; trial++) begin
      automatic bit waiting = trial[0];
      automatic int lead = trial[1] ? 20 : 300;
      read_expect(12'h000, 32'h5054_4102);
      prdata_before = prdata;
      fork
        apb_access(1'b0, 12'h008, 32'd0, 4'd0);
        begin
          if (waiting) begin
            @(posedge u_apb.request);
            #(10000 - lead);
          end else begin
            @(posedge penable);
            #(10000 - 1 - lead);
          end
          rst_core_n = 1'b0;
          #(lead + 1);
          if (u_apb.request !== 1'b1 || pready !== 1'b0 || pslverr !== 1'b0 || prdata !== prdata_before)
            fail($sformatf("core reset %0d ps before an edge (%s) reached the answer at that edge: %s",
                           lead, waiting ? "request waiting" : "access phase",
                           $sformatf("request %b, pready %b, pslverr %b, prdata %08h",
                                     u_apb.request, pready, pslverr, prdata)));
          #20000;
          rst_core_n = 1'b1;
        end
      join
      if (!last_error)
        fail("access cut by a core reset ended without error");
      #100000;
    end

    // Access phase first seen at the second clk_apb edge after a core reset of 8 ns
    // starts. The APB side still raises the request, which reaches the core after the
    // release. The core must not serve it, because the APB side answers with an error.
    for (int trial = 0; trial < 4; trial++) begin
      automatic int lead = 10000 + 50 + 400 * trial;
      fork
        apb_access(1'b1, 12'h004, 32'h0000_4321, 4'b1111);
        begin
          @(posedge psel);
          #(20000 - 1 - lead);
          rst_core_n = 1'b0;
          #8000;
          rst_core_n = 1'b1;
        end
      join
      if (!last_error)
        fail("write that started in a core reset ended without error");
      #100000;
      read_expect(12'h004, 32'h0000_0200);
    end

    // Second core reset of 2 ns, starting just before the core-active flag rises after a
    // first one. The flag is then high at one clk_apb edge only, and an access phase seen
    // at that edge must end with an error and change nothing.
    for (int trial = 0; trial < 2; trial++) begin
      rst_core_n = 1'b0;
      #20000;
      rst_core_n = 1'b1;
      @(posedge rst_core_sync_n);
      repeat (2) @(posedge clk_apb);
      #2;
      fork
        apb_access(1'b1, 12'h004, 32'h0000_1357, 4'b1111);
        begin
          @(posedge clk_apb);
          #(200 + 4000 * trial);
          rst_core_n = 1'b0;
          #2000;
          rst_core_n = 1'b1;
        end
      join
      if (!last_error)
        fail("write at the edge of a short core-active pulse ended without error");
      #100000;
      read_expect(12'h004, 32'h0000_0200);
    end

    // Read answered at the last clk_apb edge before the APB side sees a core reset,
    // then a read in the reset. The second read must end with an error and zero, not
    // with the data of the first.
    for (int trial = 0; trial < 2; trial++) begin
      fork
        apb_access(1'b0, trial ? 12'h004 : 12'h000, 32'd0, 4'd0);
        begin
          @(posedge u_apb.acknowledge);
          @(posedge clk_apb);
          #1000;
          rst_core_n = 1'b0;
        end
      join
      apb_access(1'b0, 12'h000, 32'd0, 4'd0);
      if (!last_error || last_rdata !== 32'd0)
        fail($sformatf("read in a core reset after an answer gave %08h (error %b)", last_rdata, last_error));
      rst_core_n = 1'b1;
      #100000;
    end
    read_expect(12'h000, 32'h5054_4102);

    random_accesses(100);

    $display("FIGURE apb_core_accesses %0d", core_accesses);
    $display("FIGURE apb_access_phase_cycles %0d", access_cycles);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $fatal(1, "0 passed, 1 failed");
    $finish;
  end

endmodule
