#!/usr/bin/env python3
"""Fits the RC of the flow's placement and global-route estimates to OpenRCX extraction."""

import argparse
import json
import math
import os
import subprocess
import sys
import time

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "scripts", "extract_nets.tcl")
ENVIRONMENT = ["SLOW_LIBS", "SDC", "PLATFORM_DIR", "RCX_RULES", "SIGNAL_LAYERS", "CLOCK_LAYERS",
               "ROUTE_LAYER_ADJUSTMENTS", "ROUTE_CONGESTION_ITERATIONS"]

STEP = math.log(1.1)
# Values whose delays barely move keep the starting figure.
INSENSITIVE = 1e-3
# A round moves a value by at most a factor of 2, the whole fit by at most a factor of 4.
ROUND_LIMIT = math.log(2.0)
TOTAL_LIMIT = math.log(4.0)
# Weight that holds each value near its start against delays that hardly see it.
PRIOR = 1e-2
# Sinks under this extracted delay say nothing about the ratio.
FLOOR_PS = 0.05
# Beyond this error in the log of a delay, a sink counts in proportion to the error rather than
# its square, so that a net that global routing detours around congestion, or that detailed
# routing takes another way, does not pull every layer's values.
ROBUST = 0.2
# Each sink holds the wire delay and the stage delay, which adds the driving cell's slowest arc.
WIRE, STAGE = 0, 1
# Each group of values is fitted and judged on its own nets under its own estimate.
GROUPS = {
    "global route": ("global_routing", ("signal", "clock")),
    "placement, signal": ("placement", ("signal",)),
    "placement, clock": ("placement", ("clock",)),
}


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", help="routed database")
    parser.add_argument("--estimated", help="the same block after global route (default: groute.odb beside it)")
    parser.add_argument("--work", help="folder for the SPEF, the logs and the report")
    parser.add_argument("--table", default=os.path.join(ROOT, "flow", "rc_table.tcl"))
    parser.add_argument("--start", help="RC to start from (default: the platform's setRC.tcl)")
    parser.add_argument("--min-length", type=float, default=100.0, help="um of routed wire")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.95, help="share of nets within the tolerance")
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--step", nargs=2, metavar=("WORK", "ROUND"), help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    if not arguments.step and not (arguments.routed and arguments.work):
        parser.error("--routed and --work are needed")
    return arguments


