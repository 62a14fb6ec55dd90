# Coaming-LUTMM reference model

import random
import sys

# array size
LANES = 8
TILES = 16
GROUPS = 8
TILE_K = 32
K = TILES * TILE_K

# datapath widths
ENTRY_W = 10
PLANE_SUM_W = 13
ACT_SUM_W = 13
ACC_W = 17
ZTERM_W = 17
BRACKET_W = 17
PART_W = 25
RESULT_W = 32


def check_width(value, width, name):
    # Raise when a signed value does not fit its register
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if value < low or value > high:
        raise ValueError(f"{name} = {value} does not fit {width} signed bits")
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def tile_partials_direct(acts, codes, zeros, scales):
    """Partials of one tile from the formula.

    acts: 32 signed activations of the slice.
    codes: codes[lane][k], unsigned weight codes.
    zeros, scales: one per lane.
    """
    partials = []
    act_sum = sum(acts)
    for lane in range(len(codes)):
        dot = sum(acts[k] * codes[lane][k] for k in range(TILE_K))
        bracket = dot - zeros[lane] * act_sum
        partials.append(check_width(scales[lane] * bracket, PART_W, "partial"))
    return partials


def build_tables(acts):
    # Subset sums of each group of four activations
    tables = []
    for group in range(GROUPS):
        members = acts[4 * group:4 * group + 4]
        table = []
        for index in range(16):
            entry = sum(members[m] for m in range(4) if (index >> m) & 1)
            table.append(check_width(entry, ENTRY_W, "table entry"))
        tables.append(table)
    return tables


def plane_bits(codes_of_lane, bits):
    """Plane words of one lane, most significant plane first.

    Bit k of a plane word is bit p of the code of local element k.
    """
    planes = []
    for plane in reversed(range(bits)):
        word = 0
        for k in range(TILE_K):
            word |= ((codes_of_lane[k] >> plane) & 1) << k
        planes.append(word)
    return planes


def tile_partials_lookup(acts, codes, zeros, scales, bits):
    """Partials of one tile by table lookup, as the lanes compute them."""
    tables = build_tables(acts)
    act_sum = check_width(sum(tables[group][15] for group in range(GROUPS)), ACT_SUM_W, "activation sum")
    partials = []
    for lane in range(len(codes)):
        if max(codes[lane]) >= (1 << bits):
            raise ValueError(f"code wider than {bits} bits")

        # Shift-accumulate planes
        acc = 0
        for count, word in enumerate(plane_bits(codes[lane], bits)):
            plane_sum = 0
            for group in range(GROUPS):
                plane_sum += tables[group][(word >> (4 * group)) & 0xF]
            check_width(plane_sum, PLANE_SUM_W, "plane sum")
            acc = plane_sum if count == 0 else 2 * acc + plane_sum
            check_width(acc, ACC_W, "accumulator")

        # Zero-point term and scale
        zterm = check_width(zeros[lane] * act_sum, ZTERM_W, "zero-point term")
        bracket = check_width(acc - zterm, BRACKET_W, "bracket")
        partials.append(check_width(bracket * scales[lane], PART_W, "partial"))
    return partials


def pass_partials(acts, codes, zeros, scales, bits, form="lookup"):
    """Partials of every tile for one pass.

    acts: 512 activations. codes[tile][lane][k], zeros[tile][lane], scales[tile][lane].
    """
    partials = []
    for tile in range(TILES):
        slice_acts = acts[TILE_K * tile:TILE_K * tile + TILE_K]
        if form == "lookup":
            partials.append(tile_partials_lookup(slice_acts, codes[tile], zeros[tile], scales[tile], bits))
        else:
            partials.append(tile_partials_direct(slice_acts, codes[tile], zeros[tile], scales[tile]))
    return partials


def pass_result(acts, codes, zeros, scales, bits):
    """Eight INT32 results of one pass, checked between both forms."""
    lookup = pass_partials(acts, codes, zeros, scales, bits, "lookup")
    direct = pass_partials(acts, codes, zeros, scales, bits, "direct")
    if lookup != direct:
        raise AssertionError("lookup and direct forms differ")
    results = []
    for lane in range(LANES):
        total = sum(lookup[tile][lane] for tile in range(TILES))
        results.append(check_width(total, 29, "result"))
    return results, lookup


