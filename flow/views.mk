# Hand-off views of each revision, in that revision's build folder

# Included ahead of the main targets, so the default goal is kept
views_default_goal := $(.DEFAULT_GOAL)

REVISIONS ?= base production
BUILD_base ?= build/aoa
BUILD_production ?= build/aoa_eco
ROUTED_base ?= $(BUILD_base)/layout/12_final.odb
ROUTED_production ?= $(BUILD_production)/layout/eco.odb

VIEW_CORNERS := slow typ fast
corner_slow := slow_1p08V_125C
corner_typ := typ_1p20V_25C
corner_fast := fast_1p32V_m40C

# RC by corner
# The platform's extraction rules are nominal. Sign-off times the slow corner
# at 1.12 times their capacitance and the fast one at 0.88, with the same
# resistance, so the max and min rules are scaled copies.
rc_slow := max
rc_typ := nom
rc_fast := min
rc_scale_max := 1.12
rc_scale_min := 0.88
PLATFORM_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The view check's tolerance, in ps, derived in the integration notes
VIEWS_TOLERANCE := 20

.PHONY: views views-check views-check-fault $(addprefix views-,$(REVISIONS))

views: $(addprefix views-,$(REVISIONS))

$(foreach revision,$(REVISIONS),$(eval views_$(revision) := $(BUILD_$(revision))/views))

# Views of one revision, from its routed database
# revision_views REVISION
define revision_views
views-$(1): $(views_$(1))/aoa.gds $(views_$(1))/aoa.v $(views_$(1))/aoa_physical.v $(views_$(1))/aoa.lef \
  $(foreach corner,$(VIEW_CORNERS),$(views_$(1))/aoa_$(corner_$(corner)).lib $(views_$(1))/aoa_$(corner_$(corner)).spef) \
  $(views_$(1))/aoa_func.sdc $(views_$(1))/aoa_shift.sdc
	@ls -l $$^

$(views_$(1))/aoa.v $(views_$(1))/aoa_physical.v $(views_$(1))/aoa.lef &: $(ROUTED_$(1)) flow/views_abstract.tcl flow/settings.tcl
	mkdir -p $(views_$(1))/logs
	BUILD=$(BUILD_$(1)) VIEWS_ROUTED=$(ROUTED_$(1)) VIEWS_NETLIST=$(views_$(1))/aoa.v \
	  VIEWS_PHYSICAL_NETLIST=$(views_$(1))/aoa_physical.v VIEWS_LEF=$(views_$(1))/aoa.lef \
	  $$(call run_layout,flow/views_abstract.tcl,$(views_$(1))/logs/abstract.log)
	grep '^netlist:\|^abstract:' $(views_$(1))/logs/abstract.log

$(views_$(1))/aoa_%.sdc: constraints/aoa_%.sdc $(ROUTED_$(1)) \
  $(foreach corner,$(VIEW_CORNERS),$(views_$(1))/aoa_$(corner_$(corner)).spef) flow/views_sdc.tcl flow/settings.tcl
	mkdir -p $(views_$(1))/logs
	BUILD=$(BUILD_$(1)) REVISION=$(1) VIEWS_ROUTED=$(ROUTED_$(1)) VIEWS_MODE_SDC=$$< VIEWS_SDC=$$@ \
	  $(foreach corner,$(VIEW_CORNERS),VIEWS_SPEF_$(shell echo $(corner) | tr a-z A-Z)=$(views_$(1))/aoa_$(corner_$(corner)).spef) \
	  $$(call run_layout,flow/views_sdc.tcl,$(views_$(1))/logs/sdc_$$*.log)
	grep '^sdc:' $(views_$(1))/logs/sdc_$$*.log
endef

# One corner of a revision: SPEF at the corner's RC, then the Liberty model
# corner_views REVISION,CORNER
define corner_views
$(views_$(1))/aoa_$(corner_$(2)).spef: $(ROUTED_$(1)) \
  $(if $(filter nom,$(rc_$(2))),$(PLATFORM_RULES),$(views_$(1))/rcx/$(rc_$(2)).rules) flow/views_spef.tcl flow/settings.tcl
	mkdir -p $(views_$(1))/logs
	BUILD=$(BUILD_$(1)) VIEWS_ROUTED=$(ROUTED_$(1)) VIEWS_RULES=$$(word 2,$$^) VIEWS_SPEF=$$@ \
	  $$(call run_layout,flow/views_spef.tcl,$(views_$(1))/logs/spef_$(2).log)

$(views_$(1))/aoa_$(corner_$(2)).lib: $(ROUTED_$(1)) $(views_$(1))/aoa_$(corner_$(2)).spef \
  $(views_$(1))/aoa_func.model.sdc flow/views_model.tcl flow/settings.tcl
	BUILD=$(BUILD_$(1)) REVISION=$(1) VIEWS_CORNER=$(2) VIEWS_ROUTED=$(ROUTED_$(1)) VIEWS_SPEF=$$(word 2,$$^) \
	  VIEWS_SDC=$$(word 3,$$^) VIEWS_LIBERTY=$$@ $$(call run_layout,flow/views_model.tcl,$(views_$(1))/logs/model_$(2).log)
