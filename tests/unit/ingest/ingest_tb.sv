// Stream-driven testbench of the ingest with a Gold jump stand-in.
module ingest_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic        re_valid;
  logic [15:0] re_tag;
  logic [47:0] re_lane0_data;
  logic [47:0] re_lane1_data;
  logic        re_ready_reg;
  logic        desc_valid;
  logic [67:0] desc_data;
  logic        desc_ready_reg;
  logic        credit_ok;
  logic        jump_start;
  logic [30:0] jump_c_init;
  logic [8:0]  jump_k0;
  logic        jump_done;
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
  logic [$clog2(2 * `SUBBANDS)-1:0] data_entry;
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

  eq_ingest #(.SUBBANDS(`SUBBANDS)) dut (.*, .scan_en(1'b0));
  eq_resync resync (.*);

  logic re_ready;
  logic desc_ready;

  assign re_ready = re_ready_reg & ~rst;
  assign desc_ready = desc_ready_reg & ~rst;

  // GOLD JUMP STAND-IN
  int   jump_count;
  logic jump_busy;
  int   jump_faults = 0;

  always @(posedge clk) begin
    if (rst) begin
      jump_busy <= 1'b0;
      jump_done <= 1'b0;
    end else if (jump_start) begin
      // From release 1.3 a dropped head leaves its jump done, so a jump then is logged for the harness to judge.
      if (jump_busy) begin
        jump_faults++;
      end else if (jump_done && !slot_dmrs_start) begin
        $fwrite(log_file, "J %0d\n", cycle);
      end
      jump_busy <= 1'b1;
      jump_count <= `JUMP_CYCLES;
      jump_done <= 1'b0;
    end else if (jump_busy) begin
      if (jump_count == 1) begin
        jump_busy <= 1'b0;
        jump_done <= 1'b1;
      end
      jump_count <= jump_count - 1;
    end else if (slot_dmrs_start) begin
      jump_done <= 1'b0;
    end
  end

  // TRANSFER LOG
  int   log_file;
  int   cycle = 0;
  logic re_taken;
  logic desc_taken;

  always @(posedge clk) begin
    cycle++;
    re_taken = re_valid & re_ready;
    desc_taken = desc_valid & desc_ready;
    if (re_taken) begin
      $fwrite(log_file, "R %0d %h %h %h %0d\n", cycle, re_tag, re_lane0_data, re_lane1_data,
              jump_done & ~slot_dmrs_start);
    end
    if (desc_taken) begin
      $fwrite(log_file, "D %0d %h\n", cycle, desc_data);
    end
    if (re_valid && !re_ready && !rst) begin
      $fwrite(log_file, "V %0d\n", cycle);
    end
    if (rst) begin
      $fwrite(log_file, "Z %0d\n", cycle);
    end
    if (slot_dmrs_start && !rst) begin
      $fwrite(log_file, "G %0d %0d\n", cycle, jump_done);
    end
  end

  // STREAMS
  int   re_file;
  int   desc_file;
  int   control_file;
  int   re_wait;
  int   desc_wait;
  int   desc_after;                    // RE items to be taken first
  int   re_count = 0;
  logic re_have;
  logic desc_have;
  int   fields;
  logic credit_bit;
  logic reset_bit;
  logic [15:0] next_tag;
  logic [47:0] next_lane0;
  logic [47:0] next_lane1;
  logic [67:0] next_desc;

  task automatic load_re();
    fields = $fscanf(re_file, "%d %h %h %h\n", re_wait, next_tag, next_lane0, next_lane1);
    re_have = fields == 4;
  endtask

  task automatic load_desc();
    fields = $fscanf(desc_file, "%d %d %h\n", desc_wait, desc_after, next_desc);
    desc_have = fields == 3;
  endtask

  initial begin
    re_file = $fopen({`BUILD_DIR, "/ingest_re.txt"}, "r");
    desc_file = $fopen({`BUILD_DIR, "/ingest_desc.txt"}, "r");
    control_file = $fopen({`BUILD_DIR, "/ingest_control.txt"}, "r");
    log_file = $fopen({`BUILD_DIR, "/ingest_log.txt"}, "w");
    {re_valid, desc_valid, credit_ok} = '0;
    {re_tag, re_lane0_data, re_lane1_data, desc_data} = '0;
    load_re();
    load_desc();
    while (!$feof(control_file)) begin
      @(posedge clk);
      #1;
      if (dmrs_valid || data_valid || slot_dmrs_start || slot_config_take || slot_data_start || tag_error || late_descriptor ||
          jump_start) begin
        $fwrite(log_file, "O %0d %0d %0d %h %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h %h %0d %h %0d %0d %0d %0d %0d %0d %0d %0d %h %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                cycle, dmrs_valid, dmrs_pair, dmrs_data, dmrs_last, slot_dmrs_start, dmrs_source, dmrs_slot, dmrs_k0,
                dmrs_start_symbol, dmrs_nsym, data_valid, data_symbol, data_pair, data_lane0, data_lane1, data_entry,
                data_tag, data_accept, slot_data_start, ctx_source, ctx_rv, ctx_new_block, ctx_modulation,
                ctx_llr_scale, jump_start, jump_c_init, jump_k0, tag_error, late_descriptor, dmrs_valid, dmrs_last,
                data_valid, data_accept, slot_dmrs_start, slot_config_take);
      end
      fields = $fscanf(control_file, "%d %d\n", credit_bit, reset_bit);
      credit_ok = credit_bit;
      rst = reset_bit;
      if (re_taken) begin
        re_count++;
        load_re();
      end
      if (desc_taken) begin
        load_desc();
      end
      if (re_have && re_wait == 0) begin
        re_valid = 1'b1;
        re_tag = next_tag;
        re_lane0_data = next_lane0;
        re_lane1_data = next_lane1;
      end else begin
        re_valid = 1'b0;
        if (re_have) begin
          re_wait--;
        end
      end
      if (desc_have && re_count < desc_after) begin
        desc_valid = 1'b0;
      end else if (desc_have && desc_wait == 0) begin
        desc_valid = 1'b1;
        desc_data = next_desc;
      end else begin
        desc_valid = 1'b0;
        if (desc_have) begin
          desc_wait--;
        end
      end
    end
    $fwrite(log_file, "F %0d\n", jump_faults);
    $fclose(log_file);
    $finish;
  end

endmodule
