# Hand-off slack against the flow and sign-off

import argparse
import json
import re
import sys

# Each flow figure in final.rpt, by mode, corner and check of the fresh session
FLOW_FIGURES = {
    ("func", "SS", "setup"): "func_setup_wns_ps",
    ("func", "SS", "hold"): "func_hold_ss_wns_ps",
    ("func", "FF", "setup"): "func_setup_ff_wns_ps",
    ("func", "FF", "hold"): "func_hold_wns_ps",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--final-report", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--scenes", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0)
    arguments = parser.parse_args()
    name = arguments.set
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        print(f"FAIL slack {name}: {text}", flush=True)

    # Refuse a session that did not finish or read its constraints with warnings
    try:
        log = open(arguments.log).read()
        fresh_lines = open(arguments.result).read().split("\n")
    except OSError as error:
        fail(f"the fresh session left no result ({error})")
        return 1
    if "timing: wrote" not in log:
        fail(f"the fresh session did not finish, see {arguments.log}")
        return 1
    reading = False
    for line in log.split("\n"):
        if line.startswith("timing: reading"):
            reading = True
        elif line.startswith("timing: read "):
            reading = False
        elif reading and re.match(r"(Warning|Error)", line):
            fail(f"the constraints read with '{line.strip()}'")

    # Read the three sources
    fresh = {}
    for line in fresh_lines:
        words = line.split()
        if len(words) == 6:
            fresh[tuple(words[:3])] = (float(words[3]), words[4], words[5])
    flow = {}
    try:
        for line in open(arguments.final_report):
            words = line.split()
            if len(words) == 2 and words[0].endswith("_wns_ps"):
                flow[words[0]] = float(words[1])
        signoff = json.load(open(arguments.signoff_report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the flow's or sign-off's figures ({error})")
        return 1

    # Compare every scene
    print(f"slack {name}: fresh session, flow ({arguments.final_report}) and sign-off ({arguments.signoff_report})",
          flush=True)
    for scene in arguments.scenes:
        mode, corner = scene.split("/")
        for check in ("setup", "hold"):
            key = (mode, corner, check)
            if key not in fresh:
                fail(f"no {check} slack in {mode} at {corner} from the fresh session")
                continue
            slack, start, end = fresh[key]
            signoff_key = f"{check}_slack_{mode}_{corner}_ns"
            if signoff_key not in signoff:
                fail(f"sign-off gives no {signoff_key}")
                continue
            signoff_slack = signoff[signoff_key] * 1000.0
            text = (f"{mode} {corner} {check}: fresh {slack:+.2f} ps, sign-off {signoff_slack:+.2f} ps "
                    f"({slack - signoff_slack:+.2f})")
            figure = FLOW_FIGURES.get(key)
            if figure is None:
                print(f"slack {name}: {text}, not in the flow's report, worst path {start} to {end}", flush=True)
                continue
            if figure not in flow:
                fail(f"{arguments.final_report} has no {figure}")
                continue
            difference = slack - flow[figure]
            text += f", flow {flow[figure]:+.1f} ps ({difference:+.2f}), worst path {start} to {end}"
            if abs(difference) > arguments.tolerance:
                fail(f"{text}, more than {arguments.tolerance:.0f} ps from the flow")
            else:
                print(f"slack {name}: {text}", flush=True)

    if failures:
        print(f"FAIL slack {name}: failures {failures}", flush=True)
        return 1
    print(f"PASS slack {name}: every flow figure within {arguments.tolerance:.0f} ps", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
