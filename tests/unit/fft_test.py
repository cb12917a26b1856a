#!/usr/bin/env python3
# FFT unit test against the reference model

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path[0] = str(ROOT)

import numpy as np

from model import savona_rx_model as model

# Samples from a restart until the first bin of a whole frame leaves the FFT
FILL = 142

SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
RTL = ["rtl/clock_gate.sv", "rtl/sram_1p64x64.sv", "rtl/fft_stage.sv", "rtl/fft_twiddle.sv",
       "rtl/fft_twiddle_45.sv", "rtl/fft_ram_stage.sv", "rtl/fft128.sv"]
MACRO = [SRAM / "RM_IHPSG13_1P_64x64_c2_bm_bist.v", SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def read_dump(folder):
    """Samples and bins of a model dump, as arrays per frame."""
    samples = np.loadtxt(folder / "samples.txt", comments="#", dtype=np.int64)
    bins = np.loadtxt(folder / "fft_bins.txt", comments="#", dtype=np.int64)
    frames = int(samples[:, 0].max()) + 1
    inputs = samples[:, 2:4].reshape(frames, 128, 2)
    outputs = np.zeros((frames, 128, 2), dtype=np.int64)
    outputs[bins[:, 0], bins[:, 1]] = bins[:, 3:5]
    return inputs, outputs


def dump(scenario, frames, seed, build):
    """Run the model's dump script and read its samples and bins."""
    out = build / f"dump_{scenario}"
    print(f"fft_test: model dump {scenario}, {frames} frames", flush=True)
    subprocess.run([sys.executable, str(ROOT / "model/dump.py"), "--scenario", scenario, "--frames", str(frames),
                    "--seed", str(seed), "--out", str(out)], check=True, stdout=subprocess.DEVNULL)
    inputs, outputs = read_dump(out)
    check_i, check_q = model.fft128(inputs[..., 0], inputs[..., 1])
    if not (np.array_equal(check_i, outputs[..., 0]) and np.array_equal(check_q, outputs[..., 1])):
        raise SystemExit(f"fft_test: the {scenario} dump disagrees with the model's FFT")
    return inputs.reshape(-1, 2), outputs


def saturating_frames(rng, count):
    """Full-scale frames of square waves and quarter-turn phase patterns whose twiddle products clip."""
    found = []
    n = np.arange(128)
    corner = 255 + 255j
    while len(found) < count:
        kind = rng.integers(4)
        if kind == 0:
            period = int(2 ** rng.integers(1, 8))
            square = np.where((n + rng.integers(period)) % period < period // 2, 1, -1)
            frame = square * corner * 1j ** ((rng.integers(4) * n) % 4)
        elif kind == 1:
            frame = corner * 1j ** rng.integers(4, size=128)
        elif kind == 2:
            frame = corner * 1j ** ((rng.integers(1, 16) * n // 8 + rng.integers(4)) % 4)
        else:
            frame = corner * 1j ** ((n * n * rng.integers(1, 8) // 8 + rng.integers(4)) % 4)
        frame_i = np.round(frame.real).astype(np.int64)
        frame_q = np.round(frame.imag).astype(np.int64)
        bins_i, bins_q = model.fft128(frame_i, frame_q)
        exact = np.fft.fft(frame_i + 1j * frame_q)[model.BITREV]
        if np.max(np.abs(bins_i + 1j * bins_q - exact)) > 50:
            found.append(np.stack((frame_i, frame_q), axis=-1))
    return np.concatenate(found)


def valid_pattern(kind, samples, rng):
    """Cycle-by-cycle valid flags carrying the given number of samples."""
    flags = []
    sent = 0
    while sent < samples:
        if kind == "burst":
            flag = True
        elif kind == "adc":
            flag = len(flags) % 9 != 8
        elif kind == "random":
            flag = rng.random() < 0.5
        else:
            flag = rng.random() < 0.15
        flags.append(flag)
        sent += flag
    return flags


def expected_bins(samples):
    """Bins that leave the FFT for samples after one restart, in output order."""
    frames = len(samples) // 128
    result = []
    if frames == 0:
        return result
    frame_data = np.asarray(samples[:frames * 128]).reshape(frames, 128, 2)
    bins_i, bins_q = model.fft128(frame_data[..., 0], frame_data[..., 1])
    for frame in range(frames):
        for position in range(128):
            if 128 * frame + FILL + position < len(samples):
                result.append((position, int(bins_i[frame, position]), int(bins_q[frame, position])))
    return result


def build_stimulus(segments, rng):
    """Lines of valid, I, Q, restart; each segment after the first starts with a restart."""
    lines = []
    expected = []
    for number, (kind, samples, start) in enumerate(segments):
        if number > 0:
            if start == "with_sample":
                lines.append((1, int(rng.integers(-255, 256)), int(rng.integers(-255, 256)), 1))
            else:
                lines.append((0, 0, 0, 1))
        flags = valid_pattern(kind, len(samples), rng)
        index = 0
        for flag in flags:
            if flag:
                lines.append((1, int(samples[index][0]), int(samples[index][1]), 0))
                index += 1
            else:
                lines.append((0, 0, 0, 0))
        expected.extend(expected_bins(samples))
    return lines, expected


def simulate(stimulus, build, simulator):
    """Run the testbench on a stimulus file and return the recorded bins."""
    output = build / "fft_out.txt"
    if simulator == "icarus":
        image = build / "fft_tb.vvp"
        subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), *RTL, *map(str, MACRO),
                        "tests/unit/fft_tb.sv"], check=True, cwd=ROOT)
        command = ["vvp", "-n", str(image), f"+stimulus={stimulus}", f"+output={output}"]
    else:
        folder = build / "verilator"
        subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
                        "-DFUNCTIONAL", "--top-module", "fft_tb", "--Mdir", str(folder), "-o", "fft_tb",
                        *RTL, *map(str, MACRO), "tests/unit/fft_tb.sv"], check=True, cwd=ROOT,
                       stdout=subprocess.DEVNULL)
        command = [str(folder / "fft_tb"), f"+stimulus={stimulus}", f"+output={output}"]
    log = subprocess.run(command, check=True, cwd=ROOT, capture_output=True, text=True).stdout
    print(log, end="", flush=True)
    if "ERROR" in log:
        raise SystemExit("fft_test: the testbench reported an error")
    recorded = []
    for line in output.read_text().split("\n"):
        if line.strip():
            cycle, position, value_i, value_q = (int(field) for field in line.split())
            recorded.append((position, value_i, value_q, cycle))
    return recorded


def compare(recorded, expected):
    """Count mismatches between recorded and expected bins and show the first few."""
    errors = 0
    for number, (got, want) in enumerate(zip(recorded, expected)):
        if got[:3] != want:
            if errors < 10:
                print(f"bin {number} (cycle {got[3]}): got position {got[0]} ({got[1]}, {got[2]}),"
                      f" expected position {want[0]} ({want[1]}, {want[2]})")
            errors += 1
    if len(recorded) != len(expected):
        print(f"got {len(recorded)} bins, expected {len(expected)}")
        errors += 1
    return errors


def main():
    parser = argparse.ArgumentParser(description="Compare fft128 with the reference model.")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--build", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("UNIT_BUILD", ROOT / "build/unit")) / "fft")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)

    # Reference dumps and frames that clip in the twiddles
    random_samples, random_bins = dump("random", 24, arguments.seed, build)
    packet_samples, packet_bins = dump("packets", 40, arguments.seed, build)
    print("fft_test: searching for frames that saturate the twiddles", flush=True)
    clipping = saturating_frames(rng, 30)
    noise = rng.integers(-255, 256, (128 * 20, 2))

    # Segments: samples after a restart, the pattern of valid cycles, and how the restart comes
    segments = [
        ("burst", random_samples, "idle"),
        ("adc", packet_samples, "idle"),
        ("random", clipping, "idle"),
        ("sparse", noise[:128 * 4 + 77], "with_sample"),
        ("adc", noise[:128 * 3 + FILL + 20], "idle"),
        ("burst", noise[:128 + FILL - 1], "with_sample"),
        ("burst", noise[:128 + FILL], "idle"),
        ("random", noise[:40], "idle"),
        ("burst", [], "idle"),
        ("adc", noise[128 * 5:128 * 20], "with_sample"),
    ]
    lines, expected = build_stimulus(segments, rng)
    stimulus = build / "fft_stimulus.txt"
    stimulus.write_text("".join(f"{v} {i} {q} {r}\n" for v, i, q, r in lines))
    print(f"fft_test: {len(lines)} cycles, {len(expected)} bins expected, simulating with {arguments.simulator}",
          flush=True)

    # Check the model's own dumps against the bins of whole frames of their segments
    first = expected[:len(expected_bins(random_samples))]
    dumped = [(p, int(random_bins[f, p, 0]), int(random_bins[f, p, 1]))
              for f in range(len(random_bins)) for p in range(128) if 128 * f + FILL + p < len(random_samples)]
    if first != dumped:
        raise SystemExit("fft_test: expected bins disagree with the model dump")

    recorded = simulate(stimulus, build, arguments.simulator)
    errors = compare(recorded, expected)
    if errors:
        print(f"FFT FAIL: {errors} mismatches")
        return 1
    print(f"fft_test: {len(recorded)} bins match the model")
    print("FFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
