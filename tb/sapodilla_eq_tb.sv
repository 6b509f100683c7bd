`timescale 1ns/1ps

module sapodilla_eq_tb;

  // LIMITS
  localparam int RE_MAX = 16384;
  localparam int DESC_MAX = 512;
  localparam int LLR_MAX = 16384;
  localparam int CTL_MAX = 256;
  localparam int REG_MAX = 512;
  localparam int LEAD_CYCLES = 200;          // descriptor ahead of its DMRS
  localparam int LATE_WAIT = 40;             // stall before a late descriptor is sent
  localparam int RE_LATENCY_LIMIT = 20;
  localparam int PHASOR_LATENCY_LIMIT = 44;
  localparam int CYCLE_LIMIT = 300000;
  localparam int IDLE_LIMIT = 5000;
  localparam int DRAIN_LIMIT = 2000;
  localparam int ACK_LIMIT = 400;            // reg_clk cycles
  localparam real REG_PERIOD = 5.0;
  localparam real INPUT_DELAY = 0.2;         // inputs change after the clock edge, as from a flop

  // RECORD CODES
  localparam logic [3:0] PAIR = 4'h1;
  localparam logic [3:0] END = 4'hF;
  localparam int LEAD = 1;
  localparam int LATE = 2;
  localparam int COMPUTE = 1;
  localparam int REGISTER = 2;
  localparam int BOTH = 3;
  localparam int ON_ITEM = 1;
  localparam int ON_DESCRIPTOR = 2;
  localparam int ON_ACCESS = 3;
  localparam int AFTER_SEGMENT = 4;
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int READ_EITHER = 3;
  localparam int READ_LATENCY = 4;
  localparam int AFTER_PREVIOUS = 0;
  localparam int AT_ITEM = 1;
  localparam int AFTER_COMPUTE_RESET = 2;
  localparam int AFTER_REGISTER_RESET = 3;
  localparam int AT_END = 4;
  localparam int AFTER_CYCLES = 5;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        desc_valid;
  logic        desc_ready;
  logic [67:0] desc_data;
  logic        re_valid;
  logic        re_ready;
  logic [15:0] re_tag;
  logic [47:0] re_lane0_data;
  logic [47:0] re_lane1_data;
  logic        llr_valid;
  logic        llr_ready;
  logic [15:0] llr_tag;
  logic [47:0] llr_lane0_data;
  logic [47:0] llr_lane1_data;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  sapodilla_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_tag         (re_tag),
    .re_lane0_data  (re_lane0_data),
    .re_lane1_data  (re_lane1_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_tag        (llr_tag),
    .llr_lane0_data (llr_lane0_data),
    .llr_lane1_data (llr_lane1_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // VECTORS
  logic [143:0] re_items [RE_MAX];
  logic [95:0]  desc_items [DESC_MAX];
  logic [127:0] llr_items [LLR_MAX];
  logic [63:0]  ctl_items [CTL_MAX];
  logic [159:0] reg_items [REG_MAX];

  string test;
  real   clk_period;
  int    seed;
  int    gap_percent;
  int    stall_percent;
  bit    loaded;
  bit    started;

  initial begin
    loaded = 0;
    started = 0;
    test = "workload";
    clk_period = 1.017;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({"tests/cases/", test, "_re.hex"}, re_items);
    $readmemh({"tests/cases/", test, "_desc.hex"}, desc_items);
    $readmemh({"tests/cases/", test, "_llr.hex"}, llr_items);
    $readmemh({"tests/cases/", test, "_ctl.hex"}, ctl_items);
    $readmemh({"tests/cases/", test, "_reg.hex"}, reg_items);
    gap_percent = int'(ctl_items[0][55:40]);
    stall_percent = int'(ctl_items[0][39:32]);
    loaded = 1;
    $display("run %s: clk %.3f ns, reg_clk %.1f ns", test, clk_period, REG_PERIOD);
  end

  // CLOCKS
  initial begin
    clk = 0;
    wait (loaded);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #0.37;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ERRORS
  int errors;
  int data_errors;

  task automatic fail(input string text);
    errors++;
    if (errors - data_errors <= 25) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // LLR values are reported apart, so that a wrong datapath does not hide the other checks.
  task automatic fail_data(input string text);
    errors++;
    data_errors++;
    if (data_errors <= 10) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // SHARED STATE
  int  cycle;
  int  segment;                  // compute resets since the start
  int  re_index;
  int  desc_index;
  int  llr_index;
  int  re_segment_finished;
  int  compute_releases;
  int  register_asserts;
  int  register_releases;
  int  access_number;
  bit  ctl_done;
  bit  reg_done;
  bit  traffic_done;
  int  stall_count;
  int  last_activity;

  int  desc_accept_cycle [DESC_MAX];
  int  late_wait_start [DESC_MAX];
  int  accept_cycle [32768];
  int  accept_stall [32768];
  int  accept_segment [32768];

  int  max_re_latency;
  int  max_phasor_latency;
  int  window_first;
  int  window_last;
  int  window_pairs;
  int  pairs_accepted;
  int  llr_checked;
  int  accesses_done;
  int  accesses_cut;

  function automatic int tag_key(input logic [15:0] tag);
    return int'({tag[15:12], tag[10:7], tag[6:0]});
  endfunction

  function automatic string tag_text(input logic [15:0] tag);
    return $sformatf("slot %0d symbol %0d pair %0d flag %0d", tag[15:12], tag[10:7], tag[6:0], tag[11]);
  endfunction

  // RESETS
  initial begin : reset_driver
    logic [63:0] event_word;
    int kind;
    int trigger;
    int index;
    int offset;
    real phase;
    int clk_cycles;
    int reg_cycles;

    rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    wait (loaded);

    // initial reset, from time 0
    clk_cycles = int'(ctl_items[0][19:12]);
    reg_cycles = int'(ctl_items[0][11:4]);
    fork
      begin
        #(clk_cycles * clk_period);
        rst_n = 1;
      end
      begin
        #(reg_cycles * REG_PERIOD);
        reg_rst_n = 1;
      end
    join
    @(posedge clk);
    #0.1;
    started = 1;

    for (int n = 1; n < CTL_MAX; n++) begin
      event_word = ctl_items[n];
      if (event_word[63:60] == END) begin
        break;
      end
      kind = int'(event_word[63:60]);
      trigger = int'(event_word[59:56]);
      index = int'(event_word[55:40]);
      offset = int'(event_word[39:32]);
      phase = real'(event_word[31:20]) / 1000.0;
      clk_cycles = int'(event_word[19:12]);
      reg_cycles = int'(event_word[11:4]);

      // trigger, checked a phase after each clk edge
      forever begin
        @(posedge clk);
        #(phase);
        if (trigger == ON_ITEM && re_valid && re_index == index) break;
        if (trigger == ON_DESCRIPTOR && desc_valid && desc_index == index) break;
        if (trigger == ON_ACCESS && cfg_req && access_number == index) break;
        if (trigger == AFTER_SEGMENT && re_segment_finished == index) break;
      end
      repeat (offset) begin
        @(posedge clk);
        #(phase);
      end

      // reset pulse of the stated length
      fork
        if (kind == COMPUTE || kind == BOTH) begin
          rst_n = 0;
          #(clk_cycles * clk_period);
          rst_n = 1;
          compute_releases++;
        end
        if (kind == REGISTER || kind == BOTH) begin
          reg_rst_n = 0;
          register_asserts++;
          #(reg_cycles * REG_PERIOD);
          reg_rst_n = 1;
          register_releases++;
        end
      join
    end
    ctl_done = 1;
  end

  // CYCLE BOOKKEEPING, CHECKERS AND STREAM DRIVERS
  bit rst_sampled;
  bit llr_held;
  logic [15:0] held_tag;
  logic [47:0] held_lane0;
  logic [47:0] held_lane1;
  bit draining;
  int drain_start;

  initial begin
    desc_valid = 0;
    desc_data = '0;
    re_valid = 0;
    re_tag = '0;
    re_lane0_data = '0;
    re_lane1_data = '0;
    llr_ready = 0;
    rst_sampled = 0;
    llr_held = 0;
    draining = 0;
    drain_start = 0;
    cycle = 0;
    segment = 0;
    re_index = 0;
    desc_index = 0;
    llr_index = 0;
    compute_releases = 0;
    register_asserts = 0;
    register_releases = 0;
    ctl_done = 0;
    reg_done = 0;
    traffic_done = 0;
    stall_count = 0;
    last_activity = 0;
    max_re_latency = 0;
    max_phasor_latency = 0;
    window_last = 0;
    window_pairs = 0;
    pairs_accepted = 0;
    llr_checked = 0;
    accesses_done = 0;
    accesses_cut = 0;
    errors = 0;
    data_errors = 0;
    window_first = -1;
    re_segment_finished = -1;
    access_number = -1;
    for (int i = 0; i < DESC_MAX; i++) begin
      desc_accept_cycle[i] = -1;
      late_wait_start[i] = -1;
    end
    for (int i = 0; i < 32768; i++) begin
      accept_cycle[i] = -1;
    end
  end

  always @(posedge clk) begin
    logic [143:0] item;
    logic [95:0]  desc_item;
    logic [127:0] expected;
    bit           want;
    int           key;
    int           latency;
    int           owner;

    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
    if (started && !traffic_done && cycle - last_activity > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (RE item %0d, descriptor %0d, LLR %0d)",
                     IDLE_LIMIT, re_index, desc_index, llr_index));
      finish_run();
    end

    if (started) begin
      // no transfer while the compute reset input is low
      if (!rst_n && (re_ready || desc_ready || llr_valid)) begin
        fail($sformatf("transfer offered in reset: re_ready %b desc_ready %b llr_valid %b", re_ready, desc_ready, llr_valid));
      end

      // reset asserted: what is in flight may be lost, and the drivers move to the next segment
      if (!rst_n && rst_sampled) begin
        segment++;
        while (llr_items[llr_index][127:124] == PAIR && int'(llr_items[llr_index][123:116]) < segment) begin
          key = tag_key(llr_items[llr_index][111:96]);
          if (accept_cycle[key] >= 0 && accept_segment[key] == segment - 1) begin
            latency = cycle - accept_cycle[key] - (stall_count - accept_stall[key]);
            if (latency > RE_LATENCY_LIMIT) begin
              fail($sformatf("LLR of %s lost: accepted %0d cycles before the reset", tag_text(llr_items[llr_index][111:96]), latency));
            end
          end
          llr_index++;
        end
        while (re_items[re_index][143:140] == PAIR && int'(re_items[re_index][139:132]) < segment) begin
          re_index++;
        end
        while (desc_items[desc_index][95:92] == PAIR && int'(desc_items[desc_index][91:84]) < segment) begin
          desc_index++;
        end
      end
      rst_sampled = rst_n;

      // a stalled LLR stays as it is until its transfer
      if (llr_held && rst_n && (!llr_valid || llr_tag != held_tag || llr_lane0_data != held_lane0 || llr_lane1_data != held_lane1)) begin
        fail($sformatf("stalled LLR of %s changed before its transfer", tag_text(held_tag)));
      end
      llr_held = llr_valid && !llr_ready && rst_n;
      held_tag = llr_tag;
      held_lane0 = llr_lane0_data;
      held_lane1 = llr_lane1_data;

      // LLR output
      if (llr_valid && llr_ready) begin
        last_activity = cycle;
        expected = llr_items[llr_index];
        key = tag_key(llr_tag);
        if (accept_cycle[key] < 0) begin
          fail($sformatf("LLR of %s, a pair never accepted", tag_text(llr_tag)));
        end else begin
          latency = cycle - accept_cycle[key] - (stall_count - accept_stall[key]);
          if (latency > max_re_latency) max_re_latency = latency;
          if (latency > RE_LATENCY_LIMIT) begin
            fail($sformatf("RE latency %0d for %s", latency, tag_text(llr_tag)));
          end
        end
        if (expected[127:124] != PAIR || int'(expected[123:116]) != segment) begin
          fail($sformatf("LLR of %s not expected", tag_text(llr_tag)));
        end else begin
          if (expected[111:96] != llr_tag) begin
            // look ahead in the segment, so that one lost LLR is reported once
            owner = llr_index;
            while (owner < llr_index + 2048 && llr_items[owner][127:124] == PAIR && int'(llr_items[owner][123:116]) == segment
                   && llr_items[owner][111:96] != llr_tag) begin
              owner++;
            end
            if (llr_items[owner][127:124] == PAIR && llr_items[owner][111:96] == llr_tag) begin
              fail($sformatf("LLR %0d to %0d missing (%s first), before %s", llr_index, owner - 1,
                             tag_text(expected[111:96]), tag_text(llr_tag)));
              llr_index = owner;
              expected = llr_items[llr_index];
            end else begin
              fail($sformatf("LLR %0d: tag %s, expected %s", llr_index, tag_text(llr_tag), tag_text(expected[111:96])));
            end
          end
          if (expected[111:96] == llr_tag && (expected[95:48] != llr_lane1_data || expected[47:0] != llr_lane0_data)) begin
            fail_data($sformatf("LLR %0d of %s: got lane0 %012h lane1 %012h, expected lane0 %012h lane1 %012h", llr_index,
                           tag_text(llr_tag), llr_lane0_data, llr_lane1_data, expected[47:0], expected[95:48]));
          end
          // an LLR that the model does not have leaves the pointer, one with a wrong bypass flag moves it
          if (expected[111:96] == llr_tag || {expected[111:108], expected[106:96]} == {llr_tag[15:12], llr_tag[10:0]}) begin
            llr_index++;
          end
          llr_checked++;
        end
      end
      if (llr_valid && !llr_ready) begin
        stall_count++;
      end

      // RE input
      if (re_valid && re_ready) begin
        last_activity = cycle;
        item = re_items[re_index];
        pairs_accepted++;
        if (!item[107]) begin
          key = tag_key(item[111:96]);
          accept_cycle[key] = cycle;
          accept_stall[key] = stall_count;
          accept_segment[key] = segment;
        end
        if (window_first < 0 && item[107] && item[102:96] == 0) begin
          window_first = cycle;
        end
        if (window_first >= 0) begin
          window_last = cycle;
          window_pairs++;
        end
        re_index++;
        if (re_items[re_index][143:140] != PAIR || int'(re_items[re_index][139:132]) != segment) begin
          re_segment_finished = segment;
        end
      end

      // descriptor input
      if (desc_valid && desc_ready) begin
        last_activity = cycle;
        desc_accept_cycle[desc_index] = cycle;
        desc_index++;
      end

      // next RE
      item = re_items[re_index];
      want = item[143:140] == PAIR && int'(item[139:132]) == segment;
      owner = int'(item[131:120]);
      if (want && (item[119:116] & LEAD) != 0) begin
        want = desc_accept_cycle[owner] >= 0 && cycle - desc_accept_cycle[owner] >= LEAD_CYCLES;
      end
      if (want && (item[119:116] & LATE) != 0 && late_wait_start[owner] < 0) begin
        late_wait_start[owner] = cycle;
      end
      if (want && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        want = 0;
      end
      re_valid <= #(INPUT_DELAY) want;
      re_tag <= #(INPUT_DELAY) want ? item[111:96] : 16'hFFFF;
      re_lane1_data <= #(INPUT_DELAY) want ? item[95:48] : '1;
      re_lane0_data <= #(INPUT_DELAY) want ? item[47:0] : '1;

      // next descriptor
      desc_item = desc_items[desc_index];
      want = desc_item[95:92] == PAIR && int'(desc_item[91:84]) == segment;
      if (want && (desc_item[83:80] & LATE) != 0) begin
        want = late_wait_start[desc_index] >= 0 && cycle - late_wait_start[desc_index] >= LATE_WAIT;
      end
      desc_valid <= #(INPUT_DELAY) want;
      desc_data <= #(INPUT_DELAY) want ? desc_item[67:0] : '1;

      // LLR backpressure
      llr_ready <= #(INPUT_DELAY) stall_percent == 0 || $urandom_range(99) >= stall_percent;

      // drain
      if (!draining && ctl_done && re_items[re_index][143:140] != PAIR) begin
        draining = 1;
        drain_start = cycle;
      end
      if (draining && !traffic_done) begin
        if (llr_items[llr_index][127:124] != PAIR) begin
          traffic_done = 1;
        end else if (cycle - drain_start > DRAIN_LIMIT) begin
          fail($sformatf("LLR %0d of %s never came out", llr_index, tag_text(llr_items[llr_index][111:96])));
          traffic_done = 1;
        end
      end
    end
  end

  // REGISTER PORT
  // cfg_ack changes on a rising reg_clk edge, so each change is judged against cfg_req as sampled on that edge.
  logic cfg_ack_sampled;
  logic cfg_req_sampled;
  logic reg_rst_sampled;

  always @(posedge reg_clk) begin
    if (started) begin
      if (!reg_rst_n && cfg_ack) begin
        fail("cfg_ack high while reg_rst_n is low");
      end
      if (cfg_ack && !cfg_ack_sampled && !cfg_req_sampled) begin
        fail("cfg_ack raised without a request");
      end
      if (!cfg_ack && cfg_ack_sampled && cfg_req_sampled && reg_rst_n && reg_rst_sampled) begin
        fail("cfg_ack dropped while the request is held");
      end
    end
    cfg_ack_sampled <= cfg_ack;
    cfg_req_sampled <= cfg_req;
    reg_rst_sampled <= reg_rst_n;
  end

  initial begin : register_driver
    logic [159:0] access;
    int op;
    int trigger;
    int index;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [31:0] alt;
    bit cut;
    int asserts;
    int waited;

    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    wait (started);

    for (int n = 0; n < REG_MAX; n++) begin
      access = reg_items[n];
      if (access[159:156] == END) begin
        break;
      end
      op = int'(access[159:156]);
      trigger = int'(access[155:152]);
      index = int'(access[151:136]);
      expect_value = access[95:64];
      mask = access[63:32];
      alt = access[31:0];

      case (trigger)
        AT_ITEM: wait (re_index >= index);
        AFTER_COMPUTE_RESET: wait (compute_releases > index);
        AFTER_REGISTER_RESET: wait (register_releases > index);
        AT_END: wait (traffic_done);
        AFTER_CYCLES: repeat (index) @(posedge clk);
        default: ;
      endcase

      // four-phase handshake, driven and sampled on the falling edge of reg_clk
      @(negedge reg_clk);
      asserts = register_asserts;
      cut = 0;
      data = '0;
      cfg_req = 1;
      cfg_write = op == WRITE;
      cfg_addr = access[135:128];
      cfg_wdata = access[127:96];
      access_number = n;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (register_asserts != asserts || !reg_rst_n) begin
          cut = 1;
          break;
        end
        if (cfg_ack) begin
          data = cfg_rdata;
          break;
        end
        waited++;
        if (waited > ACK_LIMIT) begin
          fail($sformatf("access %0d to 0x%02h: no cfg_ack", n, access[135:128]));
          break;
        end
      end
      cfg_req = 0;
      waited = 0;
      if (cut) begin
        wait (reg_rst_n);
      end else begin
        forever begin
          @(negedge reg_clk);
          if (register_asserts != asserts) break;
          if (!cfg_ack) break;
          waited++;
          if (waited > ACK_LIMIT) begin
            fail($sformatf("access %0d to 0x%02h: cfg_ack stays high", n, access[135:128]));
            break;
          end
        end
      end
      last_activity = cycle;
      accesses_done++;
      if (cut) begin
        accesses_cut++;
      end

      // read checks
      if (!cut) begin
        case (op)
          READ: begin
            if ((data & mask) != (expect_value & mask)) begin
              fail($sformatf("access %0d: read 0x%02h gave 0x%08h, expected 0x%08h", n, access[135:128], data, expect_value & mask));
            end
          end
          READ_EITHER: begin
            if ((data & mask) != (expect_value & mask) && (data & mask) != (alt & mask)) begin
              fail($sformatf("access %0d: read 0x%02h gave 0x%08h, expected 0x%08h or 0x%08h", n, access[135:128], data,
                             expect_value & mask, alt & mask));
            end
          end
          READ_LATENCY: begin
            if (data[31:8] != 0) begin
              fail($sformatf("PHASOR_LAT 0x%08h has bits above 7", data));
            end
            if (expect_value[0] && data[7:0] == 0) begin
              fail("PHASOR_LAT is 0 after slots were processed");
            end
            if (int'(data[7:0]) > max_phasor_latency) max_phasor_latency = int'(data[7:0]);
          end
          default: ;
        endcase
      end
    end
    reg_done = 1;
  end

  // END OF RUN
  task automatic finish_run();
    int throughput;

    $display("run %s: %0d pairs accepted, %0d LLR transfers checked, %0d register accesses (%0d cut by reg_rst_n), %0d cycles",
             test, pairs_accepted, llr_checked, accesses_done, accesses_cut, cycle);
    if (llr_checked > 0) begin
      $display("FIGURE re_latency %0d", max_re_latency);
    end
    $display("FIGURE phasor_latency %0d", max_phasor_latency);
    if (max_phasor_latency > PHASOR_LATENCY_LIMIT) begin
      fail($sformatf("phasor latency %0d over %0d", max_phasor_latency, PHASOR_LATENCY_LIMIT));
    end
    if (test == "workload") begin
      throughput = window_first < 0 ? 0 : int'((64'(window_pairs) * 2000) / 64'(window_last - window_first + 1));
      $display("FIGURE re_per_kcycle %0d", throughput);
      if (throughput < 2000) begin
        fail($sformatf("%0d RE per thousand cycles, short of 2000", throughput));
      end
    end
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors, %0d of them LLR values", errors, data_errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    wait (started);
    wait (traffic_done && reg_done);
    repeat (4) @(posedge clk);
    finish_run();
  end

endmodule
