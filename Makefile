# ANTHEM-MLSE build

# Every target runs from the project's root. ORFS keeps one database per stage
# under build/flow/results.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON   ?= python3
OPENROAD ?= openroad
SIGNOFF  ?= signoff

CONFIG       = signoff/anthem_mlse.toml
FLOW_CONFIG  = flow/config.mk
WORK_HOME    = build/flow
RESULTS      = $(WORK_HOME)/results/asap7/anthem_mlse/base
LOGS         = $(WORK_HOME)/logs/asap7/anthem_mlse/base
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/stage.mk
include eco/eco2_stage.mk
include eco/eco3_stage.mk
include flow/handoff.mk
include flow/reset_x.mk
ANTHEM_FLOW_SDC = constraints/anthem_mlse_flow.sdc
NETLIST      = $(RESULTS)/1_2_yosys.v
PLACED_ODB   = $(RESULTS)/3_place.odb
PLACED_DEF   = $(RESULTS)/3_5_place_dp.def
FLOORPLAN    = build/floorplan
MEASURE      = build/measure
EARLY        = build/early

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS    = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF     = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin; without it flops map to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# limits of the project's own measures
# Utilization starts at 54% in the floorplan; ports, ties, taps and repair
# may add up to 11 points by the end of placement.
MAX_CELLS           = 50000
MAX_SLVT_PCT        = 32
MAX_UTILIZATION_PCT = 65

.PHONY: all synth floorplan place cts cts_hold cts_resume route finish route_hold_eco route_eco_measure route_eco_repair final_names clock_report_cts clock_report_final clock_report_bad scan_flush_final early measure measure_cells measure_utilization measure_slvt measure_slvt_final
.PHONY: power_breakdown synth_spares check_floorplan check_floorplan_spares_bad spare_report spare_report_bad scan_flush scan_flush_cts layout_image test ci signoff clean reset_x_final clock_gating_report_final placed_database cts_database final_database

.DEFAULT_GOAL := all
all: place

# synthesis
synth:
	$(ORFS) synth

# floorplan from the synthesized netlist
floorplan: synth
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --lef $(CELL_LEFS) $(SRAM_LEF) --out $(FLOORPLAN)
	$(ORFS) floorplan

# global placement, resizing and legalization
place: floorplan
	$(ORFS) place

# clock trees (flow/clock_trees.tcl), setup repair, then the hold ECO
cts: place
	$(ORFS) cts
	$(MAKE) cts_hold

# hold ECO on the trees' database, one corner a session: FF, then SS
# flow/eco_hold.tcl puts buffers in front of scan inputs that miss hold by
# the margin at each corner. The FF session records the other endpoints'
# misses; the SS session sizes their chains for both corners within each
# pin's setup slack at SS. Its result replaces the copy of 4_1_cts.odb that
# ORFS made, so the next stage starts from it.
# Data and SRAM inputs take 10 ps, as scan inputs do. On release 1.0 the
# placement estimate's error against the final extraction on these endpoints
# was -0.6 ps at the median and -10.5 ps at the 5th percentile; the routed ECO
# takes that tail. On release 1.1's placement (run 2681069) a margin of 10 ps
# gave 2,454 hold buffers after the tree, 20 ps gave 4,294.
HOLD_MARGIN = 10
# Scan inputs: after flow/scan_reorder.tcl most hops stay on one leaf net.
SCAN_HOLD_MARGIN = 10
ECO_THREADS = 8
# the end line of ORFS's own step logs, which scripts/stage_times.py reads
STEP_TIME   = /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'
HOLD_ECO    = $(RESULTS)/4_2_hold_ss.odb
cts_hold: $(HOLD_ECO)
$(HOLD_ECO): $(RESULTS)/4_1_cts.odb flow/eco_hold.tcl
	ECO_HOLD_IN=$(RESULTS)/4_1_cts.odb ECO_HOLD_OUT=$(RESULTS)/4_2_hold_ff.odb ECO_HOLD_CORNER=FF \
	  ECO_HOLD_SDC=$(ANTHEM_FLOW_SDC) ECO_HOLD_MARGIN=$(HOLD_MARGIN) ECO_HOLD_SCAN_MARGIN=$(SCAN_HOLD_MARGIN) ECO_HOLD_RECORD=$(RESULTS)/4_2_hold_ff_other.txt \
	  $(STEP_TIME) $(OPENROAD) -threads $(ECO_THREADS) -exit -no_splash flow/eco_hold.tcl > $(LOGS)/4_2_hold_ff.log 2>&1
	ECO_HOLD_IN=$(RESULTS)/4_2_hold_ff.odb ECO_HOLD_OUT=$(HOLD_ECO) ECO_HOLD_CORNER=SS \
	  ECO_HOLD_SDC=$(ANTHEM_FLOW_SDC) ECO_HOLD_MARGIN=$(HOLD_MARGIN) ECO_HOLD_SCAN_MARGIN=$(SCAN_HOLD_MARGIN) ECO_HOLD_GUARDED_FROM=$(RESULTS)/4_2_hold_ff_other.txt \
	  $(STEP_TIME) $(OPENROAD) -threads $(ECO_THREADS) -exit -no_splash flow/eco_hold.tcl > $(LOGS)/4_2_hold_ss.log 2>&1
	cp $(HOLD_ECO) $(RESULTS)/4_cts.odb

