--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -32,6 +32,7 @@
 MARK_IDLE_END = 6
 MARK_QUARTER_START = 7
 MARK_QUARTER_END = 8
+MARK_STRAY = 9
 
 CHECK_EXACT = 0
 END_RECORD = 0xFFFFFFFF << 96
@@ -469,7 +470,10 @@
     case = Case("idle", """
 Idle power. After the setup one batch of 10 rows (eight 8-byte columns) is
 flushed, and once its header is written MARK 5 and MARK 6 enclose 4,000 idle
-cycles. IDLE_LIMIT is 0, so nothing else can close a page.
+cycles. IDLE_LIMIT is 0, so nothing else can close a page. At MARK 9 the bench
+sends a write response with no burst outstanding while the writer is idle,
+and a second flushed batch of 10 rows follows, which the writer must still
+write.
 """, compare_bytes, seed=303)
     rng = case.random
     case.setup(WIDE_SCHEMA, slots=16, idle_limit=0)
@@ -479,6 +483,10 @@
     case.mark(MARK_IDLE_START)
     case.wait(4000)
     case.mark(MARK_IDLE_END)
+    case.mark(MARK_STRAY)
+    case.batch(incompressible_batch(rng, 10))
+    case.flush()
+    case.waitpages()
     case.end()
     return case
 
--- a/model/spw_model.py
+++ b/model/spw_model.py
@@ -45,7 +45,11 @@
 
 ERROR_BATCH = 0x1
 ERROR_COLUMN = 0x2
+ERROR_AXI = 0x4
 ERROR_LOCKED = 0x10
+ERROR_AXI_STRAY = 0x20
+
+ID_VALUE = 0x53505703  # the low byte is the revision
 
 LOCKED_REGISTERS = (REG_SCHEMA,) + REG_COLTYPE + (REG_BASE_LO, REG_BASE_HI, REG_SLOTS, REG_AXI_ATTR)
 
@@ -690,12 +694,36 @@
                             self.flags)
 
 
+# WRITE RESPONSES
+# The writer counts a burst from the edge that loads its address and a
+# response one edge after its handshake. Every burst uses one ID and responses
+# return in order, so a response is always taken as the oldest burst's. One
+# that meets a count of zero is a stray: it is not counted and it sets
+# ERROR.AXI_STRAY.
+class ResponseCounter:
+    def __init__(self):
+        self.count = 0
+
+    def cycle(self, address_load=False, response=False):
+        """One edge: response is the handshake of the cycle before."""
+        stray = response and self.count == 0
+        self.count += int(address_load) - int(response and not stray)
+        return stray
+
+
 class Writer:
     """Writer as seen at the ports: beats and register writes in, pages out."""
 
     def __init__(self, compare_bytes=COMPARE_BYTES, use_chain=True):
         self.compare_bytes = compare_bytes
         self.use_chain = use_chain
+        self.responses = ResponseCounter()
+        self.reset()
+
+    # The response count is kept through a core reset, since the channel
+    # drains first, and cleared by a cold reset.
+    def cold_reset(self):
+        self.responses = ResponseCounter()
         self.reset()
 
     def reset(self):
@@ -738,6 +766,26 @@
             self.registers[address] = data
         return True
 
+    def read_register(self, address):
+        if address == REG_ID:
+            return ID_VALUE
+        return self.registers.get(address, 0)
+
+    # write channel
+    def cycle(self, address_load=False, response=False, okay=True, write=None):
+        """One edge of the write channel. write is a register write (address,
+        data) made on the same edge. A set of an ERROR bit wins over its clear."""
+        stray = self.responses.cycle(address_load, response)
+        events = 0
+        if response and not okay:
+            events |= ERROR_AXI
+        if stray:
+            events |= ERROR_AXI_STRAY
+        if write is not None:
+            self.write_register(*write)
+        self.registers[REG_ERROR] |= events
+        return stray
+
     # column stream
     def take_beat(self, beat):
         result = self.receiver.take(self.schema, beat)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -428,5 +428,81 @@
         self.assertTrue(writer.registers[model.REG_ERROR] & model.ERROR_LOCKED)
 
 