endef

$(foreach revision,$(REVISIONS),$(eval $(call revision_views,$(revision))))
$(foreach revision,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(revision),$(corner)))))

%/views/aoa.gds: %/final/aoa.gds
	mkdir -p $(@D)
	cp $< $@

# The functional constraints without set_driving_cell, for the timing models
%/views/aoa_func.model.sdc: constraints/aoa_func.sdc
	mkdir -p $(@D)
	grep -c '^set_driving_cell ' $< | grep -qx 1
	sed '/^set_driving_cell /d' $< > $@
	! grep -q 'set_driving_cell' $@

RC_RULES := $(foreach revision,$(REVISIONS),$(views_$(revision))/rcx/max.rules $(views_$(revision))/rcx/min.rules)

$(RC_RULES): $(PLATFORM_RULES)
	mkdir -p $(@D)
	awk -v scale=$(rc_scale_$(basename $(@F))) 'NF == 4 && $$1 ~ /^[0-9.]+$$/ { $$2 *= scale; $$3 *= scale } { print }' $< > $@

# View check
# For each revision and corner, the model's port timing in an empty top against
# the routed block's. A session that fails leaves its measurement missing,
# which the comparison reports.

# check_corner REVISION,CORNER,LIBERTY,MEASURED: both sides of one corner
define check_corner
BUILD=$(BUILD_$(1)) REVISION=$(1) VIEWS_SIDE=flat VIEWS_CORNER=$(2) VIEWS_ROUTED=$(ROUTED_$(1)) \
  VIEWS_SPEF=$(views_$(1))/aoa_$(corner_$(2)).spef VIEWS_SDC=$(views_$(1))/aoa_func.sdc VIEWS_MEASURED=$(4).flat.tsv \
  $(call run_layout,scripts/check_views.tcl,$(4).flat.log) || true; \
BUILD=$(BUILD_$(1)) REVISION=$(1) VIEWS_SIDE=model VIEWS_CORNER=$(2) VIEWS_LEF=$(views_$(1))/aoa.lef \
  VIEWS_LIBERTY=$(3) VIEWS_MEASURED=$(4).model.tsv \
  $(call run_layout,scripts/check_views.tcl,$(4).model.log) || true;
endef

# The check never builds a view, so that a missing one fails. Asked for with
# views, it waits for them.
views-check views-check-fault: | $(filter views,$(MAKECMDGOALS))

views-check:
	$(foreach revision,$(REVISIONS),rm -rf $(views_$(revision))/check; mkdir -p $(views_$(revision))/check;)
	$(foreach revision,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),\
	  $(call check_corner,$(revision),$(corner),$(views_$(revision))/aoa_$(corner_$(corner)).lib,$(views_$(revision))/check/$(corner))))
	tclsh scripts/check_views_compare.tcl $(VIEWS_TOLERANCE) $(foreach revision,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),\
	  '$(revision) $(corner_$(corner))' $(views_$(revision))/check/$(corner).flat.tsv $(views_$(revision))/check/$(corner).model.tsv))

# The check on a slow model with one arc 50 ps late must fail, and name it
VIEWS_FAULT := $(views_$(firstword $(REVISIONS)))/fault

views-check-fault:
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	tclsh tests/faults/views_late_arc.tcl $(views_$(firstword $(REVISIONS)))/aoa_$(corner_slow).lib $(VIEWS_FAULT)/aoa_$(corner_slow).lib 'rpt_data[3]' 0.05
	$(call check_corner,$(firstword $(REVISIONS)),slow,$(VIEWS_FAULT)/aoa_$(corner_slow).lib,$(VIEWS_FAULT)/slow)
	tclsh scripts/check_views_compare.tcl $(VIEWS_TOLERANCE) '$(firstword $(REVISIONS)) $(corner_slow) with a late arc' \
	  $(VIEWS_FAULT)/slow.flat.tsv $(VIEWS_FAULT)/slow.model.tsv > $(VIEWS_FAULT)/compare.log; \
	  status=$$?; cat $(VIEWS_FAULT)/compare.log; \
	  if [ $$status -eq 0 ]; then echo "views check fault: the check passed a model with a late arc"; exit 1; fi; \
	  grep -q '^views check: FAIL: .*late at rpt_data\[3\]' $(VIEWS_FAULT)/compare.log || \
	  { echo "views check fault: the check failed, but not on rpt_data[3]"; exit 1; }
	@echo "views check fault: caught"

.DEFAULT_GOAL := $(views_default_goal)
