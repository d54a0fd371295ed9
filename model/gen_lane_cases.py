#!/usr/bin/env python3
"""Generates the lane testbench cases in tests/lane_cases/ from the reference model, and with --eco
those of the changed lane in tests/lane_cases/eco/."""

import argparse
import functools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as top  # noqa: E402
import mpdtc_model as model  # noqa: E402

SEED = 20240611
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "lane_cases")
ECO_CASES = os.path.join(CASES, "eco")

# Set by --eco: expected results clamp the length at the ceiling of word 26, as the changed lane
# does. The searches keep the frozen evaluation, so the stimulus stays that of the frozen runs.
ECO = False

KIND_BROADCAST, KIND_CANDIDATE, KIND_RESET, KIND_END = 0, 1, 2, 0xF
EXPECT_RESULT = 1

# Lane schedule at MULTIPLIERS = 4, the built lane (specification, section Lane schedule)
SLOT = 12
FINISH = 34
# res_valid comes H + 2 cycles after the slot boundary that takes the last candidate, so that
# a lane without an empty slot answers (N - 1) S + H + 3 cycles after the start word.
RESULT_AFTER_BOUNDARY = FINISH + 2

# A candidate written in cycle w is read in w + 1 at the earliest and captured at the end of
# w + 2. We only let it meet a boundary at w + 6 or later, or at w + 1 or earlier, where it is
# surely missed, so no exact placement of the boundary within the slot is assumed.
READY_MARGIN = 6
MISSED_MARGIN = 1

CANDIDATE_SPACING = 4
POWER_ON_HOLD = 4
CYCLE_LIMIT = 1 << 20


def cycles(count):
    return f"{count} cycle" + ("s" if count != 1 else "")


def evaluation_word(word):
    """The lane takes a phase coded 2'b10 as the middle level."""
    for field in (0, 6):
        for phase in range(3):
            shift = field + 2 * phase
            if (word >> shift) & 3 == 0b10:
                word &= ~(3 << shift)
    return word


def has_middle_code(state):
    return any((state >> (2 * phase)) & 3 == 0b10 for phase in range(3))


def candidate_word(u1, u2, t, index, last=0):
    assert 0 <= t <= 6 and 0 <= index < 1024
    return u1 | (u2 << 6) | (t << 12) | (index << 15) | (last << 25)


def with_fields(word, t=None, index=None, last=None):
    c = model.decode_candidate(word)
    return candidate_word(c["u1"], c["u2"], c["t"] if t is None else t,
                          c["index"] if index is None else index,
                          c["last"] if last is None else last)


def lane_results(bcast, words, eco=False):
    return [model.lane_evaluate(bcast, evaluation_word(w), eco) for w in words]


def lane_best(bcast, words, eco=False):
    results = lane_results(bcast, words, eco)
    indices = [r["index"] for r in results]
    assert len(set(indices)) == len(indices), "indices must be unique within a sample"
    return model.best_of(results)


def random_state(rng, middle_code=False):
    codes = (0b00, 0b01, 0b11, 0b10) if middle_code else (0b00, 0b01, 0b11)
    return sum(rng.choice(codes) << (2 * phase) for phase in range(3))


# Broadcast values

def machine_broadcast(rng, band=19, u0=None, bounds=(0.02, 0.02, 0.03), torque=(-0.2, 0.2),
                      tref=(-0.025, 0.025), vn=(-0.03, 0.03), table=None, **extra):
    """Broadcast values of a sample of the test machine, as the top's predictor forms them."""
    table = table or top.band_table(rng, band)
    u0 = top.random_state(rng) if u0 is None else u0
    t = rng.uniform(*torque)
    point = top.operating_point(rng, rng.uniform(*top.speed_range(band)), t,
                                vn=rng.uniform(*vn), tref=t + rng.uniform(*tref), **extra)
    words = model.bound_words(top.V(bounds[0]), top.V(bounds[1]), top.V(bounds[2]))
    bcast = model.predict(point, u0, model.band_coefficients(table),
                          model.bounds_from_words(words))
    bcast["u0"] = u0
    return bcast


def random_broadcast(rng, centred=False):
    """Arbitrary broadcast values of varied scale, coefficients in their operand form. Centred
    values have T0 and F0 of the broadcast fluxes and bands around T0, F0 and vn1."""
    bcast = {}
    for name in model.BROADCAST_NAMES[:9]:
        scale = rng.choice((15, 14, 13, 12, 10, 8))
        bcast[name] = model.coefficient18(rng.randint(-(1 << scale), (1 << scale) - 1))
    for name in model.BROADCAST_NAMES[9:]:
        scale = rng.choice((17, 17, 16, 15, 14, 12, 10, 6))
        bcast[name] = model.sat(rng.randint(-(1 << scale), (1 << scale) - 1))
    if centred:
        for name in ("a_ss", "a_sr", "a_rs", "a_rp", "a_rq", "k_n"):
            scale = rng.choice((9, 8, 6, 4))
            bcast[name] = model.coefficient18(rng.randint(-(1 << scale), (1 << scale) - 1))
        for name in ("ba", "bb"):
            bcast[name] = rng.randint(-(1 << 9), 1 << 9)
        fluxes = [bcast[name] for name in ("psa1", "psb1", "pra1", "prb1")]
        bcast["T0"] = model.torque_at(fluxes)
        bcast["F0"] = model.flux_at(fluxes)
        for low, high, centre in (("tlo", "thi", "T0"), ("flo", "fhi", "F0"), ("vlo", "vhi", "vn1")):
            width = 1 << rng.randint(8, 15)
            bcast[low] = model.sat(bcast[centre] - rng.randint(0, width))
            bcast[high] = model.sat(bcast[centre] + rng.randint(0, width))
    return bcast


