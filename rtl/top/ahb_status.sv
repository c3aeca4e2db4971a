// Register side of the status crossing from the core.
module ahb_status (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       aligned,            // snapshot only

  // from the core
  input  logic       error_flag,         // clk domain
  input  logic       wait_flag,          // clk domain
  input  logic       snap_req,           // clk domain
  input  logic [1:0] snap_queued,        // stable while snap_req and snap_ack differ
  input  logic [7:0] snap_subframe,
  output logic       snap_ack,

  // to the registers
  output logic       fft_error,
  output logic       set_wait,
  output logic [1:0] queued,
  output logic [7:0] subframe
);

  logic error_sync;
  logic wait_sync;
  logic req_sync;

  sync_bit u_error_sync (
    .clk (hclk),
    .d   (error_flag),
    .q   (error_sync)
  );

  sync_bit u_wait_sync (
    .clk (hclk),
    .d   (wait_flag),
    .q   (wait_sync)
  );

  sync_bit u_req_sync (
    .clk (hclk),
    .d   (snap_req),
    .q   (req_sync)
  );

  // EVENTS
  // A core event answers no register state, so the flags are not held back
  // after hresetn like the snapshot.
  assign fft_error = error_sync;
  assign set_wait = wait_sync;

  // SNAPSHOT
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snap_ack <= 1'b0;
      queued <= 2'd0;
      subframe <= 8'd255;
    end else if (aligned && req_sync != snap_ack) begin
      snap_ack <= req_sync;
      queued <= snap_queued;
      subframe <= snap_subframe;
    end
  end

endmodule
