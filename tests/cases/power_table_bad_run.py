# Sign-off runs with a short power line and a clock figure 1 mW high

import json
import os
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_table_bad_run.py RUN TARGET")
source, target = (os.path.abspath(path) for path in sys.argv[1:3])
for path in ("power/instances.tsv", "activity/activity.tcl", "layout/final.odb", "report.json"):
    if not os.path.isfile(os.path.join(source, path)):
        sys.exit(f"power_table_bad_run: there is no {path} in {source}")
shutil.rmtree(target, ignore_errors=True)


# Link the unchanged parts of the run
def link(run, *paths):
    for path in paths:
        os.makedirs(os.path.dirname(os.path.join(run, path)), exist_ok=True)
        os.symlink(os.path.join(source, path), os.path.join(run, path))


# Cut the total off line 1000 of the power table
run = os.path.join(target, "short_line")
link(run, "activity", "layout", "report.json")
os.makedirs(os.path.join(run, "power"))
with open(os.path.join(source, "power/instances.tsv")) as handle:
    lines = handle.readlines()
lines[999] = lines[999].rsplit("\t", 1)[0] + "\n"
with open(os.path.join(run, "power/instances.tsv"), "w") as handle:
    handle.writelines(lines)
print(f"power_table_bad_run: line 1000 of {run}/power/instances.tsv ends after the leakage")

# Raise the clock figure of the report by 1 mW
run = os.path.join(target, "clock_off")
link(run, "activity", "layout", "power")
with open(os.path.join(source, "report.json")) as handle:
    report = json.load(handle)
report["figures"]["clock_power_mw"] += 1.0
with open(os.path.join(run, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)
print(f"power_table_bad_run: clock_power_mw is {report['figures']['clock_power_mw']:.3f} in {run}/report.json")