def full_scale_broadcast(rng):
    """Random broadcast values with bounds, broadcast points, fluxes and currents pinned at
    zero, one LSB and full scale, which drive the dividers' numerators and slopes to their
    limits."""
    pinned = (-(1 << 17), -(1 << 17) + 1, -1, 0, 1, (1 << 17) - 2, (1 << 17) - 1)
    bcast = random_broadcast(rng, centred=rng.random() < 0.5)
    for name in ("tlo", "thi", "flo", "fhi", "vlo", "vhi", "T0", "F0", "vn1",
                 "psa1", "psb1", "pra1", "prb1", "ia1", "ib1", "ic1"):
        if rng.random() < 0.4:
            bcast[name] = rng.choice(pinned)
    return bcast


def middle_coded_losers(rng, bcast, words):
    """Recodes middle-level phases of u1 as 2'b10 in candidates other than the winner, which
    changes no evaluation."""
    winner = lane_best(bcast, words)["index"]
    recoded = []
    for w in words:
        if model.decode_candidate(w)["index"] != winner and rng.random() < 0.5:
            for phase in range(3):
                if (w >> (2 * phase)) & 3 == 0b00 and rng.random() < 0.7:
                    w |= 0b10 << (2 * phase)
        recoded.append(w)
    assert lane_best(bcast, recoded) == lane_best(bcast, words)
    return recoded


def random_candidates(rng, count, middle_code=False):
    indices = rng.sample(range(1024), count)
    return [candidate_word(random_state(rng), random_state(rng, middle_code), rng.randint(0, 6), n)
            for n in indices]


# Port timing of a sample

class Plan:
    """Cycles of one sample at the lane's ports: clear, candidate writes in bank order,
    broadcast words by address, and start."""

    def __init__(self, clear, writes, broadcast, start):
        self.clear = clear
        self.writes = list(writes)
        self.broadcast = dict(broadcast)
        self.start = start


def dealt_plan(clear, count, spacing=CANDIDATE_SPACING):
    """The top's order: a candidate every fourth cycle from the cycle after the clear, words 0
    to 8 once the band is loaded, words 9 to 26 once the prediction is done, then start."""
    writes = [clear + 1 + spacing * k for k in range(count)]
    broadcast = {addr: clear + 10 + addr for addr in range(9)}
    broadcast.update({addr: clear + 28 + addr for addr in range(9, 27)})
    return Plan(clear, writes, broadcast, clear + 55)


def spread_writes(rng, first, count, gaps):
    writes = [first]
    for _ in range(count - 1):
        writes.append(writes[-1] + max(CANDIDATE_SPACING, rng.choice(gaps)))
    return writes


def shuffled_plan(rng, clear, count, gaps=(4,), start=None, spread=2):
    """Broadcast words in random order and at random cycles between the clear and the start,
    mixed with the candidate writes."""
    writes = spread_writes(rng, clear + 1, count, gaps)
    if start is None:
        start = clear + 28 + rng.randint(0, 27 * spread)
    cycles = sorted(rng.sample(range(clear + 1, start), 27))
    order = list(range(27))
    rng.shuffle(order)
    return Plan(clear, writes, dict(zip(order, cycles)), start)


def launch_boundaries(plan, writes):
    """Slot boundary (cycle) at which each candidate enters the datapath."""
    boundaries = []
    slot = 0
    for k, written in enumerate(writes):
        while True:
            boundary = plan.start + 1 + SLOT * slot
            lead = boundary - written
            if lead >= READY_MARGIN:
                break
            assert lead <= MISSED_MARGIN, (
                f"candidate {k} written {lead} cycles before a slot boundary, too close to tell")
            slot += 1
        boundaries.append(boundary)
        slot += 1
    return boundaries


def clear_of_boundaries(writes, start):
    """Moves each write that would land 2 to 5 cycles before a slot boundary to the cycle
    before it, keeping the order and spacing of the writes."""
    moved = []
    for written in writes:
        if moved:
            written = max(written, moved[-1] + CANDIDATE_SPACING)
        lead = start + 1 - written
        if lead < READY_MARGIN:
            lead %= SLOT
        if MISSED_MARGIN < lead < READY_MARGIN:
            written += lead - MISSED_MARGIN
        moved.append(written)
    return moved


