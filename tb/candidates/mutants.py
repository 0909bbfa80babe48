#!/usr/bin/env python3
"""Build broken copies of the candidate unit and check that the testbench fails on each."""

import argparse
import os
import shutil
import subprocess
import sys

RTL = ["candidate_unit.v", "candidate_keep.v", "candidate_suppress.v"]

# Name, file, text to replace (must occur exactly once), replacement
MUTANTS = [
    ("lane 3 never suppresses", "candidate_suppress.v",
     " || (product3 > {1'b0, product_sum[83:63]})", ""),
    ("keeps 2047 candidates", "candidate_keep.v",
     "KEEP_LIMIT = 12'd2048", "KEEP_LIMIT = 12'd2047"),
    ("x rounds down", "candidate_suppress.v",
     "wire [10:0] start_x = product0[20:10] + {10'd0, product0[9]};",
     "wire [10:0] start_x = product0[20:10];"),
    ("63-box limit", "candidate_suppress.v",
     "BOX_LIMIT = 7'd64", "BOX_LIMIT = 7'd63"),
    ("overflow never flagged", "candidate_keep.v",
     "overflow[insert_store] <= 1'b1;", "overflow[insert_store] <= 1'b0;"),
    ("ready in reset", "candidate_unit.v",
     "assign cand_ready = !cand_port_rst && !held_valid && cand_camera == OWN_CAMERA;",
     "assign cand_ready = !held_valid && cand_camera == OWN_CAMERA;"),
    ("merge reads past the first entry", "candidate_keep.v",
     "wire        merge_more = merge_index != 12'd0 && !merge_index[11];",
     "wire        merge_more = !merge_index[11];"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the broken copies")
    parser.add_argument("--geometry", default="rtl/geometry/ci")
    parser.add_argument("--model-lib", required=True)
    parser.add_argument("--width", required=True)
    parser.add_argument("--height", required=True)
    args = parser.parse_args()

    caught = 0
    for index, (name, target, old, new) in enumerate(MUTANTS):
        folder = os.path.abspath(os.path.join(args.work, f"mutant{index}"))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for source in RTL:
            shutil.copy(os.path.join("rtl/candidates", source), folder)
        path = os.path.join(folder, target)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            print(f"candidates-mutants: FAIL {name}: the text to change occurs {text.count(old)} times")
            return 1
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))

        print(f"candidates-mutants: building mutant {index} ({name})", flush=True)
        build = subprocess.run(
            ["verilator", "--cc", "--exe", "--build", "-O2", "-j", "2", "--Mdir", os.path.join(folder, "obj"),
             f"-I{args.geometry}", "--top-module", "candidate_unit", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O2",
             "-CFLAGS", f"-O2 -std=c++17 -I{os.path.abspath('model/include')} -DIMAGE_WIDTH={args.width} "
             f"-DIMAGE_HEIGHT={args.height}",
             "-LDFLAGS", os.path.abspath(args.model_lib)]
            + [os.path.join(folder, source) for source in RTL] + [os.path.abspath("tb/candidates/tb_candidates.cpp")],
            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if build.returncode != 0:
            print(f"candidates-mutants: FAIL {name}: the mutant does not build")
            print(build.stderr[-2000:])
            return 1
        try:
            run = subprocess.run([os.path.join(folder, "obj", "Vcandidate_unit")], capture_output=True, text=True,
                                 timeout=600)
            failed = run.returncode != 0
            first = next((line for line in run.stdout.splitlines() if "FAIL" in line), "")
        except subprocess.TimeoutExpired:
            failed = True
            first = "time-out"
        if failed:
            caught += 1
            print(f"candidates-mutants: caught {name}: {first.strip()}")
        else:
            print(f"candidates-mutants: MISSED {name}, the testbench passed")

    print(f"candidates-mutants: {caught} of {len(MUTANTS)} mutants caught")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
