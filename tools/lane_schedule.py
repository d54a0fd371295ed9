#!/usr/bin/env python3
"""Static modulo schedule of the lane datapath, written as rtl/mpdtc_lane_schedule_pkg.sv.

Every candidate needs 39 products in 17 sums. A sum runs on one multiplier in consecutive
issue cycles and its result can be used three cycles after its last issue. We place the sums
by list scheduling on a reservation table of S phases per multiplier, so one candidate starts
every S cycles and two are in flight. A seeded search over priorities and multiplier order
keeps the schedule with the shortest latency and the fewest operand sources.
"""

import argparse
import os
import random

SLOT_LENGTH = {4: 12, 5: 10, 6: 8}
SEARCH_TRIALS = 2000
SEED = 1

# Sums: result, preload, products (multiplicand, multiplier, sign)
SUMS = (
    ("psa2", "psa1", (("a_ss", "psa1", 1), ("a_sr", "pra1", 1), ("ba", "na1", 1))),
    ("psb2", "psb1", (("a_ss", "psb1", 1), ("a_sr", "prb1", 1), ("bb", "nb1", 1))),
    ("pra2", "pra1", (("a_rs", "psa1", 1), ("a_rp", "pra1", 1), ("a_rq", "prb1", -1))),
    ("prb2", "prb1", (("a_rs", "psb1", 1), ("a_rp", "prb1", 1), ("a_rq", "pra1", 1))),
    ("vn2", "vn1", (("k_n", "in1", 1),)),
    ("t1", None, (("psa2", "prb2", 1), ("psb2", "pra2", -1))),
    ("f1", None, (("psa2", "psa2", 1), ("psb2", "psb2", 1))),
    ("ialpha2", None, (("g_s", "psa2", 1), ("g_r", "pra2", -1))),
    ("ibeta2", None, (("g_s", "psb2", 1), ("g_r", "prb2", -1))),
    ("hb2", None, (("h", "ibeta2", 1),)),
    ("psa3", "psa2", (("a_ss", "psa2", 1), ("a_sr", "pra2", 1), ("ba", "na2", 1))),
    ("psb3", "psb2", (("a_ss", "psb2", 1), ("a_sr", "prb2", 1), ("bb", "nb2", 1))),
    ("pra3", "pra2", (("a_rs", "psa2", 1), ("a_rp", "pra2", 1), ("a_rq", "prb2", -1))),
    ("prb3", "prb2", (("a_rs", "psb2", 1), ("a_rp", "prb2", 1), ("a_rq", "pra2", 1))),
    ("vn3", "vn2", (("k_n", "in2", 1),)),
    ("t2", None, (("psa3", "prb3", 1), ("psb3", "pra3", -1))),
    ("f2", None, (("psa3", "psa3", 1), ("psb3", "psb3", 1))),
)

# Adders: inputs and registered outputs, one cycle each
ADDERS = (
    ("in1", (), ("in1",)),
    ("currents2", ("ialpha2", "hb2"), ("ia2", "ib2", "ic2")),
    ("in2", ("ia2", "ib2", "ic2"), ("in2",)),
)

# The extrapolation reads q1 and q2 of torque, flux and neutral point in one cycle
EXTRAPOLATION_READS = ("t1", "f1", "vn2", "t2", "f2", "vn3")

BROADCAST = ("a_ss", "a_sr", "a_rs", "a_rp", "a_rq", "g_s", "g_r", "h", "k_n", "ba", "bb",
             "psa1", "psb1", "pra1", "prb1", "vn1")
CANDIDATE = ("na1", "nb1", "na2", "nb2")
CANDIDATE_STAGES = 2
VALUES = tuple(name for name, _, _ in SUMS) + ("in1", "ia2", "ib2", "ic2", "in2")
MAX_MULTIPLIERS = 6
PORTS = ("a", "b", "pre")

# Extrapolation read to the best-result update: the pipeline before the divider, the
# divider, the length and the two comparison cycles of the selection
EXTRAPOLATION_TO_RETIRE = 15


def source_names():
    names = ["zero"]
    names += ["broadcast_" + name for name in BROADCAST]
    names += ["%s_stage%d" % (name, stage) for name in CANDIDATE for stage in range(CANDIDATE_STAGES)]
    names += ["%s_copy%d" % (name, copy) for name in VALUES for copy in range(2)]
    names += ["result%d" % m for m in range(MAX_MULTIPLIERS)]
    return names


