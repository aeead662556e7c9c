# Illinois-DPE build and check targets
SHELL := /bin/bash
THREADS ?= 4
SIGNOFF := signoff run -j $(THREADS)
# Mutants repeat every bench run many times, so they get the larger share of the cores.
MUTANT_THREADS ?= 8

.PHONY: top-early-synth pictures all ci test function-slice function-top mutants-slice mutants-top model clean

all: ci

# FUNCTION
# Lock, design, bench, and line and branch coverage.
function-slice:
	$(SIGNOFF) signoff/dpe_slice.toml --only lock,design,bench,coverage --out build/ci/function-slice

function-top:
	$(SIGNOFF) signoff/dpe_top.toml --only lock,design,bench,coverage --out build/ci/function-top

mutants-slice:
	signoff run -j $(MUTANT_THREADS) signoff/dpe_slice.toml --only mutants --out build/ci/mutants-slice

mutants-top:
	signoff run -j $(MUTANT_THREADS) signoff/dpe_top.toml --only mutants --out build/ci/mutants-top

# PROTOCOL MODELS
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model

-include flow/Makefile.inc
-include flow/Makefile.backend.inc
-include flow/Makefile.handoff.inc

# The slice's sign-off reads run-time copies of the macro Liberty.
slice-early: slice-macro-liberty

# CI holds the top's constraints to its limits on the synthesized netlist, since
# placing the top takes longer than CI's budget.
top-early-synth: build/dpe_top/synth.v
	signoff run signoff/dpe_top.toml -D slice_views=build/dpe_slice/views --early build/dpe_top/synth.v --out build/dpe_top/signoff-early-synth -j $(THREADS)

# PICTURES
# Generated: runs/*_placed.png are drawn from the placed databases by these rules.
pictures: runs/dpe_slice_placed.png runs/dpe_top_placed.png

runs/dpe_%_placed.png: build/dpe_%/placed.odb scripts/placement_picture.tcl scripts/placement_picture.py
	PICTURE_DB=$< PICTURE_BOXES=build/dpe_$*/placed_boxes.txt openroad -exit -no_init -threads 1 scripts/placement_picture.tcl
	python3 scripts/placement_picture.py build/dpe_$*/placed_boxes.txt $@ $(if $(filter top,$*),600,300)

# BUMP SOURCES
# Generated: signoff/dpe_top_bumps.toml is written from the top's final database by this rule.
signoff/dpe_top_bumps.toml: build/dpe_top/final.odb scripts/bump_sources.tcl
	DPE_BUMP_DB=$< DPE_BUMP_SOURCES=$@ openroad -exit -no_init -threads 1 scripts/bump_sources.tcl

# OWN CHECKS
# The floorplan check must fail on a slice with a turned SRAM and a port off the
# spine edge.
slice-check-fails: build/dpe_slice/placed.odb tests/cases/damage_slice.tcl
	openroad -exit -no_init -threads 1 tests/cases/damage_slice.tcl
	if DPE_CHECK_DB=build/ci/damaged_slice.odb $(MAKE) --no-print-directory -o build/dpe_slice/placed.odb slice-check >build/ci/damaged_slice.log 2>&1; then \
	    echo "floorplan check passed a damaged slice"; exit 1; fi
	grep -E '^FAIL' build/ci/damaged_slice.log
	grep -qE '^FAIL +macro-orientation' build/ci/damaged_slice.log
	grep -qE '^FAIL +port-edge' build/ci/damaged_slice.log

.PHONY: slice-check-fails check-reset check-reset-netlist check-scan check-scan-final check-vt check-vt-slice check-vt-top \
	check-vt-final check-vt-final-slice check-vt-final-top check-bist-tap check-bist-tap-fails

check-reset: $(TOP_RTL) $(SLICE_RTL) tests/cases/reset_x_top.v tests/cases/reset_x_slice.v
	bash scripts/reset_x_check.sh

check-reset-netlist: build/dpe_slice/final.v build/dpe_top/final.v tests/cases/reset_x_top.v tests/cases/reset_x_slice.v
	bash scripts/reset_x_check.sh --slice-netlist build/dpe_slice/final.v --top-netlist build/dpe_top/final.v --out build/checks/reset_x_final

