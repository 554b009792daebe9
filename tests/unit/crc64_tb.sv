// Unit testbench of the CRC engine against a bit-serial reference.
`timescale 1ps/1ps
module tb;

  localparam logic [63:0] POLY = 64'h42F0_E1EB_A9EA_3693;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic         out_valid;
  logic         out_ok;

  pta_crc64 dut (.*);

  always #500 clk = ~clk;

  // REFERENCE
  function automatic logic [63:0] serial_byte(input logic [63:0] remainder, input logic [7:0] value);
    for (int q = 7; q >= 0; q--) begin
      logic feedback;
      feedback  = remainder[63] ^ value[q];
      remainder = {remainder[62:0], 1'b0} ^ (feedback ? POLY : 64'd0);
    end
    return remainder;
  endfunction

  function automatic logic [63:0] serial_beat(input logic [63:0] remainder, input logic [255:0] beat);
    for (int b = 0; b < 32; b++)
      remainder = serial_byte(remainder, beat[8*b +: 8]);
    return remainder;
  endfunction

  // STIMULUS AND CHECKS
  int cycle = 0;
  int errors = 0;
  int messages = 0;
  int verdicts = 0;
  int expected_at [$];          // cycle of each awaited verdict
  bit expected_ok [$];
  logic [63:0] expected_remainder [$];
  int remainder_at [$];

  always @(posedge clk) cycle <= cycle + 1;

  // The engine keeps its remainder in another basis, whose columns it exposes
  function automatic logic [63:0] from_basis(input logic [63:0] image);
    logic [63:0] remainder;
    remainder = '0;
    for (int i = 0; i < 64; i++)
      if (image[i] === 1'b1)
        remainder = remainder ^ dut.BASIS[i];
      else if (image[i] !== 1'b0)
        remainder = 'x;
    return remainder;
  endfunction

  // The remainder register holds a beat's result two cycles after the beat
  always @(posedge clk) begin
    if (remainder_at.size() != 0 && remainder_at[0] == cycle) begin
      void'(remainder_at.pop_front());
      if (from_basis(dut.remainder) !== expected_remainder[0]) begin
        $display("ERROR: remainder %h, expected %h at cycle %0d", from_basis(dut.remainder), expected_remainder[0], cycle);
        errors++;
      end
      void'(expected_remainder.pop_front());
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_valid !== 1'b0) begin
      if (expected_at.size() == 0 || expected_at[0] != cycle) begin
        $display("ERROR: verdict pulse with none due at cycle %0d", cycle);
        errors++;
      end else begin
        if (out_ok !== expected_ok[0]) begin
          $display("ERROR: verdict %b, expected %b at cycle %0d", out_ok, expected_ok[0], cycle);
          errors++;
        end
        void'(expected_at.pop_front());
        void'(expected_ok.pop_front());
        verdicts++;
      end
    end else if (expected_at.size() != 0 && expected_at[0] <= cycle) begin
      $display("ERROR: no verdict at cycle %0d", cycle);
      errors++;
      void'(expected_at.pop_front());
      void'(expected_ok.pop_front());
    end
  end

  int gap_percent = 0;

  task automatic idle_cycles();
    while ($urandom_range(99) < gap_percent) begin
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last  = 1'b0;
      in_data  = {8{$urandom}};
      @(negedge clk);
    end
  endtask

  // Inputs change on the falling edge, so the cycle count read there is the sampling cycle
  // Sends the beats, tracking the reference; a cut message never sets in_last
  task automatic send(input logic [255:0] beats [], input bit cut, input bit good);
    logic [63:0] remainder;
    remainder = '1;
    for (int k = 0; k < beats.size(); k++) begin
      idle_cycles();
      remainder = serial_beat(remainder, beats[k]);
      in_valid = 1'b1;
      in_first = (k == 0);
      in_last  = !cut && (k == beats.size() - 1);
      in_data  = beats[k];
      expected_remainder.push_back(remainder);
      remainder_at.push_back(cycle + 2);
      if (!cut && k == beats.size() - 1) begin
        expected_at.push_back(cycle + 3);
        expected_ok.push_back(remainder == 64'd0);
        if ((remainder == 64'd0) != good) begin
          $display("ERROR: testbench message not built as intended");
          errors++;
        end
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last  = 1'b0;
    messages++;
  endtask

  // A flit of 8 beats: 242 random bytes, the CRC most significant byte first, 6 zero bytes
  function automatic void make_flit(output logic [255:0] beats []);
    logic [7:0]  flit [256];
    logic [63:0] remainder;
    remainder = '1;
    for (int j = 0; j < 242; j++) begin
      flit[j] = 8'($urandom);
      remainder = serial_byte(remainder, flit[j]);
    end
    for (int j = 0; j < 8; j++)
      flit[242 + j] = remainder[63 - 8*j -: 8];
    for (int j = 250; j < 256; j++)
      flit[j] = 8'd0;
    beats = new[8];
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 32; i++)
        beats[k][8*i +: 8] = flit[32*k + i];
  endfunction

  // A message of any length whose last 8 bytes carry the CRC of the bytes before them
  function automatic void make_message(input int length, output logic [255:0] beats []);
    logic [63:0] remainder;
    beats = new[length];
    remainder = '1;
    for (int k = 0; k < length; k++) begin
      beats[k] = {8{$urandom}};
      for (int i = 0; i < 32; i++) begin
        if (k == length - 1 && i >= 24)
          beats[k][8*i +: 8] = remainder[63 - 8*(i - 24) -: 8];
        else
          remainder = serial_byte(remainder, beats[k][8*i +: 8]);
      end
    end
  endfunction

  function automatic void flip_bit(ref logic [255:0] beats []);
    int beat;
    int bit_index;
    beat = $urandom_range(beats.size() - 1);
    bit_index = $urandom_range(255);
    beats[beat][bit_index] = ~beats[beat][bit_index];
  endfunction

  initial begin
    logic [255:0] beats [];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int trial = 0; trial < 600; trial++) begin
      gap_percent = (trial % 3 == 0) ? 0 : (trial % 3 == 1) ? 20 : 60;
      case (trial % 5)
        0, 1: begin
          make_flit(beats);
          send(beats, 1'b0, 1'b1);
        end
        2: begin
          make_flit(beats);
          flip_bit(beats);
          send(beats, 1'b0, 1'b0);
        end
        3: begin
          // a cut flit, then a whole one
          make_flit(beats);
          beats = new[$urandom_range(1, 7)](beats);
          send(beats, 1'b1, 1'b0);
          make_flit(beats);
          send(beats, 1'b0, 1'b1);
        end
        default: begin
          make_message($urandom_range(1, 12), beats);
          if ($urandom_range(1) == 1) begin
            send(beats, 1'b0, 1'b1);
          end else begin
            flip_bit(beats);
            send(beats, 1'b0, 1'b0);
          end
        end
      endcase
    end

    repeat (10) @(negedge clk);
    if (expected_at.size() != 0) begin
      $display("ERROR: %0d verdicts never came", expected_at.size());
      errors++;
    end
    $display("CRC engine: %0d messages, %0d verdicts, %0d errors", messages, verdicts, errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $fatal(1, "0 passed, 1 failed");
    $finish;
  end

endmodule
