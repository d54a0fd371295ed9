"""Bit-accurate reference model of the MPDTC engine."""

VALUE_MIN = -131072
VALUE_MAX = 131071
LENGTH_MAX = 1023

COEFFICIENT_NAMES = (
    "a_ss", "a_sr", "a_rs", "a_rp", "a_rq", "g_s", "g_r", "h", "k_n",
    "b_alpha", "b_beta",
)

BROADCAST_NAMES = (
    "a_ss", "a_sr", "a_rs", "a_rp", "a_rq", "g_s", "g_r", "h", "k_n",
    "ba", "bb",
    "psa1", "psb1", "pra1", "prb1",
    "vn1",
    "ia1", "ib1", "ic1",
    "T0", "F0",
    "tlo", "thi",
    "flo", "fhi",
    "vlo", "vhi",
)
BROADCAST_CLEAR = 30
BROADCAST_START = 31

MEASUREMENT_NAMES = (
    "psa", "psb", "pra", "prb", "ia", "ib", "ic", "vn", "vdc", "speed",
    "tref", "fref",
)

TYPE_MEASUREMENT = 0x1
TYPE_CONFIGURATION = 0x2
MEASUREMENT_WORDS = 12
STAGING_WORDS = 16
BOUND_BASE = 0x100

OUTCOME_FEASIBLE = 0
OUTCOME_INFEASIBLE = 1
OUTCOME_DROPPED = 2
OUTCOME_NO_BOUNDS = 3
OUTCOME_NO_BAND = 4

LEVEL_OF_CODE = {0b00: 0, 0b01: 1, 0b11: -1}
CODE_OF_LEVEL = {0: 0b00, 1: 0b01, -1: 0b11}


# Number formats

def sat(x):
    return max(VALUE_MIN, min(VALUE_MAX, x))


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def value_of(word):
    return signed(word, 18)


def field18(x):
    return x & 0x3FFFF


def coefficient18(c16):
    return signed(c16, 16) << 1


def sop(pre, terms):
    """Sum of products. Each term is (a, b) or (a, b, -1) for a subtracted product."""
    acc = (pre << 15) + 16384
    for term in terms:
        if len(term) == 3 and term[2] < 0:
            acc -= term[0] * term[1]
        else:
            acc += term[0] * term[1]
    return sat(acc >> 15)


# Switch states

def state_valid(code):
    return all((code >> (2 * x)) & 3 != 0b10 for x in range(3))


def levels(code):
    """Levels (a, b, c) of a 6-bit state."""
    return tuple(LEVEL_OF_CODE[(code >> (2 * x)) & 3] for x in range(3))


def state_code(levels_abc):
    return sum(CODE_OF_LEVEL[level] << (2 * x) for x, level in enumerate(levels_abc))


def n_alpha(levels_abc):
    ua, ub, uc = levels_abc
    return (2 * ua - ub - uc) * 8192


def n_beta(levels_abc):
    _, ub, uc = levels_abc
    return (ub - uc) * 8192


# Machine model

def step(state, currents, u, coef):
    """One STEP. state = (psa, psb, pra, prb, vn), currents = (ia, ib, ic), u a 6-bit
    state or a tuple of levels, coef holds the 18-bit forms and ba, bb."""
    psa, psb, pra, prb, vn = state
    lv = levels(u) if isinstance(u, int) else tuple(u)
    psa_next = sop(psa, ((coef["a_ss"], psa), (coef["a_sr"], pra), (coef["ba"], n_alpha(lv))))
    psb_next = sop(psb, ((coef["a_ss"], psb), (coef["a_sr"], prb), (coef["bb"], n_beta(lv))))
    pra_next = sop(pra, ((coef["a_rs"], psa), (coef["a_rp"], pra), (coef["a_rq"], prb, -1)))
    prb_next = sop(prb, ((coef["a_rs"], psb), (coef["a_rp"], prb), (coef["a_rq"], pra)))
    neutral = sat(sum(i for i, level in zip(currents, lv) if level == 0))
    vn_next = sop(vn, ((coef["k_n"], neutral),))
    return (psa_next, psb_next, pra_next, prb_next, vn_next)


