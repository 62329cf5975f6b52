# Sequential equivalence of each clock-gated module with its release 1.2 RTL,
# a consumer proof of the Jacobi engine for the one output that the accumulator's
# proof qualifies, and the same proofs on wrong copies, which must fail. Run
# outside CI.

GATING_WORK ?= build/gating_proofs
GATING_DIR := tests/proofs/gating
GATING_MODULES := aoa_reg_core aoa_rpt_out aoa_accumulator aoa_jacobi_return aoa_jacobi \
                  aoa_music_peaks aoa_music_power aoa_music

# Per module: the RTL read besides the package, the files that must hold added
# gates, the scopes of the gate list that the module covers, the parameters,
# the unchanged submodules cut out, the engine with its induction depth, and the
# time limit in seconds. A module whose miter needs invariants of release 1.2
# has them in MODULE.invariants.sv, and they are proved by induction to the same
# depth. Outputs compared only with their valid flag are listed in
# MODULE.outputs, with the registers left unpaired behind them or behind outputs
# compared in every step. A consumer proof reads the working RTL in both copies
# through a wrapper whose parameters differ between them. An induction must
# reach the counterexamples of the module's wrong copies, which lie past the
# four reset steps, so a module whose wrong copies fail later is proved by pdr.
aoa_reg_core_FILES := aoa_reg_core.sv aoa_clock_gate.sv
aoa_reg_core_GATED := aoa_reg_core.sv
aoa_reg_core_SCOPES := u_reg_core
aoa_reg_core_PARAMETERS := NUM_LANES=1
aoa_reg_core_ENGINE := induction
aoa_reg_core_DEPTH := 10

aoa_rpt_out_FILES := aoa_rpt_out.sv aoa_clock_gate.sv
aoa_rpt_out_GATED := aoa_rpt_out.sv
aoa_rpt_out_SCOPES := u_rpt_out
aoa_rpt_out_ENGINE := induction
aoa_rpt_out_DEPTH := 10

# The banks' read gate opens on the sequencer's read-back, so both are proved
# together. The calibration and the lane are cut out, and the snapshot input is
# kept as it is. The reference (aoa_accumulator.reference.patch) is release
# 1.2's RTL carried to the derivative's banks, map and schedule, with no gate in
# the banks, whose write data halves load only in their own stage instead.
# return_entry is compared only with return_valid (aoa_accumulator.outputs), and
# aoa_jacobi_return proves that the loader needs no more. The banks' read
# registers and write data are paired, because the macro's read enable comes
# from a register (sram_read) and its output word changes only at a read. The
# banks' carries, product registers and the words and modes of their command
# stages stay unpaired (aoa_accumulator.outputs) and are checked through the
# macro pins that they reach. A core reset in mid-run is not covered, because
# the bank read register's gate has no reset term and keeps a word that the
# reference replaces, which nothing reads before the next load. The locked
# testbench's reset runs stand in for that case. The counterexamples of the
# wrong copies read_held_no_capture and address_no_write lie past the clear, a
# thousand steps in, and pdr took up to 45 minutes to find such a one in
# release 1.5, so the limit leaves twice that.
aoa_accumulator_FILES := aoa_accumulator.sv aoa_snap_in.sv aoa_calib.sv aoa_mac_lane.sv \
  aoa_cov_sched.sv aoa_cov_bank.sv aoa_sram_256x32.sv aoa_sram_512x64.sv aoa_sram_1024x64.sv \
  aoa_clock_gate.sv
aoa_accumulator_GATED := aoa_cov_sched.sv aoa_cov_bank.sv
aoa_accumulator_SCOPES := u_accumulator
aoa_accumulator_PARAMETERS := NUM_LANES=1
aoa_accumulator_BOXES := aoa_calib aoa_mac_lane
aoa_accumulator_ENGINE := pdr
aoa_accumulator_DEPTH := 8
aoa_accumulator_LIMIT := 5400
aoa_accumulator_REFERENCE_PATCH := aoa_accumulator.reference.patch

# The loader against itself, with return_entry free in one copy while
# return_valid is low
aoa_jacobi_return_KIND := consumer
aoa_jacobi_return_TOP := jacobi_return
aoa_jacobi_return_WRAPPER := aoa_jacobi_return.sv
aoa_jacobi_return_FILES = $(aoa_jacobi_FILES)
aoa_jacobi_return_PARAMETERS := NUM_LANES=1
aoa_jacobi_return_GATED_PARAMETERS := FREE=1
aoa_jacobi_return_ENGINE := induction
aoa_jacobi_return_DEPTH := 10

# The eigenvector store's address and write data registers are don't-cares of
# the gate list, so its macro's pins other than the enable are compared while
# the macro is enabled, and its write data only in a write.
aoa_jacobi_FILES := aoa_jacobi.sv aoa_jacobi_matrix.sv aoa_jacobi_multiplier.sv \
  aoa_jacobi_sort.sv aoa_eig_store.sv aoa_cordic.sv aoa_sram_64x64.sv aoa_clock_gate.sv
