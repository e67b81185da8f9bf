diff -ruN a/model/lce_model.py b/model/lce_model.py
--- a/model/lce_model.py
+++ b/model/lce_model.py
@@ -653,8 +653,9 @@
 
 # REGISTER INTERFACE
 # One transfer at a time, with the pixel side's counters as they stand and every snapshot landed.
-REGISTERS = 10
+REGISTERS = 11                          # word indexes of revision 3, one fewer before it
 ADDRESS_WORDS = 1024
+REVISION = 3
 ID_BASE = 0x4C434500                    # low byte is the interface revision
 CTRL_MASK = 0x00000001
 GEOMETRY_MASK = 0x0FFF01FF
@@ -666,10 +667,12 @@
 INDEX_CTRL = 1
 INDEX_GEOMETRY = 2
 INDEX_STATUS = 3
+INDEX_APB_ERROR = 10
 PIXEL_INDEXES = range(3, 10)
 READ_ONLY_INDEXES = (INDEX_ID,) + tuple(PIXEL_INDEXES)
 REGISTER_NAMES = ("ID", "CTRL", "GEOMETRY", "STATUS", "FRAME_COUNT", "LINE_COUNT", "ERROR_COUNT",
-                  "PALETTE_GROUPS", "RICE_GROUPS", "RAW_GROUPS")
+                  "PALETTE_GROUPS", "RICE_GROUPS", "RAW_GROUPS", "APB_ERROR")
+FAILED = 1
 COUNTER_FIELDS = ("frame_count", "line_count", "error_count", "palette_groups", "rice_groups", "raw_groups")
 
 Response = namedtuple("Response", "data error")
@@ -683,18 +686,25 @@
     return Config(bool(ctrl & 1), geometry & 0x1FF, geometry >> 16 & 0xFFF)
 
 
+def register_count(revision):
+    return REGISTERS if revision >= 3 else INDEX_APB_ERROR
+
+
 class RegisterInterface:
-    """Register side of interface revision 1 or 2, with the pixel side as an Encoder.
+    """Register side of interface revision 1, 2 or 3, with the pixel side as an Encoder.
 
     IN_FRAME is taken as the pixel side's frame sync: set by a coded beat with in_sof, cleared by its reset
-    and by a beat discarded with ENABLE low."""
+    and by a beat discarded with ENABLE low. FAILED is set by every transfer that ends with apb_pslverr in
+    revision 3."""
 
-    def __init__(self, pixel=None, revision=2):
-        if revision not in (1, 2):
+    def __init__(self, pixel=None, revision=REVISION):
+        if revision not in (1, 2, 3):
             raise ValueError(f"no register interface revision {revision}")
         self.revision = revision
+        self.registers = register_count(revision)
         self.ctrl = 0
         self.geometry = GEOMETRY_RESET
+        self.failed = False
         self.pixel = pixel if pixel is not None else Encoder(self.config)
         self.pixel_in_reset = False
         self.sent = []
@@ -711,6 +721,7 @@
     def register_reset(self):
         self.ctrl = 0
         self.geometry = GEOMETRY_RESET
+        self.failed = False
         self.send()
 
     def pixel_reset(self, asserted):
@@ -725,6 +736,8 @@
     def value(self, index):
         if index == INDEX_ID:
             return ID_BASE | self.revision
+        if index == INDEX_APB_ERROR:
+            return FAILED if self.failed else 0
         if index == INDEX_CTRL:
             return self.ctrl
         if index == INDEX_GEOMETRY:
@@ -734,12 +747,17 @@
         counter = COUNTER_FIELDS[index - INDEX_STATUS - 1]
         return getattr(self.pixel.counters, counter) & 0xFFFFFFFF
 
+    def ended(self, response):
+        if response.error and self.revision >= 3:
+            self.failed = True
+        return response
+
     def read(self, address):
         index = word_index(address)
-        if index >= REGISTERS:
-            return Response(0, self.revision >= 2)
+        if index >= self.registers:
+            return self.ended(Response(0, self.revision >= 2))
         if index in PIXEL_INDEXES and self.pixel_in_reset:
-            return Response(0, True)
+            return self.ended(Response(0, True))
         return Response(self.value(index), False)
 
     def write(self, address, data):
@@ -749,8 +767,12 @@
             self.ctrl = data & CTRL_MASK
         elif index == INDEX_GEOMETRY:
             self.geometry = data & GEOMETRY_MASK
