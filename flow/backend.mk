# Clock tree, routing and finishing stages of iru_chip

# Modes and corners
export SCAN_SHIFT_SDC ?= constraints/iru_chip_scan_shift.sdc
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib \
                   $(SRAM_DIR)/lib/$(FIFO_MACRO)_fast_1p32V_m55C.lib

# Repair and routing
export HOLD_MARGIN ?= 0.05
export ROUTE_THREADS ?= 8
# Plain fill only, because the kit's decap cells can break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Stream-out
export KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                   $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                   $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                   $(SRAM_DIR)/gds/$(BANK_MACRO).gds \
                   $(SRAM_DIR)/gds/$(FIFO_MACRO).gds

STAGES += cts route eco finish
BACKEND_SCRIPTS = flow/common.tcl flow/backend.mk flow/backend.tcl flow/backend_timing.tcl

# Timing of a stage's database in each mode at each corner, one session each
define stage_timing
for mode in func scan_shift; do for corner in slow fast; do \
  $(call run,env TIMING_STAGE=$(1) TIMING_MODE=$$mode TIMING_CORNER=$$corner /usr/bin/time -v $(OPENROAD) flow/backend_timing.tcl,$(1)_timing_$${mode}_$${corner}); \
done; done
cat $(foreach mode,func scan_shift,$(BUILD_DIR)/reports/$(1)_$(mode)_*_timing.txt)
endef

cts_result := $(BUILD_DIR)/cts.odb
cts_inputs = $(place_result) $(FUNC_SDC) $(SCAN_SHIFT_SDC) $(BACKEND_SCRIPTS) flow/cts.tcl flow/cts_repair.tcl
define cts_recipe
$(call run,/usr/bin/time -v $(OPENROAD) flow/cts.tcl,cts)
from=cts_tree; for scene in func_slow func scan_shift_slow scan_shift_fast; do \
  $(call run,env REPAIR_SCENE=$$scene REPAIR_FROM=$$from /usr/bin/time -v $(OPENROAD) flow/cts_repair.tcl,cts_repair_$$scene); \
  from=cts_$$scene; \
done
cp $(BUILD_DIR)/cts_scan_shift_fast.odb $@
cat $(BUILD_DIR)/reports/cts_sram_leaves.txt $(BUILD_DIR)/reports/cts_sram_clocks.txt $(BUILD_DIR)/reports/cts_repair_*.txt
$(call stage_timing,cts)
cat $(BUILD_DIR)/reports/cts_tx_window_*.txt
endef

route_result := $(BUILD_DIR)/route.odb
route_inputs = $(cts_result) $(BACKEND_SCRIPTS) flow/route.tcl
define route_recipe
$(call run,/usr/bin/time -v $(OPENROAD) flow/route.tcl,route)
cat $(BUILD_DIR)/reports/route_summary.txt
endef

# Timing ECO on the routed database, which keeps its routing: slew and setup at func slow twice, the second time on
# the extracted result of the first, then hold at both corners in func and in scan_shift, each followed by an
# incremental route of the changed nets. Extraction runs in sessions of its own, and the timing before and after
# in sessions of one mode and one corner.
ECO_TIMING := func:slow func:fast scan_shift:slow scan_shift:fast
eco_result := $(BUILD_DIR)/eco.odb
eco_inputs = $(route_result) $(BACKEND_SCRIPTS) flow/eco.tcl scripts/check_eco_wires.py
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

finish_result := $(BUILD_DIR)/final.gds
finish_inputs = $(eco_result) $(BACKEND_SCRIPTS) flow/finish.tcl flow/image.tcl flow/gds.py flow/fill.py
define finish_recipe
$(call run,$(OPENROAD) flow/finish.tcl,finish)
$(call stage_timing,final)
cat $(BUILD_DIR)/reports/final_tx_window_*.txt
$(call run,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final IMAGE_NAME=routed $(OPENROAD) flow/image.tcl,final_image)
$(call run,/usr/bin/time -v $(PYTHON_EXE) flow/gds.py,gds)
endef
