import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import rtu_model as model  # noqa: E402

F32_INFINITY = 0x7F800000
F32_NAN = 0x7FC00000

# DIRECTED VECTORS
# A minimum-cap root at which v must be solved along y, while the cap's
# segment at u = 0 runs mostly along x
FACE_AXIS_SHELL = model.Shell(
    ((0x3FC49E87, 0xBD660B3A, 0x3FA5A608), (0x3F8D4DF4, 0x3FAFC99E, 0x3FC3922C),
     (0x3F101833, 0x3EA9A241, 0x3EB2961B)),
    ((0x3F9CBCC0, 0xBF044712, 0x3FB58D6E), (0x3F601254, 0x3F848670, 0x3FCF3E1B),
     (0x3EC91795, 0x3DA39452, 0x3ED55183)),
    0)
FACE_AXIS_RAY = model.Ray((0xC036F3F9, 0xBF3AB9EB, 0xBE0FA55F), (0x3F6A2D0B, 0x3E912DAE, 0x3E935B16),
                          0x00000000, F32_INFINITY, 0)


# GEOMETRY
def f32(value):
    return model.f32_bits(value)


def vector_add(p, q, scale=1.0):
    return [p[i] + scale * q[i] for i in range(3)]


def normalized(v):
    length = math.sqrt(sum(c * c for c in v)) or 1.0
    return [c / length for c in v]


def cross3(p, q):
    return [p[1] * q[2] - p[2] * q[1], p[2] * q[0] - p[0] * q[2], p[0] * q[1] - p[1] * q[0]]


def random_direction(rng):
    return normalized([rng.gauss(0, 1) for _ in range(3)])


def shell_around(rng, centre, radius, normal):
    """A shell whose base triangle holds centre, with random displacements."""
    u = normalized(cross3(normal, random_direction(rng)))
    w = cross3(normal, u)
    start = rng.uniform(0, 2 * math.pi)
    base = []
    for k in range(3):
        angle = start + k * 2 * math.pi / 3 + rng.uniform(-0.4, 0.4)
        r = radius * rng.uniform(0.6, 1.4)
        point = vector_add(centre, u, r * math.cos(angle))
        base.append(vector_add(point, w, r * math.sin(angle)))
    low = []
    high = []
    for k in range(3):
        bent = normalized(vector_add(normal, random_direction(rng), rng.uniform(0, 0.3)))
        below = rng.uniform(0.0, 0.6) * radius
        above = rng.uniform(0.0, 0.6) * radius
        low.append(vector_add(base[k], bent, -below))
        high.append(vector_add(base[k], bent, above))
    if rng.random() < 0.1:
        high = [list(vertex) for vertex in low]
    return low, high


def to_shell(low, high, shell_id=0):
    return model.Shell(tuple(tuple(f32(c) for c in v) for v in low),
                       tuple(tuple(f32(c) for c in v) for v in high), shell_id)


def random_word_shell(rng):
    """Finite binary32 patterns with narrow exponents, for rounding corners."""
    def word():
        exponent = rng.choice((rng.randint(100, 150), rng.randint(1, 254), 0, 127))
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    vertices = [tuple(word() for _ in range(3)) for _ in range(6)]
    return model.Shell(tuple(vertices[:3]), tuple(vertices[3:]), 0)


def make_bad(rng, shell):
    vertices = [list(v) for v in shell.vertices()]
    k = rng.randrange(6)
    c = rng.randrange(3)
    vertices[k][c] = rng.choice((F32_INFINITY, F32_INFINITY | 0x80000000, F32_NAN, 0x7F800001))
    return model.Shell(tuple(tuple(v) for v in vertices[:3]), tuple(tuple(v) for v in vertices[3:]), 0)


