from .fixed import round_shift, saturate, wrap

MARKER = 0x9D4E2B71
BLOCK_TRANSFERS = 113
DMRS_COUNT = 14
DATA_COUNT = 98
DMRS_SPACING = 7
LLR_BITS = 6

# A header needs this many nonzero channel LLRs, of 196, for a CRC pass. An empty block
# decodes to all zeros, whose CRC with a zero initial value matches.
NONZERO_LLR_MINIMUM = 98

# DMRS symbol d is j**DMRS_PHASES[d]
DMRS_PHASES = (0, 1, 3, 2, 1, 1, 0, 3, 2, 0, 3, 3, 2, 1)

# DESCRIPTOR FIELDS


def descriptor(tag, ignored=0, reserved=0, marker=MARKER):
    # bit 5 was the header size; the block ignores it and decodes both sizes
    return (marker << 16) | ((reserved & 0x3FF) << 6) | ((ignored & 1) << 5) | (tag & 0x1F)


def carries_marker(word):
    return (word >> 16) & 0xFFFFFFFF == MARKER


def is_descriptor(word):
    return carries_marker(word) and (word >> 6) & 0x3FF == 0


def descriptor_tag(word):
    return word & 0x1F


# SUBCARRIER FIELDS


def pack_antenna(value):
    real, imag = value
    return ((real & 0xFFF) << 12) | (imag & 0xFFF)


def unpack_antenna(field):
    return wrap(field >> 12, 12), wrap(field, 12)


def subcarrier(antenna0, antenna1):
    return (pack_antenna(antenna1) << 24) | pack_antenna(antenna0)


def unpack_subcarrier(word):
    return unpack_antenna(word & 0xFFFFFF), unpack_antenna((word >> 24) & 0xFFFFFF)


# FRAMING


class Block:
    def __init__(self, word, shift):
        self.tag = descriptor_tag(word)
        self.shift = shift
        self.subcarriers = []

    def complete(self):
        return len(self.subcarriers) == BLOCK_TRANSFERS - 1


class Framer:
    HUNT = "hunt"
    EXPECT = "expect"
    BLOCK = "block"

    def __init__(self):
        self.descriptor_errors = 0
        self.cuts = 0
        self.reset()

    def reset(self):
        self.state = self.HUNT
        self.block = None

    def push(self, word, shift):
        # returns the block that this transfer completes, else None
        marker = carries_marker(word)
        valid = is_descriptor(word)

        if self.state == self.BLOCK and marker:
            self.cuts += 1
            self.block = None
            self.state = self.EXPECT

        if self.state in (self.HUNT, self.EXPECT):
            if valid:
                self.block = Block(word, shift)
                self.state = self.BLOCK
            else:
                if marker or self.state == self.EXPECT:
                    self.descriptor_errors += 1
                self.state = self.HUNT
            return None

        self.block.subcarriers.append(word)
        if self.block.complete():
            block = self.block
            self.block = None
            self.state = self.EXPECT
            return block
        return None


# ARITHMETIC


def rotate(value, phase):
    # value times j**phase
    real, imag = value
    for _ in range(phase % 4):
        real, imag = -imag, real
    return real, imag


def channel_estimate(dmrs, index):
    # h = y conj(p) with p = j**phase
    return rotate(dmrs, -DMRS_PHASES[index])


def combine(estimates, values):
    real = 0
    imag = 0
    for (h_real, h_imag), (y_real, y_imag) in zip(estimates, values):
        real += h_real * y_real + h_imag * y_imag
        imag += h_real * y_imag - h_imag * y_real
    return real, imag


def llr(value, shift):
    return saturate(round_shift(value, shift), LLR_BITS)


def combined_values(block):
    dmrs = [unpack_subcarrier(w) for w in block.subcarriers[:DMRS_COUNT]]
    data = [unpack_subcarrier(w) for w in block.subcarriers[DMRS_COUNT:]]
    values = []
    for k, antennas in enumerate(data):
        index = k // DMRS_SPACING
        estimates = [channel_estimate(dmrs[index][a], index) for a in range(2)]
        values.append(combine(estimates, antennas))
    return values


def coded_llrs(block):
    # coded bit 2k is Re(z) of data subcarrier k, bit 2k+1 its Im(z)
    llrs = []
    for real, imag in combined_values(block):
        llrs.append(llr(real, block.shift))
        llrs.append(llr(imag, block.shift))
    return llrs


def nonzero_llrs(coded):
    return sum(1 for value in coded if value != 0)
