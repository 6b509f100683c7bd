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
  output logic        lead_valid,    // edge 4, for the combiner read
  output logic [15:0] lead_tag,
  output logic        out_valid,     // edge 6
  output logic [15:0] out_tag,
  output logic [17:0] out_num_i,
  output logic [17:0] out_num_q,
  output logic [15:0] out_weight
);

  // VALID CHAIN
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      out_valid <= valid5;
    end
  end

  assign lead_valid = valid4;

  // CLOCK GATES
  logic clk1;
  logic clk2;
  logic clk3;
  logic clk4;
  logic clk5;
  logic clk6;

  clock_gate gate1 (.clk(clk), .enable(in_valid | rst), .scan_en(scan_en), .gated_clk(clk1));
  clock_gate gate2 (.clk(clk), .enable(valid1 | rst), .scan_en(scan_en), .gated_clk(clk2));
  clock_gate gate3 (.clk(clk), .enable(valid2 | rst), .scan_en(scan_en), .gated_clk(clk3));
  clock_gate gate4 (.clk(clk), .enable(valid3 | rst), .scan_en(scan_en), .gated_clk(clk4));
  clock_gate gate5 (.clk(clk), .enable(valid4 | rst), .scan_en(scan_en), .gated_clk(clk5));
  clock_gate gate6 (.clk(clk), .enable(valid5 | rst), .scan_en(scan_en), .gated_clk(clk6));

  // STAGE 1: INPUT AND REGISTER-FILE ENTRY
  logic signed [11:0] y1 [4];
  logic signed [11:0] phasor_i1;
  logic signed [11:0] phasor_q1;
  logic        [11:0] gain1;
  logic        [15:0] tag1;

  always_ff @(posedge clk1) begin
    for (int k = 0; k < 4; k++) begin
      y1[k] <= in_y[12*k +: 12];
    end
    phasor_i1 <= in_entry[11:0];
    phasor_q1 <= in_entry[23:12];
    gain1 <= in_entry[35:24];
    tag1 <= in_tag;
  end

  // STAGE 2: GAIN TIMES PHASOR
  logic signed [11:0] y2 [4];
  logic signed [23:0] c_product_i2;
  logic signed [23:0] c_product_q2;
  logic        [11:0] gain2;
  logic        [15:0] tag2;

  always_ff @(posedge clk2) begin
    for (int k = 0; k < 4; k++) begin
      y2[k] <= y1[k];
    end
    c_product_i2 <= $signed({1'b0, gain1}) * phasor_i1;
    c_product_q2 <= $signed({1'b0, gain1}) * phasor_q1;
    gain2 <= gain1;
    tag2 <= tag1;
  end

  // STAGE 3: MRC PRODUCTS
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
  assign c_round_i = c_product_i2 + 24'sd1024;
  assign c_round_q = c_product_q2 + 24'sd1024;

  logic signed [23:0] product3 [8];
  logic signed [12:0] c_i3;
  logic signed [12:0] c_q3;
  logic        [27:0] weight_product3;
  logic        [15:0] tag3;

  always_ff @(posedge clk3) begin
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
    weight_product3 <= in_est[63:48] * gain2;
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
  assign weight_round = weight_product3 + 28'd2048;

  logic signed [15:0] mrc_i4;
  logic signed [15:0] mrc_q4;
  logic signed [12:0] c_i4;
  logic signed [12:0] c_q4;
  logic        [15:0] weight4;

  always_ff @(posedge clk4) begin
    mrc_i4 <= mrc_sum_i[25:10];
    mrc_q4 <= mrc_sum_q[25:10];
    c_i4 <= c_i3;
    c_q4 <= c_q3;
    weight4 <= weight_round[27:12];
    lead_tag <= tag3;
  end

  // STAGE 5: PRODUCT WITH C
  logic signed [28:0] product5 [4];
  logic        [15:0] weight5;
  logic        [15:0] tag5;

  always_ff @(posedge clk5) begin
    product5[0] <= mrc_i4 * c_i4;
    product5[1] <= mrc_q4 * c_q4;
    product5[2] <= mrc_i4 * c_q4;
    product5[3] <= mrc_q4 * c_i4;
    weight5 <= weight4;
    tag5 <= lead_tag;
  end

  // STAGE 6: ROUND
  // Both parts stay within 2^27 before rounding, so the 18-bit result never clamps.
  logic signed [29:0] num_sum_i;
  logic signed [29:0] num_sum_q;

  assign num_sum_i = product5[0] - product5[1] + 30'sd2048;
  assign num_sum_q = product5[2] + product5[3] + 30'sd2048;

  always_ff @(posedge clk6) begin
    out_num_i <= num_sum_i[29:12];
    out_num_q <= num_sum_q[29:12];
    out_weight <= weight5;
    out_tag <= tag5;
  end

endmodule