def currents_at(state, coef):
    psa, psb, pra, prb = state[:4]
    ialpha = sop(0, ((coef["g_s"], psa), (coef["g_r"], pra, -1)))
    ibeta = sop(0, ((coef["g_s"], psb), (coef["g_r"], prb, -1)))
    hb = sop(0, ((coef["h"], ibeta),))
    ia = ialpha
    ib = sat(-(ialpha >> 1) + hb)
    ic = sat(-(ialpha >> 1) - hb)
    return (ia, ib, ic)


def torque_at(state):
    psa, psb, pra, prb = state[:4]
    return sop(0, ((psa, prb), (psb, pra, -1)))


def flux_at(state):
    psa, psb = state[:2]
    return sop(0, ((psa, psa), (psb, psb)))


# Configuration words

def band_coefficients(words):
    """18-bit forms of a band's coefficients from its eight table words."""
    raw = []
    for word in words:
        raw.append(word & 0xFFFF)
        raw.append((word >> 16) & 0xFFFF)
    return {name: coefficient18(raw[k]) for k, name in enumerate(COEFFICIENT_NAMES)}


def band_words(coefficients16):
    """Eight table words from sixteen 16-bit coefficients."""
    c = [x & 0xFFFF for x in coefficients16]
    return [c[2 * w] | (c[2 * w + 1] << 16) for w in range(8)]


def bounds_from_words(words):
    return {
        "ht": value_of(words[0]),
        "hf": value_of(words[1]),
        "hv": value_of(words[2]),
        "extrap_ceiling": (words[2] >> 18) & 0x3FF,
    }


def bound_words(ht, hf, hv, extrap_ceiling=0):
    return [field18(ht), field18(hf), field18(hv) | ((extrap_ceiling & 0x3FF) << 18)]


def measurement_values(meas):
    if isinstance(meas, dict):
        return [meas[name] for name in MEASUREMENT_NAMES]
    return [value_of(w) for w in meas]


