#!/usr/bin/env python3
# Usage: eco_frozen.py REMOVED_CELLS.txt OUT.toml [--check]
#
# Writes the [frozen] table of the counters_reset sign-off configuration from
# the list of release 1.0 cells that the ECO stage removed. With --check it
# compares the committed table with the one the list gives and fails on any
# difference, so that the exceptions never drift from what the stage did.
import sys

HEADER = """# Written by scripts/eco_frozen.py from the ECO stage's list of removed cells
# (make eco-frozen). The ECO starts from release 1.0's final database, and
# ports, pins and their order, the outline, every placed cell and the clock
# tree stay as they were, except for the cells named here.
[frozen]
start = "build/flow/results/asap7/jalousie_tfu/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the three new flops are the patch's registers and add sinks to the hclk tree; the gates are release 1.0's cones of the 128 changed registers, which drive nothing once the new cones are in"
"""


def table(removed_path):
    gates = []
    for line in open(removed_path):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] != "gate":
            sys.exit(f"ECO FROZEN FAIL: cannot read '{line.rstrip()}' in {removed_path}")
        gates.append(words[1])
    names = ["u_handshake_fabric.counts_stale*", "u_handshake_fabric.u_release_sync.*"]
    names += sorted(gates)
    body = ",\n".join('  "' + name.replace("\\", "\\\\") + '"' for name in names)
    return HEADER + "except = [\n" + body + "]\n"


def main():
    removed_path, out_path = sys.argv[1:3]
    text = table(removed_path)
    if "--check" in sys.argv[3:]:
        if open(out_path).read() != text:
            sys.exit(f"ECO FROZEN FAIL: {out_path} differs from the cells that the ECO stage removed; run make eco-frozen")
        print(f"ECO FROZEN PASS: {out_path} names the cells that the ECO stage removed")
        return
    with open(out_path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
