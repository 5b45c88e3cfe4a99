# ECO 2: a metal-only stage of make on ECO 1's final database (Release 1.4, item 3)

# The patched RTL (eco2_copy, eco/eco2.mk: build/eco2/src) is synthesized
# with the frozen synthesis script. eco/netlist_diff.py compares it with ECO
# 1's synthesized netlist and plans the change against ECO 1's final
# netlist. eco/spare_map.py maps the plan's gates onto the spare kinds, with
# each gated flop's enable term in its D; eco/spare_assign.py picks the
# spare cells nearest the logic that they connect and the tie nets of the
# gates that nothing reads any more. The steps of flow/eco2 then change
# connections only, each writing build/eco2/results/6_eco2_N_STEP.odb:
#   1 edit    spares, rewired registers and tied-off gates by metal
#             (then a check: the edited netlist against the patched synthesis,
#             the changed and new registers proved by SAT)
#   2 route   the touched nets again, incrementally
#   3 measure hold (func and shift, FF and SS) and slew on the extracted
#             route, and setup at SS through every layout net that gained
#             pins; any endpoint left is an error, since a metal-only ECO
#             has no repair buffer but the spares and no step uses them yet
#   then the final database, DEF, netlist, per-corner SPEF and the GDS, and
#   the layers that differ from ECO 1's GDS.
# No cell is created, removed, moved or resized, and fill stays: sign-off's
# [frozen] base_layers holds it.

ECO2           = build/eco2
ECO2_SYNTH     = $(ECO2)/synth
ECO2_RESULTS   = $(ECO2)/results
ECO2_LOGS      = $(ECO2)/logs
ECO2_NETLIST   = $(ECO2_SYNTH)/1_2_yosys.v
ECO2_DIFF      = $(ECO2_SYNTH)/diff.txt
ECO2_PLAN      = $(ECO2_SYNTH)/plan.json
ECO2_MAPPED    = $(ECO2_SYNTH)/mapped.json
ECO2_ASSIGN    = $(ECO2_SYNTH)/assign.json
ECO2_ASSIGN_TCL = $(ECO2_SYNTH)/assign.tcl
ECO2_ALIAS     = $(ECO2_SYNTH)/alias.json
ECO2_SPARES    = $(ECO2_SYNTH)/spares.txt
ECO2_SCRIPTS   = flow/eco2

# the start: ECO 1's final database and its files
ECO2_START_ODB  = $(ECO1_FINAL_ODB)
ECO2_START_DEF  = $(ECO1_FINAL_DEF)
ECO2_START_V    = $(ECO1_FINAL_V)
ECO2_START_SPEF = $(ECO1_FINAL_SPEF)
ECO2_START_GDS  = $(ECO1_FINAL_GDS)
ECO2_START_SCAN = $(ECO1_SCAN_PLAN)
ECO2_OLD_SYNTH  = $(ECO1_NETLIST)

ECO2_EDIT    = $(ECO2_RESULTS)/6_eco2_1_edit.odb
ECO2_CHECK   = $(ECO2_RESULTS)/6_eco2_1_check.txt
ECO2_ROUTE   = $(ECO2_RESULTS)/6_eco2_2_route.odb
ECO2_MEASURE = $(ECO2_RESULTS)/6_eco2_3_measure.txt
ECO2_FINAL      = $(ECO2)/final
ECO2_FINAL_ODB  = $(ECO2_FINAL)/6_final.odb
ECO2_FINAL_DEF  = $(ECO2_FINAL)/6_final.def
ECO2_FINAL_V    = $(ECO2_FINAL)/6_final.v
ECO2_FINAL_SPEF = $(ECO2_FINAL)/6_final.spef
ECO2_FINAL_GDS  = $(ECO2_FINAL)/6_final.gds
ECO2_LAYERS     = $(ECO2_RESULTS)/6_eco2_layers.txt
ECO2_CORNER_SPEF = $(foreach corner,$(ECO1_CORNERS),$(ECO2_FINAL)/6_final_$(corner).spef)
# The scan chains are ECO 1's: a used spare flop stays on its chain.
ECO2_SCAN_PLAN  = $(ECO2_START_SCAN)

