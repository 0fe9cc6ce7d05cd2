import contextlib
import dataclasses
import functools
import io
import math
import os
import random
import re
import unittest

import kampen_model as model
import make_cases

ONE = model.ONE
UNIT = model.UNIT
HALF_LSB = 2.0 ** -23


# FLOATING-POINT REFERENCE

def matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(len(b))) for j in range(len(b[0]))]
            for i in range(len(a))]


def transpose(a):
    return [list(row) for row in zip(*a)]


def identity(size):
    return [[float(i == j) for j in range(size)] for i in range(size)]


def skew(vector):
    return [[0.0, -vector[2], vector[1]],
            [vector[2], 0.0, -vector[0]],
            [-vector[1], vector[0], 0.0]]


def series_exact(angle):
    return (math.sin(angle) / angle,
            (1 - math.cos(angle)) / angle ** 2,
            (angle - math.sin(angle)) / angle ** 3)


def series_order2(angle):
    square = angle * angle
    return (1 - square / 6 + square ** 2 / 120,
            0.5 - square / 24 + square ** 2 / 720,
            1 / 6 - square / 120 + square ** 2 / 5040)


def rotation_and_jacobian(theta):
    angle = math.sqrt(sum(value * value for value in theta))
    a, b, c = series_exact(angle)
    w = skew(theta)
    w2 = matmul(w, w)
    rotation = [[float(i == j) + a * w[i][j] + b * w2[i][j] for j in range(3)] for i in range(3)]
    jacobian = [[float(i == j) - b * w[i][j] + c * w2[i][j] for j in range(3)] for i in range(3)]
    return rotation, jacobian


def log_rotation(rotation):
    cosine = max(-1.0, min(1.0, (rotation[0][0] + rotation[1][1] + rotation[2][2] - 1) / 2))
    angle = math.acos(cosine)
    factor = 0.5 if angle < 1e-12 else angle / (2 * math.sin(angle))
    return [factor * (rotation[2][1] - rotation[1][2]),
            factor * (rotation[0][2] - rotation[2][0]),
            factor * (rotation[1][0] - rotation[0][1])]


def preintegrate(increments, h, gyro_offset=(0, 0, 0), accel_offset=(0, 0, 0)):
    """Deltas of a window in floating point, with the bias offsets taken off theta and dv."""
    rotation = identity(3)
    velocity = [0.0] * 3
    position = [0.0] * 3
    for theta, dv in increments:
        theta = [theta[i] - gyro_offset[i] for i in range(3)]
        dv = [dv[i] - accel_offset[i] for i in range(3)]
        step, _ = rotation_and_jacobian(theta)
        new_velocity = [velocity[i] + sum(rotation[i][k] * dv[k] for k in range(3))
                        for i in range(3)]
        position = [position[i] + h * (velocity[i] + new_velocity[i]) for i in range(3)]
        velocity = new_velocity
        rotation = matmul(rotation, step)
    return rotation, velocity, position


def transition(k):
    """Rows 0 to 8 of F from the model's coefficients, as floats."""
    h = k.h / ONE
    f = [[0.0] * 15 for _ in range(9)]
    for a in range(3):
        for m in range(3):
            f[a][m] = k.e[a][m] / ONE
            f[a][9 + m] = k.gg[a][m] / ONE
            f[3 + a][m] = k.a21[a][m] / ONE
            f[3 + a][12 + m] = k.ga[a][m] / ONE
            f[6 + a][m] = h * k.a21[a][m] / ONE
            f[6 + a][12 + m] = h * k.ga[a][m] / ONE
        f[3 + a][3 + a] = 1.0
        f[6 + a][3 + a] = 2 * h
        f[6 + a][6 + a] = 1.0
    return f


def random_theta(generator, magnitude):
    direction = [generator.gauss(0, 1) for _ in range(3)]
    norm = math.sqrt(sum(value * value for value in direction))
    return [round(value / norm * magnitude * ONE) for value in direction]


def random_rotation(generator):
    rotation = [[ONE if i == j else 0 for j in range(3)] for i in range(3)]
    for _ in range(12):
        step = model.exponential(random_theta(generator, 0.28))
        rotation, _, _, _ = model.update_deltas(rotation, [0] * 3, [0] * 3, step, 0)
    return rotation


def random_step(generator, h):
    theta = random_theta(generator, generator.uniform(0.0, 0.29))
    dv = [round(generator.uniform(-0.4, 0.4) * ONE) for _ in range(3)]
    increment = model.exponential(theta, dv)
    rotation = random_rotation(generator)
    return rotation, increment, model.coefficients(rotation, increment, h)


def random_covariance(generator, scale):
    root = [[generator.gauss(0, scale) for _ in range(15)] for _ in range(15)]
    product = matmul(root, transpose(root))
    return [[round(value / 15 * UNIT) for value in row] for row in product]


# ROUNDING AND SATURATION

