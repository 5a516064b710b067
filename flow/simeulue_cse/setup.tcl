# Simeulue-CSE flow settings

# design
set design(platform) $::env(FLOW_HOME)/platforms/asap7
set design(macros) {fakeram7_2048x39 fakeram_256x128}

# libraries
# Mapping uses the flavours in libraries(flavours), the first of which gives
# the flops. SLVT is loaded but kept out of mapping and placement repair, so
# that its share stays well under the quarter of the cells that the NIC's
# leakage budget allows.
set libraries(flavours) {LVT RVT}
set libraries(all_flavours) {LVT RVT SLVT}
set libraries(tech_lef) $design(platform)/lef/asap7_tech_1x_201209.lef

# synthesis
set synth(abc_script) $::env(FLOW_HOME)/scripts/abc_speed.script
set synth(carry_map) $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set synth(clock_period) 1000
set synth(driver) BUFx2_ASAP7_75t_L
set synth(load) 3.9
set synth(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*
}
set synth(tie_high) {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low) {TIELOx1_ASAP7_75t_L L}
set synth(pass_buffer) {BUFx2_ASAP7_75t_L A Y}

# floorplan
# The outline was fixed at RTL freeze from 53% utilisation: a core of
# 255.15 um (945 rows of 0.27 um) by twice that, in a die of 257.31 x
# 514.62 um.
set floorplan(core_width) 255.15
set floorplan(aspect) 2.0
set floorplan(site) asap7sc7p5t
set floorplan(core_margin) 1.08
set floorplan(bank_pattern) {g_channel\[(\d+)\]\.g_bank\[(\d+)\]}
set floorplan(template_pattern) {g_macro\[(\d+)\]}
set floorplan(channel_min) 19.0
set floorplan(template_gap) 7.0
set floorplan(macro_halo) 1.0
set floorplan(mouth_depth) 8.0
set floorplan(apb_channel) 1
set floorplan(test_channel) 1
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25
set floorplan(pin_layer_horizontal) M4
set floorplan(pin_layer_vertical) M5

# routing
set routing(signal_layers) M2-M7
set routing(clock_layers) M4-M7
set routing(power_layers) {M8 M9}

# power grid
set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_offset) 0.3
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 10.8
set pdn(m6_offset) 0.513
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.128
set pdn(m7_pitch) 21.6
set pdn(m7_offset) 2.0
set pdn(m8_width) 1.6
set pdn(m8_spacing) 0.32
set pdn(m8_pitch) 43.2
set pdn(m8_offset) 4.0
set pdn(m9_width) 1.6
set pdn(m9_spacing) 0.32
set pdn(m9_pitch) 43.2
set pdn(m9_offset) 4.0
set pdn(m6_m7_cut_pitch) 0.078
set pdn(m8_m9_cut_pitch) 0.114

# scan
# Chains are stitched after global placement. bin_height is the height in um
# of the rows in which each chain turns.
set scan(chains) 8
set scan(in) scan_in
set scan(out) scan_out
set scan(enable) scan_en
set scan(test_mux) apb_clock_mux.*
set scan(first_stage) *first_stage*
set scan(lockup) DLLx1_ASAP7_75t_L
set scan(bin_height) 2.16

# placement
# Standard cells fill 15.6% of the core's free area (run place-7), but at a
# target of 0.62 the placer packed the PF register file to 63% in 10 um bins,
# which the clock tree and hold repair then took to 94% (run grt-3), where
# the detailed router left most of its markers (run route-4).
set place(density) 0.45
set place(pad_left) 1
set place(pad_right) 1
set place(detail_pad) 0
set place(slew_margin) 20
set place(cap_margin) 20
set place(setup_margin) 10
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* *_SL}

