"""Self-check of the reference model: butterfly extremes, STATUS fields, the saturation flag and adaptation against
leakage in a row."""

import random
import sys

import tonbridge as tb
from row_cases import SETTLED_STEPS
from stimulus import Case, PlannedBlocks, clipping_taps, word_of


def check_butterfly():
    for p0 in range(-128, 128):
        for p1 in range(-128, 128):
            for odd in (0, 1):
                lower, upper = tb.butterfly(p0, p1, odd)
                assert -128 <= lower <= 127 and -128 <= upper <= 127, (p0, p1, odd)
    assert tb.butterfly(-128, 127, 0) == (-1, -128)
    assert tb.butterfly(-128, 127, 1) == (-1, 127)
    assert tb.butterfly(127, -128, 0) == (-1, 127)
    assert tb.butterfly(127, -128, 1) == (-1, -128)
    assert tb.butterfly(-128, -128, 1) == (-128, 0)
    assert tb.butterfly(127, 127, 0) == (127, 0)
    for value, rounded in ((128, 1), (-128, -1), (127, 0), (-127, 0), (384, 2), (-384, -2), (383, 1),
                           (511 * 256 + 128, 511), (-512 * 256 - 128, -512), (600 * 256, 511), (-600 * 256, -512)):
        assert tb.round_saturate(value) == rounded, (value, rounded)
    print("butterfly and rounding: pass")


def check_extremes():
    pairs = [(-128, 127), (127, -128), (-128, -128), (127, 127)]
    case = Case("extremes", 5, 1, tb.METAL_REVISION, "")
    case.south = lambda edge: {"south_path0_sample": word_of([pairs[edge % 4][0], pairs[edge % 4][1]]),
                               "south_path1_sample": word_of([pairs[edge % 4][1], pairs[edge % 4][0]]),
                               "south_frame": 0}
    case.start()
    case.run(40)
    checked = 0
    for edge, (_, out, _) in enumerate(case.lines):
        if not out["north_valid"]:
            continue
        pair = pairs[(edge - 12) % 4]
        samples = [tb.signed(out["north_sample"] >> (10 * slot), 10) for slot in range(4)]
        even = tb.butterfly(pair[0], pair[1], 0)
        odd = tb.butterfly(pair[1], pair[0], 1)
        assert samples == [even[0] + even[1], even[0] - even[1], odd[0] + odd[1], odd[0] - odd[1]], (edge, samples)
        checked += 1
    assert checked >= 20
    print(f"extreme pairs at both parities through the instance: pass ({checked} blocks)")


def check_status():
    for taps in range(3, 8):
        case = Case("status", taps, taps, tb.METAL_REVISION, "")
        case.start()
        case.write(tb.REGISTER_STATUS, 0xFFFF)
        case.read(tb.REGISTER_STATUS, flag="status_check")
        case.drain()
        case.start()
        responses = [out["east_ring_data"] for _, out, flags in case.lines if flags.get("status_check")]
        assert len(responses) == 3, (taps, responses)

        # after reset, after a write and after a second reset
        for response in responses:
            assert response >> 12 == 1, f"STATUS reads metal revision {response >> 12} with TAPS = {taps}"
            assert (response >> 8) & 15 == taps, f"STATUS reads TAPS = {(response >> 8) & 15}, built with {taps}"
            assert response & 0xC0 == 0, f"STATUS sets unused bits: {response:04x}"

    row = tb.Row(4, 5)
    assert all(instance.read_register(tb.REGISTER_STATUS) >> 12 == 1 for instance in row.instances)
    base = tb.Instance(5, metal_revision=0)
    assert base.read_register(tb.REGISTER_STATUS) >> 12 == 0, "the base layers read a metal revision"
    print("STATUS metal revision 1 and TAPS for TAPS = 3 to 7, through writes and resets: pass")


def flag_case(revision, seed, taps=7):
    """An enabled instance with clipping taps and planned traffic."""
    case = Case("flag", taps, seed, revision, "")
    table = clipping_taps(case.rng, taps)
    traffic = PlannedBlocks(case, table)
    case.start()
    for fir, row in enumerate(table):
        for tap, value in enumerate(row):
            case.write(8 * fir + tap, value & 0x3FF)
    case.drain(8)
    return case, traffic


def performed(case, address, data, count=0, broadcast=0):
    """Send a write once the ring is idle; returns the edge at which an addressed or broadcast write acts."""
    case.drain()
    edge = case.edge + 3 + count
    case.write(address, data, count=count, broadcast=broadcast)
    case.drain(2 + count)
    return edge


def status_responses(case):
    """STATUS[6] in each read response flagged status_check."""
    return [(out["east_ring_data"] >> 6) & 1 for _, out, flags in case.lines if flags.get("status_check")]


