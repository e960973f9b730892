import json
import pathlib
import subprocess
import sys

import numpy as np
import pytest

MODEL_DIR = pathlib.Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL_DIR))

import tiree_model as model  # noqa: E402

TWIDDLES = model.twiddle_table()
IDENTITY = model.dispersion_table({"dispersion": "identity"})
RESET_REGS = dict(model.RESET_REGISTERS)


def complex_of(words):
    real, imag = model.unpack_all(words)
    return np.array(real) + 1j * np.array(imag)


def words_of(values):
    return [model.pack(int(v.real), int(v.imag)) for v in values]


def natural_to_buffer(values):
    return [values[model.bitrev9(k)] for k in range(512)]


# independent array form of the specification's arithmetic

def reference_fft(words, scale, inverse):
    real, imag = model.unpack_all(words)
    x = np.array(real, dtype=np.int64)
    y = np.array(imag, dtype=np.int64)
    wr, wi = model.unpack_all(TWIDDLES)
    wr = np.array(wr, dtype=np.int64)
    wi = np.array(wi, dtype=np.int64) * (-1 if inverse else 1)
    i = np.arange(256)
    for s in range(9):
        h = 1 << s
        j = i % h
        a = (i // h) * 2 * h + j
        b = a + h
        t = j * (1 << (8 - s))
        pr = x[b] * wr[t] - y[b] * wi[t]
        pi = x[b] * wi[t] + y[b] * wr[t]
        tr = np.floor_divide(pr + 2 ** 14, 2 ** 15)
        ti = np.floor_divide(pi + 2 ** 14, 2 ** 15)
        outputs = [x[a] + tr, y[a] + ti, x[a] - tr, y[a] - ti]
        if (scale >> s) & 1:
            outputs = [np.floor_divide(v + 1, 2) for v in outputs]
        outputs = [np.clip(v, -32768, 32767) for v in outputs]
        x[a], y[a], x[b], y[b] = outputs
    return [model.pack(int(r), int(m)) for r, m in zip(x, y)]


def reference_warp(words, table):
    real, imag = model.unpack_all(words)
    table = np.array(table, dtype=np.int64)
    s = table & 511
    f = (table >> 9) & 127
    g = table >> 16
    addresses = [model.bitrev9(k) for k in range(512)]
    parts = []
    for part in (np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)):
        u = (128 - f) * part[s] + f * part[(s + 1) % 512]
        v = np.floor_divide(u + 64, 128)
        out = np.zeros(512, dtype=np.int64)
        out[addresses] = np.clip(np.floor_divide(v * g + 2 ** 13, 2 ** 14), -32768, 32767)
        parts.append(out)
    return [model.pack(int(r), int(m)) for r, m in zip(*parts)]


def reference_das(words, path, tx, rx, first, acc):
    y = np.array([model.signed16(w) for w in words] + [0], dtype=np.int64)
    entries = np.array(model.path_entries(path), dtype=np.int64)
    p = np.arange(1536)
    c = p % 16
    z = p // 16
    dt = np.minimum(abs(c - tx), 16 - abs(c - tx))
    dr = np.minimum(abs(c - rx), 16 - abs(c - rx))
    length = entries[dt * 96 + z] + entries[dr * 96 + z]
    i = length >> 7
    f = length & 127
    safe = np.minimum(i, 510)
    v = np.floor_divide((128 - f) * y[safe] + f * y[safe + 1] + 64, 128)
    v = np.where(i >= 511, 0, v)
    w = 2 if tx != rx else 1
    if first:
        result = w * v
    else:
        result = np.clip(np.array(acc, dtype=np.int64) + w * v, -8388608, 8388607)
    return [int(value) for value in result]


def random_words(rng, span):
    return [model.pack(int(r), int(m)) for r, m in
            zip(rng.integers(-span, span + 1, 512), rng.integers(-span, span + 1, 512))]


# values that put the products exactly on a rounding tie
EDGES = [-32768, -16384, -8192, -64, -1, 0, 1, 64, 8192, 16384, 32767]


def edge_words(rng):
    return [model.pack(int(r), int(m)) for r, m in zip(rng.choice(EDGES, 512), rng.choice(EDGES, 512))]


# arithmetic against the array form

