"""Cases for the row testbench: four abutted instances, the return register and the ring controller."""

import random
from collections import deque

import tonbridge as tb
from stimulus import END_LINE, NORMAL_LINE, pack, word_of

COUNT = 4

INSTANCE_FLAGS = (("control_known", 1), ("dc_gradient", 1), ("dc_total", 1))
INSTANCE_INPUTS = (("rst_core_n", 1), ("south_path0_sample", 16), ("south_path1_sample", 16), ("south_frame", 1))
SPARE = (("west_gradient_sum", 16), ("west_gradient_tap", 4), ("west_gradient_hop", 5), ("west_gradient_valid", 1),
         ("east_total_sum", 16), ("east_total_tap", 4), ("east_total_valid", 1))
HEAD = (("tag", 4), ("early", 1), ("late", 1), ("mark", 1), ("status_check", 1))
RING = (("ring_data", 16), ("ring_valid", 1), ("ring_start", 1))


def layout():
    """(name, width) of a row line from its most significant bit; instance 3 comes first in each group."""
    fields = list(HEAD)
    for group in (INSTANCE_FLAGS,):
        for k in reversed(range(COUNT)):
            fields += [(f"{name}_{k}", width) for name, width in group]
    fields += list(RING) + list(SPARE)
    for group in (INSTANCE_INPUTS, tb.OUTPUTS):
        for k in reversed(range(COUNT)):
            fields += [(f"{name}_{k}", width) for name, width in group]
    return fields


ROW_FIELDS = layout()
ROW_BITS = (sum(width for _, width in ROW_FIELDS) + 3) // 4 * 4
ROW_DEPTH = 131072

# sign-sign updates of one LSB in a row of four leave LU[0] wandering about the cancelling value with a
# standard deviation of about 8 LSB and a correlation time of about 140 of its updates. It is updated
# once per rotation of the adapted taps, so the settling time and the averaging window are counted in
# rotations, and the window is long enough to give the mean within about 2 LSB.
SETTLED_STEPS = 8
SETTLE_ROTATIONS = 900
WINDOW_ROTATIONS = 6000


def cross_taps(taps):
    return [(fir, tap) for fir in (tb.LU, tb.UL) for tap in range(taps)]


