import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
FLOP_DELAY = "0.05"


# kit cell and memory models for a gate-level run
def kit_models(work):
    cells = f"{KIT}/sg13g2_stdcell/verilog"
    memories = f"{KIT}/sg13g2_sram/verilog"
    with open(f"{cells}/sg13g2_stdcell.v") as source:
        text = source.read()

    # zero-delay flops behind clock buffers or clock gates capture the value their launching flop has just taken,
    # so a copy of the models gives every flop primitive a small delay on Q
    text, count = re.subn(r"^(\s*ihp_dff\w*) \(", rf"\1 #({FLOP_DELAY}) (", text, flags=re.M)
    if count == 0:
        sys.exit("error: no flop primitive found in the kit cell models")
    patched = f"{work}/sg13g2_stdcell_delayed.v"
    with open(patched, "w") as target:
        target.write(text)

    return [
        patched,
        f"{cells}/sg13g2_udp.v",
        f"{memories}/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{memories}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/dundalk_kpr/synth.v"
    if not os.path.isfile(netlist):
        sys.exit(f"error: netlist {netlist} not found")
    work = os.path.join(os.path.dirname(netlist), "xcheck")
    os.makedirs(work, exist_ok=True)

    # compile and run
    image = f"{work}/xcheck.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", image,
                       "tests/xcheck_tb.sv", netlist] + kit_models(work)
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    if compiled.returncode != 0:
        sys.exit(f"error: compilation failed\n{compiled.stderr}")
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=1800)
    with open(f"{work}/xcheck.log", "w") as log:
        log.write(run.stdout + run.stderr)

    # unknown outputs by name
    unknown = {}
    for line in run.stdout.splitlines():
        match = re.match(r"XCHECK unknown (\S+)=(\S+) at (\S+ ns), clk cycle (\d+)", line)
        if match:
            name, value, time, cycle = match.groups()
            unknown.setdefault(name, []).append((time, cycle, value))
        elif line.startswith("XCHECK"):
            print(line)

    errors = []
    for name, samples in unknown.items():
        time, cycle, value = samples[0]
        errors.append(f"{name} is {value} at {time} (clk cycle {cycle} after rst_n release), "
                      f"unknown in {len(samples)} samples up to clk cycle {samples[-1][1]}")
    if run.returncode != 0 or "XCHECK DONE" not in run.stdout:
        errors.append(f"simulation did not finish, see {work}/xcheck.log")

    for error in errors:
        print(f"error: {error}")
    print("xcheck FAIL" if errors else "xcheck pass")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
