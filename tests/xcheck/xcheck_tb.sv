// Four-state check that no control output is unknown after reset.
`timescale 1ps / 1ps

module xcheck_tb;

  localparam int CLK_PERIOD = 1017;
  localparam int REG_CLK_PERIOD = 5000;
  localparam int RESET_CYCLES = 40;           // clk cycles, longer than both minimum reset lengths
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // INPUTS
  // Valid and request inputs are low and every data input is unknown.
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic        re_valid = 1'b0;
  logic        llr_ready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'bx;
  logic [7:0]  cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic [67:0] desc_data = 'x;
  logic [15:0] re_tag = 'x;
  logic [47:0] re_lane0_data = 'x;
  logic [47:0] re_lane1_data = 'x;
  logic [15:0] scan_in = 'x;

  logic        desc_ready;
  logic        re_ready;
  logic        llr_valid;
  logic [15:0] llr_tag;
  logic [47:0] llr_lane0_data;
  logic [47:0] llr_lane1_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  sapodilla_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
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

  // CHECK
  logic [19:0] controls;
  int          unknown_cycles = 0;
  int          busy_in_reset = 0;
  logic        released = 1'b0;

  assign controls = {re_ready, desc_ready, llr_valid, cfg_ack, scan_out};

  always @(posedge clk) begin
    if (!released && {re_ready, desc_ready, llr_valid, cfg_ack} !== 4'b0000) begin
      busy_in_reset++;
    end
    if (released && (^controls === 1'bx)) begin
      if (unknown_cycles == 0) begin
        $display("first unknown at %0t: re_ready %b desc_ready %b llr_valid %b cfg_ack %b scan_out %b", $time,
                 re_ready, desc_ready, llr_valid, cfg_ack, scan_out);
      end
      unknown_cycles++;
    end
  end

  // +no_compute_reset keeps rst_n high throughout, so the check must fail.
  initial begin
    if ($test$plusargs("no_compute_reset")) begin
      rst_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #300;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("%0d cycles with an unknown control output, %0d cycles with a handshake high in reset",
             unknown_cycles, busy_in_reset);
    if (unknown_cycles == 0 && busy_in_reset == 0) begin
      $display("PASS xcheck");
    end else begin
      $fatal(1, "FAIL xcheck");
    end
    $finish;
  end

endmodule
