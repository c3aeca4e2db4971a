// Finds the logical cluster and bank place of one subcarrier of a subchannel.
module perm_subcarrier (
  input  logic [4:0] n,              // n_k = (k + 13 s) mod 24
  input  logic [2:0] subchannel,     // s within the major group
  input  logic       six,            // group of six subchannels, else four
  input  logic [5:0] first_cluster,  // first logical cluster of the group
  input  logic [2:0] base_mod6,      // DL_PermBase mod 6
  input  logic [1:0] base_mod4,      // DL_PermBase mod 4
  output logic [5:0] logical,
  output logic [1:0] row,
  output logic [1:0] column
);

  // SIX SUBCHANNELS
  logic [4:0] n_rem12;
  logic [2:0] n_mod6;
  logic [3:0] index6_sum;
  logic [2:0] index6;
  logic [2:0] base6;
  logic [3:0] x6_sum;
  logic [2:0] x6;
  logic [3:0] j6;

  assign n_rem12 = (n >= 5'd12) ? n - 5'd12 : n;
  assign n_mod6 = 3'((n_rem12 >= 5'd6) ? n_rem12 - 5'd6 : n_rem12);
  assign index6_sum = {1'b0, n_mod6} + {1'b0, subchannel};
  assign index6 = 3'((index6_sum >= 4'd6) ? index6_sum - 4'd6 : index6_sum);

  always_comb begin
    case (index6)
      3'd0: base6 = 3'd3;
      3'd1: base6 = 3'd2;
      3'd2: base6 = 3'd0;
      3'd3: base6 = 3'd4;
      3'd4: base6 = 3'd5;
      default: base6 = 3'd1;
    endcase
  end

  assign x6_sum = {1'b0, base6} + {1'b0, base_mod6};
  assign x6 = 3'((x6_sum >= 4'd6) ? x6_sum - 4'd6 : x6_sum);

  // Two clusters hold 12 data subcarriers, so an odd n_k starts half way.
  assign j6 = n[0] ? {1'b0, x6} + 4'd6 : {1'b0, x6};

  // FOUR SUBCHANNELS
  logic [1:0] index4;
  logic [1:0] base4;
  logic [1:0] x4;
  logic [4:0] n_rem6;
  logic [4:0] n_rem3;
  logic [1:0] n_mod3;
  logic [2:0] n_div3;

  assign index4 = n[1:0] + subchannel[1:0];

  always_comb begin
    case (index4)
      2'd0: base4 = 2'd3;
      2'd1: base4 = 2'd0;
      2'd2: base4 = 2'd2;
      default: base4 = 2'd1;
    endcase
  end

  assign x4 = base4 + base_mod4;

  assign n_div3[2] = n >= 5'd12;
  assign n_rem6 = n_div3[2] ? n - 5'd12 : n;
  assign n_div3[1] = n_rem6 >= 5'd6;
  assign n_rem3 = n_div3[1] ? n_rem6 - 5'd6 : n_rem6;
  assign n_div3[0] = n_rem3 >= 5'd3;
  assign n_mod3 = 2'(n_div3[0] ? n_rem3 - 5'd3 : n_rem3);

  // DATA INDEX
  logic [3:0] j;
  logic [3:0] offset;

  assign j = six ? j6 : {n_mod3, x4};
  assign offset = six ? n[4:1] : {1'b0, n_div3};
  assign logical = first_cluster + {2'b00, offset};
  assign row = j[3:2];
  assign column = j[1:0];

endmodule