class Rounding(unittest.TestCase):
    def test_ties_go_to_even(self):
        self.assertEqual(model.rne(5, 1), 2)
        self.assertEqual(model.rne(7, 1), 4)
        self.assertEqual(model.rne(-5, 1), -2)
        self.assertEqual(model.rne(-7, 1), -4)
        self.assertEqual(model.rne(3, 1), 2)
        self.assertEqual(model.rne(-3, 1), -2)
        self.assertEqual(model.rne(1 << 21, 22), 0)
        self.assertEqual(model.rne(3 << 21, 22), 2)
        self.assertEqual(model.rne(-(3 << 21), 22), -2)

    def test_other_values_round_to_nearest(self):
        self.assertEqual(model.rne(-7, 2), -2)
        self.assertEqual(model.rne(-5, 2), -1)
        self.assertEqual(model.rne(5, 2), 1)
        self.assertEqual(model.rne(7, 2), 2)
        self.assertEqual(model.rne(-9, 0), -9)
        generator = random.Random(5)
        for _ in range(2000):
            x = generator.randint(-(1 << 60), 1 << 60)
            s = generator.randint(1, 40)
            self.assertLessEqual(abs(model.rne(x, s) * 2 ** s - x), 2 ** (s - 1))

    def test_saturation_limits(self):
        self.assertEqual(model.sat24(1 << 23), (1 << 23) - 1)
        self.assertEqual(model.sat24(-(1 << 23) - 1), -(1 << 23))
        self.assertEqual(model.sat24(-(1 << 23)), -(1 << 23))
        self.assertEqual(model.sat48(1 << 47), (1 << 47) - 1)
        self.assertEqual(model.sat48(-(1 << 47) - 5), -(1 << 47))
        self.assertEqual(model.signed24(0xFFF8C0), -1856)
        self.assertEqual(model.signed24(0x7FFFFF), (1 << 23) - 1)


# EXPONENTIAL

class Exponential(unittest.TestCase):
    def test_series_constants_are_nearest(self):
        fractions = {"KA1": -1 / 6, "KA2": 1 / 120, "KB0": 1 / 2, "KB1": -1 / 24,
                     "KB2": 1 / 720, "KC0": 1 / 6, "KC1": -1 / 120, "KC2": 1 / 5040}
        for name, fraction in fractions.items():
            self.assertEqual(getattr(model, name), round(fraction * ONE), name)

    def test_truncation_bound(self):
        for step in range(1, 30):
            angle = 0.01 * step if step < 29 else 0.29
            for exact, series in zip(series_exact(angle), series_order2(angle)):
                self.assertLess(abs(exact - series), HALF_LSB, angle)
        errors = [abs(exact - series)
                  for exact, series in zip(series_exact(0.35), series_order2(0.35))]
        self.assertGreater(errors[0], HALF_LSB)

    def test_series_coefficients_against_exact(self):
        # half an LSB of rounding and half of truncation, plus the rounding of t2
        generator = random.Random(11)
        for _ in range(3000):
            theta = random_theta(generator, generator.uniform(1e-3, 0.29))
            step = model.exponential(theta)
            angle = math.sqrt(sum(value * value for value in theta)) / ONE
            for value, exact in zip((step.a, step.b, step.c), series_exact(angle)):
                self.assertLess(abs(value - exact * ONE), 1.2)

    def test_increment_and_jacobian_against_exact(self):
        generator = random.Random(12)
        for _ in range(3000):
            theta = random_theta(generator, generator.uniform(1e-3, 0.29))
            step = model.exponential(theta)
            rotation, jacobian = rotation_and_jacobian([value / ONE for value in theta])
            for i in range(3):
                for j in range(3):
                    self.assertLess(abs(step.rotation[i][j] - rotation[i][j] * ONE), 2)
                    self.assertLess(abs(step.jacobian[i][j] - jacobian[i][j] * ONE), 2)

    def test_increment_is_orthonormal(self):
        generator = random.Random(13)
        for _ in range(3000):
            step = model.exponential(random_theta(generator, generator.uniform(0, 0.29)))
            rotation = [[value / ONE for value in row] for row in step.rotation]
            product = matmul(rotation, transpose(rotation))
            for i in range(3):
                for j in range(3):
                    self.assertLess(abs(product[i][j] - (i == j)) * ONE, 4)

    def test_zero_rotation(self):
        step = model.exponential([0, 0, 0])
        self.assertEqual(step.rotation, [[ONE if i == j else 0 for j in range(3)] for i in range(3)])
        self.assertEqual(step.jacobian, step.rotation)
        self.assertEqual((step.a, step.b, step.c), (ONE, model.KB0, model.KC0))

    def test_ingress_and_scale(self):
        parameters = make_cases.parameter_sets()["P0"]
        dg, da = model.ingress([1000, -1000, 0], [2048, 0, -32768], parameters)
        self.assertEqual(dg, [256000 - 3200, -256000 + 1856, -768])
        self.assertEqual(da, [524288 - 10240, 5760, -(1 << 23)])
        theta, dv = model.scale(dg, da, parameters)
        self.assertEqual(theta[0], model.rne(dg[0] * 4576, 18))
        rate = 1000 * 2000 / 32768 * math.pi / 180 * 0.001
        self.assertAlmostEqual(theta[0] / ONE, rate - 3200 / 256 * 4576 / 2 ** 32, places=6)


# DELTA STATE AND PROPAGATION

