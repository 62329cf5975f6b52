# Metal-only change CTRL.cal_hold on both routed revisions of release 1.3, and
# its checks against each start layout

CALHOLD_TABLE ?= flow/calhold_patch.tsv
CALHOLD_START ?= build/release13/build/aoa/final
CALHOLD_OUT ?= build/calhold/final
CALHOLD_ECO_START ?= build/release13/build/aoa_eco/final
CALHOLD_ECO_OUT ?= build/calhold_eco/final
METAL_THREADS := 4
METAL_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
METAL_FAULT_REVISION ?= base

# Revisions by name: start folder, out folder and the cores of their layout runs,
# so that both can run side by side on 4 threads each
METAL_REVISIONS := base production
metal_start_base = $(CALHOLD_START)
metal_out_base = $(CALHOLD_OUT)
metal_cpus_base := 0-3
metal_start_production = $(CALHOLD_ECO_START)
metal_out_production = $(CALHOLD_ECO_OUT)
metal_cpus_production := 4-7
metal_build = $(patsubst %/,%,$(dir $(metal_out_$(1))))

.PHONY: calhold wiring-check wiring-check-fault mask-compare mask-compare-fault \
  $(addprefix calhold-,$(METAL_REVISIONS)) $(addprefix wiring-check-,$(METAL_REVISIONS)) \
  $(addprefix mask-compare-,$(METAL_REVISIONS))

calhold: $(addprefix calhold-,$(METAL_REVISIONS))

# metal_stage REVISION: patch, routing of the changed nets, splice, netlist and GDS
define metal_stage
calhold-$(1): $(metal_out_$(1))/aoa.gds $(metal_out_$(1))/aoa.v

$(metal_out_$(1))/changed_nets.txt $(call metal_build,$(1))/layout/metal_patched.def \
  $(call metal_build,$(1))/layout/metal_routed.def $(metal_out_$(1))/aoa.v $(metal_out_$(1))/aoa.odb: \
  LAYOUT_CPUS = $(metal_cpus_$(1))

$(metal_out_$(1))/changed_nets.txt $(call metal_build,$(1))/layout/metal_patched.def &: \
  $(metal_start_$(1))/aoa.def $(CALHOLD_TABLE) flow/metal_patch.tcl flow/settings.tcl
	mkdir -p $(metal_out_$(1)) $(call metal_build,$(1))/logs
	BUILD=$(call metal_build,$(1)) OUT=$(metal_out_$(1)) REVISION=$(1) START_DEF=$(metal_start_$(1))/aoa.def \
	  TABLE=$(CALHOLD_TABLE) PATCHED_DEF=$(call metal_build,$(1))/layout/metal_patched.def \
	  LAYOUT_THREADS=$(METAL_THREADS) \
	  $$(call run_layout,flow/metal_patch.tcl,$(call metal_build,$(1))/logs/metal_patch.log)
	grep '^patch' $(call metal_build,$(1))/logs/metal_patch.log

$(call metal_build,$(1))/layout/metal_routed.def: $(call metal_build,$(1))/layout/metal_patched.def \
  $(metal_out_$(1))/changed_nets.txt flow/metal_route.tcl flow/settings.tcl tools/router_options.tcl
	BUILD=$(call metal_build,$(1)) OUT=$(metal_out_$(1)) REVISION=$(1) \
	  PATCHED_DEF=$(call metal_build,$(1))/layout/metal_patched.def ROUTED_DEF=$$@.new \
	  LAYOUT_THREADS=$(METAL_THREADS) \
	  $$(call run_layout,flow/metal_route.tcl,$(call metal_build,$(1))/logs/metal_route.log)
	mv $$@.new $$@
	grep '^route' $(call metal_build,$(1))/logs/metal_route.log

$(metal_out_$(1))/aoa.def: $(call metal_build,$(1))/layout/metal_routed.def $(metal_start_$(1))/aoa.def flow/metal_splice.py
	flow/metal_splice.py $(metal_start_$(1))/aoa.def $$< $(metal_out_$(1))/changed_nets.txt $$@ \
	  --tech-lef $(METAL_TECH_LEF) --vias $(metal_out_$(1))/via_change.txt > $(call metal_build,$(1))/logs/metal_splice.log \
	  || (tail -5 $(call metal_build,$(1))/logs/metal_splice.log; rm -f $$@; exit 1)
	tail -6 $(call metal_build,$(1))/logs/metal_splice.log

$(metal_out_$(1))/aoa.v $(metal_out_$(1))/aoa.odb &: $(metal_out_$(1))/aoa.def $(CALHOLD_TABLE) flow/metal_final.tcl
	BUILD=$(call metal_build,$(1)) OUT=$(metal_out_$(1)) REVISION=$(1) TABLE=$(CALHOLD_TABLE) \
	  LAYOUT_THREADS=$(METAL_THREADS) \
	  $$(call run_layout,flow/metal_final.tcl,$(call metal_build,$(1))/logs/metal_final.log)
	grep '^final' $(call metal_build,$(1))/logs/metal_final.log

$(metal_out_$(1))/aoa.gds: $(metal_out_$(1))/aoa.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $$< $$@ > $(call metal_build,$(1))/logs/metal_gds.log 2>&1 \
	  || (tail -20 $(call metal_build,$(1))/logs/metal_gds.log; exit 1)
	tail -1 $(call metal_build,$(1))/logs/metal_gds.log

