import cmath
import math
import random

SAMPLES = 512
COLUMNS = 16
ROWS = 96
PIXELS = COLUMNS * ROWS
TRACE_DATA_BEATS = 128

TABLE_CODES = {"dispersion": 0, "path": 1, "twiddle": 2}
TABLE_NAMES = {code: name for name, code in TABLE_CODES.items()}
TABLE_WORDS = {"dispersion": 512, "path": 432, "twiddle": 256}
TABLE_BEATS = {name: words // 2 for name, words in TABLE_WORDS.items()}

PACKET_NULL = 0x00
PACKET_TRACE = 0x01
PACKET_REGISTER = 0x02
PACKET_TABLE = 0x03

REGISTER_ADDRESSES = {0x00: "pairs_per_frame", 0x01: "fwd_scale", 0x02: "inv_scale"}
REGISTER_MASKS = {"pairs_per_frame": 0xFF, "fwd_scale": 0x1FF, "inv_scale": 0x1FF}
RESET_REGISTERS = {"pairs_per_frame": 136, "fwd_scale": 0x1FF, "inv_scale": 0x000}

RESET_KINDS = {"core": 1, "acq": 2, "both": 3}


class ModelError(Exception):
    pass


# word helpers

def sat16(value):
    if value < -32768:
        return -32768
    if value > 32767:
        return 32767
    return value


def sat24(value):
    if value < -8388608:
        return -8388608
    if value > 8388607:
        return 8388607
    return value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack(word):
    return signed16(word), signed16(word >> 16)


def unpack_all(words):
    return [signed16(word) for word in words], [signed16(word >> 16) for word in words]


def pack_all(real, imag):
    return [pack(r, i) for r, i in zip(real, imag)]


_BITREV = [int(format(n, "09b")[::-1], 2) for n in range(SAMPLES)]


def bitrev9(n):
    return _BITREV[n & 511]


def path_entries(words):
    entries = []
    for word in words:
        entries.append(word & 0xFFFF)
        entries.append((word >> 16) & 0xFFFF)
    return entries


# datapath, bit for bit

def input_words(samples):
    if len(samples) != SAMPLES:
        raise ModelError("a trace has 512 samples")
    words = [0] * SAMPLES
    for n, sample in enumerate(samples):
        words[_BITREV[n]] = sample & 0xFFFF
    return words


def _fft(real, imag, scale, inverse, twiddles):
    real = list(real)
    imag = list(imag)
    twiddle_real, twiddle_imag = unpack_all(twiddles)
    if inverse:
        twiddle_imag = [-value for value in twiddle_imag]

    for stage in range(9):
        half = 1 << stage
        mask = half - 1
        step = 1 << (8 - stage)
        halve = (scale >> stage) & 1
        for i in range(256):
            j = i & mask
            a = ((i >> stage) << (stage + 1)) + j
            b = a + half
            wr = twiddle_real[j * step]
            wi = twiddle_imag[j * step]
            br = real[b]
            bi = imag[b]
            tr = (br * wr - bi * wi + 16384) >> 15
            ti = (br * wi + bi * wr + 16384) >> 15
            ar = real[a]
            ai = imag[a]
            xr = ar + tr
            xi = ai + ti
            yr = ar - tr
            yi = ai - ti
            if halve:
                xr = (xr + 1) >> 1
                xi = (xi + 1) >> 1
                yr = (yr + 1) >> 1
                yi = (yi + 1) >> 1
            real[a] = sat16(xr)
            imag[a] = sat16(xi)
            real[b] = sat16(yr)
            imag[b] = sat16(yi)
    return real, imag


def fft(words, scale, inverse, twiddles):
    real, imag = _fft(*unpack_all(words), scale & 0x1FF, bool(inverse), twiddles)
    return pack_all(real, imag)


def _warp(xreal, ximag, dispersion):
    yreal = [0] * SAMPLES
    yimag = [0] * SAMPLES
    for k in range(SAMPLES):
        word = dispersion[k]
        s = word & 0x1FF
        f = (word >> 9) & 0x7F
        g = (word >> 16) & 0xFFFF
        t = (s + 1) & 0x1FF
        vr = ((128 - f) * xreal[s] + f * xreal[t] + 64) >> 7
        vi = ((128 - f) * ximag[s] + f * ximag[t] + 64) >> 7
        address = _BITREV[k]
        yreal[address] = sat16((vr * g + 8192) >> 14)
        yimag[address] = sat16((vi * g + 8192) >> 14)
    return yreal, yimag


def warp(xwords, disp):
    return pack_all(*_warp(*unpack_all(xwords), disp))


_RING_DISTANCE = [[min(abs(c - e), COLUMNS - abs(c - e)) for c in range(COLUMNS)]
                  for e in range(COLUMNS)]


def _das(yreal, entries, tx, rx, first, acc):
    weight = 2 if tx != rx else 1
    tx_offsets = [d * ROWS for d in _RING_DISTANCE[tx & 15]]
    rx_offsets = [d * ROWS for d in _RING_DISTANCE[rx & 15]]
    result = list(acc)
    for p in range(PIXELS):
        c = p & 15
        z = p >> 4
        length = entries[tx_offsets[c] + z] + entries[rx_offsets[c] + z]
        i = length >> 7
        f = length & 127
        if i >= 511:
            value = 0
        else:
            value = ((128 - f) * yreal[i] + f * yreal[i + 1] + 64) >> 7
        if first:
            result[p] = weight * value
        else:
            result[p] = sat24(result[p] + weight * value)
    return result


def das(ywords, path, tx, rx, first, acc):
    yreal = [signed16(word) for word in ywords]
    return _das(yreal, path_entries(path), tx, rx, first, acc)


def pair_stages(samples, tables, regs):
    """Buffer contents after each unit, as 512 complex words in buffer order."""
    twiddles = tables["twiddle"]
    loaded = input_words(samples)
    real, imag = unpack_all(loaded)
    real, imag = _fft(real, imag, regs["fwd_scale"] & 0x1FF, False, twiddles)
    forward = pack_all(real, imag)
    real, imag = _warp(real, imag, tables["dispersion"])
    warped = pack_all(real, imag)
    real, imag = _fft(real, imag, regs["inv_scale"] & 0x1FF, True, twiddles)
    inverse = pack_all(real, imag)
    return {"input": loaded, "forward": forward, "warped": warped, "inverse": inverse}


def pair(samples, tx, rx, first, acc, tables, regs):
    twiddles = tables["twiddle"]
    real, imag = unpack_all(input_words(samples))
    real, imag = _fft(real, imag, regs["fwd_scale"] & 0x1FF, False, twiddles)
    real, imag = _warp(real, imag, tables["dispersion"])
    real, imag = _fft(real, imag, regs["inv_scale"] & 0x1FF, True, twiddles)
    return _das(real, path_entries(tables["path"]), tx, rx, first, acc)


# physical parameters

DEFAULT_PARAMS = {
    "seed": 1,
    "sample_rate_khz": 400.0,
    "centre_frequency_khz": 50.0,
    "thickness_mm": 3.4,
    "youngs_modulus_gpa": 200.0,
    "poisson_ratio": 0.29,
    "density_kg_m3": 7850.0,
    "outer_diameter_mm": 168.3,
    "axial_start_mm": 100.0,
    "axial_pitch_mm": 8.0,
    "dispersion": "plate",
    "gain_scale": 1.0,
    "band_pass_khz": 110.0,
    "band_stop_khz": 150.0,
    "trace": "echoes",
    "reflectors": 3,
    "amplitude": 4000.0,
    "direct": 0.5,
    "bandwidth_khz": 12.5,
    "noise": 8,
    "gain_boost": 1.0,
}


def parameters(params=None):
    merged = dict(DEFAULT_PARAMS)
    for key, value in (params or {}).items():
        if key not in DEFAULT_PARAMS:
            raise ModelError(f"unknown model parameter {key!r}")
        merged[key] = value
    if merged["dispersion"] not in ("plate", "identity"):
        raise ModelError("dispersion is 'plate' or 'identity'")
    if merged["trace"] not in ("echoes", "random"):
        raise ModelError("trace is 'echoes' or 'random'")
    return merged


class Plate:
    """Flexural (A0) mode of a thin plate, Kirchhoff theory: k = (omega^2 rho h / D)^(1/4)."""

    def __init__(self, params):
        thickness = params["thickness_mm"] * 1e-3
        modulus = params["youngs_modulus_gpa"] * 1e9
        poisson = params["poisson_ratio"]
        rigidity = modulus * thickness ** 3 / (12.0 * (1.0 - poisson ** 2))
        self.alpha = (params["density_kg_m3"] * thickness / rigidity) ** 0.25
        self.sample_rate = params["sample_rate_khz"] * 1e3
        self.centre = 2.0 * math.pi * params["centre_frequency_khz"] * 1e3
        self.bin_omega = 2.0 * math.pi * self.sample_rate / SAMPLES
        self.reference_velocity = self.phase_velocity(self.centre)
        self.bin_wavenumber = self.bin_omega / self.reference_velocity
        self.sample_length = self.reference_velocity / self.sample_rate
        self.circumference = math.pi * (params["outer_diameter_mm"] - params["thickness_mm"]) * 1e-3
        self.column_pitch = self.circumference / COLUMNS

    def wavenumber(self, omega):
        return self.alpha * math.sqrt(omega)

    def omega(self, wavenumber):
        return (wavenumber / self.alpha) ** 2

    def phase_velocity(self, omega):
        return math.sqrt(omega) / self.alpha

    def group_velocity(self, omega):
        return 2.0 * math.sqrt(omega) / self.alpha


def _taper(frequency, params):
    passband = params["band_pass_khz"] * 1e3
    stopband = params["band_stop_khz"] * 1e3
    if frequency <= passband:
        return 1.0
    if frequency >= stopband:
        return 0.0
    return math.cos(0.5 * math.pi * (frequency - passband) / (stopband - passband)) ** 2


def dispersion_gains(params=None):
    """Source position in bins and real gain of every positive output bin q."""
    params = parameters(params)
    plate = Plate(params)
    rows = []
    for q in range(1, SAMPLES // 2):
        omega = plate.omega(q * plate.bin_wavenumber)
        position = omega / plate.bin_omega
        if position >= SAMPLES // 2:
            rows.append((q, position, 0.0))
            continue
        gain = plate.group_velocity(omega) / plate.group_velocity(plate.centre)
        gain *= _taper(omega / (2.0 * math.pi), params) * params["gain_scale"]
        rows.append((q, position, gain))
    return rows


def dispersion_table(params=None):
    params = parameters(params)
    if params["dispersion"] == "identity":
        return [k | (16384 << 16) for k in range(SAMPLES)]

    gains = {q: (position, gain) for q, position, gain in dispersion_gains(params)}
    words = []
    for k in range(SAMPLES):
        q = k if k < SAMPLES // 2 else k - SAMPLES
        if q == 0 or abs(q) not in gains:
            words.append(0)
            continue
        position, gain = gains[abs(q)]
        code = min(65535, int(math.floor(gain * 16384 + 0.5)))
        if code == 0:
            words.append(0)
            continue
        if q < 0:
            position = SAMPLES - position
        source = int(math.floor(position))
        fraction = int(math.floor((position - source) * 128 + 0.5))
        if fraction == 128:
            source += 1
            fraction = 0
        words.append((source & 0x1FF) | (fraction << 9) | (code << 16))
    return words


def twiddle_table():
    words = []
    for k in range(256):
        angle = 2.0 * math.pi * k / SAMPLES
        real = int(math.floor(32767 * math.cos(angle) + 0.5))
        imag = int(math.floor(-32767 * math.sin(angle) + 0.5))
        words.append(pack(real, imag))
    return words


def path_table(params=None):
    params = parameters(params)
    plate = Plate(params)
    entries = []
    for d in range(COLUMNS // 2 + 1):
        for z in range(ROWS):
            around = d * plate.column_pitch
            along = (params["axial_start_mm"] + z * params["axial_pitch_mm"]) * 1e-3
            length = math.hypot(around, along) / plate.sample_length
            entries.append(min(65535, int(math.floor(length * 128 + 0.5))))
    return [entries[2 * n] | (entries[2 * n + 1] << 16) for n in range(len(entries) // 2)]


# synthetic traces

def _float_fft(values):
    count = len(values)
    data = [values[_BITREV[n]] for n in range(count)]
    size = 2
    while size <= count:
        half = size // 2
        roots = [cmath.exp(-2j * math.pi * j / size) for j in range(half)]
        for start in range(0, count, size):
            for j in range(half):
                a = start + j
                b = a + half
                product = data[b] * roots[j]
                data[b] = data[a] - product
                data[a] = data[a] + product
        size *= 2
    return data


def reflectors(params=None):
    """Point reflectors as (column, row, amplitude), columns and rows in pixel units."""
    params = parameters(params)
    listed = params["reflectors"]
    if isinstance(listed, list):
        return [(float(c), float(z), float(a)) for c, z, a in listed]
    rng = random.Random(f"reflectors:{params['seed']}")
    found = []
    for _ in range(int(listed)):
        found.append((rng.uniform(0.0, COLUMNS), rng.uniform(8.0, 72.0), rng.uniform(0.6, 1.0)))
    return found


def _echoes(params, plate, tx, rx):
    echoes = []
    if params["direct"]:
        around = _RING_DISTANCE[tx][rx] * plate.column_pitch
        echoes.append((around, params["direct"]))
    for column, row, amplitude in reflectors(params):
        distance = 0.0
        for element in (tx, rx):
            offset = abs(column - element) % COLUMNS
            around = min(offset, COLUMNS - offset) * plate.column_pitch
            along = (params["axial_start_mm"] + row * params["axial_pitch_mm"]) * 1e-3
            distance += math.hypot(around, along)
        echoes.append((distance, amplitude))
    return echoes


def synthetic_trace(params=None, tx=0, rx=0, index=0):
    params = parameters(params)
    rng = random.Random(f"trace:{params['seed']}:{tx}:{rx}:{index}")

    if params["trace"] == "random":
        span = int(params["amplitude"] * params["gain_boost"])
        samples = [sat16(rng.randint(-span, span)) for _ in range(SAMPLES)]
    else:
        samples = _echo_samples(params, tx & 15, rx & 15, rng)

    if not any(samples):
        samples[0] = 1
    return samples


def _echo_samples(params, tx, rx, rng):
    plate = Plate(params)
    centre = params["centre_frequency_khz"] * 1e3
    width = params["bandwidth_khz"] * 1e3
    bin_hz = plate.sample_rate / SAMPLES

    # scale so that a unit echo peaks near the stated amplitude after compensation
    weight_sum = 0.0
    for q, position, gain in dispersion_gains(params):
        frequency = position * bin_hz
        weight_sum += gain * math.exp(-0.5 * ((frequency - centre) / width) ** 2)
    scale = params["amplitude"] / weight_sum if weight_sum > 0 else params["amplitude"] / 64.0

    echoes = _echoes(params, plate, tx, rx)
    spectrum = [0j] * SAMPLES
    for n in range(1, SAMPLES // 2):
        frequency = n * bin_hz
        weight = math.exp(-0.5 * ((frequency - centre) / width) ** 2)
        if weight < 1e-6:
            continue
        wavenumber = plate.wavenumber(2.0 * math.pi * frequency)
        total = 0j
        for distance, amplitude in echoes:
            total += amplitude * cmath.exp(-1j * wavenumber * distance)
        spectrum[n] = (scale * weight * total).conjugate()
    signal = _float_fft(spectrum)

    boost = params["gain_boost"]
    noise = int(params["noise"])
    samples = []
    for value in signal:
        sample = int(math.floor(boost * value.real + 0.5))
        if noise:
            sample += rng.randint(-noise, noise)
        samples.append(sat16(sample))
    return samples


# packet-level behaviour

class Block:
    def __init__(self):
        self.tables = {name: None for name in TABLE_CODES}
        self.image = [0] * PIXELS
        self.output = []
        self.images = []
        self.regs = dict(RESET_REGISTERS)
        self.frame_open = False
        self.lost = True
        self.pairs = 0
        self.errors = 0
        self._startup()

    def _startup(self):
        self.state = "startup"
        self.header = 0
        self.payload = []
        self.expected = 0

    def reset(self, kind):
        if kind not in RESET_KINDS:
            raise ModelError(f"unknown reset {kind!r}")
        if kind in ("core", "both"):
            self.regs = dict(RESET_REGISTERS)
            self.frame_open = False
            self.pairs = 0
            self.errors = 0
        self.lost = True
        self._startup()

    def beat(self, data, last):
        data &= (1 << 64) - 1
        last = bool(last)

        if self.state in ("startup", "discard"):
            if last:
                self.state = "header"
            return

        if self.state == "header":
            self._header(data, last)
            return

        self.payload.append(data)
        remaining = self.expected - len(self.payload)
        if last and remaining > 0:
            self._drop()
            self.state = "header"
        elif remaining == 0:
            if last:
                self.state = "header"
                self._complete()
            else:
                self._drop()
                self.state = "discard"

    def _header(self, data, last):
        kind = data >> 56
        self.header = data
        self.payload = []

        if kind == PACKET_NULL or kind == PACKET_REGISTER:
            if not last:
                self._drop()
                self.state = "discard"
            elif kind == PACKET_REGISTER:
                self._register(data)
            return

        if kind == PACKET_TRACE or (kind == PACKET_TABLE and data & 3 != 3):
            self.expected = TRACE_DATA_BEATS if kind == PACKET_TRACE else TABLE_BEATS[TABLE_NAMES[data & 3]]
            if last:
                self._drop()
            else:
                self.state = "payload"
            return

        self._count_error()
        self.state = "header" if last else "discard"

    def _count_error(self):
        self.errors += 1

    def _drop(self):
        self._count_error()
        if self.header >> 56 == PACKET_TRACE:
            self.lost = True

    def _complete(self):
        if self.header >> 56 == PACKET_TRACE:
            self._trace()
        else:
            self._table()

    def _register(self, data):
        self._close_frame()
        name = REGISTER_ADDRESSES.get((data >> 40) & 0xFF)
        if name is not None:
            self.regs[name] = data & REGISTER_MASKS[name]

    def _table(self):
        self._close_frame()
        name = TABLE_NAMES[self.header & 3]
        words = []
        for data in self.payload:
            words.append(data & 0xFFFFFFFF)
            words.append(data >> 32)
        self.tables[name] = words[:TABLE_WORDS[name]]

    def _trace(self):
        first = bool((self.header >> 8) & 1)
        tx = self.header & 0xF
        rx = (self.header >> 4) & 0xF
        if first:
            self._close_frame()
            self.frame_open = True
            self.lost = False
            self.pairs = 0
        elif not self.frame_open or self.lost:
            self._count_error()
            return

        missing = [name for name, words in self.tables.items() if words is None]
        if missing:
            raise ModelError(f"trace summed before the {', '.join(missing)} table was loaded")
        samples = []
        for data in self.payload:
            for i in range(4):
                samples.append(signed16(data >> (16 * i)))
        self.image = pair(samples, tx, rx, first, self.image, self.tables, self.regs)
        self.pairs += 1
        if self.pairs >= self.regs["pairs_per_frame"]:
            self._close_frame()

    def _close_frame(self):
        if not self.frame_open:
            return
        status = (min(self.errors, 0xFFFF) << 16) | (self.pairs & 0xFFFF)
        for value in self.image:
            self.output.append((value & 0xFFFFFFFF, 0))
        self.output.append((status, 1))
        self.images.append({"pixels": list(self.image), "errors": min(self.errors, 0xFFFF),
                            "pairs": self.pairs})
        self.frame_open = False
        self.pairs = 0
        self.errors = 0


def summary(params=None):
    params = parameters(params)
    plate = Plate(params)
    thickness = params["thickness_mm"] * 1e-3
    modulus = params["youngs_modulus_gpa"] * 1e9
    rigidity = modulus * thickness ** 3 / (12.0 * (1.0 - params["poisson_ratio"] ** 2))
    dispersion = dispersion_table(params)
    gains = [word >> 16 for word in dispersion]
    used = [k for k in range(SAMPLES // 2) if gains[k]]
    entries = path_entries(path_table(params))

    far = 0
    total = 0
    for tx in range(COLUMNS):
        for rx in range(tx, COLUMNS):
            for p in range(PIXELS):
                c = p & 15
                z = p >> 4
                length = (entries[_RING_DISTANCE[tx][c] * ROWS + z]
                          + entries[_RING_DISTANCE[rx][c] * ROWS + z])
                far += (length >> 7) >= 511
                total += 1

    tables = {"twiddle": twiddle_table(), "dispersion": dispersion, "path": path_table(params)}
    image = [0] * PIXELS
    all_pairs = [(tx, rx) for tx in range(COLUMNS) for rx in range(tx, COLUMNS)]
    for index, (tx, rx) in enumerate(all_pairs):
        samples = synthetic_trace(params, tx, rx, index)
        image = pair(samples, tx, rx, index == 0, image, tables, RESET_REGISTERS)
    peaks = sorted(range(PIXELS), key=lambda p: -image[p])[:len(reflectors(params))]

    return {
        "flexural rigidity (N m)": rigidity,
        "alpha (s^0.5 / m)": plate.alpha,
        "frequency bin (Hz)": plate.sample_rate / SAMPLES,
        "centre bin": plate.centre / plate.bin_omega,
        "phase velocity at centre (m/s)": plate.reference_velocity,
        "group velocity at centre (m/s)": plate.group_velocity(plate.centre),
        "wavelength at centre (mm)": 2e3 * math.pi / plate.wavenumber(plate.centre),
        "compensated sample (mm)": plate.sample_length * 1e3,
        "column pitch (mm)": plate.column_pitch * 1e3,
        "positive bins with gain": f"{used[0]} to {used[-1]}",
        "largest gain": max(gains) / 16384,
        "bin of the largest gain": gains.index(max(gains)),
        "one-way length (samples)": f"{min(entries) / 128:.2f} to {max(entries) / 128:.2f}",
        "two-way lengths out of range (all 136 pairs)": f"{100.0 * far / total:.1f} %",
        "reflectors (column, row)": ", ".join(f"({c:.1f}, {z:.1f})" for c, z, _ in reflectors(params)),
        "brightest pixels of a 136-pair frame": ", ".join(f"({p % 16}, {p // 16})" for p in peaks),
        "largest pixel of that frame": max(image),
        "smallest pixel of that frame": min(image),
    }


if __name__ == "__main__":
    for key, value in summary().items():
        print(f"{key:46s} {value:.6g}" if isinstance(value, float) else f"{key:46s} {value}")
