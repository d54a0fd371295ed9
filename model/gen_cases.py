#!/usr/bin/env python3
"""Generates the testbench cases in tests/cases/ from the reference model, and with --eco those of
the lane change in tests/cases/eco/."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mpdtc_model as model  # noqa: E402

SEED = 20240611
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
ECO_CASES = os.path.join(CASES, "eco")

# Set by --eco: every run's engine clamps the length at the ceiling, as the changed lane does.
# Searches for operating points keep the frozen evaluation, so that a run whose stimulus does not
# depend on the ceiling sends the same words as its frozen twin.
ECO = False

KIND_WORD, KIND_RESET, KIND_CADENCE, KIND_WAIT, KIND_MARK, KIND_TEST_MODE = 0, 1, 2, 3, 4, 5
KIND_END = 0xF
EXPECT_STATUS, EXPECT_COMMAND = 1, 2

ZERO = 0b000000
PLUS = 0b010101
MINUS = 0b111111


def V(x):
    return model.sat(round(x * 32768))


def code(a, b, c):
    return model.state_code((a, b, c))


# Machine and coefficients
#
# Per-unit induction machine of a three-level NPC drive, base frequency 50 Hz, so the
# 25 us sample is Ts = 2*pi*50*25e-6 = 0.007854 in per-unit time. Forward Euler on the
# flux equations gives the delta-form coefficients
#   a_ss = -Ts*Rs*Xr/D, a_sr = Ts*Rs*Xm/D, a_rs = Ts*Rr*Xm/D, a_rp = -Ts*Rr*Xs/D,
#   a_rq = Ts*w (band centre speed w), D = Xs*Xr - Xm^2.
# Currents are carried at half scale (a value of 1 is 2 pu) so that g_s = Xr/(2D) and
# g_r = Xm/(2D) fit Q2.14. The input gains follow from v_alpha = (2/3)*vdc*n_alpha and
# v_beta = (2/sqrt(3))*vdc*n_beta, so b_alpha = 2*Ts/3 and b_beta = 2*Ts/sqrt(3).
# The neutral point moves by Ts/(2*Xc) per pu of neutral current, so k_n = -Ts/Xc at half
# current scale (the neutral current is minus the sum of the phases on the rails).
# Above base speed the flux is weakened and the magnetising reactance rises, so bands
# beyond 1 pu use a larger Xm. The default machine (Rs 0.0108, Rr 0.0091, Xls 0.1493,
# Xlr 0.1104, Xm 2.3489, Xc 11.78) is a typical medium-voltage machine and link.

TS = 2 * math.pi * 50 * 25e-6


class Machine:
    def __init__(self, rs=0.0108, rr=0.0091, xls=0.1493, xlr=0.1104, xm=2.3489, xc=11.78):
        self.rs, self.rr, self.xls, self.xlr, self.xm, self.xc = rs, rr, xls, xlr, xm, xc

    def coefficients(self, speed, xm_scale=1.0, input_scale=1.0, kn_scale=1.0):
        xm = self.xm * xm_scale * (1 + 0.06 * max(0.0, abs(speed) - 1.0))
        xs, xr = self.xls + xm, self.xlr + xm
        d = xs * xr - xm * xm
        return [
            -TS * self.rs * xr / d,
            TS * self.rs * xm / d,
            TS * self.rr * xm / d,
            -TS * self.rr * xs / d,
            TS * speed,
            xr / d / 2,
            xm / d / 2,
            math.sqrt(3) / 2,
            -TS / self.xc * kn_scale,
            2 * TS / 3 * input_scale,
            2 * TS / math.sqrt(3) * input_scale,
        ]


def q14(x):
    c = round(x * 16384)
    assert -32768 <= c <= 32767, x
    return c & 0xFFFF


def band_speed(band):
    return (band - 16 + 0.5) / 8


def band_table(rng, band, machine=None, speed_offset=0.0, **variant):
    machine = machine or Machine()
    speed = band_speed(band) + speed_offset
    coefficients = [q14(x) for x in machine.coefficients(speed, **variant)]
    reserved = [rng.getrandbits(16) for _ in range(5)]
    return model.band_words(coefficients + reserved)


# Operating points

def operating_point(rng, speed, torque, flux=1.0, angle=None, vn=0.0, vdc=1.93,
                    tref=None, fref=None, machine=None, noise=6):
    """Measurement values with consistent fluxes and currents. torque is the flux cross
    product psa*prb - psb*pra, negative when motoring at positive speed."""
    machine = machine or Machine()
    if angle is None:
        angle = rng.uniform(-math.pi, math.pi)
    rotor = flux * machine.xm / (machine.xls + machine.xm) * 0.99
    delta = math.asin(max(-0.95, min(0.95, torque / (flux * rotor))))
    psa, psb = V(flux * math.cos(angle)), V(flux * math.sin(angle))
    pra, prb = V(rotor * math.cos(angle + delta)), V(rotor * math.sin(angle + delta))
    coef = model.band_coefficients(band_table(random.Random(0), model.band_of(V(speed)), machine))
    ia, ib, ic = model.currents_at((psa, psb, pra, prb, 0), coef)
    jitter = (lambda: rng.randint(-noise, noise)) if noise else (lambda: 0)
    return {
        "psa": psa, "psb": psb, "pra": pra, "prb": prb,
        "ia": ia + jitter(), "ib": ib + jitter(), "ic": ic + jitter(),
        "vn": V(vn), "vdc": V(vdc), "speed": V(speed),
        "tref": V(torque if tref is None else tref), "fref": V(flux if fref is None else fref),
    }


def evaluate(values, u0, table, bounds, eco=False):
    """Offline evaluation of one sample: (broadcast, evaluation)."""
    bcast = model.predict(values, u0, model.band_coefficients(table),
                          model.bounds_from_words(bounds))
    return bcast, model.evaluate_sample(bcast, u0, eco)


def runner_up(results, winner):
    rest = [r for r in results if r["index"] != winner["index"]]
    return model.best_of(rest)


def npc_ok(u0, u1):
    return all(abs(a - b) <= 1 for a, b in zip(model.levels(u0), model.levels(u1)))


# Stimulus and expectation files

class Run:
    def __init__(self, name, description, seed, eco=None):
        self.name = name
        self.description = description
        self.rng = random.Random(f"{SEED}:{name}:{seed}")
        self.eco = ECO if eco is None else eco
        self.engine = model.Engine(eco=self.eco)
        self.stim = []
        self.notes = []
        self.reset_points = []

    # Stream words

    def word(self, data, first=False, last=False, gap=0):
        assert 0 <= gap < 1 << 16
        self.stim.append((KIND_WORD << 60) | (gap << 44) | (int(first) << 33)
                         | (int(last) << 32) | (data & 0xFFFFFFFF))
        self.engine.word(data & 0xFFFFFFFF, first, last)

    def words(self, header, payload, gaps=None, last_at=None):
        """Header and payload; last_at is the position of in_last counted over all words
        (None: on the final word, -1: never)."""
        sequence = [header] + list(payload)
        gaps = gaps or [0] * len(sequence)
        if last_at is None:
            last_at = len(sequence) - 1
        for k, data in enumerate(sequence):
            self.word(data, k == 0, k == last_at, gaps[k])

    def junk(self, mask):
        return self.rng.getrandbits(32) & mask

    def measurement_header(self, state, count=12, kind=model.TYPE_MEASUREMENT):
        return ((kind << 28) | self.junk(0x0FFF_0000 | 0xE000 | 0xC0) | (count << 8)
                | (state & 0x3F))

    def configuration_header(self, address, count, kind=model.TYPE_CONFIGURATION):
        return (kind << 28) | self.junk(0x0E00_E0FF) | (address << 16) | (count << 8)

    def payload(self, values):
        if isinstance(values, dict):
            values = [values[n] for n in model.MEASUREMENT_NAMES]
        return [model.field18(v) | self.junk(0xFFFC_0000) for v in values]

    def measure(self, values, state, gaps=None, mark=None):
        """A good measurement packet; returns the engine's record of the sample."""
        if mark is not None:
            self.mark(mark)
        before = len(self.engine.samples)
        self.words(self.measurement_header(state), self.payload(values), gaps)
        assert len(self.engine.samples) > before
        sample = self.engine.samples[-1]
        sample["input"] = dict(values) if isinstance(values, dict) else values
        return sample

    def configure(self, address, data, gaps=None):
        self.words(self.configuration_header(address, len(data)), data, gaps)

    def configure_band(self, band, table, gaps=None):
        self.configure(8 * band, table, gaps)

    def configure_bounds(self, ht, hf, hv, ceiling=None, gaps=None):
        if ceiling is None:
            ceiling = self.rng.randrange(1024)
        words = model.bound_words(V(ht), V(hf), V(hv), ceiling)
        words[0] |= self.junk(0xFFFC_0000)
        words[1] |= self.junk(0xFFFC_0000)
        words[2] |= self.junk(0xF000_0000)
        self.configure(model.BOUND_BASE, words, gaps)
        return [w & 0x3FFFF if k < 2 else w & 0x0FFF_FFFF for k, w in enumerate(words)]

    def sample(self, table, bounds, band, u0=None, predicate=lambda b, ev: True,
               alternatives=(), tries=600, gaps=None, mark=None, torque=(-0.2, 0.2),
               vn=(-0.03, 0.03), tref=(-0.025, 0.025), **extra):
        """Searches an operating point in the band that satisfies predicate and whose
        outputs differ under every alternative (table, bounds), then sends it."""
        rng = self.rng
        for _ in range(tries):
            if u0 is None:
                last = self.engine.last_command
                state = last if last is not None and rng.random() < 0.5 else random_state(rng)
            else:
                state = u0(rng) if callable(u0) else u0
            t = rng.uniform(*torque)
            point = operating_point(rng, rng.uniform(*speed_range(band)), t,
                                    vn=rng.uniform(*vn), tref=t + rng.uniform(*tref), **extra)
            bcast, ev = evaluate(point, state, table, bounds)
            bcast["u0"] = state
            if not predicate(bcast, ev):
                continue
            mine = outputs_of_evaluation(ev)
            if all(alternative_outputs(point, state, table, bounds, t, b) != mine
                   for t, b in alternatives):
                break
        else:
            raise RuntimeError(f"{self.name}: no operating point found in band {band}")
        if self.eco:
            ev = evaluate(point, state, table, bounds, eco=True)[1]
            mine = outputs_of_evaluation(ev)
            if any(alternative_outputs(point, state, table, bounds, t, b, eco=True) == mine
                   for t, b in alternatives):
                raise RuntimeError(f"{self.name}: the clamp hides an alternative in band {band}")
        s = self.measure(point, state, gaps=gaps, mark=mark)
        same_result(s, ev)
        assert s["band"] == band
        return s

    # Other stimulus kinds

    def reset(self, delay=0, hold=5):
        self.stim.append((KIND_RESET << 60) | (delay << 44) | hold)
        self.engine.reset()
        self.reset_points.append(len(self.engine.outputs))

    def wait_status(self):
        self.engine.flush()
        self.stim.append((KIND_WAIT << 60) | len(self.engine.statuses()))

    def cadence(self, cycles=2000):
        self.stim.append((KIND_CADENCE << 60) | cycles)

    def mark(self, number):
        self.stim.append((KIND_MARK << 60) | number)

    def test_mode(self, level):
        self.stim.append((KIND_TEST_MODE << 60) | int(level))

    def note(self, text):
        self.notes.append(text)

    # Output

    def write(self, directory):
        self.engine.flush()
        expect = []
        for kind, value in self.engine.outputs:
            if kind == "cmd":
                expect.append((EXPECT_COMMAND << 60) | value)
            else:
                expect.append((EXPECT_STATUS << 60) | value)
        self.check_outputs()
        with open(os.path.join(directory, self.name + ".stim"), "w") as f:
            for w in self.stim + [KIND_END << 60]:
                f.write(f"{w:016x}\n")
        with open(os.path.join(directory, self.name + ".expect"), "w") as f:
            for w in expect + [KIND_END << 60]:
                f.write(f"{w:016x}\n")
        statuses = len(self.engine.statuses())
        commands = len(self.engine.commands())
        samples = len(self.engine.samples)
        with open(os.path.join(directory, self.name + ".txt"), "w") as f:
            command = "model/gen_cases.py --eco" if self.eco else "model/gen_cases.py"
            f.write(f"Generated by {command}, do not edit.\n\n")
            f.write(self.description.strip() + "\n\n")
            for line in self.notes:
                f.write(f"- {line}\n")
            f.write(f"\nMeasurement packets: {samples}. Status words: {statuses}. "
                    f"Commands: {commands}.\n")
        return samples, statuses, commands

    def check_outputs(self):
        parity = 0
        previous = None
        for position, (kind, value) in enumerate(self.engine.outputs):
            if position in self.reset_points:
                parity = 0
            if kind == "cmd":
                previous = value
                continue
            status = model.decode_status(value)
            assert status["parity"] == parity
            if status["outcome"] in (0, 1):
                assert previous is not None and (previous >> 6) & 1 == parity
                assert (previous >> 7) & 1 == status["outcome"]
            previous = None
            parity ^= 1
        for sample in self.engine.samples:
            if sample.get("command") is not None:
                assert npc_ok(sample["u0"], sample["command"] & 0x3F)


