"""Stimulus for one instance, stepped through the reference model, and the case file format of the testbench."""

import pathlib
import random
from collections import deque

import tonbridge as tb

NORMAL_LINE = 0xA
END_LINE = 0xE

FLAGS = (
    ("tag", 4), ("control_known", 1), ("status_check", 1), ("mark", 1), ("measure", 1),
    ("dc_gradient", 1), ("dc_total", 1),
)
LINE_FIELDS = FLAGS + tb.INPUTS + tb.OUTPUTS
LINE_BITS = (sum(width for _, width in LINE_FIELDS) + 3) // 4 * 4
DEPTH = 8192


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = word << width | (values.get(name, 0) & ((1 << width) - 1))
    return word


def random_byte(rng, extremes=0.0):
    if rng.random() < extremes:
        return rng.choice((-128, 127, -127, -1, 0, 1, 126, -126))
    return rng.randint(-128, 127)


def word_of(samples):
    """Pack 8-bit samples, lowest position first."""
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * index)
    return word


class Case:
    """Inputs for one run, built cycle by cycle alongside the model."""

    def __init__(self, name, taps, seed, revision, comment):
        self.name = name
        self.taps = taps
        self.comment = comment
        self.model = tb.Instance(taps, metal_revision=revision)
        self.rng = random.Random(seed)
        self.lines = []
        self.ring = deque()
        self.rst = 1
        self.frame_period = 64
        self.frames = None
        self.words = {}
        self.totals = {}
        self.extremes = 0.0
        self.south = self.random_south
        self.west = self.random_west
        self.chain = self.idle_chain
        self.west_valid = 7
        self.sign_valid = 7
        self.measure = 0
        self.hold = {}
        self.outputs = None
        self.saturated = []

    @property
    def edge(self):
        """The edge at which the next inputs are sampled."""
        return len(self.lines)

    # traffic sources

    def random_south(self, edge):
        rng = self.rng
        samples = [random_byte(rng, self.extremes) for _ in range(4)]
        if self.frames is not None:
            frame = int(edge in self.frames)
        else:
            frame = int(self.frame_period > 0 and edge % self.frame_period == 0)
        return {"south_path0_sample": word_of(samples[:2]), "south_path1_sample": word_of(samples[2:]),
                "south_frame": frame}

    def random_west(self, edge):
        rng = self.rng
        path0 = word_of([random_byte(rng, self.extremes) for _ in range(6)])
        path1 = word_of([random_byte(rng, self.extremes) for _ in range(6)])
        valid = self.west_valid(edge) if callable(self.west_valid) else self.west_valid
        sign_valid = self.sign_valid(edge) if callable(self.sign_valid) else self.sign_valid
        return {"west_overlap_path0": path0, "west_overlap_path1": path1, "west_overlap_valid": valid,
                "west_sign": rng.getrandbits(12), "west_sign_valid": sign_valid}

    def idle_chain(self, edge):
        """Words and totals scheduled by edge, invalid with random contents elsewhere."""
        rng = self.rng
        inputs = {"west_gradient_sum": rng.getrandbits(16), "west_gradient_tap": rng.getrandbits(4),
                  "west_gradient_hop": rng.getrandbits(5), "west_gradient_valid": 0,
                  "east_total_sum": rng.getrandbits(16), "east_total_tap": rng.getrandbits(4), "east_total_valid": 0}
        if edge in self.words:
            total, tap, hop = self.words[edge]
            inputs.update(west_gradient_sum=total & 0xFFFF, west_gradient_tap=tap, west_gradient_hop=hop,
                          west_gradient_valid=1)
        if edge in self.totals:
            total, tap = self.totals[edge]
            inputs.update(east_total_sum=total & 0xFFFF, east_total_tap=tap, east_total_valid=1)
        return inputs

    # stepping

    def step(self, **fixed):
        e = self.edge
        inputs = {name: 0 for name, _ in tb.INPUTS}
        inputs["rst_core_n"] = self.rst
        inputs.update(self.south(e))
        inputs.update(self.west(e))
        inputs.update(self.chain(e))
        flags = {}
        if self.ring:
            data, valid, start, flag = self.ring.popleft()
            if flag:
                flags[flag] = 1
        else:
            data, valid, start = self.rng.getrandbits(16), 0, 0
        inputs.update(west_ring_data=data, west_ring_valid=valid, west_ring_start=start)
        inputs.update(self.hold)
        inputs.update(fixed)
        outputs = self.model.step(inputs)
        self.saturated.append(self.model.saturated)
        flags["measure"] = self.measure
        self.lines.append((inputs, outputs, flags))
        self.outputs = outputs
        return outputs

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def until(self, edge):
        assert edge >= self.edge, (edge, self.edge)
        while self.edge < edge:
            self.step()

    def reset(self, cycles=1):
        self.rst = 0
        self.run(cycles)
        self.rst = 1

    def restart(self, cycles=1, mode=0x08):
        """A reset, then MODE written by the first packet that the instance accepts."""
        self.reset(cycles)
        self.run(2)
        self.write(tb.REGISTER_MODE, mode)

    # ring

    def send(self, flits, gap=0, flag_response=None):
        for index, (data, start) in enumerate(flits):
            gaps = gap() if callable(gap) else (gap if index else 0)
            for _ in range(gaps):
                self.ring.append((self.rng.getrandbits(16), 0, 0, None))
            flag = flag_response if index == 3 else None
            self.ring.append((data, 1, start, flag))

    def write(self, address, data, count=0, broadcast=0, gap=0):
        self.send(tb.packet(tb.WRITE, address, data, count, broadcast, self.rng.getrandbits(16)), gap)

    def read(self, address, count=0, broadcast=0, gap=0, flag=None):
        self.send(tb.packet(tb.READ, address, 0, count, broadcast, self.rng.getrandbits(16)), gap, flag)

    def drain(self, extra=0):
        while self.ring:
            self.step()
        self.run(extra)

    def start(self, reset=6, mode=0x08):
        """Reset, read STATUS so that the bench can check TAPS and the metal revision, and enable the instance."""
        self.rst = 0
        self.run(reset)
        self.rst = 1
        self.run(3)
        self.read(tb.REGISTER_STATUS, flag="status_check")
        self.write(tb.REGISTER_MODE, mode)
        self.drain(2)

    # output

    def text(self):
        width = LINE_BITS // 4
        rows = [f"// generated by model/gen_cases.py (TAPS={self.taps}, METAL_REVISION={self.model.metal_revision}); "
                f"{self.comment}"]
        for inputs, outputs, flags in self.lines:
            values = dict(inputs)
            values.update({name: outputs[name] for name, _ in tb.OUTPUTS})
            values.update(flags)
            values["tag"] = NORMAL_LINE
            values["control_known"] = outputs["control_known"]
            for group in outputs["dc"]:
                values["dc_" + group] = 1
            rows.append(f"{pack(LINE_FIELDS, values):0{width}x}")
        rows.append(f"{pack(LINE_FIELDS, {'tag': END_LINE}):0{width}x}")
        assert len(rows) - 1 <= DEPTH, f"{self.name} has {len(rows) - 1} lines, more than {DEPTH}"
        return "\n".join(rows) + "\n"


