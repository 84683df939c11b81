# iru_chip implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

export DESIGN_TOP ?= iru_chip
export DESIGN_JSON ?= design.json
export BUILD_DIR ?= build/$(DESIGN_TOP)
export FUNC_SDC ?= constraints/iru_chip_func.sdc
export NUM_THREADS ?= 4
export FLOW_DIR := flow

include flow/config.mk

OPENROAD ?= openroad -exit -no_init -threads $(NUM_THREADS)
OPENROAD_PYTHON ?= openroad -python -exit -no_init -threads $(NUM_THREADS)
YOSYS ?= yosys
LOGS := $(BUILD_DIR)/logs

# Runs a tool with its output in a log, and shows the log's end when it fails
run = $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; exit 1; }

SETTINGS := $(shell sed -n 's/^export \([A-Z_0-9]*\).*/\1/p' flow/config.mk) DESIGN_TOP FUNC_SDC
SETTING_VALUES := $(foreach setting,$(SETTINGS),$(setting)=$($(setting)))
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)

# Stages in order. A stage NAME has NAME_result, NAME_inputs and NAME_recipe, and later stages are added
# to the list the same way.
STAGES := synth floorplan pdn place grt_trial

synth_result := $(BUILD_DIR)/synth.v
# design.json itself is not an input, so that a change to its bench entry leaves synthesis alone
RTL_INCLUDE_FILES = $(shell python3 -c "import json, glob; print(' '.join(sorted(f for d in json.load(open('$(DESIGN_JSON)'))['inc'] for f in glob.glob(d + '/*'))))" 2>/dev/null)
synth_inputs = $(RTL_FILES) $(RTL_INCLUDE_FILES) flow/synth.tcl flow/abc.script
define synth_recipe
$(call run,$(YOSYS) -c flow/synth.tcl,synth)
python3 flow/cell_count.py $(BUILD_DIR)/synth.v | tee $(BUILD_DIR)/reports/synth_cells.txt
endef

floorplan_result := $(BUILD_DIR)/floorplan.odb
floorplan_inputs = $(synth_result) flow/common.tcl flow/floorplan.tcl flow/pads.tcl flow/floorplan.py
define floorplan_recipe
$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)
$(call run,$(OPENROAD_PYTHON) flow/floorplan.py,floorplan_macros)
cat $(BUILD_DIR)/reports/floorplan.txt
endef

pdn_result := $(BUILD_DIR)/pdn.odb
pdn_inputs = $(floorplan_result) flow/common.tcl flow/pdn.tcl
define pdn_recipe
$(call run,$(OPENROAD) flow/pdn.tcl,pdn)
endef

place_result := $(BUILD_DIR)/place.odb
place_inputs = $(pdn_result) $(FUNC_SDC) flow/common.tcl flow/scan.py flow/pin_registers.py flow/place_global.tcl \
  flow/place_repair.tcl flow/spares.py flow/place.tcl flow/image.tcl
define place_recipe
$(call run,$(OPENROAD_PYTHON) flow/scan.py swap,place_scan_swap)
$(call run,$(OPENROAD_PYTHON) flow/pin_registers.py,place_pin_registers)
cat $(BUILD_DIR)/reports/pin_registers.txt
$(call run,$(OPENROAD) flow/place_global.tcl,place_global)
$(call run,$(OPENROAD_PYTHON) flow/scan.py stitch,place_scan_stitch)
$(call run,$(OPENROAD) flow/place_repair.tcl,place_repair)
$(call run,$(OPENROAD_PYTHON) flow/spares.py,place_spares)
head -2 $(BUILD_DIR)/reports/spare_cells.txt
$(call run,$(OPENROAD) flow/place.tcl,place)
if grep -E "\[WARNING STA-[0-9]+\]" $(LOGS)/place.log; then echo "STA warnings in place.log are errors"; exit 1; fi
cat $(BUILD_DIR)/reports/place_summary.txt
$(call run,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place IMAGE_NAME=placed IMAGE_WIDTH=900 $(OPENROAD) flow/image.tcl,place_image)
endef

# Global-route trial for the bank channels: overflow per layer, wires across each channel, congestion picture
grt_trial_result := $(BUILD_DIR)/reports/grt_trial.txt
grt_trial_inputs = $(place_result) flow/common.tcl flow/grt_trial.tcl
define grt_trial_recipe
$(call run,env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/grt_trial.tcl,grt_trial)
sed -n '/Final congestion report/,/^Total/p' $(LOGS)/grt_trial.log >> $@
cat $@
endef

