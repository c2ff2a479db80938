import math
import random

from model.ekf_program import PARAMETER_NAMES

NOISE_LIMIT = 2.5


def rotation_matrix(yaw, pitch, roll):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    about_y = [[cy, 0.0, sy], [0.0, 1.0, 0.0], [-sy, 0.0, cy]]
    about_x = [[1.0, 0.0, 0.0], [0.0, cp, -sp], [0.0, sp, cp]]
    about_z = [[cr, -sr, 0.0], [sr, cr, 0.0], [0.0, 0.0, 1.0]]
    product = [[sum(about_y[i][k] * about_x[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
    return [[sum(product[i][k] * about_z[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def default_parameters(yaw=0.002, pitch=-0.001, roll=0.0005, translation=(0.004, -0.002, -0.03), **changes):
    """Parameter set as floats in contract order: a slow forward drive with a slight turn."""
    rotation = rotation_matrix(yaw, pitch, roll)
    values = {f"r{i}{j}": rotation[i][j] for i in range(3) for j in range(3)}
    values.update(tx=translation[0], ty=translation[1], tz=translation[2], dt=1.0 / 30.0)
    values.update(fx=800.0, fy=800.0, cx=640.0, cy=360.0, fb=96.0)
    values.update(r_u=0.5, r_v=0.5, r_d=0.25)
    values.update(q_pos_xy=0.0004, q_pos_z=0.0025, q_vel_xy=0.01, q_vel_z=0.04)
    values.update(p0_pos_xy=0.04, p0_pos_z=4.0, p0_vel=1.0)
    values.update(changes)
    return [values[name] for name in PARAMETER_NAMES]


def make_points(count, seed, depth=(5.0, 60.0)):
    """True points in the camera frame: position, then velocity; one in four moves."""
    generator = random.Random(f"points:{seed}")
    points = []
    for index in range(count):
        z = generator.uniform(*depth)
        u = generator.uniform(40.0, 1240.0)
        v = generator.uniform(40.0, 680.0)
        point = [(u - 640.0) * z / 800.0, (v - 360.0) * z / 800.0, z, 0.0, 0.0, 0.0]
        if index % 4 == 3:
            point[3:] = [generator.gauss(0.0, 0.5), generator.gauss(0.0, 0.1), generator.gauss(0.0, 0.5)]
        points.append(point)
    return points


def advance(point, parameters):
    p = dict(zip(PARAMETER_NAMES, parameters))
    rotation = [[p[f"r{i}{j}"] for j in range(3)] for i in range(3)]
    sheared = [point[i] + p["dt"] * point[3 + i] for i in range(3)]
    offset = [p["tx"], p["ty"], p["tz"]]
    position = [sum(rotation[i][k] * sheared[k] for k in range(3)) + offset[i] for i in range(3)]
    velocity = [sum(rotation[i][k] * point[3 + k] for k in range(3)) for i in range(3)]
    point[:] = position + velocity


def _noise(generator, variance):
    sample = max(-NOISE_LIMIT, min(NOISE_LIMIT, generator.gauss(0.0, 1.0)))
    return sample * math.sqrt(variance)


def measure(point, parameters, seed, frame, index):
    """Noisy (u, v, disparity) of a point, repeatable for each seed, frame and track."""
    p = dict(zip(PARAMETER_NAMES, parameters))
    generator = random.Random(f"noise:{seed}:{frame}:{index}")
    x, y, z = point[:3]
    u = p["fx"] * x / z + p["cx"] + _noise(generator, p["r_u"])
    v = p["fy"] * y / z + p["cy"] + _noise(generator, p["r_v"])
    d = p["fb"] / z + _noise(generator, p["r_d"])
    return [u, v, d]
