# ECO 3 (release 1.4.2): the layout side
#
# ECO 3 sizes the FFE gradient's error ring from the tap count, which leaves
# it at four entries at the default FFE_TAPS = 23, and holds simulation-only
# assertion logic in scan shift. Its synthesized netlist at 23 taps is ECO
# 2's byte for byte (eco3_netlist_same, eco/eco3.mk), so its layout is ECO
# 2's final database as it stands, and ECO 3 has no layout step:
#   eco3_synth_spares  ECO 3's netlist with the spare cells that ECO 2 leaves
#                      free, which sign-off's equiv reads as files.synth
#   eco3_signoff       ECO 2's stage (built, or read as it stands), the
#                      netlist check, the runs at 39 and 33 taps
#                      (eco3_taps), then sign-off's full run of
#                      signoff/anthem_mlse_eco3.toml on ECO 2's final
#                      database, recorded in runs/signoff.csv. ECO 2's
#                      reports (eco2_signoff) are the reports of this
#                      database.

ECO3_SYNTH        = $(ECO3_DIR)/synth
ECO3_NETLIST      = $(ECO3_SYNTH)/1_2_yosys.v
ECO3_SYNTH_SPARES = $(ECO3_SYNTH)/1_3_synth_spares.v
ECO3_SIGNOFF_THREADS = 15

.PHONY: eco3_synth_spares eco3_signoff

# eco3_netlist_same has synthesized the copy and found it equal to ECO 2's
eco3_synth_spares: eco3_netlist_same
	mkdir -p $(ECO3_SYNTH)
	cp $(ECO3_SRC)/$(RESULTS)/1_2_yosys.v $(ECO3_NETLIST)
	$(MAKE) synth_spares
	$(PYTHON) scripts/spare_netlist.py add --netlist $(ECO3_NETLIST) --spares $(SPARE_LIST) \
	  --exclude-assign $(ECO2_ASSIGN) --out $(ECO3_SYNTH_SPARES)

eco3_signoff:
	$(MAKE) eco2_stage
	$(MAKE) eco3_synth_spares
	$(MAKE) eco3_taps
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(ECO3_SIGNOFF_THREADS) --record