class LaneRun:
    def __init__(self, name, description, seed):
        self.name = name
        self.description = description
        self.rng = random.Random(f"{SEED}:lane:{name}:{seed}")
        self.eco = ECO
        self.cycles = {}
        self.results = []
        self.notes = []
        self.samples = 0
        self.aborted = 0
        self.empty_slots = 0
        self.free = 1
        self.reset(self.free, POWER_ON_HOLD)
        self.free += 3

    def event(self, cycle, kind, value):
        assert 0 < cycle < CYCLE_LIMIT
        slot = self.cycles.setdefault(cycle, {})
        assert kind not in slot, f"two {kind} events in cycle {cycle}"
        assert "reset" not in slot and (kind != "reset" or not slot)
        slot[kind] = value

    def reset(self, cycle, hold):
        """rst_n low in cycles cycle to cycle + hold - 1."""
        assert cycle >= self.free and hold >= 1
        self.event(cycle, "reset", hold)
        self.free = cycle + hold

    def note(self, text):
        self.notes.append(text)

    def send(self, bcast, words, plan=None, gap=1, ceiling=None, reset_at=None, reset_hold=3):
        """One sample: the candidate words in bank order, one of them flagged last. Returns
        the expected result word, or None when a reset aborts the sample."""
        rng = self.rng
        if plan is None:
            plan = dealt_plan(self.free + gap - 1, len(words))
        assert plan.clear >= self.free, "the clear word must follow the previous result"
        assert len(plan.writes) == len(words) and plan.writes[0] == plan.clear + 1
        assert all(b - a >= CANDIDATE_SPACING for a, b in zip(plan.writes, plan.writes[1:]))
        assert sorted(plan.broadcast) == list(range(27))
        used = sorted(plan.broadcast.values())
        assert len(set(used)) == 27 and plan.clear < used[0] and used[-1] < plan.start
        flagged = [k for k, w in enumerate(words) if (w >> 25) & 1]
        assert len(flagged) == 1, "one candidate of a sample carries the last flag"
        last = flagged[0]
        if ceiling is None:
            ceiling = rng.randrange(1024)

        # Expected result and its cycle
        best = lane_best(dict(bcast, extrap_ceiling=ceiling), words[:last + 1], self.eco)
        raw_u1 = [w & 0x3F for w in words if model.decode_candidate(w)["index"] == best["index"]]
        assert not has_middle_code(raw_u1[0]), "a winner with a 2'b10 code in u1 is ambiguous"
        expected = model.lane_result_word(best)
        boundaries = launch_boundaries(plan, plan.writes[:last + 1])
        result = boundaries[-1] + RESULT_AFTER_BOUNDARY
        assert all(w < result for w in plan.writes)
        empty = (boundaries[-1] - boundaries[0]) // SLOT + 1 - len(boundaries)

        # Port events
        events = [(plan.clear, "broadcast", (model.BROADCAST_CLEAR, rng.getrandbits(18)))]
        for addr, data in model.broadcast_words(dict(bcast, extrap_ceiling=0)):
            if addr == 26:
                data |= ceiling << 18
            events.append((plan.broadcast[addr], "broadcast", (addr, data)))
        events.append((plan.start, "broadcast", (model.BROADCAST_START, rng.getrandbits(18))))
        events += [(cycle, "candidate", word) for cycle, word in zip(plan.writes, words)]

        if reset_at is not None:
            assert plan.clear <= reset_at and reset_at != result
            if reset_at < result:
                for cycle, kind, value in events:
                    if cycle < reset_at:
                        self.event(cycle, kind, value)
                self.free = reset_at
                self.reset(reset_at, reset_hold)
                self.aborted += 1
                return None
        for cycle, kind, value in events:
            self.event(cycle, kind, value)
        self.results.append((result, expected))
        self.samples += 1
        self.empty_slots += empty
        self.free = result + 1
        if reset_at is not None:
            self.free = reset_at
            self.reset(reset_at, reset_hold)
        return expected

    def write(self, directory):
        stim = []
        for cycle in sorted(self.cycles):
            slot = self.cycles[cycle]
            if "reset" in slot:
                stim.append((KIND_RESET << 60) | (cycle << 40) | slot["reset"])
            if "broadcast" in slot:
                addr, data = slot["broadcast"]
                stim.append((KIND_BROADCAST << 60) | (cycle << 40) | (addr << 32) | data)
            if "candidate" in slot:
                stim.append((KIND_CANDIDATE << 60) | (cycle << 40) | slot["candidate"])
        expect = [(EXPECT_RESULT << 60) | (cycle << 40) | word for cycle, word in self.results]
        assert all(a[0] < b[0] for a, b in zip(self.results, self.results[1:]))
        with open(os.path.join(directory, self.name + ".stim"), "w") as f:
            for w in stim + [KIND_END << 60]:
                f.write(f"{w:016x}\n")
        with open(os.path.join(directory, self.name + ".expect"), "w") as f:
            for w in expect + [KIND_END << 60]:
                f.write(f"{w:016x}\n")
        feasible = sum(word & 1 for _, word in self.results)
        last_cycle = max(max(self.cycles), max((c for c, _ in self.results), default=0))
        with open(os.path.join(directory, self.name + ".txt"), "w") as f:
            command = "model/gen_lane_cases.py --eco" if self.eco else "model/gen_lane_cases.py"
            f.write(f"Generated by {command}, do not edit.\n\n")
            description = self.description.strip()
            if self.eco:
                description = description.replace("which the lane must ignore",
                                                  "which the changed lane applies")
            f.write(description + "\n\n")
            for line in self.notes:
                f.write(f"- {line}\n")
            f.write(f"\nSamples: {self.samples} with a result ({feasible} feasible), "
                    f"{self.aborted} aborted by a reset. Empty slots: {self.empty_slots}. "
                    f"Last event in cycle {last_cycle}.\n")
        return self.samples, self.aborted, last_cycle


# Runs

def lane_words(u0, lane):
    return model.enumerate_candidates(u0)[lane::4]


def feasible_winner(bcast, words):
    return lane_best(bcast, words)["feasible"]


def search(make, accept, tries=2000):
    for _ in range(tries):
        found = make()
        if accept(found):
            return found
    raise RuntimeError("no case found")


def run_dealt():
    run = LaneRun("dealt", """
Samples as the top deals them: the lane's share of every candidate of a sample, one every
fourth cycle from the cycle after the clear word, broadcast words 0 to 8 and 9 to 26 in address
order, and the start word in the cycle after word 26. Each lane of a 343-candidate sample, lanes
of 125 and 175-candidate samples, and clear words 1 to 40 cycles after the previous result.
""", 1)
    rng = run.rng
    table = top.band_table(rng, 19)
    plan = [(top.ZERO, 0, 1), (top.ZERO, 1, 1), (top.ZERO, 2, 2), (top.ZERO, 3, 5),
            (top.PLUS, 0, 40), (top.MINUS, 3, 1), (top.code(1, 1, 0), 2, 3)]
    for u0, lane, gap in plan:
        words = lane_words(u0, lane)
        bcast = search(lambda: machine_broadcast(rng, 19, u0, table=table),
                       lambda b: feasible_winner(b, words))
        result = run.send(bcast, words, gap=gap)
        run.note(f"applied state {u0:06b}, lane {lane}: {len(words)} candidates, result "
                 f"0x{result:09x}, clear word {cycles(gap)} after the previous result")
    return run


