from .fixed import saturate

MOTHER_LENGTH = 256
CODED_LENGTH = 196
SUBBLOCKS = 32
SUBBLOCK_LENGTH = MOTHER_LENGTH // SUBBLOCKS
REGION_WORDS = 8

# header size code: payload bits, CRC included
PAYLOAD_BITS = {0: 40, 1: 80}
CRC_BITS = 16

# 3GPP TS 38.212, sub-block interleaver pattern P(i)
SUBBLOCK_PATTERN = (
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
)

PUNCTURED_FILL = 0
SHORTENED_FILL = 127


def subblock_pattern():
    return SUBBLOCK_PATTERN


def mother_index(position):
    subblock = SUBBLOCKS * position // MOTHER_LENGTH
    return SUBBLOCK_PATTERN[subblock] * SUBBLOCK_LENGTH + position % SUBBLOCK_LENGTH


def information_length(size):
    return PAYLOAD_BITS[size] + CRC_BITS


def is_punctured(size):
    # K/E <= 7/16 selects puncturing, otherwise shortening
    return 16 * information_length(size) <= 7 * CODED_LENGTH


def buffer_offset(size):
    if is_punctured(size):
        return MOTHER_LENGTH - CODED_LENGTH
    return 0


def fill_llr(size):
    if is_punctured(size):
        return PUNCTURED_FILL
    return SHORTENED_FILL


def uncoded_positions(size):
    offset = buffer_offset(size)
    carried = set(range(offset, offset + CODED_LENGTH))
    return [n for n in range(MOTHER_LENGTH) if n not in carried]


def punctured_indices(size):
    if not is_punctured(size):
        return []
    return sorted(mother_index(n) for n in uncoded_positions(size))


def shortened_indices(size):
    if is_punctured(size):
        return []
    return sorted(mother_index(n) for n in uncoded_positions(size))


def region_llrs(coded, size):
    if len(coded) != CODED_LENGTH:
        raise ValueError("a region takes exactly %d coded LLRs" % CODED_LENGTH)
    llrs = [fill_llr(size)] * MOTHER_LENGTH
    offset = buffer_offset(size)
    for bit, value in enumerate(coded):
        if saturate(value, 6) != value:
            raise ValueError("coded LLR %d is outside 6 bits" % value)
        llrs[mother_index(bit + offset)] = value
    return llrs


def header_regions(coded):
    """LLRs of both layouts of one header, by size code."""
    return {size: region_llrs(coded, size) for size in PAYLOAD_BITS}


def region_address(slot, size, word):
    """llr_ram0 word of a channel region: two slots, each with a region for either size."""
    return 16 * slot + REGION_WORDS * size + word


def region_words(llrs):
    words = []
    for word in range(REGION_WORDS):
        value = 0
        for lane in range(16):
            low = llrs[16 * word + lane] & 0xFF
            high = llrs[128 + 16 * word + lane] & 0xFF
            value |= low << (8 * lane)
            value |= high << (128 + 8 * lane)
        words.append(value)
    return words


def region_subblocks(size):
    # mother sub-blocks that receive at least one coded bit, in buffer order
    offset = buffer_offset(size)
    first = offset // SUBBLOCK_LENGTH
    last = (offset + CODED_LENGTH - 1) // SUBBLOCK_LENGTH
    return [SUBBLOCK_PATTERN[i] for i in range(first, last + 1)]
