# Hand-off views of the frozen block and of its ECO, one set each under $(VIEWS_WORK). Included by
# the Makefile after flow/flow.mk, whose variables it uses.
#
# Each step depends on a stamp that holds the checksums of its inputs and is rewritten only when
# one of them changes, as in flow/flow.mk.

VIEWS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_WORK ?= build/views
VIEWS_THREADS ?= 2
FROZEN_ODB ?= build/flow/results/ihp-sg13g2/sccc/base/6_final.odb
ECO_ODB ?= build/eco/results/6_final.odb
KIT_DIR ?= build/kit

# Extraction rules and layer RC: the kit's for the frozen block, and for the ECO the updated ones,
# which make kit writes when they are missing
FROZEN_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FROZEN_SET_RC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
ECO_RCX_RULES ?= $(KIT_DIR)/IHP_rcx_patterns.rules
ECO_SET_RC ?= $(KIT_DIR)/setRC.tcl

.PHONY: views views-frozen views-eco views-set views-faults

views: views-frozen views-eco

views-frozen:
	$(MAKE) --no-print-directory views-set VIEW_SET=frozen VIEW_ODB=$(FROZEN_ODB) \
	  VIEW_RCX_RULES=$(FROZEN_RCX_RULES) VIEW_SET_RC=$(FROZEN_SET_RC)

views-eco:
	$(MAKE) --no-print-directory views-set VIEW_SET=eco VIEW_ODB=$(ECO_ODB) \
	  VIEW_RCX_RULES=$(ECO_RCX_RULES) VIEW_SET_RC=$(ECO_SET_RC)

# One set, from VIEW_ODB and the SDC and GDS beside it
VIEW_SET ?= frozen
VIEW_ODB ?= $(FROZEN_ODB)
VIEW_RCX_RULES ?= $(FROZEN_RCX_RULES)
VIEW_SET_RC ?= $(FROZEN_SET_RC)
VIEW_SDC = $(VIEW_ODB:.odb=.sdc)
VIEW_GDS = $(VIEW_ODB:.odb=.gds)
VIEW_DIR = $(VIEWS_WORK)/$(VIEW_SET)
VIEW_STAMPS = $(VIEW_DIR)/stamps
VIEW_SCRATCH = $(VIEW_DIR)/work
VIEW_NAME = $(VIEW_DIR)/sccc_decoder
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_SCRIPTS = $(FLOW_ROOT)/scripts/views

VIEW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(VIEW_SCRATCH))/flow NUM_CORES=$(VIEWS_THREADS) run

VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef)
VIEW_MODE_SDC = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/sccc_$(mode).sdc)
VIEW_SDC_SPEF = $(VIEW_NAME)_slow.spef $(VIEW_NAME)_fast.spef
VIEW_FILES = $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_LIBERTY) $(VIEW_NAME).v $(VIEW_SPEF) \
  $(VIEW_MODE_SDC) $(VIEW_NAME)_pins.csv
VIEW_CHECKS = $(VIEW_SCRATCH)/abstract_check.txt $(VIEW_MODES:%=$(VIEW_SCRATCH)/sdc_check_%.txt) \
  $(VIEW_SCRATCH)/liberty_corners.txt
VIEW_LOGS = $(VIEW_SCRATCH)/flow/logs/ihp-sg13g2/sccc/base

views-set: $(VIEW_DIR)/summary.txt

# Input checksums, rewritten only on a change; the recipes here count as an input of every step
define view_stamp
@mkdir -p $(@D)
@sha256sum $(1) $(VIEWS_MAKEFILE) > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(VIEW_STAMPS)/gds: FORCE
	$(call view_stamp,$(VIEW_GDS))

$(VIEW_STAMPS)/abstract: FORCE
	$(call view_stamp,$(VIEW_ODB) $(addprefix $(VIEW_SCRIPTS)/,abstract.tcl abstract.py pin_order.py))

$(VIEW_STAMPS)/abstract_check: $(VIEW_NAME).lef FORCE
	$(call view_stamp,$(VIEW_NAME).lef $(VIEW_SCRATCH)/pins.tsv $(VIEW_SCRIPTS)/abstract_check.tcl)

