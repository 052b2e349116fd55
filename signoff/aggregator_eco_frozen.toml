# Aggregator top, ECO revision: what the change leaves of the base revision
# Written by flow/aggregator/eco_place.tcl from the base's scan chain and clock leaves, and committed as
# signoff/aggregator_eco_frozen.toml

[frozen]
start = "build/aggregator/6_final.odb"
keep = ["logic", "clock_tree", "outline"]
except = [
    "u_sync_distribution.input_*",
    "u_snapshot_capture.snapshot_status[151]",
    "u_sync_distribution.normalizer_master_time[58]",
    "u_sync_distribution.normalizer_sync_valid[0]",
    "u_sync_distribution.normalizer_local_time[2]",
    "u_sync_distribution.normalizer_local_time[4]",
    "u_sync_distribution.normalizer_local_time[43]",
    "u_sync_distribution.normalizer_local_time[28]",
    "u_sync_distribution.normalizer_local_time[29]",
    "u_sync_distribution.normalizer_master_time[5]",
    "u_sync_distribution.normalizer_local_time[56]",
    "u_sync_distribution.normalizer_local_time[38]",
    "u_sync_distribution.normalizer_local_time[19]",
    "u_sync_distribution.normalizer_local_time[3]",
    "u_sync_distribution.normalizer_local_time[12]",
    "u_sync_distribution.normalizer_local_time[9]",
    "u_sync_distribution.normalizer_master_time[29]",
    "u_sync_distribution.normalizer_local_time[51]",
    "u_sync_distribution.normalizer_master_time[13]",
    "u_sync_distribution.normalizer_master_time[26]",
    "u_sync_distribution.normalizer_master_time[10]",
    "u_sync_distribution.normalizer_local_time[60]",
    "u_sync_distribution.normalizer_master_time[39]",
    "u_sync_distribution.normalizer_master_time[25]",
    "u_sync_distribution.normalizer_master_time[19]",
    "u_sync_distribution.normalizer_master_time[56]",
    "u_sync_distribution.normalizer_master_time[0]",
    "u_sync_distribution.normalizer_master_time[49]",
    "u_sync_distribution.normalizer_master_time[9]",
    "u_sync_distribution.normalizer_master_time[55]",
    "u_sync_distribution.normalizer_master_time[63]",
    "u_sync_distribution.normalizer_master_time[48]",
    "u_sync_distribution.normalizer_master_time[36]",
    "u_sync_distribution.normalizer_master_time[22]",
    "u_sync_distribution.normalizer_master_time[44]",
    "u_output_stage.out_timestamp[8]",
    "clkbuf_8_80_0_clk_core_regs",
    "clkbuf_8_81_0_clk_core_regs",
    "clkbuf_8_64_0_clk_core_regs",
]
reason = "the chip moves its time unit to the south edge after netlist freeze. The sync samples' input flops move next to their new pins, join the output stage's clock leaves and are linked in one run of their scan chain there; each flop that followed a run of them in the chain takes the scan input that the run had, and the leaves that clocked only those flops stay in place with no sink"