# Searches

BOUNDS = (0.02, 0.02, 0.03)


def speed_range(band, margin=0.1):
    low = (band - 16) / 8
    return (low + margin / 8, low + (1 - margin) / 8)


def same_result(sample, ev):
    assert sample["outcome"] in (0, 1)
    assert sample["winner"]["index"] == ev["winner"]["index"]
    assert sample["winner"]["feasible"] == ev["winner"]["feasible"]


def outputs_of_evaluation(ev):
    return winner_outputs(ev["winner"])


def winner_outputs(w):
    return (w["feasible"], w["u1"], w["index"], w["L"] if w["feasible"] else 0)


def alternative_outputs(values, u0, table, bounds, alt_table, alt_bounds, eco=False):
    if alt_table == "entering":
        return outputs_of_evaluation(evaluate_entering(values, u0, table, bounds, eco))
    return outputs_of(values, u0, alt_table, alt_bounds, eco)


def outputs_of(values, u0, table, bounds, eco=False):
    return outputs_of_evaluation(evaluate(values, u0, table, bounds, eco)[1])


def random_state(rng, nonzero=None):
    while True:
        levels = tuple(rng.choice((-1, 0, 1)) for _ in range(3))
        if nonzero is None or all(x != 0 for x in levels) == nonzero:
            return model.state_code(levels)


# Runs

def run_config_swap():
    run = Run("config_swap", """
Configuration of several bands and the bounds, the commit at the next measurement header,
the swap with its background copy, reconfiguration of a band that the next sample uses,
a partial band write that relies on the copy, a partial bound write, and the commit bit
of the status word.
""", 1)
    rng = run.rng
    bounds = run.configure_bounds(*BOUNDS)
    table_20a = band_table(rng, 20)
    table_22 = band_table(rng, 22)
    table_23 = band_table(rng, 23)
    run.configure_band(20, table_20a)
    run.configure(8 * 22, table_22 + table_23)
    run.note("bounds, band 20, and bands 22 and 23 in one 16-word packet")

    def sample(band, table, commit, u0=None, bnds=None, alternatives=(), **search):
        s = run.sample(table, bnds or bounds, band, u0=u0, alternatives=alternatives,
                       **search)
        assert s["commit"] == commit
        return s

    sample(20, table_20a, 1, ZERO)
    sample(22, table_22, 0)
    sample(23, table_23, 0, PLUS)
    sample(20, table_20a, 0)
    run.note("first four samples in bands 20, 22, 23 and 20, commit only on the first")

    # Retuned band 20 used by the very next sample
    table_20b = band_table(rng, 20, speed_offset=0.04, xm_scale=0.9, input_scale=1.03,
                           kn_scale=1.5)
    run.configure_band(20, table_20b)
    sample(20, table_20b, 1, alternatives=[(table_20a, bounds)])
    run.note("band 20 rewritten with a retuned set, committed and used by the next sample "
             "(its result differs from the old set)")

    # Partial write after the swap: words 4..7 new, words 0..3 come from the copy
    table_20c = band_table(rng, 20, speed_offset=-0.03, xm_scale=0.95, input_scale=0.97,
                           kn_scale=0.6)
    mixed = table_20b[:4] + table_20c[4:]
    stale = table_20a[:4] + table_20c[4:]
    table_21 = band_table(rng, 21)
    run.configure(8 * 20 + 4, table_20c[4:])
    run.configure_band(21, table_21)
    sample(20, mixed, 1, alternatives=[(stale, bounds), (table_20b, bounds)])
    run.note("words 4 to 7 of band 20 rewritten alone and band 21 added; the sample in band "
             "20 needs words 0 to 3 from the background copy of the previous swap")
    sample(21, table_21, 0)

    # Partial bound write keeps the bound bit
    new_bounds = list(bounds)
    new_bounds[2] = model.bound_words(0, 0, V(0.012), 77)[2]
    run.configure(model.BOUND_BASE + 2, [new_bounds[2] | run.junk(0xF000_0000)])
    sample(22, table_22, 1, bnds=new_bounds, alternatives=[(table_22, bounds)],
           vn=(-0.02, 0.02))
    run.note("neutral-point half band rewritten alone (address 0x102), committed, and used")
    sample(23, table_23, 0, bnds=new_bounds)
    sample(20, mixed, 0, bnds=new_bounds)
    return run


