# Fill, final timing and stream-out of iru_chip

STAGES += finish

finish_result := $(BUILD_DIR)/final.gds
finish_inputs = $(eco_clock_result) $(BACKEND_SCRIPTS) flow/finish.mk flow/finish.tcl flow/image.tcl flow/gds.py flow/fill.py
define finish_recipe
$(call run,$(OPENROAD) flow/finish.tcl,finish)
$(call stage_timing,final)
cat $(BUILD_DIR)/reports/final_tx_window_*.txt
$(call run,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final IMAGE_NAME=routed $(OPENROAD) flow/image.tcl,final_image)
$(call run,/usr/bin/time -v $(PYTHON_EXE) flow/gds.py,gds)
endef
