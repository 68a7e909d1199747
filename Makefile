# Sikara-SCCC decoder block

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/sccc.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

.PHONY: all ci vectors check-vectors bench mutants coverage early check-floorplan signoff clean

all: ci

# Reference model and test vectors
vectors:
	$(PYTHON) model/gen_vectors.py

check-vectors:
	$(PYTHON) model/gen_vectors.py --check

# Function checks of the RTL and testbench, on 6 threads so that they fit beside the flow's 8
FUNCTION_JOBS ?= 6

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(FUNCTION_JOBS) --out build/signoff/function

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(FUNCTION_JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(FUNCTION_JOBS) --out build/signoff/coverage

# Physical flow: synthesis, floorplan, placement (flow/flow.mk), then clock tree, routing and
# GDS (flow/backend.mk when present)
include flow/flow.mk
-include flow/backend.mk

# Own checks: scan shift, four-state reset, clock tree
include scripts/checks.mk

# Kit update: updated views, forecast, banned cells, ECO on the frozen database and its checks
-include eco/kit.mk
-include eco/eco.mk

# Hand-off views of the frozen block and its ECO
-include scripts/views.mk

PLACED_ODB = build/flow/sccc_placed.odb

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: flow-check

feed-points: $(FLOORPLAN_ODB)

# Whole sign-off from a clean checkout: the frozen block's flow to GDS; then side by side the
# command and the own checks on the frozen block, and the kit-update ECO's stages (8 threads
# each); then the command on the ECO's configuration and the own checks on the ECO database. A
# sign-off run takes up to 18 GB, so the two are not run side by side. Each step runs even if an
# earlier one fails, and the target fails if any did.
RESULTS = build/flow/results/ihp-sg13g2/sccc/base

.PHONY: signoff-frozen

signoff: final
	status=0; \
	$(MAKE) --jobs=2 --keep-going --output-sync=line signoff-frozen eco || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

signoff-frozen: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/sccc || status=1; \
	$(MAKE) scan-shift SCAN_SHIFT_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) clock-tree CLOCK_TREE_DB=$(RESULTS)/6_final.odb \
	  CLOCK_TREE_SPEF='build/signoff/sccc/parasitics/{corner}.spef' || status=1; \
	$(MAKE) reset-assertion RESET_ASSERTION_DB=$(RESULTS)/6_final.odb \
	  RESET_ASSERTION_SPEF='build/signoff/sccc/parasitics/{corner}.spef' || status=1; \
	exit $$status

# The README's test command. The function checks run one after another beside the flow through
# placement, and the checks on the flow's databases follow it side by side. The flow through
# placement is the longer branch (about 21 minutes at 8 threads, 16 of them placement).
.PHONY: ci-function ci-layout

ci:
	$(MAKE) --jobs=2 --output-sync=line ci-function ci-layout

ci-function:
	$(MAKE) check-vectors
	$(MAKE) xcheck
	$(MAKE) bench
	$(MAKE) mutants
	$(MAKE) coverage

ci-layout:
	$(MAKE) place
	$(MAKE) --jobs=4 --output-sync=line check-faults early check-floorplan feed-points

clean:
	rm -rf build/flow build/signoff
