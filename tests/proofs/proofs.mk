# Equivalence proofs of the surviving mutants that the verification plan argues
# equivalent, and the same proofs on wrong copies, which must fail

BUILD ?= build/aoa
PROOFS := $(BUILD)/proofs
PROOF_DIR := tests/proofs
PROOF_NAMES := cov_sched_pilot_table_read music_cell_cycles_busy jacobi_tag_valid \
               calib_clip_half_bit6 entry_col_row6_bit17 jacobi_enable_clear_mask \
               snap_in_accepted_reset music_power_term_idle cov_sched_table_addr7 \
               cov_sched_host_gate_open jacobi_sort_gate_open jacobi_off_gate_scale \
               cov_bank_stage2_reset jacobi_shift_left_open cov_bank_stage4_reset \
               cov_sched_host_read_open cov_bank0_stage2_reset cov_bank0_stage4_reset

# Per proof: the RTL read besides the package, the RTL file that the patch changes
# (read as the mutant unless it is listed as unread), and the pairing of the
# registers of design and mutant. A proof without a second copy pairs nothing.
entry_col_row6_bit17_RTL :=
entry_col_row6_bit17_PATCHED := aoa_pkg.sv
entry_col_row6_bit17_PAIRS :=

calib_clip_half_bit6_RTL := aoa_calib.sv aoa_clock_gate.sv
calib_clip_half_bit6_PATCHED := aoa_calib.sv
calib_clip_half_bit6_PAIRS := --pair u_design=u_mutant

cov_sched_pilot_table_read_RTL := aoa_accumulator.sv aoa_snap_in.sv aoa_calib.sv aoa_mac_lane.sv \
  aoa_cov_sched.sv aoa_cov_bank.sv aoa_sram_256x32.sv aoa_sram_512x64.sv aoa_sram_1024x64.sv \
  aoa_clock_gate.sv
cov_sched_pilot_table_read_PATCHED := aoa_accumulator.sv aoa_cov_sched.sv
cov_sched_pilot_table_read_PAIRS := --pair u_design=u_mutant \
  --unchecked 'u_table\.u_macro\.A_DOUT' --unchecked '\.table_held' --unchecked 'u_sched\.table_enable\Z' \
  --unchecked 'u_sched\.table_read\Z' \
  --unchecked '\.frame[01]_word' --unchecked '\.frame1_(alone|halve)' --unchecked '\.acc_shift' \
  --unchecked '\.acc_(alone|halve)' --unchecked '\.(alone|halve)_delayed' \
  --unchecked '\.stage[34]_(alone|halve)' --unchecked '\.carry_held_[iq]'

cov_sched_host_read_open_RTL = $(cov_sched_pilot_table_read_RTL)
cov_sched_host_read_open_PATCHED := aoa_accumulator.sv aoa_cov_sched.sv
cov_sched_host_read_open_PAIRS = $(cov_sched_pilot_table_read_PAIRS)

jacobi_enable_clear_mask_RTL := aoa_reg_core.sv aoa_cov_sched.sv aoa_sram_256x32.sv aoa_clock_gate.sv
jacobi_enable_clear_mask_PATCHED := aoa.sv
jacobi_enable_clear_mask_PAIRS :=
jacobi_enable_clear_mask_UNREAD := aoa.sv

music_cell_cycles_busy_RTL := aoa_music.sv aoa_music_peaks.sv aoa_music_power.sv \
  aoa_sram_512x64.sv aoa_clock_gate.sv
music_cell_cycles_busy_PATCHED := aoa_music.sv
music_cell_cycles_busy_PAIRS := --pair u_design=u_mutant --unchecked '\.cell_cycles\Z'

music_power_term_idle_RTL := aoa_music_power.sv aoa_clock_gate.sv
music_power_term_idle_PATCHED := aoa_music_power.sv
music_power_term_idle_PAIRS := --pair u_design=u_mutant

jacobi_tag_valid_RTL := aoa_jacobi.sv aoa_jacobi_matrix.sv aoa_jacobi_multiplier.sv \
  aoa_jacobi_sort.sv aoa_eig_store.sv aoa_cordic.sv aoa_sram_64x64.sv aoa_clock_gate.sv
jacobi_tag_valid_PATCHED := aoa_jacobi.sv
# Element k of the unpacked tag_valid sits at bit 3 - k of its netlist wire, so bits
# 0 to 2 are the flags of stages 1 to 3.
jacobi_tag_valid_PAIRS := --pair u_design=u_mutant --unchecked '\.tag_valid \[[012]\]' \
  --unchecked 'u_multiplier\.(partial_valid|low|high|product)' --unchecked '\.total\Z'

