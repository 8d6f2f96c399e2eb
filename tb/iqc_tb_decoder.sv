// Chunk decoder of the testbench: Huffman stream and inverse prediction.
`timescale 1ns/1ps
module iqc_tb_decoder;

  localparam int CHUNK_BITS = 2048;
  localparam int CHUNK_BYTE = 26;
  localparam int CLOSE_BITS = 124;

  // STREAM ACCESS
  function automatic bit stream_bit(input logic [2255:0] message, input int position);
    int byte_index;
    byte_index = CHUNK_BYTE + position / 8;
    return message[8 * byte_index + 7 - position % 8];
  endfunction

  function automatic int unsigned stream_bits(input logic [2255:0] message, input int position, input int count);
    int unsigned value;
    value = 0;
    for (int i = 0; i < count; i++) begin
      value = (value << 1) | stream_bit(message, position + i);
    end
    return value;
  endfunction

  // ARITHMETIC
  function automatic int sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int predict(input int c1, input int c2, input int c3, input int h1, input int h2, input int h3);
    longint sum;
    sum = longint'(c1) * h1 + longint'(c2) * h2 + longint'(c3) * h3 + 8192;
    return sat16(sum >>> 14);
  endfunction

  // ONE RESIDUAL
  // Reads a category code and its raw bits, and returns 0 with a reason when
  // the stream holds no code of the table or runs past the chunk.
  function automatic bit read_residual(input logic [2255:0] message, inout int position,
                                       input logic [3:0] length[17], input logic [14:0] code[17],
                                       output int q, output string reason);
    int category;
    int unsigned raw;
    category = -1;
    for (int bits = 1; bits <= 15 && category < 0; bits++) begin
      if (position + bits > CHUNK_BITS) begin
        reason = $sformatf("code runs past the chunk at bit %0d", position);
        return 0;
      end
      for (int entry = 0; entry < 17 && category < 0; entry++) begin
        if (int'(length[entry]) == bits && stream_bits(message, position, bits) == int'(code[entry])) begin
          category = entry;
          position += bits;
        end
      end
    end
    if (category < 0) begin
      reason = $sformatf("no code of the table at bit %0d", position);
      return 0;
    end
    if (position + category > CHUNK_BITS) begin
      reason = $sformatf("raw bits run past the chunk at bit %0d", position);
      return 0;
    end
    raw = stream_bits(message, position, category);
    position += category;
    if (category == 0) begin
      q = 0;
    end else if (raw[category - 1]) begin
      q = int'(raw);
    end else begin
      q = int'(raw) - (1 << category) + 1;
    end
    return 1;
  endfunction

  // WHOLE CHUNK
  // Decodes the samples of a message into reconstructed I and Q. Also checks
  // that the padding is zero and that the chunk did not run past the point at
  // which fewer than 124 bits remained.
  function automatic bit decode(input logic [2255:0] message,
                                input logic [3:0] length[17], input logic [14:0] code[17],
                                input int c1, input int c2, input int c3,
                                output int xi[192], output int xq[192], output bit saturated[192],
                                output int used_bits, output string reason);
    int samples;
    int step;
    int position;
    int qi;
    int qq;
    int hi[3];
    int hq[3];
    int pi;
    int pq;
    int late;

    samples = int'(message[8 * 22 +: 8]);
    step = int'(message[8 * 23 + 4 +: 4]);
    position = 0;
    late = -1;
    hi = '{0, 0, 0};
    hq = '{0, 0, 0};
    used_bits = 0;
    reason = "";
    if (samples < 1 || samples > 192) begin
      reason = $sformatf("sample count %0d", samples);
      return 0;
    end

    for (int n = 0; n < samples; n++) begin
      if (n > 0 && n < samples - 1 && CHUNK_BITS - position < CLOSE_BITS && late < 0) begin
        late = n;
      end
      if (!read_residual(message, position, length, code, qi, reason)) begin
        reason = $sformatf("sample %0d I: %s", n, reason);
        return 0;
      end
      if (!read_residual(message, position, length, code, qq, reason)) begin
        reason = $sformatf("sample %0d Q: %s", n, reason);
        return 0;
      end
      pi = predict(c1, c2, c3, hi[0], hi[1], hi[2]);
      pq = predict(c1, c2, c3, hq[0], hq[1], hq[2]);
      xi[n] = sat16(longint'(pi) + (longint'(qi) <<< step));
      xq[n] = sat16(longint'(pq) + (longint'(qq) <<< step));
      saturated[n] = qi == 32767 || qi == -32768 || qq == 32767 || qq == -32768 ||
                     xi[n] == 32767 || xi[n] == -32768 || xq[n] == 32767 || xq[n] == -32768;
      hi = '{xi[n], hi[0], hi[1]};
      hq = '{xq[n], hq[0], hq[1]};
    end
    used_bits = position;

    if (late >= 0) begin
      reason = $sformatf("chunk goes on past sample %0d with %0d bits left", late, CHUNK_BITS - position);
      return 0;
    end
    for (int i = position; i < CHUNK_BITS; i++) begin
      if (stream_bit(message, i)) begin
        reason = $sformatf("padding bit %0d of %0d is set", i, CHUNK_BITS);
        return 0;
      end
    end
    return 1;
  endfunction

endmodule
