source scripts/clock_wires.tcl

read_db $::env(CLOCK_WIRES_DB)
set count [write_clock_wires [ord::get_db_block] $::env(CLOCK_WIRES_PORT) $::env(CLOCK_WIRES_OUT)]
puts "clock wires: $count nets of $::env(CLOCK_WIRES_DB) written to $::env(CLOCK_WIRES_OUT)"
