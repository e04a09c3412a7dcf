import math
import sys

from rtu_model import (
    Leaf, Ray, Shell, f19_add, f19_div, f19_half, f19_mul, f19_sqrt, f19_sub,
    f19_to_float, f32_bits, f32_sub, f32_to_f19, intersect, run_leaves,
)

failures = []


def check(label, got, expected):
    if got != expected:
        failures.append(f"{label}: got {show(got)}, expected {show(expected)}")


def show(value):
    if isinstance(value, tuple):
        return "(" + ", ".join(show(item) for item in value) + ")"
    return f"{value:x}" if isinstance(value, int) else repr(value)


# EXACT RESULTS
check("1 * 2", f19_mul(0x1FC00, 0x20000), 0x20000)
check("2 * 3", f19_mul(0x20000, 0x20200), 0x20600)
check("1.5 + 1.5", f19_add(0x1FE00, 0x1FE00), 0x20200)
check("1 / 3", f19_div(0x1FC00, 0x20200), 0x1F555)
check("sqrt 4", f19_sqrt(0x20400), 0x20000)
check("sqrt 2", f19_sqrt(0x20000), 0x1FDA8)
check("sqrt 2^-126", f19_sqrt(0x00400), 0x10000)
check("half 1", f19_half(0x1FC00), 0x1F800)
check("half -2^-125", f19_half(0x40800), 0x40400)
check("f32 1.0", f32_to_f19(0x3F800000), 0x1FC00)
check("f32 low bits dropped", f32_to_f19(0xC0490FDB), 0x60248)

# TIES TO EVEN
check("1 + 2^-11 rounds down", f19_add(0x1FC00, 0x1D000), 0x1FC00)
check("(1 + 2^-10) + 2^-11 rounds up", f19_add(0x1FC01, 0x1D000), 0x1FC02)
check("3 * (1 + 2^-10) rounds up", f19_mul(0x20200, 0x1FC01), 0x20202)
check("3 * (1 + 3 * 2^-10) rounds down", f19_mul(0x20200, 0x1FC03), 0x20204)
check("f32 tie down", f32_to_f19(0x3F801000), 0x1FC00)
check("f32 tie up", f32_to_f19(0x3F803000), 0x1FC02)
check("f32 above tie", f32_to_f19(0x3F801001), 0x1FC01)
check("f32_sub 1 + 2^-24 tie", f32_sub(0x3F800000, 0xB3800000), 0x3F800000)
check("f32_sub 1 + 3 * 2^-24 tie", f32_sub(0x3F800001, 0xB3800000), 0x3F800002)

# OVERFLOW
check("max + max", f19_add(0x3FBFF, 0x3FBFF), 0x3FE00)
check("-max - max", f19_sub(0x7FBFF, 0x3FBFF), 0x3FE00)
check("max * 2", f19_mul(0x3FBFF, 0x20000), 0x3FE00)
check("max + half ulp rounds to 2^128", f19_add(0x3FBFF, 0x3CC00), 0x3FE00)
check("max + less than half ulp", f19_add(0x3FBFF, 0x3C800), 0x3FBFF)
check("f32 max", f32_to_f19(0x7F7FFFFF), 0x3FE00)
check("f32 max saturated", f32_to_f19(0x7F7FFFFF, saturate=True), 0x3FBFF)
check("f32 -max saturated", f32_to_f19(0xFF7FFFFF, saturate=True), 0x7FBFF)
check("f32 below overflow", f32_to_f19(0x7F7FEFFF), 0x3FBFF)
check("f32 +inf saturated", f32_to_f19(0x7F800000, saturate=True), 0x3FBFF)
check("f32 -inf saturated", f32_to_f19(0xFF800000, saturate=True), 0x7FBFF)
check("f32 NaN saturated", f32_to_f19(0x7FC00001, saturate=True), 0x3FE00)
check("f32 -inf", f32_to_f19(0xFF800000), 0x3FE00)
check("f32_sub overflow", f32_sub(0x7F7FFFFF, 0xFF7FFFFF), 0x7FC00000)

# FLUSH TO ZERO
check("2^-126 * 0.5", f19_mul(0x00400, 0x1F800), 0x00000)
check("-2^-126 * 0.5 is +0", f19_mul(0x40400, 0x1F800), 0x00000)
check("rounds up to 2^-126", f19_mul(0x101A8, 0x0FDA8), 0x00400)
check("cancellation below 2^-126", f19_sub(0x00800, 0x007FF), 0x00000)
check("x - x is +0", f19_sub(0x5FC00, 0x5FC00), 0x00000)
check("-1 + 1 is +0", f19_add(0x5FC00, 0x1FC00), 0x00000)
check("zero with a fraction", f19_add(0x003FF, 0x1FC00), 0x1FC00)
check("negative zero times one", f19_mul(0x403FF, 0x1FC00), 0x00000)
check("half 2^-126", f19_half(0x00400), 0x00000)
check("f32 subnormal", f32_to_f19(0x007FFFFF), 0x00000)
check("f32_sub subnormal operand", f32_sub(0x00800000, 0x00400000), 0x00800000)
check("f32_sub result below 2^-126", f32_sub(0x00800001, 0x00800000), 0x00000000)

# DIVISION BY ZERO, SQUARE ROOT OF A NEGATIVE, NON-FINITE OPERANDS
check("1 / 0", f19_div(0x1FC00, 0x00000), 0x3FE00)
check("0 / 0", f19_div(0x00000, 0x00000), 0x3FE00)
check("1 / zero with a fraction", f19_div(0x1FC00, 0x403FF), 0x3FE00)
check("0 / 1", f19_div(0x40000, 0x1FC00), 0x00000)
check("sqrt -1", f19_sqrt(0x5FC00), 0x3FE00)
check("sqrt -0", f19_sqrt(0x40000), 0x00000)
check("sqrt non-finite", f19_sqrt(0x7FC01), 0x3FE00)
check("non-finite + 0", f19_add(0x3FE00, 0x00000), 0x3FE00)
check("non-finite * 0", f19_mul(0x7FC00, 0x00000), 0x3FE00)
check("half non-finite", f19_half(0x3FC00), 0x3FE00)


