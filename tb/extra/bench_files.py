import argparse
import json
import os
import sys


# the design descriptions name their copies under the default build folder
def in_build(path, build):
    if path.startswith("build/"):
        return os.path.join(build, path[len("build/"):])
    return path


def main():
    parser = argparse.ArgumentParser(description="File list of the extra bench, and the core clock period")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--build", required=True, help="build folder in use")
    parser.add_argument("--out", required=True, help="file list to write")
    parser.add_argument("bench", nargs="+", help="bench files, after the design and the model")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    rtl = [in_build(path, options.build) for path in design.get("files", [])]
    model = in_build(design.get("model", ""), options.build)
    clocks = design.get("clocks", [])
    if not rtl:
        sys.exit(f"{options.design}: no RTL files")
    if not design.get("model"):
        sys.exit(f"{options.design}: no reference model")
    if not clocks or "period_ns" not in clocks[0]:
        sys.exit(f"{options.design}: no clock period")

    files = rtl + [model] + options.bench
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("missing: " + " ".join(missing))

    with open(options.out, "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(clocks[0]["period_ns"])


if __name__ == "__main__":
    main()
