# ------------------------------------------------------------------------------
# synth.tcl : top-level synthesis with inferred clock gates
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The link stations' select flag and the host merge's read pointer have one
# copy for each slice of the data that they select. Equal flops would merge
# into one, so the copies and the flag that they copy are kept.
select -set select_copies \
    link_station*/w:skid_valid link_station*/w:*skid_select host_merge*/w:*read_entry %u %u \
    {%ci1:+[Q]} {t:$dff} %i
select -assert-count 48 @select_copies
setattr -set keep 1 @select_copies

# The clock and reset unit has one reset register for each region and each
# partition. Equal bits of one register merge before any keep applies, and
# one flop drove the reset of all four partitions through 139 ps of wire and
# buffers: flat timing failed setup by 4.7 ps at SS from it into u_feed0
# (metrics14 on top_route_14). The registers are split into single-bit flops
# ahead of synthesis, and those are kept.
select -set reset_copies \
    clock_reset*/w:feed_rst_n clock_reset*/w:line_reset clock_reset*/w:stream_reset \
    clock_reset*/w:control_reset %u %u %u {%ci1:+[Q]} {t:$dff} %i
select -assert-count 4 @reset_copies
techmap @reset_copies
select -set reset_flops \
    clock_reset*/w:feed_rst_n clock_reset*/w:line_reset clock_reset*/w:stream_reset \
    clock_reset*/w:control_reset %u %u %u {%ci1:+[Q]} {t:$_DFF_P_} %i
select -assert-count 7 @reset_flops
setattr -set keep 1 @reset_flops

# ==============================================================================
# Coarse and fine synthesis
# ==============================================================================

# State machines keep their RTL encoding, so that every register of the
# netlist has its RTL partner in the equivalence and register checks.
set synth_args [list -top $::env(DESIGN_NAME) -flatten -noabc -nofsm \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
chformal -remove
delete t:\$print
opt -purge

# The layout tools link the partition by name and read no instance
# parameters. The front end leaves its defaults on the black box instances,
# and none is overridden here, so they are dropped.
set feed_dump [tee -q -s result.string dump t:arb_feed]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $feed_dump] {
    setparam -unset $name t:arb_feed
}

# Flops are named after the register they hold.
yosys rename -wire -suffix _reg t:\$_*DFF*

# ==============================================================================
# Clock gates and flops
# ==============================================================================

# Every register set that shares an enable gets one ICG. SE is tied low here
# and moved to scan_en by the scan stage.
#
# The host merge's valid, full and read pointer flops are left out: their
# enables hold host_tready, which arrives late in the cycle and cannot reach
# a gate's enable in time. Flattening names the valid flop after its port,
# and the count stops synthesis if a name moves.
select -set host_late_enable \
    c:host_tvalid_reg c:u_host_merge.full_reg c:u_host_merge.g_read*.read_entry_reg
select -assert-count 10 @host_late_enable
# Their enables become multiplexers before the pass, which gates a module
# only when the whole of it is selected.
dffunmap -ce-only @host_late_enable
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt
setundef -zero

# ==============================================================================
# Logic mapping
# ==============================================================================

abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ==============================================================================
# Reports and netlist
# ==============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
