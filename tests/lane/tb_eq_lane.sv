// Testbench of one equalizer lane against the model's vectors, back to back and across a reset.
module tb_eq_lane;
  import nutria_pkg::*;

  localparam int MAX_ROWS = 20000;
  localparam int WORDS = 8;
  localparam int REPLAY_ROWS = 40;
  localparam int RESET_ROW = 20;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        in_valid = 1'b0;
  logic [1:0]                  in_mod = 'x;
  logic [31:0]                 in_y0 = 'x;
  logic [31:0]                 in_y1 = 'x;
  logic [31:0]                 in_h0 = 'x;
  logic [31:0]                 in_h1 = 'x;
  logic [SIGMA_BITS-1:0]       in_sigma2 = 'x;
  logic                        out_valid;
  logic [LANE_LLR_BITS-1:0]    out_llr;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  logic [63:0] vectors [2 + WORDS * MAX_ROWS];
  int rows;
  int driven_row = -1;
  int expected_row [LANE_DEPTH + 1];
  int checked = 0;
  int errors = 0;
  string path;

  eq_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_mod    (in_mod),
    .in_y0     (in_y0),
    .in_y1     (in_y1),
    .in_h0     (in_h0),
    .in_h1     (in_h1),
    .in_sigma2 (in_sigma2),
    .out_valid (out_valid),
    .out_llr   (out_llr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  function automatic logic [63:0] field(input int row, input int index);
    return vectors[2 + WORDS * row + index];
  endfunction

  // REFERENCE PIPELINE
  // Entry n holds the row taken by the input register n edges ago, -1 for none.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= LANE_DEPTH; stage++) begin
        expected_row[stage] <= -1;
      end
    end else begin
      expected_row[0] <= (driven_row >= 0 && field(driven_row, 0) == 64'd1) ? driven_row : -1;
      for (int stage = 1; stage <= LANE_DEPTH; stage++) begin
        expected_row[stage] <= expected_row[stage-1];
      end
    end
  end

  task automatic check_output();
    int row;
    logic [LANE_LLR_BITS-1:0] expected;
    row = expected_row[LANE_DEPTH];
    expected = (row >= 0) ? LANE_LLR_BITS'(field(row, 7)) : '0;
    if (out_valid !== (row >= 0) || out_llr !== expected || scan_out !== '0) begin
      errors++;
      if (errors <= 10) begin
        $error("row %0d: out_valid %b out_llr %h, model %0d %h", row, out_valid, out_llr, row >= 0, expected);
      end
    end else if (row >= 0) begin
      checked++;
    end
  endtask

  task automatic drive(input int row);
    driven_row = row;
    if (row < 0) begin
      in_valid = 1'b0;
      in_mod = 'x;
      in_y0 = 'x;
      in_y1 = 'x;
      in_h0 = 'x;
      in_h1 = 'x;
      in_sigma2 = 'x;
    end else begin
      in_valid = field(row, 0) == 64'd1;
      in_mod = 2'(field(row, 1));
      in_y0 = 32'(field(row, 2));
      in_y1 = 32'(field(row, 3));
      in_h0 = 32'(field(row, 4));
      in_h1 = 32'(field(row, 5));
      in_sigma2 = SIGMA_BITS'(field(row, 6));
    end
  endtask

  task automatic next_cycle(input int row);
    @(negedge clk);
    check_output();
    drive(row);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lane/lane.hex";
    end
    $readmemh(path, vectors);
    if (vectors[0] !== 64'(LANE_BITS)) begin
      $fatal(1, "vectors are for LANE_BITS %0d, the package has %0d", vectors[0], LANE_BITS);
    end
    rows = int'(vectors[1]);
    if (rows < 1 || rows > MAX_ROWS) begin
      $fatal(1, "bad row count %0d", rows);
    end

    // RESET WITH UNKNOWN INPUTS
    repeat (4) begin
      next_cycle(-1);
    end
    rst_n = 1'b1;
    repeat (3) begin
      next_cycle(-1);
    end

    // EVERY ROW BACK TO BACK
    for (int row = 0; row < rows; row++) begin
      next_cycle(row);
    end
    repeat (LANE_DEPTH + 2) begin
      next_cycle(-1);
    end

    // RESET WHILE SUBCARRIERS ARE IN FLIGHT
    for (int row = 0; row < REPLAY_ROWS; row++) begin
      next_cycle(row);
      if (row == RESET_ROW) begin
        #2;
        rst_n = 1'b0;
        #1;
        if (out_valid !== 1'b0 || out_llr !== '0) begin
          errors++;
          $error("outputs not cleared by reset");
        end
      end
      if (row == RESET_ROW + 3) begin
        rst_n = 1'b1;
      end
    end
    repeat (LANE_DEPTH + 2) begin
      next_cycle(-1);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches, %0d subcarriers matched", errors, checked);
    end
    $display("PASS: %0d subcarriers matched, LANE_BITS %0d", checked, LANE_BITS);
    $finish;
  end

endmodule
