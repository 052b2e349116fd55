# Aggregator top, sign-off settings that the base and ECO revisions share

design = "design.json"
patience = 3

# Partitions, as the views written from their routed databases, with the layouts that their own sign-off
# runs passed
[[macro]]
name = "normalizer"
lef = "build/normalizer/views/normalizer.lef"
gds = "build/normalizer/6_final.gds"
lib = { SS = "build/normalizer/views/normalizer_SS.lib", TT = "build/normalizer/views/normalizer_TT.lib", FF = "build/normalizer/views/normalizer_FF.lib" }

[[macro]]
name = "merge"
lef = "build/merge/views/merge.lef"
gds = "build/merge/6_final.gds"
lib = { SS = "build/merge/views/merge_SS.lib", TT = "build/merge/views/merge_TT.lib", FF = "build/merge/views/merge_FF.lib" }

# The normalizers' register files, typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops and stitched into chains 20 and 21 by location after synthesis, and the RTL ties those two outputs low"

# Outputs and inputs that the slave does not use
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the AHB-Lite slave never signals an error, so hresp is always OKAY"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave takes a transfer whenever htrans[1] is 1 (NONSEQ or SEQ) and ignores the burst type and protection attributes"

# Core reset
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_normalizer_*.rst_core_n", "u_merge.rst_core_n"]
reason = "each partition takes the raw core reset into its own reset synchronizer, which its own configuration checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw core reset, asserted asynchronously and released by each level's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "while the chains shift, every scan flop takes its scan input, and the raw reset still reaches only the synchronizers' first two stages"

# Configuration, bus to core
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sender.request", "u_config_sender.bus_reset_flag"]
reason = "four-phase request and the bus reset seen by the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sender.send_buffer"]
reason = "held from the request until the acknowledge returns, and taken under the synchronized request"

# Configuration, core to bus
[[crossing]]
scheme = "synchroniser"
from = ["u_config_receiver.acknowledge", "u_config_receiver.configured", "u_core_reset_sync.pipeline[2]"]
reason = "four-phase acknowledge, the core's configured flag and the core reset seen by the bus domain, each through a two-flop synchronizer"

# Snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot_copy.request", "u_snapshot_capture.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_capture.snapshot_counters", "u_snapshot_capture.snapshot_status", "u_snapshot_capture.snapshot_locked"]
reason = "held from the last word's capture until the next request, and copied under the synchronized acknowledge"

