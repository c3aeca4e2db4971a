// Two-antenna combining of the lane: conj(h0) y0 + conj(h1) y1, channel power and denominator.
module lane_combine
  import nutria_pkg::*;
(
  input  logic                           clk_stage1,
  input  logic                           clk_stage2,
  input  logic signed [LANE_BITS-1:0]    y0_re,
  input  logic signed [LANE_BITS-1:0]    y0_im,
  input  logic signed [LANE_BITS-1:0]    y1_re,
  input  logic signed [LANE_BITS-1:0]    y1_im,
  input  logic signed [LANE_BITS-1:0]    h0_re,
  input  logic signed [LANE_BITS-1:0]    h0_im,
  input  logic signed [LANE_BITS-1:0]    h1_re,
  input  logic signed [LANE_BITS-1:0]    h1_im,
  input  logic [SIGMA_BITS-1:0]          sigma2,
  output logic signed [2*LANE_BITS+1:0]  z_re,         // stage 2 register
  output logic signed [2*LANE_BITS+1:0]  z_im,
  output logic [2*LANE_BITS:0]           gain,
  output logic [2*LANE_BITS:0]           denominator
);

  // STAGE 1: PRODUCTS PER ANTENNA
  logic signed [2*LANE_BITS:0]  dot0_re;
  logic signed [2*LANE_BITS:0]  dot0_im;
  logic signed [2*LANE_BITS:0]  dot1_re;
  logic signed [2*LANE_BITS:0]  dot1_im;
  logic [2*LANE_BITS-1:0]       power0;
  logic [2*LANE_BITS-1:0]       power1;
  logic [SIGMA_BITS-1:0]        sigma2_delayed;

  // Each conjugate product takes three multipliers and one shared term, for
  // the same integers as four multipliers:
  //   re = h_re y_re + h_im y_im = y_re (h_re - h_im) + h_im (y_re + y_im)
  //   im = h_re y_im - h_im y_re = y_re (h_re - h_im) + h_re (y_im - y_re)
  // Sums and differences of two LANE_BITS operands take one bit more, and
  // every result fits the 2*LANE_BITS+1 bits of the stage register.
  logic signed [LANE_BITS:0]    h0_diff;
  logic signed [LANE_BITS:0]    h1_diff;
  logic signed [LANE_BITS:0]    y0_sum;
  logic signed [LANE_BITS:0]    y1_sum;
  logic signed [LANE_BITS:0]    y0_diff;
  logic signed [LANE_BITS:0]    y1_diff;
  logic signed [2*LANE_BITS:0]  common0;
  logic signed [2*LANE_BITS:0]  common1;

  assign h0_diff = h0_re - h0_im;
  assign h1_diff = h1_re - h1_im;
  assign y0_sum  = y0_re + y0_im;
  assign y1_sum  = y1_re + y1_im;
  assign y0_diff = y0_im - y0_re;
  assign y1_diff = y1_im - y1_re;
  assign common0 = y0_re * h0_diff;
  assign common1 = y1_re * h1_diff;

  always_ff @(posedge clk_stage1) begin
    dot0_re <= common0 + h0_im * y0_sum;
    dot0_im <= common0 + h0_re * y0_diff;
    dot1_re <= common1 + h1_im * y1_sum;
    dot1_im <= common1 + h1_re * y1_diff;
    power0 <= h0_re * h0_re + h0_im * h0_im;
    power1 <= h1_re * h1_re + h1_im * h1_im;
    sigma2_delayed <= sigma2;
  end

  // STAGE 2: SUMS
  always_ff @(posedge clk_stage2) begin
    z_re <= dot0_re + dot1_re;
    z_im <= dot0_im + dot1_im;
    gain <= power0 + power1;
    denominator <= power0 + power1 + sigma2_delayed;
  end

endmodule