def run_candidates():
    run = Run("candidates", """
Samples with every candidate count: 343 from (0,0,0), 125 from (+,+,+) and (-,-,-), and
the mixed counts 175 and 245. Winners fall in different lanes.
""", 2)
    rng = run.rng
    bounds = run.configure_bounds(*BOUNDS)
    table = band_table(rng, 19)
    run.configure_band(19, table)
    lanes = set()
    plan = [(ZERO, 343), (PLUS, 125), (MINUS, 125), (code(1, 1, 0), 175), (code(0, -1, 0), 245),
            (code(-1, 0, 1), 175), (ZERO, 343)]
    for u0, count in plan:
        assert len(model.enumerate_candidates(u0)) == count

        def spread(b, ev):
            w = ev["winner"]
            return w["feasible"] and w["t"] > 0 and w["index"] % 4 not in lanes

        s = run.sample(table, bounds, 19, u0=u0, predicate=spread, torque=(-0.15, 0.15))
        assert len(s["results"]) == count
        lanes.add(s["winner"]["index"] % 4)
        if len(lanes) == 4:
            lanes = set()
        run.note(f"applied state {u0:06b}: {count} candidates, winner index "
                 f"{s['winner']['index']} in lane {s['winner']['index'] % 4}")
    return run


def run_infeasible():
    run = Run("infeasible", """
Samples in which no candidate is feasible, so the winner is the candidate with the
smallest worst violation at step two (outcome 1, command bit 7), including a tie of worst
violation decided by the lower index in another lane.
""", 3)
    rng = run.rng
    bounds = run.configure_bounds(*BOUNDS)
    table = band_table(rng, 26)
    run.configure_band(26, table)

    def infeasible(tie):
        def check(b, ev):
            w = ev["winner"]
            if w["feasible"]:
                return False
            tied = [r for r in ev["results"] if r["W"] == w["W"] and r["index"] != w["index"]]
            if tie == "lanes":
                return any(r["index"] % 4 != w["index"] % 4 for r in tied)
            if tie == "lane":
                return any(r["index"] % 4 == w["index"] % 4 for r in tied)
            return not tied
        return check

    plan = (("none", ZERO), ("lanes", random_state), ("none", PLUS), ("lane", random_state))
    for k, (tie, state) in enumerate(plan):
        s = run.sample(table, bounds, 26, u0=state, predicate=infeasible(tie), tries=3000,
                       torque=(-0.3, 0.3), tref=(-0.08, 0.08),
                       vn=(0.04, 0.09) if k % 2 else (-0.09, -0.04), vdc=rng.uniform(0.3, 0.8))
        assert s["outcome"] == 1 and s["command"] >> 7 == 1
        w = s["winner"]
        tied = [r["index"] for r in s["results"] if r["W"] == w["W"] and r["index"] != w["index"]]
        text = f"{len(tied)} more with the same worst violation {w['W']}, indices " + \
            ", ".join(str(x) for x in tied[:6]) if tied else f"worst violation {w['W']}"
        run.note(f"no feasible candidate of {len(s['results'])}, winner index {w['index']} "
                 f"(lane {w['index'] % 4}), {text}")
        run.sample(table, bounds, 26, predicate=lambda b, ev: ev["winner"]["feasible"])
    return run


def run_ties():
    run = Run("ties", """
Samples whose best two candidates have equal cost, decided by the longer length, and equal
cost and length, decided by the lower index, each with the tied candidates in different
lanes (decided by the reduction) and in the same lane (decided by the lane).
""", 4)
    rng = run.rng
    bounds = run.configure_bounds(*BOUNDS)
    table = band_table(rng, 13)
    run.configure_band(13, table)

    def tie(kind, lanes):
        def check(b, ev):
            w = ev["winner"]
            if not w["feasible"]:
                return False
            r = runner_up(ev["results"], w)
            if not r["feasible"] or w["t"] * r["L"] != r["t"] * w["L"]:
                return False
            if kind == "length" and w["L"] == r["L"]:
                return False
            if kind == "index" and w["L"] != r["L"]:
                return False
            return (w["index"] % 4 != r["index"] % 4) == (lanes == "different")
        return check

    for kind, lanes in (("length", "different"), ("length", "same"), ("index", "different"),
                        ("index", "same")):
        s = run.sample(table, bounds, 13, u0=random_state, predicate=tie(kind, lanes),
                       tries=3000)
        w = s["winner"]
        r = runner_up(s["results"], w)
        where = "different lanes" if lanes == "different" else "the same lane"
        run.note(f"{kind} decides, {where}: winner {w['index']} (t {w['t']}, L {w['L']}) "
                 f"against {r['index']} (t {r['t']}, L {r['L']})")
    return run


def run_framing():
    run = Run("framing", """
Framing errors: short and over-long configuration packets followed by a good commit and
samples in the affected band, short and over-long measurement packets followed by good
ones, packets of unknown type, stray words, in_first inside an open packet, one-word
packets, measurement headers with an invalid applied state or a wrong count, and
configuration packets that leave their region or have a count outside 1 to 16.
""", 5)
    rng = run.rng
    bounds = run.configure_bounds(*BOUNDS)
    table_4a = band_table(rng, 4)
    table_18 = band_table(rng, 18)
    table_31 = band_table(rng, 31)
    run.configure_band(4, table_4a)
    run.configure_band(18, table_18)
    run.configure_band(31, table_31)

    def last_sample(**fields):
        s = run.engine.samples[-1]
        for key, value in fields.items():
            assert s[key] == value, (key, s[key], value)
        return s

    def dropped(**fields):
        run.engine.flush()
        return last_sample(outcome=model.OUTCOME_DROPPED, band=0, mismatch=0, **fields)

    s = run.sample(table_18, bounds, 18)
    assert s["commit"] == 1

    # Short configuration packet, then a good partial write of the same band
    table_4b = band_table(rng, 4, speed_offset=0.05, input_scale=1.1, kn_scale=2.0)
    table_4c = band_table(rng, 4, speed_offset=-0.04, xm_scale=0.93)
    run.words(run.configuration_header(8 * 4, 8), table_4b[:5])
    run.configure(8 * 4, table_4c[:4])
    right = table_4c[:4] + table_4a[4:]
    wrong = table_4c[:4] + table_4b[4:5] + table_4a[5:]
    s = run.sample(right, bounds, 4, alternatives=[(wrong, bounds)])
    last_sample(commit=1, other_dropped=1)
    run.note("band 4 packet announcing 8 words ends on word 5 (dropped), a good packet "
             "rewrites words 0 to 3, and the sample in band 4 shows word 4 unchanged")

    # Over-long configuration packet, then a good bound packet arms the commit
    run.words(run.configuration_header(8 * 4, 8), table_4b + [rng.getrandbits(32)] * 2)
    bounds = run.configure_bounds(*BOUNDS)
    s = run.sample(right, bounds, 4, alternatives=[(table_4b, bounds)])
    last_sample(commit=1, other_dropped=1)
    run.note("band 4 packet announcing 8 words carries 10 (dropped at word 9, the rest "
             "discarded), a good bound packet commits, band 4 is unchanged")

    # Short and over-long measurement packets
    point = operating_point(rng, -1.45, 0.1)
    run.words(run.measurement_header(ZERO), run.payload(point)[:6])
    dropped(commit=0, other_dropped=0)
    run.sample(right, bounds, 4)
    run.words(run.measurement_header(PLUS), run.payload(point) + [1, 2])
    dropped()
    run.sample(table_18, bounds, 18)
    run.words(run.measurement_header(MINUS), run.payload(point) + [3], last_at=-1)
    dropped()
    s = run.sample(table_18, bounds, 18)
    last_sample(other_dropped=0)
    run.note("measurement packets of 6 and 14 payload words, and of 13 without in_last "
             "ended by the next header, each give outcome 2 and release the next sample")

    # Unknown types and stray words
    run.words(run.configuration_header(0x010, 4, kind=0x7), [rng.getrandbits(32)] * 4)
    run.word(run.configuration_header(0x008, 8, kind=0x0), first=True, last=True)
    run.sample(table_31, bounds, 31)
    last_sample(other_dropped=1)
    run.word(rng.getrandbits(32))
    run.word(run.measurement_header(ZERO))
    run.word(rng.getrandbits(32), last=True)
    run.sample(table_31, bounds, 31)
    last_sample(other_dropped=1, commit=0)
    run.sample(table_31, bounds, 31)
    last_sample(other_dropped=0)
    run.note("packets of type 7 and 0 set the other-dropped bit, so do three stray words "
             "(one of them looks like a measurement header); the bit clears after one status")

    # in_first inside open packets
    run.words(run.configuration_header(8 * 18, 8), band_table(rng, 18, input_scale=1.2)[:6],
              last_at=-1)
    s = run.sample(table_18, bounds, 18)
    last_sample(commit=0, other_dropped=1)
    run.words(run.measurement_header(ZERO), run.payload(point)[:6], last_at=-1)
    run.sample(table_18, bounds, 18)
    cut = run.engine.samples[-2]
    assert cut["outcome"] == model.OUTCOME_DROPPED and cut["commit"] == 0
    table_31b = band_table(rng, 31, speed_offset=0.06, input_scale=0.9)
    run.words(run.measurement_header(PLUS), run.payload(point)[:4], last_at=-1)
    run.configure_band(31, table_31b)
    dropped(commit=0)
    s = run.sample(table_31b, bounds, 31, alternatives=[(table_31, bounds)])
    last_sample(commit=1, other_dropped=0)
    run.note("a band 18 packet cut by a measurement header is dropped (nothing committed), "
             "a measurement packet cut by a measurement header gives outcome 2, and one cut "
             "by a good band 31 packet gives outcome 2 while that packet is committed next")

    # One-word packets; the measurement header is a sample boundary
    table_18b = band_table(rng, 18, speed_offset=0.05, input_scale=1.08)
    run.configure_band(18, table_18b)
    run.word(run.configuration_header(0x100, 3), first=True, last=True)
    run.word(run.measurement_header(ZERO), first=True, last=True)
    dropped(commit=1, other_dropped=1)
    run.sample(table_18b, bounds, 18, alternatives=[(table_18, bounds)])
    last_sample(commit=0, other_dropped=0)
    run.note("one-word configuration and measurement packets: the measurement header still "
             "applies the armed commit (outcome 2 with the commit bit)")

    # Invalid applied state and wrong counts
    bad_state = code(1, 0, 0) | (0b10 << 2)
    run.words(run.measurement_header(bad_state), run.payload(point))
    dropped(commit=0)
    for phase in (0, 2):
        bad_state = (code(0, 1, -1) & ~(3 << 2 * phase)) | (0b10 << 2 * phase)
        run.words(run.measurement_header(bad_state), run.payload(point))
        dropped(commit=0)
    run.sample(table_18b, bounds, 18)
    run.words(run.measurement_header(ZERO, count=11), run.payload(point)[:11])
    dropped()
    run.words(run.measurement_header(MINUS, count=13), run.payload(point) + [5])
    dropped()
    run.sample(table_31b, bounds, 31)
    run.note("measurement headers with phase code 2'b10 in phase b, a and c, or a count of "
             "11 or 13 matching their payload, give outcome 2")

    # Configuration packets outside one region or with a bad count
    table_31c = band_table(rng, 31, speed_offset=-0.06, input_scale=1.15)
    crossing_bounds = model.bound_words(V(0.005), V(0.04), V(0.01), 3)
    run.words(run.configuration_header(0x0FC, 8), table_31c[4:] + crossing_bounds + [0])
    run.words(run.configuration_header(0x101, 3), crossing_bounds)
    run.words(run.configuration_header(0x103, 1), [0])
    run.words(run.configuration_header(0x1F8, 8), table_31c)
    run.words(run.configuration_header(8 * 31, 0), table_31c[:2])
    run.words(run.configuration_header(8 * 30, 17), table_31c + table_31c + [0])
    run.configure(8 * 18, table_18b[:4])
    wrong = table_31b[:4] + table_31c[4:]
    s = run.sample(table_31b, bounds, 31, alternatives=[(wrong, bounds),
                                                       (table_31b, crossing_bounds)])
    last_sample(commit=1, other_dropped=1)
    run.note("configuration packets at 0x0FC (8 words), 0x101 (3), 0x103 (1), 0x1F8 (8), "
             "with count 0 and with count 17 are dropped; band 31 and the bounds stay")
    run.sample(table_18b, bounds, 18, u0=run.engine.last_command)
    last_sample(mismatch=0, other_dropped=0)
    return run


