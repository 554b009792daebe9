// Core-domain registers: identification, replay timeout, status, error counters and control.
module pta_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_strb,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic [12:0] events,
  input  logic [31:0] status,
  output logic [15:0] replay_timeout,
  output logic        tx_hold
);

  localparam logic [31:0] ID_VALUE       = 32'h5054_4102;
  localparam logic [15:0] TIMEOUT_RESET  = 16'h0200;
  localparam int          COUNTERS       = 13;
  localparam int          FIRST_COUNTER  = 4;    // word address of ING_CRC_ERR (0x010)
  localparam int          CONTROL_WORD   = 17;   // 0x044

  logic [9:0]  word;
  logic        write_access;
  logic [15:0] count [COUNTERS];

  assign word = reg_addr[11:2];
  assign write_access = reg_valid && reg_write && (reg_strb != 4'b0000);

  // REPLAY TIMEOUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_timeout <= TIMEOUT_RESET;
    end else if (write_access && word == 10'd1) begin
      if (reg_strb[0])
        replay_timeout[7:0] <= reg_wdata[7:0];
      if (reg_strb[1])
        replay_timeout[15:8] <= reg_wdata[15:8];
    end
  end

  // CONTROL
  // The release 1.1 patch builds this register from a spare flop without a
  // reset pin, so its reset is a synchronous clear like the others here.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tx_hold <= 1'b0;
    else if (write_access && word == 10'(CONTROL_WORD) && reg_strb[0])
      tx_hold <= reg_wdata[0];
  end

  // ERROR COUNTERS
  // A clear in the cycle of an event leaves 1, so the event is kept
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear = write_access && (word == 10'(FIRST_COUNTER + i));

    always_ff @(posedge clk) begin
      if (!rst_n)
        count[i] <= '0;
      else if (clear)
        count[i] <= {15'd0, events[i]};
      else if (events[i] && count[i] != 16'hFFFF)
        count[i] <= count[i] + 16'd1;
    end
  end

  // READ
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (word)
      10'd0: reg_rdata = ID_VALUE;
      10'd1: reg_rdata = {16'd0, replay_timeout};
      10'd2: reg_rdata = status;
      10'(CONTROL_WORD): reg_rdata = {31'd0, tx_hold};
      default: reg_error = 1'b1;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (word == 10'(FIRST_COUNTER + i)) begin
        reg_rdata = {16'd0, count[i]};
        reg_error = 1'b0;
      end
    end
  end

endmodule
