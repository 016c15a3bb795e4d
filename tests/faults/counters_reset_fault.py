import sys
from pathlib import Path

EDITS = {
    "no_clear": ("rtl/tfu_handshake_fabric.sv",
                 "if (!ahb_hresetn || compute_reset) begin", "if (!ahb_hresetn) begin"),
    "no_interlock": ("rtl/tfu_handshake_fabric.sv",
                     "end else if (round && !counts_stale) begin", "end else if (round) begin"),
    "reset_not_registered": ("rtl/tfu_reset_sync.sv",
                             "  always_ff @(posedge clk) begin\n    registered_reset <= reset;",
                             "  always_comb begin\n    registered_reset = reset;"),
    "counters_plain_reset": ("rtl/tfu_result_port.sv",
                             "    if (registered_reset) begin\n      samples_low",
                             "    if (reset) begin\n      samples_low"),
}

# RTL WITHOUT ONE PART OF THE COUNTERS' RESET RULES
path, old, new = EDITS[sys.argv[1]]
source = Path(path)
text = source.read_text()
if text.count(old) != 1:
    sys.exit(f"{source} does not hold the line to change: {old}")
source.write_text(text.replace(old, new))
print(f"{source}: {old.strip()} -> {new.strip()}")
