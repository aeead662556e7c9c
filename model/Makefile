BUILD = ../build/model
RUMUR = rumur
CC = cc
CFLAGS = -O2 -mcx16 -pthread
THREADS = 2
TIMEOUT = 300

# Verifiers run one at a time, each on THREADS cores
.NOTPARALLEL:

.PHONY: all check counterexamples mutants clean

all: check counterexamples

# CHECKED MODELS

CHECKS = messages messages-no-generation-check pipeline pipeline-one-way

edits_messages-no-generation-check = -e 's/GEN_CHECK: true;/GEN_CHECK: false;/'

edits_pipeline-one-way = -e 's/WAY_COUNT: 2;/WAY_COUNT: 1;/'

# COUNTEREXAMPLES

COUNTEREXAMPLES = \
	messages-walks-unmarked \
	messages-late-table-change \
	pipeline-no-anchor \
	pipeline-no-mark-at-fill \
	pipeline-mark-at-fill-only \
	pipeline-admission-as-written \
	pipeline-fill-without-read \
	pipeline-answered-unmarked

edits_messages-walks-unmarked = -e 's/STALE_MARK: true;/STALE_MARK: false;/'
expect_messages-walks-unmarked = revoked translation installed

edits_messages-late-table-change = -e 's/TABLE_FIRST: true;/TABLE_FIRST: false;/'
expect_messages-late-table-change = revoked translation installed

edits_pipeline-no-anchor = -e 's/WAY_COUNT: 2;/WAY_COUNT: 1;/' -e 's/ANCHOR_RULE: true;/ANCHOR_RULE: false;/'
expect_pipeline-no-anchor = walk rounds with no packet leaving

edits_pipeline-no-mark-at-fill = -e 's/MARK_AT_FILL: true;/MARK_AT_FILL: false;/'
expect_pipeline-no-mark-at-fill = parked packet with nothing to wake it

edits_pipeline-mark-at-fill-only = -e 's/MARK_AT_EVERY_CLOSE: true;/MARK_AT_EVERY_CLOSE: false;/'
expect_pipeline-mark-at-fill-only = parked packet with nothing to wake it

edits_pipeline-admission-as-written = -e 's/COUNT_IN_TRANSIT: true;/COUNT_IN_TRANSIT: false;/'
expect_pipeline-admission-as-written = parking buffer overflow

edits_pipeline-fill-without-read = -e 's/FILL_MERGE: true;/FILL_MERGE: false;/'
expect_pipeline-fill-without-read = fill clears another way

edits_pipeline-answered-unmarked = -e 's/MARK_ANSWERED: true;/MARK_ANSWERED: false;/'
expect_pipeline-answered-unmarked = revoked translation installed

# MUTANTS

MUTANTS = \
	messages-tag-taken-busy \
	messages-answer-kept \
	messages-top-idle-early \
	messages-revocation-frees-walks \
	messages-answered-walks-unmarked \
	messages-lookup-during-sweep \
	messages-waiting-only-failed \
	messages-ack-before-drain \
	messages-sweep-skipped \
	messages-no-tag-not-woken \
	messages-no-tag-deadlock \
	messages-no-tag-liveness \
	messages-early-release \
	pipeline-sweep-skipped \
	pipeline-parked-not-failed \
	pipeline-no-group-sharing \
	pipeline-no-intake-space \
	pipeline-stranded-liveness

edits_messages-tag-taken-busy = -e 's/          if !allocated & groups\[t\].state = GROUP_FREE then/          if !allocated then/'
expect_messages-tag-taken-busy = walk tag reused while its walk is in flight

edits_messages-answer-kept = -e '/^  rule "slice takes a walk answer"/,/^  end;/{/undefine channel\[t\];/d;/channel\[t\].state := CHANNEL_EMPTY;/d}' \
	-e '/^invariant "walk in flight without its group"/,/^  end;$$/d'
expect_messages-answer-kept = walk answer for a tag with no walk in flight

edits_messages-top-idle-early = -e 's/(top_rev = TOP_WAIT_RELEASE & !rev_ack)/(top_rev = TOP_WAIT_RELEASE)/'
expect_messages-top-idle-early = rev_ack raised with no revocation

edits_messages-revocation-frees-walks = -e 's/          groups\[t\].stale := true;/          clear_group(t);/'
expect_messages-revocation-frees-walks = walk in flight without its group

edits_messages-answered-walks-unmarked = -e 's/        if STALE_MARK then/        if STALE_MARK \& groups[t].state = GROUP_WALK then/'
expect_messages-answered-walks-unmarked = walks marked

edits_messages-lookup-during-sweep = -e '/SLOT_REPLAY) & slice_rev != REV_SWEEP/s/ & slice_rev != REV_SWEEP//'
expect_messages-lookup-during-sweep = packet placed through a revoked translation

edits_messages-waiting-only-failed = -e 's/slots\[s\].state != SLOT_FREE & slots\[s\].before_revocation then/slots[s].state = SLOT_WAIT \& slots[s].before_revocation then/'
expect_messages-waiting-only-failed = parked packets failed

edits_messages-ack-before-drain = -e 's/slice_rev = REV_DRAIN & !(output.valid & output.before_revocation)/slice_rev = REV_DRAIN/'
expect_messages-ack-before-drain = rev_ack before packets past lookup left

