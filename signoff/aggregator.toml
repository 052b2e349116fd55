include = "signoff/aggregator.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/aggregator/synth.v"
odb = "build/aggregator/6_final.odb"
gds = "build/aggregator/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/aggregator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/aggregator_shift.sdc"]

# Partitions, as the views written from their routed databases
[[macro]]
name = "normalizer"
lef = "build/normalizer/views/normalizer.lef"
lib = { SS = "build/normalizer/views/normalizer_SS.lib", TT = "build/normalizer/views/normalizer_TT.lib", FF = "build/normalizer/views/normalizer_FF.lib" }

[[macro]]
name = "merge"
lef = "build/merge/views/merge.lef"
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
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave has no wait states and never signals an error, so hreadyout is always 1 and hresp always OKAY"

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

# The chip's bumps on M9, a 50 um grid for each rail with VSS 25 um east of VDD. Each bump feeds the strap
# under its 16 um pad, taken as three points 8 um apart.
[power]
sources.VDD = [
    ["M9", 25, 17], ["M9", 25, 25], ["M9", 25, 33], ["M9", 25, 67], ["M9", 25, 75], ["M9", 25, 83],
    ["M9", 25, 117], ["M9", 25, 125], ["M9", 25, 133], ["M9", 25, 167], ["M9", 25, 175], ["M9", 25, 183],
    ["M9", 25, 217], ["M9", 25, 225], ["M9", 25, 233],
    ["M9", 75, 17], ["M9", 75, 25], ["M9", 75, 33], ["M9", 75, 67], ["M9", 75, 75], ["M9", 75, 83],
    ["M9", 75, 117], ["M9", 75, 125], ["M9", 75, 133], ["M9", 75, 167], ["M9", 75, 175], ["M9", 75, 183],
    ["M9", 75, 217], ["M9", 75, 225], ["M9", 75, 233],
    ["M9", 125, 17], ["M9", 125, 25], ["M9", 125, 33], ["M9", 125, 67], ["M9", 125, 75], ["M9", 125, 83],
    ["M9", 125, 117], ["M9", 125, 125], ["M9", 125, 133], ["M9", 125, 167], ["M9", 125, 175], ["M9", 125, 183],
    ["M9", 125, 217], ["M9", 125, 225], ["M9", 125, 233],
    ["M9", 175, 17], ["M9", 175, 25], ["M9", 175, 33], ["M9", 175, 67], ["M9", 175, 75], ["M9", 175, 83],
    ["M9", 175, 117], ["M9", 175, 125], ["M9", 175, 133], ["M9", 175, 167], ["M9", 175, 175], ["M9", 175, 183],
    ["M9", 175, 217], ["M9", 175, 225], ["M9", 175, 233],
    ["M9", 225, 17], ["M9", 225, 25], ["M9", 225, 33], ["M9", 225, 67], ["M9", 225, 75], ["M9", 225, 83],
    ["M9", 225, 117], ["M9", 225, 125], ["M9", 225, 133], ["M9", 225, 167], ["M9", 225, 175], ["M9", 225, 183],
    ["M9", 225, 217], ["M9", 225, 225], ["M9", 225, 233],
    ["M9", 275, 17], ["M9", 275, 25], ["M9", 275, 33], ["M9", 275, 67], ["M9", 275, 75], ["M9", 275, 83],
    ["M9", 275, 117], ["M9", 275, 125], ["M9", 275, 133], ["M9", 275, 167], ["M9", 275, 175], ["M9", 275, 183],
    ["M9", 275, 217], ["M9", 275, 225], ["M9", 275, 233],
    ["M9", 325, 17], ["M9", 325, 25], ["M9", 325, 33], ["M9", 325, 67], ["M9", 325, 75], ["M9", 325, 83],
    ["M9", 325, 117], ["M9", 325, 125], ["M9", 325, 133], ["M9", 325, 167], ["M9", 325, 175], ["M9", 325, 183],
    ["M9", 325, 217], ["M9", 325, 225], ["M9", 325, 233],
    ["M9", 375, 17], ["M9", 375, 25], ["M9", 375, 33], ["M9", 375, 67], ["M9", 375, 75], ["M9", 375, 83],
    ["M9", 375, 117], ["M9", 375, 125], ["M9", 375, 133], ["M9", 375, 167], ["M9", 375, 175], ["M9", 375, 183],
    ["M9", 375, 217], ["M9", 375, 225], ["M9", 375, 233],
    ["M9", 425, 17], ["M9", 425, 25], ["M9", 425, 33], ["M9", 425, 67], ["M9", 425, 75], ["M9", 425, 83],
    ["M9", 425, 117], ["M9", 425, 125], ["M9", 425, 133], ["M9", 425, 167], ["M9", 425, 175], ["M9", 425, 183],
    ["M9", 425, 217], ["M9", 425, 225], ["M9", 425, 233],
    ["M9", 475, 17], ["M9", 475, 25], ["M9", 475, 33], ["M9", 475, 67], ["M9", 475, 75], ["M9", 475, 83],
    ["M9", 475, 117], ["M9", 475, 125], ["M9", 475, 133], ["M9", 475, 167], ["M9", 475, 175], ["M9", 475, 183],
    ["M9", 475, 217], ["M9", 475, 225], ["M9", 475, 233],
]
sources.VSS = [
    ["M9", 50, 17], ["M9", 50, 25], ["M9", 50, 33], ["M9", 50, 67], ["M9", 50, 75], ["M9", 50, 83],
    ["M9", 50, 117], ["M9", 50, 125], ["M9", 50, 133], ["M9", 50, 167], ["M9", 50, 175], ["M9", 50, 183],
    ["M9", 50, 217], ["M9", 50, 225], ["M9", 50, 233],
    ["M9", 100, 17], ["M9", 100, 25], ["M9", 100, 33], ["M9", 100, 67], ["M9", 100, 75], ["M9", 100, 83],
    ["M9", 100, 117], ["M9", 100, 125], ["M9", 100, 133], ["M9", 100, 167], ["M9", 100, 175], ["M9", 100, 183],
    ["M9", 100, 217], ["M9", 100, 225], ["M9", 100, 233],
    ["M9", 150, 17], ["M9", 150, 25], ["M9", 150, 33], ["M9", 150, 67], ["M9", 150, 75], ["M9", 150, 83],
    ["M9", 150, 117], ["M9", 150, 125], ["M9", 150, 133], ["M9", 150, 167], ["M9", 150, 175], ["M9", 150, 183],
    ["M9", 150, 217], ["M9", 150, 225], ["M9", 150, 233],
    ["M9", 200, 17], ["M9", 200, 25], ["M9", 200, 33], ["M9", 200, 67], ["M9", 200, 75], ["M9", 200, 83],
    ["M9", 200, 117], ["M9", 200, 125], ["M9", 200, 133], ["M9", 200, 167], ["M9", 200, 175], ["M9", 200, 183],
    ["M9", 200, 217], ["M9", 200, 225], ["M9", 200, 233],
    ["M9", 250, 17], ["M9", 250, 25], ["M9", 250, 33], ["M9", 250, 67], ["M9", 250, 75], ["M9", 250, 83],
    ["M9", 250, 117], ["M9", 250, 125], ["M9", 250, 133], ["M9", 250, 167], ["M9", 250, 175], ["M9", 250, 183],
    ["M9", 250, 217], ["M9", 250, 225], ["M9", 250, 233],
    ["M9", 300, 17], ["M9", 300, 25], ["M9", 300, 33], ["M9", 300, 67], ["M9", 300, 75], ["M9", 300, 83],
    ["M9", 300, 117], ["M9", 300, 125], ["M9", 300, 133], ["M9", 300, 167], ["M9", 300, 175], ["M9", 300, 183],
    ["M9", 300, 217], ["M9", 300, 225], ["M9", 300, 233],
    ["M9", 350, 17], ["M9", 350, 25], ["M9", 350, 33], ["M9", 350, 67], ["M9", 350, 75], ["M9", 350, 83],
    ["M9", 350, 117], ["M9", 350, 125], ["M9", 350, 133], ["M9", 350, 167], ["M9", 350, 175], ["M9", 350, 183],
    ["M9", 350, 217], ["M9", 350, 225], ["M9", 350, 233],
    ["M9", 400, 17], ["M9", 400, 25], ["M9", 400, 33], ["M9", 400, 67], ["M9", 400, 75], ["M9", 400, 83],
    ["M9", 400, 117], ["M9", 400, 125], ["M9", 400, 133], ["M9", 400, 167], ["M9", 400, 175], ["M9", 400, 183],
    ["M9", 400, 217], ["M9", 400, 225], ["M9", 400, 233],
    ["M9", 450, 17], ["M9", 450, 25], ["M9", 450, 33], ["M9", 450, 67], ["M9", 450, 75], ["M9", 450, 83],
    ["M9", 450, 117], ["M9", 450, 125], ["M9", 450, 133], ["M9", 450, 167], ["M9", 450, 175], ["M9", 450, 183],
    ["M9", 450, 217], ["M9", 450, 225], ["M9", 450, 233],
    ["M9", 500, 17], ["M9", 500, 25], ["M9", 500, 33], ["M9", 500, 67], ["M9", 500, 75], ["M9", 500, 83],
    ["M9", 500, 117], ["M9", 500, 125], ["M9", 500, 133], ["M9", 500, 167], ["M9", 500, 175], ["M9", 500, 183],
    ["M9", 500, 217], ["M9", 500, 225], ["M9", 500, 233],
]