# Clock tree, routing, timing ECO, fill and stream-out
include flow/backend.mk
include flow/eco.mk
include flow/eco_last.mk
include flow/eco_clock.mk
include flow/finish.mk

.DELETE_ON_ERROR:
.PHONY: all $(STAGES) clean check-floorplan check-floorplan-selftest FORCE
all: place

# A stage runs again only when the content of its inputs or of the settings changes, not their dates:
# its stamp is rewritten only when their hash changes.
define stage_rules
$(BUILD_DIR)/.stamp_$(1): $$($(1)_inputs) FORCE | $(LOGS) $(BUILD_DIR)/reports
	@python3 flow/stamp.py $$@ $$($(1)_inputs) -- $(SETTING_VALUES)

# Each stage then lists the hash of every database, netlist, GDS and SPEF that it wrote, so that two builds can
# be compared stage by stage (reports/stage_hashes.txt holds the stages in order). A SPEF's date line is left
# out of its hash.
$$($(1)_result): $(BUILD_DIR)/.stamp_$(1)
	@echo "== $(1)"
	touch $(BUILD_DIR)/.start_$(1)
	$$($(1)_recipe)
	for file in $$$$(find $(BUILD_DIR) -maxdepth 1 -newer $(BUILD_DIR)/.start_$(1) \( -name '*.odb' -o -name '*.v' -o -name '*.gds' \
	  -o -name '*.spef' \) -printf '%f\n' | sort); do \
	  echo "$(1) $$$$(grep -av '^\*DATE' $(BUILD_DIR)/$$$$file | sha256sum | cut -d' ' -f1)  $$$$file"; \
	done > $(BUILD_DIR)/reports/hash_$(1).txt
	for stage in $(STAGES); do if [ -f $(BUILD_DIR)/reports/hash_$$$$stage.txt ]; then cat $(BUILD_DIR)/reports/hash_$$$$stage.txt; fi; done \
	  > $(BUILD_DIR)/reports/stage_hashes.txt

$(1): $$($(1)_result)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

$(LOGS) $(BUILD_DIR)/reports:
	mkdir -p $@

# Floorplan and scan targets on the placed database
check-floorplan: $(place_result)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(place_result)

# The check must fail on a placed database with one bank flipped
check-floorplan-selftest: $(place_result)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --damage $(BUILD_DIR)/damaged.odb $(place_result) > $(LOGS)/check_damage.log 2>&1
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/damaged.odb > $(LOGS)/check_selftest.log 2>&1; then \
	  echo "check_floorplan.py passed a damaged database"; exit 1; \
	fi
	grep "FLOORPLAN CHECK FAILED" $(LOGS)/check_selftest.log
	grep "specified R0 with pins down" $(LOGS)/check_selftest.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --damage-spares $(BUILD_DIR)/damaged_spares.odb $(place_result) \
	  > $(LOGS)/check_damage_spares.log 2>&1
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/damaged_spares.odb > $(LOGS)/check_selftest_spares.log 2>&1; then \
	  echo "check_floorplan.py passed a database with a connected spare"; exit 1; \
	fi
	grep "spare input spare_0_nand2_0/A is not on a tie" $(LOGS)/check_selftest_spares.log
	grep "spare spare_1_inv_0 lies in the keep-out" $(LOGS)/check_selftest_spares.log
	echo "check_floorplan.py rejected the damaged databases"

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Checks of every landing, in the order CI runs them. Each step is a target of its own, and a failed step
# does not stop the others.
CI_STEPS := model cases store-bench xcheck function tile-side flow early floorplan
SIGNOFF_CONFIG := signoff/iru_chip.toml
.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci-$$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); echo "ci-$$step passed"; \
	  else failed=$$((failed + 1)); echo "ci-$$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m unittest discover -s model

ci-cases:
	rm -rf $(BUILD_DIR)/cases
	python3 model/gen_cases.py --out $(BUILD_DIR)/cases
	diff -r tests/cases $(BUILD_DIR)/cases

ci-store-bench:
	bash tests/run_store_tb.sh

ci-xcheck:
	bash tests/xcheck/run.sh

