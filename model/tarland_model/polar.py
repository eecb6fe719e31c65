"""Polar code, CRC and decoder schedule of the header path, bit-exact to the RTL."""

import math
import sys

# CODE SIZES
N = 256
E = 196
CRC_BITS = 16
HEADER_SIZES = (40, 80)
LLR_MAX = 127

# NR polar sequence, TS 38.212 Table 5.3.1.2-1, entries below 256 in order of reliability
RELIABILITY_256 = (
    0, 1, 2, 4, 8, 16, 32, 3, 5, 64, 9, 6, 17, 10, 18, 128,
    12, 33, 65, 20, 34, 24, 36, 7, 129, 66, 11, 40, 68, 130, 19, 13,
    48, 14, 72, 21, 132, 35, 26, 80, 37, 25, 22, 136, 38, 96, 67, 41,
    144, 28, 69, 42, 49, 74, 160, 192, 70, 44, 131, 81, 50, 73, 15, 133,
    52, 23, 134, 76, 137, 82, 56, 27, 97, 39, 84, 138, 145, 29, 43, 98,
    88, 140, 30, 146, 71, 161, 45, 100, 51, 148, 46, 75, 104, 162, 53, 193,
    152, 77, 164, 54, 83, 57, 112, 135, 78, 194, 85, 58, 168, 139, 99, 86,
    60, 89, 196, 141, 101, 147, 176, 142, 31, 200, 90, 149, 102, 105, 163, 92,
    47, 208, 150, 153, 165, 106, 55, 113, 154, 79, 108, 224, 166, 195, 59, 169,
    114, 156, 87, 197, 116, 170, 61, 177, 91, 198, 172, 120, 201, 62, 143, 103,
    178, 93, 202, 107, 180, 151, 209, 94, 204, 155, 210, 109, 184, 115, 167, 225,
    157, 110, 117, 212, 171, 226, 216, 158, 118, 173, 121, 199, 179, 228, 174, 122,
    203, 63, 181, 232, 124, 205, 182, 211, 185, 240, 206, 95, 213, 186, 227, 111,
    214, 188, 217, 229, 159, 119, 218, 230, 233, 175, 123, 220, 183, 234, 125, 241,
    207, 187, 236, 126, 242, 244, 189, 215, 219, 231, 248, 190, 221, 235, 222, 237,
    243, 238, 245, 127, 191, 246, 249, 250, 252, 223, 239, 251, 247, 253, 254, 255,
)

# NR sub-block interleaver pattern, TS 38.212 Table 5.4.1.1-1
SUBBLOCK_PATTERN = (
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
)

# CRC-16, g(D) = D^16 + D^12 + D^5 + 1
CRC_POLY = 0x1021

# decoder timing in cycles
WRITE_STEP_OVERHEAD = 3         # read register, PE and result register behind the last read
REGISTER_STEP_OVERHEAD = 2      # stage 5: read register and PE
EARLY_START = 2                 # a memory step after a decision starts this much early
LATENCY_OVERHEAD = 4            # take region, start, CRC commit, format register
START_SPACING = 2               # from one header's last schedule cycle to the next start

# Nodes whose leaves all carry information are decided by hard decision at these stages.
# Stage-1 nodes stay with the leaf pair.
RATE_ONE_STAGES = (2, 3, 4)

# header path figures that the latency cases rest on
FRONT_END_MAX = 27              # last subcarrier to region_valid, the pass up to 4 words behind
HEADER_SPACING_MIN = 108        # previous decode start to the last subcarrier of the next header


# RATE MATCHING

def block_length(header_bits):
    check_size(header_bits)
    return header_bits + CRC_BITS


def check_size(header_bits):
    if header_bits not in HEADER_SIZES:
        raise ValueError(f"header size {header_bits} is not 40 or 80")


def is_punctured(header_bits):
    return block_length(header_bits) * 16 <= 7 * E


