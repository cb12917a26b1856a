#!/usr/bin/env python3
# Discriminator and correlator test vectors from the reference model

import argparse
import pathlib
import sys

# Put the repository root first so that model/signal.py does not shadow the standard signal module
ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path[0] = str(ROOT)

import numpy as np

from model import dump
from model import savona_rx_model as model

DESCRIPTION = """\
Write FFT frames, per-frame settings and the expected channel visits of one
scenario for the discriminator and correlator testbench.

Files written to OUT:
  frames.txt  per frame: F INDEX RESTART RESET ENERGY_THRESH GUARD FB_WEIGHT CFO_SHIFT
              MASK CORR_THRESH HYP_EN, one line S WORD per sync word, then 128 lines
              B POSITION I Q (ENERGY_THRESH, MASK, HYP_EN and WORD in hex)
  visits.txt  per unmasked visit of every frame not cut by a reset, in output order:
              FRAME POSITION CHANNEL FIRST1 FIRST2 EPRES CLEAR VALID DECISION FLAG HYP
              WINDOW HISTORY LAG_RE LAG_IM (WINDOW and HISTORY in hex)

RESET = 1 marks a frame that a core reset cuts part way; the model skips it,
as the hardware drops its visits, and starts again from reset state.

Scenarios:
  packets  GFSK packets of the model's packet scenario, with restarts, resets,
           masks and slicer settings changing between frames
  random   full-scale random bins and extreme values under random settings
"""

def packet_frames(frames, rng, num_hyp):
    """FFT frames of the model's packet scenario."""
    receiver = model.Receiver(num_hyp=num_hyp, trace=True)
    writes, words, events = dump.packets_scenario(frames, rng, receiver)
    for address, value in writes:
        receiver.write_reg(address, value)
    receiver.adc_words(words)
    sync = list(receiver.sync)
    hyp_en = receiver.hyp_en
    return [np.array(frame, dtype=np.int64) for frame in receiver.fft_frames], sync, hyp_en


def random_frames(frames, rng, num_hyp):
    """Full-scale random bins, with some frames of extreme and small values."""
    result = []
    for index in range(frames):
        kind = index % 5
        if kind == 3:
            values = rng.choice([-32767, 32767, 0, 1, -1, 16384, -16384], (128, 2))
        elif kind == 4:
            values = rng.integers(-40, 41, (128, 2))
        else:
            values = rng.integers(-32767, 32768, (128, 2))
        result.append(values.astype(np.int64))
    sync = [int(rng.integers(0, 1 << 63)) | (int(rng.integers(0, 2)) << 63) for _ in range(num_hyp)]
    return result, sync, int(rng.integers(1, 1 << num_hyp))


def settings_schedule(count, rng, scenario, hyp_en, num_hyp):
    """Per-frame settings and events."""
    schedule = []
    settings = {
        "energy_thresh": 0x0010_0000 if scenario == "packets" else 0x1000,
        "guard": 32,
        "fb_weight": 4,
        "cfo_shift": 5,
        "mask": (1 << model.NUM_CHANNELS) - 1,
        "corr_thresh": 4,
        "hyp_en": hyp_en,
    }
    # Leave the packets undisturbed until most of them have passed
    quiet = int(0.7 * count) if scenario == "packets" else 4
    for index in range(count):
        event = {"restart": 0, "reset": 0}
        draw = rng.random()
        if index <= quiet:
            schedule.append((event, dict(settings)))
            continue

        # Restarts and resets between frames
        if draw < 0.04:
            event["restart"] = 1
        elif draw < 0.06:
            event["reset"] = 1

        # Change settings now and then
        if rng.random() < 0.1:
            settings["fb_weight"] = int(rng.integers(0, 16))
            settings["cfo_shift"] = int(rng.integers(0, 8))
        if rng.random() < 0.05:
            settings["guard"] = int(rng.choice([0, 1, 2, 5, 32, 255]))
        if rng.random() < 0.08:
            bits = rng.random(model.NUM_CHANNELS) < 0.8
            settings["mask"] = sum(1 << channel for channel in range(model.NUM_CHANNELS) if bits[channel])
        elif rng.random() < 0.1:
            settings["mask"] = (1 << model.NUM_CHANNELS) - 1
        if scenario == "random" and rng.random() < 0.1:
            settings["energy_thresh"] = int(rng.choice([0, 0x1000, 0x100000, 0x10000000, 0x7FFFFFFF]))
            settings["corr_thresh"] = int(rng.integers(0, 128))
            settings["hyp_en"] = int(rng.integers(0, 1 << num_hyp))
        schedule.append((event, dict(settings)))
    return schedule


