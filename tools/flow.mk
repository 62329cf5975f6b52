# Tool commands of the build: gatesyn for synthesis, laypnr for layout, eqcheck for equivalence

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 0-7
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 1200

empty :=
space := $(empty) $(empty)
comma := ,

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
SIMULATOR := poppy sim -nospecify --timescale 1ns/1ps --threads 4

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# run_synthesis FILE_LIST,NETLIST,STAGES,LOG
define run_synthesis
$(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS) $(PARAMETERS) > $(4) 2>&1 || (tail -30 $(4); exit 1)
endef

# run_layout SCRIPT,LOG: one stage, pinned to LAYOUT_CPUS so that runs repeat
define run_layout
ROUTER_OPTIONS=tools/router_options.tcl taskset -c $(LAYOUT_CPUS) $(LAYPNR) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# run_reference FILE_LIST,REFERENCE,LOG: the RTL as eqcheck's golden, without the scan outputs
define run_reference
$(GATESYN) ref --top aoa $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
  $(foreach parameter,$(PARAMETERS),-G $(parameter)) --findings $(2).found -o $(2) -f $(1) > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

# run_eq_netlist LAYOUT,NETLIST,LOG
define run_eq_netlist
EQ_LAYOUT=$(1) EQ_NETLIST=$(2) $(LAYPNR) -exit tools/eq_netlist.tcl > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

# write_eq_job FOLDER
define write_eq_job
sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
    -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" tools/eqcheck_job.yaml.in > $(1)/job.yaml
endef

# run_equivalence FOLDER,LOG: eqcheck refuses links and inputs in its own folder,
# so it runs in the real folder with the inputs one level below.
define run_equivalence
log=$$(realpath $(2)) && cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > $$log 2>&1; status=$$?; \
  tail -5 $$log; if [ $$status -ne 0 ]; then echo "equivalence: eqcheck ended with $$status"; exit 1; fi
endef

# run_bench FILE_LIST,PLUSARGS,LOG: one testbench run in the four-state simulator;
# it passes when the run's last line is BENCH PASS
define run_bench
timeout 900 poppy sim -f $(1) --top aoa_tb --seed 1 --threads 1 $(2) +period_ns=8.138 > $(3) 2>&1; \
  status=$$?; last=$$(tail -1 $(3)); echo "$(2): $$last"; [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef
