#!/usr/bin/env python3
"""ECO 2's checks of its changed nets and of hold on the paths it leaves alone."""

import argparse
import collections
import re
import sys

CLASSES = {"new", "gain", "lose", "both"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_rows(path, fields):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != fields:
                fail(f"{path}:{number}: {len(words)} fields, not {fields}")
            rows.append(words)
    if not rows:
        fail(f"{path} lists nothing")
    return rows


def pin_count(field):
    return 0 if field == "-" else len(field.split(","))


def read_nets(path):
    nets = {}
    for name, kind, added, removed in read_rows(path, 4):
        if kind not in CLASSES:
            fail(f"{path}: class {kind} of {name}")
        nets[plain(name)] = (kind, pin_count(added), pin_count(removed))
    return nets


# Patch's net list against the expected roles
def match(pattern, value):
    if pattern == "*":
        return value >= 1
    if pattern.endswith("+"):
        return value >= int(pattern[:-1])
    return value == int(pattern)


def check_nets(args):
    nets = read_nets(args.nets)
    roles = collections.defaultdict(list)
    for role, name, kind, added, removed in read_rows(args.roles, 5):
        if nets.get(plain(name)) != (kind, int(added), int(removed)):
            fail(f"{name} of role {role} differs between {args.roles} and {args.nets}")
        roles[role].append((kind, int(added), int(removed)))
    if sum(len(entries) for entries in roles.values()) != len(nets):
        fail(f"{args.roles} and {args.nets} list different nets")

    errors = []
    expected_roles = set()
    for role, count, kinds, added, removed in read_rows(args.expected, 5):
        expected_roles.add(role)
        entries = roles.get(role, [])
        added_total = sum(entry[1] for entry in entries)
        removed_total = sum(entry[2] for entry in entries)
        line = (f"{role}: {len(entries)} nets, classes {sorted({entry[0] for entry in entries})}, "
                f"+{added_total} -{removed_total}")
        good = (match(count, len(entries)) and all(entry[0] in kinds.split("|") for entry in entries)
                and match(added, added_total) and match(removed, removed_total))
        print(("  " if good else "  MISMATCH ") + line + f" (expected {count} {kinds} +{added} -{removed})")
        if not good:
            errors.append(role)
    for role in sorted(set(roles) - expected_roles):
        errors.append(role)
        print(f"  MISMATCH {role}: not expected")

    # The revision bit's reading pins leave one tie cell for the other
    low = roles.get("revision_low", [])
    high = roles.get("revision_high", [])
    if low and high:
        moved = sum(entry[2] for entry in low)
        gained = sum(entry[1] - (1 if entry[0] == "new" else 0) for entry in high)
        if moved != gained:
            errors.append("revision")
            print(f"  MISMATCH revision bit: {moved} pins leave the tie-low net, {gained} reach the tie-high")

    if errors:
        fail(f"changed nets differ from {args.expected} in {', '.join(errors)}")
    print(f"PASS changed nets: {len(nets)} nets in {len(roles)} roles as expected; nets_rerouted bound {len(nets)}")


# Wiring of the start and final DEF
def def_nets(path):
    """Wiring of every net, as a set of its routed segments, and the special nets' text."""
    wiring = {}
    special = []
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if re.match(r"(SPECIAL)?NETS\s+\d+\s*;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "SPECIALNETS":
                special.append(stripped)
                continue
            record.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(record)
                record = []
                name = plain(text.split()[1])
                segments = set()
                for part in re.split(r"\+\s*(?=[A-Z])", text):
                    if re.match(r"(ROUTED|FIXED|COVER|NOSHIELD)\b", part):
                        body = re.sub(r"^\w+\s*", "", part).rstrip("; ")
                        segments.update(segment.strip() for segment in body.split(" NEW "))
                wiring[name] = frozenset(segments)
    if not wiring:
        fail(f"{path} has no NETS section")
    return wiring, special


def check_wiring(args):
    listed = set(read_nets(args.nets))
    start, start_special = def_nets(args.start)
    final, final_special = def_nets(args.final)
    changed = {name for name in set(start) | set(final) if start.get(name) != final.get(name)}
    print(f"nets whose wiring differs: {len(changed)}; patch list: {len(listed)}")
    errors = []
    for name in sorted(changed - listed):
        errors.append(f"{name} rerouted but not in the patch")
    for name in sorted(listed - changed):
        errors.append(f"{name} in the patch but its wiring is unchanged")
    if start_special != final_special:
        errors.append("special wiring differs")
    for error in errors:
        print(f"  {error}")
    if errors:
        fail(f"changed wiring differs from {args.nets}")
    print(f"PASS changed wiring: the {len(changed)} nets of the patch and no other")


# Fan-out of the changed nets in the final netlist
def lef_pins(paths):
    """Pin directions by cell, and the cells that are clocked or are blocks."""
    directions = collections.defaultdict(dict)
    clocked = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    if pin.lower() in ("clk", "clk0", "clk1"):
                        clocked.add(macro)
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    clocked.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions, clocked


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    body = text[header.end():]
    outputs = set()
    for match_ in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        outputs.update(plain(name.strip()) for name in match_.group(2).split(","))
    instances = {}
    for match_ in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match_.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = plain(pin.group(2))
        instances[plain(name)] = (cell, pins)
    for match_ in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        instances[f"assign {match_.group(1)}"] = ("assign", {"Y": plain(match_.group(1)), "A": plain(match_.group(2))})
    return instances, outputs


def touched_endpoints(netlist, lef, changed):
    directions, clocked = lef_pins(lef)
    directions["assign"] = {"Y": "OUTPUT", "A": "INPUT"}
    instances, outputs = read_netlist(netlist)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            sys.exit(f"FAIL cell {cell} of {name} is in no LEF")
        for pin, net in pins.items():
            if directions[cell].get(pin) == "INPUT":
                loads[net].append(name)
    reached_instances = set()
    reached_nets = set()
    pending = list(changed)
    while pending:
        net = pending.pop()
        if net in reached_nets:
            continue
        reached_nets.add(net)
        for name in loads.get(net, []):
            if name in reached_instances:
                continue
            reached_instances.add(name)
            cell, pins = instances[name]
            if cell in clocked:
                continue
            for pin, out in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    pending.append(out)
    ports = {net for net in reached_nets if net in outputs}
    return reached_instances, ports


def read_hold(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(\((?:MET|VIOLATED)\))?\s*$",
                             line)
            if found:
                endpoint = plain(found.group(1))
                slack = float(found.group(4))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"no endpoint read from {path}")
    return slacks


def unchanged(endpoint, instances, ports):
    if "/" in endpoint:
        return endpoint.rsplit("/", 1)[0] not in instances
    return endpoint not in ports


def check_hold(args):
    if len(args.base) != len(args.eco):
        fail("--base and --eco come in pairs")
    changed = set(read_nets(args.nets))
    instances, ports = touched_endpoints(args.netlist, args.lef, changed)
    errors = 0
    better = 0
    for base_path, eco_path in zip(args.base, args.eco):
        base = read_hold(base_path)
        eco = read_hold(eco_path)
        kept = {endpoint for endpoint in set(base) | set(eco) if unchanged(endpoint, instances, ports)}
        changed_ends = len(set(base) | set(eco)) - len(kept)
        missing = sorted(endpoint for endpoint in kept if endpoint not in base or endpoint not in eco)
        worst = (0.0, None)
        for endpoint in kept - set(missing):
            delta = eco[endpoint] - base[endpoint]
            if abs(delta) > abs(worst[0]):
                worst = (delta, endpoint)
        off = sorted((endpoint for endpoint in kept - set(missing)
                      if abs(eco[endpoint] - base[endpoint]) > args.tolerance),
                     key=lambda endpoint: -abs(eco[endpoint] - base[endpoint]))
        worse = [endpoint for endpoint in off if eco[endpoint] < base[endpoint]]
        common = kept - set(missing)
        base_worst = min(base[endpoint] for endpoint in common)
        eco_worst = min(eco[endpoint] for endpoint in common)
        print(f"{eco_path}: {len(kept)} unchanged endpoints, {changed_ends} in the fan-out of the changed nets; "
              f"largest difference {worst[0]:+.3f} ps at {worst[1]}; worst slack base {base_worst:.3f}, "
              f"ECO {eco_worst:.3f}")
        for endpoint in missing[:20]:
            print(f"  {endpoint} timed on one side only")
        for endpoint in off[:20]:
            kind = "worse" if endpoint in worse else "MISS, better"
            print(f"  {endpoint}: base {base[endpoint]:.3f}, ECO {eco[endpoint]:.3f} ({kind})")
        errors += len(missing) + len(worse) + (abs(eco_worst - base_worst) > args.tolerance)
        better += len(off) - len(worse)
    if errors:
        fail(f"hold on unchanged paths: {errors} endpoints or worst slacks worse by more than "
             f"{args.tolerance} ps, or missing")
    if better:
        print(f"MISS per-endpoint equality: {better} endpoint slacks larger than the base's by more "
              f"than {args.tolerance} ps")
    print(f"PASS hold on unchanged paths: none worse than the base's by more than {args.tolerance} ps, "
          f"worst slack of each mode within {args.tolerance} ps")


# A planted fault: every endpoint's slack moved
def shift_hold(args):
    moved = 0
    with open(args.report) as handle:
        lines = handle.readlines()
    with open(args.report, "w") as handle:
        for line in lines:
            found = re.match(r"^(\S+\s+(?:\(\S+\)\s+)?-?[\d.]+\s+-?[\d.]+\s+)(-?[\d.]+)(.*)$", line.rstrip("\n"))
            if found:
                line = f"{found.group(1)}{float(found.group(2)) + args.by:.3f}{found.group(3)}\n"
                moved += 1
            handle.write(line)
    if not moved:
        fail(f"no endpoint in {args.report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="patch's net list against the expected roles")
    nets.add_argument("--expected", required=True)
    nets.add_argument("--roles", required=True)
    nets.add_argument("--nets", required=True)

    wiring = commands.add_parser("wiring", help="nets rerouted between two DEFs against the patch's list")
    wiring.add_argument("--start", required=True)
    wiring.add_argument("--final", required=True)
    wiring.add_argument("--nets", required=True)

    hold = commands.add_parser("hold", help="hold slack of unchanged endpoints against the base")
    hold.add_argument("--netlist", required=True)
    hold.add_argument("--nets", required=True)
    hold.add_argument("--lef", nargs="+", required=True)
    hold.add_argument("--base", action="append", required=True)
    hold.add_argument("--eco", action="append", required=True)
    hold.add_argument("--tolerance", type=float, default=1.0, help="ps")

    shift = commands.add_parser("shift", help="move every endpoint's slack in a hold report, in place")
    shift.add_argument("report")
    shift.add_argument("--by", type=float, required=True, help="ps")

    args = parser.parse_args()
    {"nets": check_nets, "wiring": check_wiring, "hold": check_hold, "shift": shift_hold}[args.command](args)


if __name__ == "__main__":
    main()
