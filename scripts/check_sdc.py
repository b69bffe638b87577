import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

DESIGN = "dundalk_kpr"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
TOLERANCE_NS = 0.001
SESSION_TIMEOUT_S = 1800
SOURCE_COMMAND = re.compile(r"(^|[;\[{])\s*source\s")
FIGURE = r"(-?\d+\.\d+|inf)"
LINE_PATTERNS = {
    "begin": re.compile(r"^begin read_sdc$"),
    "end": re.compile(r"^end read_sdc$"),
    "setup": re.compile(rf"^setup {FIGURE}$"),
    "hold": re.compile(rf"^hold {FIGURE}$"),
    "port": re.compile(rf"^port (\S+) (input|output|bidirect) {FIGURE} {FIGURE}$"),
    "endpoints": re.compile(r"^endpoints (\d+)$"),
}


def written_path(directory, mode, corner):
    suffix = "" if corner == "slow" else f"_{corner}"
    return os.path.join(directory, f"{DESIGN}_{mode}{suffix}.sdc")


def value(text):
    return float("inf") if text == "inf" else float(text)


def run_session(job, args):
    mode, corner, kind, sdc = job
    environment = dict(os.environ, BUILD_DIR=args.build, CHECK_CORNER=corner, CHECK_SPEF=args.spef, CHECK_SDC=sdc)
    if args.kit_dir:
        environment["HANDOFF_KIT_DIR"] = args.kit_dir
    log = os.path.join(args.logs, f"check_{mode}_{corner}_{kind}.log")
    tool = "sta"
    if kind == "source":
        tool = "openroad"
        environment["CHECK_DATABASE"] = os.path.join(args.build, "final.odb")
    start = time.time()
    try:
        result = subprocess.run([tool, "-no_init", "-no_splash", "-exit", "scripts/check_sdc.tcl"],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=SESSION_TIMEOUT_S)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timeout:
        output, status = (timeout.stdout or b"").decode(errors="replace"), f"time-out after {SESSION_TIMEOUT_S} s"
    except OSError as error:
        output, status = "", f"cannot start {tool}: {error}"
    seconds = time.time() - start
    with open(log, "w") as stream:
        stream.write(output)
    return parse(job, output, status, seconds, log)


def parse(job, output, status, seconds, log):
    mode, corner, kind, _ = job
    name = f"{mode} {corner} {kind}"
    errors = []
    figures = {"ports": {}, "seconds": seconds}
    if status != 0:
        errors.append(f"{name}: the session ended with status {status} ({log})")
    inside = False
    for line in output.splitlines():
        if LINE_PATTERNS["begin"].match(line):
            inside = True
            continue
        if LINE_PATTERNS["end"].match(line):
            inside = False
            figures["read"] = True
            continue
        if inside:
            errors.append(f"{name}: reading the SDC printed: {line}")
            continue
        for key in ("setup", "hold", "endpoints"):
            match = LINE_PATTERNS[key].match(line)
            if match:
                if key in figures:
                    errors.append(f"{name}: {key} given twice")
                figures[key] = int(match.group(1)) if key == "endpoints" else value(match.group(1))
                break
        else:
            match = LINE_PATTERNS["port"].match(line)
            if match:
                port, direction, setup, hold = match.groups()
                figures["ports"][port] = (direction, value(setup), value(hold))
            else:
                errors.append(f"{name}: unparsed line: {line}")
    for key in ("read", "setup", "hold", "endpoints"):
        if key not in figures:
            errors.append(f"{name}: no {key} figure ({log})")
    if not figures["ports"]:
        errors.append(f"{name}: no port figures ({log})")
    return figures, errors


def differ(first, second):
    if first == float("inf") or second == float("inf"):
        return first != second
    return abs(first - second) > TOLERANCE_NS


def show(number):
    return "inf" if number == float("inf") else f"{number:+.4f}"


