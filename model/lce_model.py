#!/usr/bin/env python3
import argparse
import math
import sys
import unittest
import zlib
from collections import namedtuple
from dataclasses import dataclass, field
from pathlib import Path

# FORMAT CONSTANTS
BEAT_PIXELS = 8
GROUP_PIXELS = 4
MAX_PIXELS = 4096
WORD_BITS = 128
BEAT_BYTES = 32
SYNC_BYTE = 0xA5

MODE_RICE = 0
MODE_PALETTE = 1
MODE_RAW = 2
MODE_NAMES = ("rice", "palette", "raw")

RAW_LENGTH = 98
HISTORY_SLOTS = 16
RICE_START = 2
RICE_LARGEST = 7
ESCAPE_ONES = 16
INDEX_WIDTHS = (0, 1, 2, 2)

# HEX FILE WORDS
IN_SOF_BIT = 192
IN_EOL_BIT = 193
IN_WORD_DIGITS = 50                     # {6'b0, in_eol, in_sof, in_data}
OUT_SOP_BIT = 256
OUT_EOP_BIT = 257
OUT_WORD_DIGITS = 66                    # {6'b0, out_eop, out_sop, out_data}

Beat = namedtuple("Beat", "data sop eop")
InputBeat = namedtuple("InputBeat", "pixels sof eol")


class PacketError(Exception):
    pass


# PIXELS AND BEATS
def split_pixel(pixel):
    return (pixel & 0xFF, (pixel >> 8) & 0xFF, (pixel >> 16) & 0xFF)


def join_pixel(red, green, blue):
    return red | (green << 8) | (blue << 16)


def pack_beat(pixels):
    data = 0
    for index, pixel in enumerate(pixels):
        data |= pixel << (24 * index)
    return data


def unpack_beat(data):
    return [(data >> (24 * index)) & 0xFFFFFF for index in range(BEAT_PIXELS)]


def input_word(beat):
    return pack_beat(beat.pixels) | (beat.sof << IN_SOF_BIT) | (beat.eol << IN_EOL_BIT)


def output_word(beat):
    return beat.data | (beat.sop << OUT_SOP_BIT) | (beat.eop << OUT_EOP_BIT)


def output_beat(word):
    if word >> (OUT_EOP_BIT + 1):
        raise PacketError(f"output word {word:x} has bits set above out_eop")
    return Beat(word & ((1 << 256) - 1), bool(word >> OUT_SOP_BIT & 1), bool(word >> OUT_EOP_BIT & 1))


def read_hex_words(path):
    words = []
    for text in Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


