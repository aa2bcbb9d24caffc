import re
import sys

source, target, spare_list = sys.argv[1:4]
text = open(source).read()
listed = {line.split()[0] for line in open(spare_list) if line.strip()}

# The listed spares go, with their tie nets' declarations. A spare that a metal-only change
# has used is off the list and stays, as a cell of the block.
instance = re.compile(r"^[ \t]*\w+[ \t]+(spare_\w+)[ \t]*\([^;]*\);[ \t]*\n", re.M)
removed = [match.group(1) for match in instance.finditer(text) if match.group(1) in listed]
text = instance.sub(lambda match: "" if match.group(1) in listed else match.group(0), text)
text = re.sub(r"^[ \t]*wire[ \t]+spare_\w+_low\d+[ \t]*;[ \t]*\n", "", text, flags=re.M)
left = set(re.findall(r"\bspare_\w+", text)) & listed
left |= set(re.findall(r"\bspare_\w+_low\d+\b", text))
if left:
    sys.exit(f"spare names left in {source} after removing {len(removed)} instances: {sorted(left)[:5]}")
if len(removed) != len(listed):
    sys.exit(f"{len(listed)} spares listed in {spare_list}, {len(removed)} found in {source}")
open(target, "w").write(text)
print(f"{len(removed)} spare cells left out of {target}")