def run_order():
    run = LaneRun("order", """
Broadcast words 0 to 26 in random order and at random cycles between the clear and the start
word, mixed with the candidate writes; start words from 28 cycles after the clear to after the
last candidate; random extrap_ceiling values in word 26, which the lane must ignore; candidate
subsets of machine samples in random bank order, at the full rate and with gaps.
""", 2)
    rng = run.rng
    table = top.band_table(rng, 21)
    for k in range(10):
        u0 = top.random_state(rng)
        every = model.enumerate_candidates(u0)
        words = rng.sample(every, rng.randint(8, 30))
        words = [with_fields(w, last=0) for w in words]
        words[-1] = with_fields(words[-1], last=1)
        bcast = machine_broadcast(rng, 21, u0, table=table)
        gaps = (4,) if k % 2 else (4, 5, 6, 9, 17)
        late = k % 3 == 2
        clear = run.free + rng.randint(0, 6)
        start = clear + 1 + CANDIDATE_SPACING * len(words) + 60 if late else None
        plan = shuffled_plan(rng, clear, len(words), gaps, start=start, spread=1 + k % 4)
        ceiling = rng.choice((0, 1, 2, 3, 1023, rng.randrange(1024)))
        run.send(bcast, words, plan=plan, ceiling=ceiling)
    run.note("10 samples of 8 to 30 candidates with the broadcast words shuffled")
    return run


def run_gaps():
    run = LaneRun("gaps", """
Candidates that arrive after the start word with idle gaps of 4 to 40 cycles, so that slot
boundaries find the prefetch register empty and leave their slot empty; the result comes 36
cycles after the boundary that takes the flagged candidate. Also candidates at the full rate
behind an early start word, which keep every slot filled.
""", 3)
    rng = run.rng
    table = top.band_table(rng, 14)
    for k in range(8):
        u0 = top.random_state(rng)
        every = model.enumerate_candidates(u0)
        count = rng.randint(6, 24)
        words = [with_fields(w, last=0) for w in rng.sample(every, count)]
        words[-1] = with_fields(words[-1], last=1)
        bcast = machine_broadcast(rng, 14, u0, table=table)
        clear = run.free + rng.randint(0, 3)
        start = clear + 28 + rng.randint(0, 3)
        if k in (0, 5):
            gaps = (4,)
        else:
            gaps = (4, 9, 13, 19, 25, 31, 40)
        plan = shuffled_plan(rng, clear, count, gaps, start=start, spread=0)
        plan.writes = clear_of_boundaries(plan.writes, start)
        before = run.empty_slots
        run.send(bcast, words, plan=plan)
        run.note(f"{count} candidates, gaps {gaps}: {run.empty_slots - before} empty slots")
    assert run.empty_slots > 40
    return run


def run_last():
    run = LaneRun("last", """
Candidates written after the one flagged last, which the lane must not evaluate: the flagged
candidate first, in the middle and at the end of a long gap, each followed by candidates that
would win. Samples of one, two and three candidates.
""", 4)
    rng = run.rng
    table = top.band_table(rng, 18)

    def with_extras(bcast, every, before, after):
        """Candidates with the flag on position `before`, whose best loses to one of the
        `after` candidates behind it."""
        chosen = rng.sample(every, before + 1 + after)
        words = [with_fields(w, last=0) for w in chosen]
        words[before] = with_fields(words[before], last=1)
        flagged = lane_best(bcast, words[:before + 1])
        overall = lane_best(bcast, words)
        return words if overall["index"] != flagged["index"] else None

    for before, after, gaps, late_flag in ((0, 3, (4,), False), (12, 6, (4, 5, 8), False),
                                           (20, 4, (4,), True), (3, 10, (4,), False),
                                           (0, 1, (4,), False)):
        for _ in range(500):
            u0 = top.random_state(rng)
            bcast = machine_broadcast(rng, 18, u0, table=table)
            words = with_extras(bcast, model.enumerate_candidates(u0), before, after)
            if words is not None:
                break
        else:
            raise RuntimeError("last: no case found")
        clear = run.free + 1
        plan = shuffled_plan(rng, clear, len(words), gaps)
        if late_flag:
            # Long gap before the flagged candidate, the rest right behind it
            shift = 150
            plan.writes = [w + (shift if k >= before else 0) for k, w in enumerate(plan.writes)]
        run.send(bcast, words, plan=plan)
        run.note(f"flag on candidate {before} of {len(words)}, {after} behind it would win")

    for count in (1, 2, 3, 1):
        u0 = top.random_state(rng)
        bcast = machine_broadcast(rng, 18, u0, table=table)
        words = [with_fields(w, last=0) for w in rng.sample(model.enumerate_candidates(u0), count)]
        words[-1] = with_fields(words[-1], last=1)
        run.send(bcast, words, gap=rng.randint(1, 4))
    run.note("samples of 1, 2, 3 and 1 candidates")
    return run


