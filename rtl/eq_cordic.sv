// Pipelined CORDIC for vectoring, rotation and linear division.
module eq_cordic #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [1:0]          in_mode,      // 0 vectoring, 1 rotation, 2 linear
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [15:0]         in_x,         // vectoring x, linear mantissa
  input  logic [15:0]         in_y,         // vectoring y, rotation angle
  input  logic [3:0]          in_exponent,  // linear
  output logic                out_valid,
  output logic [1:0]          out_mode,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [15:0]         out_angle,
  output logic [11:0]         out_cos,
  output logic [11:0]         out_sin,
  output logic [11:0]         out_gain
);

  localparam int ITERATIONS = 14;
  localparam int SINGLE_STAGES = 4;         // the first iterations have the widest operands, one per stage
  localparam int STAGES = SINGLE_STAGES + (ITERATIONS - SINGLE_STAGES) / 2;
  localparam int XY_BITS = 20;
  localparam int Z_BITS = 18;
  localparam logic [1:0] VECTORING = 2'd0;
  localparam logic [1:0] ROTATION = 2'd1;
  localparam logic [1:0] LINEAR = 2'd2;
  localparam logic signed [XY_BITS-1:0] ROTATION_START = 20'sd79594;  // 2^17 / CORDIC gain

  typedef struct packed {
    logic signed [XY_BITS-1:0] x;
    logic signed [XY_BITS-1:0] y;
    logic signed [Z_BITS-1:0]  z;
  } vector_t;

  function automatic logic signed [Z_BITS-1:0] step_angle(input logic linear, input int i);
    logic signed [Z_BITS-1:0] arctan [14];
    arctan = '{18'sd32768, 18'sd19344, 18'sd10221, 18'sd5188, 18'sd2604, 18'sd1303, 18'sd652,
               18'sd326, 18'sd163, 18'sd81, 18'sd41, 18'sd20, 18'sd10, 18'sd5};
    return linear ? Z_BITS'(65536 >> i) : arctan[i];
  endfunction

  // sign_first x step(i) + sign_second x step(i + 1), a constant in each mode
  function automatic logic [XY_BITS-1:0] angle_steps(input logic linear, input int i, input int sign_first,
                                                     input int sign_second);
    logic signed [XY_BITS-1:0] linear_steps;
    logic signed [XY_BITS-1:0] circular_steps;
    linear_steps = XY_BITS'(sign_first * int'(step_angle(1'b1, i)) + sign_second * int'(step_angle(1'b1, i + 1)));
    circular_steps = XY_BITS'(sign_first * int'(step_angle(1'b0, i)) + sign_second * int'(step_angle(1'b0, i + 1)));
    return linear ? linear_steps : circular_steps;
  endfunction

  // parallel-prefix add with the carry-in applied after the tree, because it is the late input
  function automatic logic [XY_BITS-1:0] fast_add(input logic [XY_BITS-1:0] a, input logic [XY_BITS-1:0] b,
                                                  input logic carry_in);
    logic [XY_BITS-1:0] generate_bits;
    logic [XY_BITS-1:0] propagate_bits;
    logic [XY_BITS-1:0] group_generate;
    logic [XY_BITS-1:0] group_propagate;
    logic [XY_BITS-1:0] carry;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < XY_BITS; distance = 2 * distance) begin
      for (int j = XY_BITS - 1; j >= distance; j--) begin
        group_generate[j] = group_generate[j] | (group_propagate[j] & group_generate[j-distance]);
        group_propagate[j] = group_propagate[j] & group_propagate[j-distance];
      end
    end
    carry = {group_generate[XY_BITS-2:0] | (group_propagate[XY_BITS-2:0] & {(XY_BITS - 1){carry_in}}), carry_in};
    return propagate_bits ^ carry;
  endfunction

  // carry into bit k of a + b + carry_in
  function automatic logic carry_into(input logic [XY_BITS-1:0] a, input logic [XY_BITS-1:0] b,
                                      input logic carry_in, input int k);
    logic [XY_BITS-1:0] mask;
    logic [XY_BITS-1:0] sum;
    mask = (XY_BITS'(1) << k) - 1;
    sum = fast_add(a & mask, b & mask, carry_in);
    return sum[k];
  endfunction

  function automatic logic signed [XY_BITS-1:0] compress_sum(
      input logic signed [XY_BITS-1:0] a, input logic signed [XY_BITS-1:0] b,
      input logic signed [XY_BITS-1:0] c, input logic signed [XY_BITS-1:0] d,
      input logic e0, input logic e1, input logic e2);
    logic [XY_BITS-1:0] sum1;
    logic [XY_BITS-1:0] carry1;
    logic [XY_BITS-1:0] sum2;
    logic [XY_BITS-1:0] carry2;
    sum1 = a ^ b ^ c;
    carry1 = {(a[XY_BITS-2:0] & b[XY_BITS-2:0]) | (a[XY_BITS-2:0] & c[XY_BITS-2:0])
              | (b[XY_BITS-2:0] & c[XY_BITS-2:0]), e0};
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = {(sum1[XY_BITS-2:0] & carry1[XY_BITS-2:0]) | (sum1[XY_BITS-2:0] & d[XY_BITS-2:0])
              | (carry1[XY_BITS-2:0] & d[XY_BITS-2:0]), e1};
    return fast_add(sum2, carry2, e2);
  endfunction

  function automatic int first_iteration(input int s);
    return (s < SINGLE_STAGES) ? s : SINGLE_STAGES + 2 * (s - SINGLE_STAGES);
  endfunction

  function automatic vector_t iterate_one(input vector_t current, input logic linear, input logic positive,
                                          input int i);
    logic signed [XY_BITS-1:0] x_shift;
    logic signed [XY_BITS-1:0] y_shift;
    vector_t next;

    x_shift = current.x >>> i;
    y_shift = current.y >>> i;
    if (linear) begin
      y_shift = '0;
    end
    next.x = fast_add(current.x, positive ? ~y_shift : y_shift, positive);
    next.y = fast_add(current.y, positive ? x_shift : ~x_shift, !positive);
    next.z = Z_BITS'(fast_add(XY_BITS'(current.z),
                        positive ? angle_steps(linear, i, -1, 0) : angle_steps(linear, i, 1, 0), 1'b0));
    return next;
  endfunction

  // Two iterations with one carry-propagate add. The shifted first result is taken apart as
  // (u + v + cin) >>> k = (u >>> k) + (v >>> k) + (carry into bit k), which holds because the internal
  // values never overflow, and both directions of the second iteration are summed while its sign is found.
  function automatic vector_t iterate_pair(input vector_t current, input logic rotation, input logic linear,
                                           input logic positive, input int i);
    int k;
    logic second_positive;
    logic signed [XY_BITS-1:0] x_shift;
    logic signed [XY_BITS-1:0] y_shift;
    logic signed [XY_BITS-1:0] y_operand;    // y1 = y0 + y_operand + y_carry
    logic signed [XY_BITS-1:0] x_operand;    // x1 = x0 + x_operand + x_carry
    logic y_carry;
    logic x_carry;
    logic signed [XY_BITS-1:0] y_first;
    logic signed [XY_BITS-1:0] y0_high;
    logic signed [XY_BITS-1:0] y_operand_high;
    logic signed [XY_BITS-1:0] x0_high;
    logic signed [XY_BITS-1:0] x_operand_high;
    logic y_split_carry;
    logic x_split_carry;
    logic signed [XY_BITS-1:0] x_up;
    logic signed [XY_BITS-1:0] x_down;
    logic signed [XY_BITS-1:0] y_up;
    logic signed [XY_BITS-1:0] y_down;
    logic signed [Z_BITS-1:0] z_first;
    logic signed [Z_BITS-1:0] z_up;
    logic signed [Z_BITS-1:0] z_down;
    vector_t next;

    k = i + 1;

    // first iteration operands
    x_shift = current.x >>> i;
    y_shift = current.y >>> i;
    if (linear) begin
      y_shift = '0;
    end
    y_operand = positive ? x_shift : ~x_shift;
    y_carry = !positive;
    x_operand = positive ? ~y_shift : y_shift;
    x_carry = positive;
    z_first = Z_BITS'(fast_add(XY_BITS'(current.z),
                        positive ? angle_steps(linear, i, -1, 0) : angle_steps(linear, i, 1, 0), 1'b0));

    // second direction
    y_first = fast_add(current.y, y_operand, y_carry);
    second_positive = rotation ? !z_first[Z_BITS-1] : y_first[XY_BITS-1];

    // shifted first results in split form
    y_split_carry = !linear && carry_into(current.y, y_operand, y_carry, k);
    x_split_carry = carry_into(current.x, x_operand, x_carry, k);
    y0_high = current.y >>> k;
    y_operand_high = y_operand >>> k;
    if (linear) begin
      y0_high = '0;
      y_operand_high = '0;
    end
    x0_high = current.x >>> k;
    x_operand_high = x_operand >>> k;

    // both directions of the second iteration
    // the split carries arrive last, so they enter as the carry-in of the final add
    x_up = compress_sum(current.x, x_operand, ~y0_high, ~y_operand_high, x_carry, 1'b1, !y_split_carry);
    x_down = compress_sum(current.x, x_operand, y0_high, y_operand_high, x_carry, 1'b0, y_split_carry);
    y_up = compress_sum(current.y, y_operand, x0_high, x_operand_high, y_carry, 1'b0, x_split_carry);
    y_down = compress_sum(current.y, y_operand, ~x0_high, ~x_operand_high, y_carry, 1'b1, !x_split_carry);
    z_up = Z_BITS'(fast_add(XY_BITS'(current.z),
                        positive ? angle_steps(linear, i, -1, -1) : angle_steps(linear, i, 1, -1), 1'b0));
    z_down = Z_BITS'(fast_add(XY_BITS'(current.z),
                        positive ? angle_steps(linear, i, -1, 1) : angle_steps(linear, i, 1, 1), 1'b0));

    next.x = second_positive ? x_up : x_down;
    next.y = second_positive ? y_up : y_down;
    next.z = second_positive ? z_up : z_down;
    return next;
  endfunction

  // PRE-ROTATION
  logic rotate_flip;
  logic [15:0] rotate_angle;
  vector_t start;

  assign rotate_flip = in_y[15] ^ in_y[14];
  assign rotate_angle = {in_y[15] ^ rotate_flip, in_y[14:0]};

  always_comb begin
    start.x = {{2{in_x[15]}}, in_x, 2'b00};
    start.y = {{2{in_y[15]}}, in_y, 2'b00};
    start.z = '0;
    case (in_mode)
      ROTATION: begin
        start.x = rotate_flip ? -ROTATION_START : ROTATION_START;
        start.y = '0;
        start.z = {rotate_angle, 2'b00};
      end
      LINEAR: begin
        start.x = {1'b0, in_x, 3'b000};
        start.y = 20'sd262144;
        start.z = '0;
      end
      default: begin
        // inversion instead of negation, so no adder precedes the first iterations
        if (in_x[15]) begin
          start.x = ~start.x;
          start.y = ~start.y;
          start.z = 18'sh20000;
        end
      end
    endcase
  end

  // ITERATION STAGES
  logic                stage_valid    [STAGES+1];
  logic [1:0]          stage_mode     [STAGES+1];
  logic [TAG_BITS-1:0] stage_tag      [STAGES+1];
  logic [3:0]          stage_exponent [STAGES+1];
  vector_t             stage_vector   [STAGES+1];
  logic                stage_rotation [STAGES+1];  // mode decoded once, to keep its fanout off the adders
  logic                stage_linear   [STAGES+1];
  logic                stage_positive [STAGES+1];  // direction of the stage's first iteration

  assign stage_valid[0] = in_valid;
  assign stage_mode[0] = in_mode;
  assign stage_tag[0] = in_tag;
  assign stage_exponent[0] = in_exponent;
  assign stage_vector[0] = start;
  assign stage_rotation[0] = (in_mode == ROTATION);
  assign stage_linear[0] = (in_mode == LINEAR);
  assign stage_positive[0] = (in_mode == ROTATION) ? !start.z[Z_BITS-1] : start.y[XY_BITS-1];

  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic gated_clk;
    logic valid;
    logic [1:0] mode;
    logic [TAG_BITS-1:0] tag;
    logic [3:0] exponent;
    vector_t next_value;
    vector_t value;
    logic rotation;
    logic linear;
    logic positive;

    if (s < SINGLE_STAGES) begin : single
      assign next_value = iterate_one(stage_vector[s], stage_linear[s], stage_positive[s], first_iteration(s));
    end else begin : pair
      assign next_value = iterate_pair(stage_vector[s], stage_rotation[s], stage_linear[s], stage_positive[s],
                                        first_iteration(s));
    end

    clock_gate gate (
      .clk       (clk),
      .enable    (stage_valid[s] | rst),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_valid[s];
      end
    end

    always_ff @(posedge gated_clk) begin
      mode <= stage_mode[s];
      tag <= stage_tag[s];
      exponent <= stage_exponent[s];
      value <= next_value;
      rotation <= stage_rotation[s];
      linear <= stage_linear[s];
      positive <= stage_rotation[s] ? !next_value.z[Z_BITS-1] : next_value.y[XY_BITS-1];
    end

    assign stage_valid[s+1] = valid;
    assign stage_mode[s+1] = mode;
    assign stage_tag[s+1] = tag;
    assign stage_exponent[s+1] = exponent;
    assign stage_vector[s+1] = value;
    assign stage_rotation[s+1] = rotation;
    assign stage_linear[s+1] = linear;
    assign stage_positive[s+1] = positive;
  end

  // OUTPUT ROUNDING
  vector_t last;
  logic signed [XY_BITS:0] cos_round;
  logic signed [XY_BITS:0] sin_round;
  logic [Z_BITS-1:0] angle_round;
  logic [Z_BITS-1:0] gain_round;
  logic [Z_BITS-1:0] gain_shift;
  logic [11:0] cos_value;
  logic [11:0] sin_value;
  logic [23:0] result;
  logic output_clk;

  assign last = stage_vector[STAGES];
  assign angle_round = last.z + 18'd2;
  assign cos_round = (XY_BITS + 1)'(signed'(fast_add(last.x, 20'd32, 1'b0))) >>> 6;
  assign sin_round = (XY_BITS + 1)'(signed'(fast_add(last.y, 20'd32, 1'b0))) >>> 6;
  assign cos_value = (cos_round > 21'sd2047) ? 12'h7ff : (cos_round < -21'sd2048) ? 12'h800 : cos_round[11:0];
  assign sin_value = (sin_round > 21'sd2047) ? 12'h7ff : (sin_round < -21'sd2048) ? 12'h800 : sin_round[11:0];

  always_comb begin
    gain_round = last.z;
    if (stage_exponent[STAGES] != 4'd0) begin
      gain_round = last.z + (Z_BITS'(1) << (stage_exponent[STAGES] - 4'd1));
    end
    gain_shift = gain_round >> stage_exponent[STAGES];
  end

  always_comb begin
    case (stage_mode[STAGES])
      ROTATION: result = {sin_value, cos_value};
      LINEAR:   result = {12'd0, (gain_shift > 18'd4095) ? 12'hfff : gain_shift[11:0]};
      default:  result = {8'd0, angle_round[Z_BITS-1:2]};
    endcase
  end

  clock_gate output_gate (
    .clk       (clk),
    .enable    (stage_valid[STAGES] | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES];
    end
  end

  logic [23:0] out_result;

  always_ff @(posedge output_clk) begin
    out_mode <= stage_mode[STAGES];
    out_tag <= stage_tag[STAGES];
    out_result <= result;
  end

  assign out_angle = out_result[15:0];
  assign out_cos = out_result[11:0];
  assign out_sin = out_result[23:12];
  assign out_gain = out_result[11:0];

endmodule
