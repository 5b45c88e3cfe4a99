# Hand-off views for the DSP top (make handoff)

# The views of the final database in HANDOFF_RESULTS go to HANDOFF_DIR: GDS,
# abstract LEF, Liberty models of the functional mode at SS and FF, the
# netlist with and without supply pins, the parasitics, and stand-alone SDC of
# both modes at each corner, with a manifest. Sign-off's run of the same
# database (HANDOFF_SIGNOFF; flow/handoff/signoff_source.py proves it by hash)
# gives the parasitics and the measured latency. The checks write to
# HANDOFF_DIR/checks and stop the build when one fails.
# Each OpenROAD and OpenSTA session runs on HANDOFF_THREADS threads; make -j2
# runs two sessions at a time.

HO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Release 1.4.2 hands off ECO 2's final database (eco/eco2_stage.mk), which
# ECO 3's sign-off run judges against ECO 3's RTL (eco/eco3_stage.mk); ECO 2's
# own is HANDOFF_SIGNOFF=build/signoff/anthem_mlse_eco2. ECO 1's database
# is handed off with HANDOFF_RESULTS=$(ECO1_FINAL) and
# HANDOFF_SIGNOFF=build/signoff/anthem_mlse_eco1, the frozen design's with
# HANDOFF_RESULTS=$(RESULTS) and HANDOFF_SIGNOFF=build/signoff/anthem_mlse.
HANDOFF_RESULTS ?= $(ECO2_FINAL)
HANDOFF_DIR     ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff/anthem_mlse_eco3
HANDOFF_THREADS ?= 4
# largest difference between a port slack of a model and of the flat database (ps)
HANDOFF_MODEL_TOLERANCE ?= 10
# a Python with the klayout module, for the GDS
HANDOFF_PYTHON_KLAYOUT ?= $(PYTHON_EXE)
# the interface record, the last release's hand-off LEF (doc/interface/README.rst),
# and the current release's notes, whose 'interface difference:' lines state
# how the new LEF may differ from it
HANDOFF_INTERFACE_RECORD ?= doc/interface/anthem_mlse.lef
HANDOFF_RELEASE_NOTES    ?= doc/release-1.4.2.rst

HO_CELL     = anthem_mlse
HO_TOP      = anthem_mlse_context
HO_WORK     = $(HANDOFF_DIR)/work
HO_CHECKS   = $(HANDOFF_DIR)/checks
HO_ODB      = $(HANDOFF_RESULTS)/6_final.odb
HO_SCRIPTS  = flow/handoff
HO_CORNERS  = SS FF
HO_MODES    = func shift
HO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HO_LAYERMAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
HO_OBS      = M1 M2 M3 M4 M5 M6 M7
HO_SUPPLY   = --power VDD --ground VSS
HO_OPENROAD = $(OPENROAD) -threads $(HANDOFF_THREADS) -exit -no_splash
HO_STA      = sta -threads $(HANDOFF_THREADS) -exit -no_splash
# mode and corner of a stem such as func_SS
ho_mode   = $(word 1,$(subst _, ,$(1)))
ho_corner = $(word 2,$(subst _, ,$(1)))
# the corner's library of the port drivers (BUFx2_ASAP7_75t_L)
ho_driver_lib = $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz

HO_SPEF     = $(HANDOFF_DIR)/$(HO_CELL).spef
HO_NETLIST  = $(HANDOFF_DIR)/$(HO_CELL).v
HO_LIBS     = $(foreach corner,$(HO_CORNERS),$(HANDOFF_DIR)/$(HO_CELL)_func_$(corner).lib)
HO_SDCS     = $(foreach mode,$(HO_MODES),$(foreach corner,$(HO_CORNERS),$(HANDOFF_DIR)/$(HO_CELL)_$(mode)_$(corner).sdc))
HO_VIEWS    = $(HANDOFF_DIR)/$(HO_CELL).gds $(HANDOFF_DIR)/$(HO_CELL).lef $(HO_NETLIST) \
              $(HANDOFF_DIR)/$(HO_CELL)_pg.v $(HO_SPEF) $(HO_LIBS) $(HO_SDCS)
HO_TIMING   = $(foreach mode,$(HO_MODES),$(foreach corner,$(HO_CORNERS),$(HO_WORK)/flat_$(mode)_$(corner).json))
HO_CHECK_FILES = $(HO_CHECKS)/pins.txt $(HO_CHECKS)/interface.txt \
              $(foreach sdc,$(HO_SDCS),$(HO_CHECKS)/sdc_$(basename $(notdir $(sdc))).txt) \
              $(foreach corner,$(HO_CORNERS),$(HO_CHECKS)/parasitics_func_$(corner).txt $(HO_CHECKS)/model_$(corner).txt)

