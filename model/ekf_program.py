import argparse
import math
import sys

from model import fp32

STATE_WORDS = [f"x{i}" for i in range(6)]
COVARIANCE_WORDS = [f"p{i}{j}" for i in range(6) for j in range(i, 6)]
RECORD_WORDS = STATE_WORDS + COVARIANCE_WORDS

MEASUREMENT_WORDS = ["u", "v", "d"]

PARAMETER_NAMES = [
    "r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22",
    "tx", "ty", "tz", "dt",
    "fx", "fy", "cx", "cy", "fb",
    "r_u", "r_v", "r_d",
    "q_pos_xy", "q_pos_z", "q_vel_xy", "q_vel_z",
    "p0_pos_xy", "p0_pos_z", "p0_vel",
]

CONSTANTS = {
    "zero": 0x00000000,
    "one": 0x3F800000,
}

AGE_LIMIT = 0xFFFF

CAUSE_NONE = 0
CAUSE_INIT_DISPARITY = 1
CAUSE_INIT_NONFINITE = 2
CAUSE_PREDICT_NONFINITE = 3
CAUSE_DEPTH = 4
CAUSE_DETERMINANT = 5
CAUSE_UPDATE_NONFINITE = 6

INPUT_NAMES = RECORD_WORDS + MEASUREMENT_WORDS + PARAMETER_NAMES + list(CONSTANTS)


def cov(prefix, i, j):
    return f"{prefix}{min(i, j)}{max(i, j)}"


class Builder:
    def __init__(self):
        self.operations = []
        self.defined = set(INPUT_NAMES)

    def _source(self, name):
        if name not in self.defined:
            raise ValueError(f"{name} is used before it is defined")
        return name

    def _dest(self, name):
        if name in self.defined:
            raise ValueError(f"{name} is defined twice")
        self.defined.add(name)
        return name

    def fma(self, dest, a, b, c="zero", negate_product=False, negate_addend=False):
        a, b, c = self._source(a), self._source(b), self._source(c)
        self.operations.append(("fma", self._dest(dest), a, b, c, negate_product, negate_addend))
        return dest

    def recip(self, dest, x):
        x = self._source(x)
        self.operations.append(("recip", self._dest(dest), x))
        return dest

    def dot(self, dest, pairs, addend="zero", negate=False):
        # chained multiply-adds, the addend going in first
        partial = addend
        for k, (a, b) in enumerate(pairs):
            name = dest if k == len(pairs) - 1 else f"{dest}_{k}"
            partial = self.fma(name, a, b, partial, negate_product=negate)
        return dest


def build_init():
    program = Builder()

    # depth from disparity, then back-projection
    program.recip("inv_d", "d")
    program.recip("inv_fx", "fx")
    program.recip("inv_fy", "fy")
    program.fma("xi2", "fb", "inv_d")
    program.fma("uc", "one", "cx", "u", negate_product=True)
    program.fma("vc", "one", "cy", "v", negate_product=True)
    program.fma("xs", "uc", "xi2")
    program.fma("xi0", "xs", "inv_fx")
    program.fma("ys", "vc", "xi2")
    program.fma("xi1", "ys", "inv_fy")

    # initial covariance diagonal
    for i, parameter in enumerate(["p0_pos_xy", "p0_pos_xy", "p0_pos_z", "p0_vel", "p0_vel", "p0_vel"]):
        program.fma(f"pi{i}{i}", parameter, "one")

    return program.operations


