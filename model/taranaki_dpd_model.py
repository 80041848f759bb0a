"""Taranaki-DPD reference model"""

import math
from collections import deque
from dataclasses import dataclass

LATENCY = 17
CAPTURE_LENGTH = 512
ALIGNMENT_CYCLES = 1536
SUB_BLOCK = 32
FIFO_WORDS = 16
CREDIT_RESET = 16
CREDIT_PER_PACKET = 3
SWITCH_EDGES = 32
TABLE_CELLS = 1024

# Opcodes
REG_WRITE = 1
REG_READ = 2
TABLE_WRITE = 3
TABLE_READ = 4
BEATS_NEEDED = {REG_WRITE: 2, REG_READ: 1, TABLE_WRITE: 2, TABLE_READ: 1}

# Status codes
OK = 0
BUSY = 1
BAD_OPCODE = 2
BAD_ADDRESS = 3
BAD_LENGTH = 4

# Block phases
PHASE_IDLE = 0
PHASE_CAPTURE = 1
PHASE_ALIGNMENT = 2
PHASE_UPDATE = 3
PHASE_REPLAY = 4

# Block outcomes
OUTCOME_NONE = 0
OUTCOME_UPDATED = 1
OUTCOME_WINDOW_EDGE = 2
OUTCOME_BELOW_THRESHOLD = 3
OUTCOME_ABANDONED = 4

# Register addresses
ID = 0x000
CONTROL = 0x001
COMMAND = 0x002
COARSE_DELAY = 0x003
PEAK_THRESHOLD = 0x004
FRAC_STEP = 0x005
FB_SCALE = 0x006
STEP_SHIFT = 0x007
STATUS = 0x008
DELAY_ESTIMATE = 0x009
PEAK_VALUE = 0x00A
BLOCK_COUNT = 0x00B
UPDATE_CYCLES = 0x00C
SHAPE0 = 0x040
SHAPE_ENTRIES = 64

ID_VALUE = 0x7A4D5001
READ_ONLY = (ID, STATUS, DELAY_ESTIMATE, PEAK_VALUE, BLOCK_COUNT, UPDATE_CYCLES)
SETTING_MASKS = {
    COARSE_DELAY: 0xFF,
    PEAK_THRESHOLD: 0xFFFFFFFF,
    FRAC_STEP: 0xFF,
    FB_SCALE: 0xFFFF,
    STEP_SHIFT: 0x1F,
}
SETTING_RESETS = {
    COARSE_DELAY: 16,
    PEAK_THRESHOLD: 0,
    FRAC_STEP: 4,
    FB_SCALE: 0x4000,
    STEP_SHIFT: 24,
}

# Switchover states
SWITCH_IDLE = 0
SWITCH_DRAIN = 1
SWITCH_COUNT = 2


# Number formats
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat16(value):
    return clamp(value, -32768, 32767)


def sat18(value):
    return clamp(value, -131072, 131071)