+
+class WriteResponses(unittest.TestCase):
+    def test_burst_and_response(self):
+        writer = model.Writer()
+        self.assertFalse(writer.cycle(address_load=True))
+        self.assertEqual(writer.responses.count, 1)
+        self.assertFalse(writer.cycle(response=True))
+        self.assertEqual(writer.responses.count, 0)
+        self.assertEqual(writer.registers[model.REG_ERROR], 0)
+
+    def test_stray_to_an_idle_writer(self):
+        writer = model.Writer()
+        self.assertTrue(writer.cycle(response=True))
+        self.assertEqual(writer.responses.count, 0)
+        self.assertEqual(writer.registers[model.REG_ERROR], model.ERROR_AXI_STRAY)
+        writer.cycle(address_load=True)
+        self.assertFalse(writer.cycle(response=True))
+        self.assertEqual(writer.responses.count, 0)
+
+    def test_stray_with_slverr(self):
+        writer = model.Writer()
+        writer.cycle(response=True, okay=False)
+        self.assertEqual(writer.registers[model.REG_ERROR], model.ERROR_AXI | model.ERROR_AXI_STRAY)
+
+    def test_stray_on_the_edge_of_a_load(self):
+        # The handshake is counted one edge after it, against the new burst.
+        writer = model.Writer()
+        self.assertFalse(writer.cycle(address_load=True))
+        self.assertFalse(writer.cycle(response=True))
+        self.assertEqual(writer.responses.count, 0)
+        self.assertTrue(writer.cycle(response=True))
+        self.assertTrue(writer.registers[model.REG_ERROR] & model.ERROR_AXI_STRAY)
+
+    def test_stray_in_traffic_is_reported_at_the_drain(self):
+        writer = model.Writer()
+        writer.cycle(address_load=True)
+        writer.cycle(address_load=True)
+        self.assertFalse(writer.cycle(response=True))
+        writer.cycle(address_load=True)
+        for _ in range(2):
+            self.assertFalse(writer.cycle(response=True))
+            self.assertEqual(writer.registers[model.REG_ERROR], 0)
+        self.assertTrue(writer.cycle(response=True))
+        self.assertEqual(writer.responses.count, 0)
+
+    def test_stray_bit_cleared_by_one(self):
+        writer = model.Writer()
+        writer.cycle(response=True)
+        writer.write_register(model.REG_ERROR, model.ERROR_LOCKED)
+        self.assertEqual(writer.registers[model.REG_ERROR], model.ERROR_AXI_STRAY)
+        writer.write_register(model.REG_ERROR, model.ERROR_AXI_STRAY)
+        self.assertEqual(writer.registers[model.REG_ERROR], 0)
+
+    def test_set_wins_over_clear(self):
+        writer = model.Writer()
+        writer.cycle(response=True)
+        writer.cycle(response=True, write=(model.REG_ERROR, model.ERROR_AXI_STRAY))
+        self.assertEqual(writer.registers[model.REG_ERROR], model.ERROR_AXI_STRAY)
+        writer.cycle(write=(model.REG_ERROR, model.ERROR_AXI_STRAY))
+        self.assertEqual(writer.registers[model.REG_ERROR], 0)
+
+    def test_count_kept_through_a_core_reset(self):
+        writer = model.Writer()
+        writer.cycle(address_load=True)
+        writer.reset()
+        self.assertFalse(writer.cycle(response=True))
+        writer.cycle(address_load=True)
+        writer.cold_reset()
+        self.assertTrue(writer.cycle(response=True))
+
+    def test_id(self):
+        writer = model.Writer()
+        self.assertEqual(writer.read_register(model.REG_ID), 0x53505703)
+        self.assertEqual(writer.read_register(model.REG_ID) & 0xFF, 3)
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/tests/cases/idle.cmd.hex
+++ b/tests/cases/idle.cmd.hex
@@ -54,5 +54,48 @@
 500000000000000000000000000000000000000000000005
 300000000000000000000000000000000000000000000fa0
 500000000000000000000000000000000000000000000006
