// Register side of the parameter handshake, holding the committed set.
module ahb_handshake (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        aligned,           // acknowledge has settled since hresetn

  // commit of the staged set
  input  logic        commit,
  input  logic [12:0] staged_zone,
  input  logic [24:0] staged_range,
  input  logic [59:0] staged_mod,
  output logic        pending,
  output logic        commit_lost,

  // to the core
  output logic        set_req,
  input  logic        set_ack,           // clk domain
  output logic [12:0] held_zone,
  output logic [24:0] held_range,
  output logic [59:0] held_mod
);

  logic ack_sync;

  sync_bit u_ack_sync (
    .clk (hclk),
    .d   (set_ack),
    .q   (ack_sync)
  );

  assign commit_lost = commit && pending;

  // HELD COPY
  // Not cleared by hresetn. The core may still be taking it when the reset
  // comes, and it changes only on a commit, which cannot reach it until
  // two hclk edges after the release.
  always_ff @(posedge hclk) begin
    if (commit && !pending) begin
      held_zone <= staged_zone;
      held_range <= staged_range;
      held_mod <= staged_mod;
    end
  end

  // REQUEST
  // Four-phase handshake. The request rises only while the synchronized
  // acknowledge is low, and falls with pending once it is high.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= 1'b0;
      set_req <= 1'b0;
    end else begin
      if (commit && !pending) begin
        pending <= 1'b1;
      end else if (set_req && ack_sync) begin
        pending <= 1'b0;
      end
      if (set_req && ack_sync) begin
        set_req <= 1'b0;
      end else if (pending && aligned && !ack_sync) begin
        set_req <= 1'b1;
      end
    end
  end

endmodule
