// Unit testbench of the register port with both resets swept across a transfer.
`timescale 1ps / 1ps

module register_port_tb;

  localparam int CLK_PERIOD = 1017;
  localparam int REG_CLK_PERIOD = 5000;
  localparam int ENTRIES = 2 * eq_pkg::SBG;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int LAST_ENTRY = ENTRIES - 1;
  localparam int UPPER_ENTRY = ENTRIES / 2 + 1;        // an entry of source 1
  localparam int SWEEP = 56;                  // clk cycles covered after cfg_req rises

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  logic compute_reset_n;
  logic register_reset_n;
  logic handshake_reset_n;
  logic rst;
  logic reg_rst;
  logic handshake_rst;

  sync_2ff compute_reset_sync (.clk(clk), .data_in(rst_n), .data_out(compute_reset_n));
  sync_2ff register_reset_sync (.clk(reg_clk), .data_in(reg_rst_n), .data_out(register_reset_n));
  sync_2ff handshake_reset_sync (.clk(clk), .data_in(reg_rst_n), .data_out(handshake_reset_n));

  assign rst = ~compute_reset_n;
  assign reg_rst = ~register_reset_n;
  assign handshake_rst = ~handshake_reset_n;

  // DEVICE UNDER TEST
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack_reg;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [INDEX_BITS-1:0] r3_index;
  logic [35:0] r3_data;
  logic        w1_enable;
  logic [INDEX_BITS-1:0] w1_index;
  logic [35:0] w1_data;
  logic [11:0] init_gain;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [3:0]  nf_shift;
  logic        tag_error = 1'b0;
  logic        late_descriptor = 1'b0;
  logic        bypass_slot = 1'b0;
  logic [7:0]  phasor_latency = '0;
  logic        phasor_latency_valid = 1'b0;

  assign cfg_ack = cfg_ack_reg & reg_rst_n;

  eq_register_port dut (
    .scan_en              (1'b0),
    .reg_clk              (reg_clk),
    .reg_rst              (reg_rst),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack_reg          (cfg_ack_reg),
    .cfg_rdata            (cfg_rdata),
    .clk                  (clk),
    .handshake_rst        (handshake_rst),
    .compute_rst          (rst),
    .r3_index             (r3_index),
    .r3_data              (r3_data),
    .w1_enable            (w1_enable),
    .w1_index             (w1_index),
    .w1_data              (w1_data),
    .init_gain            (init_gain),
    .kp_shift             (kp_shift),
    .ki_shift             (ki_shift),
    .nf_shift             (nf_shift),
    .tag_error            (tag_error),
    .late_descriptor      (late_descriptor),
    .bypass_slot          (bypass_slot),
    .phasor_latency       (phasor_latency),
    .phasor_latency_valid (phasor_latency_valid)
  );

  // REGISTER FILE MODEL
  logic [35:0] regfile [ENTRIES];
  int          write_count = 0;
  logic [INDEX_BITS-1:0] last_index;
  logic [35:0] last_data;
  logic        rst_at_access = 1'b0;
  int          errors = 0;

  assign r3_data = (w1_enable && w1_index == r3_index) ? w1_data : regfile[r3_index];

  always @(posedge clk) begin
    if (w1_enable) begin
      regfile[w1_index] <= w1_data;
      write_count <= write_count + 1;
      last_index <= w1_index;
      last_data <= w1_data;
      if (rst_at_access) begin
        $display("ERROR: register-file write from an access made during compute reset");
        errors++;
      end
    end
    rst_at_access <= rst;
  end

  // No acknowledge may be seen while the register port is in reset.
  always @(posedge reg_clk) begin
    if (cfg_ack && !reg_rst_n) begin
      $display("ERROR: cfg_ack high in register-port reset");
      errors++;
    end
  end

  // Events counted from the cycle of a clearing write on
  int events_since_clear = 0;

  always @(posedge clk) begin
    if (dut.clear_status) begin
      events_since_clear <= int'(tag_error);
    end else if (tag_error) begin
      events_since_clear <= events_since_clear + 1;
    end
  end

  // HOST
  // access_status: 0 done, 1 cut by a register-port reset, 2 timeout
  int          access_status;
  logic [31:0] read_value;
  int          longest_access = 0;     // clk cycles from cfg_req rising to cfg_ack falling

  task automatic host_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int count;
    time start;
    access_status = 0;
    @(posedge reg_clk);
    #100;
    start = $time;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    count = 0;
    while (access_status == 0) begin
      @(posedge reg_clk);
      count++;
      if (!reg_rst_n) begin
        access_status = 1;
      end else if (cfg_ack) begin
        read_value = cfg_rdata;
        break;
      end else if (count > 200) begin
        access_status = 2;
      end
    end
    #100;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    if (access_status == 0) begin
      count = 0;
      while (cfg_ack && count < 200) begin
        @(posedge reg_clk);
        count++;
      end
      if (cfg_ack) begin
        access_status = 2;
      end else if (($time - start) / CLK_PERIOD > longest_access) begin
        longest_access = int'(($time - start) / CLK_PERIOD);
      end
    end
    if (access_status == 2) begin
      $display("ERROR: access to 0x%02h timed out", address);
      errors++;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    host_access(1'b1, address, data);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    host_access(1'b0, address, 32'h0);
    if (access_status == 0 && read_value !== expected) begin
      $display("ERROR: %s: read 0x%02h gave 0x%08h, expected 0x%08h", what, address, read_value, expected);
      errors++;
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_events(input logic tag, input logic late, input logic bypass);
    @(posedge clk);
    #100;
    tag_error = tag;
    late_descriptor = late;
    bypass_slot = bypass;
    @(posedge clk);
    #100;
    tag_error = 1'b0;
    late_descriptor = 1'b0;
    bypass_slot = 1'b0;
  endtask

  task automatic latency_sample(input logic [7:0] value);
    @(posedge clk);
    #100;
    phasor_latency = value;
    phasor_latency_valid = 1'b1;
    @(posedge clk);
    #100;
    phasor_latency_valid = 1'b0;
  endtask

  // Drops rst_n after a delay in clk cycles, for the minimum length of 8 cycles.
  task automatic compute_reset_after(input int delay);
    clk_cycles(delay);
    #300;
    rst_n = 1'b0;
    clk_cycles(8);
    #300;
    rst_n = 1'b1;
  endtask

  // Drops reg_rst_n after a delay in clk cycles, for the minimum length of 20 ns.
  task automatic register_reset_after(input int delay);
    clk_cycles(delay);
    #300;
    reg_rst_n = 1'b0;
    #20000;
    reg_rst_n = 1'b1;
  endtask

  function automatic logic [7:0] phasor_address(input int entry);
    return 8'(8'h80 + 4 * entry);
  endfunction

  // TESTS
  int base_count;
  int cut_done;
  int cut_none;
  logic [31:0] pattern;

  initial begin
    for (int i = 0; i < ENTRIES; i++) begin
      regfile[i] = 36'(i * 36'h0_0101_0101);
    end
    #20000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #20000;

    // Reset values and decode
    check_read(8'h00, 32'h5A9E0001, "ID");
    check_read(8'h03, 32'h5A9E0001, "ID with low address bits");
    check_read(8'h04, 32'h00000100, "GAIN_INIT reset");
    check_read(8'h08, 32'h00000241, "LOOP reset");
    check_read(8'h0C, 32'h00000000, "STATUS reset");
    check_read(8'h10, 32'h00000000, "PHASOR_LAT reset");
    check_read(8'h14, 32'h00000000, "RF_GAIN reset");
    check_read(8'h18, 32'h00000000, "RF_GAIN_READ reset");
    check_read(8'h1C, 32'h00000000, "unlisted 0x1C");
    check_read(8'h7C, 32'h00000000, "unlisted 0x7C");
    if (init_gain !== 12'h100 || kp_shift !== 4'h1 || ki_shift !== 4'h4 || nf_shift !== 4'h2) begin
      $display("ERROR: configuration outputs after reset");
      errors++;
    end

    // Read and write registers
    write_register(8'h04, 32'hFFFF_FABC);
    write_register(8'h08, 32'hFFFF_F7E5);
    write_register(8'h00, 32'h1234_5678);
    check_read(8'h04, 32'h00000ABC, "GAIN_INIT");
    check_read(8'h08, 32'h000007E5, "LOOP");
    check_read(8'h00, 32'h5A9E0001, "ID after write");
    if (init_gain !== 12'hABC || kp_shift !== 4'h5 || ki_shift !== 4'hE || nf_shift !== 4'h7) begin
      $display("ERROR: configuration outputs after writes");
      errors++;
    end

    // Status counters
    repeat (3) pulse_events(1'b1, 1'b0, 1'b0);
    repeat (2) pulse_events(1'b0, 1'b1, 1'b0);
    pulse_events(1'b0, 1'b0, 1'b1);
    check_read(8'h0C, 32'h00010203, "STATUS counts");
    repeat (300) pulse_events(1'b1, 1'b0, 1'b0);
    check_read(8'h0C, 32'h000102FF, "STATUS saturation");
    write_register(8'h0C, 32'h0);
    check_read(8'h0C, 32'h00000000, "STATUS cleared");

    // Events during a clearing write, one in every cycle
    fork
      write_register(8'h0C, 32'h0);
      begin
        @(posedge clk);
        #100;
        tag_error = 1'b1;
        wait (cfg_ack === 1'b1);
        @(posedge clk);
        #100;
        tag_error = 1'b0;
      end
    join
    check_read(8'h0C, 32'(events_since_clear), "events from the clearing cycle on");
    $display("clearing write during events: %0d events kept", events_since_clear);
    write_register(8'h0C, 32'h0);
    latency_sample(8'd25);
    latency_sample(8'd31);
    latency_sample(8'd12);
    check_read(8'h10, 32'd31, "PHASOR_LAT max");
    write_register(8'h10, 32'h0);
    check_read(8'h10, 32'd0, "PHASOR_LAT cleared");

    // Register file through R3 and W1
    write_register(8'h14, 32'h0000_0567);
    check_read(8'h14, 32'h00000567, "RF_GAIN");
    base_count = write_count;
    write_register(phasor_address(5), 32'hFF12_3456);
    if (write_count != base_count + 1 || last_index != INDEX_BITS'(5) || last_data != 36'h567_123456) begin
      $display("ERROR: RF_PHASOR write gave %0d writes, entry %0d data 0x%09h", write_count - base_count,
               last_index, last_data);
      errors++;
    end
    check_read(phasor_address(5), 32'h00123456, "RF_PHASOR read back");
    check_read(8'h18, 32'h00000567, "RF_GAIN_READ of entry 5");
    check_read(phasor_address(LAST_ENTRY), 32'(36'(LAST_ENTRY * 36'h0_0101_0101) & 36'hFFFFFF),
               "RF_PHASOR of the last entry");
    check_read(8'h18, 32'(36'(LAST_ENTRY * 36'h0_0101_0101) >> 24), "RF_GAIN_READ of the last entry");
    write_register(phasor_address(UPPER_ENTRY), 32'h0000_0ABC);
    check_read(8'h18, 32'(36'(LAST_ENTRY * 36'h0_0101_0101) >> 24), "RF_GAIN_READ kept over a write");
    base_count = write_count;
    write_register(8'h18, 32'h0000_0FFF);
    write_register(8'h40, 32'h0000_0FFF);
    write_register(8'h7C, 32'h0000_0FFF);
    if (write_count != base_count) begin
      $display("ERROR: %0d register-file writes from read-only or unlisted addresses", write_count - base_count);
      errors++;
    end

    // Compute reset in each cycle of a write and of a read
    for (int delay = 0; delay < SWEEP; delay++) begin
      pattern = 32'(delay * 32'h0001_0203 + 32'h0070_0000);
      base_count = write_count;
      fork
        write_register(phasor_address(delay % ENTRIES), pattern);
        begin
          @(posedge reg_clk);
          compute_reset_after(delay);
        end
      join
      wait (rst_n === 1'b1);
      clk_cycles(4);
      if (write_count != base_count + 1 || last_index != INDEX_BITS'(delay % ENTRIES)
          || last_data != {12'h567, pattern[23:0]}) begin
        $display("ERROR: compute reset at cycle %0d: %0d writes, entry %0d, data 0x%09h", delay,
                 write_count - base_count, last_index, last_data);
        errors++;
      end
      fork
        check_read(phasor_address(delay % ENTRIES), {8'h0, pattern[23:0]}, "read across compute reset");
        begin
          @(posedge reg_clk);
          compute_reset_after(delay);
        end
      join
      wait (rst_n === 1'b1);
    end

    // Access in the first cycle after a compute reset ends
    compute_reset_after(3);
    write_register(8'h04, 32'h0000_0321);
    check_read(8'h04, 32'h00000321, "write right after compute reset");

    // Register-port reset in each cycle of a write
    cut_done = 0;
    cut_none = 0;
    for (int delay = 0; delay < SWEEP; delay++) begin
      pattern = 32'(delay * 32'h0003_0507 + 32'h0011_0000);
      write_register(8'h14, 32'h0000_0567);
      write_register(8'h04, 32'h0000_0ABC);
      base_count = write_count;
      fork
        write_register(phasor_address((delay + 7) % ENTRIES), pattern);
        begin
          @(posedge reg_clk);
          register_reset_after(delay);
        end
      join
      wait (reg_rst_n === 1'b1);
      if (access_status == 2) begin
        $display("ERROR: register-port reset at cycle %0d left the port hung", delay);
      end

      // A new access in the first reg_clk cycle after the reset
      write_register(8'h08, 32'h0000_0333);
      clk_cycles(4);
      if (write_count == base_count) begin
        cut_none++;
      end else if (write_count == base_count + 1 && last_data[23:0] == pattern[23:0]) begin
        cut_done++;
      end else begin
        $display("ERROR: register-port reset at cycle %0d: %0d writes, data 0x%09h", delay,
                 write_count - base_count, last_data);
        errors++;
      end
      check_read(8'h04, 32'h00000100, "GAIN_INIT after register-port reset");
      check_read(8'h18, 32'h00000000, "RF_GAIN_READ after register-port reset");
      check_read(8'h08, 32'h00000333, "LOOP written right after register-port reset");
    end
    $display("register-port reset sweep: %0d cut accesses done once, %0d not done", cut_done, cut_none);

    // Both resets together in each cycle of a write
    for (int delay = 0; delay < SWEEP; delay += 3) begin
      pattern = 32'(delay * 32'h0002_0401 + 32'h0033_0000);
      write_register(8'h14, 32'h0000_0567);
      base_count = write_count;
      fork
        write_register(phasor_address(delay % ENTRIES), pattern);
        begin
          @(posedge reg_clk);
          clk_cycles(delay);
          #300;
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
          #20000;
          reg_rst_n = 1'b1;
          rst_n = 1'b1;
        end
      join
      wait (reg_rst_n === 1'b1);
      write_register(8'h04, 32'h0000_0444);
      check_read(8'h04, 32'h00000444, "write right after both resets");
      if (write_count - base_count > 1) begin
        $display("ERROR: both resets at cycle %0d: %0d writes", delay, write_count - base_count);
        errors++;
      end
    end

    // Both resets together
    fork
      write_register(phasor_address(9), 32'h00AB_CDEF);
      begin
        clk_cycles(6);
        #300;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #20000;
        reg_rst_n = 1'b1;
        rst_n = 1'b1;
      end
    join
    wait (reg_rst_n === 1'b1);
    write_register(8'h14, 32'h0000_0222);
    write_register(phasor_address(9), 32'h0012_3456);
    check_read(phasor_address(9), 32'h00123456, "entry after both resets");
    check_read(8'h04, 32'h00000100, "GAIN_INIT after both resets");
    if (last_data !== 36'h222_123456) begin
      $display("ERROR: register-file write after both resets 0x%09h", last_data);
      errors++;
    end

    $display("longest access %0d clk cycles, resets swept over %0d", longest_access, SWEEP);
    if (errors == 0) begin
      $display("PASS register_port");
    end else begin
      $display("FAIL register_port: %0d errors", errors);
    end
    $finish;
  end

endmodule