# the registers whose next state the check proves by SAT: u_lms/live (E3's
# AND term) and the new registers on spare flops, those in their effective
# next state ENA ? D : Q (eco/netlist_diff.py --alias --prove), so that a
# hold term wired wrong stops the stage (design review E2R-6); sign-off's
# equiv proves the whole netlist
ECO2_PROVE = u_lms/live* u_lms/set_fail_hold* u_frm/cfg_fail_hold
# a spare is taken only this near (um, Manhattan) the centre of what it connects
ECO2_REACH_UM = 40
# setup at SS through the layout nets that gained pins (step 3, measure):
# sign-off's bar, 0 ps, on the same extracted route
ECO2_SETUP_MARGIN = 0
ECO2_SETUP_RECORD = $(ECO2_RESULTS)/6_eco2_3_setup_SS_func.txt
ECO2_THREADS = 4
ECO2_ROUTE_THREADS = 8

.PHONY: eco2_synth eco2_stage eco2_stage_clean eco2_signoff eco2_synth_spares eco2_clock_report eco2_scan_flush eco2_reset_x eco2_timing eco2_layout_image

# synthesis of the patched copy with the frozen script (as eco_synth)
eco2_synth: eco2_copy
	$(MAKE) -C $(ECO2_SRC) synth RTL_FILES="$$(jq -r '.files[]' $(ECO2_SRC)/design.json | sed 's|^$(ECO2_SRC)/||' | tr '\n' ' ')"
	mkdir -p $(ECO2_SYNTH)
	cmp -s $(ECO2_SRC)/$(RESULTS)/1_2_yosys.v $(ECO2_NETLIST) || cp $(ECO2_SRC)/$(RESULTS)/1_2_yosys.v $(ECO2_NETLIST)

$(ECO2_NETLIST):
	$(MAKE) eco2_synth

# the difference and the plan against ECO 1's final netlist
$(ECO2_DIFF) $(ECO2_PLAN) &: $(ECO2_NETLIST) $(ECO2_OLD_SYNTH) $(ECO2_START_V) $(ECO2_START_DEF) $(ECO2_START_SCAN) eco/netlist_diff.py
	mkdir -p $(ECO2)/tmp
	$(PYTHON) eco/netlist_diff.py --old $(ECO2_OLD_SYNTH) --new $(ECO2_NETLIST) --liberty $(ECO1_LIBERTY) \
	  --layout $(ECO2_START_V) --def $(ECO2_START_DEF) --scan-plan $(ECO2_START_SCAN) --inserted 'scan_out*' \
	  --prefix eco2 --work-dir $(ECO2)/tmp --plan $(ECO2_PLAN) --out $(ECO2_DIFF)

# the plan's gates on the spare kinds, with the gated flops' enable terms
$(ECO2_MAPPED): $(ECO2_PLAN) eco/spare_map.py
	$(PYTHON) eco/spare_map.py --plan $(ECO2_PLAN) --liberty $(ECO1_LIBERTY) --work-dir $(ECO2)/tmp/map --out $@

# the spares that take them, and the tie nets of the gates left unread
$(ECO2_ASSIGN) $(ECO2_ASSIGN_TCL) $(ECO2_ALIAS) $(ECO2_SPARES) &: $(ECO2_PLAN) $(ECO2_MAPPED) $(ECO2_START_V) $(ECO2_START_DEF) eco/spare_assign.py eco/netlist_diff.py
	$(PYTHON) eco/spare_assign.py --plan $(ECO2_PLAN) --mapped $(ECO2_MAPPED) --layout $(ECO2_START_V) --def $(ECO2_START_DEF) \
	  --liberty $(ECO1_LIBERTY) --reach-um $(ECO2_REACH_UM) --out $(ECO2_ASSIGN) --tcl $(ECO2_ASSIGN_TCL) \
	  --alias $(ECO2_ALIAS) --report $(ECO2_SPARES)
	cat $(ECO2_SPARES)