SOURCES = source_names()
PRODUCTS = sum(len(products) for _, _, products in SUMS)


class ScheduleError(Exception):
    pass


def place(multipliers, slot, priority, multiplier_order):
    """List scheduling on the modulo reservation table."""
    busy = [[False] * slot for _ in range(multipliers)]
    ready = {}
    sums = {}
    adders = {}
    pending = list(SUMS)

    def ready_at(value):
        if value in BROADCAST:
            return -slot
        if value in CANDIDATE:
            return 0
        return ready.get(value, 1 << 20)

    cycle = 0
    while pending or len(adders) < len(ADDERS):
        for name, inputs, outputs in ADDERS:
            if name not in adders and all(ready_at(v) <= cycle for v in inputs):
                adders[name] = cycle
                for value in outputs:
                    ready[value] = cycle + 1
        waiting = []
        for name, preload, products in pending:
            if preload is not None and ready_at(preload) > cycle:
                continue
            ordered = sorted(products, key=lambda p: max(ready_at(p[0]), ready_at(p[1])))
            if all(max(ready_at(p[0]), ready_at(p[1])) <= cycle + k for k, p in enumerate(ordered)):
                waiting.append((priority[name], name, preload, ordered))
        waiting.sort()
        for _, name, preload, ordered in waiting:
            for m in multiplier_order:
                if all(not busy[m][(cycle + k) % slot] for k in range(len(ordered))):
                    for k in range(len(ordered)):
                        busy[m][(cycle + k) % slot] = True
                    sums[name] = (m, cycle, preload, ordered)
                    ready[name] = cycle + len(ordered) + 2
                    pending = [s for s in pending if s[0] != name]
                    break
        cycle += 1
        if cycle > 4 * slot:
            raise ScheduleError("no placement")
    return sums, adders, ready


def resolve(multipliers, slot, sums, adders, ready):
    """Sources of every read, register copies and the extrapolation cycle."""
    issue_phases = [set() for _ in range(multipliers)]
    for m, start, _, ordered in sums.values():
        for k in range(len(ordered)):
            issue_phases[m].add((start + k) % slot)

    # A sum's result stays in its accumulator until the next issue there reaches stage 3
    window = {}
    for name, (m, start, _, ordered) in sums.items():
        last = start + len(ordered) - 1
        following = next(c for c in range(last + 1, last + slot + 1) if c % slot in issue_phases[m])
        window[name] = (m, ready[name], following + 2)

    load = {}
    copies = {value: 0 for value in VALUES}
    for name, _, outputs in ADDERS:
        for value in outputs:
            load[value] = adders[name]
            copies[value] = 1
    for name in window:
        load[name] = window[name][2]

    def source(value, cycle):
        if value in BROADCAST:
            return "broadcast_" + value
        if value in CANDIDATE:
            stage = cycle // slot
            if stage >= CANDIDATE_STAGES:
                raise ScheduleError("candidate field read too late")
            return "%s_stage%d" % (value, stage)
        if value in window:
            m, first, last = window[value]
            if cycle < first:
                raise ScheduleError("read before ready")
            if cycle <= last:
                return "result%d" % m
        copy = (cycle - load[value] - 1) // slot
        if copy < 0 or copy > 1:
            raise ScheduleError("value held too long")
        copies[value] = max(copies[value], copy + 1)
        return "%s_copy%d" % (value, copy)

    operands = {(m, port): {} for m in range(multipliers) for port in PORTS}
    issues = {}
    for name, (m, start, preload, ordered) in sums.items():
        for k, (x, y, sign) in enumerate(ordered):
            cycle = start + k
            if cycle >= 2 * slot:
                raise ScheduleError("more than two candidates in flight")
            issues[(m, cycle % slot)] = (k == 0, sign < 0, name)
            operands[(m, "a")][cycle % slot] = source(x, cycle)
            operands[(m, "b")][cycle % slot] = source(y, cycle)
            if k == 0 and preload is not None:
                operands[(m, "pre")][cycle % slot] = source(preload, cycle)

    adder_sources = {}
    for name, inputs, _ in ADDERS:
        adder_sources[name] = [source(v, adders[name]) for v in inputs]

    extrapolation = max(ready[v] for v in EXTRAPOLATION_READS)
    extrapolation_sources = [source(v, extrapolation) for v in EXTRAPOLATION_READS]

    return {
        "slot": slot, "sums": sums, "adders": adders, "ready": ready, "issues": issues,
        "operands": operands, "copies": copies, "load": load, "window": window,
        "adder_sources": adder_sources, "extrapolation": extrapolation,
        "extrapolation_sources": extrapolation_sources,
    }