# the CTS step's repair again, from its snapshot, keeping the trees
cts_resume:
	$(ORFS) run RUN_SCRIPT=flow/resume_cts.tcl RUN_LOG_NAME_STEM=4_1_cts_resume
	$(ORFS) cts

# global route with repair, then detailed route
# Routing takes 12 of the machine's 15 threads, leaving three for reports; the
# count is pinned, since the detailed router's result follows it.
ROUTE_THREADS = 12
route: cts
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) route

# fill, the final database and its GDS
# flow/eco_rename.tcl then takes the brackets out of names that OpenROAD made
# from ports, which sign-off's parasitics could not match (run full-pass), and
# the GDS is streamed again from the renamed DEF.
# The ECO and the renaming run once for each routed database: the stamp is
# newer than 5_2_route.odb once they are done, so that targets that need the
# final database (clock_report_final, scan_flush_final) do not run them again.
# ORFS's finish target streams the GDS again on every call, since its GDS rule
# has a phony prerequisite (check-klayout); on a copy of run
# release-1.1-check's build, make layout_image changed the signed-off
# 6_final.gds's hash so. Its other goals are asked for by name here, and the
# GDS is streamed only when it is missing or older than the DEF it comes from,
# that is when ORFS's report has written a new DEF.
FINAL_STAMP = $(RESULTS)/6_final_eco.stamp
FINAL_GDS   = $(RESULTS)/6_final.gds
finish: route
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) $(LOGS)/6_report.log $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc
	if [ ! -f $(FINAL_GDS) ] || [ $(FINAL_DEF) -nt $(FINAL_GDS) ]; then \
	  $(ORFS) gds; \
	fi
	$(ORFS) elapsed
	$(MAKE) $(FINAL_STAMP)

$(FINAL_STAMP): $(RESULTS)/5_2_route.odb
	$(MAKE) route_hold_eco
	$(MAKE) final_names
	touch $@

# hold and slew ECO on the routed database, the last pass of the repair
# flow/eco_route_hold.tcl times 6_final.odb with the final report's
# parasitics in each sign-off mode at FF and at SS, one mode and corner a
# session, four sessions side by side. Where an endpoint is under the hold
# margin, or a net over the slew limit at SS, it edits the routed database
# before fill, 5_2_route.odb (kept as 5_2_route_before_eco_rN.odb), and routes
# what changed; ORFS then fills and reports again. A buffer on a long net
# reroutes it, so a round's gain is known only from the next measure: the ECO
# runs in rounds until a measure finds nothing, at most ROUTE_ECO_ROUNDS
# repairs.
ROUTE_ECO_MARGIN = 5
ROUTE_ECO_ROUNDS = 3
ROUTE_ECO_CASES  = FF_func FF_shift SS_func SS_shift
# Nets over this slew at SS in func mode get a buffer beside their driver;
# the library's limit is 320 ps.
ROUTE_ECO_SLEW_LIMIT = 300
ROUTE_ECO_ROUND ?= 1
ROUTE_ECO_STEM   = $(RESULTS)/6_hold_eco_r$(ROUTE_ECO_ROUND)
ROUTE_ECO_SLEW_RECORD = $(RESULTS)/6_slew_eco_r$(ROUTE_ECO_ROUND)_SS_func.txt
ROUTE_ECO_MEASURE_THREADS = 2
# The shift sessions read the flow's view of shift mode, which times every
# register that sign-off's shift mode times; anthem_mlse_shift.sdc as it
# stands leaves all but 7 of 11,199 untimed in OpenSTA (the view's file gives
# the reason).
ROUTE_ECO_SHIFT_SDC = constraints/anthem_mlse_shift_flow.sdc

