# Bit error rate against frame offset, adjacent-channel interference and slicer settings

import argparse
import os
import pathlib
import sys
import time

# Put the repository root first so that model/signal.py does not shadow the standard signal module
ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path[0] = str(ROOT)
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import multiprocessing

import numpy as np

from model import savona_rx_model as model
from model import signal as gfsk

DESCRIPTION = """\
Bit error rates of the decision bits of one channel, from the bit-exact arithmetic of the model.

  offset    against the frame-to-symbol offset (0 to 0.9 symbol), FB_WEIGHT 4 and 0, CFO_SHIFT 5 and 3
  adjacent  against an interferer 1, 2 and 3 MHz above the wanted channel at several power ratios,
            CFO_SHIFT 5 and 3
  settings  FB_WEIGHT 0 to 12 at four offsets, CFO_SHIFT 1 to 7 with carrier offsets up to 100 kHz
  all       the three in turn

Each stream is one long burst of random bits, noise at --snr dB in the 1 MHz channel (Es/N0).
Results are printed and written to OUT/sweep_NAME.txt (build/model by default).
"""

START_FRAME = 2
SKIP_BITS = 12
TAIL_BITS = 4
ACCESS_BITS = 68
DEFAULTS = {"energy_thresh": 0x100000, "guard": 32, "fb_weight": 4, "cfo_shift": 5}
DEFAULT_CORR_THRESH = 4

# Reset CFO_SHIFT first
SHIFTS = (5, 3)


def channel_bins(words, channel):
    """DC removal and FFT of every stream; returns the channel's bin per frame, shape (streams, frames)."""
    words = np.asarray(words, dtype=np.int64)
    streams = words.shape[0]
    bytes_ = [((words >> shift) & 0xFF) for shift in (0, 8, 16, 24)]
    bytes_ = [np.where(value >= 128, value - 256, value) for value in bytes_]
    sample_i = np.stack((bytes_[0], bytes_[2]), axis=-1).reshape(streams, -1)
    sample_q = np.stack((bytes_[1], bytes_[3]), axis=-1).reshape(streams, -1)

    # I and Q of every stream run through one DC loop
    both, _ = model.dc_block(np.concatenate((sample_i, sample_q)), np.zeros(2 * streams, dtype=np.int64), 1)
    frames = both.shape[1] // model.FRAME_SAMPLES
    both = both[:, :frames * model.FRAME_SAMPLES].reshape(2 * streams, frames, model.FRAME_SAMPLES)
    position = int(np.nonzero(model.BITREV == model.BIN_OF_CHANNEL[channel])[0][0])
    bins_i = np.empty((streams, frames), dtype=np.int64)
    bins_q = np.empty((streams, frames), dtype=np.int64)
    for stream in range(streams):
        out_i, out_q = model.fft128(both[stream], both[streams + stream])
        bins_i[stream] = out_i[:, position]
        bins_q[stream] = out_q[:, position]
    return bins_i, bins_q


def demodulate(bins_i, bins_q, settings):
    """Decision bits of every stream under every setting; returns shape (settings, streams, frames)."""
    count = len(settings)
    streams, frames = bins_i.shape
    config = {name: np.repeat([setting[name] for setting in settings], streams) for name in DEFAULTS}
    xi = np.tile(bins_i, (count, 1))
    xq = np.tile(bins_q, (count, 1))
    size = count * streams
    prev_i = np.zeros(size, dtype=np.int64)
    prev_q = np.zeros(size, dtype=np.int64)
    cfo = np.zeros(size, dtype=np.int64)
    idle = np.zeros(size, dtype=np.int64)
    hist_epres = np.zeros(size, dtype=bool)
    hist_soft = np.zeros(size, dtype=np.int64)
    decisions = np.zeros((size, frames), dtype=np.int64)
    for frame in range(frames):
        first = np.full(size, frame == 0)
        result = model.disc_visits(xi[:, frame], xq[:, frame], prev_i, prev_q, first, cfo, idle, hist_epres,
                                   hist_soft, config)
        decisions[:, frame] = result["decision"]
        prev_i = xi[:, frame]
        prev_q = xq[:, frame]
        cfo = result["cfo"]
        idle = result["idle"]
        hist_epres = result["epres"]
        hist_soft = result["hist_soft"]
    return decisions.reshape(count, streams, frames)


def error_counts(decisions, bits, first_bit, last_bit):
    """Errors and bits compared at the best frame lag; returns (errors, compared, lag)."""
    best = None
    for lag in range(0, 4):
        index = START_FRAME + lag + np.arange(first_bit, last_bit)
        errors = int(np.count_nonzero(decisions[:, index] != bits[:, first_bit:last_bit]))
        if best is None or errors < best[0]:
            best = (errors, bits.shape[0] * (last_bit - first_bit), lag)
    return best


