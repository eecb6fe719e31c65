import re
import sys

# A copy of a flat netlist without the named output ports. Pins that drive such a port keep
# their net under a new wire name, so that nothing else changes.

port = sys.argv[1]
text = sys.stdin.read()
escaped = re.escape(port)

# HEADER AND DECLARATION
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)(\);)",
              lambda match: match.group(1) + ", ".join(
                  name.strip() for name in match.group(2).split(",")
                  if not re.fullmatch(escaped + r"(\[\d+\])?", name.strip())) + match.group(3),
              text, count=1, flags=re.S)
text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s*)?" + escaped + r"\s*;\s*\n", "", text, flags=re.M)

# DRIVERS
text = re.sub(r"^\s*assign\s+" + escaped + r"(\[\d+\])?\s*=[^;]*;\s*\n", "", text, flags=re.M)
renamed = set()


def rename(match):
    bit = match.group(1) or ""
    name = port + "_dropped" + bit.strip("[]")
    renamed.add(name)
    return "(" + name + ")"


text = re.sub(r"\(\s*\\?" + escaped + r"(\[\d+\])?\s*\)", rename, text)
if renamed:
    wires = "".join(f"  wire {name};\n" for name in sorted(renamed))
    text = re.sub(r"(module\s+\w+\s*\([^;]*\);\n)", lambda match: match.group(1) + wires, text, count=1)
sys.stdout.write(text)
