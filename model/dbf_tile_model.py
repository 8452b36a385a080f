LANES = 3
BRANCHES = 32
GROUPS = -(-BRANCHES // LANES)
IQ_WIDTH = 16
WEIGHT_WIDTH = 10
PSUM_WIDTH = 30
BEAM_WORD_WIDTH = 128
BEAM_WORDS = 5
BEAM_WIDTH = BEAM_WORD_WIDTH * BEAM_WORDS


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# BEAM FORMAT

def branch_weight(beam, branch):
    word = (beam >> (2 * WEIGHT_WIDTH * branch)) & ((1 << 2 * WEIGHT_WIDTH) - 1)
    return to_signed(word >> WEIGHT_WIDTH, WEIGHT_WIDTH), to_signed(word, WEIGHT_WIDTH)


def pack_beam(weights):
    beam = 0
    for branch, (weight_i, weight_q) in enumerate(weights):
        word = (to_unsigned(weight_i, WEIGHT_WIDTH) << WEIGHT_WIDTH) | to_unsigned(weight_q, WEIGHT_WIDTH)
        beam |= word << (2 * WEIGHT_WIDTH * branch)
    return beam


def beam_word(beam, index):
    return (beam >> (BEAM_WORD_WIDTH * index)) & ((1 << BEAM_WORD_WIDTH) - 1)


def group_branches(group):
    return [lane + LANES * group for lane in range(LANES)]


# ARITHMETIC

def complex_product(sample, weight):
    data_i, data_q = sample
    weight_i, weight_q = weight
    return data_i * weight_i - data_q * weight_q, data_i * weight_q + data_q * weight_i


def add_group(psum_in, sample, beam, group):
    psum_out = []
    for lane, branch in enumerate(group_branches(group)):
        sum_i, sum_q = psum_in[lane]
        if beam is not None and branch < BRANCHES:
            product_i, product_q = complex_product(sample, branch_weight(beam, branch))
            sum_i += product_i
            sum_q += product_q
        psum_out.append((to_signed(sum_i, PSUM_WIDTH), to_signed(sum_q, PSUM_WIDTH)))
    return psum_out


# CASCADE WORD

def pack_psum(lanes):
    word = 0
    for lane, (sum_i, sum_q) in enumerate(lanes):
        lane_word = (to_unsigned(sum_i, PSUM_WIDTH) << PSUM_WIDTH) | to_unsigned(sum_q, PSUM_WIDTH)
        word |= lane_word << (2 * PSUM_WIDTH * lane)
    return word


def unpack_psum(word):
    lanes = []
    for lane in range(LANES):
        lane_word = word >> (2 * PSUM_WIDTH * lane)
        lanes.append((to_signed(lane_word >> PSUM_WIDTH, PSUM_WIDTH), to_signed(lane_word, PSUM_WIDTH)))
    return lanes


def pack_iq(sample):
    return (to_unsigned(sample[0], IQ_WIDTH) << IQ_WIDTH) | to_unsigned(sample[1], IQ_WIDTH)


def unpack_iq(word):
    return to_signed(word >> IQ_WIDTH, IQ_WIDTH), to_signed(word, IQ_WIDTH)


class TileModel:
    """One layer: shadow and active weight banks, and one RE of products per call."""

    def __init__(self):
        self.shadow = 0
        self.active = 0

    def load_beat(self, index, data):
        mask = ((1 << BEAM_WORD_WIDTH) - 1) << (BEAM_WORD_WIDTH * index)
        self.shadow = (self.shadow & ~mask) | ((data << (BEAM_WORD_WIDTH * index)) & mask)

    def load_beam(self, beam):
        for index in range(BEAM_WORDS):
            self.load_beat(index, beam_word(beam, index))

    def run_re(self, sample, swap, psum_in=None):
        if swap:
            self.active = self.shadow
        if psum_in is None:
            psum_in = [[(0, 0)] * LANES for _ in range(GROUPS)]
        return [add_group(psum_in[group], sample, self.active, group) for group in range(GROUPS)]
