// Router switch port: flit source into pcie_rx and checking sink of pcie_tx.
module pta_tb_switch_port
  import pta_ref_pkg::*;
  import pta_tb_pkg::*;
(
  input  logic         clk_pcie,
  input  logic         rst_pcie_n,
  input  logic         rst_core_n,
  output logic         pcie_rx_valid,
  output logic         pcie_rx_sof,
  output logic [255:0] pcie_rx_data,
  input  logic         pcie_rx_ready,
  input  logic         pcie_tx_valid,
  input  logic         pcie_tx_sof,
  input  logic [255:0] pcie_tx_data,
  output logic         pcie_tx_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // CONTROLS SET BY THE TESTS
  bit       checks_on      = 1'b0;
  int       src_limit      = 0;       // ingress flits the source may send
  int       src_gap_pct    = 0;
  bit [9:0] src_seq        = 10'd0;   // number of the next flit
  bit [9:0] jump_to[int];             // flit index that takes a new number
  bit       bad_at[int];              // flit index sent with a broken CRC
  int       cut_at[int];              // flit index cut short by an early sof
  int       ready_pct      = 100;
  bit       ready_hold     = 1'b0;
  bit       allow_jump     = 1'b0;    // next pcie_tx flit may skip forward

  // SOURCE
  longint   pcycle         = 0;
  flit_t    src_flit       = '0;
  int       src_index      = 0;
  int       src_beat       = 0;
  bit       src_active     = 1'b0;
  bit       src_valid      = 1'b0;
  bit       ready_seen     = 1'b0;
  bit       pcie_up_edge   = 1'b0;    // rst_pcie_n at the last edge
  longint   src_flits      = 0;
  longint   src_restarts   = 0;
  longint   src_cuts       = 0;
  longint   src_stalls     = 0;       // cycles with a beat offered and pcie_rx_ready low
  int       pcie_reset_cycles = 0;
  int       core_reset_cycles = 0;

  // SINK
  flit_t    snk_flit       = '0;
  int       snk_beat       = 0;
  bit       snk_ready      = 1'b0;
  bit       pend_valid     = 1'b0;
  bit       pend_sof       = 1'b0;
  beat_t    pend_data      = '0;
  realtime  snk_time       = 0.0;
  realtime  pend_time      = 0.0;
  longint   snk_flits      = 0;
  int       eg_next        = 0;
  bit       eg_jump_ok     = 1'b0;
  bit       eg_back_ok     = 1'b0;
  bit       zero_ok        = 1'b0;
  longint   eg_lost        = 0;
  longint   eg_repeated    = 0;
  longint   eg_cut         = 0;
  realtime  flit_time[$];

  // CLOCK LOOP
  // Inputs are driven at the drive time and outputs read at the sample time
  // of each cycle. What is read only counts at the next edge, so the two
  // times can differ, as the PCIe budgets need on a timed netlist.
  real drive_time  = drive_delay();
  real sample_time = sample_delay();

  initial begin
    pcie_rx_valid = 1'b0;
    pcie_rx_sof   = 1'b0;
    pcie_rx_data  = '0;
    pcie_tx_ready = 1'b0;
    forever begin
      @(posedge clk_pcie);
      pcie_up_edge = rst_pcie_n;
      #(drive_time);
      pcycle++;
      source_step();
      sink_step();
      if (sample_time > drive_time)
        #(sample_time - drive_time);
      source_sample();
      sink_sample();
    end
  end

  // SOURCE
  // A beat presented in the last cycle moved at this edge when ready was high
  // and the port was out of reset. A flit cut by rst_pcie_n is sent again from
  // its first beat, as the switch port would.
  task automatic source_step();
    bit [9:0] seq;

    if (src_valid && !ready_seen)
      src_stalls++;
    if (src_valid && ready_seen && pcie_up_edge) begin
      src_beat++;
      if (src_beat == 8) begin
        src_active = 1'b0;
        src_flits++;
      end else if (cut_at.exists(src_index - 1) && src_beat == cut_at[src_index - 1]) begin
        cut_at.delete(src_index - 1);
        src_beat = 0;
        src_cuts++;
      end
    end

    if (!rst_pcie_n) begin
      pcie_reset_cycles++;
      if (src_active && src_beat > 0) begin
        src_beat = 0;
        src_restarts++;
      end
    end else begin
      pcie_reset_cycles = 0;
    end
    if (!rst_core_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end

    if (!src_active && src_index < src_limit) begin
      seq = jump_to.exists(src_index) ? jump_to[src_index] : src_seq;
      src_flit = make_flit(INGRESS_STREAM, src_index, seq);
      if (bad_at.exists(src_index))
        src_flit = corrupt_flit(src_flit);
      ingress_log[src_index] = src_flit;
      ingress_seq[src_index] = seq;
      ingress_bad[src_index] = bad_at.exists(src_index);
      src_seq = seq_add(seq, 1);
      src_active = 1'b1;
      src_beat = 0;
      src_index++;
    end

    src_valid = src_active && rst_pcie_n && !(src_gap_pct > 0 && $urandom_range(99, 0) < src_gap_pct);
    pcie_rx_valid = src_valid;
    if (src_valid) begin
      pcie_rx_sof = src_beat == 0;
      pcie_rx_data = beat_of(src_flit, src_beat);
    end else begin
      pcie_rx_sof = $urandom_range(1, 0);
      pcie_rx_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  task automatic source_sample();
    if (checks_on && pcie_reset_cycles > 1 && pcie_rx_ready !== 1'b0)
      fail($sformatf("pcie_rx_ready high %0d cycles into rst_pcie_n", pcie_reset_cycles));
    if (checks_on && core_reset_cycles > 4 && pcie_rx_ready !== 1'b0)
      fail($sformatf("pcie_rx_ready high %0d cycles into rst_core_n", core_reset_cycles));
    ready_seen = pcie_rx_ready;
  endtask

  // SINK
  task automatic sink_step();
    if (pend_valid && pcie_up_edge)
      take_beat(pend_data, pend_sof, pend_time);
    pend_valid = 1'b0;

    if (!rst_pcie_n) begin
      snk_beat = 0;
      eg_jump_ok = 1'b1;
      snk_ready = 1'b0;
      pcie_tx_ready = 1'b0;
      return;
    end
    if (!rst_core_n) begin
      eg_jump_ok = 1'b1;
      eg_back_ok = 1'b1;
      zero_ok = 1'b1;
    end
    if (allow_jump) begin
      eg_jump_ok = 1'b1;
      eg_back_ok = 1'b1;
      allow_jump = 1'b0;
    end

    snk_ready = !ready_hold && (ready_pct >= 100 || $urandom_range(99, 0) < ready_pct);
    pcie_tx_ready = snk_ready;
  endtask

  // A beat offered now moves at the next edge if snk_ready was driven high
  task automatic sink_sample();
    if (pcie_reset_cycles > 0) begin
      if (checks_on && pcie_reset_cycles > 1 && pcie_tx_valid !== 1'b0)
        fail($sformatf("pcie_tx_valid high %0d cycles into rst_pcie_n", pcie_reset_cycles));
      return;
    end
    if (checks_on && pcie_tx_valid !== 1'b1 && pcie_tx_data !== '0)
      fail("pcie_tx_data not zero while pcie_tx_valid is low");
    if (pcie_tx_valid === 1'b1 && snk_ready) begin
      pend_valid = 1'b1;
      pend_sof = pcie_tx_sof;
      pend_data = pcie_tx_data;
      pend_time = $realtime;
    end
  endtask

  task automatic take_beat(beat_t data, bit sof, realtime when);
    if (snk_beat == 0 && !sof)
      fail("pcie_tx flit starts without sof");
    if (snk_beat != 0 && sof) begin
      fail($sformatf("pcie_tx sof after %0d beats of a flit", snk_beat));
      snk_beat = 0;
    end
    if (snk_beat == 0)
      snk_time = when;
    snk_flit[256*snk_beat +: 256] = data;
    snk_beat++;
    if (snk_beat == 8) begin
      snk_beat = 0;
      deliver(snk_flit);
    end
  endtask

  // A flit cut by a core reset is completed with zero beats
  function automatic bit zero_completed(flit_t seen, flit_t sent);
    for (int k = 1; k < 8; k++) begin
      bit match = 1'b1;
      for (int b = 0; b < 8; b++)
        if (beat_of(seen, b) != (b < k ? beat_of(sent, b) : beat_t'(0)))
          match = 1'b0;
      if (match)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic deliver(flit_t flit);
    int index = flit_index(flit);

    if (flit[2047:2000] != '0)
      fail($sformatf("pcie_tx flit %0d: bytes 250 to 255 not zero", index));
    if (flit_stream(flit) != EGRESS_STREAM || !egress_log.exists(index)) begin
      fail("pcie_tx flit is no flit the far end sent");
      return;
    end
    if (flit != egress_log[index]) begin
      if (zero_ok && zero_completed(flit, egress_log[index])) begin
        eg_cut++;
        note($sformatf("pcie_tx flit %0d cut by the core reset and completed with zeros", index));
      end else begin
        fail($sformatf("pcie_tx flit %0d differs from the flit the far end sent", index));
      end
      return;
    end

    if (index != eg_next) begin
      if (index > eg_next && eg_jump_ok) begin
        eg_lost += index - eg_next;
        note($sformatf("pcie_tx flits %0d to %0d lost across a reset", eg_next, index - 1));
      end else if (index < eg_next && eg_back_ok && eg_next - index <= 64) begin
        eg_repeated += eg_next - index;
        note($sformatf("pcie_tx flits %0d to %0d repeated across a core reset", index, eg_next - 1));
      end else begin
        fail($sformatf("pcie_tx delivered flit %0d, expected %0d", index, eg_next));
      end
    end
    eg_next = index + 1;
    eg_jump_ok = 1'b0;
    eg_back_ok = 1'b0;
    zero_ok = 1'b0;
    snk_flits++;
    flit_time.push_back(snk_time);
  endtask

endmodule
