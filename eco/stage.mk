# ECO 1: a scripted stage of make on the routed database (Release 1.2, item 3)

# The patched RTL (eco_copy, eco/eco.mk: build/eco1/src) is synthesized with
# the frozen synthesis script. eco/netlist_diff.py compares the result with
# the frozen netlist and plans the change against the final database's
# netlist. The steps of flow/eco1 then carry it out on the final database,
# each writing build/eco1/results/6_eco_N_STEP.odb, so that make restarts
# from the step whose input changed:
#   1 edit    the changed registers' cones in, the gates nothing reads out
#   2 place   new cells on free sites beside their logic, start cells LOCKED
#   3 clock   each new flop on the nearest leaf of its clock's tree
#   4 scan    each new flop into a chain of its tree; scan_chains.json
#             (then a check: the edited netlist against the patched synthesis)
#   5 route   the touched nets again, incrementally
#   6 repair  hold (func and shift, FF and SS) and slew, in rounds
#   7 fill    fill and decap in the sites left empty
#   then the final database, DEF, netlist, per-corner SPEF and the GDS.
# The frozen design's scripts, RTL and constraints are read, never written.

ECO1          = build/eco1
ECO1_SRC      = $(ECO1)/src
ECO1_SYNTH    = $(ECO1)/synth
ECO1_RESULTS  = $(ECO1)/results
ECO1_LOGS     = $(ECO1)/logs
ECO1_NETLIST  = $(ECO1_SYNTH)/1_2_yosys.v
ECO1_DIFF     = $(ECO1_SYNTH)/diff.txt
ECO1_PLAN     = $(ECO1_SYNTH)/plan.tcl
ECO1_SCRIPTS  = flow/eco1
ECO1_COMMON   = $(ECO1_SCRIPTS)/common.tcl

# the start: the frozen design's final database and its files
ECO1_START_ODB   = $(RESULTS)/6_final.odb
ECO1_START_DEF   = $(RESULTS)/6_final.def
ECO1_START_V     = $(RESULTS)/6_final.v
ECO1_START_SPEF  = $(RESULTS)/6_final.spef
ECO1_START_SCAN  = $(RESULTS)/scan_chains.json
ECO1_FROZEN_SYNTH = $(RESULTS)/1_2_yosys.v

ECO1_EDIT   = $(ECO1_RESULTS)/6_eco_1_edit.odb
ECO1_PLACE  = $(ECO1_RESULTS)/6_eco_2_place.odb
ECO1_CLOCK  = $(ECO1_RESULTS)/6_eco_3_clock.odb
ECO1_SCAN   = $(ECO1_RESULTS)/6_eco_4_scan.odb
ECO1_CHECK  = $(ECO1_RESULTS)/6_eco_4_check.txt
ECO1_ROUTE  = $(ECO1_RESULTS)/6_eco_5_route.odb
ECO1_REPAIR = $(ECO1_RESULTS)/6_eco_6_repair.odb
ECO1_FILL   = $(ECO1_RESULTS)/6_eco_7_fill.odb
# The final files carry the flow's names in a folder of their own, so that
# the hand-off (flow/handoff.mk, HANDOFF_RESULTS) reads the ECO's database as
# it reads the frozen one.
ECO1_FINAL      = $(ECO1)/final
ECO1_FINAL_ODB  = $(ECO1_FINAL)/6_final.odb
ECO1_FINAL_DEF  = $(ECO1_FINAL)/6_final.def
ECO1_FINAL_V    = $(ECO1_FINAL)/6_final.v
ECO1_FINAL_SPEF = $(ECO1_FINAL)/6_final.spef
ECO1_FINAL_GDS  = $(ECO1_FINAL)/6_final.gds
ECO1_SCAN_PLAN  = $(ECO1_RESULTS)/scan_chains.json
ECO1_CORNERS    = SS TT FF
ECO1_CORNER_SPEF = $(foreach corner,$(ECO1_CORNERS),$(ECO1_FINAL)/6_final_$(corner).spef)

# threads: routing steps 8, every other session 4; the measure runs four
# sessions of 2 side by side
ECO1_THREADS       = 4
ECO1_ROUTE_THREADS = 8
ECO1_MEASURE_THREADS = 2
ECO1_OPENROAD = $(OPENROAD) -exit -no_splash
# a routing step that stops on DRT-1231 is run again this many times
ECO1_ROUTE_TRIES = 3

# hold and slew repair, with the figures of the frozen flow's route ECO
ECO1_REPAIR_ROUNDS = 3
ECO1_CASES = FF_func FF_shift SS_func SS_shift

# Liberty of the cells' functions, for eco/netlist_diff.py
ECO1_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))) \
               $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) $(SRAM_LIB)
# the registers that the change touches, whose next state the check proves
ECO1_PROVE = u_lms/live* u_out/record*

.PHONY: eco_synth eco_stage eco_stage_clean eco_clock_report eco_scan_flush eco_reset_x eco_report eco_timing eco_leaf_report eco_layout_image

# synthesis of the patched copy with the frozen script
# The netlist is copied only when it differs, so that an unchanged
# resynthesis leaves the stage's later steps standing.
# eco_copy roots the copy's design.json at the project (build/eco1/src/rtl/...),
# for sign-off; synthesis runs inside the copy, so RTL_FILES (flow/config.mk
# reads it from design.json) is given as the copy's own paths.
eco_synth: eco_copy
	$(MAKE) -C $(ECO1_SRC) synth RTL_FILES="$$(jq -r '.files[]' $(ECO1_SRC)/design.json | sed 's|^$(ECO1_SRC)/||' | tr '\n' ' ')"
	mkdir -p $(ECO1_SYNTH)
	cmp -s $(ECO1_SRC)/$(RESULTS)/1_2_yosys.v $(ECO1_NETLIST) || cp $(ECO1_SRC)/$(RESULTS)/1_2_yosys.v $(ECO1_NETLIST)

# the netlist alone is built only when it is missing: make eco_synth brings it up to the RTL
$(ECO1_NETLIST):
	$(MAKE) eco_synth

# the difference and the plan
$(ECO1_DIFF) $(ECO1_PLAN) &: $(ECO1_NETLIST) $(ECO1_FROZEN_SYNTH) $(ECO1_START_V) $(ECO1_START_DEF) $(ECO1_START_SCAN) eco/netlist_diff.py
	mkdir -p $(ECO1)/tmp
	$(PYTHON) eco/netlist_diff.py --old $(ECO1_FROZEN_SYNTH) --new $(ECO1_NETLIST) --liberty $(ECO1_LIBERTY) \
	  --layout $(ECO1_START_V) --def $(ECO1_START_DEF) --scan-plan $(ECO1_START_SCAN) --inserted 'scan_out*' \
	  --work-dir $(ECO1)/tmp --plan $(ECO1_SYNTH)/plan.json --plan-tcl $(ECO1_PLAN) --out $(ECO1_DIFF)

# one step: $(call eco1_step,NAME,SCRIPT,INPUT,OUTPUT,THREADS,MORE ENVIRONMENT)
eco1_step = mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_FINAL) && \
  ECO1_IN=$(3) ECO1_OUT=$(4) ECO1_PLAN_TCL=$(ECO1_PLAN) ECO1_RECORD=$(basename $(4)).txt $(6) \
  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(5) $(ECO1_SCRIPTS)/$(2) > $(ECO1_LOGS)/$(1).log 2>&1 || \
  { tail -n 5 $(ECO1_LOGS)/$(1).log; exit 1; }

# a routing step, run again with the nets that DRT-1231 names:
# $(call eco1_route_step,NAME,SCRIPT,INPUT,OUTPUT,STEM,MORE ENVIRONMENT); STEM.txt is the
# step's record and STEM_extra.txt the nets for the retry
eco1_route_step = mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS); rm -f $(5)_extra.txt $(ECO1_LOGS)/$(1)_try*.log; \
  for try in $$(seq 1 $(ECO1_ROUTE_TRIES)); do \
    status=0; \
    ECO1_IN=$(3) ECO1_OUT=$(4) ECO1_RECORD=$(5).txt ECO1_ROUTE_EXTRA=$(5)_extra.txt $(6) \
      $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_ROUTE_THREADS) $(ECO1_SCRIPTS)/$(2) > $(ECO1_LOGS)/$(1)_try$$try.log 2>&1 || status=$$?; \
    if [ $$status -eq 0 ]; then cp $(ECO1_LOGS)/$(1)_try$$try.log $(ECO1_LOGS)/$(1).log; break; fi; \
    if [ $$status -ne 3 ]; then tail -n 5 $(ECO1_LOGS)/$(1)_try$$try.log; exit 1; fi; \
    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO1_LOGS)/$(1)_try$$try.log >> $(5)_extra.txt; \
    if ! grep -q . $(5)_extra.txt; then echo "$(1): the router stopped and named no pin"; exit 1; fi; \
    echo "$(1): try $$try stopped on a pin without access ($$(wc -l < $(5)_extra.txt) pins so far); again with their nets"; \
    if [ $$try -eq $(ECO1_ROUTE_TRIES) ]; then exit 1; fi; \
  done

$(ECO1_EDIT): $(ECO1_START_ODB) $(ECO1_PLAN) $(ECO1_SCRIPTS)/edit.tcl $(ECO1_COMMON)
	$(call eco1_step,6_eco_1_edit,edit.tcl,$(ECO1_START_ODB),$@,$(ECO1_THREADS))

$(ECO1_PLACE): $(ECO1_EDIT) $(ECO1_SCRIPTS)/place.tcl $(ECO1_COMMON)
	$(call eco1_step,6_eco_2_place,place.tcl,$<,$@,$(ECO1_THREADS))

$(ECO1_CLOCK): $(ECO1_PLACE) $(ECO1_SCRIPTS)/clock.tcl $(ECO1_COMMON)
	$(call eco1_step,6_eco_3_clock,clock.tcl,$<,$@,$(ECO1_THREADS))

$(ECO1_SCAN) $(ECO1_SCAN_PLAN) &: $(ECO1_CLOCK) $(ECO1_START_SCAN) $(ECO1_SCRIPTS)/scan.tcl $(ECO1_COMMON)
	$(call eco1_step,6_eco_4_scan,scan.tcl,$<,$(ECO1_SCAN),$(ECO1_THREADS),ECO1_SCAN_PLAN_IN=$(ECO1_START_SCAN) ECO1_SCAN_PLAN_OUT=$(ECO1_SCAN_PLAN))

# the edited netlist against the patched synthesis: simulated for every
# register and output, proven by SAT for the registers that the change touches
$(ECO1_CHECK): $(ECO1_SCAN) $(ECO1_NETLIST) eco/netlist_diff.py
	mkdir -p $(ECO1)/tmp
	ANTHEM_ODB=$(ECO1_SCAN) ANTHEM_NETLIST=$(ECO1_RESULTS)/6_eco_4_scan.v $(ECO1_OPENROAD) flow/write_netlist.tcl > $(ECO1_LOGS)/6_eco_4_netlist.log 2>&1
	$(PYTHON) eco/netlist_diff.py --old $(ECO1_RESULTS)/6_eco_4_scan.v --new $(ECO1_NETLIST) --liberty $(ECO1_LIBERTY) \
	  --inserted 'scan_out*' --seed 7 --prove $(ECO1_PROVE) --work-dir $(ECO1)/tmp --expect-same --out $@.tmp
	mv $@.tmp $@

$(ECO1_ROUTE): $(ECO1_SCAN) $(ECO1_CHECK) $(ECO1_SCRIPTS)/route.tcl $(ECO1_COMMON)
	$(call eco1_route_step,6_eco_5_route,route.tcl,$(ECO1_SCAN),$@,$(basename $@))

