#!/usr/bin/env python3
"""Schedule the fit program and write rtl/fit_program.sv.

The program is written below as a list of operations on named values.
Each operation is placed at the first cycle at which its operands are
ready and its issue slot, its write-back slot and its unit are free, and
the temporaries are then given physical registers from their lifetimes.
The sequencer has no interlocks, so this schedule is the whole of its
hazard handling.

    python3 scripts/fit_program.py [--listing FILE]
"""

import argparse
import os
import pathlib
import sys

REGISTERS = int(os.environ.get("FIT_REGISTERS", 32))
DIVIDER_INTERVAL = 15
WINDOW = int(os.environ.get("FIT_WINDOW", 1))

# cycles from issue to write-back; the result is readable one cycle later
LATENCY = {
    "fma": 7,
    "div": 16,
    "i2f": 3,
    "min": 3,
    "max": 3,
    "mov": 3,
    "db": 6,
    "release": 0,
    "end": 0,
}

OPCODE = {
    "nop": 0,
    "fma": 1,
    "div": 2,
    "i2f": 3,
    "min": 4,
    "max": 5,
    "mov": 6,
    "db": 7,
    "release": 8,
    "end": 9,
}

# operand codes from REGISTERS upwards
SPECIALS = [
    "ZERO", "NZERO", "ONE", "MINUS_TWO_THIRDS", "SIXTEENTH", "QUARTER",
    "TWO_M8", "FOUR", "H", "H2", "AVG_WEIGHT", "LAMBDA",
    "PRIOR_A", "PRIOR_VAR_A", "PRIOR_VAR_B", "PRIOR_VAR_C", "POWER", "X0",
    "NOT_X0",
]

FIXED = ["a", "b", "c", "p00", "p01", "p02", "p11", "p12", "p22", "avg", "v"]

PREDICATE = {
    None: 0,
    "nonzero": 1,
    "init": 2,
    "avg_first": 3,
    "avg_ok": 4,
    "three": 5,
    "two": 6,
    "fit_ok": 7,
    "covariance_ok": 8,
    "covariance_reset": 9,
}

CHECK = {None: 0, "avg": 1, "fit": 2, "positive": 3}

INT_SOURCE = {"moment": 0, "samples": 1, "penalty": 2, "level": 3}

STAGE = [
    "SNR", "NOISE_VAR", "GMI_LAST", "GMI_AVG", "NGMI_AVG", "FIT_A", "FIT_B",
    "FIT_C", "FIT_TOTAL", "SNR_DB", "OSNR_TOTAL_DB", "OSNR_TRX_DB",
    "OSNR_ASE_DB", "OSNR_NL_DB",
]


class Operation:
    def __init__(self, kind, dest=None, sources=(), negate_product=False,
                 negate_addend=False, predicate=None, check=None, point=None,
                 stage=None, int_source=None, moment=0):
        self.kind = kind
        self.dest = dest
        self.sources = list(sources)
        self.negate_product = negate_product
        self.negate_addend = negate_addend
        self.predicate = predicate
        self.check = check
        self.point = point
        self.stage = stage
        self.int_source = int_source
        self.moment = moment
        self.issue = None
        self.group = 0

    @property
    def writeback(self):
        return self.issue + LATENCY[self.kind]

    def writes(self):
        return self.dest is not None or self.point is not None or self.stage is not None


