// Four-state bench that fails when a control output of the demodulator is unknown after reset.

module reset_xcheck_tb;
  import nutria_pkg::*;

  localparam realtime CLK_PERIOD = 8.695;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int SYNC_EDGES = 3;             // reset synchronizer depth, outputs known after it
  localparam int SYMBOLS = 2;
  localparam int DRAIN_CYCLES = 1200;
  localparam int REPORT_LIMIT = 10;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // DEVICE PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   hclk = 1'b0;
  logic                   hresetn = 1'b0;
  logic [255:0]           fft_data = '0;
  logic                   fft_valid = 1'b0;
  logic                   fft_sos = 1'b0;
  logic                   fft_sof = 1'b0;
  logic                   fft_ready;
  logic [143:0]           llr_data;
  logic                   llr_valid;
  logic                   llr_first;
  logic                   llr_last;
  logic                   llr_ready = 1'b1;
  logic                   hsel = 1'b0;
  logic [11:0]            haddr = '0;
  logic [1:0]             htrans = TRANS_IDLE;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'b010;
  logic [2:0]             hburst = '0;
  logic [3:0]             hprot = '0;
  logic [31:0]            hwdata = '0;
  logic                   hready;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The only slave on the bus, so hready follows its own hreadyout.
  assign hready = hreadyout;

  nutria_demod dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .fft_data  (fft_data),
    .fft_valid (fft_valid),
    .fft_sos   (fft_sos),
    .fft_sof   (fft_sof),
    .fft_ready (fft_ready),
    .llr_data  (llr_data),
    .llr_valid (llr_valid),
    .llr_first (llr_first),
    .llr_last  (llr_last),
    .llr_ready (llr_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // OUTPUT CHECKS
  // Outputs are sampled mid-cycle, once every register has settled, and the
  // bench's own handshakes use these samples too, which keeps them free of
  // races with zero-delay cell models. The core side is checked from the
  // edge where the synchronized reset is first asserted, and the AHB side
  // from the first hclk edge, since hresetn acts without a clock.
  int    core_edges = 0;
  int    core_checked = 0;
  int    ahb_checked = 0;
  int    unknown_core = 0;
  int    unknown_ahb = 0;
  int    data_not_zero = 0;
  int    unknown_read = 0;
  int    read_phases = 0;
  int    fft_taken = 0;
  int    llr_beats = 0;
  int    llr_firsts = 0;
  int    llr_lasts = 0;
  int    error_responses = 0;
  bit    ahb_started = 1'b0;
  bit    read_phase = 1'b0;
  logic  fft_ready_mid = 1'b0;
  logic  hreadyout_mid = 1'b0;
  string phase = "reset";

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(negedge clk) begin
    fft_ready_mid = fft_ready;
    if (core_edges >= SYNC_EDGES) begin
      core_checked++;
      if ($isunknown({fft_ready, llr_valid, llr_first, llr_last})) begin
        if (unknown_core < REPORT_LIMIT) begin
          $display("%t %s: unknown core output fft_ready=%b llr_valid=%b llr_first=%b llr_last=%b",
                   $realtime, phase, fft_ready, llr_valid, llr_first, llr_last);
        end
        unknown_core++;
      end
      if (llr_valid !== 1'b1 && llr_data !== '0) begin
        if (data_not_zero < REPORT_LIMIT) begin
          $display("%t %s: llr_data=%h while llr_valid=%b", $realtime, phase, llr_data, llr_valid);
        end
        data_not_zero++;
      end
    end

    // beats that the next edge transfers
    if (fft_valid === 1'b1 && fft_ready === 1'b1) begin
      fft_taken++;
    end
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      llr_beats++;
      llr_firsts += int'(llr_first === 1'b1);
      llr_lasts += int'(llr_last === 1'b1);
    end
  end

  always @(posedge hclk) begin
    ahb_started <= 1'b1;
  end

  always @(negedge hclk) begin
    hreadyout_mid = hreadyout;
    if (ahb_started) begin
      ahb_checked++;
      if ($isunknown({hreadyout, hresp})) begin
        if (unknown_ahb < REPORT_LIMIT) begin
          $display("%t %s: unknown AHB output hreadyout=%b hresp=%b", $realtime, phase, hreadyout, hresp);
        end
        unknown_ahb++;
      end
      if (hresp === 1'b1 && hreadyout === 1'b0) begin
        error_responses++;
      end
      if (read_phase) begin
        read_phases++;
        if ($isunknown(hrdata)) begin
          if (unknown_read < REPORT_LIMIT) begin
            $display("%t %s: unknown read data hrdata=%h", $realtime, phase, hrdata);
          end
          unknown_read++;
        end
      end
    end
    read_phase = hsel && htrans == TRANS_NONSEQ && !hwrite && hsize == 3'b010 && hready === 1'b1;
  end

  // AHB MASTER
  // One transfer at a time, each followed by an idle cycle.
  logic [11:0] read_addresses [8] = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h040, 12'hFFC};

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] value,
                              input logic [2:0] size = 3'b010);
    hclk_step();
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    haddr = address;
    hsize = size;
    hclk_step();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = write ? value : 32'd0;
    do begin
      hclk_step();
    end while (hreadyout_mid !== 1'b1);
    hwdata = 32'd0;
  endtask

  task automatic ahb_reads();
    foreach (read_addresses[i]) begin
      ahb_transfer(1'b0, read_addresses[i], 32'd0);
    end
  endtask

  // A set for symbols 0 to 255 of one subframe, pilot parity 0, QPSK on every subchannel.
  task automatic ahb_commit_set(input logic [7:0] subframe);
    ahb_transfer(1'b1, 12'h010, 32'h0000_0000);
    ahb_transfer(1'b1, 12'h014, {16'h00FF, 8'h00, subframe});
    ahb_transfer(1'b1, 12'h018, 32'h0000_0000);
    ahb_transfer(1'b1, 12'h01C, 32'h0000_0000);
    ahb_transfer(1'b1, 12'h020, 32'h0000_0001);
  endtask

  // FFT SOURCE
  // A beat stays on the link until it is taken.
  task automatic fft_symbols(input int count);
    clk_step();
    for (int symbol = 0; symbol < count; symbol++) begin
      for (int beat = 0; beat < BEATS_PER_SYMBOL; beat++) begin
        fft_valid = 1'b1;
        fft_sos = (beat == 0);
        fft_sof = (beat == 0 && symbol == 0);
        for (int word = 0; word < 8; word++) begin
          fft_data[32 * word +: 32] = $urandom();
        end
        do begin
          clk_step();
        end while (fft_ready_mid !== 1'b1);
      end
    end
    fft_valid = 1'b0;
    fft_sos = 1'b0;
    fft_sof = 1'b0;
    fft_data = '0;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) begin
      clk_step();
    end
  endtask

  // Inputs change shortly after an edge, never on it.
  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // SEQUENCE
  initial begin
    // both resets from time zero, rst_n released between edges
    clk_cycles(RESET_CYCLES);
    hclk_step();
    hresetn = 1'b1;
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;

    phase = "idle";
    clk_cycles(64);

    phase = "reads";
    ahb_reads();
    ahb_transfer(1'b0, 12'h000, 32'd0, 3'b000);

    // subframe 0 with decoder backpressure during its first symbol's output
    phase = "traffic";
    ahb_commit_set(8'd0);
    fork
      fft_symbols(SYMBOLS);
      begin
        clk_cycles(BEATS_PER_SYMBOL + 100);
        llr_ready = 1'b0;
        clk_cycles(24);
        llr_ready = 1'b1;
      end
    join
    ahb_reads();
    ahb_commit_set(8'd1);
    clk_cycles(DRAIN_CYCLES);

    // the core reset in the middle of subframe 1, whose rest is dropped
    phase = "core reset";
    fork
      fft_symbols(1);
      begin
        clk_cycles(BEATS_PER_SYMBOL / 2);
        rst_n = 1'b0;
        clk_cycles(8);
        rst_n = 1'b1;
      end
    join

    // hresetn in the middle of reads, released on an hclk edge
    phase = "AHB reset";
    fork
      ahb_reads();
      begin
        hclk_step();
        #(HCLK_PERIOD / 4);
        hresetn = 1'b0;
        hclk_step();
        hclk_step();
        hresetn = 1'b1;
      end
    join
    ahb_reads();

    // numbering restarts at subframe 0 after the core reset
    phase = "after resets";
    ahb_commit_set(8'd0);
    fft_symbols(1);
    ahb_reads();
    clk_cycles(DRAIN_CYCLES);
    finish_run();
  end

  // SUMMARY
  // A run that moved no beat or got no error response has not exercised the
  // outputs it claims to check, so it fails as well.
  function automatic int report_counts();
    $display("reset xcheck: %0d core cycles and %0d AHB cycles checked, %0d AHB reads", core_checked, ahb_checked,
             read_phases);
    $display("reset xcheck: %0d FFT beats taken, %0d LLR beats (%0d first, %0d last), %0d error responses", fft_taken,
             llr_beats, llr_firsts, llr_lasts, error_responses);
    $display("reset xcheck: unknown core outputs %0d, llr_data not zero %0d, unknown AHB outputs %0d, unknown read data %0d",
             unknown_core, data_not_zero, unknown_ahb, unknown_read);
    return unknown_core + data_not_zero + unknown_ahb + unknown_read;
  endfunction

  task automatic finish_run();
    int faults;
    faults = report_counts();
    if (fft_taken == 0 || llr_beats == 0 || llr_firsts == 0 || llr_lasts == 0 || error_responses == 0) begin
      $error("reset xcheck: FAIL, the run did not exercise both links and the error response");
    end else if (faults > 0) begin
      $error("reset xcheck: FAIL, %0d faults", faults);
    end else begin
      $display("reset xcheck: PASS");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(200us);
    void'(report_counts());
    $error("reset xcheck: FAIL, time-out in phase %s", phase);
    $finish;
  end

endmodule
