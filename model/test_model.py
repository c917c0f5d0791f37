import cmath
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pimc_model import (Pimc, Sample, rnd, sat, lead1, interpolate, basis, pack, unpack, direction,
                        radial_correlation,
                        coef_address, ADDR_CONTROL, ADDR_LEAD, ADDR_PFLOOR, ADDR_RATE_GAIN, ADDR_STATUS,
                        ADDR_STEP, LATENCY, TAPS)


def test_rnd_half_up():
    cases = [(3, 1, 2), (-3, 1, -1), (5, 2, 1), (6, 2, 2), (-6, 2, -1), (-2, 2, 0), (-10, 2, -2),
             (-11, 2, -3), (7, 0, 7), (-7, 0, -7), ((1 << 40) - (1 << 19), 20, 1 << 20)]
    for v, k, expected in cases:
        assert rnd(v, k) == expected, (v, k, rnd(v, k), expected)


def test_sat_edges():
    assert sat(32767, 16) == 32767
    assert sat(32768, 16) == 32767
    assert sat(-32768, 16) == -32768
    assert sat(-32769, 16) == -32768
    assert sat(2048, 12) == 2047
    assert sat(-(1 << 40), 24) == -(1 << 23)
    assert lead1(1) == 0
    assert lead1(1023) == 9
    assert lead1(1024) == 10


def test_pack_round_trip():
    for word in (0x00000000, 0x80007FFF, 0x7FFF8000, 0xFFFFFFFF, 0x12345678):
        assert pack(unpack(word)) == word
    assert unpack(0x8000FFFF) == (-1, -32768)


def test_interpolate_exact_at_zero_phase():
    rng = random.Random(1)
    for _ in range(2000):
        window = [rng.randint(-32768, 32767) for _ in range(4)]
        assert interpolate(*window, 0) == window[1], window


def test_interpolate_cubic():
    rng = random.Random(2)
    for _ in range(300):
        a = [rng.uniform(-1, 1) for _ in range(4)]
        scale = 30000 / sum(abs(c) * 8 for c in a)
        a = [c * scale for c in a]

        def cubic(t):
            return a[0] + a[1] * t + a[2] * t * t + a[3] * t * t * t

        window = [round(cubic(t)) for t in (-1, 0, 1, 2)]
        for mu in range(0, 4096, 97):
            t = mu / 4096
            # the window itself carries up to half an LSB of rounding, amplified by the
            # Lagrange weights (at most 1.25 in sum of magnitudes between the centre samples)
            assert abs(interpolate(*window, mu) - cubic(t)) <= 1.5, (window, mu)


def test_basis_against_float():
    rng = random.Random(3)
    for _ in range(2000):
        x = (rng.randint(-1400, 1400), rng.randint(-1400, 1400))
        b3, b5 = basis(x)
        value = complex(*x) / 2048
        m2 = abs(value) ** 2
        if m2 >= 2047 / 2048:
            continue
        for got, want in ((b3, value * m2), (b5, value * m2 * m2)):
            assert abs(got[0] - want.real * 2048) <= 2.5, (x, got, want)
            assert abs(got[1] - want.imag * 2048) <= 2.5, (x, got, want)


def test_basis_saturates_power():
    b3, b5 = basis((-2048, -2048))
    assert b3 == (-2047, -2047)
    assert b5 == (-2046, -2046)


def test_update_against_float():
    rng = random.Random(4)
    for _ in range(500):
        model = Pimc()
        model.step_shift = rng.randint(0, 8)
        sample = Sample(0, (0, 0), 0)
        sample.window_valid = True
        bs = (rng.randint(-2047, 2047), rng.randint(-2047, 2047))
        sample.taps = [[bs, (0, 0)], [(0, 0), (0, 0)]]
        sample.residual = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
        sample.index = 0
        model.pwr[0][0] = rng.randint(0, 1 << 22)
        model.issue(sample)
        model.scale(sample)
        t, k, d_re, d_im = sample.update
        largest = max(model.pwr[0][0], bs[0] ** 2 + bs[1] ** 2, 1 << 10)
        normalized = 2.0 ** (largest.bit_length() - 1) / 2 ** 22
        change = (2.0 ** -model.step_shift * complex(*sample.residual) / 2 ** 15
                  * complex(*bs).conjugate() / 2 ** 11 / normalized)
        limit = (1 << 23) - 0.5
        assert (t, k) == (0, 0)
        assert abs(d_re - max(-limit, min(limit, change.real * 2 ** 25))) <= 0.5
        assert abs(d_im - max(-limit, min(limit, change.imag * 2 ** 25))) <= 0.5