def build_program():
    ops = []

    group = 0

    def emit(*args, **kwargs):
        ops.append(Operation(*args, **kwargs))
        ops[-1].group = group

    def fma(dest, a, b, c, **kwargs):
        emit("fma", dest, [a, b, c], **kwargs)

    # state from the prior after reset or clear
    emit("mov", "a", ["PRIOR_A"], predicate="init")
    for name in ["b", "c", "p01", "p02", "p12", "avg"]:
        emit("mov", name, ["ZERO"], predicate="init")
    emit("mov", "p00", ["PRIOR_VAR_A"], predicate="init")
    emit("mov", "p11", ["PRIOR_VAR_B"], predicate="init")
    emit("mov", "p22", ["PRIOR_VAR_C"], predicate="init")
    emit("mov", "v", ["ZERO"])

    # per-point statistics and pooled noise
    for point in range(16):
        group = point + 1
        k = f"_{point}"
        emit("i2f", "n" + k, int_source="moment", moment=point * 8)
        emit("div", "inv" + k, ["ONE", "n" + k])
        for index, name in enumerate(["si", "sq", "sii", "sqq", "siq"]):
            emit("i2f", name + k, int_source="moment", moment=point * 8 + index + 1)
        fma("mi" + k, "si" + k, "inv" + k, "NZERO", point=point * 8 + 0)
        fma("mq" + k, "sq" + k, "inv" + k, "NZERO", point=point * 8 + 1)
        fma("tii" + k, "sii" + k, "inv" + k, "NZERO")
        fma("tqq" + k, "sqq" + k, "inv" + k, "NZERO")
        fma("tiq" + k, "siq" + k, "inv" + k, "NZERO")
        fma("vi" + k, "mi" + k, "mi" + k, "tii" + k, negate_product=True, point=point * 8 + 2)
        fma("vq" + k, "mq" + k, "mq" + k, "tqq" + k, negate_product=True, point=point * 8 + 3)
        fma(None, "mi" + k, "mq" + k, "tiq" + k, negate_product=True, point=point * 8 + 4)
        fma("s" + k, "vi" + k, "ONE", "vq" + k)
        fma("w" + k, "s" + k, "ONE", "MINUS_TWO_THIRDS")
        fma("v", "n" + k, "w" + k, "v", predicate="nonzero", moment=point * 8)
    group = 17
    emit("release")

    # snr and gmi
    emit("i2f", "total", int_source="samples")
    emit("div", "ratio", ["v", "total"])
    emit("max", "corrected", ["ratio", "SIXTEENTH"])
    fma("noise", "corrected", "H2", "NZERO", stage=STAGE.index("NOISE_VAR"))
    emit("i2f", "signal", int_source="level")
    emit("div", "snr", ["signal", "noise"], stage=STAGE.index("SNR"))
    emit("i2f", "penalty", int_source="penalty")
    emit("div", "q", ["penalty", "total"])
    fma("gmi", "q", "TWO_M8", "FOUR", negate_product=True, check="avg",
        stage=STAGE.index("GMI_LAST"))
    emit("db", None, ["snr"], stage=STAGE.index("SNR_DB"))

    # leaky average
    fma("avg_step", "avg", "ONE", "gmi", negate_product=True, check="avg")
    fma("avg_next", "avg_step", "AVG_WEIGHT", "avg", check="avg")
    emit("mov", "avg", ["avg_next"], predicate="avg_ok")
    emit("mov", "avg", ["gmi"], predicate="avg_first")
    emit("mov", None, ["avg"], stage=STAGE.index("GMI_AVG"))
    fma(None, "avg", "QUARTER", "NZERO", stage=STAGE.index("NGMI_AVG"))

    # fit update after the store is released
    group = 18

    # regressors and measurement
    emit("div", "x1", ["ONE", "POWER"], check="fit")
    fma("x2", "POWER", "POWER", "NZERO", check="fit")
    emit("div", "inv_lambda", ["ONE", "LAMBDA"], check="fit")
    emit("div", "y", ["ONE", "snr"], check="fit")
    fma("y_fit", "NOT_X0", "a", "y", negate_product=True, check="fit")

    # two-level case holds row and column 0 at the prior
    emit("mov", "p00", ["PRIOR_VAR_A"], predicate="two")
    emit("mov", "p01", ["ZERO"], predicate="two")
    emit("mov", "p02", ["ZERO"], predicate="two")

    # gain
    rows = [["p00", "p01", "p02"], ["p01", "p11", "p12"], ["p02", "p12", "p22"]]
    for i, row in enumerate(rows):
        fma(f"u{i}_a", row[2], "x2", "NZERO", check="fit")
        fma(f"u{i}_b", row[1], "x1", f"u{i}_a", check="fit")
        fma(f"u{i}", row[0], "X0", f"u{i}_b", check="fit")
    fma("d_a", "X0", "u0", "LAMBDA", check="fit")
    fma("d_b", "x1", "u1", "d_a", check="fit")
    fma("d", "x2", "u2", "d_b", check="fit")
    emit("div", "inv_d", ["ONE", "d"], check="fit")
    for i in range(3):
        fma(f"k{i}", f"u{i}", "inv_d", "NZERO", check="fit")

    # innovation and new state
    fma("xt_a", "X0", "a", "NZERO", check="fit")
    fma("xt_b", "x1", "b", "xt_a", check="fit")
    fma("xt", "x2", "c", "xt_b", check="fit")
    fma("e", "xt", "ONE", "y_fit", negate_product=True, check="fit")
    for i, name in enumerate(["a", "b", "c"]):
        fma(f"new_{name}", f"k{i}", "e", name, check="fit")
    for i in range(3):
        for j in range(i, 3):
            name = f"p{i}{j}"
            fma(f"t_{name}", f"k{i}", f"u{j}", name, negate_product=True, check="fit")
            check = "positive" if i == j and i > 0 else "fit"
            fma(f"s_{name}", f"t_{name}", "inv_lambda", "NZERO", check=check)

    # two-level case: p00 back to its prior before the bound is taken
    fma("hold_p00", "NOT_X0", "PRIOR_VAR_A", "NZERO")
    fma("h_p00", "s_p00", "X0", "hold_p00", check="positive")

    # bound: scale P so that no diagonal exceeds its prior variance
    emit("div", "r0", ["PRIOR_VAR_A", "h_p00"])
    emit("div", "r1", ["PRIOR_VAR_B", "s_p11"])
    emit("div", "r2", ["PRIOR_VAR_C", "s_p22"])
    emit("min", "r_a", ["ONE", "r0"])
    emit("min", "r_b", ["r_a", "r1"])
    emit("min", "r", ["r_b", "r2"])
    for i in range(3):
        for j in range(i, 3):
            name = f"p{i}{j}"
            source = "h_p00" if name == "p00" else f"s_{name}"
            fma(f"new_{name}", source, "r", "NZERO")

    # commit only a finite update; a diagonal that is not positive resets P
    for name in ["a", "b", "c"]:
        emit("mov", name, [f"new_{name}"], predicate="fit_ok")
    for name in ["p00", "p01", "p02", "p11", "p12", "p22"]:
        emit("mov", name, [f"new_{name}"], predicate="covariance_ok")
    for name, value in [("p00", "PRIOR_VAR_A"), ("p11", "PRIOR_VAR_B"), ("p22", "PRIOR_VAR_C"),
                        ("p01", "ZERO"), ("p02", "ZERO"), ("p12", "ZERO")]:
        emit("mov", name, [value], predicate="covariance_reset")
    emit("mov", "p00", ["PRIOR_VAR_A"], predicate="two")
    emit("mov", "p01", ["ZERO"], predicate="two")
    emit("mov", "p02", ["ZERO"], predicate="two")
    for name in ["a", "b", "c"]:
        emit("mov", None, [name], predicate="fit_ok", stage=STAGE.index("FIT_" + name.upper()))

    # terms in decibels, osnr as 10.752 / t inside the conversion
    fma("total_ab", "a", "ONE", "b")
    fma(None, "total_ab", "ONE", "c", predicate="fit_ok", stage=STAGE.index("FIT_TOTAL"))
    fma("total_term", "total_ab", "ONE", "c")
    for term, stage in [("total_term", "OSNR_TOTAL_DB"), ("a", "OSNR_TRX_DB"),
                        ("b", "OSNR_ASE_DB"), ("c", "OSNR_NL_DB")]:
        emit("db", None, [term], negate_product=True, stage=STAGE.index(stage))
    emit("end")
    return ops