def make_streams(rng, streams, frames, channel, offset, snr_db, amplitude, cfo_hz=0.0, interferer=None):
    """ADC words of streams bursts; interferer = (spacing MHz, ratio dB) or None."""
    count = frames - START_FRAME - 2
    bits = rng.integers(0, 2, (streams, count))
    words = []
    for stream in range(streams):
        wanted = gfsk.Transmitter(bits[stream], channel, START_FRAME, offset, cfo_hz, amplitude,
                                  float(rng.uniform(0, 2 * np.pi)))
        transmitters = [wanted]
        if interferer is not None:
            other = rng.integers(0, 2, count + 2)
            transmitters.append(gfsk.interferer(wanted, interferer[0], interferer[1], other,
                                                offset=float(rng.uniform(0, 1)) - 1,
                                                phase=float(rng.uniform(0, 2 * np.pi))))
        words.append(gfsk.adc_stream(frames, transmitters, snr_db=snr_db, rng=rng))
    return np.array(words), bits


def cross_check():
    # The batch path must give the same decisions as the Receiver
    rng = np.random.default_rng(3)
    words, _ = make_streams(rng, 1, 80, 20, 0.3, 17, 24.0, cfo_hz=30e3)
    receiver = model.Receiver(trace=True)
    receiver.adc_words(words[0])
    reference = [visit["decision"] for visit in receiver.visits if visit["channel"] == 20]
    bins_i, bins_q = channel_bins(words, 20)
    batch = demodulate(bins_i, bins_q, [DEFAULTS])[0, 0].tolist()
    if batch != reference:
        print("FAIL batch demodulation differs from the Receiver", flush=True)
        sys.exit(1)
    print("batch demodulation matches the Receiver", flush=True)


def offset_job(job):
    offset, arguments = job
    rng = np.random.default_rng(1000 + int(round(offset * 100)))
    words, bits = make_streams(rng, arguments.streams, arguments.frames, 20, offset, arguments.snr, 24.0)
    bins_i, bins_q = channel_bins(words, 20)
    settings = [dict(DEFAULTS, fb_weight=weight, cfo_shift=shift) for shift in SHIFTS for weight in (4, 0)]
    decisions = demodulate(bins_i, bins_q, settings)
    last = bits.shape[1] - TAIL_BITS
    return offset, [error_counts(decisions[n], bits, SKIP_BITS, last) for n in range(len(settings))]


def adjacent_job(job):
    spacing, ratio, arguments = job
    rng = np.random.default_rng(2000 + 100 * spacing + ratio)

    # Wanted burst small enough for the interferer to fit the 8-bit ADC
    amplitude = 8.0
    words, bits = make_streams(rng, arguments.streams, arguments.frames, 20, 0.5, arguments.snr, amplitude,
                               interferer=(spacing, ratio))
    bins_i, bins_q = channel_bins(words, 20)
    settings = [dict(DEFAULTS, energy_thresh=0x20000, cfo_shift=shift) for shift in SHIFTS]
    decisions = demodulate(bins_i, bins_q, settings)
    last = bits.shape[1] - TAIL_BITS
    return spacing, ratio, [error_counts(decisions[n], bits, SKIP_BITS, last) for n in range(len(settings))]


def weight_job(job):
    offset, arguments = job
    rng = np.random.default_rng(3000 + int(round(offset * 100)))
    words, bits = make_streams(rng, arguments.streams, arguments.frames, 20, offset, arguments.snr, 24.0)
    bins_i, bins_q = channel_bins(words, 20)
    settings = [dict(DEFAULTS, fb_weight=weight, cfo_shift=shift) for shift in SHIFTS for weight in range(0, 13)]
    decisions = demodulate(bins_i, bins_q, settings)
    last = bits.shape[1] - TAIL_BITS
    return offset, [error_counts(decisions[n], bits, SKIP_BITS, last) for n in range(len(settings))]


def shift_job(job):
    cfo_hz, arguments = job
    rng = np.random.default_rng(4000 + int(cfo_hz / 1000))

    # Short bursts; a burst is found when its sync word has at most CORR_THRESH errors
    frames = 160
    bursts = 4 * arguments.streams * arguments.frames // frames
    words, bits = make_streams(rng, bursts, frames, 20, 0.5, arguments.snr, 24.0, cfo_hz=cfo_hz)
    bins_i, bins_q = channel_bins(words, 20)
    settings = [dict(DEFAULTS, cfo_shift=shift) for shift in range(1, 8)]
    decisions = demodulate(bins_i, bins_q, settings)
    last = bits.shape[1] - TAIL_BITS
    found = []
    payload = []
    for n in range(len(settings)):
        lag = error_counts(decisions[n], bits, ACCESS_BITS, last)[2]
        index = START_FRAME + lag + np.arange(4, ACCESS_BITS)
        sync_errors = np.count_nonzero(decisions[n][:, index] != bits[:, 4:ACCESS_BITS], axis=1)
        found.append(float(np.mean(sync_errors <= DEFAULT_CORR_THRESH)))
        payload.append(error_counts(decisions[n], bits, ACCESS_BITS, last))
    return cfo_hz, found, payload


def rate(counts):
    return counts[0] / counts[1]


