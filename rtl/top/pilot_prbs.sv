// Pilot PRBS 1 + X^9 + X^11, four subcarriers a beat.
module pilot_prbs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,    // a beat is taken
  input  logic        restart,    // the next beat starts from the seed
  input  logic [10:0] seed,
  output logic [3:0]  bits        // w of slots 0 to 3 of the beat
);

  // Bit i of the state is cell i+1 of the generator. Each step shifts the
  // xor of cells 9 and 11 into cell 1, and that bit is the output.
  logic [10:0] state;
  logic [10:0] stepped [5];

  assign stepped[0] = state;

  for (genvar t = 0; t < 4; t++) begin : g_step
    assign bits[t] = stepped[t][8] ^ stepped[t][10];
    assign stepped[t+1] = {stepped[t][9:0], bits[t]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (advance) begin
      state <= restart ? seed : stepped[4];
    end
  end

endmodule
