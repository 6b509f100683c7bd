from model.fixed import rs, ru

PAIRS = 96


class Combiner:
    def __init__(self):
        self.memory = {}
        self.reset()

    def reset(self):
        self.mask = 0
        self.rv = None
        self.bypass = False

    def tag_error(self):
        self.mask = 0
        self.rv = None

    def slot_start(self, new_block, rv):
        if new_block:
            self.mask = 0
        if new_block or self.rv is None:
            self.rv = rv
        self.bypass = rv != self.rv
        return self.bypass

    def combine(self, symbol, pair, lane, num_i, num_q, weight):
        if self.bypass:
            return num_i, num_q, weight
        word = PAIRS * (symbol - 1) + pair
        bit = 1 << (symbol - 1)
        if self.mask & bit:
            old_i, old_q, old_weight = self.memory[(word, lane)]
        else:
            old_i, old_q, old_weight = 0, 0, 0
        sums = (rs(old_i + num_i, 0, 22), rs(old_q + num_q, 0, 22), ru(old_weight + weight, 0, 20))
        self.memory[(word, lane)] = sums

        # The symbol counts as written once both lanes of its last pair are in.
        if pair == PAIRS - 1 and lane == 1:
            self.mask |= bit
        return sums
