# Whitney-RBR build

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all model cases bench ci
all: place

# protocol models, outside CI
model:
	$(MAKE) -C formal

# bench vectors from the reference model
cases:
	python3 model/gen_cases.py

# the white-box bench: class-copy upsets and credit counts, which reach
# inside the design and so cannot be the sign-off command's bench
.PHONY: white-box
white-box:
	python3 tb/run_white_box.py

# function checks of every level
bench:
	signoff run signoff/whitney_rbr.toml --only lock,design,bench --out build/signoff/bench

# flat timing of the assembled design, FLAT_TIMING_ARGS=--placed before the final netlists exist
.PHONY: flat-timing
flat-timing:
	python3 scripts/flat_timing.py $(FLAT_TIMING_ARGS)

# clock insertion and skew at the partition boundaries, CLOCK_REPORT_ARGS=--placed-top before the top's final views exist
.PHONY: clock-report
clock-report:
	python3 scripts/clock_report.py $(CLOCK_REPORT_ARGS)

-include flow/flow.mk

# Every level from a clean checkout to GDS, then the sign-off command on each
# level and the own checks. A failing check does not stop the others, and the
# target fails if any of them failed.
.PHONY: signoff
signoff: gds abstract
	@status=0; \
	for level in rbr_port rbr_switch whitney_rbr; do \
	  signoff run signoff/$$level.toml -j $(THREADS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) white-box check-reset check-floorplan check-scan check-targets check-feedthrough check-sram-markers \
	  check-selftest flat-timing || status=1; \
	exit $$status

# CI: the ring port through placement, held to its sign-in checks
.PHONY: ci-flow check-floorplan-ci
ci-flow: place-rbr_port
	DESIGN_NAME=rbr_port BUILD_DIR=build/rbr_port CHECK_STAGE=3_place SDC_FILE=constraints/rbr_port_func.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIBRARY_DIR=$(LIBRARY_DIR) OPENROAD_THREADS=$(OPENROAD_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -log build/rbr_port/ci_checks.log flow/ci_checks.tcl

# CI: floorplan and scan targets on the placed port, and the check on broken copies
check-floorplan-ci: place-rbr_port
	$(OPENROAD) -python -no_splash scripts/check_floorplan.py build/rbr_port/3_place.odb
	$(OPENROAD) -python -no_splash tests/cases/floorplan_broken.py build/rbr_port/3_place.odb

# Own checks beside the sign-off command. They read the routed netlists and
# databases (final); CHECK_STAGE=3_place reads the placed ones.
CHECK_STAGE ?= final
check_netlist = build/$(1)/$(if $(filter final,$(CHECK_STAGE)),final.v,$(CHECK_STAGE).odb)
SCAN_INPUTS = --top $(call check_netlist,whitney_rbr) --port $(call check_netlist,rbr_port) \
  --switch $(call check_netlist,rbr_switch) --report build/whitney_rbr/reports/scan_chains.rpt

.PHONY: check-floorplan check-scan check-reset check-targets check-feedthrough check-sram-markers check-selftest cell-kinds

# floorplan and scan targets of every level on its placed database; a
# target listed in signoff/pending reads OPEN and does not fail
check-floorplan:
	@status=0; for level in $(LEVELS); do \
	  $(OPENROAD) -python -no_splash -threads 1 scripts/check_floorplan.py build/$$level/3_place.odb || status=1; \
	done; exit $$status

# scan shift through the top's eight chains
check-scan:
	$(PYTHON) scripts/scan_shift.py $(SCAN_INPUTS)

# four-state reset of the RTL top
check-reset:
	$(PYTHON) scripts/four_state_reset.py

# SLVT share of every level and the top's plain channels
check-targets:
	@status=0; for level in $(LEVELS); do \
	  $(OPENROAD) -python -no_splash scripts/check_floorplan.py build/$$level/$(CHECK_STAGE).odb \
	    --only "slvt share,channels" || status=1; \
	done; exit $$status

# a partition port buffer behind each top port wired straight to a partition
# pin, which the sign-off command's port_buffers item cannot see
check-feedthrough:
	$(OPENROAD) -python -no_splash -threads 1 scripts/feedthrough_buffers.py build/whitney_rbr/$(CHECK_STAGE).odb \
	  $(PARTITION_DATABASES)

# the sign-off runs' M4.W.3 markers, each on the SRAMs' own M4 supply pins,
# which the DRC draws from the kit's SRAM abstract in place of a layout
PARTITION_DATABASES = --partition rbr_port=build/rbr_port/$(CHECK_STAGE).odb \
  --partition rbr_switch=build/rbr_switch/$(CHECK_STAGE).odb
check-sram-markers:
	@status=0; for level in rbr_port whitney_rbr; do \
	  $(OPENROAD) -python -no_splash -threads 1 scripts/sram_pin_markers.py build/signoff/$$level/drc/violations.txt \
	    build/$$level/$(CHECK_STAGE).odb $(PARTITION_DATABASES) || status=1; \
	done; exit $$status

# placed cells of every level by kind
cell-kinds:
	@status=0; for level in $(LEVELS); do \
	  $(OPENROAD) -python -no_splash -threads 1 scripts/cell_kinds.py build/$$level/$(CHECK_STAGE).odb \
	    --report build/$$level/reports/cell_kinds.rpt || status=1; \
	done; exit $$status

# the ECO's reading of the router's DRT-1231 messages, on the placed port
.PHONY: check-route-access
ROUTE_ACCESS_DB ?= build/rbr_port/3_place.odb
check-route-access:
	@mkdir -p build/ci
	ROUTE_ACCESS_DB=$(ROUTE_ACCESS_DB) $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	  -log build/ci/route_access.log tests/cases/route_access.tcl

# the checks above on their bad inputs
check-selftest:
	@status=0; \
	$(PYTHON) scripts/scan_shift.py --self-test $(SCAN_INPUTS) || status=1; \
	$(PYTHON) scripts/four_state_reset.py --self-test || status=1; \
	$(OPENROAD) -python -no_splash tests/cases/targets_broken.py --port build/rbr_port/$(CHECK_STAGE).odb \
	  --top build/whitney_rbr/$(CHECK_STAGE).odb || status=1; \
	$(PYTHON) scripts/flat_timing.py --selftest-parasitics || status=1; \
	$(OPENROAD) -python -no_splash -threads 1 tests/cases/cell_kinds_broken.py build/rbr_port/$(CHECK_STAGE).odb || status=1; \
	$(OPENROAD) -python -no_splash -threads 1 tests/cases/feedthrough_buffers_broken.py \
	  --top build/whitney_rbr/$(CHECK_STAGE).odb --port build/rbr_port/$(CHECK_STAGE).odb \
	  --switch build/rbr_switch/$(CHECK_STAGE).odb || status=1; \
	$(OPENROAD) -python -no_splash -threads 1 tests/cases/sram_pin_markers_broken.py build/signoff/whitney_rbr/drc/violations.txt \
	  build/whitney_rbr/$(CHECK_STAGE).odb $(PARTITION_DATABASES) || status=1; \
	exit $$status

# Pin order of every level from its routed database into doc/pins/.
# PIN_STAGE_LEVEL=2_floorplan reads an earlier stage of one level, since the
# floorplan fixes the pins.
PIN_STAGE ?= final
pin_database = build/$(1)/$(or $(PIN_STAGE_$(1)),$(PIN_STAGE)).odb

.PHONY: pin-orders check-pin-orders
pin-orders:
	@status=0; \
	$(foreach level,$(LEVELS),$(OPENROAD) -python -no_splash -threads 1 scripts/pin_order.py \
	  $(call pin_database,$(level)) doc/pins/$(level).csv || status=1;) \
	exit $$status

# the pin order on copies with a pin moved off the edge and a pin unplaced
check-pin-orders:
	$(OPENROAD) -python -no_splash -threads 1 tests/cases/pin_order_broken.py $(call pin_database,rbr_port)

# Hand-off views of every level into build/handoff, from the routed and
# signed-off final views. The level's final views are hashed in the recipe and
# not named as prerequisites, so that a hand-off never runs a flow stage again:
# run make gds and the sign-off first. Levels are handed off one at a time,
# each openroad session at OPENROAD_THREADS.
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_SCRIPTS := scripts/handoff.py scripts/handoff_gds.py scripts/flat_design.tcl flow/handoff_views.tcl flow/gds.py \
  flow/lib/platform.tcl flow/lib/stage.tcl
handoff_inputs = $(foreach file,final.odb final.def final.v final.gds final.spef,$(BUILD_ROOT)/$(1)/$(file)) \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF_SCRIPTS)
HANDOFF_NEEDS_whitney_rbr := $(foreach level,$(PARTITIONS),$(HANDOFF_DIR)/$(level)/views.done)
HANDOFF_HASHED_whitney_rbr := $(foreach level,$(PARTITIONS),$(BUILD_ROOT)/$(level)/final.gds)

