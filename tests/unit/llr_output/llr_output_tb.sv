// Unit testbench of the LLR output: order, backpressure, credit and throughput.
`timescale 1ps / 1ps

module llr_output_tb;

  localparam int CLK_PERIOD = 1000;
  localparam int DEPTH = 20;
  localparam int LATENCY_LIMIT = 20;

  // Cycles from the data_accept pulse to the demapper output. The short one gives the top level's
  // latency of 18 cycles, the long one the limit.
  localparam int PIPELINE_SHORT = 16;
  localparam int PIPELINE_LONG = 18;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // INGEST AND PIPELINE MODEL
  // re_ready is a register fed by credit_ok, as in the ingest.
  int          pipeline = PIPELINE_SHORT;
  int          offer_percent = 100;
  int          ready_percent = 100;
  logic        re_valid;
  logic        re_ready_reg;
  logic        data_accept;
  logic [31:0] accept_count;
  logic [31:0] stage_count [32];
  logic [31:0] stage_valid;
  logic        llr_ready;

  logic        in_valid;
  logic [15:0] in_tag;
  logic [47:0] in_llr0;
  logic [47:0] in_llr1;
  logic        credit_ok;
  logic        llr_valid_reg;
  logic [15:0] llr_tag;
  logic [47:0] llr_lane0_data;
  logic [47:0] llr_lane1_data;

  always @(posedge clk) begin
    if (rst) begin
      re_ready_reg <= 1'b0;
      data_accept <= 1'b0;
      stage_valid <= '0;
      accept_count <= '0;
    end else begin
      re_ready_reg <= credit_ok;
      data_accept <= re_valid & re_ready_reg;
      if (re_valid & re_ready_reg) begin
        accept_count <= accept_count + 1;
      end
      stage_valid <= {stage_valid[30:0], data_accept};
    end
    stage_count[0] <= accept_count - 1;
    for (int i = 1; i < 32; i++) begin
      stage_count[i] <= stage_count[i - 1];
    end
  end

  always @(negedge clk) begin
    re_valid <= ($urandom % 100) < offer_percent;
    llr_ready <= ($urandom % 100) < ready_percent;
  end

  assign in_valid = stage_valid[pipeline - 1];
  assign in_tag = stage_count[pipeline - 1][15:0];
  assign in_llr0 = {stage_count[pipeline - 1], 16'h0A0A};
  assign in_llr1 = {16'h5050, ~stage_count[pipeline - 1]};

  // DEVICE UNDER TEST
  eq_llr_output #(.DEPTH(DEPTH)) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_tag         (in_tag),
    .in_llr0        (in_llr0),
    .in_llr1        (in_llr1),
    .llr_ready      (llr_ready),
    .llr_valid_reg  (llr_valid_reg),
    .llr_tag        (llr_tag),
    .llr_lane0_data (llr_lane0_data),
    .llr_lane1_data (llr_lane1_data),
    .data_accept    (data_accept),
    .credit_ok      (credit_ok)
  );

  // CHECKS
  int          errors = 0;
  logic [31:0] expected;
  int          transfers;
  int          largest_fill;
  logic        held_valid;
  logic [15:0] held_tag;
  logic [47:0] held_lane0;
  int          input_cycle [4096];
  int          accept_cycle [4096];
  int          accept_stalls [4096];
  int          stalls = 0;
  int          cycle = 0;
  int          largest_delay;
  int          largest_latency;
  int          latency;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      expected <= '0;
      held_valid <= 1'b0;
    end else begin
      if (re_valid && re_ready_reg) begin
        accept_cycle[accept_count[11:0]] = cycle;
        accept_stalls[accept_count[11:0]] = stalls;
      end
      if (llr_valid_reg && !llr_ready) begin
        stalls = stalls + 1;
      end
      if (in_valid) begin
        input_cycle[stage_count[pipeline - 1][11:0]] = cycle;
      end
      if (int'(dut.fill) > largest_fill) begin
        largest_fill = int'(dut.fill);
      end
      if (int'(dut.fill) > DEPTH || int'(dut.pending) > DEPTH) begin
        $display("ERROR: cycle %0d: FIFO fill %0d, pending %0d over the depth", cycle, dut.fill, dut.pending);
        errors++;
      end
      if (held_valid && (!llr_valid_reg || llr_tag != held_tag || llr_lane0_data != held_lane0)) begin
        $display("ERROR: cycle %0d: output changed while stalled", cycle);
        errors++;
      end
      held_valid <= llr_valid_reg & ~llr_ready;
      held_tag <= llr_tag;
      held_lane0 <= llr_lane0_data;
      if (llr_valid_reg && llr_ready) begin
        if (llr_tag != expected[15:0] || llr_lane0_data != {expected, 16'h0A0A}
            || llr_lane1_data != {16'h5050, ~expected}) begin
          $display("ERROR: cycle %0d: got pair %0d, expected %0d", cycle, llr_lane0_data[47:16], expected);
          errors++;
        end
        if (cycle - input_cycle[expected[11:0]] > largest_delay) begin
          largest_delay = cycle - input_cycle[expected[11:0]];
        end
        latency = cycle - accept_cycle[expected[11:0]] - (stalls - accept_stalls[expected[11:0]]);
        if (latency > largest_latency) begin
          largest_latency = latency;
        end
        if (latency > LATENCY_LIMIT && pipeline + 2 <= LATENCY_LIMIT) begin
          $display("ERROR: cycle %0d: pair %0d latency %0d without stalls", cycle, expected, latency);
          errors++;
        end
        expected <= expected + 1;
        transfers++;
      end
    end
  end

  // Stops the input, lets the pipeline and FIFO drain and checks that nothing is missing.
  task automatic drain(input string what);
    offer_percent = 0;
    ready_percent = 100;
    repeat (3 * DEPTH + 40) @(posedge clk);
    if (expected != accept_count) begin
      $display("ERROR: %s: %0d pairs accepted, %0d delivered", what, accept_count, expected);
      errors++;
    end
  endtask

  // The model pipeline changes length only while it is empty.
  task automatic run(input int cycles, input int offer, input int ready, input int length);
    if (length != pipeline) begin
      drain("pipeline change");
      pipeline = length;
    end
    offer_percent = offer;
    ready_percent = ready;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    largest_fill = 0;
    largest_delay = 0;
    reset_for(8);

    // One pair per cycle forever with llr_ready high
    run(100, 100, 100, PIPELINE_SHORT);
    transfers = 0;
    run(4000, 100, 100, PIPELINE_SHORT);
    if (transfers != 4000) begin
      $display("ERROR: %0d transfers in 4000 cycles with llr_ready high", transfers);
      errors++;
    end
    $display("sustained: %0d transfers in 4000 cycles, latency %0d, input to transfer %0d cycles",
             transfers, largest_latency, largest_delay);
    drain("sustained");
    reset_for(8);

    // Random backpressure and gaps
    largest_fill = 0;
    run(3000, 90, 50, PIPELINE_SHORT);
    run(3000, 100, 20, PIPELINE_LONG);
    run(3000, 60, 70, PIPELINE_LONG);
    drain("random backpressure");
    $display("random backpressure: largest fill %0d", largest_fill);

    // Long stall fills the FIFO to its credit limit
    largest_fill = 0;
    run(200, 100, 0, PIPELINE_LONG);
    if (llr_valid_reg !== 1'b1 || credit_ok !== 1'b0) begin
      $display("ERROR: long stall: llr_valid_reg %b credit_ok %b", llr_valid_reg, credit_ok);
      errors++;
    end
    run(500, 100, 100, PIPELINE_LONG);
    drain("long stall");
    $display("long stall: largest fill %0d", largest_fill);

    // Compute reset in mid-traffic empties everything
    run(300, 100, 30, PIPELINE_SHORT);
    reset_for(8);
    @(posedge clk);
    #1;
    if (llr_valid_reg !== 1'b0 || dut.fill != 0 || dut.pending != 0) begin
      $display("ERROR: state after compute reset");
      errors++;
    end
    run(2000, 100, 60, PIPELINE_SHORT);
    drain("after reset");

    $display("largest latency without stalls %0d cycles", largest_latency);
    if (errors == 0) begin
      $display("PASS llr_output");
    end else begin
      $display("FAIL llr_output: %0d errors", errors);
    end
    $finish;
  end

endmodule
