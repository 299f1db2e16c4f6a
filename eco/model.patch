diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -95,6 +95,7 @@
         self.groups = {}
         self.dropped = []
         self.filler = None
+        self.attributes = []
 
     @property
     def pages(self):
@@ -130,18 +131,25 @@
         self.schemas.append(schema)
         return schema
 
+    def write_attributes(self, value):
+        self.regwrite(model.REG_AXI_ATTR, value)
+        self.attributes.append(value)
+
     def setup(self, schema, base=DEFAULT_BASE, slots=16, idle_limit=1024,
-              registers=None):
+              registers=None, attributes=None):
         count, coltypes = registers or schema.registers()
         self.write_schema(count, coltypes)
         self.regwrite(model.REG_BASE_LO, base & 0xFFFFFFFF)
         self.regwrite(model.REG_BASE_HI, base >> 32)
         self.regwrite(model.REG_SLOTS, slots)
         self.regwrite(model.REG_IDLE_LIMIT, idle_limit)
+        if attributes is not None:
+            self.write_attributes(attributes)
         self.regwrite(model.REG_CTRL, model.CTRL_ENABLE)
         return self.writer.schema
 
-    def change_schema(self, schema, registers=None, idle_limit=None):
+    def change_schema(self, schema, registers=None, idle_limit=None,
+                      attributes=None):
         if self.writer.page_open:
             raise AssertionError("%s: schema change with a page open" % self.name)
         self.release()
@@ -150,6 +158,8 @@
         schema = self.write_schema(count, coltypes)
         if idle_limit is not None:
             self.regwrite(model.REG_IDLE_LIMIT, idle_limit)
+        if attributes is not None:
+            self.write_attributes(attributes)
         self.regwrite(model.REG_CTRL, model.CTRL_ENABLE)
         return schema
 
@@ -281,6 +291,12 @@
                 lines.append("  %s: %d rows, %d bank words, %s"
                              % (group or "batch", len(result.columns[0]),
                                 result.words, " and ".join(reasons)))
+        if self.attributes:
+            lines += ["", "AXI_ATTR writes (in order):"]
+            for value in self.attributes:
+                lines.append("  0x%08x: AWCACHE %s, AWPROT %s"
+                             % (value, format(model.burst_cache(value), "04b"),
+                                format(model.burst_prot(value), "03b")))
         if self.notes:
             lines += [""] + self.notes
         lines += ["", "Pages:",
@@ -406,10 +422,10 @@
 recurring phrases, each of six to ten random 4- to 8-byte tokens, which gives
 about 200 matches a page, most of them extended. No input gaps anywhere.
 IDLE_LIMIT is 1024 and never reached. Every page closes full, so the case ends
-with WAITPAGES.
+with WAITPAGES. AXI_ATTR is set to 0x2F before ENABLE.
 """, compare_bytes, seed=101)
     rng = case.random
-    case.setup(WIDE_SCHEMA, slots=16, idle_limit=1024)
+    case.setup(WIDE_SCHEMA, slots=16, idle_limit=1024, attributes=0x2F)
     incompressible_pages(case, rng, 7, marks=(MARK_PAGE_START, MARK_PAGE_END))
     case.mark(MARK_PEAK_START)
     vocabulary = dense_vocabulary(rng)
@@ -477,14 +493,16 @@
 followed by the second copy's pages, which again start at sequence 0 and are
 compressed from a cleared head table. Pages of the first copy that were
 written before the reset must match the first list in order. The WAITPAGES
-counts after MARK 0 count headers from the reset.
+counts after MARK 0 count headers from the reset. The first copy sets AXI_ATTR
+to 0x5F and the second to the reserved code 0x2C, so that a burst held across a
+reset shows which attributes it carries.
 """, compare_bytes, seed=404)
     rng = case.random
     vocabulary = dense_vocabulary(rng)
     stream_seed = rng.getrandbits(32)
-    for copy_index in range(2):
+    for copy_index, attributes in enumerate((0x5F, 0x2C)):
         stream = random.Random(stream_seed)
