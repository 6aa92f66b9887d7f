# ------------------------------------------------------------
# setup.tcl
# Index top settings by stage
# ------------------------------------------------------------

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

set slice_master   fpi_slice
set slice_channel  12.0

# Each band carries 1,120 link wires on half the tracks of M4 (48 nm) and
# M6 (64 nm): 1120 / (0.5 * (1/0.048 + 1/0.064)) = 61.4 um
set band_height    62.0

# The outline height is rounded up to 8 um, and the width is twice it
set outline_step   8.0

set west_column_min 60.0

# Rows stop 0.2 um short of the slices, and the rails 0.1 um, since the
# slices' obstructions start at their edges
set macro_halo_x   0.2
set macro_halo_y   0.2

set stream_ports   {s_axis_* m_axis_*}
set south_ports    {apb_* pclk presetn rst_n test_mode}
set scan_ports     {scan_*}
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set strap_clearance      0.25

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------

set grid_pin_layer M7

# M7 crosses the whole die, feeds the rails of the column, bands and
# channels through stacked vias, and joins the slices' M6 supply pins
#                  layer width spacing pitch offset
set grid_straps {
                   M7    0.288 0.096   5.4   1.000
}
#                  lower upper cut pitch
set grid_connects {
                   M2    M7    {0.34 0.08}
}

set grid_macro_halo 0.1

#                        master    lower upper cut pitch
set grid_macro_connects {
                         fpi_slice M6    M7    {0.34 0.08}
}

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

# The reset stages that test_mode bypasses stay off the chains
set scan_exclude {*reset_sync*}
# Chain k runs through chain (k mod 2) of slice k/2 and a top segment;
# chain 16 holds the pclk flops, so no chain changes clock
set scan_chains       17
set scan_band         5.0
set scan_edge         south
set scan_blocks       fpi_slice
set scan_block_chains 2
set scan_apart_clock  pclk

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.60
set route_report   1

# Links run up to 0.8 mm: a repeater at least every 150 um. Holding the
# link nets to M4-M7 overflowed the west column, so the router chooses.
set max_wire_length 150
set long_net_pins   {}
set long_net_layers {}

set padding_pattern {}
set padding_sites   0

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# Estimates take M5's resistance for clock wires. SLVT buffers and wide
# leaf clusters keep the slice's insertion near 200 ps at SS: with LVT and
# 24 sinks a leaf it was 185 to 245 ps over six levels.
set clock_wire_layer       M5
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size     32
set clock_cluster_diameter 40
set slice_pin_tolerance    10
set slice_pad_buffer       BUFx4_ASAP7_75t_SL

# A late sink is grafted onto an earlier net of the tree within this reach,
# in um. The east slices' pins lie up to 300 um from a net early enough.
set slice_graft_reach      300
set register_graft_reach   150

# The east slices take a leg of their own from the trunk's head, with
# buffers every 100 um as on the trunk. Wires of three times the width read
# 22 ohm/um in sign-off's extraction against 14 on plain M6, and put the
# pins 18 ps later than the tree had, so the leg keeps the tree's own rule
# of plain width and twice the spacing.
set clock_leg_slices  {u_slice_3 u_slice_7}
set clock_leg_buffer  BUFx16f_ASAP7_75t_SL
set clock_leg_step    100.0
set clock_leg_spacing *2

# Repair aims this far past setup and hold, in ps
set setup_margin 5

# Flat timing takes the output budgets from the register nearest the mean
# of every register, the slices' included, and read m_axis_tdata[51] 11.7 ps
# tighter than the flow (-0.9 against +10.8 ps). The closing round aims
# further past zero on the top.
set close_setup_margin 15

# Timing as sign-off reads it, by the library's tables on the extracted
# wires, with no allowance for switching neighbours. On the routed top that
# reading was within 6 ps of sign-off's worst path, where the allowance
# read 147 ps worse and had repair cut the long link wires into short
# stages.
set aim_crosstalk 0

# Sign-off's extraction read slews up to 8% over the flow's estimate, so
# repair keeps a share of each limit in hand
set slew_margin 15

# Two repeaters of top_route_16 drove 0.34 ns of slew at SS on sign-off's
# extraction against the 0.32 ns limit, where the routed repair read them
# within it: the closing round repairs slew on sign-off's wires too
set close_repair_design 1
set cap_margin  10
set hold_margin  5

# Trunk buffers every 100 um, up a line near the west edge, the first at
# the clk pin: the pin's own driver took 60 ps over the first 100 um. SLVT
# buffers, since with LVT the slice clock pins were reached at 447 to 463 ps
# at SS against 400.
set trunk_buffer   BUFx16f_ASAP7_75t_SL
set trunk_step     100.0
set trunk_column_x 6.0
set trunk_start_y  2.0

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

#                       layers adjustment
set route_adjustments {
                        M2-M7  0.25
}

# The slices' rails and via stacks reach 9 nm past their outlines, and a
# via of the top on the last M2 track, 39 nm below a slice, came within
# 21 nm of one against the 23 nm corner rule. Vias of V1 to V3 are kept
# 50 nm from the slices' edges by blocking M2 there, which no other wire
# crosses; M3 is left open for the wires that climb to the slices' pins.
set edge_via_master fpi_slice
set edge_via_band   0.05
set edge_via_cuts   {VIA12 VIA23 VIA34}
set edge_via_layers {M2}
# Each threshold's rows take its own fillers. The top's open area (about
# 132,000 um2 outside the slices) takes decoupling cells of up to 22 sites
# first: with two-site fillers alone it held 4.6 million instances, which
# sign-off's layout checks read for over an hour.
set fill_masters {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
