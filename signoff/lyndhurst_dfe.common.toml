# Lyndhurst-DFE sign-off settings shared by both speed grades
# Both configurations judge the one layout, built at grade 2.

[files]
synth = "build/synth/lyndhurst_dfe.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# kit macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by location after global placement"

# clock-domain crossings between clk_bb and the clk_adc family
[[crossing]]
scheme = "other"
from = ["adc_rst_n", "bb_rst_n"]
to = ["u_stream.u_receiver.beat_valid", "u_stream.u_receiver.accepting", "u_stream.u_transmitter.accepted", "u_stream.u_transmitter.out_full"]
reason = "The reset pins close cfg_tready and out_tvalid through gates, and these handshake, ready and valid flops take the gated ports, so that the block counts exactly the beats that the fabric sees taken. A flop may resolve either way at an edge where a pin falls, as the fabric's own does, and the synchronized reset clears it within three clk_bb edges."

[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "bb_rst_n"]
reason = "Both resets are asynchronous at the pins, and each is released through a two-flop synchronizer in its own domain."

[[crossing]]
scheme = "synchroniser"
from = [
    "u_stream.u_cfg_fifo.wgray", "u_stream.u_cfg_fifo.rgray",
    "u_stream.u_status_fifo.wgray", "u_stream.u_status_fifo.rgray",
    "u_stream.u_rf_fifo.wgray", "u_stream.u_rf_fifo.rgray",
    "u_path0.u_store.u_rb_fifo.wgray", "u_path0.u_store.u_rb_fifo.rgray", "u_path0.u_store.u_rb_fifo.pgray",
    "u_path1.u_store.u_rb_fifo.wgray", "u_path1.u_store.u_rb_fifo.rgray", "u_path1.u_store.u_rb_fifo.pgray",
]
gated_by = ["u_clock_gen.rst_q"]
reason = "Gray-coded FIFO pointers and published-packet counts change one bit per step. The clk_q synchronizers take the retimed clk_q reset as a synchronous clear."

[[crossing]]
scheme = "synchroniser"
from = [
    "u_control.ready",
    "u_stream.u_cfg_fifo.u_flush_w.req", "u_stream.u_cfg_fifo.u_flush_w.ack",
    "u_stream.u_cfg_fifo.u_flush_r.req", "u_stream.u_cfg_fifo.u_flush_r.ack",
    "u_stream.u_status_fifo.u_flush_w.req", "u_stream.u_status_fifo.u_flush_w.ack",
    "u_stream.u_status_fifo.u_flush_r.req", "u_stream.u_status_fifo.u_flush_r.ack",
    "u_stream.u_rf_fifo.u_flush_w.req", "u_stream.u_rf_fifo.u_flush_w.ack",
    "u_stream.u_rf_fifo.u_flush_r.req", "u_stream.u_rf_fifo.u_flush_r.ack",
    "u_path0.u_store.u_rb_fifo.u_flush_q.req", "u_path0.u_store.u_rb_fifo.u_flush_q.ack",
    "u_path0.u_store.u_rb_fifo.u_flush_bb.req", "u_path0.u_store.u_rb_fifo.u_flush_bb.ack",
    "u_path1.u_store.u_rb_fifo.u_flush_q.req", "u_path1.u_store.u_rb_fifo.u_flush_q.ack",
    "u_path1.u_store.u_rb_fifo.u_flush_bb.req", "u_path1.u_store.u_rb_fifo.u_flush_bb.ack",
]
gated_by = ["u_clock_gen.rst_q"]
reason = "Levels are held until the far side answers through its own synchronizer. The clk_q synchronizers take the retimed clk_q reset as a synchronous clear."

[[crossing]]
scheme = "qualified"
from = ["u_stream.u_cfg_fifo.mem", "u_stream.u_status_fifo.mem", "u_stream.u_rf_fifo.mem"]
reason = "A FIFO word is read only after the write pointer that publishes it has passed the reader's synchronizer."

# Targets reached by release 1.1, held at both grades
[[goal]]
figure = "synth_cells"
max = 73000

[[goal]]
figure = "cell_area_um2"
max = 14430

[[goal]]
figure = "die_area_um2"
max = 36850
