# Last timing ECO session of iru_chip

STAGES += eco_last

# Setup at func slow once more on the extracted result of the timing ECO, then hold at both corners in func. The
# second setup session of run 7 reached +0.077 ns by its estimates and -0.036 ns extracted, on two endpoints of
# the decoder's loop, and each session starts again from the extraction of the one before.
eco_last_result := $(BUILD_DIR)/eco_last.odb
eco_last_inputs = $(eco_result) $(BACKEND_SCRIPTS) flow/eco_last.mk flow/eco.tcl flow/eco_spef.py \
  scripts/check_eco_wires.py
define eco_last_recipe
$(call run,env ECO_STEP=setup ECO_FROM=eco_scan_hold ECO_TO=eco_setup_3 ECO_MODE=func /usr/bin/time -v $(OPENROAD) flow/eco.tcl,eco_setup_3)
$(call run,env ECO_STEP=hold ECO_FROM=eco_setup_3 ECO_TO=eco_hold_2 ECO_MODE=func /usr/bin/time -v $(OPENROAD) flow/eco.tcl,eco_hold_2)
for scene in $(ECO_TIMING); do \
  $(call run,env ECO_STEP=timing ECO_FROM=eco_hold_2 ECO_MODE=$${scene%:*} ECO_CORNER=$${scene#*:} $(OPENROAD) flow/eco.tcl,eco_timing_eco_hold_2_$${scene/:/_}); \
done
$(call run,$(OPENROAD_PYTHON) scripts/check_eco_wires.py $(route_result) $(BUILD_DIR)/eco_hold_2.odb --report $(BUILD_DIR)/reports/eco_last_wires.txt,eco_last_wires)
cp $(BUILD_DIR)/eco_hold_2.odb $@
cat $(foreach step,setup_3 hold_2,$(BUILD_DIR)/reports/eco_$(step).txt) $(BUILD_DIR)/reports/eco_last_wires.txt
cat $(foreach scene,$(ECO_TIMING),$(BUILD_DIR)/reports/eco_timing_eco_hold_2_$(subst :,_,$(scene)).txt)
endef
