# Flow settings

# Design
set top lyndhurst_dfe
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set vt_suffixes {R L}

# Floorplan
# The die and pins are release 1.2's, so that the block drops into the same slot. The utilization and
# aspect are the targets that the die was sized to, which the floorplan check holds it to.
set die_size {234.090 157.410}
set pin_outline outline_1_2.txt
set core_utilization 0.56
set core_aspect 1.5
set core_margin 2.16

# Macro rows, west to east; %d is the path
set macro_row_start 56.0
set macro_channel 8.0
set macro_halo 1.08
set macro_row {
    {fakeram7_128x64   u_path%d.u_filter.u_coef_ram.u_macro}
    {fakeram_256x64    u_path%d.u_store.u_capture_ram0.u_macro}
    {fakeram_256x64    u_path%d.u_store.u_capture_ram1.u_macro}
    {fakeram_256x64    u_path%d.u_store.u_capture_ram2.u_macro}
    {fakeram_256x64    u_path%d.u_store.u_capture_ram3.u_macro}
    {fakeregfile_64x64 u_path%d.u_store.u_rb_fifo.u_ram.u_macro}
}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {clk_adc adc_rst_n adc_data*}
set pins_east {clk_bb bb_rst_n cfg_tdata* cfg_tvalid cfg_tlast cfg_tready out_tdata* out_tvalid out_tlast out_tready}
set pins_south {test_mode scan_en scan_in* scan_out*}

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 0.072 2.16 1.50}
set strap_m6 {0.288 0.096 4.32 1.504}
set strap_m7 {0.544 2.0 12.5 6.25}
set mesh_width 1.6
set mesh_pitch 10.0
set mesh_spacing 2.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.62

# Scan
set scan_groups {
    {clk_adc 27 0}
    {clk_bb  3 27}
}
set scan_max_length 650
set scan_strip_width 12.0

# Spare cells
# Each kind is given with the kit's cell and the count in every cluster. The kit has no two-input mux, so
# AO22 stands in for it, with a spare inverter on the select.
set spare_kinds {
    {inv   INVxp33_ASAP7_75t_R   4}
    {buf   BUFx2_ASAP7_75t_R     2}
    {nand  NAND2xp33_ASAP7_75t_R 4}
    {nor   NOR2xp33_ASAP7_75t_R  4}
    {aoi   AOI22xp33_ASAP7_75t_R 2}
    {oai   OAI22xp33_ASAP7_75t_R 2}
    {xor   XOR2xp5_ASAP7_75t_R   2}
    {mux   AO22x1_ASAP7_75t_R    2}
    {dff   SDFHx1_ASAP7_75t_R    2}
    {tielo TIELOx1_ASAP7_75t_R   1}
    {tiehi TIEHIx1_ASAP7_75t_R   1}
}
set spare_tied_high {nand aoi oai mux}
set spare_pitch 20.0
set spare_free_share 0.5
set spare_reach 15.0
set spare_place_reach 14.2
