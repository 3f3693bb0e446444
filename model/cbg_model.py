# Star coupler reference model

import dataclasses

SAMPLES_PER_BIT = 12
STROBE_SAMPLE = 7
CHANNEL_IDLE_BITS = 11
TSS_MIN_BITS = 3
TSS_MAX_BITS = 15
CAS_MAX_BITS = 47
SYMBOL_MAX_BITS = 75
DTS_MAX_BITS = 255
GLITCH_TIMEOUT_CYCLES = 16
HEADER_BYTES = 5
TRAILER_BYTES = 3
BRANCHES = 16

HEADER_CRC_POLY = 0x385
HEADER_CRC_INIT = 0x01A
FRAME_CRC_POLY = 0x5D6DCB
FRAME_CRC_INIT = 0xFEDCBA

FAULT_CODING = 0
FAULT_HEADER_CRC = 1
FAULT_FRAME_CRC = 2
FAULT_BABBLING = 3
FAULT_MASQUERADE = 4
FAULT_CYCLE = 5
FAULT_LENGTH = 6
FAULT_FLAGS = 7

SEG_STATIC = 0
SEG_DYNAMIC = 1
SEG_SYMBOL = 2
SEG_NIT = 3


# CRCs

def crc_over_bits(bits, width, poly, init):
    register = init
    mask = (1 << width) - 1
    for bit in bits:
        feedback = ((register >> (width - 1)) & 1) ^ bit
        register = (register << 1) & mask
        if feedback:
            register ^= poly
    return register


