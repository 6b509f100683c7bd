from model.combiner import Combiner
from model.demapper import demap, pack_llr
from model.estimator import estimate_slot
from model.ingest import Ingest, llr_tag
from model.lane import lane_re
from model.tracker import Tracker

PAIRS = 96
SBG = 16

RESET_CONFIG = {"init_gain": 0x100, "kp_shift": 1, "ki_shift": 4, "nf_shift": 2}


class SapodillaModel:
    """Slot-level model of the equalizer: RE pairs in acceptance order in, LLR transfers out."""

    def __init__(self, sbg=SBG, config=None):
        self.sbg = sbg
        self.config = dict(RESET_CONFIG if config is None else config)
        self.ingest = Ingest(sbg)
        self.tracker = Tracker(sbg)
        self.combiner = Combiner()
        self.tag_errors = 0
        self.late_descriptors = 0
        self.bypass_slots = 0
        self.timing_doubts = 0
        self.keep_equalized = False
        self.equalized = []
        self.compute_reset()

    def compute_reset(self):
        self.ingest.reset()
        self.tracker.reset()
        self.combiner.reset()
        self.dmrs = []
        self.estimates = None
        self.entries = None
        self.descriptor = None
        self.context = None

    def push_descriptor(self, word, late=False):
        self.ingest.push(word, late)

    def queue_room(self):
        return len(self.ingest.queue) < 2

    def accept(self, tag, lane0, lane1):
        """One accepted RE pair. Returns the LLR transfer it causes, (tag, lane0 word, lane1 word), or None."""
        outcome = self.ingest.accept(tag)
        kind = outcome["kind"]

        if outcome["error"]:
            self.tag_errors += 1
            self.combiner.tag_error()
            if outcome["cut_dmrs"]:
                self.tracker.abandon(self.descriptor["source"])
        if kind in ("error", "drop"):
            return None

        if kind == "dmrs":
            if outcome["start"]:
                self.late_descriptors += int(outcome["late"])
                self.timing_doubts += int(outcome["doubt"])
                self.descriptor = outcome["descriptor"]
                self.dmrs = []
            self.dmrs.append(lane0)
            if outcome["pair"] == PAIRS - 1:
                self._channel()
            return None

        if outcome["data_start"]:
            self.context = outcome["context"]
            if self.combiner.slot_start(self.context["new_block"], self.context["rv"]):
                self.bypass_slots += 1
        return self._equalize(outcome, lane0, lane1)

    def _channel(self):
        desc = self.descriptor
        lane0, lane1, subbands = estimate_slot(desc["c_init"], desc["k0"], self.dmrs, self.sbg)
        self.estimates = (lane0, lane1)
        sums = [band[:4] for band in subbands]
        noise = [band[4] for band in subbands]
        self.entries = self.tracker.process_slot(desc, sums, noise, self.config)

    def _equalize(self, outcome, lane0, lane1):
        symbol, pair = outcome["symbol"], outcome["pair"]
        band = outcome["entry"] % self.sbg
        entry = self.entries[symbol][band]
        context = self.context
        words = []
        for lane, y in enumerate((lane0, lane1)):
            num_i, num_q, weight = lane_re(y, self.estimates[lane][pair], entry)
            sums = self.combiner.combine(symbol, pair, lane, num_i, num_q, weight)
            if self.keep_equalized:
                self.equalized.append((self.descriptor["slot"], symbol, 2 * pair + lane, sums))
            words.append(pack_llr(demap(*sums, context["modulation"], context["llr_scale"])))
        tag = llr_tag(self.descriptor["slot"], symbol, pair, int(self.combiner.bypass))
        return tag, words[0], words[1]
