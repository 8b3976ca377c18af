#!/usr/bin/env python3
"""Take the changed nets' wiring out of the routing session's DEF, for eco/finish.tcl to splice in."""
import argparse
import re
import sys


def net_entries(lines):
    """Start and end line (exclusive) of each net in the NETS section, by name."""
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS\n", start)
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        if line.startswith("    - "):
            current = line.split()[1]
            entries[current] = [number, number + 1]
        elif current is not None:
            entries[current][1] = number + 1
    return entries


def layers(text):
    found = set()
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+) \(([^)]*)\)(?: \(([^)]*)\))?(?: (\w+))?", text):
        layer, first, second, via = match.groups()
        if via and re.match(r"VIA\d\d", via):
            found.update(("M" + via[3], "V" + via[3], "M" + via[4]))
            if second:
                found.add(layer)
        else:
            found.add(layer)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    args = parser.parse_args()

    edited = open(args.edited).readlines()
    routed = open(args.routed).readlines()
    changed = open(args.changed).read().split()
    edited_nets = net_entries(edited)
    routed_nets = net_entries(routed)

    entries = []
    for name in changed:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"splice: net {name} missing from {'the edited' if name not in edited_nets else 'the routed'} DEF")
        start, end = routed_nets[name]
        text = routed[start:end]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"splice: net {name} was not routed")
        old_start, old_end = edited_nets[name]
        if edited[old_start].rstrip(" ;\n") != text[0].rstrip(" ;\n"):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        entries.extend(text)
        old_layers = sorted(layers("".join(edited[old_start:old_end])))
        new_layers = sorted(layers("".join(text)))
        print(f"{name}: before {' '.join(old_layers) or '-'}, after {' '.join(new_layers) or '-'}")

    header = [line for line in routed[:routed_nets[changed[0]][0]]
              if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS"))]
    with open(args.output, "w") as output:
        output.writelines(header)
        output.write(f"NETS {len(changed)} ;\n")
        output.writelines(entries)
        output.write("END NETS\nEND DESIGN\n")
    print(f"splice: wiring of {len(changed)} nets")


if __name__ == "__main__":
    main()
