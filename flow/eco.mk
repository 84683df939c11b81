# Timing ECO stage of iru_chip

STAGES += eco

# Timing ECO on the routed database, which keeps its routing: slew and setup at func slow twice, the second time on
# the extracted result of the first, then hold at both corners in func and in scan_shift, each followed by an
# incremental route of the changed nets. Each repair session extracts its own result, and a setup session whose
# extracted setup is worse than its input's passes the input on instead. The route is extracted in a session of
# its own, and the timing before and after runs in sessions of one mode and one corner.
ECO_TIMING := func:slow func:fast scan_shift:slow scan_shift:fast
eco_result := $(BUILD_DIR)/eco.odb
eco_inputs = $(route_result) $(BACKEND_SCRIPTS) flow/eco.mk flow/eco.tcl flow/eco_spef.py scripts/check_eco_wires.py
define eco_recipe
$(call run,env ECO_STEP=extract ECO_FROM=route $(OPENROAD) flow/eco.tcl,eco_extract)
$(call run,env ECO_STEP=setup ECO_FROM=route ECO_TO=eco_setup_1 ECO_MODE=func /usr/bin/time -v $(OPENROAD) flow/eco.tcl,eco_setup_1)
$(call run,env ECO_STEP=setup ECO_FROM=eco_setup_1 ECO_TO=eco_setup_2 ECO_MODE=func /usr/bin/time -v $(OPENROAD) flow/eco.tcl,eco_setup_2)
$(call run,env ECO_STEP=hold ECO_FROM=eco_setup_2 ECO_TO=eco_hold ECO_MODE=func /usr/bin/time -v $(OPENROAD) flow/eco.tcl,eco_hold)
$(call run,env ECO_STEP=hold ECO_FROM=eco_hold ECO_TO=eco_scan_hold ECO_MODE=scan_shift /usr/bin/time -v $(OPENROAD) flow/eco.tcl,eco_scan_hold)
for from in route eco_scan_hold; do for scene in $(ECO_TIMING); do \
  $(call run,env ECO_STEP=timing ECO_FROM=$$from ECO_MODE=$${scene%:*} ECO_CORNER=$${scene#*:} $(OPENROAD) flow/eco.tcl,eco_timing_$${from}_$${scene/:/_}); \
done; done
$(call run,$(OPENROAD_PYTHON) scripts/check_eco_wires.py $(route_result) $(BUILD_DIR)/eco_scan_hold.odb --report $(BUILD_DIR)/reports/eco_wires.txt,eco_wires)
if $(OPENROAD_PYTHON) scripts/check_eco_wires.py $(route_result) $(route_result) --damage > $(LOGS)/eco_wires_selftest.log 2>&1; then \
  echo "check_eco_wires.py passed a damaged wire"; exit 1; \
fi
grep "ECO WIRE CHECK FAILED" $(LOGS)/eco_wires_selftest.log
cp $(BUILD_DIR)/eco_scan_hold.odb $@
cat $(foreach step,setup_1 setup_2 hold scan_hold,$(BUILD_DIR)/reports/eco_$(step).txt) $(BUILD_DIR)/reports/eco_wires.txt
cat $(foreach from,route eco_scan_hold,$(foreach scene,$(ECO_TIMING),$(BUILD_DIR)/reports/eco_timing_$(from)_$(subst :,_,$(scene)).txt))
endef
