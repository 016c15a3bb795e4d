import sys
from pathlib import Path

EDITS = {
    "no_clear": [("rtl/tfu_handshake_fabric.sv",
                  "if (!ahb_hresetn || compute_reset) begin", "if (!ahb_hresetn) begin")],
    "no_interlock": [("rtl/tfu_handshake_fabric.sv",
                      "end else if (round && !counts_stale) begin", "end else if (round) begin")],
    "reset_not_registered": [("rtl/tfu_reset_sync.sv",
                              "  always_ff @(posedge clk) begin\n    registered_reset <= reset;",
                              "  always_comb begin\n    registered_reset = reset;")],
    "counters_plain_reset": [("rtl/tfu_result_port.sv",
                              "    if (registered_reset) begin\n      samples_low",
                              "    if (reset) begin\n      samples_low")],
    "acknowledge_plain_reset": [
        ("rtl/tfu_handshake_compute.sv",
         "  input  logic            registered_reset,\n",
         "  input  logic            reset,\n  input  logic            registered_reset,\n"),
        ("rtl/jalousie_tfu.sv",
         "  tfu_handshake_compute u_handshake_compute (\n    .clk              (clk),\n",
         "  tfu_handshake_compute u_handshake_compute (\n    .clk              (clk),\n"
         "    .reset            (reset),\n"),
        ("rtl/tfu_handshake_compute.sv",
         "  always_ff @(posedge clk) begin\n"
         "    if (registered_reset) begin\n"
         "      cfg_ack <= 1'b0;\n"
         "      enable  <= 1'b0;\n"
         "      u_last  <= {5'd31, 5'd31};\n"
         "      v_last  <= {5'd31, 5'd31};\n"
         "    end else if (round) begin\n"
         "      cfg_ack <= request_sync;\n",
         "  always_ff @(posedge clk) begin\n"
         "    if (reset) begin\n"
         "      cfg_ack <= 1'b0;\n"
         "    end else if (round) begin\n"
         "      cfg_ack <= request_sync;\n"
         "    end\n"
         "  end\n"
         "\n"
         "  always_ff @(posedge clk) begin\n"
         "    if (registered_reset) begin\n"
         "      enable  <= 1'b0;\n"
         "      u_last  <= {5'd31, 5'd31};\n"
         "      v_last  <= {5'd31, 5'd31};\n"
         "    end else if (round) begin\n"),
    ],
}

# RTL WITHOUT ONE PART OF THE COUNTERS' RESET RULES
# Every edit is checked before any file is written, so a fault that does not
# apply leaves the tree as it was.
def one_line(text):
    return " / ".join(line.strip() for line in text.strip().splitlines())


texts = {}
messages = []
for path, old, new in EDITS[sys.argv[1]]:
    source = Path(path)
    text = texts.get(source, source.read_text())
    count = text.count(old)
    if count == 0:
        sys.exit(f"{source} does not hold the text to change: {one_line(old)}")
    if count > 1:
        sys.exit(f"{source} holds the text to change {count} times: {one_line(old)}")
    line = text[:text.index(old)].count("\n") + 1
    texts[source] = text.replace(old, new)
    messages.append(f"{source}:{line}: {one_line(old)} -> {one_line(new)}")

for source, text in texts.items():
    source.write_text(text)
for message in messages:
    print(message)
