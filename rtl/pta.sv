// PCIe tunnel adapter top level, wiring the units, clocks and resets.
module pta (
  input  logic         clk_g4,
  input  logic         clk_g3,
  input  logic         clk_pcie,
  input  logic         clk_apb,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_pcie_n,
  input  logic         rst_apb_n,
  input  logic         rate_sel,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         pcie_rx_valid,
  output logic         pcie_rx_ready,
  input  logic         pcie_rx_sof,
  input  logic [255:0] pcie_rx_data,
  output logic         pcie_tx_valid,
  input  logic         pcie_tx_ready,
  output logic         pcie_tx_sof,
  output logic [255:0] pcie_tx_data,
  output logic         tp_tx_valid,
  output logic         tp_tx_sop,
  output logic [255:0] tp_tx_data,
  input  logic         tp_tx_credit,
  input  logic         tp_rx_valid,
  input  logic         tp_rx_sop,
  input  logic [255:0] tp_rx_data,
  output logic         tp_rx_credit,
  output logic         tp_rate_gen4,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int FIFO_DEPTH = 7;

  // Scan chains are stitched in the layout, so the ports only hold their places here
  assign scan_out = '0;

  // CLOCKS
  logic clk_core;
  logic clk_pcie_tree;
  logic clk_apb_tree;
  logic sel_gen4;

  pta_rate_mux u_rate_mux (
    .clk_g4    (clk_g4),
    .clk_g3    (clk_g3),
    .scan_clk  (scan_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .sel_gen4  (sel_gen4),
    .clk_core  (clk_core)
  );

  pta_clk_test_mux u_pcie_clk_mux (
    .clk_func  (clk_pcie),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_pcie_tree)
  );

  pta_clk_test_mux u_apb_clk_mux (
    .clk_func  (clk_apb),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_apb_tree)
  );

  // RESETS
  logic rst_core_sync_n;
  logic rst_pcie_sync_n;
  logic rst_apb_sync_n;
  logic fifo_core_rst_n;
  logic fifo_pcie_rst_n;
  logic fifo_rst_n;

  // Either domain's reset flushes both crossing FIFOs
  assign fifo_rst_n = rst_core_n & rst_pcie_n;

  pta_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_sync_n)
  );

  pta_reset_sync u_pcie_reset_sync (
    .clk       (clk_pcie_tree),
    .rst_n_in  (rst_pcie_n),
    .test_mode (test_mode),
    .rst_n_out (rst_pcie_sync_n)
  );

  pta_reset_sync u_apb_reset_sync (
    .clk       (clk_apb_tree),
    .rst_n_in  (rst_apb_n),
    .test_mode (test_mode),
    .rst_n_out (rst_apb_sync_n)
  );

  pta_reset_sync u_fifo_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_core_rst_n)
  );

  pta_reset_sync u_fifo_pcie_reset_sync (
    .clk       (clk_pcie_tree),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_pcie_rst_n)
  );

  // RATE CONTROL
  logic rate_gen4;
  logic strobe_enable;
  logic input_enable;
  logic switching;
  logic switch_done;
  logic tx_idle;

  pta_rate_ctrl u_rate_ctrl (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .rate_sel      (rate_sel),
    .tx_idle       (tx_idle),
    .sel_gen4      (sel_gen4),
    .rate_gen4     (rate_gen4),
    .strobe_enable (strobe_enable),
    .input_enable  (input_enable),
    .switching     (switching),
    .switch_done   (switch_done)
  );

  assign tp_rate_gen4 = rate_gen4;

  // INGRESS
  logic         ingress_fifo_valid;
  logic         ingress_fifo_ready;
  logic [256:0] ingress_fifo_data;
  logic         flit_valid;
  logic         flit_resync;
  logic [9:0]   flit_seq;
  logic         flit_take;
  logic         flit_error;
  logic [255:0] flit_data;
  logic         ingress_crc_err;
  logic         ingress_seq_disc;
  logic         ingress_cut;

  pta_cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (257)
  ) u_ingress_fifo (
    .wr_clk   (clk_pcie_tree),
    .wr_rst_n (fifo_pcie_rst_n),
    .wr_valid (pcie_rx_valid),
    .wr_ready (pcie_rx_ready),
    .wr_data  ({pcie_rx_sof, pcie_rx_data}),
    .rd_clk   (clk_core),
    .rd_rst_n (fifo_core_rst_n),
    .rd_valid (ingress_fifo_valid),
    .rd_ready (ingress_fifo_ready),
    .rd_data  (ingress_fifo_data),
    .test_enable (scan_en)
  );

  pta_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .fifo_valid     (ingress_fifo_valid),
    .fifo_ready     (ingress_fifo_ready),
    .fifo_data      (ingress_fifo_data),
    .flit_valid     (flit_valid),
    .flit_resync    (flit_resync),
    .flit_seq       (flit_seq),
    .flit_take      (flit_take),
    .flit_error     (flit_error),
    .flit_data      (flit_data),
    .event_crc_err  (ingress_crc_err),
    .event_seq_disc (ingress_seq_disc),
    .event_cut      (ingress_cut)
  );

  // REPLAY AND TRANSMIT
  logic         replay_read;
  logic         replay_write;
  logic [4:0]   replay_slot;
  logic [2:0]   replay_beat;
  logic [255:0] replay_data;
  logic         kind_write;
  logic [4:0]   kind_write_slot;
  logic         kind_write_error;
  logic [4:0]   kind_read_slot;
  logic         kind_read_error;
  logic [15:0]  replay_timeout;
  logic         tx_hold;
  logic         tx_held;
  logic [5:0]   outstanding;
  logic         resync_pending;
  logic         tx_nak;
  logic         tx_replay;
  logic         tx_timeout;

  // Replay memory organization (doc/plan.rst, Derivative part): four 256x64
  // SRAMs in the released part, two 256x128 SRAMs in the derivative, which
  // is built with PTA_REPLAY_2X128 defined.
