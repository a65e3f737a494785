import argparse
import csv
import sys

ROWS = ("standard cells, leakage", "total with stated memories")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="the power table of make power-corners")
    parser.add_argument("--start", required=True)
    parser.add_argument("--recovered", required=True)
    parser.add_argument("--saving", type=float, required=True, help="SS leakage saving asked for, in percent")
    args = parser.parse_args()

    figures = {}
    with open(args.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["group"] == ROWS[0]:
                figures[(row["database"], row["corner"], "leakage")] = float(row["leakage_mw"])
            elif row["group"] == ROWS[1]:
                figures[(row["database"], row["corner"], "total")] = float(row["total_mw"])
    missing = [f"{database} {corner} {kind}" for database in (args.start, args.recovered) for corner in ("SS", "TT", "FF")
               for kind in ("leakage", "total") if (database, corner, kind) not in figures]
    if missing:
        print(f"FAIL lp-targets: the power table lacks {', '.join(missing)}")
        return 1

    saved = {}
    for corner in ("SS", "TT", "FF"):
        before, after = figures[(args.start, corner, "leakage")], figures[(args.recovered, corner, "leakage")]
        saved[corner] = 100.0 * (before - after) / before
        print(f"lp-targets: {corner} standard-cell leakage {before:.4f} -> {after:.4f} mW ({saved[corner]:.1f}% saved), "
              f"total {figures[(args.start, corner, 'total')]:.2f} -> {figures[(args.recovered, corner, 'total')]:.2f} mW")
    if saved["SS"] < args.saving:
        print(f"FAIL lp-targets: SS standard-cell leakage {saved['SS']:.1f}% below the start's, under {args.saving}%")
        return 1
    print(f"lp-targets: SS standard-cell leakage {saved['SS']:.1f}% below the start's, at least {args.saving}% asked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