def build_update():
    program = Builder()
    record = lambda i, j: cov("p", i, j)
    predicted = lambda i, j: cov("pp", i, j)

    # state prediction
    for i in range(3):
        program.fma(f"sx{i}", "dt", f"x{i + 3}", f"x{i}")
    for i in range(3):
        translation = ["tx", "ty", "tz"][i]
        program.dot(f"xp{i}", [(f"r{i}{k}", f"sx{k}") for k in range(3)], translation)
    for i in range(3):
        program.dot(f"xp{i + 3}", [(f"r{i}{k}", f"x{k + 3}") for k in range(3)])

    # shear by dt
    for i in range(3):
        for j in range(3):
            program.fma(f"sb{i}{j}", "dt", record(3 + i, 3 + j), record(i, 3 + j))
    for i in range(3):
        for j in range(i, 3):
            program.fma(f"sa{i}{j}_0", "dt", record(j, 3 + i), record(i, j))
            program.fma(f"sa{i}{j}", "dt", f"sb{i}{j}", f"sa{i}{j}_0")

    # rotation of the position block
    for i in range(3):
        for j in range(3):
            program.dot(f"ra{i}{j}", [(f"r{i}{k}", cov("sa", k, j)) for k in range(3)])
    for i in range(3):
        for j in range(i, 3):
            noise = ["q_pos_xy", "q_pos_xy", "q_pos_z"][i] if i == j else "zero"
            program.dot(predicted(i, j), [(f"ra{i}{k}", f"r{j}{k}") for k in range(3)], noise)

    # rotation of the cross block
    for i in range(3):
        for j in range(3):
            program.dot(f"rb{i}{j}", [(f"r{i}{k}", f"sb{k}{j}") for k in range(3)])
    for i in range(3):
        for j in range(3):
            program.dot(predicted(i, 3 + j), [(f"rb{i}{k}", f"r{j}{k}") for k in range(3)])

    # rotation of the velocity block
    for i in range(3):
        for j in range(3):
            program.dot(f"rv{i}{j}", [(f"r{i}{k}", record(3 + k, 3 + j)) for k in range(3)])
    for i in range(3):
        for j in range(i, 3):
            noise = ["q_vel_xy", "q_vel_xy", "q_vel_z"][i] if i == j else "zero"
            program.dot(predicted(3 + i, 3 + j), [(f"rv{i}{k}", f"r{j}{k}") for k in range(3)], noise)

    # projection and innovation
    program.recip("iz", "xp2")
    program.fma("xn", "xp0", "iz")
    program.fma("yn", "xp1", "iz")
    program.fma("dh", "fb", "iz")
    program.fma("uc", "one", "cx", "u", negate_product=True)
    program.fma("vc", "one", "cy", "v", negate_product=True)
    program.fma("yu", "fx", "xn", "uc", negate_product=True)
    program.fma("yv", "fy", "yn", "vc", negate_product=True)
    program.fma("yd", "fb", "iz", "d", negate_product=True)

    # jacobian, five terms
    program.fma("h00", "fx", "iz")
    program.fma("h11", "fy", "iz")
    program.fma("h02", "h00", "xn", negate_product=True)
    program.fma("h12", "h11", "yn", negate_product=True)
    program.fma("h22", "dh", "iz", negate_product=True)

    # P H^T
    for i in range(6):
        program.dot(f"ph{i}0", [(predicted(i, 0), "h00"), (predicted(i, 2), "h02")])
        program.dot(f"ph{i}1", [(predicted(i, 1), "h11"), (predicted(i, 2), "h12")])
        program.fma(f"ph{i}2", predicted(i, 2), "h22")

    # innovation covariance
    program.dot("s00", [("h00", "ph00"), ("h02", "ph20")], "r_u")
    program.dot("s01", [("h00", "ph01"), ("h02", "ph21")])
    program.dot("s02", [("h00", "ph02"), ("h02", "ph22")])
    program.dot("s11", [("h11", "ph11"), ("h12", "ph21")], "r_v")
    program.dot("s12", [("h11", "ph12"), ("h12", "ph22")])
    program.fma("s22", "h22", "ph22", "r_d")

    # adjugate and determinant
    cofactors = {
        "c00": (("s11", "s22"), ("s12", "s12")),
        "c01": (("s02", "s12"), ("s01", "s22")),
        "c02": (("s01", "s12"), ("s02", "s11")),
        "c11": (("s00", "s22"), ("s02", "s02")),
        "c12": (("s01", "s02"), ("s00", "s12")),
        "c22": (("s00", "s11"), ("s01", "s01")),
    }
    for name, ((a, b), (c, d)) in cofactors.items():
        program.fma(f"{name}_0", c, d)
        program.fma(name, a, b, f"{name}_0", negate_addend=True)
    program.dot("det", [("s00", "c00"), ("s01", "c01"), ("s02", "c02")])
    program.recip("idet", "det")
    for name in cofactors:
        program.fma(f"si{name[1:]}", name, "idet")

    # gain
    for i in range(6):
        for j in range(3):
            program.dot(f"k{i}{j}", [(f"ph{i}{m}", cov("si", m, j)) for m in range(3)])

    # state and covariance update
    for i in range(6):
        program.dot(f"xu{i}", [(f"k{i}0", "yu"), (f"k{i}1", "yv"), (f"k{i}2", "yd")], f"xp{i}")
    for i in range(6):
        for j in range(i, 6):
            terms = [(f"k{i}{m}", f"ph{j}{m}") for m in range(3)]
            program.dot(cov("pu", i, j), terms, predicted(i, j), negate=True)

    return program.operations


