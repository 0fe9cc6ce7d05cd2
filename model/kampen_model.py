#!/usr/bin/env python3

import argparse
import os
import sys
from dataclasses import dataclass, field

ONE = 1 << 22           # 1.0 in Q1.22
UNIT = 1 << 14          # 1.0 in Q9.14
TAG = 0x4B4950
FACTOR_WORDS = 92
RING_DEPTH = 256

# SERIES CONSTANTS

KA1 = -699051
KA2 = 34953
KB0 = 2097152
KB1 = -174763
KB2 = 5825
KC0 = 699051
KC1 = -34953
KC2 = 832

# REGISTER MAP

CONTROL = 0x02
COMMAND = 0x03
STATUS = 0x04
WINDOW_LENGTH = 0x05
REINT_END = 0x06
REINT_LENGTH = 0x07
SAMPLE_COUNT = 0x08
STORED_SAMPLES = 0x09
PARAMETER_BASE = 0x10
PARAMETER_NAMES = (
    "GYRO_BIAS_X", "GYRO_BIAS_Y", "GYRO_BIAS_Z",
    "ACCEL_BIAS_X", "ACCEL_BIAS_Y", "ACCEL_BIAS_Z",
    "GYRO_SCALE", "ACCEL_SCALE", "HALF_PERIOD",
    "NOISE_ROTATION", "NOISE_VELOCITY", "NOISE_POSITION",
    "NOISE_GYRO_BIAS", "NOISE_ACCEL_BIAS",
)

LIVE_ENABLE = 1 << 0
START_REINTEGRATION = 1 << 0
COMMIT = 1 << 1
REJECTED = 1 << 0
SATURATED = 1 << 1
CORE_RESET = 1 << 2


# ROUNDING AND SATURATION

def rne(x, s):
    if s == 0:
        return x
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat24(x):
    return max(-(1 << 23), min((1 << 23) - 1, x))


