#!/usr/bin/env python3
"""Deliberate test bugs for the reset-cone check"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="Yosys JSON of the mapped netlist")
    parser.add_argument("--fault", required=True, choices=["slot", "hold"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.json))
    module = design["modules"]["dirc_pid"]
    cells = module["cells"]
    nets = {name.replace("\\", ""): net["bits"] for name, net in module["netnames"].items()}

    def register(prefix):
        for name, cell in sorted(cells.items()):
            if name.replace("\\", "").startswith(prefix) and "RESET_B" in cell["connections"]:
                return name
        raise SystemExit(f"reset_cone_faults: no register named {prefix}")

    # put one slot state register back on the asynchronous core reset
    if args.fault == "slot":
        name = register("u_input.slot_open[0]")
        cells[name]["connections"]["RESET_B"] = nets["rst_n"]
        print(f"reset_cone_faults: {name} reset by rst_n")

    # open the holding registers' gate on the sampled request alone
    if args.fault == "hold":
        gates = [name for name, cell in cells.items()
                 if cell["type"].startswith("sg13g2_slgcp") and "u_hold_gate" in name]
        if len(gates) != 1:
            raise SystemExit(f"reset_cone_faults: {len(gates)} holding-register gates")
        source = register("u_reg_port.request_pin")
        cells[gates[0]]["connections"]["GATE"] = cells[source]["connections"]["Q"]
        print(f"reset_cone_faults: {gates[0]} enabled by {source}")

    json.dump(design, open(args.out, "w"))


if __name__ == "__main__":
    main()