-        case.setup(WIDE_SCHEMA, slots=16, idle_limit=1024)
+        case.setup(WIDE_SCHEMA, slots=16, idle_limit=1024, attributes=attributes)
         incompressible_pages(case, stream, 3)
         for _ in range(4):
             case.batch(dense_batch(stream, vocabulary, ROWS_PER_BATCH), group="dense")
@@ -524,7 +542,7 @@
 
     # single 1-byte column, row limit
     narrow = Schema([1])
-    case.setup(narrow, slots=16, idle_limit=0)
+    case.setup(narrow, slots=16, idle_limit=0, attributes=0x47)
     case.batch([fixed_column([rng.randrange(8) for _ in range(1024)], 1)],
                group="rows 1024")
     case.batch([fixed_column([rng.randrange(8) for _ in range(1025)], 1)],
@@ -577,7 +595,7 @@
     case.flush()
 
     # 32 one-byte columns
-    case.change_schema(Schema([1] * 32))
+    case.change_schema(Schema([1] * 32), attributes=0xFFFFFF0D)
     case.batch([fixed_column([rng.randrange(4) for _ in range(56)], 1)
                 for _ in range(32)], group="56 rows of 32 columns")
     case.flush()
@@ -756,7 +774,7 @@
     schema = Schema([VARIABLE])
 
     # idle partial
-    case.setup(schema, slots=16, idle_limit=100)
+    case.setup(schema, slots=16, idle_limit=100, attributes=0x6E)
     for _ in range(3):
         case.batch(single_var_batch([random_text(rng, rng.randint(0, 40))
                                      for _ in range(6)]), gap=2, group="idle partial")
@@ -937,9 +955,13 @@
 stream waiting for the idle page's header). Between segments the stream waits
 for every header and moves CONSUMER, so the ring never stalls the stream.
 Unused beat bytes and null values carry random bytes. The bench adds AXI
-back-pressure and delayed responses; the pages do not depend on them.
+back-pressure and delayed responses; the pages do not depend on them. Each
+segment writes AXI_ATTR with random bits above bit 6, and the second segment
+uses a cache code that AXI4 reserves.
 """, compare_bytes, seed=700 + index)
     rng = case.random
+    # Own generator, so that the streams stay as in release 1.0
+    attribute_rng = random.Random(900 + index)
     case.filler = lambda count: random_bytes(rng, count)
     slots = rng.choice([8, 12, 16, 64, 256])
     base = (rng.getrandbits(40) & ~0x1FFF)
@@ -948,11 +970,15 @@
         schema, registers = random_schema(rng)
         style = rng.choice(["flush", "idle"])
         idle_limit = 0 if style == "flush" else rng.randint(150, 400)
+        cache = attribute_rng.randrange(16)
+        if segment == 1:
+            cache = attribute_rng.choice([0x4, 0x5, 0x8, 0x9, 0xC, 0xD])
+        attributes = cache | attribute_rng.randrange(8) << 4 | attribute_rng.getrandbits(25) << 7
         if segment == 0:
-            schema = case.setup(schema, base=base, slots=slots,
-                                idle_limit=idle_limit, registers=registers)
+            schema = case.setup(schema, base=base, slots=slots, idle_limit=idle_limit,
+                                registers=registers, attributes=attributes)
         else:
-            schema = case.change_schema(schema, registers, idle_limit)
+            schema = case.change_schema(schema, registers, idle_limit, attributes)
         styles = [ColumnStyle(rng, width) for width in schema.widths]
         for _ in range(rng.randint(3, 8)):
             if case.room() < 6:
diff -ruN a/model/spw_model.py b/model/spw_model.py
--- a/model/spw_model.py
+++ b/model/spw_model.py
@@ -38,6 +38,7 @@
 REG_PRODUCER = 0x0D
 REG_IDLE_LIMIT = 0x0E
 REG_DROPPED = 0x0F
+REG_AXI_ATTR = 0x12
 
 CTRL_ENABLE = 0x1
 CTRL_FLUSH = 0x2
@@ -46,7 +47,7 @@
 ERROR_COLUMN = 0x2
 ERROR_LOCKED = 0x10
 
-LOCKED_REGISTERS = (REG_SCHEMA,) + REG_COLTYPE + (REG_BASE_LO, REG_BASE_HI, REG_SLOTS)
+LOCKED_REGISTERS = (REG_SCHEMA,) + REG_COLTYPE + (REG_BASE_LO, REG_BASE_HI, REG_SLOTS, REG_AXI_ATTR)
 
 RESET_REGISTERS = {
     REG_CTRL: 0,
@@ -61,8 +62,22 @@
     REG_SLOTS: 1,
     REG_CONSUMER: 0,
     REG_IDLE_LIMIT: 1024,
+    REG_AXI_ATTR: 0x3,
 }
 
+
+
+# AWCACHE of a burst. AXI4 reserves the codes with bit 1 clear and bit 2 or 3
+# set, so bits 3:2 go out as 0 while bit 1 is 0.
+def burst_cache(attributes):
+    cache = attributes & 0xF
+    return cache if cache & 0x2 else cache & 0x3
+
+
+def burst_prot(attributes):
+    return (attributes >> 4) & 0x7
+
+
 # READINGS WHERE THE DOCUMENTS LEAVE ROOM
 # The window read keeps copy 3 in its cycle, so lane 3's chain candidate of a
 # group with g mod 4 = 2 is never fetched (the compressor section's C4 order).
@@ -717,6 +732,8 @@
                 self.flush()
         elif address == REG_ERROR:
             self.registers[REG_ERROR] &= ~data
+        elif address == REG_AXI_ATTR:
+            self.registers[REG_AXI_ATTR] = data & 0x7F
         elif address in self.registers:
             self.registers[address] = data
         return True
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -413,6 +413,20 @@
         self.assertTrue(writer.registers[model.REG_ERROR] & model.ERROR_LOCKED)
         self.assertTrue(writer.write_register(model.REG_IDLE_LIMIT, 5))
 
+    def test_axi_attributes(self):
+        writer = model.Writer()
+        self.assertEqual(writer.registers[model.REG_AXI_ATTR], 0x3)
+        self.assertTrue(writer.write_register(model.REG_AXI_ATTR, 0xFFFFFF4C))
+        self.assertEqual(writer.registers[model.REG_AXI_ATTR], 0x4C)
+        self.assertEqual(model.burst_cache(0x4C), 0x0)
+        self.assertEqual(model.burst_prot(0x4C), 0x4)
+        self.assertEqual(model.burst_cache(0x0E), 0xE)
+        self.assertEqual(model.burst_cache(0x05), 0x1)
+        writer.write_register(model.REG_CTRL, model.CTRL_ENABLE)
+        self.assertFalse(writer.write_register(model.REG_AXI_ATTR, 0x3))
+        self.assertEqual(writer.registers[model.REG_AXI_ATTR], 0x4C)
+        self.assertTrue(writer.registers[model.REG_ERROR] & model.ERROR_LOCKED)
+
 
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/tests/cases/limits.cmd.hex b/tests/cases/limits.cmd.hex
--- a/tests/cases/limits.cmd.hex
+++ b/tests/cases/limits.cmd.hex
@@ -8,6 +8,7 @@
 200000000000000000000000000000000000000a00000000
 200000000000000000000000000000000000000b00000010
 200000000000000000000000000000000000000e00000000
+200000000000000000000000000000000000001200000047
 200000000000000000000000000000000000000100000001
 100000000200000001030705010606000504070504040402
 100000000200000002050304040406000406010302040400
@@ -886,6 +887,7 @@
 200000000000000000000000000000000000000600000000
 200000000000000000000000000000000000000700000000
 200000000000000000000000000000000000000800000000
+2000000000000000000000000000000000000012ffffff0d
 200000000000000000000000000000000000000100000001
 100000000200000003000002010203030101020102030300
 100000000200000000020003030201030102010003030101
diff -ruN a/tests/cases/limits.info b/tests/cases/limits.info
--- a/tests/cases/limits.info
+++ b/tests/cases/limits.info
@@ -19,7 +19,7 @@
 each schema.
 
 COMPARE_BYTES 16
-commands 1943, beats 1880
+commands 1945, beats 1880
 rows 1803, pages 17, bytes 55576, compressed 23600, ratio 2.35
 
 Schemas (in order):
@@ -38,6 +38,10 @@
   tag order: 6 rows, 23 bank words, ERROR.COLUMN
   253 rows of 8 bytes: 253 rows, 257 bank words, ERROR.BATCH
 
+AXI_ATTR writes (in order):
+  0x00000047: AWCACHE 0111, AWPROT 100
+  0xffffff0d: AWCACHE 0001, AWPROT 000
+
 Pages:
   index  seq  rows  ulen  clen  ratio  close  matches (head/chain)  extensions
       0    0   256  4096  1690   2.42  space   469/0           20
diff -ruN a/tests/cases/pages.cmd.hex b/tests/cases/pages.cmd.hex
--- a/tests/cases/pages.cmd.hex
+++ b/tests/cases/pages.cmd.hex
@@ -8,6 +8,7 @@
 200000000000000000000000000000000000000a00000000
 200000000000000000000000000000000000000b00000010
 200000000000000000000000000000000000000e00000064
+20000000000000000000000000000000000000120000006e
 200000000000000000000000000000000000000100000001
 1000000044600000000000000000000000000000006c756e
 1000000002000000353533322074736165206e6d756c6f63
diff -ruN a/tests/cases/pages.info b/tests/cases/pages.info
--- a/tests/cases/pages.info
+++ b/tests/cases/pages.info
@@ -35,12 +35,15 @@
   with its last window only.
 
 COMPARE_BYTES 16
-commands 2338, beats 2307
+commands 2339, beats 2307
 rows 208, pages 13, bytes 38848, compressed 23624, ratio 1.64
 
 Schemas (in order):
    1 columns, fixed row   16 bytes: var
 
+AXI_ATTR writes (in order):
+  0x0000006e: AWCACHE 1110, AWPROT 110
+
 The chain page wins 75 matches by chain candidates, and is 148 bytes longer without them.
 
 Pages:
diff -ruN a/tests/cases/random_1.cmd.hex b/tests/cases/random_1.cmd.hex
--- a/tests/cases/random_1.cmd.hex
+++ b/tests/cases/random_1.cmd.hex
@@ -8,6 +8,7 @@
 200000000000000000000000000000000000000a0000001a
 200000000000000000000000000000000000000b00000010
 200000000000000000000000000000000000000e0000017a
+20000000000000000000000000000000000000121d5dbbcd
 200000000000000000000000000000000000000100000001
 1000000002000000415c0c0aed567840fb863933603c30b6
 10000000e480000084d6ec2fe35d0f39108e224d866e559f
@@ -479,6 +480,7 @@
 200000000000000000000000000000000000000700000000
 200000000000000000000000000000000000000800000000
 200000000000000000000000000000000000000e000000a2
+200000000000000000000000000000000000001244221a79
 200000000000000000000000000000000000000100000001
 100000002200000fe79152d5788ce1346ed0b841c70e9080
 100000000200000fd0d4a2d481f5670ac6bdc04c07e185d0
@@ -977,6 +979,7 @@
 200000000000000000000000000000000000000724223220
 200000000000000000000000000000000000000800000000
 200000000000000000000000000000000000000e0000011a
+20000000000000000000000000000000000000126364c7fa
 200000000000000000000000000000000000000100000001
 1000000142000000161902fa7db7b0bcfb8d902acdc032ed
 1000000002000000161902fa7db7b0bcaebb9ea995bcbc81
diff -ruN a/tests/cases/random_1.info b/tests/cases/random_1.info
--- a/tests/cases/random_1.info
+++ b/tests/cases/random_1.info
@@ -8,10 +8,12 @@
 stream waiting for the idle page's header). Between segments the stream waits
 for every header and moves CONSUMER, so the ring never stalls the stream.
 Unused beat bytes and null values carry random bytes. The bench adds AXI
-back-pressure and delayed responses; the pages do not depend on them.
+back-pressure and delayed responses; the pages do not depend on them. Each
+segment writes AXI_ATTR with random bits above bit 6, and the second segment
+uses a cache code that AXI4 reserves.
 
 COMPARE_BYTES 16
-commands 1653, beats 1614
+commands 1656, beats 1614
 rows 160, pages 10, bytes 32704, compressed 20671, ratio 1.58
 
 Schemas (in order):
@@ -19,6 +21,11 @@
    8 columns, fixed row   72 bytes: u32 u32 u8 var var u64 var var
   24 columns, fixed row  200 bytes: u64 u8 var u16 u32 u32 var u8 var u32 var u8 u32 u64 u16 u32 u8 u32 u32 u64 u32 u32 var u32
 
+AXI_ATTR writes (in order):
+  0x1d5dbbcd: AWCACHE 0001, AWPROT 100
+  0x44221a79: AWCACHE 0001, AWPROT 111
+  0x6364c7fa: AWCACHE 1010, AWPROT 111
+
 Base 0x1a7fd5e000, 16 slots.
 
 Pages:
diff -ruN a/tests/cases/random_2.cmd.hex b/tests/cases/random_2.cmd.hex
--- a/tests/cases/random_2.cmd.hex
+++ b/tests/cases/random_2.cmd.hex
@@ -8,6 +8,7 @@
 200000000000000000000000000000000000000a00000007
 200000000000000000000000000000000000000b00000008
 200000000000000000000000000000000000000e000000d4
+20000000000000000000000000000000000000127b1f8ae8
 200000000000000000000000000000000000000100000001
 10000000020000000000020d000000e200000381000001bb
 10000000020000000000022d00000254000000a7000001c5
@@ -380,6 +381,7 @@
 200000000000000000000000000000000000000744121232
 200000000000000000000000000000000000000842320242
 200000000000000000000000000000000000000e00000000
+2000000000000000000000000000000000000012ae1623ac
 200000000000000000000000000000000000000100000001
 10000001420000006ffbaaa9a784782a3d085675109846c8
 100000000a0000009231f7f8aeb615daef7ea249d6215125
@@ -1143,6 +1145,7 @@
 200000000000000000000000000000000000000700009729
 200000000000000000000000000000000000000800000000
 200000000000000000000000000000000000000e00000000
+2000000000000000000000000000000000000012832917a6
 200000000000000000000000000000000000000100000001
 10000000020000007f637f55c5e7e093ae94ca8755e901d2
 1000000002000000352abd6a853c7ba1c0700d6baac85dac
diff -ruN a/tests/cases/random_2.info b/tests/cases/random_2.info
--- a/tests/cases/random_2.info
+++ b/tests/cases/random_2.info
@@ -8,10 +8,12 @@
 stream waiting for the idle page's header). Between segments the stream waits
 for every header and moves CONSUMER, so the ring never stalls the stream.
 Unused beat bytes and null values carry random bytes. The bench adds AXI
-back-pressure and delayed responses; the pages do not depend on them.
+back-pressure and delayed responses; the pages do not depend on them. Each
+segment writes AXI_ATTR with random bits above bit 6, and the second segment
+uses a cache code that AXI4 reserves.
 
 COMPARE_BYTES 16
-commands 1948, beats 1898
+commands 1951, beats 1898
 rows 240, pages 15, bytes 35544, compressed 21636, ratio 1.64
 
 Schemas (in order):
@@ -19,6 +21,11 @@
   32 columns, fixed row  264 bytes: u64 u64 var var var var u64 u64 u32 u64 u16 u8 u16 var var var u32 u64 u32 u16 u32 u16 var var u32 var u32 u8 u32 u64 u32 var
   20 columns, fixed row  168 bytes: u64 u64 var u8 var u16 u32 var var var u16 u8 u64 u8 u32 u16 u64 u32 u64 u64
 
+AXI_ATTR writes (in order):
+  0x7b1f8ae8: AWCACHE 0000, AWPROT 110
+  0xae1623ac: AWCACHE 0000, AWPROT 010
+  0x832917a6: AWCACHE 0110, AWPROT 010
+
 Base 0x0722dd4000, 8 slots.
 
 Pages:
diff -ruN a/tests/cases/random_3.cmd.hex b/tests/cases/random_3.cmd.hex
--- a/tests/cases/random_3.cmd.hex
+++ b/tests/cases/random_3.cmd.hex
@@ -8,6 +8,7 @@
 200000000000000000000000000000000000000a00000027
 200000000000000000000000000000000000000b00000008
 200000000000000000000000000000000000000e000000bc
+20000000000000000000000000000000000000124a563e11
 200000000000000000000000000000000000000100000001
 1000000069c0003d8c91b0f53c9faaf9c549b292b0f4a268
 1000000002010000000000000000d788000000000000d787
@@ -261,6 +262,7 @@
 200000000000000000000000000000000000000700000000
 200000000000000000000000000000000000000800000000
 200000000000000000000000000000000000000e00000112
+200000000000000000000000000000000000001230818735
 200000000000000000000000000000000000000100000001
 1000000002000000ed34406f4e9afbbfed34406f11416b8e
 10000000020000004e9afbbf1bb28b8bed34406fed34406f
@@ -932,6 +934,7 @@
 200000000000000000000000000000000000000700000000
 200000000000000000000000000000000000000800000000
 200000000000000000000000000000000000000e00000000
+200000000000000000000000000000000000001214fa8cec
 200000000000000000000000000000000000000100000001
 10000000020000003536206e6d756c6f63207265746c6966
 10000000020000006c6970732079656b2079656b20303330
@@ -1458,6 +1461,7 @@
 200000000000000000000000000000000000000700000000
 200000000000000000000000000000000000000800000000
 200000000000000000000000000000000000000e00000172
+200000000000000000000000000000000000001277a2dcc7
 200000000000000000000000000000000000000100000001
 1000000002000000a9856ab801eadce01ed5bd772d62e993
 1000000002000000c6798f0cd0ffcb72ecf7203b6ccd1f6c
diff -ruN a/tests/cases/random_3.info b/tests/cases/random_3.info
--- a/tests/cases/random_3.info
+++ b/tests/cases/random_3.info
@@ -8,10 +8,12 @@
 stream waiting for the idle page's header). Between segments the stream waits
 for every header and moves CONSUMER, so the ring never stalls the stream.
 Unused beat bytes and null values carry random bytes. The bench adds AXI
-back-pressure and delayed responses; the pages do not depend on them.
+back-pressure and delayed responses; the pages do not depend on them. Each
+segment writes AXI_ATTR with random bits above bit 6, and the second segment
+uses a cache code that AXI4 reserves.
 
 COMPARE_BYTES 16
-commands 1700, beats 1642
+commands 1704, beats 1642
 rows 799, pages 17, bytes 48472, compressed 28419, ratio 1.71
 
 Schemas (in order):
@@ -20,6 +22,12 @@
   12 columns, fixed row  104 bytes: var u32 u8 u16 u8 var u64 u16 u64 var u16 u32
    2 columns, fixed row   24 bytes: u32 u16
 
+AXI_ATTR writes (in order):
+  0x4a563e11: AWCACHE 0001, AWPROT 001
+  0x30818735: AWCACHE 0001, AWPROT 011
+  0x14fa8cec: AWCACHE 0000, AWPROT 110
+  0x77a2dcc7: AWCACHE 0111, AWPROT 100
+
 Base 0x27516f8000, 8 slots.
 
 Pages:
diff -ruN a/tests/cases/reset_traffic.cmd.hex b/tests/cases/reset_traffic.cmd.hex
--- a/tests/cases/reset_traffic.cmd.hex
+++ b/tests/cases/reset_traffic.cmd.hex
@@ -8,6 +8,7 @@
 200000000000000000000000000000000000000a00000000
 200000000000000000000000000000000000000b00000010
 200000000000000000000000000000000000000e00000400
+20000000000000000000000000000000000000120000005f
 200000000000000000000000000000000000000100000001
 1000000002000000a04c2431359dfb94e8d4119bbd09c15f
 1000000002000000fae50dba8753d33ea3ce1992361e546b
@@ -1189,6 +1190,7 @@
 200000000000000000000000000000000000000a00000000
 200000000000000000000000000000000000000b00000010
 200000000000000000000000000000000000000e00000400
+20000000000000000000000000000000000000120000002c
 200000000000000000000000000000000000000100000001
 1000000002000000a04c2431359dfb94e8d4119bbd09c15f
 1000000002000000fae50dba8753d33ea3ce1992361e546b
diff -ruN a/tests/cases/reset_traffic.info b/tests/cases/reset_traffic.info
--- a/tests/cases/reset_traffic.info
+++ b/tests/cases/reset_traffic.info
@@ -8,16 +8,22 @@
 followed by the second copy's pages, which again start at sequence 0 and are
 compressed from a cleared head table. Pages of the first copy that were
 written before the reset must match the first list in order. The WAITPAGES
-counts after MARK 0 count headers from the reset.
+counts after MARK 0 count headers from the reset. The first copy sets AXI_ATTR
+to 0x5F and the second to the reserved code 0x2C, so that a burst held across a
+reset shows which attributes it carries.
 
 COMPARE_BYTES 16
-commands 2362, beats 2336
+commands 2364, beats 2336
 rows 584, pages 12, bytes 42048, compressed 31500, ratio 1.33
 
 Schemas (in order):
    8 columns, fixed row   72 bytes: u64 u64 u64 u64 u64 u64 u64 u64
    8 columns, fixed row   72 bytes: u64 u64 u64 u64 u64 u64 u64 u64
 
+AXI_ATTR writes (in order):
+  0x0000005f: AWCACHE 1111, AWPROT 101
+  0x0000002c: AWCACHE 0000, AWPROT 010
+
 Pages:
   index  seq  rows  ulen  clen  ratio  close  matches (head/chain)  extensions
       0    0    56  4032  4032   1.00  space    56/0            0
diff -ruN a/tests/cases/workload.cmd.hex b/tests/cases/workload.cmd.hex
--- a/tests/cases/workload.cmd.hex
+++ b/tests/cases/workload.cmd.hex
@@ -8,6 +8,7 @@
 200000000000000000000000000000000000000a00000000
 200000000000000000000000000000000000000b00000010
 200000000000000000000000000000000000000e00000400
+20000000000000000000000000000000000000120000002f
 200000000000000000000000000000000000000100000001
 1000000002000000ea389a3680a90c775bec8af7e831d894
 100000000200000089c571162931411270f85436c8b17c49
diff -ruN a/tests/cases/workload.info b/tests/cases/workload.info
--- a/tests/cases/workload.info
+++ b/tests/cases/workload.info
@@ -9,15 +9,18 @@
 recurring phrases, each of six to ten random 4- to 8-byte tokens, which gives
 about 200 matches a page, most of them extended. No input gaps anywhere.
 IDLE_LIMIT is 1024 and never reached. Every page closes full, so the case ends
-with WAITPAGES.
+with WAITPAGES. AXI_ATTR is set to 0x2F before ENABLE.
 
 COMPARE_BYTES 16
-commands 2480, beats 2464
+commands 2481, beats 2464
 rows 616, pages 11, bytes 44352, compressed 33715, ratio 1.32
 
 Schemas (in order):
    8 columns, fixed row   72 bytes: u64 u64 u64 u64 u64 u64 u64 u64
 
+AXI_ATTR writes (in order):
+  0x0000002f: AWCACHE 1111, AWPROT 010
+
 The incompressible pages give one 7-byte match a row (the bitmap's zero bytes) and no extension.
 
 Pages:
