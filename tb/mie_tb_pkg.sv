// ============================================================================
// mie_tb_pkg.sv
// Testbench reference pad cipher, hash and layout
// ============================================================================

package mie_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Types and constants
  // ==========================================================================

  typedef bit [511:0] line_t;
  typedef bit [55:0]  ctr_t;

  localparam bit [7:0] KIND_DATA = 8'h00;
  localparam bit [7:0] KIND_NODE = 8'h10;
  localparam bit [7:0] KIND_MAC  = 8'hFF;

  localparam bit [7:0] ARID_META = 8'h80;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  longint unsigned core_cycle  = 0;
  int              error_count = 0;
  int              error_limit = 20;

  function automatic void report_error(string source, string message);
    error_count++;
    $display("ERROR %s cycle %0d: %s", source, core_cycle, message);
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Random streams
  // ==========================================================================

  // Each process of the bench draws from a stream of its own, so that the
  // traffic of a run does not depend on the order in which the simulator
  // wakes the processes of one edge. With one shared $urandom stream, the
  // sign-off command's Verilator model of the RTL as Yosys reads it gave
  // other write tags and timing than its model of the RTL.
  function automatic bit [31:0] stream_next(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [31:0] stream_start(int seed, int stream);
    bit [31:0] state;
    state = (32'(seed) * 32'h9E37_79B9) ^ (32'(stream + 1) * 32'h85EB_CA6B);
    if (state == '0)
      state = 32'h1;
    repeat (4)
      void'(stream_next(state));
    return state;
  endfunction

  // From 0 to high, as $urandom_range(high)
  function automatic int unsigned stream_range(inout bit [31:0] state, input int unsigned high);
    bit [31:0] value;
    value = stream_next(state);
    return (high == 32'hFFFF_FFFF) ? value : value % (high + 1);
  endfunction

  function automatic bit [63:0] stream_wide(inout bit [31:0] state);
    bit [31:0] high;
    high = stream_next(state);
    return {high, stream_next(state)};
  endfunction

  function automatic line_t stream_line(inout bit [31:0] state);
    line_t data;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = stream_next(state);
    return data;
  endfunction

  // ==========================================================================
  // DES tables, bit 1 is the most significant bit
  // ==========================================================================

  localparam byte unsigned IP_TABLE [64] = '{
    58, 50, 42, 34, 26, 18, 10, 2,  60, 52, 44, 36, 28, 20, 12, 4,
    62, 54, 46, 38, 30, 22, 14, 6,  64, 56, 48, 40, 32, 24, 16, 8,
    57, 49, 41, 33, 25, 17, 9,  1,  59, 51, 43, 35, 27, 19, 11, 3,
    61, 53, 45, 37, 29, 21, 13, 5,  63, 55, 47, 39, 31, 23, 15, 7};

  localparam byte unsigned FP_TABLE [64] = '{
    40, 8, 48, 16, 56, 24, 64, 32,  39, 7, 47, 15, 55, 23, 63, 31,
    38, 6, 46, 14, 54, 22, 62, 30,  37, 5, 45, 13, 53, 21, 61, 29,
    36, 4, 44, 12, 52, 20, 60, 28,  35, 3, 43, 11, 51, 19, 59, 27,
    34, 2, 42, 10, 50, 18, 58, 26,  33, 1, 41, 9,  49, 17, 57, 25};

  localparam byte unsigned E_TABLE [48] = '{
    32, 1,  2,  3,  4,  5,   4,  5,  6,  7,  8,  9,
    8,  9,  10, 11, 12, 13,  12, 13, 14, 15, 16, 17,
    16, 17, 18, 19, 20, 21,  20, 21, 22, 23, 24, 25,
    24, 25, 26, 27, 28, 29,  28, 29, 30, 31, 32, 1};

  localparam byte unsigned P_TABLE [32] = '{
    16, 7, 20, 21, 29, 12, 28, 17,  1, 15, 23, 26, 5, 18, 31, 10,
    2,  8, 24, 14, 32, 27, 3,  9,   19, 13, 30, 6, 22, 11, 4, 25};

  localparam byte unsigned PC1_TABLE [56] = '{
    57, 49, 41, 33, 25, 17, 9,   1,  58, 50, 42, 34, 26, 18,
    10, 2,  59, 51, 43, 35, 27,  19, 11, 3,  60, 52, 44, 36,
    63, 55, 47, 39, 31, 23, 15,  7,  62, 54, 46, 38, 30, 22,
    14, 6,  61, 53, 45, 37, 29,  21, 13, 5,  28, 20, 12, 4};

  localparam byte unsigned PC2_TABLE [48] = '{
    14, 17, 11, 24, 1,  5,   3,  28, 15, 6,  21, 10,
    23, 19, 12, 4,  26, 8,   16, 7,  27, 20, 13, 2,
    41, 52, 31, 37, 47, 55,  30, 40, 51, 45, 33, 48,
    44, 49, 39, 56, 34, 53,  46, 42, 50, 36, 29, 32};

  localparam byte unsigned SHIFT_TABLE [16] = '{1, 1, 2, 2, 2, 2, 2, 2, 1, 2, 2, 2, 2, 2, 2, 1};

  // S1 to S8, four rows of sixteen each
  localparam byte unsigned S_TABLE [512] = '{
    14, 4, 13, 1, 2, 15, 11, 8, 3, 10, 6, 12, 5, 9, 0, 7,
    0, 15, 7, 4, 14, 2, 13, 1, 10, 6, 12, 11, 9, 5, 3, 8,
    4, 1, 14, 8, 13, 6, 2, 11, 15, 12, 9, 7, 3, 10, 5, 0,
    15, 12, 8, 2, 4, 9, 1, 7, 5, 11, 3, 14, 10, 0, 6, 13,

    15, 1, 8, 14, 6, 11, 3, 4, 9, 7, 2, 13, 12, 0, 5, 10,
    3, 13, 4, 7, 15, 2, 8, 14, 12, 0, 1, 10, 6, 9, 11, 5,
    0, 14, 7, 11, 10, 4, 13, 1, 5, 8, 12, 6, 9, 3, 2, 15,
    13, 8, 10, 1, 3, 15, 4, 2, 11, 6, 7, 12, 0, 5, 14, 9,

    10, 0, 9, 14, 6, 3, 15, 5, 1, 13, 12, 7, 11, 4, 2, 8,
    13, 7, 0, 9, 3, 4, 6, 10, 2, 8, 5, 14, 12, 11, 15, 1,
    13, 6, 4, 9, 8, 15, 3, 0, 11, 1, 2, 12, 5, 10, 14, 7,
    1, 10, 13, 0, 6, 9, 8, 7, 4, 15, 14, 3, 11, 5, 2, 12,

    7, 13, 14, 3, 0, 6, 9, 10, 1, 2, 8, 5, 11, 12, 4, 15,
    13, 8, 11, 5, 6, 15, 0, 3, 4, 7, 2, 12, 1, 10, 14, 9,
    10, 6, 9, 0, 12, 11, 7, 13, 15, 1, 3, 14, 5, 2, 8, 4,
    3, 15, 0, 6, 10, 1, 13, 8, 9, 4, 5, 11, 12, 7, 2, 14,

    2, 12, 4, 1, 7, 10, 11, 6, 8, 5, 3, 15, 13, 0, 14, 9,
    14, 11, 2, 12, 4, 7, 13, 1, 5, 0, 15, 10, 3, 9, 8, 6,
    4, 2, 1, 11, 10, 13, 7, 8, 15, 9, 12, 5, 6, 3, 0, 14,
    11, 8, 12, 7, 1, 14, 2, 13, 6, 15, 0, 9, 10, 4, 5, 3,

    12, 1, 10, 15, 9, 2, 6, 8, 0, 13, 3, 4, 14, 7, 5, 11,
    10, 15, 4, 2, 7, 12, 9, 5, 6, 1, 13, 14, 0, 11, 3, 8,
    9, 14, 15, 5, 2, 8, 12, 3, 7, 0, 4, 10, 1, 13, 11, 6,
    4, 3, 2, 12, 9, 5, 15, 10, 11, 14, 1, 7, 6, 0, 8, 13,

    4, 11, 2, 14, 15, 0, 8, 13, 3, 12, 9, 7, 5, 10, 6, 1,
    13, 0, 11, 7, 4, 9, 1, 10, 14, 3, 5, 12, 2, 15, 8, 6,
    1, 4, 11, 13, 12, 3, 7, 14, 10, 15, 6, 8, 0, 5, 9, 2,
    6, 11, 13, 8, 1, 4, 10, 7, 9, 5, 0, 15, 14, 2, 3, 12,

    13, 2, 8, 4, 6, 15, 11, 1, 10, 9, 3, 14, 5, 0, 12, 7,
    1, 15, 13, 8, 10, 3, 7, 4, 12, 5, 6, 11, 0, 14, 9, 2,
    7, 11, 4, 1, 9, 12, 14, 2, 0, 6, 10, 13, 15, 3, 5, 8,
    2, 1, 14, 7, 4, 10, 8, 13, 15, 12, 9, 0, 3, 5, 6, 11};

  // ==========================================================================
  // DES
  // ==========================================================================

  function automatic bit [63:0] des_permute(bit [63:0] value, int width, int count, int table_id);
    bit [63:0] result;
    int        position;
    result = '0;
    for (int i = 0; i < count; i++) begin
      case (table_id)
        0:       position = int'(IP_TABLE[i]);
        1:       position = int'(FP_TABLE[i]);
        2:       position = int'(E_TABLE[i]);
        3:       position = int'(P_TABLE[i]);
        4:       position = int'(PC1_TABLE[i]);
        default: position = int'(PC2_TABLE[i]);
      endcase
      result = {result[62:0], value[width - position]};
    end
    return result;
  endfunction

  function automatic bit [27:0] rotate_left_28(bit [27:0] value, int amount);
    return (amount == 1) ? {value[26:0], value[27]} : {value[25:0], value[27:26]};
  endfunction

  typedef bit [47:0] round_keys_t [16];

  function automatic round_keys_t des_round_keys(bit [63:0] key);
    round_keys_t keys;
    bit [63:0]   selected;
    bit [63:0]   permuted;
    bit [27:0]   c_half;
    bit [27:0]   d_half;
    selected = des_permute(key, 64, 56, 4);
    c_half   = selected[55:28];
    d_half   = selected[27:0];
    for (int r = 0; r < 16; r++) begin
      c_half   = rotate_left_28(c_half, int'(SHIFT_TABLE[r]));
      d_half   = rotate_left_28(d_half, int'(SHIFT_TABLE[r]));
      permuted = des_permute({8'h00, c_half, d_half}, 56, 48, 5);
      keys[r]  = permuted[47:0];
    end
    return keys;
  endfunction

  function automatic bit [31:0] des_feistel(bit [31:0] right, bit [47:0] round_key);
    bit [63:0] mixed;
    bit [63:0] permuted;
    bit [31:0] substituted;
    bit [5:0]  chunk;
    int        row;
    int        column;
    mixed       = des_permute({32'h0, right}, 32, 48, 2) ^ {16'h0, round_key};
    substituted = '0;
    for (int box = 0; box < 8; box++) begin
      chunk       = mixed[47 - 6 * box -: 6];
      row         = int'({chunk[5], chunk[0]});
      column      = int'(chunk[4:1]);
      substituted = {substituted[27:0], S_TABLE[box * 64 + row * 16 + column][3:0]};
    end
    permuted = des_permute({32'h0, substituted}, 32, 32, 3);
    return permuted[31:0];
  endfunction

  function automatic bit [63:0] des_block(bit [63:0] block, bit [63:0] key, bit decrypt);
    round_keys_t keys;
    bit [63:0]   state;
    bit [31:0]   left;
    bit [31:0]   right;
    bit [31:0]   next;
    keys  = des_round_keys(key);
    state = des_permute(block, 64, 64, 0);
    left  = state[63:32];
    right = state[31:0];
    for (int r = 0; r < 16; r++) begin
      next  = left ^ des_feistel(right, keys[decrypt ? 15 - r : r]);
      left  = right;
      right = next;
    end
    return des_permute({right, left}, 64, 64, 1);
  endfunction

  // ==========================================================================
  // Pad cipher
  // ==========================================================================

  // Address bit i lands on key bit i + i/7 + 1, skipping the parity bits
  function automatic bit [63:0] tweak64(bit [33:0] address);
    bit [63:0] tweak;
    tweak = '0;
    for (int i = 0; i < 34; i++)
      tweak[i + i / 7 + 1] = address[i];
    return tweak;
  endfunction

  function automatic bit [63:0] tdes_block(bit [127:0] key, bit [7:0] kind, bit [55:0] counter,
                                           bit [33:0] address);
    bit [63:0] key1;
    bit [63:0] key2;
    bit [63:0] block;
    key1  = key[127:64] ^ tweak64(address);
    key2  = key[63:0];
    block = des_block({kind, counter}, key1, 1'b0);
    block = des_block(block, key2, 1'b1);
    return des_block(block, key1, 1'b0);
  endfunction

  function automatic bit [55:0] tdes_pad(bit [127:0] key, bit [7:0] kind, bit [55:0] counter,
                                         bit [33:0] address);
    bit [63:0] block;
    block = tdes_block(key, kind, counter, address);
    return block[55:0];
  endfunction

  // ==========================================================================
  // Hash over GF(2^64), x^64 + x^4 + x^3 + x + 1
  // ==========================================================================

  function automatic bit [63:0] gf_mul(bit [63:0] a, bit [63:0] b);
    bit [63:0] result;
    bit        carry;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      if (b[i])
        result ^= a;
      carry = a[63];
      a     = {a[62:0], 1'b0};
      if (carry)
        a ^= 64'h1B;
    end
    return result;
  endfunction

  typedef bit [63:0] hpow_t [8];

  // Element j holds H^(j+1)
  function automatic hpow_t hash_powers(bit [63:0] hash_key);
    hpow_t powers;
    powers[0] = hash_key;
    for (int j = 1; j < 8; j++)
      powers[j] = gf_mul(powers[j - 1], hash_key);
    return powers;
  endfunction

  function automatic bit [63:0] hash_line(line_t line, hpow_t hpow);
    bit [63:0] total;
    total = '0;
    for (int i = 0; i < 8; i++)
      total ^= gf_mul(line[64 * i +: 64], hpow[7 - i]);
    return total;
  endfunction

  function automatic bit [55:0] data_mac(bit [127:0] key, hpow_t hpow, line_t line,
                                         bit [55:0] counter, bit [33:0] address);
    bit [63:0] hash;
    hash = hash_line(line, hpow);
    return hash[55:0] ^ tdes_pad(key, KIND_DATA, counter, address);
  endfunction

  function automatic line_t node_hash_line(line_t node);
    line_t words;
    words = '0;
    for (int i = 0; i < 8; i++)
      words[64 * i +: 56] = node[56 * i +: 56];
    return words;
  endfunction

  function automatic bit [55:0] node_mac(bit [127:0] key, hpow_t hpow, line_t node, int level,
                                         bit [55:0] parent_counter, bit [33:0] index);
    bit [63:0] hash;
    hash = hash_line(node_hash_line(node), hpow);
    return hash[55:0] ^ tdes_pad(key, KIND_NODE + 8'(level), parent_counter, index);
  endfunction

  // ==========================================================================
  // Metadata layout and cache sets
  // ==========================================================================

  // Line offset of node (level, 0) from META_BASE
  function automatic bit [33:0] node_offset(int level);
    bit [33:0] offset;
    offset = 34'd1 << 26;
    for (int k = 1; k <= level; k++)
      offset += 34'd1 << (29 - 3 * k);
    return offset;
  endfunction

  // Level-k node count at the largest tree
  function automatic bit [33:0] node_count(int level);
    return 34'd1 << (26 - 3 * level);
  endfunction

  function automatic int cache_set(int level, bit [33:0] index);
    bit [6:0] set;
    set = index[6:0];
    if (level >= 1 && level <= 6)
      set ^= {3'(level), 4'b0000};
    return int'(set);
  endfunction

endpackage
