// Compares one queued parameter set with the two symbols that can start next.
module param_match (
  input  logic [12:0] set_zone,
  input  logic [24:0] set_range,
  input  logic [7:0]  subframe,          // subframe being received
  input  logic [7:0]  next_subframe,
  input  logic [7:0]  next_symbol,       // symbol after the current one
  input  logic [12:0] last_zone,         // zone of the last bound symbol
  input  logic        last_parity,
  output logic        cont_behind,       // against the next symbol of this subframe
  output logic        cont_covers,
  output logic        cont_prev,
  output logic        new_behind,        // against symbol 0 of the next subframe
  output logic        new_covers
);

  logic [7:0] set_subframe;
  logic [7:0] set_first;
  logic [7:0] set_last;
  logic       set_parity;
  logic [7:0] cont_distance;
  logic [7:0] new_distance;
  logic       cont_same;
  logic       new_same;
  logic       cont_pattern;

  assign set_subframe = set_range[7:0];
  assign set_first = set_range[15:8];
  assign set_last = set_range[23:16];
  assign set_parity = set_range[24];

  // SUBFRAME DISTANCE
  // A set lies behind when its subframe is 1 to 128 subframes back.
  assign cont_distance = subframe - set_subframe;
  assign new_distance = next_subframe - set_subframe;
  assign cont_same = (cont_distance == 8'd0);
  assign new_same = (new_distance == 8'd0);

  // NEXT SYMBOL, SAME SUBFRAME
  assign cont_behind = (!cont_same && cont_distance <= 8'd128) || (cont_same && set_last < next_symbol);
  assign cont_covers = cont_same && set_first <= next_symbol;

  // PREVIOUS PILOTS
  assign cont_pattern = set_parity ^ set_first[0] ^ next_symbol[0];
  assign cont_prev = (set_zone == last_zone) && (cont_pattern != last_parity);

  // SYMBOL 0, NEXT SUBFRAME
  assign new_behind = !new_same && new_distance <= 8'd128;
  assign new_covers = new_same && set_first == 8'd0;

endmodule