class DeltaState(unittest.TestCase):
    def test_update_against_float(self):
        generator = random.Random(21)
        for h in (2097, 16777):
            for _ in range(300):
                rotation, increment, _ = random_step(generator, h)
                velocity = [generator.randint(-UNIT * 200, UNIT * 200) for _ in range(3)]
                position = [generator.randint(-UNIT * 200, UNIT * 200) for _ in range(3)]
                new_rotation, new_velocity, new_position, u = model.update_deltas(
                    rotation, velocity, position, increment, h)

                r = [[value / ONE for value in row] for row in rotation]
                step = [[value / ONE for value in row] for row in increment.rotation]
                expected = matmul(r, step)
                for i in range(3):
                    u_exact = sum(r[i][k] * increment.dv[k] / ONE for k in range(3))
                    self.assertLessEqual(abs(u[i] - u_exact * UNIT), 0.5)
                    self.assertEqual(new_velocity[i], velocity[i] + u[i])
                    p_exact = position[i] + h / ONE * (velocity[i] + new_velocity[i])
                    self.assertLessEqual(abs(new_position[i] - p_exact), 0.5)
                    for j in range(3):
                        self.assertLessEqual(abs(new_rotation[i][j] - expected[i][j] * ONE), 0.5)

    def test_coefficients(self):
        generator = random.Random(22)
        rotation, increment, k = random_step(generator, 2097)
        r = [[value / ONE for value in row] for row in rotation]
        product = matmul(r, skew([value / ONE for value in increment.dv]))
        for a in range(3):
            for m in range(3):
                self.assertLessEqual(abs(k.a21[a][m] + product[a][m] * ONE), 0.5)
                self.assertEqual(k.e[a][m], increment.rotation[m][a])
                self.assertEqual(k.gg[a][m], -increment.jacobian[a][m])
                self.assertEqual(k.ga[a][m], -rotation[a][m])


class Propagation(unittest.TestCase):
    def test_column_against_matrix(self):
        generator = random.Random(31)
        for _ in range(300):
            _, _, k = random_step(generator, generator.choice((2097, 16777)))
            x = [generator.randint(-UNIT * 100, UNIT * 100) for _ in range(15)]
            y, saturated = model.column(k, x)
            self.assertFalse(saturated)
            expected = matmul(transition(k), [[value] for value in x])
            for row in range(9):
                # position rows take the rounded velocity result
                limit = 0.5 if row < 6 else 0.5 + 0.5 * k.h / ONE + 1e-9
                self.assertLessEqual(abs(y[row] - expected[row][0]), limit, row)

    def test_covariance_against_float(self):
        generator = random.Random(32)
        for trial in range(20):
            h = (2097, 16777)[trial % 2]
            _, _, k = random_step(generator, h)
            parameters = model.Parameters((0,) * 3, (0,) * 3, 0, 0, h,
                                          tuple(generator.randint(0, 5000) for _ in range(5)))
            covariance = random_covariance(generator, 5.0)
            jacobian = [[generator.randint(-UNIT * 50, UNIT * 50) for _ in range(6)]
                        for _ in range(9)]
            new, new_jacobian, _, saturated = model.propagate(covariance, jacobian, k, parameters)
            self.assertFalse(saturated)

            f = transition(k) + [[float(col == row) for col in range(15)] for row in range(9, 15)]
            expected = matmul(matmul(f, covariance), transpose(f))
            for i in range(15):
                expected[i][i] += parameters.noise_of_state(i)
                for j in range(15):
                    # T is rounded once and then taken through rows of F of norm below 4
                    self.assertLess(abs(new[i][j] - expected[i][j]), 4, (i, j))

            bias_columns = [[float(row == col) * UNIT for col in range(6)] for row in range(6)]
            expected = matmul(transition(k), jacobian + bias_columns)
            for i in range(9):
                for j in range(6):
                    self.assertLessEqual(abs(new_jacobian[i][j] - expected[i][j]), 1, (i, j))

    def test_navigation_block_stays_near_symmetric(self):
        generator = random.Random(33)
        _, _, k = random_step(generator, 2097)
        parameters = model.Parameters((0,) * 3, (0,) * 3, 0, 0, 2097, (10,) * 5)
        covariance = random_covariance(generator, 5.0)
        new, _, _, _ = model.propagate(covariance, [[0] * 6 for _ in range(9)], k, parameters)
        for i in range(15):
            for j in range(15):
                self.assertLess(abs(new[i][j] - new[j][i]), 8)
                if i >= 9 or j >= 9:
                    self.assertEqual(new[i][j], new[j][i])