$(VIEW_STAMPS)/extract: $(VIEW_RCX_RULES) FORCE
	$(call view_stamp,$(VIEW_ODB) $(VIEW_RCX_RULES) $(VIEW_SCRIPTS)/extract.tcl)

$(VIEW_STAMPS)/views_sdc: FORCE
	$(call view_stamp,$(VIEW_SDC) $(VIEW_SCRIPTS)/views_sdc.py)

$(VIEW_CORNERS:%=$(VIEW_STAMPS)/liberty_%): $(VIEW_STAMPS)/liberty_%: \
  $(VIEW_SET_RC) $(VIEW_SCRATCH)/views.sdc $(VIEW_NAME)_%.spef FORCE
	$(call view_stamp,$(VIEW_ODB) $(VIEW_SET_RC) $(VIEW_SCRATCH)/views.sdc $(VIEW_NAME)_$*.spef \
	  $(VIEW_SCRIPTS)/liberty.tcl)

# The constraints source the signoff helper, so it is an input of the writing session only
$(VIEW_MODES:%=$(VIEW_STAMPS)/sdc_%): $(VIEW_STAMPS)/sdc_%: $(VIEW_SDC_SPEF) FORCE
	$(call view_stamp,$(VIEW_ODB) $(VIEW_SDC_SPEF) \
	  $(addprefix $(FLOW_ROOT)/constraints/,sccc_common.sdc sccc_$*.sdc) /opt/signoff/sdc.tcl \
	  $(addprefix $(VIEW_SCRIPTS)/,mode_sdc.tcl sdc_timing.tcl))

$(VIEW_MODES:%=$(VIEW_STAMPS)/sdc_check_%): $(VIEW_STAMPS)/sdc_check_%: $(VIEW_DIR)/sccc_%.sdc FORCE
	$(call view_stamp,$(VIEW_ODB) $(VIEW_SDC_SPEF) $(VIEW_DIR)/sccc_$*.sdc \
	  $(VIEW_SCRATCH)/sdc_timing_$*.tsv $(addprefix $(VIEW_SCRIPTS)/,sdc_check.tcl sdc_timing.tcl))

# GDS as the flow streamed it
$(VIEW_NAME).gds: $(VIEW_STAMPS)/gds
	cp $(VIEW_GDS) $@

