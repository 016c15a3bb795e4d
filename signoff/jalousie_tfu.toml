include = "signoff/jalousie_tfu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/jalousie_tfu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/jalousie_tfu/eco/6_final.odb"
gds = "build/flow/results/asap7/jalousie_tfu/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jalousie_tfu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jalousie_tfu_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low and leaves scan_in unread"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB slave answers every transfer in one cycle with OKAY, so it never inserts a wait state or returns ERROR"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]",
  "ahb_haddr[1]",
  "ahb_htrans[0]",
  "ahb_hsize",
  "ahb_hwdata[5]",
  "ahb_hwdata[6]",
  "ahb_hwdata[7]",
  "ahb_hwdata[13]",
  "ahb_hwdata[14]",
  "ahb_hwdata[15]",
  "ahb_hwdata[16]",
  "ahb_hwdata[17]",
  "ahb_hwdata[18]",
  "ahb_hwdata[19]",
  "ahb_hwdata[20]",
  "ahb_hwdata[21]",
  "ahb_hwdata[22]",
  "ahb_hwdata[23]",
  "ahb_hwdata[24]",
  "ahb_hwdata[25]",
  "ahb_hwdata[26]",
  "ahb_hwdata[27]",
  "ahb_hwdata[28]",
  "ahb_hwdata[29]",
  "ahb_hwdata[30]",
  "ahb_hwdata[31]"]
reason = "only aligned word transfers are defined, so the byte address and HSIZE are not decoded and HTRANS needs only its NONSEQ/SEQ bit; the registers hold no field in the write-data bits that are not read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset asserts asynchronously and is released through the two flops of u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode rst_n bypasses the reset synchronizer and resets the control registers directly; it is held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake_fabric.cfg_req", "u_handshake_compute.cfg_ack"]
reason = "the two handshake toggles, each entering the other clock through a two-flop tfu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.second_stage"]
reason = "the compute reset's release, as the reset synchronizer's second stage holds it, enters hclk through the two-flop u_release_sync, which clears the fabric's counter copies"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_fabric.shadow_*", "u_handshake_compute.snapshot_*"]
reason = "the configuration shadow and the counter snapshot are held while the other side samples them, at a round that its synchronized toggle starts"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en changes only between shift and capture, never while hclk captures"

# COVERAGE
[[coverage.exclude]]
module = "tfu_rotate"
text = ["assign channels[bank] = pass ?"]
reason = "a beat has a second pass only at LANES = 2 and 3, where make lanes runs the bench. At the built LANES = 4 the beat sequencer ties beat_pass to 0, so the arm for pass 1 cannot be reached"

# FAULTS
[[fault]]
name = "swapped_scan_links"
build = "python3 tests/faults/swap_scan_links.py"
command = "make scan-shift"
says = "SCAN DESCRIPTION FAIL: 2 problems"
needs = ["build/flow/results/asap7/jalousie_tfu/eco/6_final.v",
  "build/flow/results/asap7/jalousie_tfu/base/scan_chains.txt"]

[[fault]]
name = "late_result_view"
build = "python3 tests/faults/late_result_view.py"
command = "make check-views"
says = "result out setup at slow"
needs = ["build/flow/results/asap7/jalousie_tfu/eco/6_final.odb",
  "build/flow/results/asap7/jalousie_tfu/eco/6_final.spef",
  "build/flow/handoff/jalousie_tfu.lef",
  "build/flow/handoff/jalousie_tfu_slow.lib",
  "build/flow/handoff/jalousie_tfu_fast.lib"]

[[fault]]
name = "fill_full_reset"
patch = "tests/faults/fill_full_reset.patch"
command = "make xcheck"
says = "fill_ready is x"

[[fault]]
name = "slow_clock_leaf"
build = "openroad -exit -no_init -no_splash tests/faults/slow_clock_leaf.tcl"
command = "make flow-check-clock"
says = "FAIL: clk global skew at SS"
needs = ["build/flow/results/asap7/jalousie_tfu/eco/6_final.odb",
  "build/flow/results/asap7/jalousie_tfu/eco/6_final.spef"]

[[fault]]
name = "stretched_die"
build = "openroad -exit -no_init -no_splash tests/faults/stretch_die.tcl"
command = "make flow-check-final"
says = "not 3:2 with the long side horizontal"
needs = ["build/flow/results/asap7/jalousie_tfu/eco/6_final.odb",
  "build/flow/results/asap7/jalousie_tfu/base/1_synth.odb",
  "build/flow/results/asap7/jalousie_tfu/base/2_1_floorplan.odb",
  "build/flow/results/asap7/jalousie_tfu/base/3_place.sdc"]

[[fault]]
name = "level_gate_open"
patch = "tests/faults/level_gate_open.patch"
command = "make gate-rule"
says = "u_lane u_level_gate enable 1, rule 0"

# The fabric side without the clear of its counter copies, and without the
# round that it skips after a compute reset. The bench must fail on each.
[[fault]]
name = "counters_reset_no_clear"
build = "python3 tests/faults/counters_reset_fault.py no_clear"
fails = "bench"

[[fault]]
name = "counters_reset_no_interlock"
build = "python3 tests/faults/counters_reset_fault.py no_interlock"
fails = "bench"

# The registered reset made a plain copy of the reset, the counters cleared
# by the plain reset, and the acknowledge cleared by it. The reset-edge bench
# must find a mixture on the first two, and a snapshot that changes within a
# clk period before the fabric copies it on the third.
[[fault]]
name = "reset_not_registered"
build = "python3 tests/faults/counters_reset_fault.py reset_not_registered"
command = "make reset-edge"
says = "RESET EDGE FAIL"

[[fault]]
name = "counters_plain_reset"
build = "python3 tests/faults/counters_reset_fault.py counters_plain_reset"
command = "make reset-edge"
says = "RESET EDGE FAIL"

[[fault]]
name = "acknowledge_plain_reset"
build = "python3 tests/faults/counters_reset_fault.py acknowledge_plain_reset"
command = "make reset-edge"
says = "RESET EDGE FAIL"