class RowCase:
    def __init__(self, name, taps, seed, revision, comment):
        self.name = name
        self.taps = taps
        self.comment = comment
        self.row = tb.Row(COUNT, taps, metal_revision=revision)
        self.rng = random.Random(seed)
        self.lines = []
        self.ring = deque()
        self.resets = [1] * COUNT
        self.leak = None
        self.frames = set()
        self.quiet = None
        self.window = {}
        self.equal = False
        self.spare_valid = 0
        self.summary = ""
        self.misses = []
        self.east_valid = []

    @property
    def edge(self):
        return len(self.lines)

    def sample_words(self, edge, k):
        rng = self.rng
        if self.quiet is not None and abs(edge - self.quiet) <= 16:
            if edge == self.quiet:
                return word_of([70 - 20 * k, -50]), word_of([30, 40 + 10 * k])
            return 0, 0
        if self.leak is None:
            return word_of([rng.randint(-128, 127) for _ in range(2)]), word_of([rng.randint(-128, 127) for _ in range(2)])
        into_lower, into_upper = self.leak
        path0 = []
        path1 = []
        for half in (0, 1):
            source_lower = rng.gauss(0, 18)
            source_upper = rng.gauss(0, 18)
            lower = max(-60, min(60, round(source_lower + into_lower * source_upper)))
            upper = max(-60, min(60, round(source_upper + into_upper * source_lower)))
            p0, p1 = tb.subband_pair(lower, upper, half)
            path0.append(p0)
            path1.append(p1)
        return word_of(path0), word_of(path1)

    def step(self):
        e = self.edge
        rng = self.rng
        south = []
        values = {}
        for k in range(COUNT):
            path0, path1 = self.sample_words(e, k)
            frame = int(e in self.frames)
            south.append((path0, path1, frame))
            values.update({f"rst_core_n_{k}": self.resets[k], f"south_path0_sample_{k}": path0,
                           f"south_path1_sample_{k}": path1, f"south_frame_{k}": frame})
        flags = {}
        if self.ring:
            data, valid, start, flag = self.ring.popleft()
            if flag:
                flags[flag] = 1
        else:
            data, valid, start = rng.getrandbits(16), 0, 0
        spare = {"west_gradient_sum": rng.getrandbits(16), "west_gradient_tap": rng.getrandbits(4),
                 "west_gradient_hop": rng.getrandbits(5), "west_gradient_valid": rng.getrandbits(1) & self.spare_valid,
                 "east_total_sum": rng.getrandbits(16), "east_total_tap": rng.getrandbits(4),
                 "east_total_valid": rng.getrandbits(1) & self.spare_valid}
        values.update(spare)
        values.update(ring_data=data, ring_valid=valid, ring_start=start)
        outputs = self.row.step(self.resets, south, (data, valid, start), spare)
        if self.equal:
            assert self.row.taps_equal(), f"{self.name}: taps differ across the row at edge {e}"
        for k, out in enumerate(outputs):
            values.update({f"{name}_{k}": out[name] for name, _ in tb.OUTPUTS})
            values[f"control_known_{k}"] = out["control_known"]
            for group in out["dc"]:
                values[f"dc_{group}_{k}"] = 1
        values.update(self.window)
        values.update(flags)
        values["tag"] = NORMAL_LINE
        self.lines.append(pack(ROW_FIELDS, values))
        self.east_valid.append(outputs[-1]["north_valid"])
        return outputs

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def until(self, edge):
        while self.edge < edge:
            self.step()

    def send(self, flits, flag=None):
        for index, (data, start) in enumerate(flits):
            self.ring.append((data, 1, start, flag if index == 3 else None))

    def write(self, address, data, count=0, broadcast=0):
        self.send(tb.packet(tb.WRITE, address, data, count, broadcast, self.rng.getrandbits(16)))

    def read(self, address, count=0, flag=None):
        self.send(tb.packet(tb.READ, address, 0, count, 0, self.rng.getrandbits(16)), flag)

    def drain(self, extra=0):
        while self.ring:
            self.step()
        self.run(extra)

    def start(self):
        self.resets = [0] * COUNT
        self.run(6)
        self.resets = [1] * COUNT
        self.run(3)
        self.read(tb.REGISTER_STATUS, 0, flag="status_check")
        for k in range(COUNT):
            self.write(tb.REGISTER_MODE, self.mode(k), count=k)
        self.drain(4)
        self.spare_valid = 1

    def mode(self, k, run=0, enable=1):
        return (1 if k == 0 else 0) | (2 if k == COUNT - 1 else 0) | run << 2 | enable << 3

    def read_back(self, taps=None):
        for k in range(COUNT):
            for fir, tap in taps or cross_taps(self.taps):
                self.read(8 * fir + tap, k)
        self.drain()

    def broadcast(self, address, value, count=COUNT - 1):
        """A broadcast write by the procedure; the next data flit follows at least count + 2 cycles later."""
        self.write(address, value, count=count, broadcast=1)
        self.drain(count + 2)

    def broadcast_taps(self, values, count=COUNT - 1):
        for (fir, tap), value in values.items():
            self.broadcast(8 * fir + tap, value & 0x3FF, count)

    def stop(self):
        """Clear MODE.run at the west end and wait until every word started has been applied."""
        self.write(tb.REGISTER_MODE, self.mode(0), count=0)
        self.drain(2 * COUNT + 8)

    def resume(self):
        self.write(tb.REGISTER_MODE, self.mode(0, run=1), count=0)
        self.drain()

    def text(self):
        width = ROW_BITS // 4
        revision = self.row.instances[0].metal_revision
        rows = [f"// generated by model/gen_cases.py --row (TAPS={self.taps}, METAL_REVISION={revision}, N={COUNT}); "
                f"{self.comment}"]
        rows += [f"{word:0{width}x}" for word in self.lines]
        rows.append(f"{pack(ROW_FIELDS, {'tag': END_LINE}):0{width}x}")
        assert len(self.lines) < ROW_DEPTH, f"{self.name} has {len(self.lines)} lines, more than the bench holds"
        return "\n".join(rows) + "\n"


def taps_of(case, k=0):
    return [row[:] for row in case.row.instances[k].taps]


