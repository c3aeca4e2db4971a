// Testbench of the lane's combining stage against the products written out
// in full: conj(h0) y0 + conj(h1) y1, the channel power and the denominator,
// for every input at the edges of its range and for random inputs.
module tb_lane_combine;
  import nutria_pkg::*;

  localparam int EDGES = 6;
  localparam longint EDGE_VALUES [EDGES] = '{
    -(64'sd1 <<< (LANE_BITS - 1)), -(64'sd1 <<< (LANE_BITS - 1)) + 1, -64'sd1, 64'sd0, 64'sd1,
    (64'sd1 <<< (LANE_BITS - 1)) - 1
  };

  logic                          clk = 1'b0;
  logic signed [LANE_BITS-1:0]   y0_re = '0;
  logic signed [LANE_BITS-1:0]   y0_im = '0;
  logic signed [LANE_BITS-1:0]   y1_re = '0;
  logic signed [LANE_BITS-1:0]   y1_im = '0;
  logic signed [LANE_BITS-1:0]   h0_re = '0;
  logic signed [LANE_BITS-1:0]   h0_im = '0;
  logic signed [LANE_BITS-1:0]   h1_re = '0;
  logic signed [LANE_BITS-1:0]   h1_im = '0;
  logic [SIGMA_BITS-1:0]         sigma2 = '0;
  logic signed [2*LANE_BITS+1:0] z_re;
  logic signed [2*LANE_BITS+1:0] z_im;
  logic [2*LANE_BITS:0]          gain;
  logic [2*LANE_BITS:0]          denominator;

  lane_combine dut (
    .clk_stage1  (clk),
    .clk_stage2  (clk),
    .y0_re       (y0_re),
    .y0_im       (y0_im),
    .y1_re       (y1_re),
    .y1_im       (y1_im),
    .h0_re       (h0_re),
    .h0_im       (h0_im),
    .h1_re       (h1_re),
    .h1_im       (h1_im),
    .sigma2      (sigma2),
    .z_re        (z_re),
    .z_im        (z_im),
    .gain        (gain),
    .denominator (denominator)
  );

  always #5 clk = ~clk;

  // Expected outputs of each case, in the order driven
  typedef struct {
    longint z_re;
    longint z_im;
    longint gain;
    longint denominator;
  } expected_t;
  expected_t expected [$];
  int checks = 0;
  int errors = 0;

  task automatic drive(input longint values [9]);
    expected_t entry;
    y0_re = LANE_BITS'(values[0]);
    y0_im = LANE_BITS'(values[1]);
    y1_re = LANE_BITS'(values[2]);
    y1_im = LANE_BITS'(values[3]);
    h0_re = LANE_BITS'(values[4]);
    h0_im = LANE_BITS'(values[5]);
    h1_re = LANE_BITS'(values[6]);
    h1_im = LANE_BITS'(values[7]);
    sigma2 = SIGMA_BITS'(values[8]);
    entry.z_re = values[4] * values[0] + values[5] * values[1] + values[6] * values[2] + values[7] * values[3];
    entry.z_im = values[4] * values[1] - values[5] * values[0] + values[6] * values[3] - values[7] * values[2];
    entry.gain = values[4] * values[4] + values[5] * values[5] + values[6] * values[6] + values[7] * values[7];
    entry.denominator = entry.gain + values[8];
    expected.push_back(entry);
  endtask

  // The outputs of the case driven two edges before
  task automatic compare();
    expected_t entry;
    if (expected.size() < 2) begin
      return;
    end
    entry = expected.pop_front();
    checks++;
    if (longint'(z_re) != entry.z_re || longint'(z_im) != entry.z_im ||
        longint'(gain) != entry.gain || longint'(denominator) != entry.denominator) begin
      errors++;
      if (errors <= 10) begin
        $error("case %0d: z %0d %0d, gain %0d, denominator %0d; expected %0d %0d, %0d, %0d", checks - 1,
               z_re, z_im, gain, denominator, entry.z_re, entry.z_im, entry.gain, entry.denominator);
      end
    end
  endtask

  function automatic longint random_value(input int bits);
    return longint'({$urandom, $urandom}) & ((64'sd1 <<< bits) - 1);
  endfunction

  initial begin
    longint values [9];
    int random_cases;
    if (!$value$plusargs("random=%d", random_cases)) begin
      random_cases = 100000;
    end

    // Every input at each edge value, with the noise variance at its ends
    for (int index = 0; index < EDGES ** 8; index++) begin
      automatic int rest = index;
      for (int input_index = 0; input_index < 8; input_index++) begin
        values[input_index] = EDGE_VALUES[rest % EDGES];
        rest = rest / EDGES;
      end
      values[8] = index % 2 ? (64'sd1 <<< SIGMA_BITS) - 1 : 64'sd0;
      @(negedge clk);
      compare();
      drive(values);
    end

    // Random inputs over the whole range
    for (int index = 0; index < random_cases; index++) begin
      for (int input_index = 0; input_index < 8; input_index++) begin
        values[input_index] = random_value(LANE_BITS) - (64'sd1 <<< (LANE_BITS - 1));
      end
      values[8] = random_value(SIGMA_BITS);
      @(negedge clk);
      compare();
      drive(values);
    end
    // Two cases of zeros carry the last two through the pipeline.
    values = '{default: 64'sd0};
    repeat (2) begin
      @(negedge clk);
      compare();
      drive(values);
    end

    if (errors == 0 && checks == EDGES ** 8 + random_cases) begin
      $display("PASS: %0d checks", checks);
    end else begin
      $display("FAIL: %0d mismatches in %0d checks", errors, checks);
      $fatal(1, "lane combine bench failed");
    end
    $finish;
  end
endmodule