def band_of(speed):
    return max(0, min(31, (speed + 65536) // 4096))


# Predictor

def predict(meas, u0, coef, bounds):
    """Broadcast values of a sample. meas is a dict by MEASUREMENT_NAMES or the 12
    payload words, coef the 18-bit forms (band_coefficients), bounds as bounds_from_words."""
    psa, psb, pra, prb, ia, ib, ic, vn, vdc, _, tref, fref = measurement_values(meas)
    b = {name: coef[name] for name in COEFFICIENT_NAMES[:9]}
    b["ba"] = sop(0, ((coef["b_alpha"], vdc),))
    b["bb"] = sop(0, ((coef["b_beta"], vdc),))

    x1 = step((psa, psb, pra, prb, vn), (ia, ib, ic), u0, b)
    b["psa1"], b["psb1"], b["pra1"], b["prb1"], b["vn1"] = x1
    b["ia1"], b["ib1"], b["ic1"] = currents_at(x1, b)
    b["T0"] = torque_at(x1)
    b["F0"] = flux_at(x1)

    ht, hf, hv = bounds["ht"], bounds["hf"], bounds["hv"]
    b["tlo"] = sat(tref - ht)
    b["thi"] = sat(tref + ht)
    flo_m = max(sat(fref - hf), 0)
    fhi_m = max(sat(fref + hf), 0)
    b["flo"] = sop(0, ((flo_m, flo_m),))
    b["fhi"] = sop(0, ((fhi_m, fhi_m),))
    b["vlo"] = sat(-hv)
    b["vhi"] = sat(hv)
    b["extrap_ceiling"] = bounds.get("extrap_ceiling", 0) & 0x3FF
    return b


def broadcast_words(bcast):
    """(bcast_addr, bcast_data) pairs for addresses 0..26."""
    words = []
    for addr, name in enumerate(BROADCAST_NAMES):
        data = field18(bcast[name])
        if addr == 26:
            data |= bcast.get("extrap_ceiling", 0) << 18
        words.append((addr, data))
    return words


# Enumeration

def phase_pairs(level0):
    return [(l1, l2)
            for l1 in (-1, 0, 1) if abs(l1 - level0) <= 1
            for l2 in (-1, 0, 1) if abs(l2 - l1) <= 1]


def enumerate_candidates(u0):
    """Candidate words of every admissible two-step sequence from u0, in index order."""
    pairs = [phase_pairs(level) for level in levels(u0)]
    count = len(pairs[0]) * len(pairs[1]) * len(pairs[2])
    words = []
    n = 0
    for pa in pairs[0]:
        for pb in pairs[1]:
            for pc in pairs[2]:
                u1 = state_code((pa[0], pb[0], pc[0]))
                u2 = state_code((pa[1], pb[1], pc[1]))
                l0 = levels(u0)
                t = sum(abs(p[0] - l) + abs(p[1] - p[0]) for p, l in zip((pa, pb, pc), l0))
                last = 1 if n >= count - 4 else 0
                words.append(u1 | (u2 << 6) | (t << 12) | (n << 15) | (last << 25))
                n += 1
    return words


def decode_candidate(word):
    return {
        "u1": word & 0x3F,
        "u2": (word >> 6) & 0x3F,
        "t": (word >> 12) & 0x7,
        "index": (word >> 15) & 0x3FF,
        "last": (word >> 25) & 1,
    }


def lane_of(index):
    return index % 4


def bank_address(index):
    return index // 4


# Lane evaluation

def violation(q, lo, hi):
    return max(q - hi, lo - q, 0)


def steps_to_bound(q1, q2, lo, hi):
    d = q2 - q1
    if d == 0:
        return LENGTH_MAX
    if d > 0:
        num, den = hi - q2, d
    else:
        num, den = q2 - lo, -d
    if num <= 0:
        return 0
    return min(num // den, LENGTH_MAX)


def lane_trace(bcast, candidate_word, eco=False):
    """Every intermediate value of one candidate's evaluation."""
    cand = decode_candidate(candidate_word)
    x1 = (bcast["psa1"], bcast["psb1"], bcast["pra1"], bcast["prb1"], bcast["vn1"])
    i1 = (bcast["ia1"], bcast["ib1"], bcast["ic1"])
    x2 = step(x1, i1, cand["u1"], bcast)
    t1, f1 = torque_at(x2), flux_at(x2)
    i2 = currents_at(x2, bcast)
    x3 = step(x2, i2, cand["u2"], bcast)
    t2, f2 = torque_at(x3), flux_at(x3)

    series = {
        "T": ((bcast["T0"], t1, t2), bcast["tlo"], bcast["thi"]),
        "F": ((bcast["F0"], f1, f2), bcast["flo"], bcast["fhi"]),
        "V": ((bcast["vn1"], x2[4], x3[4]), bcast["vlo"], bcast["vhi"]),
    }
    feasible = True
    steps = {}
    worst = 0
    for name, ((q0, q1, q2), lo, hi) in series.items():
        v0, v1, v2 = (violation(q, lo, hi) for q in (q0, q1, q2))
        if not ((v1 == 0 or v1 < v0) and (v2 == 0 or v2 < v1)):
            feasible = False
        steps[name] = steps_to_bound(q1, q2, lo, hi)
        worst = max(worst, v2)
    length = min(2 + min(steps.values()), LENGTH_MAX)
    if eco:
        ceiling = bcast.get("extrap_ceiling", 0)
        if ceiling:
            length = min(length, max(ceiling, 2))
    return {
        "feasible": feasible, "t": cand["t"], "L": length, "W": worst,
        "index": cand["index"], "u1": cand["u1"], "u2": cand["u2"],
        "x2": x2, "x3": x3, "i2": i2, "T1": t1, "F1": f1, "T2": t2, "F2": f2,
        "Q": steps,
    }


def lane_evaluate(bcast, candidate_word, eco=False):
    r = lane_trace(bcast, candidate_word, eco)
    return {k: r[k] for k in ("feasible", "t", "L", "W", "index", "u1")}


def better(a, b):
    """True when result a is better than result b."""
    if a["feasible"] != b["feasible"]:
        return a["feasible"]
    if a["feasible"]:
        left, right = a["t"] * b["L"], b["t"] * a["L"]
        if left != right:
            return left < right
        if a["L"] != b["L"]:
            return a["L"] > b["L"]
        return a["index"] < b["index"]
    if a["W"] != b["W"]:
        return a["W"] < b["W"]
    return a["index"] < b["index"]


def best_of(results):
    best = None
    for r in results:
        if best is None or better(r, best):
            best = r
    return best


def lane_result_word(best):
    word = (1 if best["feasible"] else 0) | (best["u1"] << 1) | (best["index"] << 7)
    if best["feasible"]:
        word |= (best["t"] & 0x7) << 17
        word |= (best["L"] & 0x3FF) << 20
    else:
        word |= (best["W"] & 0x3FFFF) << 17
    return word


def decode_lane_result(word):
    r = {"feasible": bool(word & 1), "u1": (word >> 1) & 0x3F, "index": (word >> 7) & 0x3FF}
    if r["feasible"]:
        r["t"] = (word >> 17) & 0x7
        r["L"] = (word >> 20) & 0x3FF
        r["W"] = 0
    else:
        r["t"] = 0
        r["L"] = 0
        r["W"] = (word >> 17) & 0x3FFFF
    return r


def reduce_results(lane_words):
    """Tournament over the four lane result words (lane 0 vs 1, 2 vs 3, then winners)."""
    r = [decode_lane_result(w) for w in lane_words]
    west = r[0] if better(r[0], r[1]) else r[1]
    east = r[2] if better(r[2], r[3]) else r[3]
    return west if better(west, east) else east


def evaluate_sample(bcast, u0, eco=False):
    """Every candidate's result, each lane's result word and the winner."""
    results = [lane_evaluate(bcast, w, eco) for w in enumerate_candidates(u0)]
    lanes = [best_of(results[k::4]) for k in range(4)]
    lane_words = [lane_result_word(r) for r in lanes]
    return {"results": results, "lane_words": lane_words, "winner": reduce_results(lane_words)}


# Stream-level engine

IDLE, PACKET, DISCARD = "IDLE", "PACKET", "DISCARD"


def header_fields(word):
    return {
        "type": (word >> 28) & 0xF,
        "address": (word >> 16) & 0x1FF,
        "count": (word >> 8) & 0x1F,
        "state": word & 0x3F,
    }


def configuration_fits(address, count):
    if not 1 <= count <= STAGING_WORDS:
        return False
    end = address + count - 1
    return end <= 0xFF or (address >= BOUND_BASE and end <= BOUND_BASE + 2)


def status_word(outcome, mismatch, other_dropped, commit, band, length, index, parity):
    return (outcome | (mismatch << 3) | (other_dropped << 4) | (commit << 5) | (band << 6)
            | (length << 11) | (index << 21) | (parity << 31))


def decode_status(word):
    return {
        "outcome": word & 0x7,
        "mismatch": (word >> 3) & 1,
        "other_dropped": (word >> 4) & 1,
        "commit": (word >> 5) & 1,
        "band": (word >> 6) & 0x1F,
        "L": (word >> 11) & 0x3FF,
        "index": (word >> 21) & 0x3FF,
        "parity": (word >> 31) & 1,
    }


class Engine:
    """Transaction-level engine. Feed accepted stream words and resets in order and read
    `outputs`, a list of ("cmd", byte) and ("status", word) in port order.

    A sample's outputs stay pending until the next accepted word or flush(), so a reset
    before either aborts the sample (its status was not sent)."""

    def __init__(self, eco=False):
        self.eco = eco
        self.outputs = []
        self.samples = []
        self.pending = []
        self.reset()

    def reset(self):
        for kind, _ in self.pending:
            if kind == "status_quick":
                raise ValueError("reset while a quick status may or may not have been sent")
        if self.pending:
            self.samples[-1]["aborted"] = True
        self.pending = []
        self.mode = IDLE
        self.header = None
        self.payload = []
        self.active_table = [None] * 256
        self.shadow_table = [None] * 256
        self.active_bounds = [None] * 3
        self.shadow_bounds = [None] * 3
        self.active_bands = 0
        self.shadow_bands = 0
        self.active_bounds_valid = False
        self.shadow_bounds_valid = False
        self.commit_armed = False
        self.other_dropped = False
        self.parity = 0
        self.last_command = None
        self.sample = None

    def flush(self):
        for kind, value in self.pending:
            self.outputs.append(("status" if kind.startswith("status") else kind, value))
        self.pending = []

    def statuses(self):
        return [v for k, v in self.outputs if k == "status"]

    def commands(self):
        return [v for k, v in self.outputs if k == "cmd"]

    # Parser

    def word(self, data, first, last):
        self.flush()
        if first:
            if self.mode == PACKET:
                self._drop_open()
            self._header(data, last)
            return
        if self.mode == IDLE:
            self.other_dropped = True
            return
        if self.mode == DISCARD:
            if last:
                self.mode = IDLE
            return

        self.payload.append(data)
        count = self.header["count"]
        n = len(self.payload)
        if n > count:
            self._drop_open()
            self.mode = IDLE if last else DISCARD
        elif last and n < count:
            self._drop_open()
            self.mode = IDLE
        elif last:
            self.mode = IDLE
            self._complete()

    def _header(self, data, last):
        h = header_fields(data)
        self.header = h
        self.payload = []
        if h["type"] == TYPE_MEASUREMENT:
            self._boundary(h)
            good = h["count"] == MEASUREMENT_WORDS and state_valid(h["state"])
            if good and not last:
                self.mode = PACKET
                return
            self._drop_measurement()
        elif h["type"] == TYPE_CONFIGURATION:
            if configuration_fits(h["address"], h["count"]) and not last:
                self.mode = PACKET
                return
            self.other_dropped = True
        else:
            self.other_dropped = True
        self.mode = IDLE if last else DISCARD

    def _drop_open(self):
        if self.header["type"] == TYPE_MEASUREMENT:
            self._drop_measurement()
        else:
            self.other_dropped = True

    def _complete(self):
        if self.header["type"] == TYPE_MEASUREMENT:
            self._run_sample()
        else:
            self._write_configuration()

    # Configuration

    def _write_configuration(self):
        start = self.header["address"]
        count = self.header["count"]
        end = start + count - 1
        for k, data in enumerate(self.payload):
            address = start + k
            if address < BOUND_BASE:
                self.shadow_table[address] = data
            else:
                self.shadow_bounds[address - BOUND_BASE] = data
        if start < BOUND_BASE:
            for band in range(32):
                if start <= 8 * band and 8 * band + 7 <= end:
                    self.shadow_bands |= 1 << band
        elif start == BOUND_BASE and count == 3:
            self.shadow_bounds_valid = True
        self.commit_armed = True

    def _boundary(self, h):
        commit = self.commit_armed
        if commit:
            self.active_table = self.shadow_table
            self.shadow_table = list(self.active_table)
            self.active_bounds = list(self.shadow_bounds)
            self.active_bands = self.shadow_bands
            self.active_bounds_valid = self.shadow_bounds_valid
            self.commit_armed = False
        self.sample = {"commit": int(commit), "u0": h["state"], "header": h}

    # Samples

    def _emit(self, outcome, band=0, winner=None, command=None, quick=True):
        sample = self.sample
        mismatch = 0
        if outcome != OUTCOME_DROPPED and self.last_command is not None:
            mismatch = int(sample["u0"] != self.last_command)
        length = winner["L"] if outcome == OUTCOME_FEASIBLE else 0
        index = winner["index"] if outcome in (OUTCOME_FEASIBLE, OUTCOME_INFEASIBLE) else 0
        status = status_word(outcome, mismatch, int(self.other_dropped), sample["commit"],
                             band, length, index, self.parity)
        if command is not None:
            command |= self.parity << 6
            self.pending.append(("cmd", command))
            self.last_command = command & 0x3F
        self.pending.append(("status_quick" if quick else "status", status))
        self.other_dropped = False
        self.parity ^= 1
        sample.update(outcome=outcome, band=band, winner=winner, command=command,
                      status=status, mismatch=mismatch, other_dropped=(status >> 4) & 1)
        self.samples.append(sample)
        self.sample = None

    def _drop_measurement(self):
        self._emit(OUTCOME_DROPPED)

    def _run_sample(self):
        values = [value_of(w) for w in self.payload]
        band = band_of(values[9])
        self.sample["values"] = values
        if not self.active_bounds_valid:
            self._emit(OUTCOME_NO_BOUNDS, band)
            return
        if not (self.active_bands >> band) & 1:
            self._emit(OUTCOME_NO_BAND, band)
            return

        words = self.active_table[8 * band:8 * band + 8]
        assert None not in words and None not in self.active_bounds
        coef = band_coefficients(words)
        bounds = bounds_from_words(self.active_bounds)
        u0 = self.sample["u0"]
        bcast = predict(values, u0, coef, bounds)
        result = evaluate_sample(bcast, u0, self.eco)
        winner = result["winner"]
        self.sample.update(bcast=bcast, coef=coef, bounds=bounds, results=result["results"],
                           lane_words=result["lane_words"])
        outcome = OUTCOME_FEASIBLE if winner["feasible"] else OUTCOME_INFEASIBLE
        command = winner["u1"] | ((1 - int(winner["feasible"])) << 7)
        self._emit(outcome, band, winner, command, quick=False)
