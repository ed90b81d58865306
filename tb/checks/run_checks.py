#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKERS = ["tb/checks/txfb_gate_checker.sv", "tb/checks/txfb_count_checker.sv",
            "tb/checks/txfb_error_checker.sv"]
SRAM_MODELS = ["RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
               "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
WRAP_RUN = "+test=workload +count_wrap"
ERROR_RUN = "+test=registers +error_wrap"
FAIL_WORDS = ("BENCH FAIL", "%Error", "ERROR", "Assertion failed")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision")
    parser.add_argument("--rtl", default="rtl", help="folder that replaces rtl/ in the file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", nargs="*", help="plusargs entries to run, default all and the wrap runs")
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


def build(design, rtl, out, jobs):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        sys.exit("CHECKS FAIL: PDK_ROOT is not set")
    if not shutil.which("verilator"):
        sys.exit("CHECKS FAIL: verilator not found")
    models = [Path(kit) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / name for name in SRAM_MODELS]
    models.append(ROOT / "tb/power/sg13g2_slgcp_1.v")
    sources = [Path(rtl) / Path(name).name if name.startswith("rtl/") else ROOT / name
               for name in design["files"]]
    bench = design["bench"]
    sources += [ROOT / name for name in bench["files"] + CHECKERS]
    missing = [str(path) for path in models + sources if not path.is_file()]
    if missing:
        sys.exit("CHECKS FAIL: missing " + " ".join(missing))
    defines = ["-D" + name for name in bench.get("defines", []) + design.get("defines", [])]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", *defines,
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               *map(str, models + sources)]
    with open(out / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            sys.exit("CHECKS FAIL: build timed out")
    if result.returncode != 0:
        sys.exit(f"CHECKS FAIL: build failed, see {out / 'build.log'}")
    return out / "obj" / "bench"


def judge(text, plusargs):
    # Verilator's own report follows $finish
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "the last line is not BENCH PASS"
    for word in FAIL_WORDS:
        if any(word in line for line in lines):
            return f"'{word}' printed"
    if "+count_wrap" in plusargs.split() and not any(line.startswith("COUNT WRAP checked") for line in lines):
        return "the wrap check did not finish"
    if "+error_wrap" in plusargs.split() and not any(line.startswith("CONFIG COUNT WRAP checked") for line in lines):
        return "the error count check did not finish"
    return None


def main():
    options = arguments()
    design = json.loads((ROOT / "designs" / f"{options.revision}.json").read_text())
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    program = build(design, Path(options.rtl).resolve(), out, options.jobs)
    period = design["clocks"][0]["period_ns"]
    runs = options.runs or design["bench"]["plusargs"] + [WRAP_RUN, ERROR_RUN]
    failed = 0
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log = out / f"run.{name}.log"
        command = [str(program), "+verilator+seed+1", "+verilator+rand+reset+1", *plusargs.split(),
                   f"+period_ns={period}"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
            text = result.stdout + result.stderr
            problem = judge(text, plusargs) or (f"exit {result.returncode}" if result.returncode else None)
        except subprocess.TimeoutExpired as timeout:
            text = (timeout.stdout or b"").decode(errors="replace")
            problem = "timed out"
        log.write_text(text)
        reported = [line for line in text.splitlines() if "ERROR" in line or "%Error" in line][:4]
        if problem:
            failed += 1
            print(f"FAIL {name}: {problem}")
            for line in reported:
                print("  " + line)
        else:
            print(f"PASS {name}")
    print(f"CHECKS {'FAIL' if failed else 'PASS'}: {len(runs) - failed} of {len(runs)} runs passed ({options.revision}, {options.rtl})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