check-scan: build/dpe_slice/placed.odb tests/cases/scan_shift_slice.v
	bash scripts/scan_shift_check.sh

# Scan shift on the final netlists of both levels.
check-scan-final: build/dpe_slice/final.v build/dpe_top/final.v build/dpe_top/scan_chains.txt
	bash scripts/scan_shift_check.sh --netlist build/dpe_slice/final.v --chains build/dpe_slice/scan_chains.txt \
	    --out build/checks/scan_shift_slice_final
	bash scripts/scan_shift_check.sh --top --netlist build/dpe_top/final.v --slice-netlist build/dpe_slice/final.v \
	    --chains build/dpe_top/scan_chains.txt --out build/checks/scan_shift_top_final

# BIST through the TAP, clean and with a fault that only the last march
# element reads. Without the fault the check must fail.
check-bist-tap: build/dpe_top/final.v build/dpe_slice/final.v tests/cases/bist_tap_top.v scripts/bist_tap_check.sh
	bash scripts/bist_tap_check.sh --top-netlist build/dpe_top/final.v --slice-netlist build/dpe_slice/final.v

check-bist-tap-fails: build/dpe_top/final.v build/dpe_slice/final.v tests/cases/bist_tap_top.v scripts/bist_tap_check.sh
	mkdir -p build/bist_tap
	if bash scripts/bist_tap_check.sh --no-fault --top-netlist build/dpe_top/final.v --slice-netlist build/dpe_slice/final.v \
	        --out build/bist_tap/no_fault >build/bist_tap/no_fault.log 2>&1; then \
	    echo "BIST check passed without its fault"; exit 1; fi
	grep -E '^FAIL bist_tap: fault: slice 5 fail is 00000' build/bist_tap/no_fault.log

# FLAT TIMING, IDLE POWER AND BIST DROP
# These read each level's whole sign-off run (its final.v and SPEF).
TOP_SIGNOFF_RUN ?= build/dpe_top/signoff
SLICE_SIGNOFF_RUN ?= build/dpe_slice/signoff

.PHONY: check-flat-timing check-flat-timing-fails check-idle-power check-idle-power-fails check-ir-bist \
	check-ir-bist-fails check-formal bench-seeds check-layer-rc-fit

check-flat-timing:
	bash scripts/flat_timing.sh --top-run $(TOP_SIGNOFF_RUN) --slice-run $(SLICE_SIGNOFF_RUN) --out build/checks/flat_timing

check-flat-timing-fails:
	bash tests/cases/flat_timing_bad_inputs.sh $(TOP_SIGNOFF_RUN) $(SLICE_SIGNOFF_RUN)

check-idle-power:
	bash scripts/idle_power.sh --top-run $(TOP_SIGNOFF_RUN) --slice-run $(SLICE_SIGNOFF_RUN) --out build/checks/idle_power

check-idle-power-fails: check-idle-power
	bash tests/cases/idle_power_bad_inputs.sh build/checks/idle_power $(TOP_SIGNOFF_RUN)/layout/final.v \
	    $(SLICE_SIGNOFF_RUN)/layout/final.v

check-ir-bist:
	bash scripts/ir_bist.sh --top-run $(TOP_SIGNOFF_RUN) --slice-run $(SLICE_SIGNOFF_RUN) --top-odb build/dpe_top/final.odb \
	    --slice-odb build/dpe_slice/final.odb --slice-liberty build/dpe_slice/final_views/dpe_slice_typical.lib \
	    --out build/checks/ir_bist

check-ir-bist-fails: check-ir-bist
	bash tests/cases/ir_bist_bad_inputs.sh build/checks/ir_bist/power build/dpe_top/final.odb build/dpe_slice/final.odb

# BENCH SEEDS
# Slice runs of test=random beyond the two listed seeds, since sign-off takes
# at most 12 bench runs. These 13 failed with no rev_ack before the replay
# candidate rotated (design review, R7).
BENCH_SEEDS ?= 250 347 452 507 573 909 1105 1192 1413 1494 1570 1845 1965
bench-seeds:
	bash scripts/bench_seeds.sh slice random $(BENCH_SEEDS)

