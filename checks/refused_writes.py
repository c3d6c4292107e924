#!/usr/bin/env python3
# ============================================================================
# refused_writes.py -- fal_regs writes refused while busy
# ============================================================================

import argparse
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gatesim
from gatesim import CheckError, ROOT

TOP = "refused_writes_tb"
BENCH = os.path.join(ROOT, "checks", TOP + ".sv")
SOURCES = ("fal_regs.sv", "fal_sync.sv")
BUILD_SECONDS = 60
RUN_SECONDS = 60


def arguments():
    parser = argparse.ArgumentParser(
        description="Check cycle by cycle that fal_regs refuses configuration writes while busy.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        metavar="FOLDER",
                        help="folder with fal_regs.sv and fal_sync.sv (default: %(default)s)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "refused_writes"),
                        metavar="FOLDER", help="work folder (default: %(default)s)")
    return parser.parse_args()


def main():
    options = arguments()
    started = time.time()
    rtl = os.path.abspath(options.rtl)
    build = os.path.abspath(options.build)
    sources = [os.path.join(rtl, name) for name in SOURCES]
    for path in [BENCH] + sources:
        if not os.path.isfile(path):
            raise CheckError("file not found: " + path)
    gatesim.require("iverilog", "vvp")
    os.makedirs(build, exist_ok=True)

    # The image is removed first, so one built from another RTL folder never runs
    image = os.path.join(build, TOP + ".vvp")
    if os.path.exists(image):
        os.remove(image)
    gatesim.run(["iverilog", "-g2012", "-o", image, "-s", TOP, BENCH] + sources,
                os.path.join(build, "iverilog.log"), BUILD_SECONDS)

    log = os.path.join(build, "simulation.log")
    gatesim.run(["vvp", "-n", image], log, RUN_SECONDS)
    with open(log) as handle:
        report = [line.rstrip() for line in handle.read().splitlines()[1:] if line.strip()]
    for line in report:
        print(line)
    passed = bool(report) and report[-1] == "PASS"
    print("rtl %s, %.0f s" % (rtl, time.time() - started))
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        gatesim.fail(error, "FAIL")
