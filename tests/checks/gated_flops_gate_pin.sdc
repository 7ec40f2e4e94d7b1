# GATE TEST ENABLE
# A case on the gate's own test enable pin, as a chip-level constraint that
# sweeps every SE pin would set it.
set_case_analysis 1 [get_pins gate/SE]
