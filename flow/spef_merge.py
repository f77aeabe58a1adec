"""Routed and estimated parasitics in one SPEF

A net keeps its extracted network where its pins are those it had when it
was extracted, and takes its placement estimate otherwise. Coupling
capacitance goes to ground, as read_spef does by default.

  python3 flow/spef_merge.py --routed R.spef --estimate E.spef --out M.spef
"""

import argparse
import re
import sys

UNIT_SCALE = {
    "S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15,
    "F": 1.0, "PF": 1e-12, "FF": 1e-15,
    "OHM": 1.0, "KOHM": 1e3,
    "H": 1.0, "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6,
}
MAPPED = re.compile(r"\*(\d+)")


def plain(name):
    """A name without its escapes: extraction escapes dots, the estimate does not."""
    return name.replace("\\", "")


class Spef:
    """One SPEF file: its header, units, name map, and where each net lies.

    A net's block is read again from the file when it is written, so that
    neither file is held in memory whole."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.units = {}
        self.nets = {}
        self.order = []
        self.file = open(path, "rb")
        self.read()

    def name(self, token):
        return MAPPED.sub(lambda m: self.names.get(m.group(1), m.group(0)), token)

    def read(self):
        section = "header"
        net = None
        spef = self.file
        while True:
            start = spef.tell()
            raw = spef.readline()
            if not raw:
                break
            line = raw.decode()
            text = line.strip()
            if section == "map":
                words = text.split(None, 1)
                if len(words) == 2 and MAPPED.fullmatch(words[0]):
                    self.names[words[0][1:]] = words[1].strip()
                    continue
                if not text:
                    continue
                section = "nets" if text.startswith("*D_NET") else "header"
            if section == "header":
                if text.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                if text.startswith("*D_NET"):
                    section = "nets"
                else:
                    words = text.split()
                    if len(words) == 3 and words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                        self.units[words[0]] = float(words[1]) * UNIT_SCALE[words[2].upper()]
                    self.header.append(line)
                    continue
            if text.startswith("*D_NET"):
                if net is not None:
                    raise SystemExit(f"spef_merge: {self.path}: net {net[0]} has no *END")
                net = [plain(self.name(text.split()[1])), start, set(), None]
                continue
            if net is None:
                if text:
                    raise SystemExit(f"spef_merge: {self.path}: line outside a net: {text}")
                continue
            if text.startswith("*CONN"):
                net[3] = "conn"
            elif text.startswith("*CAP") or text.startswith("*RES"):
                net[3] = None
            elif net[3] == "conn" and (text.startswith("*I") or text.startswith("*P")):
                net[2].add(plain(self.name(text.split()[1])))
            elif text.startswith("*END"):
                self.nets[net[0]] = (net[1], frozenset(net[2]))
                self.order.append(net[0])
                net = None
        if net is not None:
            raise SystemExit(f"spef_merge: {self.path}: net {net[0]} has no *END")
        for key in ("*C_UNIT", "*R_UNIT"):
            if key not in self.units:
                raise SystemExit(f"spef_merge: {self.path}: no {key}")

    def pins(self, net):
        """The net's connections, as a set of names without escapes."""
        return self.nets[net][1]

    def block(self, net):
        """The net's name as written, its total capacitance and its lines."""
        self.file.seek(self.nets[net][0])
        words = self.file.readline().decode().split()
        lines = []
        while True:
            raw = self.file.readline()
            if not raw:
                raise SystemExit(f"spef_merge: {self.path}: net {net} has no *END")
            text = raw.decode().strip()
            if text.startswith("*END"):
                return self.name(words[1]), float(words[2]), lines
            if text:
                lines.append(text)


def block_lines(spef, net, cap_scale, res_scale, ground_coupling):
    """The net's block with full names and values in the output's units."""
    written, total, lines = spef.block(net)
    out = [f"*D_NET {written} {total * cap_scale:.6g}"]
    own = spef.pins(net)
    section = None
    for text in lines:
        if text.startswith("*CONN") or text.startswith("*CAP") or text.startswith("*RES"):
            section = text.split()[0]
            out.append(section)
            continue
        words = [spef.name(word) for word in text.split()]
        if section == "*CONN":
            for index, word in enumerate(words):
                if word == "*L" and index + 1 < len(words):
                    words[index + 1] = f"{float(words[index + 1]) * cap_scale:.6g}"
        elif section == "*CAP":
            if len(words) == 4:
                if not ground_coupling:
                    raise SystemExit(f"spef_merge: coupling capacitance in {spef.path}, net {net}")
                # Keep the node of this net: an inner node or one of its pins
                first, second = words[1], words[2]
                def ours(node):
                    return plain(node).startswith(net + ":") or plain(node) in own
                if not ours(first) and ours(second):
                    first = second
                words = [words[0], first, words[3]]
            if len(words) != 3:
                raise SystemExit(f"spef_merge: {spef.path}: unread *CAP line in {net}: {text}")
            words[2] = f"{float(words[2]) * cap_scale:.6g}"
        elif section == "*RES":
            if len(words) != 4:
                raise SystemExit(f"spef_merge: {spef.path}: unread *RES line in {net}: {text}")
            words[3] = f"{float(words[3]) * res_scale:.6g}"
        out.append(" ".join(words))
    out.append("*END")
    return out


def merge(routed_path, estimate_path, out_path):
    routed = Spef(routed_path)
    estimate = Spef(estimate_path)
    kept = 0
    estimated = 0
    cap = {}
    res = {}
    for name, spef in (("routed", routed), ("estimate", estimate)):
        cap[name] = spef.units["*C_UNIT"] / estimate.units["*C_UNIT"]
        res[name] = spef.units["*R_UNIT"] / estimate.units["*R_UNIT"]
    with open(out_path, "w") as out:
        for line in estimate.header:
            out.write(estimate.name(line) if line.startswith("*") and MAPPED.match(line) else line)
        out.write("\n")
        for net in estimate.order:
            if net in routed.nets and routed.pins(net) == estimate.pins(net):
                lines = block_lines(routed, net, cap["routed"], res["routed"], True)
                kept += 1
            else:
                lines = block_lines(estimate, net, cap["estimate"], res["estimate"], False)
                estimated += 1
            out.write("\n".join(lines) + "\n\n")
    return kept, estimated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kept, estimated = merge(args.routed, args.estimate, args.out)
    if kept + estimated == 0:
        raise SystemExit("spef_merge: the estimate names no net")
    print(f"spef_merge: {kept} nets extracted, {estimated} estimated")


if __name__ == "__main__":
    sys.exit(main())
