// ----------------------------------------------------------------------
// flit_codes_pkg.sv
// Reference codes of the native and extended flits
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package flit_codes_pkg;

  // ----------------------------------------------------------------------
  // Types and constants
  // ----------------------------------------------------------------------

  // byte k of a flit sits at bits 8k+7 : 8k
  typedef logic [2047:0] native_flit_t;
  typedef logic [2175:0] extended_flit_t;

  localparam logic [63:0] CRC64_POLY     = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [7:0]  CRC8_POLY      = 8'h07;
  localparam int          NATIVE_BYTES   = 256;
  localparam int          EXTENDED_BYTES = 272;
  localparam int          FLIT_BLOCKS    = 17;

  localparam logic [1:0]  KIND_DATA      = 2'b01;
  localparam logic [1:0]  KIND_RESTART   = 2'b10;

  // native verdict of the codes alone
  localparam int FEC_CLEAN         = 0;
  localparam int FEC_CORRECTED     = 1;
  localparam int FEC_UNCORRECTABLE = 2;

  // ----------------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------------

  logic [7:0]  gf_exp [0:511];
  logic [7:0]  gf_log [0:255];
  logic [63:0] crc64_table [0:255];
  logic [7:0]  rs_generator [0:6];

  function automatic void init_tables();
    logic [8:0]  value;
    logic [63:0] remainder;
    logic [7:0]  next [0:6];

    value = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value[7:0];
      gf_exp[i + 255] = value[7:0];
      gf_log[value[7:0]] = 8'(i);
      value = value << 1;
      if (value[8])
        value = value ^ 9'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 8'd0;

    for (int b = 0; b < 256; b++) begin
      remainder = {b[7:0], 56'd0};
      for (int i = 0; i < 8; i++)
        remainder = remainder[63] ? ((remainder << 1) ^ CRC64_POLY) : (remainder << 1);
      crc64_table[b] = remainder;
    end

    // g(x) = product of (x - alpha^i), i = 0..5, index = power of x
    for (int j = 0; j < 7; j++)
      rs_generator[j] = (j == 0) ? 8'd1 : 8'd0;
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 7; j++)
        next[j] = gf_mul(rs_generator[j], gf_exp[i]) ^ ((j > 0) ? rs_generator[j - 1] : 8'd0);
      for (int j = 0; j < 7; j++)
        rs_generator[j] = next[j];
    end
  endfunction

  // ----------------------------------------------------------------------
  // GF(2^8), polynomial 0x11D
  // ----------------------------------------------------------------------

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 8'd0 || b == 8'd0)
      return 8'd0;
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
    if (a == 8'd0)
      return 8'd0;
    return gf_exp[(int'(gf_log[a]) - int'(gf_log[b]) + 255) % 255];
  endfunction

  function automatic logic [7:0] gf_pow(int n);
    return gf_exp[n % 255];
  endfunction

  // ----------------------------------------------------------------------
  // Byte access
  // ----------------------------------------------------------------------

  function automatic logic [7:0] nbyte(native_flit_t flit, int k);
    return flit[8 * k +: 8];
  endfunction

  function automatic logic [7:0] ebyte(extended_flit_t flit, int k);
    return flit[8 * k +: 8];
  endfunction

  // ----------------------------------------------------------------------
  // CRC-64 and CRC-8
  // ----------------------------------------------------------------------

  function automatic logic [63:0] crc64_native(native_flit_t flit);
    logic [63:0] crc;
    crc = 64'd0;
    for (int k = 0; k < 242; k++)
      crc = (crc << 8) ^ crc64_table[crc[63:56] ^ flit[8 * k +: 8]];
    return crc;
  endfunction

  function automatic logic [63:0] crc64_text(string text);
    logic [63:0] crc;
    crc = 64'd0;
    for (int k = 0; k < text.len(); k++)
      crc = (crc << 8) ^ crc64_table[crc[63:56] ^ 8'(text[k])];
    return crc;
  endfunction

  function automatic logic [7:0] crc8_update(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++)
      value = value[7] ? ((value << 1) ^ CRC8_POLY) : (value << 1);
    return value;
  endfunction

  function automatic logic [7:0] crc8_header(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2);
    return crc8_update(crc8_update(crc8_update(8'd0, byte0), byte1), byte2);
  endfunction

  function automatic logic [7:0] crc8_text(string text);
    logic [7:0] crc;
    crc = 8'd0;
    for (int k = 0; k < text.len(); k++)
      crc = crc8_update(crc, 8'(text[k]));
    return crc;
  endfunction

  function automatic bit crc64_good(native_flit_t flit);
    logic [63:0] stored;
    for (int k = 0; k < 8; k++)
      stored[63 - 8 * k -: 8] = flit[8 * (242 + k) +: 8];
    return stored == crc64_native(flit);
  endfunction

  // ----------------------------------------------------------------------
  // Native FEC, three interleaves of single-symbol correction
  // ----------------------------------------------------------------------

  function automatic int fec_length(int interleave);
    return (interleave == 0) ? 86 : 85;
  endfunction

  function automatic native_flit_t fec_encode(native_flit_t flit);
    logic [7:0] sum0;
    logic [7:0] sum1;
    logic [7:0] first;
    logic [7:0] second;
    int         a;
    int         b;
    native_flit_t result;

    result = flit;
    for (int i = 0; i < 3; i++) begin
      a = fec_length(i) - 2;
      b = a + 1;
      sum0 = 8'd0;
      sum1 = 8'd0;
      for (int j = 0; j < a; j++) begin
        sum0 ^= result[8 * (3 * j + i) +: 8];
        sum1 ^= gf_mul(result[8 * (3 * j + i) +: 8], gf_pow(j));
      end
      first = gf_div(sum1 ^ gf_mul(sum0, gf_pow(b)), gf_pow(a) ^ gf_pow(b));
      second = sum0 ^ first;
      result[8 * (3 * a + i) +: 8] = first;
      result[8 * (3 * b + i) +: 8] = second;
    end
    return result;
  endfunction

  // returns FEC_CLEAN, FEC_CORRECTED or FEC_UNCORRECTABLE, and the corrected flit
  function automatic int fec_decode(native_flit_t flit, output native_flit_t corrected);
    logic [7:0] sum0;
    logic [7:0] sum1;
    int         position;
    int         verdict;

    corrected = flit;
    verdict = FEC_CLEAN;
    for (int i = 0; i < 3; i++) begin
      sum0 = 8'd0;
      sum1 = 8'd0;
      for (int j = 0; j < fec_length(i); j++) begin
        sum0 ^= flit[8 * (3 * j + i) +: 8];
        sum1 ^= gf_mul(flit[8 * (3 * j + i) +: 8], gf_pow(j));
      end
      if (sum0 == 8'd0 && sum1 == 8'd0)
        continue;
      if (sum0 == 8'd0 || sum1 == 8'd0)
        return FEC_UNCORRECTABLE;
      position = (int'(gf_log[sum1]) - int'(gf_log[sum0]) + 255) % 255;
      if (position >= fec_length(i))
        return FEC_UNCORRECTABLE;
      corrected[8 * (3 * position + i) +: 8] = corrected[8 * (3 * position + i) +: 8] ^ sum0;
      verdict = FEC_CORRECTED;
    end
    return verdict;
  endfunction

  // ----------------------------------------------------------------------
  // Native flit builder
  // ----------------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic native_flit_t seal_native(native_flit_t flit);
    native_flit_t result;
    logic [63:0]  crc;
    result = flit;
    crc = crc64_native(result);
    for (int k = 0; k < 8; k++)
      result[8 * (242 + k) +: 8] = crc[63 - 8 * k -: 8];
    return fec_encode(result);
  endfunction

  // bytes 0..7 hold the global index, so every flit on the line names its source
  function automatic native_flit_t make_native(longint unsigned index, bit sequenced, logic [63:0] seed);
    native_flit_t flit;
    logic [63:0]  state;
    logic [9:0]   sequence_number;

    flit = '0;
    flit[63:0] = index;
    state = mix64(index ^ seed ^ (sequenced ? 64'h0 : 64'h5A5A_0000_0000_0000));
    for (int word = 1; word < 31; word++) begin
      state = mix64(state);
      flit[64 * word +: 64] = state;
    end
    sequence_number = index[9:0];
    state = mix64(state);
    flit[8 * 236 +: 8] = {sequenced, state[4:0], sequence_number[9:8]};
    flit[8 * 237 +: 8] = sequence_number[7:0];
    flit[8 * 238 +: 32] = state[63:32];
    return seal_native(flit);
  endfunction

  function automatic native_flit_t make_nop(longint unsigned index, logic [63:0] seed);
    return make_native(index, 1'b0, seed);
  endfunction

  // reserved byte 236 changed after sealing: FEC stays clean, CRC fails
  function automatic native_flit_t break_crc(native_flit_t flit);
    native_flit_t result;
    result = flit;
    result[8 * 100 +: 8] = result[8 * 100 +: 8] ^ 8'h01;
    return fec_encode(result);
  endfunction

  // one symbol error in each listed interleave, values chosen by the caller
  function automatic native_flit_t add_symbol_error(native_flit_t flit, int k, logic [7:0] value);
    native_flit_t result;
    result = flit;
    result[8 * k +: 8] = result[8 * k +: 8] ^ value;
    return result;
  endfunction

  // two equal errors in one interleave give S0 = 0 and S1 != 0
  function automatic native_flit_t make_uncorrectable(native_flit_t flit, int interleave);
    native_flit_t result;
    result = add_symbol_error(flit, interleave + 3 * 10, 8'h5C);
    result = add_symbol_error(result, interleave + 3 * 40, 8'h5C);
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Extended flit: header, CRC-8, RS(136,130) in two interleaves
  // ----------------------------------------------------------------------

  function automatic logic [31:0] make_header(logic [1:0] kind, bit replay, logic [11:0] seq);
    logic [7:0] byte0;
    logic [7:0] byte1;
    byte0 = {kind, replay, 1'b0, seq[11:8]};
    byte1 = seq[7:0];
    return {crc8_header(byte0, byte1, 8'd0), 8'd0, byte1, byte0};
  endfunction

  function automatic extended_flit_t rs_encode(extended_flit_t flit);
    extended_flit_t result;
    logic [7:0]     parity [0:5];
    logic [7:0]     feedback;

    result = flit;
    for (int code = 0; code < 2; code++) begin
      for (int m = 0; m < 6; m++)
        parity[m] = 8'd0;
      for (int j = 0; j < 130; j++) begin
        feedback = result[8 * (2 * j + code) +: 8] ^ parity[5];
        for (int m = 5; m > 0; m--)
          parity[m] = parity[m - 1] ^ gf_mul(feedback, rs_generator[m]);
        parity[0] = gf_mul(feedback, rs_generator[0]);
      end
      for (int t = 0; t < 6; t++)
        result[8 * (260 + 2 * t + code) +: 8] = parity[5 - t];
    end
    return result;
  endfunction

  function automatic bit rs_check(extended_flit_t flit);
    logic [7:0] syndrome;
    for (int code = 0; code < 2; code++) begin
      for (int i = 0; i < 6; i++) begin
        syndrome = 8'd0;
        for (int j = 0; j < 136; j++)
          syndrome = gf_mul(syndrome, gf_exp[i]) ^ flit[8 * (2 * j + code) +: 8];
        if (syndrome != 8'd0)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic extended_flit_t make_extended(logic [1:0] kind, bit replay, logic [11:0] seq,
                                                   native_flit_t payload);
    extended_flit_t flit;
    flit = '0;
    flit[31:0] = make_header(kind, replay, seq);
    flit[32 +: 2048] = payload;
    return rs_encode(flit);
  endfunction

  function automatic bit header_good(extended_flit_t flit);
    logic [7:0] byte0;
    byte0 = flit[7:0];
    if (flit[31:24] != crc8_header(flit[7:0], flit[15:8], flit[23:16]))
      return 1'b0;
    if (flit[23:16] != 8'd0 || byte0[4] != 1'b0)
      return 1'b0;
    return byte0[7:6] == KIND_DATA || byte0[7:6] == KIND_RESTART;
  endfunction

  // ----------------------------------------------------------------------
  // Self test against published check values
  // ----------------------------------------------------------------------

  function automatic string self_test();
    native_flit_t   flit;
    native_flit_t   corrected;
    extended_flit_t extended;
    int             verdict;

    if (crc64_text("123456789") != 64'h6C40_DF5F_0B49_7347)
      return "CRC-64 check value";
    if (crc8_text("123456789") != 8'hF4)
      return "CRC-8 check value";

    flit = make_native(64'd12345, 1'b1, 64'd7);
    if (!crc64_good(flit))
      return "CRC-64 of a built flit";
    if (fec_decode(flit, corrected) != FEC_CLEAN)
      return "FEC of a built flit";
    for (int k = 0; k < 256; k += 37) begin
      verdict = fec_decode(add_symbol_error(flit, k, 8'(k + 1)), corrected);
      if (verdict != FEC_CORRECTED || corrected != flit)
        return $sformatf("FEC correction at byte %0d", k);
    end
    verdict = fec_decode(add_symbol_error(add_symbol_error(add_symbol_error(flit, 3, 8'h11), 250, 8'h22), 254, 8'h33),
                         corrected);
    if (verdict != FEC_CORRECTED || corrected != flit)
      return "FEC correction in three interleaves";
    if (fec_decode(make_uncorrectable(flit, 1), corrected) != FEC_UNCORRECTABLE)
      return "FEC double error";
    if (crc64_good(break_crc(flit)) || fec_decode(break_crc(flit), corrected) != FEC_CLEAN)
      return "CRC failure with clean FEC";

    extended = make_extended(KIND_DATA, 1'b1, 12'hABC, flit);
    if (!rs_check(extended) || !header_good(extended))
      return "RS parity or header of a built flit";
    extended[8 * 77 +: 8] = extended[8 * 77 +: 8] ^ 8'h40;
    if (rs_check(extended))
      return "RS check misses an error";
    return "";
  endfunction

endpackage