def run_unconfigured():
    run = Run("unconfigured", """
Samples before any configuration and in bands that were never written completely: a
measurement before any configuration followed at once by a configuration packet, a band
committed without bounds (outcome 3), bounds committed with band 0 only and a sample in
band 3 (outcome 4), a band written in two halves and a 16-word packet that completes only
the band in its middle.
""", 6)
    rng = run.rng
    point = operating_point(rng, band_speed(10), 0.05)
    s = run.measure(point, ZERO)
    assert s["outcome"] == model.OUTCOME_NO_BOUNDS and s["band"] == 10 and s["commit"] == 0
    table_0 = band_table(rng, 0)
    run.configure_band(0, table_0)
    run.note("sample in band 10 before any configuration (outcome 3), followed at once by "
             "the band 0 packet")
    s = run.measure(operating_point(rng, -1.96, -0.05), MINUS)
    assert s["outcome"] == model.OUTCOME_NO_BOUNDS and s["band"] == 0 and s["commit"] == 1
    run.note("band 0 committed without bounds: outcome 3")

    bounds = run.configure_bounds(*BOUNDS)
    s = run.measure(operating_point(rng, band_speed(3), 0.1), PLUS)
    assert s["outcome"] == model.OUTCOME_NO_BAND and s["band"] == 3 and s["commit"] == 1
    run.note("bounds committed with band 0 only, sample in band 3: outcome 4")
    run.sample(table_0, bounds, 0)
    run.sample(table_0, bounds, 0, u0=lambda r: random_state(r, nonzero=True))

    table_3 = band_table(rng, 3)
    run.configure(8 * 3, table_3[:4])
    run.configure(8 * 3 + 4, table_3[4:])
    s = run.measure(operating_point(rng, band_speed(3), 0.1),
                    run.engine.last_command ^ 0b000100)
    assert s["outcome"] == model.OUTCOME_NO_BAND and s["commit"] == 1 and s["mismatch"] == 1
    run.note("band 3 written as two 4-word packets stays invalid: outcome 4")

    table_20 = band_table(rng, 20)
    table_21 = band_table(rng, 21)
    table_22 = band_table(rng, 22)
    run.configure(8 * 20 + 4, table_20[4:] + table_21 + table_22[:4])
    run.sample(table_21, bounds, 21)
    assert run.engine.samples[-1]["commit"] == 1
    for band in (20, 22):
        s = run.measure(operating_point(rng, band_speed(band), -0.1), run.engine.last_command)
        assert s["outcome"] == model.OUTCOME_NO_BAND and s["band"] == band
        assert s["mismatch"] == 0
    run.sample(table_0, bounds, 0)
    run.note("a 16-word packet from 0x0A4 makes band 21 valid but not bands 20 and 22")
    return run


def run_reset():
    run = Run("reset", """
Resets in mid-traffic: inside a measurement packet while (+,+,+) is applied, followed by a
configuration header in the first cycle after reset; after a status word, followed by a
measurement header in the first cycle; after seven payload words of a 16-word packet for
bands 5 and 6, whose word 8 (a valid configuration header pattern) then arrives first
without in_first; and during a running sample, which then sends nothing. Two of them are
repeated with test_mode high, which bypasses the reset synchronizer.
""", 7)
    rng = run.rng
    bounds = run.configure_bounds(*BOUNDS)
    table_24 = band_table(rng, 24)
    run.configure_band(24, table_24)
    run.sample(table_24, bounds, 24, u0=PLUS)
    run.sample(table_24, bounds, 24, u0=PLUS)

    # Reset inside a measurement packet
    point = operating_point(rng, band_speed(24), -0.1)
    run.words(run.measurement_header(PLUS), run.payload(point)[:5], last_at=-1)
    run.reset(delay=0, hold=4)
    run.configure(model.BOUND_BASE, model.bound_words(V(0.02), V(0.02), V(0.03))[:2])
    run.configure(model.BOUND_BASE + 2, model.bound_words(V(0.02), V(0.02), V(0.03), 9)[2:])
    run.configure_band(24, table_24)
    s = run.measure(point, PLUS)
    assert s["outcome"] == model.OUTCOME_NO_BOUNDS and s["commit"] == 1
    assert s["status"] >> 31 == 0 and s["mismatch"] == 0
    run.note("reset inside a measurement packet with (+,+,+) applied; after it the bounds "
             "are written in two packets, which leaves them invalid (outcome 3)")
    bounds = run.configure_bounds(*BOUNDS)

    def switching(b, ev):
        w = ev["winner"]
        return w["feasible"] and w["u1"] != PLUS

    s = run.sample(table_24, bounds, 24, u0=PLUS, predicate=switching)
    assert s["mismatch"] == 0 and len(s["results"]) == 125
    run.note(f"then a sample with (+,+,+) applied enumerates 125 candidates and commands "
             f"{s['command'] & 0x3F:06b}")

    # Reset after a status word, then a measurement header at once
    run.wait_status()
    run.reset(delay=10, hold=3)
    s = run.measure(point, PLUS)
    assert s["outcome"] == model.OUTCOME_NO_BOUNDS and s["status"] >> 31 == 0
    run.note("reset after a status word, measurement header in the first cycle: outcome 3")

    # Reset inside a 16-word packet whose word 8 reads as a configuration header
    table_5 = band_table(rng, 5)
    table_6 = band_table(rng, 6)
    table_5[7] = (0x2 << 28) | (0x028 << 16) | (8 << 8) | (table_5[7] & 0xFF)
    fields = model.header_fields(table_5[7])
    assert fields["type"] == model.TYPE_CONFIGURATION and fields["address"] == 8 * 5
    assert fields["count"] == 8
    run.words(run.configuration_header(8 * 5, 16), table_5[:7], last_at=-1)
    run.reset(delay=0, hold=6)
    run.word(table_5[7])
    for k, data in enumerate(table_6):
        run.word(data, last=k == 7)
    bounds = run.configure_bounds(*BOUNDS)
    run.configure_band(6, table_6)
    s = run.sample(table_6, bounds, 6)
    assert s["other_dropped"] == 1 and s["commit"] == 1 and s["mismatch"] == 0
    s = run.measure(operating_point(rng, band_speed(5), 0.1), ZERO)
    assert s["outcome"] == model.OUTCOME_NO_BAND and s["band"] == 5
    run.note("reset after 7 payload words of a band 5 and 6 packet; word 8 (0x"
             f"{table_5[7]:08x}, a band 5 header pattern) and words 9 to 16 arrive without "
             "in_first and are stray, band 5 stays invalid (outcome 4)")

    # Reset during a running sample
    s = run.sample(table_6, bounds, 6)
    run.reset(delay=20, hold=5)
    assert s.get("aborted")
    s = run.measure(point, PLUS)
    assert s["outcome"] == model.OUTCOME_NO_BOUNDS and s["status"] >> 31 == 0
    run.note("reset 20 cycles after a configured measurement packet: no status or command "
             "for it, the next header (first cycle) gives outcome 3 with parity 0")

    # The same resets in test mode, with the synchronizer bypassed
    run.wait_status()
    run.test_mode(1)
    bounds = run.configure_bounds(*BOUNDS)
    run.configure_band(6, table_6)
    run.sample(table_6, bounds, 6)
    run.words(run.measurement_header(PLUS), run.payload(point)[:5], last_at=-1)
    run.reset(delay=0, hold=4)
    bounds = run.configure_bounds(*BOUNDS)
    run.configure_band(6, table_6)
    s = run.sample(table_6, bounds, 6, u0=PLUS)
    assert s["status"] >> 31 == 0 and s["mismatch"] == 0 and s["other_dropped"] == 0
    s = run.sample(table_6, bounds, 6)
    run.reset(delay=20, hold=5)
    assert s.get("aborted")
    s = run.measure(point, PLUS)
    assert s["outcome"] == model.OUTCOME_NO_BOUNDS and s["status"] >> 31 == 0
    run.wait_status()
    run.test_mode(0)
    bounds = run.configure_bounds(*BOUNDS)
    run.configure_band(6, table_6)
    run.sample(table_6, bounds, 6)
    run.note("test_mode high: a reset inside a measurement packet followed by a configuration "
             "header in the first cycle, and a reset during a running sample followed by a "
             "measurement header in the first cycle (outcome 3, parity 0); then test_mode low "
             "again and one more sample")
    return run


