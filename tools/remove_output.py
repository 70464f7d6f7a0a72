# ==============================================================================
# remove_output.py   Drop an output port from a flat netlist
# ==============================================================================

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# Port list of the module header
text = re.sub(r"(\(\s*[^;]*?)\b" + port + r"\b\s*,\s*", r"\1", text, count=1, flags=re.S)
text = re.sub(r",\s*\b" + port + r"\b(\s*\))", r"\1", text, count=1, flags=re.S)

# The declaration turns into a wire, so the cells that drove the port stay
# connected.
text = re.sub(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + port + r"\s*;)",
              r"\1wire\2", text, count=1, flags=re.M)

sys.stdout.write(text)