# work files kept after the build, for reading
.SECONDARY: $(foreach corner,$(HO_CORNERS),$(HO_WORK)/model_nominal_$(corner).lib $(HO_WORK)/model_derated_$(corner).lib \
              $(HO_WORK)/libs_$(corner)/done $(HO_WORK)/context_$(corner).sdc $(HO_WORK)/context_$(corner).v \
              $(HO_WORK)/model_timing_$(corner).json) $(HO_WORK)/gds_pins.json

.PHONY: handoff handoff_views handoff_checks handoff_interface_bad

handoff: handoff_views handoff_checks $(HANDOFF_DIR)/MANIFEST.txt
	cat $(HO_CHECK_FILES) | grep -E '^(PASS|FAIL|check_)'

handoff_views: $(HO_VIEWS)

handoff_checks: $(HO_CHECK_FILES)

# sign-off's run of this database: parasitics and latency
$(HO_WORK)/signoff_source.json: $(HO_ODB) $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_SIGNOFF)/report.json $(HO_SCRIPTS)/signoff_source.py
	mkdir -p $(HO_WORK)
	$(PYTHON) $(HO_SCRIPTS)/signoff_source.py --results $(HANDOFF_RESULTS) --signoff $(HANDOFF_SIGNOFF) \
	  --corners $(HO_CORNERS) --out $@

# views copied as they are
$(HANDOFF_DIR)/$(HO_CELL).gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HO_NETLIST): $(HANDOFF_RESULTS)/6_final.v
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# one SPEF serves every corner only when sign-off's extraction gave the same file
$(HO_SPEF): $(HO_WORK)/signoff_source.json
	test "$$(jq -r .spef_identical $<)" = true || { echo "FAIL spef: the corners' parasitics differ"; exit 1; }
	cp "$$(jq -r .spef.SS $<)" $@

# abstract LEF and netlist with supply pins from the database
$(HO_WORK)/cover.lef $(HANDOFF_DIR)/$(HO_CELL)_pg.v &: $(HO_ODB) $(HO_SCRIPTS)/write_layout_views.tcl
	mkdir -p $(HO_WORK) $(HANDOFF_DIR)
	HANDOFF_ODB=$(HO_ODB) HANDOFF_LEF_COVER=$(HO_WORK)/cover.lef HANDOFF_NETLIST_PG=$(HANDOFF_DIR)/$(HO_CELL)_pg.v \
	  $(STEP_TIME) $(HO_OPENROAD) $(HO_SCRIPTS)/write_layout_views.tcl > $(HO_WORK)/write_layout_views.log 2>&1

$(HANDOFF_DIR)/$(HO_CELL).lef: $(HO_WORK)/cover.lef $(HO_SCRIPTS)/lef_cover.py $(HO_SCRIPTS)/views.py
	$(PYTHON) $(HO_SCRIPTS)/lef_cover.py --lef $< --tech-lef $(HO_TECH_LEF) --out $@

# flat timing of each mode and corner: reference arrivals, port slacks, annotation
# Shift mode is timed through the flow's view of it, which leaves the clock
# gates' SE pins unknown: with anthem_mlse_shift.sdc alone OpenSTA passes no
# rising edge through the gates, and the port budgets took the reference
# register from the 7 registers ahead of the root gates
# (u_clk/source_phase[0], 240 ps at SS, against sign-off's 287 ps). The
# stand-alone shift SDC files are written from the same view.
ho_timing_sdc = $(if $(filter shift,$(1)),constraints/anthem_mlse_shift_flow.sdc,constraints/anthem_mlse_$(1).sdc)
$(HO_WORK)/flat_%.json: $(HO_ODB) $(HO_SPEF) $(HO_SCRIPTS)/flat_timing.tcl constraints/anthem_mlse_func.sdc constraints/anthem_mlse_shift.sdc constraints/anthem_mlse_shift_flow.sdc
	mkdir -p $(HO_WORK)
	HANDOFF_LIBS="$(call corner_libs,$(call ho_corner,$*))" HANDOFF_ODB=$(HO_ODB) HANDOFF_SPEF=$(HO_SPEF) \
	  HANDOFF_SDC=$(call ho_timing_sdc,$(call ho_mode,$*)) HANDOFF_MODE=$(call ho_mode,$*) \
	  HANDOFF_CORNER=$(call ho_corner,$*) HANDOFF_OUT=$@.tmp \
	  $(STEP_TIME) $(HO_OPENROAD) $(HO_SCRIPTS)/flat_timing.tcl > $(HO_WORK)/flat_$*.log 2>&1
	mv $@.tmp $@

