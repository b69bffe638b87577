import argparse
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netsim import (MASK, WIDTH, CheckError, Library, Simulation, expression_tokens, macro_directions,  # noqa: E402
                    read_verilog)

KIT_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib",
                           "sg13g2_stdcell_slow_1p08V_125C.lib")
KIT_MACRO_LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                             "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
RESET_PORTS = ("rst_n", "hresetn")
ERRORS_SHOWN = 20
SOURCES_SHOWN = 3


def pin_names(cell, function):
    names = [token for token in expression_tokens(function) if token in cell.inputs]
    return "/".join(dict.fromkeys(names)) or function


# fan-in of a net through combinational cells, down to ports, state outputs and undriven nets
def cone_sources(simulation, net, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = simulation.driver.get(current)
        if driver is None:
            if current in simulation.netlist.inputs:
                memo[current] = frozenset([("port", current)])
            elif current in ("1'b0", "1'b1"):
                memo[current] = frozenset()
            else:
                memo[current] = frozenset([("undriven", current)])
            stack.pop()
            continue
        instance = driver[0]
        if simulation.kind(instance) not in ("logic", "tie"):
            memo[current] = frozenset([("state", simulation.key(instance))])
            stack.pop()
            continue
        master, pins = simulation.netlist.cells[instance]
        cell = simulation.library.cells[master]
        open_pins = frozenset(("undriven", "%s/%s" % (instance, pin)) for pin in cell.inputs if pin not in pins)
        inputs = [simulation.netlist.net(pins[pin]) for pin in cell.inputs if pin in pins]
        pending = [item for item in inputs if item not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[current] = open_pins.union(*(memo[item] for item in inputs))
        stack.pop()
    return memo[net]


# value of every clear and preset function, 1 where asserted
def settle(simulation, ports):
    for port, value in ports.items():
        simulation.values[port] = value
    for instance in simulation.order:
        simulation.evaluate(instance)
    words = {}
    for instance, master in simulation.registers.items():
        cell = simulation.library.cells[master]
        inputs = [simulation.pin_value(instance, pin) for pin in cell.inputs]
        for kind in ("clear", "preset"):
            if getattr(cell, kind):
                words[(instance, kind)] = getattr(cell, kind + "_code")(inputs)
    return words


def check(args):
    errors = []
    try:
        netlist = read_verilog(args.netlist, args.top)
    except (OSError, UnicodeDecodeError, IndexError, KeyError, ValueError) as error:
        raise CheckError("netlist %s cannot be read (%s: %s)" % (args.netlist, type(error).__name__, error))
    for path in args.liberty + args.lef:
        if not os.path.isfile(path):
            raise CheckError("%s not found" % path)
    library = Library(args.liberty)
    directions = macro_directions(args.lef)

    # every output must have a function, or else come from a LEF macro
    for instance, (master, _) in netlist.cells.items():
        cell = library.cells.get(master)
        if cell is not None and cell.kind == "macro" and master not in directions:
            raise CheckError("cell %s (%s) has an output without a function and no LEF macro" % (master, instance))
    missing = [port for port in ("test_mode", "scan_en") + RESET_PORTS if port not in netlist.inputs]
    if missing:
        raise CheckError("netlist %s has no input port %s" % (args.netlist, ", ".join(missing)))

    simulation = Simulation(netlist, library, directions, args.seed)
    if not simulation.registers:
        raise CheckError("no flop or latch found in %s" % args.netlist)

    # test mode with both resets released, in capture and in shift
    # flops, latches, clock gates and macros drive netsim's random words, so a pin that depends on one of them is
    # asserted in some of the patterns
    released = {port: MASK for port in RESET_PORTS}
    capture = settle(simulation, dict(released, test_mode=MASK, scan_en=0))
    shift = settle(simulation, dict(released, test_mode=MASK, scan_en=MASK))
    asserted_ports = {port: settle(simulation, dict(released, test_mode=MASK, scan_en=0, **{port: 0}))
                      for port in RESET_PORTS}

    memo = {}
    followers = {port: 0 for port in RESET_PORTS}
    for (instance, kind), word in sorted(capture.items()):
        master, pins = netlist.cells[instance]
        cell = library.cells[master]
        name = "%s/%s" % (instance, pin_names(cell, getattr(cell, kind)))
        function_pins = [pin for pin in cell.inputs if pin in expression_tokens(getattr(cell, kind))]
        if any(pin not in pins for pin in function_pins):
            errors.append("error: %s is not connected" % name)
            continue
        sources = set()
        for pin in function_pins:
            sources |= cone_sources(simulation, netlist.net(pins[pin]), memo)
        undriven = sorted(net for role, net in sources if role == "undriven")
        if undriven:
            errors.append("error: %s has the undriven net or pin %s in its fan-in" % (name, undriven[0]))
        shifted = shift[(instance, kind)]
        if word or shifted:
            states = sorted(source for role, source in sources if role == "state")
            shown = ", ".join(states[:SOURCES_SHOWN]) + (", ..." if len(states) > SOURCES_SHOWN else "")
            errors.append("error: %s is asserted with rst_n and hresetn at 1 in %d of %d capture and %d of %d shift "
                          "patterns (state in its fan-in: %s)"
                          % (name, word.bit_count(), WIDTH, shifted.bit_count(), WIDTH, shown or "none"))
            continue
        for port in RESET_PORTS:
            held = asserted_ports[port][(instance, kind)]
            if held == word:
                continue
            followers[port] += 1
            if held != MASK:
                errors.append("error: %s follows %s but stays released in %d of %d patterns with %s at 0"
                              % (name, port, (MASK & ~held).bit_count(), WIDTH, port))
    for port, number in followers.items():
        if number == 0:
            errors.append("error: %s asserts no reset pin in test mode" % port)

    sequential = len(simulation.registers)
    summary = ("%d flops and latches, %d asynchronous reset and set pins, %d patterns in each of %d settings, "
               "pins that follow %s" % (sequential, len(capture), WIDTH, 2 + len(RESET_PORTS),
                                        ", ".join("%s: %d" % (port, followers[port]) for port in RESET_PORTS)))
    return errors, summary


def main():
    parser = argparse.ArgumentParser(description="asynchronous resets in test mode must come from ports alone")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--top")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()
    args.liberty = args.liberty or [KIT_LIBERTY]
    args.lef = args.lef or [KIT_MACRO_LEF]

    start = time.time()
    try:
        errors, summary = check(args)
    except CheckError as error:
        print("error: %s" % error)
        print("test resets FAIL")
        return 1
    for line in errors[:ERRORS_SHOWN]:
        print(line)
    if len(errors) > ERRORS_SHOWN:
        print("error: %d more not shown" % (len(errors) - ERRORS_SHOWN))
    print("%s, errors: %d, %.0f s" % (summary, len(errors), time.time() - start))
    print("test resets FAIL" if errors else "test resets pass")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
