# Four-state reset simulation in Icarus (scripts/reset_x_sim.sh)

# reset_x_rtl      the RTL from an all-X start: reset, traffic and a second reset (func run),
#                  and a scan shift (shift run); for make ci.
# reset_x_bad      the same bench on a copy of the RTL with the patch of RESET_X_PATCH applied,
#                  in which u_out's e_stat loses its reset. It succeeds only when the bench
#                  fails on X: a compile error or a missing summary line fails it too.
# reset_x_netlist  a gate netlist with the kit's cell models:
#                    make reset_x_netlist NETLIST=<netlist.v> SCAN_PLAN=<scan_chains.json>
#                  SCAN_PLAN= (empty) judges every scan_out bit from the first shift sample,
#                  which fits a netlist without chains, such as 1_2_yosys.v. For make signoff
#                  on the final database, write the netlist as scan_flush_final does and pass
#                  NETLIST=$(FINAL_NETLIST) SCAN_PLAN=$(SCAN_PLAN).

RESET_X_DIR   = build/reset_x
RESET_X_PATCH = tests/cases/reset_x/out_e_stat_no_reset.patch
RESET_X_BAD   = $(RESET_X_DIR)/bad

.PHONY: reset_x_rtl reset_x_bad reset_x_netlist

reset_x_rtl:
	scripts/reset_x_sim.sh rtl

# The script exits with 1 only when a run ends in a RESET_X FAIL line; 2 means it could not run.
reset_x_bad:
	rm -rf $(RESET_X_BAD)
	mkdir -p $(RESET_X_BAD)/src
	cp -r rtl $(RESET_X_BAD)/src/rtl
	patch --batch --quiet -p1 -d $(RESET_X_BAD)/src < $(RESET_X_PATCH)
	status=0; \
	RESET_X_SOURCES=$(RESET_X_BAD)/src RESET_X_BUILD=$(RESET_X_BAD)/sim \
	  scripts/reset_x_sim.sh rtl > $(RESET_X_BAD)/run.log 2>&1 || status=$$?; \
	cat $(RESET_X_BAD)/run.log; \
	if [ $$status -ne 1 ]; then \
	  echo "reset_x_bad: FAIL: expected the bench to fail its checks (exit status 1), got $$status"; \
	  exit 1; \
	fi; \
	if ! grep -q "^RESET_X FAIL run=func" $(RESET_X_BAD)/run.log || ! grep -q "X FOUND" $(RESET_X_BAD)/run.log; then \
	  echo "reset_x_bad: FAIL: the func run did not fail on an unknown output"; \
	  exit 1; \
	fi; \
	echo "reset_x_bad: PASS: the bench fails on $(RESET_X_PATCH), as it must"

reset_x_netlist:
	@if [ -z "$(NETLIST)" ]; then echo "reset_x_netlist: give NETLIST=<netlist.v>"; exit 1; fi
	scripts/reset_x_sim.sh netlist $(NETLIST) $(SCAN_PLAN)
