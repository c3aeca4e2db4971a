// Stand-in equalizer lane that returns a digest of its inputs LANE_DEPTH edges after its input register.
module stub_lane
  import nutria_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [1:0]            in_mod,
  input  logic [31:0]           in_y0,
  input  logic [31:0]           in_y1,
  input  logic [31:0]           in_h0,
  input  logic [31:0]           in_h1,
  input  logic [SIGMA_BITS-1:0] in_sigma2,
  output logic                  out_valid,
  output logic [35:0]           out_llr
);

  logic        valid_pipe [LANE_DEPTH + 1];
  logic [35:0] llr_pipe [LANE_DEPTH + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= LANE_DEPTH; k++) begin
        valid_pipe[k] <= 1'b0;
        llr_pipe[k] <= '0;
      end
    end else begin
      valid_pipe[0] <= in_valid;
      llr_pipe[0] <= in_valid ? {in_mod, in_sigma2[1:0], in_y0[7:0], in_y1[7:0], in_h0[7:0], in_h1[7:0]} : '0;
      for (int k = 1; k <= LANE_DEPTH; k++) begin
        valid_pipe[k] <= valid_pipe[k-1];
        llr_pipe[k] <= llr_pipe[k-1];
      end
    end
  end

  assign out_valid = valid_pipe[LANE_DEPTH];
  assign out_llr = llr_pipe[LANE_DEPTH];

endmodule
