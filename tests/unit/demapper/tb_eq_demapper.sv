// Testbench of eq_demapper replaying model vectors cycle by cycle.
module tb_eq_demapper;

  localparam int ROW_BITS = 92;
  localparam int MAX_ROWS = 32768;

  logic clk = 1'b0;
  logic rst;
  logic [1:0]  modulation;
  logic [5:0]  llr_scale;
  logic        in_valid;
  logic [15:0] in_tag;
  logic [21:0] in_num_i;
  logic [21:0] in_num_q;
  logic [19:0] in_weight;
  logic        out_valid;
  logic [15:0] out_tag;
  logic [47:0] out_llr;

  eq_demapper dut (
    .clk, .rst, .scan_en(1'b0), .modulation, .llr_scale,
    .in_valid, .in_tag, .in_num_i, .in_num_q, .in_weight,
    .out_valid, .out_tag, .out_llr
  );

  always #5 clk = ~clk;

  logic [ROW_BITS-1:0] rows [MAX_ROWS];
  int rows_count;
  int results;
  string vector_path;
  string result_path;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "no vectors");
    if (!$value$plusargs("results=%s", result_path)) $fatal(1, "no results");
    if (!$value$plusargs("rows=%d", rows_count)) $fatal(1, "no row count");
    $readmemh(vector_path, rows);
    results = $fopen(result_path, "w");

    // REPLAY
    for (int cycle = 0; cycle < rows_count; cycle++) begin
      {rst, modulation, llr_scale, in_valid, in_tag, in_num_i, in_num_q, in_weight} = rows[cycle][89:0];
      @(posedge clk);
      #1;
      if (out_valid) $fdisplay(results, "out %0d %h %h", cycle, out_tag, out_llr);
    end
    $fclose(results);
    $finish;
  end

endmodule
