#!/usr/bin/env python3
"""Four-state simulation of the campbellite_chn RTL in Icarus, from power-up to the first channel sample."""

import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBS = [KIT / "sg13g2_sram" / "lib" / ("%s_slow_1p08V_125C.lib" % name) for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")]
MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
]
TOP = "campbellite_chn"
FAULTS = ("no-reset", "no-cfg-reset", "x-tready")


class Failed(Exception):
    pass


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    with log.open("a") as file:
        file.write("$ %s\n%s%s\n" % (" ".join(command), result.stdout, result.stderr))
    return result


def rtl_files(source):
    files = sorted((source / "rtl").glob("*.sv"))
    package = source / "rtl" / "chn_job_pkg.sv"
    if package not in files:
        raise Failed("rtl/chn_job_pkg.sv is missing")
    files.remove(package)
    return [package] + files


def elaborate(source, work, lanes, log):
    # Icarus 13 stops at the RTL's unpacked array parameters and whole-array
    # assignments. We elaborate the RTL with the slang frontend that synthesis
    # uses and simulate Yosys's Verilog after proc, with no optimisation. An
    # unknown select then gives an unknown result where an RTL if statement
    # would take its else branch, so this check is the stricter one.
    output = work / ("%s_elaborated.v" % TOP)
    script = work / "elaborate.tcl"
    lines = ["yosys -import", "read_liberty -lib %s" % CELL_LIB]
    lines += ["read_liberty -lib %s" % path for path in MACRO_LIBS]
    lines += [
        "read_slang --top %s -G LANES=%d --ignore-assertions %s" % (TOP, lanes, " ".join(str(path) for path in rtl_files(source))),
        "hierarchy -check -top %s" % TOP,
        "yosys proc",
        "bwmuxmap",
        "pmuxtree",
        "check -assert",
        "write_verilog -noattr %s" % output,
    ]
    script.write_text("\n".join(lines) + "\n")
    result = run(["yosys", "-q", "-m", "slang", "-c", str(script)], log)
    if result.returncode != 0 or not output.exists():
        raise Failed("yosys could not elaborate the RTL, see %s" % log)
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build/sims/xsim")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="the folder that holds rtl/ and tests/xsim/, such as an ECO's patched copy")
    parser.add_argument("--fault", choices=FAULTS,
                        help="leave out one reset, or drive m_axis_tready unknown after reset")
    args = parser.parse_args()

    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    tag = args.fault or "clean"
    log = args.work / ("four_state_%s.log" % tag)
    log.write_text("")
    try:
        for path in MODELS + [CELL_LIB] + MACRO_LIBS:
            if not path.exists():
                raise Failed("%s is missing" % path)
        bench = args.source / "tests" / "xsim" / "four_state_tb.sv"
        if not bench.exists():
            raise Failed("%s is missing" % bench)
        design = elaborate(args.source, args.work, args.lanes, log)

        image = args.work / ("four_state_%s.vvp" % tag)
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "four_state_tb",
                   "-P", "four_state_tb.LANES=%d" % args.lanes, str(bench), str(design)] + [str(path) for path in MODELS]
        result = run(command, log)
        if result.returncode != 0:
            messages = [line for line in result.stderr.splitlines() if "error" in line.lower()]
            raise Failed("iverilog stopped: %s" % (messages[0] if messages else "no message"))

        fault = (args.fault or "none").replace("-", "_")
        result = run(["vvp", "-n", str(image), "+fault=%s" % fault], log)
        output = result.stdout
        for line in output.splitlines():
            if line.startswith(("UNKNOWN", "ERROR", "four_state_tb:")):
                print(line)
        summary = re.search(r"four_state_tb: fault .*?, (\d+) unknowns, (\d+) errors", output)
        if result.returncode != 0 or summary is None:
            raise Failed("the simulation did not finish, see %s" % log)
        unknowns, errors = int(summary[1]), int(summary[2])
        print("%.1f s" % (time.time() - started))
        if unknowns or errors:
            first = re.search(r"^(UNKNOWN|ERROR) at .*$", output, re.M)
            raise Failed("%d unknown values on control outputs and %d errors, first %s" % (unknowns, errors, first[0]))
        print("four-state: PASS")
        return 0
    except Failed as error:
        print("four-state: FAIL (%s)" % error)
        return 1
    except Exception as error:
        traceback.print_exc()
        print("four-state: FAIL (%s: %s)" % (type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