def run_infeasible():
    run = LaneRun("infeasible", """
Samples in which no candidate is feasible, so the result carries the smallest worst violation
at step two, with ties of that violation decided by the lower index in either bank order; and
samples that mix infeasible candidates of small violation with a feasible one, which wins.
""", 5)
    rng = run.rng
    table = top.band_table(rng, 26)

    def infeasible_sample():
        u0 = top.random_state(rng)
        bcast = machine_broadcast(rng, 26, u0, table=table, torque=(-0.3, 0.3),
                                  tref=(-0.08, 0.08), vn=(0.04, 0.09) if rng.random() < 0.5
                                  else (-0.09, -0.04), vdc=rng.uniform(0.3, 0.8))
        return bcast, u0

    for k in range(6):
        for _ in range(3000):
            bcast, u0 = infeasible_sample()
            every = model.enumerate_candidates(u0)
            words = [with_fields(w, last=0) for w in rng.sample(every, rng.randint(10, 30))]
            results = lane_results(bcast, words)
            if not any(r["feasible"] for r in results):
                break
        else:
            raise RuntimeError("infeasible: no case found")
        if k % 2 == 0:
            # Twin of the best candidate with another index, so that W ties
            best = lane_best(bcast, words)
            position = [model.decode_candidate(w)["index"] for w in words].index(best["index"])
            used = {model.decode_candidate(w)["index"] for w in words}
            lower = best["index"] > 0 and (best["index"] - 1) not in used and k % 4 == 0
            twin_index = best["index"] - 1 if lower else rng.choice(
                [n for n in range(best["index"] + 1, 1024) if n not in used])
            twin = with_fields(words[position], index=twin_index, t=rng.randint(0, 6))
            words.insert(position + 1 if lower else max(0, position - 1), twin)
        words[-1] = with_fields(words[-1], last=1)
        best = lane_best(bcast, words)
        assert not best["feasible"]
        ties = [r for r in lane_results(bcast, words) if r["W"] == best["W"]]
        run.send(bcast, words, plan=shuffled_plan(rng, run.free + 2, len(words), (4, 6)))
        run.note(f"{len(words)} infeasible candidates, worst violation {best['W']}, "
                 f"{len(ties)} with it, winner index {best['index']}")

    for k in range(3):
        for _ in range(3000):
            bcast, u0 = infeasible_sample()
            every = model.enumerate_candidates(u0)
            words = [with_fields(w, last=0) for w in rng.sample(every, rng.randint(10, 30))]
            results = lane_results(bcast, words)
            feasible = [r for r in results if r["feasible"]]
            if len(feasible) == 1:
                w_min = min(r["W"] for r in results)
                if feasible[0]["W"] > w_min:
                    break
        else:
            raise RuntimeError("infeasible: no mixed case found")
        words[-1] = with_fields(words[-1], last=1)
        run.send(bcast, words, gap=2)
        run.note(f"one feasible candidate among {len(words)}, with a larger violation at step "
                 f"two than the best infeasible one")
    return run


def run_ties():
    run = LaneRun("ties", """
Equal costs within the lane: decided by the longer length (t and L in proportion), by the
lower index at equal cost and length (twins of one switching sequence), and among
zero-transition candidates; the deciding candidate comes first and last in bank order.
""", 6)
    rng = run.rng
    table = top.band_table(rng, 13)

    def sample_pool():
        u0 = top.random_state(rng)
        bcast = machine_broadcast(rng, 13, u0, table=table, torque=(-0.15, 0.15))
        every = model.enumerate_candidates(u0)
        return bcast, every

    kinds = ["length", "length", "index", "index", "zero", "zero"]
    for k, kind in enumerate(kinds):
        for _ in range(3000):
            bcast, every = sample_pool()
            pool = rng.sample(every, min(len(every), 40))
            results = lane_results(bcast, pool)
            feasible = [(r, w) for r, w in zip(results, pool) if r["feasible"]]
            if len(feasible) < 4:
                continue
            others = [with_fields(w, t=6, last=0) for _, w in feasible[2:12]]
            if kind == "length":
                pairs = [(a, b) for a in feasible for b in feasible
                         if a[0]["L"] == 2 * b[0]["L"] and a[0]["index"] != b[0]["index"]]
                if not pairs:
                    continue
                (_, wa), (_, wb) = pairs[0]
                tied = [with_fields(wa, t=2, last=0), with_fields(wb, t=1, last=0)]
            elif kind == "index":
                wa = feasible[0][1]
                used = {r["index"] for r, _ in feasible}
                twin_index = rng.choice([n for n in range(1024) if n not in used])
                tied = [with_fields(wa, t=1, last=0),
                        with_fields(wa, t=1, index=twin_index, last=0)]
            else:
                lengths = {}
                for r, w in feasible:
                    lengths.setdefault(r["L"], []).append(w)
                distinct = sorted(lengths)
                if len(distinct) < 2:
                    continue
                tied = [with_fields(lengths[distinct[-1]][0], t=0, last=0),
                        with_fields(lengths[distinct[0]][0], t=0, last=0)]
                used = {model.decode_candidate(w)["index"] for w in tied}
                twin_index = rng.choice([n for n in range(1024) if n not in used])
                tied.append(with_fields(tied[0], index=twin_index))
            names = {model.decode_candidate(w)["index"] for w in tied}
            others = [w for w in others if model.decode_candidate(w)["index"] not in names]
            words = others + tied if k % 2 else tied[::-1] + others
            words = [with_fields(w, last=0) for w in words]
            words[-1] = with_fields(words[-1], last=1)
            best = lane_best(bcast, words)
            rest = model.best_of([r for r in lane_results(bcast, words)
                                  if r["index"] != best["index"]])
            if not (best["feasible"] and rest["feasible"]
                    and best["t"] * rest["L"] == rest["t"] * best["L"]):
                continue
            if kind == "length" and best["L"] == rest["L"]:
                continue
            if kind in ("index", "zero") and k % 2 == 0 and best["L"] != rest["L"]:
                continue
            break
        else:
            raise RuntimeError(f"ties: no {kind} case found")
        run.send(bcast, words, gap=rng.randint(1, 5))
        run.note(f"{kind}: winner {best['index']} (t {best['t']}, L {best['L']}) against "
                 f"{rest['index']} (t {rest['t']}, L {rest['L']}), {len(words)} candidates")
    return run


