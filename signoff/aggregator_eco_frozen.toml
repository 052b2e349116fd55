# Aggregator top, ECO revision: what the change leaves of the base revision
# Written by flow/aggregator/eco_place.tcl from the base's scan chain and clock leaves, and committed as
# signoff/aggregator_eco_frozen.toml

[frozen]
start = "build/aggregator/6_final.odb"
keep = ["logic", "clock_tree", "outline"]
except = [
    "u_sync_distribution.input_*",
    "u_snapshot_capture.snapshot_status[151]",
    "u_sync_distribution.normalizer_master_time[59]",
    "u_sync_distribution.normalizer_local_time[2]",
    "u_sync_distribution.normalizer_local_time[19]",
    "u_sync_distribution.normalizer_local_time[16]",
    "u_sync_distribution.normalizer_local_time[0]",
    "u_sync_distribution.normalizer_local_time[27]",
    "u_sync_distribution.normalizer_local_time[25]",
    "u_sync_distribution.normalizer_master_time[3]",
    "u_sync_distribution.normalizer_local_time[39]",
    "u_sync_distribution.normalizer_local_time[12]",
    "u_sync_distribution.normalizer_local_time[43]",
    "u_sync_distribution.normalizer_local_time[5]",
    "u_sync_distribution.normalizer_master_time[44]",
    "u_sync_distribution.normalizer_master_time[13]",
    "u_sync_distribution.normalizer_master_time[34]",
    "u_sync_distribution.normalizer_local_time[61]",
    "u_sync_distribution.normalizer_master_time[20]",
    "u_sync_distribution.normalizer_master_time[11]",
    "u_sync_distribution.normalizer_master_time[33]",
    "u_sync_distribution.normalizer_master_time[37]",
    "u_sync_distribution.normalizer_local_time[60]",
    "u_sync_distribution.normalizer_master_time[51]",
    "u_sync_distribution.normalizer_master_time[24]",
    "u_sync_distribution.normalizer_master_time[14]",
    "u_sync_distribution.normalizer_master_time[12]",
    "u_sync_distribution.normalizer_master_time[43]",
    "u_sync_distribution.normalizer_master_time[27]",
    "u_sync_distribution.normalizer_master_time[36]",
    "u_sync_distribution.normalizer_local_time[13]",
    "u_output_stage.record_dropped",
    "clkbuf_8_80_0_clk_core_regs",
    "clkbuf_8_81_0_clk_core_regs",
]
reason = "the chip moves its time unit to the south edge after netlist freeze. The sync samples' input flops move next to their new pins, join the output stage's clock leaves and are linked in one run of their scan chain there; each flop that followed a run of them in the chain takes the scan input that the run had, and the leaves that clocked only those flops stay in place with no sink"