def adaptation(taps, seed, revision, leak, name, comment):
    case = RowCase(name, taps, seed, revision, comment)
    case.start()
    case.leak = leak
    case.run(20)
    case.window = {"early": 1}
    case.run(400)
    case.window = {}
    case.write(8 * tb.UL, round(-leak[1] * 256) & 0x3FF, count=COUNT - 1, broadcast=1)
    case.drain(20)
    case.equal = True
    case.resume()
    rotation = 2 * taps - 1
    settle = case.edge + SETTLE_ROTATIONS * rotation
    history = []
    for cycle in range((SETTLE_ROTATIONS + WINDOW_ROTATIONS) * rotation):
        if cycle % 1500 == 700:
            k = (cycle // 1500) % COUNT
            case.read(8 * tb.LU, k)
            case.read(8 * tb.UL + 1 + k % 3, k)
        case.window = {"late": 1} if case.edge >= settle else {}
        case.step()
        if case.edge > settle:
            history.append(case.row.instances[0].taps[tb.LU][0])
    case.window = {}
    case.read_back()
    cancel = -leak[0] * 256
    mean = sum(history) / len(history)
    deviation = (sum((value - mean) ** 2 for value in history) / len(history)) ** 0.5
    if abs(mean - cancel) > SETTLED_STEPS:
        case.misses.append(f"LU[0] settles at {mean:.1f}, not within {SETTLED_STEPS} of {cancel:.1f}")
    case.summary = (f"LU[0] settles at {mean:.1f} on average over {len(history)} cycles "
                    f"(standard deviation {deviation:.1f}), cancelling {cancel:.1f}")
    return case


def procedure(taps, seed, revision):
    case = RowCase("procedure", taps, seed, revision, "tap writes, stop and resume, and step changes by the specified procedure")
    case.start()
    case.leak = (0.1, 0.1)
    case.write(8 * tb.UL, round(-0.1 * 256) & 0x3FF, count=COUNT - 1, broadcast=1)
    case.drain(20)
    case.equal = True
    case.resume()
    case.run(1500)
    case.read_back()

    # cross-tap writes by the procedure
    for count in (COUNT - 1, 31):
        case.stop()
        case.read_back()
        case.broadcast_taps({tap: case.rng.randint(-60, 60) for tap in cross_taps(taps)}, count)
        case.read_back()
        case.resume()
        case.run(600)

    # step changes
    for step in (2, 1, 3, 0):
        case.stop()
        case.broadcast(tb.REGISTER_STEP, step)
        case.resume()
        case.run(500)
        case.read_back()

    # stop and resume
    case.stop()
    case.run(200)
    case.resume()
    case.run(300)
    case.read_back()
    return case


def recovery(taps, seed, revision):
    case = RowCase("recovery", taps, seed, revision, "reset of an inner instance in traffic, then the specified recovery")
    case.start()
    case.leak = (0.1, 0.1)
    for k in range(COUNT):
        case.write(tb.REGISTER_SKEW0, 5, count=k)
        case.write(tb.REGISTER_SKEW1, 9, count=k)
    case.broadcast(tb.REGISTER_STEP, 1)
    case.write(8 * tb.UL, round(-0.1 * 256) & 0x3FF, count=COUNT - 1, broadcast=1)
    case.drain(80)
    case.equal = True
    case.resume()
    case.run(1200)

    # minimum reset of instance 1
    case.equal = False
    case.resets[1] = 0
    case.run(1)
    case.resets[1] = 1
    case.run(300)
    case.read_back()

    # recovery by the procedure
    case.stop()
    every_tap = [(fir, tap) for fir in range(4) for tap in range(taps)]
    case.read_back(every_tap)
    reference = taps_of(case, 0)
    case.write(tb.REGISTER_SKEW0, 5, count=1)
    case.write(tb.REGISTER_SKEW1, 9, count=1)
    case.write(tb.REGISTER_STEP, 1, count=1)
    case.write(tb.REGISTER_MODE, case.mode(1, enable=0), count=1)
    case.drain()
    case.broadcast_taps({(fir, tap): reference[fir][tap] for fir, tap in every_tap})
    assert case.row.taps_equal(), "recovery leaves the row with more than one set of taps"
    case.equal = True
    case.write(tb.REGISTER_MODE, case.mode(1), count=1)
    case.drain()
    case.read_back(every_tap)
    case.resume()
    case.run(1500)
    case.read_back()
    return case


def neighbour_reset(taps, seed, revision):
    case = RowCase("neighbour", taps, seed, revision, "reset of a neighbour at skew 60, seen in the north_valid of the receivers")
    case.start()
    for k in range(COUNT):
        case.write(tb.REGISTER_SKEW0, 60, count=k)
        case.write(tb.REGISTER_SKEW1, 60, count=k)
    case.drain(100)
    for k, length in ((1, 1), (2, 3), (3, 1)):
        case.resets[k] = 0
        case.run(length)
        case.resets[k] = 1
        case.run(20)
        case.write(tb.REGISTER_SKEW0, 60, count=k)
        case.write(tb.REGISTER_SKEW1, 60, count=k)
        case.write(tb.REGISTER_MODE, case.mode(k), count=k)
        case.drain(100)
    assert 0 in case.east_valid[-300:-100], "the receivers' north_valid never falls"
    return case


def capture_latency(taps, seed, revision):
    case = RowCase("capture", taps, seed, revision, "a row capture armed by one broadcast write, and the latency of every instance")
    case.start()

    # one broadcast arm
    header = case.edge + len(case.ring)
    arm = header + 3 + COUNT - 1
    case.frames = {arm - 1, arm + 1, arm + 2, arm + 6}
    case.write(tb.REGISTER_CAPTURE, 1, count=COUNT - 1, broadcast=1)
    case.drain()
    case.until(arm + 530)
    for k in range(COUNT):
        for address in (0x400, 0x401, 0x402, 0x403, 0x7FE, 0x7FF):
            case.read(address, k)
        case.read(tb.REGISTER_CAPTURE, k)
    case.drain()
    starts = {instance.capture_start for instance in case.row.instances}
    assert starts == {arm + 1}, starts

    # latency of every instance
    case.quiet = case.edge + 40
    case.until(case.quiet)
    case.window = {"mark": 1}
    case.step()
    case.window = {}
    case.run(40)
    case.quiet = None
    for k in range(COUNT):
        case.read(tb.REGISTER_STATUS, k)
    case.drain(4)
    return case


ROW_CASES = {
    "adapt_mutual": lambda taps, seed, revision: adaptation(taps, seed, revision, (0.1, 0.1), "adapt_mutual",
                                                            "adaptation against leakage of 0.1 each way"),
    "adapt_one_sided": lambda taps, seed, revision: adaptation(taps, seed, revision, (0.2, 0.0), "adapt_one_sided",
                                                               "adaptation against leakage of 0.2 one way and none back"),
    "procedure": procedure,
    "recovery": recovery,
    "neighbour": neighbour_reset,
    "capture": capture_latency,
}


def check_bench_layout(path):
    """The row testbench must declare the same line layout."""
    import pathlib
    import re
    text = pathlib.Path(path).read_text()
    width = re.search(r"ROW_BITS = (\d+);", text)
    assert width and int(width[1]) == ROW_BITS, f"{path}: ROW_BITS is not {ROW_BITS}"
    depth = re.search(r"DEPTH = (\d+);", text)
    assert depth and int(depth[1]) == ROW_DEPTH, f"{path}: DEPTH is not {ROW_DEPTH}"
    groups = {}
    for name in ("instance_flags_t", "instance_inputs_t", "instance_outputs_t", "row_line_t"):
        body = text[:text.index(f"}} {name};")]
        body = body[body.rindex("typedef struct packed"):]
        groups[name] = [(match[3], int(match[2]) + 1 if match[2] else 1, match[1])
                        for match in re.finditer(r"(\w+)\s*(?:\[(\d+):0\])?\s*(?:\[\w+-1:0\])?\s+(\w+);", body)]
    assert [(n, w) for n, w, _ in groups["instance_flags_t"]] == list(INSTANCE_FLAGS), "instance_flags_t"
    assert [(n, w) for n, w, _ in groups["instance_inputs_t"]] == list(INSTANCE_INPUTS), "instance_inputs_t"
    assert [(n, w) for n, w, _ in groups["instance_outputs_t"]] == list(tb.OUTPUTS), "instance_outputs_t"
    flat = []
    for name, width, kind in groups["row_line_t"]:
        if kind.endswith("_t"):
            fields = {"instance_flags_t": INSTANCE_FLAGS, "instance_inputs_t": INSTANCE_INPUTS,
                      "instance_outputs_t": tb.OUTPUTS}[kind]
            for k in reversed(range(COUNT)):
                flat += [(f"{field}_{k}", bits) for field, bits in fields]
        elif name != "pad":
            flat.append((name, width))
    assert flat == ROW_FIELDS, f"{path}: row_line_t does not match the row case format"
