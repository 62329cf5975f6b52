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

# Area ledger
# Standard-cell area by class and by unit, one column per stage. The SRAM
# Liberty files give the macro row its area.

LEDGER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LEDGER_MACRO_LIBERTY ?= $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LEDGER_STAGES ?= synthesis=$(BUILD)/synth/aoa.v
LEDGER_REFERENCE ?=
LEDGER_OPTIONS = $(addprefix --liberty ,$(LEDGER_LIBERTY) $(LEDGER_MACRO_LIBERTY)) \
                 $(if $(LEDGER_REFERENCE),--reference $(LEDGER_REFERENCE))

.PHONY: area-ledger area-ledger-fault

area-ledger:
	scripts/area_ledger.py $(LEDGER_OPTIONS) $(LEDGER_STAGES)

# Passes only when the ledger refuses a netlist with a master that no Liberty
# file holds, and names that master in its verdict.
area-ledger-fault:
	rm -rf $(OWNCHECK)/faults/ledger
	mkdir -p $(OWNCHECK)/faults/ledger
	python3 tests/faults/area_ledger_unknown_cell.py $(BUILD)/synth/aoa.v $(OWNCHECK)/faults/ledger/aoa.v
	@log=$(OWNCHECK)/faults/ledger/ledger.log; \
	if scripts/area_ledger.py $(LEDGER_OPTIONS) synthesis=$(OWNCHECK)/faults/ledger/aoa.v > $$log 2>&1; then \
	  echo "area-ledger-fault: the ledger passed a netlist with an unknown master (log $$log)"; exit 1; \
	elif tail -n 1 $$log | grep -q '^area ledger: FAIL:.*sg13g2_nand2_9'; then \
	  echo "area-ledger-fault: failed as it must"; tail -n 1 $$log; \
	else \
	  echo "area-ledger-fault: no FAIL verdict naming sg13g2_nand2_9 (log $$log)"; exit 1; \
	fi

# Power ledger
# Sign-off's power table by clock-tree class, by unit and by register group.
# POWER_NETLIST and POWER_SIGNOFF name the revision and its sign-off run.

POWER_NETLIST ?= $(BUILD)/final/aoa.v
POWER_SIGNOFF ?= build/signoff/aoa_m1k
POWER_OUT ?= $(OWNCHECK)/power_ledger
POWER_OPTIONS = --netlist $(POWER_NETLIST) --activity $(POWER_SIGNOFF)/activity/activity.tcl \
                --report $(POWER_SIGNOFF)/report.json --label "$(POWER_SIGNOFF)"

.PHONY: power-ledger power-ledger-fault

power-ledger:
	mkdir -p $(POWER_OUT)
	scripts/power_ledger.py $(POWER_OPTIONS) --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --groups $(POWER_OUT)/groups.tsv > $(POWER_OUT)/ledger.txt; \
	  status=$$?; tail -n 1 $(POWER_OUT)/ledger.txt; exit $$status

# Passes only when the ledger refuses a power table that lacks the row of one
# flop, and names that flop in its verdict.
power-ledger-fault:
	rm -rf $(OWNCHECK)/faults/power_ledger
	mkdir -p $(OWNCHECK)/faults/power_ledger
	python3 tests/faults/power_ledger_missing_flop.py $(POWER_SIGNOFF)/power/instances.tsv \
	  $(OWNCHECK)/faults/power_ledger/instances.tsv > $(OWNCHECK)/faults/power_ledger/removed.txt
	@log=$(OWNCHECK)/faults/power_ledger/ledger.log; \
	removed="$$(cat $(OWNCHECK)/faults/power_ledger/removed.txt)"; \
	if scripts/power_ledger.py $(POWER_OPTIONS) --instances $(OWNCHECK)/faults/power_ledger/instances.tsv > $$log 2>&1; then \
	  echo "power-ledger-fault: the ledger passed a table without the row of $$removed (log $$log)"; exit 1; \
	elif tail -n 1 $$log | grep -qF "power ledger: FAIL: 1 netlist instances missing from the power table ($$removed)"; then \
	  echo "power-ledger-fault: failed as it must"; tail -n 1 $$log; \
	else \
	  echo "power-ledger-fault: no FAIL verdict naming $$removed (log $$log)"; exit 1; \
	fi

# Spare cells
# The report reads one revision's DEF and, when the production revision is
# built, compares the spares of the two.

SPARE_DEF ?= $(BUILD)/final/aoa.def
SPARE_PRODUCTION ?= $(wildcard $(ECO_FINAL)/aoa.def)
SPARE_OUT ?= $(OWNCHECK)/spare_report.txt
SPARE_FAULTS ?= $(OWNCHECK)/faults/spares
# After a metal-only change, the change's table names the spares it used.
SPARE_USED ?=
SPARE_USED_OPTION = $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: spare-report spare-report-fault

spare-report:
	mkdir -p $(dir $(SPARE_OUT))
	scripts/spare_report.py $(SPARE_DEF) $(SPARE_PRODUCTION) $(addprefix --lef ,$(CELL_LEFS)) $(SPARE_USED_OPTION) --out $(SPARE_OUT)

