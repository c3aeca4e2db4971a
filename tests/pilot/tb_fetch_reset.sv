// Testbench of the pilot fetch's control registers through reset, with every register starting unknown.
module tb_fetch_reset;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pp_req;
  logic [35:0]  pp_addr;
  logic         pp_done;
  logic [63:0]  previous_lower;
  logic [63:0]  previous_upper;
  int           errors = 0;

  pilot_fetch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .beat_valid     (1'b0),
    .beat_sos       (1'b0),
    .beat_abort     (1'b0),
    .beat_number    (8'd0),
    .beat_half      (1'b0),
    .beat_parity    (1'b0),
    .beat_prev_ok   (1'b0),
    .pp_req         (pp_req),
    .pp_addr        (pp_addr),
    .q_d0           ('0),
    .q_d1           ('0),
    .pp_done        (pp_done),
    .second         (1'b0),
    .previous_lower (previous_lower),
    .previous_upper (previous_upper)
  );

  always #5 clk = ~clk;

  task automatic expect_zero(input string name, input logic [7:0] value);
    if (value !== 8'd0) begin
      errors++;
      $error("%s is %b after reset, not zero", name, value);
    end
  endtask

  // The read schedule is idle after reset, with no symbol start yet.
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_zero("pending", 8'(dut.pending));
    expect_zero("pair", 8'(dut.pair));
    expect_zero("read_beat", dut.read_beat);
    expect_zero("pp_req", 8'(pp_req));
    expect_zero("pp_done", 8'(pp_done));
    expect_zero("flight", 8'(dut.flight));
    if (errors == 0) begin
      $display("PASS: fetch control registers zero after reset");
    end else begin
      $display("FAIL: %0d fetch control registers not zero after reset", errors);
      $fatal(1, "fetch reset bench failed");
    end
    $finish;
  end
endmodule
