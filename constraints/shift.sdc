# Scan shift mode
source /opt/signoff/sdc.tcl

# Scan clocks
# The divider gates pass clk_adc while test_mode is 1, so clk_h and clk_q are not created here.
create_clock -name clk_adc -period 10000 [get_ports clk_adc]
set_clock_uncertainty -setup 30 [get_clocks clk_adc]
set_clock_uncertainty -hold 10 [get_clocks clk_adc]
create_clock -name clk_bb -period 10000 [get_ports clk_bb]
set_clock_uncertainty -setup 60 [get_clocks clk_bb]
set_clock_uncertainty -hold 10 [get_clocks clk_bb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have one timing view for every corner, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]

# Test controls
# Shift holds every clock gate open through its test enable and selects the scan inputs of all flops, so
# test_mode and scan_en are tied high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_adc clk_bb}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [get_ports {adc_rst_n adc_data* bb_rst_n cfg_tdata* cfg_tvalid cfg_tlast out_tready test_mode scan_en scan_in*}]
set_load 20 [all_outputs]

# Tester budgets, against each port's scan clock
set adc_clock [at_mean_arrival clk_adc]
set bb_clock [at_mean_arrival clk_bb]
set adc_inputs [get_ports {adc_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
    scan_in[24] scan_in[25] scan_in[26]}]
set adc_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
    scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]
    scan_out[23] scan_out[24] scan_out[25] scan_out[26]}]
set bb_inputs [get_ports {cfg_tdata* cfg_tvalid cfg_tlast out_tready scan_in[27] scan_in[28] scan_in[29]}]
set bb_outputs [get_ports {cfg_tready out_tdata* out_tvalid out_tlast scan_out[27] scan_out[28] scan_out[29]}]
set_input_delay {*}$adc_clock -max 4000 $adc_inputs
set_input_delay {*}$adc_clock -min 0 $adc_inputs
set_output_delay {*}$adc_clock -max 4000 $adc_outputs
set_output_delay {*}$adc_clock -min 0 $adc_outputs
set_input_delay {*}$bb_clock -max 4000 $bb_inputs
set_input_delay {*}$bb_clock -min 0 $bb_inputs
set_output_delay {*}$bb_clock -max 4000 $bb_outputs
set_output_delay {*}$bb_clock -min 0 $bb_outputs

# Asynchronous resets
# The input delays only anchor the bounds below, at the tester's budget.
set_input_delay {*}$adc_clock -max 4000 [get_ports adc_rst_n]
set_input_delay {*}$adc_clock -min 0 [get_ports adc_rst_n]
set_input_delay {*}$bb_clock -max 4000 [get_ports bb_rst_n]
set_input_delay {*}$bb_clock -min 0 [get_ports bb_rst_n]
# adc_rst_n and bb_rst_n are asynchronous at the pins and each enters a two-flop synchronizer, so each is
# bounded to its synchronizer within one shift period, and hold is not checked.
set_max_delay -ignore_clock_latency 10000 -from [get_ports adc_rst_n] -to [get_pins u_clock_gen.u_reset_sync.u_sync.stage1_q*/D]
set_false_path -hold -from [get_ports adc_rst_n] -to [get_pins u_clock_gen.u_reset_sync.u_sync.stage1_q*/D]
# Same reason as above, for bb_rst_n in the clk_bb domain.
set_max_delay -ignore_clock_latency 10000 -from [get_ports bb_rst_n] -to [get_pins u_bb_reset.u_sync.stage1_q*/D]
set_false_path -hold -from [get_ports bb_rst_n] -to [get_pins u_bb_reset.u_sync.stage1_q*/D]
# Same reason as above, for adc_rst_n into its three-flop synchronizer in the clk_bb domain.
set_max_delay -ignore_clock_latency 10000 -from [get_ports adc_rst_n] -to [get_pins u_adc_bb_reset.u_sync.stage1_q*/D]
set_false_path -hold -from [get_ports adc_rst_n] -to [get_pins u_adc_bb_reset.u_sync.stage1_q*/D]
# Both pins close cfg_tready, and bb_rst_n closes out_tvalid, through gates and without waiting for a
# synchronizer. Each arc is bounded to one shift period, as a synchronizer input is, and hold is not checked
# because the pins have no clock.
set_max_delay -ignore_clock_latency 10000 -from [get_ports bb_rst_n] -to [get_ports {cfg_tready out_tvalid}]
set_false_path -hold -from [get_ports bb_rst_n] -to [get_ports {cfg_tready out_tvalid}]
# Same reason as above, for adc_rst_n, which closes cfg_tready alone.
set_max_delay -ignore_clock_latency 10000 -from [get_ports adc_rst_n] -to [get_ports cfg_tready]
set_false_path -hold -from [get_ports adc_rst_n] -to [get_ports cfg_tready]
# The pins also reach the handshake, ready and valid flops of the receiver and the transmitter, which take
# their scan inputs in this mode. Bounded like the synchronizer inputs, for the same reason.
set_max_delay -ignore_clock_latency 10000 -from [get_ports bb_rst_n] -to [get_pins {u_stream.u_receiver.beat_valid$*/D u_stream.u_receiver.accepting$*/D u_stream.u_transmitter.accepted$*/D u_stream.u_transmitter.out_full$*/D}]
set_false_path -hold -from [get_ports bb_rst_n] -to [get_pins {u_stream.u_receiver.beat_valid$*/D u_stream.u_receiver.accepting$*/D u_stream.u_transmitter.accepted$*/D u_stream.u_transmitter.out_full$*/D}]
# Same reason as above, for adc_rst_n through cfg_tready.
set_max_delay -ignore_clock_latency 10000 -from [get_ports adc_rst_n] -to [get_pins {u_stream.u_receiver.beat_valid$*/D}]
set_false_path -hold -from [get_ports adc_rst_n] -to [get_pins {u_stream.u_receiver.beat_valid$*/D}]

