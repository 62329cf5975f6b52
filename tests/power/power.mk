# Load rates of the clock gates
# The probe wraps the testbench unchanged and counts, per microsecond, each gate's
# open cycles and its registers' changes in the workload run. The bench reads the
# file list of the four-state bench, with the kit's macro models. Its C++ is
# compiled without optimization, because the testbench's test routine takes about
# 15 minutes at -O1 and the run itself only 12 s at -O0.
#
# The gate list is matched against a ledger of every register's clock. By default
# that is the RTL's own (gate_ledger.py), which has no power. A sign-off run's
# register groups (LOAD_RATES_LEDGER=$(BUILD)/checks/power_ledger/groups.tsv) add
# the window power and the trials' expected saving.

BUILD ?= build/aoa
LOAD_RATES := $(BUILD)/load_rates
LOAD_RATES_LEDGER ?= $(LOAD_RATES)/structure.tsv
LOAD_RATES_RTL := rtl/aoa_pkg.sv $(filter-out rtl/aoa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LOAD_RATES_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                     RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LOAD_RATES_REPORT = python3 tests/power/load_rates.py --list tests/power/gates.list \
                    --ledger $(LOAD_RATES_LEDGER)

.PHONY: load-rates load-rates-fault gate-ledger

gate-ledger:
	mkdir -p $(LOAD_RATES)
	LEDGER_FILES="$(LOAD_RATES_RTL)" LEDGER_CELLS="tb/models/sg13g2_slgcp_1.v tests/proofs/sram_models.sv" \
	  LEDGER_MACROS="$(LOAD_RATES_MACROS)" LEDGER_OUT=$(LOAD_RATES)/structure.tsv \
	  yosys -q -y tests/power/gate_ledger.py > $(LOAD_RATES)/structure.log 2>&1; \
	  status=$$?; tail -n 1 $(LOAD_RATES)/structure.log; \
	  [ $$status -eq 0 ] && grep -q '^gate ledger: [0-9]' $(LOAD_RATES)/structure.log

# load_rates_probe LIST,FOLDER: the probe of a gate list, built and run on the workload
define load_rates_probe
	mkdir -p $(2)
	scripts/bench_list.py files > $(2)/files.f
	python3 tests/power/gen_probe.py $(1) $(2)/probe.sv
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DUNIT_DELAY= \
	  --Mdir $(2)/obj --cc --main --exe --prefix Vprobe --top-module load_rates_top \
	  -o probe --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -Itb -Irtl -I. -f $(2)/files.f $(2)/probe.sv > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
	$(MAKE) -s -C $(2)/obj -f Vprobe.mk -j 3 OPT_FAST=-O0 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(2)/compile.log 2>&1 || { tail -n 20 $(2)/compile.log; exit 1; }
	$(2)/obj/probe +verilator+seed+1 +test=workload +period_ns=8.138 > $(2)/run.log 2>&1 \
	  || { tail -n 20 $(2)/run.log; exit 1; }
endef

load-rates: gate-ledger
	$(call load_rates_probe,tests/power/gates.list,$(LOAD_RATES))
	$(LOAD_RATES_REPORT) --log $(LOAD_RATES)/run.log --out $(LOAD_RATES) > $(LOAD_RATES)/report.log; \
	  status=$$?; tail -n 1 $(LOAD_RATES)/report.log; exit $$status

# Passes only when the analysis refuses three wrong inputs, each named in its
# verdict: the same run's log without the bench's sustained-window lines, a
# ledger that puts bank 2's address register on the free clock, and the run of
# a gate list whose bank address gate lacks its write term, which the gates'
# enable pins must contradict.
LOAD_RATES_FAULT := $(LOAD_RATES)/fault

load-rates-fault:
	rm -rf $(LOAD_RATES_FAULT)
	mkdir -p $(LOAD_RATES_FAULT)/window $(LOAD_RATES_FAULT)/ledger
	grep -v '^FIGURE sustained_' $(LOAD_RATES)/run.log > $(LOAD_RATES_FAULT)/window/run.log
	sed 's/^\(u_accumulator\.g_bank\[2\]\.u_bank\.sram_addr\t[^\t]*\tcore_clk\t\)[^\t]*/\1ungated/' \
	  $(LOAD_RATES_LEDGER) > $(LOAD_RATES_FAULT)/ledger/ledger.tsv
	sed '/^gate bank_address /,/^$$/s/^  enable .*/  enable clear_due | acc_hit | read_hit/' tests/power/gates.list \
	  > $(LOAD_RATES_FAULT)/gates.list
	$(call load_rates_probe,$(LOAD_RATES_FAULT)/gates.list,$(LOAD_RATES_FAULT)/pin)
	@failed=0; \
	check() { \
	  log=$(LOAD_RATES_FAULT)/$$1/report.log; shift; pattern=$$1; shift; \
	  if python3 tests/power/load_rates.py "$$@" > $$log 2>&1; then \
	    echo "load-rates-fault: the analysis passed a wrong input (log $$log)"; failed=1; \
	  elif tail -n 1 $$log | grep -q "^load rates: FAIL: .*$$pattern"; then \
	    echo "load-rates-fault: failed as it must: $$(tail -n 1 $$log)"; \
	  else \
	    echo "load-rates-fault: no FAIL verdict naming $$pattern (log $$log)"; failed=1; \
	  fi; \
	}; \
	check window 'no FIGURE sustained_start_ns line' --list tests/power/gates.list --ledger $(LOAD_RATES_LEDGER) \
	  --log $(LOAD_RATES_FAULT)/window/run.log --out $(LOAD_RATES_FAULT)/window; \
	check ledger 'bank_address\[2\] expects .*ungated' --list tests/power/gates.list \
	  --ledger $(LOAD_RATES_FAULT)/ledger/ledger.tsv --log $(LOAD_RATES)/run.log --out $(LOAD_RATES_FAULT)/ledger; \
	check pin 'differ from their gate.*bank_address\[' --list $(LOAD_RATES_FAULT)/gates.list \
	  --ledger $(LOAD_RATES_LEDGER) --log $(LOAD_RATES_FAULT)/pin/run.log --out $(LOAD_RATES_FAULT)/pin; \
	exit $$failed

# Clock gates as built against the plan, from a revision's power ledger
GATE_LEDGER ?= $(BUILD)/checks/power_ledger/ledger.txt
GATE_COMPARE = python3 tests/power/gate_compare.py --plan runs/power/gates_window.rst

.PHONY: gate-compare gate-compare-fault

gate-compare:
	$(GATE_COMPARE) --ledger $(GATE_LEDGER)

# Passes only when the comparison refuses a ledger that lacks one of the nine
# bank read gates, and names that gate kind in its verdict.
gate-compare-fault:
	rm -rf $(BUILD)/checks/faults/gate_compare
	mkdir -p $(BUILD)/checks/faults/gate_compare
	grep -v 'g_bank\[4\]\.u_bank\.u_read_held_gate' $(GATE_LEDGER) > $(BUILD)/checks/faults/gate_compare/ledger.txt
	@log=$(BUILD)/checks/faults/gate_compare/compare.log; \
	if $(GATE_COMPARE) --ledger $(BUILD)/checks/faults/gate_compare/ledger.txt > $$log 2>&1; then \
	  echo "gate-compare-fault: the comparison passed a ledger without one bank read gate (log $$log)"; exit 1; \
	elif tail -n 1 $$log | grep -q '^gate comparison: FAIL: bank_read_held: 8 gates built where the plan has 9'; then \
	  echo "gate-compare-fault: failed as it must"; tail -n 1 $$log; \
	else \
	  echo "gate-compare-fault: no FAIL verdict naming the missing gate (log $$log)"; exit 1; \
	fi

# Where each gate stands against its flops, from a revision's final DEF
GATE_DEF ?= $(BUILD)/final/aoa.def

.PHONY: gate-spread gate-spread-fault

gate-spread:
	python3 tests/power/gate_spread.py $(GATE_DEF)

# Passes only when the report refuses a DEF without the settings gate, and
# names that gate kind in its verdict.
gate-spread-fault:
	rm -rf $(BUILD)/checks/faults/gate_spread
	mkdir -p $(BUILD)/checks/faults/gate_spread
	grep -v '^ *- u_reg_core\.u_settings_gate\.u_cell ' $(GATE_DEF) > $(BUILD)/checks/faults/gate_spread/aoa.def
	@log=$(BUILD)/checks/faults/gate_spread/spread.log; \
	if python3 tests/power/gate_spread.py $(BUILD)/checks/faults/gate_spread/aoa.def > $$log 2>&1; then \
	  echo "gate-spread-fault: the report passed a DEF without the settings gate (log $$log)"; exit 1; \
	elif tail -n 1 $$log | grep -q '^gate spread: FAIL: no gate of kind reg_settings'; then \
	  echo "gate-spread-fault: failed as it must"; tail -n 1 $$log; \
	else \
	  echo "gate-spread-fault: no FAIL verdict naming the settings gate (log $$log)"; exit 1; \
	fi
