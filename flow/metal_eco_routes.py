#!/usr/bin/env python3
"""Hold every untouched wire of a metal-only ECO, and splice the routed nets back.

hold:   DEF of the edited database, touched nets -> DEF in which every other net keeps its connections and
        its wires become fixed special wiring of the same net, so that the router sees them as shapes it
        must not move and routes only the touched nets.
splice: DEF of the edited database, routed scratch DEF, touched nets -> the edited DEF with the touched
        nets' new wiring, every other net's wiring as it was.
"""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return text[:start + 1], text[start + 1:end + 1], text[end + 1:]


def split_nets(block):
    """The NETS section's header line and its entries, each as (name, text)."""
    lines = block.splitlines(keepends=True)
    header = lines[0]
    entries = []
    current = None
    for line in lines[1:]:
        match = NET_START.match(line)
        if match and (current is None or current[1].rstrip().endswith(";")):
            current = [match.group(1), line]
            entries.append(current)
        else:
            if current is None:
                sys.exit(f"metal eco routes: text before the first net: {line.strip()}")
            current[1] += line
    for name, entry in entries:
        if not entry.rstrip().endswith(";"):
            sys.exit(f"metal eco routes: net {name} does not end")
    return header, [tuple(e) for e in entries]


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
            routing = False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = int(round(float(words[1]) * 1000))
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
    return widths


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def route_part(entry):
    """The connections and properties of a net entry, and its wiring text (without the ';')."""
    body = entry.rstrip()
    if not body.endswith(";"):
        sys.exit("metal eco routes: entry without ';'")
    body = body[:-1]
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    if not match:
        return body, ""
    return body[:match.start()], body[match.start():]


def special_wiring(wiring, widths, dbu_check):
    """Regular wiring text -> special wiring text of the same shapes."""
    tokens = TOKEN.findall(wiring)
    position = 0
    out = []

    def emit(text):
        out.append(text)

    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            kind = tokens[position + 1]
            if kind not in ("ROUTED", "FIXED", "COVER"):
                sys.exit(f"metal eco routes: wiring kind {kind}")
            position += 2
            continue
        if token == "NEW":
            position += 1
            continue
        layer = token
        if layer not in widths:
            sys.exit(f"metal eco routes: layer {layer} has no width")
        width = widths[layer]
        position += 1
        while position < len(tokens) and tokens[position] in ("TAPER",):
            position += 1
        if position < len(tokens) and tokens[position] in ("STYLE", "TAPERRULE", "MASK"):
            sys.exit(f"metal eco routes: {tokens[position]} is not handled")
        points = []
        last = None
        while position < len(tokens) and tokens[position] == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) != 2:
                sys.exit(f"metal eco routes: point with extension {values}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            position = close + 1
        if not points:
            sys.exit(f"metal eco routes: no point after {layer}")
        # Segments: each end extends by half the width, as regular wiring does.
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2 and y1 == y2:
                continue
            if x1 != x2 and y1 != y2:
                sys.exit("metal eco routes: diagonal segment")
            if y1 == y2:
                low, high = sorted((x1, x2))
                emit(f"NEW {layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )")
            else:
                low, high = sorted((y1, y2))
                emit(f"NEW {layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )")
        x, y = points[-1]
        if position < len(tokens) and tokens[position] == "RECT":
            close = tokens.index(")", position)
            dx1, dy1, dx2, dy2 = map(int, tokens[position + 2:close])
            position = close + 1
            x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
            # A patch is written as a flush-ended path along whichever side leaves an even width.
            if (y2 - y1) % 2 == 0 and (y1 + y2) % 2 == 0:
                emit(f"NEW {layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
            elif (x2 - x1) % 2 == 0 and (x1 + x2) % 2 == 0:
                emit(f"NEW {layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
            else:
                sys.exit(f"metal eco routes: patch {x1} {y1} {x2} {y2} has no even side")
        elif position < len(tokens) and tokens[position] not in ("NEW", "+"):
            via = tokens[position]
            position += 1
            emit(f"NEW {layer} 0 ( {x} {y} ) {via}")
        elif len(points) == 1:
            sys.exit(f"metal eco routes: lone point on {layer}")
    if not out:
        return ""
    out[0] = "+ FIXED " + out[0][len("NEW "):]
    return "\n      ".join(out)


def hold(args):
    text = open(args.def_in).read()
    touched = set(open(args.nets).read().split())
    widths = layer_widths(args.tech_lef)
    head, nets, tail = sections(text)
    header, entries = split_nets(nets)
    held = []
    kept = []
    found = set()
    for name, entry in entries:
        connections, wiring = route_part(entry)
        if name in touched:
            found.add(name)
            if wiring:
                sys.exit(f"metal eco routes: touched net {name} still has wires")
            kept.append(entry)
            continue
        if not wiring:
            kept.append(entry)
            continue
        special = special_wiring(wiring, widths, None)
        kept.append(connections.rstrip() + " ;\n")
        if special:
            held.append(f"    - {name}\n      {special} ;\n")
    missing = touched - found
    if missing:
        sys.exit(f"metal eco routes: touched nets not in the DEF: {sorted(missing)[:5]}")
    # The held wiring joins the special nets, whose count grows by as many.
    match = re.search(r"\nSPECIALNETS (\d+) ;\n", head)
    if not match:
        sys.exit("metal eco routes: no SPECIALNETS before NETS")
    end = head.index("\nEND SPECIALNETS", match.end())
    count = int(match.group(1)) + len(held)
    head = (head[:match.start()] + f"\nSPECIALNETS {count} ;\n" + head[match.end():end + 1]
            + "".join(held) + head[end + 1:])
    with open(args.out, "w") as handle:
        handle.write(head + header + "".join(kept) + tail)
    print(f"metal eco routes: {len(held)} nets held as special wiring, {len(touched)} left to route")


def splice(args):
    touched = set(open(args.nets).read().split())
    head, nets, tail = sections(open(args.def_in).read())
    header, entries = split_nets(nets)
    _, routed_nets, _ = sections(open(args.routed).read())
    _, routed_entries = split_nets(routed_nets)
    routed = {name: entry for name, entry in routed_entries if name in touched}
    missing = touched - set(routed)
    if missing:
        sys.exit(f"metal eco routes: nets missing from the routed DEF: {sorted(missing)[:5]}")
    unrouted = [name for name, entry in routed.items() if not route_part(entry)[1]]
    out = []
    for name, entry in entries:
        if name in touched:
            connections, _ = route_part(entry)
            _, wiring = route_part(routed[name])
            out.append(connections.rstrip() + ("\n      " + wiring.strip() if wiring else "") + " ;\n")
        else:
            out.append(entry)
    with open(args.out, "w") as handle:
        handle.write(head + header + "".join(out) + tail)
    print(f"metal eco routes: {len(routed)} nets spliced, {len(unrouted)} without wires: {' '.join(sorted(unrouted))}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    h = sub.add_parser("hold")
    h.add_argument("def_in")
    h.add_argument("nets")
    h.add_argument("--tech-lef", required=True)
    h.add_argument("-o", "--out", required=True)
    s = sub.add_parser("splice")
    s.add_argument("def_in")
    s.add_argument("routed")
    s.add_argument("nets")
    s.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
