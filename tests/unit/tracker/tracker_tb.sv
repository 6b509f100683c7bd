// Testbench of eq_tracker with the register file, replaying a slot sequence from the model.
module tracker_tb;

  localparam int SBG = `SBG;
  localparam int INDEX_BITS = $clog2(2 * SBG);
  localparam int CYCLES = `CYCLES;  // largest stimulus

  logic clk = 1'b0;
  logic [255:0] stimulus [CYCLES];
  logic [255:0] now;
  int rows = 1;
  int slots;
  int expected_port_writes;
  string vectors;
  string correlations;
  int correlation_file;
  int cycle = 0;
  int reads = 0;
  int errors = 0;
  int port_writes = 0;
  int collisions = 0;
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
  logic slot_config_take;
  logic [3:0] kp_shift, ki_shift, nf_shift;
  logic [11:0] init_gain;
  logic port_write;
  logic [5:0] port_index;
  logic [35:0] port_data;
  logic slot_parity;
  logic sb_source;
  logic sb_slot;

  assign now = stimulus[cycle < rows ? cycle : rows - 1];
  assign {rst, slot_dmrs_start, dmrs_source, dmrs_slot, dmrs_k0, dmrs_start_symbol, dmrs_nsym, dmrs_last,
          sb_valid, sb_index, sb_sum0_i, sb_sum0_q, sb_sum1_i, sb_sum1_q, sb_noise, sb_last,
          data_valid, data_symbol, data_pair, lane_check, lane_entry, lane_expected} = now[177:0];
  assign {slot_config_take, kp_shift, ki_shift, nf_shift, init_gain, port_write, port_index, port_data} = now[245:178];
  assign {slot_parity, sb_source, sb_slot} = now[248:246];

  logic [INDEX_BITS-1:0] r0_index;
  logic [35:0] r0_data, r1_data, r3_data;
  logic w1_enable = 1'b0;
  logic [INDEX_BITS-1:0] w1_index;
  logic [35:0] w1_data;
  logic w0_enable;
  logic [INDEX_BITS-1:0] w0_index;
  logic [35:0] w0_data;
  logic [7:0] phasor_latency;
  logic phasor_latency_valid;

  eq_tracker #(.SBG(SBG)) tracker (
    .clk, .rst, .scan_en(1'b0),
    .sb_valid, .sb_index, .sb_sum0_i, .sb_sum0_q, .sb_sum1_i, .sb_sum1_q, .sb_noise, .sb_last, .sb_source, .sb_slot,
    .slot_dmrs_start, .slot_parity, .dmrs_source, .dmrs_slot, .dmrs_k0, .dmrs_start_symbol, .dmrs_nsym, .dmrs_last,
    .data_valid, .data_symbol, .data_pair, .kp_shift, .ki_shift, .nf_shift, .init_gain,
    .slot_config_take, .w0_enable, .w0_index, .w0_data, .phasor_latency, .phasor_latency_valid
  );

  eq_phasor_regfile #(.SBG(SBG)) regfile (
    .clk, .rst, .scan_en(1'b0),
    .r0_index, .r0_data, .r1_index('0), .r1_data, .r3_index('0), .r3_data,
    .w0_enable, .w0_index, .w0_data, .w1_enable, .w1_index, .w1_data
  );

  always #5 clk = ~clk;

  // LANE READ ONE CYCLE AFTER EDGE 0
  logic read_pending = 1'b0;
  logic [35:0] read_expected;
  int read_cycle;

  logic [INDEX_BITS-1:0] lane_entry_q;

  assign r0_index = lane_entry_q;

  // REGISTER-PORT WRITE IN THE CYCLE OF ITS ROW'S LANE READ
  always @(posedge clk) begin
    w1_enable <= port_write & ~rst;
    w1_index <= INDEX_BITS'(port_index);
    w1_data <= port_data;
    if (w1_enable) begin
      port_writes++;
      if (w0_enable && w0_index == w1_index) begin
        $display("cycle %0d: tracker and register port both write entry %0d", cycle, w1_index);
        collisions++;
      end
    end
  end

  // CORRELATION LOG
  // The accumulator's 36-bit sums are checked exactly in the runner, because the normalisation drops
  // their low bits before any port sees them.
  always @(posedge clk) begin
    if (tracker.correlation_valid) begin
      $fdisplay(correlation_file, "%0d %0d %0d", tracker.correlation_entry, tracker.correlation_real,
                tracker.correlation_imag);
    end
  end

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
    if (cycle == rows - 1) begin
      done <= 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("rows=%d", rows) || !$value$plusargs("slots=%d", slots)
        || !$value$plusargs("port_writes=%d", expected_port_writes) || !$value$plusargs("correlations=%s", correlations)
        || rows > CYCLES) begin
      $display("missing or wrong plusargs");
      $display("FAIL");
      $finish;
    end
    correlation_file = $fopen(correlations, "w");
    if (correlation_file == 0) begin
      $display("cannot write %s", correlations);
      $display("FAIL");
      $finish;
    end
    $readmemh(vectors, stimulus, 0, rows - 1);
    wait (done);
    @(posedge clk);
    $display("tracker: %0d lane reads, %0d errors, %0d register-port writes, %0d latency reports, worst phasor latency %0d",
             reads, errors, port_writes, latency_reports, latency_worst);
    $fclose(correlation_file);
    if (errors == 0 && collisions == 0 && port_writes == expected_port_writes && latency_reports == slots && latency_worst <= 44) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