+        elif index == INDEX_APB_ERROR and self.revision >= 3:
+            if data & FAILED:
+                self.failed = False
+            return Response(0, False)
         else:
-            return Response(0, self.revision >= 2)
+            return self.ended(Response(0, self.revision >= 2))
         self.send()
         return Response(0, False)
 
diff -ruN a/model/make_register_cases.py b/model/make_register_cases.py
--- a/model/make_register_cases.py
+++ b/model/make_register_cases.py
@@ -8,11 +8,12 @@
 
 import lce_model as model
 import make_cases
-from lce_model import (INDEX_CTRL, INDEX_GEOMETRY, READ_ONLY_INDEXES, REGISTER_NAMES, REGISTERS, Config, Encoder,
-                       InputBeat)
+from lce_model import (FAILED, INDEX_APB_ERROR, INDEX_CTRL, INDEX_GEOMETRY, READ_ONLY_INDEXES, REGISTER_NAMES,
+                       REVISION, Config, Encoder, InputBeat, register_count)
 
 GENERATOR = "python3 model/make_register_cases.py"
-FILE_NAME = "register_transfers.hex"
+FILE_NAMES = {2: "register_transfers.hex", 3: "register_transfers_rev3.hex"}
+FILE_NAME = FILE_NAMES[REVISION]
 SEED = 13
 TRANSFERS = 480
 RESET_START = 200                       # transfers before pix_rst_n is asserted
@@ -24,32 +25,43 @@
 FLAG_WRITE = 1
 FLAG_ERROR = 2
 GAPS = (0, 0, 0, 1, 1, 2, 3)            # idle apb_clk cycles before a transfer
+APB_ERROR_SHARE = 0.15                  # of random transfers in revision 3
 
 
 # STARTING POINT
 # The testbench codes the mixed case after a pixel reset, writes ENABLE low and sends one beat with
-# in_sof, which is discarded. Counters hold the case's values and STATUS reads CONFIGURED alone.
-def starting_interface():
+# in_sof, which is discarded. Counters hold the case's values and STATUS reads CONFIGURED alone. In
+# revision 3 the testbench then clears FAILED.
+def starting_interface(revision=REVISION):
     config, beats = make_cases.mixed()
-    registers = model.RegisterInterface(Encoder(Config()))
+    registers = model.RegisterInterface(Encoder(Config()), revision)
     registers.write(INDEX_GEOMETRY << 2, config.geometry)
     registers.write(INDEX_CTRL << 2, config.ctrl)
     registers.pixel.run(beats)
     registers.write(INDEX_CTRL << 2, 0)
     registers.pixel.accept(InputBeat([0] * model.BEAT_PIXELS, True, False))
+    if revision >= 3:
+        registers.write(INDEX_APB_ERROR << 2, FAILED)
     return registers
 
 
+def unmapped_edges(revision):
+    return list(range(register_count(revision), 12)) + [model.ADDRESS_WORDS - 1]
+
+
 # TRANSFERS
-# Writes go to CTRL or GEOMETRY often enough that about half of all transfers are good.
-def random_index(rng, write):
+# Writes go to CTRL or GEOMETRY often enough that about half of all transfers are good. In revision 3
+# APB_ERROR takes a share of its own, so that FAILED is read and cleared often.
+def random_index(rng, write, revision=REVISION):
     pick = rng.random()
+    if revision >= 3 and pick < APB_ERROR_SHARE:
+        return INDEX_APB_ERROR
     if write and pick < 0.35:
         return rng.choice((INDEX_CTRL, INDEX_GEOMETRY))
     if pick < 0.6:
-        return rng.choice(READ_ONLY_INDEXES) if write else rng.randrange(REGISTERS)
+        return rng.choice(READ_ONLY_INDEXES) if write else rng.randrange(register_count(revision))
     if pick < 0.7:
-        return rng.choice((10, 11, model.ADDRESS_WORDS - 1))
+        return rng.choice(unmapped_edges(revision))
     return rng.randrange(12, model.ADDRESS_WORDS - 1)
 
 
@@ -62,9 +74,9 @@
     return rng.getrandbits(32)
 
 
-def describe(write, address, response):
+def describe(write, address, response, revision=REVISION):
     index = model.word_index(address)
-    name = REGISTER_NAMES[index] if index < REGISTERS else f"word {index}"
+    name = REGISTER_NAMES[index] if index < register_count(revision) else f"word {index}"
     verb = "write" if write else "read"
     return f"{verb} {name}" + (", apb_pslverr" if response.error else "")
 