# stand-alone SDC of each mode and corner, from the SDC that the flat timing read
# The shift files thus set the clock gates' SE pins unknown ahead of the case
# on scan_en, and OpenSTA times every register below a gate.
$(HANDOFF_DIR)/$(HO_CELL)_%.sdc: $(HO_WORK)/flat_%.json $(HO_SCRIPTS)/write_sdc.py \
                                 constraints/anthem_mlse_func.sdc constraints/anthem_mlse_shift.sdc constraints/anthem_mlse_shift_flow.sdc
	$(PYTHON) $(HO_SCRIPTS)/write_sdc.py --sdc $(call ho_timing_sdc,$(call ho_mode,$*)) --timing $< --out $@

# the model writer's constraints, the divided clocks' folds and the derates
$(HO_WORK)/writer_func.sdc $(HO_WORK)/folds.json $(HO_WORK)/folds.txt &: constraints/anthem_mlse_func.sdc $(HO_SCRIPTS)/write_sdc.py
	mkdir -p $(HO_WORK)
	$(PYTHON) $(HO_SCRIPTS)/write_sdc.py --sdc $< --writer $(HO_WORK)/writer_func.sdc \
	  --folds $(HO_WORK)/folds.json --fold-pins $(HO_WORK)/folds.txt

# constraints that time a model as the top would
$(HO_WORK)/context_%.sdc: $(HO_WORK)/flat_func_%.json $(HO_SCRIPTS)/write_sdc.py
	$(PYTHON) $(HO_SCRIPTS)/write_sdc.py --sdc constraints/anthem_mlse_func.sdc --timing $< --context $@

# derated copies of the corner's libraries and of the parasitics
$(HO_WORK)/libs_%/done: $(HO_WORK)/folds.json $(HO_SCRIPTS)/derate_libs.py
	$(PYTHON) $(HO_SCRIPTS)/derate_libs.py --derates $< --side late --out $(HO_WORK)/libs_$*/late $(call corner_libs,$*)
	$(PYTHON) $(HO_SCRIPTS)/derate_libs.py --derates $< --side early --out $(HO_WORK)/libs_$*/early $(call corner_libs,$*)
	touch $@

$(HO_WORK)/late.spef $(HO_WORK)/early.spef &: $(HO_WORK)/folds.json $(HO_SPEF) $(HO_SCRIPTS)/derate_spef.py
	$(PYTHON) $(HO_SCRIPTS)/derate_spef.py --derates $< --spef $(HO_SPEF) \
	  --late $(HO_WORK)/late.spef --early $(HO_WORK)/early.spef

# nominal and derated models of each corner, joined into the hand-off model
$(HO_WORK)/model_nominal_%.lib: $(HO_ODB) $(HO_SPEF) $(HO_WORK)/writer_func.sdc $(HO_SCRIPTS)/write_model.tcl
	HANDOFF_KIND=nominal HANDOFF_LIBS="$(call corner_libs,$*)" HANDOFF_ODB=$(HO_ODB) HANDOFF_SPEF=$(HO_SPEF) \
	  HANDOFF_SDC=$(HO_WORK)/writer_func.sdc HANDOFF_LIB_NAME=$(HO_CELL)_func_$* HANDOFF_OUT=$@.tmp \
	  $(STEP_TIME) $(HO_OPENROAD) $(HO_SCRIPTS)/write_model.tcl > $(HO_WORK)/model_nominal_$*.log 2>&1
	mv $@.tmp $@

$(HO_WORK)/model_derated_%.lib: $(HO_ODB) $(HO_WORK)/late.spef $(HO_WORK)/early.spef $(HO_WORK)/libs_%/done \
                                $(HO_WORK)/writer_func.sdc $(HO_WORK)/folds.txt $(HO_SCRIPTS)/write_model.tcl
	HANDOFF_KIND=derated HANDOFF_LIBS_LATE="$(wildcard $(HO_WORK)/libs_$*/late/*.lib)" \
	  HANDOFF_LIBS_EARLY="$(wildcard $(HO_WORK)/libs_$*/early/*.lib)" HANDOFF_ODB=$(HO_ODB) \
	  HANDOFF_SPEF_LATE=$(HO_WORK)/late.spef HANDOFF_SPEF_EARLY=$(HO_WORK)/early.spef \
	  HANDOFF_FOLDS=$(HO_WORK)/folds.txt HANDOFF_SDC=$(HO_WORK)/writer_func.sdc \
	  HANDOFF_LIB_NAME=$(HO_CELL)_func_$* HANDOFF_OUT=$@.tmp \
	  $(STEP_TIME) $(HO_OPENROAD) $(HO_SCRIPTS)/write_model.tcl > $(HO_WORK)/model_derated_$*.log 2>&1
	mv $@.tmp $@

