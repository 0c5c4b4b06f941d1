# faulty ECO results from a good final DEF: 6% of its cells moved by a site, and 4% more cells
import os
import re

good = open(os.environ["GOOD_DEF"]).read()
start = good.index("\nCOMPONENTS ")
end = good.index("\nEND COMPONENTS", start)
section = good[start:end]
entries = re.findall(r"^\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\S+.*?;", section, re.S | re.M)

moved_count = len(entries) * 6 // 100 + 1
moved = section
for entry in entries[:moved_count]:
    shifted = re.sub(r"(PLACED|FIXED) \( (-?\d+) ", lambda match: f"{match.group(1)} ( {int(match.group(2)) + 54} ", entry, 1)
    moved = moved.replace(entry, shifted, 1)
with open(os.environ["MOVED_DEF"], "w") as handle:
    handle.write(good[:start] + moved + good[end:])

added_count = len(entries) * 4 // 100 + 1
extra = "".join("\n" + re.sub(r"-\s+(\S+)", lambda match: f"- {match.group(1)}_extra{index}", entry, 1)
                for index, entry in enumerate(entries[:added_count]))
with open(os.environ["ADDED_DEF"], "w") as handle:
    handle.write(good[:end] + extra + good[end:])