# The RC table: set_layer_rc and set_wire_rc lines
class Table:
    def __init__(self):
        self.layers = {}      # layer: [resistance, capacitance] per um
        self.vias = {}        # via: resistance
        self.wires = {}       # signal or clock: [resistance, capacitance] per um

    @classmethod
    def read(cls, path):
        table = cls()
        wire_layers = {}
        with open(path) as source:
            for number, line in enumerate(source, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                words = text.split()
                options = dict(zip(words[1::2], words[2::2]))
                if words[0] == "set_layer_rc" and len(words) == 7 \
                        and set(options) == {"-layer", "-resistance", "-capacitance"}:
                    table.layers[options["-layer"]] = [float(options["-resistance"]), float(options["-capacitance"])]
                elif words[0] == "set_layer_rc" and len(words) == 5 and set(options) == {"-via", "-resistance"}:
                    table.vias[options["-via"]] = float(options["-resistance"])
                elif words[0] == "set_wire_rc" and len(words) == 4 and words[1] in ("-signal", "-clock") \
                        and words[2] == "-layer":
                    wire_layers[words[1][1:]] = words[3]
                elif words[0] == "set_wire_rc" and len(words) == 6 and words[1] in ("-signal", "-clock") \
                        and set(dict(zip(words[2::2], words[3::2]))) == {"-resistance", "-capacitance"}:
                    options = dict(zip(words[2::2], words[3::2]))
                    table.wires[words[1][1:]] = [float(options["-resistance"]), float(options["-capacitance"])]
                else:
                    raise Failure(f"{path}:{number}: cannot read '{text}'")
        for kind, layer in wire_layers.items():
            if layer not in table.layers:
                raise Failure(f"{path}: set_wire_rc -{kind} names {layer}, which has no set_layer_rc")
            table.wires[kind] = list(table.layers[layer])
        if not table.layers or set(table.wires) != {"signal", "clock"}:
            raise Failure(f"{path} lacks layer RC or the signal and clock wire RC")
        return table

    # (name, estimate, key) of every value
    def parameters(self):
        found = []
        for layer in self.layers:
            found.append((f"{layer} R", "global_routing", ("layers", layer, 0)))
            found.append((f"{layer} C", "global_routing", ("layers", layer, 1)))
        for via in self.vias:
            found.append((f"{via} R", "global_routing", ("vias", via, None)))
        for kind in ("signal", "clock"):
            found.append((f"{kind} wire R", "placement", ("wires", kind, 0)))
            found.append((f"{kind} wire C", "placement", ("wires", kind, 1)))
        return found

    def get(self, key):
        group, name, index = key
        value = getattr(self, group)[name]
        return value if index is None else value[index]

    def scaled(self, logs):
        table = Table()
        table.layers = {name: list(value) for name, value in self.layers.items()}
        table.vias = dict(self.vias)
        table.wires = {name: list(value) for name, value in self.wires.items()}
        for (_, _, (group, name, index)), log in zip(self.parameters(), logs):
            if index is None:
                getattr(table, group)[name] *= math.exp(log)
            else:
                getattr(table, group)[name][index] *= math.exp(log)
        return table

    def commands(self):
        lines = [f"set_layer_rc -layer {layer} -resistance {r:.5e} -capacitance {c:.5e}"
                 for layer, (r, c) in self.layers.items()]
        lines += [f"set_layer_rc -via {via} -resistance {r:.5e}" for via, r in self.vias.items()]
        lines += [f"set_wire_rc -{kind} -resistance {r:.5e} -capacitance {c:.5e}"
                  for kind, (r, c) in self.wires.items()]
        return lines


def run_openroad(name, settings, work, threads):
    log = os.path.join(work, f"{name}.log")
    started = time.time()
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), TCL],
                                stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **settings}).returncode
    if status:
        with open(log) as text:
            tail = text.readlines()[-15:]
        raise Failure(f"openroad ({name}) ended with {status}, see {log}:\n" + "".join(tail))
    print(f"{name}: {time.time() - started:.0f} s", flush=True)


# Wire and stage delay of a sink line, each the mean of a rising and a falling transition
def delays(words):
    wire_rise, wire_fall, driver_rise, driver_fall = (float(word) for word in words[3:7])
    return (wire_rise + wire_fall) / 2, (wire_rise + driver_rise + wire_fall + driver_fall) / 2


def read_extracted(path):
    nets = {}
    current = None
    ended = False
    declared = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "net" and len(words) == 5:
                current = words[1]
                nets[current] = {"kind": words[2], "length": float(words[3]), "sinks": {}}
            elif words[0] == "sink" and len(words) == 7 and words[1] == current:
                nets[current]["sinks"][words[2]] = delays(words)
            elif words[0] == "nets" and len(words) == 2:
                declared = int(words[1])
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended or declared != len(nets):
        raise Failure(f"{path} ends early")
    return nets


def read_estimated(path, expected):
    cases = {}
    current = None
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "case" and len(words) == 2:
                current = cases.setdefault(words[1], {})
            elif words[0] == "sink" and len(words) == 7 and current is not None:
                current[(words[1], words[2])] = delays(words)
            elif words[0] == "done" and len(words) == 2:
                current = None
            elif words[0] == "nets" and len(words) == 3:
                if words[1] != words[2]:
                    raise Failure(f"{path}: only {words[1]} of the {words[2]} extracted nets are in the database")
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    missing = [name for name in expected if name not in cases]
    if not ended or missing:
        raise Failure(f"{path} ends early, without {' '.join(missing)}")
    return cases


