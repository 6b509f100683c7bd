// Vector-driven testbench of the channel estimator at three subband counts.
module estimator_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // STIMULUS
  logic        jump_start;
  logic [30:0] jump_c_init;
  logic [8:0]  jump_k0;
  logic        slot_dmrs_start;
  logic        dmrs_valid;
  logic [6:0]  dmrs_pair;
  logic [47:0] dmrs_data;
  logic        dmrs_last;
  logic        read_valid;
  logic [6:0]  read_pair;
  logic        read_first_symbol;

  localparam int VARIANTS = 3;
  localparam int SUBBAND_COUNTS [VARIANTS] = '{16, 8, 24};

  logic        jump_done [VARIANTS];
  logic [63:0] est_lane0 [VARIANTS];
  logic [63:0] est_lane1 [VARIANTS];
  logic        sb_valid [VARIANTS];
  logic [4:0]  sb_index [VARIANTS];
  logic [16:0] sb_sum0_i [VARIANTS];
  logic [16:0] sb_sum0_q [VARIANTS];
  logic [16:0] sb_sum1_i [VARIANTS];
  logic [16:0] sb_sum1_q [VARIANTS];
  logic [15:0] sb_noise [VARIANTS];
  logic        sb_last [VARIANTS];

  for (genvar v = 0; v < VARIANTS; v++) begin : gen_dut
    eq_channel_estimator #(.SUBBANDS(SUBBAND_COUNTS[v])) dut (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (1'b0),
      .jump_start        (jump_start),
      .jump_c_init       (jump_c_init),
      .jump_k0           (jump_k0),
      .jump_done         (jump_done[v]),
      .slot_dmrs_start   (slot_dmrs_start),
      .slot_parity       (1'b0),
      .dmrs_source       (1'b0),
      .dmrs_valid        (dmrs_valid),
      .dmrs_pair         (dmrs_pair),
      .dmrs_data         (dmrs_data),
      .dmrs_last         (dmrs_last),
      .read_valid        (read_valid),
      .read_pair         (read_pair),
      .read_first_symbol (read_first_symbol),
      .est_lane0         (est_lane0[v]),
      .est_lane1         (est_lane1[v]),
      .sb_valid          (sb_valid[v]),
      .sb_index          (sb_index[v]),
      .sb_sum0_i         (sb_sum0_i[v]),
      .sb_sum0_q         (sb_sum0_q[v]),
      .sb_sum1_i         (sb_sum1_i[v]),
      .sb_sum1_q         (sb_sum1_q[v]),
      .sb_noise          (sb_noise[v]),
      .sb_last           (sb_last[v]),
      .sb_source         (),
      .sb_slot           ()
    );
  end

  // MACRO PORT CHECK
  int collisions = 0;

  always @(posedge clk) begin
    if (gen_dut[0].dut.even_memory.read && gen_dut[0].dut.even_memory.write) begin
      collisions++;
    end
  end

  // DRIVE AND LOG
  int vectors;
  int log_file;
  int cycle = 0;
  int fields;
  logic [3:0] command;

  initial begin
    vectors = $fopen({`BUILD_DIR, "/estimator_vectors.txt"}, "r");
    log_file = $fopen({`BUILD_DIR, "/estimator_log.txt"}, "w");
    {jump_start, slot_dmrs_start, dmrs_valid, dmrs_last, read_valid, read_first_symbol} = '0;
    {jump_c_init, jump_k0, dmrs_pair, dmrs_data, read_pair} = '0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    while (!$feof(vectors)) begin
      fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h %h\n", jump_start, jump_c_init, jump_k0,
                       slot_dmrs_start, dmrs_valid, dmrs_pair, dmrs_data, dmrs_last, read_valid, read_pair,
                       read_first_symbol);
      if (fields != 11) begin
        break;
      end
      @(posedge clk);
      cycle++;
      #1;
      for (int v = 0; v < VARIANTS; v++) begin
        if (sb_valid[v]) begin
          $fwrite(log_file, "S %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, v, sb_index[v], $signed(sb_sum0_i[v]),
                  $signed(sb_sum0_q[v]), $signed(sb_sum1_i[v]), $signed(sb_sum1_q[v]), sb_noise[v], sb_last[v]);
        end
      end
      $fwrite(log_file, "C %0d %0d %h %h %0d %0d\n", cycle, jump_done[0], est_lane0[0], est_lane1[0], jump_done[1],
              jump_done[2]);
    end
    $fwrite(log_file, "X %0d\n", collisions);
    $fclose(log_file);
    $finish;
  end

endmodule