jacobi_sort_gate_open_RTL = $(jacobi_tag_valid_RTL)
jacobi_sort_gate_open_PATCHED := aoa_jacobi.sv
jacobi_sort_gate_open_PAIRS := --pair u_design=u_mutant --unchecked '\.sort_(value|index)\Z' \
  --unchecked 'u_sort\.(top_value|top_index) \[' --unchecked 'u_sort\.smallest\Z'

jacobi_off_gate_scale_RTL = $(jacobi_tag_valid_RTL)
jacobi_off_gate_scale_PATCHED := aoa_jacobi.sv
jacobi_off_gate_scale_PAIRS := --pair u_design=u_mutant --unchecked '\.off_sum\Z'

jacobi_shift_left_open_RTL = $(jacobi_tag_valid_RTL)
jacobi_shift_left_open_PATCHED := aoa_jacobi.sv
jacobi_shift_left_open_PAIRS := --pair u_design=u_mutant --unchecked '\.shift_left\Z'

cov_sched_table_addr7_RTL := aoa_cov_sched.sv aoa_sram_256x32.sv aoa_reg_core.sv aoa_clock_gate.sv
cov_sched_table_addr7_PATCHED := aoa_cov_sched.sv aoa_sram_256x32.sv
cov_sched_table_addr7_PAIRS := --pair u_design=u_mutant \
  --pair 'g_core[0].u_reg_core=g_core[1].u_reg_core' \
  --unchecked 'u_table\.u_macro\.A_DOUT' --unchecked '\.table_held' \
  --unchecked '\.frame[01]_word' --unchecked '\.frame1_(alone|halve)' --unchecked '\.acc_shift' \
  --unchecked '\.acc_(alone|halve)' --unchecked '\.(alone|halve)_delayed'

cov_sched_host_gate_open_RTL := aoa_cov_sched.sv aoa_sram_256x32.sv aoa_clock_gate.sv
cov_sched_host_gate_open_PATCHED := aoa_cov_sched.sv
cov_sched_host_gate_open_PAIRS := --pair u_design=u_mutant

cov_bank_stage2_reset_RTL := aoa_cov_sched.sv aoa_cov_bank.sv aoa_sram_256x32.sv aoa_sram_512x64.sv \
  aoa_sram_1024x64.sv aoa_clock_gate.sv
cov_bank_stage2_reset_PATCHED := aoa_cov_bank.sv
cov_bank_stage2_reset_PAIRS := --pair u_design=u_mutant \
  --unchecked 'u_bank\.(stage2_valid|read_held|product_held)\Z' \
  --unchecked 'u_bank\.carry_held_[iq]\Z' \
  --unchecked 'u_bank\.(stage[12]_word|stage[34]_(word|alone|halve))\Z'

cov_bank_stage4_reset_RTL = $(cov_bank_stage2_reset_RTL)
cov_bank_stage4_reset_PATCHED := aoa_cov_bank.sv
cov_bank_stage4_reset_PAIRS := --pair u_design=u_mutant --unchecked 'u_bank\.(stage4_valid|sram_addr)\Z'

# The same two proofs on bank 0, a 1024x64 bank
cov_bank0_stage2_reset_RTL = $(cov_bank_stage2_reset_RTL)
cov_bank0_stage2_reset_PATCHED := aoa_cov_bank.sv
cov_bank0_stage2_reset_PAIRS = $(cov_bank_stage2_reset_PAIRS)

cov_bank0_stage4_reset_RTL = $(cov_bank_stage2_reset_RTL)
cov_bank0_stage4_reset_PATCHED := aoa_cov_bank.sv
cov_bank0_stage4_reset_PAIRS = $(cov_bank_stage4_reset_PAIRS)

snap_in_accepted_reset_RTL := aoa_reset_sync.sv aoa_snap_in.sv aoa_clock_gate.sv aoa_reg_core.sv
snap_in_accepted_reset_PATCHED := aoa_snap_in.sv
snap_in_accepted_reset_PAIRS := --pair u_design=u_mutant \
  --pair 'g_core[0].u_reg_core=g_core[1].u_reg_core' --unchecked '\.accepted\Z'

