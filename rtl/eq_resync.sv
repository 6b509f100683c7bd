// Lost-slot detection for the ingest's resynchronization.
module eq_resync (
  input  logic [15:0] re_tag,
  input  logic        re_transfer,
  input  logic        started,
  input  logic        head_valid,
  input  logic        second_valid,
  input  logic        second_issued,
  input  logic [3:0]  head_slot_low,
  input  logic [3:0]  second_slot_low,
  input  logic        pop,
  input  logic        early_start,
  input  logic        tag_error_now,
  input  logic        late_now,
  input  logic        done_now,
  input  logic        jump_start,
  input  logic [6:0]  pair,
  output logic        queue_pop,
  output logic        hold_start,
  output logic        error_event,
  output logic        late_event,
  output logic        done_masked,
  output logic [6:0]  port_pair
);

  // LEADS
  // The lead of the offered slot tag over a descriptor's tag is taken modulo 16, and a lead of 1 to 7
  // counts as later.
  logic [3:0] offered_slot;
  logic [3:0] head_lead;
  logic [3:0] second_lead;
  logic       offered_start;

  assign offered_slot = re_tag[15:12];
  assign offered_start = re_tag[11:0] == 12'h800;
  assign head_lead = offered_slot - head_slot_low;
  assign second_lead = offered_slot - second_slot_low;

  // LOST SLOT
  // A DMRS pair 0 of a later slot, or any pair of the second's slot, shows that the head's slot was lost.
  // Other pairs never drop, so a stray slot costs at most the head. A slot that had not started has its
  // sequencer at rest, so dropping its head needs only the queue.
  logic head_lost;
  logic drop_head;
  logic start_second;
  logic second_ready;

  assign head_lost = head_valid & head_lead != 4'd0
                     & ((offered_start & (~head_lead[3] | (second_valid & ~second_lead[3])))
                        | (second_valid & second_lead == 4'd0));
  assign drop_head = re_transfer & ~started & head_lost;
  assign start_second = re_transfer & offered_start & second_valid & second_lead == 4'd0
                        & (started | head_lead != 4'd0);

  // A head dropped after its jump leaves jump_done set until the next jump starts.
  assign done_masked = done_now & ~jump_start;
  assign second_ready = second_valid & second_issued & done_masked;

  // INGEST CONTROLS
  assign queue_pop = pop | drop_head;
  assign hold_start = early_start | start_second;
  assign error_event = tag_error_now | drop_head;
  assign late_event = late_now | (start_second & ~second_ready);

  // A slot started from the second descriptor can follow a cut-short slot, whose pair count would then
  // reach the estimator with the held DMRS pair 0.
  assign port_pair = start_second ? 7'd0 : pair;

endmodule