`ifdef PTA_REPLAY_2X128
  localparam int ReplaySrams = 2;
`else
  localparam int ReplaySrams = 4;
`endif

  pta_replay #(.SRAMS(ReplaySrams)) u_replay (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .next_read        (replay_read),
    .next_write       (replay_write),
    .next_slot        (replay_slot),
    .next_beat        (replay_beat),
    .write_data       (flit_data),
    .beat_data        (replay_data),
    .kind_write       (kind_write),
    .kind_write_slot  (kind_write_slot),
    .kind_write_error (kind_write_error),
    .kind_read_slot   (kind_read_slot),
    .kind_read_error  (kind_read_error)
  );

  logic       rx_ack_valid;
  logic       rx_nak_valid;
  logic       rx_echo_valid;
  logic [9:0] rx_ack_seq;
  logic       ack_due;
  logic [9:0] ack_seq;
  logic       nak_due;
  logic [9:0] nak_seq;
  logic       echo_due;
  logic [9:0] echo_seq;
  logic       ack_taken;
  logic       nak_taken;
  logic       echo_taken;

  pta_tx u_tx (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .tp_tx_valid      (tp_tx_valid),
    .tp_tx_sop        (tp_tx_sop),
    .tp_tx_data       (tp_tx_data),
    .tp_tx_credit     (tp_tx_credit),
    .input_enable     (input_enable),
    .strobe_enable    (strobe_enable),
    .tx_hold          (tx_hold),
    .tx_idle          (tx_idle),
    .tx_held          (tx_held),
    .replay_timeout   (replay_timeout),
    .outstanding      (outstanding),
    .resync_pending   (resync_pending),
    .event_nak        (tx_nak),
    .event_replay     (tx_replay),
    .event_timeout    (tx_timeout),
    .rx_ack_valid     (rx_ack_valid),
    .rx_nak_valid     (rx_nak_valid),
    .rx_echo_valid    (rx_echo_valid),
    .rx_ack_seq       (rx_ack_seq),
    .ack_due          (ack_due),
    .ack_seq          (ack_seq),
    .nak_due          (nak_due),
    .nak_seq          (nak_seq),
    .echo_due         (echo_due),
    .echo_seq         (echo_seq),
    .ack_taken        (ack_taken),
    .nak_taken        (nak_taken),
    .echo_taken       (echo_taken),
    .flit_valid       (flit_valid),
    .flit_resync      (flit_resync),
    .flit_seq         (flit_seq),
    .flit_error       (flit_error),
    .flit_take        (flit_take),
    .next_read        (replay_read),
    .next_write       (replay_write),
    .next_slot        (replay_slot),
    .next_beat        (replay_beat),
    .beat_data        (replay_data),
    .kind_write       (kind_write),
    .kind_write_slot  (kind_write_slot),
    .kind_write_error (kind_write_error),
    .kind_read_slot   (kind_read_slot),
    .kind_read_error  (kind_read_error)
  );

  // EGRESS
  logic         egress_fifo_valid;
  logic         egress_fifo_ready;
  logic [256:0] egress_fifo_data;
  logic         expected_valid;
  logic [9:0]   expected_seq;
  logic         egress_hec_err;
  logic         egress_crc_err;
  logic         egress_seq_err;
  logic         egress_dup;
  logic         egress_ingress_flag;
  logic         egress_resync;

  pta_egress u_egress (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .tp_rx_valid        (tp_rx_valid),
    .tp_rx_sop          (tp_rx_sop),
    .tp_rx_data         (tp_rx_data),
    .input_enable       (input_enable),
    .strobe_enable      (strobe_enable),
    .replay_timeout     (replay_timeout),
    .tp_rx_credit       (tp_rx_credit),
    .fifo_valid         (egress_fifo_valid),
    .fifo_ready         (egress_fifo_ready),
    .fifo_data          (egress_fifo_data),
    .rx_ack_valid       (rx_ack_valid),
    .rx_nak_valid       (rx_nak_valid),
    .rx_echo_valid      (rx_echo_valid),
    .rx_ack_seq         (rx_ack_seq),
    .ack_due            (ack_due),
    .ack_seq            (ack_seq),
    .nak_due            (nak_due),
    .nak_seq            (nak_seq),
    .echo_due           (echo_due),
    .echo_seq           (echo_seq),
    .ack_taken          (ack_taken),
    .nak_taken          (nak_taken),
    .echo_taken         (echo_taken),
    .expected_valid     (expected_valid),
    .expected_seq       (expected_seq),
    .event_hec_err      (egress_hec_err),
    .event_crc_err      (egress_crc_err),
    .event_seq_err      (egress_seq_err),
    .event_dup          (egress_dup),
    .event_ingress_flag (egress_ingress_flag),
    .event_resync       (egress_resync)
  );

  logic         pcie_fifo_valid;
  logic         pcie_fifo_ready;
  logic [256:0] pcie_fifo_data;

  pta_cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (257)
  ) u_egress_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (fifo_core_rst_n),
    .wr_valid (egress_fifo_valid),
    .wr_ready (egress_fifo_ready),
    .wr_data  (egress_fifo_data),
    .rd_clk   (clk_pcie_tree),
    .rd_rst_n (fifo_pcie_rst_n),
    .rd_valid (pcie_fifo_valid),
    .rd_ready (pcie_fifo_ready),
    .rd_data  (pcie_fifo_data),
    .test_enable (scan_en)
  );

  pta_pcie_tx_port u_pcie_tx_port (
    .clk           (clk_pcie_tree),
    .rst_n         (rst_pcie_sync_n),
    .fifo_rst_n    (fifo_pcie_rst_n),
    .fifo_valid    (pcie_fifo_valid),
    .fifo_ready    (pcie_fifo_ready),
    .fifo_data     (pcie_fifo_data),
    .pcie_tx_valid (pcie_tx_valid),
    .pcie_tx_sof   (pcie_tx_sof),
    .pcie_tx_data  (pcie_tx_data),
    .pcie_tx_ready (pcie_tx_ready)
  );

  // REGISTERS
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [31:0] status;
  logic [12:0] events;

  pta_apb u_apb (
    .clk_apb     (clk_apb_tree),
    .rst_apb_n   (rst_apb_sync_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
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

  // STATUS AND EVENTS
  assign status = {11'd0, tx_held, expected_seq, outstanding, expected_valid, resync_pending, switching, rate_gen4};

  assign events = {
    switch_done,          // 12 RATE_SWITCH
    egress_resync,        // 11 EG_RESYNC
    egress_ingress_flag,  // 10 EG_INGRESS_FLAG
    egress_dup,           // 9 EG_DUP
    egress_seq_err,       // 8 EG_SEQ_ERR
    egress_crc_err,       // 7 EG_CRC_ERR
    egress_hec_err,       // 6 EG_HEC_ERR
    tx_timeout,           // 5 TX_TIMEOUT
    tx_replay,            // 4 TX_REPLAY
    tx_nak,               // 3 TX_NAK
    ingress_cut,          // 2 ING_CUT
    ingress_seq_disc,     // 1 ING_SEQ_DISC
    ingress_crc_err       // 0 ING_CRC_ERR
  };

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

endmodule
