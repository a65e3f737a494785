import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
RUN_TIMEOUT = 600

COUNTERS_FILES = ["icg_cell.sv", "counters_checks.sv", "counters_env.sv", "counters.sby"]
REGFILE_FILES = ["regfile_checks.sv", "regfile.sby"]
RTL_FILES = ["perf_counters.sv", "clock_gate.sv", "axil_regfile.sv", "cdef_pkg.sv"]
TOOLS = ["sby", "yosys", "yosys-abc", "yosys-smtbmc", "z3"]

PROOFS = [
    ("counters", "prove", "smtbmc z3, k-induction"),
    ("counters", "cover", "smtbmc z3, cover"),
    ("regfile", "prove", "abc pdr, z3 traces"),
    ("regfile", "cover", "smtbmc z3, cover"),
]

# each fault is (name, file, original text, replacement)
FAULTS = [
    ("stall_count_wraps", "perf_counters.sv",
     "if (stall_event && stall_count != ALL_ONES) begin",
     "if (stall_event) begin"),
    ("since_last_wraps", "perf_counters.sv",
     "end else if (since_last != ALL_ONES) begin",
     "end else begin"),
    ("interval_off_by_one", "perf_counters.sv",
     "      interval <= since_last;",
     "      interval <= since_last + 32'd1;"),
    ("maximum_on_wrong_condition", "perf_counters.sv",
     "if (since_last == interval_max) begin",
     "if (since_last == interval) begin"),
    ("clear_on_both_edges", "perf_counters.sv",
     "assign clear = perf_clear & ~clear_seen;",
     "assign clear = perf_clear;"),
    ("clear_seen_reset_by_core", "perf_counters.sv",
     "    clear_seen <= perf_clear;\n",
     "    clear_seen <= rst_n_q & perf_clear;\n"),
    ("gate_misses_clear", "perf_counters.sv",
     "assign gate_interval = ~rst_n_q | clear | res_end;",
     "assign gate_interval = ~rst_n_q | res_end;"),
    ("register_reset_clears_counts", "perf_counters.sv",
     "if (!rst_n_q || clear) begin\n      stall_count <= '0;",
     "if (!rst_n_q || !reg_rst_n_q || clear) begin\n      stall_count <= '0;"),
    ("wait_without_enable", "perf_counters.sv",
     "assign dbk_wait_event = dbk_ready & ~dbk_valid & cfg_enable;",
     "assign dbk_wait_event = dbk_ready & ~dbk_valid;"),
    ("transfer_at_clear_arms", "perf_counters.sv",
     "since_last <= '0;\n      interval_armed <= 1'b0;",
     "since_last <= '0;\n      interval_armed <= res_end;"),
    ("read_address_swapped", "perf_counters.sv",
     "10'h013: read_data <= stall_count;",
     "10'h013: read_data <= dbk_wait;"),
    ("clear_pulse_held", "axil_regfile.sv",
     "    end else begin\n      err_clear <= '0;\n      perf_clear <= 1'b0;\n",
     "    end else begin\n      err_clear <= '0;\n"),
    ("register_file_answers_counters", "axil_regfile.sv",
     "end else if (addr[11:6] == 6'd0) begin",
     "end else if (addr[11:7] == 5'd0) begin"),
]


def fail(message):
    sys.stdout.flush()
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def check_inputs(rtl):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        fail(f"not on PATH: {' '.join(missing)}")
    for name in COUNTERS_FILES + REGFILE_FILES:
        if not (HERE / name).is_file():
            fail(f"missing {HERE / name}")
    for name in RTL_FILES:
        if not (rtl / name).is_file():
            fail(f"missing {rtl / name}")


def stage(rtl, folder, changed=None):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in COUNTERS_FILES + REGFILE_FILES:
        shutil.copy(HERE / name, folder / name)
    for name in RTL_FILES:
        shutil.copy(rtl / name, folder / name)
    if changed:
        name, text = changed
        (folder / name).write_text(text)


def run(folder, job, task):
    workdir = folder / f"{job}_{task}"
    command = ["sby", "-f", "-d", str(workdir), str(folder / f"{job}.sby"), task]
    # yosys-abc can hang on a long TMPDIR when there is no terminal, so the tools take the system default
    environment = {name: value for name, value in os.environ.items() if name != "TMPDIR"}
    start = time.monotonic()
    try:
        process = subprocess.run(command, cwd=folder, env=environment, capture_output=True, text=True,
                                 timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.monotonic() - start, []
    seconds = time.monotonic() - start
    (folder / f"{job}_{task}.log").write_text(process.stdout + process.stderr)

    # the status file starts with the verdict, and a verdict must agree with the return code
    status_file = workdir / "status"
    words = status_file.read_text().split() if status_file.is_file() else []
    status = words[0] if words else "NO_STATUS"
    if status in ("PASS", "FAIL") and process.returncode != {"PASS": 0, "FAIL": 2}[status]:
        status = f"{status}(rc {process.returncode})"
    failed = re.findall(r"failed assertion \S+ at (\S+?):(\d+)\.", process.stdout)
    return status, seconds, failed


def property_text(folder, failed):
    lines = []
    for name, number in dict.fromkeys(failed):
        path = folder / name
        text = path.read_text().splitlines()[int(number) - 1].strip() if path.is_file() else ""
        lines.append(f"{name}:{number} {text}")
    return lines


def prove(rtl, out):
    folder = out / "proof"
    stage(rtl, folder)
    results = []
    print(f"{'job':10s} {'task':6s} {'engine':24s} {'result':10s} {'seconds':>7s}")
    for job, task, engine in PROOFS:
        status, seconds, failed = run(folder, job, task)
        print(f"{job:10s} {task:6s} {engine:24s} {status:10s} {seconds:7.1f}")
        for line in property_text(folder, failed):
            print(f"    {line}")
        results.append(status == "PASS")
    print(f"proofs: {results.count(True)} passed, {results.count(False)} failed")
    if not all(results):
        fail(f"a proof did not pass, logs in {folder}")


def faults(rtl, out):
    folder = out / "faults"
    reference = folder / "reference"
    stage(rtl, reference)
    caught = 0
    missed = []

    print(f"{'copy':30s} {'job':9s} {'result':10s} {'seconds':>7s}")
    for job in ("counters", "regfile"):
        status, seconds, _ = run(reference, job, "prove")
        print(f"{'reference':30s} {job:9s} {status:10s} {seconds:7.1f}")
        if status != "PASS":
            missed.append(f"reference {job}")

    for name, file_name, original, replacement in FAULTS:
        text = (rtl / file_name).read_text()
        if text.count(original) != 1:
            print(f"{name:30s} {'':9s} {'NOT_MADE':10s}")
            missed.append(name)
            continue
        copy = folder / name
        stage(rtl, copy, (file_name, text.replace(original, replacement)))
        job = "regfile" if file_name == "axil_regfile.sv" else "counters"
        status, seconds, failed = run(copy, job, "prove")
        print(f"{name:30s} {job:9s} {status:10s} {seconds:7.1f}")
        for line in property_text(copy, failed)[:3]:
            print(f"    {line}")
        if status == "FAIL" and failed:
            caught += 1
        else:
            missed.append(name)

    print(f"faults: {caught} passed, {len(missed)} failed")
    if missed:
        fail(f"not as expected: {' '.join(missed)}, logs in {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--faults", action="store_true")
    arguments = parser.parse_args()
    check_inputs(arguments.rtl)
    out = arguments.out.resolve()
    if arguments.faults:
        faults(arguments.rtl, out)
    else:
        prove(arguments.rtl, out)


if __name__ == "__main__":
    main()
