# Load rates of the proposed clock gates
# The probe wraps the testbench unchanged and counts, per microsecond, each gate's
# open cycles and its registers' changes in the workload run. The bench is built
# as sign-off builds it, with sign-off's cell models copied from its run. Its C++
# is compiled without optimization, because the testbench's test routine takes
# about 15 minutes at -O1 and the run itself only 12 s at -O0.

BUILD ?= build/aoa
LOAD_RATES := $(BUILD)/load_rates
LOAD_RATES_SIGNOFF ?= build/signoff/aoa_m1k
LOAD_RATES_LEDGER ?= $(BUILD)/checks/power_ledger/groups.tsv
LOAD_RATES_RTL := rtl/aoa_pkg.sv $(filter-out rtl/aoa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LOAD_RATES_REPORT = python3 tests/power/load_rates.py --list tests/power/gates.list \
                    --ledger $(LOAD_RATES_LEDGER)

.PHONY: load-rates load-rates-fault

load-rates:
	mkdir -p $(LOAD_RATES)
	cp $(LOAD_RATES_SIGNOFF)/bench/models.sv $(LOAD_RATES)/models.sv
	python3 tests/power/gen_probe.py tests/power/gates.list $(LOAD_RATES)/probe.sv
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --Mdir $(LOAD_RATES)/obj --cc --main --exe --prefix Vprobe --top-module load_rates_top \
	  -o probe --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -Itb -Irtl -I. $(LOAD_RATES)/models.sv $(LOAD_RATES_RTL) tb/aoa_tb_pkg.sv tb/aoa_tb.sv \
	  $(LOAD_RATES)/probe.sv > $(LOAD_RATES)/build.log 2>&1 || { tail -n 20 $(LOAD_RATES)/build.log; exit 1; }
	$(MAKE) -s -C $(LOAD_RATES)/obj -f Vprobe.mk -j 3 OPT_FAST=-O0 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(LOAD_RATES)/compile.log 2>&1 || { tail -n 20 $(LOAD_RATES)/compile.log; exit 1; }
	$(LOAD_RATES)/obj/probe +verilator+seed+1 +test=workload +period_ns=8.138 > $(LOAD_RATES)/run.log 2>&1 \
	  || { tail -n 20 $(LOAD_RATES)/run.log; exit 1; }
	$(LOAD_RATES_REPORT) --log $(LOAD_RATES)/run.log --out $(LOAD_RATES) > $(LOAD_RATES)/report.log; \
	  status=$$?; tail -n 1 $(LOAD_RATES)/report.log; exit $$status

# Passes only when the analysis refuses the same run's log without the bench's
# sustained-window lines, and names the missing line in its verdict.
load-rates-fault:
	rm -rf $(LOAD_RATES)/fault
	mkdir -p $(LOAD_RATES)/fault
	grep -v '^FIGURE sustained_' $(LOAD_RATES)/run.log > $(LOAD_RATES)/fault/run.log
	@log=$(LOAD_RATES)/fault/report.log; \
	if $(LOAD_RATES_REPORT) --log $(LOAD_RATES)/fault/run.log --out $(LOAD_RATES)/fault > $$log 2>&1; then \
	  echo "load-rates-fault: the analysis passed a log without the sustained window (log $$log)"; exit 1; \
	elif tail -n 1 $$log | grep -q '^load rates: FAIL: .*no FIGURE sustained_start_ns line'; then \
	  echo "load-rates-fault: failed as it must"; tail -n 1 $$log; \
	else \
	  echo "load-rates-fault: no FAIL verdict naming the missing window (log $$log)"; exit 1; \
	fi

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
