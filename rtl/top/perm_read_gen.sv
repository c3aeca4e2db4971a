// Steps through the 180 read beats of a symbol in decoder order.
module perm_read_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  perm_base,
  input  logic        renumber,
  input  logic        advance,
  output logic        valid,
  output logic [31:0] rd_addr,     // column c: {cluster, row}
  output logic [7:0]  rd_sel,      // slot i: column
  output logic [19:0] rd_subch,    // slot i: subchannel
  output logic        first,
  output logic        last
);

  // ZONE SETTING
  logic [4:0] zone_base;
  logic       zone_renumber;
  logic [2:0] base_mod6;
  logic [5:0] rotation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_base <= 5'd0;
      zone_renumber <= 1'b0;
    end else if (start) begin
      zone_base <= perm_base;
      zone_renumber <= renumber;
    end
  end

  // The residues follow zone_base one cycle late, which is in time because
  // the first beat needs them two and three cycles after start.
  logic [4:0] rem24;
  logic [4:0] rem12;
  logic [8:0] times13;
  logic [8:0] rem240;
  logic [8:0] rem120;
  logic [5:0] rem60;

  assign rem24 = (zone_base >= 5'd24) ? zone_base - 5'd24 : zone_base;
  assign rem12 = (rem24 >= 5'd12) ? rem24 - 5'd12 : rem24;
  assign times13 = {zone_base, 3'b000} + {1'b0, zone_base, 2'b00} + {4'd0, zone_base};
  assign rem240 = (times13 >= 9'd240) ? times13 - 9'd240 : times13;
  assign rem120 = (rem240 >= 9'd120) ? rem240 - 9'd120 : rem240;
  assign rem60 = 6'((rem120 >= 9'd60) ? rem120 - 9'd60 : rem120);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_mod6 <= 3'd0;
      rotation <= 6'd0;
    end else begin
      base_mod6 <= 3'((rem12 >= 5'd6) ? rem12 - 5'd6 : rem12);
      rotation <= rem60;
    end
  end

  // PIPELINE CONTROL
  // Each stage loads when it is empty or the stage after it moves, so the
  // pipeline fills after start and then follows advance beat for beat.
  logic stage1_valid;
  logic stage2_valid;
  logic take_out;
  logic take2;
  logic take1;

  assign take_out = !valid || advance;
  assign take2 = !stage2_valid || take_out;
  assign take1 = !stage1_valid || take2;

  // BEAT COUNTERS
  logic       active;
  logic [2:0] group;
  logic [1:0] pair;
  logic [1:0] triple;      // k = 6 triple + step
  logic [1:0] step;
  logic       six;
  logic       last_pair;
  logic       first_beat;
  logic       last_beat;

  assign six = !group[0];
  assign last_pair = six ? (pair == 2'd2) : (pair == 2'd1);
  assign first_beat = (group == 3'd0) && (pair == 2'd0) && (triple == 2'd0) && (step == 2'd0);
  assign last_beat = (group == 3'd5) && last_pair && (triple == 2'd3) && (step == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= 3'd0;
      pair <= 2'd0;
      triple <= 2'd0;
      step <= 2'd0;
    end else if (start) begin
      active <= 1'b1;
      group <= 3'd0;
      pair <= 2'd0;
      triple <= 2'd0;
      step <= 2'd0;
    end else if (active && take1) begin
      if (last_beat) begin
        active <= 1'b0;
      end
      if (step != 2'd2) begin
        step <= step + 2'd1;
      end else begin
        step <= 2'd0;
        triple <= triple + 2'd1;
        if (triple == 2'd3) begin
          if (last_pair) begin
            pair <= 2'd0;
            group <= group + 3'd1;
          end else begin
            pair <= pair + 2'd1;
          end
        end
      end
    end
  end

  // STAGE 1: N_K OF EACH SLOT
  // Slots 0 and 1 read subchannel s at k and k+3, slots 2 and 3 its partner.
  logic [4:0] k;
  logic [2:0] local_first;
  logic [2:0] local_partner;
  logic [4:0] first_subchannel;

  assign k = {1'b0, triple, 2'b00} + {2'b00, triple, 1'b0} + {3'd0, step};
  assign local_first = six ? {1'b0, pair} : {pair, 1'b0};
  assign local_partner = six ? {1'b0, pair} + 3'd3 : {pair, 1'b1};

  always_comb begin
    case (group)
      3'd0: first_subchannel = 5'd0;
      3'd1: first_subchannel = 5'd6;
      3'd2: first_subchannel = 5'd10;
      3'd3: first_subchannel = 5'd16;
      3'd4: first_subchannel = 5'd20;
      default: first_subchannel = 5'd26;
    endcase
  end

  logic [4:0] n_next [4];
  logic [2:0] local_next [4];

  for (genvar i = 0; i < 4; i++) begin : g_nk
    logic [4:0] skew;          // 13 s mod 24
    logic [5:0] sum;

    assign local_next[i] = (i < 2) ? local_first : local_partner;

    always_comb begin
      case (local_next[i])
        3'd0: skew = 5'd0;
        3'd1: skew = 5'd13;
        3'd2: skew = 5'd2;
        3'd3: skew = 5'd15;
        3'd4: skew = 5'd4;
        default: skew = 5'd17;
      endcase
    end

    assign sum = {1'b0, k} + {1'b0, skew} + ((i == 1 || i == 3) ? 6'd3 : 6'd0);
    assign n_next[i] = 5'((sum >= 6'd24) ? sum - 6'd24 : sum);
  end

  logic [4:0]  stage1_n [4];
  logic [2:0]  stage1_local [4];
  logic [19:0] stage1_subch;
  logic [2:0]  stage1_group;
  logic        stage1_first;
  logic        stage1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (start) begin
      stage1_valid <= 1'b0;
    end else if (take1) begin
      stage1_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (take1 && active) begin
      for (int i = 0; i < 4; i++) begin
        stage1_n[i] <= n_next[i];
        stage1_local[i] <= local_next[i];
        stage1_subch[5*i +: 5] <= first_subchannel + {2'b00, local_next[i]};
      end
      stage1_group <= group;
      stage1_first <= first_beat;
      stage1_last <= last_beat;
    end
  end

  // STAGE 2: LOGICAL CLUSTER AND BANK PLACE
  logic       stage1_six;
  logic [5:0] first_cluster;

  assign stage1_six = !stage1_group[0];

  always_comb begin
    case (stage1_group)
      3'd0: first_cluster = 6'd0;
      3'd1: first_cluster = 6'd12;
      3'd2: first_cluster = 6'd20;
      3'd3: first_cluster = 6'd32;
      3'd4: first_cluster = 6'd40;
      default: first_cluster = 6'd52;
    endcase
  end

  logic [5:0] logical_next [4];
  logic [1:0] row_next [4];
  logic [1:0] column_next [4];

  for (genvar i = 0; i < 4; i++) begin : g_place
    perm_subcarrier u_subcarrier (
      .n            (stage1_n[i]),
      .subchannel   (stage1_local[i]),
      .six          (stage1_six),
      .first_cluster(first_cluster),
      .base_mod6    (base_mod6),
      .base_mod4    (zone_base[1:0]),
      .logical      (logical_next[i]),
      .row          (row_next[i]),
      .column       (column_next[i])
    );
  end

  logic [5:0]  stage2_logical [4];
  logic [1:0]  stage2_row [4];
  logic [1:0]  stage2_column [4];
  logic [19:0] stage2_subch;
  logic        stage2_first;
  logic        stage2_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (start) begin
      stage2_valid <= 1'b0;
    end else if (take2) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take2 && stage1_valid) begin
      for (int i = 0; i < 4; i++) begin
        stage2_logical[i] <= logical_next[i];
        stage2_row[i] <= row_next[i];
        stage2_column[i] <= column_next[i];
      end
      stage2_subch <= stage1_subch;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
    end
  end

  // STAGE 3: PHYSICAL CLUSTER AND COLUMN ADDRESSES
  logic [5:0] physical [4];

  for (genvar i = 0; i < 4; i++) begin : g_renumber
    perm_renumber u_renumber (
      .logical (stage2_logical[i]),
      .renumber(zone_renumber),
      .rotation(rotation),
      .physical(physical[i])
    );
  end

  // The four slots read four different columns, so OR-ing the matching
  // slots gives each column exactly one address.
  logic [31:0] addr_next;
  logic [7:0]  sel_next;

  always_comb begin
    addr_next = 32'd0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        if (stage2_column[i] == 2'(c)) begin
          addr_next[8*c +: 8] = addr_next[8*c +: 8] | {physical[i], stage2_row[i]};
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_sel
    assign sel_next[2*i +: 2] = stage2_column[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else if (start) begin
      valid <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else if (take_out) begin
      valid <= stage2_valid;
      first <= stage2_first && stage2_valid;
      last <= stage2_last && stage2_valid;
    end
  end

  // Addresses load only with a beat, so they stay known from reset on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= 32'd0;
      rd_sel <= 8'd0;
      rd_subch <= 20'd0;
    end else if (take_out && stage2_valid) begin
      rd_addr <= addr_next;
      rd_sel <= sel_next;
      rd_subch <= stage2_subch;
    end
  end

endmodule