route_hold_eco:
	for round in $$(seq 1 $(ROUTE_ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory route_eco_measure ROUTE_ECO_ROUND=$$round || exit 1; \
	  for case in $(ROUTE_ECO_CASES); do \
	    if [ ! -f $(RESULTS)/6_hold_eco_r$${round}_$$case.txt ]; then echo "route_hold_eco: no record of $$case"; exit 1; fi; \
	  done; \
	  if [ ! -f $(RESULTS)/6_slew_eco_r$${round}_SS_func.txt ]; then echo "route_hold_eco: no slew record"; exit 1; fi; \
	  if ! cat $(RESULTS)/6_hold_eco_r$${round}_*.txt $(RESULTS)/6_slew_eco_r$${round}_SS_func.txt | grep -q .; then \
	    echo "route_hold_eco: round $$round: no endpoint under $(ROUTE_ECO_MARGIN) ps at FF or SS, no net over $(ROUTE_ECO_SLEW_LIMIT) ps"; \
	    break; \
	  fi; \
	  $(MAKE) --no-print-directory route_eco_repair ROUTE_ECO_ROUND=$$round || exit 1; \
	done

route_eco_measure:
	pids=""; \
	for case in $(ROUTE_ECO_CASES); do \
	  corner=$${case%_*}; mode=$${case#*_}; slew_record=""; \
	  if [ $$case = SS_func ]; then slew_record=$(ROUTE_ECO_SLEW_RECORD); fi; \
	  sdc=constraints/anthem_mlse_$$mode.sdc; \
	  if [ $$mode = shift ]; then sdc=$(ROUTE_ECO_SHIFT_SDC); fi; \
	  ECO_ROUTE_STEP=measure ECO_ROUTE_IN=$(FINAL_ODB) ECO_ROUTE_SPEF=$(FINAL_SPEF) ECO_ROUTE_CORNER=$$corner \
	  ECO_ROUTE_SDC=$$sdc ECO_ROUTE_MARGIN=$(ROUTE_ECO_MARGIN) \
	  ECO_ROUTE_RECORD=$(ROUTE_ECO_STEM)_$$case.txt \
	  ECO_ROUTE_SLEW_RECORD=$$slew_record ECO_ROUTE_SLEW_LIMIT=$(ROUTE_ECO_SLEW_LIMIT) \
	  $(STEP_TIME) $(OPENROAD) -threads $(ROUTE_ECO_MEASURE_THREADS) -exit -no_splash flow/eco_route_hold.tcl \
	    > $(LOGS)/6_hold_eco_r$(ROUTE_ECO_ROUND)_$$case.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

route_eco_repair:
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_before_eco_r$(ROUTE_ECO_ROUND).odb
	ECO_ROUTE_STEP=repair ECO_ROUTE_ROUND=$(ROUTE_ECO_ROUND) \
	  ECO_ROUTE_IN=$(RESULTS)/5_2_route_before_eco_r$(ROUTE_ECO_ROUND).odb ECO_ROUTE_OUT=$(RESULTS)/5_2_route.odb \
	  ECO_ROUTE_SDC=$(ANTHEM_FLOW_SDC) ECO_ROUTE_MARGIN=$(ROUTE_ECO_MARGIN) \
	  ECO_ROUTE_RECORDS="$(foreach case,$(ROUTE_ECO_CASES),$(firstword $(subst _, ,$(case))) $(ROUTE_ECO_STEM)_$(case).txt)" \
	  ECO_ROUTE_SLEW_RECORDS=$(ROUTE_ECO_SLEW_RECORD) \
	  $(STEP_TIME) $(OPENROAD) -threads $(ROUTE_THREADS) -exit -no_splash flow/eco_route_hold.tcl \
	    > $(LOGS)/6_hold_eco_r$(ROUTE_ECO_ROUND)_repair.log 2>&1
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_3_fillcell do-5_route do-finish

final_names:
	ECO_RENAME_IN=$(RESULTS)/6_final.odb ECO_RENAME_OUT=$(RESULTS)/6_final.odb \
	  ECO_RENAME_DEF=$(RESULTS)/6_final.def ECO_RENAME_NETLIST=$(RESULTS)/6_final.v \
	  $(OPENROAD) -exit -no_splash flow/eco_rename.tcl > $(LOGS)/6_2_rename.log 2>&1
	$(ORFS) do-gds

# Reports read a stage's database as it stands once it is built
# Through the stage's own target, a report would call ORFS again: finish
# streams the GDS anew, and every stage rebuilds from synthesis when a source
# is newer than the build, as in a fresh checkout beside a copied build. Either
# rewrites what sign-off judged. A report therefore builds its stage only when
# one of the stage's files is missing; make place, cts or finish brings a
# build up to its sources. The final files are those of [files] in
# signoff/anthem_mlse.toml and the DEF, netlist and parasitics read with them.
PLACED_FILES = $(NETLIST) $(PLACED_ODB) $(PLACED_DEF) $(SCAN_PLAN)
CTS_FILES    = $(CTS_ODB)
FINAL_FILES  = $(NETLIST) $(FINAL_ODB) $(FINAL_GDS) $(FINAL_DEF) $(RESULTS)/6_final.v $(FINAL_SPEF) $(FINAL_STAMP)
# the files of a list that do not exist, one a line
missing_files = for file in $(1); do if [ ! -f $$file ]; then echo $$file; fi; done

placed_database:
	if [ -n "$$($(call missing_files,$(PLACED_FILES)))" ]; then \
	  $(MAKE) place; \
	else \
	  echo "placed_database: $(PLACED_ODB) is built; read as it stands"; \
	fi

cts_database:
	if [ -n "$$($(call missing_files,$(CTS_FILES)))" ]; then \
	  $(MAKE) cts; \
	else \
	  echo "cts_database: $(CTS_ODB) is built; read as it stands"; \
	fi

# A routed database that the ECO has not finished (5_2_route.odb newer than
# the stamp) is no final database either.
final_database:
	if [ -n "$$($(call missing_files,$(FINAL_FILES)))" ] || [ $(RESULTS)/5_2_route.odb -nt $(FINAL_STAMP) ]; then \
	  $(MAKE) finish; \
	else \
	  echo "final_database: $(FINAL_ODB) is built; read as it stands"; \
	fi

# the project's clock report, one corner a session
# Placed trees are judged on the placement estimate with M5 clock wires;
# the final database on its extracted parasitics.
CTS_ODB     = $(RESULTS)/4_cts.odb
FINAL_ODB   = $(RESULTS)/6_final.odb
FINAL_SPEF  = $(RESULTS)/6_final.spef
CLOCKS      = build/clocks
LIB_DIR     = $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB    = $(LIB_DIR)/fakeram7_256x32.lib
# the platform's own file versions (config.mk of asap7)
LIB_VERSIONS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
               SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
corner_libs = $(foreach vt,L R SL,$(foreach file,$(LIB_VERSIONS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)VT_$(1),$(file)))) $(SRAM_LIB)

# The report exits 1 on a verdict other than ok (insertion, skew within a
# clock, skew at a crossing register pair) or a section it could not compute,
# and its last line names each miss. Every corner's report is written; the
# target prints each last line and fails when a session failed or its last
# line is no PASS: $(call clock_report_verdict,REPORT,CORNER)
clock_report_verdict = echo "$(2): $$(tail -n 1 $(1))"; tail -n 1 $(1) | grep -q '^Clock report: PASS'

clock_report_cts: cts_database
	mkdir -p $(CLOCKS)
	status=0; \
	for corner in SS TT FF; do \
	  CLOCK_REPORT_ODB=$(CTS_ODB) CLOCK_REPORT_CORNER=$$corner \
	  CLOCK_REPORT_RC=flow/clock_rc_m5.tcl \
	  CLOCK_REPORT_LIBS="$(call corner_libs,$${corner})" \
	  $(OPENROAD) -threads 4 -exit -no_splash flow/clock_report.tcl > $(CLOCKS)/cts_$$corner.txt || status=1; \
	  $(call clock_report_verdict,$(CLOCKS)/cts_$$corner.txt,$$corner) || status=1; \
	done; \
	exit $$status

clock_report_final: final_database
	mkdir -p $(CLOCKS)
	status=0; \
	for corner in SS TT FF; do \
	  CLOCK_REPORT_ODB=$(FINAL_ODB) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_SPEF=$(FINAL_SPEF) \
	  CLOCK_REPORT_LIBS="$(call corner_libs,$${corner})" \
	  $(OPENROAD) -threads 4 -exit -no_splash flow/clock_report.tcl > $(CLOCKS)/final_$$corner.txt || status=1; \
	  $(call clock_report_verdict,$(CLOCKS)/final_$$corner.txt,$$corner) || status=1; \
	done; \
	exit $$status

# the clock report on three small cases at SS (tests/cases/clock_report),
# each placed from its netlist, with the design's root gate names and clocks
# (case.sdc): 'good' passes, 'bad' fails on clk_core's insertion and skew and
# on the skew of every crossing pair, 'crossing' on the pairs' skew alone.
# The target passes only when each report ends so. It needs no flow database.
CLOCK_REPORT_BAD = build/clock_report_bad
CLOCK_CASES      = tests/cases/clock_report
clock_report_bad:
	mkdir -p $(CLOCK_REPORT_BAD)
	for variant in good bad crossing; do \
	  $(PYTHON) $(CLOCK_CASES)/make_netlist.py --variant $$variant --out $(CLOCK_REPORT_BAD)/$$variant.v || exit 1; \
	  CASE_NETLIST=$(CLOCK_REPORT_BAD)/$$variant.v CASE_ODB=$(CLOCK_REPORT_BAD)/$$variant.odb \
	    $(OPENROAD) -exit -no_splash $(CLOCK_CASES)/build_case.tcl > $(CLOCK_REPORT_BAD)/build_$$variant.log 2>&1 || \
	    { tail -n 5 $(CLOCK_REPORT_BAD)/build_$$variant.log; exit 1; }; \
	  CLOCK_REPORT_ODB=$(CLOCK_REPORT_BAD)/$$variant.odb CLOCK_REPORT_CORNER=SS CLOCK_REPORT_SDC=$(CLOCK_CASES)/case.sdc \
	    CLOCK_REPORT_LIBS="$(call corner_libs,SS)" \
	    $(OPENROAD) -threads 4 -exit -no_splash flow/clock_report.tcl > $(CLOCK_REPORT_BAD)/$$variant.txt 2>&1; \
	  echo $$? > $(CLOCK_REPORT_BAD)/$$variant.status; \
	  echo "$$variant: exit $$(cat $(CLOCK_REPORT_BAD)/$$variant.status); $$(tail -n 1 $(CLOCK_REPORT_BAD)/$$variant.txt)"; \
	done
	test "$$(cat $(CLOCK_REPORT_BAD)/good.status)" = 0 || { echo "clock_report_bad: the good case fails"; exit 1; }
	grep -qx "Clock report: PASS, all sections computed, every verdict ok" $(CLOCK_REPORT_BAD)/good.txt || \
	  { echo "clock_report_bad: the good case has no PASS line"; exit 1; }
	for variant in bad crossing; do \
	  test "$$(cat $(CLOCK_REPORT_BAD)/$$variant.status)" = 1 || { echo "clock_report_bad: the $$variant case exits 0"; exit 1; }; \
	done
	for line in "clk_core  all" "insertion over 350, skew over 80" \
	            "Clock report: FAIL, 6 verdicts missed: clk_core insertion over 350; clk_core skew over 80; clk_core -> clk_div2 pair skew over 80"; do \
	  grep -F -e "$$line" $(CLOCK_REPORT_BAD)/bad.txt > /dev/null || { echo "clock_report_bad: no line '$$line' in bad.txt"; exit 1; }; \
	done
	grep -qx "Clock report: FAIL, 2 verdicts missed: clk_core -> clk_div2 pair skew over 80; clk_div2 -> clk_core pair skew over 80" \
	  $(CLOCK_REPORT_BAD)/crossing.txt || { echo "clock_report_bad: the crossing case misses otherwise"; exit 1; }
	echo "clock_report_bad: PASS (good passes; bad and crossing fail on the verdicts above)"

# the spare cells of the final database: count and area by kind, each spare
# flop's clock arrival at SS, TT and FF, and their power against the block's
# at TT under a default activity (flow/spare_report.tcl)
# One session a corner, as for the clock report, writes spares_<corner>.txt;
# scripts/spare_arrivals.py joins the flops' arrivals of the three into
# spare_arrivals.txt. It fails when a spare's supply pin is on no supply net,
# when a free spare flop's QN reaches a pin other than a scan SI, or when a
# spare flop has no clock arrival at a corner (flow/spare_report.tcl), and
# when the corners' reports do not hold the same flops.
SPARE_CORNERS = SS TT FF
spare_report: final_database
	mkdir -p $(CLOCKS)
	for corner in $(SPARE_CORNERS); do \
	  SPARE_REPORT_ODB=$(FINAL_ODB) SPARE_REPORT_SPEF=$(FINAL_SPEF) SPARE_REPORT_CORNER=$$corner \
	  SPARE_REPORT_LIBS="$(call corner_libs,$${corner})" \
	  $(OPENROAD) -threads 4 -exit -no_splash flow/spare_report.tcl > $(CLOCKS)/spares_$$corner.txt || \
	  { grep "FAIL" $(CLOCKS)/spares_$$corner.txt; exit 1; }; \
	done
	$(PYTHON) scripts/spare_arrivals.py $(foreach corner,$(SPARE_CORNERS),$(CLOCKS)/spares_$(corner).txt) \
	  --corners $(SPARE_CORNERS) --out $(CLOCKS)/spare_arrivals.txt

# the spare report's checks on the placed database, then on a copy with one
# spare supply pin cut, a free spare flop's QN on a functional input and a
# spare flop's CLK cut (tests/cases/spare_report/break_spares.tcl): the first
# passes, the second fails on exactly those three
SPARE_REPORT_BAD_ODB = $(MEASURE)/spares_report_bad.odb
spare_report_bad: placed_database
	mkdir -p $(MEASURE)
	SPARE_REPORT_ODB=$(PLACED_ODB) SPARE_REPORT_CORNER=TT SPARE_REPORT_LIBS="$(call corner_libs,TT)" \
	  $(OPENROAD) -threads 4 -exit -no_splash flow/spare_report.tcl > $(MEASURE)/spare_report_placed.txt || \
	  { grep FAIL $(MEASURE)/spare_report_placed.txt; echo "spare_report_bad: the placed database fails already"; exit 1; }
	BAD_IN=$(PLACED_ODB) BAD_OUT=$(SPARE_REPORT_BAD_ODB) $(OPENROAD) -exit -no_splash tests/cases/spare_report/break_spares.tcl
	! SPARE_REPORT_ODB=$(SPARE_REPORT_BAD_ODB) SPARE_REPORT_CORNER=TT SPARE_REPORT_LIBS="$(call corner_libs,TT)" \
	  $(OPENROAD) -threads 4 -exit -no_splash flow/spare_report.tcl > $(MEASURE)/spare_report_bad.txt
	for line in "supply pins of spares on no supply net of their kind: 1" "FAIL supply: spare_nand2_i00_0/VDD" \
	            "QN loads other than scan SI pins: 1" "-> spare_inv_i01_0/A" \
	            "FAIL arrival: 1 spare flops without a clock arrival at TT: spare_dff"; do \
	  grep -F -e "$$line" $(MEASURE)/spare_report_bad.txt || { echo "spare_report_bad: no line '$$line'"; exit 1; }; \
	done

# clock-gating setup and hold of every clock gate, by launch and gate clock,
# at SS and FF, one corner a session (flow/clock_gating_report.tcl)
GATING_SPEF ?= $(FINAL_SPEF)
clock_gating_report_final: final_database
	mkdir -p $(CLOCKS)
	for corner in SS FF; do \
	  GATING_ODB=$(FINAL_ODB) GATING_SPEF=$(GATING_SPEF) GATING_CORNER=$$corner \
	  GATING_LIBS="$(call corner_libs,$${corner})" \
	  $(OPENROAD) -threads 4 -exit -no_splash flow/clock_gating_report.tcl > $(CLOCKS)/gating_$$corner.txt || exit 1; \
	done

# sign-off checks on the placed database
early: placed_database
	mkdir -p $(EARLY)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) 2>&1 | tee $(EARLY)/early.log

# the routed layout picture, cells coloured by unit, with wires
IMAGES = build/images
layout_image: final_database
	mkdir -p $(IMAGES)
	ANTHEM_ODB=$(FINAL_ODB) ANTHEM_PNG=$(IMAGES)/final.png ANTHEM_SHOW_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/save_layout_image.tcl
	ANTHEM_ODB=$(FINAL_ODB) ANTHEM_PNG=$(IMAGES)/final_small.png ANTHEM_PIXELS=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/save_layout_image.tcl

# the project's own measures
# Each measure is its own target, so 'make -k measure' reports all four.
measure: measure_cells measure_utilization measure_slvt measure_slvt_final

measure_cells: placed_database
	mkdir -p $(MEASURE)
	$(PYTHON) scripts/count_cells.py $(PLACED_DEF) --max $(MAX_CELLS) | tee $(MEASURE)/cells.txt

measure_utilization: placed_database
	mkdir -p $(MEASURE)
	$(PYTHON) scripts/utilization.py $(PLACED_DEF) --lef $(CELL_LEFS) $(SRAM_LEF) --max $(MAX_UTILIZATION_PCT) | tee $(MEASURE)/utilization.txt

measure_slvt: placed_database
	mkdir -p $(MEASURE)
	$(PYTHON) scripts/slvt_share.py $(PLACED_DEF) --max $(MAX_SLVT_PCT) | tee $(MEASURE)/slvt.txt

# the SLVT share of the final database, clock trees and routed ECO included
FINAL_DEF = $(RESULTS)/6_final.def
measure_slvt_final: final_database
	mkdir -p $(MEASURE)
	$(PYTHON) scripts/slvt_share.py $(FINAL_DEF) --max $(MAX_SLVT_PCT) | tee $(MEASURE)/slvt_final.txt

# power of sign-off's power run by group of cells (scripts/power_breakdown.py)
# It reads the folder of 'signoff run' (build/signoff/anthem_mlse): the power
# check's power/instances.tsv and report.json, and the netlist, parasitics
# and activity that the check used. 0.7 V is the supply of the kit's TT
# Liberty (nom_voltage); clk_core and tck are the clock ports, and the limits
# file gives the fixed power of each SRAM. The target fails when a cell falls
# in no group or the groups miss the report's power_mw by over 0.01 mW.
POWER_RUN = build/signoff/anthem_mlse
power_breakdown:
	mkdir -p $(MEASURE)
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --limits signoff/anthem_mlse.limits.toml \
	  --clock-port clk_core --clock-port tck --supply-v 0.7 | tee $(MEASURE)/power_breakdown.txt

# the placed design against the floorplan and scan targets
check_floorplan: placed_database
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
	  --odb $(PLACED_ODB) --plan $(FLOORPLAN)/floorplan.json --config $(FLOW_CONFIG) \
	  --max-utilization $(MAX_UTILIZATION_PCT)

# the spare checks of check_floorplan on a broken copy of the placed database
# tests/cases/check_floorplan/break_spares.tcl breaks six spare rules (three
# gates lose dont_touch on the way); the target passes only if the check
# fails on each of those lines.
SPARES_BAD_ODB = $(MEASURE)/spares_bad.odb
SPARES_BAD_LOG = $(MEASURE)/check_floorplan_spares_bad.txt
check_floorplan_spares_bad: placed_database
	mkdir -p $(MEASURE)
	BAD_IN=$(PLACED_ODB) BAD_OUT=$(SPARES_BAD_ODB) $(OPENROAD) -exit -no_splash tests/cases/check_floorplan/break_spares.tcl
	! $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
	  --odb $(SPARES_BAD_ODB) --plan $(FLOORPLAN)/floorplan.json --config $(FLOW_CONFIG) \
	  --max-utilization $(MAX_UTILIZATION_PCT) > $(SPARES_BAD_LOG)
	for line in "FAIL every spare gate dont_touch (3 not)" "FAIL every spare gate output open (1 drive a load)" \
	    "FAIL every spare gate input tied low" "FAIL no spare inside an SRAM halo or pin channel (1 found" \
	    "FAIL every island holds the planned gate mix" "FAIL 0 spare flops on div4" \
	    "FAIL every register has a spare flop of its clock within 40 um"; do \
	  grep -F "$$line" $(SPARES_BAD_LOG) || { echo "check_floorplan_spares_bad: no line '$$line'"; exit 1; }; \
	done

# scan chain flush on the placed netlist
PLACED_NETLIST = $(RESULTS)/3_place.v
SCAN_PLAN      = $(RESULTS)/scan_chains.json
scan_flush: placed_database
	ANTHEM_ODB=$(PLACED_ODB) ANTHEM_NETLIST=$(PLACED_NETLIST) $(OPENROAD) -exit -no_splash flow/write_netlist.tcl
	SCAN_FLUSH_THREADS=8 scripts/scan_flush.sh $(PLACED_NETLIST) $(SCAN_PLAN) build/scan_flush

# the synthesized netlist with the spare cells, which sign-off's equiv reads
# as files.synth (signoff/anthem_mlse.toml)
# The spare step (flow/spares.tcl) creates the spare cells after global
# placement, so the synthesized netlist lacks them, and equiv left free spare
# flops of the divided trees undecided (47 in run release-1.4). The spare
# list is read off the placed database: each spare cell with its master, tie
# net, clock domain and scan enable, as the spare step made them. Added to
# the synthesized netlist under the same names, each spare pairs by name with
# its layout instance, and equiv proves that the layout keeps it clocked from
# its domain with its inputs tied.
SPARE_LIST   = $(RESULTS)/3_place_spares.txt
SYNTH_SPARES = $(RESULTS)/1_3_synth_spares.v
synth_spares: placed_database
	ANTHEM_ODB=$(PLACED_ODB) ANTHEM_NETLIST=$(PLACED_NETLIST) $(OPENROAD) -exit -no_splash flow/write_netlist.tcl
	$(PYTHON) scripts/spare_netlist.py list --netlist $(PLACED_NETLIST) --out $(SPARE_LIST)
	$(PYTHON) scripts/spare_netlist.py add --netlist $(NETLIST) --spares $(SPARE_LIST) --out $(SYNTH_SPARES)

# scan chain flush on the netlist after the tree, with the chains reordered by leaf
CTS_NETLIST = $(RESULTS)/4_cts.v
scan_flush_cts: cts_database
	ANTHEM_ODB=$(CTS_ODB) ANTHEM_NETLIST=$(CTS_NETLIST) $(OPENROAD) -exit -no_splash flow/write_netlist.tcl
	SCAN_FLUSH_THREADS=8 scripts/scan_flush.sh $(CTS_NETLIST) $(SCAN_PLAN) build/scan_flush_cts

# scan chain flush on the final netlist
FINAL_NETLIST = $(RESULTS)/6_final_scan.v
scan_flush_final: final_database
	ANTHEM_ODB=$(FINAL_ODB) ANTHEM_NETLIST=$(FINAL_NETLIST) $(OPENROAD) -exit -no_splash flow/write_netlist.tcl
	SCAN_FLUSH_THREADS=8 scripts/scan_flush.sh $(FINAL_NETLIST) $(SCAN_PLAN) build/scan_flush_final


# four-state reset simulation on the final netlist (flow/reset_x.mk)
# The netlist with scan chains is written as for scan_flush_final. The run
# holds rst_n low from time 0 for 8 cycles, the power-up reset of the
# specification (Reset, Power-up), then runs traffic, a second reset and a
# scan shift.
RESET_X_POWER_UP_CYCLES = 8
reset_x_final: final_database
	ANTHEM_ODB=$(FINAL_ODB) ANTHEM_NETLIST=$(FINAL_NETLIST) $(OPENROAD) -exit -no_splash flow/write_netlist.tcl
	RESET_X_ARGS=+reset_cycles=$(RESET_X_POWER_UP_CYCLES) RESET_X_BUILD=build/reset_x/final \
	  scripts/reset_x_sim.sh netlist $(FINAL_NETLIST) $(SCAN_PLAN)

# unit tests of the model and the scripts
test:
	$(PYTHON) -m pytest -q tests model

# continuous integration
# scripts/check_tools.sh stops the run in its first second when a tool is
# missing. Each step prints its wall time, which the README's table gives.
ci_step = start=$$(date +%s); $(2) || exit 1; echo "ci step $(1): $$(( $$(date +%s) - start )) s"
# sign-off's function checks in CI (a variable, since call splits at commas)
CI_CHECKS = lock,design,bench,mutants,coverage
ci:
	scripts/check_tools.sh ci
	$(call ci_step,function,$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_function)
	$(call ci_step,eco_function,$(MAKE) eco_function)
	$(call ci_step,eco_test,$(MAKE) eco_test)
	$(call ci_step,eco_margins,$(MAKE) eco_margins)
	$(call ci_step,eco_frozen_rtl,$(MAKE) eco_frozen_rtl)
	$(call ci_step,eco_frozen_bench,$(MAKE) eco_frozen_bench)
	$(call ci_step,eco2_function,$(MAKE) eco2_function)
	$(call ci_step,eco2_test,$(MAKE) eco2_test)
	$(call ci_step,eco2_on_eco1,$(MAKE) eco2_on_eco1)
	$(call ci_step,eco3_function,$(MAKE) eco3_function)
	$(call ci_step,eco3_taps,$(MAKE) eco3_taps)
	$(call ci_step,eco3_test,$(MAKE) eco3_test)
	$(call ci_step,eco3_on_eco2,$(MAKE) eco3_on_eco2)
	$(call ci_step,eco3_on_eco2_bad,$(MAKE) eco3_on_eco2_bad)
	$(call ci_step,test,$(MAKE) test)
	$(call ci_step,reset_x,$(MAKE) reset_x_rtl)
	$(call ci_step,reset_x_bad,$(MAKE) reset_x_bad)
	$(call ci_step,handoff_interface_bad,$(MAKE) handoff_interface_bad)
	$(call ci_step,clock_report_bad,$(MAKE) clock_report_bad)
	$(call ci_step,place,$(MAKE) place)
	$(call ci_step,early,$(MAKE) early)
	$(call ci_step,check_floorplan,$(MAKE) check_floorplan)
	$(call ci_step,check_floorplan_spares_bad,$(MAKE) check_floorplan_spares_bad)
	$(call ci_step,spare_report_bad,$(MAKE) spare_report_bad)
	$(call ci_step,scan_flush,$(MAKE) scan_flush)

# everything, from a clean checkout to the sign-off verdicts of the frozen
# design (signoff/anthem_mlse.toml), of ECO 1 on its final database
# (signoff/anthem_mlse_eco1.toml, make eco_signoff in eco/stage.mk) and of
# ECO 2, metal only, on ECO 1's (signoff/anthem_mlse_eco2.toml, make
# eco2_signoff in eco/eco2_stage.mk)
# The tool check and the fast tests come before the flow, so that a missing
# tool or a failing test stops the run in its first minutes.
# The run writes its figures to runs/signoff.csv, which is committed.
SIGNOFF_THREADS = 15
# The project's measures include the cell count, which misses its plan of
# 50,000 (listed in signoff/pending as cell_count). Their failure does not
# stop the reports and the sign-off run; make signoff still ends with an
# error when a measure failed, after naming it.
signoff:
	scripts/check_tools.sh signoff
	$(MAKE) test
	$(MAKE) eco_test
	$(MAKE) eco2_test
	$(MAKE) eco3_test
	$(MAKE) reset_x_rtl
	$(MAKE) finish
	$(MAKE) early
	$(MAKE) check_floorplan
	measure_status=0; $(MAKE) -k measure || measure_status=1; \
	$(MAKE) clock_report_cts && \
	$(MAKE) clock_report_final && \
	$(MAKE) clock_gating_report_final && \
	$(MAKE) scan_flush_final && \
	$(MAKE) reset_x_final && \
	$(MAKE) spare_report && \
	$(MAKE) synth_spares && \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --record || exit 1; \
	$(MAKE) eco_signoff || exit 1; \
	$(MAKE) eco2_signoff || exit 1; \
	$(MAKE) eco3_signoff || exit 1; \
	if [ $$measure_status -ne 0 ]; then \
	  echo "make signoff: a project measure failed (build/measure/*.txt); the sign-off run above is complete"; \
	  exit 1; \
	fi

clean:
	rm -rf $(WORK_HOME) $(FLOORPLAN) $(MEASURE) $(EARLY)
