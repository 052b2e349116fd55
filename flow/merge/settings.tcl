# Merge flow settings

# Macros
set macro_orientation R0

# Constraints: the raw reset is bounded by set_max_delay alone
set asynchronous_inputs {rst_core_n}

# Placement
set place_density 0.60

# Repair: SLVT share kept under the 28% limit, swapping cells with this much slack (ps). Timing repair
# after the clock tree adds 3 to 4 points, so placement ends at 23%.
set slvt_target 23.0
set slvt_swap_slack 60.0
set slvt_round 2000

# Scan: chains split by quarter, each walked east and back west
set scan_chains 4
set scan_stripes 2
set scan_walk x