aoa_jacobi_GATED := aoa_jacobi.sv
aoa_jacobi_SCOPES := u_jacobi
aoa_jacobi_PARAMETERS := NUM_LANES=1
aoa_jacobi_ENGINE := induction
aoa_jacobi_DEPTH := 10
aoa_jacobi_REFERENCE_PATCH := aoa_jacobi.reference.patch

aoa_music_peaks_FILES := aoa_music_peaks.sv aoa_clock_gate.sv
aoa_music_peaks_GATED := aoa_music_peaks.sv
aoa_music_peaks_SCOPES := u_music.u_peaks
aoa_music_peaks_ENGINE := pdr

aoa_music_power_FILES := aoa_music_power.sv aoa_clock_gate.sv
aoa_music_power_GATED := aoa_music_power.sv
aoa_music_power_SCOPES := u_music.u_power
aoa_music_power_ENGINE := pdr

aoa_music_FILES := aoa_music.sv aoa_music_peaks.sv aoa_music_power.sv aoa_sram_512x64.sv \
  aoa_clock_gate.sv
aoa_music_GATED := aoa_music.sv
aoa_music_SCOPES := u_music
aoa_music_ENGINE := pdr
aoa_music_REFERENCE_PATCH := aoa_music.reference.patch

GATING_LIMIT := 900

GATING_SETTINGS = GATING_FILES='$($(1)_FILES)' GATING_GATED='$($(1)_GATED)' \
  GATING_SCOPES='$($(1)_SCOPES)' GATING_PARAMETERS='$($(1)_PARAMETERS)' GATING_BOXES='$($(1)_BOXES)' \
  GATING_KIND=$(or $($(1)_KIND),miter) GATING_TOP=$(or $($(1)_TOP),$(1)) GATING_WRAPPER='$($(1)_WRAPPER)' \
  GATING_GATED_PARAMETERS='$($(1)_GATED_PARAMETERS)' \
  GATING_ENGINE=$($(1)_ENGINE) GATING_DEPTH=$(or $($(1)_DEPTH),4) \
  GATING_LIMIT=$(or $($(1)_LIMIT),$(GATING_LIMIT)) GATING_REFERENCE_PATCH='$($(1)_REFERENCE_PATCH)'

# Wrong copies: tests/proofs/gating/faults/MODULE.NAME.patch
GATING_FAULTS = $(basename $(notdir $(wildcard $(GATING_DIR)/faults/$(1).*.patch)))

.PHONY: gating-proofs gating-proofs-fault

define gating_rules
.PHONY: gating-proof-$(1) gating-proof-fault-$(1)

gating-proof-$(1):
	@mkdir -p $(GATING_WORK)
	@$(call GATING_SETTINGS,$(1)) $(GATING_DIR)/gating_prove.sh $(1) $(GATING_WORK)/$(1) \
	  > $(GATING_WORK)/$(1).log 2>&1; status=$$$$?; tail -n 1 $(GATING_WORK)/$(1).log; exit $$$$status

# Passes only when every wrong copy of the module fails its proof with a
# counterexample on a register that its patch names in its first line.
gating-proof-fault-$(1):
	@mkdir -p $(GATING_WORK)/faults; failed=0; \
	faults='$(call GATING_FAULTS,$(1))'; \
	if [ -z "$$$$faults" ]; then echo "gating proof: $(1): no wrong copies"; exit 1; fi; \
	for fault in $$$$faults; do \
	  log=$(GATING_WORK)/faults/$$$$fault.log; \
	  expected=`sed -n '1s/^Counterexample on: //p' $(GATING_DIR)/faults/$$$$fault.patch`; \
	  $(call GATING_SETTINGS,$(1)) $(GATING_DIR)/gating_prove.sh $(1) $(GATING_WORK)/faults/$$$$fault \
	    $(GATING_DIR)/faults/$$$$fault.patch > $$$$log 2>&1; \
	  line=`tail -n 1 $$$$log`; \
	  if [ -n "$$$$expected" ] && echo "$$$$line" | grep -Eq ": FAIL, .*, ($$$$expected)( at step [0-9]+)? failed, trace "; then \
	    echo "$$$$line (failed as it must)"; \
	  else \
	    echo "$$$$line (a wrong copy must fail with a counterexample on $$$${expected:-a named register})"; failed=1; \
	  fi; \
	done; \
	exit $$$$failed
endef

$(foreach module,$(GATING_MODULES),$(eval $(call gating_rules,$(module))))

# Every module in turn, so that the proofs keep to one core each. Both targets
# go on after a failure and fail at the end.
gating-proofs:
	@failed=0; for module in $(GATING_MODULES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-proof-$$module || failed=1; \
	done; exit $$failed

gating-proofs-fault:
	@failed=0; for module in $(GATING_MODULES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-proof-fault-$$module || failed=1; \
	done; exit $$failed
