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

  localparam int STAGES = 7;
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

  function automatic vector_t iterate(input vector_t current, input logic [1:0] mode, input int shift);
    logic positive;
    logic linear;
    logic signed [XY_BITS-1:0] x_shift;
    logic signed [XY_BITS-1:0] y_shift;
    logic signed [Z_BITS-1:0] angle;
    vector_t next;

    linear = (mode == LINEAR);
    positive = (mode == ROTATION) ? !current.z[Z_BITS-1] : current.y[XY_BITS-1];
    x_shift = current.x >>> shift;
    y_shift = linear ? 20'sd0 : (current.y >>> shift);
    angle = step_angle(linear, shift);
    next.x = positive ? current.x - y_shift : current.x + y_shift;
    next.y = positive ? current.y + x_shift : current.y - x_shift;
    next.z = positive ? current.z - angle : current.z + angle;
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

  assign stage_valid[0] = in_valid;
  assign stage_mode[0] = in_mode;
  assign stage_tag[0] = in_tag;
  assign stage_exponent[0] = in_exponent;
  assign stage_vector[0] = start;

  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic gated_clk;
    logic valid;
    logic [1:0] mode;
    logic [TAG_BITS-1:0] tag;
    logic [3:0] exponent;
    vector_t first_step;
    vector_t second_step;
    vector_t value;

    // two iterations
    assign first_step = iterate(stage_vector[s], stage_mode[s], 2 * s);
    assign second_step = iterate(first_step, stage_mode[s], 2 * s + 1);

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
      value <= second_step;
    end

    assign stage_valid[s+1] = valid;
    assign stage_mode[s+1] = mode;
    assign stage_tag[s+1] = tag;
    assign stage_exponent[s+1] = exponent;
    assign stage_vector[s+1] = value;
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
  assign cos_round = (XY_BITS + 1)'($signed(last.x) + 20'sd32) >>> 6;
  assign sin_round = (XY_BITS + 1)'($signed(last.y) + 20'sd32) >>> 6;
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
