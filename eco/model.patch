--- a/model/otranto_model.py
+++ b/model/otranto_model.py
@@ -548,7 +548,7 @@
         self.lanes = lanes
         self.capture = capture
         self.table = []
-        self.table_overflow = False
+        self.overflows = 0
         self.notes = []
         self.passed = []
 
@@ -568,7 +568,7 @@
 
     def add(self, m, state):
         if len(self.table) >= TABLE_ENTRIES:
-            self.table_overflow = True
+            self.overflows += 1
             return None
         entry = {"bin": m, "state": state}
         self.table.append(entry)
@@ -629,6 +629,38 @@
         return f8 if best is None else best["F8"]
 
 
+# status flags and identification
+
+ID_BASE = 0x0A5A0000
+REVISION = 1
+FFT_LATE = 0x04
+SCHED_LATE = 0x08
+CAND_OVERFLOW = 0x10
+TABLE_OVERFLOW = 0x20
+STATUS_FLAGS = FFT_LATE | SCHED_LATE | CAND_OVERFLOW | TABLE_OVERFLOW
+
+
+class StatusFlags:
+    """STATUS bits 5:2, one core cycle per call"""
+
+    def __init__(self):
+        self.value = 0
+
+    def reset(self):
+        self.value = 0
+
+    def cycle(self, events=0, write=None):
+        # a write clears the flags written with a one, and an event of the same cycle sets its flag after it
+        clear = write & STATUS_FLAGS if write is not None else 0
+        self.value = (self.value & ~clear) | (events & STATUS_FLAGS)
+        return self.value
+
+
+def status_word(flags, twiddle_loaded=True, sweep_done=True, enable=True, busy=0):
+    return ((busy & 0x3FF) << 16) | (int(enable) << 6) | (flags & STATUS_FLAGS) | (int(sweep_done) << 1) \
+        | int(twiddle_loaded)
+
+
 # whole block
 
 class Otranto:
@@ -651,12 +683,22 @@
         self.records = []
         self.searches = []
         self.replay_requests = []
+        self.status_writes = []
+        self.flags = StatusFlags()
+
+    def request_status_write(self, data, after_sample):
+        """STATUS write executed after sample after_sample; one at a search's snapshot meets its events"""
+        self.status_writes.append((after_sample, data))
 
     def request_replay(self, lane, after_sample):
         """register write executed after decimated sample at strobe after_sample"""
         self.replay_requests.append((after_sample, lane))
 
     def run_lanes(self, until):
+        while self.pending_writes and self.pending_writes[0][0] < until:
+            when, data = self.pending_writes.pop(0)
+            self.run_lanes(when)
+            self.flags.cycle(write=data)
         while self.pending_probes and self.pending_probes[0] < until:
             when = self.pending_probes.pop(0)
             self.run_lanes(when)
@@ -681,9 +723,7 @@
 
     def registers(self):
         busy = sum(int(lane.busy) << i for i, lane in enumerate(self.lanes))
-        status = 0x43 | (busy << 16)
-        status |= (int(self.cand_overflow) << 4) | (int(self.scheduler.table_overflow) << 5)
-        values = {0x02: status}
+        values = {0x00: ID_BASE + self.lane_count, 0x02: status_word(self.flags.value, busy=busy), 0x30: REVISION}
         for i, lane in enumerate(self.lanes):
             values[0x20 + i] = self.lane_status(lane)
         if self.searches:
@@ -699,7 +739,8 @@
         n = len(self.xr)
         self.pending_probes = sorted(set(probes))
         self.probe_values = {}
-        self.cand_overflow = False
+        self.pending_writes = sorted(self.status_writes, key=lambda write: write[0])
+        self.flags.reset()
         p = self.frame_period
         self.pending_replays = list(self.replay_requests)
         self.replay_log = []
@@ -721,14 +762,24 @@
 
             snapshot = start + 1023
             self.run_lanes(snapshot)
-            self.cand_overflow = self.cand_overflow or overflow
             busy = [lane.busy for lane in self.lanes]
             bins = [lane.bin if lane.busy else 0 for lane in self.lanes]
             fw8 = [lane.f8 if lane.busy else 0 for lane in self.lanes]
             ends = [e for e in self.end_events[reported:] if e[0] < snapshot]
             reported += len(ends)
+            overflows = self.scheduler.overflows
             assignments, collisions = self.scheduler.decide(busy, bins, fw8, ends, candidates)
 