@@ -73,29 +85,38 @@
     return f"{kind:x}{gap:x}{flags:x}{address:03x}{data:08x} // {text}"
 
 
-def transfer_lines(seed=SEED, count=TRANSFERS):
+def transfer_lines(seed=SEED, count=TRANSFERS, revision=REVISION):
     rng = random.Random(seed)
-    registers = starting_interface()
+    registers = starting_interface(revision)
     lines = []
 
     def transfer(write, address, data, gap):
         response = registers.transfer(write, address, data)
         flags = (FLAG_WRITE if write else 0) | (FLAG_ERROR if response.error else 0)
         lines.append(line(KIND_TRANSFER, gap, flags, address, data if write else response.data,
-                          describe(write, address, response)))
+                          describe(write, address, response, revision)))
 
     # every register first, so that a start that differs from the model shows at once
-    for index in range(REGISTERS):
+    for index in range(register_count(revision)):
         transfer(False, index << 2 | rng.randrange(4), 0, 1)
 
     # each direction at each register and the edge indexes with each byte offset, among random ones
-    edges = list(range(REGISTERS)) + [10, 11, model.ADDRESS_WORDS - 1]
+    edges = list(range(register_count(revision))) + unmapped_edges(revision)
     plan = [(write, index << 2 | byte) for write in (False, True) for index in edges for byte in range(4)]
     while len(plan) < count:
         write = rng.random() < 0.5
-        plan.append((write, random_index(rng, write) << 2 | rng.randrange(4)))
+        plan.append((write, random_index(rng, write, revision) << 2 | rng.randrange(4)))
     rng.shuffle(plan)
 
+    # in revision 3 a read of APB_ERROR follows each write of it, so that a clear is seen before the next failure
+    if revision >= 3:
+        followed = []
+        for write, address in plan:
+            followed.append((write, address))
+            if write and model.word_index(address) == INDEX_APB_ERROR:
+                followed.append((False, INDEX_APB_ERROR << 2 | rng.randrange(4)))
+        plan = followed
+
     for number, (write, address) in enumerate(plan):
         if number == RESET_START:
             registers.pixel_reset(True)
@@ -116,13 +137,14 @@
 
 
 def all_files():
-    return {FILE_NAME: file_text(transfer_lines())}
+    return {FILE_NAMES[revision]: file_text(transfer_lines(revision=revision)) for revision in sorted(FILE_NAMES)}
 
 
 def main():
-    parser = argparse.ArgumentParser(description="write the register transfers for the testbench")
+    parser = argparse.ArgumentParser(description="write the register transfers for the testbenches of "
+                                                 "revisions 2 and 3")
     parser.add_argument("--check", action="store_true",
-                        help="compare the file with a freshly generated one instead of writing")
+                        help="compare the files with freshly generated ones instead of writing")
     parser.add_argument("--dir", type=Path, default=Path("eco/cases"),
                         help="case directory, from the project root")
     args = parser.parse_args()
@@ -134,11 +156,13 @@
             print(f"stale or missing: {args.dir / name}")
         if stale:
             return 1
-        print(f"{args.dir / FILE_NAME} matches")
+        for name in files:
+            print(f"{args.dir / name} matches")
         return 0
 
     make_cases.write_files(files, args.dir)
-    print(f"wrote {args.dir / FILE_NAME}, {len(files[FILE_NAME])} bytes")
+    for name, text in files.items():
+        print(f"wrote {args.dir / name}, {len(text)} bytes")
     return 0
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -488,30 +488,36 @@
         self.assertEqual(model.first_snapshot_edge(10.0, 3.0, quiet_edges=0), 9)
 
 
+def coded_pixel_side():
+    rng = random.Random(8)
+    lines = [few_colour_line(rng, 64, row) for row in range(3)]
+    pixel = Encoder(Config(True, 7, 2))
+    pixel.run(model.frame_beats(lines))
+    return pixel
+
+
 class RegisterInterfaceTest(unittest.TestCase):
     def frame_pixel_side(self):
-        rng = random.Random(8)
-        lines = [few_colour_line(rng, 64, row) for row in range(3)]
-        pixel = Encoder(Config(True, 7, 2))
-        pixel.run(model.frame_beats(lines))
-        return pixel
+        return coded_pixel_side()
 
     def test_id_by_revision(self):
