// ============================================================================
// rtx_tb_pkg.sv  Testbench arithmetic, profiles and register map
// ============================================================================

package rtx_tb_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int LINES         = 16;
  localparam int STAGING_DEPTH = 8;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_LINE_ENABLE = 12'h004;
  localparam logic [11:0] REG_PARAMS      = 12'h008;

  localparam int FRAME_CFG       = 'h00;
  localparam int IL_CFG          = 'h04;
  localparam int IL_STEP         = 'h08;
  localparam int DTU_COUNT       = 'h0C;
  localparam int REPLAY_COUNT    = 'h10;
  localparam int NACK_DROP_COUNT = 'h14;
  localparam int UNDERFLOW_COUNT = 'h18;
  localparam int PACKET_COUNT    = 'h1C;

  localparam logic [31:0] ID_VALUE = 32'h5254_5831;

  function automatic logic [11:0] line_register(int line, int offset);
    return 12'(32'h100 + 32 * line + offset);
  endfunction

  // ==========================================================================
  // Line profile
  // ==========================================================================

  typedef struct {
    int n;
    int r;
    int q;
    int i;
    int d;
    int l;
  } profile_t;

  function automatic profile_t make_profile(int n, int r, int q, int i, int d, int l);
    profile_t p;
    p.n = n;
    p.r = r;
    p.q = q;
    p.i = i;
    p.d = d;
    p.l = l;
    return p;
  endfunction

  function automatic profile_t reset_profile();
    return make_profile(240, 16, 4, 16, 67, 2048);
  endfunction

  // D^-1 mod I by search, so it does not share the model's method
  function automatic int inverse_mod(int d, int i);
    if (i <= 1) return 0;
    for (int x = 1; x < i; x++) begin
      if ((d * x) % i == 1) return x;
    end
    return -1;
  endfunction

  function automatic int dinv_of(profile_t p);
    return inverse_mod(p.d, p.i);
  endfunction

  function automatic int dstep_of(profile_t p);
    return (p.d - 1) * dinv_of(p);
  endfunction

  function automatic int dwrap_of(profile_t p);
    if (p.i <= 1) return 0;
    return (p.d - 1) * p.i;
  endfunction

  function automatic logic [31:0] frame_word(profile_t p);
    return {12'd0, 4'(p.q), 3'd0, 5'(p.r), 8'(p.n)};
  endfunction

  function automatic logic [31:0] interleaver_word(profile_t p);
    return {4'd0, 12'(p.l), 8'(dinv_of(p)), 8'(p.i)};
  endfunction

  function automatic logic [31:0] step_word(profile_t p);
    return {4'd0, 12'(dwrap_of(p)), 4'd0, 12'(dstep_of(p))};
  endfunction

  // ==========================================================================
  // GF(256), x^8 + x^4 + x^3 + x^2 + 1
  // ==========================================================================

  int gf_exp [512];
  int gf_log [256];
  int rs_gen [17][17];

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // generator prod (x + alpha^i), highest degree first
  function automatic void gf_init();
    int value;
    int poly [17];
    value = 1;
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = value;
      gf_log[value] = power;
      value = value << 1;
      if ((value & 'h100) != 0) value = value ^ 'h11D;
    end
    for (int power = 255; power < 512; power++) gf_exp[power] = gf_exp[power - 255];
    for (int r = 0; r <= 16; r++) begin
      for (int k = 0; k <= 16; k++) poly[k] = 0;
      poly[0] = 1;
      for (int i = 0; i < r; i++) begin
        for (int k = i + 1; k >= 1; k--) poly[k] = poly[k] ^ gf_mul(poly[k - 1], gf_exp[i]);
      end
      for (int k = 0; k <= 16; k++) rs_gen[r][k] = poly[k];
    end
  endfunction

  // ==========================================================================
  // Source payload and DTU digest
  // ==========================================================================

  function automatic logic [7:0] payload_byte(int line, longint offset, logic [31:0] seed);
    logic [31:0] x;
    x = 32'(offset) * 32'h9E37_79B1;
    x = x ^ (32'(line + 1) * 32'h85EB_CA77) ^ seed;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0] ^ x[23:16];
  endfunction

  function automatic logic [31:0] digest_step(logic [31:0] digest, logic [7:0] value);
    return (digest ^ {24'd0, value}) * 32'h0100_0193;
  endfunction

endpackage
