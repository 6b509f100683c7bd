// Weight normalization and max-log LLR demapper for one lane.
module eq_demapper (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  modulation,
  input  logic [5:0]  llr_scale,
  input  logic        in_valid,
  input  logic [15:0] in_tag,
  input  logic [21:0] in_num_i,
  input  logic [21:0] in_num_q,
  input  logic [19:0] in_weight,
  output logic        out_valid,     // eight edges after in_valid
  output logic [15:0] out_tag,
  output logic [47:0] out_llr
);

  // VALID CHAIN
  logic [8:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], in_valid};
    end
  end

  assign out_valid = valid[8];

  // CLOCK GATES
  logic [8:1] stage_clk;

  clock_gate gate1 (.clk(clk), .enable(in_valid | rst), .scan_en(scan_en), .gated_clk(stage_clk[1]));

  for (genvar s = 2; s <= 8; s++) begin : gates
    clock_gate gate (.clk(clk), .enable(valid[s-1] | rst), .scan_en(scan_en), .gated_clk(stage_clk[s]));
  end

  // STAGE 1: NORMALIZE WEIGHT
  logic [19:0] normal [6];
  logic [4:0]  zeros;

  // Leading zeros by halving steps, so the shift and the exponent come from one structure.
  assign normal[0] = in_weight;
  assign zeros[4] = normal[0][19:4] == '0;
  assign normal[1] = zeros[4] ? {normal[0][3:0], 16'd0} : normal[0];
  assign zeros[3] = normal[1][19:12] == '0;
  assign normal[2] = zeros[3] ? {normal[1][11:0], 8'd0} : normal[1];
  assign zeros[2] = normal[2][19:16] == '0;
  assign normal[3] = zeros[2] ? {normal[2][15:0], 4'd0} : normal[2];
  assign zeros[1] = normal[3][19:18] == '0;
  assign normal[4] = zeros[1] ? {normal[3][17:0], 2'd0} : normal[3];
  assign zeros[0] = !normal[4][19];
  assign normal[5] = zeros[0] ? {normal[4][18:0], 1'b0} : normal[4];

  logic        [10:0] mantissa1;         // below the leading one
  logic        [4:0]  exponent1;
  logic        [19:0] weight1;
  logic        [5:0]  scale1;
  logic        [1:0]  modulation1;
  logic signed [21:0] num_i1;
  logic signed [21:0] num_q1;
  logic        [15:0] tag1;

  always_ff @(posedge stage_clk[1]) begin
    mantissa1 <= normal[5][18:8];
    exponent1 <= 5'd19 - zeros;
    weight1 <= in_weight;
    scale1 <= llr_scale;
    modulation1 <= modulation;
    num_i1 <= in_num_i;
    num_q1 <= in_num_q;
    tag1 <= in_tag;
  end

  // STAGE 2: RECIPROCAL TABLE
  // floor(2^23 / mantissa) for every 12-bit mantissa with its leading one, built at elaboration.
  // A table replaces the divider because the lookup fits one stage and is exact.
  typedef logic [2048*13-1:0] reciprocal_table_t;  // 13 bits per mantissa

  function automatic reciprocal_table_t build_reciprocals();
    reciprocal_table_t table_value;

    for (int m = 0; m < 2048; m++) begin
      table_value[13*m +: 13] = 13'((1 << 23) / (2048 + m));
    end
    return table_value;
  endfunction

  localparam reciprocal_table_t RECIPROCALS = build_reciprocals();

  logic        [12:0] reciprocal2;
  logic        [4:0]  exponent2;
  logic        [25:0] scale_product2;
  logic        [1:0]  modulation2;
  logic signed [21:0] num_i2;
  logic signed [21:0] num_q2;
  logic        [15:0] tag2;

  always_ff @(posedge stage_clk[2]) begin
    reciprocal2 <= RECIPROCALS[13*mantissa1 +: 13];
    exponent2 <= exponent1;
    scale_product2 <= weight1 * scale1;
    modulation2 <= modulation1;
    num_i2 <= num_i1;
    num_q2 <= num_q1;
    tag2 <= tag1;
  end

  // STAGE 3: NORMALIZING PRODUCT, PARTIAL PRODUCTS AND LLR GAIN
  // The numerator is split into a signed high part and an unsigned low part of 11 bits each.
  logic signed [13:0] reciprocal_signed;
  logic        [16:0] gain_round;

  assign reciprocal_signed = $signed({1'b0, reciprocal2});
  assign gain_round = scale_product2[25:9] + 17'd1;

  logic signed [24:0] high_i3;
  logic signed [24:0] high_q3;
  logic signed [24:0] low_i3;
  logic signed [24:0] low_q3;
  logic        [4:0]  exponent3;
  logic        [11:0] llr_gain3;
  logic        [1:0]  modulation3;
  logic        [15:0] tag3;

  always_ff @(posedge stage_clk[3]) begin
    high_i3 <= $signed(num_i2[21:11]) * reciprocal_signed;
    high_q3 <= $signed(num_q2[21:11]) * reciprocal_signed;
    low_i3 <= $signed({1'b0, num_i2[10:0]}) * reciprocal_signed;
    low_q3 <= $signed({1'b0, num_q2[10:0]}) * reciprocal_signed;
    exponent3 <= exponent2;
    llr_gain3 <= (gain_round[16:1] > 16'd4095) ? 12'd4095 : gain_round[12:1];
    modulation3 <= modulation2;
    tag3 <= tag2;
  end

  // STAGE 4: NORMALIZING PRODUCT SUM
  logic signed [34:0] product_i4;
  logic signed [34:0] product_q4;
  logic        [4:0]  exponent4;
  logic        [11:0] llr_gain4;
  logic        [1:0]  modulation4;
  logic        [15:0] tag4;

  always_ff @(posedge stage_clk[4]) begin
    product_i4 <= (35'(high_i3) <<< 11) + 35'(low_i3);
    product_q4 <= (35'(high_q3) <<< 11) + 35'(low_q3);
    exponent4 <= exponent3;
    llr_gain4 <= llr_gain3;
    modulation4 <= modulation3;
    tag4 <= tag3;
  end

  // STAGE 5: SHIFT BY THE EXPONENT AND ROUND
  // Shifting 2P right by e and then rounding by one bit equals rounding P by e bits, for e = 0 as well.
  function automatic logic signed [11:0] shift_round(input logic signed [34:0] product, input logic [4:0] shift);
    logic signed [35:0] shifted;
    logic signed [13:0] rounded;

    shifted = $signed({product, 1'b0}) >>> shift;
    rounded = shifted[13:0] + 14'sd1;
    if (shifted > 36'sd4094) begin
      return 12'sh7FF;
    end
    if (shifted < -36'sd4097) begin
      return -12'sh800;
    end
    return rounded[12:1];
  endfunction

  logic signed [11:0] x_i5;
  logic signed [11:0] x_q5;
  logic        [11:0] llr_gain5;
  logic        [1:0]  modulation5;
  logic        [15:0] tag5;

  always_ff @(posedge stage_clk[5]) begin
    x_i5 <= shift_round(product_i4, exponent4);
    x_q5 <= shift_round(product_q4, exponent4);
    llr_gain5 <= llr_gain4;
    modulation5 <= modulation4;
    tag5 <= tag4;
  end

  // STAGE 6: METRICS
  // Every level minus an absolute value stays within 12 bits, so the metrics need no clamp. Metrics
  // the modulation does not use are forced to zero, which gives a zero LLR.
  logic [9:0] level_first;
  logic [9:0] level_second;
  logic [7:0] metric_used;

  always_comb begin
    case (modulation5)
      2'd1:    level_first = 10'd648;
      2'd2:    level_first = 10'd632;
      default: level_first = 10'd628;
    endcase
    level_second = (modulation5 == 2'd2) ? 10'd316 : 10'd314;
    case (modulation5)
      2'd0:    metric_used = 8'b0000_0011;
      2'd1:    metric_used = 8'b0000_1111;
      2'd2:    metric_used = 8'b0011_1111;
      default: metric_used = 8'b1111_1111;
    endcase
  end

  function automatic logic signed [11:0] fold(input logic [9:0] level, input logic signed [11:0] value);
    return value[11] ? $signed({2'b00, level}) + value : $signed({2'b00, level}) - value;
  endfunction

  logic signed [11:0] first_i;
  logic signed [11:0] first_q;
  logic signed [11:0] second_i;
  logic signed [11:0] second_q;
  logic signed [11:0] metric [8];

  assign first_i = fold(level_first, x_i5);
  assign first_q = fold(level_first, x_q5);
  assign second_i = fold(level_second, first_i);
  assign second_q = fold(level_second, first_q);
  assign metric[0] = x_i5;
  assign metric[1] = x_q5;
  assign metric[2] = first_i;
  assign metric[3] = first_q;
  assign metric[4] = second_i;
  assign metric[5] = second_q;
  assign metric[6] = fold(10'd157, second_i);
  assign metric[7] = fold(10'd157, second_q);

  logic signed [11:0] metric6 [8];
  logic        [11:0] llr_gain6;
  logic        [15:0] tag6;

  always_ff @(posedge stage_clk[6]) begin
    for (int k = 0; k < 8; k++) begin
      metric6[k] <= metric_used[k] ? metric[k] : 12'sd0;
    end
    llr_gain6 <= llr_gain5;
    tag6 <= tag5;
  end

  // STAGE 7: SCALED METRICS, PARTIAL PRODUCTS
  // The gain is split into two 6-bit halves, so each product is a 12x7 multiply.
  logic signed [17:0] scaled_high7 [8];
  logic signed [17:0] scaled_low7 [8];
  logic        [15:0] tag7;

  always_ff @(posedge stage_clk[7]) begin
    for (int k = 0; k < 8; k++) begin
      scaled_high7[k] <= metric6[k] * $signed({1'b0, llr_gain6[11:6]});
      scaled_low7[k] <= metric6[k] * $signed({1'b0, llr_gain6[5:0]});
    end
    tag7 <= tag6;
  end

  // STAGE 8: ROUND TO 6 BITS
  logic [5:0] llr_clamp [8];

  for (genvar k = 0; k < 8; k++) begin : llrs
    logic signed [24:0] llr_sum;

    assign llr_sum = (25'(scaled_high7[k]) <<< 6) + 25'(scaled_low7[k]) + 25'sd8192;
    assign llr_clamp[k] = (llr_sum[24:19] == '0 || llr_sum[24:19] == '1) ? llr_sum[19:14]
                        : {llr_sum[24], {5{!llr_sum[24]}}};
  end

  always_ff @(posedge stage_clk[8]) begin
    for (int k = 0; k < 8; k++) begin
      out_llr[6*k +: 6] <= llr_clamp[k];
    end
    out_tag <= tag7;
  end

endmodule
