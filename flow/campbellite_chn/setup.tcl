# Campbellite-CHN implementation settings

# design
set design campbellite_chn
set sdc_func constraints/campbellite_chn.func.sdc
set sdc_shift constraints/campbellite_chn.shift.sdc
set async_inputs {rst_n cfg_rst_n}

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set slow_corner slow_1p08V_125C
set site CoreSite

# Corners after placement, each with its cell and SRAM views. The SRAMs are
# characterised at -55 C where the cells stop at -40 C.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# the platform's list of cells that no repair may add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# outline
# The block is an L. Its north-east notch holds the down-converter and is
# kept free of cells, pins, wires and grid on every layer.
set die_area {0 0 1668 1112}
set core_margin 10
set notch {1000.8 611.6 1668 1112}

# macros, by the name of their wrapper instance
# The model banks lie on the south edge and on the north edge of the west
# leg, with their pins facing the band between them. The masking macros are
# turned into columns on the west edge, facing each other across their
# gather channel. Metal5 crosses a column, where it runs along a row, so no
# logic behind a column is cut off. The coefficient macros take the notch
# edge and the east edge. Each column's place puts a core VDD strap over its
# VDDARRAY! zone (see the floorplan's SRAM grids).
set macro_places {
    u_mask1 R90 {20 20}
    u_mask0 MXR90 {198 20}
    u_bank0 MX {282.36 20}
    u_bank1 MX {722.4 20}
    u_bank2 R0 {130 973}
    u_bank3 R0 {570 973}
    u_coef0 R0 {1231 482}
    u_coef1 MXR90 {1529.22 20}
}
set macro_halo 10

# anchored registers
# The output register and out_free are held beside the m_axis pins, in the
# band between the masking columns and bank 2, while the global placer
# runs. m_axis_tready must reach them in the 3.7 ns that its input delay
# leaves, and the placer alone took out_free to the frame scheduler's side
# of the die, 1,300 um from the pin. The read pointer stays free: it
# selects among the output FIFO's words, which spread over 600 um, and held
# at the pins it drove 0.5 pF of select wire. Each entry is the register
# patterns and a box in um.
set anchored_registers {
    {u_stream_out.m_axis_* u_stream_out.out_free*} {12 822 110 958}
}

# Rows shorter than this beside macros are dropped, which also closes the
# 23 um gaps between neighbouring banks.
set row_min_width 20

# utilization of the area that macros and halos leave free, at the start
# (synthesised cells with scan flops) and after placement
set utilization_target 0.52
set utilization_tolerance 0.02
set placed_utilization_max 0.70
set notch_leg {1000.8 10 1658 611.6}
set notch_leg_utilization_max 0.65

# pins, by edge: ports, layer, and the span along the edge in um
# The stream input sits on the notch's inner north-facing edge. The south
# pins lie between the first-half banks and the east column.
set pin_groups {
    notch {s_axis_tdata[*] s_axis_tvalid s_axis_tready} Metal2 {1012 1212}
    west {m_axis_tdata[*] m_axis_tdest[*] m_axis_tvalid m_axis_tready} Metal3 {840 960}
    south {scan_en scan_mode scan_in[*] scan_out[*]} Metal2 {1150 1200}
    south {clk rst_n} Metal2 {1210 1218}
    south {cfg_clk cfg_rst_n} Metal2 {1226 1234}
    south {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]} Metal2 {1245 1505}
}
set pin_length 1.0

# Metal1 holds the cells' pins and rails, so signals are routed from Metal2.
# TopMetal1 carries only the grid, and TopMetal2 belongs to the chip.
set signal_layers {Metal2 Metal5}

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 3.0
set macro_strap_pitch 12.0

# placement
# One site of padding each side keeps pin access open. At a density of 0.9
# the placer packed the channels beside the SRAMs full, and legalising the
# clock and hold buffers then moved cells by up to 150 um, so it spreads to
# 0.75.
set place_density 0.75
set place_padding 1

# timing report groups, by the registers that the paths end at
set register_groups {
    accumulate {*.g_acc*.acc*}
    multiply {*u_lanes.model_sum* *u_lanes.model_carry* *u_lanes.mask_sum* *u_lanes.mask_carry*}
    write_back {*u_writeback.* *u_addr_gen.bank_din* *u_addr_gen.mask_din*}
}

# scan: chains per clock, numbered in this order
set scan_chains {clk 7 cfg_clk 1}

# clock tree
# Clock wires are estimated on Metal4, where the tree's trunks run.
set clock_layer Metal4

# timing repair after the tree
# Sign-off extracts its own parasitics and reads hold a few tens of
# picoseconds worse than the flow's estimate, so hold is repaired to 0.1 ns.
set setup_margin 0.05
set hold_margin 0.1

# Hold repair at every stage leaves paths within 0.3 ns of their setup limit
# alone, the margin that repair at global route keeps for extraction.
set hold_setup_guard 0.3

# repair at global route and in the ECO
# The first routed run read the masking accumulator's long nets 30 to 50%
# heavier after detailed routing and extraction than at global route, and
# sign-off's slow corner adds 12% of capacitance on top. Repair at global
# route therefore keeps 0.3 ns of setup margin. With 20% on slew and
# capacitance, the column floorplan still ended with 8 pins over the slew
# limit and 9 over the capacitance limit at sign-off, on nets that cross
# the masking columns, so the margin is 35%.
set route_setup_margin 0.3
set electrical_margin 35

# global route
# Metal2 and Metal3 carry most pin access and are reserved more heavily than
# the layers above, which moves long wires up and keeps the detailed router
# out of crowded tiles. At these values global route of the column
# floorplan ends without overflow, at 59% usage on Metal2 and 50% on Metal3.
set layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.1}

set overflow_limit 0
set diode_cell sg13g2_antennanp
set antenna_iterations 5

# filler cells
# Decap cells are left out because their Metal1 breaks the kit's M1.b rule.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
