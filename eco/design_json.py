"""Design file of the ECO copy, with its paths from the project root and its case folder on every run."""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in design["bench"]["plusargs"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
