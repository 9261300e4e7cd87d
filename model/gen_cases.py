"""Writes the testbench cases of tonbridge_sbr into tests/cases/, or tests/cases/revision_N for another metal
revision, and the row cases where asked."""

import argparse
import re
import pathlib
import sys

import tonbridge as tb
from stimulus import Case, PlannedBlocks, check_bench_layout, clipping_taps, word_of

ROOT = pathlib.Path(__file__).resolve().parent.parent


def tap_address(fir, tap):
    return 8 * fir + tap


def write_taps(case, table, broadcast=0):
    for fir, row in enumerate(table):
        for tap, value in enumerate(row):
            case.write(tap_address(fir, tap), value & 0x3FF, broadcast=broadcast)
    case.drain()


def read_taps(case, count=0):
    for fir in range(4):
        for tap in range(8):
            case.read(tap_address(fir, tap), count)
    case.drain()


def flits_start_edge(case):
    """Edge at which the next packet's header is sampled, with the ring queue as it stands."""
    return case.edge + len(case.ring)


def workload(taps, seed, revision):
    case = Case("workload", taps, seed, revision, "sustained traffic at skew 0, throughput and latency")
    rng = case.rng
    case.start()
    lower = [0x0F4, 0x01C, -0x012, 0x009, -0x005, 0x003, -0x002][:taps]
    upper = [0x0EC, -0x016, 0x00E, -0x008, 0x004, -0x003, 0x002][:taps]
    cross = [[rng.randint(-48, 48) for _ in range(taps)] for _ in range(2)]
    write_taps(case, [lower, cross[0], cross[1], upper])

    # inner instance, full chain traffic
    adapted = 2 * taps - 1

    def chain(edge):
        return {"west_gradient_sum": rng.randint(-300, 300) & 0xFFFF, "west_gradient_tap": edge % adapted,
                "west_gradient_hop": 5, "west_gradient_valid": 1,
                "east_total_sum": rng.randint(-9, 9) & 0xFFFF, "east_total_tap": (edge + 3) % adapted,
                "east_total_valid": 1}
    case.chain = chain
    case.run(200)

    # quiet block around the mark
    mark = case.edge + 1800
    traffic = case.south
    west = case.west

    def south(edge):
        inputs = traffic(edge)
        if mark - 16 <= edge <= mark + 16:
            inputs.update(south_path0_sample=0, south_path1_sample=0)
        if edge == mark:
            inputs.update(south_path0_sample=word_of([90, -70]), south_path1_sample=word_of([30, 50]))
        return inputs

    def quiet_west(edge):
        inputs = west(edge)
        if mark - 16 <= edge <= mark + 20:
            inputs.update(west_overlap_path0=0, west_overlap_path1=0)
        return inputs
    case.south = south
    case.west = quiet_west

    case.measure = 1
    for cycle in range(3200):
        if cycle % 160 == 80:
            case.read(tap_address(rng.randrange(4), rng.randrange(taps)))
        case.step()
        if case.edge == mark + 1:
            case.lines[mark][2]["mark"] = 1
    case.measure = 0
    case.drain(16)

    # the latency measurement needs a lone non-zero block
    outputs = [line[1] for line in case.lines]
    assert outputs[mark + 12]["north_valid"] and outputs[mark + 12]["north_sample"]
    assert all(outputs[o]["north_sample"] == 0 for o in range(mark + 1, mark + 12))
    assert all(line[1]["north_valid"] for line in case.lines if line[2]["measure"])
    return case


def skew(taps, seed, revision):
    case = Case("skew", taps, seed, revision, "skew writes, saturation, read-back, alignment and changes in traffic")
    case.start()
    for path, register in ((0, tb.REGISTER_SKEW0), (1, tb.REGISTER_SKEW1)):
        for value in (0, 60, 61, 63, 37):
            case.write(register, value)
            case.read(register)
            case.read(tb.REGISTER_SKEW0 + 1 - path)
            case.drain(2 if value in (0, 37) else 75)
    case.run(120)

    # one path at 60
    case.write(tb.REGISTER_SKEW0, 60)
    case.write(tb.REGISTER_SKEW1, 0)
    case.drain(100)
    case.write(tb.REGISTER_SKEW0, 0)
    case.write(tb.REGISTER_SKEW1, 60)
    case.drain(100)
    case.write(tb.REGISTER_SKEW1, 63, broadcast=1)
    case.read(tb.REGISTER_SKEW1)
    case.drain(90)

    # changes in traffic
    for values in ((17, 60), (17, 33), (0, 0), (1, 2), (59, 60)):
        case.write(tb.REGISTER_SKEW0, values[0], gap=case.rng.randint(0, 2))
        case.run(case.rng.randint(5, 30))
        case.write(tb.REGISTER_SKEW1, values[1])
        case.drain(case.rng.randint(20, 80))
    case.write(tb.REGISTER_SKEW0, 45)
    case.drain(10)
    case.write(tb.REGISTER_SKEW0, 3)
    case.drain(60)
    case.write(tb.REGISTER_SKEW0, 0)
    case.write(tb.REGISTER_SKEW1, 0)
    case.drain(30)
    return case


