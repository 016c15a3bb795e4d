SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
CONFIG := signoff/jalousie_tfu.toml
OUT := $(ROOT)/build

# Flow results stay under build/, which a release or CI run starts empty
TFU_WORK ?= $(OUT)/flow
include flow/flow.mk

.PHONY: ci ci-function ci-flow vectors check-model bench mutants lanes lanes2 lanes3 xcheck early place clean

# CI
# The test command named in the README. Run it with make -j4: the bench side
# and the flow side are independent, and the flow is pinned to its own cores.
ci: ci-function ci-flow

ci-function: check-model mutants lanes xcheck reset-edge gate-rule

ci-flow: flow-ci early

# MODEL AND VECTORS
vectors:
	$(PYTHON) model/weights.py
	$(PYTHON) model/make_vectors.py

check-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/weights.py --check
	$(PYTHON) model/make_vectors.py --check

# BENCH
# The bench side runs on the cores that the flow leaves free
FUNCTION_CPUS ?= 8-14
PIN := taskset -c $(FUNCTION_CPUS)

bench:
	$(PIN) signoff run $(CONFIG) --only lock,design,bench --out $(OUT)/signoff/bench -j 4

# Coverage has been checked on every landing since RTL freeze.
mutants:
	$(PIN) signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(OUT)/signoff/mutants -j 4

# The LANES 2 and 3 regression builds the same bench against a copy of the top
lanes: lanes2 lanes3

lanes2:
	$(PIN) tb/run.sh 2 $(OUT)/lanes2

lanes3:
	$(PIN) tb/run.sh 3 $(OUT)/lanes3

# Four-state simulation: no control output is unknown after reset
PLATFORM_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RTL ?= rtl
XCHECK_OUT ?= $(OUT)/xcheck

xcheck:
	mkdir -p $(XCHECK_OUT)
	iverilog -g2012 -s reset_xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp tb/reset_xcheck_tb.sv tb/models/fakeram7_256x32.sv $(XCHECK_RTL)/*.sv $(PLATFORM_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v 2> $(XCHECK_OUT)/build.log
	vvp -n $(XCHECK_OUT)/xcheck.vvp | tee $(XCHECK_OUT)/run.log
	grep -q '^XCHECK PASS' $(XCHECK_OUT)/run.log

# Counters and snapshot at the edge at which rst_n asserts: two copies of the
# RTL, one taking the reset before the edge and one after, torn bit by bit
.PHONY: reset-edge

reset-edge:
	$(PIN) tb/reset_edge.sh rtl $(OUT)/reset_edge

# Clock-gate enable rules
.PHONY: gate-rule

gate-rule:
	$(PIN) tb/gate_rule.sh $(OUT)/gate_rule

# FLOW
place: flow-place

early: flow-ci
	signoff run $(CONFIG) --early $(TFU_RESULTS)/3_place.odb --out $(OUT)/signoff/early

# SCAN
# The chain description for hand-off is traced in the final netlist. The
# shift simulation runs on that netlist with the flow's chain list and again
# with the description.
.PHONY: scan-description scan-shift

scan-description:
	mkdir -p $(TFU_HANDOFF)
	$(PYTHON) scripts/scan_description.py $(TFU_FINAL)/6_final.v $(TFU_RESULTS)/scan_chains.txt $(TFU_HANDOFF)/jalousie_tfu.scan_chains

scan-shift: scan-description
	$(PIN) $(PYTHON) scripts/scan_shift.py $(TFU_FINAL)/6_final.v $(TFU_RESULTS)/scan_chains.txt $(OUT)/scan_shift/flow
	$(PIN) $(PYTHON) scripts/scan_shift.py $(TFU_FINAL)/6_final.v $(TFU_HANDOFF)/jalousie_tfu.scan_chains $(OUT)/scan_shift/handoff

# SIGN-OFF
# make signoff builds the layout from a clean start to GDS with the hand-off
# views, then runs the sign-off command and the project's own checks: the
# scan shift simulation, the four-state reset simulation, the floorplan, pin,
# scan and SLVT checks on the final layout, the clock-tree check at each
# corner, and the check of the hand-off LEF and Liberty views against the
# layout. Every part runs, and the target fails if any part failed.
.PHONY: signoff signoff-own

# The run records its figures in runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?= --record -j 8

signoff: flow-handoff
	status=0; \
	taskset -c $(TFU_CPUS) signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(OUT)/signoff/full || status=1; \
	$(MAKE) -k signoff-own || status=1; \
	exit $$status

signoff-own: scan-shift xcheck reset-edge gate-rule flow-check-final flow-check-clock check-views

# HAND-OFF
# make views builds the layout from a clean start and collects the hand-off
# views in $(TFU_HANDOFF), which is build/flow/handoff by default: GDS, LEF,
# SS and FF Liberty, the scan-inserted netlist with its chain description,
# SPEF, the SDC by mode, the specification and the reference model, and
# MANIFEST.txt with each file's size and SHA-256 and the commit it was built
# from.
.PHONY: views

views: flow-handoff
	$(MAKE) scan-description
	rm -rf $(TFU_HANDOFF)/doc $(TFU_HANDOFF)/model
	mkdir -p $(TFU_HANDOFF)/doc $(TFU_HANDOFF)/model
	cp $(ROOT)/doc/*.rst $(TFU_HANDOFF)/doc/
	cp $(ROOT)/model/*.py $(TFU_HANDOFF)/model/
	$(PYTHON) $(ROOT)/scripts/views_manifest.py $(TFU_HANDOFF)

clean:
	rm -rf $(OUT)/signoff $(OUT)/lanes2 $(OUT)/lanes3 $(OUT)/xcheck $(TFU_WORK)

# LAYOUT PICTURE
# runs/layout.png is drawn from the final layout. scripts/layout_units.tcl
# sorts the cells into units and scripts/layout_picture.py draws them.
LAYOUT_PICTURE ?= $(ROOT)/runs/layout.png
.PHONY: layout-picture

layout-picture:
	mkdir -p $(OUT)/layout
	TFU_LAYOUT=$(TFU_FINAL)/6_final.odb TFU_UNITS=$(OUT)/layout/units.txt \
	  openroad -no_init -no_splash -exit scripts/layout_units.tcl
	TFU_UNITS=$(OUT)/layout/units.txt TFU_PICTURE=$(LAYOUT_PICTURE) \
	  $(PYTHON_EXE) scripts/layout_picture.py
