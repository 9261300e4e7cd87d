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

    def __init__(self, name, taps, seed, comment):
        self.name = name
        self.taps = taps
        self.comment = comment
        self.model = tb.Instance(taps)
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
