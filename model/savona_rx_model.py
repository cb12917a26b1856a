# savona_rx bit-exact reference model

import numpy as np

# Frame and channel geometry
FRAME_SAMPLES = 128
NUM_CHANNELS = 79
LO_CHANNEL = 39


def bitrev7(value):
    result = 0
    for _ in range(7):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV = np.array([bitrev7(p) for p in range(FRAME_SAMPLES)], dtype=np.int64)
CHANNEL_OF_BIN = np.full(FRAME_SAMPLES, -1, dtype=np.int64)
for _channel in range(NUM_CHANNELS):
    CHANNEL_OF_BIN[(_channel - LO_CHANNEL) % FRAME_SAMPLES] = _channel
BIN_OF_CHANNEL = np.array([(k - LO_CHANNEL) % FRAME_SAMPLES for k in range(NUM_CHANNELS)], dtype=np.int64)

# Channel visits of one frame in output-position order
VISIT_POSITIONS = np.array([p for p in range(FRAME_SAMPLES) if CHANNEL_OF_BIN[BITREV[p]] >= 0], dtype=np.int64)
VISIT_CHANNELS = CHANNEL_OF_BIN[BITREV[VISIT_POSITIONS]]

# Record types
REC_START = 1
REC_DATA = 2
REC_END = 3
REC_DECISION = 4

# End reasons
END_ENERGY = 0
END_LENGTH = 1
END_TRUNC = 2
END_LOST = 3

# Tracker states
IDLE = 0
ACTIVE = 1
DROP = 2

# Register addresses
REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_ENERGY_THRESH = 0x03
REG_GUARD = 0x04
REG_SLICER = 0x05
REG_CORR = 0x06
REG_MAX_BITS = 0x07
REG_MASK0 = 0x08
REG_MASK1 = 0x09
REG_MASK2 = 0x0A
REG_PKT_DROP = 0x0B
REG_DEC_DROP = 0x0C
REG_FRAME = 0x0D
REG_GAP_COUNT = 0x0E
REG_SYNC_BASE = 0x10
REG_VALID1 = 0x30
REG_VALID2 = 0x34

# CORDIC arctangent table, phase unit 2*pi/1024
ATAN = (128, 76, 40, 20, 10, 5, 3, 1)

# Twiddle coefficients, Q1.14
TWIDDLE_C = np.array([int(np.floor(16384 * np.cos(2 * np.pi * e / 128) + 0.5)) for e in range(128)], dtype=np.int64)
TWIDDLE_S = np.array([int(np.floor(16384 * np.sin(2 * np.pi * e / 128) + 0.5)) for e in range(128)], dtype=np.int64)

MASK64 = (1 << 64) - 1


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def unpack_adc_word(word):
    word &= 0xFFFFFFFF
    return ((signed8(word & 0xFF), signed8((word >> 8) & 0xFF)),
            (signed8((word >> 16) & 0xFF), signed8((word >> 24) & 0xFF)))


def dc_step(sample, accumulator, enable):
    # Apply to one component of one sample
    mean = accumulator >> 12
    if enable:
        output = max(-255, min(255, sample - mean))
    else:
        output = sample
    return output, wrap(accumulator + sample - mean, 21)


def dc_block(samples, accumulator, enable):
    # Apply to arrays of shape (streams, n)
    samples = np.asarray(samples, dtype=np.int64)
    accumulator = np.array(accumulator, dtype=np.int64)
    output = np.empty_like(samples)
    for n in range(samples.shape[-1]):
        x = samples[..., n]
        mean = accumulator >> 12
        output[..., n] = np.clip(x - mean, -255, 255) if enable else x
        accumulator = ((accumulator + x - mean + (1 << 20)) & ((1 << 21) - 1)) - (1 << 20)
    return output, accumulator


def _twiddle_exponents(stage):
    span = FRAME_SAMPLES >> stage
    block = 4 * span
    multiplier = FRAME_SAMPLES // block
    quarter_k = (0, 2, 1, 3)
    offsets = np.arange(FRAME_SAMPLES) % block
    quarter = offsets // span
    n3 = offsets % span
    k = np.array(quarter_k, dtype=np.int64)[quarter]
    return (k * n3 * multiplier) % FRAME_SAMPLES


TWIDDLE_EXPONENTS = {stage: _twiddle_exponents(stage) for stage in (2, 4, 6)}


