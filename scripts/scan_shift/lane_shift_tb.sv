// Scan shift testbench of the equalizer lane netlist.
`timescale 1ns / 1ps
module lane_shift_tb;

  localparam int CHAINS = 8;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift clock, 25 MHz
  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end

  eq_lane dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_mod    (2'd0),
    .in_y0     ('0),
    .in_y1     ('0),
    .in_h0     ('0),
    .in_h1     ('0),
    .in_sigma2 ('0),
    .out_valid (),
    .out_llr   (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