edits_messages-sweep-skipped = -e '/^rule "sweep"/,/^end;/{/cache\[revoking_key\]\[p\]/d}'
expect_messages-sweep-skipped = revoked translation cached after the sweep

edits_messages-no-tag-not-woken = -e '/if slots\[s\].state = SLOT_NO_TAG then/,+2d'
expect_messages-no-tag-not-woken = parked packet with nothing to wake it

edits_messages-no-tag-deadlock = $(edits_messages-no-tag-not-woken) -e '/^invariant "parked packet with nothing to wake it"/,/^  end;$$/d'
expect_messages-no-tag-deadlock = deadlock

edits_messages-no-tag-liveness = $(edits_messages-no-tag-deadlock)
expect_messages-no-tag-liveness = liveness property "parked packets drain" violated

edits_messages-early-release = -e 's/(top_rev = TOP_WAIT_ACK & rev_ack)/(top_rev = TOP_WAIT_ACK)/'
expect_messages-early-release = rev_valid fell before rev_ack

edits_pipeline-sweep-skipped = -e '/    case REV_CLEAR:/,/REV_ACKED;/{/next_valid\[b\]\[w\] := false;/d}'
expect_pipeline-sweep-skipped = rev_ack before the revocation is done

edits_pipeline-parked-not-failed = -e 's/          if next_entries\[e\].state = ENTRY_LOOKUP then/          if true then/'
expect_pipeline-parked-not-failed = rev_ack before the revocation is done

edits_pipeline-no-group-sharing = -e 's/if !found & groups\[g\].state != GROUP_FREE & groups\[g\].key = key & groups\[g\].vpn = vpn then/if false then/' -e 's/if groups\[g\].stale | cached(key, vpn) | !has_victim(fill_bank) then/if groups[g].stale | !has_victim(fill_bank) then/'
expect_pipeline-no-group-sharing = duplicate translation in a set

edits_pipeline-no-intake-space = -e 's/ready_now := sent < JOB_COUNT & space <= INTAKE_DEPTH - 1 & free_count > new_count;/ready_now := sent < JOB_COUNT \& free_count > new_count;/'
expect_pipeline-no-intake-space = intake buffer overflow

edits_pipeline-stranded-liveness = $(edits_pipeline-no-mark-at-fill) -e '/^invariant "parked packet with nothing to wake it"/,/^  end;$$/d'
expect_pipeline-stranded-liveness = liveness property "workload completes" violated

# RUNS

deadlock_dpe_messages = stuck
deadlock_dpe_pipeline = off
deadlock_messages-no-tag-liveness = off
threads_messages-no-tag-liveness = $(THREADS)
threads_pipeline-stranded-liveness = $(THREADS)

# A run without an expected message must pass. Any other run must stop on
# that message, and it runs on one thread so that its trace is the shortest.
define run
model_$(1) = $(if $(filter messages%,$(1)),dpe_messages,dpe_pipeline)
deadlock_$(1) ?= $$(deadlock_$$(model_$(1)))
threads_$(1) ?= $(if $(expect_$(1)),1,$$(THREADS))

$(1):
	@mkdir -p $$(BUILD)
	@$$(if $$(edits_$(1)),sed $$(edits_$(1)),cat) $$(model_$(1)).m > $$(BUILD)/$(1).m
	@$$(if $$(edits_$(1)),if cmp -s $$(model_$(1)).m $$(BUILD)/$(1).m; then echo "$(1): no edit applied"; exit 1; fi)
	$$(RUMUR) --colour off --counterexample-trace full --deadlock-detection $$(deadlock_$(1)) \
	  --threads $$(threads_$(1)) -o $$(BUILD)/$(1).c $$(BUILD)/$(1).m
	$$(CC) $$(CFLAGS) -o $$(BUILD)/$(1) $$(BUILD)/$(1).c
	@status=0; timeout $$(TIMEOUT) $$(BUILD)/$(1) > $$(BUILD)/$(1).log 2>&1 || status=$$$$?; \
	summary="$$$$(grep -E '^[[:space:]]*[0-9]+ states,' $$(BUILD)/$(1).log)"; \
	if [ -z '$$(expect_$(1))' ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $$(BUILD)/$(1).log; then \
	    echo "$(1): pass,$$$$summary"; \
	  else \
	    echo "$(1): FAILED with exit $$$$status, see $$(BUILD)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$$$status -ne 0 ] && [ $$$$status -ne 124 ] && grep -qF '$$(expect_$(1))' $$(BUILD)/$(1).log; then \
	  echo "$(1): stopped as expected,$$$$summary"; \
	else \
	  echo "$(1): did not stop on its message (exit $$$$status), see $$(BUILD)/$(1).log"; exit 1; \
	fi
endef

$(foreach name,$(CHECKS) $(COUNTEREXAMPLES) $(MUTANTS),$(eval $(call run,$(name))))

.PHONY: $(CHECKS) $(COUNTEREXAMPLES) $(MUTANTS)

check: $(CHECKS)

counterexamples: $(COUNTEREXAMPLES)

mutants: $(MUTANTS)

clean:
	rm -rf $(BUILD)