# LAYER FIT
# The top's layer capacitance fit (make top-layer-rc) on made-up samples.
check-layer-rc-fit:
	bash tests/cases/layer_rc_fit_cases.sh build/checks/layer_rc_fit

# FORMAL
# The walker port's enable proved equal to rst_n under the specification's
# reset rule, with a counterexample from a reset one cycle short.
check-formal:
	bash tests/formal/prove.sh build/formal

# VT MIX
# CI checks the slice's placed database, and sign-off the final database of
# each level, because the Vt rounds after routing swap cells to SLVT without
# a bound.
check-vt-slice: build/dpe_slice/placed.odb
	VT_MIX_DESIGN=build/dpe_slice/placed.odb openroad -exit -no_init -threads 1 scripts/vt_mix.tcl

check-vt-top: build/dpe_top/placed.odb
	VT_MIX_DESIGN=build/dpe_top/placed.odb openroad -exit -no_init -threads 1 scripts/vt_mix.tcl

check-vt: check-vt-slice check-vt-top

check-vt-final-slice: build/dpe_slice/final.odb
	VT_MIX_DESIGN=build/dpe_slice/final.odb openroad -exit -no_init -threads 1 scripts/vt_mix.tcl

check-vt-final-top: build/dpe_top/final.odb
	VT_MIX_DESIGN=build/dpe_top/final.odb openroad -exit -no_init -threads 1 scripts/vt_mix.tcl

check-vt-final: check-vt-final-slice check-vt-final-top

# SIGN-OFF
# Every level from the checkout to GDS, the whole sign-off run of each, and the
# project's own checks on the final netlists. Each step runs even when an
# earlier one fails, and the target fails if any did.
# The slice's run goes beside the top's back end, and the top's own checks
# beside its run. A step's failure is recorded and the others go on; the
# target fails if any step failed or did not run.
SLICE_STEPS := slice-signoff check-vt-final-slice
TOP_STEPS := top-signoff check-scan-final top-chains-check top-chains-check-fails check-reset-netlist \
	check-bist-tap check-bist-tap-fails check-vt-final-top
RUN_STEPS := check-flat-timing check-flat-timing-fails check-idle-power-fails check-ir-bist-fails
SIGNOFF_STEPS := $(SLICE_STEPS) $(TOP_STEPS) $(RUN_STEPS) handoff
STEP_LOGS := build/signoff_steps

.PHONY: signoff $(addprefix step-,$(SIGNOFF_STEPS))
signoff:
	rm -rf $(STEP_LOGS)
	mkdir -p $(STEP_LOGS)
	$(MAKE) --no-print-directory -j 3 $(addprefix step-,$(SIGNOFF_STEPS)) || true
	failed=0; for step in $(SIGNOFF_STEPS); do \
	    result=$$(cat $(STEP_LOGS)/$$step.result 2>/dev/null || echo "did not run"); \
	    echo "signoff: $$step $$result"; \
	    [ "$$result" = PASS ] || failed=1; \
	done; exit $$failed

SLICE_DONE := build/dpe_slice/final.gds build/dpe_slice/final.v $(SLICE_FINAL) $(SLICE_MACRO_LIBERTY)
TOP_DONE := $(SLICE_DONE) build/dpe_top/final.gds build/dpe_top/final.v build/dpe_top/final.spef \
	build/dpe_top/scan_chains.txt signoff/dpe_top_bumps.toml

$(addprefix step-,$(SLICE_STEPS)): $(SLICE_DONE)
$(addprefix step-,$(TOP_STEPS) handoff): $(TOP_DONE)
$(addprefix step-,$(RUN_STEPS)): $(TOP_DONE) step-slice-signoff step-top-signoff

$(addprefix step-,$(SIGNOFF_STEPS)):
	if $(MAKE) --no-print-directory $(@:step-%=%) >$(STEP_LOGS)/$(@:step-%=%).log 2>&1; then \
	    echo PASS >$(STEP_LOGS)/$(@:step-%=%).result; \
	else echo FAIL >$(STEP_LOGS)/$(@:step-%=%).result; fi

# CI
test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/ci
