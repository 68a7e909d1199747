# Flow through placement: synth, floorplan, place. Included by the top Makefile.
#
# ORFS judges by time stamps, so each stage here depends on a stamp that holds the checksums of
# its inputs and is rewritten only when one of them changes.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CONFIG := $(FLOW_ROOT)/flow/config.mk
FLOW_VERILOG ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/sccc/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) VERILOG_FILES="$(FLOW_VERILOG)"

FLOW_CONSTRAINTS = $(addprefix $(FLOW_ROOT)/constraints/,sccc_common.sdc sccc_func.sdc sccc_flow.sdc) \
  $(FLOW_ROOT)/flow/timer.tcl
SYNTH_INPUTS = $(FLOW_CONFIG) $(FLOW_ROOT)/flow/synth_keep.tcl $(FLOW_VERILOG) $(FLOW_CONSTRAINTS)
FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(FLOW_CONSTRAINTS) $(FLOW_RESULTS)/1_2_yosys.v \
  $(addprefix $(FLOW_ROOT)/flow/,outline.tcl make_tracks.tcl fastroute.tcl scan_replace.tcl \
    macro_placement.tcl pin_placement.tcl tapcell.tcl pdn.tcl)
PLACE_INPUTS = $(FLOW_CONFIG) $(FLOW_STAMPS)/floorplan \
  $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl place_repair.tcl place_report.tcl)

.PHONY: synth floorplan place flow-check flow-clean FORCE

SYNTH_NETLIST = $(FLOW_WORK)/sccc_synth.v
FLOORPLAN_ODB = $(FLOW_WORK)/sccc_floorplan.odb
PLACED_ODB = $(FLOW_WORK)/sccc_placed.odb

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)

FORCE:

# Input checksums, rewritten only on a change
$(FLOW_STAMPS)/synth: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) | sed 's| $(FLOW_ROOT)/| |' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/floorplan: $(FLOW_WORK)/sccc_synth.v FORCE
	@mkdir -p $(@D)
	@sha256sum $(FLOORPLAN_INPUTS) | sed 's| $(FLOW_ROOT)/| |' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/place: $(FLOW_WORK)/sccc_floorplan.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(PLACE_INPUTS) | sed 's| $(FLOW_ROOT)/| |' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesis
$(FLOW_WORK)/sccc_synth.v: $(FLOW_STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/sccc_synth.odb
	grep -A6 "=== design hierarchy ===" $(FLOW_WORK)/reports/ihp-sg13g2/sccc/base/synth_stat.txt | tail -1

# Floorplan: outline, macros, pins, rows, scan flops and the power grid
$(FLOW_WORK)/sccc_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@
	cp $(FLOW_WORK)/reports/ihp-sg13g2/sccc/base/outline.txt $(FLOW_WORK)/sccc_outline.txt

# Placement: timing-driven global placement, scan stitching, repair and legalization
$(FLOW_WORK)/sccc_placed.odb: $(FLOW_STAMPS)/place
	$(ORFS) do-place
	QT_QPA_PLATFORM=offscreen SCCC_REPORT=$(FLOW_WORK)/sccc_placed_timing.txt \
	  SCCC_PATHS=$(FLOW_WORK)/sccc_placed_paths.txt SCCC_IMAGE=$(FLOW_WORK)/sccc_placed.png \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report
	cat $(FLOW_WORK)/sccc_placed_timing.txt
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/sccc_placed.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

# Floorplan and scan targets on the placed database
flow-check: $(PLACED_ODB)
	$(FLOW_ROOT)/scripts/check_floorplan.py --config $(FLOW_CONFIG) --start $(FLOORPLAN_ODB) --placed $<

flow-clean:
	rm -rf $(FLOW_WORK)
