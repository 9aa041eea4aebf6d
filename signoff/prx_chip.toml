# Sign-off configuration of prx_chip

include = "signoff/prx_chip.limits.toml"
design = "$design"
patience = 4

# The flow's ECO stage extracts the routed database before it is final (-D odb=...), and the comparison of release
# 1.4's RTL with release 2.0's synthesized netlist reads another design file (-D design=...).
[vars]
design = "design.json"
odb = "build/flow/final/prx_chip.odb"
gds = "build/flow/final/prx_chip.gds"
window = "fft"

[files]
synth = "build/flow/prx_chip.v"
odb = "$odb"
gds = "$gds"

# Pad libraries beside the kit's cells at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Drivers and loads of the pins that the specification gives no budget
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "afe_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "zc_in"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "irq"
load_ff = 10000

# Output pads drive the board's 10 pF, above the 2.1 pF in their Liberty limits but inside their delay tables
[[timing.macro_pin]]
name = ["pad_afe_gain*/pad", "pad_afe_rx_en/pad", "pad_host_dout*/pad", "pad_host_dout_valid/pad", "pad_host_frame_start/pad", "pad_irq/pad"]
reason = "Each output pad drives the 10 pF board load of the specification; sg13g2_IOPadOut16mA limits its pad pin to 2.1 pF, while its delay tables reach 15 pF."

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prx_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prx_chip_capture.sdc"]

# Scan chains, stitched after placement
# Sixteen chains shift in from the afe_data[11:0] and host_din[3:0] pads and out through a multiplexer in front of
# each host_dout pad, selected by scan_en. The RTL has no chains, so the comparison holds scan_en at 0, where every
# flop loads its functional input and each host_dout pad carries its functional output.
[[inserted]]
hold = { scan_en = 0 }
ports = ["afe_data", "host_din", "host_dout"]
stage = "layout"
reason = "The flow stitches the scan chains by placement after global placement, with the scan inputs on the afe_data and host_din pads and the scan outputs muxed in front of the host_dout pads; none of it is in the RTL."

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["zc_in"]
to = ["u_core.u_slot_timer.u_zc_sync.stage1"]
reason = "zc_in is an asynchronous pin, which the slot timer takes through a two-stage prx_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_afe_capture.ack", "u_core.u_correlator.gain_req", "u_core.u_host_rx.u_deserializer.drop_toggle", "u_core.u_host_rx.u_in_fifo.rd_ptr_bin[4]", "u_core.u_host_rx.u_in_fifo.rd_ptr_gray", "u_core.u_host_rx.u_in_fifo.wr_ptr_bin[4]", "u_core.u_host_rx.u_in_fifo.wr_ptr_gray", "u_core.u_host_tx.u_out_fifo.rd_ptr_bin[5]", "u_core.u_host_tx.u_out_fifo.rd_ptr_gray", "u_core.u_host_tx.u_out_fifo.wr_ptr_bin[5]", "u_core.u_host_tx.u_out_fifo.wr_ptr_gray", "u_core.u_sample_fifo.rd_ptr_bin[4]", "u_core.u_sample_fifo.rd_ptr_gray", "u_core.u_sample_fifo.wr_ptr_gray"]
reason = "The FIFOs' Gray pointers and the gain request, acknowledge and drop toggles each cross through a two-stage prx_sync. Synthesis merged the top bit of a binary pointer with the equal top bit of its Gray pointer, so wr_ptr_bin[4] and rd_ptr_bin[4] are those Gray bits, the output FIFO's wr_ptr_bin[5] since release 2.0, and since release 2.1 the input FIFO's rd_ptr_bin[4] and the output FIFO's rd_ptr_bin[5] as well."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.afe_request", "u_core.sample_request", "u_core.link_request"]
to = ["u_core.u_afe_reset.stage1", "u_core.u_afe_fifo_reset.stage1", "u_core.u_tx_host_reset.stage1"]
reason = "Each soft-reset request leaves core_clk from its own flop in prx_core and enters the first stage of the afe_clk or host_clk prx_reset_sync that it asserts, so that a running clock's domain is reset only just after one of its edges, and the pad registers clear at the next edge through their synchronous clear."

[[crossing]]
scheme = "reset"
from = ["u_core.afe_hold", "u_core.sample_hold", "u_core.link_hold"]
modes = ["func"]
reason = "Each soft-reset hold leaves core_clk from its own flop in prx_core, high for the last 32 cycles of the pulse, and joins rst_n at the asynchronous input of the afe_clk or host_clk prx_reset_sync that its request goes to, so that the domain is reset even while its clock is stopped. It falls with the request and is released through both stages, and the pad registers take it only through their synchronous clear."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts every reset asynchronously and is released in each domain through prx_reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "With test_mode high prx_reset_sync and the reset multiplexers of prx_core pass rst_n alone to every register's reset and mask the soft resets; the tester holds rst_n steady around each capture pulse."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.storage", "u_core.u_host_rx.u_in_fifo.storage", "u_core.u_host_tx.u_out_fifo.storage"]
reason = "FIFO words are written in one domain and read in the other only at addresses that the synchronized Gray write pointer shows as full, so each word is steady while it is read."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_correlator.gain_data"]
to = ["u_core.u_afe_capture.afe_gain", "u_core.u_afe_capture.afe_rx_en"]
reason = "The gain word is held while gain_req is high, and afe_capture loads it only on the synchronized request."

[[crossing]]
scheme = "static"
from = ["u_core.u_registers.dc_shift"]
to = ["u_core.u_afe_capture.loop_shift"]
reason = "DC_SHIFT is quasi-static: the specification allows it to change only while receive is off, and afe_capture registers it once in afe_clk."

# Peak-power windows of the workload run, back-to-back frames of training symbols
# The run marks an FFT window inside passes 2 to 10 and an estimator window on the pass of a training symbol after
# the first of its frame. This run takes the FFT window, and make signoff runs power and IR over the estimator
# window as well (-D window=est). The current-density script reads both.
[power]
workload = "test=workload"
from_ns = "${window}_window_start_ns"
to_ns = "${window}_window_end_ns"

# The core is fed at its twelve supply pads, each point on the pad's TopMetal2 connection above the pad
sources.VDD = [
    ["TopMetal2", 300.0, 1062.0], ["TopMetal2", 2285.0, 1143.0], ["TopMetal2", 396.0, 2285.0],
    ["TopMetal2", 975.0, 2285.0], ["TopMetal2", 454.0, 300.0], ["TopMetal2", 2074.0, 300.0],
]
sources.VSS = [
    ["TopMetal2", 310.0, 1009.5], ["TopMetal2", 2275.0, 1224.0], ["TopMetal2", 556.5, 2275.0],
    ["TopMetal2", 1119.0, 2275.0], ["TopMetal2", 657.0, 310.0], ["TopMetal2", 1872.0, 310.0],
]

# The kit's extra DRC rules take over an hour on this die; a release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

# Release 2.0's peak power in the FFT window, 20% under release 1.4's 107.7 mW
# The estimator window's bound (74.6 mW) stands in prx_chip_est.toml, whose run takes that window.
[[goal]]
figure = "power_mw"
max = 86.1
