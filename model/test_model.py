"""Reference model self-test"""

import sys

from magway_model import (AXES, SPACE_FF, Chip, LearningSet, ServoSet, learning_update, q16, q20, rnd,
                          sat, servo_axis, signed)

failures = 0


def check(name, seen, expected):
    global failures
    if seen != expected:
        failures += 1
        print("FAIL %s: expected %r, seen %r" % (name, expected, seen))
    else:
        print("ok   %s" % name)


# Round half up on the exact value
check("rnd(5, 1)", rnd(5, 1), 3)
check("rnd(-5, 1)", rnd(-5, 1), -2)
check("rnd(-6, 2)", rnd(-6, 2), -1)
check("rnd(-7, 2)", rnd(-7, 2), -2)
check("rnd(2^19, 20)", rnd(1 << 19, 20), 1)
check("rnd(-2^19, 20)", rnd(-(1 << 19), 20), 0)
check("rnd(-2^19 - 1, 20)", rnd(-(1 << 19) - 1, 20), -1)
check("rnd(3 * 2^15, 16)", rnd(3 << 15, 16), 2)

# Saturation
check("sat24(2^23)", sat(1 << 23, 24), (1 << 23) - 1)
check("sat24(-2^23 - 1)", sat(-(1 << 23) - 1, 24), -(1 << 23))
check("sat24(-2^23)", sat(-(1 << 23), 24), -(1 << 23))
check("sat32(2^31 - 1)", sat((1 << 31) - 1, 32), (1 << 31) - 1)
check("sat32(2^32)", sat(1 << 32, 32), (1 << 31) - 1)
check("signed(0x800000, 24)", signed(0x800000, 24), -(1 << 23))

# Error and PID saturate at 32 bits
w, e, states = servo_axis([q20(1.0)] + [0] * 7 + [q20(1.0)] + [0] * 4, [0] * 8, -(1 << 31), (1 << 31) - 1)
check("e saturates", e, (1 << 31) - 1)
coef = [q20(7.5), q20(7.5), q20(7.5), q20(1.0)] + [0] * 4 + [q20(1.0)] + [0] * 4
w, e, states = servo_axis(coef, [0] * 8, 0, 1 << 30)
check("i saturates", states[1], (1 << 31) - 1)
check("u saturates", states[2], (1 << 31) - 1)
w, e, states = servo_axis(coef, [-(1 << 31)] + [0] * 7, 0, (1 << 31) - 1)
check("d saturates, u follows", states[2], (1 << 31) - 1)

# Impulse through the first biquad, the second one passing through
# v(n) = 0.5 u(n) + 0.25 u(n-1) + 0.125 u(n-2) + 0.5 v(n-1) - 0.25 v(n-2)
# u = 1000, 0, 0, ... gives 500, 500, 250, 0, -62.5 -> -62, -31, 0, 7.75 -> 8, 4
biquad = [q20(1.0), 0, 0, q20(0.5), q20(0.25), q20(0.125), q20(-0.5), q20(0.25),
          q20(1.0), 0, 0, 0, 0]
identity = [[q20(1.0) if r == c else 0 for c in range(AXES)] for r in range(AXES)]
servo = ServoSet([biquad] * AXES, identity)
chip = Chip()
chip.load(servo.words(1))
chip.commit()
chip.control(halt=False, learn_en=False)
seen = []
for n in range(9):
    setpoint = 1000 if n == 0 else 0
    forces = chip.frame([0] * AXES, [setpoint] * AXES)
    seen.append(forces[0])
    if forces != [forces[0]] * AXES:
        failures += 1
        print("FAIL axes differ at sample %d: %r" % (n, forces))
check("biquad 1 impulse", seen, [500, 500, 250, 0, -62, -31, 0, 8, 4])

# Impulse through the second biquad, the first one passing through
second = [q20(1.0), 0, 0, q20(1.0), 0, 0, 0, 0,
          q20(2.0), q20(-1.0), 0, q20(-0.25), 0]
chip = Chip()
chip.load(ServoSet([second] * AXES, identity).words(1))
chip.commit()
chip.control(halt=False, learn_en=False)
seen = [chip.frame([0] * AXES, [100 if n == 0 else 0] * AXES)[3] for n in range(5)]
# w(n) = 2 v(n) - v(n-1) + 0.25 w(n-1) with v = 100, 0, 0, ...
# gives 200, -50, -12.5 -> -12, -3, -0.75 -> -1
check("biquad 2 impulse", seen, [200, -50, -12, -3, -1])

# Matrix and feedforward saturate the force at 24 bits
matrix = [[q20(7.0) if c == 0 else 0 for c in range(AXES)] for r in range(AXES)]
chip = Chip()
chip.load(ServoSet([biquad] * AXES, matrix).words(1))
chip.commit()
chip.control(halt=False, learn_en=False)
forces = chip.frame([0] * AXES, [4000000] + [0] * 5)
check("force saturates high", forces[0], (1 << 23) - 1)
forces = chip.frame([0] * AXES, [-8000000] + [0] * 5)
check("force saturates low", forces[5], -(1 << 23))

# Learning with L = I, h = delta at n, q = delta at n gives f' = f + e
learning = LearningSet([q16(1.0) if k == 16 else 0 for k in range(32)],
                       [q16(1.0) if k == 15 else 0 for k in range(31)],
                       [[q16(1.0) if r == c else 0 for c in range(AXES)] for r in range(AXES)])
errors = [[10 * a + n for n in range(5)] for a in range(AXES)]
feedforward = [[100] * 5 for a in range(AXES)]
result = learning_update(errors, feedforward, 5, learning)
check("update f + e", result[2], [120, 121, 122, 123, 124])

# Window edges: h = delta at n + 15 sees w[n + 15] only inside the scan
learning.h = [q16(0.5) if k == 31 else 0 for k in range(32)]
result = learning_update([[1000] * 20 for a in range(AXES)], [[0] * 20 for a in range(AXES)], 20, learning)
check("h window edge", result[0], [500] * 5 + [0] * 15)

# Odd scan keeps the upper half of its last word
chip = Chip()
chip.load(ServoSet([biquad] * AXES, identity).words(1))
chip.load(learning.words())
chip.write(SPACE_FF, 2, 0x1234567800000000)
chip.commit()
chip.control(halt=False, learn_en=True)
chip.arm(5)
for n in range(5):
    chip.frame([0] * AXES, [0] * AXES)
check("f[5] kept", chip.sample_value(SPACE_FF, 0, 5), 0x12345678)
check("one update", chip.updates, 1)

print("model self-test: %d failures" % failures)
sys.exit(1 if failures else 0)