def run_ceiling():
    return ceiling_eco() if ECO else ceiling_frozen()


def ceiling_frozen():
    run = Run("ceiling", """
Two samples (band 17, and band 16 tabulated at standstill) each repeated with
extrap_ceiling 0, 1, 2, 500 and 1,023, the field written by a packet to address 0x102
alone and committed. The frozen design ignores the field, so
commands and status words repeat (apart from the parity bit), although a clamp would
change them.
""", 8, eco=False)
    rng = run.rng
    run.points = {}
    wide = model.bound_words(V(0.04), V(0.03), V(0.15), 0)
    table_17 = band_table(rng, 17)
    table_16 = band_table(rng, 16, speed_offset=-band_speed(16))
    run.configure(8 * 16, table_16 + table_17)
    run.configure(model.BOUND_BASE, wide)
    ceilings = (0, 1, 2, 500, 1023)

    def state_a(b, ev):
        w = ev["winner"]
        return w["feasible"] and w["t"] > 0 and 2 < w["L"] <= 500

    def state_b(b, ev):
        w = ev["winner"]
        return w["feasible"] and w["L"] > 500

    plan = ((17, table_17, state_a, (1, 2), {}),
            (16, table_16, state_b, (1, 2, 500),
             {"torque": (-0.02, 0.02), "tref": (-0.005, 0.005)}))
    for band, table, predicate, clamped, search in plan:
        prime = run.sample(table, wide, band, predicate=predicate, tries=4000, **search)
        point, u0 = prime["input"], prime["u0"]
        run.points[band] = (table, point, u0)
        repeated = []
        for ceiling in ceilings:
            words = model.bound_words(V(0.04), V(0.03), V(0.15), ceiling)
            run.configure(model.BOUND_BASE + 2, words[2:])
            s = run.measure(point, u0)
            assert s["commit"] == 1
            repeated.append((s["status"] & 0x7FFF_FFFF, s["command"] & 0xBF))
            frozen = outputs_of(point, u0, table, words)
            eco = outputs_of(point, u0, table, words, eco=True)
            assert (eco != frozen) == (ceiling in clamped), (ceiling, eco, frozen)
        assert len(set(repeated)) == 1
        run.note(f"band {band}: winner index {prime['winner']['index']} with t "
                 f"{prime['winner']['t']} and "
                 f"L {prime['winner']['L']}, repeated with ceilings 0, 1, 2, 500, 1023; "
                 f"a clamp would change the result at {', '.join(map(str, clamped))}")
    return run


# Lane change

def decided_by(results, winner):
    """How the winner beats the best of the rest: by feasibility, cost, length or index."""
    rest = runner_up(results, winner)
    if winner["feasible"] != rest["feasible"]:
        return "feasibility", rest
    if winner["t"] * rest["L"] != rest["t"] * winner["L"]:
        return "cost", rest
    if winner["L"] != rest["L"]:
        return "length", rest
    return "index", rest


def equal_cost(a, b):
    return a["t"] * b["L"] == b["t"] * a["L"]


def clamp_properties(values, u0, table, bounds):
    """What the ceiling in bounds does to a sample (clamp_effect)."""
    frozen = evaluate(values, u0, table, bounds)[1]
    eco = evaluate(values, u0, table, bounds, eco=True)[1]
    return clamp_effect(frozen["results"], eco["results"])


def clamp_effect(frozen_results, eco_results):
    """What a ceiling does to a set of candidates, from their frozen and changed results: no
    clamp, a clamped length or a changed winner; a winner that ties the runner-up in cost and
    length (tie by index) or ties a shorter candidate in cost (tie by length); and whether the
    clamp made such a tie or broke the frozen winner's."""
    before = {r["index"]: r for r in frozen_results}
    after = {r["index"]: r for r in eco_results}
    frozen_winner = model.best_of(frozen_results)
    winner = model.best_of(eco_results)
    found = set()
    if winner_outputs(winner) == winner_outputs(frozen_winner):
        found.add("no clamp")
    elif winner["index"] == frozen_winner["index"]:
        found.add("clamped length")
    else:
        found.add("changed winner")
    partners = []
    how, rest = decided_by(eco_results, winner)
    if how == "index":
        found.add("tie by index")
        partners.append(rest)
    shorter = [r for r in eco_results
               if r["feasible"] and r["L"] < winner["L"] and equal_cost(winner, r)]
    if winner["feasible"] and shorter:
        found.add("tie by length")
        partners += shorter
    if any(not equal_cost(before[winner["index"]], before[r["index"]]) for r in partners):
        found.add("tie made")
    how, rest = decided_by(frozen_results, frozen_winner)
    if how in ("length", "index") and not equal_cost(after[frozen_winner["index"]],
                                                     after[rest["index"]]):
        found.add("tie broken")
    return found


def differs_from_frozen(sample):
    """True when the frozen lane would have reported another winner or length."""
    frozen = model.evaluate_sample(sample["bcast"], sample["u0"])["winner"]
    return (frozen["index"], frozen["L"]) != (sample["winner"]["index"], sample["winner"]["L"])


def ceiling_points():
    """Operating points of the lane change's ceiling runs as (table, values, u0): bands 17 and 16
    from the frozen run ceiling, and band 13 from the first sample of run ties."""
    points = ceiling_frozen().points
    ties = run_ties()
    first = ties.engine.samples[0]
    points[13] = (ties.engine.active_table[8 * 13:8 * 13 + 8], first["input"], first["u0"])
    return points


