import random

import pytest

from dbf_model import (ADDRESS_BEAM_MISSES, ADDRESS_COMMIT, ADDRESS_CP_ERRORS, ADDRESS_DISCARDS,
                       ADDRESS_EXPONENT_ERRORS, ADDRESS_STATUS, ADDRESS_STATUS_CLEAR, ADDRESS_UP_ERRORS,
                       DbfModel, ModelError, compress_layer, cplane_header,
                       decompress_layer, later, output_value, prb_beats, uplane_header, weight_beats)
from dbf_tile_model import GROUPS, LANES, TileModel, pack_beam, to_signed


def uniform_beam(weight):
    return pack_beam([weight] * 32)


def layer_of(sample, exponent=0):
    """Layer stream whose twelve REs all carry sample (mantissas before the shift)."""
    return compress_layer(exponent, [sample[0], sample[1]] * 12)


def send_prb(model, layers):
    for beat in prb_beats(layers):
        model.up_beat(False, beat)


def unpack_beat(word):
    return [(to_signed(word >> (32 * slot + 16), 16), to_signed(word >> (32 * slot), 16)) for slot in range(LANES)]


def branch_outputs(model, re=0, prb_index=0):
    """The 32 (I, Q) outputs of one RE."""
    start = (prb_index * 12 + re) * GROUPS
    values = []
    for beat in model.outputs[start:start + GROUPS]:
        values.extend(unpack_beat(beat.data))
    return values[:32]


def one_prb_case(layer_beams, layers, symbol=0):
    model = DbfModel()
    for layer, beam in enumerate(layer_beams):
        if beam is None:
            continue
        model.cp_beat(True, cplane_header(symbol, 0, 1, layer, 0x100 + layer, extension=True))
        for word in weight_beats(beam):
            model.cp_beat(False, word)
    model.cp_beat(True, cplane_header(symbol, 0, 0, 0, 0, end_of_symbol=True))
    model.up_beat(True, uplane_header(symbol, 0, 1))
    send_prb(model, layers)
    return model


# OUTPUT STAGE

@pytest.mark.parametrize("value, expected", [
    (256, 1), (-256, -1), (255, 0), (-255, 0), (767, 1), (-767, -1), (768, 2), (-768, -2),
    (1 << 28, 32767), (-(1 << 28), -32768), (32767 * 512 + 255, 32767), (32767 * 512 + 256, 32767),
    (-32768 * 512 - 256, -32768),
])
def test_rounding_and_saturation(value, expected):
    assert output_value(value) == expected


def test_rounding_ties_through_the_array():
    # Layer 0 data 1 + j0 and layer 1 data 1 + j0. Branch weights give sums of 256, -256, 767 and -767.
    beam_0 = pack_beam([(256, -256), (511, -511)] + [(0, 0)] * 30)
    beam_1 = pack_beam([(0, 0), (256, -256)] + [(0, 0)] * 30)
    layers = [layer_of((1, 0)), layer_of((1, 0))] + [layer_of((0, 0))] * 6
    model = one_prb_case([beam_0, beam_1] + [None] * 6, layers)
    outputs = branch_outputs(model)
    assert outputs[0] == (1, -1)
    assert outputs[1] == (1, -1)
    assert outputs[2] == (0, 0)


# DECOMPRESSION

def test_decompression_example():
    # I0 = 5 is 000000101, Q0 = -3 is 111111101, so the first mantissa bytes are 0x02 0xFF 0x40.
    stream = compress_layer(3, [5, -3] + [0] * 22)
    assert stream[:4] == [0x03, 0x02, 0xFF, 0x40]
    assert stream[4:] == [0] * 24
    samples, error = decompress_layer(stream)
    assert not error
    assert samples[0] == (40, -24)
    assert samples[1:] == [(0, 0)] * 11


def test_decompression_range_and_exponent_error():
    samples, error = decompress_layer(compress_layer(7, [-256, 255] * 12))
    assert not error and samples[11] == (-32768, 32640)
    samples, error = decompress_layer(compress_layer(0xF7, [1, 1] * 12))
    assert not error and samples[0] == (128, 128)
    samples, error = decompress_layer(compress_layer(8, [1, 1] * 12))
    assert error and samples == [(0, 0)] * 12


