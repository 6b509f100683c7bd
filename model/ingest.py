"""Tag check and slot sequencing of the RE stream, one accepted transfer at a time."""

from model.estimator import subband_of

PAIRS = 96
QUEUE_DEPTH = 2
JUMP_LEAD = 200                           # cycles a descriptor must lead its DMRS pair 0
SLOT_START = 0x800                        # tag bits 11:0 of DMRS pair 0


def decode_descriptor(word):
    return dict(
        c_init=word & 0x7FFFFFFF,
        k0=(word >> 31) & 0x1FF,
        slot=(word >> 40) & 0xFF,
        source=(word >> 48) & 1,
        rv=(word >> 49) & 3,
        new_block=(word >> 51) & 1,
        modulation=(word >> 52) & 3,
        nsym=(word >> 54) & 0xF,
        start_symbol=(word >> 58) & 0xF,
        llr_scale=(word >> 62) & 0x3F,
    )


def re_tag(slot, symbol, pair):
    return ((slot & 0xF) << 12) | (int(symbol == 0) << 11) | (symbol << 7) | pair


def llr_tag(slot, symbol, pair, bypass=0):
    return ((slot & 0xF) << 12) | (bypass << 11) | (symbol << 7) | pair


def lead(tag, descriptor):
    """Slot tag of a pair minus the descriptor's slot number, modulo 16."""
    return ((tag >> 12) - descriptor["slot"]) % 16


class Ingest:
    def __init__(self, sbg=16):
        self.sbg = sbg
        self.reset()

    def reset(self):
        self.queue = []
        self.timing = []                  # per queue entry: late flag, pair counts at push and jump start
        self.resync = True
        self.started = False
        self.symbol = 0
        self.pair = 0
        self.count = 0

    def push(self, word, late=False):
        """late marks a descriptor that the front end sends after its slot's DMRS pair 0 was offered."""
        assert len(self.queue) < QUEUE_DEPTH
        jump = self.count if not self.queue or self.started else None
        self.queue.append(decode_descriptor(word))
        self.timing.append(dict(late=late, push=self.count, jump=jump, promoted=False))

    def waiting(self):
        """re_ready is low for want of a descriptor."""
        return not self.resync and not self.started and not self.queue

    def expected_tag(self):
        return re_tag(self.queue[0]["slot"], self.symbol, self.pair) if self.queue else None

    def _restart(self):
        self.started = False
        self.symbol = 0
        self.pair = 0

    def _pop(self):
        self.queue.pop(0)
        self.timing.pop(0)
        if self.timing and self.timing[0]["jump"] is None:
            self.timing[0].update(jump=self.count, promoted=True)

    def _late(self, entry, jump):
        """Late and doubt of a slot start, judged on the pair count since its Gold jump could begin.

        A jump that began with the push, or with a slot start next to the push, is covered by the front end's lead.
        One that began later, at a slot start or when the descriptor reached the head by a pop or a drop, is taken
        as done only after JUMP_LEAD accepted pairs, because each pair takes at least one cycle. Any shorter wait
        depends on cycle timing and is reported as a doubt.
        """
        if entry["late"] or jump is None:
            return True, False
        covered = jump == entry["push"] and not entry["promoted"]
        return False, not covered and self.count - jump < JUMP_LEAD

    def _begin(self, outcome, late, doubt):
        self.started = True
        self.resync = False
        if len(self.timing) > 1 and self.timing[1]["jump"] is None:
            self.timing[1]["jump"] = self.count
        outcome["start"] = True
        outcome["descriptor"] = self.queue[0]
        outcome["late"] = outcome["late"] or late
        outcome["doubt"] = doubt

    def _start_second(self, outcome):
        """Drop the head and start the second's slot on this DMRS pair 0."""
        late, doubt = self._late(self.timing[1], self.timing[1]["jump"])
        self._pop()
        self._restart()
        self._begin(outcome, late, doubt)
        outcome.update(kind="dmrs", symbol=0, pair=0)
        self.pair = 1

    def _judge(self, tag, outcome):
        """Release 1.3 table for a pair outside a slot: start the second, drop the head, or keep the queue.

        A DMRS pair 0 drops the head when it leads the head by 1 to 7, or the second by 0 to 7. Any other pair drops
        it only when it belongs to the second's slot. A lead of 0 over the head never drops.
        """
        if not self.queue:
            return
        second = self.queue[1] if len(self.queue) > 1 else None
        head_lead = lead(tag, self.queue[0])
        second_lead = lead(tag, second) if second is not None else None
        if head_lead == 0:
            return
        slot_start = tag & 0xFFF == SLOT_START
        if slot_start and second_lead == 0:
            outcome["error"] = True
            self._start_second(outcome)
        elif second_lead == 0 or (slot_start and (head_lead <= 7 or (second_lead is not None and second_lead <= 7))):
            outcome["error"] = True
            outcome["dropped"] = True
            self._pop()

    def accept(self, tag, jump_done=True):
        """Outcome of one accepted RE pair: kind drop, dmrs, data or error, with its fields.

        error is set for every pair that STATUS.tag_errors counts and that starts the combine afresh, whatever its
        kind. jump_done tells whether the head's Gold jump is complete. A slot start found in RESYNC before that is
        held until the jump is done (late), and then goes on as usual.
        """
        outcome = self._accept(tag, jump_done)
        self.count += 1
        return outcome

    def _accept(self, tag, jump_done):
        head = self.queue[0] if self.queue else None
        match = head is not None and tag == self.expected_tag()
        outcome = dict(kind="drop", start=False, data_start=False, symbol=self.symbol, pair=self.pair,
                       late=self.resync and match and not jump_done, error=False, dropped=False, cut_dmrs=False,
                       doubt=False)
        if self.resync and not match:
            self._judge(tag, outcome)
            return outcome
        if not match:
            outcome["kind"] = "error"
            outcome["error"] = True
            started = self.started
            outcome["cut_dmrs"] = started and self.symbol == 0
            self.resync = True
            if not started:
                self._judge(tag, outcome)
                return outcome
            # A DMRS pair 0 that cuts a slot short starts the second's slot, whose jump ran during the cut slot.
            second = self.queue[1] if len(self.queue) > 1 else None
            if tag & 0xFFF == SLOT_START and second is not None and lead(tag, second) == 0:
                self._start_second(outcome)
            else:
                self._pop()
                self._restart()
            return outcome

        if not self.started:
            entry = self.timing[0]
            late, doubt = self._late(entry, entry["jump"])
            self._begin(outcome, late, doubt)
        outcome["kind"] = "dmrs" if self.symbol == 0 else "data"
        if outcome["kind"] == "data":
            outcome["entry"] = head["source"] * self.sbg + subband_of(self.pair, self.sbg)
            outcome["tag"] = llr_tag(head["slot"], self.symbol, self.pair)
            outcome["data_start"] = self.symbol == 1 and self.pair == 0
            outcome["context"] = head
        last = self.pair == PAIRS - 1 and self.symbol == head["nsym"]
        if self.pair == PAIRS - 1:
            self.pair = 0
            self.symbol += 1
        else:
            self.pair += 1
        if last:
            self._pop()
            self._restart()
        return outcome
