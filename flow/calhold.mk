# Release 1.4: CTRL.cal_hold made in the metal and via layers of both release
# 1.3 revisions. The starts are rebuilt by release 1.3's own Makefile in a
# checkout of its commit, so that rtl/ and tb/ here can carry the change.

RELEASE13_COMMIT := 9838b52e159436d2658c84fc905d2923605bddf0
RELEASE13 := build/release13
CALHOLD_START_BASE := $(RELEASE13)/build/aoa
CALHOLD_START_PRODUCTION := $(RELEASE13)/build/aoa_eco
CALHOLD_BASE := build/calhold
CALHOLD_PRODUCTION := build/calhold_eco
CALHOLD_TABLE := flow/calhold_patch.tsv

.PHONY: starts starts-digest calhold-digest calhold-synthesis calhold-signoff-base calhold-signoff-production

# The registers whose next state the change alters, as the equivalence
# checker's scope run finds them (make calhold-difference)
CALHOLD_REGISTERS := u_reg_core.cal_hold$$_DFFE_PP0P_ u_reg_core.rdata[2]$$_DFF_P_ u_accumulator.u_calib.pilot_held$$_DFFE_PP0P_
CALHOLD_SYNTH := build/calhold/synth

# The checkout is made again only when it is not at the release commit or its
# sources were edited. Release 1.3's Makefile then redoes only what changed, and
# its own digest check compares both layouts with the record of release 1.3.
RELEASE13_SOURCES := rtl tb constraints flow scripts tools tests design.json Makefile signoff/aoa.toml signoff/aoa_eco.toml signoff/aoa.limits.toml

starts:
	@if [ "$$(git -C $(RELEASE13) rev-parse HEAD 2>/dev/null)" != "$(RELEASE13_COMMIT)" ] \
	    || [ -n "$$(git -C $(RELEASE13) status --porcelain -- $(RELEASE13_SOURCES) 2>/dev/null)" ]; then \
	  echo "starts: checking out release 1.3 ($(RELEASE13_COMMIT)) in $(RELEASE13)"; \
	  rm -rf $(RELEASE13) && git clone -q --no-hardlinks . $(RELEASE13) && git -C $(RELEASE13) checkout -q $(RELEASE13_COMMIT); \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD $(MAKE) -C $(RELEASE13) final eco
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD $(MAKE) -C $(RELEASE13) layout-digest
	$(MAKE) starts-digest

# Both starts against release 1.3's recorded digests, read here as well
starts-digest:
	scripts/layout_digest.py --record $(LAYOUT_DIGESTS) base=$(CALHOLD_START_BASE)/final/aoa.def production=$(CALHOLD_START_PRODUCTION)/final/aoa.def

# The changed revisions keep every cell, place, orientation and fill cell of
# release 1.3, so they give its digests too.
calhold-digest:
	scripts/layout_digest.py --record $(LAYOUT_DIGESTS) base=$(CALHOLD_BASE)/final/aoa.def production=$(CALHOLD_PRODUCTION)/final/aoa.def

# The synthesis that sign-off compares both changed layouts with: release 1.3's,
# with the changed registers' cones from the full synthesis of the changed RTL
calhold-synthesis: $(CALHOLD_SYNTH)/aoa.v

$(CALHOLD_SYNTH)/aoa.v: $(BUILD)/synth/aoa.v $(CALHOLD_START_BASE)/synth/aoa.v flow/calhold_synthesis.py
	mkdir -p $(@D)
	flow/calhold_synthesis.py $(CALHOLD_START_BASE)/synth/aoa.v $(BUILD)/synth/aoa.v $@.new \
	  $(foreach register,$(CALHOLD_REGISTERS),--register '$(register)')
	mv $@.new $@

