"""Tag check and slot sequencing of the RE stream, one accepted transfer at a time."""

from model.estimator import subband_of

PAIRS = 96
QUEUE_DEPTH = 2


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


class Ingest:
    def __init__(self, sbg=16):
        self.sbg = sbg
        self.reset()

    def reset(self):
        self.queue = []
        self.resync = True
        self.started = False
        self.symbol = 0
        self.pair = 0

    def push(self, word):
        assert len(self.queue) < QUEUE_DEPTH
        self.queue.append(decode_descriptor(word))

    def expected_tag(self):
        return re_tag(self.queue[0]["slot"], self.symbol, self.pair) if self.queue else None

    def _restart(self):
        self.started = False
        self.symbol = 0
        self.pair = 0

    def accept(self, tag, jump_done=True):
        """Outcome of one accepted RE pair: drop, dmrs, data or error, with its fields.

        jump_done tells whether the head's Gold jump is complete. A slot start found in RESYNC
        before that is held until the jump is done (late), and then goes on as usual.
        """
        head = self.queue[0] if self.queue else None
        match = head is not None and tag == self.expected_tag()
        outcome = dict(kind="drop", start=False, data_start=False, symbol=self.symbol, pair=self.pair,
                       late=self.resync and match and not jump_done)
        if self.resync and not match:
            return outcome
        if not match:
            outcome["kind"] = "error"
            if self.started:
                self.queue.pop(0)
            self._restart()
            self.resync = True
            return outcome

        if not self.started:
            self.started = True
            self.resync = False
            outcome["start"] = True
            outcome["descriptor"] = head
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
            self.queue.pop(0)
            self._restart()
        return outcome
