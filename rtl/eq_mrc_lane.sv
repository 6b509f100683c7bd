// MRC lane: two-antenna combining with the subband phasor and gain.
module eq_mrc_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,      // edge 0
  input  logic [15:0] in_tag,
  input  logic [47:0] in_y,
  input  logic [35:0] in_entry,      // register-file read, registered here at edge 1
  input  logic [63:0] in_est,        // edge 2
  output logic        lead_valid,    // edge 5, for the combiner read
  output logic [15:0] lead_tag,
  output logic        out_valid,     // edge 7
  output logic [15:0] out_tag,
  output logic [17:0] out_num_i,
  output logic [17:0] out_num_q,
  output logic [15:0] out_weight
);

  // VALID CHAIN
  logic [6:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[5:1], in_valid};
      out_valid <= valid[6];
    end
  end

  assign lead_valid = valid[5];

  // CLOCK GATES
  logic [7:1] stage_clk;

  clock_gate gate1 (.clk(clk), .enable(in_valid | rst), .scan_en(scan_en), .gated_clk(stage_clk[1]));

  for (genvar s = 2; s <= 7; s++) begin : gates
    clock_gate gate (.clk(clk), .enable(valid[s-1] | rst), .scan_en(scan_en), .gated_clk(stage_clk[s]));
  end

  // STAGE 1: INPUT AND REGISTER-FILE ENTRY
  logic signed [11:0] y1 [4];
  logic signed [11:0] phasor_i1;
  logic signed [11:0] phasor_q1;
  logic        [11:0] gain1;
  logic        [15:0] tag1;

  always_ff @(posedge stage_clk[1]) begin
    for (int k = 0; k < 4; k++) begin
      y1[k] <= in_y[12*k +: 12];
    end
    phasor_i1 <= in_entry[11:0];
    phasor_q1 <= in_entry[23:12];
    gain1 <= in_entry[35:24];
    tag1 <= in_tag;
  end

  // STAGE 2: GAIN TIMES PHASOR, PARTIAL PRODUCTS
  // The gain is split into two 6-bit halves, so each product is a 7x12 multiply.
  logic signed [11:0] y2 [4];
  logic signed [18:0] c_high_i2;
  logic signed [18:0] c_high_q2;
  logic signed [18:0] c_low_i2;
  logic signed [18:0] c_low_q2;
  logic        [11:0] gain2;
  logic        [15:0] tag2;

  always_ff @(posedge stage_clk[2]) begin
    for (int k = 0; k < 4; k++) begin
      y2[k] <= y1[k];
    end
    c_high_i2 <= $signed({1'b0, gain1[11:6]}) * phasor_i1;
    c_high_q2 <= $signed({1'b0, gain1[11:6]}) * phasor_q1;
    c_low_i2 <= $signed({1'b0, gain1[5:0]}) * phasor_i1;
    c_low_q2 <= $signed({1'b0, gain1[5:0]}) * phasor_q1;
    gain2 <= gain1;
    tag2 <= tag1;
  end

  // STAGE 3: MRC PRODUCTS, C AND WEIGHT PARTIAL PRODUCTS
  logic signed [11:0] h0_i;
  logic signed [11:0] h0_q;
  logic signed [11:0] h1_i;
  logic signed [11:0] h1_q;
  logic signed [23:0] c_round_i;
  logic signed [23:0] c_round_q;

  assign h0_i = in_est[11:0];
  assign h0_q = in_est[23:12];
  assign h1_i = in_est[35:24];
  assign h1_q = in_est[47:36];
  assign c_round_i = (24'(c_high_i2) <<< 6) + 24'(c_low_i2) + 24'sd1024;
  assign c_round_q = (24'(c_high_q2) <<< 6) + 24'(c_low_q2) + 24'sd1024;

  logic signed [23:0] product3 [8];
  logic signed [12:0] c_i3;
  logic signed [12:0] c_q3;
  logic        [19:0] weight_high3;
  logic        [19:0] weight_low3;
  logic        [15:0] tag3;

  always_ff @(posedge stage_clk[3]) begin
    product3[0] <= h0_i * y2[0];
    product3[1] <= h0_q * y2[1];
    product3[2] <= h1_i * y2[2];
    product3[3] <= h1_q * y2[3];
    product3[4] <= h0_i * y2[1];
    product3[5] <= h0_q * y2[0];
    product3[6] <= h1_i * y2[3];
    product3[7] <= h1_q * y2[2];
    c_i3 <= c_round_i[23:11];
    c_q3 <= c_round_q[23:11];
    weight_high3 <= in_est[63:56] * gain2;
    weight_low3 <= in_est[55:48] * gain2;
    tag3 <= tag2;
  end

  // STAGE 4: ANTENNA SUM
  // The MRC sum is at most 2^24 in magnitude and the weight product stays below 2^28 - 2^11, so
  // neither rounded value can leave its 16 bits and no clamp is built.
  logic signed [25:0] mrc_sum_i;
  logic signed [25:0] mrc_sum_q;
  logic        [27:0] weight_round;

  assign mrc_sum_i = product3[0] + product3[1] + product3[2] + product3[3] + 26'sd512;
  assign mrc_sum_q = product3[4] - product3[5] + product3[6] - product3[7] + 26'sd512;
  assign weight_round = {weight_high3, 8'd0} + 28'(weight_low3) + 28'd2048;

  logic signed [15:0] mrc_i4;
  logic signed [15:0] mrc_q4;
  logic signed [12:0] c_i4;
  logic signed [12:0] c_q4;
  logic        [15:0] weight4;
  logic        [15:0] tag4;

  always_ff @(posedge stage_clk[4]) begin
    mrc_i4 <= mrc_sum_i[25:10];
    mrc_q4 <= mrc_sum_q[25:10];
    c_i4 <= c_i3;
    c_q4 <= c_q3;
    weight4 <= weight_round[27:12];
    tag4 <= tag3;
  end

  // STAGE 5: PRODUCT WITH C, PARTIAL PRODUCTS
  // The MRC value is split into a signed high byte and an unsigned low byte, so each product is
  // at most 9x13 and the sums are left to the next stages.
  logic signed [8:0] mrc_low_i;
  logic signed [8:0] mrc_low_q;

  assign mrc_low_i = $signed({1'b0, mrc_i4[7:0]});
  assign mrc_low_q = $signed({1'b0, mrc_q4[7:0]});

  logic signed [20:0] high5 [4];     // ii, qq, iq, qi
  logic signed [21:0] low5 [4];
  logic        [15:0] weight5;

  always_ff @(posedge stage_clk[5]) begin
    high5[0] <= $signed(mrc_i4[15:8]) * c_i4;
    high5[1] <= $signed(mrc_q4[15:8]) * c_q4;
    high5[2] <= $signed(mrc_i4[15:8]) * c_q4;
    high5[3] <= $signed(mrc_q4[15:8]) * c_i4;
    low5[0] <= mrc_low_i * c_i4;
    low5[1] <= mrc_low_q * c_q4;
    low5[2] <= mrc_low_i * c_q4;
    low5[3] <= mrc_low_q * c_i4;
    weight5 <= weight4;
    lead_tag <= tag4;
  end

  // STAGE 6: COMPLEX SUMS PER HALF
  logic signed [21:0] high_i6;
  logic signed [21:0] high_q6;
  logic signed [22:0] low_i6;
  logic signed [22:0] low_q6;
  logic        [15:0] weight6;
  logic        [15:0] tag6;

  always_ff @(posedge stage_clk[6]) begin
    high_i6 <= 22'(high5[0]) - 22'(high5[1]);
    high_q6 <= 22'(high5[2]) + 22'(high5[3]);
    low_i6 <= 23'(low5[0]) - 23'(low5[1]) + 23'sd2048;
    low_q6 <= 23'(low5[2]) + 23'(low5[3]) + 23'sd2048;
    weight6 <= weight5;
    tag6 <= lead_tag;
  end

  // STAGE 7: ROUND
  // Both parts stay within 2^27 before rounding, so the 18-bit result never clamps.
  logic signed [29:0] num_sum_i;
  logic signed [29:0] num_sum_q;

  assign num_sum_i = (30'(high_i6) <<< 8) + 30'(low_i6);
  assign num_sum_q = (30'(high_q6) <<< 8) + 30'(low_q6);

  always_ff @(posedge stage_clk[7]) begin
    out_num_i <= num_sum_i[29:12];
    out_num_q <= num_sum_q[29:12];
    out_weight <= weight6;
    out_tag <= tag6;
  end

endmodule
