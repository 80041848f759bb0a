"""Copy a SPEF file without the parasitics of the listed nets.

Usage: eco_spef_filter.py NETS_FILE SPEF_IN SPEF_OUT

The ECO's edit stage reads the released extraction for every net that it
leaves as it was. A released net whose pins the edit changed keeps in that
extraction only the pins that it had, so a pin that the edit added to it
would be timed without its wire. This copy leaves such nets out, and the
edit stage then times them on placement estimates.

NETS_FILE holds one net name a line, as the database names it. Names are
compared without their escape characters. The copy fails unless the file has
a name map and every listed net that the map holds is left out.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    nets_path, spef_in, spef_out = sys.argv[1:]
    with open(nets_path) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    dropped_ids = set()
    in_map = False
    saw_map = False
    dropping = False
    dropped = 0
    kept = 0
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                saw_map = True
                target.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    if plain(fields[1]) in wanted:
                        dropped_ids.add(fields[0])
                    target.write(line)
                    continue
                if line.strip() == "":
                    target.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET "):
                if not saw_map:
                    sys.exit(f"eco_spef_filter: {spef_in} has no name map before its first net")
                net = line.split()[1]
                dropping = net in dropped_ids or plain(net) in wanted
                if dropping:
                    dropped += 1
                else:
                    kept += 1
            if not dropping:
                target.write(line)
            if dropping and line.startswith("*END"):
                dropping = False
    if not saw_map:
        sys.exit(f"eco_spef_filter: {spef_in} has no name map")
    if dropped != len(dropped_ids):
        sys.exit(f"eco_spef_filter: {len(dropped_ids)} listed nets are in the name map, {dropped} were left out")
    print(f"[eco] parasitics of {dropped} of {len(wanted)} listed nets left out, {kept} nets kept ({spef_out})")


if __name__ == "__main__":
    main()
