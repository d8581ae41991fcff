#!/usr/bin/env python3
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"vcd_windows: {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (\S+) (\S+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    log_path, vcd_path, load_path, idle_path = sys.argv[1:5]
    figures = read_figures(log_path)
    names = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"the workload log gives no {', '.join(missing)}")

    # WINDOWS IN NS
    windows = [
        {"name": "load", "path": load_path, "start": figures["load_start_ns"], "end": figures["load_end_ns"]},
        {"name": "idle", "path": idle_path, "start": figures["idle_start_ns"], "end": figures["idle_end_ns"]},
    ]
    for window in windows:
        if window["end"] <= window["start"]:
            fail(f"{window['name']} window {window['start']} to {window['end']} ns is empty")

    # HEADER
    header = []
    timescale_ns = None
    with open(vcd_path) as vcd:
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if not match:
            fail("no timescale in the VCD header")
        timescale_ns = int(match.group(1)) * UNITS[match.group(2)]
        variables = text.count("$var ")
        if variables == 0:
            fail("the VCD declares no signal")

        for window in windows:
            window["first"] = round(window["start"] / timescale_ns)
            window["last"] = round(window["end"] / timescale_ns)
            window["file"] = None
            window["changes"] = 0
            window["done"] = False

        # VALUE CHANGES
        # Each window starts with the values held at its start, so that its
        # first cycle counts transitions and not the power-up state.
        state = {}
        active = []
        for line in vcd:
            if line[0] == "#":
                time = int(line[1:])
                for window in windows:
                    if window["done"]:
                        continue
                    if window["file"] is None and time >= window["first"]:
                        window["file"] = open(window["path"], "w")
                        window["file"].writelines(header)
                        window["file"].write(f"#{window['first']}\n$dumpvars\n")
                        window["file"].writelines(state.values())
                        window["file"].write("$end\n")
                        active.append(window)
                    if window["file"] is not None and time >= window["last"]:
                        window["file"].write(f"#{window['last']}\n")
                        window["file"].close()
                        window["done"] = True
                        active.remove(window)
                if all(window["done"] for window in windows):
                    break
                for window in active:
                    window["file"].write(line)
                continue
            if not line.strip():
                continue
            if line[0] in "bBrR":
                key = line.split()[1]
            elif line[0] == "$":
                continue
            else:
                key = line[1:].strip()
            state[key] = line
            for window in active:
                window["file"].write(line)
                window["changes"] += 1

    for window in windows:
        if not window["done"]:
            fail(f"the VCD ends before the {window['name']} window does")
        print(f"vcd_windows: {window['name']} window {window['start']:.3f} to {window['end']:.3f} ns, "
              f"{variables} signals, {window['changes']} value changes")


if __name__ == "__main__":
    main()