def subblock_index(n):
    """Mother-code index J(n) at circular-buffer position n."""
    size = N // 32
    return SUBBLOCK_PATTERN[(32 * n) // N] * size + n % size


def buffer_position(coded_bit, header_bits):
    """Circular-buffer position of transmitted coded bit j (0..E-1)."""
    if not 0 <= coded_bit < E:
        raise ValueError("coded bit out of range")
    if is_punctured(header_bits):
        return coded_bit + N - E
    return coded_bit


def mother_index(coded_bit, header_bits):
    return subblock_index(buffer_position(coded_bit, header_bits))


def punctured_indices(header_bits):
    if not is_punctured(header_bits):
        return frozenset()
    return frozenset(subblock_index(n) for n in range(N - E))


def shortened_indices(header_bits):
    if is_punctured(header_bits):
        return frozenset()
    return frozenset(subblock_index(n) for n in range(E, N))


def prefrozen_indices(header_bits):
    """Indices frozen before the reliability order is applied."""
    if is_punctured(header_bits):
        if 4 * E >= 3 * N:
            limit = math.ceil(3 * N / 4 - E / 2)
        else:
            limit = math.ceil(9 * N / 16 - E / 4)
        return punctured_indices(header_bits) | frozenset(range(limit))
    return shortened_indices(header_bits)


def information_indices(header_bits):
    """The K most reliable indices left after pre-freezing, ascending."""
    excluded = prefrozen_indices(header_bits)
    candidates = [index for index in RELIABILITY_256 if index not in excluded]
    return tuple(sorted(candidates[-block_length(header_bits):]))


def frozen_indices(header_bits):
    return frozenset(range(N)) - frozenset(information_indices(header_bits))


def frozen_mask(header_bits):
    """Bit i set when index i is frozen."""
    mask = 0
    for index in frozen_indices(header_bits):
        mask |= 1 << index
    return mask


def node_masks(header_bits):
    """For each stage t (1..8), bit k set when the leaves of node k (2^t of them) are all frozen."""
    frozen = frozen_indices(header_bits)
    masks = {}
    for stage in range(1, 9):
        size = 1 << stage
        mask = 0
        for node in range(N // size):
            if all(index in frozen for index in range(node * size, (node + 1) * size)):
                mask |= 1 << node
        masks[stage] = mask
    return masks


def rate_one_masks(header_bits):
    """For each stage t (1..8), bit k set when the leaves of node k all carry information."""
    frozen = frozen_indices(header_bits)
    masks = {}
    for stage in range(1, 9):
        size = 1 << stage
        mask = 0
        for node in range(N // size):
            if not any(index in frozen for index in range(node * size, (node + 1) * size)):
                mask |= 1 << node
        masks[stage] = mask
    return masks


# DECODER SCHEDULE

def node_order(header_bits):
    """Nodes (stage, first leaf, rate_one) below the root that the decoder visits, in decoding
    order. A rate-one node is decided by hard decision, and its children are not visited."""
    frozen = node_masks(header_bits)
    rate_one = rate_one_masks(header_bits)
    order = []

    def visit(stage, first):
        if stage < 8:
            if (frozen[stage] >> (first >> stage)) & 1:
                return
            decided = stage in RATE_ONE_STAGES and (rate_one[stage] >> (first >> stage)) & 1
            order.append((stage, first, bool(decided)))
            if decided:
                return
        if stage > 1:
            half = 1 << (stage - 1)
            visit(stage - 1, first)
            visit(stage - 1, first + half)

    visit(8, 0)
    return order


def step_cycles(stage):
    """Cycles of the step at this stage; a stage-2 step includes its leaf cycle."""
    if stage >= 6:
        return (1 << (stage - 5)) + WRITE_STEP_OVERHEAD
    if stage == 5:
        return 1 + REGISTER_STEP_OVERHEAD
    if stage == 2:
        return 2
    return 1


class Step:
    """One schedule entry: the step at `stage` that computes the node (node_stage, first)."""

    def __init__(self, header_bits, node_stage, first, rate_one, start):
        self.header_bits = header_bits
        self.node_stage = node_stage
        self.first = first
        self.rate_one = rate_one
        self.stage = node_stage + 1
        self.parent = first & ~((1 << self.stage) - 1)
        self.kind = 'g' if (first >> node_stage) & 1 else 'f'
        self.start = start
        self.cycles = step_cycles(self.stage) + (1 if rate_one else 0)

    @property
    def end(self):
        return self.start + self.cycles

    @property
    def memory(self):
        return self.stage >= 5

    @property
    def decision(self):
        """Cycle of the leaf pair or of the hard decision, or None."""
        if self.rate_one or self.node_stage == 1:
            return self.end - 1
        return None

    def __repr__(self):
        tag = ' rate-one' if self.rate_one else ''
        return (f"A={self.header_bits} stage {self.stage} {self.kind} node ({self.node_stage}, "
                f"{self.first}){tag} cycles {self.start}-{self.end - 1}")


def schedule(header_bits, start=0, previous=None):
    """Steps of one decode, in order. A memory step (stage 5 to 8) that follows a decision
    starts EARLY_START cycles before that decision ends, so its PEs work in the cycle after
    the decision; every other step starts in the cycle after the one before it ends."""
    steps = []
    for node_stage, first, rate_one in node_order(header_bits):
        cycle = start if previous is None else previous.end
        if previous is not None and previous.decision is not None and node_stage + 1 >= 5:
            cycle = previous.decision + 1 - EARLY_START
        step = Step(header_bits, node_stage, first, rate_one, cycle)
        steps.append(step)
        previous = step
    return steps


def blind_schedule():
    """The 40-bit decode followed by the 80-bit decode of the same header, as the decoder runs
    them. The second decode's root step follows the first decode's last decision."""
    first = schedule(HEADER_SIZES[0])
    second = schedule(HEADER_SIZES[1], previous=first[-1])
    return first + second


def decode_cycles(header_bits):
    """Length D of one decode on its own, first step in cycle 0."""
    return schedule(header_bits)[-1].end


def blind_decode_cycles():
    """Length D2 of both decodes of a header."""
    return blind_schedule()[-1].end


def unit_latency():
    """Cycles from region_valid, with the decoder idle, to format_valid."""
    return blind_decode_cycles() + LATENCY_OVERHEAD


def latency_cases():
    """Upper bounds of the header latency, last subcarrier to format_valid, in three cases."""
    both = blind_decode_cycles()
    start_to_word = both + LATENCY_OVERHEAD - 1
    start_to_start = both + START_SPACING
    idle = FRONT_END_MAX + both + LATENCY_OVERHEAD
    # The header before starts decoding at cycle 0. This header's last subcarrier comes at
    # HEADER_SPACING_MIN or later, and its decode starts when the one before has finished.
    behind = start_to_start + start_to_word - HEADER_SPACING_MIN
    return {'idle': idle, 'during_decode': behind, 'third_in_row': behind}


# SCHEDULE RESOURCES

MEMORY_READ = {8: 0, 7: 1, 6: 0, 5: 1}
MEMORY_WRITE = {8: 1, 7: 0, 6: 1}


def step_usage(step):
    """(cycle, resource) pairs that a step occupies."""
    use = []
    s = step.start
    if step.memory:
        reads = 1 << (step.stage - 5)
        for k in range(reads):
            use.append((s + k, f"llr_ram{MEMORY_READ[step.stage]}"))
            use.append((s + k + 1, 'read register'))
            use.append((s + k + 2, 'PE'))
        if step.stage >= 6:
            for k in range(reads):
                use.append((s + k + 3, 'result register'))
            for k in range(0, reads, 2):
                use.append((s + k + 4, f"llr_ram{MEMORY_WRITE[step.stage]}"))
                use.append((s + k + 3, 'half register'))
        else:
            use.append((s + 2, 'stage-4 register load'))
    else:
        use.append((s, 'PE'))
    if step.decision is not None:
        use.append((step.decision, 'decision'))
    return use


def check_schedule(steps):
    """Fail on two uses of one resource in a cycle, or a g step whose PEs run before the
    partial sums of its left sibling are complete."""
    taken = {}
    for step in steps:
        for item in step_usage(step):
            if item in taken:
                raise ValueError(f"{item[1]} in cycle {item[0]} for {taken[item]} and {step}")
            taken[item] = step
    last_decision = None
    for step in steps:
        first_pe = step.start + 2 if step.memory else step.start
        if step.kind == 'g' and last_decision is not None and first_pe <= last_decision:
            raise ValueError(f"{step} uses partial sums before the decision in {last_decision}")
        if last_decision is not None and step.start > 0 and step.decision is not None:
            if step.decision <= last_decision:
                raise ValueError(f"{step} decides before the decision in {last_decision}")
        if step.decision is not None:
            last_decision = step.decision
    for before, after in zip(steps, steps[1:]):
        if after.start < before.end and not (after.memory and before.decision is not None):
            raise ValueError(f"{after} overlaps {before} without a decision between them")
    return True


def memory_use(steps):
    """Cycles in which the decoder uses llr_ram0, and its longest run."""
    cycles = sorted(c for step in steps for c, what in step_usage(step) if what == 'llr_ram0')
    longest = run = 0
    for index, cycle in enumerate(cycles):
        run = run + 1 if index and cycle == cycles[index - 1] + 1 else 1
        longest = max(longest, run)
    return len(cycles), longest


def release_cycle(steps, header_bits=HEADER_SIZES[-1]):
    """Cycle of the region_release pulse, the one after the last read of the second decode's
    root g step."""
    for step in steps:
        if step.header_bits == header_bits and step.stage == 8 and step.kind == 'g':
            return step.start + 8
    raise ValueError("no root g step")


# CRC

def crc_step(register, bit):
    feedback = bit ^ (register >> 15)
    register = (register << 1) & 0xFFFF
    if feedback:
        register ^= CRC_POLY
    return register


def crc16(bits):
    register = 0
    for bit in bits:
        register = crc_step(register, bit)
    return register


def crc_block_step(register, bits):
    """The CRC register after taking w = len(bits) bits at once, w from 1 to 16:
    R' = (R << w) xor M(v), where v holds the top w bits of R xored with the data and M
    multiplies by x^16 modulo g(D)."""
    width = len(bits)
    if not 1 <= width <= 16:
        raise ValueError("the CRC takes 1 to 16 bits at once")
    data = 0
    for bit in bits:
        data = (data << 1) | bit
    folded = (register >> (16 - width)) ^ data
    product = 0
    for i in range(width):
        if (folded >> i) & 1:
            product ^= crc_power(16 + i)
    return ((register << width) & 0xFFFF) ^ product


def crc_power(exponent):
    """x^exponent modulo g(D), as a 16-bit register."""
    register = 1
    for _ in range(exponent):
        register = crc_step(register, 0)
    return register


def attach_crc(header):
    parity = crc16(header)
    return list(header) + [(parity >> (15 - i)) & 1 for i in range(CRC_BITS)]


# ENCODER

def polar_transform(u):
    x = list(u)
    half = 1
    while half < len(x):
        for first in range(0, len(x), 2 * half):
            for i in range(first, first + half):
                x[i] ^= x[i + half]
        half *= 2
    return x


def encode(header, header_bits=None):
    """Header bits (40 or 80) to the 256-bit mother codeword, CRC attached."""
    if header_bits is None:
        header_bits = len(header)
    if len(header) != header_bits:
        raise ValueError("header length does not match its size")
    return encode_block(attach_crc(header), header_bits)


def encode_block(block, header_bits):
    """Header plus CRC bits (K of them) to the mother codeword."""
    u = [0] * N
    for bit, index in zip(block, information_indices(header_bits), strict=True):
        u[index] = bit
    return polar_transform(u)


# PROCESSING ELEMENTS

def clamp(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def f_function(a, b):
    magnitude = min(abs(a), abs(b), LLR_MAX)
    return -magnitude if (a < 0) != (b < 0) else magnitude


def g_function(a, b, partial_sum):
    return clamp(b - a if partial_sum else b + a)


def decision(llr):
    return 1 if llr < 0 else 0


# DECODER

def decode(llrs, header_bits, simplified=True):
    """Decode on the fixed schedule. llrs are 8-bit signed, by mother index.

    With simplified set, as the RTL does, a rate-one node at stages 2 to 4 is decided by hard
    decision on its own LLRs (bit 1 when the LLR is negative, so an LLR of 0 gives 0), and its
    information bits are its hard decisions through the polar transform. Without it, every node
    is decoded by plain successive cancellation, which is the reference for the comparison."""
    if len(llrs) != N:
        raise ValueError("need 256 LLRs")
    for value in llrs:
        if not -128 <= value <= 127:
            raise ValueError("LLR outside 8 bits")
    frozen = frozen_indices(header_bits)
    masks = node_masks(header_bits)
    rate_one = rate_one_masks(header_bits)
    u = [0] * N
    stats = {'min_magnitude': LLR_MAX, 'frozen_disagreements': 0, 'zero_hard': 0}

    def leaf(first, a, b):
        frozen0 = first in frozen
        frozen1 = first + 1 in frozen
        left = f_function(a, b)
        u0 = 0 if frozen0 else decision(left)
        right = clamp(b - a if u0 else b + a)
        u1 = 0 if frozen1 else decision(right)
        for is_frozen, llr in ((frozen0, left), (frozen1, right)):
            if is_frozen:
                if llr < 0:
                    stats['frozen_disagreements'] = min(3, stats['frozen_disagreements'] + 1)
            else:
                stats['min_magnitude'] = min(stats['min_magnitude'], abs(llr))
        u[first] = u0
        u[first + 1] = u1
        return [u0 ^ u1, u1]

    def hard(first, alpha):
        # the minimum magnitude is not updated here, see the decoder chapter
        beta = [decision(llr) for llr in alpha]
        stats['zero_hard'] += sum(1 for llr in alpha if llr == 0)
        for offset, bit in enumerate(polar_transform(beta)):
            u[first + offset] = bit
        return beta

    def node(stage, first, alpha):
        # returns the node's partial sums
        size = 1 << stage
        if stage < 8 and (masks[stage] >> (first >> stage)) & 1:
            return [0] * size
        if simplified and stage in RATE_ONE_STAGES and (rate_one[stage] >> (first >> stage)) & 1:
            return hard(first, alpha)
        if stage == 1:
            return leaf(first, alpha[0], alpha[1])
        half = size // 2
        left_alpha = [f_function(alpha[i], alpha[i + half]) for i in range(half)]
        left_beta = node(stage - 1, first, left_alpha)
        right_alpha = [g_function(alpha[i], alpha[i + half], left_beta[i]) for i in range(half)]
        right_beta = node(stage - 1, first + half, right_alpha)
        return [left_beta[i] ^ right_beta[i] for i in range(half)] + right_beta

    node(8, 0, list(llrs))
    block = [u[index] for index in information_indices(header_bits)]
    return {
        'u': u,
        'block': block,
        'header': block[:header_bits],
        'crc_ok': crc16(block) == 0,
        'min_magnitude': stats['min_magnitude'],
        'frozen_disagreements': stats['frozen_disagreements'],
        'zero_hard_llrs': stats['zero_hard'],
    }


def decode_both(llrs_40, llrs_80, enough_llrs=True):
    """Blind decoding: both sizes, 40 bits first. Returns the reported size and result.

    A size passes when its CRC matches and the header has enough nonzero channel LLRs. When only
    one size passes it is reported. When both pass, the decode with fewer frozen disagreements
    (the 2-bit field) is reported, then the one with the larger minimum magnitude, then 40 bits.
    A header that passes at neither size is reported at 80 bits."""
    results = {40: decode(llrs_40, 40), 80: decode(llrs_80, 80)}
    passes = {bits: results[bits]['crc_ok'] and enough_llrs for bits in results}
    reported = 40 if passes[40] and (not passes[80] or prefers_40(results)) else 80
    return reported, results, passes


def prefers_40(results):
    """Between two passing decodes, a wrong-size one that passed by chance shows frozen
    disagreements and a small minimum magnitude."""
    first, second = results[40], results[80]
    if first['frozen_disagreements'] != second['frozen_disagreements']:
        return first['frozen_disagreements'] < second['frozen_disagreements']
    return first['min_magnitude'] >= second['min_magnitude']


# FORMAT WORD

def format_word(result, header_bits, tag, enough_llrs=True):
    """96-bit word on format_data for the reported size. enough_llrs is the header path's count
    of nonzero channel LLRs against its minimum, which the CRC pass bit also needs."""
    word = 0
    for bit in result['header']:
        word = (word << 1) | bit
    word |= (1 if header_bits == 80 else 0) << 80
    word |= (1 if result['crc_ok'] and enough_llrs else 0) << 81
    word |= (tag & 0x1F) << 82
    word |= (result['min_magnitude'] & 0x7F) << 87
    word |= (result['frozen_disagreements'] & 0x3) << 94
    return word


# CHANNEL REGION

def region_words(llrs):
    """The 8 words of a channel region. Index 16w+p in bits [8p+7:8p], 128+16w+p above."""
    words = []
    for word_index in range(8):
        word = 0
        for p in range(16):
            low = llrs[16 * word_index + p] & 0xFF
            high = llrs[128 + 16 * word_index + p] & 0xFF
            word |= low << (8 * p)
            word |= high << (128 + 8 * p)
        words.append(word)
    return words


def main():
    steps = blind_schedule()
    check_schedule(steps)
    for header_bits in HEADER_SIZES:
        own = [step for step in steps if step.header_bits == header_bits]
        per_stage = {}
        for step in own:
            count, total = per_stage.get(step.stage, (0, 0))
            per_stage[step.stage] = (count + 1, total + step.cycles)
        decided = [step for step in own if step.rate_one]
        early = sum(1 for before, after in zip(own, own[1:]) if after.start < before.end)
        print(f"A={header_bits} K={block_length(header_bits)} "
              f"{'puncturing' if is_punctured(header_bits) else 'shortening'}: "
              f"{len(own)} steps, {len(decided)} rate-one, {early} early starts, "
              f"D{header_bits} = {decode_cycles(header_bits)} cycles")
        for stage in sorted(per_stage, reverse=True):
            count, total = per_stage[stage]
            print(f"  stage {stage}: {count} steps, {total} cycles")
        for step in decided:
            print(f"  rate-one node: stage {step.node_stage}, leaves {step.first} to "
                  f"{step.first + (1 << step.node_stage) - 1}")
    both = blind_decode_cycles()
    used, longest = memory_use(steps)
    print(f"D2 = {both} cycles (80-bit decode starts in cycle {steps[len(schedule(40))].start})")
    print(f"llr_ram0: {used} decoder cycles, longest run {longest}; region_release in cycle "
          f"{release_cycle(steps)}")
    print(f"unit latency D2 + {LATENCY_OVERHEAD} = {unit_latency()} cycles")
    cases = latency_cases()
    print(f"header latency, decoder idle: {FRONT_END_MAX} + D2 + {LATENCY_OVERHEAD} = "
          f"{cases['idle']} cycles")
    print(f"header latency, arriving during a decode: 2 x D2 + "
          f"{START_SPACING + LATENCY_OVERHEAD - 1} - {HEADER_SPACING_MIN} = "
          f"{cases['during_decode']} cycles")
    print(f"header latency, third in a row: 2 x D2 + "
          f"{START_SPACING + LATENCY_OVERHEAD - 1} - {HEADER_SPACING_MIN} = "
          f"{cases['third_in_row']} cycles")
    if '--steps' in sys.argv:
        for step in steps:
            print(step)


if __name__ == '__main__':
    main()
