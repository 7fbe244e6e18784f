from .formats import BitPacker, BitReader, to_signed

BLOCK = 32                                  # samples of one context per power block
SUM_WIDTH = 18                              # 32 x (2048 + 2048) fits
CODE_WIDTH = 3
DEFAULT_CODE = 0                            # first block after enable or reset
TARGET_MSB = 15                             # sum << code stays below 2**16


def magnitude(i, q):
    """|I| + |Q| of a signed 12-bit sample, 0 to 4096."""
    return abs(i) + abs(q)


def code_of(block_sum):
    """Gain code for the next block: the largest left shift g, at most 7, with
    block_sum << g below 2**16. A block sum of 0 gives 7."""
    if block_sum <= 0:
        return 7
    return max(0, min(7, TARGET_MSB - (block_sum.bit_length() - 1)))


class Agc:
    """Write-side AGC of one context.

    cfg is accepted for the common constructor form and not read: the AGC is
    the same in every mode. step(i, q) takes one raw sample (signed 12-bit I
    and Q) as it arrives and returns the gain code stored with it. Sample k
    of block b = k // 32 carries the code chosen from the sum of |I| + |Q|
    over block b - 1, and block 0 carries DEFAULT_CODE.

    The lane keeps this state in flip-flops on the write side, not in the
    context record, because every later read of a sample takes its stored
    code. warm() is therefore never called by the lane and changes nothing.
    state_bits() packs sum (18 bits), count (5 bits) and code (3 bits).
    """

    def __init__(self, cfg=None):
        self.cfg = cfg
        self.init_state()

    def init_state(self):
        self.sum = 0
        self.count = 0
        self.code = DEFAULT_CODE

    def step(self, i, q):
        code = self.code
        self.sum += magnitude(i, q)
        self.count += 1
        if self.count == BLOCK:
            self.code = code_of(self.sum)
            self.sum = 0
            self.count = 0
        return code

    def warm(self, i, q):
        return self.code

    def state_bits(self):
        packer = BitPacker()
        packer.add("sum", self.sum, SUM_WIDTH)
        packer.add("count", self.count, 5)
        packer.add("code", self.code, CODE_WIDTH)
        return packer.result()

    def load_state(self, value):
        reader = BitReader(value)
        self.sum = reader.take(SUM_WIDTH)
        self.count = reader.take(5)
        self.code = reader.take(CODE_WIDTH)


def gain_codes(samples, cfg=None):
    """Codes of a context's samples, from the first after enable. samples holds
    (i, q) pairs or packed 24-bit words with I in the upper 12 bits."""
    agc = Agc(cfg)
    codes = []
    for sample in samples:
        if isinstance(sample, int):
            i = to_signed(sample >> 12, 12)
            q = to_signed(sample, 12)
        else:
            i, q = sample
        codes.append(agc.step(i, q))
    return codes
