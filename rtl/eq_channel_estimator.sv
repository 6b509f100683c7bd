// DMRS channel estimation, estimate memories and subband statistics.
module eq_channel_estimator
  import eq_pkg::*;
#(
  parameter int SUBBANDS = SBG
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // GOLD JUMP
  input  logic        jump_start,
  input  logic [30:0] jump_c_init,
  input  logic [8:0]  jump_k0,
  output logic        jump_done,

  // DMRS SYMBOL
  input  logic        slot_dmrs_start,
  input  logic        slot_parity,
  input  logic        dmrs_source,
  input  logic        dmrs_valid,
  input  logic [6:0]  dmrs_pair,
  input  logic [47:0] dmrs_data,
  input  logic        dmrs_last,

  // ESTIMATE READ
  input  logic        read_valid,
  input  logic [6:0]  read_pair,
  input  logic        read_first_symbol,
  output logic [63:0] est_lane0,
  output logic [63:0] est_lane1,

  // SUBBAND STREAM
  output logic        sb_valid,
  output logic [4:0]  sb_index,
  output logic [16:0] sb_sum0_i,
  output logic [16:0] sb_sum0_q,
  output logic [16:0] sb_sum1_i,
  output logic [16:0] sb_sum1_q,
  output logic [15:0] sb_noise,
  output logic        sb_last,
  output logic        sb_source,
  output logic        sb_slot     // parity of the slot whose pairs are summed
);

  localparam int LAST_PAIR = PAIRS - 1;

  // The last estimate word is written 10 cycles after the last DMRS pair, and data symbol 1 reads
  // pair a from the macro 2 + a cycles after it, so pairs 0 to 8 of data symbol 1 come from registers.
  localparam int BYPASS_DEPTH = 9;
  localparam int BYPASS_INDEX_WIDTH = $clog2(BYPASS_DEPTH);

  // SUBBAND BOUNDARIES
  function automatic logic [PAIRS-1:0] subband_first_mask();
    logic [PAIRS-1:0] mask;
    mask = '0;
    for (int m = 0; m < PAIRS; m++) begin
      mask[m] = (m == 0) || ((m * SUBBANDS) / PAIRS != ((m - 1) * SUBBANDS) / PAIRS);
    end
    return mask;
  endfunction

  function automatic logic [PAIRS-1:0] subband_last_mask();
    logic [PAIRS-1:0] mask;
    mask = '0;
    for (int m = 0; m < PAIRS; m++) begin
      mask[m] = (m == PAIRS - 1) || ((m * SUBBANDS) / PAIRS != ((m + 1) * SUBBANDS) / PAIRS);
    end
    return mask;
  endfunction

  localparam logic [PAIRS-1:0] SUBBAND_FIRST = subband_first_mask();
  localparam logic [PAIRS-1:0] SUBBAND_LAST = subband_last_mask();

  // LFSR STEPS
  function automatic logic [30:0] advance_x1(input logic [30:0] state, input int steps);
    logic [62:0] sequence_bits;
    sequence_bits = '0;
    sequence_bits[30:0] = state;
    for (int j = 31; j < 63; j++) begin
      sequence_bits[j] = sequence_bits[j - 31] ^ sequence_bits[j - 28];
    end
    return sequence_bits[steps +: 31];
  endfunction

  function automatic logic [30:0] advance_x2(input logic [30:0] state, input int steps);
    logic [62:0] sequence_bits;
    sequence_bits = '0;
    sequence_bits[30:0] = state;
    for (int j = 31; j < 63; j++) begin
      sequence_bits[j] = sequence_bits[j - 31] ^ sequence_bits[j - 30] ^ sequence_bits[j - 29] ^ sequence_bits[j - 28];
    end
    return sequence_bits[steps +: 31];
  endfunction

  // GOLD JUMP ENGINE
  // The engine holds its result until the slot's first DMRS pair takes it, so the next descriptor's
  // jump can run while this slot's data streams in.
  logic [30:0] jump_x1;
  logic [30:0] jump_x2;
  logic [12:0] jump_remaining;
  logic        jump_busy;
  logic        jump_block;
  logic [12:0] remaining_next;
  logic        jump_clk;

  assign jump_block = jump_remaining >= 13'd32;
  assign remaining_next = jump_block ? jump_remaining - 13'd32 : jump_remaining - 13'd2;

  clock_gate jump_gate (
    .clk       (clk),
    .enable    (jump_start | jump_busy | rst),
    .scan_en   (scan_en),
    .gated_clk (jump_clk)
  );

  always_ff @(posedge jump_clk) begin
    if (rst) begin
      jump_busy <= 1'b0;
      jump_remaining <= '0;
    end else if (jump_start) begin
      jump_busy <= 1'b1;
      jump_remaining <= 13'd1600 + {2'b00, jump_k0, 2'b00} + {1'b0, jump_k0, 3'b000};
    end else begin
      jump_busy <= remaining_next != 13'd0;
      jump_remaining <= remaining_next;
    end
  end

  always_ff @(posedge jump_clk) begin
    if (jump_start) begin
      jump_x1 <= 31'd1;
      jump_x2 <= jump_c_init;
    end else if (jump_block) begin
      jump_x1 <= advance_x1(jump_x1, 32);
      jump_x2 <= advance_x2(jump_x2, 32);
    end else begin
      jump_x1 <= advance_x1(jump_x1, 2);
      jump_x2 <= advance_x2(jump_x2, 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      jump_done <= 1'b0;
    end else if (jump_start) begin
      jump_done <= 1'b0;
    end else if (jump_busy && remaining_next == 13'd0) begin
      jump_done <= 1'b1;
    end else if (slot_dmrs_start) begin
      jump_done <= 1'b0;
    end
  end

  // RUNNING SEQUENCE
  logic [30:0] run_x1;
  logic [30:0] run_x2;
  logic [30:0] source_x1;
  logic [30:0] source_x2;
  logic        chip_i;                 // 1 gives sign -1
  logic        chip_q;
  logic        run_clk;

  assign source_x1 = slot_dmrs_start ? jump_x1 : run_x1;
  assign source_x2 = slot_dmrs_start ? jump_x2 : run_x2;
  assign chip_i = source_x1[0] ^ source_x2[0];
  assign chip_q = source_x1[1] ^ source_x2[1];

  clock_gate run_gate (
    .clk       (clk),
    .enable    (dmrs_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_x1 <= advance_x1(source_x1, 2);
    run_x2 <= advance_x2(source_x2, 2);
  end

  // CARRY-SAVE HELPERS
  function automatic logic [55:0] add3(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] sum_bits;
    logic [27:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = {(a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]), 1'b0};
    return {carry_bits, sum_bits};
  endfunction

  // A square is built from the magnitude's folded partial products, with the one's complement
  // magnitude u of a negative x corrected by x^2 = u^2 + 2u + 1. The rows are left in carry-save form.
  function automatic logic [45:0] square_terms(input logic [11:0] x);
    logic [10:0]      magnitude;
    logic [11:0][27:0] rows;
    logic [7:0][27:0]  first;
    logic [5:0][27:0]  second;
    logic [3:0][27:0]  third;
    logic [2:0][27:0]  fourth;
    logic [1:0][27:0]  fifth;
    magnitude = x[10:0] ^ {11{x[11]}};
    for (int i = 0; i < 11; i++) begin
      rows[i] = magnitude[i] ? (((28'(magnitude) >> (i + 1)) << (2 * i + 2)) | (28'd1 << (2 * i))) : 28'd0;
    end
    rows[11] = x[11] ? {16'd0, magnitude, 1'b1} : 28'd0;
    {first[1], first[0]} = add3(rows[0], rows[1], rows[2]);
    {first[3], first[2]} = add3(rows[3], rows[4], rows[5]);
    {first[5], first[4]} = add3(rows[6], rows[7], rows[8]);
    {first[7], first[6]} = add3(rows[9], rows[10], rows[11]);
    {second[1], second[0]} = add3(first[0], first[1], first[2]);
    {second[3], second[2]} = add3(first[3], first[4], first[5]);
    second[5:4] = first[7:6];
    {third[1], third[0]} = add3(second[0], second[1], second[2]);
    {third[3], third[2]} = add3(second[3], second[4], second[5]);
    {fourth[1], fourth[0]} = add3(third[0], third[1], third[2]);
    fourth[2] = third[3];
    {fifth[1], fifth[0]} = add3(fourth[0], fourth[1], fourth[2]);
    return {fifth[1][22:0], fifth[0][22:0]};
  endfunction

  // Nine rows to two, the last row arriving latest.
  function automatic logic [55:0] compress9(input logic [8:0][27:0] rows);
    logic [5:0][27:0] first;
    logic [3:0][27:0] second;
    logic [2:0][27:0] third;
    {first[1], first[0]} = add3(rows[0], rows[1], rows[2]);
    {first[3], first[2]} = add3(rows[3], rows[4], rows[5]);
    {first[5], first[4]} = add3(rows[6], rows[7], rows[8]);
    {second[1], second[0]} = add3(first[0], first[1], first[2]);
    {second[3], second[2]} = add3(first[3], first[4], first[5]);
    {third[1], third[0]} = add3(second[0], second[1], second[2]);
    third[2] = second[3];
    return add3(third[0], third[1], third[2]);
  endfunction

  // VALID PIPELINE
  logic       valid_descrambled;
  logic       valid_ls;
  logic       valid_smooth;
  logic       flush_smooth;
  logic       valid_stats;
  logic       valid_pair;
  logic       valid_total;
  logic       valid_words;
  logic       flush_words;
  logic       valid_squares;
  logic       valid_weight;
  logic       valid_write;
  logic       smooth_event;
  logic       words_event;

  logic [6:0] pair_descrambled;
  logic [6:0] pair_ls;
  logic [1:0] slot_descrambled;
  logic [1:0] slot_ls;
  logic [6:0] center_smooth;
  logic [6:0] center_stats;
  logic [6:0] address_words;
  logic [6:0] address_squares;
  logic [6:0] address_weight;
  logic [6:0] address_write;

  assign smooth_event = (valid_ls & pair_ls != 7'd0) | flush_smooth;
  assign words_event = (valid_smooth & center_smooth != 7'd0) | flush_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_descrambled <= 1'b0;
      valid_ls <= 1'b0;
      valid_smooth <= 1'b0;
      flush_smooth <= 1'b0;
      valid_stats <= 1'b0;
      valid_pair <= 1'b0;
      valid_total <= 1'b0;
      valid_words <= 1'b0;
      flush_words <= 1'b0;
      valid_squares <= 1'b0;
      valid_weight <= 1'b0;
      valid_write <= 1'b0;
    end else begin
      valid_descrambled <= dmrs_valid;
      valid_ls <= valid_descrambled;
      valid_smooth <= smooth_event;
      flush_smooth <= valid_ls & pair_ls == LAST_PAIR[6:0];
      valid_stats <= valid_smooth;
      valid_pair <= valid_stats;
      valid_total <= valid_pair;
      valid_words <= words_event;
      flush_words <= valid_smooth & center_smooth == LAST_PAIR[6:0];
      valid_squares <= valid_words;
      valid_weight <= valid_squares;
      valid_write <= valid_weight;
    end
  end

  // DESCRAMBLE
  logic signed [11:0] y [4];
  logic signed [13:0] descrambled [4];
  logic               descrambled_clk;

  assign y[0] = dmrs_data[11:0];
  assign y[1] = dmrs_data[23:12];
  assign y[2] = dmrs_data[35:24];
  assign y[3] = dmrs_data[47:36];

  clock_gate descrambled_gate (
    .clk       (clk),
    .enable    (dmrs_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (descrambled_clk)
  );

  // A sign change is a one's complement here, and both carry-ins go in as a third operand.
  always_ff @(posedge descrambled_clk) begin
    for (int a = 0; a < 2; a++) begin
      descrambled[2 * a] <= (14'(y[2 * a]) ^ {14{chip_i}}) + (14'(y[2 * a + 1]) ^ {14{chip_q}})
                            + 14'({chip_i & chip_q, chip_i ^ chip_q});
      descrambled[2 * a + 1] <= (14'(y[2 * a + 1]) ^ {14{chip_i}}) + (14'(y[2 * a]) ^ {14{~chip_q}})
                                + 14'({chip_i & ~chip_q, chip_i ^ ~chip_q});
    end
    pair_descrambled <= dmrs_pair;
    slot_descrambled <= {dmrs_source, slot_parity};
  end

  // LEAST-SQUARES PRODUCT AND ROUNDING
  // Saturation is decided from the descrambled sum, in parallel with the product: the rounded
  // value exceeds 2047 exactly when p >= 2896 and falls below -2048 exactly when p <= -2898.
  logic signed [11:0] ls [4];
  logic               ls_clk;

  clock_gate ls_gate (
    .clk       (clk),
    .enable    (valid_descrambled | rst),
    .scan_en   (scan_en),
    .gated_clk (ls_clk)
  );

  always_ff @(posedge ls_clk) begin
    for (int k = 0; k < 4; k++) begin
      logic signed [21:0] wide;
      logic signed [21:0] total;
      wide = 22'(descrambled[k]);
      total = (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 2) + wide + 22'sd128;
      if (descrambled[k] >= 14'sd2896) begin
        ls[k] <= 12'sd2047;
      end else if (descrambled[k] <= -14'sd2898) begin
        ls[k] <= -12'sd2048;
      end else begin
        ls[k] <= total[19:8];
      end
    end
    pair_ls <= pair_descrambled;
    slot_ls <= slot_descrambled;
  end

  // SMOOTHING WINDOW
  logic signed [11:0] left [4];
  logic signed [11:0] center [4];
  logic [1:0]         slot_center;
  logic               window_clk;

  clock_gate window_gate (
    .clk       (clk),
    .enable    (valid_ls | rst),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < 4; k++) begin
      left[k] <= pair_ls == 7'd0 ? ls[k] : center[k];
      center[k] <= ls[k];
    end
    slot_center <= slot_ls;
  end

  // SMOOTHING AND RESIDUAL
  // The residual ls - sm equals floor((2 ls[m] - ls[m-1] - ls[m+1] + 1) / 4), so it is formed beside
  // the smoothed value instead of after it.
  logic signed [11:0] smooth [4];
  logic signed [11:0] residual [4];
  logic [1:0]         slot_smooth;
  logic               smooth_clk;

  clock_gate smooth_gate (
    .clk       (clk),
    .enable    (smooth_event | rst),
    .scan_en   (scan_en),
    .gated_clk (smooth_clk)
  );

  always_ff @(posedge smooth_clk) begin
    for (int k = 0; k < 4; k++) begin
      logic signed [14:0] right;
      logic signed [14:0] weighted;
      logic signed [14:0] difference;
      right = flush_smooth ? 15'(center[k]) : 15'(ls[k]);
      weighted = 15'(left[k]) + 2 * 15'(center[k]) + right + 15'sd2;
      difference = 2 * 15'(center[k]) - 15'(left[k]) - right + 15'sd1;
      smooth[k] <= weighted[13:2];
      residual[k] <= difference[13:2];
    end
    center_smooth <= flush_smooth ? LAST_PAIR[6:0] : pair_ls - 7'd1;
    slot_smooth <= slot_center;
  end

  // RESIDUAL SQUARES
  logic        [22:0] residual_sum [4];
  logic        [22:0] residual_carry [4];
  logic signed [11:0] smooth_stats [4];
  logic        [4:0]  subband_count;
  logic        [4:0]  subband_stats;
  logic        [4:0]  subband_smooth;
  logic [1:0]         slot_stats;
  logic               stats_clk;

  assign subband_smooth = center_smooth == 7'd0 ? 5'd0 : subband_count;

  clock_gate stats_gate (
    .clk       (clk),
    .enable    (valid_smooth | rst),
    .scan_en   (scan_en),
    .gated_clk (stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    for (int k = 0; k < 4; k++) begin
      {residual_carry[k], residual_sum[k]} <= square_terms(residual[k]);
      smooth_stats[k] <= smooth[k];
    end
    center_stats <= center_smooth;
    subband_stats <= subband_smooth;
    slot_stats <= slot_smooth;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      subband_count <= '0;
    end else if (valid_smooth) begin
      subband_count <= SUBBAND_LAST[center_smooth] ? subband_smooth + 5'd1 : subband_smooth;
    end
  end

  // SUBBAND SUMS AND RESIDUAL POWER
  // The residual power is accumulated in carry-save form and resolved one stage later. The
  // accumulator starts at 32, the rounding offset of the final shift by 6.
  logic signed [16:0] sum [4];
  logic        [27:0] noise_sum;
  logic        [27:0] noise_carry;
  logic        [6:0]  center_pair;
  logic        [4:0]  subband_pair;
  logic [1:0]         slot_pair;
  logic               pair_clk;

  clock_gate pair_gate (
    .clk       (clk),
    .enable    (valid_stats | rst),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    logic [9:0][27:0] rows;
    logic [6:0][27:0] first;
    logic [4:0][27:0] second;
    logic [3:0][27:0] third;
    logic [2:0][27:0] fourth;
    for (int k = 0; k < 4; k++) begin
      if (SUBBAND_FIRST[center_stats]) begin
        sum[k] <= 17'(smooth_stats[k]);
      end else begin
        sum[k] <= sum[k] + 17'(smooth_stats[k]);
      end
      rows[2 * k] = 28'(residual_sum[k]);
      rows[2 * k + 1] = 28'(residual_carry[k]);
    end
    rows[8] = SUBBAND_FIRST[center_stats] ? 28'd32 : noise_sum;
    rows[9] = SUBBAND_FIRST[center_stats] ? 28'd0 : noise_carry;
    {first[1], first[0]} = add3(rows[0], rows[1], rows[2]);
    {first[3], first[2]} = add3(rows[3], rows[4], rows[5]);
    {first[5], first[4]} = add3(rows[6], rows[7], rows[8]);
    first[6] = rows[9];
    {second[1], second[0]} = add3(first[0], first[1], first[2]);
    {second[3], second[2]} = add3(first[3], first[4], first[5]);
    second[4] = first[6];
    {third[1], third[0]} = add3(second[0], second[1], second[2]);
    third[3:2] = second[4:3];
    {fourth[1], fourth[0]} = add3(third[0], third[1], third[2]);
    fourth[2] = third[3];
    {noise_carry, noise_sum} <= add3(fourth[0], fourth[1], fourth[2]);
    center_pair <= center_stats;
    subband_pair <= subband_stats;
    slot_pair <= slot_stats;
  end

  // SUBBAND TOTALS
  logic signed [16:0] sum_total [4];
  logic        [27:0] noise_total;
  logic        [6:0]  center_total;
  logic        [4:0]  subband_total;
  logic [1:0]         slot_total;
  logic               total_clk;

  clock_gate total_gate (
    .clk       (clk),
    .enable    (valid_pair | rst),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int k = 0; k < 4; k++) begin
      sum_total[k] <= sum[k];
    end
    noise_total <= noise_sum + noise_carry;
    center_total <= center_pair;
    subband_total <= subband_pair;
    slot_total <= slot_pair;
  end

  // SUBBAND OUTPUT
  logic subband_done;
  logic output_clk;

  assign subband_done = valid_total & SUBBAND_LAST[center_total];

  clock_gate output_gate (
    .clk       (clk),
    .enable    (subband_done | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sb_index <= subband_total;
    sb_last <= subband_total == 5'(SUBBANDS - 1);
    {sb_source, sb_slot} <= slot_total;
    sb_sum0_i <= sum_total[0];
    sb_sum0_q <= sum_total[1];
    sb_sum1_i <= sum_total[2];
    sb_sum1_q <= sum_total[3];
    sb_noise <= noise_total[27:22] != 6'd0 ? 16'hFFFF : noise_total[21:6];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= subband_done;
    end
  end

  // INTERPOLATION
  logic signed [11:0] previous [4];
  logic signed [11:0] even [4];
  logic signed [11:0] odd [4];
  logic               previous_clk;
  logic               words_clk;

  clock_gate previous_gate (
    .clk       (clk),
    .enable    (valid_smooth | rst),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    for (int k = 0; k < 4; k++) begin
      previous[k] <= smooth[k];
    end
  end

  clock_gate words_gate (
    .clk       (clk),
    .enable    (words_event | rst),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk) begin
    for (int k = 0; k < 4; k++) begin
      logic signed [12:0] pair_sum;
      pair_sum = 13'(previous[k]) + 13'(smooth[k]) + 13'sd1;
      even[k] <= previous[k];
      odd[k] <= flush_words ? previous[k] : pair_sum[12:1];
    end
    address_words <= flush_words ? LAST_PAIR[6:0] : center_smooth - 7'd1;
  end

  // WEIGHT SQUARES
  logic [47:0]       even_squares_h;
  logic [47:0]       odd_squares_h;
  logic [3:0][45:0]  even_terms;
  logic [3:0][45:0]  odd_terms;
  logic              squares_clk;

  clock_gate squares_gate (
    .clk       (clk),
    .enable    (valid_words | rst),
    .scan_en   (scan_en),
    .gated_clk (squares_clk)
  );

  always_ff @(posedge squares_clk) begin
    for (int k = 0; k < 4; k++) begin
      even_terms[k] <= square_terms(even[k]);
      odd_terms[k] <= square_terms(odd[k]);
    end
    even_squares_h <= {even[3], even[2], even[1], even[0]};
    odd_squares_h <= {odd[3], odd[2], odd[1], odd[0]};
    address_squares <= address_words;
  end

  // WEIGHT SUM IN CARRY-SAVE FORM
  function automatic logic [49:0] weight_terms(input logic [3:0][45:0] terms);
    logic [8:0][27:0] rows;
    logic [55:0]      reduced;
    logic [45:0]      term;
    for (int k = 0; k < 4; k++) begin
      term = terms[k];
      rows[2 * k] = 28'(term[22:0]);
      rows[2 * k + 1] = 28'(term[45:23]);
    end
    rows[8] = 28'd128;
    reduced = compress9(rows);
    return {reduced[52:28], reduced[24:0]};
  endfunction

  logic [47:0] even_weight_h;
  logic [47:0] odd_weight_h;
  logic [49:0] even_weight_terms;
  logic [49:0] odd_weight_terms;
  logic        weight_clk;

  clock_gate weight_gate (
    .clk       (clk),
    .enable    (valid_squares | rst),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    even_weight_terms <= weight_terms(even_terms);
    odd_weight_terms <= weight_terms(odd_terms);
    even_weight_h <= even_squares_h;
    odd_weight_h <= odd_squares_h;
    address_weight <= address_squares;
  end

  // WEIGHT TOTAL
  logic [47:0] even_write_h;
  logic [47:0] odd_write_h;
  logic [16:0] even_weight_total;
  logic [16:0] odd_weight_total;
  logic        write_clk;

  clock_gate write_gate (
    .clk       (clk),
    .enable    (valid_weight | rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    logic [24:0] even_total;
    logic [24:0] odd_total;
    even_total = even_weight_terms[49:25] + even_weight_terms[24:0];
    odd_total = odd_weight_terms[49:25] + odd_weight_terms[24:0];
    even_weight_total <= even_total[24:8];
    odd_weight_total <= odd_total[24:8];
    even_write_h <= even_weight_h;
    odd_write_h <= odd_weight_h;
    address_write <= address_weight;
  end

  // WORDS
  logic [63:0] word_even;
  logic [63:0] word_odd;

  assign word_even = {even_weight_total[16] ? 16'hFFFF : even_weight_total[15:0], even_write_h};
  assign word_odd = {odd_weight_total[16] ? 16'hFFFF : odd_weight_total[15:0], odd_write_h};

  // FIRST-SYMBOL BYPASS REGISTERS
  logic [127:0] bypass [BYPASS_DEPTH];

  for (genvar i = 0; i < BYPASS_DEPTH; i++) begin : gen_bypass
    logic         bypass_clk;
    logic [127:0] stored;

    clock_gate bypass_gate (
      .clk       (clk),
      .enable    ((valid_write & address_write == 7'(i)) | rst),
      .scan_en   (scan_en),
      .gated_clk (bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
      stored <= {word_odd, word_even};
    end

    assign bypass[i] = stored;
  end

  // ESTIMATE MEMORIES
  logic        bypass_hit;
  logic        memory_read;
  logic [6:0]  memory_address;
  logic [63:0] memory_even;
  logic [63:0] memory_odd;

  assign bypass_hit = read_first_symbol & read_pair < 7'(BYPASS_DEPTH);
  assign memory_read = read_valid & ~bypass_hit & ~valid_write;
  assign memory_address = valid_write ? address_write : read_pair;

  sram_128x64 even_memory (
    .clk        (clk),
    .read       (memory_read),
    .write      (valid_write),
    .address    (memory_address),
    .write_data (word_even),
    .read_data  (memory_even)
  );

  sram_128x64 odd_memory (
    .clk        (clk),
    .read       (memory_read),
    .write      (valid_write),
    .address    (memory_address),
    .write_data (word_odd),
    .read_data  (memory_odd)
  );

  // ESTIMATE OUTPUT
  // The macro output is only valid in the cycle after a read, so the output register captures it
  // there, after the bypass multiplexer.
  logic                          bypass_read;
  logic                          memory_done;
  logic [BYPASS_INDEX_WIDTH-1:0] bypass_index;
  logic                          estimate_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_read <= 1'b0;
      memory_done <= 1'b0;
    end else begin
      bypass_read <= read_valid & bypass_hit;
      memory_done <= memory_read;
    end
  end

  always_ff @(posedge clk) begin
    bypass_index <= read_pair[BYPASS_INDEX_WIDTH-1:0];
  end

  clock_gate estimate_gate (
    .clk       (clk),
    .enable    (bypass_read | memory_done | rst),
    .scan_en   (scan_en),
    .gated_clk (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (bypass_read) begin
      {est_lane1, est_lane0} <= bypass[bypass_index];
    end else begin
      est_lane0 <= memory_even;
      est_lane1 <= memory_odd;
    end
  end

endmodule