def fft128(samples_i, samples_q):
    """Fixed-point FFT of frames of shape (..., 128); returns (i, q) in output-position order."""
    re = np.array(samples_i, dtype=np.int64)
    im = np.array(samples_q, dtype=np.int64)
    lead = re.shape[:-1]
    for stage in range(1, 8):
        span = FRAME_SAMPLES >> stage
        shape = lead + (FRAME_SAMPLES // (2 * span), 2, span)
        re = re.reshape(shape)
        im = im.reshape(shape)

        # Butterflies, exact
        sum_re = re[..., 0, :] + re[..., 1, :]
        sum_im = im[..., 0, :] + im[..., 1, :]
        diff_re = re[..., 0, :] - re[..., 1, :]
        diff_im = im[..., 0, :] - im[..., 1, :]

        # Rotate by -j in the last quarter of each block
        if stage in (1, 3, 5):
            half = span // 2
            rotated_re = diff_im[..., half:].copy()
            diff_im[..., half:] = -diff_re[..., half:]
            diff_re[..., half:] = rotated_re

        re = np.stack((sum_re, diff_re), axis=-2).reshape(lead + (FRAME_SAMPLES,))
        im = np.stack((sum_im, diff_im), axis=-2).reshape(lead + (FRAME_SAMPLES,))

        # Twiddle with rounding and saturation
        if stage in (2, 4, 6):
            exponent = TWIDDLE_EXPONENTS[stage]
            cos = TWIDDLE_C[exponent]
            sin = TWIDDLE_S[exponent]
            limit = (1 << (8 + stage)) - 1
            new_re = np.clip((re * cos + im * sin + 8192) >> 14, -limit, limit)
            new_im = np.clip((im * cos - re * sin + 8192) >> 14, -limit, limit)
            untouched = exponent == 0
            re = np.where(untouched, re, new_re)
            im = np.where(untouched, im, new_im)
    return re, im


def disc_visits(xi, xq, pi, pq, first, cfo, idle, hist_epres, hist_soft, config):
    """Discriminator arithmetic of a set of visits (numpy arrays, one element per visit)."""
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    pi = np.asarray(pi, dtype=np.int64)
    pq = np.asarray(pq, dtype=np.int64)
    first = np.asarray(first, dtype=bool)

    # History of a first visit
    cfo = np.where(first, 0, cfo)
    idle = np.where(first, 255, idle)
    hist_epres = np.where(first, False, hist_epres)
    hist_soft = np.where(first, 0, hist_soft)

    # Energy and clear decision
    energy = xi * xi + xq * xq
    epres = energy > config["energy_thresh"]
    clear = first | (epres & ~hist_epres & (idle >= config["guard"]))

    # Lag product
    lag_re = xi * pi + xq * pq
    lag_im = xq * pi - xi * pq

    # Normalize to 14 bits
    magnitude = np.abs(lag_re) | np.abs(lag_im)
    length = np.frexp(magnitude.astype(np.float64))[1].astype(np.int64)
    shift = np.maximum(0, length - 14)
    x0 = lag_re >> shift
    y0 = lag_im >> shift

    # Pre-rotate into the right half plane
    left_up = (x0 < 0) & (y0 >= 0)
    left_down = (x0 < 0) & (y0 < 0)
    x = np.where(left_up, y0, np.where(left_down, -y0, x0))
    y = np.where(left_up, -x0, np.where(left_down, x0, y0))
    z = np.where(left_up, 256, np.where(left_down, -256, 0))

    # CORDIC vectoring
    for step, angle in enumerate(ATAN):
        up = y >= 0
        next_x = np.where(up, x + (y >> step), x - (y >> step))
        next_y = np.where(up, y - (x >> step), y + (x >> step))
        z = np.where(up, z + angle, z - angle)
        x = next_x
        y = next_y
    phi = wrap(z, 10)

    # Carrier offset and decision feedback
    error = wrap(phi - (cfo >> 4), 10)
    feedback = (config["fb_weight"] * hist_soft) >> 1
    corrected = wrap(error - feedback, 10)
    bit = (corrected >= 0).astype(np.int64)
    soft = np.clip(corrected >> 3, -31, 31)
    valid = epres & ~clear

    # New history
    new_cfo = np.where(clear, 0, np.where(valid, wrap(cfo + ((error << 4) >> config["cfo_shift"]), 14), cfo))
    new_soft = np.where(valid, soft, 0)
    new_idle = np.where(epres, 0, np.minimum(idle + 1, 255))
    return {
        "energy": energy, "epres": epres, "clear": clear, "valid": valid,
        "lag_re": lag_re, "lag_im": lag_im, "phi": phi, "error": error, "feedback": feedback,
        "corrected": corrected, "bit": bit, "soft": soft, "decision": np.where(valid, bit, 0),
        "cfo": new_cfo, "idle": new_idle, "hist_soft": new_soft,
    }


def correlate(windows, sync_words, hyp_enable, threshold, valid):
    """Hamming distances of 64-bit windows (uint64 array) to the enabled sync words."""
    count = len(windows)
    enabled = [h for h in range(len(sync_words)) if (hyp_enable >> h) & 1]
    if not enabled:
        return np.zeros((count, 0), dtype=np.int64), np.zeros(count, dtype=bool), np.zeros(count, dtype=np.int64), enabled
    words = np.array([sync_words[h] for h in enabled], dtype=np.uint64)
    distances = np.bitwise_count(windows[:, None] ^ words[None, :]).astype(np.int64)
    best_index = np.argmin(distances, axis=1)
    best = distances[np.arange(count), best_index]
    hyp = np.array(enabled, dtype=np.int64)[best_index]
    flag = np.asarray(valid, dtype=bool) & (best <= threshold)
    return distances, flag, hyp, enabled


class Receiver:
    """Untimed model of savona_rx from ADC words to records."""

    def __init__(self, num_hyp=4, trace=False):
        if not 1 <= num_hyp <= 12:
            raise ValueError("num_hyp must be 1 to 12")
        self.num_hyp = num_hyp
        self.trace = trace
        self.room = None
        self.capacity = None
        self.occupancy = 0
        self.adc_link_up = True
        self.adc_overflow = False
        self.core_reset()

    # Resets

    def core_reset(self):
        self.ctrl = 0x3
        self.energy_thresh = 0x0010_0000
        self.guard = 32
        self.slicer = 0x54
        self.corr_thresh = 4
        self.hyp_en = 0
        self.max_bits = 2880
        self.mask = (1 << NUM_CHANNELS) - 1
        self.sync = [0] * self.num_hyp
        self.pkt_drop = 0
        self.dec_drop = 0
        self.gap_count = 0
        self.frame_number = 0
        self.frames_done = 0
        self.adc_overflow = False

        # Per-channel words and valid vectors
        self.prev_i = np.zeros(NUM_CHANNELS, dtype=np.int64)
        self.prev_q = np.zeros(NUM_CHANNELS, dtype=np.int64)
        self.cfo = np.zeros(NUM_CHANNELS, dtype=np.int64)
        self.idle = np.zeros(NUM_CHANNELS, dtype=np.int64)
        self.hist_epres = np.zeros(NUM_CHANNELS, dtype=bool)
        self.hist_soft = np.zeros(NUM_CHANNELS, dtype=np.int64)
        self.window = np.zeros(NUM_CHANNELS, dtype=np.uint64)
        self.valid1 = np.zeros(NUM_CHANNELS, dtype=bool)
        self.valid2 = np.zeros(NUM_CHANNELS, dtype=bool)
        self.pkt_state = [IDLE] * NUM_CHANNELS
        self.pkt_count = [0] * NUM_CHANNELS
        self.pkt_partial = [0] * NUM_CHANNELS

        # Sample path
        self.acc_i = 0
        self.acc_q = 0
        self.frame_i = []
        self.frame_q = []
        self.last_frame = None
        self.loss_pending = False
        self.occupancy = 0

        # Outputs
        self.records = []
        self.decisions = []
        self.fft_frames = []
        self.fft_inputs = []
        self.visits = []

    def restart(self, emitted=FRAME_SAMPLES):
        """ADC reset or gap; emitted = positions of the last whole frame that left the FFT before it."""
        if self.last_frame is not None and emitted < FRAME_SAMPLES:
            snapshot, bins = self.last_frame
            self._restore(snapshot)
            self._process_frame(bins[0], bins[1], emitted)
        self.last_frame = None
        self.frame_i = []
        self.frame_q = []
        self.acc_i = 0
        self.acc_q = 0
        self.valid2[:] = False
        self.gap_count = min(self.gap_count + 1, 0xFFFF)

    # Register access

    def write_reg(self, address, value):
        value &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.ctrl = value & 0x3
        elif address == REG_ENERGY_THRESH:
            self.energy_thresh = value & 0x7FFFFFFF
        elif address == REG_GUARD:
            self.guard = value & 0xFF
        elif address == REG_SLICER:
            self.slicer = value & 0x7F
        elif address == REG_CORR:
            self.corr_thresh = value & 0x7F
            self.hyp_en = (value >> 16) & ((1 << self.num_hyp) - 1)
        elif address == REG_MAX_BITS:
            self.max_bits = value & 0xFFF
        elif address in (REG_MASK0, REG_MASK1, REG_MASK2):
            shift = 32 * (address - REG_MASK0)
            field = ((1 << NUM_CHANNELS) - 1) & (0xFFFFFFFF << shift)
            self.mask = (self.mask & ~field) | ((value << shift) & field)
        elif REG_SYNC_BASE <= address < REG_SYNC_BASE + 2 * self.num_hyp:
            hyp, high = divmod(address - REG_SYNC_BASE, 2)
            shift = 32 * high
            self.sync[hyp] = (self.sync[hyp] & ~(0xFFFFFFFF << shift)) | (value << shift)

    def read_reg(self, address):
        if address == REG_ID:
            return 0x5352_0000 | self.num_hyp
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            return int(self.adc_link_up) | (int(self.adc_overflow) << 1)
        if address == REG_ENERGY_THRESH:
            return self.energy_thresh
        if address == REG_GUARD:
            return self.guard
        if address == REG_SLICER:
            return self.slicer
        if address == REG_CORR:
            return self.corr_thresh | (self.hyp_en << 16)
        if address == REG_MAX_BITS:
            return self.max_bits
        if address in (REG_MASK0, REG_MASK1, REG_MASK2):
            return (self.mask >> (32 * (address - REG_MASK0))) & 0xFFFFFFFF
        if address == REG_PKT_DROP:
            return self.pkt_drop
        if address == REG_DEC_DROP:
            return self.dec_drop
        if address == REG_FRAME:
            return self.frame_number
        if address == REG_GAP_COUNT:
            return self.gap_count
        if REG_SYNC_BASE <= address < REG_SYNC_BASE + 2 * self.num_hyp:
            hyp, high = divmod(address - REG_SYNC_BASE, 2)
            return (self.sync[hyp] >> (32 * high)) & 0xFFFFFFFF
        if REG_VALID1 <= address <= REG_VALID1 + 2:
            return self._vector_word(self.valid1, address - REG_VALID1)
        if REG_VALID2 <= address <= REG_VALID2 + 2:
            return self._vector_word(self.valid2, address - REG_VALID2)
        return 0

    @staticmethod
    def _vector_word(vector, index):
        word = 0
        for bit, channel in enumerate(range(32 * index, min(32 * index + 32, NUM_CHANNELS))):
            word |= int(vector[channel]) << bit
        return word

    def config(self):
        return {
            "energy_thresh": self.energy_thresh,
            "guard": self.guard,
            "fb_weight": self.slicer & 0xF,
            "cfo_shift": (self.slicer >> 4) & 0x7,
        }

    # Sample input

    def adc_word(self, word):
        for sample_i, sample_q in unpack_adc_word(word):
            self._sample(sample_i, sample_q)

    def adc_words(self, words):
        for word in words:
            self.adc_word(int(word))

    def _sample(self, sample_i, sample_q):
        enable = self.ctrl & 1
        out_i, self.acc_i = dc_step(sample_i, self.acc_i, enable)
        out_q, self.acc_q = dc_step(sample_q, self.acc_q, enable)
        self.frame_i.append(out_i)
        self.frame_q.append(out_q)
        if len(self.frame_i) == FRAME_SAMPLES:
            bins = fft128(self.frame_i, self.frame_q)
            if self.trace:
                self.fft_inputs.append(list(zip(self.frame_i, self.frame_q)))
                self.fft_frames.append(list(zip(bins[0].tolist(), bins[1].tolist())))
            self.frame_i = []
            self.frame_q = []
            self.last_frame = (self._snapshot(), bins)
            self._process_frame(bins[0], bins[1], FRAME_SAMPLES)

    # Frame rollback for a restart that cuts a frame's output

    def _snapshot(self):
        arrays = {name: getattr(self, name).copy() for name in
                  ("prev_i", "prev_q", "cfo", "idle", "hist_epres", "hist_soft", "window", "valid1", "valid2")}
        lists = {name: list(getattr(self, name)) for name in ("pkt_state", "pkt_count", "pkt_partial")}
        scalars = {name: getattr(self, name) for name in
                   ("pkt_drop", "dec_drop", "frame_number", "frames_done", "loss_pending", "occupancy")}
        lengths = (len(self.records), len(self.decisions), len(self.visits))
        return arrays, lists, scalars, lengths

    def _restore(self, snapshot):
        arrays, lists, scalars, lengths = snapshot
        for name, value in {**arrays, **lists, **scalars}.items():
            setattr(self, name, value)
        del self.records[lengths[0]:]
        del self.decisions[lengths[1]:]
        del self.visits[lengths[2]:]

    # Channel visits of one frame

    def _process_frame(self, bins_i, bins_q, emitted):
        positions = VISIT_POSITIONS[VISIT_POSITIONS < emitted]
        channels = VISIT_CHANNELS[:len(positions)]
        unmasked = np.array([(self.mask >> int(k)) & 1 for k in channels], dtype=bool)
        decision_word = 0
        decisions = 0

        # Masked channels lose their second valid bit
        self.valid2[channels[~unmasked]] = False

        # Discriminator on every unmasked visit at once
        active_positions = positions[unmasked]
        active = channels[unmasked]
        xi = bins_i[active_positions]
        xq = bins_q[active_positions]
        first1 = ~self.valid1[active]
        first2 = ~self.valid2[active]
        first = first1 | first2
        result = disc_visits(xi, xq, self.prev_i[active], self.prev_q[active], first,
                             self.cfo[active], self.idle[active], self.hist_epres[active],
                             self.hist_soft[active], self.config())

        # Write back history and prev_bin
        self.cfo[active] = result["cfo"]
        self.idle[active] = result["idle"]
        self.hist_epres[active] = result["epres"]
        self.hist_soft[active] = result["hist_soft"]
        self.prev_i[active] = xi
        self.prev_q[active] = xq
        self.valid1[active] = True
        self.valid2[active] = True

        # Shift the windows and correlate
        old = np.where(first, np.uint64(0), self.window[active])
        shifted = (old << np.uint64(1)) | result["decision"].astype(np.uint64)
        window = np.where(result["clear"], np.uint64(0), shifted)
        self.window[active] = window
        distances, flag, hyp, enabled = correlate(window, self.sync, self.hyp_en, self.corr_thresh, result["valid"])

        # Tracker in visit order
        entries = []
        for index in range(len(active)):
            channel = int(active[index])
            position = int(active_positions[index])
            bit = int(result["decision"][index])
            decisions += 1
            decision_word |= bit << channel
            self._track(channel, position, bool(first1[index]), bool(first2[index]),
                        bool(result["epres"][index]), bit, bool(flag[index]), int(hyp[index]))
            if self.trace:
                entries.append(self._visit_entry(index, channel, position, result, first1, first2,
                                                 window, distances, flag, hyp, enabled))

        # Trace masked visits too, in position order
        if self.trace:
            for channel, position in zip(channels[~unmasked].tolist(), positions[~unmasked].tolist()):
                entries.append({"frame": self.frame_number, "position": position, "channel": channel,
                                "masked": True})
            self.visits.extend(sorted(entries, key=lambda entry: entry["position"]))

        # Decision record after position 127
        if emitted < FRAME_SAMPLES:
            return
        if self.ctrl & 2:
            if self._room(4):
                header = (REC_DECISION << 29) | (decisions << 21) | self.frame_number
                words = (decision_word & 0xFFFFFFFF, (decision_word >> 32) & 0xFFFFFFFF, (decision_word >> 64) & 0x7FFF)
                self._queue(header, None, "decision", self.frame_number, None, words)
            else:
                self.dec_drop = min(self.dec_drop + 1, 0xFFFF)
                self.loss_pending = True
        self.frame_number = (self.frame_number + 1) & 0x1FFFFF
        self.frames_done += 1

    def _visit_entry(self, index, channel, position, result, first1, first2, window, distances, flag, hyp, enabled):
        entry = {"frame": self.frame_number, "position": position, "channel": channel, "masked": False,
                 "first1": bool(first1[index]), "first2": bool(first2[index])}
        for name in ("energy", "lag_re", "lag_im", "phi", "error", "feedback", "corrected", "bit", "soft", "cfo", "idle"):
            entry[name] = int(result[name][index])
        for name in ("epres", "clear", "valid"):
            entry[name] = bool(result[name][index])
        entry["decision"] = int(result["decision"][index])
        entry["window"] = int(window[index])
        valid = entry["valid"]
        entry["distances"] = {h: int(distances[index, n]) for n, h in enumerate(enabled)} if valid else {}
        entry["flag"] = bool(flag[index])
        entry["hyp"] = int(hyp[index]) if valid and enabled else 0
        return entry

    # Packet tracker

    def _room(self, words):
        if self.room is not None:
            return bool(self.room(words))
        if self.capacity is not None:
            return self.occupancy + words <= self.capacity
        return True

    def use_buffer(self, capacity=256):
        """Track buffer occupancy so that room() refuses past capacity; drain() frees words."""
        self.capacity = capacity
        self.occupancy = 0

    def drain(self, words):
        self.occupancy = max(0, self.occupancy - words)

    def _queue(self, header, channel, kind, frame, position, raw_words=()):
        header |= int(self.loss_pending) << 28
        self.loss_pending = False
        if kind == "decision":
            self.decisions.append((header,) + tuple(raw_words))
        self.records.append({"word": header, "kind": kind, "channel": channel, "frame": frame, "position": position})
        for raw in raw_words:
            self.records.append({"word": raw, "kind": "raw" if kind == "decision" else "timestamp",
                                 "channel": channel, "frame": frame, "position": position})
        self.occupancy += 1 + len(raw_words)

    def _queue_end(self, channel, position, reason, count, partial):
        if not self._room(1):
            self.loss_pending = True
            return
        npartial = count % 16 if reason != END_LOST else 0
        bits = (partial & ((1 << npartial) - 1)) << (15 - npartial)
        header = (REC_END << 29) | (channel << 21) | (reason << 19) | (npartial << 15) | bits
        self._queue(header, channel, "end", self.frame_number, position)

    def _track(self, channel, position, first1, first2, epres, bit, flag, hyp):
        if first1:
            state, count, partial = IDLE, 0, 0
        else:
            state, count, partial = self.pkt_state[channel], self.pkt_count[channel], self.pkt_partial[channel]

        # Close a packet left open by a restart or a mask
        if first2 and not first1 and state != IDLE:
            if state == ACTIVE:
                self._queue_end(channel, position, END_TRUNC, count, partial)
            else:
                self._queue_end(channel, position, END_LOST, 0, 0)
            state = IDLE
        elif state == IDLE:
            if flag:
                if self._room(2):
                    header = (REC_START << 29) | (channel << 21) | (hyp << 17)
                    self._queue(header, channel, "start", self.frame_number, position, (None,))
                    state, count, partial = ACTIVE, 0, 0
                else:
                    self.pkt_drop = min(self.pkt_drop + 1, 0xFFFF)
                    self.loss_pending = True
        elif state == ACTIVE:
            if not epres:
                self._queue_end(channel, position, END_ENERGY, count, partial)
                state = IDLE
            elif count == self.max_bits:
                self._queue_end(channel, position, END_LENGTH, count, partial)
                state = IDLE
            else:
                data = ((partial << 1) | bit) & 0xFFFF
                partial = ((partial << 1) | bit) & 0x7FFF
                count = (count + 1) & 0xFFF
                if count % 16 == 0:
                    if self._room(1):
                        header = (REC_DATA << 29) | (channel << 21) | data
                        self._queue(header, channel, "data", self.frame_number, position)
                    else:
                        state = DROP
                        self.pkt_drop = min(self.pkt_drop + 1, 0xFFFF)
                        self.loss_pending = True
        else:
            if not epres or count == self.max_bits:
                self._queue_end(channel, position, END_LOST, 0, 0)
                state = IDLE
            else:
                count = (count + 1) & 0xFFF
        self.pkt_state[channel] = state
        self.pkt_count[channel] = count
        self.pkt_partial[channel] = partial

    # Output access

    def channel_records(self, channel):
        """Words of one channel in order (TIMESTAMP as None); .starts holds (frame, position) per START."""
        words = ChannelRecords()
        for record in self.records:
            if record["channel"] != channel:
                continue
            words.append(record["word"])
            if record["kind"] == "start":
                words.starts.append((record["frame"], record["position"]))
        return words

    def decision_records(self):
        return list(self.decisions)

    def all_records(self):
        """Every queued word in queue order as (word, kind, channel); TIMESTAMP words are None."""
        return [(record["word"], record["kind"], record["channel"]) for record in self.records]


class ChannelRecords(list):
    """List of record words with the flag location of each START in .starts."""

    def __init__(self):
        super().__init__()
        self.starts = []
