// Permutation unit seen by the read sequencer.
module perm_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  perm_base,
  input  logic        renumber,
  input  logic        advance,
  output logic        valid,
  output logic [31:0] rd_addr,
  output logic [7:0]  rd_sel,
  output logic [19:0] rd_subch,
  output logic        first,
  output logic        last
);

  // The classifier and the pilot map sit in the write path and the pilot
  // unit, beside their users, so only the read generator is placed here.
  perm_read_gen u_read_gen (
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

endmodule
