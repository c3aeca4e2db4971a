// Crossbar that hands bank column sel[i] to equalizer lane i.
module read_xbar (
  input  logic [7:0]   sel,        // lane i takes column sel[2i+1:2i]
  input  logic [127:0] q_d0,
  input  logic [127:0] q_d1,
  input  logic [127:0] q_h0,
  input  logic [127:0] q_h1,
  output logic [127:0] lane_y0,
  output logic [127:0] lane_y1,
  output logic [127:0] lane_h0,
  output logic [127:0] lane_h1
);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_y0[32*i +: 32] = q_d0[32*sel[2*i +: 2] +: 32];
      lane_y1[32*i +: 32] = q_d1[32*sel[2*i +: 2] +: 32];
      lane_h0[32*i +: 32] = q_h0[32*sel[2*i +: 2] +: 32];
      lane_h1[32*i +: 32] = q_h1[32*sel[2*i +: 2] +: 32];
    end
  end

endmodule
