// Loop filter parameters by quantizer

module deblock_qp_table
(
  input  logic [4:0]      qp,
  output logic [3:0][8:0] alpha_limit,
  output logic [4:0]      beta,
  output logic [3:0]      clip_inter,
  output logic [3:0]      clip_intra
);

  // Limits on |q0 - p0| that replace the alpha product
  // alpha_limit[m] is the smallest |t| with (alpha * |t|) >> 7 > m, capped at 256.
  always_comb begin
    case (qp)
      5'd10:   alpha_limit = {9'd5,   9'd4,   9'd3,   9'd2};
      5'd11:   alpha_limit = {9'd6,   9'd4,   9'd3,   9'd2};
      5'd12:   alpha_limit = {9'd7,   9'd6,   9'd4,   9'd2};
      5'd13:   alpha_limit = {9'd9,   9'd7,   9'd5,   9'd3};
      5'd14:   alpha_limit = {9'd11,  9'd9,   9'd6,   9'd3};
      5'd15:   alpha_limit = {9'd14,  9'd11,  9'd7,   9'd4};
      5'd16:   alpha_limit = {9'd18,  9'd14,  9'd9,   9'd5};
      5'd17:   alpha_limit = {9'd23,  9'd17,  9'd12,  9'd6};
      5'd18:   alpha_limit = {9'd29,  9'd22,  9'd15,  9'd8};
      5'd19:   alpha_limit = {9'd35,  9'd26,  9'd18,  9'd9};
      5'd20:   alpha_limit = {9'd40,  9'd30,  9'd20,  9'd10};
      5'd21:   alpha_limit = {9'd47,  9'd35,  9'd24,  9'd12};
      5'd22:   alpha_limit = {9'd52,  9'd39,  9'd26,  9'd13};
      5'd23:   alpha_limit = {9'd57,  9'd43,  9'd29,  9'd15};
      5'd24:   alpha_limit = {9'd64,  9'd48,  9'd32,  9'd16};
      5'd25:   alpha_limit = {9'd74,  9'd55,  9'd37,  9'd19};
      5'd26:   alpha_limit = {9'd86,  9'd64,  9'd43,  9'd22};
      5'd27:   alpha_limit = {9'd103, 9'd77,  9'd52,  9'd26};
      5'd28:   alpha_limit = {9'd128, 9'd96,  9'd64,  9'd32};
      5'd29:   alpha_limit = {9'd171, 9'd128, 9'd86,  9'd43};
      5'd30:   alpha_limit = {9'd256, 9'd192, 9'd128, 9'd64};
      5'd31:   alpha_limit = {9'd256, 9'd256, 9'd256, 9'd128};
      default: alpha_limit = {9'd4,   9'd3,   9'd2,   9'd1};
    endcase
  end

  always_comb begin
    case (qp)
      5'd8, 5'd9, 5'd10:    beta = 5'd3;
      5'd11, 5'd12, 5'd13:  beta = 5'd4;
      5'd14, 5'd15, 5'd16:  beta = 5'd6;
      5'd17:                beta = 5'd7;
      5'd18, 5'd19:         beta = 5'd8;
      5'd20, 5'd21:         beta = 5'd9;
      5'd22, 5'd23:         beta = 5'd10;
      5'd24, 5'd25:         beta = 5'd11;
      5'd26:                beta = 5'd12;
      5'd27:                beta = 5'd13;
      5'd28:                beta = 5'd14;
      5'd29:                beta = 5'd15;
      5'd30:                beta = 5'd16;
      5'd31:                beta = 5'd17;
      default:              beta = 5'd0;
    endcase
  end

  always_comb begin
    case (qp)
      5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18, 5'd19, 5'd20: clip_inter = 4'd1;
      5'd21, 5'd22, 5'd23, 5'd24:                                            clip_inter = 4'd2;
      5'd25, 5'd26, 5'd27, 5'd28:                                            clip_inter = 4'd3;
      5'd29:                                                                 clip_inter = 4'd4;
      5'd30, 5'd31:                                                          clip_inter = 4'd5;
      default:                                                               clip_inter = 4'd0;
    endcase
  end

  always_comb begin
    case (qp)
      5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd16: clip_intra = 4'd1;
      5'd17, 5'd18, 5'd19, 5'd20:                            clip_intra = 4'd2;
      5'd21, 5'd22, 5'd23:                                   clip_intra = 4'd3;
      5'd24, 5'd25:                                          clip_intra = 4'd4;
      5'd26, 5'd27, 5'd28:                                   clip_intra = 4'd5;
      5'd29:                                                 clip_intra = 4'd7;
      5'd30:                                                 clip_intra = 4'd8;
      5'd31:                                                 clip_intra = 4'd9;
      default:                                               clip_intra = 4'd0;
    endcase
  end

endmodule
