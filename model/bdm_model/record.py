from .channel import BR, EDR2, EDR3, LE1M, LE2M, PACKET_DPSK, SEARCH_LE, Channel
from .formats import field

WORDS = 10
WORD_BITS = 64
RECORD_BITS = WORDS * WORD_BITS

MODE_NAMES = {BR: "BR", EDR2: "EDR 2M", EDR3: "EDR 3M", LE1M: "LE 1M", LE2M: "LE 2M"}


def groups(channel):
    """Saved units of the context, as (common, branches).

    common is always saved. branches lists the alternatives that share one
    region of the record, each a (name, units) pair; the packet state picks
    the live one, and the others are dead in that state. Units whose record
    is empty (channel filter, DPSK sync correlator) are left out.
    """
    common = [("sequencer", channel), ("power", channel.power), ("discrim", channel.discrim)]
    if channel.mode == BR:
        common += [("offset", channel.offset), ("viterbi", channel.viterbi), ("sync_word", channel.sync)]
        return common, []
    if channel.mode in (EDR2, EDR3):
        common += [("offset", channel.offset)]
        return common, [("gfsk", [("viterbi", channel.viterbi), ("sync_word", channel.sync)]),
                        ("dpsk", [("carrier", channel.carrier)])]
    return common, [("le_search", [("le_search", channel.le_search)]),
                    ("gfsk", [("viterbi", channel.viterbi), ("sync_word", channel.sync)])]


def live_branch(channel):
    if channel.mode == BR:
        return None
    if channel.mode in (EDR2, EDR3):
        return "dpsk" if channel.state == PACKET_DPSK else "gfsk"
    return "le_search" if channel.state == SEARCH_LE else "gfsk"


def layout(channel):
    """Bit table of the record: (region, unit, low bit, width) rows and the total."""
    rows = []
    position = 0
    common, branches = groups(channel)
    for name, unit in common:
        width = unit.state_bits()[1]
        rows.append(("common", name, position, width))
        position += width
    end = position
    for branch, units in branches:
        offset = position
        for name, unit in units:
            width = unit.state_bits()[1]
            rows.append((branch, name, offset, width))
            offset += width
        end = max(end, offset)
    return rows, end


def pack(channel):
    """The record of the context as WORDS 64-bit words, word 0 first."""
    rows, total = layout(channel)
    if total > RECORD_BITS:
        raise ValueError(f"record of {total} bits exceeds {RECORD_BITS}")
    live = live_branch(channel)
    units = dict(groups(channel)[0])
    for branch, members in groups(channel)[1]:
        if branch == live:
            units.update(members)
    value = 0
    for region, name, low, width in rows:
        if region not in ("common", live):
            continue
        bits, size = units[name].state_bits()
        if size != width:
            raise ValueError(f"{name} state is {size} bits, layout has {width}")
        value |= bits << low
    return [field(value, WORD_BITS * word, WORD_BITS) for word in range(WORDS)]


def unpack(channel, words):
    """Load the context from its record. Units of dead branches get their
    initial state, as the lane's record load leaves them."""
    value = 0
    for word, data in enumerate(words):
        value |= data << (WORD_BITS * word)
    rows, _ = layout(channel)
    common, branches = groups(channel)
    units = dict(common)
    for _, members in branches:
        units.update(members)
    for region, name, low, width in rows:
        if region == "common":
            units[name].load_state(field(value, low, width))
    live = live_branch(channel)
    for region, name, low, width in rows:
        if region == "common":
            continue
        if region == live:
            units[name].load_state(field(value, low, width))
        elif name not in dict(dict(branches).get(live, [])):
            units[name].init_state()


def switch(channel):
    """A context switch out and back in: save, clear every unit, restore,
    then the 32-sample warm-up ahead of the next sample to read."""
    words = pack(channel)
    for unit in channel.units():
        if unit is not channel:
            unit.init_state()
    unpack(channel, words)
    channel.warm_up(channel.position)


def mode_tables():
    """Record bit table of every mode, from fresh contexts."""
    tables = {}
    for mode in (BR, EDR2, EDR3, LE1M, LE2M):
        cfg = {"mode": mode, "sync_thr": 0, "dpsk_thr": 0, "pre_thr": 0, "eop_thr": 0, "max_len": 0,
               "sync_word": 0, "coef": [[0] * 9, [0] * 9]}
        tables[mode] = layout(Channel(cfg))
    return tables


if __name__ == "__main__":
    for mode, (rows, total) in mode_tables().items():
        print(f"{MODE_NAMES[mode]}: {total} of {RECORD_BITS} bits")
        for region, name, low, width in rows:
            print(f"  {region:10} {name:10} {low:4} {width:4}")
