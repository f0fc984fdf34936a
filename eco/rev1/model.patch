--- a/model/jtx_model.py
+++ b/model/jtx_model.py
@@ -151,7 +151,7 @@
     def __init__(self, sites=4):
         assert 3 <= sites <= 5
         self.sites = sites
-        self.metal_revision = 0
+        self.metal_revision = 1
         self.line = 0
         self.hits = Counter()
 
@@ -175,6 +175,7 @@
         self.count = SYMBOL_LENGTH
         self.theta = [0] * sites
         self.last_accept = None
+        self.seen_start = False
         self.read_banks = {}
         self.in_flight = []
 
@@ -342,6 +343,7 @@
         line = vector['line']
         if vector['symbol'] or vector['slot']:
             self.count = 0
+            self.seen_start = True
         else:
             self.count = min(self.count + 1, SYMBOL_LENGTH)
         spaced = self.last_accept is None or line - self.last_accept >= SPACING
@@ -370,8 +372,12 @@
             else:
                 self.theta[site] = (self.theta[site] + self.slope_active[site]) & ANGLE_MASK
 
+        # from revision 1, a drop before the first start after a core reset is not counted
         if not accepted:
-            self.vec_drops = min(self.vec_drops + 1, COUNTER_MAX)
+            if self.seen_start:
+                self.vec_drops = min(self.vec_drops + 1, COUNTER_MAX)
+            else:
+                self.hits['vector', 'before_start'] += 1
             if self.count >= SYMBOL_LENGTH:
                 self.hits['vector', 'overrun'] += 1
             if not spaced:
--- a/model/test_jtx_model.py
+++ b/model/test_jtx_model.py
@@ -109,7 +109,7 @@
     def test_spacing_and_count(self):
         model = powered()
         play(model, {0: vector(), 5: vector(symbol=1), 14: vector(), 15: vector(), 24: vector()}, 30)
-        self.assertEqual(model.vec_drops, 3)
+        self.assertEqual(model.vec_drops, 2)
         self.assertEqual(model.count, 3)
 
     def test_overrun(self):
@@ -160,6 +160,56 @@
         self.assertEqual(outputs[6]['uplink'], (0, 4))
 
 
+class FirstStart(unittest.TestCase):
+    def test_drops_before_the_first_start(self):
+        model = powered()
+        play(model, {0: vector(), 3: vector(), 10: vector(), 20: vector(symbol=1), 25: vector()}, 30)
+        self.assertEqual(model.vec_drops, 1)
+        self.assertEqual(model.hits['vector', 'before_start'], 3)
+        self.assertEqual(model.last_accept, model.line - 10)
+
+    def test_core_reset_clears_the_start(self):
+        model = powered()
+        play(model, {0: vector(symbol=1), 4: vector()}, 10)
+        self.assertEqual(model.vec_drops, 1)
+        events = {at: {'rstn': 0} for at in range(3)}
+        events.update({10: vector(), 12: vector(), 20: vector()})
+        play(model, events, 30)
+        self.assertEqual(model.vec_drops, 0)
+        self.assertEqual(model.refused, [0] * 4)
+
+        # the first start may be a slot start, whose decision still acts
+        play(model, {0: vector(slot=1), 6: vector(), 10: vector()}, 15)
+        self.assertEqual(model.vec_drops, 1)
+        self.assertEqual(model.refused, [1] * 4)
+
+    def test_both_resets_clear_the_start(self):
+        model = powered()
+        play(model, {0: vector(symbol=1)}, 10)
+        model.full_reset()
+        play(model, {0: vector(), 1: vector(), 12: vector(symbol=1), 13: vector()}, 20)
+        self.assertEqual(model.vec_drops, 1)
+
+    def test_overrun_after_the_start(self):
+        model = powered()
+        events = {at: vector(symbol=int(at == 0)) for at in range(3320)}
+        play(model, events, 3325)
+        self.assertEqual(model.vec_drops, 3320 - 332)
+
+    # No vector is accepted between a reset and its first start, so a start
+    # vector dropped for spacing needs the last acceptance set by hand.
+    def test_start_vector_dropped_for_spacing(self):
+        model = powered()
+        model.last_accept = model.line - 4
+        play(model, {0: vector(symbol=1)}, 5)
+        self.assertTrue(model.seen_start)
+        self.assertEqual(model.vec_drops, 1)
+
+    def test_metal_revision(self):
+        model = powered(sites=5)
+        self.assertEqual(model.apb_read(0x008), (0x15, 0))
+
+
 class Banks(unittest.TestCase):
     def window(self, offset):
         model = powered()