def dependencies(ops):
    """Minimum issue distances between operations, as (earlier, distance) lists."""
    before = {id(op): [] for op in ops}
    producer = {}
    last_writer = {}
    readers = {}
    checked = {"avg": [], "fit": [], "positive": []}
    moment_loads = {}
    divides = {}
    placed = []
    release = None

    for op in ops:
        needs = before[id(op)]
        for source in op.sources:
            if source in SPECIALS:
                continue
            writer = last_writer.get(source) if source in FIXED else producer[source]
            if writer is not None:
                needs.append((writer, LATENCY[writer.kind] + 1))
        if op.dest in FIXED:
            writer = last_writer.get(op.dest)
            if writer is not None:
                needs.append((writer, max(1, LATENCY[writer.kind] + 1 - LATENCY[op.kind])))
            for reader in readers.get(op.dest, []):
                needs.append((reader, 1))
        if op.predicate == "nonzero":
            needs.append((moment_loads[op.moment], 2))
        if op.predicate in ("avg_ok", "avg_first"):
            needs.extend((other, LATENCY[other.kind] + 1) for other in checked["avg"])
        if op.predicate in ("fit_ok", "covariance_ok", "covariance_reset"):
            needs.extend((other, LATENCY[other.kind] + 1) for other in checked["fit"])
            needs.extend((other, LATENCY[other.kind] + 1) for other in checked["positive"])
        if op.kind == "release":
            needs.extend((load, 1) for load in moment_loads.values())
        if op.group > 17 and release is not None:
            needs.append((release, 1))
        if op.kind == "end":
            for other in placed:
                needs.append((other, LATENCY[other.kind] + 1 if other.writes() else 1))
        # loads of a point wait for the divide two points back, to bound registers
        if op.kind == "i2f" and op.int_source == "moment":
            point = op.moment >> 3
            if point - WINDOW in divides:
                needs.append((divides[point - WINDOW], 1))

        for source in op.sources:
            if source in FIXED:
                readers.setdefault(source, []).append(op)
        if op.dest in FIXED:
            last_writer[op.dest] = op
            readers[op.dest] = []
        elif op.dest is not None:
            if op.dest in producer:
                sys.exit(f"value {op.dest} defined twice")
            producer[op.dest] = op
        if op.check:
            checked[op.check].append(op)
        if op.kind == "release":
            release = op
        if op.kind == "i2f" and op.int_source == "moment":
            moment_loads[op.moment] = op
        if op.kind == "div" and op.dest and op.dest.startswith("inv_") and op.dest[4:].isdigit():
            divides[int(op.dest[4:])] = op
        placed.append(op)
    return before