class Window(unittest.TestCase):
    def setUp(self):
        self.parameters = make_cases.parameter_sets()["P2"]
        self.samples = make_cases.motion_samples()[0:40]

    def increments(self):
        result = []
        for word in self.samples:
            gyro, accel = model.unpack_sample(word)
            dg, da = model.ingress(gyro, accel, self.parameters)
            theta, dv = model.scale(dg, da, self.parameters)
            result.append(([value / ONE for value in theta], [value / ONE for value in dv]))
        return result

    def integrate(self):
        window = model.Window(0, len(self.samples), self.parameters, False)
        for word in self.samples:
            window.step(word)
        return window

    def test_deltas_against_float(self):
        window = self.integrate()
        h = self.parameters.half_period / ONE
        rotation, velocity, position = preintegrate(self.increments(), h)
        count = len(self.samples)
        for i in range(3):
            self.assertLess(abs(window.velocity[i] - velocity[i] * UNIT), count)
            self.assertLess(abs(window.position[i] - position[i] * UNIT), count)
            for j in range(3):
                self.assertLess(abs(window.rotation[i][j] - rotation[i][j] * ONE), 2 * count)

    def test_bias_jacobian_by_finite_difference(self):
        # about one and a half LSB of rounding a sample
        limit = 1.5 * len(self.samples) / UNIT
        window = self.integrate()
        h = self.parameters.half_period / ONE
        increments = self.increments()
        nominal, _, _ = preintegrate(increments, h)
        delta = 1e-6
        for n in range(3):
            offset = [0.0] * 3
            offset[n] = delta
            plus = preintegrate(increments, h, gyro_offset=offset)
            minus = preintegrate(increments, h, gyro_offset=[-value for value in offset])
            turn = log_rotation(matmul(transpose(nominal), plus[0]))
            back = log_rotation(matmul(transpose(nominal), minus[0]))
            for row in range(3):
                slope = (turn[row] - back[row]) / (2 * delta)
                self.assertLess(abs(window.jacobian[row][n] / UNIT - slope), limit)
                slope = (plus[1][row] - minus[1][row]) / (2 * delta)
                self.assertLess(abs(window.jacobian[3 + row][n] / UNIT - slope), limit)
                slope = (plus[2][row] - minus[2][row]) / (2 * delta)
                self.assertLess(abs(window.jacobian[6 + row][n] / UNIT - slope), limit)

            plus = preintegrate(increments, h, accel_offset=offset)
            minus = preintegrate(increments, h, accel_offset=[-value for value in offset])
            for row in range(3):
                self.assertEqual(window.jacobian[row][3 + n], 0)
                slope = (plus[1][row] - minus[1][row]) / (2 * delta)
                self.assertLess(abs(window.jacobian[3 + row][3 + n] / UNIT - slope), limit)
                slope = (plus[2][row] - minus[2][row]) / (2 * delta)
                self.assertLess(abs(window.jacobian[6 + row][3 + n] / UNIT - slope), limit)


# SATURATION

class Saturation(unittest.TestCase):
    def test_two_full_scale_products_saturate(self):
        full = -(1 << 23)
        zero = [[0] * 3 for _ in range(3)]
        a21 = [[full, full, 0], [0] * 3, [0] * 3]
        k = model.Coefficients(zero, a21, zero, zero, 0)
        x = [full, full] + [0] * 13
        y, saturated = model.column(k, x)
        self.assertTrue(saturated)
        self.assertEqual(y[3], (1 << 23) - 1)

        # a wrapping accumulator would land on -2^47 and flip the sign
        wrapped = model.signed(full * full + full * full, 48)
        self.assertEqual(wrapped, -(1 << 47))

    def test_saturation_holds_on_later_adds(self):
        full = -(1 << 23)
        zero = [[0] * 3 for _ in range(3)]
        a21 = [[full, full, full], [0] * 3, [0] * 3]
        ga = [[(1 << 23) - 1, 0, 0], [0] * 3, [0] * 3]
        k = model.Coefficients(zero, a21, zero, ga, 0)
        x = [full, full, full] + [0] * 9 + [-(1 << 23), 0, 0]
        y, saturated = model.column(k, x)
        self.assertTrue(saturated)
        expected = model.rne((1 << 47) - 1 - ((1 << 23) - 1) * (1 << 23), 22)
        self.assertEqual(y[3], model.sat24(expected))

    def test_velocity_add_saturates(self):
        full = -(1 << 23)
        zero = [[0] * 3 for _ in range(3)]
        a21 = [[full, full, 0], [0] * 3, [0] * 3]
        k = model.Coefficients(zero, a21, zero, zero, 0)
        x = [full, full + 1, 0, 1000] + [0] * 11
        self.assertLess(full * full + full * (full + 1), 1 << 47)
        y, saturated = model.column(k, x)
        self.assertTrue(saturated)
        self.assertEqual(y[3], (1 << 23) - 1)

    def test_add_order_under_saturation(self):
        # the velocity adds take A21 first, so they saturate high before Ga pulls down
        full = -(1 << 23)
        zero = [[0] * 3 for _ in range(3)]
        a21 = [[full] * 3, [0] * 3, [0] * 3]
        ga = [[-full - 1] * 3, [0] * 3, [0] * 3]
        k = model.Coefficients(zero, a21, zero, ga, 0)
        x = [full] * 3 + [0] * 9 + [full] * 3
        y, saturated = model.column(k, x)
        self.assertTrue(saturated)
        acc = (1 << 47) - 1 + 3 * (-full - 1) * full
        self.assertEqual(y[3], model.sat24(model.rne(acc, 22)))
        self.assertLess(y[3], 0)

    def test_saturate_scenario_sets_the_flags(self):
        core = model.run_scenario("saturate", stimulus())
        for factor in core.factors:
            self.assertTrue(factor.saturated)
            self.assertEqual((factor.words[0] >> 17) & 1, 1)
        self.assertTrue(core.status & model.SATURATED)

    def test_motion_scenarios_do_not_saturate(self):
        for name in ("workload", "stall", "replay", "period8", "windows"):
            core = model.run_scenario(name, stimulus())
            self.assertFalse(core.status & model.SATURATED, name)
            for factor in core.factors:
                self.assertEqual((factor.words[0] >> 17) & 1, 0, name)


# FACTOR LAYOUT

