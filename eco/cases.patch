# =============================================================================
# cases.patch : status case in the case generator
# =============================================================================

--- a/model/reference/gen_cases.py
+++ b/model/reference/gen_cases.py
@@ -2,6 +2,7 @@
 # gen_cases.py : testbench stimulus and expected egress streams
 # =============================================================================
 
+import argparse
 import os
 import random
 import sys
@@ -9,8 +10,9 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from coloane_red_model import (  # noqa: E402
-    ADDRESS_RELEASE, ELEMENTS, FORMAT_BF16, FORMAT_FP16, FORMAT_FP32, FORMAT_RESERVED, KIND_RESULT,
-    Model, SOURCES, TYPE_CONTRIBUTION, TYPE_READ, TYPE_RESERVED, TYPE_WRITE,
+    ADDRESS_FLUSH, ADDRESS_OPEN_GROUPS, ADDRESS_RELEASE, ADDRESS_RELEASE_STATUS, ELEMENTS, FORMAT_BF16,
+    FORMAT_FP16, FORMAT_FP32, FORMAT_RESERVED, KIND_RESULT, Model, SOURCES, STATUS_HIT, STATUS_MISSED,
+    TYPE_CONTRIBUTION, TYPE_READ, TYPE_RESERVED, TYPE_WRITE,
     beats_per_flit, element_bits, group_index, narrow, pack_elements)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
@@ -177,11 +179,11 @@
 # =============================================================================
 
 class Case:
-    def __init__(self, name, seed, noisy=True, release=False):
+    def __init__(self, name, seed, noisy=True, release=False, status=False):
         self.name = name
         self.rng = random.Random(seed)
         self.noisy = noisy
-        self.model = Model(release=release)
+        self.model = Model(release=release, status=status)
         self.stimulus = []
         self.expected = []
         self.flit_id = 0
@@ -1312,7 +1314,288 @@
     case.finish()
 
 