# hold and slew repair in rounds
# Each round extracts its database, measures it with the frozen flow's
# flow/eco_route_hold.tcl (four sessions: func and shift at FF and SS), and
# repairs what the measure lists; a round whose measure lists nothing ends
# the repair. The shift sessions read the flow's view of shift mode, as the
# frozen flow's route ECO does (Makefile, ROUTE_ECO_SHIFT_SDC).
eco1_measure = pids=""; \
  for case in $(ECO1_CASES); do \
    corner=$${case%_*}; mode=$${case\#*_}; slew_record=""; \
    if [ $$case = SS_func ]; then slew_record=$(ECO1_RESULTS)/6_eco_6_r$(1)_slew_SS_func.txt; fi; \
    sdc=constraints/anthem_mlse_$$mode.sdc; \
    if [ $$mode = shift ]; then sdc=$(ROUTE_ECO_SHIFT_SDC); fi; \
    ECO_ROUTE_STEP=measure ECO_ROUTE_IN=$(2) ECO_ROUTE_SPEF=$(3) ECO_ROUTE_CORNER=$$corner \
    ECO_ROUTE_SDC=$$sdc ECO_ROUTE_MARGIN=$(ROUTE_ECO_MARGIN) \
    ECO_ROUTE_RECORD=$(ECO1_RESULTS)/6_eco_6_r$(1)_hold_$$case.txt \
    ECO_ROUTE_SLEW_RECORD=$$slew_record ECO_ROUTE_SLEW_LIMIT=$(ROUTE_ECO_SLEW_LIMIT) \
    $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_MEASURE_THREADS) flow/eco_route_hold.tcl \
      > $(ECO1_LOGS)/6_eco_6_r$(1)_measure_$$case.log 2>&1 & \
    pids="$$pids $$!"; \
  done; \
  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
  if [ $$status -ne 0 ]; then echo "eco repair: a measure session failed (logs $(ECO1_LOGS)/6_eco_6_r$(1)_measure_*.log)"; exit 1; fi

$(ECO1_REPAIR): $(ECO1_ROUTE) $(ECO1_SCRIPTS)/repair.tcl $(ECO1_SCRIPTS)/extract.tcl $(ECO1_SCRIPTS)/route.tcl $(ECO1_COMMON) flow/eco_route_hold.tcl
	current=$(ECO1_ROUTE); \
	for round in $$(seq 1 $$(( $(ECO1_REPAIR_ROUNDS) + 1 ))); do \
	  ECO1_IN=$$current ECO1_SPEF=$(ECO1_RESULTS)/6_eco_6_r$${round}.spef \
	    $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_THREADS) $(ECO1_SCRIPTS)/extract.tcl > $(ECO1_LOGS)/6_eco_6_r$${round}_extract.log 2>&1 || exit 1; \
	  $(call eco1_measure,$${round},$$current,$(ECO1_RESULTS)/6_eco_6_r$${round}.spef); \
	  if ! cat $(ECO1_RESULTS)/6_eco_6_r$${round}_hold_*.txt $(ECO1_RESULTS)/6_eco_6_r$${round}_slew_SS_func.txt | grep -q .; then \
	    echo "eco repair: round $$round: no endpoint under $(ROUTE_ECO_MARGIN) ps at FF or SS, no net over $(ROUTE_ECO_SLEW_LIMIT) ps"; \
	    cp $$current $@; exit 0; \
	  fi; \
	  if [ $$round -gt $(ECO1_REPAIR_ROUNDS) ]; then \
	    echo "eco repair: endpoints left after $(ECO1_REPAIR_ROUNDS) rounds (records $(ECO1_RESULTS)/6_eco_6_r$${round}_*.txt)"; \
	    cp $$current $@; exit 0; \
	  fi; \
	  next=$(ECO1_RESULTS)/6_eco_6_r$${round}_repair.odb; \
	  records=""; for case in $(ECO1_CASES); do records="$$records $${case%_*} $(ECO1_RESULTS)/6_eco_6_r$${round}_hold_$$case.txt"; done; \
	  $(call eco1_route_step,6_eco_6_r$${round}_repair,repair.tcl,$$current,$$next,$(ECO1_RESULTS)/6_eco_6_r$${round}_repair,ECO1_ROUND=$$round ECO1_MARGIN=$(ROUTE_ECO_MARGIN) ECO1_HOLD_RECORDS="$$records" ECO1_SLEW_RECORDS=$(ECO1_RESULTS)/6_eco_6_r$${round}_slew_SS_func.txt) || exit 1; \
	  current=$$next; \
	done

$(ECO1_FILL): $(ECO1_REPAIR) $(ECO1_SCRIPTS)/fill.tcl $(ECO1_COMMON)
	$(call eco1_step,6_eco_7_fill,fill.tcl,$<,$@,$(ECO1_THREADS),ECO1_FILL_CELLS="$$($(ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')")

# the final database, DEF, netlist and parasitics
$(ECO1_FINAL_ODB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_V) &: $(ECO1_FILL) $(ECO1_SCRIPTS)/final.tcl $(ECO1_COMMON)
	$(call eco1_step,6_eco_8_final,final.tcl,$<,$(ECO1_FINAL_ODB),$(ECO1_THREADS),ECO1_DEF=$(ECO1_FINAL_DEF) ECO1_NETLIST=$(ECO1_FINAL_V))