$(HANDOFF_DIR)/$(HO_CELL)_func_%.lib: $(HO_WORK)/model_nominal_%.lib $(HO_WORK)/model_derated_%.lib $(HO_SCRIPTS)/merge_model.py
	$(PYTHON) $(HO_SCRIPTS)/merge_model.py --nominal $(word 1,$^) --derated $(word 2,$^) --out $@ $(HO_SUPPLY) \
	  --comment "ANTHEM-MLSE functional mode at $*, written by write_timing_model from the final database"

# check: the views agree on the pins
$(HO_WORK)/gds_pins.json: $(HANDOFF_DIR)/$(HO_CELL).gds $(HO_SCRIPTS)/gds_pins.py
	$(HANDOFF_PYTHON_KLAYOUT) $(HO_SCRIPTS)/gds_pins.py --gds $< --technology $(HO_LAYERMAP) --cell $(HO_CELL) --out $@

$(HO_CHECKS)/pins.txt: $(HANDOFF_DIR)/$(HO_CELL).lef $(HO_NETLIST) $(HANDOFF_DIR)/$(HO_CELL)_pg.v $(HO_LIBS) \
                       $(HO_WORK)/gds_pins.json $(HO_SCRIPTS)/check_pins.py $(HO_SCRIPTS)/views.py
	mkdir -p $(HO_CHECKS)
	$(PYTHON) $(HO_SCRIPTS)/check_pins.py --cell $(HO_CELL) --lef $(HANDOFF_DIR)/$(HO_CELL).lef \
	  --netlist $(HO_NETLIST) --netlist-pg $(HANDOFF_DIR)/$(HO_CELL)_pg.v --liberty $(HO_LIBS) \
	  --gds-pins $(HO_WORK)/gds_pins.json --obstruction-layers $(HO_OBS) | tee $@.tmp
	mv $@.tmp $@

# check: the LEF against the interface record; a difference passes only when
# the release notes state it (flow/handoff/check_interface.py)
# The record and the notes are prerequisites only where they exist, so that a
# missing one reaches the check, which fails on it by name.
$(HO_CHECKS)/interface.txt: $(HANDOFF_DIR)/$(HO_CELL).lef $(HO_SCRIPTS)/check_interface.py \
                            $(wildcard $(HANDOFF_INTERFACE_RECORD) $(HANDOFF_RELEASE_NOTES))
	mkdir -p $(HO_CHECKS)
	$(PYTHON) $(HO_SCRIPTS)/check_interface.py --lef $< --record $(HANDOFF_INTERFACE_RECORD) \
	  --stated $(HANDOFF_RELEASE_NOTES) | tee $@.tmp
	mv $@.tmp $@

# the interface check on the record against itself, then on a copy of the
# record with one pin moved 0.96 um north (tests/cases/handoff/move_pin.py):
# the first passes, the second fails on exactly that pin's shapes. It needs
# the record only, no database.
HO_INTERFACE_BAD     = build/handoff_interface_bad
HO_INTERFACE_BAD_PIN = clk_core
handoff_interface_bad:
	mkdir -p $(HO_INTERFACE_BAD)
	$(PYTHON) $(HO_SCRIPTS)/check_interface.py --lef $(HANDOFF_INTERFACE_RECORD) --record $(HANDOFF_INTERFACE_RECORD) \
	  --stated $(HANDOFF_RELEASE_NOTES) > $(HO_INTERFACE_BAD)/record.txt || \
	  { cat $(HO_INTERFACE_BAD)/record.txt; echo "handoff_interface_bad: the record fails against itself"; exit 1; }
	$(PYTHON) tests/cases/handoff/move_pin.py --lef $(HANDOFF_INTERFACE_RECORD) --pin $(HO_INTERFACE_BAD_PIN) \
	  --dy 0.96 --out $(HO_INTERFACE_BAD)/moved.lef
	! $(PYTHON) $(HO_SCRIPTS)/check_interface.py --lef $(HO_INTERFACE_BAD)/moved.lef \
	  --record $(HANDOFF_INTERFACE_RECORD) --stated $(HANDOFF_RELEASE_NOTES) > $(HO_INTERFACE_BAD)/moved.txt
	for line in "FAIL pin $(HO_INTERFACE_BAD_PIN) shapes: new" "check_interface: FAIL (1 of 1 differences not stated)"; do \
	  grep -F -e "$$line" $(HO_INTERFACE_BAD)/moved.txt || { echo "handoff_interface_bad: no line '$$line'"; exit 1; }; \
	done

