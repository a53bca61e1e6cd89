from dataclasses import dataclass, field

CODES = 128
CHANNELS = 8
CHIPS = 128
SAMPLES_PER_INTERVAL = 2 * CHANNELS * CHIPS
MODEMS = 256
MAP_ENTRIES = 512

CORE_PERIOD_NS = 7.512
OUT_FIFO_DEPTH = 16
LATENCY_BOUND_NS = 20000.0

ID_VALUE = 0x5CD0
FRAME_LENGTH_RESET = 8

RELEASE_1_0 = (1, 0)
RELEASE_1_1 = (1, 1)

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_FRAME_LENGTH = 0x03
REG_HOP_SEED = 0x04
REG_COMMIT = 0x05
REG_ACCESS_ADDRESS = 0x06
REG_ACCESS_CONTROL = 0x07
REG_ACCESS_DATA0 = 0x08
REG_MAP_WRITE = 0x0C

TARGET_MAP = 0
ACCESS_WRITE = 0x4
ACCESS_FILL = 0x8

STATUS_ERROR = 0x08
STATUS_OVERFLOW = 0x40

MOD_NONE = 0
MOD_QPSK = 1
MOD_QAM8 = 2
MOD_QAM16 = 3
MOD_QAM32 = 4
MOD_QAM64 = 5

# levels per axis (I, Q)
LEVELS = {
    MOD_QPSK: (2, 2),
    MOD_QAM8: (4, 2),
    MOD_QAM16: (4, 4),
    MOD_QAM32: (8, 4),
    MOD_QAM64: (8, 8),
}


class UninitialisedError(ValueError):
    pass


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def lfsr_step(state):
    return ((state << 1) & 0x7F) | (((state >> 6) ^ (state >> 5)) & 1)


# m-sequence states and the two permutations

def lfsr_states():
    states = [0x01]
    for _ in range(126):
        states.append(lfsr_step(states[-1]))
    return states


def build_chip_of_hadamard():
    table = [127] + [None] * 127
    for n, state in enumerate(lfsr_states()):
        table[state] = n
    return table


def build_code_of_hadamard():
    table = [0] + [None] * 127
    row = 0x40
    for k in range(1, CODES):
        table[row] = k
        row = ((row & 1) << 6) | ((((row >> 6) ^ row) & 1) << 5) | ((row >> 1) & 0x1F)
    return table


CHIP_OF_HADAMARD = build_chip_of_hadamard()
CODE_OF_HADAMARD = build_code_of_hadamard()


def code_chips(k):
    if k == 0:
        return [1] * CHIPS
    sequence = [state >> 6 for state in lfsr_states()]
    return [1 - 2 * sequence[(n + k - 1) % 127] for n in range(127)] + [1]


def fwht(values):
    x = list(values)
    span = 1
    while span < len(x):
        for base in range(0, len(x), 2 * span):
            for j in range(base, base + span):
                x[j], x[j + span] = x[j] + x[j + span], x[j] - x[j + span]
        span *= 2
    return x


def despread(chips):
    return fwht(chips[CHIP_OF_HADAMARD[s]] for s in range(CODES))


# correction, slicer, tracking

def correct(x_i, x_q, c_i, c_q):
    y_i = sat16((x_i * c_i - x_q * c_q) >> 14)
    y_q = sat16((x_i * c_q + x_q * c_i) >> 14)
    return y_i, y_q


