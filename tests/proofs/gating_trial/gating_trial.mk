# Clock gating trial: the manifold address of aoa_reg_core behind a clock gate,
# proved equal to the present module by SBY and by the equivalence checker

GATING_TRIAL ?= build/gating_trial
GATING_PROOFS := tests/proofs/gating_trial
GATING_FAULTS := no_step no_reset

include tools/gating_trial.mk

.PHONY: gating-trial gating-trial-fault gating-trial-proof gating-trial-proof-fault

gating-trial:
	status=0; $(GATING_PROOFS)/gating_prove.sh $(GATING_TRIAL)/proof/gated || status=1; \
	  $(call gating_equivalence,$(GATING_TRIAL)/equivalence/gated) || status=1; exit $$status

gating-trial-proof:
	$(GATING_PROOFS)/gating_prove.sh $(GATING_TRIAL)/proof/gated

# Passes only when every engine of both readings finds a counterexample on the
# manifold address of each wrong copy.
gating-trial-proof-fault:
	@failed=0; \
	for fault in $(GATING_FAULTS); do \
	  log=$(GATING_TRIAL)/proof/fault_$$fault.log; mkdir -p $(GATING_TRIAL)/proof; \
	  $(GATING_PROOFS)/gating_prove.sh $(GATING_TRIAL)/proof/$$fault $(GATING_PROOFS)/fault_$$fault.patch > $$log 2>&1; \
	  engines=$$(grep -c '^gating proof: [a-z]* reading, ' $$log); \
	  found=$$(grep -c '^gating proof: [a-z]* reading, .*: FAIL in [0-9]* s, same_man_addr at step' $$log); \
	  if [ $$engines -eq 0 ] || [ $$found -ne $$engines ]; then \
	    echo "gating-trial-proof-fault: $$fault: $$found of $$engines engines found the fault (log $$log)"; failed=1; \
	  else \
	    echo "gating-trial-proof-fault: $$fault: failed as it must"; \
	  fi; \
	  grep '^gating proof: [a-z]* reading, ' $$log; \
	done; \
	exit $$failed

# Both wrong copies through both methods; each fault target must pass.
gating-trial-fault:
	status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-trial-proof-fault || status=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-trial-equivalence-fault || status=1; exit $$status
