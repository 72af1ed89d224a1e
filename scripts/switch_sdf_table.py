#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf_dir", help="folder of the runs, one run_CORNER_SEED each")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--seeds", nargs="+", required=True)
parser.add_argument("--netlist", default="")
parser.add_argument("--out", required=True)
parser.add_argument("--half-period-ps", default="500", help="the shorter half period of the two sources")
parser.add_argument("--floor-ps", default="", help="the least steady phase allowed at any pin, if any")
args = parser.parse_args()

POINTS = ["mux", "xw", "xe", "yw", "ye"]
WINDOWS = ["steady_a", "a_to_b", "b_to_a"]
DIRECTIONS = {"a_to_b": "clk_a to clk_b", "b_to_a": "clk_b to clk_a"}
PULSE = re.compile(r"^FIGURE (pulse|handover) (\w+) (\w+) (\w+) high ([\d.e+]+) low ([\d.e+]+) phases (\d+)$")

# RUNS
runs = {}
failures = []
for corner in args.corners:
    for seed in args.seeds:
        name = f"{corner} seed {seed}"
        folder = os.path.join(args.sdf_dir, f"run_{corner}_{seed}")
        log_file = os.path.join(folder, "sim.log")
        if not os.path.isfile(log_file):
            failures.append(f"{name}: no log")
            continue
        run = {"pulse": {}, "handover": {}, "insertion": {}, "limit": {}, "still": {},
               "phase": None, "verdict": None, "checks": None}
        for line in open(log_file, errors="replace"):
            line = line.rstrip("\n")
            match = PULSE.match(line)
            if match:
                kind, _, point, window, high, low, count = match.groups()
                run[kind][(point, window)] = (float(high), float(low), int(count))
                continue
            fields = line.split()
            if line.startswith("FIGURE insertion ") and len(fields) == 5:
                run["insertion"][fields[3]] = float(fields[4])
            elif line.startswith("FIGURE limit ") and len(fields) == 5:
                run["limit"][fields[3]] = float(fields[4])
            elif line.startswith("FIGURE still ") and len(fields) == 5:
                run["still"][fields[3]] = float(fields[4])
            elif line.startswith("FIGURE clk_b_phase_ns ") and len(fields) == 3:
                run["phase"] = float(fields[2])
            elif line.startswith("SWITCH SDF "):
                run["verdict"] = line
        status_file = os.path.join(folder, "status.txt")
        status = open(status_file).read().strip() if os.path.isfile(status_file) else "no status"
        checks_file = os.path.join(folder, "checks.txt")
        if os.path.isfile(checks_file):
            rows = [line for line in open(checks_file, errors="replace") if line.strip()]
            run["checks"] = len(rows[1:])
        missing = [f"{kind} {point} {window}" for point in POINTS for kind, windows in
                   (("pulse", WINDOWS), ("handover", DIRECTIONS)) for window in windows if (point, window) not in run[kind]]
        if run["verdict"] is None:
            failures.append(f"{name}: no verdict ({status})")
        elif run["verdict"] != "SWITCH SDF PASS":
            failures.append(f"{name}: {run['verdict']}")
        elif status != "exit 0":
            failures.append(f"{name}: the simulator ended with {status}")
        elif missing or run["phase"] is None or len(run["limit"]) != len(POINTS):
            failures.append(f"{name}: figures missing ({', '.join(missing[:3]) or 'phase or limits'})")
        runs[(corner, seed)] = run


def cell(run, kind, point, window):
    value = run[kind].get((point, window)) if run else None
    if value is None or value[2] == 0:
        return "--"
    return f"{value[0]:.1f} / {value[1]:.1f}"


def table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines


# REPORT
out = [f"Mode switch with delays: {args.netlist or 'netlist'}", ""]
out.append("Shortest clk_core high / low phase in ps at the mux output and at one register of each quadrant.")
out.append(f"A pin is held to the shorter of {args.half_period_ps} ps and its shortest phase from steady clk_a (the limit row).")
if args.floor_ps:
    out.append(f"Each pin's steady phases must be {args.floor_ps} ps or more.")
for corner in args.corners:
    first = next((runs.get((corner, seed)) for seed in args.seeds if runs.get((corner, seed))), None)
    out += ["", f"{corner.upper()}", ""]
    if first:
        out += table(["", *POINTS], [["insertion from clk_a", *[f"{first['insertion'].get(p, 0):.1f}" for p in POINTS]],
                                     ["steady clk_a", *[cell(first, "pulse", p, "steady_a") for p in POINTS]],
                                     ["limit", *[f"{first['limit'].get(p, 0):.1f}" for p in POINTS]]])
    for window, direction in DIRECTIONS.items():
        for kind, title in (("pulse", "whole run"), ("handover", "handover")):
            rows = []
            for seed in args.seeds:
                run = runs.get((corner, seed))
                phase = f"{run['phase']:.3f}" if run and run["phase"] is not None else "--"
                still = f"{run['still'].get(window, 0):.1f}" if run else "--"
                rows.append([seed, phase, *[cell(run, kind, p, window) for p in POINTS],
                             still if kind == "handover" else ""])
            shortest = []
            for p in POINTS:
                values = [runs[(corner, s)][kind].get((p, window)) for s in args.seeds if (corner, s) in runs]
                values = [v for v in values if v and v[2] > 0]
                shortest.append(f"{min(v[0] for v in values):.1f} / {min(v[1] for v in values):.1f}" if values else "--")
            rows.append(["all", "", *shortest, ""])
            out += ["", f"{corner.upper()}, {direction}, {title}", ""]
            out += table(["seed", "clk_b phase ns", *POINTS, "still ns" if kind == "handover" else ""], rows)

checks = [f"{c} {s}: {runs[(c, s)]['checks']}" for c in args.corners for s in args.seeds
          if (c, s) in runs and runs[(c, s)]["checks"]]
out += ["", "Timing check reports (not judged): " + (", ".join(checks) if checks else "none")]
passed = len(args.corners) * len(args.seeds) - len(failures)
out += ["", *failures]
verdict = f"switch_sdf: {passed} passed, {len(failures)} failed"
out.append(verdict)
with open(args.out, "w") as handle:
    handle.write("\n".join(out) + "\n")
print("\n".join(out))
sys.exit(1 if failures else 0)
