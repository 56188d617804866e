# ----------------------------------------------------------------
# design.py: design description of the 160 MHz grade
# ----------------------------------------------------------------

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("folder")
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--insert", nargs=2, action="append", default=[], metavar=("BEFORE", "FILE"))
parser.add_argument("--sdc", action="append", default=[])
arguments = parser.parse_args()

folder = arguments.folder
design = json.load(open(arguments.source))
copied = ("rtl/", "tb/", "model/", "tests/")


def moved(path):
    return folder + "/" + path if path.startswith(copied) else path


# Every bench run names its case file and the clk period, because the
# bench runs from the project's root at its own default period.
def bench_run(plusargs):
    fields = dict(item[1:].split("=", 1) for item in plusargs.split())
    name = fields["test"]
    if name == "random":
        name = "random_" + fields["seed"]
    case = folder + "/tests/cases/" + name + ".txt"
    return plusargs + " +case=" + case + " +period_ns=" + format(arguments.period, "g")


# New RTL files go ahead of the first file that uses them.
files = list(design["files"])
for before, path in arguments.insert:
    if before not in files:
        sys.exit("design.py: " + before + " is not among the RTL files")
    files.insert(files.index(before), path)

design["files"] = [moved(path) for path in files]
design["model"] = moved(design["model"])
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = arguments.period
        clock["target_ns"] = arguments.period
if arguments.sdc:
    design["flow"]["sdc"] = arguments.sdc
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [bench_run(plusargs) for plusargs in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