def check_saturation():
    case, traffic = flag_case(tb.SATURATION_REVISION, 11)
    flags = case.saturated
    rng = case.rng

    def clip(wanted, hide=()):
        case.drain()
        edge = case.edge + 16
        traffic.plan(edge, wanted, hide)
        case.until(edge + 1)
        return edge

    # set at the edge of the word by each sample past each end, and not by a sum that rounds to 511 or -512
    for sample in range(4):
        for name in ("above edge", "below edge", "far above", "far below"):
            edge = clip({sample: name})
            assert flags[edge - 1] == 0 and flags[edge] == 1, f"sample {sample} {name} does not set STATUS[6]"
            clear = performed(case, tb.REGISTER_STATUS, rng.getrandbits(16))
            assert flags[clear - 1] == 1 and flags[clear] == 0, "an addressed write does not clear STATUS[6]"
        for name in ("top edge", "bottom edge", "top", "bottom"):
            edge = clip({sample: name})
            assert flags[edge] == 0, f"sample {sample} at {name} of the range sets STATUS[6]"

    # not set by a word with north_valid 0
    for field in range(tb.fields_for(case.taps)):
        edge = clip({0: "far above", 1: "far below", 2: "far above", 3: "far below"}, hide=(field,))
        assert flags[edge] == 0, f"a clipping word with west field {field} invalid sets STATUS[6]"
    disable = performed(case, tb.REGISTER_MODE, 0x00)
    edge = clip({1: "far above"})
    performed(case, tb.REGISTER_MODE, 0x08)
    assert edge - 9 >= disable and flags[edge] == 0, "a clipping word of a disabled instance sets STATUS[6]"

    # held through reads, other writes, untargeted writes and a broadcast write refused while one is pending
    edge = clip({2: "above"})
    case.read(tb.REGISTER_STATUS, flag="status_check")
    for address in (tb.REGISTER_STEP, 0x064, 0x0824, 0x8024, 0x0424, 0x0026):
        case.write(address, rng.getrandbits(16))
    case.write(tb.REGISTER_STATUS, 0, count=3)
    case.send(tb.packet(tb.WRITE, tb.REGISTER_STATUS, 0)[:2])
    case.write(tb.REGISTER_STEP, 1, count=9, broadcast=1)
    case.write(tb.REGISTER_STATUS, 0, broadcast=1)
    case.drain(300)
    case.read(tb.REGISTER_STATUS, flag="status_check")
    case.drain()
    assert all(flags[edge:]), "STATUS[6] does not hold"
    assert status_responses(case)[-2:] == [1, 1], "a STATUS read does not return the flag"

    # cleared by a broadcast write at the edge that performs it, and by a packet abandoned after its data flit
    for count in (0, 3):
        clear = performed(case, tb.REGISTER_STATUS, rng.getrandbits(16), count=count, broadcast=1)
        assert flags[clear - 1] == 1 and flags[clear] == 0, f"a broadcast write with count {count} does not clear"
        clip({3: "below"})
    case.drain()
    clear = case.edge + 3
    case.send(tb.packet(tb.WRITE, tb.REGISTER_STATUS, 0x1234)[:3])
    case.read(tb.REGISTER_STATUS, flag="status_check")
    case.drain()
    assert flags[clear - 1] == 1 and flags[clear] == 0 and status_responses(case)[-1] == 0, "abandoned write"

    # a set and a clear at one edge leave it set, a set one edge before the clear does not
    for before, offset in ((1, 0), (0, 0), (0, -1), (1, -1)):
        if before:
            clip({0: "far below"})
        else:
            performed(case, tb.REGISTER_STATUS, 0)
        case.drain()
        clear = case.edge + 16
        traffic.plan(clear + offset, {rng.randrange(4): "far above"})
        case.until(clear - 3)
        case.write(tb.REGISTER_STATUS, rng.getrandbits(16))
        case.drain(2)
        assert flags[clear] == int(offset == 0), f"set {offset} cycles from a clear, flag {before} before"

    # reset clears it
    clip({1: "below"})
    start = case.edge
    case.reset(1)
    case.run(4)
    assert flags[start + 1] == 1 and flags[start + 2] == 0, "a reset does not clear STATUS[6]"

    # metal revisions 0 and 1 neither set it nor read it
    for revision in (0, 1):
        case, traffic = flag_case(revision, 12)
        traffic.plan(case.edge + 16, {0: "far above", 1: "far below"})
        case.run(20)
        case.read(tb.REGISTER_STATUS, flag="status_check")
        case.write(tb.REGISTER_STATUS, 0xFFFF)
        case.read(tb.REGISTER_STATUS, flag="status_check")
        case.drain()
        assert not any(case.saturated) and status_responses(case) == [0, 0, 0], f"metal revision {revision} flags"
    print("STATUS[6]: set by each sample past each end and not at 511 or -512, not by invalid words, held, "
          "cleared by each kind of write, set over a clear at one edge, cleared by reset, absent before revision 2: pass")


