import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
BENCHES = {"cs_tile": "four_state_tile_tb", "cloudbank_cs": "four_state_top_tb"}


def fail(level, message):
    print(f"FAIL four-state {level}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file that stands in for the design's file of the same name")
    parser.add_argument("--reset-ns", type=float, default=20.0)
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    started = time.time()

    # INPUTS
    if not os.path.isfile(options.design):
        fail("-", f"missing {options.design}")
    with open(options.design) as handle:
        design = json.load(handle)
    level = design["top"]
    if level not in BENCHES:
        fail(level, "no four-state bench for this level")
    replacements = {os.path.basename(path): path for path in options.replace}
    files = [replacements.pop(os.path.basename(path), path) for path in design["files"]]
    for path in replacements.values():
        print(f"{path} replaces no file of {level}")
    bench = os.path.join(HERE, BENCHES[level] + ".sv")
    sources = [os.path.join(HERE, "clock_gate_model.v"), os.path.join(HERE, "and_gate_model.v"), *options.model,
               bench, *files]
    for path in sources:
        if not os.path.isfile(path):
            fail(level, f"missing {path}")

    # COMPILE AND RUN
    os.makedirs(options.out, exist_ok=True)
    image = os.path.join(options.out, level + ".vvp")
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", BENCHES[level], *sources],
                                  capture_output=True, text=True)
    except FileNotFoundError:
        fail(level, "iverilog not found")
    with open(os.path.join(options.out, "iverilog.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail(level, f"iverilog failed, see {options.out}/iverilog.log")
    run = subprocess.run(["vvp", "-n", image, f"+reset_ns={options.reset_ns}", f"+check_cycles={options.cycles}"],
                         capture_output=True, text=True)
    with open(os.path.join(options.out, "simulation.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("cycle "):
            print(line)

    # RESULT
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", run.stdout, flags=re.M))
    checked = int(figures.get("checked_cycles", 0))
    known = checked - int(figures.get("unknown_cycles", checked))
    summary = (f"all {figures.get('control_outputs', '?')} control outputs known in {known} of {checked} cycles "
               f"after a {options.reset_ns:g} ns reset, data outputs unknown in "
               f"{figures.get('data_unknown_cycles', '?')} cycles, {time.time() - started:.0f} s")
    if run.returncode != 0 or "BENCH PASS" not in run.stdout:
        fail(level, summary)
    print(f"PASS four-state {level}: {summary}")


if __name__ == "__main__":
    main()
