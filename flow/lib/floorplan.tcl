# Floorplan stage: netlist, scan flops, then the block's floorplan and grid
source $::env(FLOW_LIB)/common.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_views
read_verilog $results/1_synth.v
link_design $design
read_constraints $sdc_func

# netlist clean-up
# ABC's buffers go before placement, and repair_design buffers again where
# loads need it. One tie cell per pin keeps the tie nets short.
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]

# scan flops
# scan_replace fails once the grid exists, so it runs here. The enable and
# the chains are wired after global placement, so that a net of a few
# thousand pins does not pull the flops together.
scan_replace

source $::env(BLOCK_DIR)/floorplan.tcl

# checks and results
check_macros
check_supplies -floorplanning
utl::redirectFileBegin $reports/floorplan_cells.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
write_db $results/2_floorplan.odb
