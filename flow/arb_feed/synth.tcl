# ------------------------------------------------------------------------------
# synth.tcl : arb_feed synthesis with inferred clock gates
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays
# Unpacked register arrays become flops word by word before synthesis. Its
# memory passes would join two words into one wide word or pull a register
# into a read port, and leave flops named after word 0 or numbered, which
# the rtl check can only match by behaviour.
yosys proc
memory -nowiden -nordff

# Coarse and fine synthesis
set synth_args [list -top $::env(DESIGN_NAME) -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run :fine
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth {*}$synth_args -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Flops are named after the register they hold, so timing paths can be read.
yosys rename -wire -suffix _reg t:\$_*DFF*

# Clock gates
# Every register set that shares an enable gets one ICG. SE is tied low here
# and moved to scan_en by the scan stage.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# Flip-flops and latches
techmap -map $::env(LATCH_MAP_FILE)
set dff_liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $dff_liberty {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
