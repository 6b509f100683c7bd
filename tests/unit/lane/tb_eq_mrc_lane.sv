// Testbench of eq_mrc_lane replaying model vectors cycle by cycle.
module tb_eq_mrc_lane;

  localparam int ROW_BITS = 168;
  localparam int MAX_ROWS = 16384;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic        in_valid;
  logic [15:0] in_tag;
  logic [47:0] in_y;
  logic [35:0] in_entry;
  logic [63:0] in_est;
  logic        lead_valid;
  logic [15:0] lead_tag;
  logic        out_valid;
  logic [15:0] out_tag;
  logic [17:0] out_num_i;
  logic [17:0] out_num_q;
  logic [15:0] out_weight;

  eq_mrc_lane dut (
    .clk, .rst, .scan_en(1'b0),
    .in_valid, .in_tag, .in_y, .in_entry, .in_est,
    .lead_valid, .lead_tag,
    .out_valid, .out_tag, .out_num_i, .out_num_q, .out_weight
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
    {in_valid, in_tag, in_y, in_entry, in_est} = '0;

    // RESET
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // REPLAY
    for (int cycle = 0; cycle < rows_count; cycle++) begin
      {in_valid, in_tag, in_y, in_entry, in_est} = rows[cycle][164:0];
      @(posedge clk);
      #1;
      if (lead_valid) $fdisplay(results, "lead %0d %h", cycle, lead_tag);
      if (out_valid) $fdisplay(results, "out %0d %h %h %h %h", cycle, out_tag, out_num_i, out_num_q, out_weight);
    end
    $fclose(results);
    $finish;
  end

endmodule
