import argparse
import importlib.util
import math
import multiprocessing
import os
import random
import struct
import sys

MARGIN = 2.0 ** -6
STEEP = math.sin(math.radians(20.0))
RESIDUAL = 1e-9


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Interval accuracy of the reference model against float64 geometry on the same "
                    "binary32 vertices. Each population is a fixed, seeded draw of one ray per shell. "
                    "A shell is a prism() of radius 1.6 to 2.5 around a point in [-40, 40]^3, thick "
                    "(0.5 to 1.0 of the radius, maximum cap twisted by up to 0.6 rad) or thin (0.05 to "
                    "0.2, untwisted). A ray starts 5 to 40 units before an aim point inside the shell, "
                    "runs at 20 to 70 degrees from the shell's normal from either side, has a direction "
                    "length of 0.5 to 3.7, tmin 0 and tmax +inf.",
        epilog="Hits with an odd float64 crossing count are left out. Off edges: no float64 crossing "
               "or near miss lies within 2^-6 of a face's edge in the face's parameters, and no side "
               "has two roots closer than that. Steep: every crossing is at least 20 degrees from its "
               "face. Errors are in F19 units in the last place of the model's value before widening.")
    parser.add_argument("--model", help="rtu_model.py to measure (default: the one beside this script)")
    parser.add_argument("--rays", type=int, default=10000, help="rays per population")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def load_model(path):
    """Load the model under the name rtu_model, so that gen_cases builds with the same one."""
    here = os.path.dirname(os.path.abspath(__file__))
    path = os.path.abspath(path or os.path.join(here, "rtu_model.py"))
    spec = importlib.util.spec_from_file_location("rtu_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["rtu_model"] = module
    spec.loader.exec_module(module)
    sys.path.insert(1, here)
    return module, path


OPTIONS = parse_arguments()
model, MODEL_PATH = load_model(OPTIONS.model)
import gen_cases  # noqa: E402
from gen_cases import add, basis, float32, make_ray, make_shell, prism, scale, sub, unit  # noqa: E402


# POPULATIONS
POPULATIONS = (
    # name, thickness over radius, twist of the maximum cap in radians
    ("thick", (0.5, 1.0), (-0.6, 0.6)),
    ("thin", (0.05, 0.2), (0.0, 0.0)),
)


def draw(rng, thickness, twist):
    center = tuple(rng.uniform(-40.0, 40.0) for _ in range(3))
    normal = gen_cases.random_direction(rng)
    radius = 2.0 * rng.uniform(0.8, 1.25)
    low, high = prism(center, normal, radius, radius * rng.uniform(*thickness), rng, rng.uniform(*twist))

    first, second = basis(normal)
    aim = add(center, gen_cases.disk_point(rng, normal, 0.8 * radius))
    angle = math.radians(rng.uniform(20.0, 70.0))
    turn = rng.uniform(0.0, 2.0 * math.pi)
    side = rng.choice((1.0, -1.0))
    lateral = add(scale(first, math.cos(turn)), scale(second, math.sin(turn)))
    direction = unit(add(scale(normal, side * math.cos(angle)), scale(lateral, math.sin(angle))))
    origin = sub(aim, scale(direction, rng.uniform(5.0, 40.0)))
    direction = scale(direction, rng.choice((0.5, 1.0, 1.0, 2.0, 3.7)))
    return make_ray(origin, direction), make_shell(low, high)


# FLOAT64 GEOMETRY
def world_vertices(shell):
    return [tuple(float32(word) for word in vertex) for vertex in shell.vertices()]


def sheared(origin, direction, point):
    kz = max(range(3), key=lambda c: abs(direction[c]))
    kx, ky = (kz + 1) % 3, (kz + 2) % 3
    relative = sub(point, origin)
    shear_x = direction[kx] / direction[kz]
    shear_y = direction[ky] / direction[kz]
    return (relative[kx] - shear_x * relative[kz],
            relative[ky] - shear_y * relative[kz],
            relative[kz] / direction[kz])


def cross2(p, q):
    return p[0] * q[1] - p[1] * q[0]


def lerp(p, q, s):
    return tuple(a + s * (b - a) for a, b in zip(p, q))


def cap_crossings(points, corners):
    """Crossings of a triangle as (t, where), and whether one lies near an edge."""
    p = [points[i] for i in corners]
    weights = [cross2(p[1], p[2]), cross2(p[2], p[0]), cross2(p[0], p[1])]
    total = sum(weights)
    if total == 0.0:
        return [], False
    weights = [w / total for w in weights]
    if min(weights) < -MARGIN:
        return [], False
    grazing = min(weights) < MARGIN
    if min(weights) < 0.0:
        return [], grazing
    t = sum(w * q[2] for w, q in zip(weights, p))
    return [(t, ("cap", corners, weights))], grazing


def side_crossings(points, corners):
    """Crossings of the bilinear patch through four corners as (t, where), and whether one lies near an edge."""
    p00, p10, p01, p11 = (points[i] for i in corners)
    e0 = sub(p10, p00)
    e1 = sub(p11, p01)
    c0 = cross2(p00, p01)
    c1 = cross2(p00, e1) + cross2(e0, p01)
    c2 = cross2(e0, e1)

    if c2 == 0.0:
        roots = [-c0 / c1] if c1 != 0.0 else []
    else:
        disc = c1 * c1 - 4.0 * c2 * c0
        if disc < 0.0:
            return [], False
        q = -0.5 * (c1 + math.copysign(math.sqrt(disc), c1))
        roots = [q / c2] + ([c0 / q] if q != 0.0 else [])

    found = []
    grazing = False
    near = [u for u in roots if -MARGIN <= u <= 1.0 + MARGIN]
    if len(near) == 2 and abs(near[0] - near[1]) < MARGIN:
        grazing = True
    for u in roots:
        if not -MARGIN <= u <= 1.0 + MARGIN:
            continue
        q0 = lerp(p00, p10, u)
        q1 = lerp(p01, p11, u)
        d = sub(q1, q0)
        length = d[0] * d[0] + d[1] * d[1]
        if length == 0.0:
            continue
        v = -(q0[0] * d[0] + q0[1] * d[1]) / length
        if not -MARGIN <= v <= 1.0 + MARGIN:
            continue
        if min(u, v, 1.0 - u, 1.0 - v) < MARGIN:
            grazing = True
        if 0.0 <= u <= 1.0 and 0.0 <= v <= 1.0:
            found.append((q0[2] + v * d[2], ("side", corners, (u, v))))
    return found, grazing


def world_point(vertices, where):
    kind, corners, parameters = where
    p = [vertices[i] for i in corners]
    if kind == "cap":
        return tuple(sum(w * q[c] for w, q in zip(parameters, p[:3])) for c in range(3))
    u, v = parameters
    return lerp(lerp(p[0], p[1], u), lerp(p[2], p[3], u), v)


def incidence(vertices, where, direction):
    """Sine of the angle between the ray and the face at a crossing."""
    kind, corners, parameters = where
    p = [vertices[i] for i in corners]
    if kind == "cap":
        normal = gen_cases.cross(sub(p[1], p[0]), sub(p[2], p[0]))
    else:
        u, v = parameters
        along_u = lerp(sub(p[1], p[0]), sub(p[3], p[2]), v)
        along_v = lerp(sub(p[2], p[0]), sub(p[3], p[1]), u)
        normal = gen_cases.cross(along_u, along_v)
    dot = gen_cases.dot
    return abs(dot(normal, direction)) / math.sqrt(dot(normal, normal) * dot(direction, direction))


def exact_interval(ray, shell):
    """(crossing times, grazing, steep) in float64 for t in [tmin, tmax]."""
    origin = tuple(float32(word) for word in ray.origin)
    direction = tuple(float32(word) for word in ray.direction)
    tmin, tmax = float32(ray.tmin), float32(ray.tmax)
    vertices = world_vertices(shell)
    points = [sheared(origin, direction, v) for v in vertices]

    times = []
    grazing = False
    steep = True
    for index, corners in enumerate(model.FACES):
        if index < 2:
            found, near = cap_crossings(points, corners[:3])
        else:
            found, near = side_crossings(points, corners)
        grazing = grazing or near
        for t, where in found:
            on_ray = add(origin, scale(direction, t))
            size = math.dist(vertices[0], vertices[4]) + math.dist(origin, on_ray)
            if math.dist(on_ray, world_point(vertices, where)) > RESIDUAL * size:
                raise RuntimeError(f"float64 crossing off its face by more than {RESIDUAL} of the scene")
            steep = steep and incidence(vertices, where, direction) >= STEEP
            if tmin <= t <= tmax:
                times.append(t)
    if any(not math.isfinite(t) for t in times):
        raise RuntimeError("float64 crossing is not finite")
    return times, grazing, steep


# MODEL INTERVAL
def model_interval(ray, shell):
    """(unwidened, widened, root count) from the model, or None for no hit."""
    setup = model.setup_ray(ray)
    widened = model.intersect(ray, shell)
    if not setup.ok or model.shell_is_bad(shell):
        raise RuntimeError("population draws a bad ray or shell")
    points = [model.transform_vertex(setup, vertex) for vertex in shell.vertices()]
    roots = []
    for corners in model.FACES:
        roots += model.face_roots(*(points[i] for i in corners), setup.tmin, setup.tmax)
    if model.merge(roots, setup.tmin, setup.tmax) != widened:
        raise RuntimeError("model roots do not give the model's interval")
    if widened is None:
        return None
    if len(roots) % 2:
        return (setup.tmin, setup.tmax), widened, len(roots)
    raw = (min(roots, key=model.order), max(roots, key=model.order))
    if not all(model.is_finite(bits) for bits in raw + widened):
        raise RuntimeError("model interval is not finite")
    return raw, widened, len(roots)


def ulp(bits):
    exponent = max((bits >> 10) & 0xFF, 1)
    return 2.0 ** (exponent - 127 - 10)


def value(bits):
    return model.f19_to_float(bits)


# COMPARISON
def evaluate(job):
    ray, shell = job
    times, grazing, steep = exact_interval(ray, shell)
    found = model_interval(ray, shell)
    record = {"count": len(times), "grazing": grazing, "steep": steep, "model": found is not None}
    if found is None or not times or len(times) % 2:
        return record
    (entry, exit_), (wide_entry, wide_exit), roots = found
    record["model odd"] = roots % 2 == 1
    if record["model odd"]:
        return record
    exact_entry, exact_exit = min(times), max(times)
    record["entry error"] = abs(value(entry) - exact_entry) / ulp(entry)
    record["exit error"] = abs(value(exit_) - exact_exit) / ulp(exit_)
    record["entry missed"] = exact_entry < value(wide_entry)
    record["exit missed"] = exact_exit > value(wide_exit)
    return record


def summarize(name, records):
    hits = [r for r in records if r["count"] and r["count"] % 2 == 0]
    odd = sum(r["count"] % 2 for r in records)
    missed = [r for r in hits if not r["model"]]
    extra = [r for r in records if r["model"] and r["count"] == 0]
    whole = sum(r.get("model odd", False) for r in hits)
    lines = [f"{name}: {len(records)} rays, float64 hits {len(hits)}, float64 odd counts left out {odd}, "
             f"model misses {len(missed)} (near an edge {sum(r['grazing'] for r in missed)}), "
             f"model extra hits {len(extra)} (near an edge {sum(r['grazing'] for r in extra)}), "
             f"model odd counts (whole range) {whole}"]
    off_edges = [r for r in hits if not r["grazing"]]
    groups = (("all", hits), ("off edges", off_edges), ("off edges, steep", [r for r in off_edges if r["steep"]]))
    for label, group in groups:
        compared = [r for r in group if "entry error" in r]
        if not compared:
            raise RuntimeError(f"{name} {label}: no hit to compare")
        entry = max(r["entry error"] for r in compared)
        exit_ = max(r["exit error"] for r in compared)
        outside = sum(r["entry missed"] or r["exit missed"] for r in compared)
        entries = sum(r["entry missed"] for r in compared)
        exits = sum(r["exit missed"] for r in compared)
        lines.append(f"  {label:16s} compared {len(compared):5d}  largest error before widening: "
                     f"entry {entry:.2f} ulp, exit {exit_:.2f} ulp  widened interval misses exact: "
                     f"{outside} of {len(compared)} (entry {entries}, exit {exits})")
    return lines


# KNOWN CASE
# The minimum cap's segment runs along y at its root but along x at u = 0
KNOWN_TOLERANCE = 3.0


def known_case():
    low = ((0x3fc49e87, 0xbd660b3a, 0x3fa5a608), (0x3f8d4df4, 0x3fafc99e, 0x3fc3922c),
           (0x3f101833, 0x3ea9a241, 0x3eb2961b))
    high = ((0x3f9cbcc0, 0xbf044712, 0x3fb58d6e), (0x3f601254, 0x3f848670, 0x3fcf3e1b),
            (0x3ec91795, 0x3da39452, 0x3ed55183))
    shell = model.Shell(low, high, 0)
    infinity = struct.unpack("<I", struct.pack("<f", math.inf))[0]
    ray = model.Ray((0xc036f3f9, 0xbf3ab9eb, 0xbe0fa55f), (0x3f6a2d0b, 0x3e912dae, 0x3e935b16), 0, infinity, 0)

    times, _, _ = exact_interval(ray, shell)
    found = model_interval(ray, shell)
    failures = []
    if len(times) != 2 or (round(min(times), 4), round(max(times), 4)) != (3.8485, 4.3671):
        raise RuntimeError(f"known case: float64 crossings {times}, expected 3.8485 and 4.3671")
    if found is None:
        shown = "no hit"
        failures.append("model finds no hit")
    else:
        (entry, exit_), widened, _ = found
        errors = [abs(value(entry) - min(times)) / ulp(entry), abs(value(exit_) - max(times)) / ulp(exit_)]
        covered = value(widened[0]) <= min(times) and value(widened[1]) >= max(times)
        shown = (f"{value(widened[0]):.4f} to {value(widened[1]):.4f} (covers float64: {'yes' if covered else 'no'}), "
                 f"error before widening {errors[0]:.2f} and {errors[1]:.2f} ulp")
        if max(errors) > KNOWN_TOLERANCE:
            failures.append(f"model interval more than {KNOWN_TOLERANCE} ulp from float64 before widening")
    print(f"known case: float64 {min(times):.4f} to {max(times):.4f}, model widened {shown}")
    return failures


def main():
    print(f"model {MODEL_PATH}")
    failures = known_case()
    for index, (name, thickness, twist) in enumerate(POPULATIONS):
        rng = random.Random(OPTIONS.seed * 1000 + index)
        jobs = [draw(rng, thickness, twist) for _ in range(OPTIONS.rays)]
        with multiprocessing.get_context("fork").Pool(OPTIONS.jobs) as pool:
            records = pool.map(evaluate, jobs, chunksize=64)
        for line in summarize(name, records):
            print(line)
    for failure in failures:
        print(f"FAIL known case: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
