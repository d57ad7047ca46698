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

# function checks of every level
bench:
	signoff run signoff/whitney_rbr.toml --only lock,design,bench --out build/signoff/bench

-include flow/flow.mk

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