+        self.assertEqual(model.RegisterInterface().read(0x000), (0x4C434503, False))
+        self.assertEqual(model.RegisterInterface(revision=3).read(0x000), (0x4C434503, False))
         self.assertEqual(model.RegisterInterface(revision=2).read(0x000), (0x4C434502, False))
         self.assertEqual(model.RegisterInterface(revision=1).read(0x000), (0x4C434501, False))
         with self.assertRaises(ValueError):
-            model.RegisterInterface(revision=3)
+            model.RegisterInterface(revision=4)
 
     def test_errors_at_every_word_index(self):
         read_only = {0, 3, 4, 5, 6, 7, 8, 9}
-        for revision in (1, 2):
+        for revision in (1, 2, 3):
             registers = model.RegisterInterface(self.frame_pixel_side(), revision)
             for index in range(1024):
                 for write in (False, True):
                     with self.subTest(revision=revision, index=index, write=write):
                         response = registers.transfer(write, index << 2, 0)
-                        failing = index >= 10 or (write and index in read_only)
-                        self.assertEqual(response.error, revision == 2 and failing)
+                        failing = index >= model.register_count(revision) or (write and index in read_only)
+                        self.assertEqual(response.error, revision >= 2 and failing)
                         if failing and not write:
                             self.assertEqual(response.data, 0)
 
@@ -532,7 +538,7 @@
         before = [registers.read(index << 2) for index in range(10)]
         pending = registers.pixel.pending
         sent = len(registers.sent)
-        for index in (0, 3, 4, 5, 6, 7, 8, 9, 10, 11, 512, 1023):
+        for index in (0, 3, 4, 5, 6, 7, 8, 9, 11, 512, 1023):
             for data in (0, 0xFFFFFFFE, 0x12345678):
                 self.assertEqual(registers.write(index << 2 | 3, data), (0, True))
         self.assertEqual([registers.read(index << 2) for index in range(10)], before)
@@ -570,8 +576,10 @@
         registers.pixel_reset(True)
         for index in range(3, 10):
             self.assertEqual(registers.read(index << 2), (0, True))
-        self.assertEqual(registers.read(0x000), (0x4C434502, False))
-        self.assertEqual(registers.read(0x028), (0, True))
+        self.assertEqual(registers.read(0x000), (0x4C434503, False))
+        self.assertEqual(registers.read(0x028), (1, False))
+        self.assertEqual(registers.write(0x02B, 1), (0, False))
+        self.assertEqual(registers.read(0x02C), (0, True))
         self.assertEqual(registers.write(0x008, 0x00010003), (0, False))
         self.assertEqual(registers.write(0x004, 1), (0, False))
         self.assertEqual(registers.write(0x00C, 1), (0, True))
@@ -602,38 +610,178 @@
                 self.assertEqual(old, new)
         self.assertEqual(first.sent, second.sent)
 