class FactorLayout(unittest.TestCase):
    def numbered_window(self):
        window = model.Window(0, 256, make_cases.parameter_sets()["P0"], True)
        window.rotation = [[100 + 3 * i + j for j in range(3)] for i in range(3)]
        window.velocity = [200, 201, 202]
        window.position = [-300, -301, -302]
        window.jacobian = [[1000 * (i + 1) + j for j in range(6)] for i in range(9)]
        window.covariance = [[-(100 * i + j) if i <= j else 0 for j in range(15)]
                             for i in range(15)]
        window.saturated = True
        return window

    def test_header(self):
        words = model.pack_factor(self.numbered_window(), 0xFFFFFFFE, 0x12345)
        self.assertEqual(len(words), model.FACTOR_WORDS)
        self.assertEqual(words[0], (0x4B4950 << 24) | (1 << 17) | (1 << 16) | 256)
        self.assertEqual(words[1], (0x2345 << 32) | 0xFFFFFFFE)
        for word in words:
            self.assertLess(word, 1 << 48)

    def test_entry_order(self):
        words = model.pack_factor(self.numbered_window(), 5, 0)
        self.assertEqual(words[2], 100 | (101 << 24))
        self.assertEqual(words[6], 108 | (200 << 24))
        self.assertEqual(words[7], 201 | (202 << 24))
        self.assertEqual(words[8], (-300 & 0xFFFFFF) | ((-301 & 0xFFFFFF) << 24))

        fields = model.unpack_factor(words)
        self.assertEqual(fields["rotation"], list(range(100, 109)))
        expected = []
        for row, col in ((0, 0), (3, 0), (3, 3), (6, 0), (6, 3)):
            expected += [1000 * (row + i + 1) + col + j for i in range(3) for j in range(3)]
        self.assertEqual(fields["jacobian"], expected)
        self.assertNotIn(1003, fields["jacobian"])
        self.assertEqual(fields["covariance"],
                         [-(100 * i + j) for i in range(15) for j in range(i, 15)])
        self.assertEqual(len(fields["covariance"]), 120)
        self.assertEqual(words[91] >> 24 & 0xFFFFFF, -1414 & 0xFFFFFF)

    def test_entry_names(self):
        names = model.entry_names()
        self.assertEqual(len(set(names)), 180)
        self.assertEqual((names[9], names[15], names[60], names[179]),
                         ("v(0)", "J(0,0)", "S(0,0)", "S(14,14)"))

    def test_round_trip(self):
        core = model.run_scenario("replay", stimulus())
        for factor in core.factors:
            fields = model.unpack_factor(factor.words)
            self.assertEqual(fields["tag"], model.TAG)
            self.assertEqual(fields["sequence"], factor.sequence)
            self.assertEqual(fields["end"], factor.end)
            self.assertEqual(fields["length"], factor.length)


# WINDOW SEMANTICS

@functools.lru_cache(maxsize=None)
def stimulus():
    return make_cases.motion_samples(), make_cases.extreme_samples(), make_cases.parameter_sets()