$(ECO2_EDIT): $(ECO2_START_ODB) $(ECO2_ASSIGN_TCL) $(ECO2_SCRIPTS)/edit.tcl $(ECO1_COMMON)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	ECO2_IN=$(ECO2_START_ODB) ECO2_OUT=$@ ECO2_ASSIGN_TCL=$(ECO2_ASSIGN_TCL) ECO2_RECORD=$(basename $@).txt \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO2_THREADS) $(ECO2_SCRIPTS)/edit.tcl > $(ECO2_LOGS)/6_eco2_1_edit.log 2>&1 || \
	  { tail -n 5 $(ECO2_LOGS)/6_eco2_1_edit.log; exit 1; }

# the edited netlist against the patched synthesis: every register and
# output simulated, the spare flops by the registers they stand for; the
# registers of ECO2_PROVE proven by SAT
$(ECO2_CHECK): $(ECO2_EDIT) $(ECO2_NETLIST) $(ECO2_ALIAS) eco/netlist_diff.py
	mkdir -p $(ECO2)/tmp
	ANTHEM_ODB=$(ECO2_EDIT) ANTHEM_NETLIST=$(ECO2_RESULTS)/6_eco2_1_edit.v $(ECO1_OPENROAD) flow/write_netlist.tcl > $(ECO2_LOGS)/6_eco2_1_netlist.log 2>&1
	$(PYTHON) eco/netlist_diff.py --old $(ECO2_RESULTS)/6_eco2_1_edit.v --new $(ECO2_NETLIST) --liberty $(ECO1_LIBERTY) \
	  --inserted 'scan_out*' --seed 7 --alias $(ECO2_ALIAS) --prove $(ECO2_PROVE) --work-dir $(ECO2)/tmp --expect-same --out $@.tmp
	mv $@.tmp $@

# the touched nets routed again; a try that stops on DRT-1231 is run again
# with the named pins' nets, as ECO 1's route step does
$(ECO2_ROUTE): $(ECO2_EDIT) $(ECO2_CHECK) $(ECO2_SCRIPTS)/route.tcl $(ECO1_COMMON)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS); rm -f $(basename $@)_extra.txt $(ECO2_LOGS)/6_eco2_2_route_try*.log; \
	for try in $$(seq 1 $(ECO1_ROUTE_TRIES)); do \
	  status=0; \
	  ECO2_IN=$(ECO2_EDIT) ECO2_OUT=$@ ECO2_RECORD=$(basename $@).txt ECO1_ROUTE_EXTRA=$(basename $@)_extra.txt \
	    $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO2_ROUTE_THREADS) $(ECO2_SCRIPTS)/route.tcl > $(ECO2_LOGS)/6_eco2_2_route_try$$try.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then cp $(ECO2_LOGS)/6_eco2_2_route_try$$try.log $(ECO2_LOGS)/6_eco2_2_route.log; exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -n 5 $(ECO2_LOGS)/6_eco2_2_route_try$$try.log; exit 1; fi; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO2_LOGS)/6_eco2_2_route_try$$try.log >> $(basename $@)_extra.txt; \
	  if ! grep -q . $(basename $@)_extra.txt; then echo "eco2 route: the router stopped and named no pin"; exit 1; fi; \
	  echo "eco2 route: try $$try stopped on a pin without access; again with their nets"; \
	done; exit 1