+    def test_revision_3_differs_only_at_id_and_apb_error(self):
+        rng = random.Random(23)
+        second = model.RegisterInterface(self.frame_pixel_side(), revision=2)
+        third = model.RegisterInterface(self.frame_pixel_side(), revision=3)
+        for number in range(3000):
+            if number in (1000, 1400):
+                second.pixel_reset(number == 1000)
+                third.pixel_reset(number == 1000)
+            write = rng.random() < 0.5
+            address = rng.randrange(4096) if rng.random() < 0.8 else 0x028 | rng.randrange(4)
+            data = rng.getrandbits(32)
+            failed = third.failed
+            old = second.transfer(write, address, data)
+            new = third.transfer(write, address, data)
+            index = address >> 2
+            if index == 0 and not write:
+                self.assertEqual((old, new), ((0x4C434502, False), (0x4C434503, False)))
+            elif index == 10:
+                self.assertEqual((old, new), ((0, True), (0 if write else int(failed), False)))
+            else:
+                self.assertEqual(old, new)
+            self.assertFalse(second.failed)
+        self.assertEqual(second.sent, third.sent)
+
+
+class FailedFlagTest(unittest.TestCase):
+    def registers(self):
+        registers = model.RegisterInterface(coded_pixel_side())
+        self.assertEqual(registers.read(0x028), (0, False))
+        return registers
+
+    def test_set_by_each_kind(self):
+        registers = self.registers()
+        failing = [(False, index << 2 | byte) for index in (11, 12, 512, 1023) for byte in (0, 3)]
+        failing += [(True, index << 2 | byte) for index in (11, 1023, 0, 3, 4, 5, 6, 7, 8, 9) for byte in (1, 2)]
+        for write, address in failing:
+            with self.subTest(write=write, address=address):
+                self.assertTrue(registers.transfer(write, address, 0x12345678).error)
+                self.assertEqual(registers.read(0x028), (1, False))
+                self.assertEqual(registers.read(0x000), (0x4C434503, False))
+                self.assertEqual(registers.read(0x02A), (1, False))
+                self.assertEqual(registers.write(0x029, 0xFFFFFFFF), (0, False))
+                self.assertEqual(registers.read(0x028), (0, False))
+        registers.pixel_reset(True)
+        for index in model.PIXEL_INDEXES:
+            self.assertEqual(registers.read(index << 2), (0, True))
+            self.assertEqual(registers.read(0x028), (1, False))
+            registers.write(0x028, 1)
+        self.assertEqual(registers.read(0x028), (0, False))
+
+    def test_good_transfers_leave_it(self):
+        registers = self.registers()
+        for index in range(model.REGISTERS):
+            for byte in range(4):
+                self.assertFalse(registers.read(index << 2 | byte).error)
+        for address, data in ((0x004, 1), (0x008, 0x00020007), (0x028, 0xFFFFFFFE), (0x028, 1)):
+            self.assertEqual(registers.write(address, data), (0, False))
+        self.assertFalse(registers.failed)
+        registers.read(0x100)
+        for address, data in ((0x004, 1), (0x008, 0x00020007), (0x02C, 1)):
+            registers.write(address, data)
+        self.assertEqual(registers.read(0x028), (1, False))
+
+    def test_write_of_one_clears(self):
+        registers = self.registers()
+        for data in (0x00000000, 0xFFFFFFFE, 0x80000000, 0x12345670):
+            registers.read(0xFFC)
+            self.assertEqual(registers.write(0x028 | data & 3, data), (0, False))
+            self.assertEqual(registers.read(0x028), (1, False))
+        for data in (0x00000001, 0xFFFFFFFF, 0x00000003, 0x12345671):
+            registers.read(0xFFC)
+            self.assertEqual(registers.write(0x028 | data & 3, data), (0, False))
+            self.assertEqual(registers.read(0x028), (0, False))
+            self.assertEqual(registers.write(0x028, data), (0, False))
+            self.assertEqual(registers.read(0x028), (0, False))
+
+    def test_apb_error_writes_send_nothing(self):
+        registers = self.registers()
+        sent = len(registers.sent)
+        pending = registers.pixel.pending
+        for data in (0, 1, 0xFFFFFFFF):
+            registers.write(0x028, data)
+        self.assertEqual(len(registers.sent), sent)
+        self.assertIs(registers.pixel.pending, pending)
+
+    def test_resets(self):
+        registers = self.registers()
+        registers.read(0x02C)
+        registers.pixel_reset(True)
+        self.assertEqual(registers.read(0x028), (1, False))
+        registers.pixel_reset(False)
+        self.assertEqual(registers.read(0x028), (1, False))
+        registers.register_reset()
+        self.assertEqual(registers.read(0x028), (0, False))
+        registers.pixel_reset(True)
+        registers.pixel_reset(False)
+        self.assertEqual(registers.read(0x028), (0, False))
+
+    def test_no_flag_before_revision_3(self):
+        for revision in (1, 2):
+            registers = model.RegisterInterface(revision=revision)
+            registers.read(0xFFC)
+            registers.write(0x000, 1)
+            self.assertEqual(registers.read(0x028), (0, revision == 2))
+            self.assertEqual(registers.write(0x028, 1), (0, revision == 2))
+            self.assertFalse(registers.failed)
+
 
 class RegisterCaseFileTest(unittest.TestCase):
-    def test_sequence(self):
+    def transfers(self, revision):
         import make_register_cases as cases
-        lines = cases.transfer_lines()
-        self.assertEqual(lines, cases.transfer_lines())
+        lines = cases.transfer_lines(revision=revision)
+        self.assertEqual(lines, cases.transfer_lines(revision=revision))
         words = [int(text[:14], 16) for text in lines]
-        transfers = [word for word in words if word >> 52 == cases.KIND_TRANSFER]
-        self.assertEqual(len(transfers), cases.TRANSFERS + 10)
         self.assertEqual([word >> 52 for word in words if word >> 52], [1, 2])