class Windows(unittest.TestCase):
    def setUp(self):
        self.motion, _, self.sets = stimulus()

    def core(self, length):
        core = model.Core()
        core.write(model.WINDOW_LENGTH, length)
        core.load_parameters(self.sets["P0"])
        return core

    def test_acceptance_rule(self):
        core = self.core(8)
        core.samples(self.motion[0:10])
        cases = [(9, 0, False), (9, 257, False), (10, 1, False), (9, 11, False),
                 (9, 10, True), (0, 1, True), (5, 6, True), (5, 7, False), (9, 1, True)]
        for end, length, accepted in cases:
            core.start_reintegration(end, length)
            self.assertEqual(core.log[-1]["accepted"], accepted, (end, length))

    def test_acceptance_across_the_count_wrap(self):
        core = self.core(8)
        core.sample_count = 0xFFFFFFFC
        core.samples(self.motion[0:8])
        self.assertEqual(core.sample_count, 4)
        core.start_reintegration(2, 6)
        self.assertTrue(core.log[-1]["accepted"])
        self.assertEqual(core.factors[-1].end, 2)
        core.start_reintegration(0xFFFFFFFB, 1)
        self.assertFalse(core.log[-1]["accepted"])
        core.start_reintegration(0xFFFFFFFC, 1)
        self.assertTrue(core.log[-1]["accepted"])

    def test_ring_keeps_the_newest_256(self):
        core = self.core(8)
        core.samples(self.motion[0:300])
        self.assertEqual(core.read(model.STORED_SAMPLES), 256)
        core.start_reintegration(299, 256)
        self.assertTrue(core.log[-1]["accepted"])
        core.start_reintegration(298, 256)
        self.assertFalse(core.log[-1]["accepted"])

    def test_reintegrated_body_equals_live_body(self):
        core = self.core(16)
        core.write(model.CONTROL, model.LIVE_ENABLE)
        core.samples(self.motion[0:16])
        core.start_reintegration(15, 16)
        live, again = core.factors
        self.assertEqual(live.words[2:], again.words[2:])
        self.assertEqual(again.words[0], live.words[0] | (1 << 16))
        self.assertEqual(again.words[1], live.words[1] + (1 << 32))

    def test_replay_equals_a_fresh_window(self):
        core = self.core(10)
        core.write(model.CONTROL, model.LIVE_ENABLE)
        core.samples(self.motion[0:14])
        core.load_parameters(self.sets["P1"])
        core.start_reintegration(9, 10)
        core.samples(self.motion[14:20])

        fresh = model.Core()
        fresh.write(model.WINDOW_LENGTH, 10)
        fresh.load_parameters(self.sets["P1"])
        fresh.samples(self.motion[0:10])
        fresh.write(model.CONTROL, model.LIVE_ENABLE)
        fresh.samples(self.motion[10:20])
        self.assertEqual(core.factors[-1].words[2:], fresh.factors[0].words[2:])
        self.assertEqual(core.factors[-1].first, 10)

    def test_shadow_writes_wait_for_commit(self):
        core = self.core(10)
        core.write(model.CONTROL, model.LIVE_ENABLE)
        core.samples(self.motion[0:5])
        core.load_parameters(self.sets["P1"], commit=False)
        core.samples(self.motion[5:10])
        reference = self.core(10)
        reference.write(model.CONTROL, model.LIVE_ENABLE)
        reference.samples(self.motion[0:10])
        self.assertEqual(core.factors[0].words, reference.factors[0].words)

    def test_commit_during_a_window_applies_to_the_next(self):
        core = self.core(10)
        core.write(model.CONTROL, model.LIVE_ENABLE)
        core.samples(self.motion[0:5])
        core.load_parameters(self.sets["P1"])
        core.samples(self.motion[5:20])
        reference = model.Core()
        reference.write(model.WINDOW_LENGTH, 10)
        reference.load_parameters(self.sets["P1"])
        reference.samples(self.motion[0:10])
        reference.write(model.CONTROL, model.LIVE_ENABLE)
        reference.samples(self.motion[10:20])
        self.assertEqual(core.factors[1].words[2:], reference.factors[0].words[2:])

    def test_commit_and_start_in_one_write(self):
        core = self.core(8)
        core.samples(self.motion[0:8])
        core.load_parameters(self.sets["P1"], commit=False)
        core.write(model.REINT_END, 7)
        core.write(model.REINT_LENGTH, 8)
        core.write(model.COMMAND, model.COMMIT | model.START_REINTEGRATION)
        window = model.Window(0, 8, self.sets["P1"], True)
        for word in self.motion[0:8]:
            window.step(word)
        self.assertEqual(core.factors[0].words, model.pack_factor(window, 7, 0))

    def test_live_enable_cleared_discards_the_window(self):
        core = self.core(10)
        core.write(model.CONTROL, model.LIVE_ENABLE)
        core.samples(self.motion[0:5])
        core.write(model.CONTROL, 0)
        core.samples(self.motion[5:7])
        core.write(model.CONTROL, model.LIVE_ENABLE)
        core.samples(self.motion[7:17])
        self.assertEqual(len(core.factors), 1)
        self.assertEqual((core.factors[0].first, core.factors[0].end), (7, 16))

    def test_window_length_limits(self):
        core = model.Core()
        for value in (0, 257, 512, 513, 0x5A5A5A5A):
            core.write(model.WINDOW_LENGTH, value)
            self.assertEqual(core.read(model.WINDOW_LENGTH), 100)
        core.write(model.WINDOW_LENGTH, 256)
        self.assertEqual(core.read(model.WINDOW_LENGTH), 256)

    def test_windows_scenario(self):
        core = model.run_scenario("windows", stimulus())
        self.assertEqual([entry["accepted"] for entry in core.log],
                         [False, False, False, False, True])
        self.assertTrue(core.status & model.REJECTED)
        last = core.factors[-1]
        self.assertEqual((last.sequence, last.first, last.end, last.reintegrated), (4, 0, 3, True))


# CORNER CASES

class CornerCases(unittest.TestCase):
    @functools.lru_cache(maxsize=None)
    def windows(self):
        return make_cases.corner_windows()

    def run_window(self, index, change=None):
        """Factor words of one corner window; change (sample, entry, parity) rounds one entry the other way."""
        parameters, _, words = self.windows()[index]
        exponential = model.exponential
        calls = [0]

        def changed(theta, dv=(0, 0, 0)):
            step = exponential(theta, dv)
            if change is not None and calls[0] == change[0]:
                (matrix, i, j), parity = change[1], change[2]
                target = step.rotation if matrix == "R" else step.jacobian
                target[i][j] += 1 if parity == 0 else -1
            calls[0] += 1
            return step

        model.exponential = changed
        try:
            return model.run_corners([(parameters, words)]).factors[0]
        finally:
            model.exponential = exponential

    def test_ties_cover_every_entry_and_parity(self):
        ties = set()
        for theta in make_cases.tie_thetas():
            ties |= make_cases.exact_ties(list(theta))
        self.assertEqual(len(ties), 30)

    def test_tie_sums_match_the_model(self):
        for theta in make_cases.tie_thetas():
            step = model.exponential(list(theta))
            for (matrix, i, j), value in make_cases.rounding_inputs(list(theta)).items():
                target = step.rotation if matrix == "R" else step.jacobian
                self.assertEqual(target[i][j], model.sat24(model.rne(value, 22)))

    def test_every_tie_reaches_the_factor(self):
        parameters, label, words = self.windows()[0]
        self.assertEqual(label, "ties")
        base = self.run_window(0).words
        for index, word in enumerate(words):
            gyro, _ = model.unpack_sample(word)
            self.assertEqual(model.scale(*model.ingress(gyro, (0, 0, 0), parameters), parameters)[0], gyro)
            for entry, parity in sorted(make_cases.exact_ties(gyro)):
                self.assertNotEqual(self.run_window(0, (index, entry, parity)).words, base,
                                    f"tie of {entry} in sample {index}")

    def test_lane_windows_saturate_one_lane(self):
        for lane in range(3):
            factor = self.run_window(1 + lane)
            self.assertEqual(list(factor.lanes), [index == lane for index in range(3)])
            self.assertEqual((factor.words[0] >> 17) & 1, 1)

    def test_committed_corners_read_back(self):
        windows = [(parameters, words) for parameters, _, words in self.windows()]
        self.assertEqual(model.load_corners(), windows)