def schedule(ops):
    before = dependencies(ops)
    after = {id(op): [] for op in ops}
    for op in ops:
        for earlier, distance in before[id(op)]:
            after[id(earlier)].append((op, distance))

    # priority: earlier points first, then the longest distance to the end
    priority = {}
    for op in reversed(ops):
        priority[id(op)] = max([distance + priority[id(later)] for later, distance in after[id(op)]],
                               default=0)
    order = {id(op): index for index, op in enumerate(ops)}

    writeback_used = set()
    divider_issues = []
    remaining = list(ops)
    cycle = 0
    while remaining:
        ready = []
        for op in remaining:
            earliest = 0
            waiting = False
            for earlier, distance in before[id(op)]:
                if earlier.issue is None:
                    waiting = True
                    break
                earliest = max(earliest, earlier.issue + distance)
            if not waiting and earliest <= cycle:
                ready.append(op)
        ready.sort(key=lambda op: (op.group, -priority[id(op)], order[id(op)]))
        for op in ready:
            if op.writes() and (cycle + LATENCY[op.kind]) in writeback_used:
                continue
            if op.kind == "div" and any(cycle - other < DIVIDER_INTERVAL for other in divider_issues):
                continue
            op.issue = cycle
            if op.writes():
                writeback_used.add(op.writeback)
            if op.kind == "div":
                divider_issues.append(cycle)
            remaining.remove(op)
            break
        cycle += 1


def allocate(ops):
    # lifetimes of temporaries: written at write-back, free after the last read
    last_read = {}
    for op in ops:
        for source in op.sources:
            if source not in SPECIALS and source not in FIXED:
                last_read[source] = max(last_read.get(source, -1), op.issue)
    register_of = {name: index for index, name in enumerate(FIXED)}
    free_at = {index: 0 for index in range(len(FIXED), REGISTERS)}
    temporaries = [op for op in ops if op.dest is not None and op.dest not in FIXED]
    temporaries.sort(key=lambda op: op.writeback)
    for op in temporaries:
        end = last_read.get(op.dest, op.writeback)
        choice = None
        for index in sorted(free_at):
            if free_at[index] <= op.writeback:
                choice = index
                break
        if choice is None:
            sys.exit(f"out of registers at cycle {op.writeback} for {op.dest}")
        register_of[op.dest] = choice
        free_at[choice] = end
    return register_of


def operand(name, register_of):
    if name in SPECIALS:
        return REGISTERS + SPECIALS.index(name)
    return register_of[name]


