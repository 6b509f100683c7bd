// Testbench of the estimator's first-symbol bypass registers around a write and after a reset.
module bypass_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic        jump_start = 1'b0;
  logic [30:0] jump_c_init = '0;
  logic [8:0]  jump_k0 = '0;
  logic        jump_done;
  logic        slot_dmrs_start = 1'b0;
  logic        slot_parity = 1'b0;
  logic        dmrs_source = 1'b0;
  logic        dmrs_valid = 1'b0;
  logic [6:0]  dmrs_pair = '0;
  logic [47:0] dmrs_data = '0;
  logic        dmrs_last = 1'b0;
  logic        read_valid = 1'b0;
  logic [6:0]  read_pair = '0;
  logic        read_first_symbol = 1'b0;
  logic [63:0] est_lane0;
  logic [63:0] est_lane1;
  logic        sb_valid;
  logic [4:0]  sb_index;
  logic [16:0] sb_sum0_i;
  logic [16:0] sb_sum0_q;
  logic [16:0] sb_sum1_i;
  logic [16:0] sb_sum1_q;
  logic [15:0] sb_noise;
  logic        sb_last;
  logic        sb_source;
  logic        sb_slot;

  eq_channel_estimator dut (.*, .scan_en(1'b0));

  // STIMULUS
  // Pair a of a DMRS symbol without gaps is written at the ninth edge after the one that takes it.
  localparam int WRITE_EDGES = 9;
  localparam int BYPASS = 9;

  int           errors = 0;
  logic [127:0] early_words [BYPASS];

  task automatic jump();
    jump_start = 1'b1;
    jump_c_init = 31'h3A61_2C05;
    jump_k0 = 9'd20;
    @(posedge clk);
    #1 jump_start = 1'b0;
    wait (jump_done);
    @(posedge clk);
    #1;
  endtask

  // The pair of iteration p is taken at edge p. With a read offset, pair a of the first symbol is read
  // at edge a + offset, and each result is seen one edge after its read.
  task automatic dmrs_symbol(input logic [11:0] base, input int offset);
    for (int p = 0; p < 96 + 2; p++) begin
      dmrs_valid = p < 96;
      slot_dmrs_start = p == 0;
      dmrs_last = p == 95;
      dmrs_pair = 7'(p);
      dmrs_data = {base + 12'(3 * p), base - 12'(5 * p), 12'd600 - base, base ^ 12'(p)};
      read_valid = offset > 0 && p >= offset && p < offset + BYPASS;
      read_pair = 7'(p - offset);
      read_first_symbol = read_valid;
      @(posedge clk);
      #1;
      if (offset > 0 && p > offset && p <= offset + BYPASS) begin
        early_words[p - offset - 1] = {est_lane1, est_lane0};
      end
    end
    {dmrs_valid, slot_dmrs_start, dmrs_last, read_valid, read_first_symbol} = '0;
    repeat (20) @(posedge clk);
    #1;
  endtask

  task automatic read_first(input int pair, output logic [127:0] word);
    read_valid = 1'b1;
    read_first_symbol = 1'b1;
    read_pair = 7'(pair);
    @(posedge clk);
    #1;
    {read_valid, read_first_symbol} = '0;
    @(posedge clk);
    #1 word = {est_lane1, est_lane0};
  endtask

  logic [127:0] words [3][BYPASS];
  logic [127:0] word;

  initial begin
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // a read in the write cycle gets the previous symbol's word, since the register takes its word
    // at the write edge
    jump();
    dmrs_symbol(12'd410, 0);
    for (int pair = 0; pair < BYPASS; pair++) begin
      read_first(pair, words[0][pair]);
    end
    jump();
    dmrs_symbol(12'd1730, WRITE_EDGES - 1);
    for (int pair = 0; pair < BYPASS; pair++) begin
      read_first(pair, words[1][pair]);
      if (early_words[pair] !== words[0][pair]) begin
        $display("pair %0d read in its write cycle: %h, previous word %h", pair, early_words[pair], words[0][pair]);
        errors++;
      end
    end

    // a read one edge later gets the new word
    jump();
    dmrs_symbol(12'd3370, WRITE_EDGES);
    for (int pair = 0; pair < BYPASS; pair++) begin
      read_first(pair, words[2][pair]);
      if (early_words[pair] !== words[2][pair]) begin
        $display("pair %0d read after its write edge: %h, new word %h", pair, early_words[pair], words[2][pair]);
        errors++;
      end
      if (words[1][pair] === words[0][pair] || words[2][pair] === words[1][pair] || $isunknown(words[2][pair])) begin
        $display("pair %0d: symbols give the same word or an unknown one", pair);
        errors++;
      end
    end

    // a reset with the DMRS input at zero sweeps the pipeline, so the registers hold zero words
    rst = 1'b1;
    dmrs_data = '0;
    repeat (16) @(posedge clk);
    #1 rst = 1'b0;
    for (int pair = 0; pair < BYPASS; pair++) begin
      read_first(pair, word);
      if (word !== '0) begin
        $display("pair %0d after reset: %h", pair, word);
        errors++;
      end
    end

    $display("estimator bypass: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