def slice_axis(y, levels):
    index = max(0, min(levels - 1, (y >> 9) + levels // 2))
    return index, 2 * index - (levels - 1)


def slice_point(modulation, y_i, y_q):
    levels_i, levels_q = LEVELS[modulation]
    index_i, level_i = slice_axis(y_i, levels_i)
    index_q, level_q = slice_axis(y_q, levels_q)
    q_bits = levels_q.bit_length() - 1
    decision = (index_i << q_bits) | index_q
    return decision, level_i, level_q


def pack_word0(c_i, c_q, freq, timing):
    return ((c_i & 0xFFFF) << 48) | ((c_q & 0xFFFF) << 32) | ((freq & 0xFFFF) << 16) | (timing & 0xFFFF)


def unpack_word0(word):
    return tuple(signed(word >> shift, 16) for shift in (48, 32, 16, 0))


def pack_word1(acc_phase, acc_timing, count):
    return ((acc_phase & 0xFFFFFF) << 40) | ((acc_timing & 0xFFFFFF) << 16) | (count & 0xFFFF)


def unpack_word1(word):
    return signed(word >> 40, 24), signed(word >> 16, 24), word & 0xFFFF


def track_update(word1, y_i, y_q, level_i, level_q, diff_i, diff_q):
    acc_phase, acc_timing, count = unpack_word1(word1)
    phase_error = y_q * level_i - y_i * level_q
    timing_error = diff_i * level_i + diff_q * level_q
    return pack_word1(acc_phase + phase_error, acc_timing + timing_error, count + 1)


def frame_end_update(word0, word1):
    c_i, c_q, freq, _ = unpack_word0(word0)
    acc_phase, acc_timing, _ = unpack_word1(word1)
    freq = signed(freq + (acc_phase >> 12), 16)
    theta = sat16((acc_phase >> 8) + freq)
    c_i_next = sat16(c_i + ((theta * c_q) >> 15))
    c_q_next = sat16(c_q - ((theta * c_i) >> 15))
    timing = sat16(acc_timing >> 8)
    return pack_word0(c_i_next, c_q_next, freq, timing)


@dataclass
class Result:
    words: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    state: tuple = None
    intervals: list = field(default_factory=list)


class Demodulator:

    def __init__(self, release=RELEASE_1_0):
        self.overflow_flag = tuple(release) >= RELEASE_1_1
        self.maps = [[None] * MAP_ENTRIES for _ in range(2)]
        self.state = ([None] * MODEMS, [None] * MODEMS)
        self.result = Result()
        self.serial = 0
        self.config_reset()

    # resets

    def config_reset(self):
        self.control = 0
        self.frame_length = FRAME_LENGTH_RESET
        self.hop_seed_next = 0
        self.access_address = 0
        self.access_data = [0, 0, 0, 0]
        self.ready = False
        self.error = False
        self.commit_pending = False
        self.current_bank = 0
        self.datapath_reset()

    def datapath_reset(self):
        self.state[1][:] = [0] * MODEMS
        self.frame_open = False
        self.hop = 0
        self.hop_seed_current = 0
        self.capture_reset()

    def capture_reset(self):
        self.locked = False
        self.position = SAMPLES_PER_INTERVAL
        self.late_previous = [(0, 0)] * CHANNELS
        self.ontime = [(0, 0)] * CHANNELS
        self.chips = None
        self.number = 0
        self.next_number = 0
        self.frame_start = False
        self.overflow = False

    def held(self):
        return self.control != 0

    # stream

    def run(self, stream):
        for kind, payload in stream:
            if kind == "samples":
                for sample in payload:
                    self.sample(*sample)
            elif kind == "lost":
                for sample in payload:
                    self.lost(*sample)
            elif kind == "host":
                self.host(payload)
            else:
                raise ValueError(f"unknown stream item {kind!r}")
        self.result.state = (list(self.state[0]), list(self.state[1]))
        return self.result

    # capture

    def sample(self, i, q, sync, frame):
        if not (-512 <= i < 512 and -512 <= q < 512 and sync in (0, 1) and frame in (0, 1)):
            raise ValueError(f"bad sample {(i, q, sync, frame)}")
        if self.held():
            return
        if sync and (self.locked or frame):
            self.start_interval(frame)
        elif not self.locked:
            return
        elif self.position == SAMPLES_PER_INTERVAL:
            self.start_interval(0)

        n = self.position
        chip = n >> 4
        channel = (n >> 1) & 7
        if n & 1 == 0:
            self.ontime[channel] = (i, q)
        else:
            late_i, late_q = self.late_previous[channel]
            self.chips[channel][chip] = self.ontime[channel] + (late_i - i, late_q - q)
            self.late_previous[channel] = (i, q)
        self.position += 1

        if self.position == SAMPLES_PER_INTERVAL:
            self.next_number = (self.number + 1) & 0xFF
            self.decode()
            self.serial += 1

    # a sample that meets a full FIFO never reaches capture, and a loss on the clearing edge stands after the
    # clear in the stream, because set wins there
    def lost(self, i, q, sync, frame):
        if not (-512 <= i < 512 and -512 <= q < 512 and sync in (0, 1) and frame in (0, 1)):
            raise ValueError(f"bad sample {(i, q, sync, frame)}")
        if not self.overflow_flag:
            raise ValueError("release 1.0 has no full flag, so a lost sample has no defined outcome")
        if self.held():
            return
        self.overflow = True

    def start_interval(self, frame):
        self.locked = True
        self.position = 0
        self.frame_start = bool(frame)
        self.number = 0 if frame else self.next_number
        self.chips = [[None] * CHIPS for _ in range(CHANNELS)]

    # despread, correction, slicer and tracking of one interval

    def decode(self):
        word0, word1 = self.state
        if self.frame_start:
            if self.frame_open:
                word1[:] = [0] * MODEMS
            if self.commit_pending:
                self.current_bank ^= 1
                self.hop_seed_current = self.hop_seed_next
                self.commit_pending = False
            self.hop = self.hop_seed_current
        else:
            self.hop = lfsr_step(self.hop)
        length = self.frame_length or 256
        frame_end = self.number == length - 1
        self.frame_open = not frame_end

        bank = self.maps[self.current_bank]
        count = 0
        for channel in range(CHANNELS):
            columns = list(zip(*self.chips[channel]))
            ontime_i, ontime_q, diff_i, diff_q = (despread(column) for column in columns)
            for w in range(CODES):
                code = (CODE_OF_HADAMARD[w] - self.hop) & 0x7F
                entry = bank[(channel << 6) | (code >> 1)]
                if entry is None:
                    raise UninitialisedError(f"map entry channel {channel} slot {code >> 1} bank {self.current_bank}")
                modulation = (entry >> 8) & 7
                if modulation not in LEVELS:
                    continue
                owner = entry & 0xFF
                if word0[owner] is None:
                    raise UninitialisedError(f"coefficient of modem {owner}")
                c_i, c_q, _, _ = unpack_word0(word0[owner])
                y_i, y_q = correct(ontime_i[w], ontime_q[w], c_i, c_q)
                decision, level_i, level_q = slice_point(modulation, y_i, y_q)
                self.result.words.append((self.serial, (channel << 13) | (code << 6) | decision))
                if word1[owner] is None:
                    raise UninitialisedError(f"accumulator of modem {owner}")
                word1[owner] = track_update(word1[owner], y_i, y_q, level_i, level_q, diff_i[w], diff_q[w])
                count += 1

        if frame_end:
            for m in range(MODEMS):
                if word0[m] is not None:
                    word0[m] = frame_end_update(word0[m], word1[m])
                word1[m] = 0

        self.result.intervals.append({
            "serial": self.serial,
            "number": self.number,
            "frame_start": self.frame_start,
            "hop": self.hop,
            "frame_end": frame_end,
            "words": count,
        })

    # host operations

    def host(self, op):
        name, *arguments = op
        if name == "frame_length":
            self.register_write(REG_FRAME_LENGTH, arguments[0])
        elif name == "hop_seed":
            self.register_write(REG_HOP_SEED, arguments[0])
        elif name == "commit":
            self.register_write(REG_COMMIT, 1)
        elif name == "map_write":
            address, entry = arguments
            self.register_write(REG_ACCESS_ADDRESS, address & 0x1FF)
            self.register_write(REG_MAP_WRITE, entry)
        elif name == "map_fill":
            self.register_write(REG_ACCESS_DATA0, arguments[0])
            self.register_write(REG_ACCESS_CONTROL, TARGET_MAP | ACCESS_WRITE | ACCESS_FILL)
        elif name == "state_write":
            word, modem, value = arguments
            self.register_write(REG_ACCESS_ADDRESS, modem & 0xFF)
            self.write_data64(value)
            self.register_write(REG_ACCESS_CONTROL, (word + 1) | ACCESS_WRITE)
        elif name == "state_fill":
            word, value = arguments
            self.write_data64(value)
            self.register_write(REG_ACCESS_CONTROL, (word + 1) | ACCESS_WRITE | ACCESS_FILL)
        elif name == "state_read":
            word, modem = arguments
            self.register_write(REG_ACCESS_ADDRESS, modem & 0xFF)
            self.register_write(REG_ACCESS_CONTROL, word + 1)
            parts = [self.register_read(REG_ACCESS_DATA0 + k) for k in range(4)]
            self.result.reads.append(sum(part << (16 * k) for k, part in enumerate(parts)))
        elif name == "map_read":
            current, address = arguments
            self.register_write(REG_ACCESS_ADDRESS, (int(bool(current)) << 9) | (address & 0x1FF))
            self.register_write(REG_ACCESS_CONTROL, TARGET_MAP)
            self.result.reads.append(self.register_read(REG_ACCESS_DATA0))
        elif name == "register_read":
            self.result.reads.append(self.register_read(arguments[0]))
        elif name == "register_write":
            self.register_write(*arguments)
        elif name == "busy_write":
            # a write that lands while an access is still busy
            if REG_COMMIT <= arguments[0] <= REG_MAP_WRITE:
                self.error = True
            else:
                self.register_write(*arguments)
        elif name == "datapath_reset":
            self.register_write(REG_CONTROL, 1)
            self.register_write(REG_CONTROL, 0)
        elif name == "capture_reset":
            self.register_write(REG_CONTROL, 2)
            self.register_write(REG_CONTROL, 0)
        elif name == "config_reset":
            self.config_reset()
        else:
            raise ValueError(f"unknown host operation {op!r}")

    def write_data64(self, value):
        for k in range(4):
            self.register_write(REG_ACCESS_DATA0 + k, (value >> (16 * k)) & 0xFFFF)

    def register_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            status = int(self.commit_pending) | (int(self.ready) << 2) | (int(self.error) << 3)
            return status | (STATUS_OVERFLOW if self.overflow else 0)
        if address == REG_FRAME_LENGTH:
            return self.frame_length
        if address == REG_HOP_SEED:
            return self.hop_seed_next
        if address == REG_ACCESS_ADDRESS:
            return self.access_address
        if REG_ACCESS_DATA0 <= address < REG_ACCESS_DATA0 + 4:
            value = self.access_data[address - REG_ACCESS_DATA0]
            if value is None:
                raise UninitialisedError(f"ACCESS_DATA{address - REG_ACCESS_DATA0} holds an uninitialised SRAM word")
            return value
        return 0

    def register_write(self, address, value):
        value &= 0xFFFF
        if address == REG_CONTROL:
            if value & 1:
                self.datapath_reset()
            if value & 2:
                self.capture_reset()
            self.control = value & 3
        elif address == REG_STATUS:
            if value & STATUS_ERROR:
                self.error = False
            if value & STATUS_OVERFLOW:
                self.overflow = False
        elif address == REG_FRAME_LENGTH:
            self.frame_length = value & 0xFF
        elif address == REG_HOP_SEED:
            self.hop_seed_next = value & 0x7F
        elif address == REG_COMMIT:
            self.commit_pending = True
        elif address == REG_ACCESS_ADDRESS:
            self.access_address = value & 0x3FF
        elif address == REG_ACCESS_CONTROL:
            self.access(value & 3, bool(value & ACCESS_WRITE), bool(value & ACCESS_FILL))
        elif REG_ACCESS_DATA0 <= address < REG_ACCESS_DATA0 + 4:
            self.access_data[address - REG_ACCESS_DATA0] = value
        elif address == REG_MAP_WRITE:
            self.access_data[0] = value
            if self.access(TARGET_MAP, True, False):
                self.access_address = (self.access_address & 0x200) | ((self.access_address + 1) & 0x1FF)

    def access(self, target, write, fill):
        if target == 3:
            self.error = True
            return False
        self.ready = False

        if target == TARGET_MAP:
            next_bank = self.maps[self.current_bank ^ 1]
            address = self.access_address & 0x1FF
            if write or fill:
                if self.commit_pending:
                    self.error = True
                    return False
                if fill:
                    next_bank[:] = [self.access_data[0]] * MAP_ENTRIES
                else:
                    next_bank[address] = self.access_data[0]
                return True
            bank = self.current_bank if self.access_address & 0x200 else self.current_bank ^ 1
            self.access_data[0] = self.maps[bank][address]
            self.ready = True
            return True

        words = self.state[target - 1]
        modem = self.access_address & 0xFF
        if write or fill:
            value = sum(part << (16 * k) for k, part in enumerate(self.access_data))
            if fill:
                words[:] = [value] * MODEMS
            else:
                words[modem] = value
            return True
        value = words[modem]
        self.access_data = [None] * 4 if value is None else [(value >> (16 * k)) & 0xFFFF for k in range(4)]
        self.ready = True
        return True


# schedule of one interval without contention, in core cycles from the last chip at the input register

def schedule(pipes=2, capture_cycles=12, start_cycles=2, read_cycles=4, decision_to_fifo=13, out_phase=0):
    interleave = 2 if pipes == 1 else 1
    latency = interleave * (CODES - 1) + 7
    advances = interleave * CODES * CHANNELS + latency

    cycle = capture_cycles + start_cycles + read_cycles
    credits = OUT_FIFO_DEPTH
    fifo = []
    arrivals = []
    outputs = []
    previous_advance = None
    decisions = []
    advance = 0
    while advance < advances or arrivals or fifo:
        while arrivals and arrivals[0] == cycle:
            fifo.append(arrivals.pop(0))

        # the holding register loads where core_clk_div2 falls and out_data follows one edge later
        if (cycle + out_phase) % 2 == 1 and fifo:
            fifo.pop(0)
            credits += 1
            outputs.append(cycle + 1)

        if advance < advances:
            decision = advance >= latency and (advance - latency) % interleave == interleave - 1
            allowed = True
            if decision:
                allowed = credits > 0
                if pipes == 2 and previous_advance == cycle - 1:
                    allowed = False
            if allowed:
                if decision:
                    credits -= 1
                    decisions.append(cycle)
                    arrivals.append(cycle + 1 + decision_to_fifo)
                previous_advance = cycle
                advance += 1
        cycle += 1

    last = outputs[-1]
    return {
        "pipes": pipes,
        "first_advance": capture_cycles + start_cycles + read_cycles,
        "fill_advances": latency,
        "first_output_cycle": outputs[0],
        "latency_cycles": last,
        "latency_ns": last * CORE_PERIOD_NS,
        "interval_cycles": last - outputs[0],
        "decision_spacing": min(b - a for a, b in zip(decisions, decisions[1:])),
        "bound_cycles": int(LATENCY_BOUND_NS / CORE_PERIOD_NS),
    }
