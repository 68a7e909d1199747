# Project checks beside signoff: scan shift, four-state reset, clock tree, reset assertion, feed
# points. Included by the Makefile.

PYTHON ?= python3
CHECKS_WORK ?= build/checks

# Scan shift: the stitched netlist of a database, or a netlist given directly
SCAN_SHIFT_DB ?= build/flow/sccc_placed.odb
SCAN_SHIFT_NETLIST ?=

# Four-state reset check: the folder that holds the RTL files of design.json
XCHECK_RTL ?= rtl

# Clock tree: a database with a built tree, and optionally SPEF, {corner} standing for the corner.
# Empty limits take the specification's values in the script.
CLOCK_TREE_DB ?= build/flow/results/ihp-sg13g2/sccc/base/6_final.odb
CLOCK_TREE_SPEF ?=
CLOCK_TREE_INSERTION_NS ?=
CLOCK_TREE_SKEW_NS ?=
CLOCK_TREE_SINK_SLEW_PS ?=

# Reset assertion: a database, and optionally SPEF as for the clock tree
RESET_ASSERTION_DB ?= build/flow/results/ihp-sg13g2/sccc/base/6_final.odb
RESET_ASSERTION_SPEF ?=

# Feed points of the IR analysis: the committed list against the grid of a database, or written
# anew with FEED_POINTS_WRITE=1
FEED_POINTS_DB ?= build/flow/sccc_floorplan.odb
FEED_POINTS_WRITE ?= 0

.PHONY: scan-shift xcheck clock-tree reset-assertion feed-points check-faults

scan-shift:
	$(PYTHON) scripts/scan_shift.py --work $(CHECKS_WORK)/scan \
	  $(if $(SCAN_SHIFT_NETLIST),--netlist $(SCAN_SHIFT_NETLIST),--odb $(SCAN_SHIFT_DB))

xcheck:
	$(PYTHON) scripts/xcheck_reset.py --rtl $(XCHECK_RTL) --work $(CHECKS_WORK)/xcheck

clock-tree:
	CLOCK_TREE_DB='$(CLOCK_TREE_DB)' CLOCK_TREE_SPEF='$(CLOCK_TREE_SPEF)' \
	  CLOCK_TREE_INSERTION_NS='$(CLOCK_TREE_INSERTION_NS)' CLOCK_TREE_SKEW_NS='$(CLOCK_TREE_SKEW_NS)' \
	  CLOCK_TREE_SINK_SLEW_PS='$(CLOCK_TREE_SINK_SLEW_PS)' CLOCK_TREE_WORK='$(CHECKS_WORK)/clock_tree' \
	  openroad -no_splash -exit scripts/clock_tree.tcl

reset-assertion:
	RESET_ASSERTION_DB='$(RESET_ASSERTION_DB)' RESET_ASSERTION_SPEF='$(RESET_ASSERTION_SPEF)' \
	  RESET_ASSERTION_WORK='$(CHECKS_WORK)/reset_assertion' \
	  openroad -no_splash -exit scripts/reset_assertion.tcl

feed-points:
	FEED_POINTS_DB='$(FEED_POINTS_DB)' FEED_POINTS_OUT=signoff/sccc.power.toml \
	  FEED_POINTS_CHECK=$(if $(filter 1,$(FEED_POINTS_WRITE)),0,1) \
	  openroad -no_splash -python -exit scripts/feed_points.py

# Each own check on a bad input from tests/cases must fail with its own verdict
FAULTS = $(CHECKS_WORK)/faults

check-faults: scan-shift
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	sed -f tests/cases/scan_in_swapped.sed $(CHECKS_WORK)/scan/sccc_scan.v > $(FAULTS)/scan_swapped.v
	! $(PYTHON) scripts/scan_shift.py --work $(FAULTS)/scan --netlist $(FAULTS)/scan_swapped.v \
	  > $(FAULTS)/scan.log 2>&1
	grep -q '^SCAN SHIFT FAIL' $(FAULTS)/scan.log
	cp -r $(XCHECK_RTL) $(FAULTS)/rtl
	sed -i -f tests/cases/out_valid_no_reset.sed $(FAULTS)/rtl/sccc_output.sv
	! cmp -s $(XCHECK_RTL)/sccc_output.sv $(FAULTS)/rtl/sccc_output.sv
	! $(PYTHON) scripts/xcheck_reset.py --rtl $(FAULTS)/rtl --work $(FAULTS)/xcheck > $(FAULTS)/xcheck.log 2>&1
	grep -q '^RESET X CHECK FAIL' $(FAULTS)/xcheck.log
	cp -r $(XCHECK_RTL) $(FAULTS)/rtl_enable
	sed -i -f tests/cases/sram_enable_stuck.sed $(FAULTS)/rtl_enable/sccc_sample_in.sv
	! cmp -s $(XCHECK_RTL)/sccc_sample_in.sv $(FAULTS)/rtl_enable/sccc_sample_in.sv
	! $(PYTHON) scripts/xcheck_reset.py --rtl $(FAULTS)/rtl_enable --work $(FAULTS)/xcheck_enable \
	  > $(FAULTS)/xcheck_enable.log 2>&1
	grep -q '^RESET X CHECK FAIL' $(FAULTS)/xcheck_enable.log
	grep -q 'u_smp_ram0 is enabled without an access' $(FAULTS)/xcheck_enable.log
	sed -f tests/cases/feed_point_moved.sed signoff/sccc.power.toml > $(FAULTS)/power.toml
	! FEED_POINTS_DB='$(FEED_POINTS_DB)' FEED_POINTS_OUT=$(FAULTS)/power.toml FEED_POINTS_CHECK=1 \
	  openroad -no_splash -python -exit scripts/feed_points.py > $(FAULTS)/feed_points.log 2>&1
	grep -q '^FEED POINTS FAIL' $(FAULTS)/feed_points.log
	cp -r constraints $(FAULTS)/constraints
	sed -i -f tests/cases/clear_arcs_off.sed $(FAULTS)/constraints/sccc_common.sdc
	! cmp -s constraints/sccc_common.sdc $(FAULTS)/constraints/sccc_common.sdc
	! RESET_ASSERTION_DB='$(SCAN_SHIFT_DB)' RESET_ASSERTION_CONSTRAINTS=$(FAULTS)/constraints \
	  RESET_ASSERTION_WORK=$(FAULTS)/reset_assertion \
	  openroad -no_splash -exit scripts/reset_assertion.tcl > $(FAULTS)/reset_assertion.log 2>&1
	grep -q '^RESET ASSERTION FAIL' $(FAULTS)/reset_assertion.log
	grep -q 'the clear and preset arcs are not timed' $(FAULTS)/reset_assertion.log
	@echo "own checks failed on every bad input"
