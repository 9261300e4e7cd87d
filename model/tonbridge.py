"""Cycle-accurate reference model of tonbridge_sbr at its ports, alone and in a row."""

IDLE, ARMED, RUNNING, DONE = 0, 1, 2, 4
LL, LU, UL, UU = 0, 1, 2, 3

REGISTER_SKEW0 = 0x020
REGISTER_SKEW1 = 0x021
REGISTER_MODE = 0x022
REGISTER_CAPTURE = 0x023
REGISTER_STATUS = 0x024
REGISTER_STEP = 0x025
CAPTURE_BASE = 0x400
CAPTURE_END = 0x7FF

# the result in cycle o is filtered with the taps held in cycle o - 5, four cycles after its aligned word
TAP_CYCLE = 4

# a reset at any edge from o + 1 to o + 4 clears the gradient register of the block whose result is in cycle o
GRADIENT_RESET_FIRST = 1

# metal revision in STATUS[15:12], which the base layers alone read as 0
METAL_REVISION = 1

# first metal revision with the saturation flag in STATUS[6]
SATURATION_REVISION = 2

INPUTS = (
    ("rst_core_n", 1), ("south_path0_sample", 16), ("south_path1_sample", 16), ("south_frame", 1),
    ("scan_en", 1), ("scan_in", 8),
    ("west_overlap_path0", 48), ("west_overlap_path1", 48), ("west_overlap_valid", 3),
    ("west_sign", 12), ("west_sign_valid", 3),
    ("west_gradient_sum", 16), ("west_gradient_tap", 4), ("west_gradient_hop", 5), ("west_gradient_valid", 1),
    ("west_ring_data", 16), ("west_ring_valid", 1), ("west_ring_start", 1),
    ("east_total_sum", 16), ("east_total_tap", 4), ("east_total_valid", 1),
)

OUTPUTS = (
    ("north_sample", 40), ("north_valid", 1),
    ("east_overlap_path0", 48), ("east_overlap_path1", 48), ("east_overlap_valid", 3),
    ("east_sign", 12), ("east_sign_valid", 3),
    ("east_gradient_sum", 16), ("east_gradient_tap", 4), ("east_gradient_hop", 5), ("east_gradient_valid", 1),
    ("west_total_sum", 16), ("west_total_tap", 4), ("west_total_valid", 1),
    ("east_ring_data", 16), ("east_ring_valid", 1), ("east_ring_start", 1),
)

