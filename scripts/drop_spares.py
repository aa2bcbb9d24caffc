import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Instances named spare_* go, with their tie nets' declarations.
instance = re.compile(r"^[ \t]*\w+[ \t]+(spare_\w+)[ \t]*\([^;]*\);[ \t]*\n", re.M)
removed = [match.group(1) for match in instance.finditer(text)]
text = instance.sub("", text)
text = re.sub(r"^[ \t]*wire[ \t]+spare_\w+[ \t]*;[ \t]*\n", "", text, flags=re.M)
if re.search(r"\bspare_\w+", text):
    sys.exit(f"spare names left in {source} after removing {len(removed)} instances")
open(target, "w").write(text)
print(f"{len(removed)} spare cells left out of {target}")