# north samples in units of 2^-8, where a sum rounds past 511 from 511.5 up and past -512 from -512.5 down
TOP = 511 * 256
BOTTOM = -512 * 256
SAMPLE_RANGES = {
    "inside": (-480 * 256, 480 * 256),
    "above": (TOP + 128, TOP + 200),
    "below": (BOTTOM - 200, BOTTOM - 128),
    "above edge": (TOP + 128, TOP + 128),
    "below edge": (BOTTOM - 128, BOTTOM - 128),
    "far above": (600 * 256, 900 * 256),
    "far below": (-900 * 256, -600 * 256),
    "top": (TOP + 64, TOP + 127),
    "bottom": (BOTTOM - 127, BOTTOM - 64),
    "top edge": (TOP + 127, TOP + 127),
    "bottom edge": (BOTTOM - 127, BOTTOM - 127),
}


def clipping_taps(rng, taps):
    """Taps with which one sample alone can be driven past either end of the range."""
    assert taps >= 5, "one sample alone reaches past the range only with TAPS of 5 or more"

    # the middle taps give the gain and the end taps, at 2^-8, the fine steps
    table = [[rng.choice((1, -1)) * rng.randint(0x100, 0x1FF) for _ in range(taps)] for _ in range(4)]
    for tap in (0, taps - 1):
        for fir, value in ((tb.LL, 1), (tb.LU, 0), (tb.UL, 0), (tb.UU, 1)):
            table[fir][tap] = value
    return table