PROGRAMS = {
    "init": build_init(),
    "update": build_update(),
}

INIT_WORDS = ["xi0", "xi1", "xi2"] + ["zero"] * 3 + [
    f"pi{i}{i}" if i == j else "zero" for i in range(6) for j in range(i, 6)
]
PREDICTED_WORDS = [f"xp{i}" for i in range(6)] + [cov("pp", i, j) for i in range(6) for j in range(i, 6)]
UPDATED_WORDS = [f"xu{i}" for i in range(6)] + [cov("pu", i, j) for i in range(6) for j in range(i, 6)]

# tests run in cause order, and the lowest failing cause decides the outcome
CHECKS = {
    "init": [
        (CAUSE_INIT_DISPARITY, "not_positive", ["d"]),
        (CAUSE_INIT_NONFINITE, "not_finite", [w for w in INIT_WORDS if w != "zero"]),
    ],
    "update": [
        (CAUSE_PREDICT_NONFINITE, "not_finite", PREDICTED_WORDS),
        (CAUSE_DEPTH, "not_positive", ["xp2"]),
        (CAUSE_DETERMINANT, "not_positive", ["det"]),
        (CAUSE_UPDATE_NONFINITE, "not_finite", UPDATED_WORDS),
    ],
}


def _outcome(words, age, valid, fault):
    return {"words": dict(zip(RECORD_WORDS, words)), "age": age, "valid": valid, "fault": fault}


EMPTY = _outcome(["zero"] * len(RECORD_WORDS), "zero", 0, 0)

WRITE_BACK = {
    "init": {
        CAUSE_NONE: _outcome(INIT_WORDS, "zero", 1, 0),
        CAUSE_INIT_DISPARITY: EMPTY,
        CAUSE_INIT_NONFINITE: EMPTY,
    },
    "update": {
        CAUSE_NONE: _outcome(UPDATED_WORDS, "increment", 1, 0),
        CAUSE_PREDICT_NONFINITE: _outcome(RECORD_WORDS, "increment", 1, 1),
        CAUSE_DEPTH: _outcome(PREDICTED_WORDS, "increment", 1, 1),
        CAUSE_DETERMINANT: _outcome(PREDICTED_WORDS, "increment", 1, 1),
        CAUSE_UPDATE_NONFINITE: _outcome(PREDICTED_WORDS, "increment", 1, 1),
    },
}


def operation_counts(program):
    operations = PROGRAMS[program]
    return {kind: sum(1 for op in operations if op[0] == kind) for kind in ("fma", "recip")}


class Record:
    def __init__(self, words=None, age=0, valid=0, fault=0):
        self.words = list(words) if words is not None else [0] * len(RECORD_WORDS)
        self.age = age
        self.valid = valid
        self.fault = fault

    def pack(self):
        value = 0
        for k, word in enumerate(self.words):
            value |= word << (32 * k)
        value |= self.age << 864
        value |= self.valid << 880
        value |= self.fault << 881
        return value

    @classmethod
    def unpack(cls, value):
        words = [(value >> (32 * k)) & 0xFFFFFFFF for k in range(len(RECORD_WORDS))]
        return cls(words, (value >> 864) & 0xFFFF, (value >> 880) & 1, (value >> 881) & 1)

    def __eq__(self, other):
        return self.pack() == other.pack()


