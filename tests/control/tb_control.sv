// Testbench of the input buffer, control unit, registers and reset synchronizer.
`timescale 1ps/1ps
module tb_control;

  localparam int CLK_HALF = 4348;        // 8.695 ns
  localparam int HCLK_HALF = 10000;      // 20 ns

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] STATUS_CLEAR = 12'h008;
  localparam logic [11:0] SET_ZONE = 12'h010;
  localparam logic [11:0] SET_RANGE = 12'h014;
  localparam logic [11:0] SET_MOD0 = 12'h018;
  localparam logic [11:0] SET_MOD1 = 12'h01C;
  localparam logic [11:0] COMMIT = 12'h020;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(HCLK_HALF) hclk = !hclk;

  // DUT SIGNALS
  logic         port_rst_n;
  logic         core_rst_n;
  logic [255:0] fft_data = '0;
  logic         fft_valid = 1'b0;
  logic         fft_sos = 1'b0;
  logic         fft_sof = 1'b0;
  logic         fft_ready;
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_sos;
  logic         head_sof;
  logic         head_pop;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic         set_req;
  logic         set_ack;
  logic [12:0]  held_zone;
  logic [24:0]  held_range;
  logic [59:0]  held_mod;
  logic         error_flag;
  logic         wait_flag;
  logic         snap_req;
  logic [1:0]   snap_queued;
  logic [7:0]   snap_subframe;
  logic         snap_ack;

  logic         wr_valid;
  logic         wr_sos;
  logic [7:0]   wr_beat;
  logic         wr_half;
  logic [255:0] wr_data;
  logic         wr_parity;
  logic [10:0]  wr_seed;
  logic         wr_prev_ok;
  logic         wr_abort;
  logic         pilot_done = 1'b0;
  logic         pp_done = 1'b0;
  logic [9:0]   half_perm_base;
  logic [1:0]   half_renumber;
  logic [119:0] half_mod;
  logic         rd_pending;
  logic         rd_half;
  logic         rd_take = 1'b0;
  logic         rd_done = 1'b0;

  // DESIGN UNDER TEST
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n)
  );

  // The core clock runs at every edge here, so the idle gate is always
  // open.
  fft_in u_fft_in (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .gate_enable (1'b1),
    .fft_data    (fft_data),
    .fft_valid   (fft_valid),
    .fft_sos     (fft_sos),
    .fft_sof     (fft_sof),
    .fft_ready   (fft_ready),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_sos    (head_sos),
    .head_sof    (head_sof),
    .head_pop    (head_pop),
    .slot_write  ()
  );

  param_ctl u_param_ctl (
    .clk            (clk),
    .core_clk       (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .gate_enable    (1'b1),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_sos       (head_sos),
    .head_sof       (head_sof),
    .head_pop       (head_pop),
    .set_req        (set_req),
    .set_ack        (set_ack),
    .held_zone      (held_zone),
    .held_range     (held_range),
    .held_mod       (held_mod),
    .error_flag     (error_flag),
    .wait_flag      (wait_flag),
    .snap_req       (snap_req),
    .snap_queued    (snap_queued),
    .snap_subframe  (snap_subframe),
    .snap_ack       (snap_ack),
    .wr_valid       (wr_valid),
    .wr_sos         (wr_sos),
    .wr_beat        (wr_beat),
    .wr_half        (wr_half),
    .wr_data        (wr_data),
    .wr_parity      (wr_parity),
    .wr_seed        (wr_seed),
    .wr_prev_ok     (wr_prev_ok),
    .wr_abort       (wr_abort),
    .pilot_done     (pilot_done),
    .pp_done        (pp_done),
    .half_perm_base (half_perm_base),
    .half_renumber  (half_renumber),
    .half_mod       (half_mod),
    .rd_pending     (rd_pending),
    .rd_half        (rd_half),
    .rd_take        (rd_take),
    .rd_done        (rd_done),
    .set_wake       (),
    .status_wake    (),
    .unread         ()
  );

  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .set_req       (set_req),
    .set_ack       (set_ack),
    .held_zone     (held_zone),
    .held_range    (held_range),
    .held_mod      (held_mod),
    .error_flag    (error_flag),
    .wait_flag     (wait_flag),
    .snap_req      (snap_req),
    .snap_queued   (snap_queued),
    .snap_subframe (snap_subframe),
    .snap_ack      (snap_ack)
  );

  int errors = 0;
  int read_cycles = 210;                 // data and pilot reads of one half
  int pp_cycles = 40;                    // previous-pilot reads of one symbol

  task automatic fail(input string what);
    errors++;
    $error("%0t: %s", $time, what);
  endtask

  // PARAMETER SETS
  typedef struct {
    logic [4:0]  perm_base;
    logic        renumber;
    logic [4:0]  idcell;
    logic [1:0]  segment;
    logic [7:0]  subframe;
    logic [7:0]  first;
    logic [7:0]  last;
    logic        parity;
    logic [59:0] mod;
  } set_t;

  function automatic set_t make_set(input int perm_base, input int subframe, input int first,
                                    input int last, input int parity, input int idcell,
                                    input int segment);
    set_t s;
    s.perm_base = 5'(perm_base);
    s.renumber = 1'(perm_base % 2);
    s.idcell = 5'(idcell);
    s.segment = 2'(segment);
    s.subframe = 8'(subframe);
    s.first = 8'(first);
    s.last = 8'(last);
    s.parity = 1'(parity);
    s.mod = {28'(perm_base * 997 + subframe), 32'(32'h9E37_79B9 * (perm_base + 1))};
    return s;
  endfunction

  function automatic logic [10:0] seed_of(input set_t s);
    return {4'b1111, 2'(s.segment + 2'd1), s.idcell};
  endfunction

  // FFT NEIGHBOR
  // Beats carry a symbol tag and the beat number in every word, so each
  // stored beat can be traced back to what was sent.
  typedef struct {
    logic        sos;
    logic        sof;
    logic [15:0] tag;
    logic [7:0]  beat;
  } beat_t;

  beat_t beat_queue [$];
  int    stall_cycles = 0;               // cycles with a beat offered and not taken
  int    taken_beats = 0;
  int    pause_tag = -1;               // stop before this beat
  int    pause_beat = -1;

  function automatic logic [255:0] beat_data(input logic [15:0] tag, input logic [7:0] beat);
    return {8{tag, beat, 8'hA5}};
  endfunction

  always @(posedge clk) begin
    if (fft_valid && fft_ready) begin
      taken_beats++;
      if (!core_rst_n || !port_rst_n) begin
        fail("beat taken while the core is in reset");
      end
    end
    if (fft_valid && !fft_ready) begin
      stall_cycles++;
    end
    if (!(fft_valid && !fft_ready)) begin
      if (beat_queue.size() > 0 && !(beat_queue[0].tag == 16'(pause_tag) && beat_queue[0].beat == 8'(pause_beat))) begin
        beat_t b;
        b = beat_queue.pop_front();
        fft_valid <= 1'b1;
        fft_sos <= b.sos;
        fft_sof <= b.sof;
        fft_data <= beat_data(b.tag, b.beat);
      end else begin
        fft_valid <= 1'b0;
        fft_sos <= 1'b0;
        fft_sof <= 1'b0;
      end
    end
  end

  task automatic send_symbol(input int tag, input logic sof);
    for (int b = 0; b < 256; b++) begin
      beat_queue.push_back('{sos: (b == 0), sof: (b == 0) && sof, tag: 16'(tag), beat: 8'(b)});
    end
  endtask

  task automatic send_beat(input int tag, input int beat, input logic sos, input logic sof);
    beat_queue.push_back('{sos: sos, sof: sof, tag: 16'(tag), beat: 8'(beat)});
  endtask

  task automatic wait_input_idle();
    while (beat_queue.size() > 0 || fft_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // WRITE STREAM MONITOR
  typedef struct {
    logic [15:0]  tag;
    logic         half;
    logic [4:0]   perm_base;
    logic         renumber;
    logic [59:0]  mod;
    logic         parity;
    logic [10:0]  seed;
    logic         prev_ok;
    int           beats;
    bit           aborted;
    time          start_time;
  } record_t;

  record_t records [$];
  logic    completed_half [$];          // halves written and not yet read
  bit      reading = 0;
  logic    reading_half;
  int      read_countdown;
  bit      writing = 0;
  record_t current;
  int      pilot_countdown = -1;
  int      pp_countdown = -1;
  logic    pp_half;                      // half whose pilots are being read
  bit      pp_busy = 0;

  always @(posedge clk) begin
    pilot_done <= 1'b0;
    pp_done <= 1'b0;
    if (!core_rst_n) begin
      writing = 0;
      pilot_countdown = -1;
      pp_countdown = -1;
      pp_busy = 0;
    end else begin
      if (wr_abort) begin
        if (!writing) begin
          fail("wr_abort without a symbol being written");
        end
        current.aborted = 1;
        records.push_back(current);
        writing = 0;
        pilot_countdown = -1;
        pp_countdown = -1;
        pp_busy = 0;
      end
      if (wr_valid) begin
        if (wr_sos) begin
          if (writing) begin
            fail("wr_sos before the last symbol ended");
          end
          if (wr_beat != 8'd0) begin
            fail("wr_sos on a beat other than 0");
          end
          writing = 1;
          current.tag = wr_data[31:16];
          current.half = wr_half;
          current.perm_base = half_perm_base[5*wr_half +: 5];
          current.renumber = half_renumber[wr_half];
          current.mod = half_mod[60*wr_half +: 60];
          current.parity = wr_parity;
          current.seed = wr_seed;
          current.prev_ok = wr_prev_ok;
          current.beats = 0;
          current.aborted = 0;
          current.start_time = $time;
          check_free(wr_half);
          pp_countdown = wr_prev_ok ? pp_cycles : 1;
          pp_busy = wr_prev_ok;
          pp_half = !wr_half;
        end
        if (!writing) begin
          fail("wr_valid outside a symbol");
        end else begin
          if (wr_beat != 8'(current.beats)) begin
            fail($sformatf("beat %0d stored as %0d", current.beats, wr_beat));
          end
          if (wr_data != beat_data(current.tag, 8'(current.beats))) begin
            fail($sformatf("data of beat %0d of symbol %0d wrong", current.beats, current.tag));
          end
          current.beats++;
          if (current.beats == 241) begin
            pilot_countdown = 3;
          end
          if (current.beats == 256) begin
            records.push_back(current);
            writing = 0;
            completed_half.push_back(current.half);
          end
        end
      end
      if (pilot_countdown == 0) begin
        pilot_done <= 1'b1;
      end
      if (pilot_countdown >= 0) begin
        pilot_countdown--;
      end
      if (pp_countdown == 0) begin
        pp_done <= 1'b1;
        pp_busy = 0;
      end
      if (pp_countdown >= 0) begin
        pp_countdown--;
      end
    end
    read_side();
  end

  // READ SIDE
  // Runs in the same process as the monitor, after it, so a half that
  // completes in this cycle is known before it is offered.
  task automatic read_side();
    rd_take <= 1'b0;
    rd_done <= 1'b0;
    if (!core_rst_n) begin
      reading = 0;
      completed_half.delete();
    end else if (!reading && rd_pending && !rd_take) begin
      if (completed_half.size() == 0 || completed_half[0] != rd_half) begin
        fail("half offered for reading out of symbol order");
      end else begin
        void'(completed_half.pop_front());
      end
      reading = 1;
      reading_half = rd_half;
      read_countdown = read_cycles;
      rd_take <= 1'b1;
    end else if (reading) begin
      read_countdown--;
      if (read_countdown == 0) begin
        rd_done <= 1'b1;
        reading = 0;
      end
    end
  endtask

  // A half is written only when its reads are issued and no previous-pilot
  // read of the symbol after it is still going on.
  task automatic check_free(input logic half);
    if (reading && reading_half == half) begin
      fail("half written while it is read");
    end
    foreach (completed_half[i]) begin
      if (completed_half[i] == half) begin
        fail("half written before it was read");
      end
    end
    if (pp_busy && pp_half == half) begin
      fail("half written while its pilots are read");
    end
  endtask

  function automatic int completed_count();
    int n = 0;
    foreach (records[i]) begin
      if (!records[i].aborted) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic wait_records(input int count);
    int limit = 0;
    while (records.size() < count) begin
      @(posedge clk);
      limit++;
      if (limit > 200000) begin
        fail("symbols missing at the write stream");
        return;
      end
    end
  endtask

  task automatic check_record(input int index, input int tag, input set_t s, input int symbol,
                              input logic prev_ok, input bit aborted);
    record_t r;
    logic parity;
    if (index >= records.size()) begin
      fail($sformatf("record %0d missing", index));
      return;
    end
    r = records[index];
    parity = s.parity ^ s.first[0] ^ 1'(symbol);
    if (r.tag != 16'(tag)) fail($sformatf("record %0d: tag %0d, expected %0d", index, r.tag, tag));
    if (r.perm_base != s.perm_base) fail($sformatf("record %0d: PERM_BASE %0d, expected %0d", index, r.perm_base, s.perm_base));
    if (r.renumber != s.renumber) fail($sformatf("record %0d: RENUMBER wrong", index));
    if (r.mod != s.mod) fail($sformatf("record %0d: modulation table wrong", index));
    if (r.seed != seed_of(s)) fail($sformatf("record %0d: seed %h, expected %h", index, r.seed, seed_of(s)));
    if (r.parity != parity) fail($sformatf("record %0d: parity %0d, expected %0d", index, r.parity, parity));
    if (r.prev_ok != prev_ok) fail($sformatf("record %0d: prev_ok %0d, expected %0d", index, r.prev_ok, prev_ok));
    if (r.aborted != aborted) fail($sformatf("record %0d: aborted %0d, expected %0d", index, r.aborted, aborted));
    if (!aborted && r.beats != 256) fail($sformatf("record %0d: %0d beats", index, r.beats));
  endtask

  // AHB MASTER
  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_op_t;

  logic [31:0] read_data [$];
  logic        read_resp [$];

  // Runs transfers back to back, address phase of one in the data phase
  // of the one before. Call right after a rising edge of hclk. Inputs
  // change just after an edge and outputs are sampled at the falling edge,
  // so the order of processes at the rising edge never matters.
  task automatic ahb_run(input ahb_op_t ops [$]);
    read_data.delete();
    read_resp.delete();
    for (int i = 0; i <= ops.size(); i++) begin
      #1;
      if (i < ops.size()) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = ops[i].addr;
        hwrite = ops[i].write;
        hsize = ops[i].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (i > 0 && ops[i-1].write) begin
        hwdata = ops[i-1].data;
      end
      @(negedge hclk);
      if (i > 0) begin
        while (!hreadyout) begin
          if (!hresp) fail("wait state without ERROR");
          // The master cancels the next transfer in the second error cycle.
          @(posedge hclk);
          #1;
          hsel = 1'b0;
          htrans = 2'b00;
          @(negedge hclk);
        end
        read_data.push_back(hrdata);
        read_resp.push_back(hresp);
      end
      @(posedge hclk);
    end
  endtask

  function automatic ahb_op_t op_write(input logic [11:0] addr, input logic [31:0] data);
    return '{write: 1'b1, addr: addr, size: 3'b010, data: data};
  endfunction

  function automatic ahb_op_t op_read(input logic [11:0] addr);
    return '{write: 1'b0, addr: addr, size: 3'b010, data: 32'd0};
  endfunction

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_run('{op_write(addr, data)});
    if (read_resp[0]) fail($sformatf("write to %h answered ERROR", addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_run('{op_read(addr)});
    data = read_data[0];
    if (read_resp[0]) fail($sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== value) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, addr, value, mask));
    end
  endtask

  // Staged writes and the commit go back to back.
  task automatic commit_set(input set_t s);
    ahb_run('{
      op_write(SET_ZONE, {6'd0, s.segment, 3'd0, s.idcell, 7'd0, s.renumber, 3'd0, s.perm_base}),
      op_write(SET_RANGE, {7'd0, s.parity, s.last, s.first, s.subframe}),
      op_write(SET_MOD0, s.mod[31:0]),
      op_write(SET_MOD1, {4'd0, s.mod[59:32]}),
      op_write(COMMIT, 32'd1)
    });
    foreach (read_resp[i]) begin
      if (read_resp[i]) fail("ERROR response to a set write");
    end
  endtask

  task automatic wait_not_pending();
    logic [31:0] data;
    int limit = 0;
    do begin
      ahb_read(STATUS, data);
      limit++;
    end while (data[0] && limit < 5000);
    if (data[0]) fail("set never taken");
  endtask

  task automatic read_status(output logic [31:0] data);
    repeat (8) @(posedge hclk);
    ahb_read(STATUS, data);
  endtask

  // hrdata is zero outside the data phase of a legal read.
  logic read_phase = 1'b0;
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
    end else begin
      if (!read_phase && hrdata != 32'd0) begin
        fail("hrdata not zero outside a read data phase");
      end
      if (hreadyout) begin
        read_phase <= hsel && htrans[1] && !hwrite && hsize == 3'b010 && haddr[1:0] == 2'b00;
      end
    end
  end

  // RESETS
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  // hresetn low for two hclk cycles and released just after an edge, then
  // the given number of edges more
  task automatic pulse_hresetn(input int edges);
    @(posedge hclk);
    #1 hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (edges) @(posedge hclk);
  endtask

  // fft_ready must be low while port_rst_n or core_rst_n is low and in the
  // first cycle after core_rst_n rises.
  logic core_rst_seen = 1'b0;
  always @(posedge clk) begin
    core_rst_seen <= core_rst_n;
    if (fft_ready && (!port_rst_n || !core_rst_n || !core_rst_seen)) begin
      fail("fft_ready high in or just after the core reset");
    end
  end

  // SCENARIOS
  set_t set_a;
  set_t set_b;
  set_t set_c;
  set_t set_d;
  set_t set_e;
  set_t set_f;
  set_t set_g;
  set_t set_h;
  set_t set_i;
  set_t set_j;
  set_t set_jj;
  set_t set_k;
  set_t set_m;
  set_t set_n;
  set_t set_o;
  logic [31:0] data;
  int base;
  int stall_before;
  int taken_before;
  int wait_start;

  initial begin
    // POWER-UP AND FIRST ACCESS AFTER HRESETN
    $display("%0t: %s", $time, "power-up and first access after hresetn");
    send_beat(900, 7, 1'b0, 1'b0);
    repeat (6) @(posedge hclk);
    #1 hresetn = 1'b1;
    ahb_run('{op_read(ID), op_read(STATUS), op_write(SET_ZONE, 32'hFFFF_FFFF), op_read(SET_ZONE)});
    if (read_data[0] !== 32'h4E44_0100) fail("ID in the first cycle after hresetn");
    if (read_data[1] !== 32'h00FF_0000) fail("STATUS after hresetn not at its reset value");
    if (read_data[3] !== 32'h031F_011F) fail("SET_ZONE write in the first cycles after hresetn");
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (40) @(posedge clk);
    if (taken_beats != 1) fail("beat offered through the reset not taken once");
    if (wr_valid) fail("beat stored while resynchronizing");

    // BINDING AND RANGES AT FULL RATE
    $display("%0t: %s", $time, "binding and ranges at full rate");
    set_a = make_set(5, 0, 0, 2, 0, 9, 2);
    set_b = make_set(7, 0, 3, 9, 1, 9, 2);
    set_c = make_set(3, 1, 0, 1, 0, 4, 0);
    @(posedge hclk);
    commit_set(set_a);
    wait_not_pending();
    commit_set(set_b);
    wait_not_pending();
    read_status(data);
    if (data[9:8] != 2'd2) fail("QUEUED not 2 with two sets");
    if (data[23:16] != 8'd255) fail("SUBFRAME not 255 before the first fft_sof");
    commit_set(set_c);
    read_status(data);
    if (!data[0]) fail("third set not pending while the queue is full");
    @(posedge clk);
    stall_before = stall_cycles;
    for (int n = 0; n < 5; n++) begin
      send_symbol(n, n == 0);
    end
    send_symbol(5, 1'b1);
    send_symbol(6, 1'b0);
    wait_records(7);
    if (stall_cycles != stall_before) fail($sformatf("%0d stall cycles at full rate", stall_cycles - stall_before));
    check_record(0, 0, set_a, 0, 1'b0, 0);
    check_record(1, 1, set_a, 1, 1'b1, 0);
    check_record(2, 2, set_a, 2, 1'b1, 0);
    check_record(3, 3, set_b, 3, 1'b0, 0);
    check_record(4, 4, set_b, 4, 1'b1, 0);
    check_record(5, 5, set_c, 0, 1'b0, 0);
    check_record(6, 6, set_c, 1, 1'b1, 0);
    if (records[6].start_time - records[0].start_time != 6 * 256 * 2 * CLK_HALF) begin
      fail("seven symbols did not take 7 x 256 cycles");
    end
    @(posedge hclk);
    read_status(data);
    if (data[9:0] != 10'h100) fail($sformatf("STATUS %h after the first subframes, QUEUED 1 expected", data));
    if (data[23:16] != 8'd1) fail("SUBFRAME not 1");
    if (data[3:1] != 3'd0) fail("sticky flag set at full rate");

    // LATE SET
    $display("%0t: %s", $time, "late set");
    wait_input_idle();
    taken_before = taken_beats;
    send_symbol(7, 1'b1);
    repeat (60) @(posedge clk);
    if (taken_beats - taken_before != 2) fail($sformatf("%0d beats taken while beat 0 waits", taken_beats - taken_before));
    if (fft_ready) fail("fft_ready high while beat 0 waits with a full buffer");
    @(posedge hclk);
    read_status(data);
    if (!data[3]) fail("SET_WAIT not set by a late set");
    if (data[9:8] != 2'd0) fail("late subframe start did not remove the set behind it");
    set_d = make_set(1, 2, 0, 0, 1, 31, 1);
    commit_set(set_d);
    wait_records(8);
    check_record(7, 7, set_d, 0, 1'b0, 0);
    ahb_write(STATUS_CLEAR, 32'h0000_0008);
    expect_read(STATUS, 32'h0000_000E, 32'd0, "SET_WAIT after W1C");

    // NEXT SUBFRAME QUEUED EARLY
    $display("%0t: %s", $time, "next subframe queued early");
    wait_input_idle();
    set_e = make_set(2, 3, 0, 1, 1, 0, 0);
    set_f = make_set(4, 4, 0, 0, 0, 0, 0);
    @(posedge hclk);
    commit_set(set_e);
    wait_not_pending();
    commit_set(set_f);
    stall_before = stall_cycles;
    send_symbol(8, 1'b1);
    send_symbol(9, 1'b0);
    send_symbol(10, 1'b1);
    wait_records(11);
    if (stall_cycles != stall_before) fail("stall at a subframe boundary with the next set queued");
    check_record(8, 8, set_e, 0, 1'b0, 0);
    check_record(9, 9, set_e, 1, 1'b1, 0);
    check_record(10, 10, set_f, 0, 1'b0, 0);

    // PROTOCOL ERRORS
    $display("%0t: %s", $time, "protocol errors");
    // Subframes 5 to 8. Errors: fft_sos on beat 100, fft_sos low after
    // beat 255, fft_sof without fft_sos, and a subframe start in the middle
    // of a symbol that is taken as symbol 0 of the next subframe.
    wait_input_idle();
    set_g = make_set(6, 5, 0, 255, 0, 1, 0);
    set_h = make_set(8, 6, 0, 255, 0, 2, 0);
    @(posedge hclk);
    commit_set(set_g);
    wait_not_pending();
    commit_set(set_h);
    send_symbol(11, 1'b1);
    for (int b = 0; b < 100; b++) send_beat(12, b, b == 0, 1'b0);
    for (int b = 100; b < 256; b++) send_beat(12, b, b == 100, 1'b0);
    send_symbol(13, 1'b0);
    send_symbol(14, 1'b1);
    wait_records(14);
    check_record(11, 11, set_g, 0, 1'b0, 0);
    check_record(12, 12, set_g, 1, 1'b1, 1);
    check_record(13, 14, set_h, 0, 1'b0, 0);
    read_status(data);
    if (!data[2]) fail("FFT_ERROR not set");
    ahb_write(STATUS_CLEAR, 32'h0000_0004);
    expect_read(STATUS, 32'h0000_0004, 32'd0, "FFT_ERROR after W1C");
    for (int b = 0; b < 256; b++) send_beat(15, b, 1'b0, 1'b0);
    wait_input_idle();
    if (records.size() != 14) fail("beats stored after fft_sos was missing");
    read_status(data);
    if (!data[2]) fail("FFT_ERROR not set by a missing fft_sos");
    ahb_write(STATUS_CLEAR, 32'h0000_0004);

    set_i = make_set(9, 7, 0, 255, 1, 3, 0);
    set_j = make_set(11, 8, 0, 255, 0, 4, 1);
    set_jj = make_set(12, 9, 0, 255, 1, 4, 1);
    @(posedge hclk);
    wait_not_pending();
    commit_set(set_i);
    wait_not_pending();
    send_symbol(16, 1'b1);
    for (int b = 0; b < 256; b++) send_beat(17, b, b == 0, b == 50);
    for (int b = 0; b < 30; b++) send_beat(18, b, b == 0, b == 0);
    send_symbol(19, 1'b1);
    send_symbol(20, 1'b0);
    repeat (900) @(posedge clk);
    commit_set(set_j);
    wait_not_pending();
    commit_set(set_jj);
    wait_records(19);
    check_record(14, 16, set_i, 0, 1'b0, 0);
    check_record(15, 17, set_i, 1, 1'b1, 1);
    check_record(16, 18, set_j, 0, 1'b0, 1);
    check_record(17, 19, set_jj, 0, 1'b0, 0);
    check_record(18, 20, set_jj, 1, 1'b1, 0);
    read_status(data);
    if (data[23:16] != 8'd9) fail($sformatf("SUBFRAME %0d after the errors, 9 expected", data[23:16]));
    ahb_write(STATUS_CLEAR, 32'h0000_000E);

    // CORE RESET WITH THE NEIGHBOR HOLDING BEAT 100
    $display("%0t: %s", $time, "core reset with the neighbor holding beat 100");
    wait_input_idle();
    base = records.size();
    pause_tag = 21;
    pause_beat = 100;
    send_symbol(21, 1'b0);
    while (fft_valid || beat_queue[0].beat != 8'd100) @(posedge clk);
    #1 rst_n = 1'b0;
    while (port_rst_n) @(posedge clk);
    pause_tag = -1;
    repeat (6) @(posedge clk);
    #1 rst_n = 1'b1;
    while (!core_rst_n) @(posedge clk);
    if (!fft_valid || fft_data[15:8] != 8'd100) fail("beat 100 not held through the reset");
    repeat (400) @(posedge clk);
    if (records.size() != base) fail("symbol cut by the core reset recorded");
    set_k = make_set(13, 0, 0, 3, 0, 5, 2);
    send_symbol(22, 1'b1);
    send_symbol(23, 1'b0);
    repeat (100) @(posedge clk);
    @(posedge hclk);
    read_status(data);
    if (!data[3]) fail("SET_WAIT not set after the core reset");
    if (data[23:16] != 8'd255) fail("SUBFRAME not 255 after the core reset");
    commit_set(set_k);
    wait_records(base + 2);
    check_record(base, 22, set_k, 0, 1'b0, 0);
    check_record(base + 1, 23, set_k, 1, 1'b1, 0);
    read_status(data);
    if (data[23:16] != 8'd0) fail("subframe not renumbered from 0 after the core reset");
    ahb_write(STATUS_CLEAR, 32'h0000_000E);

    // CORE RESET WITH A SET PENDING
    $display("%0t: %s", $time, "core reset with a set pending");
    wait_input_idle();
    set_m = make_set(15, 1, 0, 0, 0, 6, 0);
    set_n = make_set(17, 2, 0, 0, 0, 7, 0);
    set_o = make_set(19, 0, 0, 9, 1, 8, 1);
    @(posedge hclk);
    commit_set(set_m);
    wait_not_pending();
    read_status(data);
    if (data[9:8] != 2'd2) fail("queue not full before the core reset");
    commit_set(set_o);
    read_status(data);
    if (!data[0]) fail("set not pending before the core reset");
    core_reset(3);
    while (!core_rst_n) @(posedge clk);
    base = records.size();
    repeat (100) @(posedge clk);
    @(posedge hclk);
    read_status(data);
    if (data[0] || data[9:8] != 2'd1) fail($sformatf("STATUS %h after the core reset, the pending set queued expected", data));
    send_symbol(24, 1'b1);
    send_symbol(25, 1'b1);
    send_symbol(26, 1'b1);
    commit_set(set_m);
    wait_not_pending();
    commit_set(set_n);
    wait_records(base + 3);
    check_record(base, 24, set_o, 0, 1'b0, 0);
    check_record(base + 1, 25, set_m, 0, 1'b0, 0);
    check_record(base + 2, 26, set_n, 0, 1'b0, 0);
    if (records.size() > base + 3) fail("extra symbol after the core reset");
    ahb_write(STATUS_CLEAR, 32'h0000_000E);

    // HRESETN WHILE THE CORE TAKES A SET
    $display("%0t: %s", $time, "hresetn while the core takes a set");
    // The core has seen the request when the reset comes, so the set is
    // taken, once, and the next commit queues behind it.
    wait_input_idle();
    core_reset(3);
    while (!core_rst_n) @(posedge clk);
    repeat (40) @(posedge clk);
    base = records.size();
    set_m = make_set(21, 0, 0, 0, 0, 10, 0);
    set_n = make_set(23, 1, 0, 0, 0, 11, 0);
    @(posedge hclk);
    send_symbol(27, 1'b1);
    repeat (20) @(posedge clk);
    fork
      commit_set(set_m);
      begin
        while (!u_param_ctl.u_queue.req_sync) @(posedge clk);
        @(posedge clk);
        #1 hresetn = 1'b0;
      end
    join
    #1;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB outputs in hresetn");
    @(posedge hclk);
    #1 hresetn = 1'b1;
    ahb_run('{op_read(STATUS), op_read(SET_ZONE)});
    if (read_data[0][0] !== 1'b0) fail("PENDING not cleared by hresetn");
    if (read_data[1] !== 32'd0) fail("SET_ZONE not reset by hresetn");
    repeat (20) @(posedge hclk);
    read_status(data);
    if (data[9:8] != 2'd1) fail("QUEUED not 1 after hresetn, the set was taken twice or lost");
    commit_set(set_n);
    wait_not_pending();
    send_symbol(28, 1'b1);
    wait_records(base + 2);
    check_record(base, 27, set_m, 0, 1'b0, 0);
    check_record(base + 1, 28, set_n, 0, 1'b0, 0);
    // Symbol 27 waited for its set until about the reset, so SET_WAIT may
    // be set again after the release and is left out.
    read_status(data);
    if ((data[9:0] & 10'h307) != 10'h100) fail("set taken twice across hresetn");

    // HRESETN WITH THE QUEUE FULL
    $display("%0t: %s", $time, "hresetn with the queue full");
    // The request is dropped before the core can take it. PENDING reads
    // zero afterwards and the set never enters the queue.
    wait_input_idle();
    set_m = make_set(25, 2, 0, 0, 0, 12, 0);
    set_o = make_set(27, 3, 0, 0, 0, 13, 0);
    @(posedge hclk);
    commit_set(set_m);
    wait_not_pending();
    commit_set(set_o);
    repeat (10) @(posedge hclk);
    #1 hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1 hresetn = 1'b1;
    ahb_run('{op_read(STATUS)});
    if (read_data[0] !== 32'h00FF_0000) fail("STATUS not at its reset value in the first cycle after hresetn");
    base = records.size();
    send_symbol(29, 1'b1);
    send_symbol(30, 1'b1);
    repeat (2000) @(posedge clk);
    check_record(base, 29, set_m, 0, 1'b0, 0);
    if (records.size() != base + 1) fail("set dropped by hresetn was taken");
    read_status(data);
    if (data[9:8] != 2'd0 || !data[3]) fail("STATUS after the dropped set");
    commit_set(set_o);
    wait_records(base + 2);
    check_record(base + 1, 30, set_o, 0, 1'b0, 0);

    // COMMIT_LOST
    $display("%0t: %s", $time, "commit_lost");
    wait_input_idle();
    core_reset(3);
    while (!core_rst_n) @(posedge clk);
    @(posedge hclk);
    ahb_write(STATUS_CLEAR, 32'h0000_000E);
    commit_set(set_a);
    wait_not_pending();
    commit_set(set_b);
    wait_not_pending();
    commit_set(set_c);
    ahb_write(COMMIT, 32'd1);
    read_status(data);
    if (data[1:0] != 2'b11) fail("COMMIT_LOST not set by a commit while pending");
    ahb_write(STATUS_CLEAR, 32'h0000_0002);
    expect_read(STATUS, 32'h0000_0003, 32'h0000_0001, "COMMIT_LOST after W1C");

    // REGISTER MAP AND ERROR RESPONSE
    $display("%0t: %s", $time, "register map and error response");
    ahb_write(SET_ZONE, 32'h0000_0000);
    ahb_run('{
      op_write(SET_RANGE, 32'hFFFF_FFFF),
      op_write(SET_MOD0, 32'h1234_5678),
      op_write(SET_MOD1, 32'hFFFF_FFFF),
      op_write(12'h00C, 32'hFFFF_FFFF),
      op_write(12'h7FC, 32'hFFFF_FFFF),
      op_read(SET_RANGE),
      op_read(SET_MOD0),
      op_read(SET_MOD1),
      op_read(12'h00C),
      op_read(12'h7FC),
      op_read(STATUS_CLEAR),
      op_read(COMMIT)
    });
    if (read_data[5] !== 32'h01FF_FFFF) fail("SET_RANGE read back");
    if (read_data[6] !== 32'h1234_5678) fail("SET_MOD0 read back");
    if (read_data[7] !== 32'h0FFF_FFFF) fail("SET_MOD1 read back");
    if (read_data[8] !== 32'd0 || read_data[9] !== 32'd0) fail("unlisted address not zero");
    if (read_data[10] !== 32'd0 || read_data[11] !== 32'd0) fail("write-only register not zero");

    ahb_run('{'{write: 1'b1, addr: SET_MOD0, size: 3'b000, data: 32'hFFFF_FFFF}});
    if (!read_resp[0]) fail("byte write not answered ERROR");
    ahb_run('{'{write: 1'b0, addr: ID, size: 3'b001, data: 32'd0}});
    if (!read_resp[0] || read_data[0] !== 32'd0) fail("halfword read not answered ERROR with zero data");
    ahb_run('{'{write: 1'b1, addr: SET_MOD0 + 12'd2, size: 3'b010, data: 32'hFFFF_FFFF}});
    if (!read_resp[0]) fail("misaligned word write not answered ERROR");
    expect_read(SET_MOD0, 32'hFFFF_FFFF, 32'h1234_5678, "SET_MOD0 after refused writes");

    // SLOW PREVIOUS-PILOT READS
    // The pilot reads of each symbol outlast the data reads of the half
    // before it and its own beats, so the next symbol waits for pp_done.
    // The set left pending above is taken after the first core reset and
    // cleared by the second.
    $display("%0t: %s", $time, "slow previous-pilot reads");
    wait_input_idle();
    core_reset(3);
    while (!core_rst_n) @(posedge clk);
    @(posedge hclk);
    wait_not_pending();
    core_reset(3);
    while (!core_rst_n) @(posedge clk);
    read_cycles = 60;
    pp_cycles = 300;
    base = records.size();
    set_m = make_set(29, 0, 0, 9, 0, 14, 2);
    @(posedge hclk);
    commit_set(set_m);
    wait_not_pending();
    stall_before = stall_cycles;
    for (int n = 0; n < 4; n++) begin
      send_symbol(31 + n, n == 0);
    end
    wait_records(base + 4);
    for (int n = 0; n < 4; n++) begin
      check_record(base + n, 31 + n, set_m, n, n > 0, 0);
    end
    if (stall_cycles - stall_before < 2 * 40) fail("symbols did not wait for the previous-pilot reads");
    read_cycles = 210;
    pp_cycles = 40;

    // STATUS FLAGS JUST AFTER HRESETN
    // The input resynchronizes, and at the first clk edge k hclk cycles
    // after the release a beat with fft_sof and without fft_sos is offered,
    // an error in every mode. The flag must reach STATUS although the
    // register side has not settled yet.
    $display("%0t: %s", $time, "status flags just after hresetn");
    wait_input_idle();
    core_reset(3);
    while (!core_rst_n) @(posedge clk);
    repeat (20) @(posedge clk);
    for (int k = 0; k <= 4; k++) begin
      pulse_hresetn(k);
      taken_before = taken_beats;
      stall_before = stall_cycles;
      send_beat(40 + k, 0, 1'b0, 1'b1);
      repeat (10) @(posedge hclk);
      if (taken_beats != taken_before + 1 || stall_cycles != stall_before) begin
        fail($sformatf("error beat %0d hclk cycles after hresetn not taken at once", k));
      end
      ahb_read(STATUS, data);
      if (data[3:1] != 3'b010) begin
        fail($sformatf("STATUS %h after an error %0d hclk cycles after hresetn, FFT_ERROR alone expected", data, k));
      end
    end

    // A subframe start with no set queued waits about six cycles and is
    // then dropped by a core reset. A set cannot end a wait this early,
    // because the register side raises no request until it has settled,
    // 7 hclk cycles after the release.
    for (int k = 0; k <= 4; k++) begin
      pulse_hresetn(k);
      taken_before = taken_beats;
      send_beat(50 + k, 0, 1'b1, 1'b1);
      fork
        begin
          while (taken_beats == taken_before) @(posedge clk);
          repeat (6) @(posedge clk);
          core_reset(3);
        end
        repeat (10) @(posedge hclk);
      join
      ahb_read(STATUS, data);
      if (data[3:1] != 3'b100) begin
        fail($sformatf("STATUS %h after a start that waited %0d hclk cycles after hresetn, SET_WAIT alone expected", data, k));
      end
      while (!core_rst_n) @(posedge clk);
    end

    // END
    repeat (20) @(posedge clk);
    if (errors == 0) begin
      $display("CONTROL BENCH PASS");
    end else begin
      $display("CONTROL BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400_000_000);
    $error("watchdog expired");
    $finish;
  end

endmodule