# hold and slew on the extracted route, with the frozen flow's measure (as
# ECO 1's repair rounds): four sessions, func and shift at FF and SS. A
# metal-only ECO has no buffer to add, so an endpoint under the margin or a
# net over the slew limit stops the stage, naming the records; no step
# repairs a miss yet (design review E2R-8). A fifth session times setup at
# SS in func mode through each layout net that gained pins
# (flow/eco2/setup_through.tcl, E2R-9): a slack under ECO2_SETUP_MARGIN, a
# net without a timed path through it or a net that is not found stops the
# stage too.
$(ECO2_MEASURE): $(ECO2_ROUTE) $(ECO2_ASSIGN_TCL) flow/eco1/extract.tcl flow/eco_route_hold.tcl $(ECO2_SCRIPTS)/setup_through.tcl
	ECO1_IN=$(ECO2_ROUTE) ECO1_SPEF=$(ECO2_RESULTS)/6_eco2_3.spef \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO2_THREADS) flow/eco1/extract.tcl > $(ECO2_LOGS)/6_eco2_3_extract.log 2>&1
	pids=""; \
	for case in $(ECO1_CASES); do \
	  corner=$${case%_*}; mode=$${case#*_}; slew_record=""; \
	  if [ $$case = SS_func ]; then slew_record=$(ECO2_RESULTS)/6_eco2_3_slew_SS_func.txt; fi; \
	  sdc=constraints/anthem_mlse_$$mode.sdc; \
	  if [ $$mode = shift ]; then sdc=$(ROUTE_ECO_SHIFT_SDC); fi; \
	  ECO_ROUTE_STEP=measure ECO_ROUTE_IN=$(ECO2_ROUTE) ECO_ROUTE_SPEF=$(ECO2_RESULTS)/6_eco2_3.spef ECO_ROUTE_CORNER=$$corner \
	  ECO_ROUTE_SDC=$$sdc ECO_ROUTE_MARGIN=$(ROUTE_ECO_MARGIN) \
	  ECO_ROUTE_RECORD=$(ECO2_RESULTS)/6_eco2_3_hold_$$case.txt \
	  ECO_ROUTE_SLEW_RECORD=$$slew_record ECO_ROUTE_SLEW_LIMIT=$(ROUTE_ECO_SLEW_LIMIT) \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_MEASURE_THREADS) flow/eco_route_hold.tcl \
	    > $(ECO2_LOGS)/6_eco2_3_measure_$$case.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	ECO2_SETUP_IN=$(ECO2_ROUTE) ECO2_SETUP_BEFORE=$(ECO2_START_ODB) ECO2_SETUP_SPEF=$(ECO2_RESULTS)/6_eco2_3.spef \
	  ECO2_SETUP_SDC=constraints/anthem_mlse_func.sdc ECO2_SETUP_CORNER=SS ECO2_ASSIGN_TCL=$(ECO2_ASSIGN_TCL) \
	  ECO2_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO2_SETUP_RECORD=$(ECO2_SETUP_RECORD) \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_MEASURE_THREADS) $(ECO2_SCRIPTS)/setup_through.tcl \
	    > $(ECO2_LOGS)/6_eco2_3_setup_SS_func.log 2>&1 & \
	setup_pid=$$!; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	setup_status=0; wait $$setup_pid || setup_status=1; \
	if [ $$status -ne 0 ]; then echo "eco2 measure: a hold session failed (logs $(ECO2_LOGS)/6_eco2_3_measure_*.log)"; exit 1; fi; \
	if [ $$setup_status -ne 0 ]; then \
	  grep -h FAIL $(ECO2_SETUP_RECORD) $(ECO2_LOGS)/6_eco2_3_setup_SS_func.log; \
	  echo "eco2 measure: setup at SS through the nets that gained pins failed (record $(ECO2_SETUP_RECORD))"; exit 1; \
	fi
	if cat $(ECO2_RESULTS)/6_eco2_3_hold_*.txt $(ECO2_RESULTS)/6_eco2_3_slew_SS_func.txt | grep -q .; then \
	  echo "eco2 measure: endpoints under $(ROUTE_ECO_MARGIN) ps or nets over $(ROUTE_ECO_SLEW_LIMIT) ps (records $(ECO2_RESULTS)/6_eco2_3_*.txt)"; \
	  exit 1; \
	fi
	nets=$$(grep -v '^#' $(ECO2_SETUP_RECORD) | wc -l); \
	worst=$$(grep -v '^#' $(ECO2_SETUP_RECORD) | sort -g -k2 | head -n 1 | awk '{print $$2 " ps, " $$1 " to " $$3}'); \
	{ echo "no endpoint under $(ROUTE_ECO_MARGIN) ps at FF or SS in func or shift, no net over $(ROUTE_ECO_SLEW_LIMIT) ps slew at SS"; \
	  echo "setup at SS in func through the $$nets layout nets that gained pins: worst $$worst ($(ECO2_SETUP_RECORD))"; } > $@