-400000000000000000000000000000000000000000000001
+500000000000000000000000000000000000000000000009
+100000000200000001775a01ccb3484187605f4d0ef2c4c4
+1000000002000000bbdfcbec9325e3b0558e15978fb3cd16
+1000000002000000da4b8130357d83a0e5e9aa88ae916843
+1000000002000000544bc8179ba82aa8d258d25ab8007884
+100000000a000000cde5d872f4f91d449019445dce0dcfd6
+1000000002010000b3a703a20426fac3543fcf87da9cb612
+10000000020100002863baeb874bf3ed23eab848f7967a16
+100000000201000086182bdb5f4fb3f6e59a1db2be907474
+1000000002010000b86c00aa0fe57833cdf0ed2f161aba77
+100000000a01000015554423c8a69bb0c459f54d6a8c5382
+10000000020200003d3f0216ef8dd4b9b9d1fd1c73da4c86
+1000000002020000ef4a9d12d6ca775bae93f127e1a340c7
+1000000002020000b9f25eedfa89d6712cf6e4d3b3ae3e2f
+1000000002020000a3afd1ba442c5ecfcba10a87af33bd9e
+100000000a020000a8850600b63ab27bba5969fc9039b445
+10000000020300002e90094c5a60d26c25cbde60ba45a9ae
+10000000020300008294c684dc573e27dd3a3377ce3d9ffe
+10000000020300002926fb339b1d76395028c329fbad7a99
+1000000002030000b3502083c6f5e88471c393ca2a7b36cf
+100000000a030000caf4f5384a2e7e90e5aaa96c574d2bcf
+10000000020400003d36c6d153c4dcb03515d40454eb29a8
+10000000020400001c5f5935af76d16a537ca148ce2793e7
+10000000020400007660e2c79cc1a413fa8c4443cbfd02a8
+1000000002040000d2f8d91924753de92faddd5f184b9be5
+100000000a040000e16e1541bc4e8db0ab58b4a43b605f41
+1000000002050000e33a403d1b612bb2113cb7b5db0eca21
+1000000002050000a3b2bd2b36a7c79c1d2ff4b427f7066d
+1000000002050000fb666290ccc63819353799b7a7fbc26b
+100000000205000042a257d1025cac9b192e50f8fbfffd19
+100000000a05000006207909f1928868c498e3f52fcfc5d8
+1000000002060000dad5db2c8b08d1542bd5890cd25c6921
+10000000020600004666c617e2c380659022529dd9869443
+1000000002060000ead1cb7f97fb7e73f36ac7b9979bc6af
+100000000206000039825497e1422ec1b979886ed6c15bd7
+100000000a0600003b888010ed338ce08dcdb7a564eada9c
+1000000002070000190d43c3800f11be3f9d02dcc4a37bda
+10000000020700005106aa3699fbe207c7f7d8f9c27f610a
+1000000002070000533f133f4a6deed1a2ed6934f7ff7e29
+100000000207000038425b818778b00e612f49b1966370f5
+100000001a070000a6faa68f63c09b3dd96c2bdaf319b275
+200000000000000000000000000000000000000100000003
+400000000000000000000000000000000000000000000002
+400000000000000000000000000000000000000000000002
 000000000000000000000000000000000000000000000000
--- a/tests/cases/idle.info
+++ b/tests/cases/idle.info
@@ -2,11 +2,14 @@
 
 Idle power. After the setup one batch of 10 rows (eight 8-byte columns) is
 flushed, and once its header is written MARK 5 and MARK 6 enclose 4,000 idle