def extremes(taps, seed, revision):
    case = Case("extremes", taps, seed, revision, "butterfly extremes, saturation and rounding ties")
    rng = case.rng
    case.start()

    # extreme pairs, unit taps
    pairs = [(-128, 127), (127, -128), (-128, -128), (127, 127), (-128, 0), (0, -128), (127, 0), (-127, 127)]
    west = case.west

    def directed(edge):
        first = pairs[edge % len(pairs)]
        second = pairs[(edge // len(pairs)) % len(pairs)]
        return {"south_path0_sample": word_of([first[0], second[0]]),
                "south_path1_sample": word_of([first[1], second[1]]), "south_frame": 0}

    def directed_west(edge):
        inputs = west(edge)
        samples0 = []
        samples1 = []
        for slot in range(6):
            pair = pairs[(edge + 3 * slot) % len(pairs)]
            samples0.append(pair[0])
            samples1.append(pair[1])
        inputs.update(west_overlap_path0=word_of(samples0), west_overlap_path1=word_of(samples1))
        return inputs
    case.south = directed
    case.west = directed_west
    case.run(140)
    case.south = case.random_south
    case.west = west
    case.extremes = 0.9
    case.run(60)

    # rounding ties
    case.extremes = 0.0
    write_taps(case, [[0x080] + [0] * (taps - 1), [0] * taps, [0] * taps, [0x080] + [0] * (taps - 1)])
    case.run(80)
    write_taps(case, [[0x001] + [0] * (taps - 1), [0x001] + [0] * (taps - 1), [0] * taps, [0x0FF] + [0] * (taps - 1)])
    case.extremes = 0.5
    case.run(80)
    write_taps(case, [[0x080, 0x080] + [0] * (taps - 2), [0x040] * taps, [-0x040] * taps, [0x180] + [0] * (taps - 1)])
    case.run(80)

    # saturation
    case.extremes = 0.95
    for table in ([[511] * taps, [511] * taps, [-512] * taps, [511] * taps],
                  [[-512] * taps, [-512] * taps, [511] * taps, [-512] * taps],
                  [[511] * taps, [-512] * taps, [511] * taps, [-512] * taps]):
        write_taps(case, table, broadcast=1)
        case.run(60)

    # random taps
    case.extremes = 0.3
    for _ in range(3):
        write_taps(case, [[rng.randint(-512, 511) for _ in range(taps)] for _ in range(4)])
        case.run(40)
    read_taps(case)
    return case


def capture(taps, seed, revision):
    case = Case("capture", taps, seed, revision, "capture arming, frames, state and data reads at the edges of a capture")
    rng = case.rng
    case.start()
    case.frames = set()
    addresses = [0x400, 0x401, 0x402, 0x403, 0x404, 0x405, 0x7FC, 0x7FD, 0x7FE, 0x7FF]
    addresses += [0x400 + rng.randrange(1024) for _ in range(22)]

    def read_at(address, edge):
        """A read whose address flit is registered at edge."""
        case.drain()
        case.until(edge - 1)
        case.read(address)

    def arm_at(edge, count=0, broadcast=0):
        """An arming write performed at edge."""
        case.drain()
        case.until(edge - 3 - count)
        case.write(tb.REGISTER_CAPTURE, 1, count=count, broadcast=broadcast)

    # first frame after arming
    arm = case.edge + 20
    first = arm + 21
    case.frames.update({arm - 1, first, first + 19})
    read_at(tb.REGISTER_CAPTURE, arm - 6)
    arm_at(arm)
    read_at(tb.REGISTER_CAPTURE, arm + 2)
    arm_at(arm + 12)
    read_at(tb.REGISTER_CAPTURE, first)
    read_at(tb.REGISTER_CAPTURE, first + 4)
    read_at(addresses[0], first + 8)

    # arming while running
    arm_at(first + 20)
    case.frames.add(first + 20)
    for address in addresses[:6]:
        case.read(address)
    read_at(addresses[1], first + 505)

    # last running cycle and done
    arm_at(first + 512)
    read_at(tb.REGISTER_CAPTURE, first + 514)
    read_at(addresses[0], first + 518)
    case.frames.update({first + 522, first + 524, first + 560})
    for address in addresses:
        case.read(address, gap=rng.randint(0, 1))
    case.read(tb.REGISTER_CAPTURE)
    case.drain()
    stored = list(case.model.capture_memory)
    assert None not in stored

    # inverted pattern, armed at a frame
    arm = case.edge + 12
    case.frames.add(arm)
    random_south = case.south

    def inverted(edge):
        inputs = random_south(edge)
        if arm <= edge < arm + 512:
            word = ~stored[edge - arm]
            inputs.update(south_path0_sample=word & 0xFFFF, south_path1_sample=(word >> 16) & 0xFFFF)
        return inputs
    case.south = inverted
    read_at(addresses[3], arm - 6)
    arm_at(arm)
    read_at(addresses[3], arm + 2)
    read_at(tb.REGISTER_CAPTURE, arm + 6)
    read_at(addresses[7], arm + 300)
    read_at(addresses[2], arm + 511)
    read_at(tb.REGISTER_CAPTURE, arm + 515)
    case.drain()
    case.south = random_south
    for address in addresses:
        case.read(address)
    case.drain()
    assert all(word == ~old & 0xFFFFFFFF for word, old in zip(case.model.capture_memory, stored))

    # broadcast arming
    arm = case.edge + 20
    start = arm + 10
    case.frames.update({start, start + 1, start + 2})
    arm_at(arm, count=5, broadcast=1)
    read_at(tb.REGISTER_CAPTURE, arm + 1)
    read_at(addresses[4], start - 1)
    read_at(addresses[5], start + 3)

    # arming in the first done cycle
    arm_at(start + 513)
    read_at(tb.REGISTER_CAPTURE, start + 515)
    start += 540
    case.frames.add(start)
    read_at(addresses[6], start + 512)
    for address in addresses[:12]:
        case.read(address)
    case.read(tb.REGISTER_CAPTURE)
    case.drain(4)
    return case


def valid_after_reset(taps, seed, revision):
    case = Case("valid", taps, seed, revision, "valid bits after reset, skew 60 and enable, with west fields valid and invalid")
    rng = case.rng
    case.start()
    case.write(tb.REGISTER_SKEW0, 60)
    case.write(tb.REGISTER_SKEW1, 60)
    case.drain(90)

    # west valid patterns
    patterns = [7, 3, 1, 0, 5, 6, 2, 4]
    case.west_valid = lambda edge: patterns[(edge // 3) % len(patterns)]
    case.sign_valid = lambda edge: patterns[(edge // 5) % len(patterns)]
    case.run(80)
    case.west_valid = lambda edge: rng.choice((7, 7, 7, 3, 1, 5))
    case.sign_valid = lambda edge: rng.choice((7, 7, 3, 1, 6))
    case.run(60)

    # disabled instance
    case.write(tb.REGISTER_MODE, 0x00)
    case.drain(30)
    case.write(tb.REGISTER_MODE, 0x08)
    case.drain(30)

    # reset at skew 60
    case.west_valid = 7
    case.sign_valid = 7
    case.reset(1)
    case.run(30)
    case.write(tb.REGISTER_MODE, 0x08)
    case.drain(6)
    case.write(tb.REGISTER_SKEW0, 60)
    case.write(tb.REGISTER_SKEW1, 60)
    case.drain(40)
    case.restart(3)
    case.write(tb.REGISTER_SKEW1, 60)
    case.drain(30)
    case.west_valid = lambda edge: rng.choice((7, 3, 1, 0))
    case.run(60)
    case.west_valid = 7
    case.write(tb.REGISTER_SKEW0, 60)
    case.drain(80)

    # enable during the fill
    case.write(tb.REGISTER_SKEW0, 20)
    case.write(tb.REGISTER_MODE, 0x00)
    case.write(tb.REGISTER_MODE, 0x08)
    case.drain(80)
    return case


def resets(taps, seed, revision):
    case = Case("resets", taps, seed, revision, "resets from a random start, at the minimum length, in traffic and in transfers")
    rng = case.rng
    adapted = 2 * taps - 1

    # random start
    def random_chain(edge):
        return {"west_gradient_sum": rng.getrandbits(16), "west_gradient_tap": rng.randrange(adapted),
                "west_gradient_hop": rng.getrandbits(5), "west_gradient_valid": rng.getrandbits(1),
                "east_total_sum": rng.getrandbits(16), "east_total_tap": rng.getrandbits(4),
                "east_total_valid": rng.getrandbits(1)}
    case.chain = random_chain
    case.west_valid = lambda edge: rng.getrandbits(3)
    case.sign_valid = lambda edge: rng.getrandbits(3)
    for _ in range(40):
        valid = rng.getrandbits(1)
        case.ring.append((rng.getrandbits(16), valid, valid & rng.getrandbits(1), None))
    case.run(40)

    # minimum reset, then an access in the first cycle
    case.chain = case.idle_chain
    case.reset(1)
    accept = case.edge + 2
    case.ring.append((rng.getrandbits(16), 0, 0, None))
    case.ring.append((tb.packet(tb.WRITE, 0, 0, 0)[0][0], 1, 1, None))
    case.send(tb.packet(tb.WRITE, tb.REGISTER_MODE, 0x08, 0))
    case.write(tap_address(tb.LU, 1), 0x055)
    case.read(tap_address(tb.LU, 1))
    case.read(tb.REGISTER_STATUS)
    case.words[accept - 1] = (100, 1, 2)
    case.words[accept] = (200, 2, 3)
    case.totals[accept - 1] = (5, 1)
    case.totals[accept] = (-5, 2)
    case.west_valid = lambda edge: 7 if edge >= accept - 1 else 0
    case.sign_valid = lambda edge: 7 if edge >= accept - 1 else 0
    case.drain(10)
    case.west_valid = 7
    case.sign_valid = 7
    read_taps(case)

    # resets alone
    quiet_south = case.south
    case.south = lambda edge: {"south_path0_sample": 0, "south_path1_sample": 0, "south_frame": 0}
    case.west_valid = 0
    case.sign_valid = 0
    for length in (1, 2, 12):
        case.run(10)
        case.reset(length)
    case.run(4)
    case.south = quiet_south
    case.west_valid = 7
    case.sign_valid = 7
    case.write(tb.REGISTER_MODE, 0x08)
    case.drain(20)

    # resets in full traffic
    def chain(edge):
        return {"west_gradient_sum": rng.randint(-200, 200) & 0xFFFF, "west_gradient_tap": edge % adapted,
                "west_gradient_hop": 3, "west_gradient_valid": 1,
                "east_total_sum": rng.randint(-6, 6) & 0xFFFF, "east_total_tap": (edge + 1) % adapted,
                "east_total_valid": 1}
    case.chain = chain
    for length in (1, 4):
        case.write(tb.REGISTER_SKEW0, 2)
        case.write(tb.REGISTER_STEP, 1)
        case.drain(60)
        case.read(tb.REGISTER_STATUS)
        case.drain()
        case.write(tap_address(tb.UL, 2), 0x3F0)
        case.read(tap_address(tb.UL, 2))
        case.run(3)
        case.reset(length)
        case.drain(10)
        read_taps(case)
        for register in (tb.REGISTER_STATUS, tb.REGISTER_SKEW0, tb.REGISTER_MODE, tb.REGISTER_STEP):
            case.read(register)
        case.write(tb.REGISTER_MODE, 0x08)
        case.drain(30)
    case.restart(2)
    case.drain(20)

    # reset during a packet
    case.chain = case.idle_chain
    header = case.edge
    case.send(tb.packet(tb.READ, tb.REGISTER_SKEW0, 0, 0, 0, 0x1234), gap=3)
    case.until(header + 5)
    case.reset(1)
    case.drain(4)
    case.write(tb.REGISTER_MODE, 0x08)
    case.send(tb.packet(tb.WRITE, tap_address(tb.LL, 3), 0x2AA, 0), gap=2)
    case.until(case.edge + 5)
    case.reset(2)
    case.drain(4)
    case.read(tap_address(tb.LL, 3))
    case.write(tb.REGISTER_MODE, 0x08)
    case.drain(4)

    # reset during a capture
    case.frames = {case.edge + 10}
    case.write(tb.REGISTER_CAPTURE, 1)
    case.drain()
    case.until(case.edge + 60)
    case.read(tb.REGISTER_CAPTURE)
    case.drain()
    case.restart(1)
    case.read(tb.REGISTER_CAPTURE)
    case.drain()
    case.frames = {case.edge + 6}
    case.write(tb.REGISTER_CAPTURE, 1)
    case.drain()
    case.until(case.edge + 530)
    case.read(tb.REGISTER_CAPTURE)
    case.read(0x400)
    case.read(0x401)
    case.read(0x7FF)
    case.drain()
    case.frames = None

    # reset during a gradient stream
    case.write(tb.REGISTER_MODE, 0x0F)
    case.drain(40)
    case.restart(1, mode=0x0F)
    case.drain(30)
    read_taps(case)
    return case


def ring(taps, seed, revision):
    case = Case("ring", taps, seed, revision, "ring packets: every register, counts, broadcasts, gaps and abandoned packets")
    rng = case.rng
    case.start()
    case.write(tb.REGISTER_STEP, 3)

    # addressed access, with gaps
    gap = lambda: rng.choice((0, 0, 0, 1, 2, 5))
    for fir in range(4):
        for tap in range(8):
            case.write(tap_address(fir, tap), rng.getrandbits(16), gap=gap)
            case.read(tap_address(fir, tap), gap=gap)
    case.drain()
    for address, data in ((tb.REGISTER_SKEW0, 0xFFC5), (tb.REGISTER_SKEW1, 0x0007), (tb.REGISTER_MODE, 0xFFF8),
                          (tb.REGISTER_MODE, 0x0034), (tb.REGISTER_MODE, 0x000C), (tb.REGISTER_STATUS, 0xFFFF),
                          (tb.REGISTER_CAPTURE, 0xFFFE), (tb.REGISTER_STEP, 0xFFFE), (tb.REGISTER_STEP, 0x0005),
                          (0x026, 0xFFFF), (0x3FF, 0x1234), (0x800, 0x00FF), (0x820, 0x0011),
                          (0x1024, 0x00AA), (0x8000, 0x0042), (0xFFFF, 0x0101), (0x0028, 0x0101), (0x0825, 0x0003)):
        case.write(address, data, gap=gap)
        case.read(address, gap=gap)
    case.write(0x400, 0xFFFF)
    case.drain()
    for address in (tb.REGISTER_SKEW0, tb.REGISTER_SKEW1, tb.REGISTER_MODE, tb.REGISTER_STATUS, tb.REGISTER_CAPTURE,
                    tb.REGISTER_STEP, 0x026, 0x2F, 0x3FF, 0x820, 0x821, 0x822, 0x8024, 0xF000, 0x0100, 0x0040,
                    0x1001, 0x0825, 0x8025):
        case.read(address)
    case.write(tb.REGISTER_MODE, 0x08)
    case.drain()
    read_taps(case)

    # broadcast writes
    for address, first, second in ((tb.REGISTER_SKEW0, 0x0013, 0x002C), (tb.REGISTER_SKEW1, 0x003E, 0x0001),
                                   (tb.REGISTER_MODE, 0x002C, 0x0018), (tb.REGISTER_CAPTURE, 0x0001, 0x0001),
                                   (tb.REGISTER_STATUS, 0x0FFF, 0x0000), (0x026, 0x0001, 0x0002),
                                   (0x0801, 0x0033, 0x0044), (tap_address(tb.LL, 4), 0x1F3, 0x20C),
                                   (tap_address(tb.UU, 7), 0x0AA, 0x155), (tb.REGISTER_SKEW0, 0x003D, 0x0022),
                                   (tb.REGISTER_MODE, 0x0000, 0x000C), (tb.REGISTER_MODE, 0x0004, 0x0008),
                                   (tap_address(tb.UL, 0), 0x2C5, 0x13A), (tb.REGISTER_STEP, 0x0002, 0x0001),
                                   (tb.REGISTER_STEP, 0x0003, 0x0000), (tb.REGISTER_STEP, 0x0001, 0x0002),
                                   (tb.REGISTER_SKEW1, 0x002A, 0x0015)):
        for count, data in ((0, first), (3, second)):
            case.write(address, data, count=count, broadcast=1)
            case.drain(count + 2)
            case.read(address)
            case.read(tb.REGISTER_CAPTURE)
    case.drain()
    case.write(tb.REGISTER_SKEW0, 0)
    case.write(tb.REGISTER_SKEW1, 0)
    case.write(tb.REGISTER_MODE, 0x08)
    case.drain(70)

    # counts
    for count in (1, 2, 31, 16, 0, 30):
        case.write(tap_address(tb.UU, 1), rng.getrandbits(10), count=count)
        case.read(tap_address(tb.UU, 1), count=count)
        case.read(tap_address(tb.UU, 1))
    case.drain()

    # ignored opcodes
    for opcode in (2, 3):
        flits = tb.packet(opcode, tap_address(tb.LL, 1), 0x1FF, 0)
        case.send(flits)
        case.read(tap_address(tb.LL, 1))
    case.drain()

    # abandoned packets
    flits = tb.packet(tb.WRITE, tap_address(tb.LL, 2), 0x111, 0)
    case.send(flits[:2])
    case.read(tap_address(tb.LL, 2))
    flits = tb.packet(tb.WRITE, tap_address(tb.LL, 2), 0x122, 0)
    case.send(flits[:3])
    case.read(tap_address(tb.LL, 2))
    flits = tb.packet(tb.READ, tap_address(tb.LL, 2), 0, 0, 0, 0x5555)
    case.send(flits[:1])
    case.send(flits[:3])
    case.read(tap_address(tb.LL, 2))
    case.drain(3)

    # flits outside a packet
    case.read(tap_address(tb.LL, 0))
    for _ in range(3):
        case.ring.append((rng.getrandbits(16), 1, 0, None))
    case.read(tap_address(tb.LL, 0))
    case.drain()

    # broadcast countdown and pending
    for count in (0, 3, 7, 31):
        header = flits_start_edge(case)
        case.write(tap_address(tb.LU, 3), rng.getrandbits(10), count=count, broadcast=1)
        perform = header + 3 + count
        case.drain()
        case.until(max(case.edge, perform - 4))
        for _ in range(3):
            case.read(tap_address(tb.LU, 3))
        case.drain()
        case.until(max(case.edge, perform + 2))
        case.read(tap_address(tb.LU, 3))
        case.drain()
    for offset, value in ((0, 0x0F1), (-1, 0x0F2), (1, 0x0F3)):
        header = flits_start_edge(case)
        case.write(tap_address(tb.UL, 2), value, count=6, broadcast=1)
        perform = header + 3 + 6
        case.drain()
        case.until(perform + offset - 2)
        case.write(tap_address(tb.UL, 1), value, count=0, broadcast=1)
        case.drain(2)
        case.read(tap_address(tb.UL, 1))
        case.read(tap_address(tb.UL, 2))
        case.drain()
    header = flits_start_edge(case)
    case.write(tap_address(tb.UL, 3), 0x0AA, count=20, broadcast=1)
    case.write(tap_address(tb.UL, 3), 0x155, count=0, broadcast=1)
    case.write(tap_address(tb.UL, 4), 0x155, count=0, broadcast=1)
    case.read(tap_address(tb.UL, 3), broadcast=1)
    case.drain()
    case.until(header + 30)
    case.read(tap_address(tb.UL, 3))
    case.read(tap_address(tb.UL, 4))
    case.write(tap_address(tb.UL, 4), 0x155, count=0, broadcast=1)
    case.read(tap_address(tb.UL, 4))
    case.drain()

    # addressed and broadcast write meet
    header = flits_start_edge(case)
    case.write(tb.REGISTER_SKEW1, 11, count=4, broadcast=1)
    case.write(tb.REGISTER_SKEW1, 22, count=0)
    case.write(tap_address(tb.UU, 2), 0x033, count=4, broadcast=1)
    case.drain()
    case.write(tap_address(tb.UU, 2), 0x044, count=0)
    case.read(tb.REGISTER_SKEW1)
    case.read(tap_address(tb.UU, 2))
    case.drain(10)

    # write and update meet
    hop = 4
    adapted = 2 * taps - 1
    case.words.update({case.edge + offset: (0, offset % adapted, hop) for offset in range(2, 12)})
    case.run(14)
    for index, (data, broadcast) in enumerate(((0x0F0, 0), (0x30F, 1), (0x001, 0))):
        tap_index = 1 + index
        fir, tap = tb.tap_of_index(tap_index, taps)
        arrival = case.edge + 8
        case.totals[arrival] = (100, tap_index)
        update = arrival + hop + 1
        count = 2 if broadcast else 0
        case.until(update - 3 - count)
        case.write(tap_address(fir, tap), data, count=count, broadcast=broadcast)
        case.drain()
        case.read(tap_address(fir, tap))
        case.drain()
    for offset in (-1, 0, 1):
        fir, tap = tb.tap_of_index(0, taps)
        arrival = case.edge + 8
        case.totals[arrival] = (-3, 0)
        update = arrival + hop + 1
        case.until(update + offset - 1)
        case.read(tap_address(fir, tap))
        case.drain()
    case.run(10)
    return case


def chain(taps, seed, revision):
    case = Case("chain", taps, seed, revision, "gradient chain and totals of an inner instance: index, hold, updates and steps")
    rng = case.rng
    case.start()
    adapted = 2 * taps - 1

    # index learning
    for hop in (3, 31, 0, 9):
        first = case.edge + 2
        for offset in range(40):
            total = rng.choice((0, 1, -1, 0x7FFF, -0x8000, -2, 2)) if offset % 3 else rng.getrandbits(16)
            case.words[first + offset] = (total, (offset * 2 + 1) % adapted, hop)
        case.words[first + 41] = (0x7FFE, adapted, hop)
        case.read(tb.REGISTER_STATUS)
        case.run(45)

        # totals after the hold
        case.read(tb.REGISTER_STATUS)
        case.drain()
        start = case.edge + 4
        for offset in range(2 * adapted + 6):
            tap_index = offset % (adapted + 3)
            case.totals[start + offset] = (rng.choice((1, -1, 0, 0x7FFF, -0x8000, 5, -17)), tap_index)
        case.words.update({start + offset: (rng.getrandbits(16), rng.randrange(adapted), hop) for offset in range(40)})
        case.run(4)
        for _ in range(6):
            case.read(tap_address(rng.choice((tb.LU, tb.UL)), rng.randrange(taps)))
        case.drain(40)
        read_taps(case)

    # hold of every index
    case.write(tb.REGISTER_STEP, 3)
    case.drain()
    previous = 31
    for hop in [1, 2, 3, 4, 5, 8, 16, 31, 0, 21, 10] + [hop for hop in range(32) if hop not in (1, 2, 3, 4, 5, 8, 16, 31, 0, 21, 10)]:
        case.run(max(previous, hop) + 3)
        previous = hop
        first = case.edge + 2
        for offset in range(3):
            case.words[first + offset] = (rng.getrandbits(16), offset, hop)
        case.run(5)
        for turn in range(4 if hop in (1, 3, 8, 16, 31, 0) else 2):
            tap_index = rng.randrange(adapted)
            fir, tap = tb.tap_of_index(tap_index, taps)
            arrival = case.edge + 6
            case.totals[arrival] = (rng.choice((-40, 77, 1, -1)), tap_index)
            update = arrival + hop + 1
            case.until(update - 2 + turn % 2)
            case.read(tap_address(fir, tap))
            case.drain(2)

    # steps and limits
    for step, value in ((1, 0x1FE), (2, 0x203), (3, 0x1F0), (0, 0x200)):
        case.write(tb.REGISTER_STEP, step | 0xFFFC)
        for tap in range(1, taps):
            case.write(tap_address(tb.UL, tap), value)
            case.write(tap_address(tb.LU, tap), value ^ 0x3FF)
        case.write(tap_address(tb.LU, 0), value)
        case.drain(4)
        start = case.edge + 2
        for offset in range(3 * adapted):
            direction = -1 if value < 0x200 else 1
            case.totals[start + offset] = (direction * (offset % 4), offset % adapted)
            case.words[start + offset] = (rng.getrandbits(16), offset % adapted, 9)
        case.run(3 * adapted + 14)
        read_taps(case)

    # totals in bursts
    def stream(edge):
        inputs = case.idle_chain(edge)
        inputs.update(west_gradient_sum=rng.getrandbits(16), west_gradient_tap=rng.randrange(adapted),
                      west_gradient_hop=7, west_gradient_valid=1)
        if edge % 50 < 20:
            inputs.update(east_total_sum=rng.randint(-4, 4) & 0xFFFF, east_total_tap=rng.randrange(16),
                          east_total_valid=rng.getrandbits(1))
        return inputs
    case.chain = stream
    case.write(tb.REGISTER_STEP, 2)
    case.drain(240)
    read_taps(case)

    # carry and borrow across every bit
    patterns = [((1 << bit) + offset, wanted) for bit in range(16) for offset, wanted in ((0, -2), (1, -2), (-1, 2), (-2, 2))]
    patterns += [(0xFFFE, 2), (0x0002, -2), (0x7FFF, 2), (0x8000, -2), (0x8001, -2), (0xFFFF, 2)]

    def sweep(edge):
        inputs = case.idle_chain(edge)
        if patterns:
            gradient = case.model.gradient[edge - 1]
            total, wanted = patterns[0]
            choices = [tap for tap in range(adapted) if gradient[tap] == wanted]
            if choices:
                patterns.pop(0)
                inputs.update(west_gradient_sum=total & 0xFFFF, west_gradient_tap=rng.choice(choices),
                              west_gradient_hop=11, west_gradient_valid=1)
        return inputs
    case.chain = sweep
    case.run(200)
    assert not patterns, "no gradient of the wanted value for some sums"
    case.chain = case.idle_chain
    case.run(40)

    # index change while a total is held
    case.chain = case.idle_chain
    case.write(tb.REGISTER_STEP, 3)
    case.drain(40)
    for before, after in ((4, 12), (12, 2)):
        first = case.edge + 2
        for offset in range(3):
            case.words[first + offset] = (0, offset, before)
        case.run(6)
        arrival = case.edge + 4
        case.totals[arrival] = (50, 1)
        case.words[arrival + 2] = (0, 0, after)
        for delay in (2, 6, 10, 14, 18):
            case.until(arrival + delay - 1)
            case.read(tap_address(tb.LU, 1))
            case.drain()
        case.run(20)
    read_taps(case)
    return case


def ends(taps, seed, revision):
    case = Case("ends", taps, seed, revision, "a row of one, a west end and an east end alone: words in rotation, run, stop, "
                "steps, and west end and index changes under totals")
    rng = case.rng
    case.start()
    adapted = 2 * taps - 1

    # row of one
    def junk(edge):
        inputs = case.idle_chain(edge)
        inputs.update(west_gradient_valid=1, west_gradient_hop=rng.getrandbits(5),
                      west_gradient_tap=rng.randrange(adapted), east_total_valid=1,
                      east_total_tap=rng.randrange(adapted), east_total_sum=rng.randint(-3, 3) & 0xFFFF)
        return inputs
    case.write(tb.REGISTER_MODE, 0x0B)
    case.read(tb.REGISTER_STATUS)
    case.drain(4)
    case.chain = junk
    case.run(16)
    for mode, step in ((0x0F, 0), (0x0B, 0), (0x0F, 1), (0x0F, 3), (0x07, 2), (0x0B, 2)):
        case.write(tb.REGISTER_STEP, step)
        case.write(tb.REGISTER_MODE, mode)
        for _ in range(6):
            case.read(tap_address(rng.choice((tb.LU, tb.UL)), rng.randrange(taps)), gap=rng.randint(0, 9))
        case.drain(rng.randint(30, 90))
        read_taps(case)

    # west end alone
    case.chain = case.idle_chain
    case.write(tb.REGISTER_MODE, 0x09)
    case.drain(4)
    case.chain = junk
    case.write(tb.REGISTER_MODE, 0x0D)
    case.drain(60)
    case.write(tb.REGISTER_MODE, 0x09)
    case.drain(10)
    read_taps(case)

    # west end and index changes under totals
    hops = [None]

    # totals name the taps in rotation, and no index below, nor any step between two of them, is a
    # multiple of 2*TAPS-1 for any TAPS, so an update taken with the wrong cycle's index hits another tap
    def traffic(edge):
        inputs = case.idle_chain(edge)
        inputs.update(east_total_sum=rng.choice((1, -1, 2, -3, 0x7FFF, -0x8000)) & 0xFFFF,
                      east_total_tap=edge % adapted, east_total_valid=1)
        if hops[-1] is not None:
            inputs.update(west_gradient_sum=rng.getrandbits(16), west_gradient_tap=rng.randrange(adapted),
                          west_gradient_hop=hops[-1], west_gradient_valid=1)
        return inputs
    case.chain = traffic
    case.write(tb.REGISTER_MODE, 0x08)
    case.drain(4)
    case.write(tb.REGISTER_MODE, 0x09)
    case.drain(4)
    hops.append(3)
    case.write(tb.REGISTER_MODE, 0x08)
    case.read(tb.REGISTER_STATUS)
    case.drain(8)
    for hop in (4, 6, 2, 14, 31, 29):
        hops.append(hop)
        case.run(8)
    case.write(tb.REGISTER_MODE, 0x0D)
    case.drain(6)
    hops.append(10)
    case.write(tb.REGISTER_MODE, 0x08)
    case.read(tb.REGISTER_STATUS)
    case.drain(12)
    case.chain = case.idle_chain
    read_taps(case)

    # east end alone
    case.chain = case.idle_chain
    case.run(4)
    case.write(tb.REGISTER_MODE, 0x0A)
    case.drain(4)
    for hop in (2, 6, 1, 0):
        start = case.edge + 2
        for offset in range(8 * adapted):
            sums = (-1, 1, 0, 3, -6, 0x8000, 2, -2, 4, -4) + tuple((1 << bit) + delta for bit in range(2, 16)
                                                                    for delta in (-2, 0, 2))
            case.words[start + offset] = (rng.choice(sums), (offset + hop) % adapted, hop)
        case.read(tb.REGISTER_STATUS)
        case.run(8 * adapted + 12)
        read_taps(case)
    return case


def soak(taps, seed, revision):
    case = Case("soak", taps, seed, revision, "constrained random traffic, ring packets and resets for an inner instance")
    rng = case.rng
    case.start()
    adapted = 2 * taps - 1
    registers = ([tap_address(fir, tap) for fir in range(4) for tap in range(8)]
                 + [tb.REGISTER_SKEW0, tb.REGISTER_SKEW1, tb.REGISTER_MODE, tb.REGISTER_STATUS, tb.REGISTER_CAPTURE,
                    tb.REGISTER_STEP, 0x026, 0x0FF, 0x0820, 0x4000])

    def chain(edge):
        inputs = case.idle_chain(edge)
        if rng.random() < 0.7:
            inputs.update(west_gradient_sum=rng.getrandbits(16), west_gradient_tap=rng.randrange(adapted),
                          west_gradient_hop=6, west_gradient_valid=1)
        if rng.random() < 0.5:
            inputs.update(east_total_sum=rng.choice((0, 1, -1, 2, -3, 0x7FFF, -0x8000)) & 0xFFFF,
                          east_total_tap=rng.randrange(adapted + 2), east_total_valid=1)
        return inputs
    case.chain = chain
    case.west_valid = lambda edge: rng.choice((7, 7, 7, 7, 3, 1, 6, 0))
    case.sign_valid = lambda edge: rng.choice((7, 7, 7, 7, 3, 5, 0))
    case.extremes = 0.2
    gap = lambda: rng.choice((0, 0, 0, 0, 1, 3))
    while case.edge < 4400:
        choice = rng.random()
        address = rng.choice(registers)
        if case.edge % 900 > 880 and not case.ring:
            case.restart(rng.randint(1, 3), mode=rng.choice((0x08, 0x0C)))
            continue
        if choice < 0.35:
            case.read(address, count=rng.choice((0, 0, 0, 1, 17)), gap=gap)
        elif choice < 0.6:
            if address == tb.REGISTER_MODE:
                data = rng.getrandbits(16) & ~0x3 | (0x8 if rng.random() < 0.8 else 0)
            elif address in (tb.REGISTER_SKEW0, tb.REGISTER_SKEW1):
                data = rng.randrange(64)
            elif address == tb.REGISTER_CAPTURE:
                data = 0
            else:
                data = rng.getrandbits(16)
            case.write(address, data, count=rng.choice((0, 0, 0, 2)), gap=gap)
        elif choice < 0.7 and case.model.pending is None and not case.ring:
            if address in (tb.REGISTER_MODE, tb.REGISTER_CAPTURE):
                address = tap_address(tb.LU, 2)
            count = rng.randrange(7)
            case.write(address, rng.randrange(64), count=count, broadcast=1)
            case.drain(count + 2)
        elif choice < 0.8:
            opcode = rng.randrange(4)
            flits = tb.packet(opcode, address, rng.getrandbits(16), rng.choice((0, 0, 3)), 0, rng.getrandbits(16))
            case.send(flits[:rng.randint(1, 3)], gap)
        else:
            case.run(rng.randint(1, 30))
        if len(case.ring) > 12:
            case.drain()
    case.drain(20)
    read_taps(case)
    return case


def saturation(taps, seed, revision):
    case = Case("saturation", taps, seed, revision, "STATUS[6]: clipping of each sample both ways, sums at 511 and "
                "-512, invalid words, hold, every kind of clear, a set and a clear at one edge, and resets")
    rng = case.rng
    fields = tb.fields_for(taps)
    table = clipping_taps(rng, taps)
    traffic = PlannedBlocks(case, table)
    plan = traffic.plan

    # what the case must show
    expected = []

    def expect(edge, flag):
        expected.append((edge, flag))

    def later(cycles):
        """An edge that many cycles after the ring is idle."""
        case.drain()
        return case.edge + cycles

    def probe(edge):
        """A STATUS read whose address flit is registered at edge."""
        case.drain()
        case.until(edge - 1)
        case.read(tb.REGISTER_STATUS)

    def write_at(edge, data, count=0, broadcast=0, address=tb.REGISTER_STATUS):
        """A write performed at edge."""
        case.drain()
        case.until(edge - 3 - count)
        case.write(address, data, count=count, broadcast=broadcast)

    def clip_at(edge, wanted=None):
        plan(edge, wanted or {rng.randrange(4): rng.choice(("above", "below", "far above", "far below"))})

    def set_flag():
        edge = later(16)
        clip_at(edge)
        probe(edge + 1)
        case.drain()
        expect(edge, 1)

    def clear_flag():
        edge = later(6)
        write_at(edge, rng.getrandbits(16))
        probe(edge + 2)
        case.drain()
        expect(edge, 0)

    case.start()
    write_taps(case, table)
    case.run(8)

    # sums that round to exactly 511 or -512
    edge = later(16)
    first = edge
    for sample in range(4):
        for name in ("top", "bottom", "top edge", "bottom edge"):
            plan(edge, {sample: name})
            edge += 3
    for probe_edge in range(first - 2, edge + 4, 6):
        probe(probe_edge)
    case.drain()
    expect(case.edge - 1, 0)

    # each sample past each end, from a clear flag, read in the cycle before the set and in the cycle of it
    for turn, (sample, name) in enumerate((sample, name) for name in ("above edge", "below edge", "far above",
                                                                      "far below") for sample in range(4)):
        edge = later(16)
        plan(edge, {sample: name})
        probe(edge - 1 if turn % 2 == 0 else edge)
        probe(edge + 4)
        case.drain()
        expect(edge - 1, 0)
        expect(edge, 1)
        clear_flag()
    edge = later(16)
    plan(edge, {0: "far above", 1: "far below", 2: "below", 3: "above"})
    plan(edge + 1, {1: "above", 3: "below"})
    probe(edge)
    case.drain()
    expect(edge, 1)
    clear_flag()

    # clipping words with north_valid 0: a west field invalid, the instance disabled, a skew write
    edge = later(16)
    for field in range(fields):
        plan(edge, {0: "far above", 1: "far below", 2: "above", 3: "below"}, hide=(field,))
        plan(edge + 1, {field % 4: "above"}, hide=(field,))
        edge += 4
    probe(edge)
    write = later(8)
    write_at(write, 0x00, address=tb.REGISTER_MODE)
    for aligned in range(write, write + 6):
        plan(aligned + 9, {aligned % 4: "far above", (aligned + 1) % 4: "below"})
    write_at(write + 6, 0x08, address=tb.REGISTER_MODE)
    write = later(6)
    write_at(write, 0, address=tb.REGISTER_SKEW0)
    for aligned in range(write, write + 3):
        plan(aligned + 9, {aligned % 4: "far below"})
    probe(write + 13)
    case.drain(2)
    expect(case.edge - 1, 0)
    set_flag()

    # held through traffic, reads and writes elsewhere
    for bit in range(6):
        address = tb.REGISTER_STATUS ^ (1 << bit)
        data = rng.getrandbits(16)
        if address == tb.REGISTER_SKEW0:
            data = 0
        elif address < 0x020:
            data = table[address >> 3][address & 7] & 0x3FF
        case.write(address, data, gap=rng.choice((0, 1)))
        case.read(tb.REGISTER_STATUS)
        count = rng.choice((0, 2))
        case.write(address, data, count=count, broadcast=1)
        case.drain(count + 2)
        case.read(tb.REGISTER_STATUS)
    for count in (1, 7, 31):
        case.write(tb.REGISTER_STATUS, rng.getrandbits(16), count=count)
        case.read(tb.REGISTER_STATUS)
    case.read(tb.REGISTER_STATUS, broadcast=1)
    for opcode in (2, 3):
        case.send(tb.packet(opcode, tb.REGISTER_STATUS, rng.getrandbits(16)))
    case.send(tb.packet(tb.WRITE, tb.REGISTER_STATUS, 0)[:2])
    case.read(tb.REGISTER_STATUS)
    for address, count in ((tb.REGISTER_STEP, 0), (0x026, 3), (tap_address(tb.LL, 7), 2)):
        case.write(address, rng.getrandbits(16), count=count, broadcast=1)
        case.drain(count + 2)
        case.read(tb.REGISTER_STATUS)
    case.write(tb.REGISTER_STEP, 2, count=12, broadcast=1)
    case.write(tb.REGISTER_STATUS, 0, count=0, broadcast=1)
    case.read(tb.REGISTER_STATUS)
    case.drain(14)
    for _ in range(6):
        case.run(rng.randint(20, 50))
        case.read(tb.REGISTER_STATUS)
    case.drain()
    expect(case.edge - 1, 1)

    # every kind of clear, each from a set flag
    for data in (0x0000, 0xFFFF, 0x0040):
        write = later(6)
        write_at(write, data)
        probe(write + 2)
        expect(write - 1, 1)
        expect(write, 0)
        set_flag()
    write = later(6)
    write_at(write, rng.getrandbits(16), broadcast=1)
    probe(write + 2)
    expect(write, 0)
    set_flag()
    for count, read in ((3, -1), (2, 0), (31, 1)):
        write = later(6) + count
        write_at(write, rng.getrandbits(16), count=count, broadcast=1)
        probe(write + read)
        expect(write - 1, 1)
        expect(write, 0)
        set_flag()
    write = later(8)
    case.until(write - 3)
    case.send(tb.packet(tb.WRITE, tb.REGISTER_STATUS, rng.getrandbits(16))[:3])
    case.read(tb.REGISTER_STATUS)
    case.drain()
    expect(write, 0)
    set_flag()
    write = later(12)
    write_at(write, 0x0011, count=4, broadcast=1)
    case.write(tb.REGISTER_STATUS, 0x0022)
    case.read(tb.REGISTER_STATUS)
    case.drain()
    expect(write - 1, 1)
    expect(write, 0)
    set_flag()
    write = later(10)
    case.until(write - 7)
    case.write(tb.REGISTER_STATUS, rng.getrandbits(16), gap=2)
    case.read(tb.REGISTER_STATUS)
    case.drain()
    expect(write - 1, 1)
    expect(write, 0)

    # a set and a clear at one edge, from a set and from a clear flag, and a set one edge before the clear
    for flag, offset, count, broadcast in ((1, 0, 0, 0), (0, 0, 0, 0), (0, -1, 0, 0), (1, -1, 0, 0), (0, 1, 0, 0),
                                           (0, 0, 2, 1), (1, 0, 3, 1), (0, -1, 3, 1), (0, 0, 31, 1)):
        if flag:
            set_flag()
        else:
            clear_flag()
        write = later(16) + count
        clip_at(write + offset)
        write_at(write, rng.getrandbits(16), count=count, broadcast=broadcast)
        probe(write + 4 + count if broadcast else write + 2)
        case.drain()
        expect(write, int(offset == 0))
        expect(write + 1, int(offset >= 0))
    clear_flag()

    # resets with the flag set and clipping words in flight, then an access in the first cycle after each
    for length in (1, 4, 1):
        set_flag()
        start = later(20)
        for output in range(start - 6, start + length + 14):
            plan(output, {output % 4: "far above" if output % 2 else "far below"})
        case.until(start)
        case.reset(length)
        case.run(2)
        case.read(tb.REGISTER_STATUS)
        case.drain()
        expect(start + 2, 0)
        expect(case.edge - 1, 0)
        case.write(tb.REGISTER_MODE, 0x08)
        write_taps(case, table)
        probe(later(2))
        case.drain(4)
        expect(case.edge - 1, 0)

    # a set at the edge before a reset and at the edge in reset
    for offset in (-1, 0):
        clear_flag()
        reset = later(16)
        clip_at(reset + offset)
        case.until(reset - 2)
        case.reset(1)
        case.run(2)
        case.read(tb.REGISTER_STATUS)
        case.drain()
        expect(reset + offset, int(offset < 0))
        expect(reset, 0)
        case.write(tb.REGISTER_MODE, 0x08)
        write_taps(case, table)

    # addresses that differ from STATUS above bit 5 ignore writes
    set_flag()
    for bit in range(6, 16):
        case.write(tb.REGISTER_STATUS ^ (1 << bit), rng.getrandbits(16), gap=rng.choice((0, 1)))
        case.read(tb.REGISTER_STATUS)
    case.write(tb.REGISTER_STATUS ^ 0x800, rng.getrandbits(16), count=2, broadcast=1)
    case.drain(4)
    case.read(tb.REGISTER_STATUS)
    case.drain()
    expect(case.edge - 1, 1)
    clear_flag()
    case.run(10)

    # the case does what it says
    wrong = [f"{case.saturated[edge]} in cycle {edge}, planned {flag}" for edge, flag in expected
             if case.saturated[edge] != flag]
    wrong += traffic.misses()
    assert not wrong, "saturation case: " + "; ".join(wrong)
    return case


CASES = {
    "workload": workload,
    "skew": skew,
    "extremes": extremes,
    "capture": capture,
    "valid": valid_after_reset,
    "resets": resets,
    "ring": ring,
    "chain": chain,
    "ends": ends,
    "soak": soak,
}


def write_row_cases(args):
    import row_cases
    out = pathlib.Path(args.row)
    out.mkdir(parents=True, exist_ok=True)
    row_cases.check_bench_layout(ROOT / "tests" / "row" / "row_tb.sv")
    unknown = set(args.only or ()) - set(row_cases.ROW_CASES)
    if unknown:
        raise SystemExit(f"gen_cases: no row case named {', '.join(sorted(unknown))}")
    failed = 0
    for seed, (name, build) in enumerate(row_cases.ROW_CASES.items(), start=101):
        if args.only and name not in args.only:
            continue

        # an exception in the model skips only its own case. A case that misses a criterion of the model still
        # writes its file, so that its bench run goes ahead.
        try:
            case = build(args.taps, seed, args.revision)
        except Exception as error:
            failed += 1
            print(f"row {name}: FAIL in the model, {type(error).__name__}: {error}")
            continue
        (out / f"{name}.hex").write_text(case.text())
        print(f"row {name}: {len(case.lines)} cycles" + (f", {case.summary}" if case.summary else ""))
        for miss in case.misses:
            print(f"row {name}: FAIL in the model, {miss}")
        failed += bool(case.misses)
        if args.events:
            for k, instance in enumerate(case.row.instances):
                print(f"    instance {k}: " + ", ".join(f"{event} {count}" for event, count in sorted(instance.events.items())))
    return 1 if failed else 0


def rtl_taps():
    text = (ROOT / "rtl" / "tonbridge_sbr.sv").read_text()
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("gen_cases: no TAPS parameter found in rtl/tonbridge_sbr.sv")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=None, help="default: the RTL's TAPS")
    parser.add_argument("--revision", type=int, default=tb.METAL_REVISION, help="metal revision in STATUS[15:12]")
    parser.add_argument("--out", default=None, help="default: tests/cases, or tests/cases/revision_N for another revision")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--events", action="store_true", help="list what the model saw in each case")
    parser.add_argument("--row", metavar="FOLDER", help="write the row cases into FOLDER instead")
    args = parser.parse_args()
    if args.taps is None:
        args.taps = rtl_taps()
    if args.row:
        return write_row_cases(args)
    out = ROOT / "tests" / "cases"
    if args.revision != tb.METAL_REVISION:
        out = out / f"revision_{args.revision}"
    out = pathlib.Path(args.out or out)
    out.mkdir(parents=True, exist_ok=True)
    check_bench_layout(ROOT / "tb" / "tonbridge_sbr_tb.sv")
    cases = dict(CASES)
    if args.revision >= tb.SATURATION_REVISION:
        cases["saturation"] = saturation
    for seed, (name, build) in enumerate(cases.items(), start=1):
        if args.only and name not in args.only:
            continue
        case = build(args.taps, seed, args.revision)
        (out / f"{name}.hex").write_text(case.text())
        valid = sum(line[1]["north_valid"] for line in case.lines)
        print(f"{name}: {len(case.lines)} cycles, {valid} with north_valid")
        if args.events:
            for event, count in sorted(case.model.events.items()):
                print(f"    {event}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
