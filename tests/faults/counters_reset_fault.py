import sys
from pathlib import Path

FABRIC = Path("build/counters_reset/src/rtl/tfu_handshake_fabric.sv")
EDITS = {
    "no_clear": ("if (!ahb_hresetn || compute_reset) begin", "if (!ahb_hresetn) begin"),
    "no_interlock": ("end else if (round && !counts_stale) begin", "end else if (round) begin"),
}

# PATCHED RTL WITHOUT ONE PART OF THE CHANGE
old, new = EDITS[sys.argv[1]]
text = FABRIC.read_text()
if text.count(old) != 1:
    sys.exit(f"{FABRIC} does not hold the line to change: {old}")
FABRIC.write_text(text.replace(old, new))
print(f"{FABRIC}: {old.strip()} -> {new.strip()}")