@@ -223,7 +273,7 @@
 class Registers(unittest.TestCase):
     def test_map(self):
         model = powered(sites=4)
-        self.assertEqual(model.apb_read(0x008), (4, 0))
+        self.assertEqual(model.apb_read(0x008), (0x14, 0))
         self.assertEqual(model.apb_read(0x020), (0, 1))
         self.assertEqual(model.apb_read(0x13C), (0, 0))
         self.assertEqual(model.apb_read(0x140), (0, 1))
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -903,6 +903,88 @@
         case_file.read(VEC_DROPS)
 
 
+def run_prestart(case_file):
+    rng = case_file.rng
+    sites = case_file.sites
+    power_up(case_file)
+
+    case_file.comment('vectors before the first start after both resets, some closer than 10 cycles')
+    schedule = Schedule()
+    for at in (0, 10, 13, 23, 24, 34):
+        schedule.vector(at, rng.getrandbits(128))
+    case_file.play(schedule)
+    case_file.read(VEC_DROPS)
+
+    case_file.comment('symbol start, then drops for spacing')
+    schedule = Schedule()
+    schedule.vector(0, rng.getrandbits(128), symbol=1)
+    for at in (3, 10, 19, 20, 21, 30):
+        schedule.vector(at, rng.getrandbits(128))
+    case_file.play(schedule)
+    case_file.read(VEC_DROPS)
+
+    case_file.comment('APB reset alone keeps the start')
+    case_file.apb_reset(3)
+    case_file.read(VEC_DROPS)
+    schedule = Schedule()
+    for at in (0, 4, 10):
+        schedule.vector(at, rng.getrandbits(128))
+    case_file.play(schedule)
+    case_file.read(VEC_DROPS)
+    case_file.write(VEC_DROPS, 0)
+    case_file.read(VEC_DROPS)
+
+    case_file.comment('core reset alone while idle, vectors before the first start')
+    schedule = Schedule()
+    schedule.hold_reset(0, 4)
+    for at in (10, 11, 20, 30, 35, 45):
+        schedule.vector(at, rng.getrandbits(128))
+    case_file.play(schedule)
+    case_file.read(VEC_DROPS)
+    case_file.read(refused(0))
+
+    # the first start is a slot start with no bank loaded, so every site refuses
+    case_file.comment('slot start, then a vector in every cycle past the end of the symbol')
+    schedule = Schedule()
+    for index in range(3330):
+        data = rng.getrandbits(128) if index % 10 == 0 or index % 41 == 0 else 0
+        schedule.vector(index, data, slot=int(index == 0))
+    schedule.vector(3340, rng.getrandbits(128))
+    case_file.play(schedule)
+    case_file.read(VEC_DROPS)
+    case_file.read(refused(0))
+    case_file.write(VEC_DROPS, 0)
+    case_file.read(VEC_DROPS)
+
+    case_file.comment('symbol in progress, one drop for spacing')
+    schedule = Schedule()
+    schedule.vector(0, rng.getrandbits(128), symbol=1)
+    for index in range(1, 6):
+        schedule.vector(10 * index, rng.getrandbits(128))
+    schedule.vector(55, rng.getrandbits(128))
+    case_file.play(schedule)
+    case_file.read(VEC_DROPS)
+
+    case_file.comment('core reset in the middle of the symbol, vectors go on without a start')
+    schedule = Schedule()
+    for index in range(12):
+        schedule.vector(10 * index, rng.getrandbits(128))
+    schedule.vector(62, rng.getrandbits(128))
+    schedule.hold_reset(44, 3)
+    case_file.play(schedule)
+    case_file.read(VEC_DROPS)
+
+    case_file.comment('symbol start after the reset, then drops for spacing and overrun count again')
+    schedule = Schedule()
+    schedule.vector(0, rng.getrandbits(128), symbol=1)
+    schedule.vector(1, rng.getrandbits(128))
+    schedule.vector(10, rng.getrandbits(128))
+    case_file.play(schedule)
+    case_file.read(VEC_DROPS)
+    for site in range(sites):
+        case_file.read(refused(site))
+
+
 RUNS = {
     'workload': (run_workload, 101),
     'banks': (run_banks, 102),
@@ -912,6 +994,7 @@
     'core_reset': (run_core_reset, 106),
     'apb_reset': (run_apb_reset, 107),
     'apb_core_reset': (run_apb_core_reset, 108),
+    'prestart': (run_prestart, 109),
 }
 
 