# Bench tests search and malformed at another tile side, in a scratch copy of the project (about 2 minutes)
TILE_SIDE_RUN ?= 192
.PHONY: bench-tile-side
bench-tile-side:
	TILE_SIDE_BUILD=$(abspath $(BUILD_DIR))/tile_side_$(TILE_SIDE_RUN) bash tests/tile_side/run.sh $(TILE_SIDE_RUN)

ci-tile-side: bench-tile-side

# Scan shift through every chain of the placed netlist: about 15 minutes in Icarus, so outside CI
.PHONY: check-scan
check-scan: $(place_result)
	bash tests/scan/run.sh

# Geometry hash of the final GDS, for comparing two builds whose GDS bytes differ in time stamps and record order
.PHONY: gds-geometry
gds-geometry: $(finish_result)
	$(PYTHON_EXE) scripts/gds_geometry_hash.py $(finish_result) > $(BUILD_DIR)/reports/gds_geometry.txt
	tail -1 $(BUILD_DIR)/reports/gds_geometry.txt

# Proofs that the mutants which survive sign-off change no port of their module (about 30 minutes, outside CI)
# Antenna ratios with diode credit only from the layer where a diode joins (the kit's deck, changed at run time)
ANTENNA_STRICT_DIR ?= /tmp/$(DESIGN_TOP)_antenna_strict
.PHONY: antenna-strict
antenna-strict: $(finish_result)
	bash scripts/antenna_strict.sh $(ANTENNA_STRICT_DIR) $(finish_result) $(DESIGN_TOP) \
	  | tee $(BUILD_DIR)/reports/antenna_strict.txt

# Picture of the spare clusters over a built stage (reports/spares.png)
SPARE_IMAGE_STAGE ?= final
.PHONY: spare-image
spare-image: | $(LOGS) $(BUILD_DIR)/reports
	$(call run,env IMAGE_STAGE=$(SPARE_IMAGE_STAGE) $(OPENROAD_PYTHON) scripts/spare_image.py,spare_image)
	grep "^spare picture" $(LOGS)/spare_image.log

# Clock latency per clock and the loop registers' spread, in each mode and corner of a built stage
CLOCK_STAGE ?= final
.PHONY: clock-report
clock-report: | $(LOGS) $(BUILD_DIR)/reports
	@failed=""; \
	for mode in func scan_shift; do for corner in slow fast; do \
	  session=$(CLOCK_STAGE)_$${mode}_$${corner}; \
	  if env CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_arrivals.tcl \
	    > $(LOGS)/clock_$$session.log 2>&1; then echo "clock_$$session passed"; \
	  else failed="$$failed $$session"; tail -20 $(LOGS)/clock_$$session.log; fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "clock report failed:$$failed"; exit 1; fi

.PHONY: formal-survivors formal-survivors-selftest
formal-survivors:
	python3 tests/formal/prove_survivors.py --jobs 2

formal-survivors-selftest:
	python3 tests/formal/prove_survivors.py --selftest --jobs 1

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci-flow: place

ci-early: $(place_result)
	signoff run $(SIGNOFF_CONFIG) --early $(place_result)

ci-floorplan: check-floorplan check-floorplan-selftest

# An OpenROAD script of one's own with the flow's settings, for reports and probes
.PHONY: run-script
run-script:
	$(OPENROAD) $(SCRIPT)

# Sign-off of the final chip: every check of the signoff command, then the project's own checks. All of them run,
# and the target fails when the command's verdict is FAIL or an own check fails.
OWN_CHECKS := scan scan-selftest xcheck xcheck-selftest floorplan banks banks-selftest current
FINAL_NETLIST := $(BUILD_DIR)/final.v
.PHONY: signoff $(addprefix own-,$(OWN_CHECKS))

# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv
signoff: $(finish_result)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 || status=1; \
	tail -60 $(LOGS)/signoff.log; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== own-$$check"; \
	  $(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; status=1; else echo "own checks passed"; fi; \
	exit $$status

own-scan: $(finish_result)
	SCAN_BUILD=$(abspath build/scan_final) bash tests/scan/run.sh $(FINAL_NETLIST)