def run_row(leak_into_lower, leak_into_upper, cycles, seed):
    """Adapt a row of four on leaky subbands; returns the row, the instance 0 taps over time and correlations."""
    rng = random.Random(seed)
    count = 4
    row = tb.Row(count, 5)
    spare = {"west_gradient_sum": 0, "west_gradient_tap": 0, "west_gradient_hop": 0, "west_gradient_valid": 0,
             "east_total_sum": 0, "east_total_tap": 0, "east_total_valid": 0}
    calibration = round(-leak_into_upper * 256)
    flits = []
    for k in range(count):
        flits += tb.packet(tb.WRITE, tb.REGISTER_MODE, 0x08 | (k == 0) | (k == count - 1) << 1, count=k)
    flits += tb.packet(tb.WRITE, 8 * tb.UL, calibration, count=count - 1, broadcast=1)
    flits += [(0, None)] * 16
    flits += tb.packet(tb.WRITE, tb.REGISTER_MODE, 0x0D, count=0)
    history = []
    products = []
    for edge in range(cycles):
        resets = [int(edge >= 4)] * count
        south = []
        for k in range(count):
            words = [0, 0]
            for half in (0, 1):
                source_lower = rng.gauss(0, 18)
                source_upper = rng.gauss(0, 18)
                lower = max(-60, min(60, round(source_lower + leak_into_lower * source_upper)))
                upper = max(-60, min(60, round(source_upper + leak_into_upper * source_lower)))
                p0, p1 = tb.subband_pair(lower, upper, half)
                words[0] |= (p0 & 0xFF) << (8 * half)
                words[1] |= (p1 & 0xFF) << (8 * half)
            south.append((words[0], words[1], 0))
        ring = (0, 0, 0)
        if edge >= 10 and flits:
            data, start = flits.pop(0)
            ring = (0, 0, 0) if start is None else (data, 1, start)
        outputs = row.step(resets, south, ring, spare)
        assert row.taps_equal(), f"taps differ across the row at edge {edge}"
        history.append([row[:] for row in row.instances[0].taps])
        for out in outputs:
            if out["north_valid"]:
                for half in (0, 1):
                    total = tb.signed(out["north_sample"] >> (20 * half), 10)
                    difference = tb.signed(out["north_sample"] >> (20 * half + 10), 10)
                    products.append(((total + difference) / 2, (total - difference) / 2))
    return row, history, products


def correlation(pairs):
    lower = [a for a, _ in pairs]
    upper = [b for _, b in pairs]
    mean_lower = sum(lower) / len(lower)
    mean_upper = sum(upper) / len(upper)
    cross = sum((a - mean_lower) * (b - mean_upper) for a, b in zip(lower, upper))
    power_lower = sum((a - mean_lower) ** 2 for a in lower)
    power_upper = sum((b - mean_upper) ** 2 for b in upper)
    return cross / (power_lower * power_upper) ** 0.5


def check_adaptation(leak_into_lower, leak_into_upper, cycles=24000, settle=4000):
    row, history, pairs = run_row(leak_into_lower, leak_into_upper, cycles, seed=1)
    cancel = -leak_into_lower * 256
    settled = history[settle:]
    mean = {(fir, tap): sum(h[fir][tap] for h in settled) / len(settled) for fir in (tb.LU, tb.UL) for tap in range(5)}
    early = correlation(pairs[:400])
    late = correlation(pairs[settle * 8:])
    lagged = max(abs(value) for (fir, tap), value in mean.items() if tap)
    print(f"leakage {leak_into_lower} into L and {leak_into_upper} into U: mean LU[0] {mean[tb.LU, 0]:.1f} "
          f"(cancelling {cancel:.1f}), lagged cross taps within {lagged:.1f} on average, "
          f"correlation {early:+.3f} at the start and {late:+.3f} settled")
    assert abs(mean[tb.LU, 0] - cancel) <= SETTLED_STEPS, "LU[0] does not settle near the cancelling value"
    assert lagged <= SETTLED_STEPS, "lagged cross taps settle away from zero"
    assert abs(late) < 0.04 and abs(late) < abs(early) / 4, "the subbands stay correlated"
    assert all(h[tb.UL][0] == round(-leak_into_upper * 256) for h in settled), "UL[0] moved"


def main():
    check_butterfly()
    check_extremes()
    check_status()
    check_saturation()
    check_adaptation(0.1, 0.1)
    check_adaptation(0.2, 0.0)
    print("model self-check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