# Row beat layout on the top ports
def row_beat(codes, zeros, scales, bits, plane_index, row):
    """One weight beat of a row as (plane, scale, zero) integers.

    plane_index counts from 0 for the most significant plane.
    """
    plane_word = 0
    scale_word = 0
    zero_word = 0
    for column in range(8):
        tile = 8 * row + column
        for lane in range(LANES):
            word = plane_bits(codes[tile][lane], bits)[plane_index]
            slot = column * LANES + lane
            plane_word |= word << (32 * slot)
            scale_word |= scales[tile][lane] << (8 * slot)
            zero_word |= zeros[tile][lane] << (4 * slot)
    return plane_word, scale_word, zero_word


def random_pass(rng, bits):
    codes = [[[rng.randrange(1 << bits) for _ in range(TILE_K)] for _ in range(LANES)] for _ in range(TILES)]
    zeros = [[rng.randrange(16) for _ in range(LANES)] for _ in range(TILES)]
    scales = [[rng.randrange(256) for _ in range(LANES)] for _ in range(TILES)]
    return codes, zeros, scales


def self_test(count=40, seed=1):
    """Cross-check both forms on random and extreme passes."""
    rng = random.Random(seed)
    checked = 0

    # Random passes
    for number in range(count):
        bits = 1 + number % 4
        acts = [rng.randrange(-128, 128) for _ in range(K)]
        codes, zeros, scales = random_pass(rng, bits)
        pass_result(acts, codes, zeros, scales, bits)
        checked += 1

    # Extreme passes
    for bits in range(1, 5):
        top = (1 << bits) - 1
        for act, code, zero in ((127, top, 0), (-128, top, 0), (-128, 0, 15), (127, 0, 15), (-128, top, 15)):
            acts = [act] * K
            codes = [[[code] * TILE_K for _ in range(LANES)] for _ in range(TILES)]
            zeros = [[zero] * LANES for _ in range(TILES)]
            scales = [[255] * LANES for _ in range(TILES)]
            results, _ = pass_result(acts, codes, zeros, scales, bits)
            expected = 16 * 255 * 32 * act * (code - zero)
            if results != [expected] * LANES:
                raise AssertionError(f"extreme case B={bits} act={act} code={code} zero={zero}: {results[0]} != {expected}")
            checked += 1

    # Bracket of zero after a vector switch
    acts = [1] * K
    codes = [[[8] * TILE_K for _ in range(LANES)] for _ in range(TILES)]
    zeros = [[8] * LANES for _ in range(TILES)]
    scales = [[1] * LANES for _ in range(TILES)]
    for sign in (1, -1):
        results, _ = pass_result([sign * a for a in acts], codes, zeros, scales, 4)
        if results != [0] * LANES:
            raise AssertionError("bracket of the switch case is not zero")
        checked += 1
    return checked


class CreditCounter:
    """The sequencer's credit count with CREDIT_ERR and CREDIT_STALL, one clk_core cycle a step."""

    def __init__(self):
        self.reset()

    def reset(self):
        # Core copies and status after a core reset
        self.limit = 0
        self.count = 0
        self.credit_error = False
        self.credit_stall = False

    def step(self, ready=False, credit=False, load=None, clear=False, reset=False):
        """Return True when a first plane issues in this cycle.

        ready: a first plane has a beat on both rows and a full bank. credit: a credit reaches the sequencer.
        load: the limit that a configuration load takes in this cycle, else None. clear: the core's clear.
        """
        if reset:
            self.reset()
            return False

        # A credit opens the issue in its own cycle; one with nothing outstanding is dropped
        # A dropped credit opens nothing, so at a limit of 0 its cycle still holds a ready plane for lack of credit.
        excess = credit and self.count == 0
        count = self.count - (credit and not excess)
        issue = ready and load is None and count < self.limit
        stall = ready and load is None and not issue
        self.count = count + issue

        # The load waits for an idle sequencer, and its limit applies from the next cycle
        if load is not None:
            if count != 0:
                raise ValueError("a load with results outstanding")
            self.limit = load

        # A set in the clear's cycle wins
        self.credit_error = self.credit_error and not clear or excess
        self.credit_stall = self.credit_stall and not clear or stall
        return issue


