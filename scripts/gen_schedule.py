#!/usr/bin/env python3
import argparse
import copy
import sys
from pathlib import Path

INTERVAL = 4
DECISION_CYCLE = 27
COUNTS = range(7, 13)
BUILT_COUNTS = range(8, 13)
FREE = 255
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "kpr_schedule_pkg.sv"

# register lifetimes in the solver, first and last cycle a value can be read
DERIVATIVES = (10, 13)
COFACTORS_ABC = (13, 16)
COFACTORS_DEF = (14, 17)
COFACTORS_COPY = (17, 20)
CONTEXT_EARLY = (15, 18)
CONTEXT_LATE = (19, 22)
NORMALIZED = (17, 20)
SEED = (18, 21)
ERROR = (21, 24)
RECIPROCAL = (24, 27)
QUOTIENT = (24, 27)

# name, operand windows, cycle of the register that takes the product
PRODUCTS = [
    ("HYY_HSS", [DERIVATIVES], 12),
    ("HYS_HYS", [DERIVATIVES], 12),
    ("HXS_HYS", [DERIVATIVES], 12),
    ("HXY_HSS", [DERIVATIVES], 12),
    ("HXY_HYS", [DERIVATIVES], 12),
    ("HYY_HXS", [DERIVATIVES], 12),
    ("HXX_HSS", [DERIVATIVES], 13),
    ("HXS_HXS", [DERIVATIVES], 13),
    ("HXY_HXS", [DERIVATIVES], 13),
    ("HXX_HYS", [DERIVATIVES], 13),
    ("HXX_HYY", [DERIVATIVES], 13),
    ("HXY_HXY", [DERIVATIVES], 13),
    ("DET_X", [DERIVATIVES, COFACTORS_ABC], 15),
    ("DET_Y", [DERIVATIVES, COFACTORS_ABC], 15),
    ("DET_S", [DERIVATIVES, COFACTORS_ABC], 15),
    ("NX_X", [COFACTORS_COPY], 22),
    ("NX_Y", [COFACTORS_COPY], 22),
    ("NX_S", [COFACTORS_COPY], 22),
    ("NY_X", [COFACTORS_COPY], 22),
    ("NY_Y", [COFACTORS_COPY], 22),
    ("NY_S", [COFACTORS_COPY], 22),
    ("NS_X", [COFACTORS_COPY], 22),
    ("NS_Y", [COFACTORS_COPY], 22),
    ("NS_S", [COFACTORS_COPY], 22),
    ("SEED", [NORMALIZED, SEED], 20),
    ("NEWTON", [SEED, ERROR], 23),
    ("OFFSET_X", [QUOTIENT, RECIPROCAL], 26),
    ("OFFSET_Y", [QUOTIENT, RECIPROCAL], 26),
    ("OFFSET_S", [QUOTIENT, RECIPROCAL], 26),
]
NAMES = [name for name, _, _ in PRODUCTS]
ADJUGATE = [i for i, name in enumerate(NAMES) if name[0] == "N" and name != "NEWTON"]
OFFSETS = [i for i, name in enumerate(NAMES) if name.startswith("OFFSET")]

# the gradient is read from whichever context register holds it in the issue cycle
GRADIENT_WINDOWS = (CONTEXT_EARLY, CONTEXT_LATE)


def fixed_cycles(multipliers):
    cycles = {}
    early = min(multipliers - 1, 12)
    for i in range(12):
        cycles[i] = 10 if i < early else 11
    for name, cycle in (("DET_X", 13), ("DET_Y", 13), ("DET_S", 13), ("SEED", 18), ("NEWTON", 21)):
        cycles[NAMES.index(name)] = cycle
    for i in OFFSETS:
        cycles[i] = 24
    return cycles


