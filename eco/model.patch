diff -ruN a/model/lce_model.py b/model/lce_model.py
--- a/model/lce_model.py	2026-12-25 09:23:47.813885413 +0000
+++ b/model/lce_model.py	2026-12-25 09:28:01.375627174 +0000
@@ -651,6 +651,113 @@
     return lines
 
 
+# REGISTER INTERFACE
+# One transfer at a time, with the pixel side's counters as they stand and every snapshot landed.
+REGISTERS = 10
+ADDRESS_WORDS = 1024
+ID_BASE = 0x4C434500                    # low byte is the interface revision
+CTRL_MASK = 0x00000001
+GEOMETRY_MASK = 0x0FFF01FF
+GEOMETRY_RESET = 0x0FFF01FF
+STATUS_CONFIGURED = 1
+STATUS_IN_FRAME = 2
+
+INDEX_ID = 0
+INDEX_CTRL = 1
+INDEX_GEOMETRY = 2
+INDEX_STATUS = 3
+PIXEL_INDEXES = range(3, 10)
+READ_ONLY_INDEXES = (INDEX_ID,) + tuple(PIXEL_INDEXES)
+REGISTER_NAMES = ("ID", "CTRL", "GEOMETRY", "STATUS", "FRAME_COUNT", "LINE_COUNT", "ERROR_COUNT",
+                  "PALETTE_GROUPS", "RICE_GROUPS", "RAW_GROUPS")
+COUNTER_FIELDS = ("frame_count", "line_count", "error_count", "palette_groups", "rice_groups", "raw_groups")
+
+Response = namedtuple("Response", "data error")
+
+
+def word_index(address):
+    return (address >> 2) % ADDRESS_WORDS
+
+
+def config_of(ctrl, geometry):
+    return Config(bool(ctrl & 1), geometry & 0x1FF, geometry >> 16 & 0xFFF)
+
+
+class RegisterInterface:
+    """Register side of interface revision 1 or 2, with the pixel side as an Encoder.
+
+    IN_FRAME is taken as the pixel side's frame sync: set by a coded beat with in_sof, cleared by its reset
+    and by a beat discarded with ENABLE low."""
+
+    def __init__(self, pixel=None, revision=2):
+        if revision not in (1, 2):
+            raise ValueError(f"no register interface revision {revision}")
+        self.revision = revision
+        self.ctrl = 0
+        self.geometry = GEOMETRY_RESET
+        self.pixel = pixel if pixel is not None else Encoder(self.config)
+        self.pixel_in_reset = False
+        self.sent = []
+
+    @property
+    def config(self):
+        return config_of(self.ctrl, self.geometry)
+
+    def send(self):
+        self.sent.append(self.config)
+        if not self.pixel_in_reset:
+            self.pixel.configure(self.config)
+
+    def register_reset(self):
+        self.ctrl = 0
+        self.geometry = GEOMETRY_RESET
+        self.send()
+
+    def pixel_reset(self, asserted):
+        """On release the pixel side asks for the set and makes it active at once."""
+        self.pixel_in_reset = asserted
+        if not asserted:
+            self.pixel = Encoder(self.config)
+
+    def status(self):
+        return STATUS_CONFIGURED | (STATUS_IN_FRAME if self.pixel.synced else 0)
+
+    def value(self, index):
+        if index == INDEX_ID:
+            return ID_BASE | self.revision
+        if index == INDEX_CTRL:
+            return self.ctrl
+        if index == INDEX_GEOMETRY:
+            return self.geometry
+        if index == INDEX_STATUS:
+            return self.status()
+        counter = COUNTER_FIELDS[index - INDEX_STATUS - 1]
+        return getattr(self.pixel.counters, counter) & 0xFFFFFFFF
+
+    def read(self, address):
+        index = word_index(address)
+        if index >= REGISTERS:
+            return Response(0, self.revision >= 2)
+        if index in PIXEL_INDEXES and self.pixel_in_reset:
+            return Response(0, True)
+        return Response(self.value(index), False)
+
+    def write(self, address, data):
+        """A write's apb_prdata is not defined, and the model gives 0."""
+        index = word_index(address)
+        if index == INDEX_CTRL:
+            self.ctrl = data & CTRL_MASK
+        elif index == INDEX_GEOMETRY:
+            self.geometry = data & GEOMETRY_MASK
+        else:
+            return Response(0, self.revision >= 2)
+        self.send()
+        return Response(0, False)
+
+    def transfer(self, write, address, data=0):
+        return self.write(address, data) if write else self.read(address)
+
+
 # REGISTER SIDE AFTER ITS OWN RESET
 # Edges of apb_clk count from 1, the first rising edge at which apb_rst_n is high. Both handshake
 # sides restart with the reset: the pixel side toggles its snapshot request on its third pix_clk
