// AHB-Lite register slave holding the staged parameter set and the status.
module ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // parameter handshake with the core
  output logic         set_req,
  input  logic         set_ack,          // clk domain
  output logic [12:0]  held_zone,        // {SEGMENT, IDCELL, RENUMBER, PERM_BASE}
  output logic [24:0]  held_range,       // {PARITY, LAST, FIRST, SUBFRAME}
  output logic [59:0]  held_mod,         // subchannel s in [2s+1:2s]

  // status from the core
  input  logic         error_flag,       // clk domain
  input  logic         wait_flag,        // clk domain
  input  logic         snap_req,         // clk domain
  input  logic [1:0]   snap_queued,
  input  logic [7:0]   snap_subframe,
  output logic         snap_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4E44_0100;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CLEAR = 10'h002;
  localparam logic [9:0] ADDR_ZONE = 10'h004;
  localparam logic [9:0] ADDR_RANGE = 10'h005;
  localparam logic [9:0] ADDR_MOD0 = 10'h006;
  localparam logic [9:0] ADDR_MOD1 = 10'h007;
  localparam logic [9:0] ADDR_COMMIT = 10'h008;

  logic        access;
  logic        legal;
  logic        data_read;
  logic        data_write;
  logic [9:0]  data_addr;
  logic        error_first;
  logic        error_second;
  logic [2:0]  align_count;
  logic        aligned;

  logic [12:0] staged_zone;
  logic [24:0] staged_range;
  logic [31:0] staged_mod0;
  logic [27:0] staged_mod1;
  logic        commit;
  logic        clear_write;
  logic        pending;
  logic        commit_lost_event;
  logic        commit_lost;
  logic        fft_error_event;
  logic        fft_error;
  logic        set_wait_event;
  logic        set_wait;
  logic [1:0]  queued;
  logic [7:0]  subframe;
  logic [31:0] read_value;

  // ADDRESS PHASE
  // Only word transfers at word addresses are legal. Any other transfer
  // gets the two-cycle ERROR response and writes nothing.
  assign access = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
  assign legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_read <= 1'b0;
      data_write <= 1'b0;
      data_addr <= 10'd0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_read <= access && legal && !hwrite;
      data_write <= access && legal && hwrite;
      if (access) begin
        data_addr <= haddr[11:2];
      end
      error_first <= access && !legal;
      error_second <= error_first;
    end
  end

  assign hreadyout = !error_first;
  assign hresp = error_first || error_second;

  // ALIGNMENT AFTER HRESETN
  // Seven hclk cycles after the release, any acknowledge or snapshot
  // raised in answer to the state before the reset has reached the
  // synchronizers. Until then no request is raised and no snapshot taken.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      align_count <= 3'd0;
    end else if (!aligned) begin
      align_count <= align_count + 3'd1;
    end
  end

  assign aligned = (align_count == 3'd7);

  // STAGED SET
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      staged_zone <= 13'd0;
      staged_range <= 25'd0;
      staged_mod0 <= 32'd0;
      staged_mod1 <= 28'd0;
    end else if (data_write) begin
      if (data_addr == ADDR_ZONE) begin
        staged_zone <= {hwdata[25:24], hwdata[20:16], hwdata[8], hwdata[4:0]};
      end
      if (data_addr == ADDR_RANGE) begin
        staged_range <= hwdata[24:0];
      end
      if (data_addr == ADDR_MOD0) begin
        staged_mod0 <= hwdata;
      end
      if (data_addr == ADDR_MOD1) begin
        staged_mod1 <= hwdata[27:0];
      end
    end
  end

  assign commit = data_write && data_addr == ADDR_COMMIT && hwdata[0];
  assign clear_write = data_write && data_addr == ADDR_CLEAR;

  ahb_handshake u_handshake (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .aligned      (aligned),
    .commit       (commit),
    .staged_zone  (staged_zone),
    .staged_range (staged_range),
    .staged_mod   ({staged_mod1, staged_mod0}),
    .pending      (pending),
    .commit_lost  (commit_lost_event),
    .set_req      (set_req),
    .set_ack      (set_ack),
    .held_zone    (held_zone),
    .held_range   (held_range),
    .held_mod     (held_mod)
  );

  // STATUS
  ahb_status u_status (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .aligned       (aligned),
    .error_flag    (error_flag),
    .wait_flag     (wait_flag),
    .snap_req      (snap_req),
    .snap_queued   (snap_queued),
    .snap_subframe (snap_subframe),
    .snap_ack      (snap_ack),
    .fft_error     (fft_error_event),
    .set_wait      (set_wait_event),
    .queued        (queued),
    .subframe      (subframe)
  );

  // A flag that is set and cleared in the same cycle stays set.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_lost <= 1'b0;
      fft_error <= 1'b0;
      set_wait <= 1'b0;
    end else begin
      commit_lost <= (commit_lost && !(clear_write && hwdata[1])) || commit_lost_event;
      fft_error <= (fft_error && !(clear_write && hwdata[2])) || fft_error_event;
      set_wait <= (set_wait && !(clear_write && hwdata[3])) || set_wait_event;
    end
  end

  // READ DATA
  always_comb begin
    case (data_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {8'd0, subframe, 6'd0, queued, 4'd0, set_wait, fft_error, commit_lost, pending};
      ADDR_ZONE: read_value = {6'd0, staged_zone[12:11], 3'd0, staged_zone[10:6], 7'd0, staged_zone[5], 3'd0, staged_zone[4:0]};
      ADDR_RANGE: read_value = {7'd0, staged_range};
      ADDR_MOD0: read_value = staged_mod0;
      ADDR_MOD1: read_value = {4'd0, staged_mod1};
      default: read_value = 32'd0;
    endcase
  end

  assign hrdata = data_read ? read_value : 32'd0;

endmodule