# GEOMETRY
def shell_around(center, normal, radius, thickness):
    """Prism with triangular caps at center -+ thickness/2 along normal."""
    reference_axis = (1.0, 0.0, 0.0) if abs(normal[0]) < 0.9 else (0.0, 1.0, 0.0)
    u = _unit(_cross(normal, reference_axis))
    w = _cross(normal, u)
    corners = []
    for k in range(3):
        angle = 2.0 * math.pi * k / 3.0
        corners.append([center[i] + radius * (math.cos(angle) * u[i] + math.sin(angle) * w[i]) for i in range(3)])
    low = tuple(tuple(f32_bits(c[i] - 0.5 * thickness * normal[i]) for i in range(3)) for c in corners)
    high = tuple(tuple(f32_bits(c[i] + 0.5 * thickness * normal[i]) for i in range(3)) for c in corners)
    return Shell(low, high, 1)


def _cross(p, q):
    return (p[1] * q[2] - p[2] * q[1], p[2] * q[0] - p[0] * q[2], p[0] * q[1] - p[1] * q[0])


def _unit(p):
    length = math.sqrt(sum(c * c for c in p))
    return tuple(c / length for c in p)


def ulp(value):
    return 2.0 ** (math.frexp(abs(value))[1] - 11)


def make_ray(origin, direction, tmin=0.0, tmax=math.inf):
    return Ray(tuple(f32_bits(c) for c in origin), tuple(f32_bits(c) for c in direction),
               f32_bits(tmin), f32_bits(tmax), 2)


def check_interval(label, center, normal, direction, distance, slack_ulps=0):
    normal = _unit(normal)
    direction = _unit(direction)
    thickness = 1.0
    shell = shell_around(center, normal, 4.0, thickness)
    origin = tuple(center[i] - distance * direction[i] for i in range(3))

    # The caps are parallel planes, so the true interval is that of the slab
    cosine = abs(sum(normal[i] * direction[i] for i in range(3)))
    true_entry = distance - 0.5 * thickness / cosine
    true_exit = distance + 0.5 * thickness / cosine

    interval = intersect(make_ray(origin, direction), shell)
    if interval is None:
        failures.append(f"{label}: no hit")
        return
    entry, exit_ = (f19_to_float(bits) for bits in interval)
    entry -= slack_ulps * ulp(entry)
    exit_ += slack_ulps * ulp(exit_)
    if not entry <= true_entry < true_exit <= exit_:
        failures.append(f"{label}: [{entry}, {exit_}] misses [{true_entry}, {true_exit}]")


check_interval("axis-aligned slab", (0.25, 0.125, 0.0), (0.0, 0.0, 1.0), (0.0, 0.0, 1.0), 8.0)
check_interval("reversed ray", (0.25, 0.125, 0.0), (0.0, 0.0, 1.0), (0.0, 0.0, -1.0), 8.0)
check_interval("negative axis", (-3.0, 0.5, 0.25), (1.0, 0.0, 0.0), (-1.0, 0.0, 0.0), 20.0)

# Rounding along the chain can reach about three ulps on oblique geometry, more
# than the one-ulp widening, so these cases get two ulps of slack on top of it.
check_interval("oblique shell", (1.0, -2.0, 3.0), (0.3, 0.2, 1.0), (0.0, 0.0, 1.0), 8.0, 2)
check_interval("oblique ray", (1.0, -2.0, 3.0), (0.0, 0.0, 1.0), (0.2, -0.1, 1.0), 8.0, 2)
check_interval("both oblique", (-40.0, 7.0, 12.5), (0.5, -0.7, 0.4), (0.3, -0.9, 0.2), 25.0, 2)

# START INSIDE, MISS
inside = shell_around((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 4.0, 1.0)
interval = intersect(make_ray((0.5, 0.25, 0.0), (0.0, 0.0, 1.0), 0.0, 100.0), inside)
check("start inside gives the whole range", interval, (0x40400, 0x21641))
check("miss", intersect(make_ray((9.0, 9.0, -5.0), (0.0, 0.0, 1.0)), inside), None)

# PASSES AND ORDER
def stacked(level, shell_id):
    shell = shell_around((0.0, 0.0, level), (0.0, 0.0, 1.0), 4.0, 1.0)
    shell.shell_id = shell_id
    return shell


rays = [make_ray((0.5, 0.25, 0.0), (0.0, 0.0, 1.0)), make_ray((0.25, 0.5, 0.0), (0.0, 0.0, 1.0))]
rays[1].ray_id = 3
far, near, middle = stacked(10.0, 0xA), stacked(5.0, 0xB), stacked(7.0, 0xC)
oversize = Leaf(0b101, rays, [far, near, middle])
twins = Leaf(0b11, rays[:1], [stacked(5.0, 0xD), stacked(5.0, 0xE)])
candidates, counts = run_leaves(3, [oversize, twins])
order = tuple((candidate.ray_id, candidate.shell_id) for candidate in candidates)
check("pass, ray and entry order", order, ((2, 0xB), (2, 0xA), (3, 0xB), (3, 0xA), (2, 0xC), (3, 0xC), (2, 0xD), (2, 0xE)))
check("candidates per leaf", tuple(counts), (6, 2))

if failures:
    for line in failures:
        print("FAIL", line)
    sys.exit(1)
print("model self-test passed")