diff -ruN a/model/make_register_cases.py b/model/make_register_cases.py
--- a/model/make_register_cases.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/make_register_cases.py	2026-12-25 09:29:27.496958554 +0000
@@ -0,0 +1,146 @@
+#!/usr/bin/env python3
+import argparse
+import random
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parent))
+
+import lce_model as model
+import make_cases
+from lce_model import (INDEX_CTRL, INDEX_GEOMETRY, READ_ONLY_INDEXES, REGISTER_NAMES, REGISTERS, Config, Encoder,
+                       InputBeat)
+
+GENERATOR = "python3 model/make_register_cases.py"
+FILE_NAME = "register_transfers.hex"
+SEED = 13
+TRANSFERS = 480
+RESET_START = 200                       # transfers before pix_rst_n is asserted
+RESET_TRANSFERS = 60
+
+KIND_TRANSFER = 0
+KIND_PIXEL_RESET = 1
+KIND_PIXEL_RELEASE = 2
+FLAG_WRITE = 1
+FLAG_ERROR = 2
+GAPS = (0, 0, 0, 1, 1, 2, 3)            # idle apb_clk cycles before a transfer
+
+
+# STARTING POINT
+# The testbench codes the mixed case after a pixel reset, writes ENABLE low and sends one beat with
+# in_sof, which is discarded. Counters hold the case's values and STATUS reads CONFIGURED alone.
+def starting_interface():
+    config, beats = make_cases.mixed()
+    registers = model.RegisterInterface(Encoder(Config()))
+    registers.write(INDEX_GEOMETRY << 2, config.geometry)
+    registers.write(INDEX_CTRL << 2, config.ctrl)
+    registers.pixel.run(beats)
+    registers.write(INDEX_CTRL << 2, 0)
+    registers.pixel.accept(InputBeat([0] * model.BEAT_PIXELS, True, False))
+    return registers
+
+
+# TRANSFERS
+# Writes go to CTRL or GEOMETRY often enough that about half of all transfers are good.
+def random_index(rng, write):
+    pick = rng.random()
+    if write and pick < 0.35:
+        return rng.choice((INDEX_CTRL, INDEX_GEOMETRY))
+    if pick < 0.6:
+        return rng.choice(READ_ONLY_INDEXES) if write else rng.randrange(REGISTERS)
+    if pick < 0.7:
+        return rng.choice((10, 11, model.ADDRESS_WORDS - 1))
+    return rng.randrange(12, model.ADDRESS_WORDS - 1)
+
+
+def random_data(rng):
+    pick = rng.random()
+    if pick < 0.1:
+        return 0
+    if pick < 0.2:
+        return 0xFFFFFFFF
+    return rng.getrandbits(32)
+
+
+def describe(write, address, response):
+    index = model.word_index(address)
+    name = REGISTER_NAMES[index] if index < REGISTERS else f"word {index}"
+    verb = "write" if write else "read"
+    return f"{verb} {name}" + (", apb_pslverr" if response.error else "")
+
+
+def line(kind, gap=0, flags=0, address=0, data=0, text=""):
+    return f"{kind:x}{gap:x}{flags:x}{address:03x}{data:08x} // {text}"
+
+
+def transfer_lines(seed=SEED, count=TRANSFERS):
+    rng = random.Random(seed)
+    registers = starting_interface()
+    lines = []
+
+    def transfer(write, address, data, gap):
+        response = registers.transfer(write, address, data)
+        flags = (FLAG_WRITE if write else 0) | (FLAG_ERROR if response.error else 0)
+        lines.append(line(KIND_TRANSFER, gap, flags, address, data if write else response.data,
+                          describe(write, address, response)))
+
+    # every register first, so that a start that differs from the model shows at once
+    for index in range(REGISTERS):
+        transfer(False, index << 2 | rng.randrange(4), 0, 1)
+
+    # each direction at each register and the edge indexes with each byte offset, among random ones
+    edges = list(range(REGISTERS)) + [10, 11, model.ADDRESS_WORDS - 1]
+    plan = [(write, index << 2 | byte) for write in (False, True) for index in edges for byte in range(4)]
+    while len(plan) < count:
+        write = rng.random() < 0.5
+        plan.append((write, random_index(rng, write) << 2 | rng.randrange(4)))
+    rng.shuffle(plan)
+
+    for number, (write, address) in enumerate(plan):
+        if number == RESET_START:
+            registers.pixel_reset(True)
+            lines.append(line(KIND_PIXEL_RESET, text="pix_rst_n asserted"))
+        if number == RESET_START + RESET_TRANSFERS:
+            registers.pixel_reset(False)
+            lines.append(line(KIND_PIXEL_RELEASE, text="pix_rst_n released"))
+        transfer(write, address, random_data(rng) if write else 0, rng.choice(GAPS))
+    return lines
+
+
+# FILE TEXT
+def file_text(lines):
+    head = [f"// generated by {GENERATOR}",
+            "// kind (0 transfer, 1 pix_rst_n asserted, 2 released), idle apb_clk cycles, flags (bit 0 write,",
+            "// bit 1 apb_pslverr), apb_paddr, then write data or the read data expected"]
+    return "\n".join(head + lines) + "\n"
+
+
+def all_files():
+    return {FILE_NAME: file_text(transfer_lines())}
+
+
+def main():
+    parser = argparse.ArgumentParser(description="write the register transfers for the testbench")
+    parser.add_argument("--check", action="store_true",
+                        help="compare the file with a freshly generated one instead of writing")
+    parser.add_argument("--dir", type=Path, default=Path("eco/cases"),
+                        help="case directory, from the project root")
+    args = parser.parse_args()
+
+    files = all_files()
+    if args.check:
+        stale = make_cases.stale_files(files, args.dir)
+        for name in stale:
+            print(f"stale or missing: {args.dir / name}")
+        if stale:
+            return 1
+        print(f"{args.dir / FILE_NAME} matches")
+        return 0
+
+    make_cases.write_files(files, args.dir)
+    print(f"wrote {args.dir / FILE_NAME}, {len(files[FILE_NAME])} bytes")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 09:23:47.814033801 +0000
+++ b/model/test_model.py	2026-12-25 10:13:22.207178969 +0000
@@ -487,3 +487,164 @@
     def test_without_quiet_wait_the_first_snapshot_lands_early(self):
         self.assertEqual(model.first_snapshot_edge(10.0, 3.0, quiet_edges=0), 9)
 
