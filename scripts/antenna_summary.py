import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# RULES
# The cumulative ratio rules of the kit's antenna deck, with the limit of each. The strict copy of
# the deck counts no diode, so every marker falls under the rules without a diode (b and d).
RATIO_RULES = {"Ant.b": ("metal", 200.0, re.compile(r"^(m1_ratio|sum_m1_\w+)$")),
               "Ant.d": ("via", 20.0, re.compile(r"^sum_v1\w*$"))}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def read_markers(path):
    """{(rule, gate polygon): worst ratio} for the ratio rules, and {category: count} for the rest."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna_summary: cannot read {path}: {error}")
    ratios = {}
    others = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        rule = category.split("_")[0]
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), "")
        if rule not in RATIO_RULES:
            others[category] = others.get(category, 0) + 1
            continue
        names = RATIO_RULES[rule][2]
        found = [float(match.group(2)) for match in map(VALUE.match, values) if match and names.match(match.group(1))]
        if not found:
            sys.exit(f"antenna_summary: a marker of {category} in {path} carries no ratio")
        key = (rule, polygon)
        ratios[key] = max(ratios.get(key, 0.0), max(found))
    return ratios, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--allowance", type=float, default=0.10,
                        help="share over a rule's limit that may stand (0.10: ratios up to 220 against 200)")
    args = parser.parse_args()

    ratios, others = read_markers(args.report)
    print(f"antenna gates over a limit in {args.report}, each gate at its worst ratio")
    print(f"{'rule':<12} {'limit':>6} {'gates':>6} {'may stand':>10} {'over':>6} {'worst':>8}")
    over_bar = 0
    for rule, (kind, limit, _) in RATIO_RULES.items():
        values = [ratio for (name, _), ratio in ratios.items() if name == rule]
        bar = limit * (1 + args.allowance)
        over = [ratio for ratio in values if ratio > bar]
        worst = f"{max(values):.1f}" if values else "-"
        print(f"{rule + ' ' + kind:<12} {limit:>6.0f} {len(values):>6} {len(values) - len(over):>10} {len(over):>6} {worst:>8}")
        if values:
            bands = [limit, limit * 1.05, bar, limit * 1.5, limit * 2, float("inf")]
            labels = [f"{low:.0f} to {high:.0f}" if high != float("inf") else f"{low:.0f} and over" for low, high in zip(bands, bands[1:])]
            counts = [sum(low <= ratio < high for ratio in values) for low, high in zip(bands, bands[1:])]
            print("  by ratio: " + ", ".join(f"{label}: {count}" for label, count in zip(labels, counts)))
        over_bar += len(over)
    for category, count in sorted(others.items()):
        print(f"{category:<12} {'':>6} {count:>6} {'':>10} {count:>6}")

    other_markers = sum(others.values())
    if over_bar or other_markers:
        print(f"ANTENNA FAIL: {over_bar} gates more than {100 * args.allowance:.0f}% over a ratio limit, "
              f"{other_markers} markers of other rules")
        sys.exit(1)
    print(f"ANTENNA PASS: no gate more than {100 * args.allowance:.0f}% over a ratio limit, no marker of another rule")


if __name__ == "__main__":
    main()
