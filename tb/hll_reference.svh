// Slice reference arithmetic

localparam logic [63:0] MIX_1 = 64'hff51_afd7_ed55_8ccd;
localparam logic [63:0] MIX_2 = 64'hc4ce_b9fe_1a85_ec53;
localparam logic [63:0] MIX_1_INVERSE = 64'h4f74_430c_22a5_4005;
localparam logic [63:0] MIX_2_INVERSE = 64'h9cb4_b2f8_1293_37db;

localparam longint ESTIMATE_K = 12098219;
localparam int LN2_FIXED = 726817;
localparam int LC_THRESHOLD = 7000;
localparam longint BIAS_LIMIT = 32768;
localparam logic [47:0] ESTIMATE_MAX = 48'hffff_ffff_ffff;

int ln_table [0:64] = '{
  0, 16257, 32266, 48035, 63570, 78877, 93965, 108839,
  123504, 137968, 152234, 166309, 180198, 193905, 207435, 220793,
  233983, 247009, 259875, 272585, 285143, 297552, 309817, 321939,
  333923, 345771, 357487, 369074, 380534, 391870, 403085, 414181,
  425161, 436027, 446782, 457427, 467966, 478400, 488731, 498961,
  509092, 519126, 529065, 538911, 548665, 558330, 567906, 577395,
  586800, 596120, 605359, 614517, 623596, 632596, 641520, 650369,
  659144, 667846, 676476, 685036, 693527, 701949, 710304, 718593,
  726817};

// Bias table from the model's file. An entry with the top bit set was never loaded.
logic [31:0] bias_table [0:63];

function automatic logic [63:0] fmix64(input logic [63:0] key);
  logic [63:0] h;
  h = key ^ (key >> 33);
  h = h * MIX_1;
  h = h ^ (h >> 33);
  h = h * MIX_2;
  h = h ^ (h >> 33);
  return h;
endfunction

// Invert fmix64, so that a test can pick the hash and derive its key
function automatic logic [63:0] fmix64_inverse(input logic [63:0] hash);
  logic [63:0] k;
  k = hash ^ (hash >> 33);
  k = k * MIX_2_INVERSE;
  k = k ^ (k >> 33);
  k = k * MIX_1_INVERSE;
  k = k ^ (k >> 33);
  return k;
endfunction

function automatic int hash_index(input logic [63:0] hash);
  return int'(hash[63:52]);
endfunction

function automatic int hash_rank(input logic [63:0] hash);
  int zeros;
  zeros = 0;
  for (int bit_number = 51; bit_number >= 0; bit_number--) begin
    if (hash[bit_number])
      break;
    zeros++;
  end
  return zeros + 1;
endfunction

// Build a hash with a given register index and rank (1..53)
function automatic logic [63:0] make_hash(input int index, input int rank, input logic [63:0] noise);
  logic [63:0] hash;
  logic [51:0] low;
  if (rank >= 53) begin
    low = '0;
  end else begin
    low = noise[51:0] & ((52'd1 << (52 - rank)) - 52'd1);
    low = low | (52'd1 << (52 - rank));
  end
  hash = {index[11:0], low};
  return hash;
endfunction

function automatic logic [63:0] make_key(input int index, input int rank, input logic [63:0] noise);
  return fmix64_inverse(make_hash(index, rank, noise));
endfunction

function automatic int bit_length(input logic [127:0] value);
  for (int bit_number = 127; bit_number >= 0; bit_number--) begin
    if (value[bit_number])
      return bit_number + 1;
  end
  return 0;
endfunction

function automatic logic [47:0] raw_estimate(input logic [75:0] zacc);
  int n;
  logic [127:0] wide;
  logic [23:0] mantissa;
  logic [63:0] quotient;
  n = bit_length({52'd0, zacc});
  wide = {52'd0, zacc};
  if (n >= 24)
    wide = wide >> (n - 24);
  else
    wide = wide << (24 - n);
  mantissa = wide[23:0];
  quotient = (64'(ESTIMATE_K) << 24) / {40'd0, mantissa};
  wide = {64'd0, quotient};
  if (n <= 63)
    wide = wide << (63 - n);
  else
    wide = wide >> (n - 63);
  if (wide > {80'd0, ESTIMATE_MAX})
    return ESTIMATE_MAX;
  return wide[47:0];
endfunction

function automatic int linear_count(input int zeros);
  int e;
  int f;
  int i;
  int r;
  int ln1pf;
  int big_l;
  e = bit_length(128'(zeros)) - 1;
  f = (zeros << (12 - e)) - 4096;
  i = f >> 6;
  r = f & 63;
  ln1pf = ln_table[i] + (((ln_table[i + 1] - ln_table[i]) * r) >>> 6);
  big_l = 12 * LN2_FIXED - (e * LN2_FIXED + ln1pf);
  return (big_l + 128) >>> 8;
endfunction

function automatic logic [47:0] estimate(input int zeros, input logic [75:0] zacc);
  logic [47:0] e_raw;
  longint corrected;
  int lc;
  e_raw = raw_estimate(zacc);
  if (zeros > 0) begin
    lc = linear_count(zeros);
    if (lc <= LC_THRESHOLD)
      return 48'(lc);
  end
  if (e_raw < 48'(BIAS_LIMIT)) begin
    corrected = longint'(e_raw) - longint'($signed(bias_table[e_raw >> 9][15:0]));
    return (corrected < 0) ? 48'd0 : 48'(corrected);
  end
  return e_raw;
endfunction
