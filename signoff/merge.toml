include = "signoff/merge.limits.toml"
design = "designs/merge.json"
# The timing audit of the func mode at SS ran past its 60-minute time-out on this machine (a single thread)
patience = 3

[files]
synth = "build/merge/synth.v"
odb = "build/merge/6_final.odb"
gds = "build/merge/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/merge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/merge_shift.sdc"]

# Scan shift: scan_in 40% and scan_out 45% of the shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.053, 4.0]
output_ns = [0.0, 4.5]

# Every port is registered at the edge, so 70% of the period lies outside the partition
# and 5% of the core period is the partner register's clock-to-output. The leaf bus
# comes from the normalizers' output registers over a short wire and takes 50% outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.053, 0.53333]
output_ns = [0.0, 0.74667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.053, 5.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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
