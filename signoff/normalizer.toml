include = "signoff/normalizer.limits.toml"
design = "designs/normalizer.json"

[files]
synth = "build/normalizer/synth.v"
odb = "build/normalizer/6_final.odb"
gds = "build/normalizer/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/normalizer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/normalizer_shift.sdc"]

# Scan shift: scan_in 40% and scan_out 45% of the shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.053, 4.0]
output_ns = [0.0, 4.5]

# Every port is registered at the edge, so 70% of the period lies outside the partition
# and 5% of the core period is the partner register's clock-to-output. The capture inputs
# alone reach the partition through wire and take their hold inside it, so their budget
# is wider at both edges, and "*" holds what every port meets.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.053, 0.58667]
output_ns = [0.0, 0.74667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.053, 5.5]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cap_valid*", "cap_timestamp*", "cap_descriptor*"]
modes = ["func"]
input_ns = [-0.035, 0.58667]

[[timing.port]]
name = ["cap_valid*", "cap_timestamp*", "cap_descriptor*"]
modes = ["shift"]
input_ns = [-0.035, 5.5]

[[timing.port]]
name = ["sync_*", "merged_time*", "cfg_*", "leaf_credit*", "status_port*", "status_capture", "status_word*"]
modes = ["func"]
input_ns = [0.053, 0.74667]

[[timing.port]]
name = ["sync_*", "merged_time*", "cfg_*", "leaf_credit*", "status_port*", "status_capture", "status_word*"]
modes = ["shift"]
input_ns = [0.053, 7.0]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw core reset, asserted asynchronously and released by the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "while the chains shift, every scan flop takes its scan input, and the raw reset still reaches only the synchronizer's two stages"
