package pta_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // FORMATS
  typedef bit [2047:0] flit_t;   // 256 bytes, byte k in bits 8k+7:8k
  typedef bit [255:0]  beat_t;

  typedef struct packed {
    bit [7:0] hec;
    bit [9:0] ack_seq;
    bit [9:0] seq;
    bit [1:0] ack_code;
    bit [1:0] kind;
  } header_t;

  localparam bit [1:0] KIND_FLIT     = 2'd0;
  localparam bit [1:0] KIND_FLIT_ERR = 2'd1;
  localparam bit [1:0] KIND_CONTROL  = 2'd2;
  localparam bit [1:0] KIND_RESYNC   = 2'd3;

  localparam bit [1:0] ACK_NONE = 2'd0;
  localparam bit [1:0] ACK_ACK  = 2'd1;
  localparam bit [1:0] ACK_NAK  = 2'd2;
  localparam bit [1:0] ACK_ECHO = 2'd3;

  localparam bit [63:0] CRC64_POLY = 64'h42F0E1EBA9EA3693;
  localparam bit [7:0]  HEC_POLY   = 8'h07;
  localparam bit [7:0]  HEC_XOR    = 8'h55;

  localparam int FLIT_BYTES   = 250;
  localparam int CRC_COVERAGE = 242;
  localparam int SEQ_BYTE     = 236;

  // CRC-64
  function automatic bit [63:0] crc64_byte(bit [63:0] crc, bit [7:0] data);
    crc ^= {data, 56'b0};
    for (int i = 0; i < 8; i++)
      crc = crc[63] ? ((crc << 1) ^ CRC64_POLY) : (crc << 1);
    return crc;
  endfunction

  function automatic bit [63:0] crc64(flit_t flit, int count, bit [63:0] init = '1);
    bit [63:0] crc = init;
    for (int k = 0; k < count; k++)
      crc = crc64_byte(crc, flit[8*k +: 8]);
    return crc;
  endfunction

  function automatic bit flit_crc_ok(flit_t flit);
    return crc64(flit, 256) == 64'd0;
  endfunction

  // HEC
  function automatic bit [7:0] crc8_byte(bit [7:0] crc, bit [7:0] data);
    crc ^= data;
    for (int i = 0; i < 8; i++)
      crc = crc[7] ? ((crc << 1) ^ HEC_POLY) : (crc << 1);
    return crc;
  endfunction

  function automatic bit [7:0] hec8(bit [23:0] fields);
    bit [7:0] crc = 8'd0;
    for (int k = 0; k < 3; k++)
      crc = crc8_byte(crc, fields[8*k +: 8]);
    return crc ^ HEC_XOR;
  endfunction

  function automatic header_t make_header(bit [1:0] kind, bit [1:0] ack_code, bit [9:0] seq,
                                          bit [9:0] ack_seq);
    header_t h;
    h.kind     = kind;
    h.ack_code = ack_code;
    h.seq      = seq;
    h.ack_seq  = ack_seq;
    h.hec      = hec8(h[23:0]);
    return h;
  endfunction

  function automatic bit header_ok(header_t h);
    return h.hec == hec8(h[23:0]);
  endfunction

  function automatic int packet_beats(bit [1:0] kind);
    return (kind == KIND_FLIT || kind == KIND_FLIT_ERR) ? 8 : 1;
  endfunction

  // SEQUENCE ARITHMETIC
  function automatic bit [9:0] seq_add(bit [9:0] s, int n);
    return 10'((int'(s) + n) & 1023);
  endfunction

  function automatic bit seq_ahead(bit [9:0] s, bit [9:0] expected);
    int d = (int'(s) - int'(expected)) & 1023;
    return d >= 1 && d <= 511;
  endfunction

  function automatic bit seq_behind(bit [9:0] s, bit [9:0] expected);
    int d = (int'(expected) - int'(s)) & 1023;
    return d >= 1 && d <= 512;
  endfunction

  // FLIT FIELDS
  function automatic bit [9:0] flit_seq(flit_t flit);
    return {flit[8*(SEQ_BYTE+1) +: 2], flit[8*SEQ_BYTE +: 8]};
  endfunction

  function automatic int unsigned flit_index(flit_t flit);
    return {8'd0, flit[23:0]};
  endfunction

  function automatic bit [7:0] flit_stream(flit_t flit);
    return flit[31:24];
  endfunction

  // Bytes 0 to 3 carry the stream and the flit index, so a scoreboard can name
  // any flit it sees. The rest of the payload is a function of both.
  function automatic flit_t make_flit(bit [7:0] stream, int unsigned index, bit [9:0] seq,
                                      int unsigned seed = 1);
    flit_t flit = '0;
    bit [63:0] state = {stream, index[23:0], seed} ^ 64'h9E3779B97F4A7C15;
    bit [63:0] crc;

    for (int k = 4; k < CRC_COVERAGE; k += 8) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      for (int j = 0; j < 8 && k + j < CRC_COVERAGE; j++)
        flit[8*(k+j) +: 8] = state[8*j +: 8];
    end
    flit[31:0] = {stream, index[23:0]};
    flit[8*SEQ_BYTE +: 8] = seq[7:0];
    flit[8*(SEQ_BYTE+1) +: 2] = seq[9:8];

    crc = crc64(flit, CRC_COVERAGE);
    for (int j = 0; j < 8; j++)
      flit[8*(CRC_COVERAGE+j) +: 8] = crc[63-8*j -: 8];
    return flit;
  endfunction

  // One payload bit flipped, CRC left as it was
  function automatic flit_t corrupt_flit(flit_t flit, int byte_index = 100, int bit_index = 3);
    flit[8*byte_index + bit_index] = ~flit[8*byte_index + bit_index];
    return flit;
  endfunction

  // PACKETS
  function automatic flit_t make_packet(header_t h, flit_t flit);
    flit_t packet = '0;
    packet[31:0] = h;
    packet[32 +: 8*FLIT_BYTES] = flit[0 +: 8*FLIT_BYTES];
    return packet;
  endfunction

  function automatic flit_t packet_flit(flit_t packet);
    flit_t flit = '0;
    flit[0 +: 8*FLIT_BYTES] = packet[32 +: 8*FLIT_BYTES];
    return flit;
  endfunction

  function automatic beat_t beat_of(flit_t data, int b);
    return data[256*b +: 256];
  endfunction

  // SELF TEST
  function automatic int self_test();
    int errors = 0;
    flit_t flit;
    flit_t text = '0;
    string check = "123456789";
    header_t h;

    for (int k = 0; k < 9; k++)
      text[8*k +: 8] = check[k];
    if (crc64(text, 9, 64'd0) != 64'h6C40DF5F0B497347) begin
      $display("SELFTEST crc64 check value %h", crc64(text, 9, 64'd0));
      errors++;
    end
    if (crc64(text, 9) != 64'h9D13A61C0E5B0FF5) begin
      $display("SELFTEST crc64 with initial ones %h", crc64(text, 9));
      errors++;
    end

    begin
      bit [7:0] crc = 8'd0;
      for (int k = 0; k < 9; k++)
        crc = crc8_byte(crc, text[8*k +: 8]);
      if (crc != 8'hF4) begin
        $display("SELFTEST crc8 check value %h", crc);
        errors++;
      end
    end

    if (hec8(24'h000000) != 8'h55 || hec8(24'h123456) != 8'hDF || hec8(24'hFFFFFF) != 8'h5A) begin
      $display("SELFTEST hec %h %h %h", hec8(24'h000000), hec8(24'h123456), hec8(24'hFFFFFF));
      errors++;
    end

    flit = make_flit(8'h1A, 17, 10'd600);
    if (crc64(flit, 256) != 64'd0) begin
      $display("SELFTEST good flit remainder %h", crc64(flit, 256));
      errors++;
    end
    if (flit_seq(flit) != 10'd600 || flit_index(flit) != 17 || flit[2047:2000] != '0) begin
      $display("SELFTEST flit fields seq %0d index %0d", flit_seq(flit), flit_index(flit));
      errors++;
    end
    for (int k = 0; k < 2000; k += 97) begin
      flit_t bad = flit;
      bad[k] = ~bad[k];
      if (flit_crc_ok(bad)) begin
        $display("SELFTEST flipped bit %0d not detected", k);
        errors++;
      end
    end

    h = make_header(KIND_FLIT, ACK_NAK, 10'd5, 10'd1000);
    if (!header_ok(h)) errors++;
    for (int k = 0; k < 32; k++) begin
      header_t bad = h;
      bad[k] = ~bad[k];
      if (header_ok(bad)) begin
        $display("SELFTEST header bit %0d not detected", k);
        errors++;
      end
    end

    if (!seq_ahead(10'd5, 10'd1020) || seq_behind(10'd5, 10'd1020) || !seq_behind(10'd4, 10'd516)
        || seq_ahead(10'd4, 10'd516))
      errors++;
    return errors;
  endfunction

endpackage
