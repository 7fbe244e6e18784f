#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
STIMULUS_FILES = ("_chan.hex", "_samples.hex", "_beats.hex")


def main():
    parser = argparse.ArgumentParser(description="design description of the three-lane copy")
    parser.add_argument("--copy", required=True, help="folder of the three-lane copy, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stimulus", default="tests/cases/bench3", help="three-lane stimulus folder in the copy")
    parser.add_argument("--flow-sdc", default="constraints/bdm3_func.sdc")
    parser.add_argument("--flow-config", default="flow/config_bdm3.mk")
    args = parser.parse_args()

    for path in (args.flow_sdc, args.flow_config):
        if not os.path.exists(path):
            raise SystemExit(f"bdm3_design: {path} does not exist")

    # PATHS BELOW THE COPY
    # The ECO's script moves every source, bench and data path below the copy
    # and points each run at the copy's two-lane stimulus.
    staged = args.out + ".eco"
    subprocess.run([sys.executable, os.path.join(HERE, "eco_design.py"), "--copy", args.copy, "--out", staged,
                    "--flow-sdc", args.flow_sdc, "--flow-config", args.flow_config], check=True)
    with open(staged) as handle:
        design = json.load(handle)
    os.remove(staged)

    # THREE-LANE STIMULUS
    two_lane = os.path.join(args.copy, "tests/cases/bench")
    three_lane = os.path.join(args.copy, args.stimulus)
    bench = design["bench"]
    if bench["data"] != [two_lane]:
        raise SystemExit(f"bdm3_design: bench data {bench['data']}, expected [{two_lane}]")
    bench["data"] = [three_lane]
    runs = []
    for entry in bench["plusargs"]:
        words = entry.split()
        if words[-1] != f"+data_dir={two_lane}/" or not words[0].startswith("+test="):
            raise SystemExit(f"bdm3_design: bench run '{entry}' does not name the copy's stimulus")
        name = words[0].split("=", 1)[1]
        for suffix in STIMULUS_FILES:
            if not os.path.exists(os.path.join(three_lane, name + suffix)):
                raise SystemExit(f"bdm3_design: no {name + suffix} in {three_lane}")
        runs.append(" ".join(words[:-1] + [f"+data_dir={three_lane}/"]))
    bench["plusargs"] = runs

    with open(args.out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".new", args.out)


if __name__ == "__main__":
    main()