def test_exponent_error_zeroes_only_its_layer():
    beam = uniform_beam((256, 0))
    layers = [layer_of((1, 1), exponent=9), layer_of((2, 0))] + [layer_of((0, 0))] * 6
    model = one_prb_case([beam, beam] + [None] * 6, layers)
    assert branch_outputs(model)[5] == (1, 0)
    assert model.ahb_read(ADDRESS_EXPONENT_ERRORS) == ("OKAY", 1)
    assert model.ahb_read(ADDRESS_STATUS) == ("OKAY", 1 << 2)


# EXTREME VALUE

def test_extreme_sum_through_the_tiles():
    tiles = [TileModel() for _ in range(8)]
    psum = None
    for tile in tiles:
        tile.load_beam(uniform_beam((-512, -512)))
        psum = tile.run_re((-32768, -32768), True, psum)
    assert psum[0][0] == (0, 1 << 28)
    assert psum[10][2] == (0, 0)


def test_extreme_value_saturates():
    layers = [layer_of((-256, -256), exponent=7)] * 8
    model = one_prb_case([uniform_beam((-512, -512))] * 8, layers)
    assert len(model.outputs) == 12 * GROUPS
    assert branch_outputs(model, re=11) == [(0, 32767)] * 32
    assert model.outputs[0].first and model.outputs[-1].last


def test_full_model_matches_tile_cascade():
    generator = random.Random(5)
    beams = [pack_beam([(generator.randrange(-512, 512), generator.randrange(-512, 512)) for _ in range(32)])
             for _ in range(8)]
    mantissas = [[generator.randrange(-256, 256) for _ in range(24)] for _ in range(8)]
    exponents = [generator.randrange(0, 8) for _ in range(8)]
    layers = [compress_layer(exponents[layer], mantissas[layer]) for layer in range(8)]
    model = one_prb_case(beams, layers)
    tiles = [TileModel() for _ in range(8)]
    for tile, beam in zip(tiles, beams):
        tile.load_beam(beam)
    for re in range(12):
        psum = None
        for layer, tile in enumerate(tiles):
            sample, _ = decompress_layer(layers[layer])
            psum = tile.run_re(sample[re], re == 0, psum)
        expected = [(output_value(i), output_value(q)) for group in psum for i, q in group][:32]
        assert branch_outputs(model, re=re) == expected


# ORDERING

def test_symbol_comparison_wraps():
    assert later((0, 0), (13, 511))
    assert later((3, 0), (2, 272))
    assert not later((9, 0), (1, 0))
    assert not later((5, 10), (5, 10))


def test_section_uses_beam_as_taken():
    beam_a = uniform_beam((512 - 1, 0))
    beam_b = uniform_beam((-256, 0))
    model = DbfModel()
    for address, value in model.load_beam_writes(beam_a):
        model.ahb_write(address, value)
    model.ahb_write(ADDRESS_COMMIT, 0x0207)
    model.cp_beat(True, cplane_header(0, 0, 1, 2, 0x0207))
    for address, value in model.load_beam_writes(beam_b):
        model.ahb_write(address, value)
    model.ahb_write(ADDRESS_COMMIT, 0x0207)
    model.cp_beat(True, cplane_header(0, 1, 1, 2, 0x0207))
    model.cp_beat(True, cplane_header(0, 2, 1, 2, 0x0307))
    model.cp_beat(True, cplane_header(0, 0, 0, 0, 0, end_of_symbol=True))
    model.up_beat(True, uplane_header(0, 0, 3))
    layers = [layer_of((0, 0))] * 2 + [layer_of((1, 0))] + [layer_of((0, 0))] * 5
    for _ in range(3):
        send_prb(model, layers)
    assert branch_outputs(model, prb_index=0)[0] == (1, 0)
    assert branch_outputs(model, prb_index=1)[0] == (-1, 0)
    assert branch_outputs(model, prb_index=2)[0] == (0, 0)
    assert model.ahb_read(ADDRESS_BEAM_MISSES) == ("OKAY", 1)


