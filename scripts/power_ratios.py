#!/usr/bin/env python3
"""Idle and quarter-load power against full load."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

RUNS = {"full": "test=workload", "idle": "test=idle", "quarter": "test=quarter"}
BARS = {"idle": 15.0, "quarter": 45.0}
GATED_BAR = 90.0


def start(name, run, cores, defines, out_root, config):
    """Start signoff's power check on one workload."""
    out = out_root / ("power-" + name)
    command = ["signoff", "run", config, "--only", "power",
               "-D", "power_run=" + run, "--out", str(out), "-j", str(cores)]
    for define in defines:
        command += ["-D", define]
    print("power_ratios: " + " ".join(command), flush=True)
    log = open(out_root / f"power-{name}.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), out


def read(name, out):
    """Figures of one finished run, with the standard-cell power."""
    report = out / "report.json"
    if not report.exists():
        sys.exit(f"power_ratios: FAIL, no report from the {name} run")
    run = json.loads(report.read_text())
    figures = run.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit(f"power_ratios: FAIL, the {name} run gave no power figures")
    cells = figures["power_mw"] - figures["macro_power_mw"]
    print(f"power_ratios: {name}: total {figures['power_mw']:.3f} mW, "
          f"standard cells {cells:.3f} mW", flush=True)
    return {"cells": cells, "figures": figures, "items": run.get("checks", {}).get("power", {}).get("items", [])}


def item_text(run, name, label):
    """Text of one item of the power check."""
    for item in run["items"]:
        if item.get("name") == name:
            return item.get("text", "")
    sys.exit(f"power_ratios: FAIL, the {label} run has no item {name} in its power check")


def gated_share(database):
    """Share of flip-flops behind clock gates, from scripts/gated_flops.tcl."""
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/gated_flops.tcl"]
    print(f"power_ratios: counting gated flip-flops in {database}", flush=True)
    result = subprocess.run(command, env={**os.environ, "DB": str(database), "MIN_PCT": str(GATED_BAR)},
                            capture_output=True, text=True)
    found = re.search(r"^FIGURE gated_flop_pct (\S+)$", result.stdout, re.M)
    counts = re.search(r"^gated_flops: (\d+) of (\d+) flip-flops", result.stdout, re.M)
    if not found or not counts:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("power_ratios: FAIL, gated_flops.tcl gave no share")
    return float(found[1]), int(counts[1]), int(counts[2])


def decap_figures(database):
    """Decap cells, capacitance and leakage, from scripts/decap_report.tcl."""
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/decap_report.tcl"]
    print(f"power_ratios: reading the decap cells of {database}", flush=True)
    result = subprocess.run(command, env={**os.environ, "DB": str(database)}, capture_output=True, text=True)
    found = re.search(r"^decap_report: total cells (\d+) capacitance (\S+) pF leakage (\S+) uW", result.stdout, re.M)
    if result.returncode != 0 or not found:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("power_ratios: FAIL, decap_report.tcl gave no decap figures")
    return int(found[1]), float(found[2]), float(found[3])


def write_reports(folder, runs, shares, gated, defines, decap):
    """One report for each workload, with the ratios and the gated share."""
    folder.mkdir(parents=True, exist_ok=True)
    share, gated_count, flops = gated
    where = ", ".join(defines) or "signoff's defaults"
    for name, run in RUNS.items():
        found = runs[name]
        figures = found["figures"]
        for key in ("power_mw", "macro_power_mw", "clock_power_mw"):
            if key not in figures:
                sys.exit(f"power_ratios: FAIL, the {name} run gave no {key}")
        annotated = item_text(found, "annotated", name)
        value = re.match(r"([-+\d.eE]+)\s*%", annotated)
        if not value:
            sys.exit(f"power_ratios: FAIL, unparsed annotation item of the {name} run: {annotated!r}")
        total = item_text(found, "total", name)
        setting = re.search(r"mode (\S+), corner (\S+)", total)
        if not setting:
            sys.exit(f"power_ratios: FAIL, unparsed total item of the {name} run: {total!r}")
        rows = [
            ("total", f"{figures['power_mw']:.3f} mW"),
            ("standard cells", f"{found['cells']:.3f} mW"),
            ("SRAMs", f"{figures['macro_power_mw']:.3f} mW (an estimate, see below)"),
            ("clock tree (buffers and clock gates)", f"{figures['clock_power_mw']:.3f} mW"),
            ("decap cells (leakage, typical Liberty)", f"{decap[2] / 1000.0:.3f} mW, {decap[0]} cells, {decap[1]:.0f} pF"),
            ("annotated pins", annotated),
            ("idle, standard cells against full load", f"{shares['idle']:.1f}% (at most {BARS['idle']:.0f}%)"),
            ("25% hits, standard cells against full load", f"{shares['quarter']:.1f}% (at most {BARS['quarter']:.0f}%)"),
            ("flip-flops behind clock gates", f"{share:.1f}%, {gated_count} of {flops} (at least {GATED_BAR:.0f}%)"),
        ]
        width = max(len(label) for label, _ in rows) + 2
        lines = [f"dirc_pid power, workload {run}",
                 f"signoff power check, mode {setting[1]}, corner {setting[2]}, {where}",
                 ""]
        lines += [f"{label:<{width}}{text}" for label, text in rows]
        lines += ["",
                  "Method: the final netlist simulated on the workload from traffic start to end,",
                  "with the extracted parasitics, at the signed-off period and the corner named above.",
                  "The SRAM figure is an estimate: it comes from the power tables of the kit's",
                  "SRAM Liberty views, with the SRAMs as black boxes; no SRAM was characterised",
                  "for this use. The other corners were not run for power. The decap leakage",
                  "is the typical Liberty's figure for the placed decap cells, given apart",
                  "from the power check's totals."]
        path = folder / f"dirc_pid_power_{run.split('=')[1]}.rpt"
        path.write_text("\n".join(lines) + "\n")
        print(f"power_ratios: wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cores", nargs="?", default="4")
    parser.add_argument("defines", nargs="*", help="NAME=VALUE settings for signoff's [vars]")
    parser.add_argument("--out", default="build/signoff", help="folder of the three runs")
    parser.add_argument("--config", default="signoff/dirc_pid.toml", help="sign-off configuration")
    parser.add_argument("--reports", help="folder for one report per workload")
    parser.add_argument("--db", help="database for the share of gated flip-flops (with --reports)")
    options = parser.parse_args()
    if options.reports and not options.db:
        sys.exit("power_ratios: FAIL, --reports needs --db")
    out_root = Path(options.out)
    out_root.mkdir(parents=True, exist_ok=True)

    # The three runs are independent: run them side by side.
    runs = {name: start(name, run, options.cores, options.defines, out_root, options.config) for name, run in RUNS.items()}
    for process, _ in runs.values():
        process.wait()
    found = {name: read(name, out) for name, (_, out) in runs.items()}
    if found["full"]["cells"] <= 0:
        sys.exit("power_ratios: FAIL, full-load power is not positive")
    failed = False
    shares = {}
    for name, bar in BARS.items():
        share = 100.0 * found[name]["cells"] / found["full"]["cells"]
        shares[name] = share
        verdict = "pass" if share <= bar else "FAIL"
        failed = failed or share > bar
        print(f"FIGURE {name}_power_pct {share:.1f}")
        print(f"power_ratios: {verdict} {name} at {share:.1f}% of full load (bar {bar:.0f}%)")

    # Write the reports with the gated share
    if options.reports:
        gated = gated_share(options.db)
        if gated[0] < GATED_BAR:
            failed = True
        print(f"power_ratios: {'pass' if gated[0] >= GATED_BAR else 'FAIL'} {gated[0]:.1f}% of flip-flops "
              f"behind clock gates (bar {GATED_BAR:.0f}%)")
        decap = decap_figures(options.db)
        write_reports(Path(options.reports), found, shares, gated, options.defines, decap)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
