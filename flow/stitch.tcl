# Joining the separately synthesized lanes to the top
yosys -import

set top $::env(TOP)
set output $::env(OUTPUT)
set start [clock seconds]

proc step {label} {
    global start
    puts "stitch: $label at [expr {[clock seconds] - $start}] s"
}

# Read the top with the lanes in place of their stubs (scripts/join_parts.py)
set library [exec yosys-config --datdir]/lattice
read_verilog -lib -specify $library/cells_sim_ecp5.v $library/cells_bb_ecp5.v
read_json $::env(JOINED_JSON)
hierarchy -top $top
step "read"

# Flatten the lanes into the top, keeping the tmr_copy instances as synthesis did
flatten
opt_clean
autoname
hierarchy -check
check -noinit
blackbox =A:whitebox
step "flattened"

write_json $output.json
tee -q -o $output.stat.txt stat -width $top
write_verilog -noattr $output.netlist.v
step "done"
