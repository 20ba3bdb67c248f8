#!/usr/bin/env python3
import argparse
import re
import sys

# PIN GROUPS
GROUPS = [
    ("west flits", r"^in_(valid|header|data)"),
    ("west credit", r"^in_credit$"),
    ("east flits", r"^tx_(valid|data)"),
    ("east credit and acknowledgments", r"^(tx_credit|ack_)"),
    ("ring", r"^(ring_|port_id)"),
    ("scan and test", r"^(scan_|test_mode)"),
    ("clocks and resets", r"^(core_clk|ring_clk|core_rst_n|ring_rst_n)$"),
]
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position and text[position:match.start()].strip():
            raise ValueError(f"unparsed text at offset {position}")
        position = match.end()
        if match.group(1):
            continue
        yield match.group(2) or match.group(3) or match.group(4)
    if text[position:].strip():
        raise ValueError(f"unparsed text at offset {position}")


def parse(text):
    """Returns the top group as (name, arguments, attributes, children)."""
    stream = list(tokens(text.replace("\\\n", " ")))
    index = 0

    def group():
        nonlocal index
        name = stream[index]
        assert stream[index + 1] == "(", f"group {name} without arguments"
        index += 2
        arguments = []
        while stream[index] != ")":
            if stream[index] != ",":
                arguments.append(stream[index].strip('"'))
            index += 1
        index += 1
        if stream[index] == ";":
            index += 1
            return (name, arguments, {}, [])
        assert stream[index] == "{", f"group {name} without body"
        index += 1
        attributes = {}
        children = []
        while stream[index] != "}":
            key = stream[index]
            if stream[index + 1] == ":":
                values = []
                index += 2
                while stream[index] != ";":
                    values.append(stream[index].strip('"'))
                    index += 1
                attributes[key] = " ".join(values)
                index += 1
            elif stream[index + 1] == "(":
                start = index
                depth = 0
                probe = index + 1
                while True:
                    if stream[probe] == "(":
                        depth += 1
                    elif stream[probe] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    probe += 1
                if stream[probe + 1] == "{":
                    children.append(group())
                else:
                    arguments_of = [item.strip('"') for item in stream[start + 2:probe] if item != ","]
                    attributes.setdefault(key, [])
                    if isinstance(attributes[key], list):
                        attributes[key].append(arguments_of)
                    index = probe + 1
                    if stream[index] == ";":
                        index += 1
            else:
                raise ValueError(f"unexpected token {key!r} in group {name}")
        index += 1
        return (name, arguments, attributes, children)

    return group()


def arcs(path):
    with open(path) as handle:
        library = parse(handle.read())
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    found = {}
    for pin in cells[0][3]:
        if pin[0] not in ("pin", "bus"):
            continue
        members = [pin] if pin[0] == "pin" else [child for child in pin[3] if child[0] == "pin"] or [pin]
        for member in members:
            for timing in member[3]:
                if timing[0] != "timing":
                    continue
                key_base = (member[1][0], timing[2].get("related_pin", ""), timing[2].get("timing_type", ""),
                            timing[2].get("timing_sense", ""))
                for table in timing[3]:
                    values = []
                    for row in table[2].get("values", []):
                        for item in row:
                            values.extend(float(value) for value in item.split(","))
                    found[key_base + (table[0],)] = values
    if not found:
        raise ValueError(f"{path}: no timing arcs")
    return found


# Every table of every timing group of every pin is compared value by value.
def main():
    parser = argparse.ArgumentParser(usage="compare_views.py USED FINAL [--tolerance PS] [--report]")
    parser.add_argument("used")
    parser.add_argument("final")
    parser.add_argument("--tolerance", type=float, default=5.0)
    # With --report an arc that moved beyond the tolerance is listed and does
    # not fail; an arc in one view only, or a view that cannot be read, still
    # fails.
    parser.add_argument("--report", action="store_true")
    options = parser.parse_args()
    try:
        used = arcs(options.used)
        final = arcs(options.final)
    except (OSError, ValueError, AssertionError, IndexError) as error:
        print(f"VIEWS FAIL: {error}")
        return 1
    faults = []
    moved = []
    for key in sorted(set(used) ^ set(final)):
        faults.append(f"arc {'/'.join(key)} is in only one view")
    worst = {}
    for key in sorted(set(used) & set(final)):
        if len(used[key]) != len(final[key]):
            faults.append(f"arc {'/'.join(key)} has tables of different size")
            continue
        change = max((abs(a - b) for a, b in zip(used[key], final[key])), default=0.0)
        group = next((name for name, pattern in GROUPS if re.match(pattern, key[0])), None)
        if group is None:
            faults.append(f"pin {key[0]} belongs to no pin group")
            continue
        if change > worst.get(group, (-1.0,))[0]:
            worst[group] = (change, "/".join(key))
        if change > options.tolerance:
            moved.append(f"arc {'/'.join(key)} moved {change:.1f} ps")
    for name, _ in GROUPS:
        if name in worst:
            print(f"{name:34s} {worst[name][0]:7.1f} ps  {worst[name][1]}")
    print(f"{len(set(used) & set(final))} arcs compared, tolerance {options.tolerance:g} ps")
    for fault in (faults + moved)[:40]:
        print(f"  {fault}")
    if faults or (moved and not options.report):
        print(f"VIEWS FAIL: {len(faults) + len(moved)} faults")
        return 1
    if moved:
        print(f"VIEWS MOVED: {len(moved)} arcs beyond {options.tolerance:g} ps, reported")
        return 0
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
