import random
import sys
import tempfile
import unittest
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lce_model as model
from lce_model import (MODE_PALETTE, MODE_RAW, MODE_RICE, Config, Encoder, InputBeat, LaneState,
                       PacketError, join_pixel)


def stream_value(bits):
    return int(bits[::-1], 2)


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def all_beats(packets):
    return [beat for packet in packets for beat in packet.beats]


def interleave(lane0_groups, lane1_groups):
    line = []
    for even, odd in zip(lane0_groups, lane1_groups):
        line += even + odd
    return line


# LINE CONTENT
def random_line(rng, width, row):
    return [rng.getrandbits(24) for _ in range(width)]


def flat_line(rng, width, row):
    return [rng.getrandbits(24)] * width


def gradient_line(rng, width, row):
    return [join_pixel((3 * x + row) & 0xFF, (x // 2 + 5 * row) & 0xFF, (255 - x - row) & 0xFF)
            for x in range(width)]


def few_colour_line(rng, width, row):
    colours = [rng.getrandbits(24) for _ in range(3)]
    line = []
    while len(line) < width:
        line += [rng.choice(colours)] * rng.randint(1, 6)
    return line[:width]


def noise_line(rng, width, row):
    return [join_pixel(*((value + rng.randint(-4, 4)) & 0xFF for value in model.split_pixel(pixel)))
            for pixel in gradient_line(rng, width, row)]


KINDS = {
    "random": random_line,
    "flat": flat_line,
    "gradient": gradient_line,
    "few colour": few_colour_line,
    "noise": noise_line,
}


class PredictionTest(unittest.TestCase):
    def test_fold_values(self):
        self.assertEqual([model.fold(x, 0) for x in (0, 1, 255, 127, 128)], [0, 2, 1, 254, 255])
        for prediction in (0, 1, 100, 255):
            folded = sorted(model.fold(x, prediction) for x in range(256))
            self.assertEqual(folded, list(range(256)))
            for value in range(256):
                self.assertEqual(model.unfold(model.fold(value, prediction), prediction), value)

    def test_median_edge_detector(self):
        self.assertEqual(model.predict(10, 20, 30), 10)
        self.assertEqual(model.predict(10, 20, 5), 20)
        self.assertEqual(model.predict(10, 20, 15), 15)
        self.assertEqual(model.predict(200, 100, 60), 200)
        self.assertEqual(model.predict(0, 0, 0), 0)

    def test_neighbours_outside_are_zero(self):
        line = [0x111111, 0x222222, 0x333333]
        above = [0xAAAAAA, 0xBBBBBB]
        self.assertEqual(model.neighbours(line, above, 0), (0, 0xAAAAAA, 0))
        self.assertEqual(model.neighbours(line, above, 1), (0x111111, 0xBBBBBB, 0xAAAAAA))
        self.assertEqual(model.neighbours(line, above, 2), (0x222222, 0, 0))
        self.assertEqual(model.neighbours(line, None, 1), (0x111111, 0, 0))


class GroupCodeTest(unittest.TestCase):
    def test_rice_known_answer(self):
        line = [join_pixel(red, 0, 0) for red in range(4)] + [0] * 4
        code = model.encode_line(line, None).groups[0]
        zero = "000"
        two = "001"
        bits = "00" + zero * 3 + (two + zero * 2) * 3
        self.assertEqual(code.mode, MODE_RICE)
        self.assertEqual(code.length, 38)
        self.assertEqual(code.value, stream_value(bits))
        self.assertEqual(code.costs, {MODE_PALETTE: 112, MODE_RICE: 38, MODE_RAW: 98})

    def test_palette_known_answer(self):
        code = model.encode_line([0x123456] * 16, None)
        first, second = code.groups[0], code.groups[2]
        self.assertEqual((first.mode, first.length), (MODE_PALETTE, 29))
        self.assertEqual(first.value, stream_value("10" + "00" + "0" + format(0x123456, "024b")[::-1]))
        self.assertEqual((second.mode, second.length, second.slots), (MODE_PALETTE, 9, [0]))
        self.assertEqual(second.value, stream_value("10" + "00" + "1" + "0000"))

    def test_palette_indices(self):
        colours = [0x010203, 0x807060, 0xFFFFFF]
        line = [colours[0], colours[1], colours[0], colours[2]] * 2
        code = model.encode_line(line, None)
        odd = code.groups[1]
        self.assertEqual(odd.colours, colours)
        self.assertEqual(odd.costs[MODE_PALETTE], 4 + 3 * 25 + 4 * 2)
        again = model.encode_line(line * 2, None).groups[3]
        self.assertEqual(again.slots, [0, 1, 2])
        self.assertEqual(again.mode, MODE_PALETTE)
        indices = "00" + "10" + "00" + "01"
        bits = "10" + "01" + "10000" + "11000" + "10100" + indices
        self.assertEqual((again.length, again.value), (27, stream_value(bits)))

    def test_raw_known_answer(self):
        pixels = [0xF01020, 0x0FE0D0, 0x77AA33, 0x00FF80]
        code = model.encode_line(pixels + [0] * 4, None).groups[0]
        self.assertEqual((code.mode, code.length), (MODE_RAW, 98))
        bits = "01" + "".join(format(pixel, "024b")[::-1] for pixel in pixels)
        self.assertEqual(code.value, stream_value(bits))

    def test_rice_escape(self):
        self.assertEqual(model.rice_length(63, 2), 18)
        self.assertEqual(model.rice_length(64, 2), 24)
        self.assertEqual(model.rice_length(255, 7), 9)
        self.assertEqual(model.rice_length(255, 0), 24)

        line = [join_pixel(red, 0, 0) for red in (64, 65, 66, 67)] * 4
        code = model.encode_line(line, None)
        group = code.groups[0]
        self.assertEqual((group.mode, group.length), (MODE_RICE, 59))
        self.assertEqual(group.value & 0x3FFFFFF, stream_value("00" + "1" * 16 + format(128, "08b")[::-1]))

        # residuals 128, 2, 2 and 2 cost 28 bits at k 4 and at k 5
        self.assertEqual(code.groups[2].parameters, [4, 0, 0])
        self.assertEqual(self.decode(line), line)

    def test_parameter_update_after_every_mode(self):
        pixels = [0xF01020, 0x0FE0D0, 0x77AA33, 0x00FF80]
        folded = model.folded_residuals(pixels, None, 0)
        state = LaneState()
        code = model.code_group(state, pixels, folded)
        self.assertEqual(code.mode, MODE_RAW)
        state.update(code.colours, code.slots, folded)
        expected = [model.best_parameter(folded[component::3]) for component in range(3)]
        self.assertEqual(state.parameters, expected)
        self.assertNotEqual(state.parameters, [2, 2, 2])

    def test_tie_palette_over_rice(self):
        pixels = [0x060406, 0x000603, 0x060406, 0x000603]
        code = model.encode_line(pixels + [0] * 4, None).groups[0]
        self.assertEqual(code.costs[MODE_PALETTE], code.costs[MODE_RICE])
        self.assertEqual(code.mode, MODE_PALETTE)
        self.assertEqual(self.decode(pixels * 2), pixels * 2)

    def test_tie_rice_over_raw(self):
        pixels = [0x160315, 0x141913, 0x2A1007, 0x200F0E]
        code = model.encode_line(pixels + [0] * 4, None).groups[0]
        self.assertEqual(code.costs[MODE_RICE], 98)
        self.assertGreater(code.costs[MODE_PALETTE], 98)
        self.assertEqual(code.mode, MODE_RICE)
        self.assertEqual(self.decode(pixels * 2), pixels * 2)

    def test_smallest_parameter_on_tie(self):
        self.assertEqual(model.best_parameter([0, 0, 0, 0]), 0)
        self.assertEqual(model.best_parameter([128, 2, 2, 2]), 4)
        self.assertEqual(model.best_parameter([255, 255, 255, 255]), 7)

    def decode(self, line):
        return model.decode_stream(all_beats(model.encode_frame([line])))[0].pixels


class HistoryTest(unittest.TestCase):
    def test_churn_and_eviction(self):
        colours = [join_pixel(17 * index, 255 - 9 * index, 40 + index) for index in range(24)]
        lane0 = [colours[4 * index:4 * index + 4] for index in range(5)]
        lane0 += [[colours[0]] * 4, [colours[9]] * 4, [colours[4]] * 4]
        lane1 = [[0x00FF00] * 4] * len(lane0)
        groups = model.encode_line(interleave(lane0, lane1), None).groups[0::2]

        for index in range(5):
            self.assertEqual(groups[index].slots, [None] * 4)
        self.assertEqual(groups[5].slots, [None])
        self.assertEqual(groups[6].slots, [9])
        self.assertEqual(groups[7].slots, [None])
        self.assertEqual([group.mode for group in groups[5:]], [MODE_PALETTE] * 3)

        state = LaneState()
        for group in groups:
            state.update(group.colours, group.slots, group.folded)
        expected = colours[16:20] + [colours[0], colours[4]] + colours[6:16]
        self.assertEqual(state.history, expected)
        self.assertEqual(state.pointer, 6)

    def test_evicted_colour_first(self):
        colours = [join_pixel(11 * index, 3 * index, 250 - 7 * index) for index in range(20)]
        evicted = 0xC0FFEE
        lane1 = [[evicted] * 4]
        lane1 += [colours[4 * index:4 * index + 4] for index in range(4)]
        lane1 += [[evicted] * 4, [colours[2]] * 4]
        lane0 = [[0x123456] * 4] * len(lane1)
        groups = model.encode_line(interleave(lane0, lane1), None).groups[1::2]

        self.assertEqual(groups[0].slots, [None])
        self.assertEqual(groups[5].slots, [None])
        self.assertEqual(groups[6].slots, [3])
        self.assertEqual(groups[6].mode, MODE_PALETTE)

    def test_hit_on_slot_overwritten_by_same_group(self):
        colours = [join_pixel(index, 2 * index, 200 - index) for index in range(17)]
        lane0 = [colours[4 * index:4 * index + 4] for index in range(4)]
        lane0 += [[colours[16], colours[0], colours[16], colours[0]], [colours[0]] * 4]
        lane1 = [[0x000000] * 4] * len(lane0)
        groups = model.encode_line(interleave(lane0, lane1), None).groups[0::2]

        self.assertEqual(groups[4].slots, [None, 0])
        self.assertEqual(groups[5].slots, [None])
        self.assertEqual(self.round_trip(interleave(lane0, lane1)), interleave(lane0, lane1))

    def test_no_colour_held_twice(self):
        rng = random.Random(7)
        palette = [rng.getrandbits(24) for _ in range(24)]
        state = LaneState()
        for _ in range(2000):
            pixels = [rng.choice(palette) for _ in range(4)]
            folded = model.folded_residuals(pixels, None, 0)
            code = model.code_group(state, pixels, folded)
            for colour, slot in zip(code.colours, code.slots):
                if slot is not None:
                    self.assertEqual(state.history[slot], colour)
            state.update(code.colours, code.slots, folded)
            held = [colour for colour in state.history if colour is not None]
            self.assertEqual(len(held), len(set(held)))

    def test_lanes_and_lines_reset(self):
        line = [0x445566] * 16
        code = model.encode_line(line, None)
        self.assertEqual([group.slots for group in code.groups[:2]], [[None], [None]])
        frame = model.encode_frame([line, line])
        self.assertEqual(frame[1].groups[0].slots, [None])
        self.assertEqual(frame[1].groups[0].parameters, [2, 2, 2])

    def round_trip(self, line):
        return model.decode_stream(all_beats(model.encode_frame([line])))[0].pixels


class RoundTripTest(unittest.TestCase):
    def test_kinds_and_widths(self):
        rng = random.Random(2024)
        used = set()
        for width in (8, 72, 80, 4096):
            for kind, make in KINDS.items():
                with self.subTest(width=width, kind=kind):
                    rows = 2 if width == 4096 else 3
                    lines = [make(rng, width, row) for row in range(rows)]
                    packets = model.encode_frame(lines)
                    decoded = model.decode_stream(all_beats(packets))
                    self.assertEqual([line.pixels for line in decoded], lines)
                    for packet, line in zip(packets, decoded):
                        self.assertEqual(packet.mode_counts(0), line.mode_counts(0))
                        self.assertEqual(packet.mode_counts(1), line.mode_counts(1))
                        self.assertEqual(sum(packet.mode_counts(0) + packet.mode_counts(1)),
                                         width // 4)
                        used.update(group.mode for group in packet.groups)
        self.assertEqual(used, {MODE_RICE, MODE_PALETTE, MODE_RAW})

    def test_line_shorter_than_the_next(self):
        rng = random.Random(11)
        lines = [noise_line(rng, 80, 0), noise_line(rng, 72, 1), noise_line(rng, 80, 2)]
        packets = model.encode_frame(lines)
        self.assertEqual([packet.error for packet in packets], [False, True, False])
        self.assertEqual(model.encode_line(lines[2], lines[1]).groups, packets[2].groups)
        padded = lines[1] + [0] * 8
        self.assertNotEqual(model.encode_line(lines[2], padded).groups, packets[2].groups)
        decoded = model.decode_stream(all_beats(packets))
        self.assertEqual([line.pixels for line in decoded], lines)


class PacketTest(unittest.TestCase):
    def test_known_packet(self):
        packet = model.encode_frame([[0x123456] * 8])[0]
        self.assertEqual(len(packet.beats), 3)
        header, body, trailer = packet.beats
        self.assertEqual(header.data, 0x0000001D_0000001D_A5010008_00000000)
        lane = 1 | 0x123456 << 5
        self.assertEqual(body.data, lane | lane << 128)
        data = b"".join(word.to_bytes(32, "little") for word in (header.data, body.data))
        self.assertEqual(trailer.data, bitwise_crc32(data))
        self.assertEqual([(beat.sop, beat.eop) for beat in packet.beats],
                         [(True, False), (False, False), (False, True)])

    def test_lane_word_layout(self):
        rng = random.Random(3)
        line = random_line(rng, 4096, 0)
        code = model.encode_line(line, None)
        packet = model.encode_frame([line])[0]
        body = packet.beats[1:-1]
        self.assertEqual(len(body), -(-max(packet.lengths) // 128))
        for lane in range(2):
            stream = code.lanes[lane]
            self.assertEqual(packet.lengths[lane], stream.length)
            for bit in list(range(0, stream.length, 37)) + [stream.length - 1]:
                word = body[bit // 128].data >> (128 * lane)
                self.assertEqual(word >> (bit % 128) & 1, stream.value >> bit & 1)
            for bit in range(stream.length, 128 * len(body)):
                self.assertEqual(body[bit // 128].data >> (128 * lane + bit % 128) & 1, 0)

    def test_group_code_limit(self):
        rng = random.Random(4)
        packet = model.encode_frame([random_line(rng, 4096, 0)])[0]
        self.assertEqual(max(group.length for group in packet.groups), 98)
        self.assertLessEqual(max(packet.lengths), 512 * 98)


class MarkerTest(unittest.TestCase):
    def beat(self, value, sof=False, eol=False):
        return InputBeat([value] * 8, sof, eol)

    def test_marker_errors(self):
        encoder = Encoder(Config(True, 1, 1))
        beats = [
            self.beat(1),                                   # discarded before in_sof
            self.beat(2, sof=True), self.beat(3, eol=True),
            self.beat(4), self.beat(5, eol=True),
            self.beat(6), self.beat(7, eol=True),           # third line of a two-line frame
            self.beat(8, sof=True, eol=True),               # short line
            self.beat(9), self.beat(10),                    # width reached without in_eol
            self.beat(11, sof=True), self.beat(12, sof=True, eol=True),
        ]
        packets = encoder.run(beats)
        summary = [(packet.frame, packet.line, len(packet.pixels), packet.first, packet.error)
                   for packet in packets]
        self.assertEqual(summary, [
            (0, 0, 16, True, False),
            (0, 1, 16, False, False),
            (0, 2, 16, False, True),
            (1, 0, 8, True, True),
            (1, 1, 16, False, True),
            (2, 0, 16, True, True),
        ])
        self.assertEqual(encoder.counters.error_count, 4)
        self.assertEqual(encoder.counters.frame_count, 3)
        self.assertEqual(encoder.counters.line_count, 6)
        self.assertEqual(packets[5].pixels, [11] * 8 + [12] * 8)
        decoded = model.decode_stream(all_beats(packets))
        self.assertEqual([line.pixels for line in decoded], [packet.pixels for packet in packets])

    def test_one_error_per_beat(self):
        encoder = Encoder(Config(True, 1, 0))
        encoder.run([self.beat(1, sof=True, eol=True), self.beat(2), self.beat(3, sof=True)])
        self.assertEqual(encoder.counters.error_count, 3)

    def test_configuration_at_frame_start(self):
        encoder = Encoder(Config(False, 1, 3))
        encoder.configure(Config(True, 1, 3))
        self.assertEqual(encoder.run([self.beat(1), self.beat(2, eol=True)]), [])

        packets = encoder.run([self.beat(3, sof=True), self.beat(4, eol=True)])
        self.assertEqual(len(packets), 1)
        encoder.configure(Config(True, 0, 3))
        packets = encoder.run([self.beat(5), self.beat(6, eol=True)])
        self.assertEqual([len(packet.pixels) for packet in packets], [16])

        packets = encoder.run([self.beat(7, sof=True, eol=True)])
        self.assertEqual([(packet.frame, len(packet.pixels)) for packet in packets], [(1, 8)])
        encoder.configure(Config(False, 0, 3))
        self.assertEqual(len(encoder.run([self.beat(8, eol=True)])), 1)
        self.assertEqual(encoder.run([self.beat(9, sof=True, eol=True)]), [])

        encoder.configure(Config(True, 0, 3))
        self.assertEqual(encoder.run([self.beat(10, eol=True)]), [])
        packets = encoder.run([self.beat(11, sof=True, eol=True)])
        self.assertEqual([(packet.frame, packet.line) for packet in packets], [(2, 0)])

    def test_frame_number_wraps(self):
        encoder = Encoder(Config(True, 0, 0))
        encoder.frame = 0xFFFE
        packets = encoder.run([self.beat(1, sof=True, eol=True), self.beat(2, sof=True, eol=True)])
        self.assertEqual([packet.frame for packet in packets], [0xFFFF, 0])


class CorruptionTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(5)
        self.lines = [noise_line(rng, 72, row) for row in range(2)]
        self.packets = model.encode_frame(self.lines)
        self.beats = list(self.packets[1].beats)

    def resealed(self, beats):
        crc = zlib.crc32(model.beat_bytes([beat.data for beat in beats[:-1]]))
        return beats[:-1] + [beats[-1]._replace(data=crc)]

    def test_good_packet_decodes(self):
        self.assertEqual(model.decode_packet(self.beats, self.lines[0]).pixels, self.lines[1])

    def test_flipped_body_bit_fails_crc(self):
        self.beats[1] = self.beats[1]._replace(data=self.beats[1].data ^ 1 << 40)
        with self.assertRaisesRegex(PacketError, "CRC"):
            model.decode_packet(self.beats, self.lines[0])

    def test_bad_sync_byte(self):
        self.beats[0] = self.beats[0]._replace(data=self.beats[0].data ^ 1 << 60)
        with self.assertRaisesRegex(PacketError, "sync"):
            model.decode_packet(self.resealed(self.beats), self.lines[0])

    def test_bad_lane_length(self):
        self.beats[0] = self.beats[0]._replace(data=self.beats[0].data + (1 << 64))
        with self.assertRaises(PacketError):
            model.decode_packet(self.resealed(self.beats), self.lines[0])

    def test_missing_trailer(self):
        with self.assertRaisesRegex(PacketError, "trailer"):
            model.decode_packet(self.beats[:-1], self.lines[0])

    def test_resealed_body_error(self):
        self.beats[1] = self.beats[1]._replace(data=self.beats[1].data ^ 1 << 3)
        try:
            pixels = model.decode_packet(self.resealed(self.beats), self.lines[0]).pixels
        except PacketError:
            return
        self.assertNotEqual(pixels, self.lines[1])

    def test_cut_packet_is_dropped(self):
        beats = all_beats(self.packets)
        cut = self.packets[0].beats[:-1] + beats
        self.assertEqual([line.pixels for line in model.decode_stream(cut)], self.lines)


class CaseFileTest(unittest.TestCase):
    def test_check_finds_a_changed_file(self):
        import make_cases
        with tempfile.TemporaryDirectory() as directory:
            path = Path(directory)
            files = make_cases.all_files()
            make_cases.write_files(files, path)
            self.assertEqual(make_cases.stale_files(files, path), [])

            target = path / "mixed_out.hex"
            lines = target.read_text().splitlines()
            lines[5] = ("0" if lines[5][0] != "0" else "1") + lines[5][1:]
            target.write_text("\n".join(lines) + "\n")
            self.assertEqual(make_cases.stale_files(files, path), ["mixed_out.hex"])

    def test_case_streams_decode(self):
        import make_cases
        for name, case in make_cases.CASES.items():
            with self.subTest(case=name):
                config, beats = case()
                packets = Encoder(config).run(beats)
                decoded = model.decode_stream(all_beats(packets))
                self.assertEqual([line.pixels for line in decoded],
                                 [packet.pixels for packet in packets])


if __name__ == "__main__":
    unittest.main()


class RegisterResetTest(unittest.TestCase):
    def test_first_snapshot_lands_on_edge_16_or_17(self):
        edges = {model.first_snapshot_edge(rise * 0.5, phase * 0.25)
                 for rise in range(1, 41) for phase in range(32)}
        self.assertEqual(edges, {16, 17})

    def test_read_window(self):
        self.assertEqual(model.snapshot_read_window(), (16, 19))

    def test_without_quiet_wait_the_first_snapshot_lands_early(self):
        self.assertEqual(model.first_snapshot_edge(10.0, 3.0, quiet_edges=0), 9)


def coded_pixel_side():
    rng = random.Random(8)
    lines = [few_colour_line(rng, 64, row) for row in range(3)]
    pixel = Encoder(Config(True, 7, 2))
    pixel.run(model.frame_beats(lines))
    return pixel


class RegisterInterfaceTest(unittest.TestCase):
    def frame_pixel_side(self):
        return coded_pixel_side()

    def test_id_by_revision(self):
        self.assertEqual(model.RegisterInterface().read(0x000), (0x4C434503, False))
        self.assertEqual(model.RegisterInterface(revision=3).read(0x000), (0x4C434503, False))
        self.assertEqual(model.RegisterInterface(revision=2).read(0x000), (0x4C434502, False))
        self.assertEqual(model.RegisterInterface(revision=1).read(0x000), (0x4C434501, False))
        with self.assertRaises(ValueError):
            model.RegisterInterface(revision=4)

    def test_errors_at_every_word_index(self):
        read_only = {0, 3, 4, 5, 6, 7, 8, 9}
        for revision in (1, 2, 3):
            registers = model.RegisterInterface(self.frame_pixel_side(), revision)
            for index in range(1024):
                for write in (False, True):
                    with self.subTest(revision=revision, index=index, write=write):
                        response = registers.transfer(write, index << 2, 0)
                        failing = index >= model.register_count(revision) or (write and index in read_only)
                        self.assertEqual(response.error, revision >= 2 and failing)
                        if failing and not write:
                            self.assertEqual(response.data, 0)

    def test_byte_bits_ignored(self):
        registers = model.RegisterInterface(self.frame_pixel_side())
        for index in (0, 1, 2, 3, 4, 9, 10, 11, 1023):
            responses = {registers.read(index << 2 | byte) for byte in range(4)}
            self.assertEqual(len(responses), 1)
        registers.write(0x007, 0x0123ABCD)
        self.assertEqual(registers.read(0x004), (1, False))
        registers.write(0x00A, 0xFFFFFFFF)
        self.assertEqual(registers.read(0x009), (0x0FFF01FF, False))

    def test_failed_write_changes_nothing(self):
        registers = model.RegisterInterface(self.frame_pixel_side())
        registers.write(0x008, 0x00020007)
        registers.write(0x004, 1)
        before = [registers.read(index << 2) for index in range(10)]
        pending = registers.pixel.pending
        sent = len(registers.sent)
        for index in (0, 3, 4, 5, 6, 7, 8, 9, 11, 512, 1023):
            for data in (0, 0xFFFFFFFE, 0x12345678):
                self.assertEqual(registers.write(index << 2 | 3, data), (0, True))
        self.assertEqual([registers.read(index << 2) for index in range(10)], before)
        self.assertIs(registers.pixel.pending, pending)
        self.assertEqual(len(registers.sent), sent)

    def test_configuration_writes(self):
        registers = model.RegisterInterface()
        self.assertEqual(registers.read(0x008), (0x0FFF01FF, False))
        self.assertEqual(registers.write(0x004, 0xFFFFFFFE), (0, False))
        self.assertEqual(registers.read(0x004), (0, False))
        registers.write(0x008, 0xF00AFE1F)
        self.assertEqual(registers.read(0x008), (0x000A001F, False))
        self.assertEqual(registers.pixel.pending, Config(False, 0x1F, 0x00A))
        registers.write(0x004, 1)
        self.assertEqual(registers.sent[-1], Config(True, 0x1F, 0x00A))
        registers.register_reset()
        self.assertEqual((registers.ctrl, registers.geometry), (0, 0x0FFF01FF))
        self.assertEqual(registers.pixel.pending, Config())

    def test_counters_and_status(self):
        pixel = self.frame_pixel_side()
        registers = model.RegisterInterface(pixel)
        counters = pixel.counters
        values = [registers.read(index << 2).data for index in range(3, 10)]
        self.assertEqual(values, [3, 1, 3, counters.error_count, counters.palette_groups,
                                  counters.rice_groups, counters.raw_groups])
        self.assertEqual(sum(values[4:]), 3 * 64 // 4)
        registers.write(0x004, 0)
        pixel.accept(InputBeat([0] * 8, True, False))
        self.assertEqual(registers.read(0x00C), (1, False))

    def test_pixel_reset(self):
        registers = model.RegisterInterface(self.frame_pixel_side())
        registers.pixel_reset(True)
        for index in range(3, 10):
            self.assertEqual(registers.read(index << 2), (0, True))
        self.assertEqual(registers.read(0x000), (0x4C434503, False))
        self.assertEqual(registers.read(0x028), (1, False))
        self.assertEqual(registers.write(0x02B, 1), (0, False))
        self.assertEqual(registers.read(0x02C), (0, True))
        self.assertEqual(registers.write(0x008, 0x00010003), (0, False))
        self.assertEqual(registers.write(0x004, 1), (0, False))
        self.assertEqual(registers.write(0x00C, 1), (0, True))
        registers.pixel_reset(False)
        self.assertEqual([registers.read(index << 2) for index in range(3, 10)],
                         [(1, False)] + [(0, False)] * 6)
        self.assertEqual(registers.pixel.active, Config(True, 3, 1))

    def test_revisions_differ_only_in_the_table(self):
        rng = random.Random(17)
        first = model.RegisterInterface(self.frame_pixel_side(), revision=1)
        second = model.RegisterInterface(self.frame_pixel_side(), revision=2)
        for number in range(3000):
            if number in (1000, 1400):
                first.pixel_reset(number == 1000)
                second.pixel_reset(number == 1000)
            write = rng.random() < 0.5
            address = rng.randrange(4096)
            data = rng.getrandbits(32)
            old = first.transfer(write, address, data)
            new = second.transfer(write, address, data)
            index = address >> 2
            if index == 0 and not write:
                self.assertEqual((old, new), ((0x4C434501, False), (0x4C434502, False)))
            elif index >= 10 or (write and index in (0, 3, 4, 5, 6, 7, 8, 9)):
                self.assertEqual((old, new), ((0, False), (0, True)))
            else:
                self.assertEqual(old, new)
        self.assertEqual(first.sent, second.sent)

    def test_revision_3_differs_only_at_id_and_apb_error(self):
        rng = random.Random(23)
        second = model.RegisterInterface(self.frame_pixel_side(), revision=2)
        third = model.RegisterInterface(self.frame_pixel_side(), revision=3)
        for number in range(3000):
            if number in (1000, 1400):
                second.pixel_reset(number == 1000)
                third.pixel_reset(number == 1000)
            write = rng.random() < 0.5
            address = rng.randrange(4096) if rng.random() < 0.8 else 0x028 | rng.randrange(4)
            data = rng.getrandbits(32)
            failed = third.failed
            old = second.transfer(write, address, data)
            new = third.transfer(write, address, data)
            index = address >> 2
            if index == 0 and not write:
                self.assertEqual((old, new), ((0x4C434502, False), (0x4C434503, False)))
            elif index == 10:
                self.assertEqual((old, new), ((0, True), (0 if write else int(failed), False)))
            else:
                self.assertEqual(old, new)
            self.assertFalse(second.failed)
        self.assertEqual(second.sent, third.sent)


class FailedFlagTest(unittest.TestCase):
    def registers(self):
        registers = model.RegisterInterface(coded_pixel_side())
        self.assertEqual(registers.read(0x028), (0, False))
        return registers

    def test_set_by_each_kind(self):
        registers = self.registers()
        failing = [(False, index << 2 | byte) for index in (11, 12, 512, 1023) for byte in (0, 3)]
        failing += [(True, index << 2 | byte) for index in (11, 1023, 0, 3, 4, 5, 6, 7, 8, 9) for byte in (1, 2)]
        for write, address in failing:
            with self.subTest(write=write, address=address):
                self.assertTrue(registers.transfer(write, address, 0x12345678).error)
                self.assertEqual(registers.read(0x028), (1, False))
                self.assertEqual(registers.read(0x000), (0x4C434503, False))
                self.assertEqual(registers.read(0x02A), (1, False))
                self.assertEqual(registers.write(0x029, 0xFFFFFFFF), (0, False))
                self.assertEqual(registers.read(0x028), (0, False))
        registers.pixel_reset(True)
        for index in model.PIXEL_INDEXES:
            self.assertEqual(registers.read(index << 2), (0, True))
            self.assertEqual(registers.read(0x028), (1, False))
            registers.write(0x028, 1)
        self.assertEqual(registers.read(0x028), (0, False))

    def test_good_transfers_leave_it(self):
        registers = self.registers()
        for index in range(model.REGISTERS):
            for byte in range(4):
                self.assertFalse(registers.read(index << 2 | byte).error)
        for address, data in ((0x004, 1), (0x008, 0x00020007), (0x028, 0xFFFFFFFE), (0x028, 1)):
            self.assertEqual(registers.write(address, data), (0, False))
        self.assertFalse(registers.failed)
        registers.read(0x100)
        for address, data in ((0x004, 1), (0x008, 0x00020007), (0x02C, 1)):
            registers.write(address, data)
        self.assertEqual(registers.read(0x028), (1, False))

    def test_write_of_one_clears(self):
        registers = self.registers()
        for data in (0x00000000, 0xFFFFFFFE, 0x80000000, 0x12345670):
            registers.read(0xFFC)
            self.assertEqual(registers.write(0x028 | data & 3, data), (0, False))
            self.assertEqual(registers.read(0x028), (1, False))
        for data in (0x00000001, 0xFFFFFFFF, 0x00000003, 0x12345671):
            registers.read(0xFFC)
            self.assertEqual(registers.write(0x028 | data & 3, data), (0, False))
            self.assertEqual(registers.read(0x028), (0, False))
            self.assertEqual(registers.write(0x028, data), (0, False))
            self.assertEqual(registers.read(0x028), (0, False))

    def test_apb_error_writes_send_nothing(self):
        registers = self.registers()
        sent = len(registers.sent)
        pending = registers.pixel.pending
        for data in (0, 1, 0xFFFFFFFF):
            registers.write(0x028, data)
        self.assertEqual(len(registers.sent), sent)
        self.assertIs(registers.pixel.pending, pending)

    def test_resets(self):
        registers = self.registers()
        registers.read(0x02C)
        registers.pixel_reset(True)
        self.assertEqual(registers.read(0x028), (1, False))
        registers.pixel_reset(False)
        self.assertEqual(registers.read(0x028), (1, False))
        registers.register_reset()
        self.assertEqual(registers.read(0x028), (0, False))
        registers.pixel_reset(True)
        registers.pixel_reset(False)
        self.assertEqual(registers.read(0x028), (0, False))

    def test_no_flag_before_revision_3(self):
        for revision in (1, 2):
            registers = model.RegisterInterface(revision=revision)
            registers.read(0xFFC)
            registers.write(0x000, 1)
            self.assertEqual(registers.read(0x028), (0, revision == 2))
            self.assertEqual(registers.write(0x028, 1), (0, revision == 2))
            self.assertFalse(registers.failed)


class RegisterCaseFileTest(unittest.TestCase):
    def transfers(self, revision):
        import make_register_cases as cases
        lines = cases.transfer_lines(revision=revision)
        self.assertEqual(lines, cases.transfer_lines(revision=revision))
        words = [int(text[:14], 16) for text in lines]
        self.assertEqual([word >> 52 for word in words if word >> 52], [1, 2])
        return [word for word in words if word >> 52 == cases.KIND_TRANSFER]

    def test_sequence(self):
        import make_register_cases as cases
        for revision in (2, 3):
            with self.subTest(revision=revision):
                transfers = self.transfers(revision)
                followers = sum(1 for word in transfers if word >> 44 & 1 and word >> 34 & 0x3FF == 10)
                self.assertEqual(len(transfers), cases.TRANSFERS + model.register_count(revision) +
                                 (followers if revision >= 3 else 0))
                errors = [word >> 45 & 1 for word in transfers]
                self.assertGreater(sum(errors), len(transfers) // 3)
                self.assertLess(sum(errors), 2 * len(transfers) // 3)
                seen = {(word >> 44 & 1, word >> 34 & 0x3FF, word >> 32 & 3) for word in transfers}
                for write in (0, 1):
                    for index in list(range(12)) + [1023]:
                        for byte in range(4):
                            self.assertIn((write, index, byte), seen)
                self.assertGreater(len({word >> 34 & 0x3FF for word in transfers}), 100)
                self.assertEqual({word >> 48 & 0xF for word in transfers}, set(cases.GAPS))

    def test_failed_flag_in_revision_3(self):
        transfers = self.transfers(3)
        reads = [(number, word) for number, word in enumerate(transfers)
                 if not word >> 44 & 1 and word >> 34 & 0x3FF == 10]
        self.assertEqual({word & 0xFFFFFFFF for _, word in reads}, {0, 1})
        self.assertFalse(any(word >> 45 & 1 for _, word in reads))

        # a failure read back in the next cycle, a clear read back at once and a write of bit 0 low that keeps it
        after_failure = [word for number, word in reads if number and transfers[number - 1] >> 45 & 1]
        self.assertTrue(any(word >> 48 & 0xF == 0 and word & 1 for word in after_failure))
        writes = [(transfers[number - 1], word) for number, word in reads
                  if transfers[number - 1] >> 44 & 1 and transfers[number - 1] >> 34 & 0x3FF == 10]
        self.assertTrue(any(write & 1 and word >> 48 & 0xF == 0 and not word & 1 for write, word in writes))
        self.assertTrue(any(not write & 1 and word & 1 for write, word in writes))

    def test_revision_2_file_keeps_its_format(self):
        import make_register_cases as cases
        lines = cases.transfer_lines(revision=2)
        self.assertTrue(lines[0].startswith("0100024c434502 "))
        self.assertTrue(all("APB_ERROR" not in line for line in lines))
        self.assertIn("register_transfers.hex", cases.all_files())

    def test_start_matches_the_mixed_case(self):
        import make_cases
        import make_register_cases as cases
        for revision in (2, 3):
            with self.subTest(revision=revision):
                registers = cases.starting_interface(revision)
                config, beats = make_cases.mixed()
                reference = Encoder(config)
                reference.run(beats)
                self.assertEqual(registers.pixel.counters, reference.counters)
                self.assertEqual(registers.read(0x00C), (1, False))
                self.assertEqual(registers.read(0x004), (0, False))
                self.assertEqual(registers.read(0x008), (config.geometry, False))
                self.assertEqual(registers.read(0x028), (0, revision == 2))

    def test_check_finds_a_changed_file(self):
        import make_cases
        import make_register_cases as cases
        with tempfile.TemporaryDirectory() as directory:
            path = Path(directory)
            files = cases.all_files()
            make_cases.write_files(files, path)
            self.assertEqual(make_cases.stale_files(files, path), [])
            target = path / cases.FILE_NAME
            lines = target.read_text().splitlines()
            lines[20] = lines[20].replace(" // ", "0 // ", 1)
            target.write_text("\n".join(lines) + "\n")
            self.assertEqual(make_cases.stale_files(files, path), [cases.FILE_NAME])