# GENERATED FILES

@functools.lru_cache(maxsize=None)
def rendered():
    return make_cases.render()


class Vectors(unittest.TestCase):
    def test_files_match_the_generator(self):
        for filename, text in rendered().items():
            path = os.path.join(model.CASES, filename)
            self.assertTrue(os.path.exists(path), f"{path} is missing; run make cases")
            with open(path) as stream:
                self.assertEqual(stream.read(), text, f"{filename} is stale; run make cases")

    def test_committed_stimulus_reads_back(self):
        motion, extreme, sets = model.load_stimulus()
        self.assertEqual((motion, extreme, sets), stimulus())

    def test_dump(self):
        text = io.StringIO()
        with contextlib.redirect_stdout(text):
            model.main(["--scenario", "windows", "--dump", "--words", "--factor", "4",
                        "--sample", "3", "--entry", "0,9"])
        lines = text.getvalue().splitlines()
        self.assertIn("factor 4: reintegrated, P0, samples 0 to 3, length 4, saturated 0", lines)
        self.assertIn("sample 3 (window index 3)", lines)
        self.assertTrue(any(line.split()[:1] == ["S(0,9)"] for line in lines))
        self.assertTrue(any(line.strip().startswith("91 ") and "S(14,14)" in line
                            for line in lines))

    def test_motion_stays_inside_the_series_range(self):
        motion, _, sets = stimulus()
        for label in ("P0", "P1", "P2"):
            self.assertLess(make_cases.largest_theta(motion, sets[label]), 0.29)

    def test_file_shapes(self):
        files = rendered()
        counts = {"workload": 6, "stall": 6, "replay": 3, "period8": 2, "saturate": 2,
                  "windows": 5}
        for name, count in counts.items():
            lines = files[f"factors_{name}.hex"].splitlines()
            self.assertEqual(lines[0], make_cases.BANNER.strip())
            self.assertEqual(len(lines) - 1, 92 * count)
            self.assertTrue(all(len(line) == 12 for line in lines[1:]))
        self.assertEqual(len(files["samples_motion.hex"].splitlines()), 1025)
        self.assertEqual(len(files["samples_extreme.hex"].splitlines()), 65)
        self.assertEqual(len(files["params.hex"].splitlines()), 57)
        windows = make_cases.corner_windows()
        self.assertEqual(len(files["factors_corners.hex"].splitlines()), 1 + 92 * len(windows))
        self.assertEqual(len(files["params_corners.hex"].splitlines()), 1 + 15 * len(windows))
        self.assertLessEqual(sum(len(words) for _, _, words in windows), 64)


# MEMORY TEST

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "kampen_ipu_tb.sv")


def testbench_constants():
    with open(TESTBENCH) as stream:
        text = stream.read()
    signature = re.search(r"MEMTEST_HEALTHY_SIGNATURE\s*=\s*32'h([0-9A-Fa-f_]+)", text)
    table = re.search(r"SELF_CHECK_CASES\s*\[[^\]]*\]\s*=\s*'\{(.*?)\};", text, re.S)
    cases = [tuple(int(value) for value in re.findall(r"\d+'d(\d+)", row))
             for row in re.findall(r"'\{([^{}]*)\}", table.group(1))] if table else []
    return (int(signature.group(1).replace("_", ""), 16) if signature else None), cases


class MemoryTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.operations = model.memory_test_operations()
        cls.healthy = model.run_memory_test()

    def test_operation_count_and_steps(self):
        self.assertEqual(len(self.operations), model.MEMTEST_OPERATIONS)
        counts = [0] * 13
        for operation in self.operations:
            counts[operation.step] += 1
        self.assertEqual(counts, [256, 512, 512, 512, 512, 256] * 2 + [768])
        self.assertEqual([operation.number for operation in self.operations], list(range(5888)))
        steps = [operation.step for operation in self.operations]
        self.assertEqual(steps, sorted(steps))
        self.assertEqual(sum(operation.kind == model.READ for operation in self.operations), 2816)

    def test_address_order(self):
        for step in range(13):
            addresses = list(dict.fromkeys(operation.address for operation in self.operations
                                           if operation.step == step))
            expected = list(range(255, -1, -1)) if step % 6 in (3, 4) else list(range(256))
            self.assertEqual(addresses, expected, f"step {step}")

    def test_command_words(self):
        first = {operation.step: operation for operation in reversed(self.operations)}
        self.assertEqual(first[0].command(), 0x0100)
        self.assertEqual(first[1].command(), 0x0200)
        self.assertEqual(self.operations[257].command(), 0x0500)
        self.assertEqual(first[3].command(), 0x02FF)
        self.assertEqual(first[4].command(), 0x06FF)
        self.assertEqual(first[6].command(), 0x0900)
        self.assertEqual(first[8].command(), 0x0E00)
        mask_step = [operation.command() for operation in self.operations if operation.step == 12]
        self.assertEqual(mask_step[:6], [0x1500, 0x2100, 0x0E00, 0x1501, 0x2101, 0x0E01])
        self.assertEqual(first[12].number, 5120)

    def test_march_data(self):
        self.assertEqual(model.march_data(0, 0, 0), 0)
        self.assertEqual(model.march_data(7, 1, 0), (1 << 48) - 1)
        self.assertEqual(model.march_data(0, 0, 1), 0xAAAAAAAAAAAA)
        self.assertEqual(model.march_data(1, 0, 1), 0x555555555555)
        self.assertEqual(model.march_data(2, 1, 1), 0x555555555555)
        self.assertEqual(model.fold(0xAAAAAAAAAAAA), 0xAAAA)
        self.assertEqual(model.fold(0x000100020004), 0x0007)

    def test_misr_step(self):
        self.assertEqual(model.misr_step(0x80000000, 0), 0x04C11DB7)
        self.assertEqual(model.misr_step(0x00000001, 0x10), 0x00000012)
        self.assertEqual(model.misr_step(0xFFFFFFFF, 0), 0xFB3EE249)

    def test_healthy_memories_pass(self):
        self.assertFalse(self.healthy.failed)
        self.assertIsNone(self.healthy.first_failure)
        self.assertEqual(self.healthy.signature, self.healthy.command_misr ^ self.healthy.read_misr)

    def test_mask_step_reads_the_inverted_checkerboard(self):
        macro = model.Macro()
        model.run_memory_test(macros=[macro] + [model.Macro() for _ in range(5)])
        for address in range(256):
            self.assertEqual(macro.read(address), model.checkerboard(address) ^ model.WORD_MASK)

    def test_self_check_fails_at_the_chosen_read(self):
        # operation numbers as the specification states them
        first_read = {1: lambda a: 256 + 2 * a, 3: lambda a: 1280 + 2 * (255 - a),
                      9: lambda a: 3840 + 2 * (255 - a), 12: lambda a: 5120 + 3 * a + 2}
        cases = ((0, 0, 0, 1), (5, 47, 255, 3), (2, 20, 128, 9), (4, 33, 77, 12), (1, 5, 0, 12),
                 (3, 9, 255, 1))
        for macro, bit, address, step in cases:
            result = model.run_memory_test(self_check=(macro, bit, address, step))
            self.assertEqual(result.fail_bits, 1 << macro)
            self.assertEqual(result.first_failure, (macro, address, step, first_read[step](address)))
            self.assertEqual(result.signature, self.healthy.signature)
        for step in (2, 4, 5, 7, 8, 10, 11):
            number = model.memory_test_first_failure(1, 2, 3, step)[3]
            operation = self.operations[number]
            self.assertEqual((operation.step, operation.address, operation.kind), (step, 3, model.READ))

    def test_self_check_out_of_range_inverts_nothing(self):
        for macro, bit, step in ((6, 3, 1), (7, 3, 1), (1, 48, 1), (1, 63, 1), (1, 3, 0), (1, 3, 6),
                                 (1, 3, 13), (1, 3, 15)):
            result = model.run_memory_test(self_check=(macro, bit, 9, step))
            self.assertFalse(result.failed)

    def test_self_check_register(self):
        self.assertEqual(model.self_check_register(5, 47, 255, 12), 0x33FEFB)
        self.assertEqual(model.self_check_register(0, 0, 0, 0, enable=0), 0)

    def test_cell_faults_are_found(self):
        for macro, address, bit, value in ((0, 0, 0, 0), (3, 200, 47, 1), (5, 17, 24, 0)):
            macros = [model.Macro() for _ in range(6)]
            macros[macro] = model.Macro(stuck=((address, bit, value),))
            result = model.run_memory_test(macros=macros)
            self.assertEqual(result.fail_bits, 1 << macro)
            self.assertEqual(result.first_failure[:2], (macro, address))
            self.assertNotEqual(result.signature, self.healthy.signature)

    def test_mask_faults_are_found(self):
        # a mask bit stuck at 1 shows only in the mask step
        for stuck, step in (((5, 0), 2), ((5, 1), 12), ((40, 1), 12)):
            macros = [model.Macro() for _ in range(6)]
            macros[2] = model.Macro(mask_stuck=(stuck,))
            result = model.run_memory_test(macros=macros)
            self.assertEqual(result.fail_bits, 1 << 2)
            self.assertEqual(result.first_failure[2], step)

    def test_signature_sees_a_wrong_sequence(self):
        def changed(operation, **fields):
            return dataclasses.replace(operation, **fields)

        # the fourth element upward, and the solid background in both passes
        upward = []
        for operation in self.operations:
            if operation.step == 3:
                operation = changed(operation, address=255 - operation.address)
            upward.append(operation)
        solid = [changed(operation, checker=0) if 6 <= operation.step < 12 else operation
                 for operation in self.operations]
        for operations in (upward, solid, self.operations[:5120]):
            result = model.run_memory_test(operations=operations)
            self.assertFalse(result.failed)
            self.assertNotEqual(result.signature, self.healthy.signature)

    def test_testbench_constants(self):
        signature, cases = testbench_constants()
        self.assertEqual(signature, model.memory_test_signature())
        self.assertEqual(len(cases), model.MACROS)
        self.assertEqual(sorted(case[0] for case in cases), list(range(model.MACROS)))
        self.assertEqual(len({case[1] for case in cases}), len(cases))
        self.assertEqual(len({case[2] for case in cases}), len(cases))
        self.assertGreaterEqual(len({case[3] for case in cases}), 5)
        for macro, bit, address, step, number in cases:
            self.assertEqual(model.memory_test_first_failure(macro, bit, address, step),
                             (macro, address, step, number))


if __name__ == "__main__":
    unittest.main()