class Scene:
    """Shells and rays, mostly aimed at each other."""

    def __init__(self, rng):
        self.rng = rng

    def shell(self):
        rng = self.rng
        kind = rng.random()
        if kind < 0.05:
            return random_word_shell(rng), None
        if kind < 0.25:
            return self.grid_shell()
        scale = 2.0 ** rng.randint(-12, 12) if rng.random() < 0.3 else rng.uniform(0.5, 20)
        centre = [rng.uniform(-1, 1) * scale * 4 for _ in range(3)]
        normal = random_direction(rng)
        radius = scale * rng.uniform(0.2, 1.0)
        low, high = shell_around(rng, centre, radius, normal)
        shell = to_shell(low, high)
        if rng.random() < 0.05:
            shell = make_bad(rng, shell)
        return shell, (centre, normal, radius)

    def grid_shell(self):
        """Small integer corners, where roots land exactly on edges and vertices."""
        rng = self.rng
        scale = 2.0 ** rng.randint(-4, 4)
        low = [[rng.randint(-3, 3) * scale for _ in range(3)] for _ in range(3)]
        lift = [rng.choice((0, 1, 1, 2)) * scale for _ in range(3)]
        axis = rng.randrange(3)
        high = [list(vertex) for vertex in low]
        for k in range(3):
            high[k][axis] += lift[k]
        points = low + high
        return to_shell(low, high), ("grid", points, scale)

    def grid_ray(self, geometry):
        _, points, scale = geometry
        rng = self.rng
        first, second = rng.sample(points, 2)
        weight = rng.choice((0.0, 0.5, 1.0, 0.25))
        target = [first[i] + weight * (second[i] - first[i]) for i in range(3)]
        if rng.random() < 0.5:
            direction = [0.0, 0.0, 0.0]
            direction[rng.randrange(3)] = rng.choice((-1.0, 1.0))
        else:
            direction = [float(rng.randint(-2, 2)) for _ in range(3)]
            if direction == [0.0, 0.0, 0.0]:
                direction = [1.0, 0.0, 0.0]
        back = rng.choice((0, 1, 2, 4)) * scale
        origin = [target[i] - back * direction[i] for i in range(3)]
        tmin = f32(0.0) if rng.random() < 0.7 else f32(float(rng.randint(-2, 4)) * scale)
        tmax = F32_INFINITY if rng.random() < 0.5 else f32(float(rng.randint(0, 6)) * scale)
        ray = model.Ray(tuple(f32(c) for c in origin), tuple(f32(c) for c in direction), tmin, tmax, 0)
        return model.setup_ray(ray)

    def ray(self, geometry):
        rng = self.rng
        if geometry is not None and geometry[0] == "grid":
            return self.grid_ray(geometry)
        kind = rng.random()
        distance = 50.0
        if geometry is None or kind < 0.1:
            origin = [rng.uniform(-50, 50) for _ in range(3)]
            direction = random_direction(rng)
        else:
            centre, normal, radius = geometry
            target = vector_add(centre, random_direction(rng), rng.uniform(0, 1.0) * radius)
            if kind < 0.25:
                distance = rng.uniform(0, 0.3) * radius
                origin = vector_add(target, random_direction(rng), distance)
                direction = random_direction(rng)
            else:
                side = normalized(vector_add(normal, random_direction(rng), rng.uniform(0, 1.5)))
                if rng.random() < 0.5:
                    side = [-c for c in side]
                distance = radius * rng.uniform(0.5, 30)
                origin = vector_add(target, side, distance)
                direction = normalized(vector_add(target, origin, -1.0))
        length = 2.0 ** rng.randint(-3, 3)
        direction = [c * length for c in direction]
        if rng.random() < 0.05:
            direction[rng.randrange(3)] = 0.0
        reach = distance / length
        tmin = f32(0.0) if rng.random() < 0.8 else f32(reach * rng.uniform(-0.2, 1.2))
        tmax_choice = rng.random()
        if tmax_choice < 0.4:
            tmax = F32_INFINITY
        elif tmax_choice < 0.9:
            tmax = f32(reach * rng.uniform(0.5, 3))
        else:
            tmax = f32(reach * rng.uniform(-0.2, 1.2))
        ray = model.Ray(tuple(f32(c) for c in origin), tuple(f32(c) for c in direction), tmin, tmax, 0)
        if rng.random() < 0.03:
            broken = list(ray.origin)
            broken[rng.randrange(3)] = rng.choice((F32_INFINITY, F32_NAN))
            ray.origin = tuple(broken)
        if rng.random() < 0.02:
            ray.tmin = F32_NAN
        return model.setup_ray(ray)

    def raw_setup(self):
        """A setup with random axes and shear, outside what ray setup makes."""
        rng = self.rng

        def f19():
            exponent = rng.choice((rng.randint(110, 140), rng.randint(1, 254), 0, 255))
            return (rng.getrandbits(1) << 18) | (exponent << 10) | rng.getrandbits(10)
        axes = tuple(rng.randrange(3) for _ in range(3))
        origin = tuple(f32(rng.uniform(-20, 20)) for _ in range(3))
        tmin = f19() if rng.random() < 0.5 else 0
        tmax = f19() if rng.random() < 0.5 else model.F19_MAX_FINITE
        return model.RaySetup(rng.random() < 0.9, origin, axes, (f19(), f19(), f19()), tmin, tmax)