# The chip's bumps on M9, on a 50 um grid for each rail, each where an M9 strap of its rail crosses an M8
# strap of the same rail: VDD at (49.2 + 50i, 49.2 + 50j) um and VSS 25 um west and south of it. Each bump
# feeds the strap under its 16 um pad, taken as up to three points 8 um apart on that strap.
[power]
sources.VDD = [
    ["M9", 49.2, 49.2], ["M9", 49.2, 57.2], ["M9", 49.2, 91.2], ["M9", 49.2, 99.2], ["M9", 49.2, 107.2], ["M9", 49.2, 141.2],
    ["M9", 49.2, 149.2], ["M9", 49.2, 157.2], ["M9", 49.2, 191.2], ["M9", 49.2, 199.2], ["M9", 99.2, 49.2], ["M9", 99.2, 57.2],
    ["M9", 99.2, 91.2], ["M9", 99.2, 99.2], ["M9", 99.2, 107.2], ["M9", 99.2, 141.2], ["M9", 99.2, 149.2], ["M9", 99.2, 157.2],
    ["M9", 99.2, 191.2], ["M9", 99.2, 199.2], ["M9", 149.2, 49.2], ["M9", 149.2, 57.2], ["M9", 149.2, 91.2], ["M9", 149.2, 99.2],
    ["M9", 149.2, 107.2], ["M9", 149.2, 141.2], ["M9", 149.2, 149.2], ["M9", 149.2, 157.2], ["M9", 149.2, 191.2], ["M9", 149.2, 199.2],
    ["M9", 199.2, 49.2], ["M9", 199.2, 57.2], ["M9", 199.2, 91.2], ["M9", 199.2, 99.2], ["M9", 199.2, 107.2], ["M9", 199.2, 141.2],
    ["M9", 199.2, 149.2], ["M9", 199.2, 157.2], ["M9", 199.2, 191.2], ["M9", 199.2, 199.2], ["M9", 249.2, 49.2], ["M9", 249.2, 57.2],
    ["M9", 249.2, 91.2], ["M9", 249.2, 99.2], ["M9", 249.2, 107.2], ["M9", 249.2, 141.2], ["M9", 249.2, 149.2], ["M9", 249.2, 157.2],
    ["M9", 249.2, 191.2], ["M9", 249.2, 199.2], ["M9", 299.2, 49.2], ["M9", 299.2, 57.2], ["M9", 299.2, 91.2], ["M9", 299.2, 99.2],
    ["M9", 299.2, 107.2], ["M9", 299.2, 141.2], ["M9", 299.2, 149.2], ["M9", 299.2, 157.2], ["M9", 299.2, 191.2], ["M9", 299.2, 199.2],
    ["M9", 349.2, 49.2], ["M9", 349.2, 57.2], ["M9", 349.2, 91.2], ["M9", 349.2, 99.2], ["M9", 349.2, 107.2], ["M9", 349.2, 141.2],
    ["M9", 349.2, 149.2], ["M9", 349.2, 157.2], ["M9", 349.2, 191.2], ["M9", 349.2, 199.2], ["M9", 399.2, 49.2], ["M9", 399.2, 57.2],
    ["M9", 399.2, 91.2], ["M9", 399.2, 99.2], ["M9", 399.2, 107.2], ["M9", 399.2, 141.2], ["M9", 399.2, 149.2], ["M9", 399.2, 157.2],
    ["M9", 399.2, 191.2], ["M9", 399.2, 199.2], ["M9", 449.2, 49.2], ["M9", 449.2, 57.2], ["M9", 449.2, 91.2], ["M9", 449.2, 99.2],
    ["M9", 449.2, 107.2], ["M9", 449.2, 141.2], ["M9", 449.2, 149.2], ["M9", 449.2, 157.2], ["M9", 449.2, 191.2], ["M9", 449.2, 199.2],
    ["M9", 499.2, 49.2], ["M9", 499.2, 57.2], ["M9", 499.2, 91.2], ["M9", 499.2, 99.2], ["M9", 499.2, 107.2], ["M9", 499.2, 141.2],
    ["M9", 499.2, 149.2], ["M9", 499.2, 157.2], ["M9", 499.2, 191.2], ["M9", 499.2, 199.2]
]
sources.VSS = [
    ["M9", 24.2, 24.2], ["M9", 24.2, 32.2], ["M9", 24.2, 66.2], ["M9", 24.2, 74.2], ["M9", 24.2, 82.2], ["M9", 24.2, 116.2],
    ["M9", 24.2, 124.2], ["M9", 24.2, 132.2], ["M9", 24.2, 166.2], ["M9", 24.2, 174.2], ["M9", 24.2, 182.2], ["M9", 24.2, 216.2],
    ["M9", 24.2, 224.2], ["M9", 74.2, 24.2], ["M9", 74.2, 32.2], ["M9", 74.2, 66.2], ["M9", 74.2, 74.2], ["M9", 74.2, 82.2],
    ["M9", 74.2, 116.2], ["M9", 74.2, 124.2], ["M9", 74.2, 132.2], ["M9", 74.2, 166.2], ["M9", 74.2, 174.2], ["M9", 74.2, 182.2],
    ["M9", 74.2, 216.2], ["M9", 74.2, 224.2], ["M9", 124.2, 24.2], ["M9", 124.2, 32.2], ["M9", 124.2, 66.2], ["M9", 124.2, 74.2],
    ["M9", 124.2, 82.2], ["M9", 124.2, 116.2], ["M9", 124.2, 124.2], ["M9", 124.2, 132.2], ["M9", 124.2, 166.2], ["M9", 124.2, 174.2],
    ["M9", 124.2, 182.2], ["M9", 124.2, 216.2], ["M9", 124.2, 224.2], ["M9", 174.2, 24.2], ["M9", 174.2, 32.2], ["M9", 174.2, 66.2],
    ["M9", 174.2, 74.2], ["M9", 174.2, 82.2], ["M9", 174.2, 116.2], ["M9", 174.2, 124.2], ["M9", 174.2, 132.2], ["M9", 174.2, 166.2],
    ["M9", 174.2, 174.2], ["M9", 174.2, 182.2], ["M9", 174.2, 216.2], ["M9", 174.2, 224.2], ["M9", 224.2, 24.2], ["M9", 224.2, 32.2],
    ["M9", 224.2, 66.2], ["M9", 224.2, 74.2], ["M9", 224.2, 82.2], ["M9", 224.2, 116.2], ["M9", 224.2, 124.2], ["M9", 224.2, 132.2],
    ["M9", 224.2, 166.2], ["M9", 224.2, 174.2], ["M9", 224.2, 182.2], ["M9", 224.2, 216.2], ["M9", 224.2, 224.2], ["M9", 274.2, 24.2],
    ["M9", 274.2, 32.2], ["M9", 274.2, 66.2], ["M9", 274.2, 74.2], ["M9", 274.2, 82.2], ["M9", 274.2, 116.2], ["M9", 274.2, 124.2],
    ["M9", 274.2, 132.2], ["M9", 274.2, 166.2], ["M9", 274.2, 174.2], ["M9", 274.2, 182.2], ["M9", 274.2, 216.2], ["M9", 274.2, 224.2],
    ["M9", 324.2, 24.2], ["M9", 324.2, 32.2], ["M9", 324.2, 66.2], ["M9", 324.2, 74.2], ["M9", 324.2, 82.2], ["M9", 324.2, 116.2],
    ["M9", 324.2, 124.2], ["M9", 324.2, 132.2], ["M9", 324.2, 166.2], ["M9", 324.2, 174.2], ["M9", 324.2, 182.2], ["M9", 324.2, 216.2],
    ["M9", 324.2, 224.2], ["M9", 374.2, 24.2], ["M9", 374.2, 32.2], ["M9", 374.2, 66.2], ["M9", 374.2, 74.2], ["M9", 374.2, 82.2],
    ["M9", 374.2, 116.2], ["M9", 374.2, 124.2], ["M9", 374.2, 132.2], ["M9", 374.2, 166.2], ["M9", 374.2, 174.2], ["M9", 374.2, 182.2],
    ["M9", 374.2, 216.2], ["M9", 374.2, 224.2], ["M9", 424.2, 24.2], ["M9", 424.2, 32.2], ["M9", 424.2, 66.2], ["M9", 424.2, 74.2],
    ["M9", 424.2, 82.2], ["M9", 424.2, 116.2], ["M9", 424.2, 124.2], ["M9", 424.2, 132.2], ["M9", 424.2, 166.2], ["M9", 424.2, 174.2],
    ["M9", 424.2, 182.2], ["M9", 424.2, 216.2], ["M9", 424.2, 224.2], ["M9", 474.2, 24.2], ["M9", 474.2, 32.2], ["M9", 474.2, 66.2],
    ["M9", 474.2, 74.2], ["M9", 474.2, 82.2], ["M9", 474.2, 116.2], ["M9", 474.2, 124.2], ["M9", 474.2, 132.2], ["M9", 474.2, 166.2],
    ["M9", 474.2, 174.2], ["M9", 474.2, 182.2], ["M9", 474.2, 216.2], ["M9", 474.2, 224.2]
]