# The check must fail when chain 0 is taken to be one flop longer than it is
own-scan-selftest: $(finish_result)
	if SCAN_BUILD=$(abspath build/scan_selftest) SCAN_LENGTH_OFFSET=1 bash tests/scan/run.sh $(FINAL_NETLIST) \
	  > $(LOGS)/scan_selftest.log 2>&1; then \
	  echo "the scan check passed a wrong chain length"; exit 1; \
	fi
	grep "SCAN FAIL chain 0" $(LOGS)/scan_selftest.log

own-xcheck: $(finish_result)
	bash tests/xcheck/run.sh $(FINAL_NETLIST)

# The check must fail when the chip is never reset, and when one RX word of its traffic is unknown
own-xcheck-selftest: $(finish_result)
	if XCHECK_BUILD=$(abspath build/xcheck_selftest) XCHECK_ARGS=+no_reset bash tests/xcheck/run.sh $(FINAL_NETLIST) \
	  > $(LOGS)/xcheck_selftest.log 2>&1; then \
	  echo "the four-state check passed a chip that was never reset"; exit 1; \
	fi
	grep "XCHECK FAIL" $(LOGS)/xcheck_selftest.log
	if XCHECK_BUILD=$(abspath build/xcheck_selftest_word) XCHECK_ARGS=+x_word bash tests/xcheck/run.sh $(FINAL_NETLIST) \
	  > $(LOGS)/xcheck_selftest_word.log 2>&1; then \
	  echo "the four-state check passed traffic with an unknown RX word"; exit 1; \
	fi
	grep "XCHECK FAIL" $(LOGS)/xcheck_selftest_word.log

own-floorplan: $(finish_result)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --final $(BUILD_DIR)/final.odb

own-banks: $(finish_result)
	bash scripts/check_banks.sh

# The check must fail when core_clk is too short for the 5.2 ns SRAM read
own-banks-selftest: $(finish_result)
	if BUILD_DIR=$(BUILD_DIR)/banks_selftest BANKS_ODB=$(BUILD_DIR)/final.odb BANKS_PERIOD=4.0 bash scripts/check_banks.sh; then \
	  echo "check_banks passed at a 4.0 ns core_clk"; exit 1; \
	fi
	grep -E "BANK CHECK FAILED: bank [0-7] read setup slack -" $(BUILD_DIR)/banks_selftest/logs/check_banks.log

# Current density of the supply grid, the core ring and pad connections included, against the technology LEF's
# DCCURRENTDENSITY, from the ir check's per-segment currents. The check must fail at four times those currents.
own-current: $(finish_result)
	$(OPENROAD_PYTHON) scripts/check_current.py --odb $(BUILD_DIR)/final.odb --ir build/signoff/$(DESIGN_TOP)/ir --lef $(TECH_LEF)
	if $(OPENROAD_PYTHON) scripts/check_current.py --odb $(BUILD_DIR)/final.odb --ir build/signoff/$(DESIGN_TOP)/ir \
	  --lef $(TECH_LEF) --scale 4 > $(LOGS)/check_current_selftest.log 2>&1; then \
	  echo "check_current.py passed at four times the current"; exit 1; \
	fi
	grep "CURRENT CHECK FAILED" $(LOGS)/check_current_selftest.log

# Hand-off views of the final database, each read back by its own reader
VIEWS_DIR := $(BUILD_DIR)/views
export TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib \
                  $(SRAM_DIR)/lib/$(FIFO_MACRO)_typ_1p20V_25C.lib
VIEW_CORNERS := slow typ fast
VIEW_LIBERTY := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# Netlist and SPEF readings as corner:mode
VIEW_READINGS := slow:func typ:func fast:func slow:scan_shift
# Signal ports that every timing model must carry as pins
VIEWS_PORTS ?= 48
.PHONY: views views-read views-selftest

