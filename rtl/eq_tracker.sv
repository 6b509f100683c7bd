// Cross-slot phase and gain tracker writing the per-symbol phasors.
module eq_tracker #(
  parameter int SBG = eq_pkg::SBG,
  localparam int INDEX_BITS = $clog2(2 * SBG)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  sb_valid,
  input  logic [4:0]            sb_index,
  input  logic signed [16:0]    sb_sum0_i,
  input  logic signed [16:0]    sb_sum0_q,
  input  logic signed [16:0]    sb_sum1_i,
  input  logic signed [16:0]    sb_sum1_q,
  input  logic [15:0]           sb_noise,
  input  logic                  sb_last,
  input  logic                  sb_source,
  input  logic                  sb_slot,
  input  logic                  slot_dmrs_start,
  input  logic                  slot_parity,
  input  logic                  slot_config_take,
  input  logic                  dmrs_source,
  input  logic [7:0]            dmrs_slot,
  input  logic [8:0]            dmrs_k0,
  input  logic [3:0]            dmrs_start_symbol,
  input  logic [3:0]            dmrs_nsym,
  input  logic                  dmrs_last,
  input  logic                  data_valid,
  input  logic [3:0]            data_symbol,
  input  logic [6:0]            data_pair,
  input  logic [3:0]            kp_shift,
  input  logic [3:0]            ki_shift,
  input  logic [3:0]            nf_shift,
  input  logic [11:0]           init_gain,
  output logic                  w0_enable,
  output logic [INDEX_BITS-1:0] w0_index,
  output logic [35:0]           w0_data,
  output logic [7:0]            phasor_latency,
  output logic                  phasor_latency_valid
);

  localparam int ENTRIES = 2 * SBG;
  localparam int TAG_BITS = INDEX_BITS + 14;
  localparam logic [1:0] VECTORING = 2'd0;
  localparam logic [1:0] ROTATION = 2'd1;
  localparam logic [1:0] LINEAR = 2'd2;

  typedef struct packed {
    logic [11:0]           gain;
    logic                  final_write;  // symbol 1 of the slot's last subband
    logic                  zero;         // linear: filtered noise is 0
    logic [INDEX_BITS-1:0] entry;
  } tag_t;

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // parallel-prefix add, which synthesis would otherwise build as a ripple chain
  function automatic logic [35:0] fast_add36(input logic [35:0] a, input logic [35:0] b);
    logic [35:0] group_generate;
    logic [35:0] group_propagate;
    group_generate = a & b;
    group_propagate = a ^ b;
    for (int distance = 1; distance < 36; distance = 2 * distance) begin
      for (int j = 35; j >= distance; j--) begin
        group_generate[j] = group_generate[j] | (group_propagate[j] & group_generate[j-distance]);
        group_propagate[j] = group_propagate[j] & group_propagate[j-distance];
      end
    end
    return (a ^ b) ^ {group_generate[34:0], 1'b0};
  endfunction

  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return {a ^ b ^ c, (a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), 1'b0};
  endfunction

  // carry-save step in front of the one carry-propagate add
  function automatic logic signed [35:0] accumulate(input logic signed [35:0] total,
                                                     input logic signed [26:0] low,
                                                     input logic signed [25:0] high);
    logic [35:0] sum;
    logic [35:0] carry;
    {sum, carry} = compress(total, 36'(low), 36'(high) << 9);
    return fast_add36(sum, carry);
  endfunction

  function automatic logic [INDEX_BITS-1:0] entry_of(input logic source, input logic [4:0] subband);
    return INDEX_BITS'(source ? SBG + int'(subband) : int'(subband));
  endfunction

  // SLOT CONTROL
  logic       ref_valid [2];
  logic [7:0] ref_slot  [2];
  logic [8:0] ref_k0    [2];
  logic [3:0] ref_start [2];
  logic       loop_init [2];
  logic       dmrs_open;     // the newest slot's DMRS symbol is incomplete
  logic       slot_source;
  logic [3:0] slot_nsym;
  logic       abandoned;
  logic       reference_usable;
  logic       first_slot;

  assign abandoned = dmrs_open && slot_source == dmrs_source;
  assign reference_usable = ref_valid[dmrs_source] && !abandoned;
  assign first_slot = !reference_usable
                      || (dmrs_slot - ref_slot[dmrs_source]) != 8'd2
                      || dmrs_k0 != ref_k0[dmrs_source]
                      || dmrs_start_symbol != ref_start[dmrs_source];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        ref_valid[k] <= 1'b0;
        ref_slot[k] <= 8'd0;
        ref_k0[k] <= 9'd0;
        ref_start[k] <= 4'd0;
        loop_init[k] <= 1'b0;
      end
      dmrs_open <= 1'b0;
      slot_source <= 1'b0;
      slot_nsym <= 4'd0;
    end else if (slot_dmrs_start) begin
      // a slot cut during its DMRS symbol leaves part of its references updated
      if (dmrs_open) begin
        ref_valid[slot_source] <= 1'b0;
      end
      ref_valid[dmrs_source] <= 1'b1;
      ref_slot[dmrs_source] <= dmrs_slot;
      ref_k0[dmrs_source] <= dmrs_k0;
      ref_start[dmrs_source] <= dmrs_start_symbol;
      loop_init[dmrs_source] <= first_slot;
      dmrs_open <= 1'b1;
      slot_source <= dmrs_source;
      slot_nsym <= dmrs_nsym;
    end else if (dmrs_last) begin
      dmrs_open <= 1'b0;
    end
  end

  // SLOT CONFIGURATION
  // GAIN_INIT and LOOP are taken once per slot, one cycle after its DMRS pair 0 is accepted, and hold for
  // the whole slot. A register-port write reaches the configuration registers through the request's
  // synchronizer, at least three clk edges after cfg_req rises, so a write whose request rose after the
  // acceptance is never taken by that slot.
  typedef struct packed {
    logic        first;
    logic        loop_init;
    logic [11:0] init_gain;
    logic [3:0]  nf_shift;
    logic [3:0]  ki_shift;
    logic [3:0]  kp_shift;
  } slot_context_t;

  typedef struct packed {
    logic       first;
    logic       loop_init;
    logic [3:0] ki_shift;
    logic [3:0] kp_shift;
  } loop_settings_t;

  logic [23:0]   taken_config;
  logic [23:0]   start_config;
  slot_context_t slot_context [2];

  always_ff @(posedge clk) begin
    if (slot_config_take) begin
      taken_config <= {init_gain, nf_shift, ki_shift, kp_shift};
    end
  end

  assign start_config = slot_config_take ? {init_gain, nf_shift, ki_shift, kp_shift} : taken_config;

  // The estimator's last subbands of a slot arrive after the next slot has started, so each subband
  // looks up its own slot's context by the parity it carries. A descriptor enters the queue only once the
  // slot two before it has left, and its Gold jump takes at least 50 cycles, so a context is never replaced
  // while its subbands are still arriving.
  always_ff @(posedge clk) begin
    if (slot_dmrs_start) begin
      slot_context[slot_parity] <= {first_slot, loop_init[dmrs_source], start_config};
    end
  end

  // REWRITE TRIGGER
  logic [4:0] pair_subband;
  logic       pair_last;
  logic       rewrite_valid;
  logic [INDEX_BITS-1:0] rewrite_entry;
  logic [3:0] rewrite_symbol;
  logic       rewrite_read;

  always_comb begin
    pair_subband = '0;
    pair_last = 1'b0;
    for (int m = 0; m < 96; m++) begin
      if (data_pair == 7'(m)) begin
        pair_subband = 5'((m * SBG) / 96);
        pair_last = (m == 95) || ((m * SBG) / 96 != ((m + 1) * SBG) / 96);
      end
    end
  end

  assign rewrite_read = rewrite_valid && !sb_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rewrite_valid <= 1'b0;
    end else if (data_valid && pair_last && data_symbol != 4'd0 && data_symbol < slot_nsym) begin
      rewrite_valid <= 1'b1;
    end else if (rewrite_read) begin
      rewrite_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && pair_last && !rewrite_valid) begin
      rewrite_entry <= entry_of(slot_source, pair_subband);
      rewrite_symbol <= data_symbol + 4'd1;
    end
  end

  // SUBBAND STATE
  logic [INDEX_BITS-1:0] sb_entry;
  logic [INDEX_BITS-1:0] read_entry;
  logic [127:0]          state_word [ENTRIES];  // reference, noise, est, integ, gain
  logic [127:0]          read_word;
  logic [67:0]           read_reference;
  logic [15:0]           read_noise;
  logic [31:0]           read_loop;
  logic [11:0]           read_gain;
  logic                  noise_write;
  logic [INDEX_BITS-1:0] noise_entry;
  logic [15:0]           noise_value;
  logic                  loop_write;
  logic [INDEX_BITS-1:0] loop_entry;
  logic [31:0]           loop_value;

  assign sb_entry = entry_of(sb_source, sb_index);
  assign read_entry = sb_valid ? sb_entry : rewrite_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : state
    logic reference_clk;
    logic noise_clk;
    logic loop_clk;
    logic gain_clk;
    logic [67:0] reference;
    logic [15:0] noise;
    logic [31:0] loop_state;
    logic [11:0] gain;

    clock_gate reference_gate (
      .clk       (clk),
      .enable    ((sb_valid && sb_entry == INDEX_BITS'(e)) | rst),
      .scan_en   (scan_en),
      .gated_clk (reference_clk)
    );

    clock_gate noise_gate (
      .clk       (clk),
      .enable    ((noise_write && noise_entry == INDEX_BITS'(e)) | rst),
      .scan_en   (scan_en),
      .gated_clk (noise_clk)
    );

    clock_gate loop_gate (
      .clk       (clk),
      .enable    ((loop_write && loop_entry == INDEX_BITS'(e)) | rst),
      .scan_en   (scan_en),
      .gated_clk (loop_clk)
    );

    // The gain of the entry's last phasor write, so a register-port write of the entry is not copied on.
    // As in the register file, the gate also opens in reset and an entry without a write holds its value.
    logic gain_hit;

    assign gain_hit = w0_enable && w0_index == INDEX_BITS'(e);

    clock_gate gain_gate (
      .clk       (clk),
      .enable    (gain_hit | rst),
      .scan_en   (scan_en),
      .gated_clk (gain_clk)
    );

    // reset loads junk here, which is harmless because the first slot of a source rewrites every entry
    always_ff @(posedge reference_clk) begin
      reference <= {sb_sum1_q, sb_sum1_i, sb_sum0_q, sb_sum0_i};
    end

    always_ff @(posedge noise_clk) begin
      noise <= noise_value;
    end

    always_ff @(posedge loop_clk) begin
      loop_state <= loop_value;
    end

    always_ff @(posedge gain_clk) begin
      if (gain_hit) begin
        gain <= w0_data[35:24];
      end
    end

    assign state_word[e] = {reference, noise, loop_state, gain};
  end

  // one-hot AND-OR read, which maps onto AOI22 cells instead of a binary mux tree
  always_comb begin
    read_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_word = read_word | ({128{read_entry == INDEX_BITS'(e)}} & state_word[e]);
    end
  end

  assign {read_reference, read_noise, read_loop, read_gain} = read_word;

  // CAPTURE
  logic                  capture_valid;
  logic                  capture_clk;
  logic [15:0]           capture_noise;
  logic [15:0]           capture_nf;
  logic [31:0]           capture_loop;
  logic [INDEX_BITS-1:0] capture_entry;
  logic                  capture_last;
  slot_context_t         capture_context;

  clock_gate capture_gate (
    .clk       (clk),
    .enable    (sb_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= sb_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_noise <= sb_noise;
    capture_nf <= read_noise;
    capture_loop <= read_loop;
    capture_entry <= sb_entry;
    capture_last <= sb_last;
    capture_context <= slot_context[sb_slot];
  end

  // CORRELATION
  // The operands of the four phases (R0I, S0I | S0Q), (R0Q, S0Q | -S0I), (R1I, S1I | S1Q), (R1Q, S1Q | -S1I)
  // are loaded into queues that shift once per phase, so the multipliers read flops without a select.
  logic [3:0]         phase;
  logic [2:0]         phase_delay;
  logic               queue_shift;
  logic               queue_clk;
  logic signed [16:0] reference_queue [4];
  logic signed [17:0] real_queue [4];
  logic signed [17:0] imag_queue [4];
  logic               product_valid;
  logic               product_first;      // phase flags kept as flops, so no decode precedes the add
  logic               product_final;
  logic               product_clk;
  logic signed [26:0] product_real_low;   // reference x operand[8:0]
  logic signed [25:0] product_real_high;  // reference x operand[17:9]
  logic signed [26:0] product_imag_low;
  logic signed [25:0] product_imag_high;

  assign phase = {phase_delay, capture_valid};
  assign queue_shift = |phase[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_delay <= '0;
      product_valid <= 1'b0;
    end else begin
      phase_delay <= phase[2:0];
      product_valid <= |phase;
    end
  end

  clock_gate queue_gate (
    .clk       (clk),
    .enable    (sb_valid | queue_shift | rst),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (sb_valid) begin
      for (int k = 0; k < 4; k++) begin
        reference_queue[k] <= signed'(read_reference[17*k +: 17]);
      end
      real_queue[0] <= 18'(sb_sum0_i);
      real_queue[1] <= 18'(sb_sum0_q);
      real_queue[2] <= 18'(sb_sum1_i);
      real_queue[3] <= 18'(sb_sum1_q);
      imag_queue[0] <= 18'(sb_sum0_q);
      imag_queue[1] <= -18'(sb_sum0_i);
      imag_queue[2] <= 18'(sb_sum1_q);
      imag_queue[3] <= -18'(sb_sum1_i);
    end else begin
      for (int k = 0; k < 3; k++) begin
        reference_queue[k] <= reference_queue[k+1];
        real_queue[k] <= real_queue[k+1];
        imag_queue[k] <= imag_queue[k+1];
      end
    end
  end

  clock_gate product_gate (
    .clk       (clk),
    .enable    ((|phase) | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // partial products, summed in the accumulator stage
  always_ff @(posedge product_clk) begin
    product_first <= phase[0];
    product_final <= phase[3];
    product_real_low <= reference_queue[0] * signed'({1'b0, real_queue[0][8:0]});
    product_real_high <= reference_queue[0] * signed'(real_queue[0][17:9]);
    product_imag_low <= reference_queue[0] * signed'({1'b0, imag_queue[0][8:0]});
    product_imag_high <= reference_queue[0] * signed'(imag_queue[0][17:9]);
  end

  logic signed [35:0] accumulator_real;
  logic signed [35:0] accumulator_imag;
  logic signed [35:0] sum_real;
  logic signed [35:0] sum_imag;
  logic signed [35:0] correlation_real;
  logic signed [35:0] correlation_imag;
  logic               correlation_valid;
  logic               accumulator_clk;
  logic               correlation_clk;
  logic [INDEX_BITS-1:0] correlation_entry;
  logic               correlation_last;
  loop_settings_t     correlation_settings;

  assign sum_real = accumulate(product_first ? 36'sd0 : accumulator_real, product_real_low, product_real_high);
  assign sum_imag = accumulate(product_first ? 36'sd0 : accumulator_imag, product_imag_low, product_imag_high);

  clock_gate accumulator_gate (
    .clk       (clk),
    .enable    ((product_valid && !product_final) | rst),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  clock_gate correlation_gate (
    .clk       (clk),
    .enable    ((product_valid && product_final) | rst),
    .scan_en   (scan_en),
    .gated_clk (correlation_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_real <= sum_real;
    accumulator_imag <= sum_imag;
  end

  // the capture registers still hold this subband in its last phase
  always_ff @(posedge correlation_clk) begin
    correlation_real <= sum_real;
    correlation_imag <= sum_imag;
  end

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      correlation_entry <= capture_entry;
      correlation_last <= capture_last;
      correlation_settings <= {capture_context.first, capture_context.loop_init, capture_context.ki_shift,
                               capture_context.kp_shift};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      correlation_valid <= 1'b0;
    end else begin
      correlation_valid <= product_valid && product_final;
    end
  end

  // NORMALISATION
  logic [34:0]           sign_change;
  logic [4:0]            shift;
  logic [4:0]            norm_shift;
  logic                  norm_valid;
  logic [INDEX_BITS-1:0] norm_entry;
  logic                  norm_last;
  loop_settings_t        norm_settings;

  assign sign_change = 35'(correlation_real ^ (correlation_real >>> 1)) | 35'(correlation_imag ^ (correlation_imag >>> 1));

  always_comb begin
    shift = '0;
    for (int j = 15; j < 35; j++) begin
      if (sign_change[j]) begin
        shift = 5'(j - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= correlation_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_shift <= shift;
    norm_entry <= correlation_entry;
    norm_last <= correlation_last;
    norm_settings <= correlation_settings;
  end

  // NOISE FILTER
  logic                  noise_valid;
  logic signed [16:0]    noise_difference;
  logic [16:0]           noise_filtered;
  logic [INDEX_BITS-1:0] gain_entry;
  logic [15:0]           gain_noise;
  logic                  gain_valid;
  logic [15:0]           noise_mantissa;
  logic [3:0]            noise_exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      noise_valid <= 1'b0;
    end else begin
      noise_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    noise_difference <= signed'({1'b0, capture_noise}) - signed'({1'b0, capture_nf});
  end

  assign noise_filtered = 17'(signed'({1'b0, capture_nf}) + (noise_difference >>> capture_context.nf_shift));

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= noise_valid;
    end
  end

  // the filter stays within [0, 65535], so no clamp is needed
  always_ff @(posedge clk) begin
    gain_entry <= capture_entry;
    gain_noise <= capture_context.first ? capture_noise : noise_filtered[15:0];
  end

  assign noise_write = gain_valid;
  assign noise_entry = gain_entry;
  assign noise_value = gain_noise;

  always_comb begin
    noise_exponent = '0;
    for (int j = 0; j < 16; j++) begin
      if (gain_noise[j]) begin
        noise_exponent = 4'(j);
      end
    end
    noise_mantissa = gain_noise << (4'd15 - noise_exponent);
  end

  // LOOP CONTEXT
  // est and integ of the subbands in flight, kept by the entry's low bits
  logic [31:0] context_loop [8];

  for (genvar c = 0; c < 8; c++) begin : loop_context
    logic context_clk;
    logic [31:0] value;

    clock_gate context_gate (
      .clk       (clk),
      .enable    ((capture_valid && capture_entry[2:0] == 3'(c)) | rst),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      value <= capture_loop;
    end

    assign context_loop[c] = value;
  end

  logic [11:0] context_gain [8];

  // CORDIC REQUESTS
  logic                  vector_request;
  logic [15:0]           vector_x;
  logic [15:0]           vector_y;
  tag_t                  vector_tag;
  logic                  linear_request;
  logic [15:0]           linear_mantissa;
  logic [3:0]            linear_exponent;
  tag_t                  linear_tag;
  logic                  rotate_request;
  logic [15:0]           rotate_angle;
  tag_t                  rotate_tag;
  logic                  rewrite_request;
  logic [15:0]           rewrite_angle;
  tag_t                  rewrite_tag;
  logic                  grant_rotate;
  logic                  grant_vector;
  logic                  grant_linear;
  logic                  grant_rewrite;
  logic                  rotate_load;
  logic                  rewrite_load;
  logic [15:0]           next_rotate_angle;
  tag_t                  next_rotate_tag;
  logic [15:0]           next_rewrite_angle;
  tag_t                  next_rewrite_tag;

  assign grant_rotate = rotate_request;
  assign grant_vector = vector_request && !rotate_request;
  assign grant_linear = linear_request && !rotate_request && !vector_request;
  assign grant_rewrite = rewrite_request && !rotate_request && !vector_request && !linear_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_request <= 1'b0;
      linear_request <= 1'b0;
      rotate_request <= 1'b0;
      rewrite_request <= 1'b0;
    end else begin
      vector_request <= norm_valid || (vector_request && !grant_vector);
      linear_request <= gain_valid || (linear_request && !grant_linear);
      rotate_request <= rotate_load || (rotate_request && !grant_rotate);
      rewrite_request <= rewrite_load || (rewrite_request && !grant_rewrite);
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      vector_x <= 16'(correlation_real >>> norm_shift);
      vector_y <= 16'(correlation_imag >>> norm_shift);
      // only rotations use the gain field, so a vector request carries its slot's loop settings there
      vector_tag.gain <= 12'(norm_settings);
      vector_tag.final_write <= norm_last;
      vector_tag.zero <= 1'b0;
      vector_tag.entry <= norm_entry;
    end
    if (gain_valid) begin
      linear_mantissa <= noise_mantissa;
      linear_exponent <= noise_exponent;
      linear_tag.gain <= capture_context.init_gain;
      linear_tag.final_write <= 1'b0;
      linear_tag.zero <= gain_noise == 16'd0;
      linear_tag.entry <= gain_entry;
    end
    if (rotate_load) begin
      rotate_angle <= next_rotate_angle;
      rotate_tag <= next_rotate_tag;
    end
    if (rewrite_load) begin
      rewrite_angle <= next_rewrite_angle;
      rewrite_tag <= next_rewrite_tag;
    end
  end

  // SHARED CORDIC
  logic                  cordic_valid;
  logic [1:0]            cordic_mode;
  tag_t                  cordic_tag;
  logic [15:0]           cordic_x;
  logic [15:0]           cordic_y;
  logic [3:0]            cordic_exponent;
  logic                  result_valid;
  logic [1:0]            result_mode;
  tag_t                  result_tag;
  logic [15:0]           result_angle;
  logic [11:0]           result_cos;
  logic [11:0]           result_sin;
  logic [11:0]           result_gain;

  always_comb begin
    cordic_valid = grant_rotate | grant_vector | grant_linear | grant_rewrite;
    cordic_mode = ROTATION;
    cordic_tag = rotate_tag;
    cordic_x = '0;
    cordic_y = rotate_angle;
    cordic_exponent = linear_exponent;
    if (grant_vector) begin
      cordic_mode = VECTORING;
      cordic_tag = vector_tag;
      cordic_x = vector_x;
      cordic_y = vector_y;
    end else if (grant_linear) begin
      cordic_mode = LINEAR;
      cordic_tag = linear_tag;
      cordic_x = linear_mantissa;
    end else if (grant_rewrite) begin
      cordic_tag = rewrite_tag;
      cordic_y = rewrite_angle;
    end
  end

  eq_cordic #(
    .TAG_BITS (TAG_BITS)
  ) cordic (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (cordic_valid),
    .in_mode     (cordic_mode),
    .in_tag      (cordic_tag),
    .in_x        (cordic_x),
    .in_y        (cordic_y),
    .in_exponent (cordic_exponent),
    .out_valid   (result_valid),
    .out_mode    (result_mode),
    .out_tag     (result_tag),
    .out_angle   (result_angle),
    .out_cos     (result_cos),
    .out_sin     (result_sin),
    .out_gain    (result_gain)
  );

  // GAIN
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (result_valid && result_mode == LINEAR && result_tag.entry[2:0] == 3'(c)) begin
        context_gain[c] <= result_tag.zero ? result_tag.gain : result_gain;
      end
    end
  end

  // STEP MEASUREMENT
  logic                  measure_valid;
  logic signed [32:0]    measure_product;
  logic signed [15:0]    measure;
  logic signed [15:0]    measure_est;
  logic signed [15:0]    measure_integ;
  logic [INDEX_BITS-1:0] measure_entry;
  logic                  measure_last;
  loop_settings_t        measure_settings;

  // 37449 = 2^15 + 2^12 + 2^9 + 2^6 + 2^3 + 1, summed in carry-save form with the rounding constant
  always_comb begin
    logic [35:0] angle;
    logic [35:0] sum [5];
    logic [35:0] carry [5];
    angle = 36'(signed'(result_angle));
    {sum[0], carry[0]} = compress(angle << 15, angle << 12, angle << 9);
    {sum[1], carry[1]} = compress(angle << 6, angle << 3, angle);
    {sum[2], carry[2]} = compress(sum[0], carry[0], 36'd32768);
    {sum[3], carry[3]} = compress(sum[2], carry[2], sum[1]);
    {sum[4], carry[4]} = compress(sum[3], carry[3], carry[1]);
    measure_product = 33'(fast_add36(sum[4], carry[4]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= result_valid && result_mode == VECTORING;
    end
  end

  always_ff @(posedge clk) begin
    measure <= 16'(measure_product >>> 16);
    {measure_est, measure_integ} <= context_loop[result_tag.entry[2:0]];
    measure_entry <= result_tag.entry;
    measure_last <= result_tag.final_write;
    measure_settings <= result_tag.gain[9:0];
  end

  // LOOP FILTER
  logic                  error_valid;
  logic signed [16:0]    error;
  logic signed [15:0]    error_measure;
  logic signed [15:0]    error_est;
  logic signed [15:0]    error_integ;
  logic [INDEX_BITS-1:0] error_entry;
  logic                  error_last;
  loop_settings_t        error_settings;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= measure_valid;
    end
  end

  always_ff @(posedge clk) begin
    error <= 17'(measure) - 17'(measure_est);
    error_measure <= measure;
    error_est <= measure_est;
    error_integ <= measure_integ;
    error_entry <= measure_entry;
    error_last <= measure_last;
    error_settings <= measure_settings;
  end

  logic                  update_valid;
  logic signed [15:0]    update_integ;
  logic signed [17:0]    update_partial;
  logic signed [15:0]    update_measure;
  logic signed [15:0]    update_init_angle;
  logic [INDEX_BITS-1:0] update_entry;
  logic                  update_last;
  logic                  update_first;
  logic                  update_loop_init;
  logic signed [16:0]    error_integral;
  logic signed [16:0]    error_proportional;
  logic signed [16:0]    init_angle;

  assign error_integral = error >>> error_settings.ki_shift;
  assign error_proportional = error >>> error_settings.kp_shift;
  assign init_angle = (17'sd7 - 17'(error_measure)) >>> 4;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_integ <= saturate16(19'(error_integ) + 19'(error_integral));
    update_partial <= 18'(error_est) + 18'(error_proportional);
    update_measure <= error_measure;
    update_init_angle <= 16'(init_angle);
    update_entry <= error_entry;
    update_last <= error_last;
    update_first <= error_settings.first;
    update_loop_init <= error_settings.loop_init;
  end

  logic signed [18:0] est_sum;
  logic signed [18:0] angle_sum;
  logic signed [15:0] est_new;
  logic signed [15:0] integ_new;
  logic signed [15:0] angle_new;

  // the angle (7 - est) >>> 4 is formed beside the saturating sum to save a cycle
  assign est_sum = 19'(update_partial) + 19'(update_integ);
  assign angle_sum = 19'(~update_partial) + 19'(~update_integ) + 19'sd9;

  always_comb begin
    est_new = saturate16(est_sum);
    integ_new = update_integ;
    angle_new = 16'(angle_sum >>> 4);
    if (est_sum > 19'sd32767) begin
      angle_new = -16'sd2048;
    end else if (est_sum < -19'sd32768) begin
      angle_new = 16'sd2048;
    end
    if (update_first) begin
      est_new = '0;
      integ_new = '0;
      angle_new = '0;
    end else if (update_loop_init) begin
      est_new = update_measure;
      integ_new = '0;
      angle_new = update_init_angle;
    end
  end

  assign rotate_load = update_valid;
  assign next_rotate_angle = angle_new;
  assign next_rotate_tag.gain = context_gain[update_entry[2:0]];
  assign next_rotate_tag.final_write = update_last;
  assign next_rotate_tag.zero = 1'b0;
  assign next_rotate_tag.entry = update_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_write <= 1'b0;
    end else begin
      loop_write <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    loop_entry <= update_entry;
    loop_value <= {est_new, integ_new};
  end

  // SYMBOL REWRITE
  logic                  rewrite_est_valid;
  logic signed [15:0]    rewrite_est;
  logic [3:0]            rewrite_est_symbol;
  logic [INDEX_BITS-1:0] rewrite_est_entry;
  logic [11:0]           rewrite_est_gain;
  logic                  rewrite_product_valid;
  logic signed [20:0]    rewrite_product;
  logic [INDEX_BITS-1:0] rewrite_product_entry;
  logic [11:0]           rewrite_product_gain;
  logic signed [20:0]    rewrite_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      rewrite_est_valid <= 1'b0;
      rewrite_product_valid <= 1'b0;
    end else begin
      rewrite_est_valid <= rewrite_read;
      rewrite_product_valid <= rewrite_est_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rewrite_read) begin
      rewrite_est <= read_loop[31:16];
      rewrite_est_symbol <= rewrite_symbol;
      rewrite_est_entry <= rewrite_entry;
      // the tracker's own gain of the entry, with the phasor write of the same cycle passed through
      rewrite_est_gain <= (w0_enable && w0_index == rewrite_entry) ? w0_data[35:24] : read_gain;
    end
    if (rewrite_est_valid) begin
      rewrite_product <= 21'(rewrite_est) * 21'(signed'({1'b0, rewrite_est_symbol}));
      rewrite_product_entry <= rewrite_est_entry;
      rewrite_product_gain <= rewrite_est_gain;
    end
  end

  assign rewrite_sum = (21'sd7 - rewrite_product) >>> 4;
  assign rewrite_load = rewrite_product_valid;
  assign next_rewrite_angle = 16'(rewrite_sum);
  assign next_rewrite_tag.gain = rewrite_product_gain;
  assign next_rewrite_tag.final_write = 1'b0;
  assign next_rewrite_tag.zero = 1'b0;
  assign next_rewrite_tag.entry = rewrite_product_entry;

  // REGISTER FILE WRITE
  assign w0_enable = result_valid && result_mode == ROTATION;
  assign w0_index = result_tag.entry;
  assign w0_data = {result_tag.gain, result_sin, result_cos};

  // PHASOR LATENCY
  logic [7:0] latency_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_count <= 8'd255;
      phasor_latency <= 8'd0;
      phasor_latency_valid <= 1'b0;
    end else begin
      if (dmrs_last) begin
        latency_count <= 8'd1;
      end else if (latency_count != 8'd255) begin
        latency_count <= latency_count + 8'd1;
      end
      phasor_latency_valid <= w0_enable && result_tag.final_write;
      if (w0_enable && result_tag.final_write) begin
        phasor_latency <= (latency_count == 8'd255) ? 8'd255 : latency_count + 8'd1;
      end
    end
  end

endmodule