# Every sink above the floor that both databases have, each net weighted once. Antenna diodes
# added by detailed routing have no estimate.
def samples(nets, kinds, case):
    keys, targets, weights = [], [], []
    for net, record in nets.items():
        if record["kind"] not in kinds:
            continue
        sinks = [(sink, delay) for sink, delay in record["sinks"].items()
                 if delay[WIRE] >= FLOOR_PS and (net, sink) in case]
        for sink, delay in sinks:
            keys.append((net, sink))
            targets.append(math.log(delay[STAGE]))
            weights.append(1.0 / len(sinks))
    return keys, numpy.array(targets), numpy.array(weights)


def log_delays(case, keys):
    return numpy.array([math.log(max(case[key][STAGE], 1e-3)) for key in keys])


def robust_cost(residual, weights):
    size = numpy.abs(residual)
    return float(numpy.sum(weights * numpy.where(size <= ROBUST, size ** 2 / 2, ROBUST * (size - ROBUST / 2))))


# Each net is judged at its slowest sink under extraction, on its wire or its stage delay.
def judge(nets, case, kinds, tolerance, which):
    within = total = 0
    misses = []
    for net, record in nets.items():
        sinks = [(sink, delay) for sink, delay in record["sinks"].items() if (net, sink) in case]
        if record["kind"] not in kinds or not sinks:
            continue
        sink, extracted = max(sinks, key=lambda item: item[1][which])
        extracted = extracted[which]
        estimated = case[(net, sink)][which]
        error = estimated / extracted - 1 if extracted > 0 else math.inf
        total += 1
        if abs(error) <= tolerance:
            within += 1
        else:
            misses.append((error, net, record["length"], extracted, estimated))
    misses.sort(key=lambda miss: -abs(miss[0]))
    return within, total, misses[:5]


def case_names(parameters, stepped):
    names = ["base/global_routing", "base/placement"]
    if stepped:
        names += [f"step {index}/{estimate}" for index, (_, estimate, _) in enumerate(parameters)]
    return names


def write_cases(work, round_number, start, logs, stepped):
    parameters = start.parameters()
    with open(os.path.join(work, f"cases_{round_number}.txt"), "w") as listing:
        for name in case_names(parameters, stepped):
            label, estimate = name.split("/")
            case_logs = numpy.array(logs)
            if label != "base":
                case_logs[int(label.split()[1])] += STEP
            listing.write(f"{name}\t{estimate}\t{'; '.join(start.scaled(case_logs).commands())}\n")


