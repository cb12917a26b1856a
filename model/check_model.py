# Self-checks of the reference model

import pathlib
import sys
import time

# Put the repository root first so that model/signal.py does not shadow the standard signal module
sys.path[0] = str(pathlib.Path(__file__).resolve().parent.parent)

import numpy as np

from model import savona_rx_model as model
from model import signal as gfsk

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name} {detail}", flush=True)


# Frames of the FFT check: python3 model/check_model.py --fft-frames N draws N instead of 2000
FFT_FRAMES = int(sys.argv[sys.argv.index("--fft-frames") + 1]) if "--fft-frames" in sys.argv else 2000


def check_fft():
    # Inputs within +-180 never saturate a twiddle stage, so only rounding is left
    rng = np.random.default_rng(11)
    samples_i = rng.integers(-180, 181, (FFT_FRAMES, 128))
    samples_q = rng.integers(-180, 181, (FFT_FRAMES, 128))
    out_i, out_q = model.fft128(samples_i, samples_q)
    reference = np.fft.fft(samples_i + 1j * samples_q, axis=1)[:, model.BITREV]
    error = np.abs(out_i + 1j * out_q - reference)
    rms = float(np.sqrt(np.mean(error ** 2)))
    component = max(np.abs(out_i - reference.real).max(), np.abs(out_q - reference.imag).max())
    check("fft against numpy", error.max() <= 32 and rms <= 4,
          f"{FFT_FRAMES} frames, max {error.max():.2f} ({component:.2f} in one component) rms {rms:.2f} LSB")

    # Full scale stays within 16 bits
    full = np.full((1, 128), 255)
    out_i, out_q = model.fft128(full, full)
    check("fft full-scale DC bin", out_i[0, 0] == 32640 and out_q[0, 0] == 32640, f"{out_i[0, 0]} {out_q[0, 0]}")


def check_dc():
    rng = np.random.default_rng(12)
    samples = rng.integers(-128, 88, 60000) + 40
    scalar = []
    accumulator = 0
    for sample in samples.tolist():
        output, accumulator = model.dc_step(sample, accumulator, 1)
        scalar.append(output)
    block, block_accumulator = model.dc_block(samples[None, :], [0], 1)
    check("dc removal scalar equals block", scalar == block[0].tolist() and accumulator == int(block_accumulator[0]))
    tail = np.mean(scalar[-1000:])
    check("dc removal settles", abs(tail) < 2, f"mean {tail:.2f}")


def check_cordic():
    rng = np.random.default_rng(13)
    lag = rng.integers(-2 ** 30, 2 ** 30, (2, 4000))
    ones = np.ones(4000, dtype=np.int64)
    result = model.disc_visits(lag[0], lag[1], ones, 0 * ones, np.zeros(4000, dtype=bool), 0 * ones,
                               0 * ones, np.ones(4000, dtype=bool), 0 * ones,
                               {"energy_thresh": 0, "guard": 32, "fb_weight": 4, "cfo_shift": 5})
    angle = np.angle(lag[0] + 1j * lag[1]) * 512 / np.pi
    error = np.abs(model.wrap(np.round(angle).astype(np.int64) - result["phi"], 10))
    check("cordic phase", error.max() <= 4, f"max {error.max()} units")


def configured_receiver(sync_word, trace=False):
    receiver = model.Receiver(num_hyp=4, trace=trace)
    receiver.write_reg(model.REG_SYNC_BASE + 6, sync_word & 0xFFFFFFFF)
    receiver.write_reg(model.REG_SYNC_BASE + 7, sync_word >> 32)
    receiver.write_reg(model.REG_CORR, 4 | (1 << (16 + 3)))
    return receiver


