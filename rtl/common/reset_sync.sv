// Core reset synchronizer with a port stage and a later core stage.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic core_rst_n
);

  // The stages take rst_n as data and have no reset of their own, so that
  // both edges of the reset reach the core on clock edges and an early
  // assertion can never clear fft_ready or llr_valid between edges.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  assign port_rst_n = test_mode ? rst_n : stage[1];
  assign core_rst_n = test_mode ? rst_n : stage[2];

endmodule
