from collections import deque
from dataclasses import dataclass, field

from dbf_tile_model import (BRANCHES, GROUPS, LANES, PSUM_WIDTH, branch_weight,
                            to_signed, to_unsigned)

# FRAME SIZES
LAYERS = 8
PRB_LIMIT = 273
RES_PER_PRB = 12
BEATS_PER_PRB = 28
LAYER_BYTES = 28
WEIGHT_BEATS = 10
END_OF_SYMBOL_PRB = 511
SYMBOL_MODULUS = 16
OUTPUT_SHIFT = 9
COUNTER_LIMIT = 0xFFFF

# REGISTERS
ID_VALUE = 0x44424601
ADDRESS_ID = 0x000
ADDRESS_CORE_STATUS = 0x004
ADDRESS_STATUS = 0x010
ADDRESS_STATUS_CLEAR = 0x014
ADDRESS_UP_ERRORS = 0x018
ADDRESS_EXPONENT_ERRORS = 0x01C
ADDRESS_CP_ERRORS = 0x020
ADDRESS_BEAM_MISSES = 0x024
ADDRESS_DISCARDS = 0x028
ADDRESS_COMMIT = 0x030
ADDRESS_BEAM = 0x100
BEAM_REGISTERS = 20

# Counter name, its register and its sticky bit in STATUS.
COUNTERS = (
    ("up_errors", ADDRESS_UP_ERRORS, 1),
    ("exponent_errors", ADDRESS_EXPONENT_ERRORS, 2),
    ("cp_errors", ADDRESS_CP_ERRORS, 3),
    ("beam_misses", ADDRESS_BEAM_MISSES, 4),
    ("discards", ADDRESS_DISCARDS, 5),
)


class ModelError(Exception):
    """Raised for an input whose outcome the interface note leaves open."""


# POSITIONS

def later(first, second):
    """True when position first is strictly later than position second."""
    if first[0] == second[0]:
        return first[1] > second[1]
    return 1 <= (first[0] - second[0]) % SYMBOL_MODULUS <= 7


# FIELDS

def uplane_header(symbol, start_prb, num_prb):
    return (symbol & 0xF) << 60 | (start_prb & 0x1FF) << 51 | (num_prb & 0x1FF) << 42


def cplane_header(symbol, start_prb, num_prb, layer, beam_id, extension=False, end_of_symbol=False):
    return ((symbol & 0xF) << 60 | (start_prb & 0x1FF) << 51 | (num_prb & 0x1FF) << 42
            | (layer & 0x7) << 39 | (beam_id & 0x7FFF) << 24 | int(extension) << 23
            | int(end_of_symbol) << 22)


def weight_beats(beam):
    return [(beam >> (64 * index)) & ((1 << 64) - 1) for index in range(WEIGHT_BEATS)]


# BLOCK FLOATING POINT

def compress_layer(exponent, mantissas):
    """Byte stream of one layer: exponent byte, then 24 nine-bit mantissas, MSB first."""
    bits = 0
    for mantissa in mantissas:
        bits = (bits << 9) | to_unsigned(mantissa, 9)
    return [exponent & 0xFF] + list(bits.to_bytes(27, "big"))


def decompress_layer(layer_bytes):
    exponent = layer_bytes[0] & 0xF
    bits = int.from_bytes(bytes(layer_bytes[1:LAYER_BYTES]), "big")
    mantissas = [to_signed(bits >> (9 * (23 - index)), 9) for index in range(24)]
    if exponent > 7:
        return [(0, 0)] * RES_PER_PRB, True
    values = [to_signed(mantissa << exponent, 16) for mantissa in mantissas]
    return [(values[2 * re], values[2 * re + 1]) for re in range(RES_PER_PRB)], False


def prb_beats(layer_streams):
    """Pack eight layer byte streams into the 28 payload beats of one PRB."""
    stream = [byte for layer in layer_streams for byte in layer]
    return [int.from_bytes(bytes(stream[8 * beat:8 * beat + 8]), "big") for beat in range(BEATS_PER_PRB)]


def prb_layers(beats):
    stream = b"".join(beat.to_bytes(8, "big") for beat in beats)
    return [list(stream[LAYER_BYTES * layer:LAYER_BYTES * (layer + 1)]) for layer in range(LAYERS)]


# OUTPUT STAGE