def sign(value):
    return (value > 0) - (value < 0)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_sample(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def unpack_feedback(word):
    return to_signed(word, 14), to_signed(word >> 14, 14)


def pack_feedback(i, q):
    return (i & 0x3FFF) | (q & 0x3FFF) << 14


# Amplitude and supply code
def squares(i, q):
    return i * i, q * q


def scaled_power(ii, qq):
    p = ii + qq
    return (p >> 3) - (p >> 8)


def floor_sqrt(r):
    return math.isqrt(r)


def shaping_entries(xa, shape):
    i = xa >> 8
    return shape[i], shape[i + 1]


def supply_code(xa, t_low, t_high):
    f = xa & 255
    return t_low + (((t_high - t_low) * f + 128) >> 8)


# Table cell and weights
def supply_coordinate(c):
    return (15 * c) >> 4


def cell_and_weights(xa, ys):
    a, wa = xa >> 8, xa & 255
    s, ws = ys >> 4, ys & 15
    weights = ((256 - wa) * (16 - ws), wa * (16 - ws), (256 - wa) * ws, wa * ws)
    return a, s, weights


# Corner order of the weights: w00, w10, w01, w11
CORNERS = ((0, 0), (1, 0), (0, 1), (1, 1))


def corner_cells(a, s):
    return [(a + da, s + ds) for da, ds in CORNERS]


# Bank map
def bank_of(a, s):
    return 2 * (a & 1) + (s & 1)


def word_of(a, s):
    return ((a >> 1) << 3) | (s >> 1)


def cell_address(a, s):
    return (a << 4) | s


# Bilinear interpolation and output
def bilinear(weights, cells):
    gi = sum(w * cell[0] for w, cell in zip(weights, cells))
    gq = sum(w * cell[1] for w, cell in zip(weights, cells))
    return (gi + 2048) >> 12, (gq + 2048) >> 12


def complex_multiply(xi, xq, gi, gq):
    return xi * gi - xq * gq, xi * gq + xq * gi


def round_saturate(z):
    return sat16((z + 8192) >> 14)


# Capture words
def forward_capture_word(xi, xq, xa, ys):
    return (xi & 0xFFFF) | (xq & 0xFFFF) << 16 | xa << 32 | ys << 46


def unpack_forward_capture(word):
    return to_signed(word, 16), to_signed(word >> 16, 16), (word >> 32) & 0x3FFF, (word >> 46) & 0xFF


# Integer lag
def feedback_magnitude(yi, yq):
    big = max(abs(yi), abs(yq))
    small = min(abs(yi), abs(yq))
    return big + (small >> 1)


def correlation(xa, ay, lags, count):
    dx = [0] + [xa[n] - xa[n - 1] for n in range(1, count)]
    dy = [0] + [ay[m] - ay[m - 1] for m in range(1, len(ay))]
    return [sum(dx[n] * dy[n + 2 + k] for n in range(1, count)) for k in range(lags)]


def integer_lag(c):
    return c.index(max(c))


def lag_outcome(d, peak, threshold, lags):
    if d < 1 or d > lags - 2:
        return OUTCOME_WINDOW_EDGE
    if peak < threshold:
        return OUTCOME_BELOW_THRESHOLD
    return OUTCOME_UPDATED


# Farrow interpolator
def farrow_coefficients(f):
    sq = f * f
    c1 = 384 * f - (sq >> 1)
    cm = (sq - 256 * f) >> 1
    c0 = 65536 - c1 - 2 * cm
    return cm, c0, c1


def farrow(y, n, tau, fb_scale):
    m = n + 2 + (tau >> 8)
    cm, c0, c1 = farrow_coefficients(tau & 255)
    result = []
    for part in (0, 1):
        u = (cm * y[m - 1][part] + c0 * y[m][part] + c1 * y[m + 1][part] + cm * y[m + 2][part] + 32768) >> 16
        result.append(sat16((u * fb_scale + 2048) >> 12))
    return tuple(result)


# Fractional delay
def fractional_delay(x, y, d, frac_step, fb_scale, count):
    tau = 256 * d
    low, high = tau - 255, tau + 255
    for start in range(0, count, SUB_BLOCK):
        total = 0
        for n in range(start, min(start + SUB_BLOCK, count)):
            yhi, yhq = farrow(y, n, tau, fb_scale)
            m = n + 2 + (tau >> 8)
            ei, eq = yhi - x[n][0], yhq - x[n][1]
            di, dq = y[m + 1][0] - y[m][0], y[m + 1][1] - y[m][1]
            total += sign(ei * di + eq * dq)
        if total > 0:
            tau -= frac_step
        elif total < 0:
            tau += frac_step
        tau = clamp(tau, low, high)
    return tau


# Update gradient
def gradient(xi, xq, yhi, yhq, step_shift):
    ei, eq = xi - yhi, xq - yhq
    gi = ei * xi + eq * xq
    gq = eq * xi - ei * xq
    return sat18(gi >> step_shift), sat18(gq >> step_shift)


def corner_deltas(di, dq, weights):
    return [(sat16((di * w + 2048) >> 12), sat16((dq * w + 2048) >> 12)) for w in weights]


def update_cell(cell, delta):
    return sat16(cell[0] + delta[0]), sat16(cell[1] + delta[1])


@dataclass
class Stimulus:
    rst_n: int = 1
    mode_sel: int = 0
    s_axis_tvalid: int = 0
    s_axis_tdata: int = 0
    s_axis_tuser: int = 0
    s_axis_tlast: int = 0
    rsp_axis_tready: int = 1
    fb_tvalid: int = 0
    fb_tdata: int = 0


@dataclass
class Ports:
    s_axis_tready: int = 0
    m_axis_tvalid: int = 0
    m_axis_tdata: int = 0
    et_valid: int = 0
    et_code: int = 0
    rsp_axis_tvalid: int = 0
    rsp_axis_tdata: int = 0
    rsp_axis_tlast: int = 0


class Slot:
    """One accepted beat on its way through the pipeline."""

    def __init__(self, edge, data, config, last):
        self.edge = edge
        self.data = data
        self.config = config
        self.last = last
        self.packet = None


class Packet:
    def __init__(self, header, value, beats):
        self.opcode = header >> 28
        self.tag = (header >> 20) & 0xFF
        self.address = header & 0xFFFF
        self.value = value
        self.beats = beats
        self.status = OK
        self.data = None

    def words(self):
        status_word = self.status << 12 | self.opcode << 8 | self.tag
        if self.status == OK and self.opcode in (REG_READ, TABLE_READ):
            return [(status_word, 0), (self.data & 0xFFFF, 0), ((self.data >> 16) & 0xFFFF, 1)]
        return [(status_word, 1)]


class Block:
    """One adaptation block from COMMAND.start to its outcome."""

    def __init__(self, start_edge, settings, lags):
        self.start_edge = start_edge
        self.coarse_delay = settings[COARSE_DELAY]
        self.peak_threshold = to_signed(settings[PEAK_THRESHOLD], 32)
        self.frac_step = settings[FRAC_STEP]
        self.fb_scale = settings[FB_SCALE]
        self.step_shift = settings[STEP_SHIFT]
        self.lags = lags
        self.count = 509 - lags
        self.phase = PHASE_CAPTURE

        # Take stage 10 samples from three edges after the start's stage 8 edge, where the first sample
        # accepted after the start packet can arrive
        self.earliest = start_edge + 3
        self.tx0 = None
        self.tf0 = None
        self.restarts = 0
        self.e = None
        self.u = None
        self.d = None
        self.peak = None
        self.tau = None
        self.outcome = None
        self.correlation = None
        self.updates = None
        self.end_edge = None


class TaranakiDpd:
    def __init__(self, corr_lags=16):
        if not 8 <= corr_lags <= 32:
            raise ValueError("CORR_LAGS must lie in 8 to 32")
        self.corr_lags = corr_lags
        self.n_update = 509 - corr_lags
        self.edge = 0

        # Gain tables survive reset and start unknown
        self.banks = [[[None] * 256 for _ in range(4)] for _ in range(2)]

        self.blocks = []
        self.window_open = False
        self.reset_history = [0, 0]
        self._reset(0)

    # Reset
    def _reset(self, mode_sel):
        self.pipe = [None] * (LATENCY + 1)
        self.accepted = None
        self.open_header = None
        self.open_beats = 0
        self.open_value = 0

        self.adapt_enable = 0
        self.et_offset = 0
        self.settings = dict(SETTING_RESETS)
        self.shape = [4 * index for index in range(SHAPE_ENTRIES)]
        self.phase = PHASE_IDLE
        self.running = 0
        self.outcome = OUTCOME_NONE
        self.delay_estimate = 0
        self.peak_value = 0
        self.block_count = 0
        self.update_cycles = 0
        self.active = 0
        self.block = None

        self.fifo = deque()
        self.credit = CREDIT_RESET
        self.fb_valid = 0
        self.fb_data = 0

        self.mode = mode_sel
        self.sync = [mode_sel, mode_sel]
        self.switch_state = SWITCH_IDLE
        self.switch_count = 0
        self.window_open = False

        self.ports = Ports()

    # Tables
    def read_cell(self, table, a, s):
        cell = self.banks[table][bank_of(a, s)][word_of(a, s)]
        if cell is None:
            raise RuntimeError(f"edge {self.edge}: read of unwritten cell a={a} s={s} in table {'AB'[table]}")
        return cell

    def write_cell(self, table, a, s, cell):
        self.banks[table][bank_of(a, s)][word_of(a, s)] = cell

    def table_equal(self):
        return self.banks[0] == self.banks[1]

    # Registers
    def status_value(self):
        return (self.running | self.phase << 1 | self.outcome << 4 | self.active << 8 | self.mode << 9)

    def register_value(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONTROL:
            return self.adapt_enable | self.et_offset << 8
        if address == COMMAND:
            return 0
        if address in SETTING_MASKS:
            return self.settings[address]
        if address == STATUS:
            return self.status_value()
        if address == DELAY_ESTIMATE:
            return self.delay_estimate
        if address == PEAK_VALUE:
            return self.peak_value
        if address == BLOCK_COUNT:
            return self.block_count
        if address == UPDATE_CYCLES:
            return self.update_cycles
        return self.shape[address - SHAPE0]

    @staticmethod
    def register_mapped(address):
        return address <= UPDATE_CYCLES or SHAPE0 <= address < SHAPE0 + SHAPE_ENTRIES

    # Edge
    def step(self, stimulus):
        self.edge += 1
        self.window_open = False

        # Clear the state while the reset synchronizer output is low
        synchronized_low = not self.reset_history[1]
        self.reset_history = [stimulus.rst_n, self.reset_history[0]]
        if synchronized_low:
            self._reset(stimulus.mode_sel)
            return self.ports

        # Hold the handshake flops in their asynchronous reset
        if not stimulus.rst_n:
            self._clear_handshake()
            self._run_edge(stimulus)
            self._clear_handshake()
            return self.ports
        return self._run_edge(stimulus)

    def _clear_handshake(self):
        self.ports.s_axis_tready = 0
        self.ports.rsp_axis_tvalid = 0
        self.ports.m_axis_tvalid = 0
        self.ports.et_valid = 0

    def resume(self, stimulus):
        """Run the edges of a switchover window that the testbench does not compare."""
        if not self.window_open:
            raise RuntimeError("resume outside a switchover window")
        for _ in range(SWITCH_EDGES - 1):
            self.step(stimulus)

    def _run_edge(self, stimulus):
        x = self.edge
        ports = self.ports
        et_offset = self.et_offset
        credit = self.credit

        # Note state seen before the edge
        pipeline_empty = all(slot is None for slot in self.pipe[:LATENCY])
        fifo_empty = not self.fifo
        response_idle = not ports.rsp_axis_tvalid

        # Accept a beat
        accepted = stimulus.s_axis_tvalid and ports.s_axis_tready
        slot = None
        if accepted:
            slot = Slot(x, stimulus.s_axis_tdata, stimulus.s_axis_tuser, stimulus.s_axis_tlast)
            if slot.config and slot.last:
                credit -= CREDIT_PER_PACKET
        self.accepted = slot
        self.pipe = [slot] + self.pipe[:LATENCY]
        pipe = self.pipe

        # Advance the stages
        for stage, sample_work, config_work in self.STAGE_WORK:
            held = pipe[stage]
            if held is None:
                continue
            if held.config:
                if config_work:
                    config_work(self, held, x)
            elif sample_work:
                sample_work(self, held, x)

        # Load the output port
        out = pipe[LATENCY]
        ports = Ports(
            m_axis_tdata=ports.m_axis_tdata,
            et_code=ports.et_code,
            rsp_axis_tdata=ports.rsp_axis_tdata,
            rsp_axis_tlast=ports.rsp_axis_tlast,
        )
        if out is not None and not out.config:
            ports.m_axis_tvalid = 1
            ports.m_axis_tdata = pack_sample(out.out_i, out.out_q)

        # Load the supply code port ahead of its sample
        lead = pipe[LATENCY - et_offset]
        if lead is not None and not lead.config:
            ports.et_valid = 1
            ports.et_code = lead.code

        # Take and refill the response port
        taken = self.ports.rsp_axis_tvalid and stimulus.rsp_axis_tready
        if taken:
            credit += 1
        if taken or not self.ports.rsp_axis_tvalid:
            if self.fifo:
                ports.rsp_axis_tvalid = 1
                ports.rsp_axis_tdata, ports.rsp_axis_tlast = self.fifo.popleft()
        else:
            ports.rsp_axis_tvalid = 1
        pushed = pipe[13]
        if pushed is not None and pushed.config and pushed.packet is not None:
            words = pushed.packet.words()
            self.fifo.extend(words)
            if len(words) == 1:
                credit += 2
        if len(self.fifo) + ports.rsp_axis_tvalid > FIFO_WORDS:
            raise RuntimeError(f"edge {x}: response FIFO overflow")

        # Load the feedback port and run the block
        self.fb_valid = stimulus.fb_tvalid
        self.fb_data = stimulus.fb_tdata
        self._capture(x, pipe[10])
        self._block_timeline(x)

        # Sequence a clock switchover
        self._switch_control(x, pipeline_empty, fifo_empty, response_idle)
        self.sync = [stimulus.mode_sel, self.sync[0]]

        # Load s_axis_tready
        self.credit = credit
        ports.s_axis_tready = int(credit >= CREDIT_PER_PACKET and self.switch_state == SWITCH_IDLE)
        self.ports = ports
        return ports

    # Forward stages of a sample
    def _sample_squares(self, slot, x):
        slot.i, slot.q = unpack_sample(slot.data)
        slot.ii, slot.qq = squares(slot.i, slot.q)

    def _sample_scaled_power(self, slot, x):
        slot.r = scaled_power(slot.ii, slot.qq)

    def _sample_square_root(self, slot, x):
        slot.xa = floor_sqrt(slot.r)

    def _sample_shaping(self, slot, x):
        slot.t_low, slot.t_high = shaping_entries(slot.xa, self.shape)

    def _sample_supply_code(self, slot, x):
        slot.code = supply_code(slot.xa, slot.t_low, slot.t_high)

    def _sample_cell(self, slot, x):
        slot.ys = supply_coordinate(slot.code)
        slot.a, slot.s, slot.weights = cell_and_weights(slot.xa, slot.ys)

    def _sample_table_read(self, slot, x):
        slot.cells = [self.read_cell(self.active, a, s) for a, s in corner_cells(slot.a, slot.s)]

    def _sample_gain(self, slot, x):
        slot.gi, slot.gq = bilinear(slot.weights, slot.cells)

    def _sample_multiply(self, slot, x):
        slot.zi, slot.zq = complex_multiply(slot.i, slot.q, slot.gi, slot.gq)

    def _sample_round(self, slot, x):
        slot.out_i = round_saturate(slot.zi)
        slot.out_q = round_saturate(slot.zq)

    # Configuration stages
    def _config_decode(self, slot, x):
        if self.open_header is None:
            self.open_header = slot.data
            self.open_beats = 1
            self.open_value = 0
        else:
            self.open_beats += 1
            if self.open_beats == 2:
                self.open_value = slot.data
        if not slot.last:
            return
        packet = Packet(self.open_header, self.open_value, self.open_beats)
        self.open_header = None
        if packet.opcode not in BEATS_NEEDED:
            packet.status = BAD_OPCODE
        elif packet.beats != BEATS_NEEDED[packet.opcode]:
            packet.status = BAD_LENGTH
        elif packet.opcode == REG_WRITE and (
            not self.register_mapped(packet.address) or packet.address in READ_ONLY
        ):
            packet.status = BAD_ADDRESS
        elif packet.opcode == REG_READ and not self.register_mapped(packet.address):
            packet.status = BAD_ADDRESS
        elif packet.opcode in (TABLE_WRITE, TABLE_READ) and packet.address >= TABLE_CELLS:
            packet.status = BAD_ADDRESS
        slot.packet = packet

    def _config_register(self, slot, x):
        packet = slot.packet
        if packet is None or packet.status != OK:
            return
        if packet.opcode == REG_READ:
            packet.data = self.register_value(packet.address)
        elif packet.opcode == REG_WRITE:
            self._register_write(packet, x)

    def _register_write(self, packet, x):
        address, value = packet.address, packet.value
        if address == CONTROL:
            self.adapt_enable = value & 1
            self.et_offset = (value >> 8) & 7
        elif address == COMMAND:
            if value & 1:
                if self.running or not self.adapt_enable:
                    packet.status = BUSY
                else:
                    self._start_block(x)
        elif address in SETTING_MASKS:
            self.settings[address] = value & SETTING_MASKS[address]
        else:
            self.shape[address - SHAPE0] = value & 0xFF

    def _config_table(self, slot, x):
        packet = slot.packet
        if packet is None or packet.status != OK or packet.opcode not in (TABLE_WRITE, TABLE_READ):
            return
        a, s = packet.address >> 4, packet.address & 15
        if packet.opcode == TABLE_READ:
            gi, gq = self.read_cell(self.active, a, s)
            packet.data = (gi & 0xFFFF) | (gq & 0xFFFF) << 16
            return
        if self._update_window(x):
            packet.status = BUSY
            return
        cell = unpack_sample(packet.value)
        self.write_cell(0, a, s, cell)
        self.write_cell(1, a, s, cell)

    STAGE_WORK = (
        (1, _sample_squares, _config_decode),
        (3, _sample_scaled_power, None),
        (7, _sample_square_root, None),
        (8, _sample_shaping, _config_register),
        (9, _sample_supply_code, None),
        (10, _sample_cell, None),
        (11, _sample_table_read, _config_table),
        (14, _sample_gain, None),
        (16, _sample_multiply, None),
        (17, _sample_round, None),
    )

    # Block start
    def _start_block(self, x):
        self.block = Block(x, self.settings, self.corr_lags)
        self.blocks.append(self.block)
        self.running = 1
        self.phase = PHASE_CAPTURE

    def _update_window(self, x):
        block = self.block
        return block is not None and block.u is not None and block.u <= x <= block.u + 4 * block.count + 5

    # Capture
    def _capture(self, x, stage10):
        block = self.block
        if block is None or block.phase != PHASE_CAPTURE:
            return
        is_sample = stage10 is not None and not stage10.config
        if block.tx0 is None:
            if x < block.earliest or not is_sample:
                return
            block.tx0 = x
            block.tf0 = x + max(block.coarse_delay, 2) - 2
            self.forward_macros = ([0] * 256, [0] * 256)
            self.feedback_macro = [0] * 256

        # Restart on a configuration slot too, because it leaves stage 10 without a sample
        n = x - block.tx0
        if n < CAPTURE_LENGTH:
            if not is_sample:
                self._restart_capture(x)
                return
            word = forward_capture_word(stage10.i, stage10.q, stage10.xa, stage10.ys)
            self.forward_macros[n & 1][n >> 1] = word

        j = x - block.tf0
        if 0 <= j < CAPTURE_LENGTH:
            if not self.fb_valid:
                self._restart_capture(x)
                return
            shift = 28 * (j & 1)
            self.feedback_macro[j >> 1] |= (self.fb_data & 0xFFFFFFF) << shift
            if j == CAPTURE_LENGTH - 1:
                block.e = x
                block.phase = PHASE_ALIGNMENT
                self.phase = PHASE_ALIGNMENT
                self._align(block)

    def _restart_capture(self, x):
        block = self.block
        block.tx0 = None
        block.tf0 = None
        block.earliest = x + 1
        block.restarts += 1

    def captured_forward(self, n):
        return unpack_forward_capture(self.forward_macros[n & 1][n >> 1])

    def captured_feedback(self, j):
        return unpack_feedback(self.feedback_macro[j >> 1] >> (28 * (j & 1)))

    # Alignment
    def _align(self, block):
        count = block.count
        forward = [self.captured_forward(n) for n in range(CAPTURE_LENGTH)]
        y = [self.captured_feedback(j) for j in range(CAPTURE_LENGTH)]
        xa = [word[2] for word in forward]
        ay = [feedback_magnitude(yi, yq) for yi, yq in y]

        block.correlation = correlation(xa, ay, block.lags, count)
        block.d = integer_lag(block.correlation)
        block.peak = block.correlation[block.d] >> 8
        block.outcome = lag_outcome(block.d, block.peak, block.peak_threshold, block.lags)
        # Report tau as 256 * D for a rejected lag, since the fractional search serves only an accepted one
        block.tau = 256 * block.d
        if block.outcome != OUTCOME_UPDATED:
            return

        x = [(word[0], word[1]) for word in forward]
        block.tau = fractional_delay(x, y, block.d, block.frac_step, block.fb_scale, count)
        block.updates = []
        for n in range(count):
            xi, xq, xa_n, ys_n = forward[n]
            yhi, yhq = farrow(y, n, block.tau, block.fb_scale)
            di, dq = gradient(xi, xq, yhi, yhq, block.step_shift)
            a, s, weights = cell_and_weights(xa_n, ys_n)
            block.updates.append((corner_cells(a, s), corner_deltas(di, dq, weights)))

    # Update and replay
    def _apply_updates(self, table, n):
        cells, deltas = self.block.updates[n]
        for (a, s), delta in zip(cells, deltas):
            self.write_cell(table, a, s, update_cell(self.read_cell(table, a, s), delta))

    def _block_timeline(self, x):
        block = self.block
        if block is None:
            return
        if block.phase == PHASE_ALIGNMENT and x == block.e + ALIGNMENT_CYCLES:
            if block.outcome != OUTCOME_UPDATED:
                self._finish_block(x, block.outcome)
                return
            block.phase = PHASE_UPDATE
            block.u = x + 1
            self.phase = PHASE_UPDATE
            return
        if block.phase not in (PHASE_UPDATE, PHASE_REPLAY):
            return

        count = block.count
        k = x - block.u
        if 3 <= k <= 2 * count + 1 and (k - 3) % 2 == 0:
            self._apply_updates(1 - self.active, (k - 3) // 2)
        # Flip the flag with the last update write, so that stage 11 reads from U + 2N + 2 on address the new table
        if k == 2 * count + 1:
            self.active = 1 - self.active
            block.phase = PHASE_REPLAY
            self.phase = PHASE_REPLAY
        if 2 * count + 7 <= k <= 4 * count + 5 and (k - 2 * count - 7) % 2 == 0:
            self._apply_updates(1 - self.active, (k - 2 * count - 7) // 2)
        if k == 4 * count + 6:
            self._finish_block(x, OUTCOME_UPDATED)

    def _finish_block(self, x, outcome):
        block = self.block
        block.end_edge = x
        self.running = 0
        self.phase = PHASE_IDLE
        self.outcome = outcome
        self.delay_estimate = (block.d & 0xFF) << 16 | (block.tau & 0xFFFF)
        self.peak_value = block.peak & 0xFFFFFFFF
        if outcome == OUTCOME_UPDATED:
            self.block_count = (self.block_count + 1) & 0xFFFF
            self.update_cycles = 4 * block.count + 6
        self.block = None

    def _abandon_block(self, x):
        block = self.block
        if block is None or block.phase not in (PHASE_CAPTURE, PHASE_ALIGNMENT):
            return
        block.outcome = OUTCOME_ABANDONED
        block.end_edge = x
        self.running = 0
        self.phase = PHASE_IDLE
        self.outcome = OUTCOME_ABANDONED
        self.block = None

    # Switchover
    def _switch_control(self, x, pipeline_empty, fifo_empty, response_idle):
        if self.switch_state == SWITCH_IDLE:
            if self.sync[1] != self.mode:
                self.switch_state = SWITCH_DRAIN
        elif self.switch_state == SWITCH_DRAIN:
            if pipeline_empty and fifo_empty and response_idle and not self.accepted:
                self.mode = self.sync[1]
                self.switch_state = SWITCH_COUNT
                self.switch_count = 0
                self.window_open = True
        else:
            self.switch_count += 1
            if self.switch_count == SWITCH_EDGES:
                self.switch_state = SWITCH_IDLE
        # Abandon at every switchover edge, so that a start executed during the drain ends at once
        if self.switch_state != SWITCH_IDLE:
            self._abandon_block(x)
