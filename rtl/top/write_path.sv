// Stores the data subcarriers and the descrambled pilots of each beat in the data banks.
module write_path (
  input  logic         clk,
  input  logic         rst_n,

  // write stream
  input  logic         wr_valid,
  input  logic         wr_sos,
  input  logic [7:0]   wr_beat,
  input  logic         wr_half,
  input  logic [255:0] wr_data,
  input  logic         wr_parity,
  input  logic [10:0]  wr_seed,
  input  logic         wr_prev_ok,
  input  logic         wr_abort,

  // data bank writes, bank (a,c) at index 4a+c
  output logic [7:0]   d_we,
  output logic [71:0]  d_waddr,
  output logic [255:0] d_wdata,

  // pilots among the writes, column c in bits 2c+1:2c (1 lower, 2 upper)
  output logic [7:0]   d_pilot,

  // stream registers for the pilot unit
  output logic         beat_valid,
  output logic         beat_sos,
  output logic         beat_abort,
  output logic [7:0]   beat_number,
  output logic         beat_half,
  output logic         beat_parity,
  output logic         beat_prev_ok
);

  localparam logic [1:0] KIND_UNUSED = 2'd0;
  localparam logic [1:0] KIND_PILOT = 2'd2;
  localparam logic [1:0] PILOT_LOWER = 2'd1;
  localparam logic [1:0] PILOT_UPPER = 2'd2;
  localparam logic [7:0] PRBS_START_BEAT = 8'd23;    // subcarrier 92 is slot 0

  // STREAM REGISTERS
  logic [255:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sos <= 1'b0;
      beat_abort <= 1'b0;
    end else begin
      beat_valid <= wr_valid && !wr_abort;
      beat_sos <= wr_valid && wr_sos && !wr_abort;
      beat_abort <= wr_abort;
    end
  end

  // The symbol fields hold their value through gaps in the stream, because
  // the pilot unit still works on the last beat's symbol then.
  always_ff @(posedge clk) begin
    beat_data <= wr_data;
    if (wr_valid) begin
      beat_number <= wr_beat;
      beat_half <= wr_half;
      beat_parity <= wr_parity;
      beat_prev_ok <= wr_prev_ok;
    end
  end

  // CLASSIFICATION
  logic [7:0]  slot_kind;
  logic [23:0] slot_cluster;
  logic [15:0] slot_pos;
  logic [7:0]  slot_row;
  logic [7:0]  slot_col;

  perm_classify u_classify (
    .beat    (beat_number),
    .parity  (beat_parity),
    .kind    (slot_kind),
    .cluster (slot_cluster),
    .pos     (slot_pos),
    .row     (slot_row),
    .col     (slot_col)
  );

  // PILOT PRBS
  // The seed is taken straight from the stream, which holds it for the
  // whole symbol. It is loaded on every beat before the first used
  // subcarrier, so the sequence restarts with each symbol.
  logic [3:0] prbs_bits;

  pilot_prbs u_prbs (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (beat_valid),
    .restart (beat_number < PRBS_START_BEAT),
    .seed    (wr_seed),
    .bits    (prbs_bits)
  );

  // COLUMN MUXES
  // Pilots are negated after the mux, where a column holds one word per
  // antenna, rather than in every slot.
  logic [7:0]   we_next;
  logic [71:0]  waddr_next;
  logic [255:0] word_next;
  logic [3:0]   invert_next;
  logic [7:0]   pilot_next;

  always_comb begin
    we_next = '0;
    waddr_next = '0;
    word_next = '0;
    invert_next = '0;
    pilot_next = '0;
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 4; t++) begin
        if (slot_kind[2*t +: 2] != KIND_UNUSED && slot_col[2*t +: 2] == 2'(c)) begin
          if (slot_kind[2*t +: 2] == KIND_PILOT) begin
            invert_next[c] = prbs_bits[t];
            pilot_next[2*c +: 2] = slot_pos[4*t+3] ? PILOT_UPPER : PILOT_LOWER;
          end
          for (int a = 0; a < 2; a++) begin
            we_next[4*a+c] = beat_valid;
            waddr_next[9*(4*a+c) +: 9] = {beat_half, slot_cluster[6*t +: 6], slot_row[2*t +: 2]};
            word_next[32*(4*a+c) +: 32] = beat_data[32*(4*a+t) +: 32];
          end
        end
      end
    end
  end

  // DESCRAMBLING
  logic [255:0] wdata_next;

  for (genvar n = 0; n < 16; n++) begin : g_part
    logic [15:0] received;
    logic [15:0] negated;

    assign received = word_next[16*n +: 16];
    assign negated = (received == 16'h8000) ? 16'h7fff : -received;
    assign wdata_next[16*n +: 16] = invert_next[(n/2) % 4] ? negated : received;
  end

  // WRITE REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_we <= '0;
      d_pilot <= '0;
    end else begin
      d_we <= we_next;
      d_pilot <= beat_valid ? pilot_next : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    d_waddr <= waddr_next;
    d_wdata <= wdata_next;
  end

endmodule
