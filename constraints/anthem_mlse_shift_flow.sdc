# ANTHEM-MLSE scan shift mode as OpenSTA times it

# Sign-off reads anthem_mlse_shift.sdc. This view of it steers the flow's hold
# measure on the routed database (flow/eco_route_hold.tcl) and the hand-off's
# flat timing (flow/handoff/flat_timing.tcl), and the hand-off's stand-alone
# shift SDC files are written from it (flow/handoff/write_sdc.py puts the
# lines of anthem_mlse_shift.sdc in place of the source line below).
# anthem_mlse_shift.sdc holds scan_en at 1, and the constant reaches the SE
# pin of every clock gate. The ASAP7 ICG cell's enabled arc from CLK to GCLK
# is a fall arc with the condition ENA + !ENA * SE; once that condition reads
# 1, OpenSTA disables the cell's unconditioned CLK to GCLK arc, which carries
# the rise. On the final database of run release-1.1-check at SS, only the 7
# registers ahead of the three root gates then had a rising clock, and 15
# hold endpoints were timed, against 11,199 registers and 22,850 hold
# endpoints in sign-off's shift mode.
# The gates' SE pins are left unknown before the shift constraints are read,
# so that the constant on scan_en still reaches the scan flops and the
# scan_out gates. On that database the view then times the same registers and
# endpoints as sign-off's shift mode, with the same slacks, and the port
# budgets take sign-off's reference register. A gate whose ENA were held at 1
# would still pass no rise; the measure and the hand-off's SDC check
# (flow/handoff/check_sdc.py) fail on any register left without a rising
# clock.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_logic_dc [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] anthem_mlse_shift.sdc]