+
+class RegisterInterfaceTest(unittest.TestCase):
+    def frame_pixel_side(self):
+        rng = random.Random(8)
+        lines = [few_colour_line(rng, 64, row) for row in range(3)]
+        pixel = Encoder(Config(True, 7, 2))
+        pixel.run(model.frame_beats(lines))
+        return pixel
+
+    def test_id_by_revision(self):
+        self.assertEqual(model.RegisterInterface(revision=2).read(0x000), (0x4C434502, False))
+        self.assertEqual(model.RegisterInterface(revision=1).read(0x000), (0x4C434501, False))
+        with self.assertRaises(ValueError):
+            model.RegisterInterface(revision=3)
+
+    def test_errors_at_every_word_index(self):
+        read_only = {0, 3, 4, 5, 6, 7, 8, 9}
+        for revision in (1, 2):
+            registers = model.RegisterInterface(self.frame_pixel_side(), revision)
+            for index in range(1024):
+                for write in (False, True):
+                    with self.subTest(revision=revision, index=index, write=write):
+                        response = registers.transfer(write, index << 2, 0)
+                        failing = index >= 10 or (write and index in read_only)
+                        self.assertEqual(response.error, revision == 2 and failing)
+                        if failing and not write:
+                            self.assertEqual(response.data, 0)
+
+    def test_byte_bits_ignored(self):
+        registers = model.RegisterInterface(self.frame_pixel_side())
+        for index in (0, 1, 2, 3, 4, 9, 10, 11, 1023):
+            responses = {registers.read(index << 2 | byte) for byte in range(4)}
+            self.assertEqual(len(responses), 1)
+        registers.write(0x007, 0x0123ABCD)
+        self.assertEqual(registers.read(0x004), (1, False))
+        registers.write(0x00A, 0xFFFFFFFF)
+        self.assertEqual(registers.read(0x009), (0x0FFF01FF, False))
+
+    def test_failed_write_changes_nothing(self):
+        registers = model.RegisterInterface(self.frame_pixel_side())
+        registers.write(0x008, 0x00020007)
+        registers.write(0x004, 1)
+        before = [registers.read(index << 2) for index in range(10)]
+        pending = registers.pixel.pending
+        sent = len(registers.sent)
+        for index in (0, 3, 4, 5, 6, 7, 8, 9, 10, 11, 512, 1023):
+            for data in (0, 0xFFFFFFFE, 0x12345678):
+                self.assertEqual(registers.write(index << 2 | 3, data), (0, True))
+        self.assertEqual([registers.read(index << 2) for index in range(10)], before)
+        self.assertIs(registers.pixel.pending, pending)
+        self.assertEqual(len(registers.sent), sent)
+
+    def test_configuration_writes(self):
+        registers = model.RegisterInterface()
+        self.assertEqual(registers.read(0x008), (0x0FFF01FF, False))
+        self.assertEqual(registers.write(0x004, 0xFFFFFFFE), (0, False))
+        self.assertEqual(registers.read(0x004), (0, False))
+        registers.write(0x008, 0xF00AFE1F)
+        self.assertEqual(registers.read(0x008), (0x000A001F, False))
+        self.assertEqual(registers.pixel.pending, Config(False, 0x1F, 0x00A))
+        registers.write(0x004, 1)
+        self.assertEqual(registers.sent[-1], Config(True, 0x1F, 0x00A))
+        registers.register_reset()
+        self.assertEqual((registers.ctrl, registers.geometry), (0, 0x0FFF01FF))
+        self.assertEqual(registers.pixel.pending, Config())
+
+    def test_counters_and_status(self):
+        pixel = self.frame_pixel_side()
+        registers = model.RegisterInterface(pixel)
+        counters = pixel.counters
+        values = [registers.read(index << 2).data for index in range(3, 10)]
+        self.assertEqual(values, [3, 1, 3, counters.error_count, counters.palette_groups,
+                                  counters.rice_groups, counters.raw_groups])
+        self.assertEqual(sum(values[4:]), 3 * 64 // 4)
+        registers.write(0x004, 0)
+        pixel.accept(InputBeat([0] * 8, True, False))
+        self.assertEqual(registers.read(0x00C), (1, False))
+
+    def test_pixel_reset(self):
+        registers = model.RegisterInterface(self.frame_pixel_side())
+        registers.pixel_reset(True)
+        for index in range(3, 10):
+            self.assertEqual(registers.read(index << 2), (0, True))
+        self.assertEqual(registers.read(0x000), (0x4C434502, False))
+        self.assertEqual(registers.read(0x028), (0, True))
+        self.assertEqual(registers.write(0x008, 0x00010003), (0, False))
+        self.assertEqual(registers.write(0x004, 1), (0, False))
+        self.assertEqual(registers.write(0x00C, 1), (0, True))
+        registers.pixel_reset(False)
+        self.assertEqual([registers.read(index << 2) for index in range(3, 10)],
+                         [(1, False)] + [(0, False)] * 6)
+        self.assertEqual(registers.pixel.active, Config(True, 3, 1))
+
+    def test_revisions_differ_only_in_the_table(self):
+        rng = random.Random(17)
+        first = model.RegisterInterface(self.frame_pixel_side(), revision=1)
+        second = model.RegisterInterface(self.frame_pixel_side(), revision=2)
+        for number in range(3000):
+            if number in (1000, 1400):
+                first.pixel_reset(number == 1000)
+                second.pixel_reset(number == 1000)
+            write = rng.random() < 0.5
+            address = rng.randrange(4096)
+            data = rng.getrandbits(32)
+            old = first.transfer(write, address, data)
+            new = second.transfer(write, address, data)
+            index = address >> 2
+            if index == 0 and not write:
+                self.assertEqual((old, new), ((0x4C434501, False), (0x4C434502, False)))
+            elif index >= 10 or (write and index in (0, 3, 4, 5, 6, 7, 8, 9)):
+                self.assertEqual((old, new), ((0, False), (0, True)))
+            else:
+                self.assertEqual(old, new)
+        self.assertEqual(first.sent, second.sent)
+
+
+class RegisterCaseFileTest(unittest.TestCase):
+    def test_sequence(self):
+        import make_register_cases as cases
+        lines = cases.transfer_lines()
+        self.assertEqual(lines, cases.transfer_lines())
+        words = [int(text[:14], 16) for text in lines]
+        transfers = [word for word in words if word >> 52 == cases.KIND_TRANSFER]
+        self.assertEqual(len(transfers), cases.TRANSFERS + 10)
+        self.assertEqual([word >> 52 for word in words if word >> 52], [1, 2])
+        errors = [word >> 45 & 1 for word in transfers]
+        self.assertGreater(sum(errors), len(transfers) // 3)
+        self.assertLess(sum(errors), 2 * len(transfers) // 3)
+        seen = {(word >> 44 & 1, word >> 34 & 0x3FF, word >> 32 & 3) for word in transfers}
+        for write in (0, 1):
+            for index in list(range(12)) + [1023]:
+                for byte in range(4):
+                    self.assertIn((write, index, byte), seen)
+        self.assertGreater(len({word >> 34 & 0x3FF for word in transfers}), 100)
+        self.assertEqual({word >> 48 & 0xF for word in transfers}, set(cases.GAPS))
+
+    def test_start_matches_the_mixed_case(self):
+        import make_cases
+        import make_register_cases as cases
+        registers = cases.starting_interface()
+        config, beats = make_cases.mixed()
+        reference = Encoder(config)
+        reference.run(beats)
+        self.assertEqual(registers.pixel.counters, reference.counters)
+        self.assertEqual(registers.read(0x00C), (1, False))
+        self.assertEqual(registers.read(0x004), (0, False))
+        self.assertEqual(registers.read(0x008), (config.geometry, False))
+
+    def test_check_finds_a_changed_file(self):
+        import make_cases
+        import make_register_cases as cases
+        with tempfile.TemporaryDirectory() as directory:
+            path = Path(directory)
+            files = cases.all_files()
+            make_cases.write_files(files, path)
+            self.assertEqual(make_cases.stale_files(files, path), [])
+            target = path / cases.FILE_NAME
+            lines = target.read_text().splitlines()
+            lines[20] = lines[20].replace(" // ", "0 // ", 1)
+            target.write_text("\n".join(lines) + "\n")
+            self.assertEqual(make_cases.stale_files(files, path), [cases.FILE_NAME])