# The Jacobi engine's enable is an expression in the top level, so its two
# versions are taken from aoa.sv and from the patched copy.
jacobi_enable_clear_mask_PREPARE = \
  sed -n 's/^ *\.enable *(\(.*\)),$$$$/`define DESIGN_ENABLE (\1)/p' rtl/aoa.sv > $(1)/enable.svh && \
  sed -n 's/^ *\.enable *(\(.*\)),$$$$/`define MUTANT_ENABLE (\1)/p' $(1)/rtl/aoa.sv >> $(1)/enable.svh && \
  test `grep -c define $(1)/enable.svh` -eq 2

PROOF_RTL = rtl/aoa_pkg.sv $(addprefix rtl/,$(filter-out aoa_pkg.sv,$($(1)_RTL))) \
            $(addprefix $(PROOFS)/$(1)/$(2)/rtl/,$(filter-out $($(1)_UNREAD),$($(1)_PATCHED))) \
            $(PROOF_DIR)/sram_models.sv $(PROOF_DIR)/$(1)/miter.sv

# The design's own assertions are left out, as in the mutant check. Clock gates
# become enables of the registers behind them, so one clock drives every flop.
# An unknown value that a case or an out-of-range select leaves, and an undriven net
# such as the SRAM models' read word, become free values in every cycle.
PROOF_NETLIST = read_verilog tb/models/sg13g2_slgcp_1.v; \
  read_slang --top miter -I$(PROOFS)/$(1)/$(2) $(PROOF_RTL); \
  hierarchy -top miter; chformal -remove t:$$$$check a:src=*rtl/* %i; proc; flatten; memory_map; \
  techmap -map +/techmap.v t:$$$$shiftx; setundef -undriven -anyseq; opt_clean; formalff -declockgate; opt_clean; write_rtlil $(PROOFS)/$(1)/$(2)/miter.il

# Each proof sets its own time limit. This one also ends a run that hangs after it.
PROOF_LIMIT := 1000

PROOF_PAIR = $(if $($(1)_PAIRS),python3 $(PROOF_DIR)/pair_registers.py $(2)/miter.il $(2)/paired.il \
  $($(1)_PAIRS) --report $(2)/pairs.txt,cp $(2)/miter.il $(2)/paired.il)

# Proof, and variant: the mutant must pass, the wrong copy must fail.
define proof_rules
.PHONY: mutant-proof-$(2)-$(1)
mutant-proof-$(2)-$(1):
	rm -rf $(PROOFS)/$(1)/$(2)
	mkdir -p $(PROOFS)/$(1)/$(2)/rtl
	cp $(addprefix rtl/,$($(1)_PATCHED)) $(PROOFS)/$(1)/$(2)/rtl/
	patch -s -p1 -d $(PROOFS)/$(1)/$(2) < $(PROOF_DIR)/$(1)/$(2).patch
	$(if $($(1)_PREPARE),$(call $(1)_PREPARE,$(PROOFS)/$(1)/$(2)))
	yosys -l $(PROOFS)/$(1)/$(2)/netlist.log -p '$(call PROOF_NETLIST,$(1),$(2))' > /dev/null \
	  || { tail -n 20 $(PROOFS)/$(1)/$(2)/netlist.log; exit 1; }
	$(call PROOF_PAIR,$(1),$(PROOFS)/$(1)/$(2))
	@log=$(PROOFS)/$(1)/$(2)/sby.log; want=$(if $(filter mutant,$(2)),PASS,FAIL); \
	PROOF_WORK=$(abspath $(PROOFS)/$(1)/$(2)) timeout -k 10 $(PROOF_LIMIT) sby -f -j 1 -d $(PROOFS)/$(1)/$(2)/sby \
	  $(PROOF_DIR)/$(1)/proof.sby > $$$$log 2>&1; \
	seconds=`sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$$$/\1/p' $$$$log`; \
	if grep -q "DONE ($$$$want, rc=" $$$$log; then \
	  echo "$(1) $(2): $$$$want as it must, in $$$$seconds s"; \
	  grep -m 1 'summary: *failed assertion' $$$$log | sed 's/.*summary: */  /'; \
	else \
	  echo "$(1) $(2): FAIL: the proof did not give $$$$want (log $$$$log)"; \
	  grep 'DONE\|summary' $$$$log | tail -n 4; exit 1; \
	fi
endef

$(foreach proof,$(PROOF_NAMES),$(eval $(call proof_rules,$(proof),mutant)))
$(foreach proof,$(PROOF_NAMES),$(eval $(call proof_rules,$(proof),fault)))

.PHONY: mutant-proofs mutant-proofs-fault

mutant-proofs: $(addprefix mutant-proof-mutant-,$(PROOF_NAMES))

mutant-proofs-fault: $(addprefix mutant-proof-fault-,$(PROOF_NAMES))