# Stream FIFOs, clk_bb and clk_q
# The configuration FIFO runs from clk_bb to clk_q, the status and RF request FIFOs from clk_q to clk_bb.
# Each Gray pointer changes one bit per step into a two-flop synchronizer on the far clock, so its bits are
# bounded to 2 ns (the functional clk_bb period) to arrive in order, and hold is not checked.
set_max_delay -ignore_clock_latency 2000 -from [get_cells u_stream.u_*_fifo.wgray*] -to [get_pins u_stream.u_*_fifo.u_sync_wptr.stage1_q*/D]
set_false_path -hold -from [get_cells u_stream.u_*_fifo.wgray*] -to [get_pins u_stream.u_*_fifo.u_sync_wptr.stage1_q*/D]
# Same reason as above, for the Gray read pointers on their way back.
set_max_delay -ignore_clock_latency 2000 -from [get_cells u_stream.u_*_fifo.rgray*] -to [get_pins u_stream.u_*_fifo.u_sync_rptr.stage1_q*/D]
set_false_path -hold -from [get_cells u_stream.u_*_fifo.rgray*] -to [get_pins u_stream.u_*_fifo.u_sync_rptr.stage1_q*/D]
# An entry is written no later than the write pointer that publishes it moves, and is read only once that
# pointer has passed both synchronizer flops, so the read of a held entry is bounded like the pointer.
set_max_delay -ignore_clock_latency 2000 -from [get_cells u_stream.u_*_fifo.mem*] -to [get_pins u_stream.u_*_fifo.rdata*/D]
set_false_path -hold -from [get_cells u_stream.u_*_fifo.mem*] -to [get_pins u_stream.u_*_fifo.rdata*/D]
# The flush request and acknowledge of each side are levels held until the far side answers through its own
# synchronizer, so they are bounded like the pointers.
set_max_delay -ignore_clock_latency 2000 -from [get_cells {u_stream.u_*_fifo.u_flush_*.req* u_stream.u_*_fifo.u_flush_*.ack*}] \
    -to [get_pins u_stream.u_*_fifo.u_flush_*.u_sync_flags.stage1_q*/D]
set_false_path -hold -from [get_cells {u_stream.u_*_fifo.u_flush_*.req* u_stream.u_*_fifo.u_flush_*.ack*}] \
    -to [get_pins u_stream.u_*_fifo.u_flush_*.u_sync_flags.stage1_q*/D]

# Control readiness, clk_q to clk_bb
# The ready flag is a level from one flop into a two-flop synchronizer, bounded like the FIFO pointers.
set_max_delay -ignore_clock_latency 2000 -from [get_cells u_control.ready*] -to [get_pins u_stream.u_sync_control.stage1_q*/D]
set_false_path -hold -from [get_cells u_control.ready*] -to [get_pins u_stream.u_sync_control.stage1_q*/D]

# Readback FIFOs, clk_q to clk_bb
# The entries cross in the register file, whose write and read clocks share no timing arc. The Gray write
# pointer and the Gray count of published packets enter clk_bb synchronizers, bounded like the stream FIFOs'
# pointers.
set_max_delay -ignore_clock_latency 2000 -from [get_cells u_path*.u_store.u_rb_fifo.wgray*] -to [get_pins u_path*.u_store.u_rb_fifo.u_sync_wptr.stage1_q*/D]
set_false_path -hold -from [get_cells u_path*.u_store.u_rb_fifo.wgray*] -to [get_pins u_path*.u_store.u_rb_fifo.u_sync_wptr.stage1_q*/D]
# Same reason as above, for the published-packet count.
set_max_delay -ignore_clock_latency 2000 -from [get_cells u_path*.u_store.u_rb_fifo.pgray*] -to [get_pins u_path*.u_store.u_rb_fifo.u_sync_pcount.stage1_q*/D]
set_false_path -hold -from [get_cells u_path*.u_store.u_rb_fifo.pgray*] -to [get_pins u_path*.u_store.u_rb_fifo.u_sync_pcount.stage1_q*/D]
# Same reason as above, for the Gray read pointer back to clk_q.
set_max_delay -ignore_clock_latency 2000 -from [get_cells u_path*.u_store.u_rb_fifo.rgray*] -to [get_pins u_path*.u_store.u_rb_fifo.u_sync_rptr.stage1_q*/D]
set_false_path -hold -from [get_cells u_path*.u_store.u_rb_fifo.rgray*] -to [get_pins u_path*.u_store.u_rb_fifo.u_sync_rptr.stage1_q*/D]
# The flush flags are levels held until answered through the far synchronizer. The clk_bb request also
# opens the capture gate through its own synchronizer. Both are bounded like the pointers.
set_max_delay -ignore_clock_latency 2000 -from [get_cells {u_path*.u_store.u_rb_fifo.u_flush_*.req* u_path*.u_store.u_rb_fifo.u_flush_*.ack*}] \
    -to [get_pins {u_path*.u_store.u_rb_fifo.u_flush_*.u_sync_flags.stage1_q*/D u_path*.u_store.u_rb_fifo.u_sync_flush.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_path*.u_store.u_rb_fifo.u_flush_*.req* u_path*.u_store.u_rb_fifo.u_flush_*.ack*}] \
    -to [get_pins {u_path*.u_store.u_rb_fifo.u_flush_*.u_sync_flags.stage1_q*/D u_path*.u_store.u_rb_fifo.u_sync_flush.stage1_q*/D}]
