# Own checks: scan shift through every chain, and unknown outputs after reset

OWNCHECK ?= $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/layout/8_detailed.v
SCAN_FAULTS := cut swap gate

# The simulator's command and options are set with the tools
export SIMULATOR

.PHONY: scan-check xcheck xcheck-netlist $(addprefix scan-check-,$(SCAN_FAULTS)) xcheck-fault check-faults

scan-check:
	scripts/scan_shift_check $(SCAN_NETLIST) --work $(OWNCHECK)/scan

xcheck:
	scripts/reset_xcheck --work $(OWNCHECK)/xcheck

xcheck-netlist:
	scripts/reset_xcheck --netlist $(SCAN_NETLIST) --work $(OWNCHECK)/xcheck_netlist

# Deliberate faults
# Each target below runs a check on a broken copy of the design and must fail.

$(addprefix scan-check-,$(SCAN_FAULTS)): scan-check-%:
	mkdir -p $(OWNCHECK)/faults/$*
	python3 tests/faults/scan_link.py $* $(SCAN_NETLIST) $(OWNCHECK)/faults/$*/netlist_$*.v
	scripts/scan_shift_check $(OWNCHECK)/faults/$*/netlist_$*.v --work $(OWNCHECK)/faults/$*/scan

xcheck-fault:
	rm -rf $(OWNCHECK)/faults/xcheck
	mkdir -p $(OWNCHECK)/faults/xcheck
	cp -r rtl $(OWNCHECK)/faults/xcheck/rtl
	patch -s -p1 -d $(OWNCHECK)/faults/xcheck < tests/faults/xcheck_snap_full_reset.patch
	scripts/reset_xcheck --rtl $(OWNCHECK)/faults/xcheck/rtl --work $(OWNCHECK)/faults/xcheck/run

# Passes only when every fault target fails with the check's own verdict, not
# with a run that could not start (ERROR). The reset fault must show on snap_ready,
# because the clean design may already fail on other outputs.
check-faults:
	@mkdir -p $(OWNCHECK)/faults
	@failed=0; \
	for target in $(addprefix scan-check-,$(SCAN_FAULTS)) xcheck-fault; do \
	  log=$(OWNCHECK)/faults/$$target.log; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $$log 2>&1; \
	  if ! grep -q 'check: FAIL:' $$log; then \
	    echo "$$target: no FAIL verdict from the check (log $$log)"; failed=1; \
	  elif [ $$target = xcheck-fault ] && ! grep -q '^snap_ready .* FAIL' $$log; then \
	    echo "$$target: snap_ready was not found unknown (log $$log)"; failed=1; \
	  else \
	    echo "$$target: failed as it must"; grep 'check: FAIL' $$log; \
	  fi; \
	done; \
	exit $$failed