# Sign-off of one changed revision, then its own checks; every part runs before
# the target fails. REVISION_BUILD, REVISION_START and REVISION_CONFIG name it.
define calhold_checks
status=0; signoff run signoff/$(3).toml $(SIGNOFF_FLAGS) || status=1; \
  $(MAKE) scan-check SCAN_NETLIST=$(1)/final/aoa.v OWNCHECK=$(1)/checks || status=1; \
  $(MAKE) xcheck-netlist SCAN_NETLIST=$(1)/final/aoa.v OWNCHECK=$(1)/checks || status=1; \
  $(MAKE) check-faults SCAN_NETLIST=$(1)/final/aoa.v OWNCHECK=$(1)/checks || status=1; \
  $(MAKE) check-floorplan CHECKED=$(1)/final/aoa.def STAGE=routed || status=1; \
  scripts/hold_share.py $(1)/final/aoa.def $(2)/final/hold_buffers.txt $(addprefix --lef ,$(CELL_LEFS)) > $(1)/checks/hold_share.txt \
    || status=1; tail -n 1 $(1)/checks/hold_share.txt; \
  $(MAKE) power-ledger POWER_NETLIST=$(1)/final/aoa.v POWER_SIGNOFF=build/signoff/$(3) OWNCHECK=$(1)/checks || status=1; \
  $(MAKE) power-ledger-fault POWER_NETLIST=$(1)/final/aoa.v POWER_SIGNOFF=build/signoff/$(3) OWNCHECK=$(1)/checks || status=1; \
  exit $$status
endef

calhold-signoff-base: $(CALHOLD_SYNTH)/aoa.v
	mkdir -p $(CALHOLD_BASE)/checks
	$(call calhold_checks,$(CALHOLD_BASE),$(CALHOLD_START_BASE),aoa_calhold)

calhold-signoff-production: $(CALHOLD_SYNTH)/aoa.v
	mkdir -p $(CALHOLD_PRODUCTION)/checks
	$(call calhold_checks,$(CALHOLD_PRODUCTION),$(CALHOLD_START_PRODUCTION),aoa_eco_calhold)

# The spares of both changed revisions: the used ones, where the free ones no
# longer cover the rule, and the production revision's spares against the base's
calhold-spares:
	$(MAKE) spare-report SPARE_DEF=$(CALHOLD_BASE)/final/aoa.def SPARE_PRODUCTION=$(CALHOLD_PRODUCTION)/final/aoa.def \
	  SPARE_USED=$(CALHOLD_TABLE) SPARE_OUT=$(CALHOLD_BASE)/checks/spare_report.txt
	$(MAKE) spare-report-fault SPARE_DEF=$(CALHOLD_BASE)/final/aoa.def SPARE_PRODUCTION=$(CALHOLD_PRODUCTION)/final/aoa.def \
	  SPARE_USED=$(CALHOLD_TABLE) SPARE_FAULTS=$(CALHOLD_BASE)/checks/faults/spares

# Every net that the change rerouted or created, at both corners on the
# sign-off run's parasitics: driver, load, transition and the worst setup and
# hold slack through it
CALHOLD_CORNERS := slow=slow_1p08V_125C fast=fast_1p32V_m40C

define calhold_paths
status=0; for item in $(CALHOLD_CORNERS); do corner=$${item%%=*}; spef=$${item#*=}; \
  BUILD=$(1) TIMING_CORNER=$$corner REVISION=$(4) LAYOUT_DEF=$(1)/final/aoa.def \
    SPEF=build/signoff/$(2)/parasitics/$$spef.spef CHANGED_NETS=$(1)/final/changed_nets.txt \
    OUT=$(1)/checks/paths.$$corner.tsv LAYOUT_THREADS=4 \
    $(call run_layout,flow/calhold_paths.tcl,$(1)/logs/paths.$$corner.log) || status=1; \
  grep '^paths' $(1)/logs/paths.$$corner.log; done; exit $$status
endef

.PHONY: calhold-paths
calhold-paths:
	mkdir -p $(CALHOLD_BASE)/checks $(CALHOLD_PRODUCTION)/checks
	$(call calhold_paths,$(CALHOLD_BASE),aoa_calhold,$(CALHOLD_START_BASE),base)
	$(call calhold_paths,$(CALHOLD_PRODUCTION),aoa_eco_calhold,$(CALHOLD_START_PRODUCTION),production)

# Hand-off views of both changed revisions, from their databases, and their
# check against flat timing
CALHOLD_VIEWS = BUILD_base=$(CALHOLD_BASE) BUILD_production=$(CALHOLD_PRODUCTION) \
  ROUTED_base=$(CALHOLD_BASE)/final/aoa.odb ROUTED_production=$(CALHOLD_PRODUCTION)/final/aoa.odb

.PHONY: calhold-views
calhold-views:
	$(MAKE) views $(CALHOLD_VIEWS)
	$(MAKE) views-check $(CALHOLD_VIEWS)
	$(MAKE) views-check-fault $(CALHOLD_VIEWS)
