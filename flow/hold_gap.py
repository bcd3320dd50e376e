"""Compare the flow's hold slack at FF with sign-off's, endpoint by endpoint."""
import argparse
import statistics
import sys


def flow_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            endpoint, slack = line.rstrip("\n").split("\t")
            slacks[endpoint] = float(slack)
    return slacks


def signoff_slacks(path):
    # rows: slack, min, hold, flag, slack in ns, endpoint, startpoint
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min" or fields[2] not in ("hold", "removal"):
                continue
            slacks[fields[5]] = min(slacks.get(fields[5], float("inf")), float(fields[4]) * 1000.0)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint and slack in ps, from hold_endpoints.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off timing run's table at FF")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    if not flow or not signoff:
        print("hold gap: no endpoints read", file=sys.stderr)
        return 1
    missing = [endpoint for endpoint in flow if endpoint not in signoff]
    if missing:
        print(f"hold gap: {len(missing)} endpoints have no sign-off slack (first: {missing[0]})", file=sys.stderr)
        return 1

    gaps = sorted(((flow[e] - signoff[e], e) for e in flow), reverse=True)
    values = [gap for gap, _ in gaps]
    print(f"{args.label} endpoints {len(values)}: flow minus sign-off hold slack, max {max(values):.2f} ps, "
          f"mean {statistics.mean(values):.2f} ps, min {min(values):.2f} ps")
    print(f"{args.label} worst sign-off slack among them {min(signoff[e] for e in flow):.2f} ps, "
          f"worst flow slack {min(flow.values()):.2f} ps")
    for gap, endpoint in gaps[:5]:
        print(f"  {gap:+6.2f} ps  {endpoint}  flow {flow[endpoint]:.2f}  sign-off {signoff[endpoint]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
