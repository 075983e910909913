// ============================================================================
// format.svh : profile bin format, encode and add as reference
// ============================================================================

function automatic logic [31:0] bin_encode(logic [15:0] m, logic [5:0] e);
  logic [79:0] v;
  int          k;
  int          exponent;
  v = ({64'd0, m} << e) >> 12;
  if (v < 80'(1) << 25) begin
    return {6'd0, v[25:0]};
  end
  k = 79;
  while (!v[k]) k--;
  exponent = k - 24;
  if (exponent > 63) begin
    return {6'd63, 26'h3FF_FFFF};
  end
  return {6'(exponent), 26'(v >> (exponent - 1))};
endfunction

function automatic logic [31:0] bin_add(logic [31:0] a, logic [31:0] b);
  int          base_a;
  int          base_b;
  int          base;
  int          shift;
  logic [27:0] sum;
  logic [31:0] t;
  base_a = (a[31:26] == 0) ? 1 : int'(a[31:26]);
  base_b = (b[31:26] == 0) ? 1 : int'(b[31:26]);
  if (base_b > base_a) begin
    t = a; a = b; b = t;
    base = base_a; base_a = base_b; base_b = base;
  end
  shift = base_a - base_b;
  sum = {2'd0, a[25:0]} + ((shift >= 26) ? 28'd0 : ({2'd0, b[25:0]} >> shift));
  base = base_a;
  if (sum >= 28'(1) << 26) begin
    sum = sum >> 1;
    base++;
  end
  if (base > 63) return {6'd63, 26'h3FF_FFFF};
  if (base == 1 && sum < 28'(1) << 25) return {6'd0, sum[25:0]};
  return {6'(base), sum[25:0]};
endfunction