def apply_settings(receiver, settings, sync):
    receiver.write_reg(model.REG_ENERGY_THRESH, settings["energy_thresh"])
    receiver.write_reg(model.REG_GUARD, settings["guard"])
    receiver.write_reg(model.REG_SLICER, settings["fb_weight"] | (settings["cfo_shift"] << 4))
    receiver.write_reg(model.REG_CORR, settings["corr_thresh"] | (settings["hyp_en"] << 16))
    for word in range(3):
        receiver.write_reg(model.REG_MASK0 + word, (settings["mask"] >> (32 * word)) & 0xFFFFFFFF)
    for hyp, value in enumerate(sync):
        receiver.write_reg(model.REG_SYNC_BASE + 2 * hyp, value & 0xFFFFFFFF)
        receiver.write_reg(model.REG_SYNC_BASE + 2 * hyp + 1, value >> 32)


def history_word(visit):
    soft = visit["soft"] if visit["valid"] else 0
    return ((visit["cfo"] & 0x3FFF) << 18) | (visit["idle"] << 10) | (int(visit["epres"]) << 9) | ((soft & 0x3F) << 3)


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--scenario", choices=("packets", "random"), default="packets")
    parser.add_argument("--frames", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--num-hyp", type=int, default=4, help="NUM_HYP of the correlator (default 4)")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)

    # Build the frames
    print(f"disc_corr_vectors: {arguments.scenario}, {arguments.frames} frames, seed {arguments.seed}", flush=True)
    if arguments.scenario == "packets":
        frames, sync, hyp_en = packet_frames(arguments.frames, rng, arguments.num_hyp)
    else:
        frames, sync, hyp_en = random_frames(arguments.frames, rng, arguments.num_hyp)
    schedule = settings_schedule(len(frames), rng, arguments.scenario, hyp_en, arguments.num_hyp)

    # Replay the frames through the model's channel visits
    receiver = model.Receiver(num_hyp=arguments.num_hyp, trace=True)
    expected = []
    for index, (bins, (event, settings)) in enumerate(zip(frames, schedule)):
        if event["restart"]:
            receiver.restart()
        if event["reset"]:
            receiver.core_reset()
            continue
        apply_settings(receiver, settings, sync)
        start = len(receiver.visits)
        receiver._process_frame(bins[:, 0], bins[:, 1], model.FRAME_SAMPLES)
        for visit in receiver.visits[start:]:
            if not visit["masked"]:
                expected.append((index, visit))

    # Write the frames
    header = (f"# generated by tests/unit/disc_corr_vectors.py --scenario {arguments.scenario} "
              f"--frames {arguments.frames} --seed {arguments.seed} --num-hyp {arguments.num_hyp}\n")
    with open(arguments.out / "frames.txt", "w") as handle:
        handle.write(header)
        for index, (bins, (event, settings)) in enumerate(zip(frames, schedule)):
            fields = [f"F {index}", event["restart"], event["reset"], f"{settings['energy_thresh']:x}",
                      settings["guard"], settings["fb_weight"], settings["cfo_shift"], f"{settings['mask']:x}",
                      settings["corr_thresh"], f"{settings['hyp_en']:x}"]
            handle.write(" ".join(str(field) for field in fields) + "\n")
            handle.writelines(f"S {word:x}\n" for word in sync)
            handle.writelines(f"B {position} {bins[position, 0]} {bins[position, 1]}\n"
                              for position in range(model.FRAME_SAMPLES))

    # Write the expected visits
    with open(arguments.out / "visits.txt", "w") as handle:
        handle.write(header)
        for index, visit in expected:
            fields = [index, visit["position"], visit["channel"], int(visit["first1"]), int(visit["first2"]),
                      int(visit["epres"]), int(visit["clear"]), int(visit["valid"]), visit["decision"],
                      int(visit["flag"]), visit["hyp"], f"{visit['window']:x}", f"{history_word(visit):x}",
                      visit["lag_re"], visit["lag_im"]]
            handle.write(" ".join(str(field) for field in fields) + "\n")
    flags = sum(1 for _, visit in expected if visit["flag"])
    firsts = sum(1 for _, visit in expected if visit["first1"] or visit["first2"])
    print(f"disc_corr_vectors: {len(frames)} frames, {len(expected)} visits, {flags} flags, {firsts} first visits",
          flush=True)


if __name__ == "__main__":
    main()