FIELDS = [
    ("operation", 4),
    ("rf_write", 1),
    ("rf_dest", 6),
    ("source_a", 6),
    ("source_b", 6),
    ("source_c", 6),
    ("negate_product", 1),
    ("negate_addend", 1),
    ("predicate", 4),
    ("check", 2),
    ("point_write", 1),
    ("stage_write", 1),
    ("target", 7),
    ("int_source", 2),
    ("moment", 7),
]


def encode(op, register_of):
    sources = [operand(name, register_of) for name in op.sources]
    while len(sources) < 3:
        sources.append(0)
    if op.point is not None:
        target = op.point
    elif op.stage is not None:
        target = op.stage
    else:
        target = 0
    values = {
        "operation": OPCODE[op.kind],
        "rf_write": int(op.dest is not None),
        "rf_dest": register_of[op.dest] if op.dest is not None else 0,
        "source_a": sources[0],
        "source_b": sources[1],
        "source_c": sources[2],
        "negate_product": int(op.negate_product),
        "negate_addend": int(op.negate_addend),
        "predicate": PREDICATE[op.predicate],
        "check": CHECK[op.check],
        "point_write": int(op.point is not None),
        "stage_write": int(op.stage is not None),
        "target": target,
        "int_source": INT_SOURCE.get(op.int_source, 0),
        "moment": op.moment,
    }
    word = 0
    for name, width in FIELDS:
        value = values[name]
        assert 0 <= value < (1 << width), (name, value)
        word = (word << width) | value
    return word


def write_rom(ops, register_of, path):
    width = sum(width for _, width in FIELDS)
    length = max(op.issue for op in ops) + 1
    address_bits = max(1, (length - 1).bit_length())
    words = {op.issue: encode(op, register_of) for op in ops}
    digits = (width + 3) // 4
    lines = []
    lines.append("// generated by scripts/fit_program.py, do not edit")
    lines.append("module fit_program (")
    lines.append(f"    input  logic [{address_bits - 1}:0] address,")
    outputs = []
    for name, field_width in FIELDS:
        if field_width == 1:
            outputs.append(f"    output logic        {name}")
        else:
            outputs.append(f"    output logic [{field_width - 1}:0] {name}")
    lines.append(",\n".join(outputs))
    lines.append(");")
    lines.append("")
    lines.append(f"    logic [{width - 1}:0] word;")
    lines.append("")
    lines.append("    always_comb begin")
    lines.append("        case (address)")
    for cycle in sorted(words):
        if words[cycle] != 0:
            lines.append(f"            {address_bits}'d{cycle}: word = {width}'h{words[cycle]:0{digits}x};")
    lines.append(f"            default: word = {width}'h{0:0{digits}x};")
    lines.append("        endcase")
    lines.append("    end")
    lines.append("")
    position = width
    for name, field_width in FIELDS:
        position -= field_width
        if field_width == 1:
            lines.append(f"    assign {name} = word[{position}];")
        else:
            lines.append(f"    assign {name} = word[{position + field_width - 1}:{position}];")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return length, address_bits


def write_listing(ops, register_of, path):
    lines = []
    for op in sorted(ops, key=lambda op: op.issue):
        dest = op.dest if op.dest is not None else "-"
        where = register_of.get(op.dest, "")
        extra = []
        if op.point is not None:
            extra.append(f"point {op.point >> 3}.{op.point & 7}")
        if op.stage is not None:
            extra.append(STAGE[op.stage])
        if op.predicate:
            extra.append("if " + op.predicate)
        if op.int_source:
            extra.append(f"{op.int_source} {op.moment}")
        lines.append(f"{op.issue:4d} wb {op.writeback:4d} {op.kind:7s} {dest:>12s} r{where!s:3s} "
                     f"{', '.join(op.sources):30s} {' '.join(extra)}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--listing", type=pathlib.Path)
    arguments = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    ops = build_program()
    schedule(ops)
    register_of = allocate(ops)
    length, address_bits = write_rom(ops, register_of, root / "rtl" / "fit_program.sv")
    if arguments.listing:
        write_listing(ops, register_of, arguments.listing)
    release = next(op.issue for op in ops if op.kind == "release")
    used = max(register_of.values()) + 1
    print(f"program: {length} words, {address_bits} address bits, release at {release}, {used} registers")


if __name__ == "__main__":
    main()
