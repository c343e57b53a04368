import re
import sys

# PLACED INSTANCES
# Counts the components of a final DEF by kind, fill cells left out. The partition's count is taken
# once for each of its copies at the top.
port_def, top_def = sys.argv[1], sys.argv[2]


def kinds(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    counts = {}
    for name, master in re.findall(r"\n\s*- (\S+) (\S+) ", section):
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            kind = "fill"
        elif master.startswith("RM_IHPSG13"):
            kind = "SRAM"
        elif master == "s4rx_port":
            kind = "partition"
        elif master.startswith("sg13g2_tap") or "tapcell" in name.lower():
            kind = "tap"
        elif master.startswith("sg13g2_antenna"):
            kind = "antenna diode"
        elif "clkbuf" in name or "clkload" in name or master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            kind = "clock tree and gates"
        elif re.match(r"^sg13g2_s?df", master) or re.match(r"^sg13g2_dl[lh]", master):
            kind = "register or latch"
        elif re.search(r"(hold|rebuffer|split|input|output|fanout|wire|max_length|max_cap|load_slew|place)\d", name) \
                or master.startswith("sg13g2_dlygate"):
            kind = "repair buffer"
        else:
            kind = "logic"
        counts[kind] = counts.get(kind, 0) + 1
    return counts


port = kinds(port_def)
top = kinds(top_def)
order = ["logic", "register or latch", "clock tree and gates", "repair buffer", "tap", "antenna diode", "SRAM"]
print(f"{'kind':24s} {'s4rx_port':>10s} {'s4rx own':>10s} {'4 x port + top':>15s}")
for kind in order:
    print(f"{kind:24s} {port.get(kind, 0):10d} {top.get(kind, 0):10d} {4 * port.get(kind, 0) + top.get(kind, 0):15d}")
port_total = sum(count for kind, count in port.items() if kind in order)
top_total = sum(count for kind, count in top.items() if kind in order)
print(f"{'placed instances':24s} {port_total:10d} {top_total:10d} {4 * port_total + top_total:15d}")
print(f"{'fill (left out)':24s} {port.get('fill', 0):10d} {top.get('fill', 0):10d}")
unknown = set(port) | set(top)
unknown -= set(order) | {"fill", "partition"}
if unknown:
    sys.exit(f"unclassified kinds: {sorted(unknown)}")
