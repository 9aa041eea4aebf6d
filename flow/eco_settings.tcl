# Metal-only revision settings

source [file join [file dirname [info script]] settings.tcl]

# Base and revision folders
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build_dir/final"}]
set eco_dir [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "$project_dir/build/eco"}]
file mkdir $eco_dir $eco_dir/reports

# Registers and pins that the revision's logic hangs on
# The tracker's registers are found by their RTL names. The output FIFO's full compare already forms the five
# per-bit differences of the write pointer's next value against the synchronized read pointer, so the empty compare
# taps them instead of comparing the pointers again.
set eco_tracker_open {u_core.u_host_tx.packet_open*}
set eco_tracker_running {u_core.u_host_tx.running*}
set eco_tracker_truncated {u_core.u_host_tx.truncated*}
set eco_fifo_full {u_core.u_host_tx.u_out_fifo.wr_full*}

# New logic of release 1.4 on spare cells
# Each row: name, spare kind, anchor, pin connections, output net. A pin takes a tap of the base (running, packet_end_n
# and the others that flow/eco_patch.tcl finds) or a net of the revision (eco_*). The anchor picks the nearest free
# spare of the kind: compare is the FIFO's full compare, tracker the tracker's packet_open register, the name of an
# earlier row that row's spare, and a+b the midpoint of two anchors.
# drain_seen[0] gates the FIFO's empty flag with packet_draining on a multiplexer whose other input stays on its tie.
# The truncation report's inverter takes its input from a second such multiplexer, which passes the old term while
# no draining packet is cut and a low from its tie when one is, so the report's own net and wire stay as they are.
# The AOI21 with both A inputs on one net is a two-input NOR, since the compare's cluster has two NOR2 only.
set eco_logic {
    low_equal       nor  compare {A low_first B low_second}                              eco_low_equal
    top_equal       nor  compare {A top_first B top_second}                              eco_top_equal
    not_drained     nand compare {A eco_low_equal B eco_top_equal}                       eco_fifo_not_drained
    drained         aoi  compare {A1 eco_fifo_not_drained A2 eco_fifo_not_drained B1 low_third} eco_fifo_drained
    drained_near    buf  drained {A eco_fifo_drained}                                    eco_fifo_drained_near
    packet_draining flop tracker {D eco_draining_next}                                   eco_packet_draining
    seen_first      mux  tracker {A1 eco_fifo_drained_far S eco_packet_draining}         eco_drain_seen_next
    drain_seen_0    flop seen_first {D eco_drain_seen_next}                              eco_drain_seen_0
    drained_far     buf  drained_near+seen_first {A eco_fifo_drained_near}               eco_fifo_drained_far
    drain_seen_1    flop tracker {D eco_drain_seen_0}                                    eco_drain_seen_1
    drain_seen_2    flop tracker {D eco_drain_seen_1}                                    eco_drain_seen_2
    drain_seen_3    flop tracker {D eco_drain_seen_2}                                    eco_drain_seen_3
    held            nand packet_draining {A eco_packet_draining B running}               eco_draining_held_n
    draining_next   oai  packet_draining {A1 eco_draining_held_n A2 eco_drain_seen_3 B1 packet_end_n} eco_draining_next
    cut_n           nand packet_draining {A eco_packet_draining B running_n}             eco_draining_cut_n
    truncation      mux  cut_n {A1 truncation_n S eco_draining_cut_n}                    eco_truncation_n
}

# Limits of a join
# A tie, a clock leaf or a reset leaf keeps fewer than 8 loads, the kit's fanout limit.
set eco_max_loads 7
set eco_reach_um 150.0

# Smallest share of a connected spare pin that other nets' Metal2, with its spacing, must leave open
set eco_pin_open_share 0.5

# Spares left out
# In the trials on r35's database the router could not draw cluster 36's tie nets again beside the held nets (one Metal2
# spacing marker after 20 iterations, against net23336 and between two of its own ties), so the cluster is not used.
set eco_excluded_spares {spare_c36_*}

# Router iterations for the few changed nets; the base route takes 64
set eco_route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 20}]