# CYCLES
class Lane:
    """The lane's buffer rules, applied to accepted cycles."""

    def __init__(self):
        self.shadow = [None, None]
        self.shadow_valid = False
        self.active = None
        self.active_valid = False

    def accept(self, cycle):
        """The expected interval of a broadcast accepted in this cycle, as a tuple."""
        if cycle["rst"]:
            self.shadow_valid = False
            self.active_valid = False
            return None
        result = None
        shadow_valid = self.shadow_valid
        if cycle["bcast_valid"]:
            if cycle["bcast_swap"]:
                low, high = self.shadow
                self.active = None if low is None or high is None else model.Shell(low.low, high.high, 0)
                self.active_valid = shadow_valid
                shadow_valid = False
            interval = model.lane_test(cycle["setup"], self.active) if self.active_valid else None
            result = (interval,)
        if cycle["load_valid"] and cycle["load_sel"]:
            self.shadow[cycle["load_beat"]] = cycle["shell"]
            if cycle["load_beat"]:
                shadow_valid = True
        self.shadow_valid = shadow_valid
        return result


def idle_cycle():
    return {"rst": 0, "stall": 0, "bcast_valid": 0, "bcast_swap": 0, "setup": None,
            "load_valid": 0, "load_beat": 0, "load_sel": 0, "shell": None}


def beat_words(shell, beat):
    low, high = shell.beats(False, 1)
    return (low if beat == 0 else high) & ((1 << 288) - 1)


class Schedule:
    def __init__(self, rng, scene):
        self.rng = rng
        self.scene = scene
        self.cycles = []

    def cycle(self):
        self.cycles.append(idle_cycle())
        return self.cycles[-1]

    def beat(self, cycle, shell, beat, selected=True):
        cycle.update(load_valid=1, load_beat=beat, load_sel=int(selected), shell=shell)

    def directed(self, shell, ray):
        """One pass of a given shell and one ray, then idle cycles."""
        self.beat(self.cycle(), shell, 0)
        self.beat(self.cycle(), shell, 1)
        self.cycle().update(bcast_valid=1, bcast_swap=1, setup=model.setup_ray(ray))
        for _ in range(5):
            self.cycle()

    def next_pass(self):
        """Beats and geometry of the next pass: whole, beat 0 only, beat 1 only or none."""
        shell, geometry = self.scene.shell()
        kind = self.rng.random()
        if kind < 0.9:
            return [(shell, 0), (shell, 1)], geometry
        if kind < 0.94:
            return [(shell, 0)], None
        if kind < 0.97 and self.loaded_low:
            return [(shell, 1)], None
        return [], None

    def passes(self, count, reset_chance):
        rng = self.rng
        self.loaded_low = False
        self.last_ray = -5
        loads, next_geometry = self.next_pass()
        geometry = None
        for _ in range(count):
            if rng.random() < reset_chance:
                for _ in range(rng.randint(1, 3)):
                    cycle = self.cycle()
                    cycle["rst"] = 1
                    if rng.random() < 0.5:
                        cycle.update(bcast_valid=1, bcast_swap=rng.getrandbits(1), setup=self.scene.ray(None))
                # A ray without a swap after the reset finds no valid shell.
                if rng.random() < 0.5:
                    while len(self.cycles) - self.last_ray < 5:
                        self.cycle()
                    self.last_ray = len(self.cycles)
                    self.cycle().update(bcast_valid=1, setup=self.scene.ray(geometry))
            # The loader finishes a pass before its swap.
            while loads:
                shell, beat = loads.pop(0)
                self.beat(self.cycle(), shell, beat)
                self.loaded_low = self.loaded_low or beat == 0
                for _ in range(rng.choice((0, 0, 1, 2))):
                    self.cycle()
            geometry = next_geometry
            loads, next_geometry = self.next_pass()
            for index in range(rng.randint(1, 8)):
                if index:
                    gap = 4 if rng.random() < 0.7 else rng.randint(5, 12)
                    for _ in range(gap):
                        cycle = self.cycle()
                        if loads and rng.random() < 0.6:
                            shell, beat = loads.pop(0)
                            self.beat(cycle, shell, beat)
                            self.loaded_low = self.loaded_low or beat == 0
                        elif rng.random() < 0.2:
                            self.beat(cycle, self.scene.shell()[0], rng.getrandbits(1), selected=False)
                while len(self.cycles) - self.last_ray < 5:
                    self.cycle()
                self.last_ray = len(self.cycles)
                if rng.random() < 0.08:
                    setup = self.scene.raw_setup()
                else:
                    setup = self.scene.ray(geometry)
                self.cycle().update(bcast_valid=1, bcast_swap=int(index == 0), setup=setup)
            for _ in range(rng.choice((0, 4, 4, 4, 6)) if rng.random() < 0.95 else rng.randint(30, 60)):
                self.cycle()
        for _ in range(45):
            self.cycle()

    def with_stalls(self, chance, garbage):
        rng = self.rng
        stalled = []
        for cycle in self.cycles:
            while rng.random() < chance:
                burst = rng.randint(1, 6) if rng.random() < 0.3 else 1
                for _ in range(burst):
                    if garbage and rng.random() < 0.5:
                        noise = idle_cycle()
                        noise.update(bcast_valid=rng.getrandbits(1), bcast_swap=rng.getrandbits(1),
                                     setup=self.scene.raw_setup(), load_valid=rng.getrandbits(1),
                                     load_beat=rng.getrandbits(1), load_sel=rng.getrandbits(1),
                                     shell=self.scene.shell()[0])
                    else:
                        noise = dict(cycle)
                    noise["stall"] = 1
                    noise["rst"] = 0
                    stalled.append(noise)
            stalled.append(cycle)
        self.cycles = stalled


