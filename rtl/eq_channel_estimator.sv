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
  output logic        sb_last
);

  localparam int LAST_PAIR = PAIRS - 1;

  // The last estimate word is written 8 cycles after the last DMRS pair, and data symbol 1 reads
  // pair a from the macro 2 + a cycles after it, so pairs 0 to 6 of data symbol 1 come from registers.
  localparam int BYPASS_DEPTH = 7;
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

  // VALID PIPELINE
  logic       valid_scaled;
  logic       valid_ls;
  logic       valid_smooth;
  logic       flush_smooth;
  logic       valid_stats;
  logic       valid_pair;
  logic       valid_words;
  logic       flush_words;
  logic       valid_squares;
  logic       smooth_event;
  logic       words_event;

  logic [6:0] pair_scaled;
  logic [6:0] pair_ls;
  logic [6:0] center_smooth;
  logic [6:0] center_stats;
  logic [6:0] address_words;
  logic [6:0] address_squares;

  assign smooth_event = (valid_ls & pair_ls != 7'd0) | flush_smooth;
  assign words_event = (valid_smooth & center_smooth != 7'd0) | flush_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_scaled <= 1'b0;
      valid_ls <= 1'b0;
      valid_smooth <= 1'b0;
      flush_smooth <= 1'b0;
      valid_stats <= 1'b0;
      valid_pair <= 1'b0;
      valid_words <= 1'b0;
      flush_words <= 1'b0;
      valid_squares <= 1'b0;
    end else begin
      valid_scaled <= dmrs_valid;
      valid_ls <= valid_scaled;
      valid_smooth <= smooth_event;
      flush_smooth <= valid_ls & pair_ls == LAST_PAIR[6:0];
      valid_stats <= valid_smooth;
      valid_pair <= valid_stats;
      valid_words <= words_event;
      flush_words <= valid_smooth & center_smooth == LAST_PAIR[6:0];
      valid_squares <= valid_words;
    end
  end

  // SCALED SAMPLES
  logic signed [11:0] y [4];
  logic signed [19:0] scaled [4];
  logic               chip_i_scaled;
  logic               chip_q_scaled;
  logic               scaled_clk;

  assign y[0] = dmrs_data[11:0];
  assign y[1] = dmrs_data[23:12];
  assign y[2] = dmrs_data[35:24];
  assign y[3] = dmrs_data[47:36];

  clock_gate scaled_gate (
    .clk       (clk),
    .enable    (dmrs_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  // The 181 product is taken before descrambling, so that the sign changes and the
  // rounding share one adder in the next cycle.
  always_ff @(posedge scaled_clk) begin
    for (int k = 0; k < 4; k++) begin
      scaled[k] <= 20'(y[k]) * 20'sd181;
    end
    chip_i_scaled <= chip_i;
    chip_q_scaled <= chip_q;
    pair_scaled <= dmrs_pair;
  end

  // DESCRAMBLE AND LEAST-SQUARES ROUNDING
  function automatic logic signed [11:0] descramble_round(input logic signed [19:0] first, input logic negate_first,
                                                           input logic signed [19:0] second, input logic negate_second);
    logic signed [19:0] first_term;
    logic signed [19:0] second_term;
    logic signed [21:0] total;
    logic signed [21:0] rounded;
    first_term = negate_first ? ~first : first;
    second_term = negate_second ? ~second : second;
    total = 22'(first_term) + 22'(second_term) + 22'(negate_first) + 22'(negate_second) + 22'sd128;
    rounded = total >>> 8;
    if (rounded > 22'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -22'sd2048) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  logic signed [11:0] ls [4];
  logic               ls_clk;

  clock_gate ls_gate (
    .clk       (clk),
    .enable    (valid_scaled | rst),
    .scan_en   (scan_en),
    .gated_clk (ls_clk)
  );

  always_ff @(posedge ls_clk) begin
    for (int a = 0; a < 2; a++) begin
      ls[2 * a] <= descramble_round(scaled[2 * a], chip_i_scaled, scaled[2 * a + 1], chip_q_scaled);
      ls[2 * a + 1] <= descramble_round(scaled[2 * a + 1], chip_i_scaled, scaled[2 * a], ~chip_q_scaled);
    end
    pair_ls <= pair_scaled;
  end

  // SMOOTHING WINDOW
  logic signed [11:0] left [4];
  logic signed [11:0] center [4];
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
  end

  // SMOOTHING AND RESIDUAL
  // The residual ls - sm equals floor((2 ls[m] - ls[m-1] - ls[m+1] + 1) / 4), so it is formed beside
  // the smoothed value instead of after it.
  logic signed [11:0] smooth [4];
  logic signed [11:0] residual [4];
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
  end

  // SUM OF TWO SQUARES
  // A square is built from the magnitude's folded partial products, with the one's complement
  // magnitude u of a negative x corrected by x^2 = u^2 + 2u + 1. This halves the product tree.
  function automatic logic [22:0] square(input logic [11:0] x);
    logic [10:0] magnitude;
    logic [23:0] total;
    magnitude = x[10:0] ^ {11{x[11]}};
    total = '0;
    for (int i = 0; i < 11; i++) begin
      total = total + (24'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 11; j++) begin
        total = total + (24'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    total = total + (x[11] ? {12'd0, magnitude, 1'b1} : 24'd0);
    return total[22:0];
  endfunction

  // RESIDUAL SQUARES
  logic        [22:0] residual_square [4];
  logic signed [11:0] smooth_stats [4];
  logic        [4:0]  subband_count;
  logic        [4:0]  subband_stats;
  logic        [4:0]  subband_smooth;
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
      residual_square[k] <= square(residual[k]);
      smooth_stats[k] <= smooth[k];
    end
    center_stats <= center_smooth;
    subband_stats <= subband_smooth;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      subband_count <= '0;
    end else if (valid_smooth) begin
      subband_count <= SUBBAND_LAST[center_smooth] ? subband_smooth + 5'd1 : subband_smooth;
    end
  end

  // SUBBAND SUMS AND PAIR RESIDUAL POWER
  logic signed [16:0] sum [4];
  logic        [24:0] pair_noise;
  logic        [6:0]  center_pair;
  logic        [4:0]  subband_pair;
  logic               pair_clk;

  clock_gate pair_gate (
    .clk       (clk),
    .enable    (valid_stats | rst),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (SUBBAND_FIRST[center_stats]) begin
        sum[k] <= 17'(smooth_stats[k]);
      end else begin
        sum[k] <= sum[k] + 17'(smooth_stats[k]);
      end
    end
    pair_noise <= 25'(residual_square[0]) + 25'(residual_square[1]) + 25'(residual_square[2]) + 25'(residual_square[3]);
    center_pair <= center_stats;
    subband_pair <= subband_stats;
  end

  // RESIDUAL POWER AND SUBBAND OUTPUT
  logic [27:0] noise_sum;
  logic [27:0] noise_next;
  logic        noise_clk;
  logic        subband_done;
  logic        output_clk;

  // The accumulator starts at 32, the rounding offset of the final shift by 6.
  assign noise_next = (SUBBAND_FIRST[center_pair] ? 28'd32 : noise_sum) + 28'(pair_noise);
  assign subband_done = valid_pair & SUBBAND_LAST[center_pair];

  clock_gate noise_gate (
    .clk       (clk),
    .enable    (valid_pair | rst),
    .scan_en   (scan_en),
    .gated_clk (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise_sum <= noise_next;
  end

  clock_gate output_gate (
    .clk       (clk),
    .enable    (subband_done | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sb_index <= subband_pair;
    sb_last <= subband_pair == 5'(SUBBANDS - 1);
    sb_sum0_i <= sum[0];
    sb_sum0_q <= sum[1];
    sb_sum1_i <= sum[2];
    sb_sum1_q <= sum[3];
    sb_noise <= noise_next[27:22] != 6'd0 ? 16'hFFFF : noise_next[21:6];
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
  logic signed [11:0] even_squares_h [4];
  logic signed [11:0] odd_squares_h [4];
  logic        [22:0] even_square [4];
  logic        [22:0] odd_square [4];
  logic               squares_clk;

  clock_gate squares_gate (
    .clk       (clk),
    .enable    (valid_words | rst),
    .scan_en   (scan_en),
    .gated_clk (squares_clk)
  );

  always_ff @(posedge squares_clk) begin
    for (int k = 0; k < 4; k++) begin
      even_square[k] <= square(even[k]);
      odd_square[k] <= square(odd[k]);
      even_squares_h[k] <= even[k];
      odd_squares_h[k] <= odd[k];
    end
    address_squares <= address_words;
  end

  // WEIGHT AND WORDS
  function automatic logic [15:0] weight_of(input logic [22:0] square0, input logic [22:0] square1,
                                            input logic [22:0] square2, input logic [22:0] square3);
    logic [24:0] total;
    total = 25'(square0) + 25'(square1) + 25'(square2) + 25'(square3) + 25'd128;
    return total[24] ? 16'hFFFF : total[23:8];
  endfunction

  // The write data goes from the weight adder straight to the macros to save a cycle on the last write.
  logic [63:0] word_even;
  logic [63:0] word_odd;
  logic        valid_write;
  logic [6:0]  address_write;

  assign word_even = {weight_of(even_square[0], even_square[1], even_square[2], even_square[3]),
                      even_squares_h[3], even_squares_h[2], even_squares_h[1], even_squares_h[0]};
  assign word_odd = {weight_of(odd_square[0], odd_square[1], odd_square[2], odd_square[3]),
                     odd_squares_h[3], odd_squares_h[2], odd_squares_h[1], odd_squares_h[0]};
  assign valid_write = valid_squares;
  assign address_write = address_squares;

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
  logic       bypass_hit;
  logic       memory_read;
  logic [6:0] memory_address;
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

  // BYPASS READ
  logic         bypass_read;
  logic [BYPASS_INDEX_WIDTH-1:0] bypass_index;
  logic         bypass_select;
  logic [127:0] bypass_word;
  logic         bypass_word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_read <= 1'b0;
      bypass_select <= 1'b0;
    end else begin
      bypass_read <= read_valid & bypass_hit;
      bypass_select <= bypass_read;
    end
  end

  always_ff @(posedge clk) begin
    bypass_index <= read_pair[BYPASS_INDEX_WIDTH-1:0];
  end

  clock_gate bypass_word_gate (
    .clk       (clk),
    .enable    (bypass_read | rst),
    .scan_en   (scan_en),
    .gated_clk (bypass_word_clk)
  );

  always_ff @(posedge bypass_word_clk) begin
    bypass_word <= bypass[bypass_index];
  end

  assign est_lane0 = bypass_select ? bypass_word[63:0] : memory_even;
  assign est_lane1 = bypass_select ? bypass_word[127:64] : memory_odd;

endmodule
