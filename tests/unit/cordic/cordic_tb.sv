// Testbench of eq_cordic against vectors from the model.
module cordic_tb;

  localparam int COUNT = 60000;
  localparam int LATENCY = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic [1:0] in_mode = '0;
  logic [15:0] in_tag = '0;
  logic [15:0] in_x = '0;
  logic [15:0] in_y = '0;
  logic [3:0] in_exponent = '0;
  logic out_valid;
  logic [1:0] out_mode;
  logic [15:0] out_tag;
  logic [15:0] out_angle;
  logic [11:0] out_cos;
  logic [11:0] out_sin;
  logic [11:0] out_gain;

  logic [63:0] vectors [COUNT];
  int issue_cycle [COUNT];
  int cycle = 0;
  int issued = 0;
  int checked = 0;
  int errors = 0;

  eq_cordic #(.TAG_BITS(16)) dut (
    .clk, .rst, .scan_en(1'b0),
    .in_valid, .in_mode, .in_tag, .in_x, .in_y, .in_exponent,
    .out_valid, .out_mode, .out_tag, .out_angle, .out_cos, .out_sin, .out_gain
  );

  always #5 clk = ~clk;

  logic done = 1'b0;

  initial begin
    $readmemh({`VECTOR_DIR, "/cordic_vectors.hex"}, vectors);
    repeat (3) @(posedge clk);
    rst = 1'b0;
    wait (done);
    repeat (LATENCY + 4) @(posedge clk);
    if (checked != COUNT) begin
      errors++;
    end
    $display("cordic: %0d operations, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  always @(posedge clk) begin
    in_valid <= 1'b0;
    if (!rst && issued < COUNT && ($urandom % 8) != 0) begin
      in_valid <= 1'b1;
      {in_mode, in_x, in_y, in_exponent} <= vectors[issued][61:24];
      in_tag <= 16'(issued);
      issue_cycle[issued] <= cycle + 1;
      issued <= issued + 1;
    end
    if (issued == COUNT) begin
      done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      logic [23:0] expected;
      logic [23:0] seen;
      expected = vectors[checked][23:0];
      case (out_mode)
        2'd1: seen = {out_sin, out_cos};
        2'd2: seen = {12'd0, out_gain};
        default: seen = {8'd0, out_angle};
      endcase
      if (out_tag != 16'(checked) || seen != expected || cycle - issue_cycle[checked] != LATENCY) begin
        if (errors < 10) begin
          $display("mismatch op %0d tag %0d mode %0d: %h expected %h, latency %0d",
                   checked, out_tag, out_mode, seen, expected, cycle - issue_cycle[checked]);
        end
        errors++;
      end
      checked++;
    end
  end

endmodule
