# Synthesis for the LFE5U-85F
yosys -import

set top $::env(TOP)
set output $::env(OUTPUT)
set sources [lsort $::env(SOURCES)]
set start [clock seconds]

proc step {label} {
    global start
    puts "synth: $label at [expr {[clock seconds] - $start}] s"
}

# Declare the device cells to slang. The vendor list lacks the I/O registers and BB, which synth_ecp5 maps to
# TRELLIS_FF with syn_useioff and TRELLIS_IO.
set cells [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v
set options [list -v $cells -v flow/io_cells.v --top $top]
foreach directory $::env(INCLUDES) { lappend options -I $directory }
foreach define $::env(DEFINES) { lappend options -D $define }

# Read every source with slang, keeping the hierarchy that tmr_copy asks for
read_slang {*}$options --best-effort-hierarchy {*}$sources
hierarchy -top $top
step "read"

# Map to the device without PFU multiplexers. Wide-LUT chains made the static placer's legaliser stall at
# 88% of the LUT sites, and they cost only about 1% more LUTs to leave out.
synth_ecp5 -top $top -nowidelut -run :map_luts
step "mapped to gates and flops"
synth_ecp5 -top $top -nowidelut -run map_luts:check
step "mapped to LUTs"

# Finish without the statistics of synth_ecp5, which take longer than the mapping on thousands of kept copies
autoname
hierarchy -check
check -noinit
blackbox =A:whitebox
write_json $output.json
tee -q -o $output.stat.txt stat -width $top
step "written"

# Write the netlist for the smoke test
write_verilog -noattr $output.netlist.v
step "done"
