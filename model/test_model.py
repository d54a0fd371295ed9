"""Self-checks of the reference model (python3 -m unittest discover -s model)."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mpdtc_model as model  # noqa: E402


class Arithmetic(unittest.TestCase):
    def test_sop_rounds_half_up_and_saturates(self):
        self.assertEqual(model.sop(0, [(16384, 1)]), 1)
        self.assertEqual(model.sop(0, [(16383, 1)]), 0)
        self.assertEqual(model.sop(0, [(16384, 1, -1)]), 0)
        self.assertEqual(model.sop(0, [(16385, 1, -1)]), -1)
        self.assertEqual(model.sop(5, []), 5)
        self.assertEqual(model.sop(131071, [(32768, 1)]), 131071)
        self.assertEqual(model.sop(0, [(-131072, -131072)]), 131071)

    def test_coefficient_form(self):
        self.assertEqual(model.coefficient18(0x8000), -65536)
        self.assertEqual(model.coefficient18(0x7FFF), 65534)

    def test_band(self):
        self.assertEqual(model.band_of(0), 16)
        self.assertEqual(model.band_of(-1), 15)
        self.assertEqual(model.band_of(-131072), 0)
        self.assertEqual(model.band_of(131071), 31)
        self.assertEqual(model.band_of(65535), 31)

    def test_extrapolation_leaves_through_far_bound(self):
        self.assertEqual(model.steps_to_bound(112, 110, 80, 100), 15)
        self.assertEqual(model.steps_to_bound(98, 95, 80, 100), 5)
        self.assertEqual(model.steps_to_bound(90, 90, 80, 100), 1023)
        self.assertEqual(model.steps_to_bound(99, 101, 80, 100), 0)
        self.assertEqual(model.steps_to_bound(0, 1, 0, 5000), 1023)


class Enumeration(unittest.TestCase):
    def test_counts_and_rule(self):
        for u0, count in ((0, 343), (0b010101, 125), (0b111111, 125), (0b000101, 175),
                          (0b000001, 245)):
            words = model.enumerate_candidates(u0)
            self.assertEqual(len(words), count)
            for n, word in enumerate(words):
                c = model.decode_candidate(word)
                self.assertEqual(c["index"], n)
                self.assertEqual(c["last"], int(n >= count - 4))
                l0, l1, l2 = (model.levels(x) for x in (u0, c["u1"], c["u2"]))
                self.assertTrue(all(abs(a - b) <= 1 for a, b in zip(l0, l1)))
                self.assertTrue(all(abs(a - b) <= 1 for a, b in zip(l1, l2)))
                t = sum(abs(a - b) + abs(b - d) for a, b, d in zip(l0, l1, l2))
                self.assertEqual(c["t"], t)

    def test_stay_candidate(self):
        c = model.decode_candidate(model.enumerate_candidates(0)[171])
        self.assertEqual((c["u1"], c["u2"], c["t"]), (0, 0, 0))


class Order(unittest.TestCase):
    def results(self, count=300):
        rng = random.Random(1)
        out = []
        for n in range(count):
            feasible = rng.random() < 0.6
            out.append({"feasible": feasible, "t": rng.randint(0, 6) if feasible else 0,
                        "L": rng.randint(2, 12) if feasible else 0,
                        "W": 0 if feasible else rng.randint(0, 5), "index": n,
                        "u1": rng.choice((0, 1, 3, 4, 5, 7))})
        return out

    def test_total_order(self):
        results = self.results()
        for a in results[:60]:
            for b in results[:60]:
                if a is not b:
                    self.assertNotEqual(model.better(a, b), model.better(b, a))

    def test_reduction_matches_global_best(self):
        results = self.results()
        rng = random.Random(2)
        for _ in range(20):
            rng.shuffle(results)
            lanes = [model.best_of(results[k::4]) for k in range(4)]
            words = [model.lane_result_word(r) for r in lanes]
            self.assertEqual(model.reduce_results(words)["index"],
                             model.best_of(results)["index"])

    def test_result_word_round_trip(self):
        for r in self.results(50):
            d = model.decode_lane_result(model.lane_result_word(r))
            for key in ("feasible", "u1", "index"):
                self.assertEqual(d[key], r[key])
            if r["feasible"]:
                self.assertEqual((d["t"], d["L"]), (r["t"], r["L"]))
            else:
                self.assertEqual(d["W"], r["W"])


class Stream(unittest.TestCase):
    def test_stray_word_and_one_word_measurement(self):
        engine = model.Engine()
        engine.word(0x12345678, False, False)
        engine.word(0x1000_0C00, True, True)
        engine.flush()
        status = model.decode_status(engine.statuses()[0])
        self.assertEqual((status["outcome"], status["other_dropped"], status["parity"]),
                         (2, 1, 0))

    def test_unconfigured_then_reset(self):
        engine = model.Engine()
        engine.word(0x1000_0C00, True, False)
        for k in range(12):
            engine.word(0, False, k == 11)
        engine.flush()
        self.assertEqual(model.decode_status(engine.statuses()[0])["outcome"], 3)
        engine.reset()
        engine.word(0x1000_0C00, True, True)
        engine.flush()
        self.assertEqual(model.decode_status(engine.statuses()[1])["parity"], 0)


class Ceiling(unittest.TestCase):
    """The lane change's clamp. The machine's torque equals psa and rises by 2 a step, so a torque
    band whose upper bound lies 2 x steps above T2 gives L = 2 + steps."""

    def broadcast(self, steps, ceiling):
        psa = 1000
        bcast = {name: 0 for name in model.BROADCAST_NAMES}
        bcast.update(psa1=psa, prb1=32768, ba=4, T0=psa, F0=model.flux_at((psa, 0)),
                     tlo=model.VALUE_MIN, thi=model.sat(psa + 4 + 2 * steps),
                     flo=model.VALUE_MIN, fhi=model.VALUE_MAX, vlo=-1000, vhi=1000,
                     extrap_ceiling=ceiling)
        return bcast

    def candidate(self, t, index):
        u = model.state_code((1, 0, 0))
        return u | (u << 6) | (t << 12) | (index << 15)

    def length(self, steps, ceiling, eco=True):
        r = model.lane_trace(self.broadcast(steps, ceiling), self.candidate(1, 5), eco)
        self.assertTrue(r["feasible"])
        return r["L"]

    def test_natural_lengths(self):
        for steps, length in ((0, 2), (22, 24), (1021, 1023), (5000, 1023)):
            self.assertEqual(self.length(steps, 0), length)

    def test_clamp(self):
        cases = ((0, 24, 24), (1, 24, 2), (2, 24, 2), (3, 24, 3), (23, 24, 23), (24, 24, 24),
                 (25, 24, 24), (1023, 24, 24), (1, 2, 2), (3, 2, 2), (0, 1023, 1023),
                 (1, 1023, 2), (500, 1023, 500), (1022, 1023, 1022), (1023, 1023, 1023))
        for ceiling, length, clamped in cases:
            self.assertEqual(self.length(length - 2, ceiling), clamped, (ceiling, length))

    def test_frozen_lane_ignores_the_ceiling(self):
        for ceiling in (0, 1, 2, 3, 23, 500, 1023):
            self.assertEqual(self.length(22, ceiling, eco=False), 24)
            self.assertEqual(self.length(5000, ceiling, eco=False), 1023)

    def test_example_of_the_specification(self):
        # Candidate A (t = 2, L = 17) against candidate B (t = 1, L = 7)
        for ceiling, winner in ((0, "A"), (15, "A"), (14, "A"), (13, "B"), (2, "B")):
            a = model.lane_evaluate(self.broadcast(15, ceiling), self.candidate(2, 0), True)
            b = model.lane_evaluate(self.broadcast(5, ceiling), self.candidate(1, 1), True)
            self.assertEqual("A" if model.better(a, b) else "B", winner, ceiling)
            if ceiling == 14:
                self.assertEqual((a["L"], b["L"]), (14, 7))
                self.assertEqual(a["t"] * b["L"], b["t"] * a["L"])

class Cases(unittest.TestCase):
    """The committed cases replay through the model to their own expectations."""

    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    def replay(self, directory, name, eco=False):
        """The model's outputs for a run's stimulus, and the run's expectation."""
        with open(os.path.join(directory, name + ".stim")) as f:
            stim = [int(line, 16) for line in f if line.strip()]
        with open(os.path.join(directory, name + ".expect")) as f:
            expect = [int(line, 16) for line in f if line.strip()]
        self.assertEqual(stim[-1] >> 60, 0xF)
        engine = model.Engine(eco=eco)
        for word in stim:
            kind = word >> 60
            if kind == 0:
                engine.word(word & 0xFFFFFFFF, bool(word >> 33 & 1), bool(word >> 32 & 1))
            elif kind == 1:
                engine.reset()
            elif kind == 3:
                engine.flush()
                self.assertLessEqual(word & 0xFFFFFFFF, len(engine.statuses()))
        engine.flush()
        outputs = [(2 << 60 | v) if k == "cmd" else (1 << 60 | v) for k, v in engine.outputs]
        return outputs + [0xF << 60], expect

    def names(self, directory):
        names = sorted(f[:-5] for f in os.listdir(directory) if f.endswith(".stim"))
        self.assertTrue(names)
        return names

    def test_replay(self):
        for name in self.names(self.folder):
            outputs, expect = self.replay(self.folder, name)
            self.assertEqual(outputs, expect, name)

    def test_replay_lane_change(self):
        # The frozen model must miss where the ceiling clamps, so no such run passes without it
        directory = os.path.join(self.folder, "eco")
        names = self.names(directory)
        self.assertEqual(names, self.names(self.folder))
        for name in names:
            outputs, expect = self.replay(directory, name, eco=True)
            self.assertEqual(outputs, expect, name)
            outputs, expect = self.replay(directory, name)
            self.assertEqual(outputs != expect, name in ("ceiling", "datapath", "workload"), name)

if __name__ == "__main__":
    unittest.main()