def run_reset():
    run = LaneRun("reset", """
Resets at the lane's rst_n: during the broadcast words, during the candidate writes, during the
evaluation, one and two cycles before the result and after it, and in every cycle from one slot
before the launch of the candidate flagged last to the cycle after its result, so that a reset
meets every phase of the slot counter and of the dividers' ten steps. An aborted sample sends no
result, res_data reads 0 after a reset, and the next sample, which starts with its clear word
as early as the first cycle after the release, evaluates normally.
""", 7)
    rng = run.rng
    table = top.band_table(rng, 17)

    def pair(counts=(12, 16)):
        u0 = top.random_state(rng)
        bcast = machine_broadcast(rng, 17, u0, table=table)
        words = [with_fields(w, last=0) for w in rng.sample(model.enumerate_candidates(u0),
                                                          rng.randint(*counts))]
        words[-1] = with_fields(words[-1], last=1)
        return bcast, words

    bcast, words = pair()
    run.send(bcast, words)
    run.note("a sample before the first mid-sample reset")
    for label, offset, hold in (("during the broadcast words", 12, 2),
                                ("during the candidate writes", 40, 5),
                                ("during the evaluation", 80, 1),
                                ("two cycles before the result", -2, 3),
                                ("one cycle before the result", -1, 2)):
        bcast, words = pair()
        clear = run.free + 1
        plan = dealt_plan(clear, len(words))
        result = launch_boundaries(plan, plan.writes)[-1] + RESULT_AFTER_BOUNDARY
        reset_at = clear + offset if offset > 0 else result + offset
        run.send(bcast, words, plan=plan, reset_at=reset_at, reset_hold=hold)
        run.note(f"reset {label} (cycle {reset_at}, held for {cycles(hold)})")
        bcast, words = pair()
        run.send(bcast, words, gap=1)
    bcast, words = pair()
    clear = run.free + 1
    plan = dealt_plan(clear, len(words))
    result = launch_boundaries(plan, plan.writes)[-1] + RESULT_AFTER_BOUNDARY
    run.send(bcast, words, plan=plan, reset_at=result + 3, reset_hold=4)
    run.note("reset three cycles after a result, which clears res_data")
    bcast, words = pair()
    run.send(bcast, words, gap=1)

    # Every cycle around the flagged candidate
    swept = 0
    for offset in range(-SLOT, RESULT_AFTER_BOUNDARY + 2):
        if offset == RESULT_AFTER_BOUNDARY:
            continue
        bcast, words = pair((3, 6))
        clear = run.free + 1
        plan = dealt_plan(clear, len(words))
        launch = launch_boundaries(plan, plan.writes)[-1]
        run.send(bcast, words, plan=plan, reset_at=launch + offset, reset_hold=1 + offset % 3)
        bcast, words = pair((3, 6))
        run.send(bcast, words, gap=1)
        swept += 1
    run.note(f"{swept} resets, one in each cycle from {SLOT} cycles before the launch of the "
             f"flagged candidate to {RESULT_AFTER_BOUNDARY + 1} cycles after it (its result "
             f"cycle aside), held for 1 to 3 cycles, each followed by a sample whose clear word "
             f"comes in the first cycle after the release")
    return run