# the final database, DEF and netlist, as ECO 1's final step writes them
$(ECO2_FINAL_ODB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_V) &: $(ECO2_ROUTE) $(ECO2_MEASURE) $(ECO1_SCRIPTS)/final.tcl $(ECO1_COMMON)
	mkdir -p $(ECO2_FINAL)
	ECO1_IN=$(ECO2_ROUTE) ECO1_OUT=$(ECO2_FINAL_ODB) ECO1_DEF=$(ECO2_FINAL_DEF) ECO1_NETLIST=$(ECO2_FINAL_V) \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO2_THREADS) $(ECO1_SCRIPTS)/final.tcl > $(ECO2_LOGS)/6_eco2_4_final.log 2>&1 || \
	  { tail -n 5 $(ECO2_LOGS)/6_eco2_4_final.log; exit 1; }

$(ECO2_FINAL_SPEF) $(ECO2_CORNER_SPEF) &: $(ECO2_FINAL_ODB) $(ECO1_SCRIPTS)/extract.tcl
	ECO1_IN=$(ECO2_FINAL_ODB) ECO1_SPEF=$(ECO2_FINAL_SPEF) ECO1_SPEF_COPIES="$(ECO2_CORNER_SPEF)" \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO2_THREADS) $(ECO1_SCRIPTS)/extract.tcl > $(ECO2_LOGS)/6_eco2_5_extract.log 2>&1

# the GDS, streamed by ORFS's GDS step from the final DEF (as ECO 1's)
ECO2_ORFS_HOME    = $(ECO2)/orfs
ECO2_ORFS_RESULTS = $(ECO2_ORFS_HOME)/results/asap7/anthem_mlse/base
$(ECO2_FINAL_GDS): $(ECO2_FINAL_DEF)
	mkdir -p $(ECO2_ORFS_RESULTS) $(ECO2_ORFS_HOME)/logs/asap7/anthem_mlse/base
	cp $(ECO2_FINAL_DEF) $(ECO2_ORFS_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO2_ORFS_HOME) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' do-gds > $(ECO2_LOGS)/6_eco2_6_gds.log 2>&1 || { tail -n 5 $(ECO2_LOGS)/6_eco2_6_gds.log; exit 1; }
	cp $(ECO2_ORFS_RESULTS)/6_final.gds $@

# the GDS layers whose shapes differ from ECO 1's (an XOR a layer, KLayout)
$(ECO2_LAYERS): $(ECO2_FINAL_GDS) $(ECO2_START_GDS) eco/gds_layers.py
	$(PYTHON_EXE) eco/gds_layers.py --old $(ECO2_START_GDS) --new $(ECO2_FINAL_GDS) --out $@
	cat $@

eco2_stage: $(ECO2_DIFF) $(ECO2_SPARES) $(ECO2_CHECK) $(ECO2_MEASURE) $(ECO2_FINAL_ODB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_V) \
            $(ECO2_FINAL_SPEF) $(ECO2_FINAL_GDS) $(ECO2_LAYERS)
	@echo "eco2_stage: $(ECO2_FINAL_ODB) and $(ECO2_FINAL_GDS) are built"