def run_offset(pool, arguments, lines):
    offsets = [round(0.1 * n, 1) for n in range(10)]
    lines.append(f"Bit errors against frame offset, channel 20, {arguments.snr} dB Es/N0, no carrier offset, "
                 f"{arguments.streams * (arguments.frames - START_FRAME - 2 - SKIP_BITS - TAIL_BITS)} bits a point")
    lines.append(f"{'offset':>8} " + " ".join(f"{f'FB {weight} CFO {shift}':>12}" for shift in SHIFTS for weight in (4, 0)))
    for offset, counts in pool.imap(offset_job, [(offset, arguments) for offset in offsets]):
        lines.append(f"{offset:8.1f} " + " ".join(f"{rate(count):12.2e}" for count in counts))
        print(lines[-1], flush=True)


def run_adjacent(pool, arguments, lines):
    ratios = [-10, -5, 0, 5, 10, 15, 20]
    jobs = [(spacing, ratio, arguments) for spacing in (1, 2, 3) for ratio in ratios]
    table = {}
    for spacing, ratio, counts in pool.imap(adjacent_job, jobs):
        table[(spacing, ratio)] = counts
        print(f"  {spacing} MHz {ratio:+d} dB: " + " ".join(f"{rate(count):.2e}" for count in counts), flush=True)
    for index, shift in enumerate(SHIFTS):
        lines.append(f"Bit errors of channel 20 (offset 0.5) against an interferer above it, {arguments.snr} dB Es/N0, "
                     f"wanted 8 LSB, ENERGY_THRESH 0x20000, CFO_SHIFT {shift}")
        lines.append(f"{'ratio dB':>8} " + " ".join(f"{f'{spacing} MHz':>10}" for spacing in (1, 2, 3)))
        for ratio in ratios:
            lines.append(f"{ratio:+8d} " + " ".join(f"{rate(table[(spacing, ratio)][index]):10.2e}" for spacing in (1, 2, 3)))


def run_settings(pool, arguments, lines):
    offsets = (0.0, 0.25, 0.5, 0.75)
    table = {}
    for offset, counts in pool.imap(weight_job, [(offset, arguments) for offset in offsets]):
        table[offset] = counts
        print(f"  offset {offset} done", flush=True)
    lines.append(f"Bit errors against FB_WEIGHT, channel 20, {arguments.snr} dB Es/N0, CFO_SHIFT 5 and 3")
    lines.append(f"{'weight':>8} " + " ".join(f"{f'{offset}/{shift}':>9}" for shift in SHIFTS for offset in offsets))
    for weight in range(0, 13):
        lines.append(f"{weight:8d} " + " ".join(f"{rate(table[offset][13 * index + weight]):9.2e}"
                                               for index in range(len(SHIFTS)) for offset in offsets))
    carriers = (0.0, 40e3, 75e3, 100e3)
    table = {}
    for cfo_hz, found, payload in pool.imap(shift_job, [(cfo, arguments) for cfo in carriers]):
        table[cfo_hz] = (found, payload)
        print(f"  carrier offset {cfo_hz / 1000:.0f} kHz done", flush=True)
    lines.append(f"Sync words found (at most {DEFAULT_CORR_THRESH} errors) and payload bit errors against CFO_SHIFT, "
                 f"offset 0.5, {arguments.snr} dB Es/N0, {4 * arguments.streams * arguments.frames // 160} bursts a point")
    lines.append(f"{'shift':>8} " + " ".join(f"{f'{int(cfo / 1000)} kHz found':>15} {'payload':>8}" for cfo in carriers))
    for shift in range(1, 8):
        lines.append(f"{shift:8d} " + " ".join(f"{table[cfo][0][shift - 1]:15.3f} {rate(table[cfo][1][shift - 1]):8.2e}"
                                               for cfo in carriers))


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sweep", choices=("offset", "adjacent", "settings", "all"))
    parser.add_argument("--snr", type=float, default=17.0, help="Es/N0 in dB (default 17)")
    parser.add_argument("--streams", type=int, default=8, help="bursts a point (default 8)")
    parser.add_argument("--frames", type=int, default=2000, help="frames a burst (default 2000)")
    parser.add_argument("--threads", type=int, default=2, help="worker processes (default 2)")
    parser.add_argument("--out", default=str(ROOT / "build" / "model"), help="folder of the result files")
    arguments = parser.parse_args()
    cross_check()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    names = ("offset", "adjacent", "settings") if arguments.sweep == "all" else (arguments.sweep,)
    runs = {"offset": run_offset, "adjacent": run_adjacent, "settings": run_settings}
    with multiprocessing.Pool(arguments.threads) as pool:
        for name in names:
            started = time.time()
            print(f"sweep {name}", flush=True)
            lines = [f"# model/sweep.py {name} --snr {arguments.snr} --streams {arguments.streams} "
                     f"--frames {arguments.frames}"]
            runs[name](pool, arguments, lines)
            lines.append(f"# {time.time() - started:.0f} s")
            print("\n".join(lines), flush=True)
            (out / f"sweep_{name}.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