def test_radial_correlation():
    rng = random.Random(12)
    for _ in range(3000):
        m = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        if rng.random() < 0.3:
            m = (m[0] >> rng.randint(0, 13), m[1] >> rng.randint(0, 13))
        e = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        if rng.random() < 0.5:
            e = (e[0] >> rng.randint(4, 14), e[1] >> rng.randint(4, 14))
        d = (rng.randint(-65535, 65535), rng.randint(-65535, 65535))
        r = radial_correlation(e, d, m)
        mhat = direction(m)
        bits = (m[0] if m[0] >= 0 else -m[0] - 1) | (m[1] if m[1] >= 0 else -m[1] - 1)
        if bits < 16:
            assert mhat is None and r == 0, (m, r)
            continue
        # the larger part of the direction lies in 16 to 32 in magnitude, and the direction is
        # that of m to within the rounding of its parts
        assert 16 <= max(abs(mhat[0]), abs(mhat[1])) <= 32, (m, mhat)
        angle = abs(cmath.phase(complex(*mhat) / complex(*m)))
        assert angle <= 1.0 / 15, (m, mhat, angle)
        # against the projections in floating point on the same direction: u saturated to 8 bits
        # and rounded by 3 bits, v rounded by 6 bits
        h = complex(*mhat)
        u = max(-128.0, min(127.0, (complex(*e) * h.conjugate()).real / 8))
        v = (complex(*d) * h.conjugate()).real / 64
        assert abs(r - u * v) <= (abs(u) + abs(v) + 1) * 0.5, (e, d, m, r, u * v)
        # at most 2^23 in magnitude, so the proportional term always fits in 32 bits
        assert abs(r) <= 1 << 23
    # a residual at right angles to the estimate, as a phase error of the coefficients leaves,
    # gives next to no correlation (the direction holds 5 bits), and one along it gives one of
    # the sign of the projected difference
    for m in ((12000, 5000), (-3000, 800), (40, -33)):
        along = (m[0] // 64, m[1] // 64)
        across = (-m[1] // 64, m[0] // 64)
        d = (m[0] // 4, m[1] // 4)
        assert abs(radial_correlation(across, d, m)) <= abs(radial_correlation(along, d, m)) >> 4
        assert radial_correlation(along, d, m) > 0
        assert radial_correlation(along, (-d[0], -d[1]), m) < 0


def test_loop_filter_limits():
    top = (1 << 31) - 1
    bottom = -(1 << 31)
    cases = [(0, 0, top - 5, 100, top, top), (0, 0, bottom + 5, -100, bottom, bottom),
             (0, 0, top, bottom - 1000, -1001, bottom), (2, 1, top - 10, 100, top, top),
             (2, 1, bottom, 6, bottom + 3, bottom + 5)]
    for kp, ki, integ, r, want_integ, want_corr in cases:
        model = Pimc()
        model.integ[0] = integ
        sample = Sample(0, (0, 0), 0)
        sample.correlation = r
        sample.gains = (kp, ki)
        model.loop(sample)
        assert (model.integ[0], model.corr[0]) == (want_integ, want_corr), (kp, ki, integ, r)
    model = Pimc()
    model.integ[0] = top
    sample = Sample(0, (0, 0), 0)
    sample.correlation = bottom - 1000
    sample.gains = (0, 0)
    model.loop(sample)
    assert model.events['proportional_saturated_low'] == 1 and model.events['corr_saturated_low'] == 1
    assert 'integ_saturated_low' not in model.events


def test_latency_and_order():
    taps = TAPS
    rng = random.Random(5)
    model = Pimc(taps)
    for _ in range(4):
        model.step(0)
    model.write_register(ADDR_LEAD[0], 20)
    model.write_register(ADDR_LEAD[1], 20)
    accepted = []
    beats = []
    for cycle in range(4, 1500):
        rx = (rng.randint(0, 1), rng.getrandbits(32)) if rng.random() < 0.8 else None
        tx = (rng.randint(0, 1), rng.getrandbits(32)) if rng.random() < 0.8 else None
        beat = model.step(1, tx, rx, cycle)
        if rx and cycle >= 6:
            accepted.append((cycle, rx[0]))
        if beat:
            beats.append((cycle, beat))
    for cycle in range(1500, 1530):
        beat = model.step(1)
        if beat:
            beats.append((cycle, beat))
    assert len(beats) == len(accepted)
    for (cycle, beat), (accept, branch) in zip(beats, accepted):
        assert beat[2] == accept and beat[0] == branch
        assert cycle - accept == LATENCY + 2


def test_reset_timing():
    model = Pimc()
    for _ in range(4):
        model.step(0)
    model.write_register(ADDR_LEAD[0], 0x40)
    levels = [1, 1, 1, 0, 1, 1, 1, 1]
    beats = []
    for cycle, level in enumerate(levels):
        beat = model.step(level, None, (0, 0x00010001), cycle)
        assert beat is None
    for cycle in range(len(levels), 40):
        beat = model.step(1, None, None, cycle)
        if beat:
            beats.append(beat[2])
    # low at edge 3 resets at edge 5, high again at edge 4 accepts from edge 6
    assert beats == [6, 7]
    assert model.read_register(ADDR_LEAD[0]) == 0x100


def test_zero_phase_read_through_model():
    rng = random.Random(6)
    model = Pimc()
    for _ in range(4):
        model.step(0)
    for _ in range(2):
        model.step(1)
    lead = 50
    model.write_register(ADDR_LEAD[0], lead)
    model.write_register(ADDR_RATE_GAIN, 0x3F3F)
    model.write_register(ADDR_CONTROL, 1)
    coef = (rng.randint(-(1 << 23), (1 << 23) - 1), rng.randint(-(1 << 23), (1 << 23) - 1))
    model.write_register(coef_address(0, 0, 0, 0), coef[0])
    model.write_register(coef_address(0, 0, 0, 1), coef[1])
    tx = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(400)]
    beats = []
    for cycle in range(400 + 30):
        tx_word = (0, pack(tx[cycle])) if cycle < 400 else None
        rx_word = (0, 0) if 150 <= cycle < 400 else None
        beat = model.step(1, tx_word, rx_word, cycle)
        if beat:
            beats.append(beat)
    assert len(beats) == 250
    c12 = [sat(rnd(c, 12), 12) for c in coef]
    for j, (branch, data, cycle) in enumerate(beats[1:], 1):
        n = 150 - lead + j
        x = tuple(sat(rnd(v, 4), 12) for v in tx[n])
        b3 = basis(x)[0]
        y = (sat(rnd(c12[0] * b3[0] - c12[1] * b3[1], 9), 16),
             sat(rnd(c12[0] * b3[1] + c12[1] * b3[0], 9), 16))
        assert unpack(data) == (sat(-y[0], 16), sat(-y[1], 16)), (j, cycle)
    assert model.read_register(ADDR_STATUS) == 0x10


def one_update(stage=None, access=None, lead=50, samples=2, coefficient=0, seed=7):
    # the last receive sample of branch 0 reads at R, and the access is applied after edge R + stage
    rng = random.Random(seed)
    model = Pimc()
    for _ in range(6):
        model.step(0 if model.edge < 4 else 1)
    model.write_register(ADDR_LEAD[0], lead)
    for term in range(2):
        model.write_register(coef_address(0, term, 0, 0), coefficient)
    for _ in range(120):
        model.step(1, (0, rng.getrandbits(32) & 0x3FFF3FFF))
    for _ in range(samples - 1):
        model.step(1, (0, rng.getrandbits(32) & 0x3FFF3FFF), (0, rng.getrandbits(32) & 0x0FFF0FFF))
    read = model.edge + 2
    model.step(1, (0, rng.getrandbits(32) & 0x3FFF3FFF), (0, rng.getrandbits(32) & 0x0FFF0FFF))
    while model.edge < read + 40:
        model.step(1)
        if stage is not None and model.edge - 1 == read + stage:
            access(model)
    return model


def test_accesses_at_one_edge():
    zero = [[[0, 0]], [[0, 0]]]
    free = one_update().coef[0]
    assert free != zero

    def freeze(model):
        model.write_register(ADDR_CONTROL, 1)

    for stage in range(20, 25):
        assert one_update(stage, freeze).coef[0] == zero, stage
    assert one_update(25, freeze).coef[0] == free

    term = 0 if free[0][0][0] else 1
    assert free[term][0][0] != 0
    address = coef_address(0, term, 0, 0)
    written = 0x123456

    def write(model):
        model.write_register(address, written)

    assert one_update(25, write).coef[0][term][0][0] == written
    assert one_update(24, write).coef[0][term][0][0] == written + free[term][0][0]

    def clear(model):
        model.write_register(ADDR_STATUS, 1)

    assert one_update(0, clear, lead=4).read_register(ADDR_STATUS) & 1 == 1
    assert one_update(1, clear, lead=4).read_register(ADDR_STATUS) & 1 == 0


def test_settings_at_one_edge():
    # the update takes STEP and PFLOOR as they stand after edge R+22, and the loop filter KP and KI
    # as they stand after edge R+24
    def setting(address, data):
        def write(model):
            model.write_register(address, data)
        return write

    free = one_update().coef[0]
    for address, data in ((ADDR_STEP, 2), (ADDR_PFLOOR, 0x1717)):
        write = setting(address, data)
        taken = one_update(0, write).coef[0]
        assert taken != free, (address, data)
        for stage in (21, 22):
            assert one_update(stage, write).coef[0] == taken, (address, data, stage)
        assert one_update(23, write).coef[0] == free, (address, data)

    # the first sample re-centres and the second and third fill the correlator, so the fourth is
    # the first that it takes
    # inputs whose correlated sample has an estimate strong enough to give a correlation
    def loop(stage=None, access=None):
        model = one_update(stage, access, samples=4, coefficient=0x200000, seed=2)
        return model.integ[0], model.corr[0]

    free = loop()
    for data in (0x1802, 0x0610):
        write = setting(ADDR_RATE_GAIN, data)
        taken = loop(0, write)
        assert taken != free, hex(data)
        for stage in (23, 24):
            assert loop(stage, write) == taken, (hex(data), stage)
        assert loop(25, write) == free, hex(data)


def bypass_run(control, write_at=None, count=600):
    # sample j of branch j % 2 is accepted at edge 120 + j; write_at counts edges from the last one
    rng = random.Random(8)
    model = Pimc()
    for _ in range(6):
        model.step(0 if model.edge < 4 else 1)
    for b in range(2):
        model.write_register(ADDR_LEAD[b], 40)
    model.write_register(ADDR_CONTROL, control)
    for _ in range(120):
        model.step(1, (rng.randint(0, 1), rng.getrandbits(32) & 0x3FFF3FFF))
    words = []
    beats = []
    for j in range(count):
        rx = (j % 2, rng.getrandbits(32) & 0x3FFF3FFF)
        words.append(rx[1])
        beat = model.step(1, (j % 2, rng.getrandbits(32) & 0x3FFF3FFF), rx, j)
        if beat:
            beats.append(beat)
    last = model.edge - 1
    while model.edge < last + 40:
        beat = model.step(1)
        if beat:
            beats.append(beat)
        if write_at is not None and model.edge - 1 == last + write_at:
            model.write_register(ADDR_CONTROL, control ^ 4)
    return model, words, beats


def test_bypass_keeps_adaptation():
    clear, words, cancelled = bypass_run(0)
    bypassed, same_words, passed = bypass_run(4)
    assert words == same_words
    assert [beat[2] for beat in passed] == list(range(len(words)))
    assert [beat[1] for beat in passed] == words
    assert [beat[0] for beat in passed] == [beat[0] for beat in cancelled]
    assert sum(a[1] != b[1] for a, b in zip(cancelled, passed)) > len(words) // 2
    for name in ('coef', 'integ', 'corr', 'acc', 'pwr', 'counter', 'previous_estimate', 'lead_error', 'aligned'):
        assert getattr(clear, name) == getattr(bypassed, name), name
    assert clear.events['loop_update'] > 100 and clear.coef != Pimc().coef


def test_bypass_at_one_edge():
    # the last sample is accepted at edge E, and a write after edge E+21 is the last to reach its beat
    _, words, cancelled = bypass_run(0)
    sources = {0: [beat[1] for beat in cancelled], 4: words}
    for control in (0, 4):
        for offset in range(-3, 4):
            _, _, beats = bypass_run(control, 21 + offset)
            for back in (1, 2):
                taken = offset + back - 1 <= 0
                expected = sources[control ^ 4 if taken else control][-back]
                assert expected != sources[control ^ 4 if not taken else control][-back]
                assert beats[-back][1] == expected, (control, offset, back)


def test_control_fields():
    model = Pimc()
    for _ in range(6):
        model.step(0 if model.edge < 4 else 1)
    assert model.read_register(ADDR_CONTROL) == 0
    model.write_register(ADDR_CONTROL, 0xFFFFFFFF)
    assert model.read_register(ADDR_CONTROL) == 7
    assert (model.coef_freeze, model.rate_freeze, model.bypass) == (1, 1, 1)
    model.write_register(ADDR_CONTROL, 0xFFFFFFFB)
    assert model.read_register(ADDR_CONTROL) == 3
    model.write_register(ADDR_CONTROL, 4)
    for level in (0, 1, 1, 1):
        model.step(level)
    assert model.read_register(ADDR_CONTROL) == 0


def test_coefficient_map():
    taps = TAPS
    model = Pimc(taps)
    mapped = set()
    for b in range(2):
        for t in range(2):
            for k in range(taps):
                for part in range(2):
                    address = coef_address(b, t, k, part)
                    value = (address * 0x9E3779) & 0xFFFFFF
                    model.write_register(address, value | 0x5A000000)
                    mapped.add(address)
    for address in range(0x0F0, 0x150):
        got = model.read_register(address)
        if address in mapped:
            value = (address * 0x9E3779) & 0xFFFFFF
            assert got == (value | 0xFF000000 if value & 0x800000 else value), hex(address)
        else:
            assert got == 0, hex(address)


if __name__ == '__main__':
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith('test_') and callable(test):
            try:
                test()
                print('pass ' + name)
            except AssertionError as error:
                failed += 1
                print('FAIL %s %s' % (name, error))
    sys.exit(1 if failed else 0)
