#!/usr/bin/env python3
"""Compares the setup slack that a flow stage predicts with sign-off slack on the worst endpoints."""

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "scripts", "correlate_slack.tcl")
ENVIRONMENT = ["FLOW_DIR", "SDC", "SLOW_LIBS", "FAST_LIBS", "PLATFORM_DIR", "TECH_DIR"]
GROUTE_ENVIRONMENT = ["SIGNAL_LAYERS", "CLOCK_LAYERS", "ROUTE_LAYER_ADJUSTMENTS", "ROUTE_CONGESTION_ITERATIONS"]


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", choices=["place", "cts", "groute"], default="groute")
    parser.add_argument("--database", required=True, help="the stage's database")
    parser.add_argument("--signoff", default="build/signoff/caledonia_enc", help="a whole signoff run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--routed", help="routed database, timed here when sign-off has no endpoints")
    parser.add_argument("--spef", help="its SPEF at the slow corner (default: sign-off's)")
    parser.add_argument("--rules", help="OpenRCX rules to extract the routed database with, in place of a SPEF")
    parser.add_argument("--stage-spef", help="the stage's estimate, written by estimate_parasitics -spef_file; "
                        "without it the global route is run again")
    parser.add_argument("--count", type=int, default=1000, help="worst endpoints by sign-off slack")
    parser.add_argument("--limit", type=float, default=0.4, help="ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


# Setup checks, including path delays onto register inputs. Recovery is a check of its own.
def is_setup(role):
    return "setup" in role or role == "max"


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


def read_own(path):
    slacks = {}
    declared = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) == 4:
                role, pin, slack = words[1], words[2], float(words[3])
                if is_setup(role):
                    slacks[pin] = min(slack, slacks.get(pin, slack))
            elif words[0] == "ends" and len(words) == 2:
                declared = int(words[1])
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if declared is None:
        raise Failure(f"{path} ends early")
    return slacks


# Lines of sign-off's list: slack, side, role, is a port, slack in ns, endpoint, startpoint.
def read_signoff(path):
    slacks = {}
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "end":
                ended = True
            if words[0] != "slack":
                continue
            if len(words) != 7 or words[1] not in ("max", "min"):
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                slack = float(words[4])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            if words[1] == "max" and is_setup(words[2]):
                slacks[words[5]] = min(slack, slacks.get(words[5], slack))
    if not ended:
        raise Failure(f"{path} ends early")
    return slacks


def main():
    arguments = parse_arguments()
    needed = ENVIRONMENT + (GROUTE_ENVIRONMENT if arguments.stage == "groute" else [])
    missing = [name for name in needed if not os.environ.get(name)]
    if missing:
        raise Failure("the flow's environment lacks " + " ".join(missing))
    if not os.path.isfile(arguments.database):
        raise Failure(f"{arguments.database} does not exist")
    os.makedirs(arguments.work, exist_ok=True)

    # reference
    # A whole signoff run lists every endpoint. Without one, the routed database is timed here
    # with sign-off's SPEF, or with one that is given.
    listing = os.path.join(arguments.signoff, "timing", arguments.mode, arguments.corner, "sta.tsv")
    reference = {}
    if os.path.isfile(listing):
        reference = read_signoff(listing)
        source = f"sign-off endpoints in {listing}"
    if not reference:
        settings = {"SLACK_STAGE": "routed", "SLACK_DATABASE": arguments.routed,
                    "SLACK_OUT": os.path.join(arguments.work, "routed.tsv")}
        if arguments.rules:
            settings["SLACK_RULES"] = arguments.rules
            settings["SLACK_SPEF"] = os.path.join(arguments.work, "routed.spef")
            source = f"{arguments.routed} extracted with {arguments.rules}"
        else:
            settings["SLACK_SPEF"] = arguments.spef or os.path.join(arguments.signoff, "parasitics",
                                                                    f"{arguments.corner}.spef")
            source = f"{arguments.routed} with {settings['SLACK_SPEF']}"
        inputs = [arguments.routed, arguments.rules or settings["SLACK_SPEF"]]
        if not all(path and os.path.isfile(path) for path in inputs):
            raise Failure(f"no sign-off endpoints in {listing}, and no routed database with a SPEF or "
                          f"rules to time instead ({' '.join(str(path) for path in inputs)})")
        run_openroad("routed", settings, arguments.work, arguments.threads)
        reference = read_own(settings["SLACK_OUT"])
    if not reference:
        raise Failure(f"no setup endpoints in {source}")

    # prediction
    output = os.path.join(arguments.work, f"{arguments.stage}.tsv")
    settings = {"SLACK_STAGE": arguments.stage, "SLACK_DATABASE": arguments.database, "SLACK_OUT": output}
    if arguments.stage_spef:
        if arguments.stage != "groute" or not os.path.isfile(arguments.stage_spef):
            raise Failure(f"--stage-spef needs the groute stage and an existing file, not {arguments.stage_spef}")
        settings["SLACK_SPEF"] = arguments.stage_spef
    run_openroad(arguments.stage, settings, arguments.work, arguments.threads)
    predicted = read_own(output)

    # worst endpoints by sign-off slack
    worst = sorted(reference, key=lambda pin: (reference[pin], pin))[:arguments.count]
    if len(worst) < arguments.count:
        raise Failure(f"only {len(worst)} setup endpoints in {source}")
    absent = [pin for pin in worst if pin not in predicted]
    compared = [(predicted[pin] - reference[pin], pin) for pin in worst if pin in predicted]
    differences = sorted(difference for difference, _ in compared)
    within = sum(abs(difference) <= arguments.limit for difference in differences)

    def quantile(share):
        return differences[min(len(differences) - 1, int(share * len(differences)))]

    lines = [
        f"{arguments.stage} stage {arguments.database} against {source}, setup at {arguments.corner}",
        f"{arguments.count} worst endpoints by sign-off slack, from {reference[worst[0]]:.3f} to "
        f"{reference[worst[-1]]:.3f} ns",
        f"missing at the stage          {len(absent)}",
        f"within {arguments.limit:.2f} ns               {within} of {arguments.count} "
        f"({100.0 * within / arguments.count:.1f}%)",
        f"stage minus sign-off (ns)     min {differences[0]:+.3f}  1% {quantile(0.01):+.3f}  "
        f"median {quantile(0.5):+.3f}  mean {sum(differences) / len(differences):+.3f}  "
        f"99% {quantile(0.99):+.3f}  max {differences[-1]:+.3f}",
        "",
        "largest differences (stage minus sign-off, stage slack, sign-off slack, endpoint)",
    ]
    for difference, pin in sorted(compared, key=lambda item: -abs(item[0]))[:10]:
        lines.append(f"  {difference:+.3f}  {predicted[pin]:8.3f}  {reference[pin]:8.3f}  {pin}")
    for pin in absent[:10]:
        lines.append(f"  missing at the stage: {pin}")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(arguments.work, f"correlate_{arguments.stage}.txt"), "w") as report:
        report.write(text + "\n")

    if absent or within < arguments.count:
        print(f"FAIL: {arguments.count - within} of the {arguments.count} worst endpoints differ by more "
              f"than {arguments.limit} ns or are missing")
        return 1
    print(f"PASS: all {arguments.count} worst endpoints within {arguments.limit} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"ERROR: {failure}", file=sys.stderr)
        sys.exit(2)
