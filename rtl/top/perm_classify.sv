// Classifies the four subcarriers of an FFT beat and places them in the banks.
module perm_classify (
  input  logic [7:0]  beat,
  input  logic        parity,     // pilot pattern, 1 has pilots at positions 0 and 12
  output logic [7:0]  kind,       // 0 unused, 1 data, 2 pilot
  output logic [23:0] cluster,
  output logic [15:0] pos,
  output logic [7:0]  row,
  output logic [7:0]  col
);

  localparam logic [1:0] KIND_UNUSED = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_PILOT = 2'd2;

  // BEAT WITHIN ITS HALF
  // Seven beats span exactly two clusters, so the beat is split into a pair
  // of clusters and a beat within the pair. The upper half starts one
  // subcarrier after DC, which shifts its positions by one.
  logic       upper;
  logic [6:0] offset;
  logic       lower_used;
  logic       upper_used;

  assign upper = beat[7];
  assign offset = upper ? beat[6:0] : beat[6:0] - 7'd23;
  assign lower_used = !upper && (beat >= 8'd23);
  assign upper_used = upper && (beat <= 8'd233);

  // DIVIDE BY SEVEN
  logic [6:0] rem56;
  logic [6:0] rem28;
  logic [6:0] rem14;
  logic [2:0] rem7;
  logic [3:0] quotient;

  assign quotient[3] = offset >= 7'd56;
  assign rem56 = quotient[3] ? offset - 7'd56 : offset;
  assign quotient[2] = rem56 >= 7'd28;
  assign rem28 = quotient[2] ? rem56 - 7'd28 : rem56;
  assign quotient[1] = rem28 >= 7'd14;
  assign rem14 = quotient[1] ? rem28 - 7'd14 : rem28;
  assign quotient[0] = rem14 >= 7'd7;
  assign rem7 = 3'(quotient[0] ? rem14 - 7'd7 : rem14);

  logic [5:0] pair_cluster;

  assign pair_cluster = upper ? {1'b0, quotient, 1'b0} + 6'd30 : {1'b0, quotient, 1'b0};

  // SLOTS
  logic [3:0] slot_used;
  logic [3:0] slot_pilot;
  logic [5:0] slot_cluster [4];
  logic [3:0] slot_pos [4];
  logic [3:0] slot_index [4];

  for (genvar t = 0; t < 4; t++) begin : g_slot
    logic [5:0] place;            // position within the cluster pair, plus one
    logic [3:0] below;            // pilots below the position

    assign place = {1'b0, rem7, 2'b00} + 6'(t) + {5'd0, !upper};

    always_comb begin
      if (place == 6'd0) begin
        slot_cluster[t] = pair_cluster - 6'd1;
        slot_pos[t] = 4'd13;
      end else if (place <= 6'd14) begin
        slot_cluster[t] = pair_cluster;
        slot_pos[t] = 4'(place - 6'd1);
      end else begin
        slot_cluster[t] = pair_cluster + 6'd1;
        slot_pos[t] = 4'(place - 6'd15);
      end
    end

    assign slot_used[t] = lower_used || (upper_used && !(beat == 8'd128 && t == 0) && !(beat == 8'd233 && t != 0));

    always_comb begin
      if (parity) begin
        slot_pilot[t] = (slot_pos[t] == 4'd0) || (slot_pos[t] == 4'd12);
        below = (slot_pos[t] > 4'd12) ? 4'd2 : 4'd1;
      end else begin
        slot_pilot[t] = (slot_pos[t] == 4'd4) || (slot_pos[t] == 4'd8);
        below = (slot_pos[t] > 4'd8) ? 4'd2 : (slot_pos[t] > 4'd4) ? 4'd1 : 4'd0;
      end
    end

    assign slot_index[t] = slot_pos[t] - below;
  end

  // COLUMNS
  // Pilots take the lowest columns that the beat's data leave free, in
  // ascending subcarrier order.
  logic [3:0] data_columns;

  always_comb begin
    data_columns = 4'b0000;
    for (int t = 0; t < 4; t++) begin
      if (slot_used[t] && !slot_pilot[t]) begin
        data_columns[slot_index[t][1:0]] = 1'b1;
      end
    end
  end

  always_comb begin
    logic [3:0] taken;
    logic [1:0] free_column;
    taken = data_columns;
    kind = {4{KIND_UNUSED}};
    cluster = 24'd0;
    pos = 16'd0;
    row = 8'd0;
    col = 8'd0;
    for (int t = 0; t < 4; t++) begin
      free_column = !taken[0] ? 2'd0 : !taken[1] ? 2'd1 : !taken[2] ? 2'd2 : 2'd3;
      if (slot_used[t]) begin
        cluster[6*t +: 6] = slot_cluster[t];
        pos[4*t +: 4] = slot_pos[t];
        if (slot_pilot[t]) begin
          assert (taken != 4'b1111);
          kind[2*t +: 2] = KIND_PILOT;
          row[2*t +: 2] = 2'd3;
          col[2*t +: 2] = free_column;
          taken[free_column] = 1'b1;
        end else begin
          kind[2*t +: 2] = KIND_DATA;
          row[2*t +: 2] = slot_index[t][3:2];
          col[2*t +: 2] = slot_index[t][1:0];
        end
      end
    end
  end

endmodule