def test_out_of_order_descriptor_is_dropped():
    model = DbfModel()
    model.cp_beat(True, cplane_header(1, 10, 1, 0, 1))
    model.cp_beat(True, cplane_header(1, 5, 1, 1, 1))
    model.cp_beat(True, cplane_header(1, 300, 1, 1, 1))
    model.cp_beat(True, cplane_header(1, 20, 1, 1, 1, extension=True))
    model.cp_beat(False, 0)
    model.cp_beat(True, cplane_header(1, 30, 1, 1, 1))
    model.cp_beat(False, 0)
    model.cp_beat(False, 0)
    assert model.ahb_read(ADDRESS_CP_ERRORS) == ("OKAY", 4)
    assert [len(queue) for queue in model.queues] == [1, 1, 0, 0, 0, 0, 0, 0]


def test_unused_sections_are_discarded():
    model = DbfModel()
    model.cp_beat(True, cplane_header(0, 0, 2, 0, 1))
    model.cp_beat(True, cplane_header(0, 5, 1, 3, 1))
    model.cp_beat(True, cplane_header(1, 0, 1, 0, 1))
    model.cp_beat(True, cplane_header(1, 0, 0, 0, 0, end_of_symbol=True))
    model.up_beat(True, uplane_header(0, 1, 1))
    send_prb(model, [layer_of((0, 0))] * 8)
    assert model.ahb_read(ADDRESS_DISCARDS) == ("OKAY", 0)
    model.up_beat(True, uplane_header(1, 0, 1))
    send_prb(model, [layer_of((0, 0))] * 8)
    assert model.ahb_read(ADDRESS_DISCARDS) == ("OKAY", 1)
    assert model.ahb_read(ADDRESS_BEAM_MISSES) == ("OKAY", 2)


# FRAMING

def test_truncated_and_overlong_sections():
    model = DbfModel()
    model.cp_beat(True, cplane_header(0, 0, 10, 0, 0x0101, extension=True))
    for word in weight_beats(uniform_beam((256, 0))):
        model.cp_beat(False, word)
    model.cp_beat(True, cplane_header(0, 0, 0, 0, 0, end_of_symbol=True))
    model.up_beat(True, uplane_header(0, 0, 3))
    beats = prb_beats([layer_of((4, 0))] + [layer_of((0, 0))] * 7)
    for beat in beats + beats[:5]:
        model.up_beat(False, beat)
    model.up_beat(True, uplane_header(0, 3, 1))
    for beat in beats + beats[:2]:
        model.up_beat(False, beat)
    assert len(model.outputs) == 4 * 12 * GROUPS
    assert branch_outputs(model, prb_index=0)[0] == (2, 0)
    assert branch_outputs(model, prb_index=1)[0] == (0, 0)
    assert branch_outputs(model, prb_index=2)[0] == (0, 0)
    assert branch_outputs(model, prb_index=3)[0] == (2, 0)
    flags = [(beat.first, beat.last) for beat in model.outputs if beat.first or beat.last]
    assert flags == [(True, False), (False, True), (True, False), (False, True)]
    assert model.ahb_read(ADDRESS_UP_ERRORS) == ("OKAY", 2)
    assert model.ahb_read(ADDRESS_STATUS) == ("OKAY", 1 << 1)
    model.ahb_write(ADDRESS_STATUS_CLEAR, 0x3E)
    assert model.ahb_read(ADDRESS_UP_ERRORS) == ("OKAY", 0)
    assert model.ahb_read(ADDRESS_STATUS) == ("OKAY", 0)


def test_beats_after_reset_are_dropped():
    model = DbfModel()
    model.up_beat(False, 0)
    model.up_beat(False, 0)
    model.up_beat(True, uplane_header(0, 0, 0))
    assert model.ahb_read(ADDRESS_UP_ERRORS) == ("OKAY", 2)


def test_commit_after_core_reset_needs_beam_writes():
    model = DbfModel()
    with pytest.raises(ModelError):
        model.ahb_write(ADDRESS_COMMIT, 1)
