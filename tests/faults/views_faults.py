#!/usr/bin/env python3
"""Damaged copies of the hand-off views, each of which check_views must fail."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "views"))
from corners import CORNERS, TOP  # noqa: E402

SLOW, TYPICAL, FAST = CORNERS


def lef_pin_removed(views):
    """Drop the first signal pin of the abstract."""
    text = (views / f"{TOP}.lef").read_text()
    match = re.search(r"^  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT) ;.*?^  END \1\n", text, re.M | re.S)
    if not match:
        raise RuntimeError("no signal pin found to remove")
    return {f"{TOP}.lef": text[:match.start()] + text[match.end():]}, f"pin {match[1]} removed"


def lef_pin_moved(views):
    """Move the first pin on the west edge to the east edge."""
    text = (views / f"{TOP}.lef").read_text()
    width = float(re.search(r"SIZE (\S+) BY", text)[1])
    match = re.search(r"^  PIN (\S+)\n(?:(?!  END).*\n)*?\s+RECT\s+0 (\S+) (\S+) (\S+) ;\n", text, re.M)
    moved = match and match[0].replace(f"RECT  0 {match[2]} {match[3]} {match[4]} ;",
                                       f"RECT  {width - float(match[3]):g} {match[2]} {width:g} {match[4]} ;")
    if not match or moved == match[0]:
        raise RuntimeError("no west pin found to move")
    return {f"{TOP}.lef": text[:match.start()] + moved + text[match.end():]}, f"pin {match[1]} moved from west to east"


def lef_antenna_dropped(views):
    """Drop the gate area of the first input pin that has one, as the tool's abstract leaves it."""
    text = (views / f"{TOP}.lef").read_text()
    match = re.search(r"^  PIN (\S+)\n    DIRECTION INPUT ;\n(?:(?!  END).*\n)*?    ANTENNAMODEL OXIDE1 ;\n"
                      r"      ANTENNAGATEAREA \S+ LAYER \S+ ;\n", text, re.M)
    if not match:
        raise RuntimeError("no input pin with a gate area found")
    kept = re.sub(r"    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA \S+ LAYER \S+ ;\n", "", match[0])
    return {f"{TOP}.lef": text[:match.start()] + kept + text[match.end():]}, f"gate area of pin {match[1]} dropped"


def lef_top_metal2(views):
    """Add an obstruction on TopMetal2."""
    text = (views / f"{TOP}.lef").read_text()
    return {f"{TOP}.lef": text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", 1)}, \
        "TopMetal2 obstruction added"


def shift_first(text, pattern, label):
    """Add 0.1 ns to every value of the first table that the pattern finds."""
    match = re.search(pattern, text, re.S)
    if not match:
        raise RuntimeError(f"no {label} found")
    table = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number[0]) + 0.1:.5f}", match[2])
    return text[:match.start(2)] + table + text[match.end(2):], match[1]


def lib_setup_shifted(views):
    """Make one input's setup arc 100 ps longer at the slow corner."""
    path = views / f"{TOP}_{SLOW}.lib"
    text, pin = shift_first(path.read_text(),
                            r'pin\("(\w+)"\) \{(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*(values\("[^"]*"\))',
                            "setup arc")
    return {path.name: text}, f"setup of {pin} at {SLOW} 100 ps longer"


def lib_output_shifted(views):
    """Make one output's clock-to-output arc 100 ps longer at the fast corner."""
    path = views / f"{TOP}_{FAST}.lib"
    text, pin = shift_first(path.read_text(),
                            r'pin\("(\w+)"\) \{(?:(?!pin\().)*?timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*(values\("[^"]*"\))',
                            "clock-to-output arc")
    return {path.name: text}, f"clock-to-output of {pin} at {FAST} 100 ps longer"


def lib_other_corner(views):
    """Put the fast corner's model in place of the typical one."""
    text = (views / f"{TOP}_{FAST}.lib").read_text().replace(f"{TOP}_{FAST}", f"{TOP}_{TYPICAL}", 1)
    return {f"{TOP}_{TYPICAL}.lib": text}, f"{TYPICAL} model taken from {FAST}"


def sdc_sourced(views):
    """Make the functional SDC source a file again."""
    path = views / f"{TOP}_func.sdc"
    return {path.name: "source /opt/signoff/sdc.tcl\n" + path.read_text()}, "func SDC sources a file"