def ceiling_eco():
    run = Run("ceiling", """
The lane change's clamp at three operating points: band 17 (natural length 24) and band 16
tabulated at standstill (natural length 1,023), both from the frozen run of this name, and the
first sample of run ties, whose winner wins a cost tie by its length. Ceilings 0, 1, 2, 3 and
1,023, one below, at and one above the natural length, ceilings that change the winner, make a
cost tie decided by the longer length or by the lower index, and break a tie. The ceiling is
written at 0x102 alone, with all three bound words, twice before one boundary, left alone by a
packet to 0x100 and 0x101, and committed at a dropped measurement header; every packet lands
behind the previous sample, so it is applied at the next header. Two resets, one after a
clamped sample and one about 200 cycles into a lane evaluation, each followed by the bands and
the bounds with another ceiling.
""", 8)
    points = ceiling_points()
    table_13, table_16, table_17 = points[13][0], points[16][0], points[17][0]
    _, point_16, u0_16 = points[16]
    _, point_17, u0_17 = points[17]
    wide = (0.04, 0.03, 0.15)

    def bound_set(halves, ceiling):
        return model.bound_words(*(V(h) for h in halves), ceiling)

    def write_ceiling(halves, ceiling):
        run.configure(model.BOUND_BASE + 2, [bound_set(halves, ceiling)[2] | run.junk(0xF000_0000)])

    def send(band, halves, ceiling, expected, commit):
        """The band's operating point with the ceiling that the generator expects in force."""
        table, point, u0 = points[band]
        bounds = bound_set(halves, ceiling)
        found = clamp_properties(point, u0, table, bounds)
        assert expected <= found, (band, ceiling, expected, found)
        s = run.measure(point, u0)
        ev = evaluate(point, u0, table, bounds, eco=True)[1]
        same_result(s, ev)
        assert s["winner"]["L"] == ev["winner"]["L"] and s["commit"] == commit
        w = s["winner"]
        run.note(f"band {band}, ceiling {ceiling}: winner {w['index']} (t {w['t']}, L {w['L']}), "
                 + ", ".join(sorted(found)))
        return s

    def configure_all(ceiling):
        run.configure(8 * 16, table_16 + table_17)
        run.configure_band(13, table_13)
        run.configure_bounds(*wide, ceiling=ceiling)

    # Band 17, each ceiling at 0x102 alone
    configure_all(0)
    send(17, wide, 0, {"no clamp"}, 1)
    for ceiling, expected in ((1, {"changed winner", "tie by index", "tie made"}),
                              (2, {"changed winner", "tie by index", "tie made"}),
                              (3, {"changed winner", "tie by index", "tie made"}),
                              (22, {"changed winner", "tie by index"}),
                              (23, {"clamped length", "tie by index", "tie made"}),
                              (24, {"no clamp"}),
                              (25, {"no clamp"}),
                              (1023, {"no clamp"})):
        write_ceiling(wide, ceiling)
        send(17, wide, ceiling, expected, 1)

    # Band 16: the ceiling stays without a packet, the later of two packets holds, a packet
    # to 0x100 and 0x101 leaves it, and all three words replace it
    send(16, wide, 1023, {"no clamp"}, 0)
    write_ceiling(wide, 5)
    write_ceiling(wide, 1022)
    send(16, wide, 1022, {"clamped length"}, 1)
    write_ceiling(wide, 500)
    send(16, wide, 500, {"clamped length"}, 1)
    run.configure(model.BOUND_BASE, bound_set(wide, 0)[:2])
    send(16, wide, 500, {"clamped length"}, 1)
    kept = outputs_of(point_16, u0_16, table_16, bound_set(wide, 500), eco=True)
    assert kept != outputs_of(point_16, u0_16, table_16, bound_set(wide, 0), eco=True)
    run.configure_bounds(*wide, ceiling=6)
    send(16, wide, 6, {"clamped length", "tie by length", "tie by index", "tie made"}, 1)
    for ceiling, expected in ((1, {"changed winner", "tie by index", "tie made"}),
                              (2, {"changed winner", "tie by index", "tie made"}),
                              (3, {"changed winner"})):
        write_ceiling(wide, ceiling)
        send(16, wide, ceiling, expected, 1)

    # Commit at a dropped measurement header
    write_ceiling(wide, 0)
    run.words(run.measurement_header(u0_16, count=11), run.payload(point_16)[:11])
    run.engine.flush()
    dropped = run.engine.samples[-1]
    assert dropped["outcome"] == model.OUTCOME_DROPPED and dropped["commit"] == 1
    run.note("ceiling 0 written, then a measurement header with count 11: outcome 2 applies "
             "the commit")
    send(16, wide, 0, {"no clamp"}, 0)

    # A tie broken: the frozen winner wins by its length at equal cost
    run.configure_bounds(*BOUNDS, ceiling=0)
    _, point_13, u0_13 = points[13]
    frozen = evaluate(point_13, u0_13, table_13, bound_set(BOUNDS, 0))[1]
    assert decided_by(frozen["results"], frozen["winner"])[0] == "length"
    send(13, BOUNDS, 0, {"no clamp"}, 1)
    write_ceiling(BOUNDS, 9)
    send(13, BOUNDS, 9, {"changed winner", "tie broken"}, 1)

    # Reset after a clamped sample
    run.configure_bounds(*wide, ceiling=2)
    send(17, wide, 2, {"changed winner"}, 1)
    run.wait_status()
    run.reset(delay=10, hold=3)
    configure_all(0)
    s = send(17, wide, 0, {"no clamp"}, 1)
    assert s["status"] >> 31 == 0
    run.note("reset after the status word of a sample clamped at 2, then bands and bounds "
             "with ceiling 0: no clamp")

    # Reset during the lane evaluation
    write_ceiling(wide, 3)
    s = run.measure(point_17, u0_17)
    assert len(s["results"]) >= 125
    run.reset(delay=250, hold=5)
    assert s.get("aborted")
    configure_all(23)
    send(17, wide, 23, {"clamped length", "tie by index", "tie made"}, 1)
    run.note("reset 250 cycles after a sample with ceiling 3 (no status), then bands and "
             "bounds with ceiling 23")
    return run


