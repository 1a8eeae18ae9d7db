import json
import sys

design_file, root = sys.argv[1], sys.argv[2]
with open(design_file) as source:
    design = json.load(source)

# An ECO revision runs the core clock at its own period, given in ps.
if len(sys.argv) > 3:
    clock = design["clocks"][0]
    if clock["port"] != "clk":
        sys.exit(f"{design_file}: the first clock is {clock['port']}, expected clk")
    clock.update(period_ns=int(sys.argv[3]) / 1000, target_ns=int(sys.argv[3]) / 1000)


def inside(path):
    return f"{root}/{path}"


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])

bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench["inc"]]
bench["data"] = [inside(path) for path in bench["data"]]

# The bench opens its cases below the project's root unless a run names another folder.
if bench["data"] != [inside("tests/cases")]:
    sys.exit(f"{design_file}: the bench data is {bench['data']}, expected only the cases folder")
bench["plusargs"] = [f"{run} +cases={inside('tests/cases')}" for run in bench["plusargs"]]

print(json.dumps(design, indent=2))
