include = ["signoff/kigoma.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/kigoma/1_synth.v"
odb = "build/kigoma/6_final.odb"
gds = "build/kigoma/kigoma.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/io.sdc", "constraints/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks.sdc", "constraints/io.sdc", "constraints/scan.sdc"]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "req*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "rsp*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ch*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.390]

# Scan ports get 40% of the period on either side of the chains in each mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched by location after it"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that the tester controls reset during shift"

# POWER
[power]
workload = "test=workload"
