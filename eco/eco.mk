# Kit-update ECO on the frozen routed database, and its sign-off. Included by the top Makefile
# after flow/flow.mk and eco/kit.mk, whose variables it uses.
#
# As in the flow, each stage depends on a stamp that holds the checksums of its inputs and is
# rewritten only when one of them changes. Every stage keeps its database in the results folder.

ECO_START ?= build/flow/results/ihp-sg13g2/sccc/base/6_final.odb
ECO_START_SDC ?= $(basename $(ECO_START)).sdc
ECO_WORK ?= build/eco
KIT_DIR ?= build/kit
ECO_THREADS ?= 8
ECO_SIGNOFF_OUT ?= build/signoff/sccc_eco

# Margins of the repair on estimated wiring: setup at the slow corner, hold at both
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
# Repair rounds on the routed wiring, one word a round: the resizer's moves (all, or size only)
# and the setup margin in ns. The first two rounds repair with every move at no margin, as in run
# r10 (-0.382 to -0.158 to -0.010 ns once routed). With a margin, the repair on estimated nets
# diverged in every round that tried it (run r11's attempts: 0.1 ns in the first round, 0.05 ns in
# the second and third), since estimates of nets that the global router failed to restore read up
# to 0.35 ns low. The later rounds only resize, on the extracted parasitics, aiming 0.05 ns above
# the target; a resized cell keeps its nets, so its routing loses little. The first round whose
# extraction is clean ends the stage.
ECO_ROUTE_REPAIRS ?= all:0 all:0 size:0.05 size:0.05
# Useful skew after them (eco/skew.tcl): a register that starts failing paths is clocked from the
# tree ECO_SKEW_LEVELS buffers above its leaf buffer if its inputs have this much setup slack and
# its outputs this much hold slack. Three levels advanced run r14's register by 0.34 ns at slow.
ECO_SKEW_LEVELS ?= 3
ECO_SKEW_SETUP_SPARE ?= 0.5
ECO_SKEW_HOLD_SPARE ?= 0.2
ECO_SKEW_PASSES ?= 3
# Rounds of the fanout repair after them, each followed by a resizing round at this setup margin
ECO_FANOUT_ROUNDS ?= 1 2 3
ECO_FANOUT_SETUP_MARGIN ?= 0.05

ECO_DIR = $(abspath $(ECO_WORK))
ECO_RESULTS = $(ECO_DIR)/results
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_SCRIPTS = $(FLOW_ROOT)/eco
ECO_KIT_FILES = $(addprefix $(KIT_DIR)/,setRC.tcl IHP_rcx_patterns.rules dont_use.txt)
ECO_ORFS = ECO_KIT=$(abspath $(KIT_DIR)) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) VERILOG_FILES="$(FLOW_VERILOG)" NUM_CORES=$(ECO_THREADS) \
  WORK_HOME=$(ECO_DIR) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_DIR)/logs \
  REPORTS_DIR=$(ECO_DIR)/reports OBJECTS_DIR=$(ECO_DIR)/objects \
  RCX_RULES=$(abspath $(KIT_DIR))/IHP_rcx_patterns.rules

ECO_COMMON_INPUTS = $(ECO_KIT_FILES) $(FLOW_CONSTRAINTS) $(FLOW_CONFIG) $(FLOW_ROOT)/flow/config_backend.mk \
  $(ECO_SCRIPTS)/session.tcl
ECO_REPLACE_INPUTS = $(ECO_COMMON_INPUTS) $(ECO_START) $(ECO_START_SDC) $(ECO_SCRIPTS)/replace_cells.tcl \
  $(ECO_SCRIPTS)/liberty.tcl
ECO_REPAIR_INPUTS = $(ECO_COMMON_INPUTS) $(ECO_RESULTS)/eco_1_replace.odb $(ECO_RESULTS)/eco_1_replace.replaced \
  $(addprefix $(ECO_SCRIPTS)/,extract.tcl repair.tcl timing.tcl liberty.tcl) $(FLOW_ROOT)/flow/extraction.tcl
ECO_ROUTE_INPUTS = $(FLOW_CONFIG) $(FLOW_ROOT)/flow/config_backend.mk $(ECO_RESULTS)/eco_2_repair.odb \
  $(ECO_SCRIPTS)/route.tcl $(FLOW_ROOT)/flow/route_layers.tcl $(FLOW_ROOT)/flow/fastroute.tcl
ECO_ROUTE_REPAIR_INPUTS = $(ECO_COMMON_INPUTS) $(ECO_RESULTS)/eco_3_route.odb \
  $(addprefix $(ECO_SCRIPTS)/,extract.tcl route_repair.tcl route.tcl timing.tcl) \
  $(addprefix $(FLOW_ROOT)/flow/,extraction.tcl route_layers.tcl fastroute.tcl)
