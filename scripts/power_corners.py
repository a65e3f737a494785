import argparse
import json
import os
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

GROUPS = {
    "Macro": "memories",
    "Clock": "clock network",
    "Sequential": "registers",
    "Combinational": "other logic",
    "Pad": "pads",
    "Total": "total",
}
KINDS = ("internal", "switching", "leakage", "total")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def run_corner(args, database, corner, libs):
    name, design, rc, rcx, activity, _ = database
    out = os.path.join(args.out, name, f"{corner}.txt")
    log = os.path.join(args.out, name, f"{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, POWER_LIBS=libs, POWER_DESIGN=design, POWER_RC=rc, POWER_RCX=rcx, POWER_SDC=args.sdc,
               POWER_ACTIVITY=activity, POWER_OUT=out)
    try:
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(args.pnr) + [args.tcl], env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {args.timeout} s, log {log}", None
    lines = open(out).read().splitlines() if os.path.exists(out) else []
    if status != 0 or not lines or lines[-1] != "end":
        tail = open(log).read().strip().splitlines()[-2:]
        return f"stopped (exit {status}), log {log}: {' | '.join(tail)}", None
    found = {"groups": {}, "memories": {}, "annotated": None}
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "group" and len(fields) == 6:
            found["groups"][fields[1]] = dict(zip(KINDS, map(float, fields[2:])))
        elif fields[0] == "memory" and len(fields) == 3:
            found["memories"][fields[1]] = int(fields[2])
        elif fields[0] == "annotated" and len(fields) == 3:
            found["annotated"] = (int(fields[1]), int(fields[2]))
        else:
            return f"gave a line that was not understood: {line}", None
    return None, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True)
    parser.add_argument("--database", nargs=6, action="append", required=True,
                        metavar=("NAME", "ODB", "RC", "RCX", "ACTIVITY", "REPORT"))
    parser.add_argument("--typical", default="TT")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()

    stated = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    if not stated:
        fail(f"{args.limits} states no memory power")
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for database in args.database:
            missing = [path for path in database[1:] if not os.path.isfile(path)]
            if missing:
                fail(f"{database[0]}: {', '.join(missing)} missing")
                continue
            os.makedirs(os.path.join(args.out, database[0]), exist_ok=True)
            for corner, libs in args.corner:
                jobs[(database[0], corner)] = pool.submit(run_corner, args, database, corner, libs)
        results = {key: job.result() for key, job in jobs.items()}

    rows = []
    for database in args.database:
        name, report = database[0], database[5]
        for corner, _ in args.corner:
            if (name, corner) not in results:
                continue
            problem, found = results[(name, corner)]
            if problem:
                fail(f"{name} at {corner}: the power session {problem}")
                continue
            lacking = [group for group in GROUPS if group not in found["groups"]]
            if lacking:
                fail(f"{name} at {corner}: the power report lacks {', '.join(lacking)}")
                continue
            annotated, pins = found["annotated"] or (0, 0)
            share = 100.0 * annotated / pins if pins else 0.0
            print(f"{name} {corner}: activity annotates {annotated} of {pins} pins ({share:.2f}%)")
            if share < args.min_annotated:
                fail(f"{name} at {corner}: the activity annotates {share:.2f}% of the pins, under {args.min_annotated}%")
            unstated = [master for master in found["memories"] if master not in stated]
            if unstated:
                fail(f"{name}: no stated power for {', '.join(unstated)}")
            memory_stated = sum(stated.get(master, 0.0) * count for master, count in found["memories"].items())
            groups = found["groups"]
            cells_leakage = sum(groups[group]["leakage"] for group in ("Sequential", "Combinational", "Clock", "Pad"))
            total = groups["Total"]["total"] + memory_stated
            for group, label in GROUPS.items():
                rows.append([name, corner, label] + [f"{groups[group][kind]:.3f}" for kind in KINDS])
            rows.append([name, corner, "memories, stated", "", "", "", f"{memory_stated:.3f}"])
            rows.append([name, corner, "standard cells, leakage", "", "", f"{cells_leakage:.4f}", ""])
            rows.append([name, corner, "total with stated memories", "", "", "", f"{total:.3f}"])
            if corner == args.typical:
                try:
                    figure = json.load(open(report))["figures"]["power_mw"]
                except (OSError, ValueError, KeyError) as error:
                    fail(f"{name}: sign-off's power figure is not readable in {report}: {error}")
                    continue
                apart = 100.0 * (total - figure) / figure
                line = f"{name} {corner}: total {total:.2f} mW against sign-off's {figure:.2f} mW ({apart:+.2f}%)"
                if abs(apart) > args.tolerance:
                    fail(f"{line}, more than {args.tolerance}% apart")
                else:
                    print(line)

    header = ["database", "corner", "group", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    with open(os.path.join(args.out, "power.tsv"), "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) if index < 3 else str(value).rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))
    print("Memories have a typical view only: their figures at every corner come from it and are estimates.")
    if failures:
        print(f"power-corners: {len(failures)} failures")
        return 1
    print("power-corners: all pass")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL power-corners stopped: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
