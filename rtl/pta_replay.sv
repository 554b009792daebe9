// Replay buffer: 32 flit slots in single-port SRAMs, with one access a cycle shared by new and replayed beats.
// SRAMS sets the organization: four 256x64 SRAMs (the released part) or two
// 256x128 SRAMs (the derivative part, built with PTA_REPLAY_2X128 defined).
module pta_replay #(
  parameter int SRAMS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         next_read,          // access of the coming cycle
  input  logic         next_write,
  input  logic [4:0]   next_slot,
  input  logic [2:0]   next_beat,
  input  logic [255:0] write_data,         // new beat, in the access cycle
  output logic [255:0] beat_data,          // the beat accessed in the previous cycle
  input  logic         kind_write,
  input  logic [4:0]   kind_write_slot,
  input  logic         kind_write_error,
  input  logic [4:0]   kind_read_slot,
  output logic         kind_read_error
);

  localparam int SLICES = SRAMS;
  localparam int WIDTH  = 256 / SRAMS;           // bits of a beat in each SRAM

  // SLOT KINDS
  // Numbers follow from the slot and the window, so only the kind is kept.
  logic [31:0] slot_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_error <= '0;
    else if (kind_write)
      slot_error[kind_write_slot] <= kind_write_error;
  end

  assign kind_read_error = slot_error[kind_read_slot];

  // SRAM LANES
  // SRAM i holds bytes WIDTH/8*i to WIDTH/8*(i+1)-1 of every beat (8i to 8i+7
  // of four, 16i to 16i+15 of two); slot s is at addresses 8s to 8s+7.
  // A new beat takes the delay register while the SRAM read of a replayed beat
  // is in flight, so both reach the output register one cycle after the access.
  logic [SLICES-1:0] sram_read;                  // one copy a lane
  logic [SLICES-1:0] sram_write;
  logic [7:0]        sram_address [SLICES];
  logic [WIDTH-1:0]  sram_rdata   [SLICES];
  logic [SLICES-1:0] read_late;
  logic [255:0]      delayed;

  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_read[s]    <= 1'b0;
        sram_write[s]   <= 1'b0;
        sram_address[s] <= 8'd0;
        read_late[s]    <= 1'b0;
      end else begin
        sram_read[s]    <= next_read;
        sram_write[s]   <= next_write;
        sram_address[s] <= {next_slot, next_beat};
        read_late[s]    <= sram_read[s];
      end
    end

    always_ff @(posedge clk)
      delayed[WIDTH*s +: WIDTH] <= write_data[WIDTH*s +: WIDTH];

    assign beat_data[WIDTH*s +: WIDTH] = read_late[s] ? sram_rdata[s] : delayed[WIDTH*s +: WIDTH];
  end

  // SRAM INSTANCES
  // The instances are chosen by the preprocessor, not by a generate block:
  // a generate block puts them one scope deeper (genblk1/u_sram_0), which
  // renames the released part's macros and clock gates in the netlist and
  // so changes its routed layout. The define and SRAMS must agree, which
  // the assertion after the instances checks in simulation.
`ifdef PTA_REPLAY_2X128
  pta_sram_256x128 u_sram_0 (
    .clk          (clk),
    .clock_enable (sram_read[0] | sram_write[0]),
    .read         (sram_read[0]),
    .write        (sram_write[0]),
    .addr         (sram_address[0]),
    .wdata        (write_data[127:0]),
    .rdata        (sram_rdata[0])
  );

  pta_sram_256x128 u_sram_1 (
    .clk          (clk),
    .clock_enable (sram_read[1] | sram_write[1]),
    .read         (sram_read[1]),
    .write        (sram_write[1]),
    .addr         (sram_address[1]),
    .wdata        (write_data[255:128]),
    .rdata        (sram_rdata[1])
  );

  organization_matches : assert property (@(posedge clk) SRAMS == 2);
`else
  pta_sram_256x64 u_sram_0 (
    .clk          (clk),
    .clock_enable (sram_read[0] | sram_write[0]),
    .read         (sram_read[0]),
    .write        (sram_write[0]),
    .addr         (sram_address[0]),
    .wdata        (write_data[63:0]),
    .rdata        (sram_rdata[0])
  );

  pta_sram_256x64 u_sram_1 (
    .clk          (clk),
    .clock_enable (sram_read[1] | sram_write[1]),
    .read         (sram_read[1]),
    .write        (sram_write[1]),
    .addr         (sram_address[1]),
    .wdata        (write_data[127:64]),
    .rdata        (sram_rdata[1])
  );

  pta_sram_256x64 u_sram_2 (
    .clk          (clk),
    .clock_enable (sram_read[2] | sram_write[2]),
    .read         (sram_read[2]),
    .write        (sram_write[2]),
    .addr         (sram_address[2]),
    .wdata        (write_data[191:128]),
    .rdata        (sram_rdata[2])
  );

  pta_sram_256x64 u_sram_3 (
    .clk          (clk),
    .clock_enable (sram_read[3] | sram_write[3]),
    .read         (sram_read[3]),
    .write        (sram_write[3]),
    .addr         (sram_address[3]),
    .wdata        (write_data[255:192]),
    .rdata        (sram_rdata[3])
  );

  organization_matches : assert property (@(posedge clk) SRAMS == 4);
`endif

  one_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(next_read && next_write));

endmodule
