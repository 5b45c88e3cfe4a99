# ECO 3 (release 1.4.2): function side
#
# Two RTL faults of the released function, each mended at its cause; no rule
# of the specification changes. The patches under eco/eco3/ go on top of ECO
# 1's and ECO 2's and apply, in order, to a copy of the project in
# build/eco3/src (eco/copy.sh):
#   01-rtl.patch    RTL: anthem_lms_front's error ring sized from the tap
#                   count; every module's assertions held from test_mode 1
#                   to the first reset after it (simulation-only code)
#   03-tests.patch  bench (+ffe_taps, the scan shift mark, the 23-tap
#                   design or anthem_mlse_taps as dut), tb/anthem_mlse_taps.sv,
#                   the reset_seen probe, the bench runner, vector generator,
#                   vectors of runs taps39, taps33 and scan_shift, and tests
# signoff/anthem_mlse_eco3.toml judges the copy's design.json, with run
# scan_shift as an extra bench; signoff/anthem_mlse_eco3_taps.toml judges
# the copy at 39 and 33 taps (design_t39.json, design_t33.json).

ECO3_DIR      = build/eco3
ECO3_SRC      = $(ECO3_DIR)/src
ECO3_CONFIG   = signoff/anthem_mlse_eco3.toml
ECO3_CHECKS   = lock,design,bench,mutants,coverage
ECO3_PATCHES  = eco/0*.patch eco/eco2/0*.patch eco/eco3/0*.patch
# sign-off's cores and the bench's build jobs (at most 4 beside a flow run)
ECO3_JOBS     = 4
# RTL for eco3_on_eco2; other values show that its check fails
ECO3_ON_ECO2_RTL ?= $(ECO2_SRC)/rtl

# tap counts of runs taps39 and taps33, each a design of its own
ECO3_TAPS     = 39 33

.PHONY: eco3_copy eco3_test eco3_function eco3_taps eco3_on_eco2 eco3_on_eco2_bad eco3_netlist_same eco3_netlist_same_bad

# the patched copy, made again when a patch's or a source file's content changes
eco3_copy:
	ECO_COPY=$(ECO3_SRC) ECO_PATCHES='$(ECO3_PATCHES)' eco/copy.sh