define handoff_checksum
	@mkdir -p $(@D)
	@for input in $(1); do test -s $$input || { echo "handoff: missing or empty input $$input"; exit 1; }; done
	@{ sha256sum $(1) && echo '$(TOOL_VERSIONS) $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

define handoff_rules
$(HANDOFF_DIR)/$(1)/handoff.sum: FORCE $(HANDOFF_NEEDS_$(1))
	$$(call handoff_checksum,$(call handoff_inputs,$(1)) $(HANDOFF_HASHED_$(1)) $(HANDOFF_NEEDS_$(1)),$(OPENROAD_THREADS))

$(HANDOFF_DIR)/$(1)/views.done: $(HANDOFF_DIR)/$(1)/handoff.sum
	$(PYTHON) scripts/handoff.py views $(1) --out $(HANDOFF_DIR) --build $(BUILD_ROOT) --threads $(OPENROAD_THREADS)
	@cp $$< $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/views.done
	$(PYTHON) scripts/handoff.py manifest $(1) --out $(HANDOFF_DIR)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff handoff-selftest
.NOTPARALLEL: handoff $(HANDOFF_DIR)/whitney_rbr/handoff.sum
handoff: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/views.done)
	$(PYTHON) scripts/handoff.py manifest $(LEVELS) --out $(HANDOFF_DIR)

# the manifest check on copies of one level's views with a view emptied, removed or cut short
HANDOFF_SELFTEST_LEVEL ?= rbr_switch
handoff-selftest:
	$(PYTHON) tests/cases/handoff_broken.py $(HANDOFF_DIR) $(HANDOFF_SELFTEST_LEVEL)

# Budget table of the partitions into doc/budgets.rst, from their functional SDC and sign-off files
.PHONY: budget-table check-budget-table
budget-table:
	$(PYTHON) scripts/budget_table.py

# the table against the committed one, and the comparison on copies with a figure changed,
# a budget removed and a budget unreadable
check-budget-table:
	@status=0; \
	$(PYTHON) scripts/budget_table.py --check || status=1; \
	$(PYTHON) tests/cases/budget_table_broken.py || status=1; \
	exit $$status
