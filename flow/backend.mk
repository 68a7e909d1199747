# Flow from the placed database to the layout: cts, global-route, route, final. Included by the
# top Makefile after flow/flow.mk, whose variables it uses.
#
# As in flow/flow.mk, each stage depends on a stamp that holds the checksums of its inputs, the
# previous stage's database among them, and is rewritten only when one of them changes.

BACKEND_SETTINGS = $(FLOW_CONFIG) $(FLOW_ROOT)/flow/config_backend.mk
BACKEND_PLACED = $(FLOW_WORK)/sccc_placed.odb
CTS_INPUTS = $(BACKEND_SETTINGS) $(FLOW_CONSTRAINTS) $(BACKEND_PLACED) $(FLOW_WORK)/sccc_placed.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,cts_wire_rc.tcl cts_repair.tcl cts_macro_clock.tcl)
GLOBAL_ROUTE_INPUTS = $(BACKEND_SETTINGS) $(FLOW_ROOT)/flow/route_layers.tcl $(FLOW_ROOT)/flow/fastroute.tcl
ROUTE_INPUTS = $(BACKEND_SETTINGS)
ROUTE_REPAIR_INPUTS = $(BACKEND_SETTINGS) $(FLOW_CONSTRAINTS) \
  $(addprefix $(FLOW_ROOT)/flow/,extraction.tcl route_extract.tcl route_repair.tcl)
FINAL_INPUTS = $(BACKEND_SETTINGS) $(addprefix $(FLOW_ROOT)/flow/,extraction.tcl final_report.tcl)

CTS_ODB = $(FLOW_WORK)/sccc_cts.odb
GLOBAL_ROUTE_ODB = $(FLOW_WORK)/sccc_global_route.odb
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/sccc/base
DETAILED_ROUTE_ODB = $(FLOW_WORK)/sccc_detailed_route.odb
ROUTED_ODB = $(FLOW_WORK)/sccc_routed.odb
FINAL_ODB = $(FLOW_WORK)/sccc_final.odb
FINAL_GDS = $(FLOW_WORK)/sccc_final.gds

.PHONY: cts global-route detailed-route route final

cts: $(CTS_ODB)
global-route: $(GLOBAL_ROUTE_ODB)
detailed-route: $(DETAILED_ROUTE_ODB)
route: $(ROUTED_ODB)
final: $(FINAL_ODB) $(FINAL_GDS)

# Input checksums, rewritten only on a change
$(FLOW_STAMPS)/cts: $(BACKEND_PLACED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(CTS_INPUTS) | sed 's| $(FLOW_ROOT)/| |' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/global-route: $(CTS_ODB) FORCE
	@mkdir -p $(@D)
	@sha256sum $(GLOBAL_ROUTE_INPUTS) $(CTS_ODB) | sed 's| $(FLOW_ROOT)/| |' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/detailed-route: $(GLOBAL_ROUTE_ODB) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ROUTE_INPUTS) $(GLOBAL_ROUTE_ODB) | sed 's| $(FLOW_ROOT)/| |' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/route: $(DETAILED_ROUTE_ODB) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ROUTE_REPAIR_INPUTS) $(DETAILED_ROUTE_ODB) | sed 's| $(FLOW_ROOT)/| |' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/final: $(ROUTED_ODB) FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_INPUTS) $(ROUTED_ODB) | sed 's| $(FLOW_ROOT)/| |' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Clock tree from the saved placement, SRAM clocks ahead, timing repair at both corners
$(CTS_ODB): $(FLOW_STAMPS)/cts
	mkdir -p $(FLOW_RESULTS)
	cp $(BACKEND_PLACED) $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_WORK)/sccc_placed.sdc $(FLOW_RESULTS)/3_place.sdc
	$(ORFS) do-cts
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_WORK)/sccc_cts.sdc
	cp $(FLOW_RESULTS)/4_cts.odb $@

# Global routing with repair and antenna diodes; the congestion report is kept beside it
$(GLOBAL_ROUTE_ODB): $(FLOW_STAMPS)/global-route
	$(ORFS) do-5_1_grt
	test ! -f $(FLOW_REPORTS)/congestion.rpt || cp $(FLOW_REPORTS)/congestion.rpt $(FLOW_WORK)/sccc_congestion.rpt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# Detailed routing with antenna repair
$(DETAILED_ROUTE_ODB): $(FLOW_STAMPS)/detailed-route
	cp $(GLOBAL_ROUTE_ODB) $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@

# Repair with extracted parasitics and the changed nets routed again, then fill cells. Every round
# starts from the extraction of the last one's wiring, and the second and third rounds run only
# where that shows a timing or electrical miss.
$(ROUTED_ODB): $(FLOW_STAMPS)/route
	cp $(DETAILED_ROUTE_ODB) $(FLOW_RESULTS)/5_2_route.odb
	for round in 1 2 3; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_2_route_extract_$$round && \
	  SCCC_REPAIR_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_repair.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_repair_$$round || exit 1; \
	done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# Final database, extraction, GDS, timing at both corners and a picture
$(FINAL_ODB) $(FINAL_GDS) &: $(FLOW_STAMPS)/final
	$(ORFS) do-finish
	$(ORFS) do-gds
	QT_QPA_PLATFORM=offscreen SCCC_REPORT=$(FLOW_WORK)/sccc_final_timing.txt \
	  SCCC_IMAGE=$(FLOW_WORK)/sccc_final.png \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_timing
	cat $(FLOW_WORK)/sccc_final_timing.txt
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(FLOW_RESULTS)/6_final.odb $(FINAL_ODB)
