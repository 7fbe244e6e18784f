def round_shift(x, n):
    """Round half up and shift right: floor(x + 2**(n - 1)) >> n.

    n = 0 returns x unchanged. Python's >> is an arithmetic shift, so the
    result matches a two's complement adder followed by a sign-extending shift.
    """
    if n < 0:
        raise ValueError("negative shift")
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    """Saturate x to a two's complement value of width bits."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if x > high:
        return high
    if x < low:
        return low
    return x


def sat_unsigned(x, width):
    """Saturate x to an unsigned value of width bits."""
    if x < 0:
        return 0
    high = (1 << width) - 1
    return high if x > high else x


def wrap(x, width):
    """Keep the low width bits of x, read as unsigned (phase, indices)."""
    return x & ((1 << width) - 1)


def to_signed(x, width):
    """Read the low width bits of x as two's complement."""
    x = wrap(x, width)
    if x >> (width - 1):
        return x - (1 << width)
    return x


def wrap_signed(x, width):
    """Two's complement wrap-around, the result of a width-bit adder."""
    return to_signed(x, width)


def round_sat(x, n, width):
    """Round half up by n bits, then saturate to width bits."""
    return sat(round_shift(x, n), width)


def clog2(x):
    """Bits needed to count 0 .. x - 1 (at least 1)."""
    return max(1, (x - 1).bit_length())


def bit(value, index):
    return (value >> index) & 1


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class BitPacker:
    """Packs named fields low bit first, as a record or state word does.

    Signed fields are stored in two's complement. unpack() returns the same
    values that were packed, so load_state(state_bits()) is an identity.
    """

    def __init__(self):
        self.value = 0
        self.width = 0
        self.fields = []

    def add(self, name, value, width, signed=False):
        if signed:
            if value != sat(value, width):
                raise ValueError(f"{name}={value} does not fit {width} signed bits")
        elif value < 0 or value >> width:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        self.value |= wrap(value, width) << self.width
        self.fields.append((name, self.width, width, signed))
        self.width += width
        return self

    def add_list(self, name, values, width, signed=False):
        for index, value in enumerate(values):
            self.add(f"{name}[{index}]", value, width, signed)
        return self

    def result(self):
        return self.value, self.width


class BitReader:
    """Reads fields back in the order a BitPacker wrote them."""

    def __init__(self, value):
        self.value = value
        self.position = 0

    def take(self, width, signed=False):
        raw = field(self.value, self.position, width)
        self.position += width
        return to_signed(raw, width) if signed else raw

    def take_list(self, count, width, signed=False):
        return [self.take(width, signed) for _ in range(count)]
