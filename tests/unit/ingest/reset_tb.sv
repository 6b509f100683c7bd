// Testbench of the ingest across a compute reset in mid slot.
module reset_tb;

  import eq_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic        re_valid = 1'b0;
  logic [15:0] re_tag = '0;
  logic [47:0] re_lane0_data = '0;
  logic [47:0] re_lane1_data = '0;
  logic        re_ready_reg;
  logic        desc_valid = 1'b0;
  logic [67:0] desc_data = '0;
  logic        desc_ready_reg;
  logic        credit_ok = 1'b0;
  logic        jump_start;
  logic [30:0] jump_c_init;
  logic [8:0]  jump_k0;
  logic        jump_done = 1'b0;
  logic        dmrs_valid;
  logic [6:0]  dmrs_pair;
  logic [47:0] dmrs_data;
  logic        dmrs_last;
  logic        slot_dmrs_start;
  logic        slot_parity;
  logic        slot_config_take;
  logic        dmrs_source;
  logic [7:0]  dmrs_slot;
  logic [8:0]  dmrs_k0;
  logic [3:0]  dmrs_start_symbol;
  logic [3:0]  dmrs_nsym;
  logic        data_valid;
  logic [3:0]  data_symbol;
  logic [6:0]  data_pair;
  logic [47:0] data_lane0;
  logic [47:0] data_lane1;
  logic [3:0]  data_entry;
  logic [15:0] data_tag;
  logic        data_accept;
  logic        slot_data_start;
  logic        ctx_source;
  logic [1:0]  ctx_rv;
  logic        ctx_new_block;
  logic [1:0]  ctx_modulation;
  logic [5:0]  ctx_llr_scale;
  logic        tag_error;
  logic        late_descriptor;

  // RESYNCHRONIZATION
  logic        re_transfer;
  logic        started;
  logic        head_valid;
  logic        second_valid;
  logic        second_issued;
  logic [3:0]  head_slot_low;
  logic [3:0]  second_slot_low;
  logic        pop;
  logic        early_start;
  logic        tag_error_now;
  logic        late_now;
  logic        done_now;
  logic [6:0]  pair;
  logic        queue_pop;
  logic        hold_start;
  logic        error_event;
  logic        late_event;
  logic        done_masked;
  logic [6:0]  port_pair;

  eq_ingest dut (.*, .scan_en(1'b0));
  eq_resync resync (.*);

  // DESCRIPTORS
  function automatic logic [67:0] descriptor(input logic [30:0] c_init, input logic [8:0] k0, input logic [7:0] slot,
                                              input logic source, input logic [3:0] nsym, input logic [3:0] start);
    logic [67:0] word;
    word = '0;
    word[D_CINIT_LSB +: 31] = c_init;
    word[D_K0_LSB +: 9] = k0;
    word[D_SLOT_LSB +: 8] = slot;
    word[D_SOURCE] = source;
    word[D_RV_LSB +: 2] = 2'd3;
    word[D_NSYM_LSB +: 4] = nsym;
    word[D_START_LSB +: 4] = start;
    word[D_SCALE_LSB +: 6] = 6'd45;
    return word;
  endfunction

  localparam logic [67:0] FIRST = descriptor(31'h5A5A_1234, 9'd259, 8'd37, 1'b1, 4'd12, 4'd2);
  localparam logic [67:0] SECOND = descriptor(31'h2D71_0F0F, 9'd171, 8'd39, 1'b1, 4'd3, 4'd9);
  localparam logic [67:0] THIRD = descriptor(31'h0000_0C0D, 9'd20, 8'd41, 1'b0, 4'd1, 4'd0);

  int errors = 0;

  task automatic push(input logic [67:0] word);
    desc_valid = 1'b1;
    desc_data = word;
    do @(posedge clk); while (!desc_ready_reg);
    #1;
    desc_valid = 1'b0;
  endtask

  task automatic wait_jump(input logic [67:0] word);
    int timeout;
    timeout = 0;
    while (!jump_start && timeout < 40) begin
      @(posedge clk);
      #1;
      timeout++;
    end
    if (!jump_start || jump_c_init != word[D_CINIT_LSB +: 31] || jump_k0 != word[D_K0_LSB +: 9]) begin
      $display("jump request missing or wrong: %0d %h %0d", jump_start, jump_c_init, jump_k0);
      errors++;
    end
  endtask

  // OUTPUTS AFTER RESET
  // Every gated register loads while rst is high, so two reset edges with the inputs at zero clear the
  // jump request, slot and port fields. The slot context has no gate and is not checked.
  task automatic check_cleared(input int cycle);
    if ({jump_start, jump_c_init, jump_k0, dmrs_valid, dmrs_pair, dmrs_data, dmrs_last, slot_dmrs_start, slot_config_take,
         dmrs_source, dmrs_slot, dmrs_k0, dmrs_start_symbol, dmrs_nsym, data_valid, data_symbol, data_pair, data_lane0, data_lane1,
         data_entry, data_tag, data_accept, slot_data_start, tag_error, late_descriptor} !== '0) begin
      if (errors < 8) begin
        $display("cycle %0d after reset: jump %h/%0d, slot %0d/%0d/%0d, port %h %h tag %h", cycle, jump_c_init, jump_k0,
                 dmrs_source, dmrs_slot, dmrs_k0, data_lane0, data_lane1, data_tag);
      end
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // slot in progress, with the next descriptor queued and its jump issued
    push(FIRST);
    push(SECOND);
    wait_jump(FIRST);
    repeat (20) @(posedge clk);
    #1 jump_done = 1'b1;
    credit_ok = 1'b1;
    for (int pair = 0; pair < 30; pair++) begin
      re_valid = 1'b1;
      re_tag = {FIRST[D_SLOT_LSB +: 4], 1'b1, 4'd0, 7'(pair)};
      re_lane0_data = {8'(pair), 40'hC3_5A96_A5F0};
      re_lane1_data = {8'(pair), 40'h3C_A569_5A0F};
      do @(posedge clk); while (!re_ready_reg);
      #1;
      if (pair == 0) begin
        jump_done = 1'b0;
      end
    end
    if (jump_c_init != SECOND[D_CINIT_LSB +: 31] || dmrs_slot != FIRST[D_SLOT_LSB +: 8]) begin
      $display("slot or next jump missing before the reset");
      errors++;
    end

    // reset with the inputs at zero
    rst = 1'b1;
    {re_valid, credit_ok, jump_done} = '0;
    {re_tag, re_lane0_data, re_lane1_data, desc_data} = '0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      check_cleared(cycle);
      @(posedge clk);
      #1;
    end

    // the queue starts again from its first entry
    push(THIRD);
    wait_jump(THIRD);

    $display("ingest reset: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
