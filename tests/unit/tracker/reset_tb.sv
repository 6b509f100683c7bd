// Testbench of the tracker across a one-edge compute reset in mid subband stream.
module reset_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic               sb_valid = 1'b0;
  logic [4:0]         sb_index = '0;
  logic signed [16:0] sb_sum0_i = '0;
  logic signed [16:0] sb_sum0_q = '0;
  logic signed [16:0] sb_sum1_i = '0;
  logic signed [16:0] sb_sum1_q = '0;
  logic [15:0]        sb_noise = '0;
  logic               sb_last = 1'b0;
  logic               slot_dmrs_start = 1'b0;
  logic               dmrs_source = 1'b0;
  logic [7:0]         dmrs_slot = '0;
  logic [8:0]         dmrs_k0 = '0;
  logic [3:0]         dmrs_start_symbol = '0;
  logic [3:0]         dmrs_nsym = '0;
  logic               dmrs_last = 1'b0;
  logic               w0_enable;
  logic [3:0]         w0_index;
  logic [35:0]        w0_data;
  logic [7:0]         phasor_latency;
  logic               phasor_latency_valid;

  eq_tracker tracker (
    .clk, .rst, .scan_en(1'b0),
    .sb_valid, .sb_index, .sb_sum0_i, .sb_sum0_q, .sb_sum1_i, .sb_sum1_q, .sb_noise, .sb_last,
    .sb_source(dmrs_source), .sb_slot(1'b0), .slot_dmrs_start, .slot_parity(1'b0), .dmrs_source, .dmrs_slot, .dmrs_k0, .dmrs_start_symbol, .dmrs_nsym, .dmrs_last,
    .data_valid(1'b0), .data_symbol(4'd0), .data_pair(7'd0),
    .kp_shift(4'd1), .ki_shift(4'd4), .nf_shift(4'd2), .init_gain(12'h100),
    .slot_config_take(slot_dmrs_start), .w0_enable, .w0_index, .w0_data, .phasor_latency, .phasor_latency_valid
  );

  // PHASOR WRITES
  int writes = 0;
  int reports = 0;

  always @(posedge clk) begin
    if (w0_enable) begin
      writes++;
    end
    if (phasor_latency_valid) begin
      reports++;
    end
  end

  // DMRS SYMBOL
  // The subband sums follow the symbol's pairs at one subband per 12 cycles.
  task automatic dmrs_symbol(input logic [7:0] slot, input int subbands);
    @(posedge clk);
    #1;
    slot_dmrs_start = 1'b1;
    dmrs_slot = slot;
    dmrs_nsym = 4'd12;
    @(posedge clk);
    #1 slot_dmrs_start = 1'b0;
    repeat (95) @(posedge clk);
    #1 dmrs_last = 1'b1;
    @(posedge clk);
    #1 dmrs_last = 1'b0;
    for (int b = 0; b < subbands; b++) begin
      repeat (11) @(posedge clk);
      #1;
      sb_valid = 1'b1;
      sb_index = 5'(b);
      sb_sum0_i = 17'sd3000 + 17'(100 * b);
      sb_sum0_q = -17'sd1200;
      sb_sum1_i = 17'sd2000;
      sb_sum1_q = 17'sd500 - 17'(50 * b);
      sb_noise = 16'd100;
      sb_last = b == 7;
      @(posedge clk);
      #1 sb_valid = 1'b0;
    end
  endtask

  int errors = 0;

  initial begin
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // a whole first slot, which writes a phasor for each subband
    dmrs_symbol(8'd4, 8);
    repeat (80) @(posedge clk);
    if (writes == 0 || reports != 1) begin
      $display("first slot: %0d phasor writes, %0d latency reports", writes, reports);
      errors++;
    end

    // The next slot of the source is cut by a reset of one edge while subband 3 is presented. In the
    // design the estimator clears sb_valid at that edge, so the tracker must drop the subband itself.
    dmrs_symbol(8'd6, 3);
    repeat (11) @(posedge clk);
    #1;
    sb_valid = 1'b1;
    sb_index = 5'd3;
    rst = 1'b1;
    @(posedge clk);
    #1;
    sb_valid = 1'b0;
    rst = 1'b0;
    writes = 0;
    reports = 0;
    repeat (200) @(posedge clk);
    if (writes != 0 || reports != 0) begin
      $display("after reset: %0d phasor writes, %0d latency reports", writes, reports);
      errors++;
    end

    $display("tracker reset: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