+# =============================================================================
+# The RELEASE_STATUS register
+# =============================================================================
+
+# The other cases run the model without RELEASE_STATUS, which reads 0 before
+# release 1.4, so their rows stay as they were. The status case is also kept
+# with the ECO, written from the project's root by
+#   python3 build/release_1_4/src/model/reference/gen_cases.py --status eco/cases
+
+STATUS_NEIGHBOURS = tuple(ADDRESS_RELEASE_STATUS ^ (1 << bit) for bit in range(32))
+
+
+def read_status(case, gap=0):
+    case.read(ADDRESS_RELEASE_STATUS, gap=gap)
+    case.read(ADDRESS_OPEN_GROUPS)
+
+
+def unopened_group(case):
+    return make_group(case.rng, case.rng.randrange(8), free_slot(case))
+
+
+def opened_group(case, fmt=FORMAT_BF16):
+    """A new group on a free slot, left open by its first contribution."""
+    top = case.rng.choice([top for top in range(8) if case.model.expect_count[top] > 1])
+    group = make_group(case.rng, top, free_slot(case))
+    case.contribute(group, case.rng.getrandbits(5), fmt, 32)
+    return group
+
+
+def set_status(case, hit, missed):
+    """Reach the given HIT and MISSED with releases and a clear."""
+    if missed or not hit:
+        case.release(unopened_group(case))
+    if not missed:
+        case.write(ADDRESS_RELEASE_STATUS, STATUS_MISSED)
+    if hit:
+        case.release(opened_group(case))
+    assert case.model.release_status() == (STATUS_HIT if hit else 0) | (STATUS_MISSED if missed else 0)
+
+
+def case_status(directory=CASES):
+    case = Case("status", 118, release=True, status=True)
+    rng = case.rng
+    formats = (FORMAT_FP32, FORMAT_FP16, FORMAT_BF16)
+
+    # reset value, first packet after the reset
+    read_status(case)
+    for address, value in enumerate([2, 3, 2, 3, 4, 1, 3, 2]):
+        case.write(address, value)
+
+    # hit, read in the first slot behind it
+    for fmt, staged in ((FORMAT_FP32, False), (FORMAT_FP16, True), (FORMAT_BF16, False), (FORMAT_FP32, True)):
+        set_status(case, 0, 0)
+        group = make_group(rng, 1, free_slot(case))
+        sources = rng.sample(range(SOURCES), 3)
+        case.contribute(group, sources[0], fmt, 32, style="mixed")
+        case.contribute(group, sources[1], fmt, 32, style="mixed")
+        if staged:
+            hold_issue(case)
+        read_status(case)
+        case.release(group)
+        read_status(case)
+        case.release(group)
+        case.read(ADDRESS_OPEN_GROUPS)
+        case.read(ADDRESS_RELEASE_STATUS)
+        if staged:
+            case.stall(120)
+            case.ready(READY_HIGH)
+        case.contribute(group, sources[2], fmt, 32)
+        read_status(case)
+
+    # misses: slot empty, slot held by another group, group completed
+    for fmt in formats:
+        set_status(case, 1, 0)
+        holder = make_group(rng, 3, free_slot(case))
+        sources = rng.sample(range(SOURCES), 3)
+        case.release(make_group(rng, 3, free_slot(case, {group_index(holder)})))
+        read_status(case)
+        case.contribute(holder, sources[0], fmt, 32)
+        for other in same_slot_ids(rng, holder):
+            set_status(case, 1, 0)
+            case.release(other)
+            case.read(ADDRESS_RELEASE_STATUS)
+        case.read(ADDRESS_OPEN_GROUPS)
+        case.contribute(holder, sources[1], fmt, 32)
+        case.contribute(holder, sources[2], fmt, 32)
+        set_status(case, 1, 0)
+        case.release(holder)
+        read_status(case)
+        case.release(opened_group(case, fmt))
+        read_status(case)
+
+    # writes with bit 1 clear change nothing, bit 1 set clears MISSED alone
+    set_status(case, 1, 1)
+    for value in (0, STATUS_HIT, 0xFFFFFFFD, rng.getrandbits(32) & ~STATUS_MISSED):
+        case.write(ADDRESS_RELEASE_STATUS, value)
+        case.read(ADDRESS_RELEASE_STATUS)
+    case.write(ADDRESS_RELEASE_STATUS, STATUS_MISSED)
+    case.read(ADDRESS_RELEASE_STATUS)
+    case.write(ADDRESS_RELEASE_STATUS, 0xFFFFFFFF)
+    case.read(ADDRESS_RELEASE_STATUS)
+    for value in (STATUS_MISSED | STATUS_HIT, 0xFFFFFFFF, rng.getrandbits(32) | STATUS_MISSED):
+        case.release(unopened_group(case))
+        case.read(ADDRESS_RELEASE_STATUS)
+        case.write(ADDRESS_RELEASE_STATUS, value)
+        case.read(ADDRESS_RELEASE_STATUS)
+
+    # miss and clear in adjacent slots, either order
+    for gap, staged in ((0, False), (3, False), (0, True), (7, False)):
+        set_status(case, 1, 0)
+        if staged:
+            hold_issue(case)
+        case.release(unopened_group(case))
+        case.write(ADDRESS_RELEASE_STATUS, rng.getrandbits(32) | STATUS_MISSED, gap=gap)
+        read_status(case)
+        case.release(unopened_group(case))
+        case.read(ADDRESS_RELEASE_STATUS)
+        case.write(ADDRESS_RELEASE_STATUS, STATUS_MISSED)
+        case.release(unopened_group(case), gap=gap)
+        read_status(case)
+        group = opened_group(case)
+        case.release(group)
+        case.write(ADDRESS_RELEASE_STATUS, STATUS_MISSED, gap=gap)
+        read_status(case)
+        group = opened_group(case)
+        case.release(unopened_group(case))
+        case.write(ADDRESS_RELEASE_STATUS, STATUS_MISSED)
+        case.release(group, gap=gap)
+        read_status(case)
+        if staged:
+            case.stall(120)
+            case.ready(READY_HIGH)
+
+    # other decisions leave HIT as it is
+    set_status(case, 0, 1)
+    case.contribute(make_group(rng, 5, free_slot(case)), 1, FORMAT_FP16, 32)
+    case.read(ADDRESS_RELEASE_STATUS)
+    group = make_group(rng, 0, free_slot(case))
+    case.contribute(group, 2, FORMAT_FP32, 32)
+    case.contribute(group, 3, FORMAT_FP32, 32)
+    case.read(ADDRESS_RELEASE_STATUS)
+    set_status(case, 1, 0)
+    group = make_group(rng, 3, free_slot(case))
+    case.contribute(group, 4, FORMAT_BF16, 32)
+    case.read(ADDRESS_RELEASE_STATUS)
+    case.contribute(group, 5, FORMAT_BF16, 32)
+    case.contribute(same_slot_group(rng, group), 6, FORMAT_BF16, 32)
+    case.contribute(group, 5, FORMAT_BF16, 32)
+    case.contribute(group, 7, FORMAT_FP16, 32)
+    case.flit(TYPE_RESERVED, group, 8, FORMAT_FP32, 32)
+    case.write(3, 4)
+    case.read(ADDRESS_RELEASE_STATUS)
+    case.contribute(group, 9, FORMAT_BF16, 32)
+    read_status(case)
+
+    # FLUSH leaves the register as it is, releases behind it miss
+    for fmt in (FORMAT_FP16, FORMAT_FP32):
+        groups = []
+        for n in range(3):
+            groups.append(make_group(rng, 1, free_slot(case, {group_index(g) for g in groups})))
+            case.contribute(groups[-1], n, fmt, 32)
+        set_status(case, 1, 1)
+        case.write(ADDRESS_FLUSH, rng.getrandbits(32) | STATUS_MISSED)
+        read_status(case)
+        case.write(ADDRESS_RELEASE_STATUS, STATUS_MISSED)
+        case.read(ADDRESS_RELEASE_STATUS)
+        case.write(ADDRESS_FLUSH, STATUS_MISSED)
+        case.release(groups[0])
+        case.release(groups[1])
+        read_status(case)
+        case.write(ADDRESS_RELEASE_STATUS, STATUS_MISSED)
+        case.contribute(groups[2], 3, fmt, 32)
+        case.write(ADDRESS_FLUSH, 0)
+        case.release(groups[2])
+        read_status(case)
+        case.contribute(groups[2], 4, fmt, 32)
+        case.release(groups[2])
+        case.write(ADDRESS_FLUSH, 0)
+        read_status(case)
+        set_status(case, 1, 0)
+        case.write(ADDRESS_FLUSH, 0)
+        read_status(case)
+
+    # RELEASE_STATUS as the released ID, packets to 0x11 and 0x12 that are not releases
+    case.write(ADDRESS_FLUSH, 0)
+    set_status(case, 0, 1)
+    case.release(ADDRESS_RELEASE_STATUS)
+    read_status(case)
+    case.contribute(ADDRESS_RELEASE_STATUS, 3, FORMAT_FP32, 32)
+    case.release(ADDRESS_RELEASE_STATUS)
+    read_status(case)
+    case.flit(TYPE_READ, ADDRESS_RELEASE, 4, 0, 1, data=[rng.getrandbits(224) << 32 | STATUS_MISSED])
+    case.flit(TYPE_RESERVED, ADDRESS_RELEASE_STATUS, 5, FORMAT_FP32, 32)
+    case.flit(TYPE_RESERVED, ADDRESS_RELEASE, 6, FORMAT_FP16, 32)
+    case.contribute(ADDRESS_RELEASE_STATUS, 7, FORMAT_FP16, 32)
+    case.contribute(ADDRESS_RELEASE_STATUS, 8, FORMAT_FP16, 32)
+    case.read(ADDRESS_RELEASE_STATUS)
+    case.contribute(ADDRESS_RELEASE_STATUS, 9, FORMAT_FP16, 32)
+    case.read(ADDRESS_RELEASE_STATUS)
+
+    # neighbouring addresses
+    set_status(case, 1, 1)
+    for address in STATUS_NEIGHBOURS:
+        case.read(address)
+    for address in STATUS_NEIGHBOURS:
+        case.write(address, STATUS_MISSED | STATUS_HIT)
+    read_status(case)
+    for address in STATUS_NEIGHBOURS:
+        case.read(address)
+
+    # reset, then a read of the register in the first slot
+    case.drain()
+    case.reset(low=8)
+    case.resume()
+    read_status(case)
+    case.write(0, 2)
+    case.write(1, 3)
+    set_status(case, 1, 1)
+    case.read(ADDRESS_RELEASE_STATUS)
+    case.drain(idle=5)
+    case.reset(low=9, delay=2)
+    case.resume()
+    case.read(ADDRESS_RELEASE_STATUS)
+    case.write(1, 3)
+    set_status(case, 0, 1)
+    case.release(opened_group(case))
+    case.reset(low=8, delay=1)
+    for _ in range(4):
+        case.release(unopened_group(case))
+        case.read(ADDRESS_RELEASE_STATUS)
+    case.resume()
+    read_status(case)
+
+    # releases in mid-traffic beside flits of other groups
+    for address, value in enumerate([3, 2, 4, 2, 3, 1, 5, 2]):
+        case.write(address, value)
+    groups = Groups(case, 12, (0, 1, 2, 3, 4, 6, 7), formats, counts=(32, 32, 17, 8), style="mixed")
+    for i in range(400):
+        if i % 50 == 0:
+            case.turnaround(rng.randint(1, 3))
+            case.ready(rng.choice([READY_HIGH, READY_HIGH, READY_RANDOM, READY_PERIODIC]),
+                       rng.choice([96, 160, 224, 0x0201, 0x0301]))
+        roll = rng.random()
+        if roll < 0.10:
+            entry = rng.choice(groups.open)
+            case.release(entry["group"], gap=rng.choice([0, 0, 0, 1, 3]))
+            groups.open.remove(entry)
+            groups.fill()
+            if rng.random() < 0.3:
+                read_status(case)
+            elif rng.random() < 0.5:
+                case.read(ADDRESS_RELEASE_STATUS)
+        elif roll < 0.13:
+            case.release(same_slot_group(rng, rng.choice(groups.open)["group"]))
+        elif roll < 0.15:
+            case.release(unopened_group(case))
+        elif roll < 0.21:
+            value = rng.getrandbits(32)
+            case.write(ADDRESS_RELEASE_STATUS, value | STATUS_MISSED if rng.random() < 0.7 else value)
+        elif roll < 0.30:
+            case.read(rng.choice([ADDRESS_RELEASE_STATUS, ADDRESS_RELEASE_STATUS, ADDRESS_OPEN_GROUPS]))
+        elif roll < 0.33:
+            odd_packet(case, rng, groups)
+        elif roll < 0.34:
+            case.write(ADDRESS_FLUSH, rng.getrandbits(32))
+        else:
+            groups.step(gaps=lambda fmt: gaps_for(case, fmt, first=rng.choice([0, 0, 1, 3]), inside=0.1))
+    case.ready(READY_HIGH)
+    case.read_all()
+    read_status(case)
+    case.finish(directory)
+
+
 def main():
+    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
+    parser.add_argument("--status", metavar="FOLDER", help="write only the status case, into FOLDER")
+    arguments = parser.parse_args()
+    if arguments.status:
+        os.makedirs(arguments.status, exist_ok=True)
+        case_status(arguments.status)
+        return
+
     os.makedirs(CASES, exist_ok=True)
     for name in os.listdir(CASES):
         if name.endswith(".hex"):
@@ -1330,6 +1613,7 @@
     case_random(1)
     case_random(2)
     case_config_release(config)
+    case_status()
 
 
 if __name__ == "__main__":
