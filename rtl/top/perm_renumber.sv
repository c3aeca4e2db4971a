// Maps a logical cluster back to its physical cluster.
module perm_renumber (
  input  logic [5:0] logical,
  input  logic       renumber,
  input  logic [5:0] rotation,    // 13 * DL_PermBase mod 60
  output logic [5:0] physical
);

  // INVERSE RENUMBERING SEQUENCE
  logic [5:0] base;

  always_comb begin
    case (logical)
      6'd0: base = 6'd59;
      6'd1: base = 6'd48;
      6'd2: base = 6'd53;
      6'd3: base = 6'd37;
      6'd4: base = 6'd57;
      6'd5: base = 6'd42;
      6'd6: base = 6'd0;
      6'd7: base = 6'd26;
      6'd8: base = 6'd47;
      6'd9: base = 6'd46;
      6'd10: base = 6'd14;
      6'd11: base = 6'd31;
      6'd12: base = 6'd39;
      6'd13: base = 6'd49;
      6'd14: base = 6'd51;
      6'd15: base = 6'd15;
      6'd16: base = 6'd22;
      6'd17: base = 6'd36;
      6'd18: base = 6'd13;
      6'd19: base = 6'd35;
      6'd20: base = 6'd54;
      6'd21: base = 6'd3;
      6'd22: base = 6'd32;
      6'd23: base = 6'd20;
      6'd24: base = 6'd55;
      6'd25: base = 6'd28;
      6'd26: base = 6'd41;
      6'd27: base = 6'd38;
      6'd28: base = 6'd34;
      6'd29: base = 6'd40;
      6'd30: base = 6'd10;
      6'd31: base = 6'd4;
      6'd32: base = 6'd8;
      6'd33: base = 6'd11;
      6'd34: base = 6'd58;
      6'd35: base = 6'd25;
      6'd36: base = 6'd50;
      6'd37: base = 6'd2;
      6'd38: base = 6'd33;
      6'd39: base = 6'd24;
      6'd40: base = 6'd5;
      6'd41: base = 6'd43;
      6'd42: base = 6'd6;
      6'd43: base = 6'd52;
      6'd44: base = 6'd45;
      6'd45: base = 6'd21;
      6'd46: base = 6'd19;
      6'd47: base = 6'd9;
      6'd48: base = 6'd1;
      6'd49: base = 6'd44;
      6'd50: base = 6'd16;
      6'd51: base = 6'd17;
      6'd52: base = 6'd56;
      6'd53: base = 6'd30;
      6'd54: base = 6'd12;
      6'd55: base = 6'd27;
      6'd56: base = 6'd7;
      6'd57: base = 6'd23;
      6'd58: base = 6'd18;
      6'd59: base = 6'd29;
      default: base = 6'd0;
    endcase
  end

  // ROTATION
  logic [6:0] difference;

  assign difference = {1'b0, base} - {1'b0, rotation};
  assign physical = !renumber ? base : difference[6] ? 6'(difference + 7'd60) : difference[5:0];

endmodule
