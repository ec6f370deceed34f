import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    if len(sys.argv) != 2:
        print("usage: spef_opens.py FILE.spef", file=sys.stderr)
        return 2
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    with open(sys.argv[1]) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                section = "net"
                net = fields[1]
                pins = []
                parent = {}
                nets += 1
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                groups = {find(parent, pin) for pin in pins}
                if len(pins) > 1 and len(groups) > 1:
                    opens.append((names.get(net, net), len(pins), len(groups)))
                section = None
            elif section == "*CONN" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                first = find(parent, fields[1])
                second = find(parent, fields[2])
                parent[first] = second
    if nets == 0:
        print("spef_opens: FAIL no net read from %s" % sys.argv[1])
        return 1
    for name, pin_count, group_count in opens:
        print("open %s %d pins in %d parts" % (name, pin_count, group_count))
    print("spef_opens: %d of %d nets split" % (len(opens), nets))
    return 0


if __name__ == "__main__":
    sys.exit(main())
