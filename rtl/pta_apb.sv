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
  // the acknowledge drops. The APB side holds the access in its own flops from the
  // edge that raises the request, and the core side copies them once its synchronized
  // request rises.

  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic        request_seen;
  logic        request_start;
  logic        core_out_of_reset;  // falls at once with the core reset
  logic        core_active;        // core out of reset, as seen in clk_apb
  logic        core_active_before; // core_active at the previous edge
  logic        apb_side_active;    // core_active, as seen in the core
  logic        apb_side_cleared;   // apb_side_active seen low since the core reset
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;
  logic [31:0] answer_data;
  logic        answer_error;
  logic        access;

  // APB SIDE
  // Asserted at once, so even the shortest core reset is seen here
  pta_reset_sync u_core_active_sync (
    .clk       (clk_apb),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_out_of_reset)
  );

  // The reset synchronizer's output falls at any time. Two more flops make the fall
  // synchronous before any answer flop takes it, so that all of them see it at one edge.
  pta_sync u_core_active_resync (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (core_out_of_reset),
    .q     (core_active)
  );

  // Not reset, so that a stale acknowledge is still seen after an APB reset
  pta_sync u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // A request needs core_active high at two edges in a row. When a second core reset
  // starts just before the flag rises, the flag is high for one edge only, and the core
  // side may already have taken the low before it as the answer to its second reset.
  always_ff @(posedge clk_apb)
    core_active_before <= core_active;

  assign access        = apb_psel && apb_penable && !apb_pready;
  assign request_start = access && core_active && core_active_before && !request && !acknowledge_sync;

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
      end else if (access && !core_active) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (request_start) begin
        request <= 1'b1;
      end
    end
  end

  // Held access
  // Not cleared by rst_apb_n, because the core may copy them after an APB reset has cut
  // the access and the master has moved on. They load only at the edge that raises the
  // request, and a new request rises only after the previous acknowledge has dropped,
  // so they never change while the core may copy them.
  always_ff @(posedge clk_apb) begin
    if (rst_apb_n && request_start) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr;
      held_wdata <= apb_pwdata;
      held_strb  <= apb_pstrb;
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

  pta_sync u_apb_side_active_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (apb_side_active)
  );

  // request_seen resets high, so a request already pending when the core reset ends is
  // never served. The APB side has answered it with an error. It also stays high until
  // the APB side has shown the reset, because the APB side can still raise a request
  // until its synchronized flag falls, and after a short reset that request reaches the
  // core only after the release. The APB side answers it with an error too.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      apb_side_cleared <= 1'b0;
      request_seen     <= 1'b1;
      reg_valid        <= 1'b0;
      acknowledge      <= 1'b0;
    end else begin
      apb_side_cleared <= apb_side_cleared || !apb_side_active;
      request_seen     <= request_sync || !apb_side_cleared;
      reg_valid        <= request_sync && !request_seen;
      if (reg_valid)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_sync && !request_seen) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_wdata;
      reg_strb  <= held_strb;
    end
    if (reg_valid) begin
      answer_data  <= reg_rdata;
      answer_error <= reg_error;
    end
  end

endmodule
