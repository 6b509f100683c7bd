// Testbench of eq_tracker with the register file, replaying a slot sequence from the model.
module tracker_tb;

  localparam int SBG = `SBG;
  localparam int INDEX_BITS = $clog2(2 * SBG);
  localparam int CYCLES = `CYCLES;

  logic clk = 1'b0;
  logic [191:0] stimulus [CYCLES];
  logic [191:0] now;
  int cycle = 0;
  int reads = 0;
  int errors = 0;
  int latency_reports = 0;
  int latency_worst = 0;
  logic done = 1'b0;

  logic rst;
  logic slot_dmrs_start;
  logic dmrs_source;
  logic [7:0] dmrs_slot;
  logic [8:0] dmrs_k0;
  logic [3:0] dmrs_start_symbol;
  logic [3:0] dmrs_nsym;
  logic dmrs_last;
  logic sb_valid;
  logic [4:0] sb_index;
  logic signed [16:0] sb_sum0_i, sb_sum0_q, sb_sum1_i, sb_sum1_q;
  logic [15:0] sb_noise;
  logic sb_last;
  logic data_valid;
  logic [3:0] data_symbol;
  logic [6:0] data_pair;
  logic [INDEX_BITS-1:0] lane_entry;
  logic [35:0] lane_expected;
  logic lane_check;

  assign now = stimulus[cycle < CYCLES ? cycle : CYCLES - 1];
  assign {rst, slot_dmrs_start, dmrs_source, dmrs_slot, dmrs_k0, dmrs_start_symbol, dmrs_nsym, dmrs_last,
          sb_valid, sb_index, sb_sum0_i, sb_sum0_q, sb_sum1_i, sb_sum1_q, sb_noise, sb_last,
          data_valid, data_symbol, data_pair, lane_check, lane_entry, lane_expected} = now[177:0];

  logic [INDEX_BITS-1:0] r0_index, r2_index;
  logic [35:0] r0_data, r1_data, r2_data, r3_data;
  logic w0_enable;
  logic [INDEX_BITS-1:0] w0_index;
  logic [35:0] w0_data;
  logic [7:0] phasor_latency;
  logic phasor_latency_valid;

  eq_tracker #(.SBG(SBG)) tracker (
    .clk, .rst, .scan_en(1'b0),
    .sb_valid, .sb_index, .sb_sum0_i, .sb_sum0_q, .sb_sum1_i, .sb_sum1_q, .sb_noise, .sb_last,
    .slot_dmrs_start, .dmrs_source, .dmrs_slot, .dmrs_k0, .dmrs_start_symbol, .dmrs_nsym, .dmrs_last,
    .data_valid, .data_symbol, .data_pair,
    .kp_shift(4'(`KP)), .ki_shift(4'(`KI)), .nf_shift(4'(`NF)), .init_gain(12'(`INIT_GAIN)),
    .r2_index, .r2_data, .w0_enable, .w0_index, .w0_data, .phasor_latency, .phasor_latency_valid
  );

  eq_phasor_regfile #(.SBG(SBG)) regfile (
    .clk, .rst, .scan_en(1'b0),
    .r0_index, .r0_data, .r1_index('0), .r1_data, .r2_index, .r2_data, .r3_index('0), .r3_data,
    .w0_enable, .w0_index, .w0_data, .w1_enable(1'b0), .w1_index('0), .w1_data('0)
  );

  always #5 clk = ~clk;

  // LANE READ ONE CYCLE AFTER EDGE 0
  logic read_pending = 1'b0;
  logic [35:0] read_expected;
  int read_cycle;

  logic [INDEX_BITS-1:0] lane_entry_q;

  assign r0_index = lane_entry_q;

  always @(posedge clk) begin
    read_pending <= lane_check;
    lane_entry_q <= lane_entry;
    read_expected <= lane_expected;
    read_cycle <= cycle;
    if (read_pending) begin
      reads++;
      if (r0_data !== read_expected) begin
        if (errors < 10) begin
          $display("cycle %0d: entry %0d read %h expected %h", read_cycle, lane_entry_q, r0_data, read_expected);
        end
        errors++;
      end
    end
    if (phasor_latency_valid) begin
      latency_reports++;
      if (int'(phasor_latency) > latency_worst) begin
        latency_worst = int'(phasor_latency);
      end
    end
    cycle <= cycle + 1;
    if (cycle == CYCLES - 1) begin
      done <= 1'b1;
    end
  end

  initial begin
    $readmemh({`VECTOR_DIR, "/tracker_stimulus.hex"}, stimulus);
    wait (done);
    @(posedge clk);
    $display("tracker: %0d lane reads, %0d errors, %0d latency reports, worst phasor latency %0d",
             reads, errors, latency_reports, latency_worst);
    if (errors == 0 && latency_reports == `SLOTS && latency_worst <= 44) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