def build(multipliers):
    cycles = fixed_cycles(multipliers)
    used = {phase: 0 for phase in range(INTERVAL)}
    for cycle in cycles.values():
        used[cycle % INTERVAL] += 1

    # adjugate products take the earliest free slots in c17..c20
    free = sum(max(0, multipliers - count) for count in used.values())
    for product in ADJUGATE:
        for cycle in range(17, 21):
            if used[cycle % INTERVAL] < multipliers:
                cycles[product] = cycle
                used[cycle % INTERVAL] += 1
                break
        else:
            return None, f"{len(ADJUGATE)} adjugate products, {free} free slots"

    # multipliers are filled in product order within each phase
    table = [[FREE] * INTERVAL for _ in range(multipliers)]
    unit = {}
    for product in sorted(cycles):
        phase = cycles[product] % INTERVAL
        column = [row[phase] for row in table]
        if FREE not in column:
            return None, f"phase {phase} needs more than {multipliers} multipliers"
        index = column.index(FREE)
        table[index][phase] = product
        unit[product] = index
    return {"multipliers": multipliers, "cycles": cycles, "units": unit, "table": table}, ""


def check(schedule):
    errors = []
    multipliers = schedule["multipliers"]
    cycles = schedule["cycles"]

    # every product issued once
    if sorted(cycles) != list(range(len(PRODUCTS))):
        errors.append("product list incomplete")

    # one product per multiplier and phase
    seen = {}
    for product, cycle in cycles.items():
        unit = schedule["units"][product]
        slot = (unit, cycle % INTERVAL)
        if not 0 <= unit < multipliers:
            errors.append(f"{NAMES[product]} on multiplier {unit} of {multipliers}")
        if slot in seen:
            errors.append(f"{NAMES[product]} and {NAMES[seen[slot]]} share multiplier {slot[0]} in phase {slot[1]}")
        seen[slot] = product
        if schedule["table"][unit][cycle % INTERVAL] != product:
            errors.append(f"{NAMES[product]} missing from the table")

    # operands held in the issue cycle, product held until its register loads
    for product, cycle in cycles.items():
        name, windows, consumer = PRODUCTS[product]
        if product in ADJUGATE:
            gradient = any(first <= cycle <= last for first, last in GRADIENT_WINDOWS)
            if not gradient:
                errors.append(f"{name} at c{cycle} has no gradient")
        for first, last in windows:
            if not first <= cycle <= last:
                errors.append(f"{name} at c{cycle} outside its operand window c{first}..c{last}")
        if not cycle + 2 <= consumer <= cycle + 5:
            errors.append(f"{name} at c{cycle} not held at c{consumer}")

    # offsets registered on arrival, decision one cycle later
    decision = max(cycles[i] for i in OFFSETS) + 3
    if decision != DECISION_CYCLE:
        errors.append(f"decision in c{decision}, not c{DECISION_CYCLE}")
    return errors


def byte_row(values):
    return "{" + ", ".join(f"8'd{value}" for value in reversed(values)) + "}"


