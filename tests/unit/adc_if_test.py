#!/usr/bin/env python3
# ADC interface unit test against the reference model

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path[0] = str(ROOT)

from model import savona_rx_model as model

RTL = ["rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/link_reset.sv", "rtl/adc_if.sv"]


def check_log(path):
    """Recompute every logged sample with the model's DC removal, restarting at each R line."""
    acc_i = 0
    acc_q = 0
    count = 0
    errors = 0
    for line in path.read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "R":
            acc_i = 0
            acc_q = 0
            continue
        x_i, x_q, y_i, y_q, enable = (int(field) for field in fields[1:])
        want_i, acc_i = model.dc_step(x_i, acc_i, enable)
        want_q, acc_q = model.dc_step(x_q, acc_q, enable)
        count += 1
        if (want_i, want_q) != (y_i, y_q):
            if errors < 10:
                print(f"sample {count}: got ({y_i}, {y_q}), model ({want_i}, {want_q})")
            errors += 1
    return count, errors


def build_testbench(build, simulator):
    """Compile the testbench and return the command that runs it."""
    print(f"adc_if_test: compiling with {simulator}", flush=True)
    if simulator == "icarus":
        image = build / "adc_if_tb.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(image), *RTL, "tests/unit/adc_if_tb.sv"], check=True, cwd=ROOT)
        return ["vvp", "-n", str(image)]
    folder = build / "verilator"
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
                    "--top-module", "adc_if_tb", "--Mdir", str(folder), "-o", "adc_if_tb", *RTL,
                    "tests/unit/adc_if_tb.sv"], check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    return [str(folder / "adc_if_tb")]


def main():
    parser = argparse.ArgumentParser(description="Check adc_if against the reference model's DC removal.")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    arguments = parser.parse_args()
    build = pathlib.Path(os.environ.get("UNIT_BUILD", ROOT / "build/unit")).resolve() / "adc_if"
    build.mkdir(parents=True, exist_ok=True)
    command = build_testbench(build, arguments.simulator)
    failed = 0

    # Run at the ADC clock, and with a fast ADC clock that overflows the FIFO
    for period in ("15.625", "5.0"):
        log = build / f"samples_{period}.txt"
        print(f"adc_if_test: running with the ADC clock at {period} ns", flush=True)
        result = subprocess.run([*command, f"+adc_period={period}", f"+log={log}"], cwd=ROOT,
                                capture_output=True, text=True)
        print(result.stdout, end="", flush=True)
        if result.returncode != 0 or "ADC_IF PASS" not in result.stdout.split("\n"):
            failed += 1
            continue
        count, errors = check_log(log)
        print(f"adc_if_test: {count} samples checked against the model's DC removal, {errors} differ")
        failed += errors > 0 or count == 0

    print("ADC_IF_TEST PASS" if failed == 0 else f"ADC_IF_TEST FAIL: {failed} runs failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