def orient(schedule):
    """Swap multiplicand and multiplier where that removes an operand source."""
    operands = schedule["operands"]
    changed = True
    while changed:
        changed = False
        for (m, port), by_phase in list(operands.items()):
            if port != "a":
                continue
            other = operands[(m, "b")]
            for phase in sorted(by_phase):
                a, b = by_phase[phase], other[phase]
                before = len(set(by_phase.values())) + len(set(other.values()))
                by_phase[phase], other[phase] = b, a
                after = len(set(by_phase.values())) + len(set(other.values()))
                if after < before:
                    changed = True
                else:
                    by_phase[phase], other[phase] = a, b


def cost(schedule):
    inputs = sum(len(set(v.values())) for v in schedule["operands"].values())
    registers = sum(schedule["copies"].values())
    return (schedule["extrapolation"], inputs + 2 * registers)


def search(multipliers):
    slot = SLOT_LENGTH[multipliers]
    generator = random.Random(SEED)
    base = {"psb2": 0, "prb2": 0, "psa2": 1, "pra2": 1, "ibeta2": 2, "hb2": 2, "ialpha2": 3,
            "vn3": 1, "psa3": 5, "psb3": 5, "pra3": 5, "prb3": 5, "t2": 6, "f2": 6,
            "t1": 8, "f1": 8, "vn2": 9}
    best = None
    for trial in range(SEARCH_TRIALS):
        if trial == 0:
            priority = dict(base)
            order = list(range(multipliers))
        else:
            priority = {k: v + generator.random() * 4 for k, v in base.items()}
            order = list(range(multipliers))
            generator.shuffle(order)
        try:
            schedule = resolve(multipliers, slot, *place(multipliers, slot, priority, order))
        except ScheduleError:
            continue
        orient(schedule)
        if best is None or cost(schedule) < cost(best):
            best = schedule
    if best is None:
        raise ScheduleError("no schedule for %d multipliers" % multipliers)
    return best


def summary(multipliers, schedule):
    slot = schedule["slot"]
    last_issue = max(start + len(o) - 1 for _, start, _, o in schedule["sums"].values())
    inputs = [len(set(v.values())) for v in schedule["operands"].values()]
    latency = schedule["extrapolation"] + EXTRAPOLATION_TO_RETIRE
    return ("M=%d: slot S=%d cycles, %d products, multiplier occupancy %d/%d (%.0f%%), "
            "last issue at cycle %d, extrapolation read at cycle %d, launch to best-result update %d cycles, "
            "widest operand select %d sources, %d value registers"
            % (multipliers, slot, PRODUCTS, PRODUCTS, multipliers * slot,
               100.0 * PRODUCTS / (multipliers * slot), last_issue, schedule["extrapolation"],
               latency, max(inputs), sum(schedule["copies"].values())))


def mask(phases):
    value = 0
    for phase in phases:
        value |= 1 << phase
    return value


def sv_name(name):
    return "SOURCE_" + name.upper()


