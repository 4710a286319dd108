#!/usr/bin/env python3
"""Routed DEF with ten thousand hold buffers more"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
if not match:
    sys.exit(f"no COMPONENTS section in {source}")

# Add the buffers at the end of the section
extra = 10000
lines = "".join(f"    - hold9{index:05d} BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n" for index in range(extra))
text = text.replace("END COMPONENTS", lines + "END COMPONENTS", 1)
text = text[:match.start()] + f"COMPONENTS {int(match.group(1)) + extra} ;\n" + text[match.end():]
open(target, "w").write(text)
print(f"wrote {target} with {extra} hold buffers more")
