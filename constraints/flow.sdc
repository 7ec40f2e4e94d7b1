# FLOW MODE
# The flow leaves scan_en and test_mode free so that shift paths get hold
# repair. No sign-off mode has a setup path from either port, because func
# and shift both hold them by case analysis, so the flow cuts those setup
# paths rather than repair the scan enable tree for a check that never runs.
# With an ideal clock these paths pass, so the stages read this file from
# the clock tree on.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