def sat48(x):
    return max(-(1 << 47), min((1 << 47) - 1, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed24(value):
    return signed(value, 24)


# PARAMETER SET

@dataclass(frozen=True)
class Parameters:
    gyro_bias: tuple
    accel_bias: tuple
    gyro_scale: int
    accel_scale: int
    half_period: int
    noise: tuple        # rotation, velocity, position, gyro bias, accel bias

    @classmethod
    def from_registers(cls, registers):
        values = [signed24(register) for register in registers]
        return cls(tuple(values[0:3]), tuple(values[3:6]), values[6], values[7],
                   values[8], tuple(values[9:14]))

    def registers(self):
        values = (list(self.gyro_bias) + list(self.accel_bias)
                  + [self.gyro_scale, self.accel_scale, self.half_period]
                  + list(self.noise))
        return tuple(value & 0xFFFFFF for value in values)

    def noise_of_state(self, state):
        return self.noise[state // 3]


# INGRESS

def unpack_sample(word):
    fields = [signed((word >> (16 * axis)) & 0xFFFF, 16) for axis in range(6)]
    return fields[0:3], fields[3:6]


def pack_sample(gyro, accel):
    word = 0
    for axis, value in enumerate(list(gyro) + list(accel)):
        word |= (value & 0xFFFF) << (16 * axis)
    return word


def ingress(gyro, accel, parameters):
    dg = [sat24(gyro[i] * 256 - parameters.gyro_bias[i]) for i in range(3)]
    da = [sat24(accel[i] * 256 - parameters.accel_bias[i]) for i in range(3)]
    return dg, da


# SO(3) EXPONENTIAL AND RIGHT JACOBIAN

@dataclass
class Increment:
    theta: list
    dv: list
    t2: int = 0
    s: dict = field(default_factory=dict)
    t4: int = 0
    a: int = 0
    b: int = 0
    c: int = 0
    d: list = field(default_factory=list)
    rotation: list = field(default_factory=list)     # R_inc
    jacobian: list = field(default_factory=list)     # Jr


def scale(dg, da, parameters):
    theta = [sat24(rne(dg[i] * parameters.gyro_scale, 18)) for i in range(3)]
    dv = [sat24(rne(da[i] * parameters.accel_scale, 18)) for i in range(3)]
    return theta, dv


def skew(theta):
    return [[0, -theta[2], theta[1]],
            [theta[2], 0, -theta[0]],
            [-theta[1], theta[0], 0]]


def exponential(theta, dv=(0, 0, 0)):
    step = Increment(list(theta), list(dv))
    step.t2 = sat24(rne(theta[0] ** 2 + theta[1] ** 2 + theta[2] ** 2, 22))
    for i, j in ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)):
        step.s[i, j] = step.s[j, i] = sat24(rne(theta[i] * theta[j], 22))
    step.t4 = sat24(rne(step.t2 * step.t2, 22))
    step.a = sat24(rne((1 << 44) + KA1 * step.t2 + KA2 * step.t4, 22))
    step.b = sat24(rne(KB0 * ONE + KB1 * step.t2 + KB2 * step.t4, 22))
    step.c = sat24(rne(KC0 * ONE + KC1 * step.t2 + KC2 * step.t4, 22))
    step.d = [sat24(step.s[i, i] - step.t2) for i in range(3)]

    w = skew(theta)
    step.rotation = [[0] * 3 for _ in range(3)]
    step.jacobian = [[0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(3):
            if i == j:
                step.rotation[i][i] = sat24(rne((1 << 44) + step.b * step.d[i], 22))
                step.jacobian[i][i] = sat24(rne((1 << 44) + step.c * step.d[i], 22))
            else:
                step.rotation[i][j] = sat24(rne(step.b * step.s[i, j] + step.a * w[i][j], 22))
                step.jacobian[i][j] = sat24(rne(step.c * step.s[i, j] - step.b * w[i][j], 22))
    return step


# DELTA-STATE UNIT

@dataclass
class Coefficients:
    e: list
    a21: list
    gg: list
    ga: list
    h: int


def coefficients(rotation, increment, h):
    r = rotation
    dv = increment.dv
    r_dv = [[r[a][1] * dv[2] - r[a][2] * dv[1],
             r[a][2] * dv[0] - r[a][0] * dv[2],
             r[a][0] * dv[1] - r[a][1] * dv[0]] for a in range(3)]
    a21 = [[sat24(rne(-r_dv[a][m], 22)) for m in range(3)] for a in range(3)]
    e = [[increment.rotation[m][a] for m in range(3)] for a in range(3)]
    gg = [[sat24(-increment.jacobian[a][n]) for n in range(3)] for a in range(3)]
    ga = [[sat24(-r[a][n]) for n in range(3)] for a in range(3)]
    return Coefficients(e, a21, gg, ga, h)


def update_deltas(rotation, velocity, position, increment, h):
    r = rotation
    dv = increment.dv
    u = [sat24(rne(sum(r[i][k] * dv[k] for k in range(3)), 30)) for i in range(3)]
    new_velocity = [sat24(velocity[i] + u[i]) for i in range(3)]
    new_position = [sat24(rne(position[i] * ONE + h * sat24(velocity[i] + new_velocity[i]), 22))
                    for i in range(3)]
    new_rotation = [[sat24(rne(sum(r[i][k] * increment.rotation[k][j] for k in range(3)), 22))
                     for j in range(3)] for i in range(3)]
    return new_rotation, new_velocity, new_position, u


# COLUMN PROGRAM

def column(k, x):
    """Return L(x) as nine entries and whether any lane add saturated."""
    y, lanes = column_lanes(k, x)
    return y, any(lanes)


def column_lanes(k, x):
    """Return L(x) and, for each lane, whether one of its adds saturated."""
    xr, xv, xp, xg, xa = x[0:3], x[3:6], x[6:9], x[9:12], x[12:15]
    lanes = [False] * 3
    lane = 0

    def add(acc, term):
        total = acc + term
        limited = sat48(total)
        if limited != total:
            lanes[lane] = True
        return limited

    y = [0] * 9
    for a in range(3):
        lane = a
        acc = 0
        for m in range(3):
            acc = add(acc, k.a21[a][m] * xr[m])
        for n in range(3):
            acc = add(acc, k.ga[a][n] * xa[n])
        y_v = sat24(rne(add(acc, xv[a] * ONE), 22))

        acc = 0
        for m in range(3):
            acc = add(acc, k.e[a][m] * xr[m])
        for n in range(3):
            acc = add(acc, k.gg[a][n] * xg[n])
        y_r = sat24(rne(acc, 22))

        o = sat24(y_v + xv[a])
        acc = add(0, k.h * o)
        y_p = sat24(rne(add(acc, xp[a] * ONE), 22))

        y[a], y[3 + a], y[6 + a] = y_r, y_v, y_p
    return y, lanes


# PASSES

def propagate(covariance, jacobian, k, parameters, lanes=None):
    """Return S', J', T and whether any lane add saturated. A list given as lanes collects each lane's flag."""
    s = covariance
    lanes = [False] * 3 if lanes is None else lanes

    def apply(x):
        y, flags = column_lanes(k, x)
        for lane in range(3):
            lanes[lane] |= flags[lane]
        return y, any(flags)

    saturated = False

    # pass 1
    t = [[0] * 15 for _ in range(9)]
    for col in range(15):
        y, flag = apply([s[row][col] for row in range(15)])
        saturated |= flag
        for row in range(9):
            t[row][col] = y[row]
    new_jacobian = [[0] * 6 for _ in range(9)]
    for col in range(6):
        unit = [0] * 6
        unit[col] = UNIT
        y, flag = apply([jacobian[row][col] for row in range(9)] + unit)
        saturated |= flag
        for row in range(9):
            new_jacobian[row][col] = y[row]

    # pass 2
    new = [[0] * 15 for _ in range(15)]
    for col in range(9):
        y, flag = apply(t[col])
        saturated |= flag
        for row in range(9):
            new[row][col] = y[row]
        new[col][col] = sat24(new[col][col] + parameters.noise_of_state(col))

    # cross and bias blocks
    for row in range(9):
        for n in range(6):
            new[row][9 + n] = new[9 + n][row] = t[row][9 + n]
    for m in range(6):
        for n in range(6):
            new[9 + m][9 + n] = s[9 + m][9 + n]
        new[9 + m][9 + m] = sat24(new[9 + m][9 + m] + parameters.noise_of_state(9 + m))
    return new, new_jacobian, t, saturated


# WINDOW

class Window:
    def __init__(self, first, length, parameters, reintegrated, label="", trace=False):
        self.first = first
        self.length = length
        self.parameters = parameters
        self.reintegrated = reintegrated
        self.label = label
        self.count = 0
        self.rotation = [[ONE if i == j else 0 for j in range(3)] for i in range(3)]
        self.velocity = [0, 0, 0]
        self.position = [0, 0, 0]
        self.covariance = [[0] * 15 for _ in range(15)]
        self.jacobian = [[0] * 6 for _ in range(9)]
        self.saturated = False
        self.lane_saturated = [False] * 3
        self.records = [] if trace else None

    @property
    def end(self):
        return (self.first + self.length - 1) & 0xFFFFFFFF

    @property
    def complete(self):
        return self.count == self.length

    def step(self, word):
        gyro, accel = unpack_sample(word)
        dg, da = ingress(gyro, accel, self.parameters)
        theta, dv = scale(dg, da, self.parameters)
        increment = exponential(theta, dv)
        h = self.parameters.half_period

        k = coefficients(self.rotation, increment, h)
        covariance, jacobian, t, saturated = propagate(
            self.covariance, self.jacobian, k, self.parameters, self.lane_saturated)
        rotation, velocity, position, u = update_deltas(
            self.rotation, self.velocity, self.position, increment, h)

        self.covariance, self.jacobian = covariance, jacobian
        self.rotation, self.velocity, self.position = rotation, velocity, position
        self.saturated |= saturated
        if self.records is not None:
            self.records.append(dict(
                number=(self.first + self.count) & 0xFFFFFFFF, index=self.count,
                gyro=gyro, accel=accel, dg=dg, da=da, increment=increment,
                coefficients=k, u=u, t=t, lane_saturated=saturated,
                rotation=rotation, velocity=velocity, position=position,
                covariance=covariance, jacobian=jacobian))
        self.count += 1
        return saturated


# FACTOR LAYOUT

JACOBIAN_BLOCKS = ((0, 0), (3, 0), (3, 3), (6, 0), (6, 3))


def factor_entries(window):
    entries = [window.rotation[i][j] for i in range(3) for j in range(3)]
    entries += window.velocity + window.position
    for row, col in JACOBIAN_BLOCKS:
        entries += [window.jacobian[row + i][col + j] for i in range(3) for j in range(3)]
    entries += [window.covariance[i][j] for i in range(15) for j in range(i, 15)]
    return entries


def entry_names():
    names = [f"R({i},{j})" for i in range(3) for j in range(3)]
    names += [f"v({i})" for i in range(3)] + [f"p({i})" for i in range(3)]
    for row, col in JACOBIAN_BLOCKS:
        names += [f"J({row + i},{col + j})" for i in range(3) for j in range(3)]
    names += [f"S({i},{j})" for i in range(15) for j in range(i, 15)]
    return names


def pack_factor(window, end, sequence):
    header = (window.length & 0x1FF) | (int(window.reintegrated) << 16)
    header |= (int(window.saturated) << 17) | (TAG << 24)
    words = [header, (end & 0xFFFFFFFF) | ((sequence & 0xFFFF) << 32)]
    entries = factor_entries(window)
    for low, high in zip(entries[0::2], entries[1::2]):
        words.append((low & 0xFFFFFF) | ((high & 0xFFFFFF) << 24))
    return words


def unpack_factor(words):
    entries = []
    for word in words[2:]:
        entries += [signed24(word), signed24(word >> 24)]
    return dict(
        length=words[0] & 0x1FF, reintegrated=(words[0] >> 16) & 1,
        saturated=(words[0] >> 17) & 1, tag=words[0] >> 24,
        end=words[1] & 0xFFFFFFFF, sequence=words[1] >> 32,
        rotation=entries[0:9], velocity=entries[9:12], position=entries[12:15],
        jacobian=entries[15:60], covariance=entries[60:180])


# WINDOW SEMANTICS

@dataclass
class Factor:
    sequence: int
    words: list
    reintegrated: bool
    label: str
    first: int
    end: int
    length: int
    saturated: bool
    records: list = None
    lanes: tuple = ()           # saturation flag of each lane


class Core:
    """Transaction-level view of the block: registers, ring buffer and windows."""

    def __init__(self, labels=None, trace=False):
        self.labels = labels or {}
        self.trace = trace
        self.reset()

    def reset(self):
        self.shadow = [0] * len(PARAMETER_NAMES)
        self.pending = tuple(self.shadow)
        self.control = 0
        self.status = CORE_RESET
        self.window_length = 100
        self.reint_end = 0
        self.reint_length = 0
        self.sample_count = 0
        self.stored = 0
        self.ring = [0] * RING_DEPTH
        self.live = None
        self.sequence = 0
        self.factors = []
        self.discarded = []
        self.log = []

    # register port

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if PARAMETER_BASE <= address < PARAMETER_BASE + len(PARAMETER_NAMES):
            self.shadow[address - PARAMETER_BASE] = value & 0xFFFFFF
        elif address == CONTROL:
            self.control = value & LIVE_ENABLE
            if not self.control and self.live is not None:
                self.discard(self.live, "live enable cleared")
                self.live = None
        elif address == COMMAND:
            if value & COMMIT:
                self.pending = tuple(self.shadow)
            if value & START_REINTEGRATION:
                self.reintegrate()
        elif address == STATUS:
            self.status &= ~value
        elif address == WINDOW_LENGTH:
            if 1 <= value <= 256:
                self.window_length = value
        elif address == REINT_END:
            self.reint_end = value
        elif address == REINT_LENGTH:
            self.reint_length = value & 0x1FF

    def read(self, address):
        if address == SAMPLE_COUNT:
            return self.sample_count
        if address == STORED_SAMPLES:
            return self.stored
        if address == STATUS:
            return self.status
        if PARAMETER_BASE <= address < PARAMETER_BASE + len(PARAMETER_NAMES):
            return self.shadow[address - PARAMETER_BASE]
        return {CONTROL: self.control, WINDOW_LENGTH: self.window_length,
                REINT_END: self.reint_end, REINT_LENGTH: self.reint_length}.get(address, 0)

    def load_parameters(self, parameters, commit=True):
        for offset, value in enumerate(parameters.registers()):
            self.write(PARAMETER_BASE + offset, value)
        if commit:
            self.write(COMMAND, COMMIT)

    def start_reintegration(self, end, length):
        self.write(REINT_END, end)
        self.write(REINT_LENGTH, length)
        self.write(COMMAND, START_REINTEGRATION)

    # IMU port

    def sample(self, word):
        number = self.sample_count
        self.ring[number % RING_DEPTH] = word
        self.sample_count = (number + 1) & 0xFFFFFFFF
        self.stored = min(self.stored + 1, RING_DEPTH)
        if self.control & LIVE_ENABLE:
            self.integrate_live(number)

    def samples(self, words):
        for word in words:
            self.sample(word)

    # integration

    def label(self):
        return self.labels.get(self.pending, "")

    def open_window(self, first, length, reintegrated):
        parameters = Parameters.from_registers(self.pending)
        return Window(first, length, parameters, reintegrated, self.label(), self.trace)

    def integrate_live(self, number):
        if self.live is None:
            self.live = self.open_window(number, self.window_length, False)
        self.run(self.live, number)
        if self.live.complete:
            self.pack(self.live)
            self.live = None

    def run(self, window, number):
        age = (self.sample_count - 1 - number) & 0xFFFFFFFF
        if age >= self.stored:
            raise RuntimeError(f"sample {number} is not in the ring buffer")
        if window.step(self.ring[number % RING_DEPTH]):
            self.status |= SATURATED

    def pack(self, window):
        words = pack_factor(window, window.end, self.sequence)
        self.factors.append(Factor(self.sequence, words, window.reintegrated, window.label,
                                   window.first, window.end, window.length,
                                   window.saturated, window.records, tuple(window.lane_saturated)))
        self.sequence = (self.sequence + 1) & 0xFFFF

    def discard(self, window, reason):
        self.discarded.append((window, reason))

    def reintegrate(self):
        end = self.reint_end
        length = self.reint_length
        back = (self.sample_count - 1 - end) & 0xFFFFFFFF
        accepted = 1 <= length <= RING_DEPTH and back + length <= self.stored
        self.log.append(dict(end=end, length=length, back=back, stored=self.stored,
                             sample_count=self.sample_count, accepted=accepted,
                             sequence=self.sequence if accepted else None))
        if not accepted:
            self.status |= REJECTED
            return False

        # the open live window is dropped and replayed after the factor
        replay = None
        if self.live is not None:
            replay = self.live.first
            self.discard(self.live, "replayed after reintegration")
            self.live = None

        first = (end - length + 1) & 0xFFFFFFFF
        window = self.open_window(first, length, True)
        for offset in range(length):
            self.run(window, (first + offset) & 0xFFFFFFFF)
        self.pack(window)

        if replay is not None:
            number = replay
            while number != self.sample_count:
                self.integrate_live(number)
                number = (number + 1) & 0xFFFFFFFF
        return True


# MEMORY TEST

MEMTEST_COMMAND = 0x20
MEMTEST_SELF_CHECK = 0x21
MEMTEST_STATUS = 0x22
MEMTEST_FAIL_LOCATION = 0x23
MEMTEST_FAIL_OP = 0x24
MEMTEST_SIGNATURE = 0x25
MEMTEST_CYCLES = 0x26
MEMTEST_KEY = 0x4D425354

MACROS = 6
MACRO_WORDS = 256
MACRO_BITS = 48
WORD_MASK = (1 << MACRO_BITS) - 1
MEMTEST_OPERATIONS = 5888
MISR_SEED = 0xFFFFFFFF
MISR_POLYNOMIAL = 0x04C11DB7

WRITE = 0b01
READ = 0b10
MASK_ALL = 0b00
MASK_NOT_CHECKER = 0b01
MASK_CHECKER = 0b10

# (step, checkerboard, descending, operations at each address as (kind, value))
MARCH_ELEMENTS = (
    ((WRITE, 0),),
    ((READ, 0), (WRITE, 1)),
    ((READ, 1), (WRITE, 0)),
    ((READ, 0), (WRITE, 1)),
    ((READ, 1), (WRITE, 0)),
    ((READ, 0),),
)
DESCENDING_ELEMENTS = (3, 4)


@dataclass(frozen=True)
class MemoryOperation:
    number: int
    step: int
    address: int
    kind: int
    value: int
    checker: int
    mask: int

    def command(self):
        return (self.address | self.kind << 8 | self.value << 10 | self.checker << 11
                | self.mask << 12)


def checkerboard(address):
    # bit i is a[0] xor i[0]
    return 0xAAAAAAAAAAAA if address & 1 == 0 else 0x555555555555


def march_data(address, value, checker):
    background = checkerboard(address) if checker else 0
    return background ^ (WORD_MASK if value else 0)


def mask_bits(address, mask):
    return {MASK_ALL: WORD_MASK, MASK_NOT_CHECKER: checkerboard(address) ^ WORD_MASK,
            MASK_CHECKER: checkerboard(address)}[mask]


def memory_test_operations():
    operations = []

    def add(step, address, kind, value, checker, mask=MASK_ALL):
        operations.append(MemoryOperation(len(operations), step, address, kind, value, checker, mask))

    for checker in (0, 1):
        for element, accesses in enumerate(MARCH_ELEMENTS):
            step = 6 * checker + element
            order = range(MACRO_WORDS - 1, -1, -1) if element in DESCENDING_ELEMENTS else range(MACRO_WORDS)
            for address in order:
                for kind, value in accesses:
                    add(step, address, kind, value, checker)

    # bit-mask step, from the checkerboard that step 11 read
    for address in range(MACRO_WORDS):
        add(12, address, WRITE, 1, 0, MASK_NOT_CHECKER)
        add(12, address, WRITE, 0, 0, MASK_CHECKER)
        add(12, address, READ, 1, 1)
    return operations


def expected_read(operation):
    return march_data(operation.address, operation.value, operation.checker)


class Macro:
    """256 x 48 array. stuck holds (address, bit, value) cell faults and
    mask_stuck (bit, value) faults of the bit-mask input."""

    def __init__(self, stuck=(), mask_stuck=()):
        self.words = [0] * MACRO_WORDS
        self.stuck = tuple(stuck)
        self.mask_stuck = tuple(mask_stuck)

    def write(self, address, data, mask):
        for bit, value in self.mask_stuck:
            mask = mask & ~(1 << bit) | value << bit
        word = (self.words[address] & ~mask) | (data & mask)
        for stuck_address, bit, value in self.stuck:
            if stuck_address == address:
                word = word & ~(1 << bit) | value << bit
        self.words[address] = word & WORD_MASK

    def read(self, address):
        return self.words[address]


def fold(word):
    return (word ^ word >> 16 ^ word >> 32) & 0xFFFF


def misr_step(state, word):
    feedback = MISR_POLYNOMIAL if state >> 31 else 0
    return ((state << 1) & 0xFFFFFFFF) ^ feedback ^ word


@dataclass
class MemoryTestResult:
    command_misr: int
    read_misr: int
    signature: int
    fail_bits: int
    first_failure: tuple = None    # (macro, address, step, operation number)

    @property
    def failed(self):
        return self.fail_bits != 0


def run_memory_test(self_check=None, macros=None, operations=None):
    """The test on six macros. self_check is (macro, bit, address, step)."""
    macros = macros or [Macro() for _ in range(MACROS)]
    command_misr = MISR_SEED
    read_misr = MISR_SEED
    fail_bits = 0
    first_failure = None
    for operation in operations or memory_test_operations():
        command_misr = misr_step(command_misr, operation.command())
        address = operation.address
        if operation.kind == WRITE:
            data = march_data(address, operation.value, operation.checker)
            for macro in macros:
                macro.write(address, data, mask_bits(address, operation.mask))
            continue

        words = [macro.read(address) for macro in macros]
        folds = [fold(word) for word in words]
        read_misr = misr_step(read_misr, (folds[1] ^ folds[3] ^ folds[5]) << 16
                              | folds[0] ^ folds[2] ^ folds[4])
        failing = 0
        for number, word in enumerate(words):
            expected = expected_read(operation)
            if self_check is not None:
                check_macro, check_bit, check_address, check_step = self_check
                if (number == check_macro and check_bit < MACRO_BITS and address == check_address
                        and operation.step == check_step):
                    expected ^= 1 << check_bit
            if word != expected:
                failing |= 1 << number
        if failing and first_failure is None:
            lowest = (failing & -failing).bit_length() - 1
            first_failure = (lowest, address, operation.step, operation.number)
        fail_bits |= failing
    return MemoryTestResult(command_misr, read_misr, command_misr ^ read_misr, fail_bits, first_failure)


def memory_test_signature():
    return run_memory_test().signature


def memory_test_first_failure(macro, bit, address, step):
    return run_memory_test(self_check=(macro, bit, address, step)).first_failure


def self_check_register(macro, bit, address, step, enable=1):
    return enable | macro << 1 | bit << 4 | address << 10 | step << 18


# STIMULUS FILES

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PARAMETER_SETS = ("P0", "P1", "P2", "P3")


def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def load_stimulus(cases=CASES):
    motion = read_hex(os.path.join(cases, "samples_motion.hex"))
    extreme = read_hex(os.path.join(cases, "samples_extreme.hex"))
    registers = read_hex(os.path.join(cases, "params.hex"))
    count = len(PARAMETER_NAMES)
    sets = {name: Parameters.from_registers(registers[count * index:count * (index + 1)])
            for index, name in enumerate(PARAMETER_SETS)}
    return motion, extreme, sets


# SCENARIOS

def workload(core, motion, extreme, sets):
    core.write(WINDOW_LENGTH, 64)
    core.load_parameters(sets["P0"])
    core.write(CONTROL, LIVE_ENABLE)
    core.samples(motion[0:256])
    core.load_parameters(sets["P1"])
    core.start_reintegration(255, 256)
    core.samples(motion[256:320])


def stall(core, motion, extreme, sets):
    core.write(WINDOW_LENGTH, 32)
    core.load_parameters(sets["P0"])
    core.write(CONTROL, LIVE_ENABLE)
    core.samples(motion[0:192])


def replay(core, motion, extreme, sets):
    core.write(WINDOW_LENGTH, 100)
    core.load_parameters(sets["P0"])
    core.write(CONTROL, LIVE_ENABLE)
    core.samples(motion[0:110])

    # shadow writes alone never reach a running window
    core.load_parameters(sets["P1"], commit=False)
    core.samples(motion[110:120])

    core.load_parameters(sets["P1"])
    core.start_reintegration(99, 100)
    core.samples(motion[120:200])


def period8(core, motion, extreme, sets):
    core.write(WINDOW_LENGTH, 50)
    core.load_parameters(sets["P2"])
    core.write(CONTROL, LIVE_ENABLE)
    core.samples(motion[0:100])


def saturate(core, motion, extreme, sets):
    core.write(WINDOW_LENGTH, 16)
    core.load_parameters(sets["P3"])
    core.write(CONTROL, LIVE_ENABLE)
    core.samples(extreme[0:32])


def windows(core, motion, extreme, sets):
    core.write(WINDOW_LENGTH, 1)
    core.load_parameters(sets["P0"])
    core.write(CONTROL, LIVE_ENABLE)
    core.samples(motion[0:4])
    core.write(CONTROL, 0)

    core.start_reintegration(3, 0)
    core.start_reintegration(3, 257)
    core.start_reintegration(4, 1)
    core.start_reintegration(3, 5)
    core.start_reintegration(3, 4)


SCENARIOS = {
    "workload": (workload, 6),
    "stall": (stall, 6),
    "replay": (replay, 3),
    "period8": (period8, 2),
    "saturate": (saturate, 2),
    "windows": (windows, 5),
}


# The corners scenario runs live windows back to back, each with its own
# parameter set and samples, read from params_corners.hex (the 14 parameter
# registers and the window length of each window) and samples_corners.hex.

def corners(core, windows):
    core.write(CONTROL, LIVE_ENABLE)
    for parameters, words in windows:
        core.load_parameters(parameters)
        core.write(WINDOW_LENGTH, len(words))
        core.samples(words)


def load_corners(cases=CASES):
    words = read_hex(os.path.join(cases, "samples_corners.hex"))
    registers = read_hex(os.path.join(cases, "params_corners.hex"))
    count = len(PARAMETER_NAMES) + 1
    windows = []
    for index in range(0, len(registers), count):
        length = registers[index + count - 1]
        windows.append((Parameters.from_registers(registers[index:index + count - 1]), words[:length]))
        words = words[length:]
    return windows


def run_corners(windows, labels=None, trace=False):
    core = Core(labels, trace)
    corners(core, windows)
    if len(core.factors) != len(windows):
        raise RuntimeError(f"corners gave {len(core.factors)} factors for {len(windows)} windows")
    return core


def run_scenario(name, stimulus, trace=False):
    motion, extreme, sets = stimulus
    labels = {parameters.registers(): label for label, parameters in sets.items()}
    core = Core(labels, trace)
    script, expected = SCENARIOS[name]
    script(core, motion, extreme, sets)
    if len(core.factors) != expected:
        raise RuntimeError(f"scenario {name} gave {len(core.factors)} factors, expected {expected}")
    return core


# DEBUG DUMP

def show(values, hexadecimal):
    if hexadecimal:
        return " ".join(f"{value & 0xFFFFFF:06x}" for value in values)
    return " ".join(f"{value:9d}" for value in values)


def dump_record(record, entries, hexadecimal, out, passes=False):
    step = record["increment"]
    k = record["coefficients"]

    def line(name, values):
        out.write(f"  {name:<12}{show(values, hexadecimal)}\n")

    def matrix(name, rows):
        for index, row in enumerate(rows):
            line(name if index == 0 else "", row)

    out.write(f"sample {record['number']} (window index {record['index']})\n")
    line("gyro", record["gyro"])
    line("accel", record["accel"])
    line("dg", record["dg"])
    line("da", record["da"])
    line("theta", step.theta)
    line("dv", step.dv)
    line("t2 t4", [step.t2, step.t4])
    line("A B C", [step.a, step.b, step.c])
    line("s", [step.s[i, j] for i, j in ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))])
    line("d", step.d)
    matrix("R_inc", step.rotation)
    matrix("Jr", step.jacobian)
    matrix("A21", k.a21)
    matrix("Gg", k.gg)
    matrix("Ga", k.ga)
    line("u", record["u"])
    matrix("R", record["rotation"])
    line("v", record["velocity"])
    line("p", record["position"])
    line("S diagonal", [record["covariance"][i][i] for i in range(15)])
    for i, j in entries:
        line(f"S({i},{j})", [record["covariance"][i][j]])
    matrix("J", record["jacobian"])
    if passes:
        matrix("T", record["t"])
        matrix("S", record["covariance"])
    out.write(f"  {'saturated':<12}{'yes' if record['lane_saturated'] else 'no'}\n")


def describe(factor):
    kind = "reintegrated" if factor.reintegrated else "live"
    return (f"factor {factor.sequence}: {kind}, {factor.label or 'unnamed set'}, samples "
            f"{factor.first} to {factor.end}, length {factor.length}, "
            f"saturated {int(factor.saturated)}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Kampen-IPU reference model")
    parser.add_argument("--scenario", choices=sorted(SCENARIOS) + ["corners"])
    parser.add_argument("--cases", default=CASES, help="folder with the stimulus files")
    parser.add_argument("--dump", action="store_true", help="intermediate values per sample")
    parser.add_argument("--factor", type=int, action="append", help="only this factor sequence number")
    parser.add_argument("--sample", type=int, action="append", help="only this sample number")
    parser.add_argument("--entry", action="append", default=[], help="extra covariance entry I,J")
    parser.add_argument("--words", action="store_true", help="stream words and their entries")
    parser.add_argument("--passes", action="store_true", help="also T and the whole S in the dump")
    parser.add_argument("--hex", action="store_true", help="values as 24-bit hex")
    parser.add_argument("--memory-test", action="store_true", help="signature and first failure")
    parser.add_argument("--self-check", help="MACRO,BIT,ADDRESS,STEP of the memory test's self-check")
    args = parser.parse_args(argv)
    if args.memory_test:
        self_check = None
        if args.self_check:
            self_check = tuple(int(part, 0) for part in args.self_check.split(","))
        result = run_memory_test(self_check)
        sys.stdout.write(f"command MISR {result.command_misr:#010x} read MISR {result.read_misr:#010x} "
                         f"signature {result.signature:#010x}\n")
        sys.stdout.write(f"fail bits {result.fail_bits:#04x}")
        if result.first_failure:
            macro, address, step, number = result.first_failure
            sys.stdout.write(f", first failure macro {macro} address {address} step {step} "
                             f"operation {number}")
        sys.stdout.write("\n")
        return 0
    if args.scenario is None:
        parser.error("give --scenario, one of " + ", ".join(sorted(SCENARIOS)))

    if args.scenario == "corners":
        core = run_corners(load_corners(args.cases), trace=args.dump)
    else:
        core = run_scenario(args.scenario, load_stimulus(args.cases), trace=args.dump)
    entries = [tuple(int(part) for part in text.split(",")) for text in args.entry]
    out = sys.stdout

    for command in core.log:
        verdict = "accepted" if command["accepted"] else "rejected"
        out.write(f"reintegration end {command['end']} length {command['length']}: back "
                  f"{command['back']}, stored {command['stored']}, {verdict}\n")
    for factor in core.factors:
        if args.factor and factor.sequence not in args.factor:
            continue
        out.write(describe(factor) + "\n")
        if args.words:
            names = entry_names()
            for index, word in enumerate(factor.words):
                text = f"  {index:3d} {word:012x}"
                if index >= 2:
                    low, high = signed24(word), signed24(word >> 24)
                    text += (f"  {names[2 * index - 4]} {low}, {names[2 * index - 3]} {high}")
                out.write(text + "\n")
        for record in factor.records or []:
            if args.sample and record["number"] not in args.sample:
                continue
            dump_record(record, entries, args.hex, out, args.passes)
    if args.dump and not args.factor:
        for window, reason in core.discarded:
            out.write(f"discarded window from sample {window.first} ({reason})\n")
            for record in window.records or []:
                if args.sample and record["number"] not in args.sample:
                    continue
                dump_record(record, entries, args.hex, out, args.passes)
    out.write(f"STATUS {core.status:#x} SAMPLE_COUNT {core.sample_count} "
              f"STORED_SAMPLES {core.stored}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BrokenPipeError:
        # output cut short by a pager or head
        os.dup2(os.open(os.devnull, os.O_WRONLY), sys.stdout.fileno())
        sys.exit(1)