-cycles. IDLE_LIMIT is 0, so nothing else can close a page.
+cycles. IDLE_LIMIT is 0, so nothing else can close a page. At MARK 9 the bench
+sends a write response with no burst outstanding while the writer is idle,
+and a second flushed batch of 10 rows follows, which the writer must still
+write.
 
 COMPARE_BYTES 16
-commands 57, beats 40
-rows 10, pages 1, bytes 720, compressed 720, ratio 1.00
+commands 100, beats 80
+rows 20, pages 2, bytes 1440, compressed 1440, ratio 1.00
 
 Schemas (in order):
    8 columns, fixed row   72 bytes: u64 u64 u64 u64 u64 u64 u64 u64
@@ -14,3 +17,4 @@
 Pages:
   index  seq  rows  ulen  clen  ratio  close  matches (head/chain)  extensions
       0    0    10   720   720   1.00  flush    10/0            0
+      1    1    10   720   720   1.00  flush    10/0            0
--- a/tests/cases/idle.pages.hex
+++ b/tests/cases/idle.pages.hex
@@ -45,4 +45,50 @@
 7c3cfd0c05126cea950b44cdcc765cfd
 889ce044ef58fa099f12a4577da0733f
 a82abf78e764de04a5760d61db50fb0f
+000000000001000502d002d00008000a
+87605f4d0ef2c4c40000000000000000
+b9d1fd1c73da4c86543fcf87da9cb612
+3515d40454eb29a825cbde60ba45a9ae
+2bd5890cd25c6921113cb7b5db0eca21
+00000000000000003f9d02dcc4a37bda
+b3a703a20426fac301775a01ccb34841
+2e90094c5a60d26c3d3f0216ef8dd4b9
+e33a403d1b612bb23d36c6d153c4dcb0
+190d43c3800f11bedad5db2c8b08d154
+558e15978fb3cd160000000000000000
+ae93f127e1a340c723eab848f7967a16
+537ca148ce2793e7dd3a3377ce3d9ffe
+9022529dd98694431d2ff4b427f7066d
+0000000000000000c7f7d8f9c27f610a
+2863baeb874bf3edbbdfcbec9325e3b0
+8294c684dc573e27ef4a9d12d6ca775b
+a3b2bd2b36a7c79c1c5f5935af76d16a
+5106aa3699fbe2074666c617e2c38065
+e5e9aa88ae9168430000000000000000
+2cf6e4d3b3ae3e2fe59a1db2be907474
+fa8c4443cbfd02a85028c329fbad7a99
+f36ac7b9979bc6af353799b7a7fbc26b
+0000000000000000a2ed6934f7ff7e29
+86182bdb5f4fb3f6da4b8130357d83a0
+2926fb339b1d7639b9f25eedfa89d671
+fb666290ccc638197660e2c79cc1a413
+533f133f4a6deed1ead1cb7f97fb7e73
+d258d25ab80078840000000000000000
+cba10a87af33bd9ecdf0ed2f161aba77
+2faddd5f184b9be571c393ca2a7b36cf
+b979886ed6c15bd7192e50f8fbfffd19
+0000000000000000612f49b1966370f5
+b86c00aa0fe57833544bc8179ba82aa8
+b3502083c6f5e884a3afd1ba442c5ecf
+42a257d1025cac9bd2f8d91924753de9
+38425b818778b00e39825497e1422ec1
+9019445dce0dcfd60000000000000000
+ba5969fc9039b445c459f54d6a8c5382
+ab58b4a43b605f41e5aaa96c574d2bcf
+8dcdb7a564eada9cc498e3f52fcfc5d8
+0000000000000000d96c2bdaf319b275
+15554423c8a69bb0cde5d872f4f91d44
+caf4f5384a2e7e90a8850600b63ab27b
+06207909f1928868e16e1541bc4e8db0
+a6faa68f63c09b3d3b888010ed338ce0
 ffffffff000000000000000000000000
