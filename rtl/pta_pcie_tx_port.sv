// Switch-port output stage: registers pcie_tx and keeps the flits it sends whole.
module pta_pcie_tx_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_rst_n,
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [256:0] fifo_data,
  output logic         pcie_tx_valid,
  output logic         pcie_tx_sof,
  output logic [255:0] pcie_tx_data,
  input  logic         pcie_tx_ready
);

  logic [2:0] position;      // beats of the current flit loaded, modulo 8
  logic       hunting;       // after a reset, FIFO beats are dropped until a sof
  logic       filling;       // a flit cut by a FIFO reset is completed with zero beats
  logic       advance;
  logic       take_beat;
  logic       load_beat;
  logic       load_zero;

  assign advance    = !pcie_tx_valid || pcie_tx_ready;
  assign filling    = hunting && (position != 3'd0);
  assign fifo_ready = advance && !filling;
  assign take_beat  = fifo_valid && fifo_ready;
  assign load_zero  = advance && filling;

  // The FIFO still offers its head beat at the first edge of a reset, where
  // valid is cleared, so no beat is loaded in reset
  assign load_beat  = take_beat && rst_n && (!hunting || fifo_data[256]);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position      <= 3'd0;
      hunting       <= 1'b1;
      pcie_tx_valid <= 1'b0;
      pcie_tx_sof   <= 1'b0;
    end else begin
      if (load_beat && fifo_data[256])
        position <= 3'd1;
      else if (load_beat || load_zero)
        position <= position + 3'd1;

      if (!fifo_rst_n)
        hunting <= 1'b1;
      else if (load_beat)
        hunting <= 1'b0;

      if (advance) begin
        pcie_tx_valid <= load_beat || load_zero;
        pcie_tx_sof   <= load_beat && fifo_data[256];
      end
    end
  end

  // DATA
  // Cleared whenever no beat is loaded, so pcie_tx_data is zero while valid is low
  always_ff @(posedge clk) begin
    if (advance || !rst_n)
      pcie_tx_data <= load_beat ? fifo_data[255:0] : 256'd0;
  end

endmodule
