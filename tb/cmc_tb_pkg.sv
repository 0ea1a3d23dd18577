// Testbench common definitions

`timescale 1ns/1ps

package cmc_tb_pkg;

  // response status codes
  localparam bit [3:0] ST_READ              = 4'h0;
  localparam bit [3:0] ST_WRITE_ACK         = 4'h1;
  localparam bit [3:0] ST_ERR_OPCODE        = 4'h8;
  localparam bit [3:0] ST_ERR_CLEARING      = 4'h9;
  localparam bit [3:0] ST_ERR_DISABLED      = 4'hA;
  localparam bit [3:0] ST_ERR_UNCORRECTABLE = 4'hB;
  localparam bit [3:0] ST_ERR_TAG_PARITY    = 4'hC;

  localparam bit [1:0] OP_READ  = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;

  // APB register addresses
  localparam bit [11:0] REG_ID     = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_CLEAR  = 12'h008;
  localparam bit [11:0] REG_ERROR  = 12'h00C;
  localparam bit [11:0] REG_INJECT = 12'h010;
  localparam bit [11:0] REG_INST   = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h434D_4301;

  localparam bit [5:0] FENCE_TAG = 6'd63;

  // Random numbers come from a private xorshift so that every simulator gives the same stream
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rnd32();
    longint unsigned x;
    x = rng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state = x;
    return int'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned rnd(int unsigned n);
    if (n == 0)
      return 0;
    return rnd32() % n;
  endfunction

  function automatic bit chance(int unsigned percent);
    return rnd(100) < percent;
  endfunction

  // Data bit b sits at Hamming position p(b), the b-th integer from 3 that is not a power of
  // two; check bit i covers the data bits whose position has bit i set
  localparam bit [63:0] CHECK_MASK [7] = '{
    64'hAB55555556AAAD5B,
    64'hCD9999999B33366D,
    64'hF1E1E1E1E3C3C78E,
    64'h01FE01FE03FC07F0,
    64'h01FFFE0003FFF800,
    64'h01FFFFFFFC000000,
    64'hFE00000000000000
  };

  // data bit at each syndrome value, -1 where the syndrome names no data bit
  localparam int SYNDROME_BIT [128] = '{
    -1, -1, -1, 0, -1, 1, 2, 3, -1, 4, 5, 6, 7, 8, 9, 10,
    -1, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25,
    -1, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40,
    41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56,
    -1, 57, 58, 59, 60, 61, 62, 63, -1, -1, -1, -1, -1, -1, -1, -1,
    -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1,
    -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1,
    -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1
  };

  function automatic bit [6:0] check_low(bit [63:0] data);
    bit [6:0] check;
    check[0] = ^(data & CHECK_MASK[0]);
    check[1] = ^(data & CHECK_MASK[1]);
    check[2] = ^(data & CHECK_MASK[2]);
    check[3] = ^(data & CHECK_MASK[3]);
    check[4] = ^(data & CHECK_MASK[4]);
    check[5] = ^(data & CHECK_MASK[5]);
    check[6] = ^(data & CHECK_MASK[6]);
    return check;
  endfunction

  function automatic bit [71:0] secded_encode(bit [63:0] data);
    bit [6:0] check;
    check = check_low(data);
    return {(^data) ^ (^check), check, data};
  endfunction

  // state: 0 good, 1 corrected, 2 uncorrectable
  function automatic void secded_decode(input bit [71:0] word, output bit [63:0] data, output int state);
    bit [6:0] syndrome;
    bit overall;
    data = word[63:0];
    syndrome = word[70:64] ^ check_low(word[63:0]);
    overall = ^word;
    state = 0;
    if (!overall && syndrome == 0) begin
      state = 0;
    end else if (overall) begin
      state = 1;
      if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) begin
        if (SYNDROME_BIT[syndrome] >= 0)
          data[SYNDROME_BIT[syndrome]] = ~data[SYNDROME_BIT[syndrome]];
        else
          state = 2;
      end
    end else begin
      state = 2;
    end
  endfunction

  // Keep the word codecs as routines of their own; inlined, each of their many callers gets eight
  // copies of the codeword logic
  function automatic bit [575:0] pair_encode(bit [511:0] data);
    /*verilator no_inline_task*/
    bit [575:0] word;
    for (int j = 0; j < 8; j++)
      word[72*j +: 72] = secded_encode(data[64*j +: 64]);
    return word;
  endfunction

  // worst state of the four codewords that hold each line
  function automatic void pair_decode(input bit [575:0] word, output bit [511:0] data,
                                      output int state_even, output int state_odd);
    /*verilator no_inline_task*/
    bit [63:0] part;
    int state;
    state_even = 0;
    state_odd = 0;
    for (int j = 0; j < 8; j++) begin
      secded_decode(word[72*j +: 72], part, state);
      data[64*j +: 64] = part;
      if (j < 4 && state > state_even)
        state_even = state;
      if (j >= 4 && state > state_odd)
        state_odd = state;
    end
  endfunction

  // Backing memory starts with a pattern derived from the line address, so that a line
  // installed under the wrong address shows up as wrong comptags
  function automatic bit [255:0] initial_line(bit [23:0] line);
    /*verilator no_inline_task*/
    bit [255:0] value;
    longint unsigned x;
    x = {40'h5A_C3E1_0F, line} * 64'hD6E8_FEB8_6659_FD93;
    for (int j = 0; j < 4; j++) begin
      x = x ^ (x >> 29);
      x = x * 64'hBF58_476D_1CE4_E5B9;
      x = x ^ (x >> 31);
      value[64*j +: 64] = x;
    end
    return value;
  endfunction

  function automatic bit [63:0] make_request(bit [1:0] op, bit [2:0] inst, bit [7:0] id, bit [3:0] wdata,
                                             bit [5:0] sector, bit [23:0] line);
    return {op, inst, id, wdata, sector, line, 17'd0};
  endfunction

  function automatic string status_name(bit [3:0] status);
    case (status)
      ST_READ:              return "READ";
      ST_WRITE_ACK:         return "WRITE_ACK";
      ST_ERR_OPCODE:        return "ERR_OPCODE";
      ST_ERR_CLEARING:      return "ERR_CLEARING";
      ST_ERR_DISABLED:      return "ERR_DISABLED";
      ST_ERR_UNCORRECTABLE: return "ERR_UNCORRECTABLE";
      ST_ERR_TAG_PARITY:    return "ERR_TAG_PARITY";
      default:              return $sformatf("status %h", status);
    endcase
  endfunction

endpackage