eco2_stage_clean:
	rm -rf $(ECO2_RESULTS) $(ECO2_FINAL) $(ECO2_LOGS) $(ECO2_ORFS_HOME) $(ECO2)/timing $(ECO2)/clocks $(ECO2)/scan_flush \
	  $(ECO2)/reset_x $(ECO2)/tmp $(ECO2_DIFF) $(ECO2_PLAN) $(ECO2_MAPPED) $(ECO2_ASSIGN) $(ECO2_ASSIGN_TCL) $(ECO2_ALIAS) $(ECO2_SPARES)

# slack per mode and corner before (ECO 1's final database) and after
ECO2_TIMING = $(ECO2)/timing
$(ECO2_TIMING)/before_%.txt: $(ECO2_START_ODB) $(ECO2_START_SPEF) $(ECO1_SCRIPTS)/timing.tcl
	mkdir -p $(ECO2_TIMING)
	ECO1_IN=$(ECO2_START_ODB) ECO1_SPEF=$(ECO2_START_SPEF) ECO1_CORNER=$(lastword $(subst _, ,$*)) \
	  ECO1_SDC=$(call eco1_timing_sdc,$(firstword $(subst _, ,$*))) ECO1_RECORD=$@.tmp \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_MEASURE_THREADS) $(ECO1_SCRIPTS)/timing.tcl > $(ECO2_TIMING)/before_$*.log 2>&1
	mv $@.tmp $@
$(ECO2_TIMING)/after_%.txt: $(ECO2_FINAL_ODB) $(ECO2_FINAL_SPEF) $(ECO1_SCRIPTS)/timing.tcl
	mkdir -p $(ECO2_TIMING)
	ECO1_IN=$(ECO2_FINAL_ODB) ECO1_SPEF=$(ECO2_FINAL_SPEF) ECO1_CORNER=$(lastword $(subst _, ,$*)) \
	  ECO1_SDC=$(call eco1_timing_sdc,$(firstword $(subst _, ,$*))) ECO1_RECORD=$@.tmp \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_MEASURE_THREADS) $(ECO1_SCRIPTS)/timing.tcl > $(ECO2_TIMING)/after_$*.log 2>&1
	mv $@.tmp $@
eco2_timing: $(foreach case,$(ECO1_TIMING_CASES),$(ECO2_TIMING)/before_$(case).txt $(ECO2_TIMING)/after_$(case).txt)

# the project's clock report on the final database, one corner a session;
# it fails on a verdict other than ok at any corner (clock_report_verdict in
# the Makefile)
eco2_clock_report: $(ECO2_FINAL_ODB) $(ECO2_FINAL_SPEF)
	mkdir -p $(ECO2)/clocks
	status=0; \
	for corner in SS TT FF; do \
	  CLOCK_REPORT_ODB=$(ECO2_FINAL_ODB) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_SPEF=$(ECO2_FINAL)/6_final_$$corner.spef \
	  CLOCK_REPORT_LIBS="$(call corner_libs,$${corner})" \
	  $(OPENROAD) -threads $(ECO2_THREADS) -exit -no_splash flow/clock_report.tcl > $(ECO2)/clocks/final_$$corner.txt || status=1; \
	done; \
	grep -h -A1 "^clk_" $(ECO2)/clocks/final_*.txt; \
	for corner in SS TT FF; do \
	  $(call clock_report_verdict,$(ECO2)/clocks/final_$$corner.txt,$$corner) || status=1; \
	done; \
	exit $$status

# scan flush through every chain: ECO 1's chain plan, with the used spare flops on their chains
ECO2_SCAN_NETLIST = $(ECO2_FINAL)/6_final_scan.v
eco2_scan_flush: $(ECO2_FINAL_ODB) $(ECO2_SCAN_PLAN)
	ANTHEM_ODB=$(ECO2_FINAL_ODB) ANTHEM_NETLIST=$(ECO2_SCAN_NETLIST) $(OPENROAD) -exit -no_splash flow/write_netlist.tcl
	SCAN_FLUSH_THREADS=8 scripts/scan_flush.sh $(ECO2_SCAN_NETLIST) $(ECO2_SCAN_PLAN) $(ECO2)/scan_flush