class Ambiguous(Exception):
    """The stimulus reaches a case that the interface specification leaves open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def byte(word, index):
    return signed(word >> (8 * index), 8)


def round_half_away(value):
    magnitude = (abs(value) + 128) >> 8
    return magnitude if value >= 0 else -magnitude


def round_saturate(value):
    return max(-512, min(511, round_half_away(value)))


def clipped(value):
    """Whether saturation forces the sample, as against a sum that rounds to exactly 511 or -512."""
    return not -512 <= round_half_away(value) <= 511


def butterfly(p0, p1, odd):
    lower = (p0 + p1) >> 1
    upper = ((p1 - p0) if odd else (p0 - p1)) >> 1
    return lower, upper


def filter_words(taps, words):
    """(yL, yU) at the even and the odd own position, in units of 2^-8, from the path words of a block by slot:
    0 for the own word and -1 - f for west field f."""
    lower = {}
    upper = {}
    for slot, (path0, path1) in words.items():
        for half in (0, 1):
            position = 2 * slot + half
            lower[position], upper[position] = butterfly(byte(path0, half), byte(path1, half), half)
    result = []
    for position in (0, 1):
        low = 0
        up = 0
        for j in range(len(taps[LL])):
            low += taps[LL][j] * lower[position - j] + taps[LU][j] * upper[position - j]
            up += taps[UL][j] * lower[position - j] + taps[UU][j] * upper[position - j]
        result.extend((low, up))
    return tuple(result)


def recombine(result):
    """The four north samples of a filter result, before rounding."""
    low0, up0, low1, up1 = result
    return low0 + up0, low0 - up0, low1 + up1, low1 - up1


def fields_for(taps):
    return (taps - 1 + 1) // 2


def tap_of_index(index, taps):
    """(FIR, tap) adapted under gradient index, or None past the last."""
    if index < taps:
        return (LU, index)
    if index <= 2 * taps - 2:
        return (UL, index - taps + 1)
    return None


def reset_taps(taps):
    table = [[0] * taps for _ in range(4)]
    table[LL][0] = 0x100
    table[UU][0] = 0x100
    return table


class Instance:
    """One tonbridge_sbr. step() takes the inputs sampled at an edge and returns the outputs in the cycle after it."""

    def __init__(self, taps=5, tap_cycle=TAP_CYCLE, metal_revision=METAL_REVISION):
        assert 3 <= taps <= 7
        assert 0 <= metal_revision <= 15
        self.taps_count = taps
        self.metal_revision = metal_revision
        self.fields = fields_for(taps)
        self.adapted = 2 * taps - 1
        self.tap_cycle = tap_cycle
        self.edge = -1
        self.acted = False
        self.rst = []
        self.reset_at = []
        self.south = []
        self.frame = []
        self.west_overlap = []
        self.west_sign = []
        self.taps_history = []
        self.aligned = []
        self.north_valid = []
        self.results = []
        self.gradient = []
        self.totals = []
        self.capture_memory = [None] * 512
        self.capture_state = IDLE
        self.capture_start = None
        self.events = {}
        self.reset_control()

    def reset_control(self):
        self.taps = reset_taps(self.taps_count)
        self.skew = [0, 0]
        self.valid_from = [None, None]
        self.west_end = 0
        self.east_end = 0
        self.run = 0
        self.enable = 0
        self.step_shift = 0
        if self.capture_state == RUNNING or (self.capture_state == ARMED and self.capture_start is not None):
            self.capture_memory = [None] * 512
        self.capture_state = IDLE
        self.capture_start = None
        self.pending = None
        self.scheduled = []
        self.phase = 0
        self.packet = None
        self.chain = (0, 0, 0, 0)
        self.rotation = 0
        self.index = None
        self.index_before = (0, 0)
        self.saturated = 0
        self.status_written = None

    def count(self, event):
        self.events[event] = self.events.get(event, 0) + 1

    def was_reset(self, first, last):
        """Whether any edge from first to last, both included, was in reset."""
        return any(self.reset_at[e] for e in range(max(first, 0), last + 1))

    def index_now(self):
        if self.west_end:
            return 1, 0
        if self.index is None:
            return 0, 0
        return 1, self.index


    # register access

    def read_register(self, address):
        """The value of a register in the current cycle."""
        if address < 0x020:
            fir, tap = address >> 3, address & 7
            if tap >= self.taps_count:
                return 0
            return self.taps[fir][tap] & 0xFFFF
        if address in (REGISTER_SKEW0, REGISTER_SKEW1):
            return self.skew[address - REGISTER_SKEW0]
        if address == REGISTER_MODE:
            return self.west_end | self.east_end << 1 | self.run << 2 | self.enable << 3
        if address == REGISTER_CAPTURE:
            return self.capture_state
        if address == REGISTER_STATUS:
            known, index = self.index_now()
            if self.saturated:
                self.count("STATUS read with the flag set")
            return self.metal_revision << 12 | self.taps_count << 8 | self.saturated << 6 | known << 5 | index
        if address == REGISTER_STEP:
            return self.step_shift
        if CAPTURE_BASE <= address <= CAPTURE_END:
            start = self.capture_start
            if start is not None and start <= self.edge <= start + 511:
                self.count("capture data read while a word is written")
                return 0
            word = self.capture_memory[(address >> 1) & 0x1FF]
            if word is None:
                raise Ambiguous(f"read of capture data at edge {self.edge} that no completed capture wrote")
            return (word >> 16 if address & 1 else word) & 0xFFFF
        return 0

    def write_register(self, address, data, written):
        e = self.edge
        if address < 0x020:
            fir, tap = address >> 3, address & 7
            if tap < self.taps_count:
                self.taps[fir][tap] = signed(data, 10)
                written.add((fir, tap))
                self.count("tap write")
            else:
                self.count("write to an absent tap")
        elif address in (REGISTER_SKEW0, REGISTER_SKEW1):
            path = address - REGISTER_SKEW0
            self.skew[path] = min(data & 0x3F, 60)
            self.count("skew write" if data & 0x3F <= 60 else "skew write above 60")
            self.valid_from[path] = e
        elif address == REGISTER_MODE:
            self.west_end = data & 1
            self.east_end = (data >> 1) & 1
            self.run = (data >> 2) & 1
            self.enable = (data >> 3) & 1
        elif address == REGISTER_STEP:
            self.step_shift = data & 3
        elif address == REGISTER_STATUS:
            if self.metal_revision >= SATURATION_REVISION:
                self.count("saturation flag cleared" if self.saturated else "STATUS written with the flag clear")
                self.saturated = 0
                self.status_written = e
        elif address == REGISTER_CAPTURE and data & 1:
            if self.capture_state in (IDLE, DONE):
                self.capture_state = ARMED
                self.capture_start = None
                self.count("capture armed")
            else:
                self.count("capture armed again")

    # one edge

    def step(self, inputs):
        self.edge += 1
        e = self.edge
        self.rst.append(inputs["rst_core_n"] & 1)
        in_reset = e >= 2 and self.rst[e - 2] == 0
        self.reset_at.append(in_reset)
        self.acted = self.acted or in_reset
        self.south.append((inputs["south_path0_sample"] & 0xFFFF, inputs["south_path1_sample"] & 0xFFFF))
        self.frame.append(inputs["south_frame"] & 1)
        accept = 0 if in_reset else 7
        self.west_overlap.append(((inputs["west_overlap_path0"], inputs["west_overlap_path1"]),
                                  inputs["west_overlap_valid"] & accept))
        self.west_sign.append((inputs["west_sign"], inputs["west_sign_valid"] & accept))
        outputs = self.step_reset() if in_reset else self.step_active(inputs)
        outputs["scan_out"] = 0
        outputs["control_known"] = int(self.acted)
        return outputs

    def step_reset(self):
        if self.saturated:
            self.count("saturation flag cleared by a reset")
        self.reset_control()
        self.taps_history.append([row[:] for row in self.taps])
        self.aligned.append(None)
        self.north_valid.append(False)
        self.results.append(None)
        self.gradient.append([0] * self.adapted)
        self.totals.append((0, 0, 0))
        outputs = {name: 0 for name, _ in OUTPUTS}
        outputs["dc"] = set()
        return outputs

    def step_active(self, inputs):
        e = self.edge
        dc = set()
        if e >= 1 and self.reset_at[e - 1]:
            self.valid_from = [e, e]
        west_end, east_end, run, step_shift = self.west_end, self.east_end, self.run, self.step_shift
        capture_before = self.capture_state
        # the update at this edge uses the index as held two cycles before it
        known, index = self.index_before
        self.index_before = self.index_now()
        gradient_before = self.gradient[e - 1] if e >= 1 else [0] * self.adapted

        # ring flit
        forward, read_address, new_pending = self.ring(inputs)

        # register writes at this edge
        written = set()
        direct = [(address, data) for edge, address, data in self.scheduled if edge == e]
        self.scheduled = [item for item in self.scheduled if item[0] > e]
        broadcast = None
        if self.pending is not None and self.pending[2] == e:
            broadcast = self.pending[:2]
            self.pending = None
        for address, data in direct:
            if broadcast is None or broadcast[0] != address:
                self.write_register(address, data, written)
            else:
                self.count("addressed write lost to a broadcast")
        if broadcast is not None:
            self.write_register(broadcast[0], broadcast[1], written)
        if new_pending is not None:
            self.pending = new_pending

        # total update
        if known:
            self.apply_total(index, step_shift, written)

        # capture: word i is sampled at edge m + i and written at edge m + 1 + i
        if capture_before == RUNNING:
            offset = e - 1 - self.capture_start
            path0, path1 = self.south[e - 1]
            self.capture_memory[offset] = path1 << 16 | path0
            if offset == 511:
                self.capture_state = DONE
        elif capture_before == ARMED and self.capture_start is not None:
            path0, path1 = self.south[e - 1]
            self.capture_memory[0] = path1 << 16 | path0
            self.capture_state = RUNNING
        if self.capture_state == ARMED and self.capture_start is None and self.frame[e]:
            self.count("capture started")
            self.capture_start = e

        # gradient chain
        if west_end:
            if run:
                tap = self.rotation
                self.chain = (1, gradient_before[tap] & 0xFFFF, tap, 1)
                self.rotation = (self.rotation + 1) % self.adapted
            else:
                self.chain = (0, 0, 0, 0)
        elif inputs["west_gradient_valid"] & 1:
            tap = inputs["west_gradient_tap"] & 15
            hop = inputs["west_gradient_hop"] & 31
            addend = gradient_before[tap] if tap < self.adapted else None
            total = None if addend is None else (inputs["west_gradient_sum"] + addend) & 0xFFFF
            self.chain = (1, total, tap, (hop + 1) & 31)
            self.index = hop
        else:
            self.chain = (0, 0, 0, 0)

        # totals
        registered = (inputs["east_total_valid"] & 1, inputs["east_total_sum"] & 0xFFFF, inputs["east_total_tap"] & 15)
        returned = self.chain[:3]
        total = returned if east_end else registered
        if east_end != self.east_end:
            if (registered[0] or returned[0]) and (self.index is not None or self.west_end):
                raise Ambiguous(f"MODE.east_end changes at edge {e} with a valid total that can be applied")
            dc.add("total")
        self.totals.append(total)

        # gradient register, from the block whose result was four cycles ago
        self.gradient.append(self.local_gradient(e - 4))

        # taps of this cycle
        self.taps_history.append([row[:] for row in self.taps])

        # aligner, with the own field valid only while enabled
        aligned = [] if self.enable else None
        for path in (0, 1):
            source = e - 3 - self.skew[path]
            start = self.valid_from[path]
            if aligned is None or start is None or e - start < 3 + self.skew[path] or source < 0:
                aligned = None
                break
            aligned.append(self.south[source][path])
        self.aligned.append(aligned)

        # matrix fir and recombiner
        block = e - 9
        north_valid = False
        if block >= 0 and self.aligned[block] is not None and not self.was_reset(block, e):
            north_valid = all((self.west_overlap[block + 1 + f][1] >> f) & 1 for f in range(self.fields))
        result = self.filter(block) if north_valid else None
        self.north_valid.append(north_valid)
        self.results.append(result)

        # outputs
        outputs = {name: 0 for name, _ in OUTPUTS}
        outputs["dc"] = dc
        if north_valid:
            packed = 0
            clipping = False
            for slot, value in enumerate(recombine(result)):
                packed |= (round_saturate(value) & 0x3FF) << (10 * slot)
                if clipped(value):
                    clipping = True
                    self.count(f"sample {slot} clipped {'above' if value > 0 else 'below'}")
                elif abs(round_half_away(value)) in (511, 512):
                    self.count(f"sample {slot} at {round_half_away(value)} without clipping")
            outputs["north_sample"] = packed
            outputs["north_valid"] = 1

            # a set wins over a clear by a STATUS write at the same edge
            if clipping and self.metal_revision >= SATURATION_REVISION:
                if self.status_written == e:
                    self.count("saturation and a STATUS write at one edge")
                self.count("saturation while flagged" if self.saturated else "saturation flag set")
                self.saturated = 1
        elif block >= 0 and self.aligned[block] is not None and any(map(clipped, self.sums(block))):
            self.count("clipping word without north_valid")
        (west0, west1), west_valid = self.west_overlap[e]
        own0, own1 = aligned if aligned is not None else (0, 0)
        outputs["east_overlap_path0"] = own0 | (west0 & 0xFFFFFFFF) << 16
        outputs["east_overlap_path1"] = own1 | (west1 & 0xFFFFFFFF) << 16
        outputs["east_overlap_valid"] = int(aligned is not None) | (west_valid & 3) << 1
        sign_data, sign_valid = self.west_sign[e]
        outputs["east_sign"] = (self.sign_field(result) if north_valid else 0) | (sign_data & 0xFF) << 4
        outputs["east_sign_valid"] = int(north_valid) | (sign_valid & 3) << 1
        chain_valid, chain_sum, chain_tap, chain_hop = self.chain
        outputs["east_gradient_valid"] = chain_valid
        if chain_valid:
            if chain_sum is None:
                dc.add("gradient")
            outputs["east_gradient_sum"] = chain_sum or 0
            outputs["east_gradient_tap"] = chain_tap
            outputs["east_gradient_hop"] = chain_hop
        total_valid, total_sum, total_tap = total
        outputs["west_total_valid"] = total_valid
        if total_valid:
            if total_sum is None:
                dc.add("total")
            outputs["west_total_sum"] = total_sum or 0
            outputs["west_total_tap"] = total_tap
        ring_valid = inputs["west_ring_valid"] & 1
        if forward is None:
            ring_valid = 0
        outputs["east_ring_valid"] = ring_valid
        outputs["east_ring_start"] = inputs["west_ring_start"] & ring_valid
        outputs["east_ring_data"] = forward if ring_valid else 0

        # a read returns the value held in the cycle of its address flit
        if read_address is not None:
            self.packet["read"] = self.read_register(read_address)
        return outputs

    def ring(self, inputs):
        """Parse the flit sampled at this edge: (forwarded data or None, address to read, new pending write)."""
        e = self.edge
        data = inputs["west_ring_data"] & 0xFFFF
        forward, read_address, new_pending = data, None, None
        if not inputs["west_ring_valid"] & 1:
            return forward, read_address, new_pending
        if inputs["west_ring_start"] & 1:
            if self.phase:
                self.count("packet abandoned")
            count = (data >> 8) & 31
            self.packet = {"opcode": data >> 14, "broadcast": (data >> 13) & 1, "count": count,
                           "address": None, "read": None}
            self.phase = 1
            return (data & ~(31 << 8)) | (((count - 1) & 31) << 8), read_address, new_pending
        packet = self.packet
        if self.phase == 0:
            self.count("stray flit dropped")
            return None, read_address, new_pending
        target = packet["count"] == 0 and not packet["broadcast"]
        if self.phase == 1:
            packet["address"] = data
            if packet["opcode"] == 1 and target:
                read_address = data
            self.phase = 2
        elif self.phase == 2:
            if packet["opcode"] == 0 and target:
                self.scheduled.append((e + 1, packet["address"], data))
            if packet["opcode"] == 0 and packet["broadcast"]:
                # a write is pending in the cycles after its data flit and before the edge that performs it
                if self.pending is None or self.pending[2] == e:
                    new_pending = (packet["address"], data, e + 1 + packet["count"])
                    self.count(f"broadcast write, count {'0' if packet['count'] == 0 else 'above 0'}")
                    if self.pending is not None:
                        self.count("broadcast write at the edge that performs the pending one")
                else:
                    self.count("broadcast write while one is pending")
            self.phase = 3
        else:
            if packet["opcode"] == 1 and target:
                forward = packet["read"]
                self.count("read response")
            self.phase = 0
        return forward, read_address, new_pending

    def apply_total(self, index, step_shift, written):
        e = self.edge
        start = e - 1 - index
        if start < 0:
            return
        if self.was_reset(start, e):
            if self.totals[start][0]:
                self.count("held total lost to a reset")
            return
        valid, total, tap_index = self.totals[start]
        if not valid:
            return
        target = tap_of_index(tap_index, self.taps_count)
        if target is None:
            self.count("total for an absent tap index")
            return
        if target in written:
            self.count("update lost to a write")
            return
        if total is None:
            raise Ambiguous(f"total applied at edge {e} has an unspecified sum")
        value = signed(total, 16)
        direction = (value > 0) - (value < 0)
        fir, tap = target
        value = self.taps[fir][tap] - (direction << step_shift)
        self.count(f"update, step {1 << step_shift}" if -512 <= value <= 511 else "update at a limit")
        self.taps[fir][tap] = max(-512, min(511, value))

    def filter(self, block):
        """(yL, yU) at the even and the odd own position of a block, in units of 2^-8."""
        words = {0: tuple(self.aligned[block])}
        for field in range(self.fields):
            (west0, west1), _ = self.west_overlap[block + 1 + field]
            words[-1 - field] = ((west0 >> (16 * field)) & 0xFFFF, (west1 >> (16 * field)) & 0xFFFF)
        return filter_words(self.taps_history[block + self.tap_cycle], words)

    def sums(self, block):
        """The four unrounded samples of a block, valid or not."""
        return recombine(self.filter(block))

    @staticmethod
    def sign_field(result):
        low0, up0, low1, up1 = result
        return int(low0 < 0) | int(low1 < 0) << 1 | int(up0 < 0) << 2 | int(up1 < 0) << 3

    def local_gradient(self, output):
        """Gradient register contents at this edge, from the block whose result was in cycle output."""
        zero = [0] * self.adapted
        if output < 0 or not self.north_valid[output] or self.was_reset(output + GRADIENT_RESET_FIRST, output + 4):
            return zero
        fields = {0: self.sign_field(self.results[output])}
        for field in range(self.fields):
            data, valid = self.west_sign[output + 1 + field]
            if not (valid >> field) & 1:
                return zero
            fields[-1 - field] = (data >> (4 * field)) & 15
        lower = {}
        upper = {}
        for slot, bits in fields.items():
            for half in (0, 1):
                position = 2 * slot + half
                lower[position] = -1 if (bits >> half) & 1 else 1
                upper[position] = -1 if (bits >> (2 + half)) & 1 else 1
        gradient = []
        for index in range(self.adapted):
            fir, lag = tap_of_index(index, self.taps_count)
            if fir == LU:
                gradient.append(sum(lower[n] * upper[n - lag] for n in (0, 1)))
            else:
                gradient.append(sum(upper[n] * lower[n - lag] for n in (0, 1)))
        return gradient


class Row:
    """N abutted instances, the chip's return register from the east end to the west end, and the ring controller."""

    def __init__(self, count=4, taps=5, tap_cycle=TAP_CYCLE, metal_revision=METAL_REVISION):
        self.count = count
        self.instances = [Instance(taps, tap_cycle, metal_revision) for _ in range(count)]
        self.previous = [{name: 0 for name, _ in OUTPUTS} for _ in range(count)]
        self.returned = {name: 0 for name, _ in OUTPUTS}

    def step(self, resets, south, ring, spare):
        """resets, south: per instance; ring: (data, valid, start) from the controller; spare: the ignored end inputs."""
        outputs = []
        for k, instance in enumerate(self.instances):
            west = self.previous[k - 1] if k else self.returned
            east = self.previous[k + 1] if k + 1 < self.count else None
            inputs = {
                "rst_core_n": resets[k],
                "south_path0_sample": south[k][0], "south_path1_sample": south[k][1], "south_frame": south[k][2],
                "scan_en": 0, "scan_in": 0,
                "west_overlap_path0": west["east_overlap_path0"], "west_overlap_path1": west["east_overlap_path1"],
                "west_overlap_valid": west["east_overlap_valid"],
                "west_sign": west["east_sign"], "west_sign_valid": west["east_sign_valid"],
            }
            if k:
                inputs.update(west_gradient_sum=west["east_gradient_sum"], west_gradient_tap=west["east_gradient_tap"],
                              west_gradient_hop=west["east_gradient_hop"], west_gradient_valid=west["east_gradient_valid"],
                              west_ring_data=west["east_ring_data"], west_ring_valid=west["east_ring_valid"],
                              west_ring_start=west["east_ring_start"])
            else:
                inputs.update(west_gradient_sum=spare["west_gradient_sum"], west_gradient_tap=spare["west_gradient_tap"],
                              west_gradient_hop=spare["west_gradient_hop"], west_gradient_valid=spare["west_gradient_valid"],
                              west_ring_data=ring[0], west_ring_valid=ring[1], west_ring_start=ring[2])
            if east is not None:
                inputs.update(east_total_sum=east["west_total_sum"], east_total_tap=east["west_total_tap"],
                              east_total_valid=east["west_total_valid"])
            else:
                inputs.update(east_total_sum=spare["east_total_sum"], east_total_tap=spare["east_total_tap"],
                              east_total_valid=spare["east_total_valid"])
            outputs.append(instance.step(inputs))
        self.returned = self.previous[-1]
        self.previous = outputs
        return outputs

    def taps_equal(self):
        first = self.instances[0].taps
        return all(instance.taps == first for instance in self.instances[1:])


WRITE, READ = 0, 1


def packet(opcode, address, data=0, count=0, broadcast=0, response=0):
    """The four flits of a ring packet, as (data, start)."""
    header = opcode << 14 | broadcast << 13 | (count & 31) << 8
    return [(header, 1), (address & 0xFFFF, 0), (data & 0xFFFF, 0), (response & 0xFFFF, 0)]


def subband_pair(lower, upper, odd):
    """Path samples (p0, p1) whose butterflies give lower and upper at a position of that parity."""
    if odd:
        return lower - upper, lower + upper
    return lower + upper, lower - upper