def run_arithmetic():
    run = LaneRun("arithmetic", """
Arithmetic of the lane: random broadcast values of varied scale up to full scale with random
candidates (saturated sums, bounds in either order, phases coded 2'b10 in u2); still fluxes
whose torque, squared flux and neutral-point products fall on rounding steps; torque slopes
whose quotient a divisor one larger would change; violations that shrink by one or two LSB;
lengths saturated at 1,023; and bounds, broadcast points, fluxes and currents pinned at zero,
one LSB and full scale, for numerators and slopes at the dividers' limits.
""", 8)
    rng = run.rng

    # Random values
    outcomes = []
    for k in range(100):
        bcast = random_broadcast(rng, centred=k % 2 == 1)
        words = random_candidates(rng, rng.randint(3, 9), middle_code=True)
        words[-1] = with_fields(words[-1], last=1)
        words = middle_coded_losers(rng, bcast, words)
        run.send(bcast, words, plan=shuffled_plan(rng, run.free + 1, len(words), (4, 5)))
        outcomes.append(int(lane_best(bcast, words)["feasible"]))
    run.note(f"100 samples of random broadcast values, half of them with bands around the "
             f"broadcast point: {sum(outcomes)} feasible results")

    # Rounding steps, from the top's datapath cases
    for width in (48, 6):
        for k in range(4):
            values, u0, table = top.rounding_sample(rng, 16, width)
            bounds = model.bounds_from_words(model.bound_words(0, 64, 2000))
            bcast = model.predict(values, u0, model.band_coefficients(table), bounds)
            every = model.enumerate_candidates(u0)
            winner = model.evaluate_sample(bcast, u0)["winner"]
            words = [w for w in every[0::4]]
            words = [with_fields(w, last=0) for w in rng.sample(words, 12)
                     if model.decode_candidate(w)["index"] != winner["index"]]
            words.insert(rng.randint(0, len(words)), with_fields(every[winner["index"]], last=0))
            words[-1] = with_fields(words[-1], last=1)
            run.send(bcast, words, gap=2)
    run.note("8 samples with products on rounding steps (widths 48 and 6)")

    # Extrapolation edges
    checks = [top.falling_even(lane) for lane in range(4)]
    checks += [top.shrinking(lane) for lane in range(4)]
    found = []
    for _ in range(5000):
        if not checks:
            break
        table, words, values, u0 = top.edge_trial(rng)
        bcast = model.predict(values, u0, model.band_coefficients(table),
                              model.bounds_from_words(words))
        ev = model.evaluate_sample(bcast, u0)
        if not ev["winner"]["feasible"]:
            continue
        trace = model.lane_trace(bcast, model.enumerate_candidates(u0)[ev["winner"]["index"]])
        for check in checks:
            if check(bcast, ev, trace):
                checks.remove(check)
                found.append((bcast, u0, ev["winner"]["index"]))
                break
    assert not checks, "arithmetic: an extrapolation edge was not found"
    for bcast, u0, index in found:
        lane = index % 4
        words = [with_fields(w, last=0) for w in lane_words(u0, lane)]
        words[-1] = with_fields(words[-1], last=1)
        run.send(bcast, words, gap=1)
    run.note("8 samples at the extrapolation edges (falling even slope, shrinking violation), "
             "the winner's lane with all its candidates")

    # Saturated lengths
    table_16 = top.band_table(rng, 16, speed_offset=-top.band_speed(16))
    wide = model.bounds_from_words(model.bound_words(top.V(0.06), top.V(0.05), top.V(0.2)))
    flat = model.predict(top.flat_point(rng), top.ZERO, model.band_coefficients(table_16), wide)
    words = [with_fields(w, last=0) for w in lane_words(top.ZERO, 3)[:20]]
    words[-1] = with_fields(words[-1], last=1)
    best = lane_best(flat, words)
    assert best["feasible"] and best["L"] == 1023
    run.send(flat, words, gap=1)
    run.note("still machine: every quantity flat and L saturates at 1,023")
    every = model.enumerate_candidates(top.ZERO)

    def long_sample():
        bcast = machine_broadcast(rng, 16, top.ZERO, bounds=(0.06, 0.05, 0.2), table=table_16,
                                  torque=(-0.03, 0.03), tref=(-0.004, 0.004))
        words = [with_fields(w, last=0) for w in rng.sample(every, 16)]
        words[-1] = with_fields(words[-1], last=1)
        return bcast, words

    def long_result(found):
        best = lane_best(*found)
        return best["feasible"] and 257 < best["L"] < 1023

    for k in range(3):
        bcast, words = search(long_sample, long_result)
        run.send(bcast, words, gap=1)
        run.note(f"standstill band, wide bounds: result L {lane_best(bcast, words)['L']}")

    # Divider operands at their limits
    saturated = 0
    for _ in range(100):
        bcast = full_scale_broadcast(rng)
        words = random_candidates(rng, rng.randint(2, 6))
        words[-1] = with_fields(words[-1], last=1)
        trace = [model.lane_trace(bcast, evaluation_word(w)) for w in words]
        saturated += sum(1023 in r["Q"].values() for r in trace)
        run.send(bcast, words, plan=shuffled_plan(rng, run.free + 1, len(words), (4, 5)))
    run.note(f"100 samples with values pinned at zero, one LSB and full scale: {saturated} "
             f"candidates with a quotient of 1,023")
    return run


def near_step(rng, width, terms):
    """Operands whose sum of products, plus the rounding half, lies within width of a
    multiple of 32,768. terms(x) gives the products of the operand tuple x."""
    while True:
        operands = tuple(rng.randint(-40000, 40000) for _ in range(2))
        r = (16384 + terms(operands)) % 32768
        if r <= width or r >= 32768 - width:
            return operands


def still_broadcast(rng, width, neutral_gain):
    """A machine whose fluxes do not move: every flux coefficient and input gain is zero, so
    T1 = T2 and F1 = F2 in every candidate, both sums within width of a rounding step. The
    bands are narrow enough that a slope of one LSB, from a product rounded the wrong way,
    shortens L below 1,023."""
    psa, psb = near_step(rng, width, lambda x: x[0] * x[0] + x[1] * x[1])
    while True:
        pra, prb = near_step(rng, width, lambda x: psa * x[1] - psb * x[0])
        if abs(psa * prb - psb * pra) < 120000 << 15:
            break
    bcast = {name: 0 for name in model.BROADCAST_NAMES}
    bcast.update(psa1=psa, psb1=psb, pra1=pra, prb1=prb)
    for name in ("g_s", "g_r", "h"):
        bcast[name] = model.coefficient18(rng.randint(-16384, 16383))
    if neutral_gain:
        bcast["k_n"] = model.coefficient18(rng.randint(-300, 300))
    for name in ("ia1", "ib1", "ic1"):
        bcast[name] = rng.randint(-40000, 40000)
    bcast["vn1"] = rng.randint(-2000, 2000)
    torque = model.torque_at((psa, psb, pra, prb))
    flux = model.flux_at((psa, psb))
    bcast["T0"], bcast["F0"] = torque, flux
    bcast["tlo"] = model.sat(torque - rng.randint(3, 900))
    bcast["thi"] = model.sat(torque + rng.randint(3, 900))
    bcast["flo"] = model.sat(flux - rng.randint(3, 900))
    bcast["fhi"] = model.sat(flux + rng.randint(3, 900))
    bcast["vlo"] = bcast["vn1"] - rng.randint(3000, 60000)
    bcast["vhi"] = bcast["vn1"] + rng.randint(3000, 60000)
    return bcast