def credit_self_test(counter_type=CreditCounter):
    """Run the credit cases of the interface specification, cycle by cycle."""
    checked = 0

    def expect(counter, issue, issued, stall, error=False, count=None):
        # issue, stall, error and count are expected; issued is what the step returned
        nonlocal checked
        state = (issued, counter.credit_stall, counter.credit_error)
        if state != (issue, stall, error) or (count is not None and counter.count != count):
            raise AssertionError(f"case {checked}: issue, stall, error {state}, count {counter.count}, "
                                 f"expected {(issue, stall, error)}, count {count}")
        checked += 1

    # Limit 0 after a core reset
    counter = counter_type()
    expect(counter, False, counter.step(), False)
    expect(counter, False, counter.step(ready=True), True)
    expect(counter, False, counter.step(ready=True, clear=True), True)
    expect(counter, False, counter.step(clear=True), False)

    # The load's cycle neither issues nor sets the bit, and its limit opens the next cycle
    expect(counter, False, counter.step(ready=True, load=1), False)
    expect(counter, True, counter.step(ready=True), False, count=1)

    # At the limit: a stall, a credit in the first ready cycle, a credit and an issue together
    expect(counter, False, counter.step(ready=True), True, count=1)
    expect(counter, True, counter.step(ready=True, credit=True), True, count=1)
    expect(counter, False, counter.step(clear=True), False)
    expect(counter, True, counter.step(ready=True, credit=True), False, count=1)

    # A stall in the clear's cycle keeps the bit, and the bit waits for the next clear
    expect(counter, False, counter.step(ready=True, clear=True), True)
    expect(counter, True, counter.step(ready=True, credit=True), True)
    expect(counter, True, counter.step(ready=True, credit=True), True)
    expect(counter, False, counter.step(clear=True), False)

    # An excess credit in the clear's cycle keeps CREDIT_ERR, and a core reset clears both bits
    expect(counter, False, counter.step(credit=True), False, count=0)
    expect(counter, False, counter.step(credit=True, clear=True), False, error=True, count=0)
    expect(counter, True, counter.step(ready=True), False, error=True, count=1)
    expect(counter, False, counter.step(ready=True), True, error=True)
    expect(counter, False, counter.step(ready=True, reset=True), False, count=0)
    if counter.limit != 0:
        raise AssertionError("the limit after a core reset is not 0")
    return checked


class ClearWins(CreditCounter):
    """A counter whose clear wins over a stall in its cycle, which the credit cases must reject."""

    def step(self, ready=False, credit=False, load=None, clear=False, reset=False):
        issue = super().step(ready, credit, load, clear, reset)
        self.credit_stall = self.credit_stall and not clear
        return issue


def main():
    # Check the two forms against each other
    print("model: checking lookup form against direct form")
    checked = self_test()
    print(f"model: {checked} passes agree")

    # Credit count and status bits
    print("model: checking the credit cases")
    checked = credit_self_test()
    print(f"model: {checked} credit cases agree")
    try:
        credit_self_test(ClearWins)
    except AssertionError as error:
        print(f"model: a clear that wins over a stall in its cycle is detected ({error})")
    else:
        print("model: a clear that wins over a stall in its cycle went unseen")
        return 1

    # Show that the check fails on a wrong table
    original = build_tables
    globals()["build_tables"] = lambda acts: [[entry + (1 if index == 5 else 0) for index, entry in enumerate(table)] for table in original(acts)]
    try:
        self_test(count=1)
    except AssertionError:
        print("model: a corrupted table entry is detected")
    else:
        print("model: a corrupted table entry went unseen")
        return 1
    finally:
        globals()["build_tables"] = original
    return 0


if __name__ == "__main__":
    sys.exit(main())