class Result:
    def __init__(self, state, age, valid, init, cause):
        self.state = list(state)
        self.age = age
        self.valid = valid
        self.init = init
        self.cause = cause

    def pack(self, track_id=0):
        value = 0
        for k, word in enumerate(self.state):
            value |= word << (32 * k)
        value |= (track_id & 0x7FF) << 192
        value |= self.age << 208
        value |= self.valid << 224
        value |= self.init << 225
        value |= (1 if self.cause else 0) << 226
        value |= self.cause << 227
        return value


def execute(program, inputs):
    values = dict(CONSTANTS)
    values.update(inputs)
    for operation in PROGRAMS[program]:
        if operation[0] == "fma":
            _, dest, a, b, c, negate_product, negate_addend = operation
            values[dest] = fp32.fma(values[a], values[b], values[c], negate_product, negate_addend)
        else:
            _, dest, x = operation
            values[dest] = fp32.recip(values[x])
    return values


def _failed(test, word):
    if test == "not_finite":
        return not fp32.is_finite(word)
    if test == "not_positive":
        return not fp32.is_positive(word)
    raise ValueError(test)


def decide(program, values):
    for cause, test, names in CHECKS[program]:
        if any(_failed(test, values[name]) for name in names):
            return cause
    return CAUSE_NONE


def step(record, measurement, parameters, new_track):
    """One slot: returns the written record and the result."""
    program = "init" if new_track or not record.valid else "update"
    inputs = dict(zip(RECORD_WORDS, record.words))
    inputs.update(zip(MEASUREMENT_WORDS, measurement))
    inputs.update(zip(PARAMETER_NAMES, parameters))
    values = execute(program, inputs)
    cause = decide(program, values)

    outcome = WRITE_BACK[program][cause]
    words = [values[outcome["words"][name]] for name in RECORD_WORDS]
    age = 0 if outcome["age"] == "zero" else min(record.age + 1, AGE_LIMIT)
    written = Record(words, age, outcome["valid"], outcome["fault"])
    result = Result(words[:6], age, written.valid, int(program == "init"), cause)
    return written, result


def double_step(state, covariance, measurement, parameters, new_track):
    """Dense double-precision step on Python floats, independent of the operation lists."""
    p = dict(zip(PARAMETER_NAMES, parameters))
    u, v, d = measurement
    if new_track:
        z = p["fb"] / d
        state = [(u - p["cx"]) * z / p["fx"], (v - p["cy"]) * z / p["fy"], z, 0.0, 0.0, 0.0]
        diagonal = [p["p0_pos_xy"], p["p0_pos_xy"], p["p0_pos_z"], p["p0_vel"], p["p0_vel"], p["p0_vel"]]
        return state, [[diagonal[i] if i == j else 0.0 for j in range(6)] for i in range(6)]

    rotation = [[p[f"r{i}{j}"] for j in range(3)] for i in range(3)]
    transition = [[0.0] * 6 for _ in range(6)]
    for i in range(3):
        for j in range(3):
            transition[i][j] = rotation[i][j]
            transition[i][3 + j] = p["dt"] * rotation[i][j]
            transition[3 + i][3 + j] = rotation[i][j]
    offset = [p["tx"], p["ty"], p["tz"], 0.0, 0.0, 0.0]
    noise = [p["q_pos_xy"], p["q_pos_xy"], p["q_pos_z"], p["q_vel_xy"], p["q_vel_xy"], p["q_vel_z"]]

    x = [sum(transition[i][k] * state[k] for k in range(6)) + offset[i] for i in range(6)]
    fp = [[sum(transition[i][k] * covariance[k][j] for k in range(6)) for j in range(6)] for i in range(6)]
    pp = [[sum(fp[i][k] * transition[j][k] for k in range(6)) + (noise[i] if i == j else 0.0)
           for j in range(6)] for i in range(6)]

    big_x, big_y, big_z = x[0], x[1], x[2]
    predicted = [p["fx"] * big_x / big_z + p["cx"], p["fy"] * big_y / big_z + p["cy"], p["fb"] / big_z]
    innovation = [u - predicted[0], v - predicted[1], d - predicted[2]]
    h = [[0.0] * 6 for _ in range(3)]
    h[0][0] = p["fx"] / big_z
    h[0][2] = -p["fx"] * big_x / big_z ** 2
    h[1][1] = p["fy"] / big_z
    h[1][2] = -p["fy"] * big_y / big_z ** 2
    h[2][2] = -p["fb"] / big_z ** 2

    pht = [[sum(pp[i][k] * h[j][k] for k in range(6)) for j in range(3)] for i in range(6)]
    measurement_noise = [p["r_u"], p["r_v"], p["r_d"]]
    s = [[sum(h[i][k] * pht[k][j] for k in range(6)) + (measurement_noise[i] if i == j else 0.0)
          for j in range(3)] for i in range(3)]
    s_inverse = _invert3(s)
    gain = [[sum(pht[i][k] * s_inverse[k][j] for k in range(3)) for j in range(3)] for i in range(6)]

    x = [x[i] + sum(gain[i][k] * innovation[k] for k in range(3)) for i in range(6)]
    pu = [[pp[i][j] - sum(gain[i][k] * pht[j][k] for k in range(3)) for j in range(6)] for i in range(6)]
    return x, pu


