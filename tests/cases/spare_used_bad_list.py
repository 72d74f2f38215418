# Bad list of used spares: the first used spare left out, and a free spare of its cluster listed

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
left_out = names[0]
cluster = re.match(r"spare_(\d+)_", left_out).group(1)
added = f"spare_{cluster}_o21ai_1_0"
if added in names:
    sys.exit(f"spare_used_bad_list: {added} is used already, pick another free spare")
with open(target, "w") as handle:
    handle.write("\n".join(names[1:] + [added]) + "\n")
print(f"spare_used_bad_list: left out {left_out}")
print(f"spare_used_bad_list: added {added}")
