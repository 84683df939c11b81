# Clock ECO of iru_chip on the routed database

STAGES += eco_clock

# The falling-edge bank registers' inverter moves up the core_clk tree (flow/eco_clock.tcl), with the timing of
# the result in sessions of one mode and one corner.
eco_clock_result := $(BUILD_DIR)/eco_clock.odb
eco_clock_inputs = $(eco_last_result) $(BACKEND_SCRIPTS) flow/eco_clock.mk flow/eco_clock.tcl flow/eco.tcl
define eco_clock_recipe
$(call run,env ECO_FROM=eco_hold_2 ECO_TO=eco_clock $(OPENROAD) flow/eco_clock.tcl,eco_clock)
for scene in $(ECO_TIMING); do \
  $(call run,env ECO_STEP=timing ECO_FROM=eco_clock ECO_MODE=$${scene%:*} ECO_CORNER=$${scene#*:} $(OPENROAD) flow/eco.tcl,eco_timing_eco_clock_$${scene/:/_}); \
done
cat $(BUILD_DIR)/reports/eco_clock.txt
cat $(foreach scene,$(ECO_TIMING),$(BUILD_DIR)/reports/eco_timing_eco_clock_$(subst :,_,$(scene)).txt)
endef