# Passes only when the report fails on a spare input moved off its tie net and
# on a spare moved in the production copy, and names both. Without a production
# revision, the moved copy is made from the same DEF.
spare-report-fault:
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)
	tests/faults/spare_layout.py tie $(SPARE_DEF) $(SPARE_FAULTS)/tie.def > $(SPARE_FAULTS)/tie.txt
	tests/faults/spare_layout.py move $(or $(SPARE_PRODUCTION),$(SPARE_DEF)) $(SPARE_FAULTS)/move.def > $(SPARE_FAULTS)/move.txt
	@log=$(SPARE_FAULTS)/report.log; \
	if scripts/spare_report.py $(SPARE_FAULTS)/tie.def $(SPARE_FAULTS)/move.def $(addprefix --lef ,$(CELL_LEFS)) $(SPARE_USED_OPTION) > $$log 2>&1; then \
	  echo "spare-report-fault: the report passed both faults (log $$log)"; exit 1; \
	elif tail -n 1 $$log | grep -q '^spare report: FAIL:.*inputs on tie nets:.*spare differences in the production revision' \
	    && grep -qF "$$(cat $(SPARE_FAULTS)/tie.txt)" $$log && grep -qF "$$(cat $(SPARE_FAULTS)/move.txt)" $$log; then \
	  echo "spare-report-fault: failed as it must"; cat $(SPARE_FAULTS)/tie.txt $(SPARE_FAULTS)/move.txt; tail -n 1 $$log; \
	else \
	  echo "spare-report-fault: no FAIL verdict naming both faults (log $$log)"; exit 1; \
	fi

# Base layers
# A metal-only change starts from a clean rebuild, which must give the released
# layout's cells, places and fill exactly. runs/layout_digests.txt holds the
# digests of both revisions, written by layout-digest-record.

LAYOUT_DIGESTS := runs/layout_digests.txt
DIGEST_BASE ?= $(BUILD)/final/aoa.def
DIGEST_PRODUCTION ?= build/aoa_eco/final/aoa.def

.PHONY: layout-digest layout-digest-record layout-digest-fault

layout-digest:
	scripts/layout_digest.py --record $(LAYOUT_DIGESTS) base=$(DIGEST_BASE) production=$(DIGEST_PRODUCTION)

layout-digest-record:
	{ echo '# Written by make layout-digest-record (scripts/layout_digest.py): revision, digest, cells, fill'; \
	  scripts/layout_digest.py base=$(DIGEST_BASE) production=$(DIGEST_PRODUCTION) | grep -v '^layout digest'; } > $(LAYOUT_DIGESTS)
	cat $(LAYOUT_DIGESTS)

# Passes only when the check refuses a base whose first fill cell moved a site.
layout-digest-fault:
	mkdir -p $(OWNCHECK)/faults
	tests/faults/layout_digest_fill.py $(DIGEST_BASE) $(OWNCHECK)/faults/digest_fill.def > $(OWNCHECK)/faults/digest_fill.txt
	@log=$(OWNCHECK)/faults/digest_fill.log; \
	if scripts/layout_digest.py --record $(LAYOUT_DIGESTS) base=$(OWNCHECK)/faults/digest_fill.def > $$log 2>&1; then \
	  echo "layout-digest-fault: a moved fill cell passed (log $$log)"; exit 1; \
	elif tail -n 1 $$log | grep -q '^layout digest: FAIL: base differs from the record'; then \
	  echo "layout-digest-fault: failed as it must"; tail -n 1 $$log; \
	else \
	  echo "layout-digest-fault: no FAIL verdict for the base (log $$log)"; exit 1; \
	fi

# Timing study of a new clock: every endpoint under STUDY_THRESHOLD at the slow
# corner with the tree built, before and after the tree stage's repair, by the
# plan's classes. The layout folder is named from BUILD, since this file is
# read before the Makefile sets LAYOUT.
STUDY := $(BUILD)/study
STUDY_THRESHOLD ?= 0.5

timing-study: $(BUILD)/layout/9_clock_tree.odb
	mkdir -p $(STUDY)
	for stage in 9_tree_built 9_clock_tree; do \
	  TIMING_STAGE=$$stage STUDY_THRESHOLD=$(STUDY_THRESHOLD) OUT=$(STUDY)/$$stage.tsv \
	    $(call run_layout,flow/timing_study.tcl,$(LOGS)/timing_study.$$stage.log) || exit 1; \
	done
	scripts/timing_classes.py built=$(STUDY)/9_tree_built.tsv repaired=$(STUDY)/9_clock_tree.tsv > $(STUDY)/classes.txt; \
	  status=$$?; cat $(STUDY)/classes.txt; exit $$status

# The class table must refuse a study line that it cannot read.
timing-classes-fault: timing-study
	mkdir -p $(OWNCHECK)/faults
	{ cat $(STUDY)/9_tree_built.tsv; printf 'u_broken/D\tnot-a-number\tu_broken/Q\n'; } > $(OWNCHECK)/faults/timing_study.tsv
	@if scripts/timing_classes.py built=$(OWNCHECK)/faults/timing_study.tsv > $(OWNCHECK)/faults/timing_classes.log 2>&1; then \
	  echo "timing-classes-fault: a broken study passed"; exit 1; \
	elif grep -q '^timing classes: FAIL: unparsed slack' $(OWNCHECK)/faults/timing_classes.log; then \
	  echo "timing-classes-fault: failed as it must"; \
	else \
	  echo "timing-classes-fault: no FAIL verdict (log $(OWNCHECK)/faults/timing_classes.log)"; exit 1; \
	fi
