// Checks the permutation unit against vectors from the PUSC model.
module perm_tb;

  localparam int READ_BEATS = 180;
  localparam int READ_CASES = 64;

  logic clk;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   checks = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // VECTORS
  logic [63:0] classify_table [512];
  logic [31:0] pilot_table [64];
  logic [63:0] read_table [READ_CASES * READ_BEATS];

  initial begin
    $readmemh("tests/cases/perm/classify.hex", classify_table);
    $readmemh("tests/cases/perm/pilot_map.hex", pilot_table);
    $readmemh("tests/cases/perm/read_gen.hex", read_table);
  end

  // CLASSIFIER
  logic [7:0]  beat;
  logic        parity;
  logic [7:0]  kind;
  logic [23:0] cluster;
  logic [15:0] pos;
  logic [7:0]  row;
  logic [7:0]  col;

  perm_classify u_classify (
    .beat   (beat),
    .parity (parity),
    .kind   (kind),
    .cluster(cluster),
    .pos    (pos),
    .row    (row),
    .col    (col)
  );

  task automatic check_classify();
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 256; b++) begin
        beat = 8'(b);
        parity = 1'(p);
        #1;
        checks++;
        if ({kind, cluster, pos, row, col} !== classify_table[256 * p + b]) begin
          $error("classify parity %0d beat %0d: got %h, want %h", p, b,
                 {kind, cluster, pos, row, col}, classify_table[256 * p + b]);
          errors++;
        end
      end
    end
  endtask

  // PILOT MAP
  logic [4:0]  pair;
  logic [23:0] pp_cluster;
  logic [7:0]  pp_which;

  perm_pilot_map u_pilot_map (
    .pair      (pair),
    .parity    (parity),
    .pp_cluster(pp_cluster),
    .pp_which  (pp_which)
  );

  task automatic check_pilot_map();
    for (int p = 0; p < 2; p++) begin
      for (int m = 0; m < 30; m++) begin
        pair = 5'(m);
        parity = 1'(p);
        #1;
        checks++;
        if ({pp_cluster, pp_which} !== pilot_table[32 * p + m]) begin
          $error("pilot map parity %0d pair %0d: got %h, want %h", p, m,
                 {pp_cluster, pp_which}, pilot_table[32 * p + m]);
          errors++;
        end
      end
    end
  endtask

  // READ GENERATOR
  logic        start = 1'b0;
  logic [4:0]  perm_base = 5'd0;
  logic        renumber = 1'b0;
  logic        advance = 1'b0;
  logic        valid;
  logic [31:0] rd_addr;
  logic [7:0]  rd_sel;
  logic [19:0] rd_subch;
  logic        first;
  logic        last;

  perm_unit u_perm (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .perm_base(perm_base),
    .renumber (renumber),
    .advance  (advance),
    .valid    (valid),
    .rd_addr  (rd_addr),
    .rd_sel   (rd_sel),
    .rd_subch (rd_subch),
    .first    (first),
    .last     (last)
  );

  // Runs one symbol. gap_percent is the chance of a cycle without advance,
  // and stop_after > 0 abandons the symbol after that many beats.
  task automatic run_symbol(int base, int rule, int gap_percent, int stop_after);
    int index;
    int wait_cycles;
    logic [63:0] want;
    index = 0;
    wait_cycles = 0;
    @(negedge clk);
    start = 1'b1;
    perm_base = 5'(base);
    renumber = 1'(rule);
    advance = 1'b0;
    @(negedge clk);
    start = 1'b0;
    perm_base = 5'(~base);
    renumber = (rule == 0);
    while (!valid) begin
      wait_cycles++;
      if (wait_cycles > 4) begin
        $error("base %0d rule %0d: valid not up %0d cycles after start", base, rule, wait_cycles);
        errors++;
        return;
      end
      @(negedge clk);
    end
    while (index < READ_BEATS && (stop_after == 0 || index < stop_after)) begin
      advance = ($urandom_range(99) >= gap_percent);
      if (!valid) begin
        $error("base %0d rule %0d: valid low at beat %0d", base, rule, index);
        errors++;
        return;
      end
      want = read_table[(32 * rule + base) * READ_BEATS + index];
      checks++;
      if ({2'b00, first, last, rd_subch, rd_sel, rd_addr} !== want) begin
        $error("base %0d rule %0d beat %0d: got %h, want %h", base, rule, index,
               {2'b00, first, last, rd_subch, rd_sel, rd_addr}, want);
        errors++;
      end
      if (advance) begin
        index++;
      end
      @(negedge clk);
    end
    advance = 1'b0;
    if (stop_after == 0) begin
      repeat (2) @(negedge clk);
      if (valid) begin
        $error("base %0d rule %0d: valid still high after beat %0d", base, rule, READ_BEATS);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    beat = 8'd0;
    parity = 1'b0;
    pair = 5'd0;
    #1;
    check_classify();
    check_pilot_map();

    repeat (3) @(negedge clk);
    if (valid !== 1'b0 || first !== 1'b0 || last !== 1'b0) begin
      $error("outputs not low in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if ($isunknown({valid, first, last, rd_addr, rd_sel, rd_subch})) begin
      $error("outputs unknown after reset");
      errors++;
    end

    // every zone setting back to back, then with random gaps
    for (int rule = 0; rule < 2; rule++) begin
      for (int base = 0; base < 32; base++) begin
        run_symbol(base, rule, 0, 0);
      end
    end
    for (int rule = 0; rule < 2; rule++) begin
      for (int base = 0; base < 32; base += 5) begin
        run_symbol(base, rule, 40, 0);
      end
    end

    // restart in mid symbol
    run_symbol(7, 1, 0, 61);
    run_symbol(22, 0, 20, 0);

    $display("perm_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "perm_tb failed");
    end
    $finish;
  end

endmodule