-        errors = [word >> 45 & 1 for word in transfers]
-        self.assertGreater(sum(errors), len(transfers) // 3)
-        self.assertLess(sum(errors), 2 * len(transfers) // 3)
-        seen = {(word >> 44 & 1, word >> 34 & 0x3FF, word >> 32 & 3) for word in transfers}
-        for write in (0, 1):
-            for index in list(range(12)) + [1023]:
-                for byte in range(4):
-                    self.assertIn((write, index, byte), seen)
-        self.assertGreater(len({word >> 34 & 0x3FF for word in transfers}), 100)
-        self.assertEqual({word >> 48 & 0xF for word in transfers}, set(cases.GAPS))
+        return [word for word in words if word >> 52 == cases.KIND_TRANSFER]
+
+    def test_sequence(self):
+        import make_register_cases as cases
+        for revision in (2, 3):
+            with self.subTest(revision=revision):
+                transfers = self.transfers(revision)
+                followers = sum(1 for word in transfers if word >> 44 & 1 and word >> 34 & 0x3FF == 10)
+                self.assertEqual(len(transfers), cases.TRANSFERS + model.register_count(revision) +
+                                 (followers if revision >= 3 else 0))
+                errors = [word >> 45 & 1 for word in transfers]
+                self.assertGreater(sum(errors), len(transfers) // 3)
+                self.assertLess(sum(errors), 2 * len(transfers) // 3)
+                seen = {(word >> 44 & 1, word >> 34 & 0x3FF, word >> 32 & 3) for word in transfers}
+                for write in (0, 1):
+                    for index in list(range(12)) + [1023]:
+                        for byte in range(4):
+                            self.assertIn((write, index, byte), seen)
+                self.assertGreater(len({word >> 34 & 0x3FF for word in transfers}), 100)
+                self.assertEqual({word >> 48 & 0xF for word in transfers}, set(cases.GAPS))
+
+    def test_failed_flag_in_revision_3(self):
+        transfers = self.transfers(3)
+        reads = [(number, word) for number, word in enumerate(transfers)
+                 if not word >> 44 & 1 and word >> 34 & 0x3FF == 10]
+        self.assertEqual({word & 0xFFFFFFFF for _, word in reads}, {0, 1})
+        self.assertFalse(any(word >> 45 & 1 for _, word in reads))
+
+        # a failure read back in the next cycle, a clear read back at once and a write of bit 0 low that keeps it
+        after_failure = [word for number, word in reads if number and transfers[number - 1] >> 45 & 1]
+        self.assertTrue(any(word >> 48 & 0xF == 0 and word & 1 for word in after_failure))
+        writes = [(transfers[number - 1], word) for number, word in reads
+                  if transfers[number - 1] >> 44 & 1 and transfers[number - 1] >> 34 & 0x3FF == 10]
+        self.assertTrue(any(write & 1 and word >> 48 & 0xF == 0 and not word & 1 for write, word in writes))
+        self.assertTrue(any(not write & 1 and word & 1 for write, word in writes))
+
+    def test_revision_2_file_keeps_its_format(self):
+        import make_register_cases as cases
+        lines = cases.transfer_lines(revision=2)
+        self.assertTrue(lines[0].startswith("0100024c434502 "))
+        self.assertTrue(all("APB_ERROR" not in line for line in lines))
+        self.assertIn("register_transfers.hex", cases.all_files())
 
     def test_start_matches_the_mixed_case(self):
         import make_cases
         import make_register_cases as cases
-        registers = cases.starting_interface()
-        config, beats = make_cases.mixed()
-        reference = Encoder(config)
-        reference.run(beats)
-        self.assertEqual(registers.pixel.counters, reference.counters)
-        self.assertEqual(registers.read(0x00C), (1, False))
-        self.assertEqual(registers.read(0x004), (0, False))
-        self.assertEqual(registers.read(0x008), (config.geometry, False))
+        for revision in (2, 3):
+            with self.subTest(revision=revision):
+                registers = cases.starting_interface(revision)
+                config, beats = make_cases.mixed()
+                reference = Encoder(config)
+                reference.run(beats)
+                self.assertEqual(registers.pixel.counters, reference.counters)
+                self.assertEqual(registers.read(0x00C), (1, False))
+                self.assertEqual(registers.read(0x004), (0, False))
+                self.assertEqual(registers.read(0x008), (config.geometry, False))
+                self.assertEqual(registers.read(0x028), (0, revision == 2))
 
     def test_check_finds_a_changed_file(self):
         import make_cases