# Checks of one revision against its start layout, on the files that are there
wiring-check-$(1):
	@for file in $(metal_start_$(1))/aoa.def $(metal_out_$(1))/aoa.def $(metal_out_$(1))/changed_nets.txt; do \
	  test -s $$$$file || { echo "wiring check ($(1)): missing $$$$file"; exit 1; }; done
	mkdir -p $(call metal_build,$(1))/checks
	scripts/wiring_check.py $(metal_start_$(1))/aoa.def $(metal_out_$(1))/aoa.def --changed $(metal_out_$(1))/changed_nets.txt \
	  > $(call metal_build,$(1))/checks/wiring_check.txt; status=$$$$?; \
	  cat $(call metal_build,$(1))/checks/wiring_check.txt; exit $$$$status

mask-compare-$(1):
	@for file in $(metal_start_$(1))/aoa.gds $(metal_out_$(1))/aoa.gds $(metal_out_$(1))/via_change.txt; do \
	  test -s $$$$file || { echo "mask compare ($(1)): missing $$$$file"; exit 1; }; done
	mkdir -p $(call metal_build,$(1))/checks
	$(PYTHON_EXE) scripts/mask_compare.py $(metal_start_$(1))/aoa.gds $(metal_out_$(1))/aoa.gds \
	  --via-change $(metal_out_$(1))/via_change.txt --threads $(METAL_THREADS) \
	  --out $(call metal_build,$(1))/checks/mask_compare.txt > /dev/null; status=$$$$?; \
	  sed -n '/^layer /,/^$$$$/p;/^cuts /p;$$$$p' $(call metal_build,$(1))/checks/mask_compare.txt; exit $$$$status
endef

$(foreach revision,$(METAL_REVISIONS),$(eval $(call metal_stage,$(revision))))

wiring-check: $(addprefix wiring-check-,$(METAL_REVISIONS))

mask-compare: $(addprefix mask-compare-,$(METAL_REVISIONS))

# Deliberate faults on one revision
# The wiring check must fail on a patched DEF in which one vertical wire of an
# unchanged net moved by a track, and name that net. The mask comparison must
# fail on a patched GDS in which one standard cell moved by a site, and name a
# base layer.
METAL_FAULTS = $(call metal_build,$(METAL_FAULT_REVISION))/checks/faults
metal_fault_start = $(metal_start_$(METAL_FAULT_REVISION))
metal_fault_out = $(metal_out_$(METAL_FAULT_REVISION))

wiring-check-fault:
	@for file in $(metal_fault_start)/aoa.def $(metal_fault_out)/aoa.def $(metal_fault_out)/changed_nets.txt; do \
	  test -s $$file || { echo "wiring-check-fault: missing $$file"; exit 1; }; done
	mkdir -p $(METAL_FAULTS)
	tests/faults/metal_wiring.py $(metal_fault_out)/aoa.def $(metal_fault_out)/changed_nets.txt \
	  $(METAL_FAULTS)/wiring.def > $(METAL_FAULTS)/wiring.txt
	@log=$(METAL_FAULTS)/wiring.log; net="$$(cat $(METAL_FAULTS)/wiring.txt)"; \
	if scripts/wiring_check.py $(metal_fault_start)/aoa.def $(METAL_FAULTS)/wiring.def \
	    --changed $(metal_fault_out)/changed_nets.txt > $$log 2>&1; then \
	  echo "wiring-check-fault: a moved wire of $$net passed (log $$log)"; exit 1; \
	else \
	  last="$$(tail -n 1 $$log)"; \
	  case "$$last" in \
	    "wiring check: FAIL: "*"$$net"*) echo "wiring-check-fault: failed as it must"; echo "$$last";; \
	    *) echo "wiring-check-fault: no FAIL verdict naming $$net (log $$log)"; exit 1;; \
	  esac; \
	fi

mask-compare-fault:
	@for file in $(metal_fault_start)/aoa.gds $(metal_fault_out)/aoa.gds; do \
	  test -s $$file || { echo "mask-compare-fault: missing $$file"; exit 1; }; done
	mkdir -p $(METAL_FAULTS)
	$(PYTHON_EXE) tests/faults/metal_mask.py $(metal_fault_out)/aoa.gds $(METAL_FAULTS)/mask.gds > $(METAL_FAULTS)/mask.txt
	@log=$(METAL_FAULTS)/mask.log; cat $(METAL_FAULTS)/mask.txt; \
	if $(PYTHON_EXE) scripts/mask_compare.py $(metal_fault_start)/aoa.gds $(METAL_FAULTS)/mask.gds \
	    --threads $(METAL_THREADS) > $$log 2>&1; then \
	  echo "mask-compare-fault: a moved cell passed (log $$log)"; exit 1; \
	elif tail -n 1 $$log | grep -q '^mask compare: FAIL: base layers differ: .*Activ'; then \
	  echo "mask-compare-fault: failed as it must"; tail -n 1 $$log; \
	else \
	  echo "mask-compare-fault: no FAIL verdict naming a base layer (log $$log)"; exit 1; \
	fi
