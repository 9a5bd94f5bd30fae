# quillwort_bm flow settings

set design_name quillwort_bm
set sdc_file constraints/quillwort_bm.sdc

# floorplan
set die_height 570.0
set plan_die_width 382.0
set strip_width 6.0
set band_height 25.0
set channel_limit 10.0
set port_count 8
set spine_width 40.0
set bank_channel 18.0
set east_width 24.0
set bank_columns 4
set bank_rows 6
set macro_halo 2.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pin_patterns {port* clk_half_out clk_core rst_core_n}
set east_pin_patterns {deq_*}
set south_pin_patterns {spill_* clk_qtr_out thru_out*}
set north_pin_patterns {apb_* pclk rst_apb_n clk_thru scan_en test_mode scan_in* scan_out* thru_in*}
set target_utilization 0.58
set growth_allowance 0.10

# power grid
set supply_top_layer M9

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 12
set scan_port_bits {40 41 42 43 44 45 46 47 48 49 50 51}
set scan_chain_limit 2000
set scan_excluded {*_sync/stage1* *_sync/stage2*}

# placement
set place_density 0.66
set place_utilization_limit 0.70
set max_fanout 24

# routing
set min_routing_layer M2
set max_routing_layer M7