# check: each SDC loads on the final netlist with no unmatched object, and
# every register of the netlist has a rising clock under it
$(HO_CHECKS)/sdc_$(HO_CELL)_%.txt: $(HANDOFF_DIR)/$(HO_CELL)_%.sdc $(HO_NETLIST) $(HO_SCRIPTS)/load_sdc.tcl $(HO_SCRIPTS)/check_sdc.py
	mkdir -p $(HO_CHECKS)
	HANDOFF_LIBS="$(call corner_libs,$(call ho_corner,$*))" HANDOFF_NETLIST=$(HO_NETLIST) HANDOFF_CELL=$(HO_CELL) \
	  HANDOFF_SDC=$< $(HO_STA) $(HO_SCRIPTS)/load_sdc.tcl > $(HO_WORK)/load_sdc_$*.log 2>&1
	$(PYTHON) $(HO_SCRIPTS)/check_sdc.py --sdc $< --log $(HO_WORK)/load_sdc_$*.log | tee $@.tmp
	mv $@.tmp $@

# check: the parasitics annotate the database
$(HO_CHECKS)/parasitics_%.txt: $(HO_WORK)/flat_%.json $(HO_SCRIPTS)/check_parasitics.py
	mkdir -p $(HO_CHECKS)
	$(PYTHON) $(HO_SCRIPTS)/check_parasitics.py --timing $< --log $(HO_WORK)/flat_$*.log | tee $@.tmp
	mv $@.tmp $@

# check: each model's port slacks against the flat timing at its corner
$(HO_WORK)/context_%.v: $(HANDOFF_DIR)/$(HO_CELL)_func_%.lib $(HO_SCRIPTS)/model_wrapper.py $(HO_SCRIPTS)/views.py
	$(PYTHON) $(HO_SCRIPTS)/model_wrapper.py --liberty $< --cell $(HO_CELL) --top $(HO_TOP) --out $@

$(HO_WORK)/model_timing_%.json: $(HANDOFF_DIR)/$(HO_CELL)_func_%.lib $(HO_WORK)/context_%.v $(HO_WORK)/context_%.sdc $(HO_SCRIPTS)/time_model.tcl
	HANDOFF_LIBS="$(call ho_driver_lib,$*)" HANDOFF_MODEL=$< HANDOFF_WRAPPER=$(HO_WORK)/context_$*.v \
	  HANDOFF_TOP=$(HO_TOP) HANDOFF_SDC=$(HO_WORK)/context_$*.sdc HANDOFF_OUT=$@.tmp \
	  $(HO_STA) $(HO_SCRIPTS)/time_model.tcl > $(HO_WORK)/model_timing_$*.log 2>&1
	mv $@.tmp $@

$(HO_CHECKS)/model_%.txt: $(HO_WORK)/flat_func_%.json $(HO_WORK)/model_timing_%.json $(HO_SCRIPTS)/check_model.py
	mkdir -p $(HO_CHECKS)
	$(PYTHON) $(HO_SCRIPTS)/check_model.py --flat $< --model $(HO_WORK)/model_timing_$*.json \
	  --tolerance $(HANDOFF_MODEL_TOLERANCE) --label $* | tee $@.tmp
	mv $@.tmp $@

# the manifest: views, sources, latency and reference arrivals
$(HANDOFF_DIR)/MANIFEST.txt: $(HO_VIEWS) $(HO_TIMING) $(HO_WORK)/signoff_source.json $(HO_SCRIPTS)/manifest.py
	$(PYTHON) $(HO_SCRIPTS)/manifest.py --results $(HANDOFF_RESULTS) --source $(HO_WORK)/signoff_source.json \
	  --timing $(HO_TIMING) --views $(HO_VIEWS) --out $@

.DEFAULT_GOAL := $(HO_DEFAULT_GOAL)
