# ============================================================================
# formal.mk
# Equivalence proofs of surviving mutants
# ============================================================================

BUILD          ?= build
SBY            ?= sby
FORMAL_BUILD   := $(BUILD)/formal
FORMAL_SECONDS ?= 1800
MUTANT_JOBS    := $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard formal/mutants/*/*.sby)))))

.PHONY: mutant-proofs

# Every job has two tasks. The task mutant must end PASS, which in prove mode
# needs both the base case and the induction or a complete engine. The task
# observable applies a mutation that changes the ports and must end FAIL, so
# a harness that cannot fail is caught. A time-out or an error fails both.
mutant-proofs:
	@test -n "$(MUTANT_JOBS)" || { echo "mutant-proofs: no jobs under formal/mutants"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@failed=0; \
	for job in $(MUTANT_JOBS); do \
	  for task in mutant observable; do \
	    log=$(abspath $(FORMAL_BUILD))/$$job-$$task.log; \
	    start=$$(date +%s); \
	    ( cd formal/mutants/$$job && timeout $(FORMAL_SECONDS) $(SBY) -f -d $(abspath $(FORMAL_BUILD))/$$job-$$task \
	        $$job.sby $$task ) > $$log 2>&1 < /dev/null; \
	    result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$log | tail -1); \
	    expected=PASS; [ $$task = observable ] && expected=FAIL; \
	    if [ "$$result" = "$$expected" ]; then verdict=ok; else verdict=WRONG; failed=$$((failed + 1)); fi; \
	    printf '%-24s %-11s %-8s %5d s  %s\n' $$job $$task "$${result:-none}" $$(( $$(date +%s) - start )) $$verdict; \
	  done; \
	done; \
	echo "mutant-proofs: $$failed wrong"; \
	[ $$failed -eq 0 ]
