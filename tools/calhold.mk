# Equivalence runs of the metal-only change (eqcheck): the release 1.3 start
# against the changed RTL, the same start against that RTL with the new bit never
# set, and the incremental synthesis that sign-off compares the changed layouts
# with against the changed RTL

CALHOLD_EQ := build/calhold/equivalence
CALHOLD_EQ_CAL_HOLD_UNSET := tests/equivalence/cal_hold_unset.patch

.PHONY: calhold-difference calhold-difference-fault

# The start must differ from the changed RTL (exit 1), and equal it once the new
# bit can never be set (exit 0), so the difference lies in the bit's own cone.
# The registers that the bit reaches in the changed RTL's synthesis are the
# change's difference points.
calhold-difference: $(BUILD)/synth/aoa.v
	test -s $(CALHOLD_START_BASE)/layout/12_final.odb
	tools/calhold_eq.sh $(CALHOLD_EQ)/start $(SYNTH)/files.f $(CALHOLD_START_BASE)/layout/12_final.odb $(SYNTH)/stages
	rm -rf $(CALHOLD_EQ)/unset_rtl && mkdir -p $(CALHOLD_EQ)/unset_rtl/rtl
	cp $(RTL) $(CALHOLD_EQ)/unset_rtl/rtl/
	patch -s -p1 -d $(CALHOLD_EQ)/unset_rtl < $(CALHOLD_EQ_CAL_HOLD_UNSET)
	sed 's|^|$(CALHOLD_EQ)/unset_rtl/|' $(SYNTH)/files.f > $(CALHOLD_EQ)/unset_rtl/files.f
	tools/calhold_eq.sh $(CALHOLD_EQ)/start_unset $(CALHOLD_EQ)/unset_rtl/files.f $(CALHOLD_START_BASE)/layout/12_final.odb $(SYNTH)/stages
	tools/calhold_difference.py --start $(CALHOLD_EQ)/start --unset $(CALHOLD_EQ)/start_unset \
	  --synth $(SYNTH)/aoa.v --register 'u_reg_core.cal_hold$$_DFFE_PP0P_' \
	  --expect $(foreach register,$(CALHOLD_REGISTERS),'$(register)') > $(CALHOLD_EQ)/difference.txt; \
	  status=$$?; cat $(CALHOLD_EQ)/difference.txt; exit $$status

# The scope report must refuse a start that the checker found equal to the
# changed RTL.
calhold-difference-fault:
	test -s $(CALHOLD_EQ)/start/report.json
	rm -rf $(CALHOLD_EQ)/fault && mkdir -p $(CALHOLD_EQ)/fault
	cp -r $(CALHOLD_EQ)/start $(CALHOLD_EQ)/fault/start
	echo 0 > $(CALHOLD_EQ)/fault/start/exit
	@if tools/calhold_difference.py --start $(CALHOLD_EQ)/fault/start --unset $(CALHOLD_EQ)/start_unset \
	  --synth $(SYNTH)/aoa.v --register 'u_reg_core.cal_hold$$_DFFE_PP0P_' > $(CALHOLD_EQ)/fault/log 2>&1; then \
	  echo "calhold-difference-fault: a start equal to the changed RTL passed"; exit 1; \
	elif tail -n 1 $(CALHOLD_EQ)/fault/log | grep -q '^calhold difference: FAIL: the start against the changed RTL gave exit 0'; then \
	  echo "calhold-difference-fault: failed as it must"; tail -n 1 $(CALHOLD_EQ)/fault/log; \
	else echo "calhold-difference-fault: no FAIL verdict (log $(CALHOLD_EQ)/fault/log)"; exit 1; fi

# The synthesis that sign-off compares the changed layouts with, release 1.3's
# with the changed registers' cones of the full synthesis, must equal the
# changed RTL (exit 0).
.PHONY: calhold-synthesis-equivalence
calhold-synthesis-equivalence: $(BUILD)/synth/aoa.v
	test -s $(CALHOLD_SYNTH)/aoa.v
	tools/calhold_eq.sh $(CALHOLD_EQ)/synthesis $(BUILD)/synth/files.f $(CALHOLD_SYNTH)/aoa.v \
	  $(BUILD)/synth/stages $(CALHOLD_START_BASE)/synth/stages
	@if [ "$$(cat $(CALHOLD_EQ)/synthesis/exit)" = 0 ]; then echo "calhold synthesis equivalence: PASS"; \
	else echo "calhold synthesis equivalence: FAIL: exit $$(cat $(CALHOLD_EQ)/synthesis/exit)"; exit 1; fi