@pytest.mark.parametrize("seed", range(4))
@pytest.mark.parametrize("scale,inverse", [(0x1FF, False), (0x000, True), (0x0A5, False), (0x15A, True)])
def test_fft_bit_exact(seed, scale, inverse):
    rng = np.random.default_rng(seed)
    words = random_words(rng, 32767 if scale == 0x1FF else 4000)
    assert model.fft(words, scale, inverse, TWIDDLES) == reference_fft(words, scale, inverse)
    words = edge_words(rng)
    assert model.fft(words, scale, inverse, TWIDDLES) == reference_fft(words, scale, inverse)


def test_fft_rounding_tie():
    out = model.fft([model.pack(16384, 0)] * 512, 0x1FF, False, TWIDDLES)
    assert out == [model.pack(16384, 0)] + [0] * 511


@pytest.mark.parametrize("seed", range(4))
def test_warp_bit_exact(seed):
    rng = np.random.default_rng(seed)
    tables = [model.dispersion_table(), [int(v) for v in rng.integers(0, 2 ** 32, 512)]]
    for words in (random_words(rng, 32767), edge_words(rng)):
        for table in tables:
            assert model.warp(words, table) == reference_warp(words, table)


@pytest.mark.parametrize("seed", range(4))
def test_das_bit_exact(seed):
    rng = np.random.default_rng(seed)
    acc = [int(v) for v in rng.integers(-8388608, 8388608, 1536)]
    paths = [model.path_table(), [int(v) for v in rng.integers(0, 2 ** 32, 432)]]
    for low, high in ((0, 300), (32500, 32800)):
        entries = rng.integers(low, high, 864)
        paths.append([int(entries[2 * n] | (entries[2 * n + 1] << 16)) for n in range(432)])
    for words in (random_words(rng, 32767), edge_words(rng)):
        for path in paths:
            for tx, rx, first in [(0, 0, True), (3, 12, False), (15, 1, False), (7, 7, False)]:
                assert model.das(words, path, tx, rx, first, acc) == reference_das(words, path, tx, rx, first, acc)


# arithmetic against floating point

def test_forward_fft_matches_dft():
    rng = np.random.default_rng(11)
    for _ in range(4):
        samples = rng.integers(-32768, 32768, 512)
        out = complex_of(model.fft(model.input_words([int(v) for v in samples]), 0x1FF, False, TWIDDLES))
        error = out - np.fft.fft(samples) / 512
        # nine rounding steps, each halved by the stages after it
        assert np.max(np.abs(error.real)) <= 4.0
        assert np.max(np.abs(error.imag)) <= 4.0


def test_inverse_fft_matches_dft():
    rng = np.random.default_rng(12)
    for _ in range(4):
        spectrum = rng.integers(-60, 61, 512) + 1j * rng.integers(-60, 61, 512)
        words = words_of(natural_to_buffer(spectrum))
        out = complex_of(model.fft(words, 0x000, True, TWIDDLES))
        error = out - np.fft.ifft(spectrum) * 512
        # unscaled, so the rounding of early stages grows through the later ones
        assert np.sqrt(np.mean(np.abs(error) ** 2)) <= 6.0
        assert np.max(np.abs(error)) <= 20.0


def test_round_trip_unit_gain():
    rng = np.random.default_rng(13)
    for _ in range(4):
        samples = rng.integers(-40, 41, 512)
        words = model.input_words([int(v) for v in samples])
        spectrum = model.fft(words, 0x000, False, TWIDDLES)
        back = model.fft(model.warp(spectrum, IDENTITY), 0x1FF, True, TWIDDLES)
        error = np.array([model.signed16(w) for w in back]) - samples
        assert np.max(np.abs(error)) <= 3


def test_round_trip_reset_scales():
    rng = np.random.default_rng(14)
    for _ in range(4):
        samples = rng.integers(-8000, 8001, 512)
        stages = model.pair_stages([int(v) for v in samples],
                                   {"twiddle": TWIDDLES, "dispersion": IDENTITY}, RESET_REGS)
        error = np.array([model.signed16(w) for w in stages["inverse"]]) - samples
        # half-up rounding leaves about (0.5 + 0.5j) in every forward bin, which returns as
        # about +256 at sample 0 and a short tail after it; the rest is rounding noise of
        # the 1/512 forward scale
        assert 200 <= error[0] <= 320
        assert np.max(np.abs(error[1:16])) <= 200
        assert np.sqrt(np.mean(error[1:] ** 2)) <= 20.0
        assert np.max(np.abs(error[16:])) <= 64


def test_warp_identity():
    rng = np.random.default_rng(15)
    words = random_words(rng, 32767)
    out = model.warp(words, [k | (16384 << 16) for k in range(512)])
    assert [out[model.bitrev9(k)] for k in range(512)] == words


def test_warp_interpolates_and_scales():
    words = [0] * 512
    words[10] = model.pack(1000, -1000)
    words[11] = model.pack(2000, 1000)
    table = [0] * 512
    table[5] = 10 | (32 << 9) | (8192 << 16)
    out = model.warp(words, table)
    assert model.unpack(out[model.bitrev9(5)]) == (625, -250)
    assert all(out[model.bitrev9(k)] == 0 for k in range(512) if k != 5)


# delay-and-sum

def test_das_impulse_lands_on_its_pixel():
    path = model.path_table()
    entries = model.path_entries(path)
    tx, rx, column, row = 2, 5, 4, 40
    dt = min(abs(column - tx), 16 - abs(column - tx))
    dr = min(abs(column - rx), 16 - abs(column - rx))
    index = (entries[dt * 96 + row] + entries[dr * 96 + row]) >> 7
    y = [0] * 512
    y[index] = model.pack(1000, 0)
    y[index + 1] = model.pack(1000, 0)
    acc = model.das(y, path, tx, rx, True, [12345] * 1536)
    assert acc[row * 16 + column] == 2000
    hit = [p for p in range(1536) if acc[p]]
    assert row * 16 + column in hit
    assert len(hit) < 40
    for p in hit:
        c, z = p % 16, p // 16
        dt = min(abs(c - tx), 16 - abs(c - tx))
        dr = min(abs(c - rx), 16 - abs(c - rx))
        assert abs(((entries[dt * 96 + z] + entries[dr * 96 + z]) >> 7) - index) <= 1


def test_das_weight_first_and_saturation():
    path = model.path_table()
    y = [model.pack(32767, 0)] * 512
    acc = model.das(y, path, 4, 4, True, [0] * 1536)
    inside = [p for p in range(1536) if acc[p]]
    assert set(acc[p] for p in inside) == {32767}
    acc = model.das(y, path, 4, 9, False, [8388607 - 10] * 1536)
    assert set(acc[p] for p in inside if acc[p] != 8388607 - 10) <= {8388607}
    negative = model.das([model.pack(-32768, 0)] * 512, path, 1, 2, False, [-8388608 + 5] * 1536)
    assert min(negative) == -8388608


def test_das_out_of_range_rule():
    path = model.path_table()
    entries = model.path_entries(path)
    y = [model.pack(100, 0)] * 512
    acc = model.das(y, path, 0, 8, True, [777] * 1536)
    for p in range(1536):
        c, z = p % 16, p // 16
        dt = min(c, 16 - c)
        dr = min(abs(c - 8), 16 - abs(c - 8))
        far = (entries[dt * 96 + z] + entries[dr * 96 + z]) >> 7 >= 511
        assert acc[p] == (0 if far else 200)


# tables

def test_twiddle_table():
    for k in (0, 64, 128, 200):
        real, imag = model.unpack(TWIDDLES[k])
        assert abs(real - 32767 * np.cos(2 * np.pi * k / 512)) <= 0.5
        assert abs(imag + 32767 * np.sin(2 * np.pi * k / 512)) <= 0.5
    assert model.unpack(TWIDDLES[0]) == (32767, 0)
    assert model.unpack(TWIDDLES[128]) == (0, -32767)


def test_dispersion_table_shape():
    table = model.dispersion_table()
    centre = round(50.0 / (400.0 / 512))
    assert table[centre] == centre | (16384 << 16)
    used = [k for k in range(512) if table[k] >> 16]
    assert 150 <= len(used) <= 300
    assert all(table[k] >> 16 <= 65535 for k in range(512))
    for k in range(1, 256):
        if table[k] >> 16:
            mirror = table[512 - k]
            assert mirror >> 16 == table[k] >> 16
            forward = (table[k] & 511) + ((table[k] >> 9) & 127) / 128
            backward = (mirror & 511) + ((mirror >> 9) & 127) / 128
            assert abs(forward + backward - 512) <= 1 / 128 + 1e-9


def test_path_table_out_of_range_share():
    entries = model.path_entries(model.path_table())
    assert len(entries) == 864
    far = 0
    total = 0
    for tx in range(16):
        for rx in range(tx, 16):
            for p in range(1536):
                c, z = p % 16, p // 16
                dt = min(abs(c - tx), 16 - abs(c - tx))
                dr = min(abs(c - rx), 16 - abs(c - rx))
                far += (entries[dt * 96 + z] + entries[dr * 96 + z]) >> 7 >= 511
                total += 1
    assert 0.03 <= far / total <= 0.2


