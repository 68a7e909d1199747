# Project checks beside signoff: scan shift, four-state reset, clock tree, feed points. Included by
# the Makefile.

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

# Feed points of the IR analysis: the committed list against the grid of a database, or written
# anew with FEED_POINTS_WRITE=1
FEED_POINTS_DB ?= build/flow/sccc_floorplan.odb
FEED_POINTS_WRITE ?= 0

.PHONY: scan-shift xcheck clock-tree feed-points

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

feed-points:
	FEED_POINTS_DB='$(FEED_POINTS_DB)' FEED_POINTS_OUT=signoff/sccc.power.toml \
	  FEED_POINTS_CHECK=$(if $(filter 1,$(FEED_POINTS_WRITE)),0,1) \
	  openroad -no_splash -python -exit scripts/feed_points.py
