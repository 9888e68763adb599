#!/usr/bin/env python3
"""Content stamps for the flow's stages.

The flow's own rules compare file dates, so a changed file with an old date
would not be built again, and a touched file with the same content would be.
Before each make target, this script hashes the content of each stage's
inputs (its files, its section of flow/config.mk and the make variables
that it reads), chained with the stamp of the stage before. Where a stamp
differs from the one stored with the last build, the stage's results, logs
and reports and those of every later stage are removed, so that the flow
builds them again. Unchanged stages keep their results whatever the dates.

Usage: stage_stamps.py [--adopt] WORK_HOME STAGE [NAME=VALUE ...]
STAGE is the last stage that the make target builds (synth, floorplan,
place, cts, route, finish, eco_clock, eco, eco_close, eco_rtl,
eco_counters or eco_counters_timing); later stages are left alone. --adopt records
the present content as built and removes nothing: it is for a build folder
whose results are known to come from the present files but that was made
before stamps existed.
"""
import hashlib
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# stage name, file prefix, config.mk sections, input files, flow variants
# (separated by spaces); the prefix "*" takes the variants' whole folders
STAGES = [
    ("synth", "1", ["design", "constraints", "SRAM views", "corners", "synthesis"],
     ["rtl/*.sv", "constraints/dirc_pid.sdc"], "base"),
    ("floorplan", "2", ["floorplan"],
     ["flow/setup.tcl", "flow/scan_swap.tcl", "flow/tracks.tcl", "flow/macros.tcl",
      "flow/pins.tcl", "flow/pdn.tcl", "flow/place_routing.tcl", "flow/set_rc.tcl"], "base"),
    ("place", "3", ["placement"],
     ["flow/scan_stitch.tcl", "flow/place_diodes.tcl", "flow/sram_diodes.tcl"], "base"),
    ("cts", "4", ["clock tree"], ["flow/cts_setup.tcl", "flow/cts_repair.tcl", "flow/clock_buffers.tcl",
                                 "flow/clock_sizing.tcl", "flow/hold_fix.tcl",
                                 "flow/port_buffers.tcl"], "base"),
    ("route", "5", ["routing"], ["flow/global_route.tcl", "flow/hold_fix.tcl",
                                 "flow/detail_route_setup.tcl", "flow/decap.tcl", "flow/sram_diodes.tcl",
                                 "flow/decap_cells.tcl"], "base"),
    ("finish", "6", [], [], "base"),
    ("eco_clock", "*", [], ["flow/eco.tcl", "flow/antenna_rounds.tcl", "flow/clock_sizing.tcl",
                            "flow/port_skew.tcl", "flow/hold_fix.tcl", "flow/decap.tcl", "flow/decap_cells.tcl",
                            "flow/sram_diodes.tcl"], "eco_clock"),
    ("eco", "*", [], ["flow/eco.tcl", "flow/antenna_rounds.tcl", "flow/drive_sizing.tcl",
                      "flow/decap.tcl", "flow/decap_cells.tcl", "flow/sram_diodes.tcl"], "eco"),
    ("eco_close", "*", [], ["flow/eco_close.tcl", "flow/eco_common.tcl", "flow/drive_sizing.tcl",
                            "flow/hold_fix.tcl", "flow/eco_held.tcl", "flow/eco_held_scratch.tcl", "flow/global_route.tcl",
                            "flow/sram_diodes.tcl"],
     "eco_close"),
    ("eco_rtl", "*", [], ["eco/*.patch"], "eco_rtl"),
    ("eco_counters", "*", [], ["flow/eco_counters.tcl", "flow/eco_common.tcl", "scripts/eco_cone.py",
                               "flow/antenna_rounds.tcl", "flow/global_route.tcl"], "eco_counters"),
    ("eco_counters_timing", "*", [], ["flow/eco_counters_timing.tcl", "flow/eco_common.tcl",
                                      "flow/eco_held.tcl", "flow/eco_held_scratch.tcl",
                                      "flow/antenna_rounds.tcl", "flow/global_route.tcl",
                                      "signoff/dirc_pid_eco.toml", "signoff/dirc_pid.common.toml"],
     "eco_counters_timing"),
]


def config_sections(text):
    """Split flow/config.mk into its sections, keyed by heading."""
    sections = {}
    name = "preamble"
    headings = {section for stage in STAGES for section in stage[2]}
    for line in text.splitlines():
        heading = re.fullmatch(r"# (.+)", line)
        if heading and heading.group(1) in headings:
            name = heading.group(1)
            continue
        sections.setdefault(name, []).append(line)
    return sections


def stage_hashes(variables):
    """Chained content hash of each stage's inputs."""
    sections = config_sections((ROOT / "flow/config.mk").read_text())
    previous = hashlib.sha256(" ".join(variables).encode()).hexdigest()
    previous = hashlib.sha256(
        (previous + "\n".join(sections.get("preamble", []))).encode()).hexdigest()
    hashes = {}
    for name, _, section_names, patterns, _ in STAGES:
        digest = hashlib.sha256(previous.encode())
        for section in section_names:
            if section not in sections:
                sys.exit(f"stage_stamps: flow/config.mk has no section '# {section}'")
            digest.update(f"[{section}]\n".encode())
            digest.update("\n".join(sections[section]).encode())
        for pattern in patterns:
            files = sorted(ROOT.glob(pattern))
            if not files:
                sys.exit(f"stage_stamps: no file matches {pattern}")
            for path in files:
                digest.update(str(path.relative_to(ROOT)).encode())
                digest.update(path.read_bytes())
        hashes[name] = digest.hexdigest()
        previous = hashes[name]
    return hashes


def remove_stage(work, prefix, variant):
    """Remove one stage's results, logs and reports."""
    removed = 0
    for kind in ("results", "logs", "reports", "objects"):
        folder = work / kind / "ihp-sg13g2" / "dirc_pid" / variant
        if not folder.is_dir():
            continue
        pattern = "*" if prefix == "*" else prefix + "_*"
        for path in folder.glob(pattern):
            if path.is_dir():
                shutil.rmtree(path)
            else:
                path.unlink()
            removed += 1
        if prefix == "5":
            guide = folder / "route.guide"
            if guide.exists():
                guide.unlink()
                removed += 1
    return removed


def main():
    arguments = sys.argv[1:]
    adopt = bool(arguments) and arguments[0] == "--adopt"
    if adopt:
        arguments = arguments[1:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    work = Path(arguments[0])
    last = arguments[1]
    names = [stage[0] for stage in STAGES]
    if last not in names:
        sys.exit(f"stage_stamps: unknown stage {last}")
    hashes = stage_hashes(sorted(arguments[2:]))
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    stale = False
    for name, prefix, _, _, variant in STAGES:
        stamp = stamps / name
        old = stamp.read_text().strip() if stamp.exists() else ""
        stale = stale or old != hashes[name]
        if stale and adopt:
            print(f"stage_stamps: {name} recorded as built from the present files")
            stamp.write_text(hashes[name] + "\n")
        elif stale:
            removed = sum(remove_stage(work, prefix, one) for one in variant.split())
            if old:
                print(f"stage_stamps: {name} inputs changed, removed {removed} files")
            elif removed:
                print(f"stage_stamps: {name} has no stamp, removed {removed} files")
            stamp.write_text(hashes[name] + "\n")
        if name == last:
            break


if __name__ == "__main__":
    main()
