// Stand-in read generator that steps through 180 beats of scrambled addresses and selects.
module stub_read_gen (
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

  logic [7:0] beat;
  logic [1:0] warmup;
  logic [5:0] seed;

  // one of the 24 permutations of four columns
  function automatic logic [7:0] permutation(input int index);
    int order [4];
    int pool [4];
    int pick;
    int rest;
    logic [7:0] packed_sel;
    for (int k = 0; k < 4; k++) begin
      pool[k] = k;
    end
    rest = index;
    for (int k = 0; k < 4; k++) begin
      pick = rest % (4 - k);
      rest = rest / (4 - k);
      order[k] = pool[pick];
      for (int m = pick; m < 3; m++) begin
        pool[m] = pool[m + 1];
      end
    end
    for (int k = 0; k < 4; k++) begin
      packed_sel[2*k +: 2] = 2'(order[k]);
    end
    return packed_sel;
  endfunction

  function automatic logic [31:0] beat_addr(input int b, input int s);
    logic [31:0] addr;
    for (int c = 0; c < 4; c++) begin
      addr[8*c +: 8] = {6'((b * 13 + c * 17 + s) % 60), 2'((b + c + s) % 3)};
    end
    return addr;
  endfunction

  function automatic logic [19:0] beat_subch(input int b, input int s);
    logic [19:0] subch;
    for (int i = 0; i < 4; i++) begin
      subch[5*i +: 5] = 5'((2 * (b / 12) + i / 2 + s) % 30);
    end
    return subch;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      beat <= '0;
      warmup <= '0;
      seed <= '0;
      rd_addr <= '0;
      rd_sel <= '0;
      rd_subch <= '0;
      first <= 1'b0;
      last <= 1'b0;
    end else if (start) begin
      valid <= 1'b0;
      beat <= '0;
      warmup <= 2'd2;
      seed <= {perm_base, renumber};
    end else if (warmup != 0) begin
      warmup <= warmup - 2'd1;
      if (warmup == 2'd1) begin
        valid <= 1'b1;
        rd_addr <= beat_addr(0, int'(seed));
        rd_sel <= permutation(int'(seed) % 24);
        rd_subch <= beat_subch(0, int'(seed));
        first <= 1'b1;
        last <= 1'b0;
      end
    end else if (valid && advance) begin
      if (beat == 8'd179) begin
        valid <= 1'b0;
        first <= 1'b0;
        last <= 1'b0;
      end else begin
        beat <= beat + 8'd1;
        rd_addr <= beat_addr(int'(beat) + 1, int'(seed));
        rd_sel <= permutation((7 * (int'(beat) + 1) + int'(seed)) % 24);
        rd_subch <= beat_subch(int'(beat) + 1, int'(seed));
        first <= 1'b0;
        last <= (beat == 8'd178);
      end
    end
  end

endmodule