$(ECO1_FINAL_SPEF) $(ECO1_CORNER_SPEF) &: $(ECO1_FINAL_ODB) $(ECO1_SCRIPTS)/extract.tcl
	ECO1_IN=$(ECO1_FINAL_ODB) ECO1_SPEF=$(ECO1_FINAL_SPEF) ECO1_SPEF_COPIES="$(ECO1_CORNER_SPEF)" \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_THREADS) $(ECO1_SCRIPTS)/extract.tcl > $(ECO1_LOGS)/6_eco_9_extract.log 2>&1

# the GDS, streamed by ORFS's own GDS step from the final DEF in a results
# folder of its own, whose klayout.lyt finds the LEFs from the DEF's folder
ECO1_ORFS_HOME    = $(ECO1)/orfs
ECO1_ORFS_RESULTS = $(ECO1_ORFS_HOME)/results/asap7/anthem_mlse/base
$(ECO1_FINAL_GDS): $(ECO1_FINAL_DEF)
	mkdir -p $(ECO1_ORFS_RESULTS) $(ECO1_ORFS_HOME)/logs/asap7/anthem_mlse/base
	cp $(ECO1_FINAL_DEF) $(ECO1_ORFS_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO1_ORFS_HOME) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' do-gds > $(ECO1_LOGS)/6_eco_10_gds.log 2>&1 || { tail -n 5 $(ECO1_LOGS)/6_eco_10_gds.log; exit 1; }
	cp $(ECO1_ORFS_RESULTS)/6_final.gds $@

eco_stage: $(ECO1_DIFF) $(ECO1_CHECK) $(ECO1_FINAL_ODB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_V) $(ECO1_FINAL_SPEF) $(ECO1_FINAL_GDS) $(ECO1_SCAN_PLAN)
	@echo "eco_stage: $(ECO1_FINAL_ODB), $(ECO1_FINAL_GDS) and $(ECO1_SCAN_PLAN) are built"

eco_stage_clean:
	rm -rf $(ECO1_RESULTS) $(ECO1_FINAL) $(ECO1_LOGS) $(ECO1_ORFS_HOME) $(ECO1)/timing $(ECO1)/clocks $(ECO1)/scan_flush $(ECO1)/reset_x $(ECO1)/tmp

# slack per mode and corner, before (the start database and its SPEF) and after
ECO1_TIMING = $(ECO1)/timing
ECO1_TIMING_CASES = $(foreach corner,$(ECO1_CORNERS),func_$(corner) shift_$(corner))
eco1_timing_sdc = $(if $(filter shift,$(1)),$(ROUTE_ECO_SHIFT_SDC),constraints/anthem_mlse_$(1).sdc)
$(ECO1_TIMING)/before_%.txt: $(ECO1_START_ODB) $(ECO1_START_SPEF) $(ECO1_SCRIPTS)/timing.tcl
	mkdir -p $(ECO1_TIMING)
	ECO1_IN=$(ECO1_START_ODB) ECO1_SPEF=$(ECO1_START_SPEF) ECO1_CORNER=$(lastword $(subst _, ,$*)) \
	  ECO1_SDC=$(call eco1_timing_sdc,$(firstword $(subst _, ,$*))) ECO1_RECORD=$@.tmp \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_MEASURE_THREADS) $(ECO1_SCRIPTS)/timing.tcl > $(ECO1_TIMING)/before_$*.log 2>&1
	mv $@.tmp $@
$(ECO1_TIMING)/after_%.txt: $(ECO1_FINAL_ODB) $(ECO1_FINAL_SPEF) $(ECO1_SCRIPTS)/timing.tcl
	mkdir -p $(ECO1_TIMING)
	ECO1_IN=$(ECO1_FINAL_ODB) ECO1_SPEF=$(ECO1_FINAL_SPEF) ECO1_CORNER=$(lastword $(subst _, ,$*)) \
	  ECO1_SDC=$(call eco1_timing_sdc,$(firstword $(subst _, ,$*))) ECO1_RECORD=$@.tmp \
	  $(STEP_TIME) $(ECO1_OPENROAD) -threads $(ECO1_MEASURE_THREADS) $(ECO1_SCRIPTS)/timing.tcl > $(ECO1_TIMING)/after_$*.log 2>&1
	mv $@.tmp $@