def compare(mode, corner, written, source):
    errors = []
    name = f"{mode} {corner}"
    for key in ("setup", "hold"):
        if key in written and key in source and differ(written[key], source[key]):
            errors.append(f"{name}: worst {key} slack {show(written[key])} ns written, {show(source[key])} ns source")
    if "endpoints" in written and "endpoints" in source and written["endpoints"] != source["endpoints"]:
        errors.append(f"{name}: {written['endpoints']} constrained endpoints written, {source['endpoints']} source")
    for port in sorted(set(written["ports"]) | set(source["ports"])):
        if port not in written["ports"] or port not in source["ports"]:
            errors.append(f"{name}: port {port} has figures in only one session")
            continue
        _, written_setup, written_hold = written["ports"][port]
        _, source_setup, source_hold = source["ports"][port]
        for check, first, second in (("setup", written_setup, source_setup), ("hold", written_hold, source_hold)):
            if differ(first, second):
                errors.append(f"{name}: port {port} {check} slack {show(first)} ns written, {show(second)} ns source")
    return errors


def port_difference(written, source):
    worst = 0.0
    for port, (_, written_setup, written_hold) in written["ports"].items():
        if port not in source["ports"]:
            continue
        _, source_setup, source_hold = source["ports"][port]
        for first, second in ((written_setup, source_setup), (written_hold, source_hold)):
            if first != float("inf") and second != float("inf"):
                worst = max(worst, abs(first - second))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder of final.v, final.odb and the SPEF")
    parser.add_argument("--spef", default="8_route", help="base name of the SPEF files")
    parser.add_argument("--written", required=True, help="folder of the written SDC files")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--kit-dir", help="updated kit whose cell libraries replace the platform's")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.logs, exist_ok=True)

    # written files
    errors = []
    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            path = written_path(args.written, mode, corner)
            if not os.path.isfile(path):
                errors.append(f"{mode} {corner}: {path} is missing")
                continue
            with open(path) as stream:
                for number, line in enumerate(stream, 1):
                    if SOURCE_COMMAND.search(line):
                        errors.append(f"{mode} {corner}: {path} line {number} sources a file: {line.strip()}")
            jobs.append((mode, corner, "written", path))
            jobs.append((mode, corner, "source", f"constraints/{mode}.sdc"))

    # sessions
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_session(job, args), jobs))
    figures = {}
    for job, (result, session_errors) in zip(jobs, results):
        figures[job[:3]] = result
        errors.extend(session_errors)

    # comparison
    lines = [f"{'mode':6} {'corner':6} {'setup written':>14} {'setup source':>13} {'hold written':>13} "
             f"{'hold source':>12} {'endpoints':>10} {'ports':>6} {'port diff ps':>13} {'seconds':>8}"]
    for mode in args.modes:
        for corner in args.corners:
            written = figures.get((mode, corner, "written"))
            source = figures.get((mode, corner, "source"))
            if written is None or source is None:
                continue
            errors.extend(compare(mode, corner, written, source))
            if not {"setup", "hold", "endpoints"} <= written.keys() & source.keys():
                continue
            endpoints = f"{written['endpoints']}/{source['endpoints']}"
            seconds = f"{written['seconds']:.0f}/{source['seconds']:.0f}"
            lines.append(f"{mode:6} {corner:6} {show(written['setup']):>14} {show(source['setup']):>13} "
                         f"{show(written['hold']):>13} {show(source['hold']):>12} {endpoints:>10} "
                         f"{len(written['ports']):>6} {port_difference(written, source) * 1000:>13.3f} {seconds:>8}")
    lines.append("")
    lines.append(f"slack in ns, worst of all paths; endpoints and seconds as written/source; port diff is the largest "
                 f"difference of any port's setup or hold slack; tolerance {TOLERANCE_NS * 1000:.0f} ps")
    lines.extend(f"error: {error}" for error in errors)
    lines.append("FAIL" if errors else "PASS")
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as stream:
        stream.write(report)
    sys.stdout.write(report)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
