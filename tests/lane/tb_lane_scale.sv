// Testbench of the lane scaling with directed saturation cases and random ones.
module tb_lane_scale;
  import nutria_pkg::*;

  localparam int EXPONENT_BITS = $clog2(2 * LANE_BITS + 1);
  localparam int Z_BITS = 2 * LANE_BITS + 2;
  localparam int FRACTION = LANE_BITS;
  localparam int NORMAL_BITS = FRACTION + 5;
  localparam int RECIP_FRACTION = LANE_BITS + 2;
  localparam int SCALE_FRACTION = 6;
  localparam int SCALED_FRACTION = 8;
  localparam int X_FRACTION = 4;
  localparam int BETA_FRACTION = 8;
  localparam longint NORMAL_MOST = (longint'(1) << (NORMAL_BITS - 1)) - 1;
  localparam longint NORMAL_LEAST = -(longint'(1) << (NORMAL_BITS - 1));
  localparam longint X_LIMIT = 2047;
  localparam int PRINTS_PER_SIGNAL = 5;

  typedef struct {
    longint z_re;
    longint z_im;
    longint gain;
    int     exponent;
    int     mod;
    longint reciprocal;
  } scale_case_t;

  logic                            clk = 1'b0;
  logic signed [Z_BITS-1:0]        z_re = '0;
  logic signed [Z_BITS-1:0]        z_im = '0;
  logic [2*LANE_BITS:0]            gain = '0;
  logic [EXPONENT_BITS-1:0]        exponent = '0;
  logic [1:0]                      mod = MOD_QPSK;
  logic [LANE_BITS+1:0]            reciprocal = '0;
  logic signed [11:0]              x_re;
  logic signed [11:0]              x_im;
  logic [7:0]                      beta;

  scale_case_t cases[$];
  int random_cases;
  int checks = 0;
  int errors = 0;
  int prints[string];
  int saturated[string];
  string names[];

  lane_scale dut (
    .clk_stage3 (clk),
    .clk_stage4 (clk),
    .clk_stage5 (clk),
    .clk_stage6 (clk),
    .z_re       (z_re),
    .z_im       (z_im),
    .gain       (gain),
    .exponent   (exponent),
    .mod        (mod),
    .reciprocal (reciprocal),
    .x_re       (x_re),
    .x_im       (x_im),
    .beta       (beta)
  );

  always #5 clk = ~clk;

  // REFERENCE
  // The modulation scale is 8 / a with six fraction bits, where a^2 is the
  // mean symbol energy of the constellation with odd integer levels.
  function automatic longint scale_of(input int code);
    real energy;
    case (code)
      MOD_QPSK: energy = 2.0;
      MOD_QAM16: energy = 10.0;
      default: energy = 42.0;
    endcase
    return longint'($floor(8.0 * $sqrt(energy) * real'(1 << SCALE_FRACTION) + 0.5));
  endfunction

  function automatic longint floor_shift(input longint value, input int bits);
    return value >>> bits;
  endfunction

  function automatic longint normal_of(input longint z, input int shift);
    longint value;
    value = floor_shift(z * (longint'(1) << FRACTION), shift);
    if (value > NORMAL_MOST) begin
      return NORMAL_MOST;
    end
    if (value < NORMAL_LEAST) begin
      return NORMAL_LEAST;
    end
    return value;
  endfunction

  function automatic longint x_of(input longint normal, input int code, input longint recip);
    longint scaled;
    longint value;
    scaled = floor_shift(normal * scale_of(code), FRACTION + SCALE_FRACTION - SCALED_FRACTION);
    value = floor_shift(scaled * recip, SCALED_FRACTION + RECIP_FRACTION - X_FRACTION);
    if (value > X_LIMIT) begin
      return X_LIMIT;
    end
    if (value < -X_LIMIT) begin
      return -X_LIMIT;
    end
    return value;
  endfunction

  function automatic longint beta_of(input longint gain_value, input int shift, input longint recip);
    longint normal_gain;
    normal_gain = (gain_value << FRACTION) >> shift;
    return (normal_gain * recip) >> (FRACTION + RECIP_FRACTION - BETA_FRACTION);
  endfunction

  // CASES
  // The exponent and reciprocal follow the denominator as the reciprocal
  // stage makes them. The reciprocal is 1 / mantissa rounded down and held
  // below 1.0, which keeps beta below one for every gain up to d.
  function automatic scale_case_t case_of(input longint z_re_value, input longint z_im_value,
                                          input longint denominator, input longint gain_value,
                                          input int code);
    scale_case_t entry;
    longint mantissa;
    entry.exponent = 0;
    for (int position = 1; position <= 2 * LANE_BITS; position++) begin
      if (denominator[position]) begin
        entry.exponent = position;
      end
    end
    mantissa = (longint'(1) << FRACTION) | (((denominator << FRACTION) >> entry.exponent) & ((longint'(1) << FRACTION) - 1));
    entry.reciprocal = (longint'(1) << (FRACTION + RECIP_FRACTION)) / mantissa;
    if (entry.reciprocal >= (longint'(1) << RECIP_FRACTION)) begin
      entry.reciprocal = (longint'(1) << RECIP_FRACTION) - 1;
    end
    entry.z_re = z_re_value;
    entry.z_im = z_im_value;
    entry.gain = gain_value;
    entry.mod = code;
    return entry;
  endfunction

  function automatic longint random_below(input longint limit);
    return (((longint'($urandom) << 32) | longint'($urandom)) & 64'h7fff_ffff_ffff_ffff) % limit;
  endfunction

  task automatic add_directed();
    longint edge_values[] = '{NORMAL_MOST, NORMAL_MOST + 1, NORMAL_LEAST, NORMAL_LEAST - 1};
    longint z_most = (longint'(1) << (Z_BITS - 1)) - 1;
    longint z_least = -(longint'(1) << (Z_BITS - 1));
    longint denominators[] = '{longint'(1) << FRACTION, (longint'(1) << (FRACTION + 1)) - 1};

    // Edges of the normal range at exponent FRACTION, where shifted equals z
    foreach (denominators[index]) begin
      for (int code = MOD_QPSK; code <= MOD_QAM64; code++) begin
        foreach (edge_values[first]) begin
          foreach (edge_values[second]) begin
            cases.push_back(case_of(edge_values[first], edge_values[second], denominators[index],
                                    denominators[index] - first, code));
          end
        end
      end
    end

    // Extremes of z at exponent 0
    for (int code = MOD_QPSK; code <= MOD_QAM64; code++) begin
      cases.push_back(case_of(z_most, z_least, 1, 1, code));
      cases.push_back(case_of(z_least, z_most, 0, 0, code));
      cases.push_back(case_of(z_least, z_least, 1, 0, code));
      cases.push_back(case_of(z_most, z_most, 1, 1, code));
    end
  endtask

  // The span of z reaches a few bits past the denominator, so that most
  // random cases lie in the normal range and some saturate.
  task automatic add_random(input int count);
    for (int index = 0; index < count; index++) begin
      int width;
      int span_bits;
      longint denominator;
      longint span;
      width = $urandom_range(0, 2 * LANE_BITS);
      denominator = (width == 0) ? longint'($urandom_range(0, 1)) : (longint'(1) << width) | random_below(longint'(1) << width);
      span_bits = width + $urandom_range(0, 5);
      if (span_bits > Z_BITS - 1) begin
        span_bits = Z_BITS - 1;
      end
      span = longint'(1) << span_bits;
      cases.push_back(case_of(random_below(2 * span) - span, random_below(2 * span) - span, denominator,
                              random_below(denominator + 1), $urandom_range(MOD_QPSK, MOD_QAM64)));
    end
  endtask

  // CHECKS
  task automatic compare(input string name, input int index, input longint actual, input longint expected);
    checks++;
    if (actual != expected) begin
      errors++;
      prints[name]++;
      if (prints[name] <= PRINTS_PER_SIGNAL) begin
        $error("%s of case %0d: %0d, expected %0d", name, index, actual, expected);
      end
    end
  endtask

  task automatic count_saturation(input string name, input longint expected);
    if (expected == NORMAL_MOST) begin
      saturated[{name, " most"}]++;
    end
    if (expected == NORMAL_LEAST) begin
      saturated[{name, " least"}]++;
    end
  endtask

  task automatic check_normal(input int index);
    scale_case_t entry = cases[index];
    longint expected_re = normal_of(entry.z_re, entry.exponent);
    longint expected_im = normal_of(entry.z_im, entry.exponent);
    compare("normal_re", index, longint'(dut.normal_re), expected_re);
    compare("normal_im", index, longint'(dut.normal_im), expected_im);
    count_saturation("normal_re", expected_re);
    count_saturation("normal_im", expected_im);
  endtask

  task automatic check_outputs(input int index);
    scale_case_t entry = cases[index];
    compare("x_re", index, longint'(x_re), x_of(normal_of(entry.z_re, entry.exponent), entry.mod, entry.reciprocal));
    compare("x_im", index, longint'(x_im), x_of(normal_of(entry.z_im, entry.exponent), entry.mod, entry.reciprocal));
    compare("beta", index, longint'(beta), beta_of(entry.gain, entry.exponent, entry.reciprocal));
  endtask

  // RUN
  // Case n enters z and gain at falling edge n, the exponent one cycle
  // later, the modulation two and the reciprocal three, as the stage
  // registers of the lane deliver them.
  initial begin
    if (!$value$plusargs("random=%d", random_cases)) begin
      random_cases = 1000;
    end
    add_directed();
    add_random(random_cases);

    for (int cycle = 0; cycle < cases.size() + 4; cycle++) begin
      @(negedge clk);
      if (cycle >= 2 && cycle - 2 < cases.size()) begin
        check_normal(cycle - 2);
      end
      if (cycle >= 4) begin
        check_outputs(cycle - 4);
      end
      if (cycle < cases.size()) begin
        z_re = Z_BITS'(cases[cycle].z_re);
        z_im = Z_BITS'(cases[cycle].z_im);
        gain = (2*LANE_BITS+1)'(cases[cycle].gain);
      end
      if (cycle >= 1 && cycle - 1 < cases.size()) begin
        exponent = EXPONENT_BITS'(cases[cycle - 1].exponent);
      end
      if (cycle >= 2 && cycle - 2 < cases.size()) begin
        mod = 2'(cases[cycle - 2].mod);
      end
      if (cycle >= 3 && cycle - 3 < cases.size()) begin
        reciprocal = (LANE_BITS+2)'(cases[cycle - 3].reciprocal);
      end
    end

    // Every saturation direction must have been reached on both parts.
    names = '{"normal_re most", "normal_re least", "normal_im most", "normal_im least"};
    foreach (saturated[name]) begin
      $display("%s saturated in %0d cases", name, saturated[name]);
    end
    foreach (names[index]) begin
      checks++;
      if (!saturated.exists(names[index])) begin
        errors++;
        $error("%s never saturated", names[index]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d checks", errors, checks);
    end
    $display("PASS: %0d checks", checks);
    $finish;
  end

endmodule