def steps_to_entry(q1, q2, lo, hi):
    """The rejected reading of the extrapolation: a quantity outside its band counts to
    the bound it enters through."""
    d = q2 - q1
    if d == 0:
        return model.LENGTH_MAX
    if d > 0:
        num = (lo - q2) if q2 < lo else (hi - q2)
        den = d
    else:
        num = (q2 - hi) if q2 > hi else (q2 - lo)
        den = -d
    if num <= 0:
        return 0
    return min(num // den, model.LENGTH_MAX)


def evaluate_entering(values, u0, table, bounds, eco=False):
    original = model.steps_to_bound
    model.steps_to_bound = steps_to_entry
    try:
        return evaluate(values, u0, table, bounds, eco)[1]
    finally:
        model.steps_to_bound = original


def run_long_length():
    run = Run("long_length", """
Winners with extrapolated lengths above 257, lengths saturated at 1,023 (every quantity
flat, and a quotient above 1,023), and quantities outside their band that move towards
it, which are extrapolated through the band to the bound where they leave it.
""", 9)
    rng = run.rng
    wide = run.configure_bounds(0.06, 0.05, 0.2, ceiling=0)
    table_16 = band_table(rng, 16, speed_offset=-band_speed(16))
    table_17 = band_table(rng, 17)
    table_12 = band_table(rng, 12)
    run.configure(8 * 16, table_16 + table_17)
    run.configure_band(12, table_12)

    def long_but_not_saturated(b, ev):
        w = ev["winner"]
        return w["feasible"] and 257 < w["L"] < 1023

    for band, table, u0 in ((16, table_16, ZERO), (16, table_16, None), (16, table_16, PLUS)):
        s = run.sample(table, wide, band, u0=u0, predicate=long_but_not_saturated, tries=3000,
                       torque=(-0.03, 0.03), tref=(-0.004, 0.004))
        run.note(f"band {band}: winner index {s['winner']['index']}, L {s['winner']['L']}")

    # Every quantity flat: a magnetising machine at standstill with the zero vector
    flat = run.measure(flat_point(rng), ZERO)
    same_result(flat, evaluate(flat["input"], ZERO, table_16, wide)[1])
    trace = model.lane_trace(flat["bcast"], model.enumerate_candidates(ZERO)[171])
    assert flat["winner"]["index"] == 171 and flat["winner"]["L"] == 1023
    assert (trace["T1"], trace["F1"], trace["x2"][4]) == (trace["T2"], trace["F2"],
                                                          trace["x3"][4])
    run.note("standstill with 0.2 pu flux on both windings and the zero vector applied: "
             "torque, flux and neutral point do not move, L saturates at 1,023")

    # Quotient above 1,023
    def saturated_quotient(b, ev):
        w = ev["winner"]
        if not (w["feasible"] and w["L"] == 1023):
            return False
        t = model.lane_trace(b, model.enumerate_candidates(b["u0"])[w["index"]])
        moving = [(t["T1"], t["T2"]), (t["F1"], t["F2"]), (t["x2"][4], t["x3"][4])]
        return any(a != c for a, c in moving)

    s = run.sample(table_16, wide, 16, u0=ZERO, predicate=saturated_quotient, tries=3000,
                   torque=(-0.01, 0.01), tref=(-0.002, 0.002), vn=(-0.01, 0.01))
    run.note(f"standstill table, flux 1 pu: the winner's quantities move, yet their "
             f"quotients exceed 1,023 and L saturates (winner index {s['winner']['index']})")

    # Returning quantity
    def returning(b, ev):
        w = ev["winner"]
        if not w["feasible"] or w["t"] == 0:
            return False
        t = model.lane_trace(b, model.enumerate_candidates(b["u0"])[w["index"]])
        if not (t["T2"] > b["thi"] and t["T1"] > t["T2"]):
            return False
        if t["Q"]["T"] != min(t["Q"].values()):
            return False
        return True

    bounds_12 = model.bound_words(V(0.02), V(0.05), V(0.2), 0)
    run.configure(model.BOUND_BASE, bounds_12)
    s = run.sample(table_12, bounds_12, 12, predicate=returning, tries=6000,
                   tref=(-0.03, -0.021), vn=(-0.02, 0.02),
                   alternatives=[("entering", None)])
    point, u0, bcast = s["input"], s["u0"], s["bcast"]
    w = s["winner"]
    t = model.lane_trace(bcast, model.enumerate_candidates(u0)[w["index"]])
    other = evaluate_entering(point, u0, table_12, bounds_12)["winner"]
    run.note(f"torque band {bcast['tlo']}..{bcast['thi']}, start {bcast['T0']}: winner "
             f"{w['index']} (t {w['t']}) predicts {t['T1']} then {t['T2']}, so L "
             f"{w['L']} to the lower bound; counting to the upper bound would pick "
             f"{other['index']} instead")
    return run


def flat_point(rng):
    angle = rng.uniform(-math.pi, math.pi)
    psa, psb = V(0.2 * math.cos(angle)), V(0.2 * math.sin(angle))
    coef = model.band_coefficients(band_table(random.Random(0), 16))
    ia, ib, ic = model.currents_at((psa, psb, psa, psb, 0), coef)
    return {"psa": psa, "psb": psb, "pra": psa, "prb": psb, "ia": ia, "ib": ib, "ic": ic,
            "vn": V(0.004), "vdc": V(1.93), "speed": V(0.01), "tref": 0, "fref": V(0.2)}


def run_backpressure():
    run = Run("backpressure", """
Front-end gaps of varied length inside packets, and packets presented back to back so that
in_ready holds them off: a configuration packet behind a running sample, a measurement
header behind a staged configuration write, a measurement behind a running sample, a
stray word behind a sample, and a configuration packet behind the background copy that
follows a commit at a sample without a command.
""", 10)
    rng = run.rng

    def gaps(n, top):
        return [rng.choice((0, 1, 2, 3, rng.randint(4, top))) for _ in range(n)]

    bounds = run.configure_bounds(*BOUNDS, gaps=[0, 3, 1, 7])
    table_9 = band_table(rng, 9)
    table_10 = band_table(rng, 10)
    run.configure_band(9, table_9, gaps=gaps(9, 12))
    run.configure_band(10, table_10, gaps=gaps(9, 40))
    run.sample(table_9, bounds, 9, gaps=gaps(13, 20))
    run.note("bounds and two bands with gaps of up to 40 cycles, a sample with gaps up to 20")

    table_10b = band_table(rng, 10, speed_offset=0.05, input_scale=1.06)
    run.configure_band(10, table_10b)
    s = run.sample(table_10b, bounds, 10, alternatives=[(table_10, bounds)])
    assert s["commit"] == 1
    run.sample(table_10b, bounds, 10)
    run.word(rng.getrandbits(32))
    run.sample(table_9, bounds, 9, gaps=[0] + gaps(12, 6))
    assert run.engine.samples[-1]["other_dropped"] == 1
    run.note("band 10 packet right behind the sample, the next header right behind it, one "
             "more sample and a stray word right behind each other")

    table_11 = band_table(rng, 11)
    run.configure(8 * 11, table_11[:4])
    s = run.measure(operating_point(rng, band_speed(11), 0.1), ZERO)
    assert s["outcome"] == model.OUTCOME_NO_BAND and s["commit"] == 1
    run.configure_band(11, table_11)
    run.configure(8 * 9, table_9[:2], gaps=[5, 0, 9])
    s = run.sample(table_11, bounds, 11)
    assert s["commit"] == 1
    run.note("a commit at a sample in an unwritten band (outcome 4) starts the copy, and the "
             "band 11 packet right behind it waits for the copy")

    first = [200] + [1] * 12
    run.sample(table_9, bounds, 9, gaps=first)
    run.sample(table_11, bounds, 11, gaps=[3] * 13)
    run.note("a header after 200 idle cycles, and packets with a gap before every word")
    return run


WORKLOAD_ECO = """With the lane change the bounds carry a ceiling of 12, and 8 from the
reconfiguration, which clamp part of the samples.
"""


def run_workload():
    description = """
Sustained workload at the 2,000-cycle cadence: closed-loop samples of the machine at about
0.75 pu speed, where the speed estimate crosses between bands 21 and 22, with a torque
reference step and a reconfiguration (narrower torque band, retuned band 22) in the
middle. One 343-candidate sample (mark 1) and one 125-candidate sample (mark 2) are
presented without gaps.
"""
    if ECO:
        description += WORKLOAD_ECO
    run = Run("workload", description, 11)
    rng = run.rng
    first_ceiling, second_ceiling = (12, 8) if ECO else (None, None)
    run.configure_bounds(0.025, 0.02, 0.04, ceiling=first_ceiling)
    tables = {band: band_table(rng, band) for band in (20, 21, 22, 23)}
    run.configure(8 * 20, tables[20] + tables[21])
    run.configure(8 * 22, tables[22] + tables[23])

    torque_ref = -0.12
    point = operating_point(rng, 0.75, torque_ref, vn=0.01)
    applied = ZERO
    samples = 22
    marks = {6: (1, ZERO), 14: (2, code(1, -1, 1))}
    for k in range(samples):
        if k == 9:
            torque_ref = -0.15
        if k == 11:
            run.configure_bounds(0.018, 0.02, 0.04, ceiling=second_ceiling)
            tables[22] = band_table(rng, 22, speed_offset=0.02, xm_scale=1.02)
            run.configure_band(22, tables[22])
        speed = 0.75 + 0.001 * (k - 10) + rng.uniform(-0.006, 0.006)
        point["speed"] = V(speed)
        point["tref"] = V(torque_ref)
        mark, state = marks.get(k, (None, applied))
        gap_list = None
        if mark is None and k % 3 == 1:
            gap_list = [0] + [rng.randint(0, 4) for _ in range(12)]
        if k:
            run.cadence(2000)
        s = run.measure(point, state, gaps=gap_list, mark=mark)
        assert s["outcome"] in (0, 1)
        if mark == 1:
            assert len(s["results"]) == 343
        if mark == 2:
            assert len(s["results"]) == 125
        applied = s["command"] & 0x3F

        # Next measurement from the predicted state with a little observer noise
        b = s["bcast"]
        point = dict(point)
        for name, key in (("psa", "psa1"), ("psb", "psb1"), ("pra", "pra1"), ("prb", "prb1"),
                          ("vn", "vn1"), ("ia", "ia1"), ("ib", "ib1"), ("ic", "ic1")):
            point[name] = model.sat(b[key] + rng.randint(-3, 3))
        point["vdc"] = V(1.93 + rng.uniform(-0.01, 0.01))

    records = run.engine.samples
    bands = [r["band"] for r in records]
    assert {21, 22} <= set(bands) and sum(r["commit"] for r in records) == 2
    assert any(r["mismatch"] for r in records) and not all(r["mismatch"] for r in records[1:])
    run.note(f"{samples} samples in bands " + ", ".join(str(b) for b in bands))
    run.note("outcomes " + ", ".join(str(r["outcome"]) for r in records))
    run.note("candidates " + ", ".join(str(len(r["results"])) for r in records))
    if run.eco:
        clamped = [k for k, r in enumerate(records) if differs_from_frozen(r)]
        assert any(k < 11 for k in clamped) and any(k >= 11 for k in clamped)
        assert len(clamped) < samples
        run.note("the clamp changes the winner or its length in samples "
                 + ", ".join(map(str, clamped)))
    return run


# Arithmetic corner cases

def exact_table(k_n=0, g_r=0):
    """Band words in Q2.14. The fluxes stand still, since every flux coefficient and input
    gain is zero, and g_s = 1 makes ialpha equal psa - g_r*pra."""
    c = [0] * 16
    c[5], c[6], c[7], c[8] = 16384, g_r, 14189, k_n
    return model.band_words([x & 0xFFFF for x in c])


def on_boundary(value, width):
    """True when 16384 + value is within width of a multiple of 32768, where the rounded sum
    of products steps."""
    r = (16384 + value) % 32768
    return r <= width or r >= 32768 - width


def boundary_fluxes(rng, width):
    while True:
        psa, psb = rng.randint(-40000, 40000), rng.randint(-40000, 40000)
        flux = psa * psa + psb * psb
        if flux < 3 * 32768 * 32768 and on_boundary(flux, width):
            break
    while True:
        pra, prb = rng.randint(-40000, 40000), rng.randint(-40000, 40000)
        if on_boundary(psa * prb - psb * pra, width):
            return psa, psb, pra, prb


def rounding_sample(rng, band, width):
    """Still fluxes whose torque and squared flux fall within width of a rounding step, a zero
    torque band around that torque, and a neutral-point gain whose product with the neutral
    current does the same. The zero-transition candidate lies in lane 0 and wins with its
    length set by the neutral point alone."""
    u0 = rng.choice([code(-1, 0, 0), code(1, 0, 0), code(0, 0, 1), code(0, 0, -1)])
    bounds = model.bounds_from_words(model.bound_words(0, 64, 2000))
    while True:
        psa, psb, pra, prb = boundary_fluxes(rng, width)
        g_r = rng.choice((0, rng.randint(-3000, 3000)))
        coef = model.band_coefficients(exact_table(g_r=g_r))
        currents = model.currents_at((psa, psb, pra, prb, 0), coef)
        neutral = model.sat(sum(i for i, l in zip(currents, model.levels(u0)) if l == 0))
        gains = [k for k in range(-4000, 4001)
                 if on_boundary(2 * k * neutral, width)
                 and 0 < abs((16384 + 2 * k * neutral) >> 15) < 40]
        if neutral == 0 or not gains:
            continue
        table = exact_table(k_n=rng.choice(gains), g_r=g_r)
        flux = model.flux_at((psa, psb))
        values = {"psa": psa, "psb": psb, "pra": pra, "prb": prb, "ia": 0, "ib": 0, "ic": 0,
                  "vn": rng.randint(-300, 300), "vdc": 0, "speed": (band - 16) * 4096 + 100,
                  "tref": model.torque_at((psa, psb, pra, prb)),
                  "fref": math.isqrt(flux << 15)}
        bcast = model.predict(values, u0, model.band_coefficients(table), bounds)
        w = model.evaluate_sample(bcast, u0)["winner"]
        if w["feasible"] and w["t"] == 0 and w["index"] % 4 == 0 and w["L"] < 1000:
            return values, u0, table


def edge_trial(rng):
    """Still fluxes apart from psa, which the input gain (ba = 4 or 8) moves by exactly 1 or 2
    LSB per unit of 2*ua - ub - uc. With prb at 1.0 and psb and pra at zero the torque equals
    psa, so every candidate's torque slope is a small exact number. The torque starts above its
    band, and the zero-transition candidate does not bring it down."""
    gain = rng.choice((2, 4))
    c = [0] * 16
    c[5], c[7], c[9] = 16384, 14189, gain
    table = model.band_words([x & 0xFFFF for x in c])
    while True:
        u0 = random_state(rng)
        ua, ub, uc = model.levels(u0)
        if 2 * ua - ub - uc >= 0:
            break
    psa = rng.randint(-20000, 20000)
    torque0 = psa + gain * (2 * ua - ub - uc) // 2
    high = torque0 - rng.randint(3, 300)
    half_band = rng.randint(50, 3000)
    values = {"psa": psa, "psb": 0, "pra": 0, "prb": 32768, "ia": 0, "ib": 0, "ic": 0,
              "vn": 0, "vdc": 32768, "speed": 100, "tref": high - half_band, "fref": 32768}
    words = model.bound_words(half_band, 32768, 100)
    return table, words, values, u0


def falling_even(lane):
    """The winner lies in the lane, and its length is set by a falling torque whose slope has
    an even magnitude and whose quotient a divisor one larger would change."""
    def check(b, ev, t):
        w = ev["winner"]
        if not w["feasible"] or w["index"] % 4 != lane or w["L"] >= 1023:
            return False
        if t["Q"]["T"] != min(t["Q"].values()):
            return False
        slope = t["T2"] - t["T1"]
        distance = t["T2"] - b["tlo"]
        return (slope < 0 and slope % 2 == 0 and distance > 0
                and distance // -slope != distance // (1 - slope))
    return check


def shrinking(lane):
    """The winner lies in the lane and is feasible with its torque above the band at every
    point, shrinking its violation by only one or two LSB at step two. The upper bound is 4k
    or 4k + 1, which leaves bit 1 clear."""
    def check(b, ev, t):
        w = ev["winner"]
        if not w["feasible"] or w["index"] % 4 != lane or b["thi"] % 4 > 1:
            return False
        v0, v1, v2 = (q - b["thi"] for q in (b["T0"], t["T1"], t["T2"]))
        return v2 >= 1 and v1 - v2 in (1, 2) and v0 > v1
    return check


def run_datapath():
    run = Run("datapath", """
Arithmetic corner cases of the predictor and the lanes: sums of products whose exact value
lies within a few units of a rounding step, so that a small error in any product changes a
rounded value and with it a length or a feasibility; extrapolation at the edges of its
comparisons with the winner in each lane (a falling torque whose even slope decides the
length, and a torque above its band that shrinks its violation by one or two LSB); and random
coefficient sets with full-scale measurements, which saturate products and sums, clamp the
flux bounds at zero and take the band to 0 and 31 at speeds beyond 2 pu.
""", 12)
    rng = run.rng

    # Sums on a rounding step
    run.configure(model.BOUND_BASE, model.bound_words(0, 64, 2000))
    for width, count in ((48, 16), (6, 16)):
        samples = [rounding_sample(rng, band, width) for band in range(count)]
        for band in range(0, count, 2):
            run.configure(8 * band, samples[band][2] + samples[band + 1][2])
        for values, u0, _ in samples:
            s = run.measure(values, u0)
            assert s["outcome"] == 0 and s["winner"]["t"] == 0
        lengths = [r["winner"]["L"] for r in run.engine.samples[-count:]]
        run.note(f"{count} samples with still fluxes, torque and squared flux within {width} "
                 "units of a rounding step, a zero-width torque band and a neutral-point "
                 "product on a rounding step; the zero-transition candidate in lane 0 wins "
                 "with lengths " + ", ".join(map(str, lengths)))

    # Extrapolation edges in every lane
    targets = {}
    for lane in range(4):
        targets[("falling", lane)] = falling_even(lane)
        targets[("shrinking", lane)] = shrinking(lane)
    found = {}
    for _ in range(5000):
        if len(found) == len(targets):
            break
        table, words, values, u0 = edge_trial(rng)
        bcast = model.predict(values, u0, model.band_coefficients(table),
                              model.bounds_from_words(words))
        ev = model.evaluate_sample(bcast, u0)
        if not ev["winner"]["feasible"]:
            continue
        trace = model.lane_trace(bcast, model.enumerate_candidates(u0)[ev["winner"]["index"]])
        for key, check in targets.items():
            if key not in found and check(bcast, ev, trace):
                found[key] = (table, words, values, u0)
                break
    else:
        raise RuntimeError("datapath: no operating point for " +
                           ", ".join(str(k) for k in targets if k not in found))
    for key in targets:
        table, words, values, u0 = found[key]
        run.configure(8 * 16, table)
        run.configure(model.BOUND_BASE, words)
        s = run.measure(values, u0)
        w = s["winner"]
        assert s["outcome"] == 0 and s["band"] == 16 and w["index"] % 4 == key[1]
        run.note(f"{key[0]} torque, lane {key[1]}: winner index {w['index']}, t {w['t']}, "
                 f"L {w['L']}")

    # Random coefficients and full-scale measurements
    for pair in range(16):
        words = []
        for _ in range(2):
            scale = rng.choice((15, 14, 13, 12, 10, 8))
            words += model.band_words([rng.randint(-(1 << scale), (1 << scale) - 1) & 0xFFFF
                                       for _ in range(16)])
        run.configure(16 * pair, words)
    outcomes = []
    for k in range(80):
        if k % 3 == 0:
            size = rng.choice((8, 10, 12, 14, 16, 17))
            run.configure(model.BOUND_BASE,
                          model.bound_words(*(rng.randint(0, 1 << size) for _ in range(3)),
                                            rng.randrange(1024)))
        size = rng.choice((17, 16, 15, 14, 12, 10))
        values = [model.sat(rng.randint(-(1 << size), (1 << size) - 1)) for _ in range(12)]
        s = run.measure(values, random_state(rng))
        outcomes.append(s["outcome"])
    bands = [s["band"] for s in run.engine.samples[-80:]]
    assert 0 in bands and 31 in bands and 0 in outcomes and 1 in outcomes
    run.note("80 samples from random coefficient sets of varied scale and random full-scale "
             f"measurements: {outcomes.count(0)} feasible, {outcomes.count(1)} infeasible, "
             f"bands {min(bands)} to {max(bands)}")
    if run.eco:
        clamped = [s for s in run.engine.samples if s["outcome"] == 0 and differs_from_frozen(s)]
        assert clamped
        run.note(f"the random ceilings clamp the result of {len(clamped)} samples")
    return run


RUNS = (
    run_config_swap, run_candidates, run_infeasible, run_ties, run_framing,
    run_unconfigured, run_reset, run_ceiling, run_long_length, run_backpressure,
    run_workload, run_datapath,
)


def main():
    global ECO
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", action="store_true",
                        help="cases of the lane change, written to tests/cases/eco/")
    parser.add_argument("--out")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    ECO = args.eco
    args.out = args.out or (ECO_CASES if ECO else CASES)
    os.makedirs(args.out, exist_ok=True)
    for build in RUNS:
        name = build.__name__[4:]
        if args.names and name not in args.names:
            continue
        samples, statuses, commands = build().write(args.out)
        print(f"{name}: {samples} measurement packets, {statuses} status words, "
              f"{commands} commands")


if __name__ == "__main__":
    main()
