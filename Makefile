# Illinois-DPE build and check targets
SHELL := /bin/bash
THREADS ?= 4
SIGNOFF := signoff run -j $(THREADS)

.PHONY: all ci test function-slice function-top mutants-slice mutants-top model clean

all: ci

# FUNCTION
function-slice:
	$(SIGNOFF) signoff/dpe_slice.toml --only lock,design,bench --out build/ci/function-slice

function-top:
	$(SIGNOFF) signoff/dpe_top.toml --only lock,design,bench --out build/ci/function-top

mutants-slice:
	$(SIGNOFF) signoff/dpe_slice.toml --only mutants --out build/ci/mutants-slice

mutants-top:
	$(SIGNOFF) signoff/dpe_top.toml --only mutants --out build/ci/mutants-top

# PROTOCOL MODELS
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model

-include flow/Makefile.inc
-include flow/Makefile.backend.inc

# CI
test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/ci
