# FLOW SETTINGS
# Builds live outside the checkout. Every flow step runs on the same eight
# cores so that placement and repair give the same result from run to run.
TFU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TFU_WORK ?= /var/cache/jalousie/flow
TFU_VARIANT ?= base
TFU_CPUS ?= 0-7

TFU_ORFS = taskset -c $(TFU_CPUS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TFU_ROOT)/flow/config.mk WORK_HOME=$(TFU_WORK) FLOW_VARIANT=$(TFU_VARIANT) NUM_CORES=8
TFU_RESULTS = $(TFU_WORK)/results/asap7/jalousie_tfu/$(TFU_VARIANT)
# The final database, after the ECO
TFU_FINAL = $(TFU_WORK)/results/asap7/jalousie_tfu/eco
TFU_HANDOFF ?= $(TFU_WORK)/handoff
TFU_LOGS = $(TFU_WORK)/logs/asap7/jalousie_tfu/$(TFU_VARIANT)

# STAGES
.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-final flow-clean

flow-synth:
	$(TFU_ORFS) synth

flow-floorplan:
	$(TFU_ORFS) floorplan

flow-place:
	$(TFU_ORFS) place

flow-cts:
	$(TFU_ORFS) cts

flow-route:
	$(TFU_ORFS) route

flow-final:
	$(TFU_ORFS) finish

flow-clean:
	$(TFU_ORFS) clean_all

# CHECKS
# flow-check-placed fails on an unconstrained endpoint or input, a constraint
# that matches nothing, a crossing without a bound, an illegal bank or an
# unconnected supply. flow-check-floorplan holds the placed design to the
# floorplan and scan targets.
.PHONY: flow-check-placed flow-check-floorplan flow-ci flow-early