def package_text(schedules):
    lines = [
        "// generated by scripts/gen_schedule.py, do not edit by hand",
        "package kpr_schedule_pkg;",
        "",
        f"  localparam int PRODUCTS = {len(PRODUCTS)};",
        f"  localparam int INTERVAL = {INTERVAL};",
        f"  localparam int DECISION_CYCLE = {DECISION_CYCLE};",
        f"  localparam int MIN_MULTIPLIERS = {BUILT_COUNTS[0]};",
        f"  localparam int MAX_MULTIPLIERS = {BUILT_COUNTS[-1]};",
        f"  localparam int FREE = {FREE};",
        "",
        "  // product numbers",
    ]
    for i, name in enumerate(NAMES):
        lines.append(f"  localparam int P_{name} = {i};")

    lines += [
        "",
        "  // issue cycle per product, product 0 in the low byte",
        "  function automatic logic [PRODUCTS*8-1:0] cycle_row(input int multipliers);",
        "    case (multipliers)",
    ]
    for schedule in schedules:
        row = [schedule["cycles"][i] for i in range(len(PRODUCTS))]
        lines.append(f"      {schedule['multipliers']}: cycle_row = {byte_row(row)};")
    lines += [
        "      default: cycle_row = '1;",
        "    endcase",
        "  endfunction",
        "",
        "  // multiplier per product, product 0 in the low byte",
        "  function automatic logic [PRODUCTS*8-1:0] unit_row(input int multipliers);",
        "    case (multipliers)",
    ]
    for schedule in schedules:
        row = [schedule["units"][i] for i in range(len(PRODUCTS))]
        lines.append(f"      {schedule['multipliers']}: unit_row = {byte_row(row)};")
    lines += [
        "      default: unit_row = '1;",
        "    endcase",
        "  endfunction",
        "",
        "  // reservation table, product per phase of one multiplier, phase 0 in the low byte",
        "  function automatic logic [INTERVAL*8-1:0] slot_row(input int multipliers, input int multiplier);",
        "    slot_row = '1;",
        "    case (multipliers)",
    ]
    for schedule in schedules:
        lines.append(f"      {schedule['multipliers']}: begin")
        lines.append("        case (multiplier)")
        for unit, row in enumerate(schedule["table"]):
            lines.append(f"          {unit}: slot_row = {byte_row(row)};")
        lines.append("          default: slot_row = '1;")
        lines.append("        endcase")
        lines.append("      end")
    lines += [
        "      default: slot_row = '1;",
        "    endcase",
        "  endfunction",
        "",
        "  function automatic int product_cycle(input int multipliers, input int product);",
        "    logic [PRODUCTS*8-1:0] row;",
        "    row = cycle_row(multipliers);",
        "    return (product < PRODUCTS) ? int'(row[8*product+:8]) : 0;",
        "  endfunction",
        "",
        "  function automatic int product_unit(input int multipliers, input int product);",
        "    logic [PRODUCTS*8-1:0] row;",
        "    row = unit_row(multipliers);",
        "    return (product < PRODUCTS) ? int'(row[8*product+:8]) : 0;",
        "  endfunction",
        "",
        "  function automatic int slot_product(input int multipliers, input int multiplier, input int phase);",
        "    logic [INTERVAL*8-1:0] row;",
        "    row = slot_row(multipliers, multiplier);",
        "    return int'(row[8*phase+:8]);",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def table_text(schedule):
    lines = [f"{schedule['multipliers']} multipliers, reservation table (cycle:product per phase)"]
    for unit, row in enumerate(schedule["table"]):
        cells = []
        for product in row:
            if product == FREE:
                cells.append(f"{'-':>16}")
            else:
                cells.append(f"{'c' + str(schedule['cycles'][product]) + ':' + NAMES[product]:>16}")
        lines.append(f"  m{unit:<2}" + "".join(cells))
    return "\n".join(lines)


def run_checks(verbose):
    schedules = []
    failed = False
    for multipliers in COUNTS:
        schedule, reason = build(multipliers)
        if schedule is None:
            print(f"{multipliers} multipliers: does not fit at an interval of {INTERVAL} ({reason})")
            if multipliers in BUILT_COUNTS:
                failed = True
            continue
        errors = check(schedule)
        for error in errors:
            print(f"{multipliers} multipliers: {error}")
        if errors:
            failed = multipliers in BUILT_COUNTS or failed
            continue
        print(f"{multipliers} multipliers: slots unique, decision in c{DECISION_CYCLE}")
        if verbose:
            print(table_text(schedule))
        if multipliers in BUILT_COUNTS:
            schedules.append(schedule)
    return schedules, failed


def self_test():
    schedule, _ = build(9)
    if check(schedule):
        print("self-test: clean table reported as bad")
        return 1

    # two products on one multiplier in one phase
    shared = copy.deepcopy(schedule)
    first, second = NAMES.index("HYY_HSS"), NAMES.index("HYS_HYS")
    shared["units"][second] = shared["units"][first]
    shared_errors = check(shared)

    # an offset product one cycle late
    late = copy.deepcopy(schedule)
    late["cycles"][OFFSETS[0]] += INTERVAL
    late_errors = check(late)

    for label, errors, expected in (
        ("shared slot", shared_errors, "share multiplier"),
        ("late offset", late_errors, "decision in"),
    ):
        caught = [error for error in errors if expected in error]
        if not caught:
            print(f"self-test: {label} not caught")
            return 1
        print(f"self-test: {label} caught ({caught[0]})")
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="check the tables, write nothing")
    parser.add_argument("--self-test", action="store_true", help="corrupt a table and expect the check to fail")
    parser.add_argument("--verbose", action="store_true", help="print the reservation tables")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()

    schedules, failed = run_checks(arguments.verbose)
    if failed:
        print("schedule check failed")
        return 1
    text = package_text(schedules)
    if arguments.check:
        if not PACKAGE.exists() or PACKAGE.read_text() != text:
            print(f"{PACKAGE.name} differs from the generated tables")
            return 1
        return 0
    PACKAGE.write_text(text)
    print(f"wrote {PACKAGE.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
