// APB4 slave that reaches the core-domain registers through a request and acknowledge handshake.
module pta_apb (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strb,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // Four-phase handshake: request high until the acknowledge is seen, then low until
  // the acknowledge drops. The APB master holds address and data for the whole access,
  // and the core side copies them once its synchronized request rises.

  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic        request_seen;
  logic        core_active;        // core out of reset, as seen in clk_apb
  logic [31:0] answer_data;
  logic        answer_error;
  logic        access;

  // APB SIDE
  // Asserted at once, so even the shortest core reset is seen here
  pta_reset_sync u_core_active_sync (
    .clk       (clk_apb),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_active)
  );

  // Not reset, so that a stale acknowledge is still seen after an APB reset
  pta_sync u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign access = apb_psel && apb_penable && !apb_pready;

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (request) begin
        if (!core_active) begin
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (acknowledge_sync) begin
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= answer_error;
        end
      end else if (access) begin
        if (!core_active) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!acknowledge_sync) begin
          request <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_apb) begin
    if (request && core_active && acknowledge_sync)
      apb_prdata <= answer_data;
    else if (!core_active)
      apb_prdata <= 32'd0;
  end

  // CORE SIDE
  // Not reset, so that it shows the real request as soon as the core leaves reset
  pta_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // request_seen resets high, so a request already pending when the core reset ends is
  // never served. The APB side has answered it with an error.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_seen <= 1'b1;
      reg_valid    <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync;
      reg_valid    <= request_sync && !request_seen;
      if (reg_valid)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_sync && !request_seen) begin
      reg_write <= apb_pwrite;
      reg_addr  <= apb_paddr;
      reg_wdata <= apb_pwdata;
      reg_strb  <= apb_pstrb;
    end
    if (reg_valid) begin
      answer_data  <= reg_rdata;
      answer_error <= reg_error;
    end
  end

endmodule
