import collections
import os
import random
import subprocess
import sys

from xcheck import kit_models

CHAINS = 8
MARGIN = 128


def read_chains(chains_file):
    lengths = collections.Counter()
    with open(chains_file) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            index, order, _ = line.split()
            if int(order) != lengths[int(index)]:
                sys.exit(f"error: chain {index} lists position {order} out of order")
            lengths[int(index)] += 1
    return lengths


# walking one, walking zero, then pseudo-random bits, a different stream for each chain
def shift_streams(cycles):
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(chain)
        head = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8
        streams.append(head + [generator.randint(0, 1) for _ in range(cycles - len(head))])
    return streams


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/dundalk_kpr/final.v"
    chains_file = sys.argv[2] if len(sys.argv) > 2 else "build/dundalk_kpr/chains.txt"
    for path in (netlist, chains_file):
        if not os.path.isfile(path):
            sys.exit(f"error: {path} not found")
    work = os.path.join(os.path.dirname(netlist), "scan_sim")
    os.makedirs(work, exist_ok=True)

    lengths = read_chains(chains_file)
    cycles = max(lengths.values(), default=0) + MARGIN
    streams = shift_streams(cycles)
    with open(f"{work}/stimulus.hex", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write(f"{sum(streams[chain][cycle] << chain for chain in range(CHAINS)):02x}\n")

    # compile and shift
    image = f"{work}/scan_sim.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_sim_tb", "-o", image,
                       "tests/scan_sim_tb.sv", netlist] + kit_models(work)
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    if compiled.returncode != 0:
        sys.exit(f"error: compilation failed\n{compiled.stderr}")
    run = subprocess.run(["vvp", "-n", image, f"+stimulus={work}/stimulus.hex", f"+observed={work}/observed.txt",
                          f"+cycles={cycles}"], capture_output=True, text=True, timeout=1800)
    with open(f"{work}/scan_sim.log", "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or "SCAN DONE" not in run.stdout:
        sys.exit(f"error: simulation did not finish, see {work}/scan_sim.log")
    with open(f"{work}/observed.txt") as observed_file:
        observed = [line.strip()[::-1] for line in observed_file]

    # observed length is the one delay at which scan_out repeats scan_in over at least the margin
    errors = [f"chain {chain} in {chains_file} has no scan port" for chain in lengths if chain not in range(CHAINS)]
    for chain in range(CHAINS):
        listed = lengths.get(chain)
        if listed is None:
            errors.append(f"chain {chain} is missing from {chains_file}")
            continue
        sent = "".join(str(bit) for bit in streams[chain])
        seen = "".join(word[chain] for word in observed)
        delays = [delay for delay in range(1, cycles - MARGIN + 1) if seen[delay:] == sent[:cycles - delay]]
        if not delays:
            differences = [cycle for cycle in range(listed, cycles) if seen[cycle] != sent[cycle - listed]]
            errors.append(f"chain {chain}: scan_out[{chain}] never repeats scan_in[{chain}], "
                          f"{len(differences)} bits differ at {listed} flops, the first in cycle {differences[0]}")
        elif delays[0] != listed:
            errors.append(f"chain {chain}: {delays[0]} flops observed, {listed} listed")
        else:
            print(f"chain {chain}: {listed} flops, {cycles - listed} bits returned intact")

    for error in errors:
        print(f"error: {error}")
    print("scan shift FAIL" if errors else "scan shift pass")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