ECO_SKEW_INPUTS = $(ECO_COMMON_INPUTS) $(ECO_RESULTS)/eco_4_repair.odb \
  $(addprefix $(ECO_SCRIPTS)/,extract.tcl skew.tcl route.tcl timing.tcl) \
  $(addprefix $(FLOW_ROOT)/flow/,extraction.tcl route_layers.tcl fastroute.tcl)
ECO_FANOUT_INPUTS = $(ECO_COMMON_INPUTS) $(ECO_RESULTS)/eco_4_skew.odb \
  $(addprefix $(ECO_SCRIPTS)/,extract.tcl fanout.tcl route_repair.tcl route.tcl timing.tcl) \
  $(addprefix $(FLOW_ROOT)/flow/,extraction.tcl route_layers.tcl fastroute.tcl)
ECO_FINAL_INPUTS = $(ECO_COMMON_INPUTS) $(ECO_RESULTS)/eco_4_fanout.odb \
  $(addprefix $(ECO_SCRIPTS)/,finish.tcl report.tcl timing.tcl) \
  $(addprefix $(FLOW_ROOT)/flow/,extraction.tcl final_report.tcl)

.PHONY: eco eco-signoff

eco: $(ECO_DIR)/sccc_eco_timing.txt

# Input checksums and settings, rewritten only on a change
define eco_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo "$(2)"; } | sed 's| $(FLOW_ROOT)/| |' > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(ECO_STAMPS)/replace: $(ECO_KIT_FILES) FORCE
	$(call eco_stamp,$(ECO_REPLACE_INPUTS))

$(ECO_STAMPS)/repair: $(ECO_RESULTS)/eco_1_replace.odb FORCE
	$(call eco_stamp,$(ECO_REPAIR_INPUTS),margins $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_STAMPS)/route: $(ECO_RESULTS)/eco_2_repair.odb FORCE
	$(call eco_stamp,$(ECO_ROUTE_INPUTS))

$(ECO_STAMPS)/route-repair: $(ECO_RESULTS)/eco_3_route.odb FORCE
	$(call eco_stamp,$(ECO_ROUTE_REPAIR_INPUTS),hold $(ECO_HOLD_MARGIN) rounds $(ECO_ROUTE_REPAIRS))

$(ECO_STAMPS)/skew: $(ECO_RESULTS)/eco_4_repair.odb FORCE
	$(call eco_stamp,$(ECO_SKEW_INPUTS),levels $(ECO_SKEW_LEVELS) passes $(ECO_SKEW_PASSES) spare $(ECO_SKEW_SETUP_SPARE) $(ECO_SKEW_HOLD_SPARE))

$(ECO_STAMPS)/fanout: $(ECO_RESULTS)/eco_4_skew.odb FORCE
	$(call eco_stamp,$(ECO_FANOUT_INPUTS),hold $(ECO_HOLD_MARGIN) rounds $(ECO_FANOUT_ROUNDS) resize $(ECO_FANOUT_SETUP_MARGIN))

$(ECO_STAMPS)/final: $(ECO_RESULTS)/eco_4_fanout.odb FORCE
	$(call eco_stamp,$(ECO_FINAL_INPUTS))

# Banned cells replaced in place on a copy of the frozen database, then legalized with every other
# cell locked
$(ECO_RESULTS)/eco_1_replace.odb: $(ECO_STAMPS)/replace
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $(ECO_RESULTS)/eco_0_start.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/eco_0_start.sdc
	ECO_INPUT=eco_0_start ECO_OUTPUT=eco_1_replace \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/replace_cells.tcl RUN_LOG_NAME_STEM=eco_1_replace

# Extraction of the wires that are left, then timing repair with allowed cells
$(ECO_RESULTS)/eco_2_repair.odb: $(ECO_STAMPS)/repair
	ECO_INPUT=eco_1_replace \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=eco_2_extract
	ECO_INPUT=eco_1_replace ECO_OUTPUT=eco_2_repair ECO_REPLACED=$(ECO_RESULTS)/eco_1_replace.replaced \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/repair.tcl RUN_LOG_NAME_STEM=eco_2_repair

# Global and detailed routing
$(ECO_RESULTS)/eco_3_route.odb: $(ECO_STAMPS)/route
	ECO_INPUT=eco_2_repair ECO_OUTPUT=eco_3_route \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=eco_3_route

