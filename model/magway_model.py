"""Magway-ILC reference model"""

AXES = 6
FILTER_TERMS = 13
FILTER_NAMES = ("kp", "ki", "kd", "b0_1", "b1_1", "b2_1", "a1_1", "a2_1",
                "b0_2", "b1_2", "b2_2", "a1_2", "a2_2")
H_TAPS = 32
Q_TAPS = 31
TRACE_WORDS = 512
COEF_WORDS = 256

# Memory map
FILTER_BASE = (0, 64)
MATRIX_BASE = (0, 32)
STATE_BASE = (64, 128)
TAP_BASE = 128
L_BASE = 160

SPACE_REGISTER = 0
SPACE_COEF0 = 1
SPACE_COEF1 = 2
SPACE_FF = 3
SPACE_ERR = 4


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, bits):
    if value < -(1 << (bits - 1)) or value >= (1 << (bits - 1)):
        raise ValueError("%d does not fit %d bits" % (value, bits))
    return value & ((1 << bits) - 1)


def q20(real):
    return sat(int(round(real * (1 << 20))), 24)


def q16(real):
    return sat(int(round(real * (1 << 16))), 18)


class ServoSet:
    """Filter coefficients per axis (in FILTER_NAMES order) and the 6x6 decoupling matrix"""

    def __init__(self, filters, matrix):
        self.filters = [list(row) for row in filters]
        self.matrix = [list(row) for row in matrix]
        for row in self.filters:
            assert len(row) == FILTER_TERMS
            for value in row:
                field(value, 24)
        for row in self.matrix:
            assert len(row) == AXES
            for value in row:
                field(value, 24)

    def words(self, bank):
        """Return {(space, word): data} for every word of the set in one bank."""
        image = {}
        flat = [value for row in self.filters for value in row]
        for index, value in enumerate(flat):
            key = (SPACE_COEF0, FILTER_BASE[bank] + index // 2)
            shift = 0 if index % 2 == 0 else 32
            image[key] = image.get(key, 0) | field(value, 24) << shift
        for row in range(AXES):
            for column in range(AXES):
                index = 6 * column + row
                key = (SPACE_COEF1, MATRIX_BASE[bank] + index // 2)
                shift = 0 if index % 2 == 0 else 32
                image[key] = image.get(key, 0) | field(self.matrix[row][column], 24) << shift
        return image


class LearningSet:
    """Learning taps h and q and the L matrix"""

    def __init__(self, h, q, matrix):
        assert len(h) == H_TAPS and len(q) == Q_TAPS
        self.h = list(h)
        self.q = list(q)
        self.matrix = [list(row) for row in matrix]

    def words(self):
        image = {}
        taps = self.h + self.q
        for index, value in enumerate(taps):
            key = (SPACE_COEF0, TAP_BASE + index // 3)
            image[key] = image.get(key, 0) | field(value, 18) << (18 * (index % 3))
        for row in range(AXES):
            for column in range(AXES):
                index = 6 * row + column
                key = (SPACE_COEF0, L_BASE + index // 3)
                image[key] = image.get(key, 0) | field(self.matrix[row][column], 18) << (18 * (index % 3))
        return image


def servo_axis(coef, states, position, setpoint):
    """One axis of the servo; returns w, e and the new states."""
    kp, ki, kd, b0_1, b1_1, b2_1, a1_1, a2_1, b0_2, b1_2, b2_2, a1_2, a2_2 = coef
    e1, i1, u1, u2, v1, v2, w1, w2 = states
    e = sat(setpoint - position, 32)
    d = sat(e - e1, 32)
    i = sat(i1 + rnd(ki * e, 20), 32)
    u = sat(rnd(kp * e + kd * d, 20) + i, 32)
    v = sat(rnd(b0_1 * u + b1_1 * u1 + b2_1 * u2 - a1_1 * v1 - a2_1 * v2, 20), 32)
    w = sat(rnd(b0_2 * v + b1_2 * v1 + b2_2 * v2 - a1_2 * w1 - a2_2 * w2, 20), 32)
    return w, e, (e, i, u, u1, v, v1, w, w1)


def servo_forces(matrix, w, feedforward):
    forces = []
    for row in range(AXES):
        m = rnd(sum(matrix[row][column] * w[column] for column in range(AXES)), 20)
        forces.append(sat(m + feedforward[row], 24))
    return forces


def learning_update(errors, feedforward, length, learning):
    """Return the new traces f' (samples 0 to length - 1) of every axis."""
    w = []
    for axis in range(AXES):
        row = learning.matrix[axis]
        w.append([sat(rnd(sum(row[c] * errors[c][n] for c in range(AXES)), 16), 32)
                  for n in range(length)])

    def window(trace, n):
        return trace[n] if 0 <= n < length else 0

    result = []
    for axis in range(AXES):
        v = [sat(feedforward[axis][n] + rnd(sum(learning.h[k] * window(w[axis], n - 16 + k)
                                               for k in range(H_TAPS)), 16), 32)
             for n in range(length)]
        result.append([sat(rnd(sum(learning.q[k] * window(v, n - 15 + k) for k in range(Q_TAPS)), 16), 32)
                       for n in range(length)])
    return result


class Chip:
    """Registers, banks, memories, servo, scans and learning as seen from the pins."""

    def __init__(self):
        self.coef = {SPACE_COEF0: [0] * COEF_WORDS, SPACE_COEF1: [0] * COEF_WORDS}
        self.traces = {SPACE_FF: [[0] * TRACE_WORDS for _ in range(AXES)],
                       SPACE_ERR: [[0] * TRACE_WORDS for _ in range(AXES)]}
        self.reset()

    # Resets and MBIST
    def reset(self):
        self.halt = True
        self.learn_en = False
        self.coef_bank = 0
        self.state_bank = 0
        self.commit_pending = False
        self.coef_valid = False
        self.zero_states = True
        self.scan_length = 0
        self.scan_armed = False
        self.scan_sample = None
        self.frame_count = 0
        self.drop_count = 0
        self.updates = 0

    def mbist(self):
        for space in self.coef:
            self.coef[space] = [0] * COEF_WORDS
        for space in self.traces:
            self.traces[space] = [[0] * TRACE_WORDS for _ in range(AXES)]
        self.coef_valid = False

    # SPI requests
    def write(self, space, address, data):
        if space in self.coef:
            self.coef[space][address] = data
        else:
            self.traces[space][address >> 9][address & 511] = data

    def read(self, space, address):
        if space in self.coef:
            return self.coef[space][address]
        return self.traces[space][address >> 9][address & 511]

    def load(self, image):
        for (space, address), data in sorted(image.items()):
            self.write(space, address, data)

    def commit(self):
        self.coef_valid = True
        if self.halt:
            self.coef_bank ^= 1
        else:
            self.commit_pending = True

    def control(self, halt, learn_en):
        if halt and not self.halt:
            self.scan_armed = False
            self.scan_sample = None
        if not halt and self.halt:
            if not self.coef_valid:
                halt = True
            else:
                self.zero_states = True
        self.halt = halt
        self.learn_en = learn_en

    def arm(self, length):
        if not 1 <= length <= 1024 or self.scan_armed or self.scan_sample is not None:
            return False
        self.scan_length = length
        self.scan_armed = True
        return True

    # Samples
    def sample_value(self, space, axis, n):
        word = self.traces[space][axis][n >> 1]
        return signed(word >> (32 * (n & 1)), 32)

    def set_sample(self, space, axis, n, value):
        word = self.traces[space][axis][n >> 1]
        shift = 32 * (n & 1)
        word &= ~(0xFFFFFFFF << shift)
        self.traces[space][axis][n >> 1] = word | (value & 0xFFFFFFFF) << shift

    def servo_set(self):
        coef0 = self.coef[SPACE_COEF0]
        coef1 = self.coef[SPACE_COEF1]
        filters = []
        for axis in range(AXES):
            row = []
            for j in range(FILTER_TERMS):
                index = FILTER_TERMS * axis + j
                word = coef0[FILTER_BASE[self.coef_bank] + index // 2]
                row.append(signed(word >> (32 * (index % 2)), 24))
            filters.append(row)
        matrix = [[0] * AXES for _ in range(AXES)]
        for row in range(AXES):
            for column in range(AXES):
                index = 6 * column + row
                word = coef1[MATRIX_BASE[self.coef_bank] + index // 2]
                matrix[row][column] = signed(word >> (32 * (index % 2)), 24)
        return ServoSet(filters, matrix)

    def learning_set(self):
        coef0 = self.coef[SPACE_COEF0]
        taps = [signed(coef0[TAP_BASE + t // 3] >> (18 * (t % 3)), 18) for t in range(H_TAPS + Q_TAPS)]
        matrix = [[signed(coef0[L_BASE + (6 * r + c) // 3] >> (18 * ((6 * r + c) % 3)), 18)
                   for c in range(AXES)] for r in range(AXES)]
        return LearningSet(taps[:H_TAPS], taps[H_TAPS:], matrix)

    def read_states(self, bank, axis):
        coef1 = self.coef[SPACE_COEF1]
        values = []
        for offset in range(4):
            word = coef1[STATE_BASE[bank] + 4 * axis + offset]
            values += [signed(word, 32), signed(word >> 32, 32)]
        return values

    def write_states(self, bank, axis, values):
        for offset in range(4):
            low = values[2 * offset] & 0xFFFFFFFF
            high = values[2 * offset + 1] & 0xFFFFFFFF
            self.coef[SPACE_COEF1][STATE_BASE[bank] + 4 * axis + offset] = low | high << 32

    def frame(self, positions, setpoints, good=True):
        """One input frame; returns the six forces, or None when nothing is sent."""
        if not good:
            self.drop_count = min(self.drop_count + 1, 65535)
            if self.scan_sample is not None:
                self.scan_sample = None
            return None
        if self.halt:
            return None
        if self.commit_pending:
            self.coef_bank ^= 1
            self.commit_pending = False
        servo = self.servo_set()

        if self.scan_armed:
            self.scan_armed = False
            self.scan_sample = 0
        sample = self.scan_sample
        if sample is None:
            feedforward = [0] * AXES
        else:
            feedforward = [self.sample_value(SPACE_FF, axis, sample) for axis in range(AXES)]

        w = []
        errors = []
        for axis in range(AXES):
            if self.zero_states:
                states = [0] * 8
            else:
                states = self.read_states(self.state_bank, axis)
            w_axis, e_axis, new_states = servo_axis(servo.filters[axis], states,
                                                    positions[axis], setpoints[axis])
            self.write_states(self.state_bank ^ 1, axis, new_states)
            w.append(w_axis)
            errors.append(e_axis)
        self.state_bank ^= 1
        self.zero_states = False
        self.frame_count += 1
        forces = servo_forces(servo.matrix, w, feedforward)

        if sample is not None:
            for axis in range(AXES):
                self.set_sample(SPACE_ERR, axis, sample, errors[axis])
            self.scan_sample = sample + 1
            if self.scan_sample == self.scan_length:
                self.scan_sample = None
                if self.learn_en:
                    self.update(self.scan_length)
        return forces

    def update(self, length):
        errors = [[self.sample_value(SPACE_ERR, a, n) for n in range(length)] for a in range(AXES)]
        feedforward = [[self.sample_value(SPACE_FF, a, n) for n in range(length)] for a in range(AXES)]
        result = learning_update(errors, feedforward, length, self.learning_set())
        for axis in range(AXES):
            for n in range(length):
                self.set_sample(SPACE_FF, axis, n, result[axis][n])
                self.set_sample(SPACE_ERR, axis, n, result[axis][n])
        self.updates += 1
