// Queue of two parameter sets taken from the register side.
module param_queue (
  input  logic         clk,              // ungated, for the handshake and the entries
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         gate_enable,      // the core takes the next edge
  input  logic         settled,          // handshake may act after a core reset

  // request and acknowledge with the register side
  input  logic         set_req,          // hclk domain
  output logic         set_ack,
  input  logic [12:0]  held_zone,        // stable while set_req is high
  input  logic [24:0]  held_range,
  input  logic [59:0]  held_mod,

  // symbol numbers and the zone of the last bound symbol
  input  logic [7:0]   subframe,
  input  logic [7:0]   next_subframe,
  input  logic [7:0]   next_symbol,
  input  logic [12:0]  last_zone,
  input  logic         last_parity,
  input  logic         renumber,         // the values above change at this edge

  // removal of sets that lie behind a symbol start
  input  logic         drop_first,
  input  logic         drop_second,

  // entries, oldest first, and their comparisons
  output logic [1:0]   entry_valid,
  output logic [1:0]   entry_fresh,      // comparisons match the entry and the numbers
  output logic [25:0]  entry_zone,       // entry e in [13e+12:13e]
  output logic [119:0] entry_mod,        // entry e in [60e+59:60e]
  output logic [1:0]   entry_even,       // pattern of the set's even symbols
  output logic [1:0]   cont_behind,
  output logic [1:0]   cont_covers,
  output logic [1:0]   cont_prev,
  output logic [1:0]   new_behind,
  output logic [1:0]   new_covers,
  output logic [1:0]   queued,

  // to the idle control
  output logic         set_wake
);

  logic [97:0] entry [2];
  logic [4:0]  compare [2];
  logic [4:0]  flags [2];
  logic        req_sync;
  logic        take;
  logic        remove_first;
  logic        remove_second;
  logic [97:0] held;
  logic        entry_clk;

  assign held = {held_mod, held_range, held_zone};

  // TAKE
  // A set is taken into the first free entry. Removal and take never share
  // a cycle, which delays a take by at most one cycle. The handshake and the
  // entries run on the ungated clock, so a set is taken at the same edge
  // whether the core clock runs or not, and set_wake opens the idle gate
  // for the edge after, where the comparisons see the new entry.
  sync_bit u_req_sync (
    .clk (clk),
    .d   (set_req),
    .q   (req_sync)
  );

  assign take = settled && req_sync && !set_ack && !entry_valid[1] && !drop_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_ack <= 1'b0;
    end else if (take) begin
      set_ack <= 1'b1;
    end else if (settled && !req_sync) begin
      set_ack <= 1'b0;
    end
  end

  // A request that waits for room does not wake the core. It is taken
  // after a symbol start has removed a set.
  assign set_wake = settled && (req_sync ? !set_ack && !entry_valid[1] : set_ack);

  // ENTRIES
  // A removal comes from the core, so it counts only on an edge that the
  // idle gate passes.
  assign remove_first = drop_first && gate_enable;
  assign remove_second = drop_second && gate_enable;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (take || remove_first),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (take && !entry_valid[0]) begin
      entry[0] <= held;
    end else if (remove_first) begin
      entry[0] <= entry[1];
    end
    if (take && entry_valid[0]) begin
      entry[1] <= held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
    end else if (remove_first && remove_second) begin
      entry_valid <= 2'b00;
    end else if (remove_first) begin
      entry_valid <= {1'b0, entry_valid[1]};
    end else if (remove_second) begin
      entry_valid <= {1'b0, entry_valid[0]};
    end else if (take) begin
      entry_valid <= {entry_valid[0], 1'b1};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_fields
    assign entry_zone[13*e +: 13] = entry[e][12:0];
    assign entry_mod[60*e +: 60] = entry[e][97:38];
    assign entry_even[e] = entry[e][37] ^ entry[e][21];
  end
  assign queued = {entry_valid[1], entry_valid[0] ^ entry_valid[1]};

  // COMPARISONS
  // The comparisons are registered to keep them off the path from the
  // head beat to fft_ready. An entry whose contents or numbers changed at
  // the last edge is not fresh, and a start waits one cycle for it.
  for (genvar e = 0; e < 2; e++) begin : g_match
    param_match u_match (
      .set_zone      (entry[e][12:0]),
      .set_range     (entry[e][37:13]),
      .subframe      (subframe),
      .next_subframe (next_subframe),
      .next_symbol   (next_symbol),
      .last_zone     (last_zone),
      .last_parity   (last_parity),
      .cont_behind   (compare[e][0]),
      .cont_covers   (compare[e][1]),
      .cont_prev     (compare[e][2]),
      .new_behind    (compare[e][3]),
      .new_covers    (compare[e][4])
    );
  end

  always_ff @(posedge core_clk) begin
    if (drop_first) begin
      flags[0] <= compare[1];
    end else begin
      flags[0] <= compare[0];
    end
    flags[1] <= compare[1];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_fresh <= 2'b00;
    end else if (renumber) begin
      entry_fresh <= 2'b00;
    end else begin
      entry_fresh[0] <= !(drop_first && drop_second) && (drop_first ? entry_valid[1] : entry_valid[0]);
      entry_fresh[1] <= !drop_first && !drop_second && entry_valid[1];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_flags
    assign cont_behind[e] = flags[e][0];
    assign cont_covers[e] = flags[e][1];
    assign cont_prev[e] = flags[e][2];
    assign new_behind[e] = flags[e][3];
    assign new_covers[e] = flags[e][4];
  end

endmodule