+            # the search's events and a STATUS write at the snapshot meet in one cycle; the model transforms
+            # every frame and decides every search in time, so fft_late and sched_late never rise in it
+            events = CAND_OVERFLOW if overflow else 0
+            if self.scheduler.overflows > overflows:
+                events |= TABLE_OVERFLOW
+            write = None
+            if self.pending_writes and self.pending_writes[0][0] == snapshot:
+                write = self.pending_writes.pop(0)[1]
+            self.flags.cycle(events, write)
+
             apply = (k + 1) * p
             self.run_lanes(apply)
             search_log = {"frame": k, "snapshot": snapshot, "apply": apply, "candidates": candidates,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -458,3 +458,121 @@
     run = subprocess.run([sys.executable, os.path.join(HERE, "loop_gains.py"), "--kp", "17"],
                          capture_output=True, text=True)
     assert run.returncode != 0 and run.stdout.strip().endswith("FAIL")
+
+
+# status flags
+
+FLAG_BITS = [om.FFT_LATE, om.SCHED_LATE, om.CAND_OVERFLOW, om.TABLE_OVERFLOW]
+
+
+class ClearWins(om.StatusFlags):
+    """a wrong register: the clear beats an event of the same cycle"""
+
+    def cycle(self, events=0, write=None):
+        clear = write & om.STATUS_FLAGS if write is not None else 0
+        self.value = (self.value | (events & om.STATUS_FLAGS)) & ~clear
+        return self.value
+
+
+class ClearsEverything(om.StatusFlags):
+    """a wrong register: any write clears every flag"""
+
+    def cycle(self, events=0, write=None):
+        self.value = (0 if write is not None else self.value) | (events & om.STATUS_FLAGS)
+        return self.value
+
+
+def after_meeting(flags, flag, offset, start=0):
+    """the flag after its event in cycle 10 and a clear of it in cycle 10 + offset"""
+    flags.value = start
+    for cycle in range(20):
+        flags.cycle(flag if cycle == 10 else 0, flag if cycle == 10 + offset else None)
+    return flags.value & flag
+
+
+def write_back(flags):
+    """flags after a read, an event of another flag, and a write of the value read"""
+    flags.value = om.CAND_OVERFLOW | om.TABLE_OVERFLOW
+    read = om.status_word(flags.value, busy=0x5)
+    flags.cycle(om.FFT_LATE)
+    flags.cycle(write=read)
+    return flags.value
+
+
+def test_status_write_clears_each_flag_written_with_a_one():
+    flags = om.StatusFlags()
+    for flag in FLAG_BITS:
+        flags.value = om.STATUS_FLAGS
+        assert flags.cycle(write=flag) == om.STATUS_FLAGS & ~flag
+    flags.cycle(write=om.STATUS_FLAGS)
+    assert flags.value == 0
+
+
+def test_status_write_of_zeros_and_read_only_bits_changes_nothing():
+    flags = om.StatusFlags()
+    for start in (0, om.FFT_LATE | om.TABLE_OVERFLOW, om.STATUS_FLAGS):
+        flags.value = start
+        for data in (0, 0xFFFFFFC3, 0x03FF0043):
+            assert flags.cycle(write=data) == start
+    word = om.status_word(flags.cycle(write=0xFFFFFFFF), twiddle_loaded=True, sweep_done=True, enable=True,
+                          busy=0x3FF)
+    assert word == 0x03FF0043
+
+
+@pytest.mark.parametrize("flag", FLAG_BITS)
+@pytest.mark.parametrize("start", [0, 1])
+def test_event_in_the_clear_cycle_sets_the_flag(flag, start):
+    outcomes = [after_meeting(om.StatusFlags(), flag, offset, start * flag) for offset in (-1, 0, 1)]
+    assert outcomes == [flag, flag, 0]
+
+
+def test_meeting_check_fails_when_the_clear_wins():
+    outcomes = [after_meeting(ClearWins(), om.CAND_OVERFLOW, offset) for offset in (-1, 0, 1)]
+    assert outcomes != [om.CAND_OVERFLOW, om.CAND_OVERFLOW, 0]
+
+
+def test_write_back_clears_exactly_the_flags_read():
+    assert write_back(om.StatusFlags()) == om.FFT_LATE
+
+
+def test_write_back_check_fails_when_a_write_clears_everything():
+    assert write_back(ClearsEverything()) != om.FFT_LATE
+
+
+def noise_block(writes=(), probes=(), flags=om.StatusFlags):
+    # noise over a threshold of 1 leaves far more than 64 candidates and 16 table entries in every search
+    rng = np.random.default_rng(5)
+    n = 4 * 1100 + 1024
+    model = om.Otranto(rng.integers(-2000, 2000, n), rng.integers(-2000, 2000, n), frame_period=1100,
+                       det_frames=1, threshold=1)
+    model.flags = flags()
+    for data, sample in writes:
+        model.request_status_write(data, sample)
+    model.run(probes=probes)
+    return [model.probe_values[t][0x02] & om.STATUS_FLAGS for t in probes], model
+
+
+SNAPSHOTS = [k * 1100 + 1023 for k in range(5)]
+BLOCK_WRITES = [(om.CAND_OVERFLOW, SNAPSHOTS[0] + 10), (om.STATUS_FLAGS, SNAPSHOTS[1]), (0xFFFFFFC3, SNAPSHOTS[2]),
+                (om.STATUS_FLAGS, SNAPSHOTS[2] + 1)]
+BLOCK_PROBES = [SNAPSHOTS[0] - 1, SNAPSHOTS[0] + 1, SNAPSHOTS[1] - 1, SNAPSHOTS[1] + 1, SNAPSHOTS[2],
+                SNAPSHOTS[2] + 2]
+BOTH = om.CAND_OVERFLOW | om.TABLE_OVERFLOW
+
+
+def test_block_flags_follow_searches_and_writes():
+    flags, model = noise_block(BLOCK_WRITES, BLOCK_PROBES)
+    assert flags == [0, BOTH, om.TABLE_OVERFLOW, BOTH, BOTH, 0]
+    assert all(len(search["candidates"]) == om.CANDIDATE_WORDS and search["overflow"] for search in model.searches)
+
+
+def test_block_check_fails_when_the_clear_wins():
+    flags, _ = noise_block(BLOCK_WRITES, BLOCK_PROBES, ClearWins)
+    assert flags != [0, BOTH, om.TABLE_OVERFLOW, BOTH, BOTH, 0]
+
+
+def test_block_registers_identify_the_release():
+    _, model = noise_block(probes=[100])
+    values = model.probe_values[100]
+    assert values[0x00] == 0x0A5A0004 and values[0x30] == 1
+    assert values[0x02] == 0x00000043
