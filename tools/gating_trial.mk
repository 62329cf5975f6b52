# Clock gating trial with gatesyn and eqcheck (included by tests/proofs/gating_trial/gating_trial.mk)

# gating_equivalence WORK[,FAULT_PATCH]
define gating_equivalence
tools/gating_trial_eq.sh $(1) $(2)
endef

.PHONY: gating-trial-equivalence gating-trial-equivalence-fault

gating-trial-equivalence:
	$(call gating_equivalence,$(GATING_TRIAL)/equivalence/gated)

# Both wrong copies must end as NOT-EQUIVALENT (exit 1) against the present
# module's netlist, whose clears act at the edge, and that netlist must match
# the RTL. Against the RTL reference, whose clears act at once, only the missing
# step term must; the missing reset term is printed there and not judged.
gating-trial-equivalence-fault:
	@failed=0; \
	for fault in $(GATING_FAULTS); do \
	  log=$(GATING_TRIAL)/equivalence/fault_$$fault.log; mkdir -p $(GATING_TRIAL)/equivalence; \
	  $(call gating_equivalence,$(GATING_TRIAL)/equivalence/$$fault,$(GATING_PROOFS)/fault_$$fault.patch) > $$log 2>&1; \
	  grep '^gating equivalence: .*(exit' $$log; \
	  if ! grep -q '^gating equivalence: present netlist against the RTL, .*: EQUIVALENT (exit 0)' $$log; then \
	    echo "gating-trial-equivalence-fault: $$fault: the present netlist did not match the RTL (log $$log)"; failed=1; \
	  elif ! grep -q '^gating equivalence: netlist reference, .*: NOT-EQUIVALENT (exit 1)' $$log; then \
	    echo "gating-trial-equivalence-fault: $$fault: not found against the netlist reference (log $$log)"; failed=1; \
	  elif [ $$fault = no_step ] && ! grep -q '^gating equivalence: rtl reference, .*: NOT-EQUIVALENT (exit 1)' $$log; then \
	    echo "gating-trial-equivalence-fault: $$fault: not found against the RTL reference (log $$log)"; failed=1; \
	  else \
	    echo "gating-trial-equivalence-fault: $$fault: failed as it must"; \
	  fi; \
	done; \
	exit $$failed
