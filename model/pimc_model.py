from collections import Counter


def rnd(v, k):
    if k == 0:
        return v
    return (v + (1 << (k - 1))) >> k


def sat(v, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(v, low), high)


def lead1(v):
    return v.bit_length() - 1


def unpack(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


def pack(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def interpolate(xm, x0, x1, x2, mu):
    a3 = -xm + 3 * x0 - 3 * x1 + x2
    a2 = 3 * xm - 6 * x0 + 3 * x1
    a1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    c3 = rnd(a3 * 43691, 16)
    c2 = rnd(a2 * 43691, 16)
    c1 = rnd(a1 * 43691, 16)
    v3 = sat(rnd(c3 * mu, 12) + c2, 21)
    v2 = sat(rnd(v3 * mu, 12) + c1, 21)
    v1 = rnd(v2 * mu, 12)
    return sat(rnd(4 * x0 + v1, 2), 16)


def basis(x):
    xi, xq = x
    p2 = min(2047, rnd(xi * xi + xq * xq, 11))
    b3 = (sat(rnd(xi * p2, 11), 12), sat(rnd(xq * p2, 11), 12))
    p4 = min(2047, rnd(p2 * p2, 11))
    b5 = (sat(rnd(xi * p4, 11), 12), sat(rnd(xq * p4, 11), 12))
    return [b3, b5]


def power(b):
    return b[0] * b[0] + b[1] * b[1]


def ones(v):
    return v if v >= 0 else -v - 1


def direction(m):
    # both parts of m rounded by one shift, so that the larger lands in 16 to 32 in magnitude;
    # None for an estimate too weak to give a direction
    bits = ones(m[0]) | ones(m[1])
    if bits < 16:
        return None
    shift = lead1(bits) - 4
    return (rnd(m[0], shift), rnd(m[1], shift))


def radial_correlation(e, d, m):
    # r = Re(e conj(m)) * Re(d conj(m)) with m reduced to its direction, the first factor rounded
    # by 3 bits and saturated to 8 bits, the second rounded by 6 bits; zero for a weak estimate
    mhat = direction(m)
    if mhat is None:
        return 0
    u = sat(rnd(e[0] * mhat[0] + e[1] * mhat[1], 3), 8)
    v = rnd(d[0] * mhat[0] + d[1] * mhat[1], 6)
    return u * v


ID = 0x50494D43
LATENCY = 20
TAPS = 1
TERMS = 2

ADDR_ID = 0x0000
ADDR_CONFIG = 0x0001
ADDR_CONTROL = 0x0004
ADDR_STATUS = 0x0005
ADDR_STEP = 0x0008
ADDR_PFLOOR = 0x0009
ADDR_RATE_GAIN = 0x000A
ADDR_NOMINAL_STEP = 0x000B
ADDR_LEAD = (0x0010, 0x0011)
ADDR_CORR = (0x0014, 0x0015)
ADDR_INTEG = (0x0016, 0x0017)
ADDR_COEF = 0x0100


def coef_address(branch, term, tap, part):
    return ADDR_COEF + 32 * branch + 8 * term + 2 * tap + part


class Sample:
    def __init__(self, branch, rx, tag):
        self.branch = branch
        self.rx = rx
        self.tag = tag
        self.recentre = False
        self.window_valid = False
        self.basis = [(0, 0)] * TERMS
        self.taps = None
        self.estimate = None
        self.residual = None
        self.index = None
        self.product = None
        self.update = None
        self.correlation = None
        self.gains = None


class Pimc:
    # edges counted from the edge that accepts a receive sample
    AT_READ = 2
    AT_ACCUMULATE = AT_READ - 1
    AT_FILTER = AT_READ + 14
    AT_COUNTER = AT_READ + 15
    AT_POWER = AT_READ + 16
    AT_OUTPUT = AT_READ + LATENCY
    AT_ISSUE = AT_OUTPUT + 1
    AT_SHIFT = AT_OUTPUT + 3
    AT_COMMIT = AT_OUTPUT + 5
    AT_GAINS = AT_OUTPUT + 5
    AT_LOOP = AT_OUTPUT + 6

    def __init__(self, taps=TAPS):
        assert taps == 1, "pimc builds with TAPS 1 only"
        self.taps = taps
        self.edge = 0
        self.sync = [0, 0]
        self.events = Counter()
        self.pair = [None, None]
        self.reset()

    def reset(self):
        self.control = 0
        self.step_shift = 4
        self.pfloor = [10, 10]
        self.kp = 0x10
        self.ki = 0x18
        self.nominal = 0x00800000
        self.lead = [0x100, 0x100]
        self.lead_error = [0, 0]
        self.new_lead_error = [0, 0]
        self.aligned = [0, 0]

        # sram contents survive a reset, but nothing written before it may reach the output
        self.memory = [[None] * 512 for _ in range(2)]
        self.wptr = [0, 0]
        self.full = [0, 0]
        self.tx_pending = None

        self.acc = [0, 0]
        self.history = [[(None, False), (None, False)] for _ in range(2)]
        self.previous_read = [0, 0]

        self.tapline = [[[(0, 0)] * (self.taps - 1) for _ in range(TERMS)] for _ in range(2)]
        self.coef = [[[[0, 0] for _ in range(self.taps)] for _ in range(TERMS)] for _ in range(2)]
        self.counter = [0, 0]
        self.pwr = [[0] * TERMS for _ in range(2)]

        self.previous_estimate = [(0, 0), (0, 0)]
        self.earlier_estimate = [(0, 0), (0, 0)]
        self.previous_residual = [(0, 0), (0, 0)]
        self.previous_valid = [False, False]
        self.previous_taken = [False, False]
        self.restart = [True, True]
        self.integ = [0, 0]
        self.corr = [0, 0]

        self.flight = {}

    @property
    def coef_freeze(self):
        return self.control & 1

    @property
    def rate_freeze(self):
        return (self.control >> 1) & 1

    @property
    def bypass(self):
        return (self.control >> 2) & 1

    # one clk edge, with tx and rx given as (branch, tdata) and the beat returned as (branch, tdata, tag)
    def step(self, rst_n, tx=None, rx=None, tag=None):
        edge = self.edge
        self.edge += 1
        in_reset = not self.sync[1]
        self.sync = [rst_n, self.sync[0]]
        self.new_lead_error = [0, 0]
        if in_reset:
            self.reset()
            return None

        aligned_set = [False, False]
        aligned_clear = [False, False]

        sample = self.flight.get(edge - self.AT_READ)
        if sample:
            self.read(sample, aligned_clear)

        sample = self.flight.get(edge - self.AT_ACCUMULATE)
        if sample:
            self.accumulate(sample, aligned_set)

        # the filter takes the coefficients as they stand after edge R+13
        sample = self.flight.get(edge - self.AT_FILTER)
        if sample:
            self.filter(sample)

        sample = self.flight.get(edge - self.AT_ISSUE)
        if sample:
            self.issue(sample)
            self.correlate(sample)

        # an update in flight is dropped at its commit by a freeze set after edge R+24
        if self.coef_freeze:
            sample = self.flight.get(edge - self.AT_COMMIT)
            if sample:
                sample.product = None
                sample.update = None
        if self.rate_freeze:
            for offset in range(self.AT_ISSUE + 1, self.AT_LOOP + 1):
                sample = self.flight.get(edge - offset)
                if sample:
                    sample.correlation = None
            self.restart = [True, True]
            self.previous_taken = [False, False]

        # STEP and PFLOOR are taken as they stand after edge R+22
        sample = self.flight.get(edge - self.AT_SHIFT)
        if sample:
            self.scale(sample)

        # KP and KI are taken as they stand after edge R+24
        sample = self.flight.get(edge - self.AT_GAINS)
        if sample:
            sample.gains = (self.kp, self.ki)

        sample = self.flight.get(edge - self.AT_COMMIT)
        if sample:
            self.commit(sample)

        # the loop filter is the last stage that a sample reaches
        sample = self.flight.pop(edge - self.AT_LOOP, None)
        if sample:
            self.loop(sample)

        sample = self.flight.get(edge - self.AT_POWER)
        if sample:
            for t in range(TERMS):
                p = self.pwr[sample.branch][t]
                self.pwr[sample.branch][t] = p + rnd(power(sample.basis[t]) - p, 4)

        sample = self.flight.get(edge - self.AT_COUNTER)
        if sample and not self.coef_freeze:
            sample.index = self.counter[sample.branch]
            self.counter[sample.branch] = (sample.index + 1) % (TERMS * self.taps)

        # the output register takes BYPASS as it stands after edge R+19
        beat = None
        sample = self.flight.get(edge - self.AT_OUTPUT)
        if sample:
            beat = (sample.branch, pack(sample.rx if self.bypass else sample.residual), sample.tag)

        if self.tx_pending:
            self.write_buffer(*self.tx_pending)
            self.tx_pending = None

        # a lead error at edge R wins over a re-centring of a later sample at the same edge
        for b in range(2):
            if aligned_clear[b]:
                self.aligned[b] = 0
            elif aligned_set[b]:
                self.aligned[b] = 1

        if tx:
            self.tx_pending = (tx[0], unpack(tx[1]))
        if rx:
            self.flight[edge] = Sample(rx[0], unpack(rx[1]), tag)
        return beat

    def write_buffer(self, b, data):
        i = self.wptr[b]
        if i % 2 == 0:
            self.pair[b] = data
        else:
            self.memory[b][i - 1] = self.pair[b]
            self.memory[b][i] = data
        self.wptr[b] = (i + 1) % 512
        if self.wptr[b] == 0:
            self.full[b] = 1

    def accumulate(self, sample, aligned_set):
        b = sample.branch
        if not self.aligned[b]:
            self.acc[b] = ((self.wptr[b] - self.lead[b]) % 512) << 23
            sample.recentre = True
            aligned_set[b] = True
            self.events['recentre'] += 1
            return
        c = self.integ[b] if self.rate_freeze else self.corr[b]
        self.acc[b] = (self.acc[b] + self.nominal + c) % (1 << 32)

    def read(self, sample, aligned_clear):
        b = sample.branch
        acc = self.acc[b]
        position = ((acc + (1 << 10)) >> 11) % (1 << 21)
        n = position >> 12
        mu = position & 0xFFF
        wptr = self.wptr[b]
        lead = (wptr - n) % 512
        legal = 8 <= lead <= 504
        if not legal:
            aligned_clear[b] = True
            self.lead_error[b] = 1
            self.new_lead_error[b] = 1
            self.events['lead_error'] += 1
        good = legal and (self.full[b] or lead <= wptr - 1)
        if legal and not good:
            self.events['not_written'] += 1
            if n == 0:
                self.events['not_written_at_zero'] += 1
        delta = (n - self.previous_read[b]) % 512
        if n == 0 and delta:
            self.events['pointer_wrap'] += 1
        if acc & 0x7FF == 0x400:
            self.events['half_point'] += 1
        if (acc >> 23) != n:
            self.events['carry'] += 1

        word = self.memory[b]
        first = n & ~1
        fetched = [word[(first + i) % 512] for i in range(4)]
        if n % 2:
            xm, x0, x1, x2 = fetched[0], fetched[1], fetched[2], fetched[3]
            xm_good = good
            self.history[b] = [(x0, good), (x2, good)]
        else:
            x0, x1, x2 = fetched[0], fetched[1], fetched[2]
            xm, xm_good = self.history[b][1 if delta == 2 else 0]
            # after a larger move the entry holds another sample
            xm_good = xm_good and delta <= 2
            self.history[b] = [(xm, xm_good), (x1, good)]
        self.previous_read[b] = n

        sample.window_valid = (not sample.recentre) and good and delta <= 2 and xm_good
        if not sample.window_valid:
            self.events['window_invalid'] += 1
            return
        assert None not in (xm, x0, x1, x2), 'valid window holds a sample not written since reset'
        if n % 2 == 0 and delta == 0:
            self.events['repeat_even'] += 1
        if n % 2 == 0 and delta == 2:
            self.events['move_two_even'] += 1
        y = [interpolate(xm[i], x0[i], x1[i], x2[i], mu) for i in range(2)]
        x = tuple(sat(rnd(v, 4), 12) for v in y)
        if -32768 in y or 32767 in y:
            self.events['interpolation_saturated'] += 1
        if rnd(x[0] * x[0] + x[1] * x[1], 11) > 2047:
            self.events['basis_saturated'] += 1
        sample.basis = basis(x)

    def filter(self, sample):
        b = sample.branch
        sample.taps = []
        total_re = 0
        total_im = 0
        for t in range(TERMS):
            values = [sample.basis[t]] + self.tapline[b][t]
            self.tapline[b][t] = values[:self.taps - 1]
            sample.taps.append(values)
            for k in range(self.taps):
                c_re = sat(rnd(self.coef[b][t][k][0], 12), 12)
                c_im = sat(rnd(self.coef[b][t][k][1], 12), 12)
                total_re += c_re * values[k][0] - c_im * values[k][1]
                total_im += c_re * values[k][1] + c_im * values[k][0]
        estimate = (sat(rnd(total_re, 9), 16), sat(rnd(total_im, 9), 16))
        residual = (sat(sample.rx[0] - estimate[0], 16), sat(sample.rx[1] - estimate[1], 16))
        if estimate[0] in (-32768, 32767) or estimate[1] in (-32768, 32767):
            self.events['estimate_saturated'] += 1
        if residual[0] in (-32768, 32767) or residual[1] in (-32768, 32767):
            self.events['residual_saturated'] += 1
        sample.estimate = estimate
        sample.residual = residual

    def issue(self, sample):
        if sample.index is None or self.coef_freeze or not sample.window_valid:
            return
        b = sample.branch
        t = sample.index // self.taps
        k = sample.index % self.taps
        bs = sample.taps[t][k]
        e = sample.residual
        eb_re = e[0] * bs[0] + e[1] * bs[1]
        eb_im = e[1] * bs[0] - e[0] * bs[1]
        # normalized by the running power of every value that the filter multiplies, since the
        # two terms of a narrow-band signal are nearly proportional
        sample.product = (t, k, eb_re, eb_im, max(self.taps * sum(self.pwr[b]), power(bs)))

    def scale(self, sample):
        if sample.product is None:
            return
        t, k, eb_re, eb_im, largest = sample.product
        largest = max(largest, 1 << self.pfloor[t])
        shift = lead1(largest) + self.step_shift
        d_re = sat(rnd(eb_re << 21, shift), 24)
        d_im = sat(rnd(eb_im << 21, shift), 24)
        if d_re in (-(1 << 23), (1 << 23) - 1) or d_im in (-(1 << 23), (1 << 23) - 1):
            self.events['update_saturated'] += 1
        sample.update = (t, k, d_re, d_im)

    def commit(self, sample):
        if sample.update is None:
            return
        t, k, d_re, d_im = sample.update
        c = self.coef[sample.branch][t][k]
        # the update adds to the coefficient as it stands at the commit edge
        c[0] = sat(c[0] + d_re, 24)
        c[1] = sat(c[1] + d_im, 24)

    def correlate(self, sample):
        if self.rate_freeze:
            return
        b = sample.branch
        y = sample.estimate
        earlier = self.earlier_estimate[b]
        middle = self.previous_estimate[b]
        e = self.previous_residual[b]
        taken = sample.window_valid and self.previous_valid[b] and not self.restart[b]
        correlated = taken and self.previous_taken[b]
        self.earlier_estimate[b] = self.previous_estimate[b]
        self.previous_estimate[b] = y
        self.previous_residual[b] = sample.residual
        self.previous_valid[b] = sample.window_valid
        self.previous_taken[b] = taken
        self.restart[b] = False
        if not correlated:
            self.events['correlator_skip'] += 1
            return
        # the residual of the branch's previous sample and the difference of the estimates on
        # either side of it, each projected on the direction of that sample's estimate
        sample.correlation = radial_correlation(e, (y[0] - earlier[0], y[1] - earlier[1]),
                                                middle)
        if sample.correlation == 0:
            self.events['correlation_zero'] += 1

    def loop(self, sample):
        if sample.correlation is None:
            return
        b = sample.branch
        r = sample.correlation
        kp, ki = sample.gains
        integ = self.integ[b] + rnd(r, ki)
        self.integ[b] = sat(integ, 32)
        proportional = sat(rnd(r, kp), 32)
        # corr is formed from the integral term after its own update
        corr = self.integ[b] + proportional
        self.corr[b] = sat(corr, 32)
        self.events['loop_update'] += 1
        for name, value in (('integ', integ), ('proportional', rnd(r, kp)), ('corr', corr)):
            if value != sat(value, 32):
                self.events['%s_saturated_%s' % (name, 'high' if value > 0 else 'low')] += 1

    def coef_decode(self, addr):
        offset = addr - ADDR_COEF
        if not 0 <= offset < 64:
            return None
        branch = offset >> 5
        term = (offset >> 3) & 3
        tap = (offset >> 1) & 3
        part = offset & 1
        if term >= TERMS or tap >= self.taps:
            return None
        return branch, term, tap, part

    # an access at edge k reads before step k and writes after it
    def read_register(self, addr):
        if addr == ADDR_ID:
            return ID
        if addr == ADDR_CONFIG:
            return self.taps | (LATENCY << 8)
        if addr == ADDR_CONTROL:
            return self.control
        if addr == ADDR_STATUS:
            return (self.lead_error[0] | self.lead_error[1] << 1
                    | self.aligned[0] << 4 | self.aligned[1] << 5)
        if addr == ADDR_STEP:
            return self.step_shift
        if addr == ADDR_PFLOOR:
            return self.pfloor[0] | self.pfloor[1] << 8
        if addr == ADDR_RATE_GAIN:
            return self.kp | self.ki << 8
        if addr == ADDR_NOMINAL_STEP:
            return self.nominal
        if addr in ADDR_LEAD:
            return self.lead[ADDR_LEAD.index(addr)]
        if addr in ADDR_CORR:
            return self.corr[ADDR_CORR.index(addr)] & 0xFFFFFFFF
        if addr in ADDR_INTEG:
            return self.integ[ADDR_INTEG.index(addr)] & 0xFFFFFFFF
        index = self.coef_decode(addr)
        if index:
            branch, term, tap, part = index
            return self.coef[branch][term][tap][part] & 0xFFFFFFFF
        return 0

    def write_register(self, addr, data):
        if addr == ADDR_CONTROL:
            self.control = data & 7
        elif addr == ADDR_STATUS:
            # a lead error at the edge of the write keeps its bit set
            for b in range(2):
                self.lead_error[b] = (self.lead_error[b] & ~(data >> b) & 1) | self.new_lead_error[b]
        elif addr == ADDR_STEP:
            self.step_shift = data & 0xF
        elif addr == ADDR_PFLOOR:
            self.pfloor = [data & 0x1F, (data >> 8) & 0x1F]
        elif addr == ADDR_RATE_GAIN:
            self.kp = data & 0x3F
            self.ki = (data >> 8) & 0x3F
        elif addr == ADDR_NOMINAL_STEP:
            self.nominal = data & 0xFFFFFFFF
        elif addr in ADDR_LEAD:
            b = ADDR_LEAD.index(addr)
            self.lead[b] = data & 0x1FF
            self.aligned[b] = 0
        else:
            index = self.coef_decode(addr)
            if index:
                branch, term, tap, part = index
                value = data & 0xFFFFFF
                self.coef[branch][term][tap][part] = value - (1 << 24) if value & 0x800000 else value
