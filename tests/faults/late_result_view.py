import re
import sys
from pathlib import Path

VIEW = Path("build/flow/handoff/jalousie_tfu_slow.lib")
PREFIX = "res_"
EXTRA_PS = 5.0

# CLOCK-TO-OUTPUT OF THE RESULT PORT, 5 PS LATER
lines = VIEW.read_text().split("\n")
pin = None
timing_type = None
table = None
changed = 0
for number, line in enumerate(lines):
    header = re.match(r'\s*pin\("([^"]+)"\)', line)
    if header:
        pin = header[1]
        timing_type = None
    kind = re.search(r"timing_type\s*:\s*(\S+)\s*;", line)
    if kind:
        timing_type = kind[1]
    group = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
    if group:
        table = group[1]
    values = re.match(r'(.*values\(")([^"]+)("\).*)', line)
    if pin is not None and pin.startswith(PREFIX) and timing_type == "rising_edge" and table in ("cell_rise", "cell_fall") and values:
        later = ", ".join(f"{float(value) + EXTRA_PS:.5f}" for value in values[2].split(","))
        lines[number] = values[1] + later + values[3]
        changed += 1
if changed == 0:
    sys.exit(f"no clock-to-output arc of {PREFIX}* in {VIEW}")
VIEW.write_text("\n".join(lines))
print(f"{changed} clock-to-output tables of {PREFIX}* moved {EXTRA_PS} ps later in {VIEW}")