def round_output(value):
    magnitude = (abs(value) + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT
    return magnitude if value >= 0 else -magnitude


def saturate16(value):
    return max(-32768, min(32767, value))


def output_value(value):
    return saturate16(round_output(value))


def pack_output_beat(branch_values):
    word = 0
    for slot, (value_i, value_q) in enumerate(branch_values):
        word |= ((to_unsigned(value_i, 16) << 16) | to_unsigned(value_q, 16)) << (32 * slot)
    return word


@dataclass
class Section:
    layer: int
    start: tuple
    end: tuple
    beam: object                     # 640-bit beam, or None after a cache miss
    weights: list = field(default=None, repr=False)
    used: bool = False


@dataclass
class Prb:
    symbol: int
    prb: int
    samples: list                    # [layer][re] of (I, Q)
    first: bool
    last: bool
    section_prbs: int


@dataclass
class OutputBeat:
    data: int
    first: bool
    last: bool
    section_prbs: int = 0


class DbfModel:

    def __init__(self):
        self.outputs = []
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.slots = {}
        self.queues = [deque() for _ in range(LAYERS)]
        self.counters = {name: 0 for name, _, _ in COUNTERS}
        self.sticky = 0
        self.up_state = "header"
        self.up_section = None
        self.up_beats = []
        self.cp_state = "header"
        self.cp_descriptor = None
        self.cp_weights = []
        self.last_position = None
        self.waiting_prbs = deque()
        self.assembly = [None] * BEAM_REGISTERS

    def fabric_reset(self):
        pass

    # COUNTERS

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_LIMIT)
        bit = next(bit for counter, _, bit in COUNTERS if counter == name)
        self.sticky |= 1 << bit

    # U-PLANE

    def up_beat(self, first, data):
        if first:
            if self.up_state == "payload":
                self._count("up_errors")
                self._close_truncated_section()
            self._up_header(data)
        elif self.up_state == "payload":
            self.up_beats.append(data)
            if len(self.up_beats) == BEATS_PER_PRB:
                self._deliver_prb(self.up_beats)
                self.up_beats = []
        elif self.up_state == "header":
            self._count("up_errors")
            self.up_state = "drop"
        self.process()

    def _up_header(self, data):
        symbol = (data >> 60) & 0xF
        start_prb = (data >> 51) & 0x1FF
        num_prb = (data >> 42) & 0x1FF
        if num_prb == 0 or start_prb + num_prb > PRB_LIMIT:
            self._count("up_errors")
            self.up_state = "drop"
            return
        self.up_section = {"symbol": symbol, "start": start_prb, "count": num_prb, "next": start_prb}
        self.up_beats = []
        self.up_state = "payload"

    def _deliver_prb(self, beats):
        samples = []
        for layer_bytes in prb_layers(beats):
            layer_samples, exponent_error = decompress_layer(layer_bytes)
            if exponent_error:
                self._count("exponent_errors")
            samples.append(layer_samples)
        self._queue_prb(samples)

    def _queue_prb(self, samples):
        section = self.up_section
        prb = section["next"]
        end = section["start"] + section["count"] - 1
        self.waiting_prbs.append(Prb(section["symbol"], prb, samples, prb == section["start"], prb == end,
                                     section["count"]))
        section["next"] += 1
        if prb == end:
            self.up_state = "header"
            self.up_section = None

    def _close_truncated_section(self):
        zero = [[(0, 0)] * RES_PER_PRB for _ in range(LAYERS)]
        while self.up_state == "payload":
            self._queue_prb(zero)
        self.up_beats = []

    # C-PLANE

    def cp_beat(self, first, data):
        if first:
            if self.cp_state == "weights":
                if not self.cp_descriptor["dropped"]:
                    self._count("cp_errors")
                self.cp_descriptor = None
            self._cp_header(data)
        elif self.cp_state == "weights":
            self.cp_weights.append(data)
            if len(self.cp_weights) == WEIGHT_BEATS:
                self._cp_extension_done()
        elif self.cp_state == "header":
            self._count("cp_errors")
            self.cp_state = "drop"
        self.process()

    def _cp_header(self, data):
        symbol = (data >> 60) & 0xF
        start_prb = (data >> 51) & 0x1FF
        num_prb = (data >> 42) & 0x1FF
        layer = (data >> 39) & 0x7
        beam_id = (data >> 24) & 0x7FFF
        extension = bool((data >> 23) & 1)
        end_of_symbol = bool((data >> 22) & 1)
        self.cp_state = "header"

        if end_of_symbol:
            if extension:
                raise ModelError("end_of_symbol with extension set")
            position = (symbol, END_OF_SYMBOL_PRB)
            if self.last_position is not None and later(self.last_position, position):
                self._count("cp_errors")
            else:
                self.last_position = position
            return

        position = (symbol, start_prb)
        bad_range = num_prb == 0 or start_prb + num_prb > PRB_LIMIT
        out_of_order = self.last_position is not None and later(self.last_position, position)
        descriptor = {"layer": layer, "beam_id": beam_id, "start": position,
                      "end": (symbol, start_prb + num_prb - 1), "dropped": bad_range or out_of_order}
        if descriptor["dropped"]:
            self._count("cp_errors")
        else:
            self.last_position = position
        if extension:
            self.cp_state = "weights"
            self.cp_descriptor = descriptor
            self.cp_weights = []
        elif not descriptor["dropped"]:
            self._queue_section(descriptor, self._lookup(beam_id))

    def _cp_extension_done(self):
        descriptor = self.cp_descriptor
        self.cp_state = "header"
        self.cp_descriptor = None
        if descriptor["dropped"]:
            return
        beam = 0
        for index, word in enumerate(self.cp_weights):
            beam |= word << (64 * index)
        self._write_slot(descriptor["beam_id"], beam)
        self._queue_section(descriptor, beam)

    # BEAM CACHE

    def _lookup(self, beam_id):
        entry = self.slots.get(beam_id & 0xFF)
        if entry is None or entry[0] != beam_id >> 8:
            return None
        return entry[1]

    def _write_slot(self, beam_id, beam):
        self.slots[beam_id & 0xFF] = (beam_id >> 8, beam)

    def _queue_section(self, descriptor, beam):
        weights = None if beam is None else [branch_weight(beam, branch) for branch in range(BRANCHES)]
        self.queues[descriptor["layer"]].append(
            Section(descriptor["layer"], descriptor["start"], descriptor["end"], beam, weights))

    # ARRAY

    def process(self):
        while self.waiting_prbs:
            prb = self.waiting_prbs[0]
            position = (prb.symbol, prb.prb)
            if self.last_position is None or not later(self.last_position, position):
                return
            self.waiting_prbs.popleft()
            self._run_prb(prb, position)

    def _section_for(self, layer, position):
        queue = self.queues[layer]
        while queue:
            head = queue[0]
            taken_over = len(queue) > 1 and not later(queue[1].start, position)
            if later(position, head.end) or taken_over:
                queue.popleft()
                if not head.used:
                    self._count("discards")
                continue
            break
        if not queue or later(queue[0].start, position):
            return None
        section = queue[0]
        if not section.used:
            section.used = True
            if section.beam is None:
                self._count("beam_misses")
        return section.weights

    def _run_prb(self, prb, position):
        layer_weights = [self._section_for(layer, position) for layer in range(LAYERS)]
        limit = 1 << (PSUM_WIDTH - 1)
        for re in range(RES_PER_PRB):
            sums = [[0, 0] for _ in range(BRANCHES)]
            for layer in range(LAYERS):
                weights = layer_weights[layer]
                data_i, data_q = prb.samples[layer][re]
                if weights is None or (data_i == 0 and data_q == 0):
                    continue
                for branch in range(BRANCHES):
                    weight_i, weight_q = weights[branch]
                    sums[branch][0] += data_i * weight_i - data_q * weight_q
                    sums[branch][1] += data_i * weight_q + data_q * weight_i
            for group in range(GROUPS):
                values = []
                for lane in range(LANES):
                    branch = lane + LANES * group
                    if branch >= BRANCHES:
                        values.append((0, 0))
                        continue
                    sum_i, sum_q = sums[branch]
                    assert -limit <= sum_i < limit and -limit <= sum_q < limit
                    values.append((output_value(sum_i), output_value(sum_q)))
                first = prb.first and re == 0 and group == 0
                last = prb.last and re == RES_PER_PRB - 1 and group == GROUPS - 1
                self.outputs.append(OutputBeat(pack_output_beat(values), first, last,
                                               prb.section_prbs if last else 0))

    def queued_misses(self):
        """Queued sections with a missed beam that no PRB has used yet."""
        return sum(1 for queue in self.queues for section in queue if section.beam is None and not section.used)

    # AHB-LITE

    def ahb_write(self, address, value):
        if address == ADDRESS_STATUS_CLEAR:
            for name, _, bit in COUNTERS:
                if (value >> bit) & 1:
                    self.counters[name] = 0
                    self.sticky &= ~(1 << bit)
            return "OKAY"
        if address == ADDRESS_COMMIT:
            if None in self.assembly:
                raise ModelError("commit of an assembly register that is undefined after a core reset")
            beam = 0
            for index, word in enumerate(self.assembly):
                beam |= word << (32 * index)
            self._write_slot(value & 0x7FFF, beam)
            return "OKAY"
        if ADDRESS_BEAM <= address < ADDRESS_BEAM + 4 * BEAM_REGISTERS and address % 4 == 0:
            self.assembly[(address - ADDRESS_BEAM) // 4] = value & 0xFFFFFFFF
            return "OKAY"
        if address in self._readable():
            raise ModelError("write to a read-only register")
        return "ERROR"

    def ahb_read(self, address):
        readable = self._readable()
        if address in readable:
            return "OKAY", readable[address]
        if ADDRESS_BEAM <= address < ADDRESS_BEAM + 4 * BEAM_REGISTERS and address % 4 == 0:
            return "OKAY", self.assembly[(address - ADDRESS_BEAM) // 4]
        if address in (ADDRESS_STATUS_CLEAR, ADDRESS_COMMIT):
            raise ModelError("read of a write-only register")
        return "ERROR", 0

    def _readable(self):
        registers = {ADDRESS_ID: ID_VALUE, ADDRESS_CORE_STATUS: 0, ADDRESS_STATUS: self.sticky}
        for name, address, _ in COUNTERS:
            registers[address] = self.counters[name]
        return registers

    def load_beam_writes(self, beam):
        """AHB writes that put a 640-bit beam into the assembly register."""
        return [(ADDRESS_BEAM + 4 * index, (beam >> (32 * index)) & 0xFFFFFFFF) for index in range(BEAM_REGISTERS)]
