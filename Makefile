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
