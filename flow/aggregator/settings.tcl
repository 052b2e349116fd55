# Aggregator flow settings

# Floorplan gaps from the die edge and between partitions, in whole rows and sites
set core_margin 0.54
set side_gap 1.62
set south_channel 11.88
set middle_channel 11.88
set north_strip 8.1
set normalizer_channel 10.368

# Macros
set macro_orientation R0
set macro_halo 0.54

# Placement
set place_density 0.60
set critical_net_weight 5.0

# Repair at placement splits longer nets. The global router detours broadcast nets around the busiest
# stretch of the middle channel, often on M2, and an unsplit 400 um net then took 2 ns.
set max_wire_length 120

# Scan chains, one for each clock
set scan_chains {20 clk_core 21 hclk}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# The share of each layer's tracks kept back from the global router. With a quarter on every layer, CUGR
# left 7,227 nets over capacity and sent long nets of the middle channel up the gaps between the
# normalizers and back along the north strip. M2 keeps more, since it carries the cells' pin access.
set layer_adjustments {M2 0.35 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.10}
