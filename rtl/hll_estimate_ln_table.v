// Logarithm table
module hll_estimate_ln_table (
  input  wire [5:0]  index,
  output reg  [19:0] base,
  output reg  [13:0] step
);

  // Give base = round(ln(1 + index/64) * 2^20) and the step to the next entry
  always @(*) begin
    case (index)
      6'd0: begin
        base = 20'd0;
        step = 14'd16257;
      end
      6'd1: begin
        base = 20'd16257;
        step = 14'd16009;
      end
      6'd2: begin
        base = 20'd32266;
        step = 14'd15769;
      end
      6'd3: begin
        base = 20'd48035;
        step = 14'd15535;
      end
      6'd4: begin
        base = 20'd63570;
        step = 14'd15307;
      end
      6'd5: begin
        base = 20'd78877;
        step = 14'd15088;
      end
      6'd6: begin
        base = 20'd93965;
        step = 14'd14874;
      end
      6'd7: begin
        base = 20'd108839;
        step = 14'd14665;
      end
      6'd8: begin
        base = 20'd123504;
        step = 14'd14464;
      end
      6'd9: begin
        base = 20'd137968;
        step = 14'd14266;
      end
      6'd10: begin
        base = 20'd152234;
        step = 14'd14075;
      end
      6'd11: begin
        base = 20'd166309;
        step = 14'd13889;
      end
      6'd12: begin
        base = 20'd180198;
        step = 14'd13707;
      end
      6'd13: begin
        base = 20'd193905;
        step = 14'd13530;
      end
      6'd14: begin
        base = 20'd207435;
        step = 14'd13358;
      end
      6'd15: begin
        base = 20'd220793;
        step = 14'd13190;
      end
      6'd16: begin
        base = 20'd233983;
        step = 14'd13026;
      end
      6'd17: begin
        base = 20'd247009;
        step = 14'd12866;
      end
      6'd18: begin
        base = 20'd259875;
        step = 14'd12710;
      end
      6'd19: begin
        base = 20'd272585;
        step = 14'd12558;
      end
      6'd20: begin
        base = 20'd285143;
        step = 14'd12409;
      end
      6'd21: begin
        base = 20'd297552;
        step = 14'd12265;
      end
      6'd22: begin
        base = 20'd309817;
        step = 14'd12122;
      end
      6'd23: begin
        base = 20'd321939;
        step = 14'd11984;
      end
      6'd24: begin
        base = 20'd333923;
        step = 14'd11848;
      end
      6'd25: begin
        base = 20'd345771;
        step = 14'd11716;
      end
      6'd26: begin
        base = 20'd357487;
        step = 14'd11587;
      end
      6'd27: begin
        base = 20'd369074;
        step = 14'd11460;
      end
      6'd28: begin
        base = 20'd380534;
        step = 14'd11336;
      end
      6'd29: begin
        base = 20'd391870;
        step = 14'd11215;
      end
      6'd30: begin
        base = 20'd403085;
        step = 14'd11096;
      end
      6'd31: begin
        base = 20'd414181;
        step = 14'd10980;
      end
      6'd32: begin
        base = 20'd425161;
        step = 14'd10866;
      end
      6'd33: begin
        base = 20'd436027;
        step = 14'd10755;
      end
      6'd34: begin
        base = 20'd446782;
        step = 14'd10645;
      end
      6'd35: begin
        base = 20'd457427;
        step = 14'd10539;
      end
      6'd36: begin
        base = 20'd467966;
        step = 14'd10434;
      end
      6'd37: begin
        base = 20'd478400;
        step = 14'd10331;
      end
      6'd38: begin
        base = 20'd488731;
        step = 14'd10230;
      end
      6'd39: begin
        base = 20'd498961;
        step = 14'd10131;
      end
      6'd40: begin
        base = 20'd509092;
        step = 14'd10034;
      end
      6'd41: begin
        base = 20'd519126;
        step = 14'd9939;
      end
      6'd42: begin
        base = 20'd529065;
        step = 14'd9846;
      end
      6'd43: begin
        base = 20'd538911;
        step = 14'd9754;
      end
      6'd44: begin
        base = 20'd548665;
        step = 14'd9665;
      end
      6'd45: begin
        base = 20'd558330;
        step = 14'd9576;
      end
      6'd46: begin
        base = 20'd567906;
        step = 14'd9489;
      end
      6'd47: begin
        base = 20'd577395;
        step = 14'd9405;
      end
      6'd48: begin
        base = 20'd586800;
        step = 14'd9320;
      end
      6'd49: begin
        base = 20'd596120;
        step = 14'd9239;
      end
      6'd50: begin
        base = 20'd605359;
        step = 14'd9158;
      end
      6'd51: begin
        base = 20'd614517;
        step = 14'd9079;
      end
      6'd52: begin
        base = 20'd623596;
        step = 14'd9000;
      end
      6'd53: begin
        base = 20'd632596;
        step = 14'd8924;
      end
      6'd54: begin
        base = 20'd641520;
        step = 14'd8849;
      end
      6'd55: begin
        base = 20'd650369;
        step = 14'd8775;
      end
      6'd56: begin
        base = 20'd659144;
        step = 14'd8702;
      end
      6'd57: begin
        base = 20'd667846;
        step = 14'd8630;
      end
      6'd58: begin
        base = 20'd676476;
        step = 14'd8560;
      end
      6'd59: begin
        base = 20'd685036;
        step = 14'd8491;
      end
      6'd60: begin
        base = 20'd693527;
        step = 14'd8422;
      end
      6'd61: begin
        base = 20'd701949;
        step = 14'd8355;
      end
      6'd62: begin
        base = 20'd710304;
        step = 14'd8289;
      end
      6'd63: begin
        base = 20'd718593;
        step = 14'd8224;
      end
      default: begin
        base = 20'd0;
        step = 14'd0;
      end
    endcase
  end

endmodule
