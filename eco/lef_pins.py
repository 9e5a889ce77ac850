import re
import sys

# PIN blocks of a LEF abstract, sorted by name, since a database read from a
# DEF writes its pins in another order.
text = open(sys.argv[1]).read()
pins = {match.group(1): match.group(0) for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M)}
if not pins or len(pins) != text.count("\n  PIN "):
    sys.exit(f"{sys.argv[1]}: PIN blocks not read")
sys.stdout.write("".join(pins[name] for name in sorted(pins)))
