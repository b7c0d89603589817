"""Reading of flat gate netlists and LEF cell sizes, shared by the report and outline scripts."""
import gzip
import re
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def instances(netlist_path):
    """Yield (master, instance name) for every cell of a flat netlist."""
    for line in read_text(netlist_path).splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            yield match.group(1), match.group(2).lstrip("\\")


def masters(netlist_path):
    return Counter(master for master, _ in instances(netlist_path))
