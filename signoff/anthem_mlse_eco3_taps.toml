# ANTHEM-MLSE ECO 3 (release 1.4.2): the patched copy at another tap count,
# for sign-off's design and bench checks alone
# The specification (Parameters) accepts FFE_TAPS odd from 23 to 39. The
# bench holds twelve runs and overrides no parameter, and the design stands
# in it once, at its default of 23 taps (signoff/anthem_mlse_eco3.toml). Runs
# taps39 and taps33 therefore judge a design of their own:
# build/eco3/src/design_t<taps>.json, written by eco/design_taps.py (make
# eco3_taps), whose top anthem_mlse_taps (tb/anthem_mlse_taps.sv of the copy)
# holds anthem_mlse at FFE_TAPS = taps. The layout is the 23-tap design's, so
# only design and bench apply: make eco3_taps runs
#   signoff run signoff/anthem_mlse_eco3_taps.toml -D taps=39 --only design,bench
# and the same with taps=33.

include = "signoff/anthem_mlse.limits.toml"
name = "anthem_mlse_eco3_taps$taps"
design = "build/eco3/src/design_t$taps.json"

[vars]
taps = "39"

# The kit's SRAM model ORs a write into the old word; the project's model writes plainly.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]