# The estimating session calls this after each round. It scores the round, moves the values by
# one Gauss-Newton step on the log of the stage delays, and writes the next round's cases.
def step(work, round_number):
    with open(os.path.join(work, "state.json")) as source:
        state = json.load(source)
    start = Table.read(state["start"])
    parameters = start.parameters()
    nets = read_extracted(os.path.join(work, "extracted.tsv"))
    final = round_number == state["rounds"]
    results = read_estimated(os.path.join(work, f"estimated_{round_number}.tsv"),
                             case_names(parameters, not final))
    logs = numpy.array(state["logs"])
    scores = {}
    for group, (estimate, kinds) in GROUPS.items():
        indices = [index for index, (_, kind, key) in enumerate(parameters)
                   if kind == estimate and (estimate == "global_routing" or key[1] in kinds)]
        sample_keys, targets, weights = samples(nets, kinds, results[f"base/{estimate}"])
        base = log_delays(results[f"base/{estimate}"], sample_keys)
        cost = robust_cost(base - targets, weights)
        within, total, misses = judge(nets, results[f"base/{estimate}"], kinds, state["tolerance"], WIRE)
        stage_within = judge(nets, results[f"base/{estimate}"], kinds, state["tolerance"], STAGE)[0]
        scores[group] = {"cost": cost, "within": within, "stage_within": stage_within, "total": total}
        best = state["best"].get(group)
        if best is None or cost < best["cost"]:
            state["best"][group] = {**scores[group], "misses": misses,
                                    "logs": {str(index): logs[index] for index in indices}}
        if final or not total:
            continue

        # Gauss-Newton step, held towards the starting values
        columns, active = [], []
        for index in indices:
            column = (log_delays(results[f"step {index}/{estimate}"], sample_keys) - base) / STEP
            if float(numpy.sum(weights * column ** 2)) > INSENSITIVE * float(numpy.sum(weights)):
                columns.append(column)
                active.append(index)
        if not active:
            continue
        size = numpy.abs(base - targets)
        root = numpy.sqrt(weights * numpy.minimum(1.0, ROBUST / numpy.maximum(size, 1e-12)))
        prior = math.sqrt(PRIOR * float(numpy.sum(weights)))
        matrix = numpy.vstack([numpy.column_stack(columns) * root[:, None], prior * numpy.eye(len(active))])
        rhs = numpy.concatenate([(targets - base) * root, -prior * logs[active]])
        change = numpy.linalg.lstsq(matrix, rhs, rcond=None)[0]
        logs[active] = numpy.clip(logs[active] + numpy.clip(change, -ROUND_LIMIT, ROUND_LIMIT),
                                  -TOTAL_LIMIT, TOTAL_LIMIT)
    state["history"].append(scores)
    state["logs"] = list(logs)
    with open(os.path.join(work, "state.json"), "w") as output:
        json.dump(state, output)
    if not final:
        write_cases(work, round_number + 1, start, logs, round_number + 1 < state["rounds"])
    print(f"round {round_number}: " + ", ".join(
        f"{group} {100.0 * score['within'] / max(score['total'], 1):.1f}% wire, "
        f"{100.0 * score['stage_within'] / max(score['total'], 1):.1f}% stage (cost {score['cost']:.4g})"
        for group, score in scores.items()))


