// RE and descriptor ingest with tag check and slot sequencing.
module eq_ingest
  import eq_pkg::*;
#(
  parameter int SUBBANDS = SBG,
  parameter int ENTRY_WIDTH = $clog2(2 * SUBBANDS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // PORTS
  input  logic                   re_valid,
  input  logic [15:0]            re_tag,
  input  logic [47:0]            re_lane0_data,
  input  logic [47:0]            re_lane1_data,
  output logic                   re_ready_reg,
  input  logic                   desc_valid,
  input  logic [67:0]            desc_data,
  output logic                   desc_ready_reg,
  input  logic                   credit_ok,

  // GOLD JUMP
  output logic                   jump_start,
  output logic [30:0]            jump_c_init,
  output logic [8:0]             jump_k0,
  input  logic                   jump_done,

  // DMRS SYMBOL
  output logic                   dmrs_valid,
  output logic [6:0]             dmrs_pair,
  output logic [47:0]            dmrs_data,
  output logic                   dmrs_last,
  output logic                   slot_dmrs_start,
  output logic                   slot_parity,          // toggles with each slot start
  output logic                   slot_config_take,
  output logic                   dmrs_source,
  output logic [7:0]             dmrs_slot,
  output logic [8:0]             dmrs_k0,
  output logic [3:0]             dmrs_start_symbol,
  output logic [3:0]             dmrs_nsym,

  // DATA SYMBOLS
  output logic                   data_valid,
  output logic [3:0]             data_symbol,
  output logic [6:0]             data_pair,
  output logic [47:0]            data_lane0,
  output logic [47:0]            data_lane1,
  output logic [ENTRY_WIDTH-1:0] data_entry,
  output logic [15:0]            data_tag,
  output logic                   data_accept,

  // SLOT CONTEXT
  output logic                   slot_data_start,
  output logic                   ctx_source,
  output logic [1:0]             ctx_rv,
  output logic                   ctx_new_block,
  output logic [1:0]             ctx_modulation,
  output logic [5:0]             ctx_llr_scale,

  // STATUS
  output logic                   tag_error,
  output logic                   late_descriptor,

  // RESYNCHRONIZATION
  output logic                   re_transfer,
  output logic                   started,
  output logic                   head_valid,
  output logic                   second_valid,
  output logic                   second_issued,
  output logic [3:0]             head_slot_low,
  output logic [3:0]             second_slot_low,
  output logic                   pop,
  output logic                   early_start,
  output logic                   tag_error_now,
  output logic                   late_now,
  output logic                   done_now,
  output logic [6:0]             pair,
  input  logic                   queue_pop,
  input  logic                   hold_start,
  input  logic                   error_event,
  input  logic                   late_event,
  input  logic                   done_masked,
  input  logic [6:0]             port_pair
);

  localparam int LAST_PAIR = PAIRS - 1;

  // DESCRIPTOR QUEUE
  logic [DESC_W-1:0] entry_data [2];
  logic [1:0]        entry_valid;
  logic [1:0]        entry_issued;     // Gold jump requested
  logic              read_pointer;
  logic              write_pointer;

  logic [DESC_W-1:0] head;
  logic [DESC_W-1:0] second;
  logic              head_issued;

  assign head = entry_data[read_pointer];
  assign second = entry_data[~read_pointer];
  assign head_valid = entry_valid[read_pointer];
  assign head_issued = entry_issued[read_pointer];
  assign second_valid = entry_valid[~read_pointer];
  assign second_issued = entry_issued[~read_pointer];

  logic [3:0] head_nsym;
  logic       head_source;

  assign head_slot_low = head[D_SLOT_LSB +: 4];
  assign head_nsym = head[D_NSYM_LSB +: 4];
  assign head_source = head[D_SOURCE];
  assign second_slot_low = second[D_SLOT_LSB +: 4];

  // SEQUENCER STATE
  logic       resync;
  logic [3:0] symbol;                 // expected next pair
  logic       late_seen;
  logic       start_pending;          // slot start held in the port registers until its jump is done

  // TAG CHECK
  logic        desc_transfer;
  logic [15:0] expected_tag;
  logic        tag_match;
  logic        head_ready;
  logic        second_ready;
  logic        last_expected;

  assign re_transfer = re_valid & re_ready_reg;
  assign desc_transfer = desc_valid & desc_ready_reg;
  assign expected_tag = {head_slot_low, symbol == 4'd0, symbol, pair};
  assign tag_match = re_tag == expected_tag;

  // The estimator clears jump_done one cycle after the slot start, so it is masked in that cycle.
  assign done_now = jump_done & ~slot_dmrs_start;
  assign head_ready = head_valid & head_issued & done_masked;
  assign second_ready = second_valid & second_issued & done_masked;
  assign last_expected = pair == LAST_PAIR[6:0] && symbol == head_nsym;

  // SLOT EVENTS
  logic start_slot;
  logic slot_accept;
  logic slot_end;
  logic push;
  logic held_start;
  logic begin_slot;

  assign start_slot = re_transfer & ~started & tag_match & head_ready;
  assign held_start = start_pending & head_ready;
  assign begin_slot = start_slot | held_start;
  assign slot_accept = re_transfer & started & tag_match;
  assign slot_end = slot_accept & last_expected;
  assign tag_error_now = re_transfer & ~resync & ~tag_match;
  assign pop = slot_end | (tag_error_now & started);
  assign push = desc_transfer;

  // JUMP REQUESTS
  logic engine_busy;
  logic issue_head;
  logic issue_second;
  logic issue;

  assign engine_busy = (head_valid & head_issued & ~started) | (second_valid & second_issued);
  assign issue_head = ~engine_busy & head_valid & ~head_issued;
  assign issue_second = ~engine_busy & head_issued & second_valid & ~second_issued;
  assign issue = issue_head | issue_second;

  // READY A CYCLE AHEAD
  logic ready_state;
  logic re_ready_next;
  logic waiting_for_head;

  // Apart from a slot start held for its jump, only the end of a slot can lead to a wait for the next
  // descriptor. Every other outcome of a transfer (next pair, tag error, RESYNC drop) is ready again.
  always_comb begin
    if (hold_start) begin
      ready_state = 1'b0;
    end else if (re_transfer) begin
      ready_state = ~started | ~tag_match | ~last_expected | second_ready;
    end else if (start_pending) begin
      ready_state = held_start;
    end else begin
      ready_state = resync | started | head_ready;
    end
  end

  assign re_ready_next = credit_ok & ready_state;

  // A slot start found in RESYNC before its jump is done stays in the port registers, and re_ready
  // is held low until the jump is done, as for any late descriptor.
  assign waiting_for_head = ~started & ~resync & ~head_ready;
  assign early_start = re_transfer & resync & tag_match & head_valid & ~head_ready;
  // A slot is late when its own DMRS pair 0 (the head's expected tag) is offered before its jump is done.
  // A pair offered with the queue empty counts once its descriptor is the head and the pair is still offered.
  assign late_now = ((re_valid & waiting_for_head & head_valid & tag_match) | early_start) & ~late_seen;

  // STATUS PULSES
  // The port gates re_ready and desc_ready with the raw rst_n, which this unit does not see, so at the
  // two edges before rst arrives it can take a pair that was never transferred. The status pulses
  // pass three registers cleared by rst, so such a pair is never counted.
  logic [2:0] tag_error_pipe;
  logic [2:0] late_pipe;

  assign tag_error = tag_error_pipe[2];
  assign late_descriptor = late_pipe[2];

  // CONTROL REGISTERS
  logic [1:0] queue_count;

  assign queue_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_issued <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      resync <= 1'b1;
      started <= 1'b0;
      symbol <= '0;
      pair <= '0;
      late_seen <= 1'b0;
      start_pending <= 1'b0;
      re_ready_reg <= 1'b0;
      desc_ready_reg <= 1'b0;
      jump_start <= 1'b0;
      dmrs_valid <= 1'b0;
      dmrs_last <= 1'b0;
      slot_dmrs_start <= 1'b0;
      slot_parity <= 1'b0;
      slot_config_take <= 1'b0;
      data_valid <= 1'b0;
      data_accept <= 1'b0;
      slot_data_start <= 1'b0;
      tag_error_pipe <= '0;
      late_pipe <= '0;
    end else begin
      // queue
      if (issue_head) begin
        entry_issued[read_pointer] <= 1'b1;
      end
      if (issue_second) begin
        entry_issued[~read_pointer] <= 1'b1;
      end
      if (queue_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        entry_issued[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_issued[write_pointer] <= 1'b0;
        write_pointer <= ~write_pointer;
      end

      // sequencer
      if (tag_error_now) begin
        resync <= 1'b1;
      end else if (begin_slot) begin
        resync <= 1'b0;
      end
      if (pop) begin
        started <= 1'b0;
      end else if (begin_slot) begin
        started <= 1'b1;
      end
      if (hold_start) begin
        start_pending <= 1'b1;
      end else if (held_start) begin
        start_pending <= 1'b0;
      end

      if (pop || tag_error_now) begin
        symbol <= '0;
        pair <= '0;
      end else if (begin_slot || slot_accept) begin
        if (pair == LAST_PAIR[6:0]) begin
          symbol <= symbol + 4'd1;
          pair <= '0;
        end else begin
          pair <= pair + 7'd1;
        end
      end

      if (begin_slot || tag_error_now) begin
        late_seen <= 1'b0;
      end else if (late_now) begin
        late_seen <= 1'b1;
      end

      // handshakes
      re_ready_reg <= re_ready_next;
      desc_ready_reg <= queue_count + {1'b0, push} < 2'd2;
      jump_start <= issue;

      // pulses
      dmrs_valid <= begin_slot | (slot_accept & symbol == 4'd0);
      dmrs_last <= slot_accept & symbol == 4'd0 & pair == LAST_PAIR[6:0];
      slot_dmrs_start <= begin_slot;
      slot_parity <= slot_parity ^ begin_slot;
      // the cycle after a slot's DMRS pair 0 is accepted, also when its start is held for the jump
      slot_config_take <= start_slot | hold_start;
      data_valid <= slot_accept & symbol != 4'd0;
      data_accept <= slot_accept & symbol != 4'd0;
      slot_data_start <= slot_accept & symbol == 4'd1 & pair == 7'd0;
      tag_error_pipe <= {tag_error_pipe[1:0], error_event};
      late_pipe <= {late_pipe[1:0], late_event};
    end
  end

  // DESCRIPTOR ENTRIES
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic              entry_clk;
    logic [DESC_W-1:0] stored;

    clock_gate entry_gate (
      .clk       (clk),
      .enable    ((push & write_pointer == 1'(i)) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= desc_data;
    end

    assign entry_data[i] = stored;
  end

  // PORT REGISTERS
  // The register-file entry is looked up from the expected pair, which is registered state, so the
  // late re_tag input only decides whether the port registers load.
  function automatic logic [256*ENTRY_WIDTH-1:0] entry_table();
    logic [256*ENTRY_WIDTH-1:0] table_bits;
    table_bits = '0;
    for (int source = 0; source < 2; source++) begin
      for (int m = 0; m < PAIRS; m++) begin
        table_bits[(128 * source + m) * ENTRY_WIDTH +: ENTRY_WIDTH] = ENTRY_WIDTH'(source * SUBBANDS + m * SUBBANDS / PAIRS);
      end
    end
    return table_bits;
  endfunction

  localparam logic [256*ENTRY_WIDTH-1:0] ENTRY_TABLE = entry_table();

  logic                   port_clk;
  logic [7:0]             entry_position;
  logic [ENTRY_WIDTH-1:0] entry_next;

  assign entry_position = {head_source, pair};
  assign entry_next = ENTRY_TABLE[entry_position * ENTRY_WIDTH +: ENTRY_WIDTH];

  clock_gate port_gate (
    .clk       (clk),
    .enable    (re_transfer | rst),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data_lane0 <= re_lane0_data;
    data_lane1 <= re_lane1_data;
    data_symbol <= symbol;
    data_pair <= port_pair;
    data_entry <= entry_next;
    data_tag <= {head_slot_low, 1'b0, symbol, port_pair};
  end

  assign dmrs_data = data_lane0;
  assign dmrs_pair = data_pair;

  // JUMP REQUEST FIELDS
  logic jump_clk;
  logic [39:0]       jump_entry;

  assign jump_entry = issue_head ? head[39:0] : second[39:0];

  clock_gate jump_gate (
    .clk       (clk),
    .enable    (issue | rst),
    .scan_en   (scan_en),
    .gated_clk (jump_clk)
  );

  always_ff @(posedge jump_clk) begin
    jump_c_init <= jump_entry[D_CINIT_LSB +: 31];
    jump_k0 <= jump_entry[D_K0_LSB +: 9];
  end

  // SLOT FIELDS
  // The fields follow the head until its slot begins and hold while it runs. The tracker reads them only in the
  // cycle after the slot begins, and the gate's enable then comes from a register, not from the late re_tag.
  logic slot_clk;

  clock_gate slot_gate (
    .clk       (clk),
    .enable    (~started | rst),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    dmrs_source <= head[D_SOURCE];
    dmrs_slot <= head[D_SLOT_LSB +: 8];
    dmrs_k0 <= head[D_K0_LSB +: 9];
    dmrs_start_symbol <= head[D_START_LSB +: 4];
    dmrs_nsym <= head[D_NSYM_LSB +: 4];
  end

  // DATA CONTEXT
  always_ff @(posedge clk) begin
    if (slot_accept && symbol == 4'd1 && pair == 7'd0) begin
      ctx_source <= head[D_SOURCE];
      ctx_rv <= head[D_RV_LSB +: 2];
      ctx_new_block <= head[D_NEW_BLOCK];
      ctx_modulation <= head[D_MOD_LSB +: 2];
      ctx_llr_scale <= head[D_SCALE_LSB +: 6];
    end
  end

endmodule
