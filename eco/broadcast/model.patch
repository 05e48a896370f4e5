Release 1.4: the reference model takes broadcast frames on the control ring

The model gets the control ring at frame level. RingNode wraps one model as a
node: it decrements the count, takes a frame at count 0 or in the broadcast
range 0x80 to 0xBF (takes_frame), replaces bytes 4 to 9 of a taken COLLECT,
and at the frame's end acts on it or sets FRAME_ERROR. Core writes and reads
go through the four-entry queue (OVERFLOW when it is full), and a COMMIT
keeps STAGE writes off while it is pending. Ring.of(n) chains n nodes, and
every frame sent counts as one step of every node's queue.

New tests in test_ring_broadcast.py: a unicast to each of six nodes is taken
by that node alone, a broadcast at 0xBF by all six and by 64 nodes of 65,
counts 0x00, 0x7F, 0x80, 0xBF, 0xC0 and 0xFF at one node, and a unicast
leaves its node at 0xFF and is taken nowhere downstream. Each of these runs
on release 1.3's rule (count 0 only) and on a rule on bit 7 alone as well,
and must fail on each rule's known misses. Broadcast WRITE, READ, COLLECT
(the host receives the last node's reply), STAGE, COMMIT and sensor reads,
short frames and an unknown command (FRAME_ERROR in every node), and an
overflow that stays in its own node. Host pacing on six nodes, one of which
keeps its commits pending longer: the pacing rule leaves every node whole,
and pacing from the broadcast COLLECT's reply loses table writes and STAGE
writes in the slow node without showing it. make -C model test runs both
test files. The case generator is unchanged, and its cases come out byte for
byte as in release 1.1.

--- a/model/Makefile
+++ b/model/Makefile
@@ -84,4 +84,4 @@
 	$(PYTHON) ../tests/cases/make_cases.py
 
 test:
-	$(PYTHON) -m pytest -p no:cacheprovider -v test_model.py
+	$(PYTHON) -m pytest -p no:cacheprovider -v test_model.py test_ring_broadcast.py
--- a/model/README.rst
+++ b/model/README.rst
@@ -46,7 +46,7 @@
 
     make -C model test
 
-All 53 tests pass. They cover the Hsiao column order, every single and
+All 77 tests pass. They cover the Hsiao column order, every single and
 double error, compression ties, rounding and saturation of the magnitude,
 each header check and its order, early ``in_sop``, orphan beats, lanes past
 the length, bank addressing, reference counts, commit refusal, core reset,
@@ -54,7 +54,51 @@
 uncorrectable word is an erasure, and the tests add every double and
 three-bit error against the syndrome table, check-bit faults, lane masking of
 erased words, new data over a faulty word and the padding word of an early
-close.
+close. The ring broadcast of release 1.4 adds the 24 tests of
+``test_ring_broadcast.py``, listed below.
+
+Control ring
+~~~~~~~~~~~~
+
+``RingNode`` wraps one model as a node of the ring at frame level, and
+``Ring.of(n)`` chains *n* nodes. A frame passes a node whole: the node
+decrements the count, takes the frame when ``takes_frame`` says so (count 0,
+or 0x80 to 0xBF), replaces bytes 4 to 9 of a taken ``COLLECT`` with its
+``STATUS0``, ``STATUS1`` and read register, and acts on the frame at its end.
+Core writes and reads enter the four-entry queue, ``STAGE`` and ``STATUS``
+writes act at once, and a sensor read waits outside the queue. Each frame
+that ``Ring.send`` carries counts as one step, in which every node carries
+out at most one queued command. A ``COMMIT`` at the head of the queue waits
+``commit_wait`` steps, which stands for words in flight that still use its
+codebook. Only the order of events is modelled, not cycles.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Tests
+     - What they check
+   * - Take rule
+     - A unicast to each of six nodes is taken by that node alone, a
+       broadcast at 0xBF by all six (and by 64 nodes of 65), counts 0x00,
+       0x7F, 0x80, 0xBF, 0xC0 and 0xFF at one node (``COLLECT``, write,
+       ``FRAME_ERROR``), and a unicast leaves its node at 0xFF and reaches
+       node 63 at 0xC1 untaken. Each check also runs on release 1.3's rule
+       (count 0 only) and on a rule on bit 7 alone, and must fail on the
+       rule's known misses.
+   * - Commands
+     - A broadcast ``WRITE`` and ``READ`` act in every node, a broadcast
+       ``COLLECT`` brings back the last node's reply, short frames and an
+       unknown command set ``FRAME_ERROR`` everywhere, ``STAGE`` and
+       ``COMMIT`` and a sensor read work by broadcast, and an overflow stays
+       in the node whose queue was full.
+   * - Pacing
+     - Six nodes, of which node 3 keeps each commit pending for 24 steps,
+       load two codebooks and six table entries by broadcast. A host that
+       keeps to the pacing rule (unicast ``COLLECT`` of every node) leaves
+       every node whole. A host that paces from the broadcast ``COLLECT``
+       loses table writes to ``OVERFLOW`` and ``STAGE`` writes to
+       ``FRAME_ERROR`` in node 3, which commits stale points, and its own
+       check of the last reply shows nothing.
 
 Testbench cases
 ---------------
--- a/model/galax_harq_model.py
+++ b/model/galax_harq_model.py
@@ -452,3 +452,249 @@
             if codeblock.next_word >= codeblock.header.words:
                 self.open_codeblock = None
         return egress
+
+
+# Control ring at frame level (release 1.4)
+
+COMMAND_WRITE = 0x01
+COMMAND_READ = 0x02
+COMMAND_COLLECT = 0x03
+COLLECT_BYTES = 10
+QUEUE_ENTRIES = 4
+STATUS_READ_PENDING = 4
+STATUS_COMMIT_PENDING = 7
+BROADCAST_COUNT = 0xBF
+
+
+def takes_frame(count):
+    """Take rule of release 1.4: a count of 0, or one in the broadcast range 0x80 to 0xBF."""
+    return count == 0 or count >> 6 == 0b10
+
+
+def write_width(address, num_codebooks=NUM_CODEBOOKS):
+    """Data bytes of a writable register, or None for an address that cannot be written."""
+    if address in (ADDR_STATUS, ADDR_COMMIT):
+        return 1
+    if address == ADDR_ERROR:
+        return 2
+    if ADDR_TABLE <= address < ADDR_TABLE + IDS:
+        return 3
+    if ADDR_STAGE <= address < ADDR_STAGE + CODEBOOK_POINTS:
+        return 2
+    if ADDR_THRESHOLD + 1 <= address < ADDR_THRESHOLD + num_codebooks:
+        return 1
+    return None
+
+
+def readable(address, num_codebooks=NUM_CODEBOOKS):
+    return (address == ADDR_ERROR
+            or ADDR_TABLE <= address < ADDR_LENGTH + IDS
+            or ADDR_CODEBOOK <= address < ADDR_CODEBOOK + CODEBOOK_POINTS * num_codebooks
+            or ADDR_THRESHOLD + 1 <= address < ADDR_THRESHOLD + num_codebooks
+            or ADDR_REFCOUNT <= address < ADDR_REFCOUNT + num_codebooks
+            or ADDR_SENSOR <= address < ADDR_SENSOR + 4)
+
+
+def write_frame(count, address, data, width):
+    return [count, COMMAND_WRITE, address >> 8, address & 0xFF] + list(data.to_bytes(width, "big"))
+
+
+def read_frame(count, address):
+    return [count, COMMAND_READ, address >> 8, address & 0xFF]
+
+
+def collect_frame(count, filler=0x00):
+    return [count, COMMAND_COLLECT, 0x00, 0x00] + [filler] * 6
+
+
+@dataclass
+class CollectReply:
+    status0: int
+    status1: int
+    value: int
+
+    @classmethod
+    def parse(cls, frame):
+        return cls(status0=frame[4], status1=frame[5], value=int.from_bytes(bytes(frame[6:10]), "big"))
+
+    @property
+    def depth(self):
+        return self.status0 & 0x7
+
+    @property
+    def commit_pending(self):
+        return bool(self.status0 >> STATUS_COMMIT_PENDING & 1)
+
+    @property
+    def sticky(self):
+        return self.status0 & 0x68
+
+
+@dataclass
+class QueuedCommand:
+    address: int
+    data: int = 0
+    read: bool = False
+    wait: int = 0
+
+
+@dataclass
+class RingNode:
+    """One slice seen from the ring. A frame passes whole, and step() stands for the time of one frame, in
+    which the core carries out at most one queued command. commit_wait is the number of steps for which a
+    COMMIT at the head of the queue waits, as it does while words in flight still use its codebook."""
+    core: GalaxHarqModel = field(default_factory=GalaxHarqModel)
+    take: object = takes_frame
+    commit_wait: int = 0
+    sensor_results: list = field(default_factory=lambda: [0] * 4)
+    queue: list = field(default_factory=list)
+    read_register: int = 0
+    read_valid: bool = False
+    read_sequence: int = 0
+    sensor_select: int = None
+    frames_taken: int = 0
+
+    # STATUS0 and STATUS1
+
+    @property
+    def status0(self):
+        read_pending = any(command.read for command in self.queue)
+        commit_pending = any(not command.read and command.address == ADDR_COMMIT for command in self.queue)
+        return (len(self.queue)
+                | (self.core.status & 0x68)
+                | (int(read_pending) << STATUS_READ_PENDING)
+                | (int(commit_pending) << STATUS_COMMIT_PENDING))
+
+    @property
+    def status1(self):
+        return int(self.read_valid) | (self.read_sequence << 1) | (int(self.sensor_select is not None) << 4)
+
+    def _overflow(self):
+        self.core.status |= 1 << STATUS_OVERFLOW
+
+    # Frames
+
+    def pass_frame(self, frame):
+        """Return the frame as it leaves the node, and whether the node took it."""
+        out = list(frame)
+        out[0] = (frame[0] - 1) & 0xFF
+        if not self.take(frame[0]):
+            return out, False
+        self.frames_taken += 1
+
+        # Replace bytes 4 to 9 of a COLLECT on their way through, with the state before this frame ends
+        if len(frame) > 1 and frame[1] == COMMAND_COLLECT:
+            reply = [self.status0, self.status1] + list(self.read_register.to_bytes(4, "big"))
+            for index in range(4, min(len(frame), COLLECT_BYTES)):
+                out[index] = reply[index - 4]
+        self._end_frame(frame)
+        return out, True
+
+    def _end_frame(self, frame):
+        command = frame[1] if len(frame) > 1 else None
+        if command == COMMAND_COLLECT:
+            if len(frame) < COLLECT_BYTES:
+                self.core._frame_error()
+            return
+        if command not in (COMMAND_WRITE, COMMAND_READ) or len(frame) < 4:
+            self.core._frame_error()
+            return
+
+        address = (frame[2] << 8) | frame[3]
+        if command == COMMAND_READ:
+            self._post_read(address)
+            return
+        width = write_width(address, self.core.num_codebooks)
+        if width is None or len(frame) < 4 + width:
+            self.core._frame_error()
+            return
+        self._write(address, int.from_bytes(bytes(frame[4:4 + width]), "big"))
+
+    def _write(self, address, data):
+        if address == ADDR_STATUS:
+            self.core.ring_write(address, data)
+        elif ADDR_STAGE <= address < ADDR_STAGE + CODEBOOK_POINTS:
+            if self.status0 >> STATUS_COMMIT_PENDING & 1:
+                self.core._frame_error()
+            else:
+                self.core.ring_write(address, data)
+        else:
+            wait = self.commit_wait if address == ADDR_COMMIT else 0
+            self._enqueue(QueuedCommand(address=address, data=data, wait=wait))
+
+    def _post_read(self, address):
+        if not readable(address, self.core.num_codebooks):
+            self.core._frame_error()
+        elif ADDR_SENSOR <= address < ADDR_SENSOR + 4:
+            if self.sensor_select is not None:
+                self._overflow()
+            else:
+                self.sensor_select = address - ADDR_SENSOR
+                self.read_valid = False
+        elif self._enqueue(QueuedCommand(address=address, read=True)):
+            self.read_valid = False
+
+    def _enqueue(self, command):
+        if len(self.queue) >= QUEUE_ENTRIES:
+            self._overflow()
+            return False
+        self.queue.append(command)
+        return True
+
+    def _land(self, value):
+        self.read_register = value
+        self.read_valid = True
+        self.read_sequence = (self.read_sequence + 1) & 0x7
+
+    # Time
+
+    def step(self):
+        if self.queue:
+            head = self.queue[0]
+            if head.wait > 0:
+                head.wait -= 1
+            else:
+                self.queue.pop(0)
+                if head.read:
+                    self._land(self.core.ring_read(head.address))
+                else:
+                    self.core.ring_write(head.address, head.data)
+        if self.sensor_select is not None:
+            self._land(self.sensor_results[self.sensor_select] & 0xFFF)
+            self.sensor_select = None
+
+    def reset_ring(self):
+        self.core.reset_ring()
+        self.queue = []
+        self.read_register = 0
+        self.read_valid = False
+        self.read_sequence = 0
+        self.sensor_select = None
+
+
+@dataclass
+class Ring:
+    """Nodes in ring order. The host sends a frame to node 0 and receives it from the last node."""
+    nodes: list
+
+    @classmethod
+    def of(cls, count, take=takes_frame):
+        return cls(nodes=[RingNode(take=take) for _ in range(count)])
+
+    def send(self, frame):
+        """Return the frame that comes back to the host, the counts that the nodes received and the
+        nodes that took the frame. Every node then takes one step."""
+        counts = []
+        taken = []
+        for index, node in enumerate(self.nodes):
+            counts.append(frame[0])
+            frame, took = node.pass_frame(frame)
+            if took:
+                taken.append(index)
+        self.wait(1)
+        return frame, counts, taken
+
+    def wait(self, steps):
+        for _ in range(steps):
+            for node in self.nodes:
+                node.step()
--- /dev/null
+++ b/model/test_ring_broadcast.py
@@ -0,0 +1,288 @@
+# Ring broadcast tests
+
+import pytest
+
+import galax_harq_model as harq
+
+NODES = 6
+FILLER = 0xEE
+BROADCAST = harq.BROADCAST_COUNT
+THRESHOLD_1 = harq.ADDR_THRESHOLD + 1
+COUNTS = {0x00: True, 0x7F: False, 0x80: True, 0xBF: True, 0xC0: False, 0xFF: False}
+
+
+def take_at_zero(count):
+    return count == 0
+
+
+def take_on_bit_seven(count):
+    return count == 0 or bool(count & 0x80)
+
+
+RULES = {"release 1.4": harq.takes_frame, "count 0 only": take_at_zero, "bit 7 alone": take_on_bit_seven}
+
+
+def thresholds(ring):
+    return [node.core.thresholds[1] for node in ring.nodes]
+
+
+def threshold_write(count, value):
+    return harq.write_frame(count, THRESHOLD_1, value, 1)
+
+
+def table_write(count, codeblock_id, base):
+    return harq.write_frame(count, harq.ADDR_TABLE + codeblock_id, (1 << 23) | base, 3)
+
+
+# Take rule checks, each run on the right rule and on two wrong ones
+
+def check_unicast_targets(take):
+    print("unicast THRESHOLD[1] write to each of six nodes")
+    for target in range(NODES):
+        ring = harq.Ring.of(NODES, take)
+        frame, counts, taken = ring.send(threshold_write(target, 9))
+        assert taken == [target], (target, taken)
+        assert thresholds(ring) == [9 if index == target else 0 for index in range(NODES)]
+        assert counts == [(target - index) & 0xFF for index in range(NODES)]
+        assert frame[0] == (target - NODES) & 0xFF
+
+
+def check_broadcast_reaches_every_node(take):
+    print("broadcast THRESHOLD[1] write at 0xBF to six nodes")
+    ring = harq.Ring.of(NODES, take)
+    frame, counts, taken = ring.send(threshold_write(BROADCAST, 21))
+    assert taken == list(range(NODES))
+    assert thresholds(ring) == [21] * NODES
+    assert counts == [0xBF, 0xBE, 0xBD, 0xBC, 0xBB, 0xBA]
+    assert frame[0] == 0xB9
+
+    # The range holds 64 nodes, and a 65th would not take the frame
+    ring = harq.Ring.of(65, take)
+    _, _, taken = ring.send(threshold_write(BROADCAST, 21))
+    assert taken == list(range(64))
+
+
+def check_counts_at_one_node(take):
+    print("counts 0x00, 0x7F, 0x80, 0xBF, 0xC0 and 0xFF at one node")
+    for count, expected in COUNTS.items():
+        ring = harq.Ring.of(1, take)
+        node = ring.nodes[0]
+        node.read_register = 0x12345678
+        frame, _, taken = ring.send(harq.collect_frame(count, FILLER))
+        assert bool(taken) == expected, hex(count)
+        assert frame[0] == (count - 1) & 0xFF, hex(count)
+        if expected:
+            assert frame[4:] == [0x00, 0x00, 0x12, 0x34, 0x56, 0x78], hex(count)
+        else:
+            assert frame[4:] == [FILLER] * 6, hex(count)
+
+        _, _, taken = ring.send(threshold_write(count, 33))
+        assert node.core.thresholds[1] == (33 if expected else 0), hex(count)
+
+        # A short frame or an unknown command sets FRAME_ERROR only where it is taken
+        ring.send([count, harq.COMMAND_WRITE, 0x03])
+        ring.send([count, 0x07, 0x03, 0x81, 0x11])
+        assert bool(node.core.status >> harq.STATUS_FRAME_ERROR & 1) == expected, hex(count)
+
+
+def check_unicast_after_its_take(take):
+    print("unicast counts after the take at count 0, on rings of 6 and 64 nodes")
+    ring = harq.Ring.of(NODES, take)
+    frame, counts, taken = ring.send(threshold_write(0, 5))
+    assert taken == [0]
+    assert counts == [0x00, 0xFF, 0xFE, 0xFD, 0xFC, 0xFB]
+    assert thresholds(ring) == [5, 0, 0, 0, 0, 0]
+
+    ring = harq.Ring.of(64, take)
+    frame, counts, taken = ring.send(threshold_write(0, 5))
+    assert taken == [0]
+    assert counts[1] == 0xFF and counts[63] == 0xC1
+    assert frame[0] == 0xC0
+
+
+CHECKS = {
+    "unicast": check_unicast_targets,
+    "broadcast": check_broadcast_reaches_every_node,
+    "counts": check_counts_at_one_node,
+    "after take": check_unicast_after_its_take,
+}
+
+# Checks that each wrong rule must fail
+MISSES = {
+    "release 1.4": set(),
+    "count 0 only": {"broadcast", "counts"},
+    "bit 7 alone": {"unicast", "counts", "after take"},
+}
+
+
+@pytest.mark.parametrize("rule", RULES)
+@pytest.mark.parametrize("check", CHECKS)
+def test_take_rule(check, rule):
+    if check in MISSES[rule]:
+        print(f"expecting the {check} check to fail on the rule '{rule}'")
+        with pytest.raises(AssertionError):
+            CHECKS[check](RULES[rule])
+    else:
+        CHECKS[check](RULES[rule])
+
+
+# Commands by broadcast
+
+def test_broadcast_write_and_read_act_in_every_node():
+    ring = harq.Ring.of(NODES)
+    ring.send(table_write(BROADCAST, 12, 300))
+    assert all(node.core.table[12].allocated and node.core.table[12].base == 300 for node in ring.nodes)
+
+    ring.send(harq.read_frame(BROADCAST, harq.ADDR_TABLE + 12))
+    word = (1 << 28) | 300
+    assert [(node.read_register, node.read_valid, node.read_sequence) for node in ring.nodes] == [(word, True, 1)] * NODES
+
+
+def test_broadcast_collect_returns_the_last_reply():
+    print("each node replaces bytes 4 to 9, so the host sees the last node's status alone")
+    ring = harq.Ring.of(NODES)
+    for index, node in enumerate(ring.nodes):
+        node.read_register = 0x100 + index
+    ring.nodes[2].core.status |= 1 << harq.STATUS_OVERFLOW
+    frame, _, taken = ring.send(harq.collect_frame(BROADCAST, FILLER))
+    reply = harq.CollectReply.parse(frame)
+    assert taken == list(range(NODES))
+    assert reply.value == 0x105
+    assert reply.sticky == 0
+
+    frame, _, _ = ring.send(harq.collect_frame(2, FILLER))
+    assert harq.CollectReply.parse(frame).sticky == 1 << harq.STATUS_OVERFLOW
+
+
+@pytest.mark.parametrize("frame", [
+    [BROADCAST],
+    [BROADCAST, harq.COMMAND_WRITE, 0x03, 0x81],
+    [BROADCAST, harq.COMMAND_READ, 0x00],
+    [BROADCAST, harq.COMMAND_COLLECT, 0x00, 0x00, 0x00, 0x00],
+    [0x85, 0x07, 0x03, 0x81, 0x11],
+    harq.write_frame(0xA0, harq.ADDR_LENGTH + 3, 0x40, 2),
+])
+def test_bad_broadcast_sets_frame_error_everywhere(frame):
+    ring = harq.Ring.of(NODES)
+    ring.send(frame)
+    assert all(node.core.status == 1 << harq.STATUS_FRAME_ERROR for node in ring.nodes)
+
+
+def test_commit_and_sensor_read_by_broadcast():
+    ring = harq.Ring.of(NODES)
+    points = [harq.make_point(entry - 8, 7 - entry) for entry in range(harq.CODEBOOK_POINTS)]
+    for entry, point in enumerate(points):
+        ring.send(harq.write_frame(0x90 + entry, harq.ADDR_STAGE + entry, point, 2))
+    ring.send(harq.write_frame(BROADCAST, harq.ADDR_COMMIT, 4, 1))
+    assert all(node.core.codebooks[4] == points for node in ring.nodes)
+
+    for index, node in enumerate(ring.nodes):
+        node.sensor_results[3] = 0x700 + index
+    ring.send(harq.read_frame(BROADCAST, harq.ADDR_SENSOR + 3))
+    assert [node.read_register for node in ring.nodes] == [0x700 + index for index in range(NODES)]
+
+
+def test_queue_overflow_by_broadcast_is_local():
+    ring = harq.Ring.of(NODES)
+    ring.nodes[4].commit_wait = 50
+    ring.send(harq.write_frame(BROADCAST, harq.ADDR_COMMIT, 1, 1))
+    for codeblock_id in range(4):
+        ring.send(table_write(BROADCAST, codeblock_id, 8 * codeblock_id))
+    assert [node.status0 >> harq.STATUS_OVERFLOW & 1 for node in ring.nodes] == [0, 0, 0, 0, 1, 0]
+    assert ring.nodes[4].status0 & 0x7 == 4
+    assert not ring.nodes[4].core.table[3].allocated and ring.nodes[5].core.table[3].allocated
+
+
+# Host pacing of broadcasts with one node slower than the rest
+
+SLOW = 3
+POINTS_A = [harq.make_point(entry - 8, entry - 8) for entry in range(harq.CODEBOOK_POINTS)]
+POINTS_B = [harq.make_point(8 - entry, 2) for entry in range(harq.CODEBOOK_POINTS)]
+
+
+class Host:
+    """Sends every command by broadcast. By the rule it reads each node's status by unicast COLLECT; the
+    naive host paces from the broadcast COLLECT's reply, which is the last node's status alone."""
+
+    def __init__(self, ring, by_rule):
+        self.ring = ring
+        self.by_rule = by_rule
+        self.budget = 0
+        self.frames = 0
+
+    def send(self, frame):
+        self.frames += 1
+        return self.ring.send(frame)[0]
+
+    def statuses(self):
+        if self.by_rule:
+            replies = [self.send(harq.collect_frame(index)) for index in range(len(self.ring.nodes))]
+        else:
+            replies = [self.send(harq.collect_frame(BROADCAST))]
+        statuses = [harq.CollectReply.parse(reply) for reply in replies]
+        self.budget = harq.QUEUE_ENTRIES - max(status.depth for status in statuses)
+        return statuses
+
+    def core_write(self, address, data, width):
+        for _ in range(200):
+            if self.budget > 0:
+                break
+            self.statuses()
+        assert self.budget > 0, "queue never drained"
+        self.budget -= 1
+        self.send(harq.write_frame(BROADCAST, address, data, width))
+
+    def load_codebook(self, codebook, points):
+        for _ in range(200):
+            if not any(status.commit_pending for status in self.statuses()):
+                break
+        for entry, point in enumerate(points):
+            self.send(harq.write_frame(BROADCAST, harq.ADDR_STAGE + entry, point, 2))
+        self.core_write(harq.ADDR_COMMIT, codebook, 1)
+
+    def sticky_bits(self):
+        return [status.sticky for status in self.statuses()]
+
+
+def run_host(by_rule):
+    ring = harq.Ring.of(NODES)
+    ring.nodes[SLOW].commit_wait = 24
+    host = Host(ring, by_rule)
+    host.load_codebook(1, POINTS_A)
+    for codeblock_id in range(6):
+        host.core_write(harq.ADDR_TABLE + codeblock_id, (1 << 23) | (4 * codeblock_id), 3)
+    host.load_codebook(2, POINTS_B)
+    ring.wait(60)
+    print(f"{'rule' if by_rule else 'naive'} pacing: {host.frames} frames")
+    return ring, host.sticky_bits()
+
+
+def check_every_node_whole(ring):
+    for index, node in enumerate(ring.nodes):
+        assert [node.core.table[codeblock_id].allocated for codeblock_id in range(6)] == [True] * 6, index
+        assert node.core.codebooks[1] == POINTS_A, index
+        assert node.core.codebooks[2] == POINTS_B, index
+        assert node.core.status & 0x68 == 0, index
+
+
+def test_pacing_rule_keeps_a_slow_node_whole():
+    ring, seen = run_host(by_rule=True)
+    check_every_node_whole(ring)
+    assert seen == [0] * NODES
+
+
+def test_pacing_from_the_last_reply_loses_commands_unseen():
+    print("naive pacing: the slow node overflows and discards STAGE, and the last reply shows nothing")
+    ring, seen = run_host(by_rule=False)
+    with pytest.raises(AssertionError):
+        check_every_node_whole(ring)
+    slow = ring.nodes[SLOW]
+    assert slow.core.status >> harq.STATUS_OVERFLOW & 1
+    assert slow.core.status >> harq.STATUS_FRAME_ERROR & 1
+    assert [slow.core.table[codeblock_id].allocated for codeblock_id in range(6)].count(False) > 0
+    assert slow.core.codebooks[2] == POINTS_A != POINTS_B
+    for index, node in enumerate(ring.nodes):
+        if index != SLOW:
+            assert node.core.status & 0x68 == 0
+            assert node.core.codebooks[2] == POINTS_B
+    assert seen == [0]