# the copy's unit tests of the model and the scripts, as make test runs them
eco3_test: eco3_copy
	cd $(ECO3_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests model

# sign-off's function checks on the copy
eco3_function: eco3_copy
	$(SIGNOFF) run $(ECO3_CONFIG) --only $(ECO3_CHECKS) -j $(ECO3_JOBS) --out build/signoff/eco3_function

# sign-off's design and bench checks on the copy at 39 and 33 taps
eco3_taps: eco3_copy
	for taps in $(ECO3_TAPS); do \
	  $(PYTHON) eco/design_taps.py $(ECO3_SRC)/design.json --taps $$taps \
	    --wrapper $(ECO3_SRC)/tb/anthem_mlse_taps.sv --out $(ECO3_SRC)/design_t$$taps.json || exit 1; \
	  $(SIGNOFF) run signoff/anthem_mlse_eco3_taps.toml -D taps=$$taps --only design,bench -j $(ECO3_JOBS) \
	    --out build/signoff/eco3_taps$$taps || exit 1; \
	done

# the ECO 3 copy's bench and vectors on ECO 2's RTL and on its own
# (eco/eco3_on_eco2.sh, judged by eco/judge_eco3_on_eco2.py): on ECO 2's RTL
# the twelve runs pass, taps39 and taps33 stop on ring_no_overwrite and
# scan_shift on an assertion in its shift; built without assertions, taps39
# fails from block 4 on and taps33 and scan_shift pass. On ECO 3's RTL every
# run passes, and with the reset_seen probe scan_shift is seen to check its
# blocks with the assertions on again.
eco3_on_eco2: eco2_copy eco3_copy
	ECO_SRC=$(ECO3_SRC) ECO3_OLD_RTL=$(ECO3_ON_ECO2_RTL) ECO3_ON_ECO2_OUT=$(ECO3_DIR)/on_eco2 \
	  ECO_THREADS=$(ECO3_JOBS) eco/eco3_on_eco2.sh

# the same check with ECO 3's RTL in the place of ECO 2's: it must fail, since
# no new case fails there
eco3_on_eco2_bad: eco3_copy
	if ECO_SRC=$(ECO3_SRC) ECO3_OLD_RTL=$(ECO3_SRC)/rtl ECO3_ON_ECO2_OUT=$(ECO3_DIR)/on_eco2_bad \
	    ECO_THREADS=$(ECO3_JOBS) eco/eco3_on_eco2.sh > $(ECO3_DIR)/on_eco2_bad.txt 2>&1; then \
	  cat $(ECO3_DIR)/on_eco2_bad.txt; \
	  echo "eco3_on_eco2_bad: FAIL: the check passed with ECO 3's RTL in the place of ECO 2's"; \
	  exit 1; \
	fi
	grep -F "ECO3 ON ECO2 FAIL" $(ECO3_DIR)/on_eco2_bad.txt
	echo "eco3_on_eco2_bad: PASS: the check fails with ECO 3's RTL in the place of ECO 2's, as it must"

# the 23-tap netlist: each copy synthesized as eco2_synth synthesizes ECO 2's
# (the copy's make synth, flow/synth.tcl, with the RTL files of its
# design.json), and ECO 3's 1_2_yosys.v compared byte for byte with ECO 2's.
# Synthesis writes each cell's source line and column, so the check also
# fails on a moved line of synthesized code.
ECO3_SYNTH_CORES = 4
ECO3_NETLIST_CMP = $(ECO3_DIR)/netlist_same.txt
synth_copy = $(MAKE) -C $(1) synth NUM_CORES=$(ECO3_SYNTH_CORES) \
  RTL_FILES="$$(jq -r '.files[]' $(1)/design.json | sed "s|^$(2)/||" | tr '\n' ' ')"
eco3_netlist_same: eco2_copy eco3_copy
	$(call synth_copy,$(ECO2_SRC),$(ECO2_SRC))
	$(call synth_copy,$(ECO3_SRC),$(ECO3_SRC))
	mkdir -p $(ECO3_DIR)
	sha256sum $(ECO2_SRC)/$(RESULTS)/1_2_yosys.v $(ECO3_SRC)/$(RESULTS)/1_2_yosys.v | tee $(ECO3_NETLIST_CMP)
	cmp $(ECO2_SRC)/$(RESULTS)/1_2_yosys.v $(ECO3_SRC)/$(RESULTS)/1_2_yosys.v
	echo "eco3_netlist_same: ECO 3's 23-tap netlist is byte-identical to ECO 2's" | tee -a $(ECO3_NETLIST_CMP)

# the same comparison on a copy of ECO 3's whose anthem_lms_front.sv has one
# more line at its top: synthesis moves every source line of that unit, so
# the netlists must differ (cmp's status 1; 2, a missing file, fails too)
ECO3_NETLIST_BAD = $(ECO3_DIR)/netlist_bad
eco3_netlist_same_bad: eco2_copy eco3_copy
	rm -rf $(ECO3_NETLIST_BAD)
	mkdir -p $(ECO3_NETLIST_BAD)
	tar --exclude=./build -C $(ECO3_SRC) -cf - . | tar -C $(ECO3_NETLIST_BAD) -xf -
	sed -i '1i // one line more' $(ECO3_NETLIST_BAD)/rtl/anthem_lms_front.sv
	$(call synth_copy,$(ECO2_SRC),$(ECO2_SRC))
	$(call synth_copy,$(ECO3_NETLIST_BAD),$(ECO3_SRC))
	status=0; cmp -s $(ECO2_SRC)/$(RESULTS)/1_2_yosys.v $(ECO3_NETLIST_BAD)/$(RESULTS)/1_2_yosys.v || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "eco3_netlist_same_bad: FAIL: cmp's status is $$status, not 1 (the netlists differ)"; exit 1; \
	fi
	echo "eco3_netlist_same_bad: PASS: the comparison fails with a line moved, as it must"