def test_traces_deterministic_and_never_zero():
    first = model.synthetic_trace({"seed": 3}, 1, 6, 0)
    assert first == model.synthetic_trace({"seed": 3}, 1, 6, 0)
    assert first != model.synthetic_trace({"seed": 4}, 1, 6, 0)
    assert all(-32768 <= v <= 32767 for v in first)
    assert max(abs(v) for v in first) > 500
    quiet = model.synthetic_trace({"amplitude": 0.0, "noise": 0, "direct": 0}, 0, 0, 0)
    assert any(quiet)


def test_image_finds_reflector():
    params = {"reflectors": [[5, 30, 1.0]], "direct": 0}
    tables = {"twiddle": TWIDDLES, "dispersion": model.dispersion_table(params),
              "path": model.path_table(params)}
    acc = [0] * 1536
    pairs = [(0, 5), (3, 8), (5, 5), (9, 12), (2, 14), (6, 10)]
    for n, (tx, rx) in enumerate(pairs):
        acc = model.pair(model.synthetic_trace(params, tx, rx, n), tx, rx, n == 0, acc, tables, RESET_REGS)
    best = max(range(1536), key=lambda p: acc[p])
    assert abs(best % 16 - 5) <= 1 and abs(best // 16 - 30) <= 2


def test_gain_boost_saturates_accumulator():
    params = {"reflectors": [[4, 40, 1.0]], "gain_boost": 16}
    tables = {"twiddle": TWIDDLES, "dispersion": model.dispersion_table(params),
              "path": model.path_table(params)}
    acc = [0] * 1536
    for n in range(130):
        acc = model.pair(model.synthetic_trace(params, 0, 8, n), 0, 8, n == 0, acc, tables, RESET_REGS)
    assert acc[40 * 16 + 4] == 8388607


# packet and frame rules

class Stream:
    def __init__(self, params=None):
        self.params = params or {}
        self.block = model.Block()
        self.count = 0

    def beats(self, beats):
        for data, last in beats:
            self.block.beat(data, last)

    def null(self, last=True):
        self.beats([(0, last)])

    def reg(self, addr, value, last=True):
        self.beats([((2 << 56) | (addr << 40) | value, last)])

    def table(self, name, words=None, length=None, last_at=None):
        if words is None:
            words = {"twiddle": TWIDDLES, "dispersion": model.dispersion_table(self.params),
                     "path": model.path_table(self.params)}[name]
        data = [words[2 * b] | (words[2 * b + 1] << 32) for b in range(len(words) // 2)]
        length = len(data) if length is None else length
        last_at = length - 1 if last_at is None else last_at
        self.beats([((3 << 56) | model.TABLE_CODES[name], False)])
        self.beats([(data[b] if b < len(data) else 0, b == last_at) for b in range(length)])

    def trace(self, tx, rx, first=False, length=128, last_at=None):
        samples = model.synthetic_trace(self.params, tx, rx, self.count)
        self.count += 1
        last_at = length - 1 if last_at is None else last_at
        self.beats([((1 << 56) | (int(first) << 8) | (rx << 4) | tx, False)])
        for b in range(length):
            data = sum((samples[(4 * b + i) % 512] & 0xFFFF) << (16 * i) for i in range(4))
            self.beats([(data, b == last_at)])
        return samples

    def loaded(self):
        self.null()
        for name in ("twiddle", "dispersion", "path"):
            self.table(name)
        return self

    @property
    def images(self):
        return self.block.images


def expected_image(pairs, regs=None):
    tables = {"twiddle": TWIDDLES, "dispersion": model.dispersion_table(), "path": model.path_table()}
    acc = [0] * 1536
    for n, (samples, tx, rx) in enumerate(pairs):
        acc = model.pair(samples, tx, rx, n == 0, acc, tables, regs or RESET_REGS)
    return acc


def test_frame_closes_at_pair_count_with_status():
    stream = Stream().loaded()
    stream.reg(0, 2)
    a = stream.trace(0, 0, first=True)
    b = stream.trace(0, 3)
    assert len(stream.images) == 1
    out = stream.block.output
    assert len(out) == 1537
    assert out[-1] == ((0 << 16) | 2, 1)
    assert all(last == 0 for _, last in out[:-1])
    image = expected_image([(a, 0, 0), (b, 0, 3)])
    assert [data for data, _ in out[:-1]] == [v & 0xFFFFFFFF for v in image]
    stream.trace(1, 1)
    assert stream.block.errors == 1


def test_pair_count_compared_as_at_least():
    stream = Stream().loaded()
    stream.reg(0, 0)
    stream.trace(0, 0, first=True)
    assert [image["pairs"] for image in stream.images] == [1]


def test_frame_closed_by_next_first_and_by_config():
    stream = Stream().loaded()
    stream.trace(0, 1, first=True)
    stream.trace(0, 2)
    stream.trace(3, 4, first=True)
    assert [image["pairs"] for image in stream.images] == [2]
    stream.reg(0x40, 1)
    assert [image["pairs"] for image in stream.images] == [2, 1]
    stream.trace(2, 2, first=True)
    stream.table("twiddle")
    assert [image["pairs"] for image in stream.images] == [2, 1, 1]
    stream.null()
    assert len(stream.images) == 3


def test_early_last_drops_and_counts():
    stream = Stream().loaded()
    a = stream.trace(0, 0, first=True)
    stream.trace(0, 1, length=40)
    stream.trace(0, 2)
    stream.trace(5, 5, first=True)
    image = stream.images[0]
    assert (image["pairs"], image["errors"]) == (1, 2)
    assert image["pixels"] == expected_image([(a, 0, 0)])


def test_missing_last_discards_through_next_last():
    stream = Stream().loaded()
    stream.trace(0, 0, first=True)
    stream.trace(0, 1, last_at=-1)
    stream.reg(0, 1)
    assert stream.block.regs["pairs_per_frame"] == 136
    assert stream.images == []
    stream.reg(0, 1)
    assert stream.block.regs["pairs_per_frame"] == 1
    assert (stream.images[0]["pairs"], stream.images[0]["errors"]) == (1, 1)


def test_unknown_types_count_once():
    stream = Stream().loaded()
    stream.beats([(0x04 << 56, False), (0, False), (0x02 << 56 | 5, True)])
    stream.beats([(0xFF << 56, True)])
    stream.beats([((3 << 56) | 3, False), (0, True)])
    stream.null(last=False)
    stream.null()
    stream.trace(0, 0, first=True)
    stream.reg(0, 136)
    assert stream.images[0]["errors"] == 4
    assert stream.block.regs["pairs_per_frame"] == 136


def test_start_up_discard_after_power_on_and_resets():
    stream = Stream()
    stream.beats([((2 << 56) | 5, False), ((2 << 56) | 7, True)])
    assert stream.block.regs["pairs_per_frame"] == 136
    stream.loaded()
    stream.trace(0, 0, first=True)
    stream.reg(0, 136)
    assert stream.images[0]["errors"] == 0

    stream.block.reset("acq")
    stream.reg(0, 9)
    assert stream.block.regs["pairs_per_frame"] == 136
    stream.block.reset("core")
    stream.trace(0, 0, first=True, length=10)
    stream.null()
    assert stream.block.errors == 0


def test_cut_table_load_keeps_old_table():
    stream = Stream().loaded()
    old = list(stream.block.tables["dispersion"])
    other = model.dispersion_table({"gain_scale": 0.5})
    stream.table("dispersion", other, length=100)
    stream.table("dispersion", other, last_at=-1)
    stream.null()
    assert stream.block.tables["dispersion"] == old
    stream.table("dispersion", other)
    assert stream.block.tables["dispersion"] == other


def test_dropped_config_does_not_end_frame():
    stream = Stream().loaded()
    stream.trace(0, 0, first=True)
    stream.table("path", length=5)
    stream.reg(0, 3, last=False)
    stream.null()
    assert stream.images == []
    stream.trace(1, 1, first=True)
    assert (stream.images[0]["pairs"], stream.images[0]["errors"]) == (1, 2)


def test_lost_flag_after_dropped_trace_and_no_open_frame():
    stream = Stream().loaded()
    stream.trace(4, 4)
    stream.trace(0, 0, first=True)
    stream.trace(0, 1, length=3)
    stream.trace(0, 2)
    stream.trace(0, 3)
    stream.reg(1, 0x1FF)
    image = stream.images[0]
    assert (image["pairs"], image["errors"]) == (1, 4)


def test_core_reset_loses_frame_and_count_and_registers():
    stream = Stream().loaded()
    stream.reg(2, 0x3)
    stream.beats([(0x09 << 56, True)])
    stream.trace(0, 0, first=True)
    stream.block.reset("core")
    assert stream.block.regs == RESET_REGS
    stream.null()
    stream.trace(0, 1)
    a = stream.trace(2, 2, first=True)
    stream.reg(0, 1)
    assert len(stream.images) == 1
    assert (stream.images[0]["pairs"], stream.images[0]["errors"]) == (1, 1)
    assert stream.images[0]["pixels"] == expected_image([(a, 2, 2)])
    assert stream.block.tables["path"] is not None


def test_acq_reset_keeps_frame_and_marks_it_lost():
    stream = Stream().loaded()
    stream.reg(0, 3)
    a = stream.trace(0, 0, first=True)
    b = stream.trace(0, 4)
    stream.block.reset("acq")
    stream.null()
    stream.trace(0, 5)
    assert stream.images == []
    stream.trace(1, 1, first=True)
    image = stream.images[0]
    assert (image["pairs"], image["errors"]) == (2, 1)
    assert image["pixels"] == expected_image([(a, 0, 0), (b, 0, 4)])


def test_error_count_saturates():
    stream = Stream().loaded()
    stream.beats([(0xEE << 56, True)] * 70000)
    stream.trace(0, 0, first=True)
    stream.reg(0, 136)
    assert stream.block.output[-1][0] >> 16 == 0xFFFF


def test_trace_before_tables_is_refused():
    stream = Stream()
    stream.null()
    with pytest.raises(model.ModelError):
        stream.trace(0, 0, first=True)


# case files

def test_gen_case_files(tmp_path):
    scenario = {
        "seed": 5,
        "events": [
            {"null": {}},
            {"table": "twiddle"}, {"table": "dispersion"}, {"table": "path"},
            {"reg": {"addr": 0, "value": 2}},
            {"trace": {"tx": 0, "rx": 1, "first": True}},
            {"trace": {"tx": 1, "rx": 2, "length_beats": 61}},
            {"reset": "acq"},
            {"null": {}},
            {"frame": {"pairs": 2, "start": 20}},
            {"table": "path", "length_beats": 300},
            {"raw": [["0000000000000000", 1]]},
        ],
    }
    (tmp_path / "scenario.json").write_text(json.dumps(scenario))
    run = subprocess.run([sys.executable, str(MODEL_DIR / "gen_case.py"), str(tmp_path / "scenario.json"),
                          str(tmp_path)], capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
    inputs = (tmp_path / "in.hex").read_text().split()
    outputs = (tmp_path / "out.hex").read_text().split()
    marks = (tmp_path / "marks.hex").read_text().split()
    lengths = (tmp_path / "len.hex").read_text().split()
    assert (tmp_path / "README").read_text().startswith("generated by model/gen_case.py")
    assert all(len(line) == 17 and line[0] in "01" for line in inputs)
    assert all(len(line) == 9 and line[0] in "01" for line in outputs)
    assert [int(v, 16) for v in lengths] == [len(inputs), len(outputs)]

    before_reset = 1 + (3 + 128 + 256 + 216) + 1 + 129 + 62
    assert len(inputs) == before_reset + 1 + 2 * 129 + 301 + 1
    assert inputs[before_reset - 1] == "1" + "%016x" % int(inputs[before_reset - 1][1:], 16)
    assert sum(line[0] == "1" for line in inputs) == 12
    assert len(outputs) == 2 * 1537
    assert [line for line in outputs if line[0] == "1"] == ["100010001", "100000002"]
    assert marks == [f"{2:08x}{before_reset:08x}{0:08x}", "f" * 24]


def test_gen_case_refuses_bad_scenarios(tmp_path):
    bad = [
        {"events": [{"reset": "core"}, {"trace": {"tx": 0, "rx": 0, "first": True}}]},
        {"events": [{"bogus": {}}]},
        {"params": {"thicknes_mm": 3}, "events": []},
        {"events": [{"null": {}}, {"trace": {"tx": 0, "rx": 0, "first": True}}]},
    ]
    for number, scenario in enumerate(bad):
        path = tmp_path / f"bad{number}.json"
        path.write_text(json.dumps(scenario))
        run = subprocess.run([sys.executable, str(MODEL_DIR / "gen_case.py"), str(path), str(tmp_path / "out")],
                             capture_output=True, text=True)
        assert run.returncode == 1, scenario
