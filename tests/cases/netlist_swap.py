import re
import sys

# swap the nets on the A and B pins of the first gate that has both
source, target = sys.argv[1:3]
text = open(source).read()
for match in re.finditer(r"\n [A-Za-z0-9_]+ +\S+ +\((?:[^;]*?)\);", text):
    statement = match.group(0)
    pins = dict(re.findall(r"\.(A|B)\(([^()]+)\)", statement))
    if len(pins) == 2 and pins["A"] != pins["B"]:
        swapped = re.sub(r"\.(A|B)\(([^()]+)\)",
                         lambda pin: f".{pin.group(1)}({pins['B' if pin.group(1) == 'A' else 'A']})", statement)
        text = text[:match.start()] + swapped + text[match.end():]
        print(f"swapped A and B in{statement.splitlines()[1][:60]}")
        break
else:
    sys.exit("no gate with A and B found")
open(target, "w").write(text)
