// Sapodilla-EQ top level: PDSCH repetition equalizer and combiner.
module sapodilla_eq
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,

  // DESCRIPTOR
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [67:0] desc_data,

  // RE INPUT
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [15:0] re_tag,
  input  logic [47:0] re_lane0_data,
  input  logic [47:0] re_lane1_data,

  // LLR OUTPUT
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [15:0] llr_tag,
  output logic [47:0] llr_lane0_data,
  output logic [47:0] llr_lane1_data,

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam int ENTRY_WIDTH = $clog2(2 * SBG);

  // Lane 1 and demapper 1 run in step with lane 0 and demapper 0, so their valid and tag outputs are open.
  // verilator lint_off PINCONNECTEMPTY

  // RESET SYNCHRONIZERS
  logic compute_reset_n;
  logic register_reset_n;
  logic handshake_reset_n;
  logic rst;
  logic reg_rst;
  logic handshake_rst;

  sync_2ff compute_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (compute_reset_n)
  );

  sync_2ff register_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (register_reset_n)
  );

  sync_2ff handshake_reset_sync (
    .clk      (clk),
    .data_in  (reg_rst_n),
    .data_out (handshake_reset_n)
  );

  // In test mode the resets follow the pins, because the synchronizer stages are not on the chains.
  assign rst = test_mode ? ~rst_n : ~compute_reset_n;
  assign reg_rst = test_mode ? ~reg_rst_n : ~register_reset_n;
  assign handshake_rst = test_mode ? ~reg_rst_n : ~handshake_reset_n;

  // PORT GATING
  // The raw reset inputs gate the handshakes so that no transfer is taken in the cycle a reset arrives.
  logic re_ready_reg;
  logic desc_ready_reg;
  logic llr_valid_reg;
  logic cfg_ack_reg;

  assign re_ready = re_ready_reg & rst_n;
  assign desc_ready = desc_ready_reg & rst_n;
  assign llr_valid = llr_valid_reg & rst_n;
  assign cfg_ack = cfg_ack_reg & reg_rst_n;

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // INGEST
  logic                   credit_ok;
  logic                   jump_start;
  logic [30:0]            jump_c_init;
  logic [8:0]             jump_k0;
  logic                   jump_done;
  logic                   dmrs_valid;
  logic [6:0]             dmrs_pair;
  logic [47:0]            dmrs_data;
  logic                   dmrs_last;
  logic                   slot_dmrs_start;
  logic                   slot_parity;
  logic                   slot_config_take;
  logic                   dmrs_source;
  logic [7:0]             dmrs_slot;
  logic [8:0]             dmrs_k0;
  logic [3:0]             dmrs_start_symbol;
  logic [3:0]             dmrs_nsym;
  logic                   data_valid;
  logic [3:0]             data_symbol;
  logic [6:0]             data_pair;
  logic [47:0]            data_lane0;
  logic [47:0]            data_lane1;
  logic [ENTRY_WIDTH-1:0] data_entry;
  logic [15:0]            data_tag;
  logic                   data_accept;
  logic                   slot_data_start;
  logic [1:0]             ctx_rv;
  logic                   ctx_new_block;
  logic [1:0]             ctx_modulation;
  logic [5:0]             ctx_llr_scale;
  logic                   tag_error;
  logic                   late_descriptor;
  logic                   re_transfer;
  logic                   started;
  logic                   head_valid;
  logic                   second_valid;
  logic                   second_issued;
  logic [3:0]             head_slot_low;
  logic [3:0]             second_slot_low;
  logic                   pop;
  logic                   early_start;
  logic                   tag_error_now;
  logic                   late_now;
  logic                   done_now;
  logic [6:0]             pair;
  logic                   queue_pop;
  logic                   hold_start;
  logic                   error_event;
  logic                   late_event;
  logic                   done_masked;
  logic [6:0]             port_pair;

  eq_ingest ingest (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .re_valid          (re_valid),
    .re_tag            (re_tag),
    .re_lane0_data     (re_lane0_data),
    .re_lane1_data     (re_lane1_data),
    .re_ready_reg      (re_ready_reg),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready_reg    (desc_ready_reg),
    .credit_ok         (credit_ok),
    .jump_start        (jump_start),
    .jump_c_init       (jump_c_init),
    .jump_k0           (jump_k0),
    .jump_done         (jump_done),
    .dmrs_valid        (dmrs_valid),
    .dmrs_pair         (dmrs_pair),
    .dmrs_data         (dmrs_data),
    .dmrs_last         (dmrs_last),
    .slot_dmrs_start   (slot_dmrs_start),
    .slot_parity       (slot_parity),
    .slot_config_take  (slot_config_take),
    .dmrs_source       (dmrs_source),
    .dmrs_slot         (dmrs_slot),
    .dmrs_k0           (dmrs_k0),
    .dmrs_start_symbol (dmrs_start_symbol),
    .dmrs_nsym         (dmrs_nsym),
    .data_valid        (data_valid),
    .data_symbol       (data_symbol),
    .data_pair         (data_pair),
    .data_lane0        (data_lane0),
    .data_lane1        (data_lane1),
    .data_entry        (data_entry),
    .data_tag          (data_tag),
    .data_accept       (data_accept),
    .slot_data_start   (slot_data_start),
    .ctx_source        (),
    .ctx_rv            (ctx_rv),
    .ctx_new_block     (ctx_new_block),
    .ctx_modulation    (ctx_modulation),
    .ctx_llr_scale     (ctx_llr_scale),
    .tag_error         (tag_error),
    .late_descriptor   (late_descriptor),
    .re_transfer       (re_transfer),
    .started           (started),
    .head_valid        (head_valid),
    .second_valid      (second_valid),
    .second_issued     (second_issued),
    .head_slot_low     (head_slot_low),
    .second_slot_low   (second_slot_low),
    .pop               (pop),
    .early_start       (early_start),
    .tag_error_now     (tag_error_now),
    .late_now          (late_now),
    .done_now          (done_now),
    .pair              (pair),
    .queue_pop         (queue_pop),
    .hold_start        (hold_start),
    .error_event       (error_event),
    .late_event        (late_event),
    .done_masked       (done_masked),
    .port_pair         (port_pair)
  );

  // CHANNEL ESTIMATOR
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
  logic        read_first_symbol;

  assign read_first_symbol = data_symbol == 4'd1;

  eq_channel_estimator estimator (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .jump_start        (jump_start),
    .jump_c_init       (jump_c_init),
    .jump_k0           (jump_k0),
    .jump_done         (jump_done),
    .slot_dmrs_start   (slot_dmrs_start),
    .slot_parity       (slot_parity),
    .dmrs_source       (dmrs_source),
    .dmrs_valid        (dmrs_valid),
    .dmrs_pair         (dmrs_pair),
    .dmrs_data         (dmrs_data),
    .dmrs_last         (dmrs_last),
    .read_valid        (data_valid),
    .read_pair         (data_pair),
    .read_first_symbol (read_first_symbol),
    .est_lane0         (est_lane0),
    .est_lane1         (est_lane1),
    .sb_valid          (sb_valid),
    .sb_index          (sb_index),
    .sb_sum0_i         (sb_sum0_i),
    .sb_sum0_q         (sb_sum0_q),
    .sb_sum1_i         (sb_sum1_i),
    .sb_sum1_q         (sb_sum1_q),
    .sb_noise          (sb_noise),
    .sb_last           (sb_last),
    .sb_source         (sb_source),
    .sb_slot           (sb_slot)
  );

  // RESYNCHRONIZATION
  eq_resync resync (
    .re_tag          (re_tag),
    .re_transfer     (re_transfer),
    .started         (started),
    .head_valid      (head_valid),
    .second_valid    (second_valid),
    .second_issued   (second_issued),
    .head_slot_low   (head_slot_low),
    .second_slot_low (second_slot_low),
    .pop             (pop),
    .early_start     (early_start),
    .tag_error_now   (tag_error_now),
    .late_now        (late_now),
    .done_now        (done_now),
    .jump_start      (jump_start),
    .pair            (pair),
    .queue_pop       (queue_pop),
    .hold_start      (hold_start),
    .error_event     (error_event),
    .late_event      (late_event),
    .done_masked     (done_masked),
    .port_pair       (port_pair)
  );

  // TRACKER
  logic                   w0_enable;
  logic [ENTRY_WIDTH-1:0] w0_index;
  logic [35:0]            w0_data;
  logic [7:0]             phasor_latency;
  logic                   phasor_latency_valid;
  logic [3:0]             kp_shift;
  logic [3:0]             ki_shift;
  logic [3:0]             nf_shift;
  logic [11:0]            init_gain;

  eq_tracker tracker (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .sb_valid             (sb_valid),
    .sb_index             (sb_index),
    .sb_sum0_i            (sb_sum0_i),
    .sb_sum0_q            (sb_sum0_q),
    .sb_sum1_i            (sb_sum1_i),
    .sb_sum1_q            (sb_sum1_q),
    .sb_noise             (sb_noise),
    .sb_last              (sb_last),
    .sb_source            (sb_source),
    .sb_slot              (sb_slot),
    .slot_dmrs_start      (slot_dmrs_start),
    .slot_parity          (slot_parity),
    .slot_config_take     (slot_config_take),
    .dmrs_source          (dmrs_source),
    .dmrs_slot            (dmrs_slot),
    .dmrs_k0              (dmrs_k0),
    .dmrs_start_symbol    (dmrs_start_symbol),
    .dmrs_nsym            (dmrs_nsym),
    .dmrs_last            (dmrs_last),
    .data_valid           (data_valid),
    .data_symbol          (data_symbol),
    .data_pair            (data_pair),
    .kp_shift             (kp_shift),
    .ki_shift             (ki_shift),
    .nf_shift             (nf_shift),
    .init_gain            (init_gain),
    .w0_enable            (w0_enable),
    .w0_index             (w0_index),
    .w0_data              (w0_data),
    .phasor_latency       (phasor_latency),
    .phasor_latency_valid (phasor_latency_valid)
  );

  // REGISTER FILE
  logic [35:0]            r0_data;
  logic [35:0]            r1_data;
  logic [ENTRY_WIDTH-1:0] r3_index;
  logic [35:0]            r3_data;
  logic                   w1_enable;
  logic [ENTRY_WIDTH-1:0] w1_index;
  logic [35:0]            w1_data;

  eq_phasor_regfile regfile (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .r0_index  (data_entry),
    .r0_data   (r0_data),
    .r1_index  (data_entry),
    .r1_data   (r1_data),
    .r3_index  (r3_index),
    .r3_data   (r3_data),
    .w0_enable (w0_enable),
    .w0_index  (w0_index),
    .w0_data   (w0_data),
    .w1_enable (w1_enable),
    .w1_index  (w1_index),
    .w1_data   (w1_data)
  );

  // MRC LANES
  logic        lead_valid;
  logic [15:0] lead_tag;
  logic        lane_valid;
  logic [15:0] lane_tag;
  logic [17:0] lane0_num_i;
  logic [17:0] lane0_num_q;
  logic [15:0] lane0_weight;
  logic [17:0] lane1_num_i;
  logic [17:0] lane1_num_q;
  logic [15:0] lane1_weight;

  eq_mrc_lane lane0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (data_valid),
    .in_tag     (data_tag),
    .in_y       (data_lane0),
    .in_entry   (r0_data),
    .in_est     (est_lane0),
    .lead_valid (lead_valid),
    .lead_tag   (lead_tag),
    .out_valid  (lane_valid),
    .out_tag    (lane_tag),
    .out_num_i  (lane0_num_i),
    .out_num_q  (lane0_num_q),
    .out_weight (lane0_weight)
  );

  eq_mrc_lane lane1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (data_valid),
    .in_tag     (data_tag),
    .in_y       (data_lane1),
    .in_entry   (r1_data),
    .in_est     (est_lane1),
    .lead_valid (),
    .lead_tag   (),
    .out_valid  (),
    .out_tag    (),
    .out_num_i  (lane1_num_i),
    .out_num_q  (lane1_num_q),
    .out_weight (lane1_weight)
  );

  // COMBINER
  logic        sum_valid;
  logic [15:0] sum_tag;
  logic [21:0] sum0_num_i;
  logic [21:0] sum0_num_q;
  logic [19:0] sum0_weight;
  logic [21:0] sum1_num_i;
  logic [21:0] sum1_num_q;
  logic [19:0] sum1_weight;
  logic        bypass_slot;

  eq_combiner combiner (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_data_start  (slot_data_start),
    .ctx_new_block    (ctx_new_block),
    .ctx_rv           (ctx_rv),
    .tag_error        (tag_error),
    .lead_valid       (lead_valid),
    .lead_tag         (lead_tag),
    .in_valid         (lane_valid),
    .in_tag           (lane_tag),
    .in_lane0_num_i   (lane0_num_i),
    .in_lane0_num_q   (lane0_num_q),
    .in_lane0_weight  (lane0_weight),
    .in_lane1_num_i   (lane1_num_i),
    .in_lane1_num_q   (lane1_num_q),
    .in_lane1_weight  (lane1_weight),
    .out_valid        (sum_valid),
    .out_tag          (sum_tag),
    .out_lane0_num_i  (sum0_num_i),
    .out_lane0_num_q  (sum0_num_q),
    .out_lane0_weight (sum0_weight),
    .out_lane1_num_i  (sum1_num_i),
    .out_lane1_num_q  (sum1_num_q),
    .out_lane1_weight (sum1_weight),
    .bypass_slot      (bypass_slot)
  );

  // DEMAPPERS
  logic        llr_in_valid;
  logic [15:0] llr_in_tag;
  logic [47:0] llr0;
  logic [47:0] llr1;

  eq_demapper demapper0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .modulation (ctx_modulation),
    .llr_scale  (ctx_llr_scale),
    .in_valid   (sum_valid),
    .in_tag     (sum_tag),
    .in_num_i   (sum0_num_i),
    .in_num_q   (sum0_num_q),
    .in_weight  (sum0_weight),
    .out_valid  (llr_in_valid),
    .out_tag    (llr_in_tag),
    .out_llr    (llr0)
  );

  eq_demapper demapper1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .modulation (ctx_modulation),
    .llr_scale  (ctx_llr_scale),
    .in_valid   (sum_valid),
    .in_tag     (sum_tag),
    .in_num_i   (sum1_num_i),
    .in_num_q   (sum1_num_q),
    .in_weight  (sum1_weight),
    .out_valid  (),
    .out_tag    (),
    .out_llr    (llr1)
  );

  // LLR OUTPUT
  eq_llr_output llr_output (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (llr_in_valid),
    .in_tag         (llr_in_tag),
    .in_llr0        (llr0),
    .in_llr1        (llr1),
    .llr_ready      (llr_ready),
    .llr_valid_reg  (llr_valid_reg),
    .llr_tag        (llr_tag),
    .llr_lane0_data (llr_lane0_data),
    .llr_lane1_data (llr_lane1_data),
    .data_accept    (data_accept),
    .credit_ok      (credit_ok)
  );

  // REGISTER PORT
  eq_register_port register_port (
    .scan_en              (scan_en),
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


endmodule
