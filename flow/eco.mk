# Production-stepping ECO: the routed base revision taken to 60 ps of hold
# uncertainty and 0.9 ns of core-net transition

ECO_BASE ?= $(BUILD)
ECO_BUILD ?= build/aoa_eco
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_BUILD)/final
ECO_LOGS := $(ECO_BUILD)/logs
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_BEFORE ?= build/signoff/eco_before
ECO_MAX_MOVE := 20
ECO_CONFIG := signoff/aoa_eco_m1k.toml

.PHONY: eco eco-before eco-checks eco-frozen-check eco-moves-check eco-hold-share eco-clock-report eco-check-faults eco-signoff

$(ECO_STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@{ echo 'parameters: $(PARAMETERS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(ECO_STAMPS)/before: $(ECO_CONFIG) constraints/aoa_func.sdc constraints/aoa_shift.sdc
$(ECO_STAMPS)/eco: flow/eco.tcl flow/settings.tcl constraints/aoa_func.sdc constraints/aoa_shift.sdc
$(ECO_STAMPS)/gds: flow/gds_merge.py

# Base at the production limits
# Sign-off times the routed base with the production constraints. It is meant
# to fail there, so its verdict is not the rule's: the rule needs slack and
# electrical to have run, and the parasitics that the ECO reads.
eco-before: $(ECO_BEFORE)/report.json

$(ECO_BEFORE)/report.json: $(ECO_BASE)/final/aoa.def $(ECO_STAMPS)/before
	mkdir -p $(ECO_LOGS)
	signoff run $(ECO_CONFIG) --only slack,electrical -D layout=$(ECO_BASE)/final -D base=$(ECO_BASE)/final \
	  --out $(ECO_BEFORE) -j 4 > $(ECO_LOGS)/before.log 2>&1; status=$$?; \
	  grep -A4 '^\(PASS\|FAIL\)  electrical' $(ECO_LOGS)/before.log; tail -1 $(ECO_LOGS)/before.log; \
	  [ $$status -le 1 ] && grep -q '^\(PASS\|FAIL\)  slack' $(ECO_LOGS)/before.log \
	    && grep -q '^\(PASS\|FAIL\)  electrical' $(ECO_LOGS)/before.log \
	    && test -s $(ECO_BEFORE)/parasitics/slow_1p08V_125C.spef && test -s $(ECO_BEFORE)/parasitics/fast_1p32V_m40C.spef

# The ECO on the routed base
eco: $(ECO_FINAL)/aoa.gds

$(ECO_LAYOUT)/eco.odb: $(ECO_BASE)/layout/12_final.odb $(ECO_BEFORE)/report.json $(ECO_STAMPS)/eco
	mkdir -p $(ECO_LOGS)
	BUILD=$(ECO_BUILD) BASE=$(ECO_BASE) BASE_PARASITICS=$(ECO_BEFORE)/parasitics REVISION=production \
	  $(call run_layout,flow/eco.tcl,$(ECO_LOGS)/eco.log)
	grep '^eco: ' $(ECO_LOGS)/eco.log | grep -v '^eco: sized'

$(ECO_FINAL)/aoa.def: $(ECO_LAYOUT)/eco.odb
	mkdir -p $(ECO_FINAL)
	cp $(ECO_LAYOUT)/eco.def $@
	cp $(ECO_LAYOUT)/eco.v $(ECO_FINAL)/aoa.v
	cat $(ECO_BASE)/final/hold_buffers.txt $(ECO_LAYOUT)/hold_buffers.eco.txt > $(ECO_FINAL)/hold_buffers.txt

$(ECO_FINAL)/aoa.gds: $(ECO_FINAL)/aoa.def $(ECO_STAMPS)/gds
	$(PYTHON_EXE) flow/gds_merge.py $< $@ > $(ECO_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_LOGS)/gds.log; exit 1)
	tail -1 $(ECO_LOGS)/gds.log

# Own checks of the production layout against the base

SEQUENTIAL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

eco-checks: eco-frozen-check eco-moves-check eco-hold-share eco-clock-report

# The production revision's clock report, for the 1024x64 macros' clock slew
# and read loads after the ECO's changes to the data nets
eco-clock-report: $(ECO_FINAL)/aoa.def
	mkdir -p $(ECO_CHECKS)
	ROUTED=$(ECO_FINAL)/aoa.def OUT=runs/clock_report_production.txt openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
	  > $(ECO_LOGS)/clock_report.log 2>&1; status=$$?; sed -n '/^clock /,$$p' $(ECO_LOGS)/clock_report.log; exit $$status

eco-frozen-check: $(ECO_FINAL)/aoa.def
	scripts/eco_frozen_check.py $(ECO_BASE)/final/aoa.def $(ECO_FINAL)/aoa.def --lib $(SEQUENTIAL_LIB) $(addprefix --lef ,$(CELL_LEFS))

eco-moves-check: $(ECO_FINAL)/aoa.def
	scripts/eco_moves_check.py $(ECO_BASE)/final/aoa.def $(ECO_FINAL)/aoa.def --bound $(ECO_MAX_MOVE) $(addprefix --lef ,$(CELL_LEFS))

eco-hold-share: $(ECO_FINAL)/aoa.def
	mkdir -p $(ECO_CHECKS)
	scripts/hold_share.py $(ECO_FINAL)/aoa.def $(ECO_FINAL)/hold_buffers.txt $(addprefix --lef ,$(CELL_LEFS)) > $(ECO_CHECKS)/hold_share.txt; \
	  status=$$?; cat $(ECO_CHECKS)/hold_share.txt; exit $$status

# Each check on a bad production layout must end with its own FAIL verdict: a
# flop moved by one site, a power strap cut short, a pin moved, a cell moved
# past the bound, a cell moved onto its neighbour, and a hold list that names
# every cell.
ECO_FAULTS := $(ECO_CHECKS)/faults

eco-check-faults: $(ECO_FINAL)/aoa.def
	mkdir -p $(ECO_FAULTS)
	@failed=0; \
	for fault in flop grid pin far overlap; do \
	  tests/faults/eco_layout.py $$fault $(ECO_BASE)/final/aoa.def $(ECO_FINAL)/aoa.def $(ECO_FAULTS)/$$fault.def --bound $(ECO_MAX_MOVE) \
	    $(addprefix --lef ,$(CELL_LEFS)) || exit 1; \
	  case $$fault in flop|grid|pin) check="scripts/eco_frozen_check.py --lib $(SEQUENTIAL_LIB)"; verdict='eco frozen: FAIL';; \
	    *) check="scripts/eco_moves_check.py --bound $(ECO_MAX_MOVE)"; verdict='eco moves: FAIL';; esac; \
	  $$check $(ECO_BASE)/final/aoa.def $(ECO_FAULTS)/$$fault.def $(addprefix --lef ,$(CELL_LEFS)) > $(ECO_FAULTS)/$$fault.log 2>&1; \
	  if grep -q "^$$verdict" $(ECO_FAULTS)/$$fault.log; then echo "$$fault: failed as it must"; grep "^$$verdict" $(ECO_FAULTS)/$$fault.log; \
	  else echo "$$fault: no FAIL verdict from the check (log $(ECO_FAULTS)/$$fault.log)"; failed=1; fi; \
	done; \
	tests/faults/eco_layout.py hold_list $(ECO_BASE)/final/aoa.def $(ECO_FINAL)/aoa.def $(ECO_FAULTS)/hold_list.txt || exit 1; \
	scripts/hold_share.py $(ECO_FINAL)/aoa.def $(ECO_FAULTS)/hold_list.txt $(addprefix --lef ,$(CELL_LEFS)) > $(ECO_FAULTS)/hold_list.log 2>&1; \
	if grep -q '^hold share: FAIL' $(ECO_FAULTS)/hold_list.log; then echo "hold_list: failed as it must"; grep '^hold share: FAIL' $(ECO_FAULTS)/hold_list.log; \
	else echo "hold_list: no FAIL verdict from the check (log $(ECO_FAULTS)/hold_list.log)"; failed=1; fi; \
	exit $$failed

# Full sign-off of the production revision, then the own checks, with the
# spares of the base against those of the production revision; every part runs
# before the target fails.
ECO_SPARES = SPARE_DEF=$(ECO_BASE)/final/aoa.def SPARE_PRODUCTION=$(ECO_FINAL)/aoa.def
ECO_POWER = POWER_NETLIST=$(ECO_FINAL)/aoa.v POWER_SIGNOFF=build/signoff/aoa_eco_m1k POWER_OUT=$(ECO_CHECKS)/power_ledger

eco-signoff: $(ECO_FINAL)/aoa.gds signoff/aoa.supply.toml
	status=0; signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco-checks || status=1; $(MAKE) eco-check-faults || status=1; \
	  $(MAKE) spare-report $(ECO_SPARES) SPARE_OUT=$(ECO_CHECKS)/spare_report.txt || status=1; \
	  $(MAKE) spare-report-fault $(ECO_SPARES) SPARE_FAULTS=$(ECO_FAULTS)/spares || status=1; \
	  $(MAKE) power-ledger $(ECO_POWER) || status=1; \
	  $(MAKE) power-ledger-fault $(ECO_POWER) OWNCHECK=$(ECO_CHECKS) || status=1; exit $$status
