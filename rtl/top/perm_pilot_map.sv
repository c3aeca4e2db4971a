// Tells which pilot of a cluster pair lies in each column of row 3.
module perm_pilot_map (
  input  logic [4:0]  pair,        // clusters 2*pair and 2*pair+1
  input  logic        parity,
  output logic [23:0] pp_cluster,
  output logic [7:0]  pp_which     // bit 1 second cluster, bit 0 upper pilot
);

  // PILOT COLUMNS
  // A cluster starts two subcarriers later in the beat grid than the one
  // before it, and DC moves the upper half by one more, so the columns
  // depend only on the half and the pilot pattern.
  logic upper;

  assign upper = pair >= 5'd15;

  always_comb begin
    case ({upper, parity})
      2'b00: pp_which = {2'd0, 2'd1, 2'd2, 2'd3};
      2'b10: pp_which = {2'd3, 2'd0, 2'd1, 2'd2};
      2'b01: pp_which = {2'd0, 2'd2, 2'd1, 2'd3};
      default: pp_which = {2'd3, 2'd0, 2'd2, 2'd1};
    endcase
  end

  // CLUSTERS
  for (genvar c = 0; c < 4; c++) begin : g_column
    assign pp_cluster[6*c +: 6] = {pair, pp_which[2*c+1]};
  end

endmodule