def main():
    arguments = parse_arguments()
    if arguments.step:
        step(arguments.step[0], int(arguments.step[1]))
        return 0

    missing = [name for name in ENVIRONMENT if not os.environ.get(name)]
    if missing:
        raise Failure("the flow's environment lacks " + " ".join(missing))
    settings = {name: os.environ[name] for name in ENVIRONMENT}
    estimated = arguments.estimated or os.path.join(os.path.dirname(arguments.routed), "groute.odb")
    for path in [arguments.routed, estimated, settings["SDC"], settings["RCX_RULES"], *settings["SLOW_LIBS"].split()]:
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
    start_path = os.path.abspath(arguments.start or os.path.join(settings["PLATFORM_DIR"], "setRC.tcl"))
    start = Table.read(start_path)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if name.startswith(("cases_", "estimated_", "state")):
            os.remove(os.path.join(work, name))
    parameters = start.parameters()
    common = {"RC_LIBS": settings["SLOW_LIBS"], "RC_SDC": settings["SDC"], "RC_WORK": work}

    # extraction
    run_openroad("extracted", {**common, "RC_MODE": "extracted", "RC_DATABASE": arguments.routed, "RC_RULES": settings["RCX_RULES"],
                               "RC_MIN_LENGTH": str(arguments.min_length)}, work, arguments.threads)
    nets = read_extracted(os.path.join(work, "extracted.tsv"))
    if not nets:
        raise Failure(f"no net of {arguments.min_length:g} um or more in {arguments.routed}")
    with open(os.path.join(work, "nets.txt"), "w") as names:
        names.write("".join(f"{net}\n" for net in nets))
    kinds = [record["kind"] for record in nets.values()]
    print(f"{len(nets)} nets of {arguments.min_length:g} um or more: {kinds.count('signal')} signal, "
          f"{kinds.count('clock')} clock", flush=True)

    # estimates, round by round
    # One session keeps the global route, which takes most of its time, and calls --step back
    # between rounds. Each round steps every value by 10% in turn.
    state = {"start": start_path, "rounds": arguments.rounds, "tolerance": arguments.tolerance,
             "logs": [0.0] * len(parameters), "history": [], "best": {}}
    with open(os.path.join(work, "state.json"), "w") as output:
        json.dump(state, output)
    write_cases(work, 0, start, state["logs"], arguments.rounds > 0)
    run_openroad("estimated", {**common, "RC_MODE": "estimated", "RC_DATABASE": estimated,
                               "RC_STEP": f"{sys.executable} {os.path.abspath(__file__)} --step",
                               **{name: settings[name] for name in ENVIRONMENT if name.startswith(("SIGNAL", "CLOCK", "ROUTE"))}},
                 work, arguments.threads)
    with open(os.path.join(work, "state.json")) as source:
        state = json.load(source)
    if len(state["history"]) != arguments.rounds + 1:
        raise Failure(f"the estimating session ran {len(state['history'])} of {arguments.rounds + 1} rounds")

    # report
    logs = numpy.zeros(len(parameters))
    for best in state["best"].values():
        for index, log in best["logs"].items():
            logs[int(index)] = log
    fitted = start.scaled(logs)
    first = state["history"][0]
    lines = [f"OpenRCX extraction of {arguments.routed} with {settings['RCX_RULES']}, "
             f"estimates on {estimated}",
             f"{len(nets)} nets of {arguments.min_length:g} um or more, each judged at its slowest sink at the "
             f"slow corner: share within {arguments.tolerance:.0%} of the extracted wire delay, and of the "
             f"stage delay (driving cell and wire)",
             "",
             f"{'estimate':<20} {'nets':>7} {'wire before':>12} {'wire after':>11} {'stage before':>13} "
             f"{'stage after':>12}"]
    passed = True
    for group in GROUPS:
        best = state["best"][group]
        total = max(best["total"], 1)
        lines.append(f"{group:<20} {best['total']:>7} {100.0 * first[group]['within'] / total:>11.1f}% "
                     f"{100.0 * best['within'] / total:>10.1f}% {100.0 * first[group]['stage_within'] / total:>12.1f}% "
                     f"{100.0 * best['stage_within'] / total:>11.1f}%")
        passed &= best["within"] >= arguments.share * best["total"]
    improved = all(state["best"][group]["cost"] < first[group]["cost"] for group in GROUPS)
    lines += ["", f"{'value':<18} {'start':>12} {'fitted':>12} {'ratio':>7}"]
    for (name, _, key), log in zip(parameters, logs):
        lines.append(f"{name:<18} {start.get(key):>12.4e} {fitted.get(key):>12.4e} {math.exp(log):>7.3f}")
    lines += ["", "largest wire-delay misses after the fit (error, net, length um, extracted ps, estimated ps)"]
    for group in GROUPS:
        for error, net, length, extracted, estimated in state["best"][group]["misses"]:
            lines.append(f"  {group:<18} {error:+8.1%}  {net}  {length:.0f}  {extracted:.3f}  {estimated:.3f}")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(work, "fit_rc.txt"), "w") as output:
        output.write(text + "\n")

    if improved:
        shares = ", ".join(f"{group} {100.0 * best['within'] / max(best['total'], 1):.1f}% "
                           f"({100.0 * best['stage_within'] / max(best['total'], 1):.1f}% of stage delays)"
                           for group, best in state["best"].items())
        with open(arguments.table, "w") as table:
            table.write(f"# Generated by scripts/fit_rc.py from the OpenRCX extraction of "
                        f"{os.path.basename(arguments.routed)}; rerun it rather than edit this file\n")
            table.write(f"# Nets of {arguments.min_length:g} um or more within {arguments.tolerance:.0%} "
                        f"of extracted wire delay: {shares}\n")
            table.write("# kohm and pF per um, kohm per via\n")
            table.write("\n".join(fitted.commands()) + "\n")
        print(f"wrote {arguments.table}")
    else:
        print(f"the fit did not improve on the starting table, so {arguments.table} is left as it was")
    if not passed:
        print(f"FAIL: fewer than {arguments.share:.0%} of the nets within {arguments.tolerance:.0%}")
        return 1
    print(f"PASS: at least {arguments.share:.0%} of the nets within {arguments.tolerance:.0%}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"ERROR: {failure}", file=sys.stderr)
        sys.exit(2)