# OUTPUT
def cycle_line(cycle):
    setup = cycle["setup"]
    if setup is None:
        ok, origin, axes, shear, tmin, tmax = 0, 0, 0, 0, 0, 0
    else:
        ok = int(setup.ok)
        origin = setup.origin[0] | (setup.origin[1] << 32) | (setup.origin[2] << 64)
        kx, ky, kz = setup.axes
        axes = kx | (ky << 2) | (kz << 4)
        sx, sy, sz = setup.shear
        shear = sx | (sy << 19) | (sz << 38)
        tmin, tmax = setup.tmin, setup.tmax
    data = 0 if cycle["shell"] is None else beat_words(cycle["shell"], cycle["load_beat"])
    fields = [cycle["rst"], cycle["stall"], cycle["bcast_valid"], cycle["bcast_swap"], ok]
    text = " ".join(f"{value:x}" for value in fields)
    text += f" {origin:024x} {axes:02x} {shear:015x} {tmin:05x} {tmax:05x}"
    text += f" {cycle['load_valid']:x} {cycle['load_beat']:x} {cycle['load_sel']:x} {data:072x}"
    return text


def main():
    parser = argparse.ArgumentParser(
        description="Cycle stimulus (stimulus.txt) and the model's interval for every accepted "
                    "broadcast (expected.txt) for the lane testbench.")
    parser.add_argument("out", help="folder for the two files")
    parser.add_argument("seed", type=int)
    parser.add_argument("--passes", type=int, default=200, help="buffer swaps")
    parser.add_argument("--stall", type=float, default=0.0, help="chance of stall cycles before a cycle")
    parser.add_argument("--garbage", action="store_true", help="random inputs in half the stall cycles")
    parser.add_argument("--resets", type=float, default=0.0, help="chance of a reset before a pass")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    scene = Scene(rng)
    schedule = Schedule(rng, scene)
    for index in range(3):
        schedule.cycle()["rst"] = int(index == 0)
    schedule.directed(FACE_AXIS_SHELL, FACE_AXIS_RAY)
    schedule.passes(arguments.passes, arguments.resets)
    schedule.with_stalls(arguments.stall, arguments.garbage)

    lane = Lane()
    expected = []
    statistics = {"rays": 0, "hits": 0, "whole_range": 0}
    for cycle in schedule.cycles:
        if cycle["stall"] and not cycle["rst"]:
            continue
        result = lane.accept(cycle)
        if result is not None:
            interval = result[0]
            statistics["rays"] += 1
            if interval is None:
                expected.append("0 00000 00000")
            else:
                statistics["hits"] += 1
                setup = cycle["setup"]
                if interval == (model.step_down(setup.tmin), model.step_up(setup.tmax)):
                    statistics["whole_range"] += 1
                expected.append(f"1 {interval[0]:05x} {interval[1]:05x}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.txt"), "w") as stream:
        for cycle in schedule.cycles:
            stream.write(cycle_line(cycle) + "\n")
    with open(os.path.join(arguments.out, "expected.txt"), "w") as stream:
        for line in expected:
            stream.write(line + "\n")
    print(f"cycles {len(schedule.cycles)} rays {statistics['rays']} hits {statistics['hits']} "
          f"whole_range {statistics['whole_range']}")


if __name__ == "__main__":
    main()
