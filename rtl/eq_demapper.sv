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
  output logic        out_valid,     // seven edges after in_valid
  output logic [15:0] out_tag,
  output logic [47:0] out_llr
);

  // VALID CHAIN
  logic [7:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], in_valid};
    end
  end

  assign out_valid = valid[7];

  // CLOCK GATES
  logic [7:1] stage_clk;

  clock_gate gate1 (.clk(clk), .enable(in_valid | rst), .scan_en(scan_en), .gated_clk(stage_clk[1]));

  for (genvar s = 2; s <= 7; s++) begin : gates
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
  logic        [25:0] scale_product1;
  logic signed [21:0] num_i1;
  logic signed [21:0] num_q1;
  logic        [15:0] tag1;

  always_ff @(posedge stage_clk[1]) begin
    mantissa1 <= normal[5][18:8];
    exponent1 <= 5'd19 - zeros;
    scale_product1 <= in_weight * llr_scale;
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

  logic [16:0] gain_round;

  assign gain_round = scale_product1[25:9] + 17'd1;

  logic        [12:0] reciprocal2;
  logic        [4:0]  exponent2;
  logic        [11:0] llr_gain2;
  logic signed [21:0] num_i2;
  logic signed [21:0] num_q2;
  logic        [15:0] tag2;

  always_ff @(posedge stage_clk[2]) begin
    reciprocal2 <= RECIPROCALS[13*mantissa1 +: 13];
    exponent2 <= exponent1;
    llr_gain2 <= (gain_round[16:1] > 16'd4095) ? 12'd4095 : gain_round[12:1];
    num_i2 <= num_i1;
    num_q2 <= num_q1;
    tag2 <= tag1;
  end

  // STAGE 3: NORMALIZING PRODUCT
  logic signed [34:0] product_i3;
  logic signed [34:0] product_q3;
  logic        [4:0]  exponent3;
  logic        [11:0] llr_gain3;
  logic        [15:0] tag3;

  always_ff @(posedge stage_clk[3]) begin
    product_i3 <= num_i2 * $signed({1'b0, reciprocal2});
    product_q3 <= num_q2 * $signed({1'b0, reciprocal2});
    exponent3 <= exponent2;
    llr_gain3 <= llr_gain2;
    tag3 <= tag2;
  end

  // STAGE 4: SHIFT BY THE EXPONENT AND ROUND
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

  logic signed [11:0] x_i4;
  logic signed [11:0] x_q4;
  logic        [11:0] llr_gain4;
  logic        [15:0] tag4;

  always_ff @(posedge stage_clk[4]) begin
    x_i4 <= shift_round(product_i3, exponent3);
    x_q4 <= shift_round(product_q3, exponent3);
    llr_gain4 <= llr_gain3;
    tag4 <= tag3;
  end

  // STAGE 5: SCALED SYMBOL, LEVELS AND FOLD SIGNS
  // The gain is never negative, so each metric times the gain is the same fold of the scaled symbol
  // against the scaled levels, and every absolute value there takes its sign from the 12-bit fold.
  // Two products and three level products then serve all eight LLRs.
  logic [9:0] level_first;
  logic [9:0] level_second;

  always_comb begin
    case (modulation)
      2'd1:    level_first = 10'd648;
      2'd2:    level_first = 10'd632;
      default: level_first = 10'd628;
    endcase
    level_second = (modulation == 2'd2) ? 10'd316 : 10'd314;
  end

  function automatic logic signed [11:0] fold(input logic [9:0] level, input logic signed [11:0] value);
    return value[11] ? $signed({2'b00, level}) + value : $signed({2'b00, level}) - value;
  endfunction

  logic signed [11:0] first_i;
  logic signed [11:0] first_q;

  assign first_i = fold(level_first, x_i4);
  assign first_q = fold(level_first, x_q4);

  logic signed [23:0] scaled_i5;
  logic signed [23:0] scaled_q5;
  logic        [21:0] first_gain5;
  logic        [21:0] second_gain5;
  logic        [21:0] third_gain5;
  logic        [2:0]  negative_i5;     // symbol, first fold, second fold
  logic        [2:0]  negative_q5;
  logic        [15:0] tag5;

  always_ff @(posedge stage_clk[5]) begin
    scaled_i5 <= x_i4 * $signed({1'b0, llr_gain4});
    scaled_q5 <= x_q4 * $signed({1'b0, llr_gain4});
    first_gain5 <= level_first * llr_gain4;
    second_gain5 <= level_second * llr_gain4;
    third_gain5 <= 10'd157 * llr_gain4;
    negative_i5 <= {fold(level_second, first_i) < 0, first_i[11], x_i4[11]};
    negative_q5 <= {fold(level_second, first_q) < 0, first_q[11], x_q4[11]};
    tag5 <= tag4;
  end

  // STAGE 6: SCALED METRICS
  // Each metric is a signed sum of the scaled symbol and levels. A term is negated as its inverse
  // plus a carry, so the whole sum, with the 2^13 of the final rounding, is one adder tree.
  function automatic logic [24:0] term(input logic signed [24:0] value, input logic negate);
    return value ^ {25{negate}};
  endfunction

  function automatic logic signed [24:0] metric_sum(input logic signed [23:0] scaled,
                                                    input logic [21:0] first_gain,
                                                    input logic [21:0] second_gain,
                                                    input logic [21:0] third_gain,
                                                    input logic [2:0] negative,
                                                    input int level);
    logic signed [24:0] symbol;
    logic signed [24:0] first;
    logic signed [24:0] second;
    logic signed [24:0] third;
    logic               flip_symbol;
    logic               flip_first;
    logic               flip_second;

    symbol = 25'(scaled);
    first = $signed({3'b000, first_gain});
    second = $signed({3'b000, second_gain});
    third = $signed({3'b000, third_gain});
    case (level)
      0: begin
        return symbol + 25'sd8192;
      end
      1: begin
        flip_symbol = !negative[0];
        return first + term(symbol, flip_symbol) + 25'(flip_symbol) + 25'sd8192;
      end
      2: begin
        flip_first = !negative[1];
        flip_symbol = negative[1] ^ negative[0];
        return second + term(first, flip_first) + term(symbol, flip_symbol)
             + 25'(flip_first) + 25'(flip_symbol) + 25'sd8192;
      end
      default: begin
        flip_second = !negative[2];
        flip_first = negative[2] ^ negative[1];
        flip_symbol = !(negative[2] ^ negative[1] ^ negative[0]);
        return third + term(second, flip_second) + term(first, flip_first) + term(symbol, flip_symbol)
             + 25'(flip_second) + 25'(flip_first) + 25'(flip_symbol) + 25'sd8192;
      end
    endcase
  endfunction

  logic signed [24:0] llr_sum [8];
  logic        [15:0] tag6;

  always_ff @(posedge stage_clk[6]) begin
    for (int level = 0; level < 4; level++) begin
      llr_sum[2*level] <= metric_sum(scaled_i5, first_gain5, second_gain5, third_gain5, negative_i5, level);
      llr_sum[2*level + 1] <= metric_sum(scaled_q5, first_gain5, second_gain5, third_gain5, negative_q5, level);
    end
    tag6 <= tag5;
  end

  // STAGE 7: ROUND TO 6 BITS
  logic [7:0] llr_used;
  logic [5:0] llr_clamp [8];

  always_comb begin
    case (modulation)
      2'd0:    llr_used = 8'b0000_0011;
      2'd1:    llr_used = 8'b0000_1111;
      2'd2:    llr_used = 8'b0011_1111;
      default: llr_used = 8'b1111_1111;
    endcase
  end

  for (genvar k = 0; k < 8; k++) begin : llrs
    logic [5:0] clamp;

    assign clamp = (llr_sum[k][24:19] == '0 || llr_sum[k][24:19] == '1) ? llr_sum[k][19:14]
                 : {llr_sum[k][24], {5{!llr_sum[k][24]}}};
    assign llr_clamp[k] = llr_used[k] ? clamp : 6'd0;
  end

  always_ff @(posedge stage_clk[7]) begin
    for (int k = 0; k < 8; k++) begin
      out_llr[6*k +: 6] <= llr_clamp[k];
    end
    out_tag <= tag6;
  end

endmodule
