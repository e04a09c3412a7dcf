import itertools
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import rtu_model  # noqa: E402

USAGE = """usage: unit_vectors.py UNIT FILE COUNT SEED [sweep]

Each line holds the unit's inputs in port order and the expected result, in
hex. The model's random vectors come first, then the fixed corner cases, and
with sweep every pair of significands at a few exponent pairs (every input
of the square root)."""


# OPERANDS OF THE CORNER CASES
F19_CORNERS = [
    0x00000, 0x40000, 0x00155, 0x403FF,             # zeros, some with a fraction
    0x3FC00, 0x7FC00, 0x3FE00, 0x3FD55, 0x7FFFF,    # non-finite
    0x00400, 0x40400, 0x00401, 0x007FF, 0x00800,    # smallest normals
    0x3FBFF, 0x7FBFF, 0x3FBFE, 0x3F800, 0x3F400,    # largest finite
    0x1FC00, 0x5FC00, 0x1FC01, 0x1FBFF, 0x1FFFF,    # around one
    0x1F800, 0x1FA00, 0x20000, 0x20200, 0x60001,
    0x1D000, 0x1CC00, 0x1D001, 0x5D000, 0x1E3FF,    # half and quarter units of one
    0x17C00, 0x27C00, 0x0FC00, 0x2FC00, 0x5E155,
]

F32_CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF,  # zeros and subnormals
    0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FF000, 0x7F7FEFFF, 0x7F7FF001, 0x7F000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3FFFFFFF,
    0x3F801000, 0x3F803000, 0x3F801001, 0x3F800FFF, 0x3FFFF000,
    0x33800000, 0xB3800000, 0x33800001, 0x34000000, 0x3F000000,
    0x1F800000, 0x5F800000, 0x00FFF000, 0x007FF000, 0x3A800000,
]

DIGITS = {"f19": 5, "f32": 8, "flag": 1}

UNITS = {
    "rtu_f19_add": ("f19_add", "f19_sub"),
    "rtu_f19_mul": ("f19_mul",),
    "rtu_f19_div": ("f19_div",),
    "rtu_f19_sqrt": ("f19_sqrt",),
    "rtu_f32_sub": ("f32_sub",),
    "rtu_f32_to_f19": ("f32_to_f19",),
}


def corner_operands(operation):
    if operation == "f19_sqrt":
        return [[value] for value in F19_CORNERS]
    if operation == "f32_to_f19":
        return [[value, flag] for value in F32_CORNERS for flag in (0, 1)]
    corners = F32_CORNERS if operation == "f32_sub" else F19_CORNERS
    return [list(pair) for pair in itertools.product(corners, repeat=2)]


# Exponent pairs of the sweeps: equal, one and three apart, and at the ends
# of the range, where results flush to zero or overflow.
SWEEP_EXPONENTS = {
    "f19_add": [(127, 130), (254, 254)],
    "f19_sub": [(127, 127), (128, 127), (127, 128), (1, 1), (2, 1)],
    "f19_mul": [(127, 127), (63, 64), (191, 190)],
    "f19_div": [(127, 127), (1, 127), (254, 127)],
}


def sweep_operands(operation):
    if operation == "f19_sqrt":
        return [[value] for value in range(1 << 19)]
    operands = []
    for index, (left, right) in enumerate(SWEEP_EXPONENTS.get(operation, [])):
        sign = (index & 1) << 18
        for first in range(1024):
            for second in range(1024):
                operands.append([sign | left << 10 | first, right << 10 | second])
    return operands


def unit_line(unit, operation, words):
    """Reorder a model line into the unit's port order."""
    if unit == "rtu_f19_add":
        return f"{words[0]} {words[1]} {int(operation == 'f19_sub')} {words[2]}"
    return " ".join(words)


def format_words(operation, operands):
    kinds = list(rtu_model.OPERATIONS[operation][1]) + [rtu_model.result_kind(operation)]
    values = operands + [rtu_model.run_operation(operation, operands)]
    return [f"{value:0{DIGITS[kind]}x}" for value, kind in zip(values, kinds)]


def main(arguments):
    if len(arguments) not in (4, 5) or arguments[0] not in UNITS or arguments[4:] not in ([], ["sweep"]):
        print(USAGE, file=sys.stderr)
        return 2
    unit, path, count, seed = arguments[0], arguments[1], int(arguments[2]), int(arguments[3])
    sweep = len(arguments) == 5
    operations = UNITS[unit]
    lines = []
    for index, operation in enumerate(operations):
        share = count // len(operations)
        for line in rtu_model.vector_lines(operation, share, seed + 1000 * index):
            lines.append(unit_line(unit, operation, line.split()))
    for operation in operations:
        for operands in corner_operands(operation):
            lines.append(unit_line(unit, operation, format_words(operation, operands)))
        if sweep:
            for operands in sweep_operands(operation):
                lines.append(unit_line(unit, operation, format_words(operation, operands)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{unit}: {len(lines)} vectors in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
