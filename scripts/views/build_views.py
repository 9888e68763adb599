#!/usr/bin/env python3
"""Hand-off views of the routed block."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from corners import CORNERS, MODES, SUPPLIES, TOP, names, tcl_corners  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "views"
STEPS = ["netlist", "gds", "spef", "sdc", "lib", "lef", "power"]
SESSION_SECONDS = 3600


def fail(text):
    sys.exit(f"views: FAIL, {text}")


def openroad(script, log, variables):
    """Start one OpenROAD session on one thread, in Python for a .py script."""
    language = ["-python"] if script.endswith(".py") else []
    command = ["openroad", *language, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / script)]
    print(f"views: {script} > {log}", flush=True)
    handle = open(log, "w")
    return subprocess.Popen(command, env={**os.environ, **variables}, stdout=handle, stderr=subprocess.STDOUT)


def finish(sessions):
    """Wait for sessions and stop at the first that failed or wrote no file."""
    for process, log, out in sessions:
        try:
            status = process.wait(timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            fail(f"{log} timed out after {SESSION_SECONDS} s")
        text = Path(log).read_text(errors="replace")
        errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.M)
        if status or errors or not Path(out).is_file() or Path(out).stat().st_size == 0:
            print(text[-3000:])
            fail(f"{log} ended with status {status}" + (f": {errors[0]}" if errors else f", {out} missing"))
        print(f"views: wrote {out}", flush=True)


def copy(source, target):
    if not source.is_file():
        fail(f"no {source}")
    shutil.copyfile(source, target)
    print(f"views: copied {source} to {target}", flush=True)


def supply_pins(path):
    """Turn the supply ports into pg_pin groups, since the timing model writes them as inputs."""
    text = path.read_text()
    for net, kind in SUPPLIES.items():
        text, count = re.subn(rf'pin\("{net}"\) \{{\s*direction : input;\s*capacitance : [-\d.e]+;\s*\}}',
                              f'pg_pin("{net}") {{\n      voltage_name : {net};\n      pg_type : {kind};\n    }}', text)
        if count != 1:
            fail(f"{path} has {count} plain pins {net}, expected one")
    voltage = re.search(r"^(\s*)nom_voltage\s*:\s*(\S+);\n", text, re.M)
    if not voltage:
        fail(f"{path} gives no nom_voltage")
    maps = "".join(f"{voltage[1]}voltage_map ({net}, {voltage[2] if kind == 'primary_power' else '0.0'});\n"
                   for net, kind in SUPPLIES.items())
    text = text[:voltage.end()] + maps + text[voltage.end():]
    path.write_text(text)
    print(f"views: {path.name}: supply pins {', '.join(SUPPLIES)} as pg_pin at {voltage[2]} V", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", default="base")
    parser.add_argument("--results", required=True, help="the flow's results folder of the variant")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--config", default="signoff/dirc_pid.toml",
                        help="sign-off configuration whose extraction and power runs the views take")
    parser.add_argument("--db", help="database in place of the results' 6_final.odb")
    parser.add_argument("--steps", default=",".join(STEPS))
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement, for a database that is not routed yet")
    options = parser.parse_args()
    steps = options.steps.split(",")
    if unknown := [step for step in steps if step not in STEPS]:
        fail(f"unknown step {unknown[0]}; steps are {', '.join(STEPS)}")
    results = Path(options.results).resolve()
    views = Path(options.views).resolve()
    work = Path(options.work).resolve()
    database = Path(options.db).resolve() if options.db else results / "6_final.odb"
    if not database.is_file():
        fail(f"no database {database}")
    files = names(views)
    if steps == STEPS and views.is_dir():
        shutil.rmtree(views)
        print(f"views: emptied {views}", flush=True)
    views.mkdir(parents=True, exist_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    print(f"views: variant {options.variant}, database {database}", flush=True)

    # Copy the signed-off netlist and GDS
    if "netlist" in steps:
        copy(results / "6_final.v", files["netlist"])
    if "gds" in steps:
        copy(results / "6_final.gds", files["gds"])

    # Extract each corner as sign-off does
    spefs = {}
    if options.estimate:
        print("views: parasitics estimated from placement, no SPEF is written", flush=True)
    else:
        if "spef" in steps:
            out = work / "signoff-parasitics"
            command = ["signoff", "run", options.config, "--only", "parasitics",
                       "-D", f"variant={options.variant}", "--out", str(out), "-j", str(options.cores)]
            print("views: " + " ".join(command), flush=True)
            if subprocess.run(command, cwd=ROOT).returncode:
                fail(f"sign-off's parasitics check failed; see {out}/report.json")
            written = sorted(path.stem for path in (out / "parasitics").glob("*.spef"))
            if written != sorted(CORNERS):
                fail(f"sign-off wrote the corners {written}, expected {sorted(CORNERS)}")
            for corner in CORNERS:
                copy(out / "parasitics" / f"{corner}.spef", files[f"spef/{corner}"])
        for corner in CORNERS:
            if not files[f"spef/{corner}"].is_file():
                fail(f"no SPEF {files[f'spef/{corner}']}; run the step spef first")
            spefs[corner] = files[f"spef/{corner}"]
    common = {"VIEWS_DB": str(database), "VIEWS_RC": str(ROOT / "flow" / "set_rc.tcl")}

    # Resolve each mode with every corner loaded
    if "sdc" in steps:
        for mode in MODES:
            out = files[f"sdc/{mode}"]
            variables = common | {"VIEWS_CORNERS": tcl_corners(ROOT, CORNERS, spefs),
                                  "VIEWS_MODE_SDC": str(ROOT / "constraints" / f"{mode}.sdc"), "VIEWS_OUT": str(out)}
            finish([(openroad("write_sdc.tcl", work / f"sdc_{mode}.log", variables), work / f"sdc_{mode}.log", out)])
            text = out.read_text()
            if re.search(r"^\s*source\b", text, re.M):
                fail(f"{out} still sources a file")

    # Write each corner's model in a session of its own, without port drivers
    if "lib" in steps:
        func = files["sdc/func"]
        if not func.is_file():
            fail(f"no {func}; run the step sdc first")
        lines = func.read_text().replace("\\\n", " ").splitlines()
        undriven = work / "liberty_func.sdc"
        # Leave out the port loads as well. The model drops them, but the
        # timer would keep them in each net's reduced parasitics.
        undriven.write_text("\n".join(line for line in lines if not re.match(r"set_(driving_cell|load)\b", line)) + "\n")
        print(f"views: {undriven} without set_driving_cell and set_load", flush=True)
        sessions = []
        for corner in CORNERS:
            out = files[f"lib/{corner}"]
            variables = common | {"VIEWS_CORNERS": tcl_corners(ROOT, [corner], spefs), "VIEWS_SDC": str(undriven),
                                  "VIEWS_LIBRARY": f"{TOP}_{corner}", "VIEWS_OUT": str(out)}
            log = work / f"lib_{corner}.log"
            sessions.append((openroad("write_liberty.tcl", log, variables), log, out))
            if len(sessions) >= max(1, options.cores):
                finish(sessions)
                sessions = []
        finish(sessions)
        for corner in CORNERS:
            supply_pins(files[f"lib/{corner}"])

    # Write the abstract, then add each signal pin's antenna areas to it
    if "lef" in steps:
        log = work / "lef.log"
        abstract = work / f"{TOP}_abstract.lef"
        finish([(openroad("write_lef.tcl", log, common | {"VIEWS_OUT": str(abstract)}), log, abstract)])
        log = work / "antenna_lef.log"
        finish([(openroad("antenna_lef.py", log, common | {"VIEWS_ABSTRACT": str(abstract), "VIEWS_OUT": str(files["lef"])}),
                 log, files["lef"])])

    # Report power on the three workloads
    if "power" in steps:
        command = [sys.executable, "scripts/power_ratios.py", str(options.cores), f"variant={options.variant}",
                   "--out", str(work / "power"), "--reports", str(views), "--db", str(database),
                   "--config", options.config]
        print("views: " + " ".join(command), flush=True)
        if subprocess.run(command, cwd=ROOT).returncode:
            fail("power_ratios.py failed; see its lines above")

    print(f"views: done, {views}", flush=True)


if __name__ == "__main__":
    main()
