// Self-checking top-level testbench that plays a generated case file against the demodulator.
module nutria_demod_tb;

  // COMMAND CODES
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_BAD_SIZE = 3;
  localparam int OP_AHB_SYNC = 4;
  localparam int OP_POLL = 5;
  localparam int OP_SEGMENT = 6;
  localparam int OP_EXPECT = 7;
  localparam int OP_WAIT_SEGMENTS = 8;
  localparam int OP_WAIT_CLK = 9;
  localparam int OP_WAIT_OUT = 10;
  localparam int OP_CORE_RESET = 11;
  localparam int OP_AHB_RESET = 12;
  localparam int OP_READY = 13;
  localparam int OP_FFT_GAPS = 14;
  localparam int OP_FIGURE = 15;
  localparam int OP_EXPECT_STALL = 16;
  localparam int OP_WAIT_BEAT = 17;
  localparam int OP_CHECK_FFT_READY = 18;
  localparam int OP_WAIT_HCLK = 19;
  localparam int OP_CHECK_RATE = 20;
  localparam int OP_STOPPED_RESET = 21;

  // llr_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW_SPAN = 2;
  localparam int READY_PULSES = 3;

  // AHB queue entry kinds
  localparam int AHB_KIND_WRITE = 0;
  localparam int AHB_KIND_READ = 1;
  localparam int AHB_KIND_BAD = 2;
  localparam int AHB_KIND_RESET = 3;

  // SIZES
  localparam int COMMANDS = 2048;
  localparam int FFT_BEATS = 48 * 256;
  localparam int LLR_BEATS = 48 * 180;
  localparam int SEGMENTS = 256;
  localparam int EXPECTED = 256;
  localparam int AHB_ENTRIES = 2048;
  localparam int BEATS_PER_SYMBOL = 256;
  localparam int LLR_PER_SYMBOL = 180;
  localparam int WAIT_LIMIT = 200000;
  localparam int REPORT_LIMIT = 12;

  // DEVICE PORTS
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic [255:0] fft_data;
  logic fft_valid;
  logic fft_sos;
  logic fft_sof;
  logic fft_ready;
  logic [143:0] llr_data;
  logic llr_valid;
  logic llr_first;
  logic llr_last;
  logic llr_ready;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en;
  logic test_mode;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  nutria_demod dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fft_data(fft_data),
    .fft_valid(fft_valid),
    .fft_sos(fft_sos),
    .fft_sof(fft_sof),
    .fft_ready(fft_ready),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .llr_ready(llr_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Single slave on the bus, so the slave's own ready closes the loop.
  assign hready = hreadyout;

  // CASE DATA
  logic [159:0] commands [COMMANDS];
  logic [255:0] fft_pool [FFT_BEATS];
  logic [143:0] llr_pool [LLR_BEATS];
  string test_name;
  int unsigned seed;
  real period_ns;
  int errors;
  int watchdog_cycles;
  int symbols_checked;
  int beats_checked;

  // CLOCKS
  // clk stays low while clock_held is set.
  bit clock_held;

  initial begin
    period_ns = 8.695;
    clock_held = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: clk period %0.3f ns", period_ns);
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clock_held) begin
        clk = ~clk;
      end
    end
  end

  // hclk starts with an offset so that the two clocks never share an edge at the start.
  initial begin
    hclk = 1'b0;
    #3.3;
    forever begin
      #10.0;
      hclk = ~hclk;
    end
  end

  longint unsigned clk_cycle;
  realtime last_clk_edge;

  initial begin
    clk_cycle = 0;
    forever begin
      @(posedge clk);
      last_clk_edge = $realtime;
      clk_cycle = clk_cycle + 1;
    end
  end

  // RANDOM NUMBERS
  // A local xorshift keeps the stimulus identical in every simulator for one seed.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // FAILURES
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL [%0t] %s: %s", $realtime, test_name, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("bench: %s: %0d symbols, %0d LLR beats checked", test_name, symbols_checked, beats_checked);
      $display("BENCH PASS");
    end
    else begin
      $display("bench: %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  // RESET MONITOR
  // Counts clk edges at which rst_n was sampled low and the edges since it was released.
  int reset_edges;
  int last_reset_length;
  int release_edges;
  bit armed;
  int flushes;

  initial begin
    reset_edges = 0;
    last_reset_length = 0;
    release_edges = 0;
    armed = 1'b0;
    flushes = 0;
  end

  // Outputs sampled at an edge were produced by the edge before it. rst_n
  // always moves well between edges here, so the ports fall on the second
  // edge after rst_n falls, and fft_ready rises on the fourth after it rises.
  function automatic bit ports_must_be_low();
    if (reset_edges >= 2) begin
      return 1'b1;
    end
    if (reset_edges == 0 && last_reset_length >= 2 && release_edges >= 1 && release_edges <= 3) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit ready_must_rise();
    return reset_edges == 0 && last_reset_length >= 2 && release_edges == 4;
  endfunction

  // FFT SOURCE
  int segment_symbol [SEGMENTS];
  int segment_start [SEGMENTS];
  int segment_count [SEGMENTS];
  bit segment_sos [SEGMENTS];
  bit segment_sof [SEGMENTS];
  bit segment_sof_glitch [SEGMENTS];
  bit segment_sos_glitch [SEGMENTS];
  int segment_glitch_beat [SEGMENTS];
  longint unsigned segment_sos_cycle [SEGMENTS];
  int segments_queued;
  int segments_sent;
  int segment_beat;
  int fft_gap_percent;
  longint unsigned fft_transfers;

  task automatic present_beat();
    int index;
    index = segment_symbol[segments_sent] * BEATS_PER_SYMBOL + segment_start[segments_sent] + segment_beat;
    fft_data = fft_pool[index];
    fft_sos = (segment_sos[segments_sent] && segment_beat == 0)
      || (segment_sos_glitch[segments_sent] && segment_beat == segment_glitch_beat[segments_sent]);
    fft_sof = (segment_sof[segments_sent] && segment_beat == 0)
      || (segment_sof_glitch[segments_sent] && segment_beat == segment_glitch_beat[segments_sent]);
    fft_valid = 1'b1;
  endtask

  initial begin
    bit taken;
    segments_queued = 0;
    segments_sent = 0;
    segment_beat = 0;
    fft_gap_percent = 0;
    fft_transfers = 0;
    fft_valid = 1'b0;
    fft_sos = 1'b0;
    fft_sof = 1'b0;
    fft_data = '0;
    forever begin
      @(posedge clk);
      taken = fft_valid && fft_ready;
      if (taken) begin
        fft_transfers = fft_transfers + 1;
        if (segment_beat == 0) begin
          segment_sos_cycle[segments_sent] = clk_cycle;
        end
        segment_beat = segment_beat + 1;
        if (segment_beat == segment_count[segments_sent]) begin
          segment_beat = 0;
          segments_sent = segments_sent + 1;
        end
      end
      @(negedge clk);

      // A beat not yet taken stays on the bus unchanged.
      if (taken || !fft_valid) begin
        fft_valid = 1'b0;
        fft_sos = 1'b0;
        fft_sof = 1'b0;
        fft_data = '0;
        if (segments_sent < segments_queued && !chance(fft_gap_percent)) begin
          present_beat();
        end
      end
    end
  end

  // LLR SINK
  int ready_mode;
  int ready_parameter;
  int ready_span_left;
  int ready_pulse_count;

  initial begin
    ready_mode = READY_HIGH;
    ready_parameter = 0;
    ready_span_left = 0;
    ready_pulse_count = 0;
    llr_ready = 1'b1;
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_RANDOM: llr_ready = !chance(ready_parameter);
        READY_LOW_SPAN: begin
          if (ready_span_left > 0) begin
            llr_ready = 1'b0;
            ready_span_left = ready_span_left - 1;
          end
          else begin
            llr_ready = 1'b1;
          end
        end
        READY_PULSES: begin
          ready_pulse_count = ready_pulse_count + 1;
          llr_ready = ready_pulse_count % ready_parameter != 0;
        end
        default: llr_ready = 1'b1;
      endcase
    end
  end

  // LLR CHECKER
  int expected_symbol [EXPECTED];
  int expected_queued;
  int expected_done;
  int expected_beat;
  bit last_valid_stalled;
  logic [143:0] last_data;
  logic last_first;
  logic last_last;

  initial begin
    expected_queued = 0;
    expected_done = 0;
    expected_beat = 0;
    symbols_checked = 0;
    beats_checked = 0;
    last_valid_stalled = 1'b0;
  end

  task automatic check_beat();
    int index;
    logic [143:0] expected;
    if (expected_done >= expected_queued) begin
      fail($sformatf("LLR beat with no symbol expected (first %0b last %0b)", llr_first, llr_last));
      return;
    end
    index = expected_symbol[expected_done] * LLR_PER_SYMBOL + expected_beat;
    expected = llr_pool[index];
    if (llr_first !== (expected_beat == 0) || llr_last !== (expected_beat == LLR_PER_SYMBOL - 1)) begin
      fail($sformatf("symbol %0d (case symbol %0d) beat %0d: first %b last %b",
        expected_done, expected_symbol[expected_done], expected_beat, llr_first, llr_last));
    end
    if (llr_data !== expected) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (llr_data[36*slot +: 36] !== expected[36*slot +: 36]) begin
          fail($sformatf("symbol %0d (case symbol %0d) beat %0d slot %0d: got %h expected %h",
            expected_done, expected_symbol[expected_done], expected_beat, slot,
            llr_data[36*slot +: 36], expected[36*slot +: 36]));
        end
      end
    end
    beats_checked = beats_checked + 1;
    expected_beat = expected_beat + 1;
    if (expected_beat == LLR_PER_SYMBOL) begin
      expected_beat = 0;
      expected_done = expected_done + 1;
      symbols_checked = symbols_checked + 1;
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      // Port checks on the values produced by the previous edge
      if (armed) begin
        if ($isunknown(fft_ready) || $isunknown(llr_valid)) begin
          fail($sformatf("fft_ready %b llr_valid %b unknown after reset", fft_ready, llr_valid));
        end
        if (ports_must_be_low() && (fft_ready !== 1'b0 || llr_valid !== 1'b0)) begin
          fail($sformatf("fft_ready %b llr_valid %b high in or just after a core reset (edge %0d of reset, %0d after it)",
            fft_ready, llr_valid, reset_edges, release_edges));
        end
        if (ready_must_rise() && fft_ready !== 1'b1) begin
          fail($sformatf("fft_ready %b on the fourth edge after the core reset", fft_ready));
        end
        if (llr_valid === 1'b0 && llr_data !== '0) begin
          fail($sformatf("llr_data %h while llr_valid is low", llr_data));
        end
        if (llr_valid === 1'b1 && ($isunknown(llr_data) || $isunknown(llr_first) || $isunknown(llr_last))) begin
          fail("unknown bits in a valid LLR beat");
        end
        if (last_valid_stalled && rst_n && reset_edges == 0) begin
          if (llr_valid !== 1'b1 || llr_data !== last_data || llr_first !== last_first || llr_last !== last_last) begin
            fail("LLR beat withdrawn or changed while llr_ready was low");
          end
        end
        if (llr_valid === 1'b1 && llr_ready) begin
          check_beat();
        end
      end
      last_valid_stalled = armed && llr_valid === 1'b1 && !llr_ready;
      last_data = llr_data;
      last_first = llr_first;
      last_last = llr_last;

      // Reset bookkeeping on the rst_n value sampled at this edge
      if (!rst_n) begin
        reset_edges = reset_edges + 1;
        release_edges = 0;
        if (reset_edges == 3) begin
          armed = 1'b1;
          if (expected_beat != 0 || expected_done < expected_queued) begin
            $display("bench: core reset drops %0d expected symbols", expected_queued - expected_done);
          end
          expected_done = expected_queued;
          expected_beat = 0;
          flushes = flushes + 1;
        end
      end
      else begin
        if (reset_edges > 0) begin
          last_reset_length = reset_edges;
        end
        reset_edges = 0;
        release_edges = release_edges + 1;
      end
    end
  end

  // Registered ports may only move on a rising clk edge. In test mode the
  // reset reaches them without the synchronizer.
  always @(fft_ready or llr_valid) begin
    if (armed && !test_mode && $realtime != last_clk_edge) begin
      fail($sformatf("fft_ready %b llr_valid %b changed between clk edges", fft_ready, llr_valid));
    end
  end

  // AHB MASTER
  int ahb_kind [AHB_ENTRIES];
  logic [31:0] ahb_address [AHB_ENTRIES];
  logic [31:0] ahb_value [AHB_ENTRIES];
  logic [31:0] ahb_mask [AHB_ENTRIES];
  logic [31:0] ahb_expected [AHB_ENTRIES];
  logic [31:0] ahb_alternative [AHB_ENTRIES];
  logic [31:0] ahb_result [AHB_ENTRIES];
  bit ahb_check [AHB_ENTRIES];
  int ahb_queued;
  int ahb_issued;
  int ahb_completed;
  bit data_phase;
  int data_entry;
  bit error_first_cycle;
  bit ahb_armed;

  task automatic ahb_push(input int kind, input logic [31:0] address, input logic [31:0] value,
                          input logic [31:0] mask, input logic [31:0] expected,
                          input logic [31:0] alternative, input bit check);
    ahb_kind[ahb_queued] = kind;
    ahb_address[ahb_queued] = address;
    ahb_value[ahb_queued] = value;
    ahb_mask[ahb_queued] = mask;
    ahb_expected[ahb_queued] = expected;
    ahb_alternative[ahb_queued] = alternative;
    ahb_check[ahb_queued] = check;
    ahb_queued = ahb_queued + 1;
  endtask

  task automatic ahb_idle_bus();
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic ahb_complete(input int entry);
    logic [31:0] masked;
    case (ahb_kind[entry])
      AHB_KIND_BAD: begin
        if (!hresp || !error_first_cycle) begin
          fail($sformatf("transfer at %h with hsize %0d ended without a two-cycle ERROR response",
            ahb_address[entry], ahb_mask[entry]));
        end
      end
      default: begin
        if (hresp) begin
          fail($sformatf("ERROR response to a word transfer at %h", ahb_address[entry]));
        end
        if (ahb_kind[entry] == AHB_KIND_READ) begin
          ahb_result[entry] = hrdata;
          masked = hrdata & ahb_mask[entry];
          if (ahb_check[entry] && masked !== ahb_expected[entry] && masked !== ahb_alternative[entry]) begin
            fail($sformatf("read %h: got %h, expected %h under mask %h",
              ahb_address[entry], hrdata, ahb_expected[entry], ahb_mask[entry]));
          end
        end
      end
    endcase
    ahb_completed = entry + 1;
  endtask

  initial begin
    ahb_queued = 0;
    ahb_issued = 0;
    ahb_completed = 0;
    data_phase = 1'b0;
    data_entry = 0;
    error_first_cycle = 1'b0;
    ahb_armed = 1'b0;
    hresetn = 1'b0;
    hwdata = '0;
    hburst = 3'd0;
    hprot = 4'b0011;
    ahb_idle_bus();
    repeat (4) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    ahb_armed = 1'b1;
    forever begin
      @(posedge hclk);

      // Data phase response
      if (ahb_armed && hresetn) begin
        if (!(data_phase && ahb_kind[data_entry] == AHB_KIND_READ) && !(data_phase && ahb_kind[data_entry] == AHB_KIND_BAD)) begin
          if (hrdata !== '0) begin
            fail($sformatf("hrdata %h outside the data phase of a read", hrdata));
          end
        end
        if (data_phase) begin
          if (hreadyout === 1'b1) begin
            ahb_complete(data_entry);
            data_phase = 1'b0;
            error_first_cycle = 1'b0;
          end
          else if (hreadyout === 1'b0 && hresp === 1'b1 && ahb_kind[data_entry] == AHB_KIND_BAD && !error_first_cycle) begin
            error_first_cycle = 1'b1;
          end
          else begin
            fail($sformatf("hreadyout %b hresp %b in the data phase at %h", hreadyout, hresp, ahb_address[data_entry]));
            data_phase = 1'b0;
            ahb_completed = data_entry + 1;
          end
        end
        else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("hreadyout %b hresp %b with no transfer", hreadyout, hresp));
        end
      end

      // Address phase taken at this edge moves to its data phase
      if (htrans == 2'b10 && hsel && !data_phase) begin
        data_phase = 1'b1;
        data_entry = ahb_issued - 1;
      end
      #1.0;
      ahb_idle_bus();
      hwdata = '0;
      if (data_phase && ahb_kind[data_entry] != AHB_KIND_READ) begin
        hwdata = ahb_value[data_entry];
      end

      // Next address phase, held back behind an expected ERROR
      if (!(data_phase && ahb_kind[data_entry] == AHB_KIND_BAD)) begin
        while (ahb_issued < ahb_queued && ahb_kind[ahb_issued] == AHB_KIND_RESET && !data_phase) begin
          ahb_hold_reset(ahb_value[ahb_issued]);
          ahb_issued = ahb_issued + 1;
          ahb_completed = ahb_issued;
        end
        if (ahb_issued < ahb_queued && ahb_kind[ahb_issued] != AHB_KIND_RESET) begin
          hsel = 1'b1;
          hburst = 3'(next_random() % 8);
          hprot = 4'(next_random() % 16);
          haddr = ahb_address[ahb_issued][11:0];
          htrans = 2'b10;
          hwrite = ahb_kind[ahb_issued] != AHB_KIND_READ;
          hsize = 3'd2;
          if (ahb_kind[ahb_issued] == AHB_KIND_BAD) begin
            hsize = ahb_mask[ahb_issued][2:0];
            hwrite = ahb_expected[ahb_issued][0];
          end
          ahb_issued = ahb_issued + 1;
        end
      end
    end
  end

  // hresetn falls between hclk edges and rises just after one, as AHB-Lite releases it.
  task automatic ahb_hold_reset(input int cycles);
    #6.0;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  // COMMAND INTERPRETER
  int figure_first;
  int figure_last;
  bit figure_wanted;
  int rate_first [8];
  int rate_last [8];
  int rate_checks;

  // Symbols at full rate start exactly one symbol apart.
  task automatic check_rates();
    for (int check = 0; check < rate_checks; check++) begin
      for (int segment = rate_first[check] + 1; segment <= rate_last[check]; segment++) begin
        if (segment_sos_cycle[segment] - segment_sos_cycle[segment - 1] != 64'(BEATS_PER_SYMBOL)) begin
          fail($sformatf("segment %0d started %0d cycles after the one before, not %0d",
            segment, segment_sos_cycle[segment] - segment_sos_cycle[segment - 1], BEATS_PER_SYMBOL));
        end
      end
    end
  endtask

  task automatic wait_clk_until_segments(input int count);
    int waited;
    waited = 0;
    while (segments_sent < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("FFT link stuck: %0d of %0d segments taken, beat %0d, fft_ready %b",
          segments_sent, count, segment_beat, fft_ready));
        finish_run();
      end
    end
  endtask

  task automatic wait_symbols_out(input int count);
    int waited;
    waited = 0;
    while (expected_done < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("LLR link stuck: %0d of %0d symbols out, beat %0d", expected_done, count, expected_beat));
        finish_run();
      end
    end
  endtask

  task automatic wait_ahb_idle();
    int waited;
    waited = 0;
    while (ahb_completed < ahb_queued || data_phase) begin
      @(posedge hclk);
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail("AHB queue stuck");
        finish_run();
      end
    end
  endtask

  task automatic poll(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value, input int limit);
    int tries;
    int entry;
    tries = 0;
    forever begin
      entry = ahb_queued;
      ahb_push(AHB_KIND_READ, address, 0, mask, value, value, 1'b0);
      wait_ahb_idle();
      if ((ahb_result[entry] & mask) === value) begin
        return;
      end
      tries = tries + 1;
      if (tries > limit) begin
        fail($sformatf("poll of %h: last %h, waiting for %h under mask %h", address, ahb_result[entry], value, mask));
        return;
      end
    end
  endtask

  // rst_n falls between clk edges, so the source may still present the beat it holds.
  task automatic core_reset(input int cycles);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // rst_n pulses while clk stands still. In test mode the reset bypasses its
  // synchronizer and acts at once, in functional mode it needs clk edges.
  task automatic stopped_clock_reset(input bit mode);
    @(negedge clk);
    clock_held = 1'b1;
    #(period_ns);
    test_mode = mode;
    #1.0;
    rst_n = 1'b0;
    #2.0;
    if (mode && (fft_ready !== 1'b0 || llr_valid !== 1'b0)) begin
      fail($sformatf("fft_ready %b llr_valid %b in a test mode reset", fft_ready, llr_valid));
    end
    rst_n = 1'b1;
    #2.0;
    test_mode = 1'b0;
    #(period_ns);
    clock_held = 1'b0;
  endtask

  task automatic expect_stall(input int cycles, input int beats);
    longint unsigned start;
    start = fft_transfers;
    repeat (cycles) begin
      @(posedge clk);
      if (fft_ready !== 1'b0) begin
        fail($sformatf("fft_ready high while beat 0 should wait (segment %0d beat %0d)", segments_sent, segment_beat));
        return;
      end
    end
    if (fft_transfers != start || segment_beat != beats) begin
      fail($sformatf("stall at beat %0d of segment %0d, expected at beat %0d", segment_beat, segments_sent, beats));
    end
  endtask

  task automatic wait_beat(input int segment, input int beat);
    int waited;
    waited = 0;
    while (!(segments_sent == segment && segment_beat == beat && fft_valid)) begin
      @(negedge clk);
      #0.1;
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("never reached beat %0d of segment %0d", beat, segment));
        finish_run();
      end
    end
  endtask

  task automatic run_commands();
    logic [159:0] word;
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    for (int pc = 0; pc < COMMANDS; pc++) begin
      word = commands[pc];
      if ($isunknown(word)) begin
        fail($sformatf("command %0d unreadable", pc));
        finish_run();
      end
      op = word[159:128];
      a = word[127:96];
      b = word[95:64];
      c = word[63:32];
      d = word[31:0];
      case (op)
        OP_END: return;
        OP_WRITE: ahb_push(AHB_KIND_WRITE, a, b, 0, 0, 0, 1'b0);
        OP_READ: ahb_push(AHB_KIND_READ, a, 0, b, c, d, 1'b1);
        OP_BAD_SIZE: ahb_push(AHB_KIND_BAD, a, b, c, d, 0, 1'b0);
        OP_AHB_SYNC: wait_ahb_idle();
        OP_POLL: poll(a, b, c, d);
        OP_SEGMENT: begin
          segment_symbol[segments_queued] = a;
          segment_start[segments_queued] = int'(b[8:0]);
          segment_count[segments_queued] = int'(b[17:9]) + 1;
          segment_sos[segments_queued] = b[18];
          segment_sof[segments_queued] = b[19];
          segment_sof_glitch[segments_queued] = b[20];
          segment_sos_glitch[segments_queued] = b[21];
          segment_glitch_beat[segments_queued] = int'(b[30:22]);
          segments_queued = segments_queued + 1;
        end
        OP_EXPECT: begin
          expected_symbol[expected_queued] = a;
          expected_queued = expected_queued + 1;
        end
        OP_WAIT_SEGMENTS: wait_clk_until_segments(a);
        OP_WAIT_CLK: repeat (a) @(posedge clk);
        OP_WAIT_OUT: wait_symbols_out(a);
        OP_CORE_RESET: core_reset(a);
        OP_AHB_RESET: ahb_push(AHB_KIND_RESET, 0, a, 0, 0, 0, 1'b0);
        OP_READY: begin
          ready_mode = a;
          ready_parameter = b;
          ready_span_left = b;
          ready_pulse_count = 0;
        end
        OP_FFT_GAPS: fft_gap_percent = a;
        OP_FIGURE: begin
          figure_wanted = 1'b1;
          figure_first = a;
          figure_last = b;
        end
        OP_EXPECT_STALL: expect_stall(a, b);
        OP_WAIT_BEAT: wait_beat(a, b);
        OP_CHECK_FFT_READY: begin
          @(posedge clk);
          if (fft_ready !== a[0]) begin
            fail($sformatf("fft_ready %b, expected %b", fft_ready, a[0]));
          end
        end
        OP_WAIT_HCLK: repeat (a) @(posedge hclk);
        OP_CHECK_RATE: begin
          rate_first[rate_checks] = a;
          rate_last[rate_checks] = b;
          rate_checks = rate_checks + 1;
        end
        OP_STOPPED_RESET: stopped_clock_reset(a[0]);
        default: begin
          fail($sformatf("unknown command %0d at %0d", op, pc));
          finish_run();
        end
      endcase
    end
  endtask

  // WATCHDOG
  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // MAIN
  initial begin
    string prefix;
    real mean;
    errors = 0;
    figure_wanted = 1'b0;
    rate_checks = 0;
    clk_cycle = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    prefix = {"tests/cases/", test_name};
    $readmemh({prefix, "_cmd.hex"}, commands);
    $readmemh({prefix, "_fft.hex"}, fft_pool);
    $readmemh({prefix, "_llr.hex"}, llr_pool);

    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge hclk);
    while (!ahb_armed) begin
      @(posedge hclk);
    end
    repeat (4) @(posedge clk);

    run_commands();

    wait_clk_until_segments(segments_queued);
    wait_symbols_out(expected_queued);
    wait_ahb_idle();
    repeat (400) @(posedge clk);
    if (figure_wanted) begin
      mean = real'(segment_sos_cycle[figure_last] - segment_sos_cycle[figure_first]) / real'(figure_last - figure_first);
      $display("FIGURE symbol_cycles %0.1f", mean);
    end
    check_rates();
    finish_run();
  end

endmodule
