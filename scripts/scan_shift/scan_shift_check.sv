// Shifts random bits through every scan chain and checks them at the far end.
`timescale 1ns / 1ps
module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int LANES = 0,                   // lanes whose chains follow the level's own
  parameter int LANE_BASE = 16,
  parameter int LANE_CHAINS = 8,
  parameter int EXTRA = 256                  // bits checked behind the longest chain
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 600 + EXTRA;

  int length [CHAINS];
  int spares [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // CHAIN LIST
  // Each chain starts with a line "chain PORT LENGTH ROOTS", then its flops.
  // Spare flops are listed by name, spare_<cluster>_dff_<n>.
  task automatic read_chains(input string path, input int base);
    int file;
    int port;
    int flops;
    int current;
    string line;
    current = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d %d", port, flops) == 2) begin
        if (base + port >= CHAINS || flops < 1 || flops > 600) begin
          $fatal(1, "scan shift: %s lists chain %0d of %0d flops, outside the ports", path, port, flops);
        end
        length[base + port] = flops;
        current = base + port;
      end else if (current >= 0) begin
        for (int index = 0; index + 6 <= line.len(); index++) begin
          if (line.substr(index, index + 5) == "spare_") begin
            spares[current]++;
            break;
          end
        end
      end
    end
    $fclose(file);
  endtask

  // Delay at which the output follows the input for the whole run, or -1.
  function automatic int delay_seen(input int chain, input int cycles);
    for (int delay = 0; delay < cycles - 32; delay++) begin
      bit matched;
      matched = 1'b1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    int longest;
    int cycles;
    int flops;
    int spare_flops;
    int passed;
    int failed;
    int delay;
    int checked [CHAINS];
    int wrong [CHAINS];

    scan_in = '0;
    foreach (length[chain]) begin
      length[chain] = 0;
      spares[chain] = 0;
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    read_chains(path, 0);
    if (LANES > 0) begin
      if (!$value$plusargs("lane_chains=%s", path)) begin
        $fatal(1, "scan shift: no +lane_chains=FILE");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        read_chains(path, LANE_BASE + LANE_CHAINS * lane);
      end
    end
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA;

    // SHIFT
    // Outputs are sampled and inputs changed on the falling edge, half a
    // period away from the capturing edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (length[chain] > 0 && cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            wrong[chain]++;
          end
        end
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // RESULTS
    passed = 0;
    failed = 0;
    flops = 0;
    spare_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      spare_flops += spares[chain];
      if (length[chain] == 0) begin
        $display("chain %2d: no chain listed for this port  FAIL", chain);
        failed++;
      end else if (wrong[chain] == 0 && checked[chain] > 0) begin
        $display("chain %2d: %3d flops, %0d spares, %3d bits out, all correct  pass", chain, length[chain], spares[chain],
                 checked[chain]);
        passed++;
      end else begin
        delay = delay_seen(chain, cycles);
        if (delay < 0) begin
          $display("chain %2d: %3d flops, %3d of %3d bits wrong, pattern never seen  FAIL",
                   chain, length[chain], wrong[chain], checked[chain]);
        end else begin
          $display("chain %2d: %3d flops, %3d of %3d bits wrong, pattern seen after %0d shifts  FAIL",
                   chain, length[chain], wrong[chain], checked[chain], delay);
        end
        failed++;
      end
    end
    $display("scan shift: %0d chains, %0d flops of which %0d spares, %0d cycles at the shift clock", CHAINS, flops,
             spare_flops, cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift: %0d broken chains", failed);
    end
    $finish;
  end

endmodule
