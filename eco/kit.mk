# Kit update: updated RC and extraction rules, banned cells, forecast, and the ECO's measured
# results. Included by the top Makefile.

PYTHON ?= python3
ODB_PYTHON = openroad -no_splash -python -exit

# Updated kit, written from the installed one
KIT_DIR ?= build/kit
KIT_CAPACITANCE_SCALE = 1.12
KIT_BANNED = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1 \
  'sg13g2_a21oi_*' 'sg13g2_o21ai_*'
KIT_FILES = $(addprefix $(KIT_DIR)/,IHP_rcx_patterns.rules setRC.tcl dont_use.txt)
KIT_INSTALLED_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Frozen block and its ECO
FROZEN_RESULTS ?= build/flow/results/ihp-sg13g2/sccc/base
FROZEN_ODB ?= $(FROZEN_RESULTS)/6_final.odb
ECO_ODB ?= build/eco/results/6_final.odb

.PHONY: kit forecast banned-cells check-eco-banned check-eco-frozen check-eco-faults

kit: $(KIT_FILES)

$(KIT_FILES) &: eco/kit_setup.py eco/kit.mk
	$(PYTHON) eco/kit_setup.py --out $(KIT_DIR) --scale $(KIT_CAPACITANCE_SCALE) --banned $(KIT_BANNED)

# Forecast: one extraction with the installed rules and one with the updated, timed in two parallel
# sessions of FORECAST_THREADS threads, then the clock trees measured on each. A clock-tree FAIL over
# a limit is a forecast figure here; a clock-tree session that does not finish fails the report.
FORECAST_DB ?= $(FROZEN_ODB)
FORECAST_SDC ?= $(basename $(FORECAST_DB)).sdc
FORECAST_WORK ?= build/forecast
FORECAST_THREADS ?= 2

# Banned cells in the updated column: 0 none, 1 every a21oi and o21ai to a22oi_1, timing a22oi_1
# or a split into two gates for each instance, from its input slacks
FORECAST_MAP ?= 1
FORECAST_SPLIT_SLACK ?= 0.6
FORECAST_SESSION = FORECAST_STEP=time FORECAST_DB=$(FORECAST_DB) FORECAST_SDC=$(FORECAST_SDC) \
  FORECAST_BANNED=$(KIT_DIR)/dont_use.txt FORECAST_LAYER_RC=$(KIT_DIR)/setRC.tcl \
  FORECAST_SPLIT_SLACK=$(FORECAST_SPLIT_SLACK) \
  openroad -no_splash -threads $(FORECAST_THREADS) -exit eco/forecast.tcl