def spef_missing(views):
    """Leave out the typical extraction."""
    return {f"{TOP}_{TYPICAL}.spef": None}, f"{TYPICAL} SPEF removed"


def spef_cut(views):
    """Keep the first half of the slow extraction's nets."""
    path = views / f"{TOP}_{SLOW}.spef"
    head, *nets = path.read_text().split("\n*D_NET ")
    kept = nets[:len(nets) // 2]
    return {path.name: "\n*D_NET ".join([head] + kept) + "\n"}, f"{len(nets) - len(kept)} of {len(nets)} nets cut from the {SLOW} SPEF"


# name: (damage, the check that must fail, needs extracted parasitics)
FAULTS = {
    "lef_pin_removed": (lef_pin_removed, "lef/ports", False),
    "lef_pin_moved": (lef_pin_moved, "lef/edges", False),
    "lef_top_metal2": (lef_top_metal2, "lef/free_layers", False),
    "lef_antenna_dropped": (lef_antenna_dropped, "lef/antenna", False),
    "lib_setup_shifted": (lib_setup_shifted, f"lib/{SLOW}/checks", False),
    "lib_output_shifted": (lib_output_shifted, f"lib/{FAST}/outputs/load_0", False),
    "lib_other_corner": (lib_other_corner, f"lib/{TYPICAL}/checks", False),
    "sdc_sourced": (sdc_sourced, "sdc/func/standalone", False),
    "spef_missing": (spef_missing, f"present/spef/{TYPICAL}", True),
    "spef_cut": (spef_cut, f"spef/{SLOW}/annotation", True),
}


def check(views, work, passed_on):
    """Run check_views on one folder; its exit status and output."""
    command = [sys.executable, str(ROOT / "scripts" / "check_views.py"), "--views", str(views), "--work", str(work)] + passed_on
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "check_views.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", default="", help="comma-separated fault names")
    options, passed_on = parser.parse_known_args()
    views = Path(options.views).resolve()
    work = Path(options.work).resolve()
    estimate = "--estimate" in passed_on
    partial = any(option.startswith("--unchecked") for option in passed_on) or estimate
    chosen = [name for name in (options.only.split(",") if options.only else FAULTS)]
    if unknown := [name for name in chosen if name not in FAULTS]:
        sys.exit(f"views_faults: FAIL, unknown fault {unknown[0]}")
    if not views.is_dir():
        sys.exit(f"views_faults: FAIL, no views in {views}; run make views first")

    # Check the intact views first
    (work / "intact").mkdir(parents=True, exist_ok=True)
    print(f"views_faults: checking the intact views in {views}", flush=True)
    status, _ = check(views, work / "intact", passed_on)
    expected = 2 if partial else 0
    if status != expected:
        sys.exit(f"views_faults: FAIL, the intact views give status {status}, not {expected}; "
                 f"see {work / 'intact' / 'check_views.log'}")
    print(f"views_faults: intact views give status {status}", flush=True)

    # Damage a copy for each fault and require its check to fail
    missed = []
    run = 0
    for name in chosen:
        damage, failing, needs_spef = FAULTS[name]
        if needs_spef and estimate:
            print(f"views_faults: {name} not run, parasitics are estimated", flush=True)
            continue
        folder = work / name
        if folder.exists():
            shutil.rmtree(folder)
        copy = folder / "views"
        copy.mkdir(parents=True)
        changes, what = damage(views)
        # Link the intact views and write the damaged ones as files of their own
        for path in views.iterdir():
            if path.name not in changes:
                (copy / path.name).symlink_to(path)
            elif changes[path.name] is not None:
                (copy / path.name).write_text(changes[path.name])
        print(f"views_faults: {name}: {what}", flush=True)
        status, output = check(copy, folder, passed_on)
        run += 1
        caught = status == 1 and re.search(rf"^check_views: FAIL {re.escape(failing)}:", output, re.M)
        print(f"views_faults: {name}: status {status}, {'caught by ' + failing if caught else 'NOT caught by ' + failing}", flush=True)
        if not caught:
            missed.append(name)

    print(f"views_faults: {run - len(missed)} of {run} faults caught")
    if missed:
        sys.exit(f"views_faults: FAIL, not caught: {', '.join(missed)}")
    print("views_faults: PASS")


if __name__ == "__main__":
    main()
