# ANTHEM-MLSE synthesis

# The stock script has no step between flop mapping and its preparation, and
# clock gates must be inferred there; this script follows it otherwise.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# read the canonical RTL
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)

# hold the core gate's enable register
# The core root gate is always open, but its enable must come from a register:
# timing passes no edge through a gate whose enable is a constant. Yosys folds
# a register with a constant input, keep attribute or not, unless its start
# value differs, so the register carries a start value of 0 until it is mapped.
# The clock unit's module name carries its instance path (anthem_clk$...).
setattr -set init 1'b0 {anthem_clk$*/w:core_enable}

# map the RTL's register arrays to registers, one register a word
# synth's memory pass lets memory_share merge an array's constant-address
# writes into wide words, and opt_mem drops the bit columns that no port
# writes: the FFE's delay line became words of 48, 48 and 42 bits, whose
# registers line_sample[1][0] to [5] took the names of the RTL's tap 1 while
# holding tap 8, and the branch-metric energies of each decoder moved to other
# bit positions of their words. Collected and mapped here before any memory
# optimization, every register keeps its RTL word's name and bit. Sign-off's
# rtl check matches registers by these names.
memory_collect
memory_map

# keep the units as modules
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
# flatten the decoder's submodules into the decoder (area plan F2)
# Each kept submodule costs an inverter for every register bit at its ports,
# since the flops have only QN, and ABC maps across the boundaries once they
# go: 4,694 cells fewer in the two decoders. The decoders stay modules, so
# their cells keep the names u_vit_a and u_vit_b.
setattr -mod -unset keep_hierarchy anthem_vit_acs* anthem_vit_bm* anthem_vit_buffer* anthem_vit_traceback*

# map for speed
# SYNTH_ARGS holds -noabc: the generic ABC pass is skipped, and ABC runs once
# below with the delay script and the libraries.
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args

# map the half- and quarter-rate units with plain adders
# The decoders run at 1882 ps and the gradient, the bank update and the
# counters at 3765 ps, so their adders keep yosys's Brent-Kung carry network;
# the Kogge-Stone map below serves the core-clock units only.
select -set slow_units anthem_vit* anthem_lms_grad* anthem_lms_apply* anthem_lms_stats*
memory_map @slow_units
opt -full @slow_units
techmap @slow_units
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# stop on large inferred memories
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# drop simulation-only cells
chformal -remove
delete t:\$print

# name registers after their outputs
yosys rename -wire
opt -purge

# infer clock gates
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
setattr -unset init
opt
setundef -zero

# map logic
# The half- and quarter-rate units map for area at their own period and
# without SLVT cells, which keeps the SLVT share for the core-clock paths.
# flow/abc_area_nf.script maps with ABC's &nf, then buffers and sizes at the
# period as ORFS's abc_area.script does (area plan F1). The period also
# reaches &nf as {D}; a trial of u_lms gave the same map without it. ORFS's script maps with
# 'map', which gave 1.8 times the cells on these multipliers and adders:
# 116,623 cells in all with it, 93,378 with &nf (make synth, F1 alone).
set area_script [file normalize flow/abc_area_nf.script]
set slow_args [list -script $area_script {*}$lib_args {*}$lib_dont_use_args \
  -dont_use *_ASAP7_75t_SL -constr $::env(OBJECTS_DIR)/abc.constr]
abc {*}$slow_args -D 1882 anthem_vit*
abc {*}$slow_args -D 3765 anthem_lms_grad* anthem_lms_apply* anthem_lms_stats*
abc {*}$abc_args * @slow_units %d
splitnets
opt_clean -purge

# check the core gate's enable register
if {$::env(DESIGN_NAME) == "anthem_mlse"} {
  select -assert-min 1 {anthem_clk$*/w:core_enable} %ci6 {anthem_clk$*/t:DFFHQN*} %i
  select -clear
}

# add ties and port buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# report
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