views: $(finish_result) | $(LOGS)
	rm -rf $(VIEWS_DIR) $(BUILD_DIR)/views_models
	mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/views_models
	cp $(finish_result) $(VIEWS_DIR)/$(DESIGN_TOP).gds
	cp $(FUNC_SDC) $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc
	cp $(SCAN_SHIFT_SDC) $(VIEWS_DIR)/$(DESIGN_TOP)_scan_shift.sdc
	$(call run,$(OPENROAD) flow/views.tcl,views)
	$(call run,$(OPENROAD_PYTHON) flow/views_lef.py,views_lef)
	for corner in $(VIEW_CORNERS); do \
	  $(call run,env VIEWS_CORNER=$$corner $(OPENROAD) flow/views_timing.tcl,views_timing_$$corner); \
	done
	for corner in $(VIEW_LIBERTY); do \
	  $(call run,python3 flow/views_arcs.py $(BUILD_DIR)/views_models/$(DESIGN_TOP)_$$corner.lib \
	    $(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib,views_arcs_$$corner); \
	done
	PYTHONPATH=scripts $(OPENROAD_PYTHON) scripts/spare_tables.py $(BUILD_DIR)/final.odb \
	  --list $(VIEWS_DIR)/$(DESIGN_TOP)_spares.csv --commit $(BUILD_COMMIT)
	$(MAKE) --no-print-directory views-read
	ls -l $(VIEWS_DIR)

views-read: | $(LOGS)
	rm -f $(LOGS)/views_read_*.log
	cmp $(finish_result) $(VIEWS_DIR)/$(DESIGN_TOP).gds
	$(call run,env VIEWS_DIR=$(VIEWS_DIR) $(PYTHON_EXE) flow/views_gds.py,views_read_gds)
	$(call run,env VIEWS_DIR=$(VIEWS_DIR) VIEWS_READ=physical $(OPENROAD) flow/views_read.tcl,views_read_physical)
	for reading in $(VIEW_READINGS); do \
	  $(call run,env VIEWS_DIR=$(VIEWS_DIR) VIEWS_READ=$${reading%:*} VIEWS_MODE=$${reading#*:} \
	    $(OPENROAD) flow/views_read.tcl,views_read_$${reading/:/_}); \
	done
	for corner in $(VIEW_LIBERTY); do \
	  $(call run,env VIEWS_LIBERTY=$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib VIEWS_PORTS=$(VIEWS_PORTS) \
	    sta -no_init -no_splash -exit flow/views_liberty.tcl,views_read_$$corner); \
	done
	$(call run,env VIEWS_NETLISTS="$(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v" \
	  $(YOSYS) -c flow/views_netlist.tcl,views_read_netlists)
	$(call run,PYTHONPATH=scripts $(OPENROAD_PYTHON) scripts/spare_tables.py --read-back $(VIEWS_DIR)/$(DESIGN_TOP)_spares.csv $(VIEWS_DIR)/$(DESIGN_TOP).v,views_read_spares)
	grep -h "^VIEW " $(LOGS)/views_read_*.log
	if grep -h "VIEWS CHECK FAILED" $(LOGS)/views_read_*.log; then exit 1; fi
	test $$(grep -h "^VIEWS READ" $(LOGS)/views_read_*.log | wc -l) -eq $$((4 + $(words $(VIEW_READINGS)) + $(words $(VIEW_LIBERTY))))

# The view readers must reject a LEF with its bond pads under an obstruction, an empty Liberty, the model writer's
# Liberty with its wrong tx_clk_out arcs, a Liberty whose tx_clk_out falls on the rising edge of tx_clk and a
# netlist without its core supply pads
views-selftest: | $(LOGS)
	rm -rf $(VIEWS_DIR)_damaged
	mkdir -p $(VIEWS_DIR)_damaged
	ln -s $(abspath $(VIEWS_DIR))/* $(VIEWS_DIR)_damaged/
	rm $(VIEWS_DIR)_damaged/$(DESIGN_TOP).lef $(VIEWS_DIR)_damaged/$(DESIGN_TOP)_typ_1p20V_25C.lib \
	  $(VIEWS_DIR)_damaged/$(DESIGN_TOP)_fast_1p32V_m40C.lib
	sed '/^    LAYER TopMetal2 ;$$/a\      RECT 0 0 1000 1000 ;' $(VIEWS_DIR)/$(DESIGN_TOP).lef > $(VIEWS_DIR)_damaged/$(DESIGN_TOP).lef
	touch $(VIEWS_DIR)_damaged/$(DESIGN_TOP)_typ_1p20V_25C.lib
	sed '/pin("tx_clk_out")/,/^    }$$/s/timing_type : falling_edge;/timing_type : rising_edge;/' \
	  $(VIEWS_DIR)/$(DESIGN_TOP)_fast_1p32V_m40C.lib > $(VIEWS_DIR)_damaged/$(DESIGN_TOP)_fast_1p32V_m40C.lib
	grep -v "^ sg13g2_IOPadVdd " $(VIEWS_DIR)/$(DESIGN_TOP).v > $(VIEWS_DIR)_damaged/$(DESIGN_TOP)_no_vdd.v
	if env VIEWS_DIR=$(VIEWS_DIR)_damaged VIEWS_READ=physical $(OPENROAD) flow/views_read.tcl > $(LOGS)/views_selftest_lef.log 2>&1; then \
	  echo "views_read.tcl passed a LEF with its bond pads under an obstruction"; exit 1; \
	fi
	grep "VIEWS CHECK FAILED: pin .* lies under a TopMetal2 obstruction" $(LOGS)/views_selftest_lef.log
	if env VIEWS_LIBERTY=$(VIEWS_DIR)_damaged/$(DESIGN_TOP)_typ_1p20V_25C.lib VIEWS_PORTS=$(VIEWS_PORTS) \
	  sta -no_init -no_splash -exit flow/views_liberty.tcl > $(LOGS)/views_selftest_liberty.log 2>&1; then \
	  echo "views_liberty.tcl passed an empty Liberty"; exit 1; \
	fi
	grep "VIEWS CHECK FAILED" $(LOGS)/views_selftest_liberty.log
	if env VIEWS_LIBERTY=$(BUILD_DIR)/views_models/$(DESIGN_TOP)_slow_1p08V_125C.lib VIEWS_PORTS=$(VIEWS_PORTS) \
	  sta -no_init -no_splash -exit flow/views_liberty.tcl > $(LOGS)/views_selftest_model.log 2>&1; then \
	  echo "views_liberty.tcl passed the model writer's tx_clk_out arcs"; exit 1; \
	fi
	grep "VIEWS CHECK FAILED: .* tx_clk_out has a fall from the rising edge of tx_clk" $(LOGS)/views_selftest_model.log
	grep "VIEWS CHECK FAILED: .* tx_clk_out has a negative delay" $(LOGS)/views_selftest_model.log
	if env VIEWS_LIBERTY=$(VIEWS_DIR)_damaged/$(DESIGN_TOP)_fast_1p32V_m40C.lib VIEWS_PORTS=$(VIEWS_PORTS) \
	  sta -no_init -no_splash -exit flow/views_liberty.tcl > $(LOGS)/views_selftest_edge.log 2>&1; then \
	  echo "views_liberty.tcl passed a tx_clk_out that falls on the rising edge of tx_clk"; exit 1; \
	fi
	grep "VIEWS CHECK FAILED: .* tx_clk_out has no fall from the falling edge of tx_clk" $(LOGS)/views_selftest_edge.log
	if env VIEWS_NETLISTS=$(VIEWS_DIR)_damaged/$(DESIGN_TOP)_no_vdd.v $(YOSYS) -c flow/views_netlist.tcl \
	  > $(LOGS)/views_selftest_netlist.log 2>&1; then \
	  echo "views_netlist.tcl passed a netlist without core supply pads"; exit 1; \
	fi
	grep "Assertion failed" $(LOGS)/views_selftest_netlist.log
	rm $(VIEWS_DIR)_damaged/$(DESIGN_TOP)_spares.csv
	sed 's/,sg13g2_nand2_1,/,sg13g2_nand2_2,/' $(VIEWS_DIR)/$(DESIGN_TOP)_spares.csv > $(VIEWS_DIR)_damaged/$(DESIGN_TOP)_spares.csv
	if PYTHONPATH=scripts $(OPENROAD_PYTHON) scripts/spare_tables.py --read-back $(VIEWS_DIR)_damaged/$(DESIGN_TOP)_spares.csv $(VIEWS_DIR)/$(DESIGN_TOP).v \
	  > $(LOGS)/views_selftest_spares.log 2>&1; then \
	  echo "spare_tables.py passed a spare list with a wrong master"; exit 1; \
	fi
	grep "VIEWS CHECK FAILED: spare .* is not in" $(LOGS)/views_selftest_spares.log
	echo "the view readers rejected every damaged view"

# Generated tables of the documents, from the final database, the store bench and the bank path check
# The bank path check may fail on slack, and its report is tabled as it stands. A check that does not finish
# leaves no report, and the table step then fails.
BUILD_COMMIT ?= $(shell git log -1 --format=%h)
.PHONY: doc-tables

doc-tables: $(finish_result) | $(LOGS)
	bash tests/run_store_tb.sh > $(LOGS)/doc_store_tb.log
	bash scripts/check_banks.sh || echo "bank path check failed at the slow corner"
	BANKS_CORNER=fast bash scripts/check_banks.sh || echo "bank path check failed at the fast corner"
	PYTHONPATH=scripts $(OPENROAD_PYTHON) scripts/pad_list.py $(BUILD_DIR)/final.odb doc --commit $(BUILD_COMMIT)
	PYTHONPATH=scripts $(OPENROAD_PYTHON) scripts/floorplan_tables.py $(BUILD_DIR)/final.odb doc --commit $(BUILD_COMMIT)
	PYTHONPATH=scripts $(OPENROAD_PYTHON) scripts/spare_tables.py $(BUILD_DIR)/final.odb --rst doc/floorplan_spares.rst \
	  --commit $(BUILD_COMMIT)
	python3 scripts/bank_tables.py --latency build/store_tb/run.log --slow $(BUILD_DIR)/reports/check_banks.txt \
	  --fast $(BUILD_DIR)/reports/check_banks_fast.txt --commit $(BUILD_COMMIT) doc/floorplan_latency.rst

# The table scripts must fail on a pad ring of the wrong size, a flipped bank and a bank report short of a bank
.PHONY: doc-tables-selftest
doc-tables-selftest: $(finish_result) | $(LOGS)
	rm -rf $(BUILD_DIR)/doc_selftest
	mkdir -p $(BUILD_DIR)/doc_selftest
	if PADS_PER_SIDE=21 PYTHONPATH=scripts $(OPENROAD_PYTHON) scripts/pad_list.py $(BUILD_DIR)/final.odb \
	  $(BUILD_DIR)/doc_selftest --commit selftest > $(LOGS)/doc_selftest_pads.log 2>&1; then \
	  echo "pad_list.py passed 22 pads a side against 21"; exit 1; \
	fi
	grep "PAD LIST FAILED: 22 pads on the west side, expected 21" $(LOGS)/doc_selftest_pads.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --damage $(BUILD_DIR)/doc_selftest/flipped.odb $(BUILD_DIR)/final.odb \
	  > $(LOGS)/doc_selftest_damage.log 2>&1
	if PYTHONPATH=scripts $(OPENROAD_PYTHON) scripts/floorplan_tables.py $(BUILD_DIR)/doc_selftest/flipped.odb \
	  $(BUILD_DIR)/doc_selftest --commit selftest > $(LOGS)/doc_selftest_banks.log 2>&1; then \
	  echo "floorplan_tables.py passed a flipped bank"; exit 1; \
	fi
	grep "FLOORPLAN TABLES FAILED: bank 0 has its pins on the north edge" $(LOGS)/doc_selftest_banks.log
	grep -v "^7 " $(BUILD_DIR)/reports/check_banks.txt > $(BUILD_DIR)/doc_selftest/check_banks.txt
	if python3 scripts/bank_tables.py --latency build/store_tb/run.log --slow $(BUILD_DIR)/doc_selftest/check_banks.txt \
	  --fast $(BUILD_DIR)/reports/check_banks_fast.txt --commit selftest $(BUILD_DIR)/doc_selftest/latency.rst \
	  > $(LOGS)/doc_selftest_report.log 2>&1; then \
	  echo "bank_tables.py passed a report without bank 7"; exit 1; \
	fi
	grep "BANK TABLES FAILED" $(LOGS)/doc_selftest_report.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --damage-spares $(BUILD_DIR)/doc_selftest/spares.odb $(BUILD_DIR)/final.odb \
	  > $(LOGS)/doc_selftest_spares_damage.log 2>&1
	if PYTHONPATH=scripts $(OPENROAD_PYTHON) scripts/spare_tables.py $(BUILD_DIR)/doc_selftest/spares.odb \
	  --rst $(BUILD_DIR)/doc_selftest/spares.rst --commit selftest > $(LOGS)/doc_selftest_spares.log 2>&1; then \
	  echo "spare_tables.py passed a spare on a logic net"; exit 1; \
	fi
	grep "SPARE TABLES FAILED: spare_0_nand2_0/A is not on a tie of spare_0" $(LOGS)/doc_selftest_spares.log
	rm -f $(BUILD_DIR)/doc_selftest/flipped.odb $(BUILD_DIR)/doc_selftest/spares.odb
	echo "the table scripts rejected every damaged input"