def int_to_bits(value, width):
    return [(value >> (width - 1 - index)) & 1 for index in range(width)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(int_to_bits(byte, 8))
    return bits


def header_crc(sync, startup, frame_id, payload_length):
    bits = [int(sync), int(startup)]
    bits += int_to_bits(frame_id, 11)
    bits += int_to_bits(payload_length, 7)
    return crc_over_bits(bits, 11, HEADER_CRC_POLY, HEADER_CRC_INIT)


def frame_crc(data):
    return crc_over_bits(bytes_to_bits(data), 24, FRAME_CRC_POLY, FRAME_CRC_INIT)


# Frame layout

@dataclasses.dataclass
class Frame:
    frame_id: int
    cycle: int
    payload: bytes = b""
    sync: bool = False
    startup: bool = False
    preamble: bool = False
    null_frame_indicator: int = 1
    payload_length: int = None
    header_crc_value: int = None
    frame_crc_value: int = None

    def length_words(self):
        if self.payload_length is not None:
            return self.payload_length
        return len(self.payload) // 2

    def header_word(self):
        length = self.length_words()
        crc = self.header_crc_value
        if crc is None:
            crc = header_crc(self.sync, self.startup, self.frame_id, length)
        word = int(self.preamble) << 38
        word |= (self.null_frame_indicator & 1) << 37
        word |= int(self.sync) << 36
        word |= int(self.startup) << 35
        word |= (self.frame_id & 0x7FF) << 24
        word |= (length & 0x7F) << 17
        word |= (crc & 0x7FF) << 6
        word |= self.cycle & 0x3F
        return word

    def header_bytes(self):
        return self.header_word().to_bytes(HEADER_BYTES, "big")

    def to_bytes(self):
        body = self.header_bytes() + bytes(self.payload)
        crc = self.frame_crc_value
        if crc is None:
            crc = frame_crc(body)
        return body + crc.to_bytes(TRAILER_BYTES, "big")


def parse_header(data):
    word = int.from_bytes(bytes(data[:HEADER_BYTES]), "big")
    return {
        "preamble": (word >> 38) & 1,
        "null_frame_indicator": (word >> 37) & 1,
        "sync": (word >> 36) & 1,
        "startup": (word >> 35) & 1,
        "frame_id": (word >> 24) & 0x7FF,
        "payload_length": (word >> 17) & 0x7F,
        "header_crc": (word >> 6) & 0x7FF,
        "cycle": word & 0x3F,
    }


# Bit stream and waveform

def encode_bits(data, tss_bits=7, dts_bits=0):
    bits = [0] * tss_bits + [1]
    for byte in data:
        bits += [1, 0] + int_to_bits(byte, 8)
    bits += [0, 1]
    if dts_bits:
        bits += [0] * dts_bits + [1]
    return bits


def symbol_bits(low_bits):
    return [0] * low_bits + [1]


def sample_waveform(bits, start_ns, bit_period_ns, sample_count, sample_period_ns=100.0 / 12, idle=1):
    samples = []
    for index in range(sample_count):
        position = (index * sample_period_ns - start_ns) / bit_period_ns
        if 0 <= position < len(bits):
            samples.append(bits[int(position)])
        else:
            samples.append(idle)
    return samples


def sender_bit_period_ns(period_error_ppm):
    return 100.0 * (1.0 + period_error_ppm * 1e-6)


def add_glitches(samples, positions, width=1):
    result = list(samples)
    for position in positions:
        for offset in range(width):
            if 0 <= position + offset < len(result):
                result[position + offset] ^= 1
    return result


# Slot descriptor

@dataclasses.dataclass
class Descriptor:
    segment: int = SEG_STATIC
    startup_mode: bool = True
    slot_id: int = 0
    cycle: int = 0
    owner_valid: bool = False
    owner: int = 0
    length: int = 0
    sync: bool = False
    startup: bool = False


def header_check_faults(header, branch, descriptor):
    if descriptor.startup_mode:
        return []
    if descriptor.segment not in (SEG_STATIC, SEG_DYNAMIC):
        return [FAULT_BABBLING]
    if not descriptor.owner_valid or descriptor.owner != branch:
        return [FAULT_BABBLING]
    faults = []
    if header["frame_id"] != descriptor.slot_id:
        faults.append(FAULT_MASQUERADE)
    if header["cycle"] != descriptor.cycle:
        faults.append(FAULT_CYCLE)
    if descriptor.segment == SEG_STATIC and header["payload_length"] != descriptor.length:
        faults.append(FAULT_LENGTH)
    if header["sync"] != int(descriptor.sync) or header["startup"] != int(descriptor.startup):
        faults.append(FAULT_FLAGS)
    return faults


def symbol_check_faults(branch, descriptor):
    if descriptor.startup_mode or descriptor.segment == SEG_SYMBOL:
        return []
    return [FAULT_BABBLING]


# Branch receive path

WAIT_IDLE = "wait_idle"
IDLE = "idle"
LOW_PHASE = "low_phase"
BSS_HIGH = "bss_high"
BSS_LOW = "bss_low"
DATA = "data"
FES_LOW = "fes_low"
FES_HIGH = "fes_high"
TAIL = "tail"


class BranchReceiver:
    """One branch from RxD sample to rly_stream, rly_ok and decoded events."""

    def __init__(self, branch=0):
        self.branch = branch
        self.cycle = 0
        self.stage1 = 1
        self.stage2 = 1
        self.history = [1, 1, 1, 1]
        self.rly_stream = 1
        self.voted = 1
        self.sample_count = 0
        self.state = WAIT_IDLE
        self.recessive_bits = 0
        self.low_bits = 0
        self.bit_index = 0
        self.shift = 0
        self.data = []
        self.expected_bytes = 0
        self.header_crc_ok = False
        self.rly_ok = 0
        self.rise_cycle = None
        self.reported = False
        self.descriptor = Descriptor()
        self.latched = self.descriptor
        self.header = None
        self.low_allowed = False
        self.tss_cycle = None
        self.events = []

    def event(self, kind, **fields):
        fields["kind"] = kind
        fields["cycle"] = self.cycle
        fields["branch"] = self.branch
        self.events.append(fields)

    def fault(self, fault_class, drop=True):
        if drop:
            self.rly_ok = 0
        if self.reported:
            return
        self.reported = True
        self.event("fault", fault_class=fault_class)

    def step(self, rxd, descriptor=None, enabled=True):
        """Advance one CLK_CORE cycle; returns (rly_stream, rly_ok)."""
        self.cycle += 1
        if descriptor is not None:
            self.descriptor = descriptor

        # vote relay stream and decoder sample
        relay_vote = int(self.stage2 + self.history[0] + self.history[1] >= 2)
        decoder_vote = int(self.stage2 + sum(self.history) >= 3)
        previous_voted = self.voted
        previous_stream = self.rly_stream
        self.rly_stream = relay_vote
        self.voted = decoder_vote
        self.history = [self.stage2] + self.history[:3]
        self.stage2 = self.stage1
        self.stage1 = rxd

        # stamp the first low relay sample after channel idle
        if self.state == IDLE and previous_stream == 1 and self.rly_stream == 0:
            self.tss_cycle = self.cycle
            if enabled and not self.rly_ok:
                self.rly_ok = 1
                self.rise_cycle = self.cycle

        # drop rly_ok after a glitch that the decoder never saw
        if self.rly_ok and self.state == IDLE and self.cycle - self.rise_cycle >= GLITCH_TIMEOUT_CYCLES:
            self.rly_ok = 0
        if not enabled:
            self.rly_ok = 0

        # restart the sample counter on a resync edge
        falling = previous_voted == 1 and self.voted == 0
        if falling and self.state in (IDLE, BSS_LOW):
            self.sample_count = 1
        else:
            self.sample_count = self.sample_count % SAMPLES_PER_BIT + 1

        if self.state == IDLE and falling:
            self.state = LOW_PHASE
            self.low_bits = 0
            self.reported = False
            self.latched = self.descriptor

        if self.sample_count == STROBE_SAMPLE:
            self.strobe(self.voted)
        return self.rly_stream, self.rly_ok

    def wait_idle(self, bit):
        self.state = WAIT_IDLE
        self.recessive_bits = bit

    def strobe(self, bit):
        state = self.state

        # count recessive bits towards channel idle
        if state in (WAIT_IDLE, TAIL, IDLE):
            if bit:
                self.recessive_bits += 1
            else:
                self.recessive_bits = 0
            # allow one DTS low phase after the FES, none after a symbol
            if state == TAIL and bit == 0:
                if self.low_bits == 0 and not self.low_allowed:
                    self.coding_error(0)
                    return
                self.low_bits += 1
                if self.low_bits > DTS_MAX_BITS:
                    self.coding_error(0)
                    return
            elif state == TAIL:
                if self.low_bits:
                    self.low_allowed = False
                self.low_bits = 0
            if self.recessive_bits == 2 and state == TAIL:
                self.event("transmission_end")
                self.rly_ok = 0
                self.state = WAIT_IDLE
            if self.recessive_bits >= CHANNEL_IDLE_BITS and self.state != IDLE:
                self.state = IDLE
                self.event("channel_idle")
            return

        # measure the low phase of a TSS or symbol
        if state == LOW_PHASE:
            if bit == 0:
                self.low_bits += 1
                if self.low_bits > SYMBOL_MAX_BITS:
                    self.coding_error(0)
                return
            self.end_low_phase()
            return

        # check byte start and frame end sequences
        if state == BSS_HIGH:
            if bit == 1:
                self.state = BSS_LOW
            else:
                self.coding_error(bit)
            return
        if state == BSS_LOW:
            if bit == 0:
                self.state = DATA
                self.bit_index = 0
                self.shift = 0
            else:
                self.coding_error(bit)
            return
        if state == FES_LOW:
            if bit == 0:
                self.state = FES_HIGH
            else:
                self.coding_error(bit)
            return
        if state == FES_HIGH:
            if bit == 1:
                self.frame_end()
            else:
                self.coding_error(bit)
            return

        # shift data bits MSB first
        if state == DATA:
            self.shift = (self.shift << 1) | bit
            self.bit_index += 1
            if self.bit_index == 8:
                self.byte_done(self.shift)
            return

    def coding_error(self, bit):
        self.fault(FAULT_CODING)
        self.event("coding_error")
        self.wait_idle(bit)

    def end_low_phase(self):
        length = self.low_bits
        if length < TSS_MIN_BITS:
            self.coding_error(1)
            return
        if length <= TSS_MAX_BITS:
            self.state = BSS_HIGH
            self.data = []
            self.expected_bytes = HEADER_BYTES
            self.event("frame_start", tss_bits=length)
            return
        wakeup = length > CAS_MAX_BITS
        self.event("symbol", low_bits=length, wakeup=wakeup)
        for fault_class in symbol_check_faults(self.branch, self.latched):
            self.fault(fault_class)
        self.state = TAIL
        self.recessive_bits = 1
        self.low_bits = 0
        self.low_allowed = False

    def byte_done(self, value):
        self.data.append(value)
        count = len(self.data)
        if count == HEADER_BYTES:
            self.header_done()
            if self.state != DATA:
                return
        if count == self.expected_bytes:
            self.state = FES_LOW
        else:
            self.state = BSS_HIGH

    def header_done(self):
        header = parse_header(self.data)
        self.header = header
        expected = header_crc(header["sync"], header["startup"], header["frame_id"], header["payload_length"])
        self.header_crc_ok = expected == header["header_crc"]
        self.event("header", header_crc_ok=self.header_crc_ok, header=header)
        if not self.header_crc_ok:
            self.fault(FAULT_HEADER_CRC)
            self.event("frame_abort", reason="header_crc")
            self.wait_idle(0)
            return
        for fault_class in header_check_faults(header, self.branch, self.latched):
            self.fault(fault_class, drop=fault_class != FAULT_CYCLE)
        self.expected_bytes = HEADER_BYTES + 2 * header["payload_length"] + TRAILER_BYTES

    def frame_end(self):
        body = bytes(self.data[:-TRAILER_BYTES])
        received = int.from_bytes(bytes(self.data[-TRAILER_BYTES:]), "big")
        if frame_crc(body) == received:
            self.event("frame_end_good", data=bytes(self.data), header=self.header, tss_cycle=self.tss_cycle)
        else:
            self.fault(FAULT_FRAME_CRC, drop=False)
            self.event("frame_abort", reason="frame_crc")
        self.state = TAIL
        self.recessive_bits = 1
        self.low_bits = 0
        self.low_allowed = True


def run_receiver(samples, branch=0, descriptor=None):
    receiver = BranchReceiver(branch)
    streams = []
    oks = []
    for sample in samples:
        stream, ok = receiver.step(sample, descriptor)
        streams.append(stream)
        oks.append(ok)
    return receiver.events, streams, oks


def decoded_frames(events):
    return [event["data"] for event in events if event["kind"] == "frame_end_good"]


# Merge at the centre of the array

class Merge:
    """Registered owner select; outputs rly_in_en, rly_in_data, rly_in_src."""

    def __init__(self):
        self.previous_ok = [0] * BRANCHES
        self.enable = 0
        self.data = 1
        self.src = 0

    def step(self, streams, oks, descriptor):
        rises = [bool(oks[branch]) and not self.previous_ok[branch] for branch in range(BRANCHES)]

        # select the branches allowed to start
        candidates = []
        if descriptor.startup_mode or descriptor.segment == SEG_SYMBOL:
            candidates = [branch for branch in range(BRANCHES) if rises[branch]]
        elif descriptor.segment in (SEG_STATIC, SEG_DYNAMIC) and descriptor.owner_valid:
            if rises[descriptor.owner]:
                candidates = [descriptor.owner]

        # start when free, which includes the cycle in which the source drops rly_ok
        free = not self.enable or not oks[self.src]
        if free and candidates:
            self.enable = 1
            self.src = candidates[0]
        else:
            self.enable = int(bool(self.enable and oks[self.src]))
        self.data = streams[self.src] if self.enable else 1

        self.previous_ok = [bool(ok) for ok in oks]
        return self.enable, self.data, self.src


def transmit(branch, enable, data, source, waiting=False):
    """TxEN_N and TxD of one global branch from the merge outputs."""
    if enable and source != branch and not waiting:
        return 0, data
    return 1, 1


# Guardian

class Guardian:
    def __init__(self, threshold=3, window_cycles=2):
        self.threshold = threshold
        self.window_cycles = window_cycles
        self.synchronized = True
        self.reset()

    def reset(self):
        self.counters = [0] * BRANCHES
        self.quarantine = [False] * BRANCHES
        self.window_remaining = 0
        self.openers = set()

    def fu_window(self):
        return self.window_remaining > 0

    def fault(self, branch, origin):
        """Count a FAULT message; origin is the partition's tag (1 = follow-up)."""
        if not self.synchronized:
            return False
        original = origin == 0 or (self.fu_window() and branch in self.openers)
        if not original:
            return False
        # a quarantined branch is not relayed, so its faults open no window
        if not self.quarantine[branch] and self.window_cycles:
            if not self.fu_window():
                self.openers = set()
            self.openers.add(branch)
            self.window_remaining = self.window_cycles
        self.counters[branch] = min(self.counters[branch] + 1, 15)
        if self.threshold and self.counters[branch] >= self.threshold:
            self.quarantine[branch] = True
        return True

    def cycle_start(self):
        if self.window_remaining > 0:
            self.window_remaining -= 1
            if self.window_remaining == 0:
                self.openers = set()

    def release(self, branch):
        self.quarantine[branch] = False
        self.counters[branch] = 0


# Chip registers

CHIP_ID = 0xCB600003
REG_CHIP_ID = 0x00
REG_STATUS = 0x02
REG_QUARANTINE = 0x03
REG_QUARANTINE_RELEASE = 0x04
STATUS_QEVENT_BIT = 14
RELEASE_QEVENT_BIT = 16


class ChipRegisters:
    """CHIP_ID, QUARANTINE and QEVENT (STATUS[14]) at CLK_CORE cycle level."""

    def __init__(self, guardian):
        self.guardian = guardian
        self.reset()

    def reset(self):
        """Core reset, which clears the guardian's counters and quarantine as well."""
        self.guardian.reset()
        self.quarantine_previous = [False] * BRANCHES
        self.qevent = False
        self.release_mask = 0

    def read(self, address):
        if address == REG_CHIP_ID:
            return CHIP_ID
        if address == REG_STATUS:
            # The model holds none of the other STATUS fields, so they read 0.
            return int(self.qevent) << STATUS_QEVENT_BIT
        if address == REG_QUARANTINE:
            return sum(1 << branch for branch in range(BRANCHES) if self.guardian.quarantine[branch])
        return 0

    def step(self, write=None, faults=()):
        """Advance one edge.

        write is the host's (address, data) performed at the edge, faults the (branch, origin) reports that the
        guardian counts at it.
        """
        quarantine = list(self.guardian.quarantine)
        rise = any(now and not before for now, before in zip(quarantine, self.quarantine_previous))
        clear = False
        release_mask = 0
        if write is not None and write[0] == REG_QUARANTINE_RELEASE:
            clear = bool((write[1] >> RELEASE_QEVENT_BIT) & 1)
            release_mask = write[1] & 0xFFFF
        elif write is not None and write[0] == REG_STATUS:
            clear = bool((write[1] >> STATUS_QEVENT_BIT) & 1)

        # set on a new quarantine, which wins over a clear in the same cycle
        if rise:
            self.qevent = True
        elif clear:
            self.qevent = False
        self.quarantine_previous = quarantine

        # release the written branches one edge after the write
        for branch in range(BRANCHES):
            if (self.release_mask >> branch) & 1:
                self.guardian.release(branch)
        self.release_mask = release_mask

        # count the reports
        for branch, origin in faults:
            self.guardian.fault(branch, origin)


# Clock synchronization

def fault_tolerant_midpoint(values):
    count = len(values)
    if count == 0:
        return None
    if count <= 2:
        discard = 0
    elif count <= 7:
        discard = 1
    else:
        discard = 2
    ordered = sorted(values)
    kept = ordered[discard:count - discard]
    total = kept[0] + kept[-1]
    return (total + (1 if total < 0 else 0)) >> 1


RATE_LIMIT = 2047
DEVIATION_WINDOW = 240
RATE_UPDATE_MACROTICKS = 6


def clip(value, limit):
    return max(-limit, min(limit, value))


def offset_correction(odd_deviations):
    return fault_tolerant_midpoint(list(odd_deviations))


def rate_step(even_deviations, odd_deviations):
    """Twice the midpoint of odd minus even deviation per frame ID, with the pair count."""
    pairs = [odd_deviations[frame_id] - even_deviations[frame_id] for frame_id in sorted(odd_deviations) if frame_id in even_deviations]
    midpoint = fault_tolerant_midpoint(pairs)
    if midpoint is None:
        return None, 0
    return 2 * midpoint, len(pairs)


def rate_adjustments(macroticks, rate, double_cycle_macroticks, accumulator=0):
    """Signed microticks added over the next macroticks, and the accumulator after them."""
    total = accumulator + macroticks * abs(rate)
    count = total // double_cycle_macroticks
    return (count if rate >= 0 else -count), total % double_cycle_macroticks


# Star timebase at cycle level

@dataclasses.dataclass
class TimebaseConfig:
    macrotick: int = 120
    static_slot: int = 50
    static_slots: int = 60
    action_point: int = 3
    minislot: int = 5
    minislots: int = 200
    symbol_window: int = 20
    cycle_length: int = 5000

    def nit_start_macroticks(self):
        return self.static_slots * self.static_slot + self.minislots * self.minislot + self.symbol_window

    def action_point_macroticks(self, slot):
        return (slot - 1) * self.static_slot + self.action_point

    def cycle_microticks(self):
        return self.cycle_length * self.macrotick


UNSYNC = 0
INTEGRATING = 1
SYNCHRONIZED = 2


class StarTimebase:
    """Integration and clock correction from sync frame arrivals in star microticks."""

    def __init__(self, config):
        self.config = config
        self.state = UNSYNC
        self.cycle_start = {}
        self.accumulator = {}
        self.rate = 0
        self.offset = 0
        self.offset_values = 0
        self.rate_values = 0
        self.deviations = {}
        self.integration_cycle = None
        self.history = []

    def expected(self, cycle, slot):
        config = self.config
        position = config.action_point_macroticks(slot)
        adjust, _ = rate_adjustments(position, self.rate, 2 * config.cycle_length, self.accumulator[cycle])
        return self.cycle_start[cycle] + position * config.macrotick + adjust

    def integrate(self, cycle, slot, arrival, catch_up_end=None):
        config = self.config
        self.cycle_start[cycle] = arrival - config.action_point_macroticks(slot) * config.macrotick
        self.accumulator[cycle] = 0
        self.state = INTEGRATING
        self.integration_cycle = cycle
        self.catch_up_end = arrival + 1 if catch_up_end is None else catch_up_end

    def measure(self, cycle, frames):
        """frames: list of (frame_id, startup, arrival); returns the deviations kept."""
        deviations = {}
        startup_ok = False
        for frame_id, startup, arrival in frames:
            if cycle == self.integration_cycle and arrival < self.catch_up_end:
                continue
            deviation = arrival - self.expected(cycle, frame_id)
            if abs(deviation) > DEVIATION_WINDOW:
                continue
            deviations[frame_id] = deviation
            if startup:
                startup_ok = True
        self.deviations[cycle] = deviations
        return deviations, startup_ok

    def run_cycle(self, cycle, frames):
        config = self.config
        deviations, startup_ok = self.measure(cycle, frames)

        # check the two cycles after the load
        if self.state == INTEGRATING and cycle > self.integration_cycle:
            if not startup_ok:
                self.state = UNSYNC
            elif cycle == self.integration_cycle + 2:
                self.state = SYNCHRONIZED

        # correct in the NIT of an odd cycle, already while integrating
        offset = 0
        new_rate = self.rate
        if self.state != UNSYNC and cycle % 2 == 1:
            value = offset_correction(deviations.values())
            offset = 0 if value is None else value
            self.offset = offset
            self.offset_values = len(deviations)
            step, pairs = rate_step(self.deviations.get(cycle - 1, {}), deviations)
            if step is not None:
                new_rate = clip(self.rate + step, RATE_LIMIT)
            self.rate_values = pairs

        # The new rate takes over once the midpoint has run, a few macroticks into the NIT.
        double = 2 * config.cycle_length
        split = min(config.nit_start_macroticks() + RATE_UPDATE_MACROTICKS, config.cycle_length)
        first, accumulator = rate_adjustments(split, self.rate, double, self.accumulator[cycle])
        second, accumulator = rate_adjustments(config.cycle_length - split, new_rate, double, accumulator)

        # advance to the next cycle start
        self.cycle_start[cycle + 1] = self.cycle_start[cycle] + config.cycle_microticks() + first + second + offset
        self.accumulator[cycle + 1] = accumulator
        self.rate = new_rate
        self.history.append({
            "cycle": cycle,
            "state": self.state,
            "deviations": deviations,
            "offset_corr": self.offset,
            "rate_corr": self.rate,
            "sync_values": (self.rate_values << 8) | self.offset_values,
        })
        return self.history[-1]
