"""Corners, modes and file names of the views."""
import os
import sys
import tomllib
from pathlib import Path

# Corner names as sign-off's extraction writes them; each with the suffix of
# the SRAMs' Liberty files at that corner.
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
MODES = ["func", "shift"]
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
WORKLOADS = ["workload", "idle", "quarter"]
TOP = "dirc_pid"


def macros(root, config="signoff/dirc_pid.toml"):
    """Macro names of a sign-off configuration and the files that it includes."""
    names = []
    pending = [config]
    while pending:
        path = root / pending.pop(0)
        if not path.is_file():
            sys.exit(f"views: FAIL, no sign-off configuration {path}")
        table = tomllib.loads(path.read_text())
        names += [entry["name"] for entry in table.get("macro", [])]
        included = table.get("include", [])
        pending += [included] if isinstance(included, str) else included
    if not names:
        sys.exit(f"views: FAIL, {config} and its included files name no macro")
    return names


def libs(root, corner):
    """Liberty files of one corner: the flow's cell library and the kit's SRAMs."""
    cells = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib"))
    srams = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    found = [cells / f"sg13g2_stdcell_{corner}.lib"]
    found += [srams / f"{name}_{CORNERS[corner]}.lib" for name in macros(root)]
    missing = [str(path) for path in found if not path.is_file()]
    if missing:
        sys.exit(f"views: FAIL, no Liberty file {missing[0]}")
    return [str(path) for path in found]


def tcl_corners(root, corners, spefs):
    """A Tcl list of {name libs spef} for scripts/views/load.tcl."""
    entries = []
    for corner in corners:
        spef = str(spefs[corner]) if spefs.get(corner) else ""
        entries.append("{" + " ".join([corner, "{" + " ".join(libs(root, corner)) + "}", "{" + spef + "}"]) + "}")
    return " ".join(entries)


def names(views):
    """File of each view."""
    found = {
        "gds": views / f"{TOP}.gds",
        "lef": views / f"{TOP}.lef",
        "netlist": views / f"{TOP}.v",
    }
    for corner in CORNERS:
        found[f"lib/{corner}"] = views / f"{TOP}_{corner}.lib"
        found[f"spef/{corner}"] = views / f"{TOP}_{corner}.spef"
    for mode in MODES:
        found[f"sdc/{mode}"] = views / f"{TOP}_{mode}.sdc"
    for workload in WORKLOADS:
        found[f"power/{workload}"] = views / f"{TOP}_power_{workload}.rpt"
    return found