# four sessions of two threads at a time: make -j4 eco_timing
eco_timing: $(foreach case,$(ECO1_TIMING_CASES),$(ECO1_TIMING)/before_$(case).txt $(ECO1_TIMING)/after_$(case).txt)

# the leaf that the new flops hang on, at SS in func mode, and the hold of the
# SI pins that the scan step changed, at FF in shift mode (the flow's view),
# on the start database and on the final one
ECO1_LEAF_CASES = before_SS_func after_SS_func before_FF_shift after_FF_shift
eco_leaf_report: $(ECO1_FINAL_ODB) $(ECO1_FINAL_SPEF)
	mkdir -p $(ECO1_TIMING)
	for case in $(ECO1_LEAF_CASES); do \
	  side=$${case%%_*}; rest=$${case#*_}; corner=$${rest%_*}; mode=$${rest#*_}; \
	  odb=$(ECO1_START_ODB); spef=$(ECO1_START_SPEF); \
	  if [ $$side = after ]; then odb=$(ECO1_FINAL_ODB); spef=$(ECO1_FINAL_SPEF); fi; \
	  sdc=constraints/anthem_mlse_func.sdc; if [ $$mode = shift ]; then sdc=$(ROUTE_ECO_SHIFT_SDC); fi; \
	  ECO1_IN=$$odb ECO1_SPEF=$$spef ECO1_CORNER=$$corner ECO1_SDC=$$sdc \
	    ECO1_SCAN_RECORD=$(ECO1_RESULTS)/6_eco_4_scan.txt ECO1_RECORD=$(ECO1_TIMING)/leaf_$$case.txt \
	    $(ECO1_OPENROAD) -threads $(ECO1_THREADS) $(ECO1_SCRIPTS)/leaf_report.tcl > $(ECO1_TIMING)/leaf_$$case.log 2>&1 || exit 1; \
	done
	head -n 100 $(ECO1_TIMING)/leaf_*.txt

# the project's clock report on the ECO's final database, one corner a session;
# it fails on a verdict other than ok at any corner (clock_report_verdict in
# the Makefile)
eco_clock_report: $(ECO1_FINAL_ODB) $(ECO1_FINAL_SPEF)
	mkdir -p $(ECO1)/clocks
	status=0; \
	for corner in SS TT FF; do \
	  CLOCK_REPORT_ODB=$(ECO1_FINAL_ODB) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_SPEF=$(ECO1_FINAL)/6_final_$$corner.spef \
	  CLOCK_REPORT_LIBS="$(call corner_libs,$${corner})" \
	  $(OPENROAD) -threads $(ECO1_THREADS) -exit -no_splash flow/clock_report.tcl > $(ECO1)/clocks/final_$$corner.txt || status=1; \
	done; \
	grep -h -A1 "^clk_" $(ECO1)/clocks/final_*.txt; \
	for corner in SS TT FF; do \
	  $(call clock_report_verdict,$(ECO1)/clocks/final_$$corner.txt,$$corner) || status=1; \
	done; \
	exit $$status

# scan flush on the ECO netlist with the updated chain plan
ECO1_SCAN_NETLIST = $(ECO1_FINAL)/6_final_scan.v
eco_scan_flush: $(ECO1_FINAL_ODB) $(ECO1_SCAN_PLAN)
	ANTHEM_ODB=$(ECO1_FINAL_ODB) ANTHEM_NETLIST=$(ECO1_SCAN_NETLIST) $(OPENROAD) -exit -no_splash flow/write_netlist.tcl
	SCAN_FLUSH_THREADS=8 scripts/scan_flush.sh $(ECO1_SCAN_NETLIST) $(ECO1_SCAN_PLAN) $(ECO1)/scan_flush

# four-state reset simulation on the ECO netlist, as reset_x_final runs it
# The bench is the frozen design's; the patched RTL adds no reset. Its
# +fail_run_check=1 also judges e_dec in words 29 to 31 (record bits 5:0:
# bit 5 and fail_run) of the func run's first two records, those of blocks 0
# and 2, each the first after a reset: known and 0 (design review ECO-12).
# Two runs, each from rst_n low at time 0: for 8 cycles, the power-up reset,
# func and shift as reset_x_final; for 4 cycles, the shortest low time from
# power-up that the specification (Reset, Power-up) gives as passing on a
# netlist, func alone (the shift run holds rst_n high). Both run even when the
# first fails; the target fails when either does.
eco_reset_x: $(ECO1_FINAL_ODB) $(ECO1_SCAN_PLAN)
	ANTHEM_ODB=$(ECO1_FINAL_ODB) ANTHEM_NETLIST=$(ECO1_SCAN_NETLIST) $(OPENROAD) -exit -no_splash flow/write_netlist.tcl
	status=0; \
	RESET_X_ARGS="+reset_cycles=$(RESET_X_POWER_UP_CYCLES) +fail_run_check=1" RESET_X_BUILD=$(ECO1)/reset_x/low_$(RESET_X_POWER_UP_CYCLES) \
	  scripts/reset_x_sim.sh netlist $(ECO1_SCAN_NETLIST) $(ECO1_SCAN_PLAN) || status=1; \
	RESET_X_ARGS="+reset_cycles=4 +fail_run_check=1" RESET_X_RUNS=func RESET_X_BUILD=$(ECO1)/reset_x/low_4 \
	  scripts/reset_x_sim.sh netlist $(ECO1_SCAN_NETLIST) $(ECO1_SCAN_PLAN) || status=1; \
	exit $$status

# layout pictures of the ECO's final database: cells by unit with wires, and
# the small picture with the spare cells and ECO 1's cells marked
# (flow/layout_image_view.tcl, ANTHEM_MARK_CHANGES)
ECO1_IMAGES = $(ECO1)/images
eco_layout_image: $(ECO1_FINAL_ODB)
	mkdir -p $(ECO1_IMAGES)
	ANTHEM_ODB=$(ECO1_FINAL_ODB) ANTHEM_PNG=$(ECO1_IMAGES)/final.png ANTHEM_SHOW_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/save_layout_image.tcl
	ANTHEM_ODB=$(ECO1_FINAL_ODB) ANTHEM_PNG=$(ECO1_IMAGES)/final_marked_small.png ANTHEM_PIXELS=900 ANTHEM_MARK_CHANGES=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/save_layout_image.tcl

# the stage's figures in runs/eco1
eco_report: eco_stage eco_timing
	mkdir -p runs/eco1
	$(PYTHON) eco/eco_report.py --start-def $(ECO1_START_DEF) --final-def $(ECO1_FINAL_DEF) --results $(ECO1_RESULTS) \
	  --logs $(ECO1_LOGS) --timing $(ECO1_TIMING) --diff $(ECO1_DIFF) --out runs/eco1/report.txt

# the ECO's sign-off: the stage, sign-off's full run of
# signoff/anthem_mlse_eco1.toml (recorded in runs/signoff.csv), then the
# project's reports on the final database: clock report at SS, TT and FF,
# scan flush through every chain, four-state reset run, slack before and
# after. A failing report does not stop the others; the target then ends
# with an error after naming it. make signoff runs this after the frozen
# design's sign-off.
ECO1_SIGNOFF_THREADS = 15
.PHONY: eco_signoff eco_synth_spares
# ECO 1's synthesized netlist with the frozen design's spare cells, which
# sign-off's equiv reads as files.synth (the Makefile's synth_spares)
ECO1_SYNTH_SPARES = $(ECO1_SYNTH)/1_3_synth_spares.v
eco_synth_spares:
	$(MAKE) synth_spares
	$(PYTHON) scripts/spare_netlist.py add --netlist $(ECO1_NETLIST) --spares $(SPARE_LIST) --out $(ECO1_SYNTH_SPARES)

eco_signoff:
	$(MAKE) eco_stage
	$(MAKE) eco_synth_spares
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(ECO1_SIGNOFF_THREADS) --record
	report_status=0; \
	for report in eco_clock_report eco_scan_flush eco_reset_x eco_timing eco_leaf_report eco_layout_image; do \
	  $(MAKE) $$report || { echo "eco_signoff: $$report failed"; report_status=1; }; \
	done; \
	exit $$report_status