def _invert3(m):
    adjugate = [[0.0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(3):
            rows = [r for r in range(3) if r != j]
            cols = [c for c in range(3) if c != i]
            minor = m[rows[0]][cols[0]] * m[rows[1]][cols[1]] - m[rows[0]][cols[1]] * m[rows[1]][cols[0]]
            adjugate[i][j] = minor if (i + j) % 2 == 0 else -minor
    determinant = sum(m[0][k] * adjugate[k][0] for k in range(3))
    return [[adjugate[i][j] / determinant for j in range(3)] for i in range(3)]


def record_covariance(record):
    words = dict(zip(RECORD_WORDS, (fp32.to_float(w) for w in record.words)))
    return [[words[cov("p", i, j)] for j in range(6)] for i in range(6)]


def precision_comparison(tracks, frames, seed):
    from model import scene

    parameters = scene.default_parameters()
    parameter_words = [fp32.from_float(value) for value in parameters]
    parameter_values = [fp32.to_float(word) for word in parameter_words]
    points = scene.make_points(tracks, seed)
    records = [Record() for _ in range(tracks)]
    reference = [None] * tracks

    for frame in range(frames):
        largest_position = 0.0
        largest_velocity = 0.0
        for index, point in enumerate(points):
            measurement = [fp32.from_float(value) for value in scene.measure(point, parameters, seed, frame, index)]
            new_track = frame == 0
            records[index], _ = step(records[index], measurement, parameter_words, new_track)
            previous = reference[index] or ([0.0] * 6, None)
            reference[index] = double_step(previous[0], previous[1],
                                           [fp32.to_float(w) for w in measurement], parameter_values, new_track)

            single = [fp32.to_float(w) for w in records[index].words[:6]]
            double = reference[index][0]
            position_norm = math.sqrt(sum(value * value for value in double[:3]))
            largest_position = max(largest_position,
                                   max(abs(single[k] - double[k]) for k in range(3)) / position_norm)
            largest_velocity = max(largest_velocity, max(abs(single[k] - double[k]) for k in range(3, 6)))
            scene.advance(point, parameters)
        print(f"frame {frame}: largest relative difference of position {largest_position:.2e},"
              f" largest difference of velocity {largest_velocity:.2e} m/s")
    return largest_position, largest_velocity


def _hand_case():
    f = fp32.from_float
    parameters = dict.fromkeys(PARAMETER_NAMES, 0)
    parameters.update({
        "r00": f(1.0), "r11": f(1.0), "r22": f(1.0), "tz": f(-4.0), "dt": f(0.25),
        "fx": f(1024.0), "fy": f(1024.0), "cx": f(640.0), "cy": f(360.0), "fb": f(96.0),
        "r_u": f(1.0), "r_v": f(1.0), "r_d": f(1.0),
        "p0_pos_xy": f(1.0), "p0_pos_z": f(1.0), "p0_vel": f(1.0),
    })
    parameter_words = [parameters[name] for name in PARAMETER_NAMES]
    failures = []

    def expect(label, got, value):
        if got != f(value):
            failures.append(f"{label}: got {fp32.to_float(got)!r}, expected {value!r}")

    # new track at Z = 96/8 = 12, X = 256*12/1024, Y = -128*12/1024
    record, result = step(Record(), [f(896.0), f(232.0), f(8.0)], parameter_words, True)
    for k, value in enumerate([3.0, -1.5, 12.0, 0.0, 0.0, 0.0]):
        expect(f"init x{k}", record.words[k], value)
    expect("init p22", record.words[RECORD_WORDS.index("p22")], 1.0)
    expect("init p01", record.words[RECORD_WORDS.index("p01")], 0.0)
    if (record.valid, record.age, result.init, result.cause) != (1, 0, 1, 0):
        failures.append("init flags")

    # prediction to Z = 8, measured exactly where predicted, so the state must not move
    inputs = dict(zip(RECORD_WORDS, record.words))
    inputs.update(zip(MEASUREMENT_WORDS, [f(1024.0), f(168.0), f(12.0)]))
    inputs.update(parameters)
    values = execute("update", inputs)
    expected = {
        "xp2": 8.0, "pp00": 1.0625, "pp03": 0.25, "pp33": 1.0, "pp05": 0.0,
        "h00": 128.0, "h02": -48.0, "h12": 24.0, "h22": -1.5,
        "yu": 0.0, "yv": 0.0, "yd": 0.0,
        "s00": 19857.0, "s11": 18021.0, "s22": 3.390625, "s02": 76.5,
        "xu0": 3.0, "xu1": -1.5, "xu2": 8.0,
    }
    for name, value in expected.items():
        expect(name, values[name], value)
    updated, result = step(record, [f(1024.0), f(168.0), f(12.0)], parameter_words, False)
    if (updated.age, updated.valid, updated.fault, result.cause) != (1, 1, 0, 0):
        failures.append("update flags")
    return failures


def _agreement_case():
    from model import scene

    parameters = scene.default_parameters()
    parameter_words = [fp32.from_float(value) for value in parameters]
    point = scene.make_points(1, 7)[0]
    record = Record()
    state, covariance = None, None
    worst = 0.0
    for frame in range(6):
        measurement = [fp32.from_float(value) for value in scene.measure(point, parameters, 7, frame, 0)]
        record, _ = step(record, measurement, parameter_words, frame == 0)
        state, covariance = double_step(state, covariance, [fp32.to_float(w) for w in measurement],
                                        [fp32.to_float(w) for w in parameter_words], frame == 0)
        single = record_covariance(record)
        for i in range(6):
            worst = max(worst, abs(fp32.to_float(record.words[i]) - state[i]) / max(abs(state[i]), 1.0))
            for j in range(6):
                scale = math.sqrt(abs(covariance[i][i] * covariance[j][j]))
                worst = max(worst, abs(single[i][j] - covariance[i][j]) / scale)
        scene.advance(point, parameters)
    return worst


def main():
    parser = argparse.ArgumentParser(description="EKF operation lists, executor and precision comparison")
    parser.add_argument("--tracks", type=int, default=256)
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", choices=sorted(PROGRAMS), help="print one program's operations")
    arguments = parser.parse_args()

    if arguments.list:
        for operation in PROGRAMS[arguments.list]:
            print(operation)
        return 0

    for name in PROGRAMS:
        counts = operation_counts(name)
        print(f"{name}: {counts['fma']} fma, {counts['recip']} recip")

    failures = _hand_case()
    for failure in failures:
        print("FAIL", failure)
    worst = _agreement_case()
    print(f"single against double on one track, largest scaled difference {worst:.2e}")
    if worst > 1e-4:
        failures.append("agreement")
        print("FAIL single and double disagree")
    if failures:
        return 1

    precision_comparison(arguments.tracks, arguments.frames, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