def expected_channel(bits, channel, hyp):
    # START, TIMESTAMP, DATA words, END(ENERGY) with the partial bits
    words = [(1 << 29) | (channel << 21) | (hyp << 17), None]
    for start in range(0, len(bits) - 15, 16):
        value = int("".join(str(bit) for bit in bits[start:start + 16]), 2)
        words.append((2 << 29) | (channel << 21) | value)
    rest = bits[len(bits) // 16 * 16:]
    partial = int("".join(str(bit) for bit in rest), 2) << (15 - len(rest)) if rest else 0
    words.append((3 << 29) | (channel << 21) | (len(rest) << 15) | partial)
    return words


def check_packet():
    rng = np.random.default_rng(14)
    sync_word = gfsk.random_sync_word(rng)
    payload = rng.integers(0, 2, 150).tolist()
    bits = gfsk.packet_bits(sync_word, payload)
    channels = (5, 39, 60, 78)
    transmitters = [gfsk.Transmitter(bits, channel, start=20 + 3 * n, offset=0.5, cfo_hz=15e3, amplitude=24,
                                     phase=float(n)) for n, channel in enumerate(channels)]
    words = gfsk.adc_stream(260, transmitters, snr_db=30, rng=rng)
    receiver = configured_receiver(sync_word, trace=True)
    started = time.time()
    receiver.adc_words(words)
    elapsed = time.time() - started
    check("260-frame scenario run time, traced", elapsed < 5, f"{elapsed:.2f} s")
    for n, channel in enumerate(channels):
        # Records follow the decisions after the flag, and those follow the payload
        records = receiver.channel_records(channel)
        visits = [visit for visit in receiver.visits if visit["channel"] == channel]
        flagged = [index for index, visit in enumerate(visits) if visit["flag"]]
        frame = records.starts[0][0] if records.starts else None
        received = []
        for visit in visits[flagged[0] + 1:] if flagged else []:
            if not visit["epres"]:
                break
            received.append(visit["decision"])
        errors = sum(a != b for a, b in zip(received, payload))
        check(f"packet on channel {channel}", list(records) == expected_channel(received, channel, 3)
              and frame == 20 + 3 * n + 68 and len(received) >= len(payload) - 1 and errors <= 3,
              f"{len(records)} words, flag in frame {frame}, {len(received)} bits, {errors} bit errors")
    decisions = receiver.decision_records()
    check("one decision record a frame", len(decisions) == 260 and decisions[-1][0] & 0x1FFFFF == 259)


def check_restart():
    rng = np.random.default_rng(15)
    sync_word = gfsk.random_sync_word(rng)
    bits = gfsk.packet_bits(sync_word, rng.integers(0, 2, 200).tolist())
    words = gfsk.adc_stream(150, [gfsk.Transmitter(bits, 30, start=10, offset=0.4, amplitude=20)], snr_db=30, rng=rng)

    # Cut the last frame's output at position 70 and compare with a run that never saw its tail
    cut = configured_receiver(sync_word, trace=True)
    cut.adc_words(words[:64 * 120])
    cut.restart(emitted=70)
    whole = configured_receiver(sync_word, trace=True)
    whole.adc_words(words[:64 * 119])
    kept = [visit for visit in cut.visits if visit["frame"] == 119]
    check("restart cuts the last frame", cut.frames_done == 119 and all(visit["position"] < 70 for visit in kept)
          and len(kept) > 0 and cut.visits[:len(whole.visits)] == whole.visits and cut.read_reg(model.REG_GAP_COUNT) == 1)

    # The packet open across the restart ends truncated at the channel's next visit
    cut.adc_words(words[64 * 120:])
    records = cut.channel_records(30)
    ends = [word for word in records if word is not None and word >> 29 == 3]
    check("restart truncates the open packet", len(ends) >= 1 and (ends[0] >> 19) & 3 == model.END_TRUNC,
          f"first end reason {(ends[0] >> 19) & 3 if ends else None}")


def check_loss():
    rng = np.random.default_rng(16)
    sync_word = gfsk.random_sync_word(rng)
    bits = gfsk.packet_bits(sync_word, rng.integers(0, 2, 100).tolist())
    transmitters = [gfsk.Transmitter(bits, 10, start=5, offset=0.5, amplitude=20),
                    gfsk.Transmitter(bits, 50, start=250, offset=0.5, amplitude=20)]
    words = gfsk.adc_stream(420, transmitters, snr_db=30, rng=rng)
    receiver = configured_receiver(sync_word)
    receiver.use_buffer(256)
    receiver.adc_words(words)
    records = receiver.all_records()
    first_flagged = next((index for index, (word, kind, _) in enumerate(records)
                          if kind not in ("raw", "timestamp") and (word >> 28) & 1), None)
    check("full buffer drops decision records", receiver.read_reg(model.REG_DEC_DROP) > 0 and len(records) <= 256,
          f"{len(records)} words, DEC_DROP {receiver.read_reg(model.REG_DEC_DROP)}")
    check("start refused when full", receiver.read_reg(model.REG_PKT_DROP) >= 1 and receiver.channel_records(50) == [],
          f"PKT_DROP {receiver.read_reg(model.REG_PKT_DROP)}")

    # Drained, the next record carries the loss flag
    receiver.drain(256)
    receiver.adc_words(gfsk.adc_stream(2, [], rng=rng))
    last = receiver.all_records()
    flagged = [word for word, kind, _ in last[len(records):] if kind == "decision"]
    check("loss flag on the next record", first_flagged is None and flagged and (flagged[0] >> 28) & 1 == 1
          and all((word >> 28) & 1 == 0 for word in flagged[1:]))


def check_registers():
    receiver = model.Receiver(num_hyp=6)
    expected = {0x00: 0x53520006, 0x01: 3, 0x03: 0x100000, 0x04: 32, 0x05: 0x54, 0x06: 4, 0x07: 2880,
                0x08: 0xFFFFFFFF, 0x09: 0xFFFFFFFF, 0x0A: 0x7FFF, 0x0B: 0, 0x0C: 0, 0x0D: 0, 0x0E: 0}
    check("register reset values", all(receiver.read_reg(address) == value for address, value in expected.items()))
    receiver.write_reg(0x03, 0xFFFFFFFF)
    receiver.write_reg(0x06, 0xFFFFFFFF)
    receiver.write_reg(0x0A, 0xFFFFFFFF)
    receiver.write_reg(0x10 + 2 * 6, 0x1234)
    check("register field masks", receiver.read_reg(0x03) == 0x7FFFFFFF and receiver.read_reg(0x06) == 0x003F007F
          and receiver.read_reg(0x0A) == 0x7FFF and receiver.read_reg(0x10 + 2 * 6) == 0
          and receiver.read_reg(0x3F) == 0)


for step in (check_fft, check_dc, check_cordic, check_packet, check_restart, check_loss, check_registers):
    print(f"running {step.__name__}", flush=True)
    step()
print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
