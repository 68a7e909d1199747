#!/usr/bin/env python3
"""Four-state reset check of the sccc_decoder RTL in Icarus Verilog."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SRAMS = ("512x64", "512x32", "256x64", "64x64")
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = os.path.join(PDK, "sg13g2_sram", "verilog")
TIMEOUT_S = 300

# Icarus warns that it makes these processes sensitive to whole vectors, which is harmless
HARMLESS = "constant selects in always_* processes are not fully supported"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds the RTL files")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "xcheck"))
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    arguments.rtl = os.path.abspath(arguments.rtl)

    failures = []
    bench_lines = []
    try:
        files = [os.path.join(arguments.rtl, os.path.basename(path))
                 for path in json.load(open(arguments.design))["files"]]
        sources = files + [
            os.path.join(ROOT, "tb", "xcheck", "sccc_xcheck_tb.sv"),
            os.path.join(ROOT, "tb", "scan", "sg13g2_slgcp_1.sv"),
            os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        ] + [os.path.join(SRAM_MODELS, f"RM_IHPSG13_1P_{size}_c2_bm_bist.v") for size in SRAMS]
        missing = [path for path in sources if not os.path.isfile(path)]
        if missing:
            raise RuntimeError("missing " + ", ".join(missing))
        os.makedirs(arguments.work, exist_ok=True)
        print(f"RTL: {os.path.relpath(os.path.abspath(arguments.rtl), ROOT)} ({len(files)} files)")

        # Build
        program = os.path.join(arguments.work, "sccc_xcheck.vvp")
        if os.path.exists(program):
            os.remove(program)
        build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "sccc_xcheck_tb", "-o", program]
                               + sources, capture_output=True, text=True, timeout=TIMEOUT_S)
        messages = [line for line in (build.stdout + build.stderr).splitlines() if line.strip()]
        with open(os.path.join(arguments.work, "iverilog.log"), "w") as stream:
            stream.write("\n".join(messages) + "\n")
        harmless = sum(HARMLESS in line for line in messages)
        for line in messages:
            if HARMLESS not in line:
                print(line)
        if harmless:
            print(f"iverilog: {harmless} warnings that a process is sensitive to a whole vector")
        if build.returncode != 0 or not os.path.isfile(program):
            raise RuntimeError(f"iverilog failed with exit code {build.returncode}")

        # Run
        simulation = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=TIMEOUT_S,
                                    cwd=arguments.work)
        with open(os.path.join(arguments.work, "vvp.log"), "w") as stream:
            stream.write(simulation.stdout + simulation.stderr)
        bench_lines = [line for line in simulation.stdout.splitlines() if line.startswith("XCHECK")]
        for line in bench_lines:
            print(line)
        if simulation.returncode != 0:
            failures.append(f"vvp exited with {simulation.returncode}")
        if not bench_lines or bench_lines[-1] != "XCHECK PASS":
            failures.append("the bench did not pass")
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        failures.append(f"cannot run: {error}")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print("RESET X CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
