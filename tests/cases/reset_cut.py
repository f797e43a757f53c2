# ==============================================================================
# reset_cut.py : leaves the out_clk register's reset pin open
# ==============================================================================

# Usage: reset_cut.py IN OUT
# The register that drives out_clk loses its RESET_B connection to a new,
# undriven net, so it powers up unknown and is never cleared.

import re
import sys

TARGET = r"u_out_ser\.lane_clk"
OPEN_NET = "lane_clk_reset_open"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# instance of a reset register whose name holds the target
header = re.compile(r"^(\s*)(sg13g2_s?dfrbp\w*)\s+(\\?\S*" + TARGET + r"\S*)\s*\(", re.M)
match = header.search(text)
if match is None:
    sys.exit(f"no register matching {TARGET} in {source}")

end = text.index(");", match.end())
body = text[match.end():end]
cut, count = re.subn(r"\.RESET_B\s*\([^()]*\)", f".RESET_B({OPEN_NET})", body)
if count != 1:
    sys.exit(f"{match.group(3)} has {count} RESET_B connections")

module = re.search(r"^module\s+nufenen\s*\(.*?\);", text, re.M | re.S)
if module is None:
    sys.exit(f"no module nufenen in {source}")

text = (text[:module.end()] + f"\n  wire {OPEN_NET};" + text[module.end():match.end()]
        + cut + text[end:])
open(target, "w").write(text)
print(f"INFO  {match.group(3).strip()} ({match.group(2)}) RESET_B cut to {OPEN_NET}")
