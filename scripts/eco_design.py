#!/usr/bin/env python3
"""Write the design description of a patched copy of the tree.

The copy keeps the tree's layout below its own folder, so every source, bench
and data path of its design.json is moved below that folder, and each bench
run is pointed at the copy's stimulus. The flow entries stay as they are,
because the ECO layout is not rebuilt from the copy. A speed grade, which is
laid out again from the copy, gives its own dsp_clk period and constraints.
"""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--dsp-period-ns", type=float, help="a speed grade's dsp_clk period")
    parser.add_argument("--flow-sdc", help="a speed grade's functional constraints")
    parser.add_argument("--flow-config", help="a speed grade's flow settings")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(args.copy, path)
        if not os.path.exists(full):
            raise SystemExit(f"eco_design: {full} named in the copy's design.json does not exist")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    data_dir = os.path.join(args.copy, "tests/cases/bench") + "/"
    bench["plusargs"] = [f"{run} +data_dir={data_dir}" for run in bench["plusargs"]]
    design["model"] = moved(design["model"])

    # A speed grade clocks the same function faster, and the bench takes the
    # first clock's period from here.
    if args.dsp_period_ns is not None:
        clock = design["clocks"][0]
        if clock["port"] != "dsp_clk":
            raise SystemExit(f"eco_design: the first clock is {clock['port']}, not dsp_clk")
        clock["period_ns"] = args.dsp_period_ns
        clock["target_ns"] = args.dsp_period_ns
    if args.flow_sdc is not None:
        design["flow"]["sdc"] = [args.flow_sdc]
    if args.flow_config is not None:
        design["flow"]["config"] = args.flow_config

    with open(args.out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".new", args.out)


if __name__ == "__main__":
    main()
