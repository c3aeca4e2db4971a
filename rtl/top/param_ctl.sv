// Parameter binding, input protocol checks and the write stream of the buffer.
module param_ctl (
  input  logic         clk,              // ungated, for the handshakes
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         gate_enable,      // the core takes the next edge

  // input buffer
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic         head_sos,
  input  logic         head_sof,
  output logic         head_pop,

  // parameter handshake with the register side
  input  logic         set_req,          // hclk domain
  output logic         set_ack,
  input  logic [12:0]  held_zone,        // stable while set_req is high
  input  logic [24:0]  held_range,
  input  logic [59:0]  held_mod,

  // status to the register side
  output logic         error_flag,
  output logic         wait_flag,
  output logic         snap_req,
  output logic [1:0]   snap_queued,
  output logic [7:0]   snap_subframe,
  input  logic         snap_ack,         // hclk domain

  // write stream
  output logic         wr_valid,
  output logic         wr_sos,
  output logic [7:0]   wr_beat,
  output logic         wr_half,
  output logic [255:0] wr_data,
  output logic         wr_parity,
  output logic [10:0]  wr_seed,
  output logic         wr_prev_ok,
  output logic         wr_abort,

  // pilot unit
  input  logic         pilot_done,
  input  logic         pp_done,

  // read side
  output logic [9:0]   half_perm_base,   // half h in [5h+4:5h]
  output logic [1:0]   half_renumber,
  output logic [119:0] half_mod,         // half h in [60h+59:60h]
  output logic         rd_pending,
  output logic         rd_half,
  input  logic         rd_take,
  input  logic         rd_done,

  // to the idle control
  output logic         set_wake,
  output logic         status_wake,
  output logic         unread
);

  typedef enum logic [1:0] {
    RESYNC,                              // wait for a subframe start
    EXPECT,                              // the next beat starts a symbol
    WRITE                                // beats 1 to 255 of a bound symbol
  } mode_t;

  mode_t        mode;
  logic [7:0]   beat;                    // next beat of the symbol
  logic [7:0]   subframe;
  logic [7:0]   next_subframe;
  logic [7:0]   next_symbol;
  logic [12:0]  last_zone;
  logic         last_parity;
  logic         chain;                   // last symbol complete, no error since
  logic [3:0]   settle;
  logic         settled;

  logic [1:0]   entry_valid;
  logic [1:0]   entry_fresh;
  logic [25:0]  entry_zone;
  logic [119:0] entry_mod;
  logic [1:0]   entry_even;
  logic [1:0]   cont_behind;
  logic [1:0]   cont_covers;
  logic [1:0]   cont_prev;
  logic [1:0]   new_behind;
  logic [1:0]   new_covers;
  logic [1:0]   queued;

  logic         start;
  logic         behind_first;
  logic         covers_first;
  logic         behind_second;
  logic         covers_second;
  logic         drop_first;
  logic         drop_second;
  logic         found;
  logic         pick;
  logic         lacking;
  logic         binding;

  logic [12:0]  chosen_zone;
  logic [59:0]  chosen_mod;
  logic         symbol_odd;
  logic         parity;
  logic         prev_ok;
  logic [10:0]  seed;

  logic         error;
  logic         abort;
  logic         store;
  logic         complete;

  logic         next_half;
  logic         next_free;

  // HANDSHAKE SETTLING
  // After a core reset no set is taken for 15 cycles. A take that was
  // under way when the reset came has by then either been seen by the
  // register side, which drops its request, or not, and is then redone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  assign settled = (settle == 4'd15);

  // QUEUE
  param_queue u_queue (
    .clk           (clk),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .gate_enable   (gate_enable),
    .settled       (settled),
    .set_req       (set_req),
    .set_ack       (set_ack),
    .held_zone     (held_zone),
    .held_range    (held_range),
    .held_mod      (held_mod),
    .subframe      (subframe),
    .next_subframe (next_subframe),
    .next_symbol   (next_symbol),
    .last_zone     (last_zone),
    .last_parity   (last_parity),
    .renumber      (binding),
    .drop_first    (drop_first),
    .drop_second   (drop_second),
    .entry_valid   (entry_valid),
    .entry_fresh   (entry_fresh),
    .entry_zone    (entry_zone),
    .entry_mod     (entry_mod),
    .entry_even    (entry_even),
    .cont_behind   (cont_behind),
    .cont_covers   (cont_covers),
    .cont_prev     (cont_prev),
    .new_behind    (new_behind),
    .new_covers    (new_covers),
    .queued        (queued),
    .set_wake      (set_wake)
  );

  // BINDING
  // Every set behind the symbol is removed and the older set that covers
  // it is bound. A first set ahead of the symbol stays queued and lets the
  // second one be bound.
  assign start = head_valid && head_sos && (mode == EXPECT || (mode == RESYNC && head_sof));
  assign behind_first = head_sof ? new_behind[0] : cont_behind[0];
  assign covers_first = head_sof ? new_covers[0] : cont_covers[0];
  assign behind_second = head_sof ? new_behind[1] : cont_behind[1];
  assign covers_second = head_sof ? new_covers[1] : cont_covers[1];

  always_comb begin
    drop_first = 1'b0;
    drop_second = 1'b0;
    found = 1'b0;
    pick = 1'b0;
    lacking = 1'b0;
    if (start && !entry_valid[0]) begin
      lacking = 1'b1;
    end else if (start && entry_fresh[0]) begin
      drop_first = behind_first;
      drop_second = entry_fresh[1] && behind_second;
      if (!behind_first && covers_first) begin
        found = 1'b1;
      end else if (!entry_valid[1]) begin
        lacking = 1'b1;
      end else if (entry_fresh[1]) begin
        found = !behind_second && covers_second;
        lacking = behind_second || !covers_second;
        pick = 1'b1;
      end
    end
  end

  assign binding = found && next_free;

  assign chosen_zone = pick ? entry_zone[25:13] : entry_zone[12:0];
  assign chosen_mod = pick ? entry_mod[119:60] : entry_mod[59:0];
  assign symbol_odd = !head_sof && next_symbol[0];
  assign parity = entry_even[pick] ^ symbol_odd;
  assign prev_ok = !head_sof && chain && cont_prev[pick];
  assign seed = {4'b1111, chosen_zone[12:11] + 2'd1, chosen_zone[10:6]};

  // PROTOCOL
  // A beat that shows an error is dropped, except a subframe start, which
  // stays at the head and is taken once the input is in RESYNC.
  always_comb begin
    head_pop = 1'b0;
    store = 1'b0;
    error = 1'b0;
    abort = 1'b0;
    if (head_valid) begin
      case (mode)
        RESYNC: begin
          error = head_sof && !head_sos;
          head_pop = !(head_sof && head_sos) || binding;
          store = binding;
        end
        EXPECT: begin
          error = !head_sos;
          head_pop = !head_sos || binding;
          store = binding;
        end
        default: begin
          error = head_sos || head_sof;
          abort = head_sos || head_sof;
          head_pop = !(head_sos && head_sof);
          store = !(head_sos || head_sof);
        end
      endcase
    end
  end

  assign complete = store && mode == WRITE && beat == 8'd255;

  // SYMBOL STATE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= RESYNC;
      beat <= 8'd0;
      chain <= 1'b0;
    end else begin
      if (error) begin
        mode <= RESYNC;
      end else if (binding) begin
        mode <= WRITE;
      end else if (complete) begin
        mode <= EXPECT;
      end
      if (binding) begin
        beat <= 8'd1;
      end else if (store) begin
        beat <= beat + 8'd1;
      end
      if (complete) begin
        chain <= 1'b1;
      end else if (binding || error) begin
        chain <= 1'b0;
      end
    end
  end

  // NUMBERS AND LAST ZONE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe <= 8'd255;
      next_subframe <= 8'd0;
      next_symbol <= 8'd1;
      last_zone <= 13'd0;
      last_parity <= 1'b0;
    end else if (binding) begin
      if (head_sof) begin
        subframe <= next_subframe;
        next_subframe <= next_subframe + 8'd1;
        next_symbol <= 8'd1;
      end else begin
        next_symbol <= next_symbol + 8'd1;
      end
      last_zone <= chosen_zone;
      last_parity <= parity;
    end
  end

  // HALVES
  param_halves u_halves (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .binding      (binding),
    .binding_prev (prev_ok),
    .complete     (complete),
    .abort        (abort),
    .write_half   (wr_half),
    .next_half    (next_half),
    .next_free    (next_free),
    .pilot_done   (pilot_done),
    .pp_done      (pp_done),
    .rd_pending   (rd_pending),
    .rd_half      (rd_half),
    .rd_take      (rd_take),
    .rd_done      (rd_done),
    .unread       (unread)
  );

  // BOUND SETS
  for (genvar h = 0; h < 2; h++) begin : g_bound
    logic        bound_clk;
    logic [4:0]  perm_base;
    logic        renumber;
    logic [59:0] mod;

    clock_gate u_bound_gate (
      .clk         (core_clk),
      .enable      (binding && next_half == 1'(h)),
      .test_enable (test_mode),
      .gated_clk   (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      perm_base <= chosen_zone[4:0];
      renumber <= chosen_zone[5];
      mod <= chosen_mod;
    end

    assign half_perm_base[5*h +: 5] = perm_base;
    assign half_renumber[h] = renumber;
    assign half_mod[60*h +: 60] = mod;
  end

  // WRITE STREAM
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_sos <= 1'b0;
      wr_abort <= 1'b0;
      wr_beat <= 8'd0;
      wr_parity <= 1'b0;
      wr_seed <= 11'd0;
      wr_prev_ok <= 1'b0;
    end else begin
      wr_valid <= store;
      wr_sos <= binding;
      wr_abort <= abort;
      if (store) begin
        wr_beat <= binding ? 8'd0 : beat;
      end
      if (binding) begin
        wr_parity <= parity;
        wr_seed <= seed;
        wr_prev_ok <= prev_ok;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (store) begin
      wr_data <= head_data;
    end
  end

  // STATUS
  param_status u_status (
    .clk           (clk),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .settled       (settled),
    .fft_error     (error),
    .set_wait      (lacking),
    .queued        (queued),
    .subframe      (subframe),
    .error_flag    (error_flag),
    .wait_flag     (wait_flag),
    .snap_req      (snap_req),
    .snap_queued   (snap_queued),
    .snap_subframe (snap_subframe),
    .snap_ack      (snap_ack),
    .status_wake   (status_wake)
  );

endmodule