def solve_block(rng, table, fields, wanted):
    """Path words of a block, by slot, whose four north samples fall in the named ranges (inside by default).
    A random walk over the sample bytes keeps every step that brings the samples no further from their ranges."""
    slots = [0] + [-1 - field for field in range(fields)]
    ranges = [SAMPLE_RANGES[wanted.get(sample, "inside")] for sample in range(4)]
    keys = [(slot, index) for slot in slots for index in range(4)]

    def evaluate(samples):
        words = {slot: (word_of([samples[slot, 0], samples[slot, 1]]), word_of([samples[slot, 2], samples[slot, 3]]))
                 for slot in slots}
        values = tb.recombine(tb.filter_words(table, words))
        return sum(max(0, low - value, value - high) for value, (low, high) in zip(values, ranges)), words

    for _ in range(40):
        samples = {key: rng.randint(-16, 16) for key in keys}
        distance, words = evaluate(samples)
        for _ in range(4000):
            if distance == 0:
                return words
            key = rng.choice(keys)
            old = samples[key]
            samples[key] = max(-128, min(127, old + rng.choice((-1, 1, -2, 2, -5, 5, -17, 17, -60, 60))))
            trial, trial_words = evaluate(samples)
            if trial <= distance:
                distance, words = trial, trial_words
            else:
                samples[key] = old
    raise AssertionError(f"no block with samples {wanted}")


class PlannedBlocks:
    """Traffic at skew 0 by block: the own word and the west fields of the block whose aligned word is in cycle a,
    small unless planned."""

    def __init__(self, case, table):
        self.case = case
        self.table = table
        self.fields = tb.fields_for(case.taps)
        self.blocks = {}
        self.planned = {}
        self.hidden = {}
        case.south = self.south
        case.west = self.west

    def block(self, aligned):
        rng = self.case.rng
        if aligned not in self.blocks:
            while True:
                words = {slot: (word_of([rng.randint(-6, 6) for _ in range(2)]),
                                word_of([rng.randint(-6, 6) for _ in range(2)])) for slot in range(-self.fields, 1)}
                values = tb.recombine(tb.filter_words(self.table, words))
                if all(abs(value) < 400 * 256 for value in values):
                    break
            self.blocks[aligned] = words
        return self.blocks[aligned]

    def plan(self, edge, wanted, hide=()):
        """The block whose word is registered on north_sample at edge, with samples in the named ranges and the
        west fields in hide marked invalid."""
        aligned = edge - 9
        assert aligned - 3 >= self.case.edge and aligned not in self.blocks, (edge, self.case.edge)
        self.blocks[aligned] = solve_block(self.case.rng, self.table, self.fields, wanted)
        self.planned[aligned] = wanted
        if hide:
            self.hidden[aligned] = hide

    def south(self, edge):
        path0, path1 = self.block(edge + 3)[0]
        return {"south_path0_sample": path0, "south_path1_sample": path1, "south_frame": 0}

    def west(self, edge):
        rng = self.case.rng
        words = [0, 0]
        valid = 7
        for field in range(3):
            aligned = edge - 1 - field
            if field < self.fields:
                pair = self.block(aligned)[-1 - field]
                if field in self.hidden.get(aligned, ()):
                    valid &= ~(1 << field)
            else:
                pair = (rng.getrandbits(16), rng.getrandbits(16))
            for path in (0, 1):
                words[path] |= pair[path] << (16 * field)
        return {"west_overlap_path0": words[0], "west_overlap_path1": words[1], "west_overlap_valid": valid,
                "west_sign": rng.getrandbits(12), "west_sign_valid": 7}

    def misses(self):
        """Planned blocks whose samples, as the model computed them, left their ranges. Blocks that the model did
        not filter with the planned taps are passed over."""
        model = self.case.model
        misses = []
        for aligned, wanted in self.planned.items():
            if model.aligned[aligned] is None or model.taps_history[aligned + tb.TAP_CYCLE] != self.table:
                continue
            for sample, value in enumerate(model.sums(aligned)):
                low, high = SAMPLE_RANGES[wanted.get(sample, "inside")]
                if not low <= value <= high:
                    misses.append(f"block {aligned}, sample {sample} is {value}, planned {wanted}")
        return misses


def check_bench_layout(path):
    """The line struct of the testbench must list LINE_FIELDS in order, after the padding."""
    import re
    text = pathlib.Path(path).read_text()
    body = text[text.index("typedef struct packed"):text.index("} line_t;")]
    declared = []
    for match in re.finditer(r"logic\s*(?:\[(\d+):0\])?\s+(\w+);", body):
        declared.append((match[2], int(match[1]) + 1 if match[1] else 1))
    padding = LINE_BITS - sum(width for _, width in LINE_FIELDS)
    expected = ([("pad", padding)] if padding else []) + list(LINE_FIELDS)
    assert declared == expected, f"{path}: line_t does not match the case format"
    width = re.search(r"LINE_BITS = (\d+);", text)
    assert width and int(width[1]) == LINE_BITS, f"{path}: LINE_BITS is not {LINE_BITS}"
    depth = re.search(r"DEPTH = (\d+);", text)
    assert depth and int(depth[1]) == DEPTH, f"{path}: DEPTH is not {DEPTH}"
