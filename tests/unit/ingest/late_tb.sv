// Late descriptor count of the ingest, with idle re_valid pulses between slots.
module late_tb;
  import eq_pkg::*;

  localparam int JUMP_CYCLES = 150;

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
  logic        credit_ok = 1'b1;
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

  // The port gates both readies with the raw reset.
  logic re_ready;
  logic desc_ready;

  assign re_ready = re_ready_reg & ~rst;
  assign desc_ready = desc_ready_reg & ~rst;

  // GOLD JUMP STAND-IN
  int   jump_count = 0;
  logic jump_busy;

  always @(posedge clk) begin
    if (rst) begin
      jump_busy <= 1'b0;
      jump_done <= 1'b0;
    end else if (jump_start) begin
      jump_busy <= 1'b1;
      jump_count <= JUMP_CYCLES;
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

  // MONITORS
  int cycle = 0;
  int late_count = 0;
  int transfers = 0;
  int slot_starts = 0;
  int tag_errors = 0;
  int idle_pulses = 0;
  int idle_transfers = 0;
  logic in_idle = 1'b0;
  int second_starts_done = 0;
  int second_starts_running = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (late_descriptor) begin
        late_count <= late_count + 1;
        $display("cycle %0d: late descriptor pulse", cycle);
      end
      if (slot_dmrs_start) begin
        slot_starts <= slot_starts + 1;
      end
      if (tag_error) begin
        tag_errors <= tag_errors + 1;
      end
    end
    if (!rst && resync.start_second) begin
      if (jump_done) begin
        second_starts_done <= second_starts_done + 1;
      end else begin
        second_starts_running <= second_starts_running + 1;
      end
    end
    if (re_valid && re_ready) begin
      transfers <= transfers + 1;
      if (in_idle) begin
        idle_transfers <= idle_transfers + 1;
      end
    end
  end

  // STIMULUS HELPERS
  function automatic logic [15:0] tag_of(input logic [7:0] slot, input int symbol, input int pair_index);
    return {slot[3:0], symbol == 0, 4'(symbol), 7'(pair_index)};
  endfunction

  function automatic logic [67:0] descriptor(input logic [7:0] slot, input logic source, input logic [3:0] nsym,
                                              input logic new_block);
    logic [67:0] word;
    word = '0;
    word[D_CINIT_LSB +: 31] = {slot, 23'h15A3C};
    word[D_K0_LSB +: 9] = 9'(20 + 13 * slot[3:0]);
    word[D_SLOT_LSB +: 8] = slot;
    word[D_SOURCE] = source;
    word[D_RV_LSB +: 2] = 2'(slot);
    word[D_NEW_BLOCK] = new_block;
    word[D_NSYM_LSB +: 4] = nsym;
    word[D_SCALE_LSB +: 6] = 6'd40;
    return word;
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // a transfer is seen in the cycle after its edge
  logic desc_taken = 1'b0;
  logic re_taken = 1'b0;

  always @(posedge clk) begin
    desc_taken <= desc_valid & desc_ready;
    re_taken <= re_valid & re_ready;
  end

  task automatic push(input logic [67:0] word);
    desc_valid = 1'b1;
    desc_data = word;
    do tick(); while (!desc_taken);
    desc_valid = 1'b0;
  endtask

  task automatic offer(input logic [15:0] tag);
    re_valid = 1'b1;
    re_tag = tag;
    re_lane0_data = {tag, 32'h0BAD_F00D};
    re_lane1_data = {tag, 32'h600D_CAFE};
    do tick(); while (!re_taken);
    re_valid = 1'b0;
  endtask

  task automatic send_slot(input logic [7:0] slot, input int nsym);
    for (int symbol = 0; symbol <= nsym; symbol++) begin
      for (int pair_index = 0; pair_index < PAIRS; pair_index++) begin
        offer(tag_of(slot, symbol, pair_index));
      end
    end
  endtask

  task automatic cut_slot(input logic [7:0] slot, input int pairs);
    for (int index = 0; index < pairs; index++) begin
      offer(tag_of(slot, index / PAIRS, index % PAIRS));
    end
  endtask

  // IDLE FRONT END
  // While re_ready is low the front end now and then raises re_valid for one cycle. The tags are random,
  // a pair of the last slot, or DMRS pair 0 of the last slot and of slot 0, which the stale queue entries
  // still hold. None is DMRS pair 0 of a slot still to come.
  int seed = 13;
  logic [7:0] last_slot = 8'd0;

  task automatic idle(input int cycles);
    int choice;
    logic [15:0] tag;
    in_idle = 1'b1;
    for (int count = 0; count < cycles; count++) begin
      choice = $unsigned($random(seed)) % 24;
      if (!re_ready_reg && choice < 4) begin
        case (choice)
          0: begin
            tag = 16'($random(seed));
            if (tag[11:0] == 12'h800) begin
              tag[0] = 1'b1;
            end
          end
          1: tag = tag_of(last_slot, 0, 0);
          2: tag = 16'h0800;
          default: tag = tag_of(last_slot, 1 + $unsigned($random(seed)) % 2, $unsigned($random(seed)) % PAIRS);
        endcase
        re_valid = 1'b1;
        re_tag = tag;
        idle_pulses++;
      end else begin
        re_valid = 1'b0;
      end
      tick();
    end
    re_valid = 1'b0;
    tick();
    in_idle = 1'b0;
  endtask

  // CHECKS
  int errors = 0;
  int phase_start = 0;

  task automatic expect_late(input string phase, input int expected);
    repeat (4) tick();
    $display("%s: %0d late, expected %0d", phase, late_count - phase_start, expected);
    if (late_count - phase_start != expected) begin
      errors++;
    end
    phase_start = late_count;
  endtask

  initial begin
    repeat (4) tick();
    rst = 1'b0;

    // on time after reset, then idle pulses with the queue empty
    push(descriptor(8'd40, 1'b0, 4'd2, 1'b1));
    repeat (300) tick();
    send_slot(8'd40, 2);
    last_slot = 8'd40;
    idle(1000);
    expect_late("slot 40 on time, idle pulses with the queue empty", 0);

    // on time, idle pulses during its jump and after its slot
    push(descriptor(8'd41, 1'b1, 4'd2, 1'b0));
    idle(400);
    send_slot(8'd41, 2);
    last_slot = 8'd41;
    idle(600);
    expect_late("slot 41 on time, idle pulses during its jump and after it", 0);

    // queued as the second while the slot before streams
    push(descriptor(8'd42, 1'b0, 4'd2, 1'b1));
    repeat (250) tick();
    fork
      send_slot(8'd42, 2);
      begin
        repeat (20) tick();
        push(descriptor(8'd43, 1'b1, 4'd1, 1'b0));
      end
    join
    send_slot(8'd43, 1);
    last_slot = 8'd43;
    idle(300);
    expect_late("slots 42 and 43 back to back, the second queued early", 0);

    // DMRS pair 0 offered before the jump is done
    push(descriptor(8'd44, 1'b0, 4'd1, 1'b0));
    repeat (50) tick();
    send_slot(8'd44, 1);
    last_slot = 8'd44;
    idle(300);
    expect_late("slot 44 offered 50 cycles after its descriptor", 1);

    // DMRS pair 0 offered with the queue empty, the descriptor arrives while it is offered
    fork
      send_slot(8'd45, 1);
      begin
        repeat (100) tick();
        push(descriptor(8'd45, 1'b1, 4'd1, 1'b0));
      end
    join
    last_slot = 8'd45;
    idle(300);
    expect_late("slot 45 offered before its descriptor", 1);

    // DMRS pair 0 raised for one cycle during the jump, then sent in full after it
    push(descriptor(8'd46, 1'b0, 4'd1, 1'b0));
    repeat (20) tick();
    re_valid = 1'b1;
    re_tag = tag_of(8'd46, 0, 0);
    tick();
    re_valid = 1'b0;
    repeat (380) tick();
    send_slot(8'd46, 1);
    last_slot = 8'd46;
    idle(300);
    expect_late("slot 46 with DMRS pair 0 raised once during its jump", 1);

    // after a compute reset, DMRS pair 0 accepted in resynchronization before the jump is done
    rst = 1'b1;
    repeat (4) tick();
    rst = 1'b0;
    repeat (4) tick();
    push(descriptor(8'd47, 1'b1, 4'd1, 1'b0));
    repeat (30) tick();
    send_slot(8'd47, 1);
    last_slot = 8'd47;
    idle(300);
    expect_late("slot 47 accepted in resynchronization before its jump", 1);

    // slot cut short in data symbol 2, the second's jump ran during it
    push(descriptor(8'd48, 1'b0, 4'd3, 1'b1));
    push(descriptor(8'd49, 1'b1, 4'd1, 1'b0));
    repeat (300) tick();
    cut_slot(8'd48, 2 * PAIRS + 20);
    send_slot(8'd49, 1);
    last_slot = 8'd49;
    idle(300);
    expect_late("slot 48 cut short, slot 49 started from the second after its jump", 0);

    // slot cut short in data symbol 1, before the second's jump is done
    push(descriptor(8'd50, 1'b0, 4'd2, 1'b0));
    push(descriptor(8'd51, 1'b1, 4'd1, 1'b1));
    repeat (300) tick();
    cut_slot(8'd50, PAIRS + 10);
    send_slot(8'd51, 1);
    last_slot = 8'd51;
    idle(300);
    expect_late("slot 50 cut short, slot 51 started from the second during its jump", 1);

    // the stimulus must have done what it meant to
    if (transfers != 96 * 19 + 212 + 192 + 106 + 192 || slot_starts != 12 || tag_errors != 2 || idle_transfers != 0
        || idle_pulses < 100 || second_starts_done != 1 || second_starts_running != 1) begin
      $display("stimulus: %0d transfers, %0d slot starts, %0d tag errors, %0d idle pulses, %0d taken",
               transfers, slot_starts, tag_errors, idle_pulses, idle_transfers);
      $display("stimulus: %0d starts from the second after its jump, %0d during it",
               second_starts_done, second_starts_running);
      errors++;
    end

    $display("ingest late count: %0d idle pulses, %0d late pulses, %0d errors", idle_pulses, late_count, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
