// Scan shift testbench of the demodulator netlist with its four lanes.
`timescale 1ns / 1ps
module demod_shift_tb;

  localparam int CHAINS = 48;

  logic clk;
  logic hclk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // both shift clocks at 25 MHz and in phase
  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end
  assign hclk = clk;

  nutria_demod dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .fft_data   ('0),
    .fft_valid  (1'b0),
    .fft_sos    (1'b0),
    .fft_sof    (1'b0),
    .fft_ready  (),
    .llr_data   (),
    .llr_valid  (),
    .llr_first  (),
    .llr_last   (),
    .llr_ready  (1'b1),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hburst     ('0),
    .hprot      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS), .LANES(4)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