# Repair on the extraction of the routed wiring, in rounds, each from the extraction of the last
# one's wiring and with its changed nets routed by route.tcl. The first round whose extraction is
# clean passes its database on unchanged and ends the stage; if none is clean after the last
# round of ECO_ROUTE_REPAIRS, the last round's routed database is passed on and the final
# report shows what is left.
$(ECO_RESULTS)/eco_4_repair.odb: $(ECO_STAMPS)/route-repair
	rm -f $(ECO_RESULTS)/eco_4_repair_*
	cp $(ECO_RESULTS)/eco_3_route.odb $(ECO_RESULTS)/eco_4_repair_0.odb
	cp $(ECO_RESULTS)/eco_3_route.sdc $(ECO_RESULTS)/eco_4_repair_0.sdc
	last=0; round=0; \
	for repair in $(ECO_ROUTE_REPAIRS); do \
	  round=$$((round + 1)); \
	  ECO_INPUT=eco_4_repair_$$((round - 1)) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=eco_4_extract_$$round && \
	  ECO_INPUT=eco_4_repair_$$((round - 1)) ECO_OUTPUT=eco_4_repair_$${round}_placed \
	    ECO_REPAIR_MOVES=$${repair%:*} ECO_SETUP_MARGIN=$${repair#*:} ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/route_repair.tcl RUN_LOG_NAME_STEM=eco_4_repair_$$round \
	  || exit 1; \
	  if [ -f $(ECO_RESULTS)/eco_4_repair_$${round}_placed.clean ]; then \
	    last=$$((round - 1)); break; \
	  fi; \
	  ECO_INPUT=eco_4_repair_$${round}_placed ECO_OUTPUT=eco_4_repair_$$round \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=eco_4_route_$$round \
	  || exit 1; \
	  last=$$round; \
	done; \
	echo "ECO route repair: database of round $$last passed on"; \
	cp $(ECO_RESULTS)/eco_4_repair_$$last.sdc $(ECO_RESULTS)/eco_4_repair.sdc && \
	cp $(ECO_RESULTS)/eco_4_repair_$$last.odb $@

# Useful skew on the extraction of the repaired wiring, then routing of the changed clock nets. A run
# that moves no register passes its input on.
$(ECO_RESULTS)/eco_4_skew.odb: $(ECO_STAMPS)/skew
	rm -f $(ECO_RESULTS)/eco_4_skew_*
	ECO_INPUT=eco_4_repair $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=eco_4_skew_extract
	ECO_INPUT=eco_4_repair ECO_OUTPUT=eco_4_skew_placed \
	  ECO_SKEW_LEVELS=$(ECO_SKEW_LEVELS) ECO_SKEW_PASSES=$(ECO_SKEW_PASSES) \
	  ECO_SKEW_SETUP_SPARE=$(ECO_SKEW_SETUP_SPARE) ECO_SKEW_HOLD_SPARE=$(ECO_SKEW_HOLD_SPARE) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/skew.tcl RUN_LOG_NAME_STEM=eco_4_skew
	if [ -f $(ECO_RESULTS)/eco_4_skew_placed.clean ]; then \
	  cp $(ECO_RESULTS)/eco_4_repair.sdc $(ECO_RESULTS)/eco_4_skew.sdc && \
	  cp $(ECO_RESULTS)/eco_4_repair.odb $@; \
	else \
	  ECO_INPUT=eco_4_skew_placed ECO_OUTPUT=eco_4_skew_routed \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=eco_4_skew_route && \
	  cp $(ECO_RESULTS)/eco_4_skew_routed.sdc $(ECO_RESULTS)/eco_4_skew.sdc && \
	  cp $(ECO_RESULTS)/eco_4_skew_routed.odb $@; \
	fi

# Fanout repair on the routed wiring (eco/fanout.tcl): in run r11 the sign-off electrical check
# found 9 drivers with 9 to 12 load pins against the Liberty limit of 8, from replacements that
# tie one net to two inputs and from the routers' antenna diodes. A round buffers the drivers over
# the limit and routes the changed nets, then repairs setup by resizing only on the extraction of
# that routing and routes again what it changed. The first round in which neither finds anything
# ends the stage; after the last round, its database is passed on and sign-off shows what is left.
$(ECO_RESULTS)/eco_4_fanout.odb: $(ECO_STAMPS)/fanout
	rm -f $(ECO_RESULTS)/eco_4_fanout_*
	cp $(ECO_RESULTS)/eco_4_skew.odb $(ECO_RESULTS)/eco_4_fanout_0.odb
	cp $(ECO_RESULTS)/eco_4_skew.sdc $(ECO_RESULTS)/eco_4_fanout_0.sdc
	last=0; \
	for round in $(ECO_FANOUT_ROUNDS); do \
	  stem=eco_4_fanout_$$round; input=eco_4_fanout_$$last; \
	  ECO_INPUT=$$input $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/extract.tcl \
	    RUN_LOG_NAME_STEM=$${stem}_extract && \
	  ECO_INPUT=$$input ECO_OUTPUT=$${stem}_buffered \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/fanout.tcl RUN_LOG_NAME_STEM=$${stem}_buffer \
	  || exit 1; \
	  routed=$$input; \
	  if [ ! -f $(ECO_RESULTS)/$${stem}_buffered.clean ]; then \
	    routed=$${stem}_routed; \
	    ECO_INPUT=$${stem}_buffered ECO_OUTPUT=$$routed \
	      $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=$${stem}_route && \
	    ECO_INPUT=$$routed $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/extract.tcl \
	      RUN_LOG_NAME_STEM=$${stem}_extract_routed \
	    || exit 1; \
	  fi; \
	  ECO_INPUT=$$routed ECO_OUTPUT=$${stem}_resized ECO_REPAIR_MOVES=size \
	    ECO_SETUP_MARGIN=$(ECO_FANOUT_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/route_repair.tcl RUN_LOG_NAME_STEM=$${stem}_resize \
	  || exit 1; \
	  if [ -f $(ECO_RESULTS)/$${stem}_resized.clean ]; then \
	    cp $(ECO_RESULTS)/$$routed.odb $(ECO_RESULTS)/$$stem.odb && \
	    cp $(ECO_RESULTS)/$$routed.sdc $(ECO_RESULTS)/$$stem.sdc || exit 1; \
	  else \
	    ECO_INPUT=$${stem}_resized ECO_OUTPUT=$$stem \
	      $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=$${stem}_route_resized \
	    || exit 1; \
	  fi; \
	  last=$$round; \
	  if [ -f $(ECO_RESULTS)/$${stem}_buffered.clean ] && [ -f $(ECO_RESULTS)/$${stem}_resized.clean ]; then \
	    break; \
	  fi; \
	done; \
	echo "ECO fanout repair: database of round $$last passed on"; \
	cp $(ECO_RESULTS)/eco_4_fanout_$$last.sdc $(ECO_RESULTS)/eco_4_fanout.sdc && \
	cp $(ECO_RESULTS)/eco_4_fanout_$$last.odb $@

# Fill and the final views: database, DEF, netlist, SDC, GDS, then extraction at every corner, the
# timing summary and a picture. The summary is written last, so it stands for a whole stage.
$(ECO_DIR)/sccc_eco_timing.txt: $(ECO_STAMPS)/final
	rm -f $@
	ECO_INPUT=eco_4_fanout $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/finish.tcl RUN_LOG_NAME_STEM=eco_5_finish
	$(ECO_ORFS) do-gds
	QT_QPA_PLATFORM=offscreen ECO_INPUT=6_final SCCC_REPORT=$@.new SCCC_IMAGE=$(ECO_DIR)/sccc_eco.png \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/report.tcl RUN_LOG_NAME_STEM=eco_5_report
	cd $(ECO_RESULTS) && for corner in slow_1p08V_125C:_slow typ_1p20V_25C: fast_1p32V_m40C:_fast; do \
	  ln -sf 6_final_corners$${corner#*:}.spef 6_final_$${corner%:*}.spef; done
	mv $@.new $@
	cat $@

# Sign-off of the ECO database: the command with the ECO's configuration, then the own checks on
# it. The four-state reset check reads the RTL, which the ECO leaves as it is, so it is not
# repeated. Each step runs even if an earlier one fails, and the target fails if any did.
eco-signoff: eco
	status=0; \
	$(SIGNOFF) run signoff/sccc_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) scan-shift SCAN_SHIFT_DB=$(ECO_RESULTS)/6_final.odb CHECKS_WORK=$(ECO_DIR)/checks || status=1; \
	$(MAKE) clock-tree CLOCK_TREE_DB=$(ECO_RESULTS)/6_final.odb CHECKS_WORK=$(ECO_DIR)/checks \
	  CLOCK_TREE_SPEF='$(abspath $(ECO_SIGNOFF_OUT))/parasitics/{corner}.spef' || status=1; \
	$(MAKE) reset-assertion RESET_ASSERTION_DB=$(ECO_RESULTS)/6_final.odb CHECKS_WORK=$(ECO_DIR)/checks \
	  RESET_ASSERTION_SPEF='$(abspath $(ECO_SIGNOFF_OUT))/parasitics/{corner}.spef' || status=1; \
	$(MAKE) check-eco-banned ECO_ODB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) check-eco-frozen ECO_ODB=$(ECO_RESULTS)/6_final.odb FROZEN_ODB=$(ECO_START) || status=1; \
	exit $$status
