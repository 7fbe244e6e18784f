from .formats import BitPacker, BitReader

REGISTER_BITS = 64


def is_le(mode):
    return mode in (3, 4)


class SyncWord:
    """Correlates the detector's decisions with the sync word or access address.

    cfg: mode, sync_word (64-bit int, bit 0 first on air), sync_thr. Each
    decision enters at bit 63 of a 64-bit shift register, so after 64
    decisions bit 0 holds the oldest. BR and EDR compare all 64 bits with the
    sync word; LE compares bits 63 to 32 (the newest 32 decisions) with the
    access address in sync_word bits 31 to 0. step(bit) returns
    (found, count): count is the number of matching bits and found is
    count >= sync_thr.
    """

    def __init__(self, cfg):
        self.mode = cfg["mode"]
        self.word = cfg["sync_word"] & ((1 << REGISTER_BITS) - 1)
        self.threshold = cfg["sync_thr"]
        self.init_state()

    def init_state(self):
        self.register = 0

    def warm(self, *args):
        return None

    def step(self, bit):
        self.register = (self.register >> 1) | ((bit & 1) << (REGISTER_BITS - 1))
        if is_le(self.mode):
            mismatch = (self.register >> 32) ^ (self.word & 0xFFFFFFFF)
            count = 32 - bin(mismatch).count("1")
        else:
            mismatch = self.register ^ self.word
            count = 64 - bin(mismatch).count("1")
        return count >= self.threshold, count

    def state_bits(self):
        return BitPacker().add("register", self.register, REGISTER_BITS).result()

    def load_state(self, value):
        self.register = BitReader(value).take(REGISTER_BITS)
