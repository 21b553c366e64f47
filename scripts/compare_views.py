import argparse
import bisect
import re
import sys
from pathlib import Path

# Operating point at which the tables are read: the clock and data
# transitions at the block's pins (ps) and the load on each output (fF, the
# set_load of the constraints).
CLOCK_SLEW = 20.0
DATA_SLEW = 10.0
OUTPUT_LOAD = 5.0

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    sys.exit(f"FAIL compare_views: {message}")


# LIBERTY
# Groups as (name, arguments, attributes, children); complex attributes
# such as values(...) are kept as attributes holding their argument list.

def parse(path):
    text = Path(path).read_text().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child_attributes, child_children = group()
                    position += 1
                    children.append((name, arguments, child_attributes, child_children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name] = arguments
            else:
                fail(f"unexpected token {tokens[position]!r} in {path}")
        return attributes, children

    attributes, children = group()
    if len(children) != 1 or children[0][0] != "library":
        fail(f"{path} holds no single library group")
    return children[0]


def numbers(argument):
    return [float(value) for value in ",".join(argument).replace(" ", "").split(",") if value]


def table_value(table, template, point):
    name, arguments, attributes, _ = table
    values = numbers(attributes["values"])
    if arguments and arguments[0] == "scalar":
        return values[0]
    variables = [template.get("variable_1"), template.get("variable_2")]
    indices = [numbers(attributes.get("index_1", template.get("index_1", []))),
               numbers(attributes.get("index_2", template.get("index_2", [])))]
    if not indices[1]:
        return interpolate(indices[0], values, point[variables[0]])
    rows = [values[row * len(indices[1]):(row + 1) * len(indices[1])] for row in range(len(indices[0]))]
    column = [interpolate(indices[1], row, point[variables[1]]) for row in rows]
    return interpolate(indices[0], column, point[variables[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(index, at) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    share = (at - low) / (high - low)
    return values[slot] + share * (values[slot + 1] - values[slot])


# ARCS
# For each pin: setup and hold at the clock, and the clock-to-output delay,
# late from the plain group and early from the one with an sdf_cond. Rise
# and fall are folded to the worse of the two.

POINT = {
    "related_pin_transition": CLOCK_SLEW,
    "constrained_pin_transition": DATA_SLEW,
    "input_net_transition": CLOCK_SLEW,
    "total_output_net_capacitance": OUTPUT_LOAD,
}


def arcs(path):
    _, _, _, groups = parse(path)
    templates = {arguments[0]: attributes for name, arguments, attributes, _ in groups
                 if name == "lu_table_template"}
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    found = {}
    for name, arguments, attributes, children in cells[0][3]:
        if name != "pin":
            continue
        pin = arguments[0]
        for group in children:
            if group[0] != "timing":
                continue
            timing = group[2]
            kind = timing.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                tables = ("rise_constraint", "fall_constraint")
                key = kind.split("_")[0]
                worse = max
            elif kind == "rising_edge":
                tables = ("cell_rise", "cell_fall")
                early = "sdf_cond" in timing
                key = "output_early" if early else "output_late"
                worse = min if early else max
            else:
                continue
            values = []
            for table in group[3]:
                if table[0] in tables:
                    template = templates.get(table[1][0], {}) if table[1] else {}
                    values.append(table_value(table, template, POINT))
            if values:
                found[(key, pin, timing.get("related_pin"))] = worse(values)
    return found


KINDS = [
    ("setup", "setup constraint", max),
    ("hold", "hold constraint", max),
    ("output_late", "clock to output, late", max),
    ("output_early", "clock to output, early", min),
]


def compare(flow_lib, signoff_lib):
    flow = arcs(flow_lib)
    signoff = arcs(signoff_lib)
    if set(flow) != set(signoff):
        fail(f"{flow_lib} and {signoff_lib} hold different arcs")
    rows = []
    for kind, text, worst in KINDS:
        keys = [key for key in flow if key[0] == kind]
        if not keys:
            fail(f"no {text} arcs in {flow_lib}")
        top = worst(keys, key=lambda key: flow[key])
        largest = max(keys, key=lambda key: abs(flow[key] - signoff[key]))
        rows.append((text, top[1], flow[top], signoff[top], flow[top] - signoff[top],
                     largest[1], flow[largest] - signoff[largest]))
    return rows


# PORT SLACK
# Sign-off's worst port paths from its own timing table, against the
# router's on sign-off's parasitics and on its own.

def signoff_ports(table):
    worst = {}
    for line in Path(table).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        delay, check, slack, end, start = fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]
        if check in ("output setup", "output hold"):
            kind = check.replace(" ", "_")
        elif check in ("setup", "hold") and "/" not in start and start not in ("rst_n", "presetn"):
            kind = f"input_{check}"
        else:
            continue
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, start, end)
    return worst


def router_ports(report):
    worst = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4:
            worst[fields[0]] = (float(fields[1]), fields[2], fields[3])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="views on the flow's extraction")
    parser.add_argument("--signoff-views", required=True, help="views on sign-off's extraction")
    parser.add_argument("--slack", required=True, help="folder of the router's port slack reports")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    args = parser.parse_args()

    print(f"Arcs read at a clock transition of {CLOCK_SLEW:g} ps, a data transition of {DATA_SLEW:g} ps "
          f"and an output load of {OUTPUT_LOAD:g} fF; values in ps.")
    print("flow: the view as built, on the flow's extraction; sign-off: the same view written on sign-off's SPEF.")
    for corner in ("ss", "tt", "ff"):
        rows = compare(Path(args.views) / f"dms_{corner}.lib", Path(args.signoff_views) / f"dms_{corner}.lib")
        print()
        print(f"{corner.upper()} arcs")
        print(f"  {'arc':<24} {'worst pin':<22} {'flow':>8} {'sign-off':>9} {'diff':>7}   largest diff")
        for text, pin, flow, signoff, diff, far_pin, far_diff in rows:
            print(f"  {text:<24} {pin:<22} {flow:8.2f} {signoff:9.2f} {diff:+7.2f}   {far_diff:+.2f} at {far_pin}")

        signoff = signoff_ports(Path(args.signoff) / "timing" / "func" / corner.upper() / "sta.tsv")
        on_signoff = router_ports(Path(args.slack) / f"{corner}_signoff_spef.txt")
        on_flow = router_ports(Path(args.slack) / f"{corner}_flow_spef.txt")
        print(f"{corner.upper()} worst port slack, functional mode")
        print(f"  {'paths':<13} {'sign-off':>9} {'router, sign-off SPEF':>22} {'router, flow SPEF':>18} {'diff':>7}   path")
        for kind in ("input_setup", "input_hold", "output_setup", "output_hold"):
            if kind not in signoff or kind not in on_signoff or kind not in on_flow:
                fail(f"no {kind} slack at {corner}")
            print(f"  {kind:<13} {signoff[kind][0]:9.2f} {on_signoff[kind][0]:22.2f} {on_flow[kind][0]:18.2f} "
                  f"{on_flow[kind][0] - on_signoff[kind][0]:+7.2f}   {on_flow[kind][1]} to {on_flow[kind][2]}")


if __name__ == "__main__":
    main()