# stages from scan insertion on
# The scan flops stay free, so that repair can size them after the swap.
set layout(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQNx3* *_SL}
# Hold repair may also use the delay cells, which the pattern above keeps
# from every other step. With buffers alone, 9,299 hold buffers went in,
# 8,000 of them on the scan links from one flop's QN to the next one's SI
# (run grt-3), and 1,846 of those crowd the PF register file, where the
# detailed router left most of its markers (run route-4).
set layout(hold_cells) {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
# Each scan output gets a gate that holds it low while scan_en is low, and
# a port buffer, after stitching: cell, chain input, enable input, output.
set layout(port_gate) {AND2x2_ASAP7_75t_R A B Y}
set layout(port_buffer) {BUFx2_ASAP7_75t_R A Y}

# legalisation after repair
# Each retry, when the legaliser finds no room for a changed cell: the
# locked cells within a radius (um) of it are set free, and cells may move
# up to a distance (um, 0 for the legaliser's default) (legalise_changed in
# flow/lib/legalise.tcl), in the global-route repair and the ECO rounds.
set legalise(retries) {{10 0} {30 0} {30 200}}

# clock tree
# The SRAMs' clock pins come off the tree builder's macro tree and join the
# register tree's leaves. Clock wires are estimated on M5, where the tree is
# routed. The fakeram views ask 50 ps of hold on each input, which repair
# meets with buffers, hence the allowance.
set cts(wire_layer) M5
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(buffers) {BUFx12_ASAP7_75t_L}
set cts(macro_clock_pin) clk
# Clock ports whose net to the tree's root gets a buffer beside the pin
# (flow/lib/cts.tcl): the root stands at the block's centre.
set cts(port_buffers) {clk}
set cts(setup_margin) 10
set cts(hold_margin) 10
set cts(hold_buffer_percent) 25

# Leaf nets whose registers spread wider than leaf_span (um, half the
# perimeter of the box of the registers and the driver) get a buffer for each
# group of registers within cluster_span and cluster_size (flow/lib/cts.tcl).
set cts(leaf_span) 30
set cts(cluster_span) 16
set cts(cluster_size) 12

# Branches behind the clock gates and the ungated leaves are brought to the
# latest one's mean arrival by delay cells, each listed with its delay in ps
# at the slow corner with a leaf buffer or gate as load, largest first.
set cts(delay_cells) {HB4xp67_ASAP7_75t_L 70 HB3xp67_ASAP7_75t_L 55 HB2xp67_ASAP7_75t_L 42 HB1xp67_ASAP7_75t_L 29}
set cts(balance_tolerance) 12
set cts(balance_rounds) 3
# Rounds that measure the legalised tree and take delay cells out of late
# branches and add them to early ones (flow/lib/cts.tcl).
set cts(settle_rounds) 3

# routing stage
# Capacity held back from the global route on each layer, on top of the
# straps and macro obstructions that it already counts. M2 and M3 carry the
# cells' pins and rails, M4 the SRAM pins, and M4 and M6 the spine and the
# hub's other east-west buses. At 0.1 on M4 and M6 the global route hid the
# hub's crowding (no overflow, then 27,322 markers after the router's first
# pass, run route-6). M5 and M7 stay at 0.1, because from 0.15 up the
# global router stops with GRT-0229 on one vertical edge (usage 3,418
# against a limit of 3,400, run grt-9 and trials on its clock tree
# database).
set route(adjustments) {M2 0.5 M3 0.4 M4 0.25 M5 0.1 M6 0.2 M7 0.1}
set route(congestion_iterations) 20
# Setup repair at global route aims 20 ps above zero: the detailed route of
# run empty-2 took the worst setup from -31.7 ps (grt-17) to -68.8 ps
# (route-10), on long wires whose drivers repair had sized for the global
# route's shorter estimate.
set route(setup_margin) 20
set route(hold_margin) 5
set route(repair_tns) 100

# detailed routing
# The router's passes, 0 to end_iteration. It was stopped after its first
# pass while the PF register file stood at up to 94% cell area in 10 um
# bins (31,082 markers after 98 min, run route-3); with the register file
# spread it routes to the end (64 is the router's own last pass).
set droute(end_iteration) 64

# fill
# Fill comes in each flavour in use, as the placer fills each implant region
# with cells of its own flavour. It goes in after detailed routing, and
# without decap, whose M1 shapes can break spacing to the routed wires.
# SLVT fill is listed too, since the ECO rounds may use SLVT cells: without
# it the fill of run release-8 stopped with DPL-0050 (no fillers for SLVTN).
set fill(cells) {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER} {
        lappend fill(cells) ${cell}_ASAP7_75t_$flavour
    }
}

# ECO on the routed database
# Rounds on the detailed route's own extraction, which gave the same worst
# setup (-59.4 ps) and hold (-21.4 ps) as sign-off on run final-2. Slew and
# capacitance are repaired first, then setup with a margin for the wires of
# the rerouted nets, then hold in both modes. A later round repairs what
# the new wires of the round before change; a round whose input meets
# setup and hold writes it out unchanged. With every wire taken off and
# routed again (eco(reroute) all), a round took 60 to 71 min, 58 of them in
# the router, and moved the worst setup path by tens of ps: +10.1 ps before
# the route and -66.4 ps after it in round 1 of run release-1. The rounds
# therefore take off only the wires of the nets that the round touched
# (eco(reroute) touched, see flow/lib/eco.tcl). A route that stops on a pin
# without access point is tried again with that net's wires off too, up to
# eco(route_tries) tries. reroute near also takes off the wires of every
# net on a cell within eco(reroute_radius) um of a changed cell.
# Rounds: release-4's routed setup went -45.3, -10.2, -2.5 and met after
# round 3; release-6's route of the same commit went -42.3, -26.4 and
# -10.0 ps after round 2. Five rounds leave room for such a route, and a
# round on a database that already meets timing costs a minute.
# SLVT (at most a quarter of the cells, scripts/check_slvt.py) is freed for
# setup repair from round eco(slvt_round) on: the paths left after two
# rounds are those that LVT sizing does not reach. After release-6's round
# 2 the worst path (-10.0 ps at SS) ran from pf_regs.b_pf_q[0] through 14
# LVT gates (863 ps) into existence_pending[0], launched 118 ps after its
# capture by the PF command clock gate's branch; rebuffering failed on
# every driver and sizing found nothing (run probe-14).
set eco(enabled) 1
set eco(rounds) 5
set eco(slvt_round) 3
set eco(setup_margin) 10
set eco(hold_margin) 8
set eco(reroute) touched
set eco(reroute_radius) 5
set eco(route_tries) 4
set eco(hold_buffer_percent) 5
set eco(hold_passes) 3
# Delay cells for the hold endpoints that repair leaves (mend_hold,
# flow/lib/eco.tcl), off: the rounds of run release-3 met hold without
# them. In round 1 of that run and in probes 6 and 7, hold passes 2 and 3
# added no cell; with two mend passes after one hold pass, round 1's repair
# met hold on the restored parasitics (+7.8 ps, run probe-12), but no such
# round has been routed.
set eco(mend_passes) 0

# sign-off timing trim (flow/lib/trim.tcl)
# Setup margin at SS in sign-off's own way of timing, one corner a session,
# that SLVT swaps on the routed database reach for; run release-10 met setup
# at +2.7 ps in the ECO rounds' two-corner timing and missed by 8.1 ps in
# sign-off (signoff-13). The swap count is bounded so that a path that
# swaps cannot mend stops the stage instead of spreading SLVT.
set trim(setup_margin) 5.0
set trim(max_swaps) 40
