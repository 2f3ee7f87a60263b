# ---------------------------------------------------------------------------
# cell_mix.py - instance count and threshold-voltage share of a level
# ---------------------------------------------------------------------------

import collections
import re
import sys

SLVT_LIMIT_PCT = 28.0
MACROS_EXPECTED = 34
INSTANCES_ESTIMATE = 102000
# Twice the estimate, as the level limits set their cell ceilings
INSTANCES_CEILING = 2 * INSTANCES_ESTIMATE
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
MACRO = re.compile(r"^fake")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def instances_of_verilog(text):
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)


def instances_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("cell_mix: the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)


# Kinds: physical cells, one count per flavour, macros, and hardened blocks
# (any other master), which the instance count leaves out
def mix(path):
    text = open(path).read()
    masters = instances_of_def(text) if path.endswith(".def") else instances_of_verilog(text)
    masters = [master for master in masters if master not in ("module", "input", "output", "wire", "assign")]
    counts = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            counts["physical"] += 1
        elif match := FLAVOUR.search(master):
            counts[NAMES[match[1]]] += 1
        elif MACRO.match(master):
            counts["macro"] += 1
        else:
            counts["block"] += 1
            counts["block " + master] += 1
    counts["instances"] = sum(counts[kind] for kind in ("LVT", "RVT", "SLVT", "SRAM", "macro"))
    if not counts["instances"]:
        sys.exit(f"cell_mix: no instance found in {path}")
    return counts


def slvt_share(counts):
    return 100.0 * counts["SLVT"] / counts["instances"]


def report(counts):
    logic = counts["instances"]
    print(f"{'instances':<12}{logic:>8}")
    for kind in ("LVT", "RVT", "SLVT", "SRAM", "macro", "block", "physical"):
        print(f"{kind:<12}{counts[kind]:>8}{100.0 * counts[kind] / logic:>8.1f} %")
    print(f"SLVT share {slvt_share(counts):.1f} % of {logic} instances (limit {SLVT_LIMIT_PCT:g} %)")
    return slvt_share(counts) <= SLVT_LIMIT_PCT


# ---------------------------------------------------------------------------
# Top with its engines, from the final DEFs
# ---------------------------------------------------------------------------

def levels(top_path, engine_path):
    top = mix(top_path)
    engine = mix(engine_path)
    engine_name = re.search(r"^DESIGN\s+(\S+)", open(engine_path).read(), re.M)[1]
    copies = top["block " + engine_name]
    total = collections.Counter(top)
    for kind in ("LVT", "RVT", "SLVT", "SRAM", "macro", "physical", "instances"):
        total[kind] += copies * engine[kind]

    passed = True
    top_name = re.search(r"^DESIGN\s+(\S+)", open(top_path).read(), re.M)[1]
    for name, counts in ((top_name, top), (engine_name, engine), ("total", total)):
        print(f"FIGURE slvt_pct_{name} {slvt_share(counts):.1f}")
        if slvt_share(counts) > SLVT_LIMIT_PCT:
            print(f"FAIL cell_mix: SLVT {slvt_share(counts):.1f} % of {name}, limit {SLVT_LIMIT_PCT:g} %")
            passed = False
    print(f"FIGURE engine_copies {copies}")
    print(f"FIGURE placed_instances {total['instances']} (estimate {INSTANCES_ESTIMATE})")
    if total["instances"] > INSTANCES_CEILING:
        print(f"FAIL cell_mix: {total['instances']} placed instances, ceiling {INSTANCES_CEILING}")
        passed = False
    print(f"FIGURE physical_cells {total['physical']}")
    print(f"FIGURE macros {total['macro']}")
    if total["macro"] != MACROS_EXPECTED:
        print(f"FAIL cell_mix: {total['macro']} macros, expected {MACROS_EXPECTED}")
        passed = False
    return passed


if sys.argv[1] == "--levels":
    passed = levels(sys.argv[2], sys.argv[3])
else:
    passed = report(mix(sys.argv[1]))
print("PASS cell_mix" if passed else "FAIL cell_mix")
sys.exit(0 if passed else 1)
