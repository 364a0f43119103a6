--- a/model/fcm_model.py
+++ b/model/fcm_model.py
@@ -27,7 +27,10 @@
 ADDR_TERMS = 0x0100
 ADDR_COUNTERS = 0x1000
 ADDR_FLOWS = 0x4000
-CHIP_ID = 0x46434D01
+
+# SILICON REVISIONS
+REVISION = 2
+CHIP_IDS = {1: 0x46434D01, 2: 0x46434D02}
 
 # ORDERED SETS
 SOF_CODES = {
@@ -132,8 +135,11 @@
 
 
 class Monitor:
-    def __init__(self, terms=48):
+    def __init__(self, terms=48, revision=REVISION):
+        if revision not in CHIP_IDS:
+            raise ValueError(f"no silicon revision {revision}")
         self.term_count = terms
+        self.revision = revision
         self.terms = [Term() for _ in range(terms)]
         self.aligner = Aligner()
         self.chip_reset()
@@ -253,18 +259,21 @@
         for rule in self.rules():
             self.add(counter_address(0, counter_set, rule), 1)
             self.add(counter_address(1, counter_set, rule), self.length)
-        self.update_flow()
+        self.update_flow(errored)
 
     def add(self, addr, amount):
         self.counters[addr] = (self.counters.get(addr, 0) + amount) & MASK32
 
-    def update_flow(self):
+    def update_flow(self, errored):
         entry = flow_index(self.d_id, self.s_id)
         old = self.flows[entry]
         if old is not None and old["d_id"] == self.d_id and old["s_id"] == self.s_id:
             old["cls"] = self.cls
             old["frames"] = (old["frames"] + 1) & MASK32
             old["words"] = (old["words"] + self.length) & MASK32
+        elif errored and self.revision >= 2:
+            # From revision 2 an errored frame never replaces an entry, valid or not.
+            return
         else:
             self.flows[entry] = {"cls": self.cls, "d_id": self.d_id, "s_id": self.s_id,
                                  "frames": 1, "words": self.length}
@@ -279,7 +288,7 @@
 
     def read(self, addr):
         if addr == ADDR_ID:
-            return STATUS_OK, CHIP_ID
+            return STATUS_OK, CHIP_IDS[self.revision]
         if addr == ADDR_CONTROL:
             return STATUS_OK, 0
         if addr == ADDR_LAST_WRITE:
@@ -415,6 +424,45 @@
     expect("monitor reset clears runts", monitor.runts, [0, 0, 0, 0])
     expect("monitor reset keeps terms", monitor.read(ADDR_TERMS + 4 * 47 + 1), (STATUS_OK, 0xFF))
 
+    # An errored miss leaves its entry from revision 2 on. Near differs from live in two S_ID
+    # bits that cancel in the hash, and far in two D_ID bits.
+    live = (0x123456, 0x654321)
+    near = (live[0], live[1] ^ 0x000201)
+    far = (live[0] ^ 0x001008, live[1])
+    lone = (0x0A0B0C, 0x0D0E0F)
+    entry = flow_index(*live)
+    expect("colliding pairs", (flow_index(*near), flow_index(*far)), (entry, entry))
+    after_errored_miss = {
+        1: [1 << 31 | 2 << 24 | near[0], near[1], 1, 10],
+        2: [1 << 31 | 1 << 24 | live[0], live[1], 1, 9],
+    }
+    after_errored_hit = {
+        1: [1 << 31 | 3 << 24 | live[0], live[1], 1, 9],
+        2: [1 << 31 | 3 << 24 | live[0], live[1], 2, 18],
+    }
+    after_lone = {1: [1 << 31 | 2 << 24 | lone[0], lone[1], 1, 9], 2: [0, 0, 0, 0]}
+    for revision in (1, 2):
+        monitor = Monitor(4, revision)
+        monitor.set_term(0, Term(enable=True))
+
+        def send(frame):
+            run_halfwords(monitor, halfwords(frame + [(IDLE, 0b1000)]))
+
+        send(frame_words(1, *live, []))
+        send(frame_words(2, *near, [5], crc_ok=False))
+        expect(f"revision {revision} errored miss", monitor.flow_words(entry), after_errored_miss[revision])
+        send(frame_words(3, *far, [], eof=EOF_CODES["abort"][0]))
+        send(frame_words(3, *live, [], eof=EOF_CODES["invalid"][1]))
+        expect(f"revision {revision} errored hit", monitor.flow_words(entry), after_errored_hit[revision])
+        send(frame_words(0, *near, [7, 8]))
+        expect(f"revision {revision} good miss after an errored miss", monitor.flow_words(entry),
+               [1 << 31 | near[0], near[1], 1, 11])
+        send(frame_words(2, *lone, [], crc_ok=False))
+        expect(f"revision {revision} errored miss on an invalid entry",
+               monitor.flow_words(flow_index(*lone)), after_lone[revision])
+        expect(f"revision {revision} errored counts", monitor.read(counter_address(0, 7, 0)), (STATUS_OK, 2))
+        expect(f"revision {revision} ID", monitor.read(ADDR_ID), (STATUS_OK, 0x46434D00 | revision))
+
     if failures:
         for failure in failures:
             print("MODEL FAIL:", failure)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,16 +13,17 @@
 STREAM_END = 0xF00000
 EOF_MARK = 0x080000
 OVERFLOW_FRAMES = 60
+ERRORED_ALTERNATION = 800
 
 
 class Case:
     """One bench run: stream segments, configuration blocks and checks."""
 
-    def __init__(self, name, terms, seed):
+    def __init__(self, name, terms, revision, seed):
         self.name = name
         self.terms = terms
         self.random = random.Random(seed)
-        self.model = reference.Monitor(terms)
+        self.model = reference.Monitor(terms, revision)
         self.segments = []
         self.config = []
         self.expect = []
@@ -121,6 +122,16 @@
     return rng.getrandbits(24), rng.getrandbits(24)
 
 
+def at_index(rng, entry, avoid=()):
+    """A random D_ID and S_ID pair whose flow index is entry."""
+    while True:
+        d_id, s_id = random_ids(rng)
+        # the low nine bits of S_ID enter the hash alone
+        s_id ^= reference.flow_index(d_id, s_id) ^ entry
+        if (d_id, s_id) not in avoid:
+            return d_id, s_id
+
+
 def header_words(rng):
     return [rng.getrandbits(32) for _ in range(4)]
 
@@ -180,11 +191,13 @@
 
 
 # WORKLOAD
-def workload(terms, frames=240):
-    case = Case("workload", terms, 100 + terms)
+def workload(terms, revision, frames=240):
+    case = Case("workload", terms, revision, 100 + terms)
     rng = case.random
     case.configure(0, all_matching_terms(rng, terms))
-    flows = [random_ids(rng) for _ in range(8)]
+    flows = [random_ids(rng) for _ in range(6)]
+    # a second flow on the entries of the first two, so that errored frames also miss valid entries
+    flows += [at_index(rng, reference.flow_index(*ids), flows) for ids in flows[:2]]
     words = []
     for cls, (eof_kind, crc_ok) in set_plan(rng, frames, sets=(0, 3, 4, 7)):
         d_id, s_id = rng.choice(flows)
@@ -195,8 +208,8 @@
 
 
 # FRAMES
-def frames(terms):
-    case = Case("frames", terms, 200 + terms)
+def frames(terms, revision):
+    case = Case("frames", terms, revision, 200 + terms)
     rng = case.random
     flows = [random_ids(rng) for _ in range(6)]
 
@@ -360,8 +373,8 @@
 
 
 # FLOWS
-def flows(terms):
-    case = Case("flows", terms, 300 + terms)
+def flows(terms, revision):
+    case = Case("flows", terms, revision, 300 + terms)
     rng = case.random
     case.configure(0, {0: reference.Term(offset=0, mask=0, enable=True)})
 
@@ -422,8 +435,8 @@
 
 
 # FORWARDING
-def forwarding(terms, frames=2200):
-    case = Case("forwarding", terms, 400 + terms)
+def forwarding(terms, revision, frames=2200):
+    case = Case("forwarding", terms, revision, 400 + terms)
     rng = case.random
     case.configure(0, all_matching_terms(rng, terms))
     d_id, s_id = random_ids(rng)
@@ -438,8 +451,8 @@
 
 
 # SPI
-def spi(terms):
-    case = Case("spi", terms, 500 + terms)
+def spi(terms, revision):
+    case = Case("spi", terms, revision, 500 + terms)
     rng = case.random
     settings = {t: reference.Term(offset=t % 7, mask=0, enable=True, and_next=False)
                 for t in (0, 1, 2, terms - 1)}
@@ -484,8 +497,8 @@
 
 
 # RESETS
-def resets(terms):
-    case = Case("resets", terms, 600 + terms)
+def resets(terms, revision):
+    case = Case("resets", terms, revision, 600 + terms)
     rng = case.random
     settings = {t: reference.Term(offset=t % 5, mask=0, enable=True, and_next=t == 1)
                 for t in (0, 1, 2, 3, terms - 1)}
@@ -545,8 +558,8 @@
 
 
 # RESET LENGTHS
-def reset_lengths(terms):
-    case = Case("reset_lengths", terms, 700 + terms)
+def reset_lengths(terms, revision):
+    case = Case("reset_lengths", terms, revision, 700 + terms)
     rng = case.random
     case.configure(0, {0: reference.Term(offset=1, mask=0, enable=True)})
     flow = random_ids(rng)
@@ -564,8 +577,8 @@
 
 
 # RUNTS
-def runts(terms):
-    case = Case("runts", terms, 800 + terms)
+def runts(terms, revision):
+    case = Case("runts", terms, revision, 800 + terms)
     rng = case.random
     case.configure(0, all_matching_terms(rng, terms, max_offset=3))
     flows = [random_ids(rng) for _ in range(3)]
@@ -594,6 +607,86 @@
     return case
 
 
+# ERRORED FRAMES
+def errored(terms, revision):
+    case = Case("errored", terms, revision, 900 + terms)
+    rng = case.random
+    case.configure(0, {0: reference.Term(offset=0, mask=0, enable=True),
+                       terms - 1: reference.Term(offset=5, mask=0, enable=True)})
+    slot_v, slot_i, slot_h, slot_g, slot_p, slot_x, slot_m = rng.sample(range(reference.FLOW_ENTRIES), 7)
+
+    # Directed cases, one entry each. Near and far differ from live in two S_ID or two D_ID
+    # bits that cancel in the hash.
+    live = at_index(rng, slot_v)
+    near = (live[0], live[1] ^ 0x000201)
+    far = (live[0] ^ 0x001008, live[1])
+    other = at_index(rng, slot_v, [live, near, far])
+    lone = at_index(rng, slot_i)
+    held = at_index(rng, slot_h)
+    first = at_index(rng, slot_g)
+    second = at_index(rng, slot_g, [first])
+    sequence = [
+        (live, 1, "normal", True, 2), (near, 2, "normal", False, 5), (far, 3, "abort", True, 0),
+        (other, 0, "invalid", True, 1),                                    # errored misses on a valid entry
+        (lone, 2, "normal", False, 0), (lone, 1, "abort", False, 3),       # errored misses on an invalid entry
+        (held, 0, "normal", True, 3), (held, 3, "normal", False, 2), (held, 2, "invalid", True, 0),   # hits
+        (first, 1, "normal", True, 0), (second, 2, "normal", False, 1), (second, 0, "normal", True, 4),
+        (first, 3, "abort", True, 0), (second, 3, "normal", True, 0),      # good miss after an errored miss
+    ]
+    words = []
+    for n, (ids, cls, eof_kind, crc_ok, payload) in enumerate(sequence):
+        words += make_frame(rng, cls, *ids, payload_words=payload, eof_kind=eof_kind, crc_ok=crc_ok)
+        words += [IDLE_WORD] * (n % 3)
+    case.segment(words)                                           # 0
+    case.check(0, [reference.ADDR_ID] + case.flow_addrs([slot_v, slot_i, slot_h, slot_g])
+               + case.counters(rules=[0, terms - 1]) + case.misc())
+
+    # Back-to-back minimum frames on one entry: good frames of one flow at even positions,
+    # errored frames at odd ones, most of them of a second flow on the same entry.
+    kept = at_index(rng, slot_p)
+    intruder = at_index(rng, slot_p, [kept])
+    kinds = [("normal", False), ("abort", True), ("invalid", True), ("abort", False)]
+    allowed = {tuple(case.model.flow_words(slot_p))}
+    words = []
+    for n in range(ERRORED_ALTERNATION):
+        if n % 2 == 0:
+            frame = make_frame(rng, 1, *kept)
+        else:
+            eof_kind, crc_ok = kinds[(n // 2) % len(kinds)]
+            ids, cls = (kept, 3) if n % 10 == 9 else (intruder, 2)
+            frame = make_frame(rng, cls, *ids, eof_kind=eof_kind, crc_ok=crc_ok)
+        words += frame
+        reference.run_halfwords(case.model, reference.halfwords(frame))
+        allowed.add(tuple(case.model.flow_words(slot_p)))
+    reference.run_halfwords(case.model, reference.halfwords([IDLE_WORD] * 2))
+    case.segment(words, counted=False)                            # 1
+    case.extra["allowed"] = [f"{slot_p:08x}" + "0" * 24] + [
+        "".join(f"{v:08x}" for v in entry) for entry in sorted(allowed)] + ["f" * 32]
+    case.check(1, case.flow_addrs([slot_p]) + case.counters(sets=(2, 5, 6, 7), rules=[0]))
+
+    # An errored frame that reaches the core first after the clear sweep, then a good frame
+    # of the same flow
+    case.model.monitor_reset()
+    fresh = at_index(rng, slot_x)
+    words = make_frame(rng, 2, *fresh, crc_ok=False) + make_frame(rng, 1, *fresh)
+    case.segment(words)                                           # 2
+    case.check(2, case.flow_addrs([slot_x]) + [reference.counter_address(kind, counter_set, 0)
+                                               for counter_set in (2, 5) for kind in (0, 1)])
+
+    # An errored miss cut by a reset in its update, then the rule seen afresh
+    target = at_index(rng, slot_m)
+    stray = at_index(rng, slot_m, [target])
+    words = [IDLE_WORD] * 80 + make_frame(rng, 1, *target) + make_frame(rng, 2, *stray, crc_ok=False)
+    case.segment(words, counted=False)                            # 3
+    case.model.monitor_reset()
+    words = make_frame(rng, 3, *stray, crc_ok=False) + make_frame(rng, 0, *target, payload_words=1)
+    words += make_frame(rng, 3, *stray, eof_kind="abort") + make_frame(rng, 3, *target, eof_kind="invalid")
+    case.segment(words)                                           # 4
+    case.check(3, case.flow_addrs([slot_m]) + [reference.counter_address(0, counter_set, 0)
+                                               for counter_set in (0, 7)])
+    return case
+
+
 def release_terms(package="rtl/fcm_pkg.sv"):
     """TERMS as the package sets it by default."""
     with open(package) as handle:
@@ -609,12 +702,13 @@
     parser.add_argument("--out", default="tests/cases")
     parser.add_argument("--terms", type=int, nargs="+",
                         help="term counts to generate, by default the release value and 64")
+    parser.add_argument("--revision", type=int, default=reference.REVISION, choices=sorted(reference.CHIP_IDS))
     args = parser.parse_args()
     for terms in args.terms or sorted({release_terms(), 64}):
         folder = os.path.join(args.out, f"terms{terms}")
         os.makedirs(folder, exist_ok=True)
-        for build in (workload, frames, flows, forwarding, spi, resets, reset_lengths, runts):
-            case = build(terms)
+        for build in (workload, frames, flows, forwarding, spi, resets, reset_lengths, runts, errored):
+            case = build(terms, args.revision)
             case.write(folder)
             print(f"{folder}/{case.name}: {len(case.segments)} segments, "
                   f"{sum(len(s) for s in case.segments)} half-words, {len(case.expect)} checks")
