// Channel estimates of one antenna for the four columns of a cluster row.
module pilot_interp (
  input  logic         parity,
  input  logic [1:0]   row,
  input  logic [31:0]  anchor0,     // P(4row), real part in bits 15:0
  input  logic [31:0]  anchor1,     // P(4row+4)
  input  logic [31:0]  anchor2,     // P(4row+8), used in row 1 only
  output logic [127:0] estimate     // column c in bits 32c+31:32c
);

  // Every estimate is base + ((term + 2) >>> 2) with base P(4row) or
  // P(4row+4) and a term of 0, d, 2d, -d or the next segment's d, where
  // d = P(4row+4) - P(4row). The sum is formed as 4 base + 2 + term.
  localparam logic [2:0] TERM_ZERO = 3'd0;
  localparam logic [2:0] TERM_ONE = 3'd1;
  localparam logic [2:0] TERM_TWO = 3'd2;
  localparam logic [2:0] TERM_MINUS = 3'd3;
  localparam logic [2:0] TERM_NEXT = 3'd4;

  // WEIGHTS PER COLUMN
  logic [3:0] upper_base;
  logic [2:0] term [4];

  always_comb begin
    upper_base = 4'b1000;
    term[3] = TERM_ZERO;
    if (parity) begin
      upper_base[2] = 1'b1;
      term[0] = TERM_ONE;
      term[1] = TERM_TWO;
      term[2] = TERM_MINUS;
      if (row == 2'd2) begin
        term[3] = TERM_ONE;
      end
    end else begin
      case (row)
        2'd0: begin
          term[0] = TERM_ZERO;
          term[1] = TERM_ONE;
          term[2] = TERM_TWO;
          term[3] = TERM_MINUS;
        end
        2'd1: begin
          upper_base[2] = 1'b1;
          term[0] = TERM_ONE;
          term[1] = TERM_TWO;
          term[2] = TERM_MINUS;
          term[3] = TERM_NEXT;
        end
        default: begin
          upper_base[1] = 1'b1;
          upper_base[2] = 1'b1;
          term[0] = TERM_TWO;
          term[1] = TERM_MINUS;
          term[2] = TERM_ZERO;
          term[3] = TERM_ONE;
        end
      endcase
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] first;
    logic signed [15:0] second;
    logic signed [15:0] third;
    logic signed [16:0] rise;
    logic signed [16:0] fall;
    logic signed [16:0] next_rise;

    assign first = anchor0[16*part +: 16];
    assign second = anchor1[16*part +: 16];
    assign third = anchor2[16*part +: 16];
    assign rise = 17'(second) - 17'(first);
    assign fall = 17'(first) - 17'(second);
    assign next_rise = 17'(third) - 17'(second);

    for (genvar c = 0; c < 4; c++) begin : g_column
      logic signed [15:0] base;
      logic signed [17:0] step;
      logic signed [18:0] sum;
      logic signed [16:0] value;

      always_comb begin
        case (term[c])
          TERM_ONE: step = 18'(rise);
          TERM_TWO: step = 18'(rise) <<< 1;
          TERM_MINUS: step = 18'(fall);
          TERM_NEXT: step = 18'(next_rise);
          default: step = '0;
        endcase
      end

      assign base = upper_base[c] ? second : first;
      assign sum = 19'(signed'({base, 2'b10})) + 19'(step);
      assign value = sum[18:2];

      // Only position 13 can leave the 16-bit range, and it is in column 3.
      if (c == 3) begin : g_saturate
        always_comb begin
          if (value > 17'sd32767) begin
            estimate[32*c + 16*part +: 16] = 16'h7fff;
          end else if (value < -17'sd32768) begin
            estimate[32*c + 16*part +: 16] = 16'h8000;
          end else begin
            estimate[32*c + 16*part +: 16] = value[15:0];
          end
        end
      end else begin : g_wrap
        assign estimate[32*c + 16*part +: 16] = value[15:0];
      end
    end
  end

endmodule