forecast: $(KIT_FILES)
	rm -rf $(FORECAST_WORK) && mkdir -p $(FORECAST_WORK)/installed $(FORECAST_WORK)/updated
	FORECAST_RULES=$(KIT_INSTALLED_RULES) FORECAST_OUT=$(FORECAST_WORK)/installed FORECAST_MAP=0 \
	  $(FORECAST_SESSION) > $(FORECAST_WORK)/installed/session.log 2>&1 & installed=$$!; \
	FORECAST_RULES=$(KIT_DIR)/IHP_rcx_patterns.rules FORECAST_OUT=$(FORECAST_WORK)/updated \
	  FORECAST_MAP=$(FORECAST_MAP) FORECAST_MAPPED_OUT=$(FORECAST_WORK)/mapped \
	  $(FORECAST_SESSION) > $(FORECAST_WORK)/updated/session.log 2>&1 & updated=$$!; \
	status=0; wait $$installed || status=1; wait $$updated || status=1; \
	grep -h '^FORECAST FAIL' $(FORECAST_WORK)/*/session.log; exit $$status
	for rc in installed updated $(if $(filter-out 0,$(FORECAST_MAP)),mapped); do \
	  database=$(FORECAST_DB); test $$rc != mapped || database=$(FORECAST_WORK)/mapped/sccc.odb; \
	  CLOCK_TREE_DB=$$database CLOCK_TREE_SPEF=$(abspath $(FORECAST_WORK))/$$rc/sccc_{corner}.spef \
	    CLOCK_TREE_MODES=func:$(abspath constraints/sccc_func.sdc) CLOCK_TREE_WORK=$(FORECAST_WORK)/$$rc/clock_tree \
	    openroad -no_splash -exit scripts/clock_tree.tcl > $(FORECAST_WORK)/$$rc/clock_tree.txt 2>&1; \
	  echo "$$rc: `tail -1 $(FORECAST_WORK)/$$rc/clock_tree.txt`"; \
	done
	FORECAST_STEP=report FORECAST_WORK=$(FORECAST_WORK) openroad -no_splash -exit eco/forecast.tcl \
	  > $(FORECAST_WORK)/forecast.txt; status=$$?; cat $(FORECAST_WORK)/forecast.txt; exit $$status

# Banned cells of the frozen block, by master and by the stage that made them
BANNED_RESULTS ?= $(FROZEN_RESULTS)

banned-cells: $(KIT_FILES)
	$(ODB_PYTHON) eco/banned_cells.py --dont-use $(KIT_DIR)/dont_use.txt --results $(BANNED_RESULTS)

# Measured results of the ECO
ECO_FROZEN_LIMIT_PCT = 5.0

check-eco-banned: $(KIT_FILES)
	$(ODB_PYTHON) eco/check_banned.py --dont-use $(KIT_DIR)/dont_use.txt $(ECO_ODB)

check-eco-frozen: $(KIT_FILES)
	$(ODB_PYTHON) eco/check_frozen.py --dont-use $(KIT_DIR)/dont_use.txt --limit-pct $(ECO_FROZEN_LIMIT_PCT) \
	  $(FROZEN_ODB) $(ECO_ODB)

# Both checks on bad inputs: the frozen block itself, and copies of it with a macro moved, a pin
# moved and 6% of the cells shifted by one site. Each must fail with its own verdict; the frozen
# block against itself must pass.
ECO_FAULTS ?= build/checks/eco_faults

check-eco-faults: $(KIT_FILES)
	rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)
	! $(ODB_PYTHON) eco/check_banned.py --dont-use $(KIT_DIR)/dont_use.txt $(FROZEN_ODB) \
	  > $(ECO_FAULTS)/banned.log 2>&1
	grep -q '^BANNED CELLS FAIL' $(ECO_FAULTS)/banned.log
	$(ODB_PYTHON) eco/check_frozen.py --dont-use $(KIT_DIR)/dont_use.txt --limit-pct $(ECO_FROZEN_LIMIT_PCT) \
	  $(FROZEN_ODB) $(FROZEN_ODB) > $(ECO_FAULTS)/frozen_same.log 2>&1
	grep -q '^FROZEN LAYOUT PASS' $(ECO_FAULTS)/frozen_same.log
	for fault in macro_moved pin_moved cells_shifted; do \
	  FAULT_IN=$(FROZEN_ODB) FAULT_OUT=$(ECO_FAULTS)/$$fault.odb FAULT_DONT_USE=$(KIT_DIR)/dont_use.txt \
	    openroad -no_splash -exit tests/cases/eco_$$fault.tcl > $(ECO_FAULTS)/$$fault.make.log 2>&1 || exit 1; \
	  ! $(ODB_PYTHON) eco/check_frozen.py --dont-use $(KIT_DIR)/dont_use.txt --limit-pct $(ECO_FROZEN_LIMIT_PCT) \
	    $(FROZEN_ODB) $(ECO_FAULTS)/$$fault.odb > $(ECO_FAULTS)/$$fault.log 2>&1 || exit 1; \
	  grep -q '^FROZEN LAYOUT FAIL' $(ECO_FAULTS)/$$fault.log || exit 1; \
	  rm $(ECO_FAULTS)/$$fault.odb; \
	done
	grep -q '^FAIL  macro ' $(ECO_FAULTS)/macro_moved.log
	grep -q '^FAIL  pin ' $(ECO_FAULTS)/pin_moved.log
	grep -q '^FAIL  cells ' $(ECO_FAULTS)/cells_shifted.log
	@echo "ECO checks failed on every bad input"