def emit(schedules):
    lines = []
    add = lines.append
    add("// Generated by tools/lane_schedule.py, do not edit")
    add("package mpdtc_lane_schedule_pkg;")
    add("")
    add("  // Operand sources")
    for k, name in enumerate(SOURCES):
        add("  localparam int %s = %d;" % (sv_name(name), k))
    add("  localparam int SOURCE_COUNT = %d;" % len(SOURCES))
    add("  localparam int SOURCE_BROADCAST_BASE = %s;" % sv_name("broadcast_" + BROADCAST[0]))
    add("  localparam int SOURCE_CANDIDATE_BASE = %s;" % sv_name(CANDIDATE[0] + "_stage0"))
    add("  localparam int SOURCE_VALUE_BASE = %s;" % sv_name(VALUES[0] + "_copy0"))
    add("  localparam int SOURCE_RESULT_BASE = %s;" % sv_name("result0"))
    add("")
    add("  // Values held in registers")
    for k, name in enumerate(VALUES):
        add("  localparam int VALUE_%s = %d;" % (name.upper(), k))
    add("  localparam int VALUE_COUNT = %d;" % len(VALUES))
    add("")
    add("  // Adders and extrapolation reads")
    for k, (name, _, _) in enumerate(ADDERS):
        add("  localparam int ADDER_%s = %d;" % (name.upper(), k))
    for k, name in enumerate(EXTRAPOLATION_READS):
        add("  localparam int READ_%s = %d;" % (name.upper(), k))
    add("  localparam int PORT_A = 0;")
    add("  localparam int PORT_B = 1;")
    add("  localparam int PORT_PRE = 2;")
    add("  localparam int MAX_SLOT = %d;" % max(SLOT_LENGTH.values()))
    add("  localparam int CANDIDATE_STAGES = %d;" % CANDIDATE_STAGES)
    add("")

    def function(kind, name, arguments, cases, default="0"):
        add("  function automatic %s %s(input int multipliers%s);" % (kind, name, arguments))
        for condition, result in cases:
            add("    if (%s) return %s;" % (condition, result))
        add("    return %s;" % default)
        add("  endfunction")
        add("")

    function("int", "slot_length", "",
             [("multipliers == %d" % m, str(s["slot"])) for m, s in schedules.items()])

    for kind in ("issue", "start", "subtract"):
        cases = []
        for m, s in schedules.items():
            for mult in range(m):
                phases = [p for (x, p), (first, negative, _) in s["issues"].items() if x == mult and
                          (kind == "issue" or (kind == "start" and first) or (kind == "subtract" and negative))]
                if phases:
                    cases.append(("multipliers == %d && mult == %d" % (m, mult),
                                  "%d'h%x" % (max(SLOT_LENGTH.values()), mask(phases))))
        function("logic [MAX_SLOT-1:0]", "%s_phases" % kind, ", input int mult", cases, "'0")

    cases = []
    for m, s in schedules.items():
        for (mult, port), by_phase in s["operands"].items():
            for source in sorted(set(by_phase.values()), key=SOURCES.index):
                phases = [p for p, x in by_phase.items() if x == source]
                cases.append(("multipliers == %d && mult == %d && port == PORT_%s && source == %s"
                              % (m, mult, port.upper(), sv_name(source)),
                              "%d'h%x" % (max(SLOT_LENGTH.values()), mask(phases))))
    function("logic [MAX_SLOT-1:0]", "operand_phases", ", input int mult, input int port, input int source",
             cases, "'0")

    cases = []
    for m, s in schedules.items():
        for value in VALUES:
            if s["copies"][value]:
                cases.append(("multipliers == %d && value == VALUE_%s" % (m, value.upper()), str(s["copies"][value])))
    function("int", "value_copies", ", input int value", cases)

    cases = []
    for m, s in schedules.items():
        for value in VALUES:
            if s["copies"][value]:
                cases.append(("multipliers == %d && value == VALUE_%s" % (m, value.upper()), str(s["load"][value])))
    function("int", "value_load_cycle", ", input int value", cases)

    cases = []
    for m, s in schedules.items():
        for value in VALUES:
            if s["copies"][value] and value in s["window"]:
                cases.append(("multipliers == %d && value == VALUE_%s" % (m, value.upper()),
                              str(s["window"][value][0])))
    function("int", "value_producer", ", input int value", cases, "-1")

    cases = []
    for m, s in schedules.items():
        for name, _, _ in ADDERS:
            cases.append(("multipliers == %d && adder == ADDER_%s" % (m, name.upper()), str(s["adders"][name])))
    function("int", "adder_cycle", ", input int adder", cases)

    cases = []
    for m, s in schedules.items():
        for name, _, _ in ADDERS:
            for k, source in enumerate(s["adder_sources"][name]):
                cases.append(("multipliers == %d && adder == ADDER_%s && operand == %d" % (m, name.upper(), k),
                              sv_name(source)))
    function("int", "adder_source", ", input int adder, input int operand", cases)

    function("int", "extrapolation_cycle", "",
             [("multipliers == %d" % m, str(s["extrapolation"])) for m, s in schedules.items()])

    cases = []
    for m, s in schedules.items():
        for name, source in zip(EXTRAPOLATION_READS, s["extrapolation_sources"]):
            cases.append(("multipliers == %d && read == READ_%s" % (m, name.upper()), sv_name(source)))
    function("int", "extrapolation_source", ", input int read", cases)

    add("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--output", default=os.path.join(root, "rtl", "mpdtc_lane_schedule_pkg.sv"))
    arguments = parser.parse_args()

    schedules = {m: search(m) for m in sorted(SLOT_LENGTH)}
    for m, s in schedules.items():
        print(summary(m, s))
    with open(arguments.output, "w") as handle:
        handle.write(emit(schedules))


if __name__ == "__main__":
    main()