# four-state reset runs on the ECO 2 netlist, as eco_reset_x runs them on ECO 1's
eco2_reset_x: $(ECO2_FINAL_ODB) $(ECO2_SCAN_PLAN)
	ANTHEM_ODB=$(ECO2_FINAL_ODB) ANTHEM_NETLIST=$(ECO2_SCAN_NETLIST) $(OPENROAD) -exit -no_splash flow/write_netlist.tcl
	status=0; \
	RESET_X_ARGS="+reset_cycles=$(RESET_X_POWER_UP_CYCLES) +fail_run_check=1" RESET_X_BUILD=$(ECO2)/reset_x/low_$(RESET_X_POWER_UP_CYCLES) \
	  scripts/reset_x_sim.sh netlist $(ECO2_SCAN_NETLIST) $(ECO2_SCAN_PLAN) || status=1; \
	RESET_X_ARGS="+reset_cycles=4 +fail_run_check=1" RESET_X_RUNS=func RESET_X_BUILD=$(ECO2)/reset_x/low_4 \
	  scripts/reset_x_sim.sh netlist $(ECO2_SCAN_NETLIST) $(ECO2_SCAN_PLAN) || status=1; \
	exit $$status

# layout pictures: cells by unit with wires, and the small picture with the
# spare cells and the spares that ECO 2 uses marked (ANTHEM_MARK_SPARES_USED)
ECO2_IMAGES = $(ECO2)/images
eco2_layout_image: $(ECO2_FINAL_ODB) $(ECO2_ASSIGN)
	mkdir -p $(ECO2_IMAGES)
	ANTHEM_ODB=$(ECO2_FINAL_ODB) ANTHEM_PNG=$(ECO2_IMAGES)/final.png ANTHEM_SHOW_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/save_layout_image.tcl
	ANTHEM_ODB=$(ECO2_FINAL_ODB) ANTHEM_PNG=$(ECO2_IMAGES)/final_marked_small.png ANTHEM_PIXELS=900 ANTHEM_MARK_CHANGES=1 \
	  ANTHEM_SPARES_USED="$$(jq -r '.flops[].spare, .gates[].spare' $(ECO2_ASSIGN) | tr '\n' ' ')" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/save_layout_image.tcl

# the ECO's sign-off: the stage, sign-off's full run of
# signoff/anthem_mlse_eco2.toml (recorded in runs/signoff.csv), then the
# project's reports on the final database. A failing report does not stop
# the others; the target then ends with an error after naming it.
ECO2_SIGNOFF_THREADS = 15
# ECO 2's synthesized netlist with the spare cells that ECO 2 leaves free,
# which sign-off's equiv reads as files.synth (the Makefile's synth_spares):
# the spares that the assignment uses hold ECO 2's logic, which equiv pairs
# with the synthesized RTL
ECO2_SYNTH_SPARES = $(ECO2_SYNTH)/1_3_synth_spares.v
eco2_synth_spares:
	$(MAKE) synth_spares
	$(PYTHON) scripts/spare_netlist.py add --netlist $(ECO2_NETLIST) --spares $(SPARE_LIST) \
	  --exclude-assign $(ECO2_ASSIGN) --out $(ECO2_SYNTH_SPARES)

eco2_signoff:
	$(MAKE) eco2_stage
	$(MAKE) eco2_synth_spares
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(ECO2_SIGNOFF_THREADS) --record
	report_status=0; \
	for report in eco2_clock_report eco2_scan_flush eco2_reset_x eco2_timing eco2_layout_image; do \
	  $(MAKE) $$report || { echo "eco2_signoff: $$report failed"; report_status=1; }; \
	done; \
	exit $$report_status
