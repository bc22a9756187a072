package sfb_tb_pkg;

  // SIZES
  localparam int SUBBANDS = 64;
  localparam int OVERLAP = 4;
  localparam int TAPS = SUBBANDS * OVERLAP;
  localparam int GROUPS = 4;
  localparam int STREAMS = 8;
  localparam int LATENCY_LIMIT = 150;
  localparam real PI = 3.141592653589793;

  // Loops in the model run to these variables rather than to the parameters, because Verilator unrolls every loop
  // over a small constant range and the unrolled model takes minutes to compile.
  int subband_count = SUBBANDS;
  int group_count = GROUPS;
  int tap_count = TAPS;

  typedef int block_t [SUBBANDS];
  typedef int taps_t [TAPS];
  typedef logic [31:0] settings_t [16];    // register image, index = byte address / 4

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SHIFT = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5346_4201;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ABANDONED = -1;

  function automatic logic [11:0] group_address(int group);
    return 12'h010 + 12'(4 * group);
  endfunction

  function automatic logic [11:0] inner_address(int group);
    return 12'h020 + 12'(8 * group);
  endfunction

  function automatic logic [11:0] outer_address(int group);
    return 12'h024 + 12'(8 * group);
  endfunction

  function automatic logic [11:0] coefficient_address(int set, int p, int half);
    return 12'h800 | 12'(set << 9) | 12'(p << 3) | 12'(half << 2);
  endfunction

  function automatic bit is_setting(logic [11:0] address);
    return address >= ADDR_SHIFT && address < 12'h040 && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_coefficient(logic [11:0] address);
    return address >= 12'h800 && address < 12'hC00;
  endfunction

  // bits that a settings register keeps
  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address == ADDR_SHIFT)
      return 32'h0000_0007;
    if (address >= 12'h010 && address < 12'h020)
      return 32'h003F_3F01;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] group_word(bit enable, int first, int last);
    return {10'd0, 6'(last), 2'd0, 6'(first), 7'd0, enable};
  endfunction

  function automatic logic [31:0] weight_word(int self_weight, int neighbour_weight);
    return {16'(neighbour_weight), 16'(self_weight)};
  endfunction

  // ARITHMETIC
  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int bitrev6(int index);
    int result = 0;
    for (int b = 0; b < 6; b++)
      if (index[b])
        result |= 1 << (5 - b);
    return result;
  endfunction

  function automatic void twiddle(int length, int exponent, output longint cosine, output longint sine);
    real angle = 2.0 * PI * exponent / length;
    cosine = longint'($floor($cos(angle) * 16384.0 + 0.5));
    sine = longint'($floor($sin(angle) * 16384.0 + 0.5));
  endfunction

  // PROTOTYPE
  function automatic void prototype(output taps_t taps);
    real gains [TAPS];
    real weights [OVERLAP] = '{1.0, 0.971960, $sqrt(2.0) / 2.0, 0.235147};
    real peak = 0.0;
    for (int n = 0; n < tap_count; n++) begin
      real value = weights[0];
      for (int k = 1; k < OVERLAP; k++) begin
        real sign = (k % 2 == 1) ? -1.0 : 1.0;
        value = value + 2.0 * sign * weights[k] * $cos(2.0 * PI * k * (n + 1) / TAPS);
      end
      gains[n] = value;
      if (value > peak)
        peak = value;
    end
    for (int n = 0; n < tap_count; n++)
      taps[n] = int'($floor(32767.0 * gains[n] / peak + 0.5));
  endfunction

  // MAPPING AND EDGE SHARPENING
  function automatic void sharpen(input settings_t settings, input block_t in_i, input block_t in_q,
                                  output block_t out_i, output block_t out_q);
    bit enabled [GROUPS];
    int first [GROUPS];
    int last [GROUPS];
    longint mapped_i [SUBBANDS + 2];
    longint mapped_q [SUBBANDS + 2];

    for (int g = 0; g < group_count; g++) begin
      logic [31:0] word = settings[4 + g];
      first[g] = int'(word[13:8]);
      last[g] = int'(word[21:16]);
      enabled[g] = word[0] && first[g] <= last[g];
    end

    // mapped values, with a zero on each side
    mapped_i[0] = 0;
    mapped_q[0] = 0;
    mapped_i[SUBBANDS + 1] = 0;
    mapped_q[SUBBANDS + 1] = 0;
    for (int k = 0; k < subband_count; k++) begin
      bit pass = 0;
      for (int g = 0; g < group_count; g++)
        if (enabled[g] && k >= first[g] && k <= last[g])
          pass = 1;
      mapped_i[k + 1] = pass ? longint'(in_i[k]) : 0;
      mapped_q[k + 1] = pass ? longint'(in_q[k]) : 0;
    end

    for (int k = 0; k < subband_count; k++) begin
      longint self_weight = 16384;
      longint neighbour_weight = 0;
      bit chosen = 0;

      // group edges take the inner pair
      for (int g = 0; g < group_count; g++)
        if (!chosen && enabled[g] && (k == first[g] || k == last[g])) begin
          self_weight = longint'($signed(settings[8 + 2 * g][15:0]));
          neighbour_weight = longint'($signed(settings[8 + 2 * g][31:16]));
          chosen = 1;
        end

      // group interiors pass unchanged
      for (int g = 0; g < group_count; g++)
        if (!chosen && enabled[g] && k > first[g] && k < last[g])
          chosen = 1;

      // guards take the outer pair
      for (int g = 0; g < group_count; g++)
        if (!chosen && enabled[g] && (k == first[g] - 1 || k == last[g] + 1)) begin
          self_weight = longint'($signed(settings[9 + 2 * g][15:0]));
          neighbour_weight = longint'($signed(settings[9 + 2 * g][31:16]));
          chosen = 1;
        end

      out_i[k] = int'(sat16(round_shift(self_weight * mapped_i[k + 1]
                                        + neighbour_weight * (mapped_i[k] + mapped_i[k + 2]), 14)));
      out_q[k] = int'(sat16(round_shift(self_weight * mapped_q[k + 1]
                                        + neighbour_weight * (mapped_q[k] + mapped_q[k + 2]), 14)));
    end
  endfunction

  // IDFT AND OUTPUT SHIFT
  function automatic void idft(input block_t in_i, input block_t in_q, input int shift,
                               output block_t out_i, output block_t out_q);
    longint work_i [SUBBANDS];
    longint work_q [SUBBANDS];
    int lengths [3] = '{64, 16, 4};
    int exponents [4] = '{0, 2, 1, 3};

    for (int k = 0; k < subband_count; k++) begin
      work_i[k] = in_i[k];
      work_q[k] = in_q[k];
    end

    for (int pass = 0; pass < 3; pass++) begin
      int length = lengths[pass];
      int quarter = length / 4;
      for (int base = 0; base < subband_count; base += length)
        for (int n = 0; n < quarter; n++) begin
          longint x_i [4];
          longint x_q [4];
          longint r_i [4];
          longint r_q [4];
          for (int m = 0; m < 4; m++) begin
            x_i[m] = work_i[base + n + m * quarter];
            x_q[m] = work_q[base + n + m * quarter];
          end

          // first butterfly
          begin
            longint s0_i = x_i[0] + x_i[2];
            longint s0_q = x_q[0] + x_q[2];
            longint s1_i = x_i[1] + x_i[3];
            longint s1_q = x_q[1] + x_q[3];
            longint d0_i = x_i[0] - x_i[2];
            longint d0_q = x_q[0] - x_q[2];
            longint d1_i = x_i[1] - x_i[3];
            longint d1_q = x_q[1] - x_q[3];

            // second butterfly, j * (a + jb) = -b + ja
            r_i[0] = s0_i + s1_i;
            r_q[0] = s0_q + s1_q;
            r_i[1] = s0_i - s1_i;
            r_q[1] = s0_q - s1_q;
            r_i[2] = d0_i - d1_q;
            r_q[2] = d0_q + d1_i;
            r_i[3] = d0_i + d1_q;
            r_q[3] = d0_q - d1_i;
          end

          for (int m = 0; m < 4; m++) begin
            if (pass < 2) begin
              longint cosine;
              longint sine;
              longint product_i;
              longint product_q;
              twiddle(length, n * exponents[m], cosine, sine);
              product_i = round_shift(r_i[m] * cosine - r_q[m] * sine, 14);
              product_q = round_shift(r_i[m] * sine + r_q[m] * cosine, 14);
              r_i[m] = product_i;
              r_q[m] = product_q;
            end
            work_i[base + n + m * quarter] = r_i[m];
            work_q[base + n + m * quarter] = r_q[m];
          end
        end
    end

    // slot i carries time index bitrev6(i)
    for (int i = 0; i < subband_count; i++) begin
      out_i[bitrev6(i)] = int'(sat16(round_shift(work_i[i], shift)));
      out_q[bitrev6(i)] = int'(sat16(round_shift(work_q[i], shift)));
    end
  endfunction

  function automatic void front_end(input settings_t settings, input block_t in_i, input block_t in_q,
                                    output block_t out_i, output block_t out_q);
    block_t sharp_i;
    block_t sharp_q;
    sharpen(settings, in_i, in_q, sharp_i, sharp_q);
    idft(sharp_i, sharp_q, int'(settings[3][2:0]), out_i, out_q);
  endfunction

  // POLYPHASE NETWORK
  class stream_history;
    int count;                                  // earlier blocks held, 0 to OVERLAP - 1
    block_t past_i [OVERLAP - 1];               // index 0 is the previous block
    block_t past_q [OVERLAP - 1];

    function new();
      count = 0;
    endfunction

    function void filter(input taps_t taps, input block_t v_i, input block_t v_q, input bit clear,
                         output block_t y_i, output block_t y_q);
      int held = clear ? 0 : count;
      for (int p = 0; p < subband_count; p++) begin
        longint sum_i = longint'(taps[p]) * v_i[p];
        longint sum_q = longint'(taps[p]) * v_q[p];
        for (int l = 1; l <= held; l++) begin
          sum_i += longint'(taps[p + SUBBANDS * l]) * past_i[l - 1][p];
          sum_q += longint'(taps[p + SUBBANDS * l]) * past_q[l - 1][p];
        end
        y_i[p] = int'(sat16(round_shift(sum_i, 15)));
        y_q[p] = int'(sat16(round_shift(sum_q, 15)));
      end
    endfunction

    function void push(input block_t v_i, input block_t v_q, input bit clear);
      if (clear)
        count = 0;
      for (int l = OVERLAP - 2; l > 0; l--) begin
        past_i[l] = past_i[l - 1];
        past_q[l] = past_q[l - 1];
      end
      past_i[0] = v_i;
      past_q[0] = v_q;
      if (count < OVERLAP - 1)
        count++;
    endfunction
  endclass

  // BENCH RECORDS
  class block_record;
    int number;                                 // order of acceptance
    int stream;
    int start_label;
    int taken;                                  // subband samples received
    bit doomed;                                 // caught by a core reset
    bit clear_allowed [2];
    bit expect_zero;
    block_t in_i;
    block_t in_q;
  endclass

  class settings_version;
    settings_t registers;
    int low;                                    // earliest block start that may use it
    int high;                                   // block starts from here on must use it or a later one
  endclass

  class select_version;
    int set;
    int low;
    int high;
  endclass

  class coefficient_version;
    taps_t taps;
    int low;
    int high;
  endclass

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic int random_sample(int amplitude);
    return random_range(-amplitude, amplitude - 1);
  endfunction

  function automatic void random_taps(input int amplitude, output taps_t taps);
    for (int n = 0; n < tap_count; n++)
      taps[n] = random_sample(amplitude);
  endfunction

endpackage
