#!/usr/bin/env python3
import argparse
import decimal
import hashlib
import re
import sys

LEVELS = {"tile": "cs_tile", "top": "cloudbank_cs"}
CORNERS = ["TT", "SS"]
WINDOWS = ["load", "idle"]
TILE_INSTANCES = [f"u_tile{index}" for index in range(8)]
SRAMS = {"fakeram_256x64": 8, "fakeram7_64x21": 4}
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"power_figures: FAIL {message}")
    sys.exit(1)


def md5(path):
    digest = hashlib.md5()
    try:
        with open(path, "rb") as database:
            for block in iter(lambda: database.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()[:12]


def read_lines(path):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# WORKLOAD LOG
def read_workload(path):
    patterns = {
        "test": r"test workload, seed (\d+), clk period (" + NUMBER + r") ns",
        "vectors": r"vectors: (\d+) events, (\d+) ghosts per tile",
        "events": r"workload: (\d+) events, (\d+) worst-case tiles at (\d+) iterations, scale (\w+), shift (\d+), "
                  r"gaps in bursts (\d+)",
        "spacing": r"workload: completed events (\d+) to (\d+) cycles apart",
    }
    found = {}
    figures = {}
    passed = False
    for line in read_lines(path):
        if line.startswith("FIGURE "):
            match = re.fullmatch(r"FIGURE (\S+) (" + NUMBER + ")", line)
            if not match:
                fail(f"{path}: cannot parse '{line}'")
            figures[match.group(1)] = float(match.group(2))
            continue
        if line == "BENCH PASS":
            passed = True
        if "BENCH FAIL" in line:
            fail(f"{path}: the workload run failed")
        for name, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[name] = match.groups()
    if not passed:
        fail(f"{path}: no BENCH PASS")
    missing = [name for name in patterns if name not in found]
    needed = ["latency_max_cycles", "event_interval_cycles", "events_dropped", "load_start_ns", "load_end_ns",
              "idle_start_ns", "idle_end_ns", "mean_tile_occupancy_cycles"]
    missing += [name for name in needed if name not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return found, figures


# TILE OCCUPANCY
# The timer does not annotate the tiles' pins at the top, so each tile's
# evt_idle is read from the load window's VCD, in the scope of the design.
def tile_busy(path):
    scope = []
    names = {}
    try:
        vcd = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with vcd:
        header = []
        for line in vcd:
            header.append(line)
            words = line.split()
            if words[:2] == ["$scope", "module"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and scope == ["cloudbank_cs_tb", "dut"]:
                match = re.fullmatch(r"evt_idle\[(\d)\]", "".join(words[4:-1]))
                if match:
                    names.setdefault(words[3], []).append(f"u_tile{match.group(1)}")
            if "$enddefinitions" in line:
                break
        match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", "".join(header))
        if not match or match.group(2) not in UNITS_NS:
            fail(f"{path}: no timescale")
        timescale = int(match.group(1)) * UNITS_NS[match.group(2)]
        instances = sorted(instance for group in names.values() for instance in group)
        if instances != TILE_INSTANCES:
            fail(f"{path}: evt_idle of {instances}, expected {TILE_INSTANCES}")

        value = {code: None for code in names}
        low_since = {}
        busy = {instance: {"events": 0, "low_ns": 0.0} for instance in TILE_INSTANCES}
        start = None
        time = None
        for line in vcd:
            if not line.strip():
                continue
            if line[0] == "#":
                time = int(line[1:]) * timescale
                if start is None:
                    start = time
                continue
            code = line[1:].strip()
            if line[0] not in "01xXzZ" or code not in names:
                continue
            level = line[0]
            if level == "0" and value[code] != "0":
                low_since[code] = time
                if value[code] is not None:
                    for instance in names[code]:
                        busy[instance]["events"] += 1
            elif level != "0" and value[code] == "0":
                for instance in names[code]:
                    busy[instance]["low_ns"] += time - low_since.pop(code)
            value[code] = level
    if start is None or time is None or time <= start:
        fail(f"{path}: no window")
    for code, since in low_since.items():
        for instance in names[code]:
            busy[instance]["low_ns"] += time - since
    return busy, time - start


# POWER REPORTS
def read_report(path):
    report = {"path": path, "figures": {}, "macros": {}, "totals": {}, "fails": [], "verdict": None, "status": None}
    for line in read_lines(path):
        if line.startswith("FIGURE "):
            match = re.fullmatch(r"FIGURE (\S+) (" + NUMBER + ")", line)
            if not match:
                fail(f"{path}: cannot parse '{line}'")
            report["figures"][match.group(1)] = float(match.group(2))
        elif line.startswith("MACRO "):
            match = re.fullmatch(r"MACRO (load|idle) (tile|top) (\S+) (\d+)" + (" (" + NUMBER + ")") * 4, line)
            if not match:
                fail(f"{path}: cannot parse '{line}'")
            values = [float(value) for value in match.groups()[4:]]
            report["macros"][(match.group(1), match.group(3))] = {
                "count": int(match.group(4)), "internal": values[0], "switching": values[1],
                "leakage": values[2], "total": values[3]}
        elif line.startswith("BREAKDOWN "):
            match = re.fullmatch(r"BREAKDOWN (load|idle) (tile|top) (\w+) (\d+)" + (" (" + NUMBER + ")") * 4, line)
            if not match:
                fail(f"{path}: cannot parse '{line}'")
            if match.group(3) == "total":
                report["totals"][match.group(1)] = [float(value) for value in match.groups()[4:]]
        elif line.startswith("power: "):
            match = re.fullmatch(r"power: (tile|top), database (\S+), parasitics (.*), clocks (.*)", line)
            if match:
                report["level"], report["database"], report["parasitics"], report["clocks"] = match.groups()
                continue
            match = re.fullmatch(r"power: corner (\w+), (\d+) standard-cell libraries", line)
            if match:
                report["corner"], report["libraries"] = match.group(1), int(match.group(2))
                continue
            match = re.fullmatch(r"power: (\d+) standard cells, (\d+) macros, (\d+) register outputs", line)
            if match:
                report["cells"], report["macro_count"], report["registers"] = (int(value) for value in match.groups())
                continue
            match = re.fullmatch(r"power: exit status (\d+)", line)
            if match:
                report["status"] = int(match.group(1))
                continue
            if line.startswith("power: FAIL "):
                report["fails"].append(line[len("power: FAIL "):])
            elif line.startswith("power: PASS") or line.startswith("power: figures at "):
                report["verdict"] = line
    for name in ["level", "corner", "cells", "status"]:
        if name not in report or report[name] is None:
            fail(f"{path}: no '{name}' line; the session did not finish")
    return report


def check_report(report, database, workload_figures):
    path = report["path"]
    level = report["level"]
    if report["database"] != database:
        fail(f"{path}: database {report['database']}, expected {database}")
    if not report["parasitics"].startswith("extracted"):
        fail(f"{path}: parasitics {report['parasitics']}, not extracted")

    # verdict
    if report["corner"] == "TT":
        limit_fails = [line for line in report["fails"] if line.startswith("idle power is ")]
        if len(limit_fails) != len(report["fails"]):
            fail(f"{path}: {'; '.join(report['fails'])}")
        expected_status = 1 if limit_fails else 0
        if not limit_fails and not (report["verdict"] or "").startswith("power: PASS"):
            fail(f"{path}: no verdict")
        report["limit"] = "not met" if limit_fails else "met"
    else:
        if report["fails"]:
            fail(f"{path}: {'; '.join(report['fails'])}")
        if not (report["verdict"] or "").startswith(f"power: figures at {report['corner']}"):
            fail(f"{path}: no closing line")
        expected_status = 0
        report["limit"] = "judged at TT"
    if report["status"] != expected_status:
        fail(f"{path}: exit status {report['status']}, expected {expected_status}")

    # figures
    needed = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns", "mean_tile_occupancy_cycles",
              f"idle_ratio_{level}"]
    for window in WINDOWS:
        needed += [f"{window}_power_{level}_mw", f"annotated_pct_{window}_{level}",
                   f"register_toggle_rate_{window}_{level}", f"register_clock_rate_{window}_{level}",
                   f"registers_clocked_{window}_{level}", f"registers_clocked_pct_{window}_{level}"]
    if level == "tile":
        needed += ["tile_events_load", "tile_occupancy_load_cycles"]
    missing = [name for name in needed if name not in report["figures"]]
    missing += [f"{window} breakdown total" for window in WINDOWS if window not in report["totals"]]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    for window in WINDOWS:
        if abs(report["totals"][window][3] - report["figures"][f"{window}_power_{level}_mw"]) > 0.001:
            fail(f"{path}: the {window} breakdown total differs from the {window} power")
    for name in ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns", "mean_tile_occupancy_cycles"]:
        if abs(report["figures"][name] - workload_figures[name]) > 1e-3:
            fail(f"{path}: {name} {report['figures'][name]} differs from the workload log's {workload_figures[name]}")

    # macros
    if level == "top":
        expected = dict(SRAMS, cs_tile=8)
        for window in WINDOWS:
            found = {master: row["count"] for (name, master), row in report["macros"].items() if name == window}
            if found != expected:
                fail(f"{path}: {window} macros {found}, expected {expected}")
            # the tile figure is added separately, so the tile view must carry none
            if report["macros"][(window, "cs_tile")]["total"] != 0.0:
                fail(f"{path}: the cs_tile view carries power")
    elif report["macros"]:
        fail(f"{path}: macros in the tile")


# TABLES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100.0 * value:.1f}%"


# ratios come to four places, rounded half up to agree with the verdict line
def ratio_percent(value):
    ratio = decimal.Decimal(f"{value:.4f}") * 100
    return f"{ratio.quantize(decimal.Decimal('0.1'), rounding=decimal.ROUND_HALF_UP)}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True)
    parser.add_argument("--load-vcd", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    bench, workload = read_workload(arguments.workload)
    runs = {"tile": arguments.tile_run, "top": arguments.top_run}
    databases = {"tile": arguments.tile_odb, "top": arguments.top_odb}

    reports = {}
    for path in arguments.reports:
        report = read_report(path)
        key = (report["level"], report["corner"])
        if key in reports:
            fail(f"{path}: a second report of {key[0]} at {key[1]}")
        check_report(report, databases[report["level"]], workload)
        reports[key] = report
    missing = [f"{level} at {corner}" for level in LEVELS for corner in CORNERS if (level, corner) not in reports]
    if missing:
        fail(f"no report of {', '.join(missing)}")

    # the activity comes from the same windows at both corners
    for level in LEVELS:
        for name, value in reports[(level, "TT")]["figures"].items():
            if "power" in name or "ratio" in name or "difference" in name:
                continue
            if reports[(level, "SS")]["figures"].get(name) != value:
                fail(f"{name} of {level} differs between TT and SS")

    def power(level, corner, window):
        return reports[(level, corner)]["figures"][f"{window}_power_{level}_mw"]

    def leakage(level, corner, window):
        return reports[(level, corner)]["totals"][window][2]

    def sram(corner, window, field="total"):
        return sum(row[field] for (name, master), row in reports[("top", corner)]["macros"].items()
                   if name == window and master in SRAMS)

    period = float(bench["test"][1])
    busy, window_ns = tile_busy(arguments.load_vcd)
    if abs(window_ns - (workload["load_end_ns"] - workload["load_start_ns"])) > period:
        fail(f"{arguments.load_vcd}: {window_ns:.3f} ns long, not the load window")
    occupancy = {instance: busy[instance]["low_ns"] / period / max(1, busy[instance]["events"])
                 for instance in TILE_INSTANCES}
    tile_figures = reports[("tile", "TT")]["figures"]
    if abs(busy["u_tile0"]["events"] - tile_figures["tile_events_load"]) > 1.0 \
            or abs(occupancy["u_tile0"] - tile_figures["tile_occupancy_load_cycles"]) > 1.0:
        fail(f"u_tile0 from the VCD, {busy['u_tile0']['events']} events of {occupancy['u_tile0']:.1f} cycles, "
             f"differs from the tile report")

    lines = ["Power figures", "=============", ""]
    lines.append(f"Generated by ``flow/checks/power/power_figures.py`` (``make power-figures``) from the reports of "
                 f"``flow/checks/power/power.tcl`` on {runs['tile']} (``cs_tile`` 6_final.odb and SPEF, MD5 of the "
                 f"database {md5(arguments.tile_odb)}) and {runs['top']} (``cloudbank_cs`` 6_final.odb and SPEF, "
                 f"MD5 {md5(arguments.top_odb)}), with the VCD windows of the top testbench's ``workload`` run. "
                 f"Power is in mW.")
    lines.append("")

    # WORKLOAD
    lines += ["Workload", "--------", ""]
    events, worst, iterations = bench["events"][:3]
    rows = [
        ["clock period", f"{period} ns"],
        ["seed", bench["test"][0]],
        ["ghosts per tile", bench["vectors"][1]],
        ["events", f"{events}, with {worst} worst-case tiles at {iterations} iterations"],
        ["event interval", f"{workload['event_interval_cycles']:.1f} cycles, mean at the outputs"],
        ["completed events apart", f"{bench['spacing'][0]} to {bench['spacing'][1]} cycles"],
        ["latency, most", f"{workload['latency_max_cycles']:.0f} cycles"],
        ["events dropped", f"{workload['events_dropped']:.0f}"],
        ["mean tile occupancy, planned", f"{workload['mean_tile_occupancy_cycles']:.1f} cycles (reference model)"],
    ]
    rows.append(["occupancy of u_tile0 (netlist)", f"{tile_figures['tile_occupancy_load_cycles']:.1f} cycles in "
                 f"{tile_figures['tile_events_load']:.0f} events of the load window"])
    values = list(occupancy.values())
    rows.append(["occupancy of the eight tiles", f"{min(values):.1f} to {max(values):.1f} cycles, "
                 f"mean {sum(values) / len(values):.1f}, from ``evt_idle`` at the top"])
    lines += table(["Item", "Value"], rows) + [""]

    rows = []
    for window in WINDOWS:
        start = workload[f"{window}_start_ns"]
        end = workload[f"{window}_end_ns"]
        rows.append([window, f"{start:.3f}", f"{end:.3f}", f"{end - start:.3f}", f"{(end - start) / period:.0f}"])
    lines += table(["Window", "Start, ns", "End, ns", "Length, ns", "Cycles"], rows) + [""]

    # ACTIVITY
    lines += ["Activity", "--------", "",
              "Registers clocked are those whose clock pin toggles at all in the window. Clocked per cycle is the "
              "mean share of the registers that get a clock edge in a core clock cycle, and toggles per cycle the "
              "mean transitions of a register output in a cycle. The activity is the same at both corners.", ""]
    rows = []
    for level, design in LEVELS.items():
        figures = reports[(level, "TT")]["figures"]
        for window in WINDOWS:
            rows.append([design, window, f"{figures[f'annotated_pct_{window}_{level}']:.1f}%",
                         f"{figures[f'registers_clocked_{window}_{level}']:.0f} "
                         f"({figures[f'registers_clocked_pct_{window}_{level}']:.1f}%)",
                         f"{figures[f'register_clock_rate_{window}_{level}']:.4f}",
                         f"{figures[f'register_toggle_rate_{window}_{level}']:.4f}"])
    lines += table(["Level", "Window", "Pins annotated", "Registers clocked", "Clocked per cycle", "Toggles per cycle"],
                   rows) + [""]

    # POWER
    lines += ["Power", "-----", "",
              "Standard cells exclude the macros, and idle leakage is part of the idle figure. The block is the top "
              "with eight tiles, each counted as u_tile0, the tile simulated from its netlist. The SRAMs have a "
              "typical view only, read at both corners, so every figure that includes them is an estimate. The "
              "idle limit of 15% is judged at TT only.", ""]
    rows = []
    block_run = f"{runs['top']} + 8 x {runs['tile']}"
    for corner in CORNERS:
        for level, design in LEVELS.items():
            load = power(level, corner, "load")
            idle = power(level, corner, "idle")
            ratio = reports[(level, corner)]["figures"][f"idle_ratio_{level}"]
            rows.append([f"{design} standard cells", corner, mw(load), mw(idle), ratio_percent(ratio),
                         mw(leakage(level, corner, "idle")), reports[(level, corner)]["limit"], runs[level]])
        load = power("top", corner, "load") + 8 * power("tile", corner, "load")
        idle = power("top", corner, "idle") + 8 * power("tile", corner, "idle")
        idle_leakage = leakage("top", corner, "idle") + 8 * leakage("tile", corner, "idle")
        rows.append(["block standard cells", corner, mw(load), mw(idle), percent(idle / load), mw(idle_leakage), "",
                     block_run])
        rows.append(["twelve SRAMs (estimate)", corner, mw(sram(corner, "load")), mw(sram(corner, "idle")),
                     percent(sram(corner, "idle") / sram(corner, "load")), mw(sram(corner, "idle", "leakage")), "",
                     runs["top"]])
        load += sram(corner, "load")
        idle += sram(corner, "idle")
        idle_leakage += sram(corner, "idle", "leakage")
        rows.append(["block with SRAMs (estimate)", corner, mw(load), mw(idle), percent(idle / load),
                     mw(idle_leakage), "", block_run])
    lines += table(["Figure", "Corner", "Load", "Idle", "Idle/load", "Idle leakage", "Limit", "Run"], rows) + [""]

    # MACROS
    rows = []
    for corner in CORNERS:
        block_load = power("top", corner, "load") + 8 * power("tile", corner, "load") + sram(corner, "load")
        block_idle = power("top", corner, "idle") + 8 * power("tile", corner, "idle") + sram(corner, "idle")
        for master, count in SRAMS.items():
            load = reports[("top", corner)]["macros"][("load", master)]
            idle = reports[("top", corner)]["macros"][("idle", master)]
            rows.append([master, corner, str(count), mw(load["total"]), mw(idle["total"]), mw(load["leakage"]), "",
                         ""])
        rows.append(["twelve SRAMs", corner, "12", mw(sram(corner, "load")), mw(sram(corner, "idle")),
                     mw(sram(corner, "load", "leakage")), percent(sram(corner, "load") / block_load),
                     percent(sram(corner, "idle") / block_idle)])
    lines += ["The SRAMs' share of the block (estimate, from %s):" % runs["top"], ""]
    lines += table(["Macro", "Corner", "Count", "Load", "Idle", "Leakage", "Share, load", "Share, idle"],
                   rows) + [""]

    # TILES BY OCCUPANCY
    # Each tile's power above idle, scaled by its busy time against that of u_tile0.
    rows = []
    for corner in CORNERS:
        load = power("tile", corner, "load")
        idle = power("tile", corner, "idle")
        scaled = sum(idle + (load - idle) * busy[instance]["low_ns"] / busy["u_tile0"]["low_ns"]
                     for instance in TILE_INSTANCES)
        rows.append([corner, mw(8 * load), mw(scaled), percent(scaled / (8 * load) - 1.0)])
    lines += ["The seven tiles simulated from RTL are counted as u_tile0. Scaling each tile's load power above "
              "idle by its busy time in the load window (``evt_idle`` low, from the VCD) gives a cross-check of "
              "that assumption:", ""]
    lines += table(["Corner", "8 x u_tile0, load", "Scaled by busy time", "Difference"], rows) + [""]

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"power_figures: wrote {arguments.output}")


if __name__ == "__main__":
    main()