flow-check-placed: flow-place
	$(TFU_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

flow-check-floorplan: flow-place
	$(TFU_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

flow-ci: flow-check-placed flow-check-floorplan

flow-early: flow-place
	cd $(TFU_ROOT) && signoff run signoff/jalousie_tfu.toml --early $(TFU_RESULTS)/3_place.odb

# ECO
# The routed database of the base variant is repaired against its own
# extraction, to zero setup slack and to a hold margin of 14 ps. The chip
# times 48 copies of the block, and hold inside a block reads 4 to 6 ps worse
# in the chip's flat timing than alone, so the block is to keep 6 ps at
# sign-off. Routing the block again after the repair took under 2 ps of hold
# from most endpoints but up to 10 ps from the bank inputs (runs 011 and 012),
# so the banks get 10 ps more. When a cell changes, the block is routed again
# on the flow's global route. The result is the eco variant's 6_1_fill.odb,
# from which the flow's final step writes the final database, SPEF, netlist
# and GDS.
.PHONY: flow-eco
TFU_ECO_ORFS = taskset -c $(TFU_CPUS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TFU_ROOT)/flow/config.mk WORK_HOME=$(TFU_WORK) FLOW_VARIANT=eco NUM_CORES=8

flow-eco: flow-final
	$(MAKE) -f $(TFU_ROOT)/Makefile $(TFU_FINAL)/6_final.gds

$(TFU_FINAL)/6_1_eco.odb: $(TFU_RESULTS)/6_1_fill.odb $(TFU_RESULTS)/route.guide $(TFU_ROOT)/flow/eco.tcl
	mkdir -p $(TFU_FINAL)
	cp $(TFU_RESULTS)/6_1_fill.odb $(TFU_FINAL)/6_0_start.odb
	cp $(TFU_RESULTS)/6_1_fill.sdc $(TFU_FINAL)/6_0_start.sdc
	$(TFU_ECO_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco TFU_ECO_HOLD_MARGIN=14 TFU_ECO_BANK_HOLD_MARGIN=10 \
	  TFU_ECO_GUIDES=$(TFU_RESULTS)/route.guide
	mv $(TFU_FINAL)/6_1_fill.odb $(TFU_FINAL)/6_1_eco.odb

# HOLD TOUCH-UP
# Routing the whole block again in the ECO stage moves the clock leaf wires,
# which can take a scan link's hold below the margin (run 030). A timing
# session on the ECO stage's extraction lists the endpoints under 14 ps at
# either corner, and a repair session buffers only the signal nets of their
# paths, with every other cell locked. The new cells' nets are then routed
# with every kept wire FIXED but those beside a new cell, as the
# counters_reset ECO did, so that the clock wires stay as they were timed.
# With no endpoint under the margin the database goes on unchanged.
TFU_HOLD_LOGS = $(TFU_WORK)/logs/asap7/jalousie_tfu/eco
TFU_HOLD_WIRES = taskset -c $(TFU_CPUS) openroad -python -exit $(TFU_ROOT)/scripts/eco_wire_type.py

$(TFU_FINAL)/6_1_fill.odb: $(TFU_FINAL)/6_1_eco.odb $(TFU_ROOT)/flow/hold_timing.tcl $(TFU_ROOT)/flow/hold_repair.tcl \
  $(TFU_ROOT)/flow/hold_route.tcl $(TFU_ROOT)/flow/hold_fill.tcl
	$(TFU_ECO_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/flow/hold_timing.tcl RUN_LOG_NAME_STEM=6_1_hold_timing TFU_HOLD_MARGIN=14
	$(TFU_ECO_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=6_1_hold_repair TFU_HOLD_MARGIN=14
	grep -q '^# [0-9]* cells added by the hold repair' $(TFU_FINAL)/6_1_hold_nets.txt
	if grep -q '^net ' $(TFU_FINAL)/6_1_hold_nets.txt; then \
	  taskset -c $(TFU_CPUS) openroad -python -exit $(TFU_ROOT)/scripts/eco_route_risk.py $(TFU_FINAL)/6_1_hold_repair.odb \
	    $(TFU_FINAL)/6_1_hold_touched_nets.txt $(TFU_FINAL)/6_1_hold_risk_nets.txt > $(TFU_HOLD_LOGS)/6_1_hold_risk.log 2>&1 && \
	  grep '^ECO: .* nets end a wire' $(TFU_HOLD_LOGS)/6_1_hold_risk.log && \
	  $(TFU_HOLD_WIRES) fix $(TFU_FINAL)/6_1_hold_repair.odb $(TFU_FINAL)/6_1_hold_fixed.odb $(TFU_FINAL)/6_1_eco.odb \
	    $(TFU_FINAL)/6_1_hold_touched_nets.txt $(TFU_FINAL)/6_1_hold_risk_nets.txt \
	    $(TFU_FINAL)/6_1_hold_near_nets.txt $(TFU_FINAL)/6_1_hold_movable_risk_nets.txt > $(TFU_HOLD_LOGS)/6_1_hold_fixed.log 2>&1 && \
	  grep '^ECO: .* wires written as FIXED' $(TFU_HOLD_LOGS)/6_1_hold_fixed.log && \
	  $(TFU_ECO_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/flow/hold_route.tcl RUN_LOG_NAME_STEM=6_1_hold_route && \
	  $(TFU_HOLD_WIRES) release $(TFU_FINAL)/6_1_hold_routed_fixed.odb $(TFU_FINAL)/6_1_hold_routed.odb > $(TFU_HOLD_LOGS)/6_1_hold_released.log 2>&1 && \
	  grep '^ECO: .* wires written as ROUTED' $(TFU_HOLD_LOGS)/6_1_hold_released.log && \
	  $(TFU_ECO_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/flow/hold_fill.tcl RUN_LOG_NAME_STEM=6_1_hold_fill || exit 1; \
	else \
	  cp $(TFU_FINAL)/6_1_eco.odb $(TFU_FINAL)/6_1_fill.odb || exit 1; \
	fi
	cp $(TFU_FINAL)/6_0_start.sdc $(TFU_FINAL)/6_1_fill.sdc

$(TFU_FINAL)/6_final.gds: $(TFU_FINAL)/6_1_fill.odb
	$(TFU_ECO_ORFS) do-6_report do-gds

# FINAL CHECKS
# The floorplan, pin, scan and SLVT checks, run again on the final layout.
.PHONY: flow-check-final

flow-check-final:
	$(TFU_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	  TFU_CHECK_ODB=$(TFU_FINAL)/6_final.odb

# CLOCK TREE
# Skew, insertion delay and clock-pin slew of the final layout, one corner a
# session. Every corner runs, and the target fails if any corner failed.
.PHONY: flow-check-clock

flow-check-clock:
	status=0; \
	for corner in SS TT FF; do \
	  $(TFU_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/scripts/check_clock_tree.tcl \
	    RUN_LOG_NAME_STEM=check_clock_$$(echo $$corner | tr A-Z a-z) TFU_CLOCK_CORNER=$$corner \
	    TFU_CLOCK_ODB=$(TFU_FINAL)/6_final.odb TFU_CLOCK_SPEF=$(TFU_FINAL)/6_final.spef || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract LEF, SS and FF Liberty, the scan-inserted netlist, the
# extracted SPEF and the constraints by mode. Each Liberty view is written in
# sessions of its own: the first, with the port drivers, finds the slew at
# each input port and the drivers' delays into the extracted port nets, the
# second the same drivers' delays into the view's input capacitance, and the
# third writes the view without the drivers. The shift constraints are
# handed off whole, with the functional file in place of the line that
# sources it.
.PHONY: flow-handoff

flow-handoff: flow-eco
	for corner in slow fast; do \
	  $(TFU_ECO_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${corner}_block \
	    CORNERS=$$corner TFU_ABSTRACT_STEP=block TFU_HANDOFF=$(TFU_HANDOFF) && \
	  $(TFU_ECO_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${corner}_lumped \
	    CORNERS=$$corner TFU_ABSTRACT_STEP=lumped TFU_HANDOFF=$(TFU_HANDOFF) && \
	  $(TFU_ECO_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner TFU_ABSTRACT_STEP=view TFU_ABSTRACT=1 TFU_HANDOFF=$(TFU_HANDOFF) || exit 1; \
	done
	cp $(TFU_FINAL)/6_final.gds $(TFU_HANDOFF)/jalousie_tfu.gds
	cp $(TFU_FINAL)/6_final.v $(TFU_HANDOFF)/jalousie_tfu.v
	cp $(TFU_FINAL)/6_final.spef $(TFU_HANDOFF)/jalousie_tfu.spef
	cp $(TFU_ROOT)/constraints/jalousie_tfu.sdc $(TFU_HANDOFF)/
	sed -e '/^source .*jalousie_tfu\.sdc/{r $(TFU_ROOT)/constraints/jalousie_tfu.sdc' -e 'd}' \
	  $(TFU_ROOT)/constraints/jalousie_tfu_shift.sdc > $(TFU_HANDOFF)/jalousie_tfu_shift.sdc

# VIEW CHECK
# The LEF and both Liberty views against the final layout, then each
# Liberty view in a wrapper against the block's own port timing at its
# corner, one corner a session. Every step runs, and the target fails if any
# step failed.
.PHONY: check-views
TFU_VIEW_WORK = $(TFU_WORK)/check_views
TFU_VIEW_ORFS = $(TFU_ECO_ORFS) run NUM_CORES=1 TFU_HANDOFF=$(TFU_HANDOFF) TFU_VIEW_WORK=$(TFU_VIEW_WORK)

check-views:
	status=0; \
	$(TFU_VIEW_ORFS) RUN_SCRIPT=$(TFU_ROOT)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views || status=1; \
	for corner in slow fast; do \
	  $(TFU_VIEW_ORFS) RUN_SCRIPT=$(TFU_ROOT)/scripts/check_view_timing.tcl RUN_LOG_NAME_STEM=check_view_timing_$${corner}_block \
	    TFU_VIEW_CORNER=$$corner TFU_VIEW_SIDE=block && \
	  $(TFU_VIEW_ORFS) RUN_SCRIPT=$(TFU_ROOT)/scripts/check_view_timing.tcl RUN_LOG_NAME_STEM=check_view_timing_$$corner \
	    TFU_VIEW_CORNER=$$corner TFU_VIEW_SIDE=view || status=1; \
	done; \
	exit $$status

# REPORTS
.PHONY: flow-report-placed

flow-report-placed:
	$(TFU_ORFS) run RUN_SCRIPT=$(TFU_ROOT)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
