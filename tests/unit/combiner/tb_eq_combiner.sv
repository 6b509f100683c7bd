// Testbench of eq_combiner replaying model vectors cycle by cycle.
module tb_eq_combiner;

  localparam int ROW_BITS = 144;
  localparam int MAX_ROWS = 65536;

  logic clk = 1'b0;
  logic rst;
  logic        slot_data_start;
  logic        ctx_new_block;
  logic [1:0]  ctx_rv;
  logic        tag_error;
  logic        lead_valid;
  logic [15:0] lead_tag;
  logic        in_valid;
  logic [15:0] in_tag;
  logic [51:0] in_lane0;
  logic [51:0] in_lane1;
  logic        out_valid;
  logic [15:0] out_tag;
  logic [21:0] out_num_i [2];
  logic [21:0] out_num_q [2];
  logic [19:0] out_weight [2];
  logic        bypass_slot;

  eq_combiner dut (
    .clk, .rst, .scan_en(1'b0),
    .slot_data_start, .ctx_new_block, .ctx_rv, .tag_error,
    .lead_valid, .lead_tag, .in_valid, .in_tag,
    .in_lane0_num_i(in_lane0[17:0]), .in_lane0_num_q(in_lane0[35:18]), .in_lane0_weight(in_lane0[51:36]),
    .in_lane1_num_i(in_lane1[17:0]), .in_lane1_num_q(in_lane1[35:18]), .in_lane1_weight(in_lane1[51:36]),
    .out_valid, .out_tag,
    .out_lane0_num_i(out_num_i[0]), .out_lane0_num_q(out_num_q[0]), .out_lane0_weight(out_weight[0]),
    .out_lane1_num_i(out_num_i[1]), .out_lane1_num_q(out_num_q[1]), .out_lane1_weight(out_weight[1]),
    .bypass_slot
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
      {rst, slot_data_start, ctx_new_block, ctx_rv, tag_error, lead_valid, lead_tag, in_valid, in_tag,
       in_lane0, in_lane1} = rows[cycle];
      @(posedge clk);
      #1;
      if (bypass_slot) $fdisplay(results, "bypass %0d", cycle);
      if (out_valid) begin
        $fdisplay(results, "out %0d %h %h %h %h %h %h %h", cycle, out_tag, out_num_i[0], out_num_q[0],
                  out_weight[0], out_num_i[1], out_num_q[1], out_weight[1]);
      end
    end
    $fclose(results);
    $finish;
  end

endmodule
