#!/usr/bin/env python3
"""Idle and quarter-load power against full load."""
import json
import subprocess
import sys
from pathlib import Path

RUNS = {"full": "test=workload", "idle": "test=idle", "quarter": "test=quarter"}
BARS = {"idle": 15.0, "quarter": 45.0}


def start(name, run, cores, defines):
    """Start signoff's power check on one workload."""
    out = Path("build/signoff/power-" + name)
    command = ["signoff", "run", "signoff/dirc_pid.toml", "--only", "power",
               "-D", "power_run=" + run, "--out", str(out), "-j", str(cores)]
    for define in defines:
        command += ["-D", define]
    print("power_ratios: " + " ".join(command), flush=True)
    log = open(f"build/signoff/power-{name}.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), out


def read(name, out):
    """Standard-cell power of one finished run."""
    report = out / "report.json"
    if not report.exists():
        sys.exit(f"power_ratios: FAIL, no report from the {name} run")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit(f"power_ratios: FAIL, the {name} run gave no power figures")
    cells = figures["power_mw"] - figures["macro_power_mw"]
    print(f"power_ratios: {name}: total {figures['power_mw']:.3f} mW, "
          f"standard cells {cells:.3f} mW", flush=True)
    return cells


def main():
    # arguments: thread count, then NAME=VALUE settings for signoff's [vars]
    cores = sys.argv[1] if len(sys.argv) > 1 else "4"
    defines = sys.argv[2:]
    Path("build/signoff").mkdir(parents=True, exist_ok=True)
    # The three runs are independent: run them side by side.
    runs = {name: start(name, run, cores, defines) for name, run in RUNS.items()}
    for process, _ in runs.values():
        process.wait()
    cells = {name: read(name, out) for name, (_, out) in runs.items()}
    if cells["full"] <= 0:
        sys.exit("power_ratios: FAIL, full-load power is not positive")
    failed = False
    for name, bar in BARS.items():
        share = 100.0 * cells[name] / cells["full"]
        verdict = "pass" if share <= bar else "FAIL"
        failed = failed or share > bar
        print(f"FIGURE {name}_power_pct {share:.1f}")
        print(f"power_ratios: {verdict} {name} at {share:.1f}% of full load (bar {bar:.0f}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
