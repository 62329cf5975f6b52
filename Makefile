# Dinantian-AOA build: synthesis, layout to GDS, sign-off, and the landing checks

BUILD ?= build/aoa
PARAMETERS ?=
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist

include tools/flow.mk
include scripts/checks.mk
include flow/views.mk
include flow/eco.mk
include tests/power/power.mk
include tests/proofs/gating_trial/gating_trial.mk
include tests/proofs/proofs.mk
include tests/proofs/gating/gating.mk

export BUILD LAYOUT_THREADS PDK_ROOT FLOW_HOME

RTL := rtl/aoa_pkg.sv $(filter-out rtl/aoa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
LOGS := $(BUILD)/logs
SETTINGS := flow/settings.tcl constraints/aoa_func.sdc tools/router_options.tcl

.PHONY: all synth floorplan place cts route final routed-timing correlation correlation-fault clock-report hold-share check-faults-layout routed-image signoff signoff-base flow-ci ci equivalence early image check-floorplan check-floorplan-fault model bench-sim clean macro-slacks macro-slacks-fault FORCE

.DEFAULT_GOAL := all

all: place

# Stage inputs by content
# Each stage waits on a stamp that holds the hash of its own source files. The
# stamp is rewritten only when that hash changes, so a checkout laid anew (every
# file with a new date) rebuilds nothing, and an edit rebuilds from its stage on.
STAMPS := $(BUILD)/stamps

$(STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@{ echo 'parameters: $(PARAMETERS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(STAMPS)/synth: $(RTL) constraints/aoa_func.sdc tools/synth.tcl
$(STAMPS)/1_floorplan: flow/floorplan.tcl $(SETTINGS)
$(STAMPS)/2_macros: flow/macros.tcl
$(STAMPS)/3_pins: flow/pins.tcl
$(STAMPS)/4_grid: flow/power_grid.tcl
$(STAMPS)/5_scan: flow/scan_swap.tcl
$(STAMPS)/6_global: flow/global_place.tcl
$(STAMPS)/6_spares: flow/spares.tcl
$(STAMPS)/7_stitch: flow/scan_stitch.tcl
$(STAMPS)/8_detailed: flow/detailed_place.tcl
$(STAMPS)/9_clock_tree: flow/clock_tree.tcl flow/settings.tcl
$(STAMPS)/10_global_route: flow/global_route.tcl flow/settings.tcl
$(STAMPS)/11_detailed_route: flow/detailed_route.tcl flow/settings.tcl
$(STAMPS)/12_final: flow/fill.tcl flow/settings.tcl
$(STAMPS)/gds: flow/gds_merge.py

# Base revision
# The constraints read REVISION from the environment, which no stamp holds, so a
# shell that exports REVISION=production builds another base under the same
# stamps. Synthesis and the layout stages are therefore given the base
# revision. The ECO and the views set their own.
BASE_REVISION := REVISION=base
run_stage = $(BASE_REVISION) $(call run_layout,$(1),$(2))

# Synthesis

synth: $(SYNTH)/aoa.v

$(SYNTH)/files.f: $(STAMPS)/synth | $(SYNTH)
	printf '%s\n' $(RTL) > $@

$(SYNTH)/aoa.v: $(SYNTH)/files.f $(STAMPS)/synth | $(LOGS)
	rm -rf $(SYNTH)/stages
	$(BASE_REVISION) $(call run_synthesis,$<,$@,$(SYNTH)/stages,$(LOGS)/synth.log)
	flow/cells_by_unit.py $@ > $(SYNTH)/cells_by_unit.txt

# Layout, one checkpoint a stage

floorplan: $(LAYOUT)/4_grid.odb

$(LAYOUT)/1_floorplan.odb: $(SYNTH)/aoa.v $(STAMPS)/1_floorplan | $(LOGS)
	$(call run_stage,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(LAYOUT)/2_macros.odb: $(LAYOUT)/1_floorplan.odb $(STAMPS)/2_macros
	$(call run_stage,flow/macros.tcl,$(LOGS)/2_macros.log)

$(LAYOUT)/3_pins.odb: $(LAYOUT)/2_macros.odb $(STAMPS)/3_pins
	$(call run_stage,flow/pins.tcl,$(LOGS)/3_pins.log)

$(LAYOUT)/4_grid.odb: $(LAYOUT)/3_pins.odb $(STAMPS)/4_grid
	$(call run_stage,flow/power_grid.tcl,$(LOGS)/4_grid.log)

$(LAYOUT)/5_scan.odb: $(LAYOUT)/4_grid.odb $(STAMPS)/5_scan
	$(call run_stage,flow/scan_swap.tcl,$(LOGS)/5_scan.log)

$(LAYOUT)/6_global.odb: $(LAYOUT)/5_scan.odb $(STAMPS)/6_global
	$(call run_stage,flow/global_place.tcl,$(LOGS)/6_global.log)

$(LAYOUT)/6_spares.odb: $(LAYOUT)/6_global.odb $(STAMPS)/6_spares
	$(call run_stage,flow/spares.tcl,$(LOGS)/6_spares.log)

$(LAYOUT)/7_stitch.odb: $(LAYOUT)/6_spares.odb $(STAMPS)/7_stitch
	$(call run_stage,flow/scan_stitch.tcl,$(LOGS)/7_stitch.log)

$(LAYOUT)/8_detailed.odb: $(LAYOUT)/7_stitch.odb $(STAMPS)/8_detailed
	$(call run_stage,flow/detailed_place.tcl,$(LOGS)/8_detailed.log)

place: $(LAYOUT)/8_detailed.odb

# Clock tree, routing and fill

cts: $(LAYOUT)/9_clock_tree.odb

$(LAYOUT)/9_clock_tree.odb: $(LAYOUT)/8_detailed.odb $(STAMPS)/9_clock_tree
	$(call run_stage,flow/clock_tree.tcl,$(LOGS)/9_clock_tree.log)

$(LAYOUT)/10_global_route.odb: $(LAYOUT)/9_clock_tree.odb $(STAMPS)/10_global_route
	$(call run_stage,flow/global_route.tcl,$(LOGS)/10_global_route.log)

$(LAYOUT)/11_detailed_route.odb: $(LAYOUT)/10_global_route.odb $(STAMPS)/11_detailed_route
	$(call run_stage,flow/detailed_route.tcl,$(LOGS)/11_detailed_route.log)

$(LAYOUT)/12_final.odb: $(LAYOUT)/11_detailed_route.odb $(STAMPS)/12_final
	$(call run_stage,flow/fill.tcl,$(LOGS)/12_final.log)

route: $(LAYOUT)/12_final.odb

# Final DEF and GDS, at the paths that sign-off reads

FINAL := $(BUILD)/final
PYTHON_EXE ?= /opt/eda/bin/python3

$(FINAL)/aoa.def: $(LAYOUT)/12_final.odb
	mkdir -p $(FINAL)
	cp $(LAYOUT)/12_final.def $@
	cp $(LAYOUT)/12_final.v $(FINAL)/aoa.v
	cp $(LAYOUT)/hold_buffers.10_global_route.txt $(FINAL)/hold_buffers.txt

$(FINAL)/aoa.gds: $(FINAL)/aoa.def $(STAMPS)/gds
	$(PYTHON_EXE) flow/gds_merge.py $< $@ > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	tail -1 $(LOGS)/gds.log

# Supply feed points of the IR drop analysis, from the final DEF

SUPPLY_SOURCES := signoff/aoa.supply.toml

$(SUPPLY_SOURCES): $(FINAL)/aoa.def flow/supply_sources.tcl flow/settings.tcl
	ROUTED=$(FINAL)/aoa.def OUT=$@ openroad -exit -no_init flow/supply_sources.tcl > $(LOGS)/supply_sources.log 2>&1 \
	  || (tail -20 $(LOGS)/supply_sources.log; exit 1)
	grep '^supply sources' $(LOGS)/supply_sources.log

final: $(FINAL)/aoa.gds $(SUPPLY_SOURCES)

# Parasitics and timing of the final layout as sign-off reads them, and their
# correlation with the last sign-off run of the same layout

PARASITICS := $(BUILD)/parasitics
ROUTED_TIMING := $(BUILD)/timing
SIGNOFF_RUN ?= build/signoff/aoa_m1k

$(PARASITICS)/slow.spef: $(FINAL)/aoa.def flow/extract.tcl
	ROUTED=$(FINAL)/aoa.def OUT=$(PARASITICS) openroad -exit -no_init -threads 4 flow/extract.tcl > $(LOGS)/extract.log 2>&1 \
	  || (tail -20 $(LOGS)/extract.log; exit 1)
	tail -1 $(LOGS)/extract.log

routed-timing: $(PARASITICS)/slow.spef $(LAYOUT)/12_final.odb
	mkdir -p $(ROUTED_TIMING)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner SPEF_DIR=$(PARASITICS) OUT=$(ROUTED_TIMING) \
	    $(call run_layout,flow/routed_timing.tcl,$(LOGS)/routed_timing.$$mode.$$corner.log) || status=1; \
	done; done; exit $$status

correlation: routed-timing
	scripts/correlation.py $(ROUTED_TIMING) $(SIGNOFF_RUN) | tee runs/correlation.txt

# The comparison must refuse a flow timing file with a line it cannot read.
correlation-fault: routed-timing
	rm -rf $(OWNCHECK)/faults/correlation
	mkdir -p $(OWNCHECK)/faults/correlation
	cp $(ROUTED_TIMING)/*.tsv $(OWNCHECK)/faults/correlation/
	echo 'max broken line' >> $(OWNCHECK)/faults/correlation/func.slow.tsv
	@if scripts/correlation.py $(OWNCHECK)/faults/correlation $(SIGNOFF_RUN) > $(OWNCHECK)/faults/correlation.log 2>&1; then \
	  echo "correlation-fault: a broken timing file passed"; exit 1; \
	elif grep -q '^correlation: FAIL: .*unparsed line' $(OWNCHECK)/faults/correlation.log; then \
	  echo "correlation-fault: failed as it must"; tail -n 1 $(OWNCHECK)/faults/correlation.log; \
	else \
	  echo "correlation-fault: no FAIL verdict (log $(OWNCHECK)/faults/correlation.log)"; exit 1; \
	fi

# Area ledger of every stage that adds or changes cells. A build of release
# 1.0, whose stages wrote no netlists, gets them from its databases first
# (make stage-netlists BUILD=...).
LEDGER_STAGE_NAMES := 5_scan 6_global 6_spares 7_stitch 8_detailed 9_clock_tree 10_global_route 12_final
LEDGER_STAGES = synthesis=$(SYNTH)/aoa.v $(foreach stage,$(LEDGER_STAGE_NAMES),$(stage)=$(LAYOUT)/$(stage).v)
LEDGER_REFERENCE = synthesis

stage-netlists:
	for stage in $(LEDGER_STAGE_NAMES); do \
	  STAGE_DB=$(LAYOUT)/$$stage.odb STAGE_NETLIST=$(LAYOUT)/$$stage.v \
	    $(call run_layout,scripts/stage_netlist.tcl,$(LOGS)/stage_netlist.$$stage.log) || exit 1; \
	done

# Own checks of the routed layout

KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CELL_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT_LEF)/$(macro).lef))
FAULTS := $(BUILD)/faults

clock-report: $(FINAL)/aoa.def
	ROUTED=$(FINAL)/aoa.def OUT=runs/clock_report.txt openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
	  > $(LOGS)/clock_report.log 2>&1; status=$$?; sed -n '/^clock /,$$p' $(LOGS)/clock_report.log; exit $$status

hold-share: $(FINAL)/aoa.def
	scripts/hold_share.py $(FINAL)/aoa.def $(FINAL)/hold_buffers.txt $(addprefix --lef ,$(CELL_LEFS)) > runs/hold_share.txt; \
	  status=$$?; cat runs/hold_share.txt; exit $$status

# Each check on a bad layout must end with its own FAIL verdict: the SRAM clock
# pins moved onto the register tree; the 1024x64 macros' clock drivers and read
# registers moved 600 um away; and hold repair run with a 1.5 ns margin.
check-faults-layout: $(LAYOUT)/12_final.odb
	mkdir -p $(FAULTS)
	FAULT_DIR=$(FAULTS) $(call run_layout,scripts/faults/sram_on_register_tree.tcl,$(LOGS)/fault_sram_clock.log)
	ROUTED=$(FAULTS)/sram_on_register_tree.def OUT=$(FAULTS)/clock_report.txt openroad -exit -no_init -threads 4 \
	  scripts/clock_report.tcl > $(FAULTS)/clock_report.log 2>&1; tail -1 $(FAULTS)/clock_report.log; \
	  grep -q '^clock report: FAIL: SRAM lead' $(FAULTS)/clock_report.log
	FAULT_DIR=$(FAULTS) $(call run_layout,scripts/faults/sram_read_far.tcl,$(LOGS)/fault_sram_read.log)
	ROUTED=$(FAULTS)/sram_read_far.def OUT=$(FAULTS)/clock_report_read.txt openroad -exit -no_init -threads 4 \
	  scripts/clock_report.tcl > $(FAULTS)/clock_report_read.log 2>&1; tail -1 $(FAULTS)/clock_report_read.log; \
	  grep -q '^clock report: FAIL: .*1024x64 clock slew .*1024x64 read load' $(FAULTS)/clock_report_read.log
	FAULT_DIR=$(FAULTS) $(call run_layout,scripts/faults/hold_overpadded.tcl,$(LOGS)/fault_hold.log)
	scripts/hold_share.py $(FAULTS)/hold_overpadded.def $(FAULTS)/hold_overpadded.txt $(addprefix --lef ,$(CELL_LEFS)) \
	  > $(FAULTS)/hold_share.log 2>&1; tail -1 $(FAULTS)/hold_share.log; grep -q '^hold share: FAIL: hold buffers take' $(FAULTS)/hold_share.log

# Picture of the routed block

routed-image: $(FINAL)/aoa.def
	PLACED=$(FINAL)/aoa.def IMAGE=$(LAYOUT)/routed_large.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image.tcl > $(LOGS)/routed_image.log 2>&1 || (tail -20 $(LOGS)/routed_image.log; exit 1)
	magick $(LAYOUT)/routed_large.png -resize 800x -colors 32 doc/images/routed.png

# Release 1.6, the derivative with 1024x64 covariance macros at 122.88 MHz: the
# base revision from the RTL to GDS and its sign-off, the production ECO on it
# and its sign-off, and the digests of both layouts; every part runs before the
# target fails. Releases 1.4 and 1.5 are built by the make signoff of their own
# commits.
SIGNOFF_FLAGS ?=
BASE_CONFIG := signoff/aoa_m1k.toml

signoff:
	status=0; $(MAKE) signoff-base || status=1; $(MAKE) eco-signoff || status=1; \
	  $(MAKE) layout-digest || status=1; $(MAKE) layout-digest-fault || status=1; exit $$status

signoff-base: $(FINAL)/aoa.gds $(SUPPLY_SOURCES)
	status=0; signoff run $(BASE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) clock-report || status=1; $(MAKE) hold-share || status=1; \
	  $(MAKE) macro-slacks || status=1; $(MAKE) macro-slacks-fault || status=1; \
	  $(MAKE) check-floorplan CHECKED=$(FINAL)/aoa.def STAGE=routed ECO_ALLOWANCE=1 || status=1; \
	  $(MAKE) check-floorplan-fault || status=1; \
	  $(MAKE) scan-check SCAN_NETLIST=$(FINAL)/aoa.v || status=1; \
	  $(MAKE) xcheck || status=1; $(MAKE) xcheck-netlist SCAN_NETLIST=$(FINAL)/aoa.v || status=1; \
	  $(MAKE) spare-report SPARE_DEF=$(FINAL)/aoa.def SPARE_PRODUCTION= || status=1; \
	  $(MAKE) spare-report-fault SPARE_DEF=$(FINAL)/aoa.def SPARE_PRODUCTION= || status=1; \
	  $(MAKE) power-ledger || status=1; $(MAKE) power-ledger-fault || status=1; \
	  $(MAKE) check-faults || status=1; exit $$status

# Equivalence of the stitched netlist with the RTL, scan outputs removed and scan_en low

EQUIVALENCE := $(BUILD)/equivalence

equivalence: $(LAYOUT)/7_stitch.odb $(SYNTH)/aoa.v | $(LOGS)
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	$(call run_reference,$(SYNTH)/files.f,$(EQUIVALENCE)/in/reference.v,$(LOGS)/reference.log)
	$(call run_eq_netlist,$(LAYOUT)/7_stitch.odb,$(EQUIVALENCE)/in/netlist.v,$(LOGS)/eq_netlist.log)
	cp -r $(SYNTH)/stages $(EQUIVALENCE)/in/stages
	$(call write_eq_job,$(EQUIVALENCE))
	$(call run_equivalence,$(EQUIVALENCE),$(LOGS)/equivalence.log)

# Constraints and taps of the placed design, by the sign-off command

early: $(LAYOUT)/7_stitch.odb
	signoff run $(BASE_CONFIG) --early $(LAYOUT)/7_stitch.def

# Floorplan and scan targets of the placed design

CHECKED ?= $(LAYOUT)/8_detailed.def
STAGE ?=
ECO_ALLOWANCE ?=

check-floorplan:
	test -f $(CHECKED)
	CHECKED=$(CHECKED) STAGE=$(STAGE) ECO_ALLOWANCE=$(ECO_ALLOWANCE) openroad -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(LOGS)/check_floorplan.log | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'; exit $$status

# The allowance must fail on the routed base when the ECO may add twice as
# many cells.
check-floorplan-fault: $(FINAL)/aoa.def
	@mkdir -p $(FAULTS)
	@CHECKED=$(FINAL)/aoa.def STAGE=routed ECO_ALLOWANCE=1 ECO_ALLOWANCE_CELLS=3000 openroad -exit -no_init \
	  scripts/check_floorplan.tcl > $(FAULTS)/check_floorplan.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-fault: a full outline passed"; exit 1; \
	  elif grep -q "^FAIL utilization with the ECO's allowance" $(FAULTS)/check_floorplan.log; then \
	    echo "check-floorplan-fault: failed as it must"; grep "^FAIL utilization with" $(FAULTS)/check_floorplan.log; \
	  else echo "check-floorplan-fault: no FAIL verdict (log $(FAULTS)/check_floorplan.log)"; exit 1; fi

# Picture of the placement

image: $(LAYOUT)/8_detailed.odb
	mkdir -p doc/images
	PLACED=$(LAYOUT)/8_detailed.def IMAGE=$(LAYOUT)/placement_large.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image.tcl > $(LOGS)/image.log 2>&1 || (tail -20 $(LOGS)/image.log; exit 1)
	magick $(LAYOUT)/placement_large.png -resize 800x -colors 32 doc/images/placement.png

# Landing checks: synthesis and layout through global placement and scan
# stitching, then equivalence and the early sign-off run on that layout. The
# floorplan check reads the legalized placement, which takes a minute more.

flow-ci: $(LAYOUT)/8_detailed.odb
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

ci:
	signoff run $(BASE_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci
	$(MAKE) bench-sim
	$(MAKE) xcheck
	$(MAKE) flow-ci
	$(MAKE) scan-check

# The schedule's own checks and their deliberate faults, then the protocol models
model:
	python3 model/accumulate.py
	python3 tests/faults/bank_map.py
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

# Testbench in the four-state simulator, every run of design.json

BENCH := $(BUILD)/bench

bench-sim:
	mkdir -p $(BENCH)
	scripts/bench_list.py files > $(BENCH)/files.f
	scripts/bench_list.py runs | while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr ' +=' '_._'); \
	  $(call run_bench,$(BENCH)/files.f,$$plusargs,$(BENCH)/$$name.log) || exit 1; \
	done

clean:
	rm -rf $(BUILD)

$(SYNTH) $(LOGS):
	mkdir -p $@

# Worst setup slack of each macro's inputs and read, for the run record. With
# the macros' reads declared false no read is timed, and the table must fail.
MACRO_SLACKS := runs/macro_slacks.txt

macro-slacks: $(PARASITICS)/slow.spef $(LAYOUT)/12_final.odb
	OUT=$(MACRO_SLACKS) SPEF_DIR=$(PARASITICS) $(call run_layout,scripts/macro_slacks.tcl,$(LOGS)/macro_slacks.log); \
	  status=$$?; sed -n '/^macro /,$$p' $(LOGS)/macro_slacks.log; exit $$status

macro-slacks-fault: $(PARASITICS)/slow.spef $(LAYOUT)/12_final.odb
	mkdir -p $(FAULTS)
	cp constraints/aoa_func.sdc $(FAULTS)/false_reads.sdc
	echo 'set_false_path -through [get_pins -hierarchical */A_DOUT*]' >> $(FAULTS)/false_reads.sdc
	@if OUT=$(FAULTS)/macro_slacks.txt SPEF_DIR=$(PARASITICS) MACRO_SDC=$(FAULTS)/false_reads.sdc \
	    $(call run_layout,scripts/macro_slacks.tcl,$(FAULTS)/macro_slacks.log); then \
	  echo "macro-slacks-fault: untimed reads passed"; exit 1; \
	elif grep -q '^macro slacks: FAIL: .*no timed input or read path' $(FAULTS)/macro_slacks.log; then \
	  echo "macro-slacks-fault: failed as it must"; \
	else \
	  echo "macro-slacks-fault: no FAIL verdict (log $(FAULTS)/macro_slacks.log)"; exit 1; \
	fi