# PREDICTION
def predict(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def fold(value, prediction):
    residual = (value - prediction) & 0xFF
    if residual < 128:
        return 2 * residual
    return 2 * (256 - residual) - 1


def unfold(folded, prediction):
    if folded & 1:
        residual = -((folded + 1) >> 1)
    else:
        residual = folded >> 1
    return (prediction + residual) & 0xFF


def neighbours(line, above, column):
    left = line[column - 1] if column > 0 else 0
    if above is None or column >= len(above):
        return left, 0, 0
    up_left = above[column - 1] if column > 0 else 0
    return left, above[column], up_left


def predictions(line, above, column):
    left, up, up_left = (split_pixel(pixel) for pixel in neighbours(line, above, column))
    return [predict(left[component], up[component], up_left[component]) for component in range(3)]


def folded_residuals(line, above, start):
    folded = []
    for column in range(start, start + GROUP_PIXELS):
        guess = predictions(line, above, column)
        value = split_pixel(line[column])
        for component in range(3):
            folded.append(fold(value[component], guess[component]))
    return folded


# RICE CODE
def rice_length(folded, parameter):
    quotient = folded >> parameter
    if quotient < ESCAPE_ONES:
        return quotient + 1 + parameter
    return ESCAPE_ONES + 8


def best_parameter(values):
    best = RICE_START
    best_length = None
    for parameter in range(RICE_LARGEST + 1):
        length = sum(rice_length(value, parameter) for value in values)
        if best_length is None or length < best_length:
            best = parameter
            best_length = length
    return best


# BIT STREAMS
class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def write(self, value, width):
        self.value |= (value & ((1 << width) - 1)) << self.length
        self.length += width


class BitReader:
    def __init__(self, value, length, name):
        self.bits = format(value, "b").zfill(length)[::-1] if length else ""
        self.length = length
        self.position = 0
        self.name = name

    def read(self, width):
        end = self.position + width
        if end > self.length:
            raise PacketError(f"{self.name} runs past its length of {self.length} bits")
        field_bits = self.bits[self.position:end]
        self.position = end
        return int(field_bits[::-1], 2) if width else 0

    def span(self, start, end):
        return int(self.bits[start:end][::-1], 2) if end > start else 0


# LANE STATE
class LaneState:
    def __init__(self):
        self.parameters = [RICE_START] * 3
        self.history = [None] * HISTORY_SLOTS
        self.pointer = 0

    def find(self, colour):
        if colour in self.history:
            return self.history.index(colour)
        return None

    def update(self, colours, slots, folded):
        for colour, slot in zip(colours, slots):
            if slot is None:
                self.history[self.pointer] = colour
                self.pointer = (self.pointer + 1) % HISTORY_SLOTS
        self.parameters = [best_parameter(folded[component::3]) for component in range(3)]


# GROUP CODE
@dataclass
class GroupCode:
    lane: int
    mode: int
    value: int
    length: int
    costs: dict                         # mode -> length in bits
    colours: list
    slots: list                         # history slot per colour, None on a miss
    folded: list
    parameters: list                    # Rice parameters the group was coded with


def distinct_colours(pixels):
    colours = []
    for pixel in pixels:
        if pixel not in colours:
            colours.append(pixel)
    return colours


def code_group(state, pixels, folded, lane=0):
    rice = BitWriter()
    rice.write(MODE_RICE, 2)
    for index, value in enumerate(folded):
        parameter = state.parameters[index % 3]
        quotient = value >> parameter
        if quotient < ESCAPE_ONES:
            rice.write((1 << quotient) - 1, quotient)
            rice.write(0, 1)
            rice.write(value, parameter)
        else:
            rice.write((1 << ESCAPE_ONES) - 1, ESCAPE_ONES)
            rice.write(value, 8)

    colours = distinct_colours(pixels)
    slots = [state.find(colour) for colour in colours]
    width = INDEX_WIDTHS[len(colours) - 1]
    palette = BitWriter()
    palette.write(MODE_PALETTE, 2)
    palette.write(len(colours) - 1, 2)
    for colour, slot in zip(colours, slots):
        if slot is None:
            palette.write(0, 1)
            palette.write(colour, 24)
        else:
            palette.write(1, 1)
            palette.write(slot, 4)
    for pixel in pixels:
        palette.write(colours.index(pixel), width)

    raw = BitWriter()
    raw.write(MODE_RAW, 2)
    for pixel in pixels:
        raw.write(pixel, 24)

    # min() keeps the first of equal lengths, so this order is the tie order
    candidates = [(MODE_PALETTE, palette), (MODE_RICE, rice), (MODE_RAW, raw)]
    mode, chosen = min(candidates, key=lambda candidate: candidate[1].length)
    costs = {candidate_mode: writer.length for candidate_mode, writer in candidates}
    return GroupCode(lane, mode, chosen.value, chosen.length, costs, colours, slots,
                     folded, list(state.parameters))


# LINE CODE
def mode_counts(groups, lane):
    counts = [0, 0, 0]
    for group in groups:
        if group.lane == lane:
            counts[group.mode] += 1
    return counts


@dataclass
class LineCode:
    lanes: list                         # one BitWriter per lane
    groups: list                        # GroupCode in group order

    def mode_counts(self, lane):
        return mode_counts(self.groups, lane)


def encode_line(line, above):
    if not line or len(line) % GROUP_PIXELS:
        raise ValueError("a line holds a whole number of groups")
    lanes = [BitWriter(), BitWriter()]
    states = [LaneState(), LaneState()]
    groups = []
    for group in range(len(line) // GROUP_PIXELS):
        lane = group % 2
        start = group * GROUP_PIXELS
        folded = folded_residuals(line, above, start)
        code = code_group(states[lane], line[start:start + GROUP_PIXELS], folded, lane)
        lanes[lane].write(code.value, code.length)
        states[lane].update(code.colours, code.slots, folded)
        groups.append(code)
    return LineCode(lanes, groups)


# PACKET
@dataclass
class Packet:
    frame: int
    line: int
    pixels: list
    first: bool
    error: bool
    lengths: tuple
    beats: list
    groups: list

    def mode_counts(self, lane):
        return mode_counts(self.groups, lane)


def header_word(frame, line, pixels, first, error, lengths):
    return (frame & 0xFFFF
            | (line & 0xFFFF) << 16
            | pixels << 32
            | int(first) << 48
            | int(error) << 49
            | SYNC_BYTE << 56
            | lengths[0] << 64
            | lengths[1] << 96)


def beat_bytes(words):
    return b"".join(word.to_bytes(BEAT_BYTES, "little") for word in words)


def body_words(lanes):
    count = -(-max(lane.length for lane in lanes) // WORD_BITS)
    mask = (1 << WORD_BITS) - 1
    words = []
    for index in range(count):
        low = (lanes[0].value >> (WORD_BITS * index)) & mask
        high = (lanes[1].value >> (WORD_BITS * index)) & mask
        words.append(low | high << WORD_BITS)
    return words


def build_packet(frame, line, pixels, first, error, above):
    code = encode_line(pixels, above)
    lengths = (code.lanes[0].length, code.lanes[1].length)
    header = header_word(frame, line, len(pixels), first, error, lengths)
    body = body_words(code.lanes)
    crc = zlib.crc32(beat_bytes([header] + body))
    beats = [Beat(header, True, False)]
    beats += [Beat(word, False, False) for word in body]
    beats.append(Beat(crc, False, True))
    return Packet(frame & 0xFFFF, line & 0xFFFF, list(pixels), first, error, lengths, beats,
                  code.groups)


# PIXEL SIDE
@dataclass
class Config:
    enable: bool = False
    line_beats: int = 0x1FF
    frame_lines: int = 0xFFF

    @property
    def ctrl(self):
        return int(self.enable)

    @property
    def geometry(self):
        return self.line_beats | self.frame_lines << 16


@dataclass
class Counters:
    frame_count: int = 0
    line_count: int = 0
    error_count: int = 0
    palette_groups: int = 0
    rice_groups: int = 0
    raw_groups: int = 0


@dataclass
class OpenLine:
    frame: int
    line: int
    first: bool
    error: bool = False
    pixels: list = field(default_factory=list)
    beats: int = 0


class Encoder:
    def __init__(self, config):
        self.active = config
        self.pending = config
        self.synced = False
        self.frame = 0xFFFF             # the first frame after reset is frame 0
        self.line = 0
        self.lines_in_frame = 0
        self.above = None
        self.open = None
        self.counters = Counters()

    def configure(self, config):
        self.pending = config

    def accept(self, beat):
        starting = self.open is None
        if starting and beat.sof:
            self.active = self.pending
        if not self.active.enable:
            self.synced = False
            return None
        if starting and not beat.sof and not self.synced:
            return None

        # LINE START
        marker_error = False
        if starting:
            if beat.sof:
                self.synced = True
                self.frame = (self.frame + 1) & 0xFFFF
                self.line = 0
                self.lines_in_frame = 0
                self.above = None
                self.counters.frame_count += 1
            else:
                marker_error = self.lines_in_frame >= self.active.frame_lines + 1
                self.line = (self.line + 1) & 0xFFFF
            self.lines_in_frame += 1
            self.open = OpenLine(self.frame, self.line, bool(beat.sof))
        elif beat.sof:
            marker_error = True

        # LINE END
        self.open.beats += 1
        self.open.pixels += list(beat.pixels)
        at_width = self.open.beats == self.active.line_beats + 1
        if beat.eol != at_width:
            marker_error = True
        if marker_error:
            self.counters.error_count += 1
            self.open.error = True
        if not (beat.eol or at_width):
            return None

        done = self.open
        self.open = None
        packet = build_packet(done.frame, done.line, done.pixels, done.first, done.error,
                              self.above)
        self.above = done.pixels
        self.counters.line_count += 1
        for group in packet.groups:
            if group.mode == MODE_PALETTE:
                self.counters.palette_groups += 1
            elif group.mode == MODE_RICE:
                self.counters.rice_groups += 1
            else:
                self.counters.raw_groups += 1
        return packet

    def run(self, beats):
        packets = []
        for beat in beats:
            packet = self.accept(beat)
            if packet is not None:
                packets.append(packet)
        return packets


def frame_beats(lines):
    beats = []
    for line_index, line in enumerate(lines):
        if not line or len(line) % BEAT_PIXELS:
            raise ValueError("a line holds a whole number of beats")
        count = len(line) // BEAT_PIXELS
        for index in range(count):
            pixels = line[BEAT_PIXELS * index:BEAT_PIXELS * (index + 1)]
            beats.append(InputBeat(pixels, line_index == 0 and index == 0, index == count - 1))
    return beats


def encode_frame(lines):
    config = Config(True, max(len(line) for line in lines) // BEAT_PIXELS - 1, len(lines) - 1)
    return Encoder(config).run(frame_beats(lines))


# DECODER
@dataclass
class DecodedLine:
    frame: int
    line: int
    first: bool
    error: bool
    lengths: tuple
    pixels: list
    groups: list

    def mode_counts(self, lane):
        return mode_counts(self.groups, lane)


def decode_group(reader, state, line, above, start, lane):
    begin = reader.position
    mode = reader.read(2)

    if mode == MODE_RICE:
        for column in range(start, start + GROUP_PIXELS):
            guess = predictions(line, above, column)
            value = []
            for component in range(3):
                parameter = state.parameters[component]
                ones = 0
                while ones < ESCAPE_ONES and reader.read(1):
                    ones += 1
                if ones == ESCAPE_ONES:
                    folded = reader.read(8)
                else:
                    folded = ones << parameter | reader.read(parameter)
                if folded > 255:
                    raise PacketError(f"{reader.name} has a residual out of range at pixel {column}")
                value.append(unfold(folded, guess[component]))
            line.append(join_pixel(*value))

    elif mode == MODE_PALETTE:
        count = reader.read(2) + 1
        colours = []
        for _ in range(count):
            if reader.read(1):
                slot = reader.read(4)
                if state.history[slot] is None:
                    raise PacketError(f"{reader.name} refers to empty history slot {slot}")
                colours.append(state.history[slot])
            else:
                colours.append(reader.read(24))
        width = INDEX_WIDTHS[count - 1]
        for _ in range(GROUP_PIXELS):
            index = reader.read(width)
            if index >= count:
                raise PacketError(f"{reader.name} has palette index {index} of {count} colours")
            line.append(colours[index])

    elif mode == MODE_RAW:
        for _ in range(GROUP_PIXELS):
            line.append(reader.read(24))

    else:
        raise PacketError(f"{reader.name} has mode 3 at group {start // GROUP_PIXELS}")

    # The encoder's choice is unique, so anything else is a corrupt stream.
    folded = folded_residuals(line, above, start)
    code = code_group(state, line[start:start + GROUP_PIXELS], folded, lane)
    if code.length != reader.position - begin or code.value != reader.span(begin, reader.position):
        raise PacketError(f"{reader.name} group {start // GROUP_PIXELS} is not the encoder's code")
    state.update(code.colours, code.slots, folded)
    return code


def decode_packet(beats, above=None):
    beats = [beat if isinstance(beat, Beat) else Beat(beat, False, False) for beat in beats]
    if len(beats) < 3:
        raise PacketError(f"packet of {len(beats)} beats is too short")

    # FLAGS AND CRC
    if not beats[0].sop or beats[0].eop:
        raise PacketError("header beat flags are wrong")
    if not beats[-1].eop or beats[-1].sop:
        raise PacketError("trailer beat flags are wrong")
    if any(beat.sop or beat.eop for beat in beats[1:-1]):
        raise PacketError("body beat carries a packet flag")
    trailer = beats[-1].data
    if trailer >> 32:
        raise PacketError("trailer is not zero above the CRC")
    crc = zlib.crc32(beat_bytes([beat.data for beat in beats[:-1]]))
    if crc != trailer:
        raise PacketError(f"CRC {trailer:08x} does not match {crc:08x}")

    # HEADER
    header = beats[0].data
    frame = header & 0xFFFF
    line_number = header >> 16 & 0xFFFF
    count = header >> 32 & 0xFFFF
    first = bool(header >> 48 & 1)
    error = bool(header >> 49 & 1)
    lengths = (header >> 64 & 0xFFFFFFFF, header >> 96 & 0xFFFFFFFF)
    if header >> 56 & 0xFF != SYNC_BYTE:
        raise PacketError(f"sync byte is {header >> 56 & 0xFF:02x}")
    if header >> 50 & 0x3F or header >> 128:
        raise PacketError("reserved header bits are set")
    if count == 0 or count > MAX_PIXELS or count % BEAT_PIXELS:
        raise PacketError(f"line of {count} pixels is not a whole number of beats")
    if first and line_number != 0:
        raise PacketError(f"first line of a frame has number {line_number}")
    body = [beat.data for beat in beats[1:-1]]
    if len(body) != -(-max(lengths) // WORD_BITS):
        raise PacketError(f"{len(body)} body beats do not fit lane lengths {lengths}")
    if first:
        above = None
    elif above is None:
        raise PacketError("line needs the line above, which was not given")

    # LANES
    readers = []
    for lane in range(2):
        value = 0
        for index, word in enumerate(body):
            value |= (word >> (WORD_BITS * lane) & ((1 << WORD_BITS) - 1)) << (WORD_BITS * index)
        if value >> lengths[lane]:
            raise PacketError(f"lane {lane} has bits set past its length")
        readers.append(BitReader(value, lengths[lane], f"lane {lane}"))
    states = [LaneState(), LaneState()]
    pixels = []
    groups = []
    for group in range(count // GROUP_PIXELS):
        lane = group % 2
        groups.append(decode_group(readers[lane], states[lane], pixels, above,
                                   group * GROUP_PIXELS, lane))
    for reader in readers:
        if reader.position != reader.length:
            raise PacketError(f"{reader.name} holds {reader.length - reader.position} unused bits")
    return DecodedLine(frame, line_number, first, error, lengths, pixels, groups)


def split_packets(beats):
    packets = []
    current = None
    for beat in beats:
        if beat.sop:
            current = []
        if current is None:
            continue
        current.append(beat)
        if beat.eop:
            packets.append(current)
            current = None
    return packets


def decode_stream(beats):
    lines = []
    above = None
    for packet in split_packets(beats):
        decoded = decode_packet(packet, above)
        above = decoded.pixels
        lines.append(decoded)
    return lines


# REGISTER INTERFACE
# One transfer at a time, with the pixel side's counters as they stand and every snapshot landed.
REGISTERS = 11                          # word indexes of revision 3, one fewer before it
ADDRESS_WORDS = 1024
REVISION = 3
ID_BASE = 0x4C434500                    # low byte is the interface revision
CTRL_MASK = 0x00000001
GEOMETRY_MASK = 0x0FFF01FF
GEOMETRY_RESET = 0x0FFF01FF
STATUS_CONFIGURED = 1
STATUS_IN_FRAME = 2

INDEX_ID = 0
INDEX_CTRL = 1
INDEX_GEOMETRY = 2
INDEX_STATUS = 3
INDEX_APB_ERROR = 10
PIXEL_INDEXES = range(3, 10)
READ_ONLY_INDEXES = (INDEX_ID,) + tuple(PIXEL_INDEXES)
REGISTER_NAMES = ("ID", "CTRL", "GEOMETRY", "STATUS", "FRAME_COUNT", "LINE_COUNT", "ERROR_COUNT",
                  "PALETTE_GROUPS", "RICE_GROUPS", "RAW_GROUPS", "APB_ERROR")
FAILED = 1
COUNTER_FIELDS = ("frame_count", "line_count", "error_count", "palette_groups", "rice_groups", "raw_groups")

Response = namedtuple("Response", "data error")


def word_index(address):
    return (address >> 2) % ADDRESS_WORDS


def config_of(ctrl, geometry):
    return Config(bool(ctrl & 1), geometry & 0x1FF, geometry >> 16 & 0xFFF)


def register_count(revision):
    return REGISTERS if revision >= 3 else INDEX_APB_ERROR


class RegisterInterface:
    """Register side of interface revision 1, 2 or 3, with the pixel side as an Encoder.

    IN_FRAME is taken as the pixel side's frame sync: set by a coded beat with in_sof, cleared by its reset
    and by a beat discarded with ENABLE low. FAILED is set by every transfer that ends with apb_pslverr in
    revision 3."""

    def __init__(self, pixel=None, revision=REVISION):
        if revision not in (1, 2, 3):
            raise ValueError(f"no register interface revision {revision}")
        self.revision = revision
        self.registers = register_count(revision)
        self.ctrl = 0
        self.geometry = GEOMETRY_RESET
        self.failed = False
        self.pixel = pixel if pixel is not None else Encoder(self.config)
        self.pixel_in_reset = False
        self.sent = []

    @property
    def config(self):
        return config_of(self.ctrl, self.geometry)

    def send(self):
        self.sent.append(self.config)
        if not self.pixel_in_reset:
            self.pixel.configure(self.config)

    def register_reset(self):
        self.ctrl = 0
        self.geometry = GEOMETRY_RESET
        self.failed = False
        self.send()

    def pixel_reset(self, asserted):
        """On release the pixel side asks for the set and makes it active at once."""
        self.pixel_in_reset = asserted
        if not asserted:
            self.pixel = Encoder(self.config)

    def status(self):
        return STATUS_CONFIGURED | (STATUS_IN_FRAME if self.pixel.synced else 0)

    def value(self, index):
        if index == INDEX_ID:
            return ID_BASE | self.revision
        if index == INDEX_APB_ERROR:
            return FAILED if self.failed else 0
        if index == INDEX_CTRL:
            return self.ctrl
        if index == INDEX_GEOMETRY:
            return self.geometry
        if index == INDEX_STATUS:
            return self.status()
        counter = COUNTER_FIELDS[index - INDEX_STATUS - 1]
        return getattr(self.pixel.counters, counter) & 0xFFFFFFFF

    def ended(self, response):
        if response.error and self.revision >= 3:
            self.failed = True
        return response

    def read(self, address):
        index = word_index(address)
        if index >= self.registers:
            return self.ended(Response(0, self.revision >= 2))
        if index in PIXEL_INDEXES and self.pixel_in_reset:
            return self.ended(Response(0, True))
        return Response(self.value(index), False)

    def write(self, address, data):
        """A write's apb_prdata is not defined, and the model gives 0."""
        index = word_index(address)
        if index == INDEX_CTRL:
            self.ctrl = data & CTRL_MASK
        elif index == INDEX_GEOMETRY:
            self.geometry = data & GEOMETRY_MASK
        elif index == INDEX_APB_ERROR and self.revision >= 3:
            if data & FAILED:
                self.failed = False
            return Response(0, False)
        else:
            return self.ended(Response(0, self.revision >= 2))
        self.send()
        return Response(0, False)

    def transfer(self, write, address, data=0):
        return self.write(address, data) if write else self.read(address)


# REGISTER SIDE AFTER ITS OWN RESET
# Edges of apb_clk count from 1, the first rising edge at which apb_rst_n is high. Both handshake
# sides restart with the reset: the pixel side toggles its snapshot request on its third pix_clk
# edge after apb_rst_n rises, and the register side takes each toggle through two flops, captures
# it on the next edge and commits it four edges later, unless the pixel side has been seen out of
# reset for fewer than five edges by then. The acknowledge reaches the pixel side through two
# pix_clk flops, and the next toggle follows on the third pix_clk edge.
APB_PERIOD_NS = 20.0
PIX_PERIOD_NS = 7.936
SNAPSHOT_SYNC_EDGES = 2
SNAPSHOT_WINDOW_EDGES = 4
PIXEL_SEEN_EDGE = 4                     # the register side sees the pixel side out of reset after it
PIXEL_QUIET_EDGES = 5
PIXEL_TOGGLE_EDGES = 3
HANDSHAKE_RELEASE_EDGE = 2


def first_snapshot_edge(rise_lead_ns, pix_phase_ns, apb_period=APB_PERIOD_NS, pix_period=PIX_PERIOD_NS,
                        quiet_edges=PIXEL_QUIET_EDGES):
    """Edge at which the first snapshot lands after apb_rst_n rises rise_lead_ns before edge 1."""
    def apb_time(edge):
        return edge * apb_period

    def pix_toggle_after(time):
        first = math.floor((time - pix_phase_ns) / pix_period) + 1
        return pix_phase_ns + (first + PIXEL_TOGGLE_EDGES - 1) * pix_period

    request_time = pix_toggle_after(apb_time(1) - rise_lead_ns)
    while True:
        sample = HANDSHAKE_RELEASE_EDGE + 1
        while apb_time(sample) <= request_time:
            sample += 1
        capture = sample + SNAPSHOT_SYNC_EDGES
        commit = capture + SNAPSHOT_WINDOW_EDGES
        seen_edges = min(7, max(0, commit - 1 - PIXEL_SEEN_EDGE))
        if seen_edges >= quiet_edges:
            return commit
        request_time = pix_toggle_after(apb_time(commit))


def snapshot_read_window(steps=40):
    """Last access-end edge at which a read still returns 0, and first at which it returns the snapshot.

    The read data register loads on the edge that ends the setup phase, one edge before the access
    phase ends, so a read ending on the commit edge still returns 0, and one ending two edges after
    the latest commit returns the snapshot. Reads in between may return either."""
    edges = set()
    for rise in range(1, steps + 1):
        for phase in range(steps):
            edges.add(first_snapshot_edge(APB_PERIOD_NS * rise / steps, PIX_PERIOD_NS * phase / steps))
    return min(edges), max(edges) + 2


# COMMAND LINE
def run_selftest():
    model_dir = Path(__file__).resolve().parent
    sys.path.insert(0, str(model_dir))
    suite = unittest.defaultTestLoader.loadTestsFromName("test_model")
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    if not result.testsRun:
        return 1
    return 0 if result.wasSuccessful() else 1


def print_decoded(path):
    beats = [output_beat(word) for word in read_hex_words(path)]
    print("frame line pixels first error L0 L1 lane0 palette/rice/raw lane1 palette/rice/raw")
    for line in decode_stream(beats):
        counts = [line.mode_counts(lane) for lane in range(2)]
        print(f"{line.frame} {line.line} {len(line.pixels)} {int(line.first)} {int(line.error)} "
              f"{line.lengths[0]} {line.lengths[1]} "
              f"{counts[0][MODE_PALETTE]}/{counts[0][MODE_RICE]}/{counts[0][MODE_RAW]} "
              f"{counts[1][MODE_PALETTE]}/{counts[1][MODE_RICE]}/{counts[1][MODE_RAW]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Lodos-LCE reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's unit tests")
    parser.add_argument("--decode", metavar="FILE",
                        help="decode a hex file of output beats and print each line")
    args = parser.parse_args()
    if args.selftest:
        return run_selftest()
    if args.decode:
        try:
            return print_decoded(args.decode)
        except PacketError as problem:
            print(f"decode failed: {problem}", file=sys.stderr)
            return 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