def run_rounding():
    run = LaneRun("rounding", """
Sums of products on a rounding step: a machine whose fluxes stand still, with the stator
flux's squared magnitude and the torque each within a few units of a multiple of 32,768 after
the rounding half, so that a carry lost or gained in the low bits of the multipliers that form
T1, F1, T2 and F2 makes a slope of one LSB. Without it every quantity is flat and L saturates
at 1,023; with it L is set by the distance to the narrow torque or flux band.
""", 9)
    rng = run.rng
    saturated = 0
    for k in range(240):
        bcast = still_broadcast(rng, 8 if k % 2 else 3, neutral_gain=k % 3 == 0)
        words = random_candidates(rng, rng.randint(1, 3))
        words[-1] = with_fields(words[-1], last=1)
        plan = shuffled_plan(rng, run.free + 1, len(words), (4,), spread=0)
        result = run.send(bcast, words, plan=plan)
        saturated += (result >> 20) & 0x3FF == 1023 and result & 1
    run.note(f"240 still samples on rounding steps (widths 3 and 8), a third with a "
             f"moving neutral point; {saturated} results with L = 1,023")
    return run


RUNS = (run_dealt, run_order, run_gaps, run_last, run_infeasible, run_ties, run_reset,
        run_arithmetic, run_rounding)


def run_ceiling():
    run = LaneRun("ceiling", """
The changed lane's clamp on the lane's share of three samples of the top's cases: band 17
(natural length 24), band 16 tabulated at standstill (natural length 1,023) and the first
sample of the top's run ties, whose winner wins a cost tie by its length. The candidates sent
are the best few under every ceiling used and some others. Ceilings 0, 1, 2, 3 and 1,023, one
below, at and one above the natural length, ceilings that change the result, make a cost tie
or break one, word 26 anywhere among the broadcast words, and resets after a clamped result and
during an evaluation, each followed by a sample with another ceiling.
""", 10)
    rng = run.rng
    points = top.ceiling_points()
    wide = (0.04, 0.03, 0.15)
    plan = ((17, wide, ((0, {"no clamp"}),
                        (1, {"changed winner", "tie by index", "tie made"}),
                        (2, {"changed winner", "tie by index", "tie made"}),
                        (3, {"changed winner", "tie by index", "tie made"}),
                        (22, {"changed winner", "tie by index"}),
                        (23, {"clamped length", "tie by index", "tie made"}),
                        (24, {"no clamp"}),
                        (25, {"no clamp"}),
                        (1023, {"no clamp"}))),
            (16, wide, ((1023, {"no clamp"}),
                        (1022, {"clamped length"}),
                        (500, {"clamped length"}),
                        (6, {"clamped length", "tie by length", "tie by index", "tie made"}),
                        (1, {"changed winner", "tie by index", "tie made"}),
                        (2, {"changed winner", "tie by index", "tie made"}),
                        (3, {"changed winner"}),
                        (0, {"no clamp"}))),
            (13, top.BOUNDS, ((0, {"no clamp"}),
                              (9, {"changed winner", "tie broken"}),
                              (12, {"no clamp"}))))
    samples = []
    for band, halves, ceilings in plan:
        table, point, u0 = points[band]
        bounds = model.bounds_from_words(model.bound_words(*(top.V(h) for h in halves)))
        bcast = model.predict(point, u0, model.band_coefficients(table), bounds)
        every = model.enumerate_candidates(u0)
        chosen = set(rng.sample(range(len(every)), 8))
        for ceiling, _ in ceilings:
            results = lane_results(dict(bcast, extrap_ceiling=ceiling), every, eco=True)
            ranked = sorted(results, key=functools.cmp_to_key(
                lambda a, b: -1 if model.better(a, b) else 1))
            chosen |= {r["index"] for r in ranked[:6]}
        order = sorted(chosen)
        rng.shuffle(order)
        words = [with_fields(every[n], last=0) for n in order]
        words[-1] = with_fields(words[-1], last=1)
        for ceiling, expected in ceilings:
            found = top.clamp_effect(lane_results(bcast, words),
                                     lane_results(dict(bcast, extrap_ceiling=ceiling), words,
                                                  eco=True))
            assert expected <= found, (band, ceiling, expected, found)
            expected_word = run.send(bcast, words, ceiling=ceiling,
                                     plan=shuffled_plan(rng, run.free + 1, len(words), (4, 5)))
            best = model.decode_lane_result(expected_word)
            run.note(f"band {band}, ceiling {ceiling}: result {best['index']} (t {best['t']}, "
                     f"L {best['L']}), " + ", ".join(sorted(found)))
        samples.append((bcast, words, ceilings))

    # Resets after a clamped result and during an evaluation
    bcast, words, _ = samples[0]
    clear = run.free + 1
    plan = dealt_plan(clear, len(words))
    result = launch_boundaries(plan, plan.writes)[-1] + RESULT_AFTER_BOUNDARY
    run.send(bcast, words, plan=plan, ceiling=2, reset_at=result + 2, reset_hold=3)
    run.send(bcast, words, ceiling=0, gap=1)
    run.note("reset two cycles after a result clamped at 2, then the same sample with ceiling 0")
    clear = run.free + 1
    plan = dealt_plan(clear, len(words))
    run.send(bcast, words, plan=plan, ceiling=3, reset_at=clear + 120, reset_hold=2)
    run.send(bcast, words, ceiling=23, gap=1)
    run.note("reset 120 cycles after the clear word of a sample with ceiling 3, then the same "
             "sample with ceiling 23")
    return run


ECO_RUNS = (run_ceiling,)


def main():
    global ECO
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", action="store_true",
                        help="cases of the changed lane, written to tests/lane_cases/eco/")
    parser.add_argument("--out")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    ECO = args.eco
    args.out = args.out or (ECO_CASES if ECO else CASES)
    os.makedirs(args.out, exist_ok=True)
    for build in RUNS + (ECO_RUNS if ECO else ()):
        name = build.__name__[4:]
        if args.names and name not in args.names:
            continue
        samples, aborted, last_cycle = build().write(args.out)
        print(f"{name}: {samples} results, {aborted} aborted samples, {last_cycle} cycles")


if __name__ == "__main__":
    main()