# Abstract, netlist without physical-only cells, and pin order
$(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_pins.csv &: $(VIEW_STAMPS)/abstract
	mkdir -p $(VIEW_SCRATCH)
	VIEWS_ODB=$(abspath $(VIEW_ODB)) VIEWS_LEF=$(abspath $(VIEW_SCRATCH))/openroad.lef \
	  VIEWS_NETLIST=$(abspath $(VIEW_NAME)).v VIEWS_PINS=$(abspath $(VIEW_SCRATCH))/pins.tsv \
	  VIEWS_STRAP_LAYER=TopMetal1 \
	  $(VIEW_ORFS) RUN_SCRIPT=$(VIEW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract
	test -s $(VIEW_NAME).v
	$(PYTHON) $(VIEW_SCRIPTS)/abstract.py $(VIEW_SCRATCH)/openroad.lef $(VIEW_SCRATCH)/pins.tsv \
	  $(VIEW_NAME).lef --obstruction-layers Metal1,Metal2,Metal3,Metal4,Metal5
	$(PYTHON) $(VIEW_SCRIPTS)/pin_order.py $(VIEW_SCRATCH)/pins.tsv $(VIEW_NAME)_pins.csv

# The abstract read back in a session of its own and compared with the database
$(VIEW_SCRATCH)/abstract_check.txt: $(VIEW_STAMPS)/abstract_check
	VIEWS_LEF=$(abspath $(VIEW_NAME)).lef VIEWS_PINS=$(abspath $(VIEW_SCRATCH))/pins.tsv \
	  VIEWS_OBSTRUCTION_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" \
	  $(VIEW_ORFS) RUN_SCRIPT=$(VIEW_SCRIPTS)/abstract_check.tcl RUN_LOG_NAME_STEM=abstract_check
	grep '^ABSTRACT CHECK PASS' $(VIEW_LOGS)/abstract_check.log > $@

# Parasitics: one extraction, scaled to each corner
$(VIEW_SPEF) &: $(VIEW_STAMPS)/extract
	mkdir -p $(VIEW_SCRATCH)
	VIEWS_ODB=$(abspath $(VIEW_ODB)) VIEWS_RCX_RULES=$(abspath $(VIEW_RCX_RULES)) \
	  VIEWS_SPEF_STEM=$(abspath $(VIEW_NAME)) \
	  $(VIEW_ORFS) RUN_SCRIPT=$(VIEW_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=extract

# Timing models, one corner a session
$(VIEW_SCRATCH)/views.sdc: $(VIEW_STAMPS)/views_sdc
	mkdir -p $(@D)
	$(PYTHON) $(VIEW_SCRIPTS)/views_sdc.py $(VIEW_SDC) $@

$(VIEW_LIBERTY): $(VIEW_NAME)_%.lib: $(VIEW_STAMPS)/liberty_%
	VIEWS_CORNER=$* VIEWS_ODB=$(abspath $(VIEW_ODB)) VIEWS_SET_RC=$(abspath $(VIEW_SET_RC)) \
	  VIEWS_SDC=$(abspath $(VIEW_SCRATCH))/views.sdc VIEWS_SPEF=$(abspath $(VIEW_NAME))_$*.spef \
	  VIEWS_LIBERTY=$(abspath $@) \
	  $(VIEW_ORFS) RUN_SCRIPT=$(VIEW_SCRIPTS)/liberty.tcl RUN_LOG_NAME_STEM=liberty_$*
	test -s $@

# The three models compared: each clock-to-output and clock-tree arc falls from slow to fast, which a
# model written with several corners loaded would not show
$(VIEW_SCRATCH)/liberty_corners.txt: $(VIEW_LIBERTY) $(VIEW_SCRIPTS)/liberty_corners.py
	$(PYTHON) $(VIEW_SCRIPTS)/liberty_corners.py $(VIEW_LIBERTY) > $@.new || { cat $@.new; exit 1; }
	grep '^LIBERTY CORNERS PASS' $@.new > $@
	rm $@.new

# Constraints by mode, written by write_sdc after the mode's file is sourced on the database with
# its parasitics, then read back alone and compared at slow
$(VIEW_MODE_SDC): $(VIEW_DIR)/sccc_%.sdc: $(VIEW_STAMPS)/sdc_%
	mkdir -p $(VIEW_SCRATCH)
	VIEWS_ODB=$(abspath $(VIEW_ODB)) VIEWS_SPEF_STEM=$(abspath $(VIEW_NAME)) \
	  VIEWS_CONSTRAINTS=$(FLOW_ROOT)/constraints/sccc_$*.sdc VIEWS_SDC=$(abspath $@).new \
	  VIEWS_TIMING=$(abspath $(VIEW_SCRATCH))/sdc_timing_$*.tsv \
	  $(VIEW_ORFS) RUN_SCRIPT=$(VIEW_SCRIPTS)/mode_sdc.tcl RUN_LOG_NAME_STEM=mode_sdc_$*
	mv $@.new $@

$(VIEW_MODES:%=$(VIEW_SCRATCH)/sdc_check_%.txt): $(VIEW_SCRATCH)/sdc_check_%.txt: $(VIEW_STAMPS)/sdc_check_%
	VIEWS_ODB=$(abspath $(VIEW_ODB)) VIEWS_SPEF_STEM=$(abspath $(VIEW_NAME)) \
	  VIEWS_SDC=$(abspath $(VIEW_DIR))/sccc_$*.sdc VIEWS_TIMING=$(abspath $(VIEW_SCRATCH))/sdc_timing_$*.tsv \
	  $(VIEW_ORFS) RUN_SCRIPT=$(VIEW_SCRIPTS)/sdc_check.tcl RUN_LOG_NAME_STEM=sdc_check_$*
	grep '^SDC CHECK PASS' $(VIEW_LOGS)/sdc_check_$*.log > $@

# What was written, with sizes, and the checks' verdicts
$(VIEW_DIR)/summary.txt: $(VIEW_FILES) $(VIEW_CHECKS)
	echo "Hand-off views of $(VIEW_SET) from $(VIEW_ODB)" > $@.new
	sha256sum $(VIEW_ODB) >> $@.new
	printf '\n%-28s %12s\n' file bytes >> $@.new
	for file in $(VIEW_FILES); do \
	  printf '%-28s %12d\n' $$(basename $$file) $$(stat -c %s $$file) >> $@.new || exit 1; \
	done
	printf '\n' >> $@.new
	cat $(VIEW_CHECKS) >> $@.new
	mv $@.new $@
	cat $@

# Each check of the views on a bad input must fail with its own verdict: the abstract without a pin
# and the SDC with a sourced file (edits from tests/cases), and the slow model given as the fast one
VIEWS_FAULTS = $(VIEWS_WORK)/faults

views-faults: views-frozen
	rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	sed -f tests/cases/abstract_pin_removed.sed $(VIEWS_WORK)/frozen/sccc_decoder.lef > $(VIEWS_FAULTS)/pin_removed.lef
	! cmp -s $(VIEWS_WORK)/frozen/sccc_decoder.lef $(VIEWS_FAULTS)/pin_removed.lef
	! VIEWS_LEF=$(abspath $(VIEWS_FAULTS))/pin_removed.lef \
	  VIEWS_PINS=$(abspath $(VIEWS_WORK))/frozen/work/pins.tsv \
	  VIEWS_OBSTRUCTION_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	  WORK_HOME=$(abspath $(VIEWS_FAULTS))/flow NUM_CORES=1 run \
	  RUN_SCRIPT=$(FLOW_ROOT)/scripts/views/abstract_check.tcl RUN_LOG_NAME_STEM=abstract_check \
	  > $(VIEWS_FAULTS)/abstract_check.log 2>&1
	grep -q '^ABSTRACT CHECK FAIL' $(VIEWS_FAULTS)/abstract_check.log
	sed -f tests/cases/sdc_source_left.sed $(VIEWS_WORK)/frozen/sccc_func.sdc > $(VIEWS_FAULTS)/sccc_func.sdc
	! cmp -s $(VIEWS_WORK)/frozen/sccc_func.sdc $(VIEWS_FAULTS)/sccc_func.sdc
	! VIEWS_ODB=$(abspath $(FROZEN_ODB)) VIEWS_SPEF_STEM=$(abspath $(VIEWS_WORK))/frozen/sccc_decoder \
	  VIEWS_SDC=$(abspath $(VIEWS_FAULTS))/sccc_func.sdc \
	  VIEWS_TIMING=$(abspath $(VIEWS_WORK))/frozen/work/sdc_timing_func.tsv \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	  WORK_HOME=$(abspath $(VIEWS_FAULTS))/flow NUM_CORES=1 run \
	  RUN_SCRIPT=$(FLOW_ROOT)/scripts/views/sdc_check.tcl RUN_LOG_NAME_STEM=sdc_check \
	  > $(VIEWS_FAULTS)/sdc_check.log 2>&1
	grep -q '^SDC CHECK FAIL: .* does not stand alone' $(VIEWS_FAULTS)/sdc_check.log
	! $(PYTHON) $(FLOW_ROOT)/scripts/views/liberty_corners.py $(VIEWS_WORK)/frozen/sccc_decoder_slow.lib \
	  $(VIEWS_WORK)/frozen/sccc_decoder_typ.lib $(VIEWS_WORK)/frozen/sccc_decoder_slow.lib \
	  > $(VIEWS_FAULTS)/liberty_corners.txt
	grep -q '^LIBERTY CORNERS FAIL: .* not slower' $(VIEWS_FAULTS)/liberty_corners.txt
	@echo "view checks failed on every bad input"
