"""Read the report of the strict antenna deck (make gds_antennas) and judge it.

Usage: python3 gds_antennas.py REPORT.lyrdb DECK.log MARKERS.tsv

Fails (exit 1) when the deck did not run to its last rule, when the report lacks a rule that the
deck checks, when an item cannot be read, or when any gate is reported. Each reported gate is
printed once, with the first layer on which its cumulative ratio passes the kit's limit and the
ratios of the layers beneath; MARKERS.tsv lists them for naming on the database.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUM = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
             "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
METAL_OWN = {"Metal1": "m1_ratio", "Metal2": "m2_ratio", "Metal3": "m3_ratio", "Metal4": "m4_ratio",
             "Metal5": "m5_ratio", "TopMetal1": "tm1_ratio", "TopMetal2": "tm2_ratio"}
VIA_SUM = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
           "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
EXPECTED = (["Ant.a", "Ant.c", "Ant.g"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
            + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])
ORDER = {name: index for index, name in enumerate(
    ["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
    + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])}


def fail(message):
    print(f"FAIL gds antennas: {message}")
    sys.exit(1)


def main(report_path, log_path, markers_path):
    try:
        log = open(log_path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(f"no deck log: {error}")
    if "Executing rule Ant.i" not in log:
        fail(f"the deck did not reach its last rule (Ant.i) in {log_path}")
    try:
        root = ElementTree.parse(report_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the report cannot be read: {error}")

    limits = {}
    for category in root.find("categories"):
        name = category.findtext("name", "").strip("'")
        description = category.findtext("description", "")
        found = re.search(r"[:=] *([0-9]+(?:\.[0-9]+)?)\.?$", description.strip("'").strip())
        limits[name] = float(found.group(1)) if found else None
    missing = [name for name in EXPECTED if name not in limits]
    if missing:
        fail(f"the report lacks the rules {', '.join(missing)}")

    gates = {}
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((v for v in values if v.startswith("polygon: ") or v.startswith("box: ")), None)
        if category not in ORDER or polygon is None:
            fail(f"an item cannot be read: {category} in {cell}: {values[:1]}")
        ratios = {}
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        gate = gates.setdefault((cell, polygon), {"categories": [], "ratios": {}})
        gate["categories"].append(category)
        gate["ratios"].update(ratios)

    rows = []
    for (cell, polygon), gate in sorted(gates.items()):
        categories = sorted(gate["categories"], key=ORDER.get)
        first = categories[0]
        ratios = gate["ratios"]
        layer = first.split("_", 1)[1] if "_" in first else ""
        if layer in METAL_SUM:
            figure = ratios.get(METAL_SUM[layer])
            beneath = ", ".join(f"{m} {ratios[METAL_OWN[m]]:.1f}" for m in METALS[:METALS.index(layer) + 1]
                                if METAL_OWN[m] in ratios)
            detail = f"cumulative metal ratio {figure:.1f} at {layer} ({beneath})" if figure is not None else \
                f"{layer} (ratio not in the report)"
        elif layer in VIA_SUM:
            figure = ratios.get(VIA_SUM[layer])
            detail = f"cumulative via ratio {figure:.1f} at {layer}" if figure is not None else \
                f"{layer} (ratio not in the report)"
        else:
            figure = None
            detail = first
        numbers = [float(n) for n in re.findall(r"-?[0-9.]+", polygon.split(":", 1)[1])]
        xs, ys = numbers[0::2], numbers[1::2]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        print(f"FAIL antenna: {first}: gate at ({x:.3f}, {y:.3f}) in cell {cell}: {detail}, "
              f"against {limits.get(first)}; rules {' '.join(categories)}")
        rows.append((cell, x, y, first, "" if figure is None else f"{figure:.1f}"))

    with open(markers_path, "w", encoding="utf-8") as markers:
        for row in rows:
            markers.write("\t".join(str(field) for field in row) + "\n")
    if rows:
        print(f"gds antennas: {len(rows)} gates break the kit's antenna rules")
        sys.exit(1)
    print(f"gds antennas: no gate breaks the kit's antenna rules ({len(EXPECTED)} rules read)")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
