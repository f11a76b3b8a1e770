# Settings of the top's ECO stage (flow/scripts/eco.tcl). Times in ps, lengths in um.
# Sign-off bars clock slew at 60 ps at the typical corner; the stage aims 10 ps under it, at the slow corner.
set eco_clock_slew 50.0
# Repeaters on a clock run at most this far apart, and a sink cluster at most twice this across
set eco_clock_step 40.0
set eco_clock_radius 10.0
set eco_clock_buffer BUFx12f_ASAP7_75t_L
# Margins of repair_design (percent of the limits) and of repair_timing (ps). The slew repeaters, for pins over their
# limits, are eco_slew_buffer.
set eco_slew_margin 10
set eco_slew_buffer BUFx6f_ASAP7_75t_L
set eco_cap_margin 10
set eco_setup_margin 5.0
# Flat timing read hold 7.5 ps worse than the tile's views on paths out of a tile (top-eco-13 round 5: -1.2 ps at FF
# from g_tile[5] out_data to u_result_path.south_data, +6.3 ps in sign-off), so hold is repaired that much further.
set eco_hold_margin 12.0
# Rounds at most; a round runs only while a figure above is still missed. The detailed route of a round takes
# 70 to 80 minutes here (its initial pass reroutes every net). Round 1 leaves hold misses where the clock buffers it
# adds and the new nets were timed without wires; round 2 repairs on round 1's extraction.
set eco_rounds 5
# Further detailed routes of a round that left markers, each after the wires of the markers' nets are destroyed.
# None: such a retry cleared no marker on record, and each costs a route over the whole die (30 to 50 minutes).
# top-eco-13 round 2: two retries, one with the guides moved off the SRAM's edge, kept the marker to the nanometre
# (1 h 41 min); top-final-13: the base layout's route kept its two M6 markers beside tile 2 from its 20th pass to
# its 64th; top-eco-14 round 1: the same two markers, whose retry could move no guide. The repair session, with
# obstructions round the markers, is the step that cleared one (top-eco-13 round 2), so a round goes to it at once.
set eco_route_retries 0
# A round's detailed route starts from no signal wire, on the guides of the incremental global route (1), or reroutes
# only the nets whose pins changed or moved (0). The latter stopped on DRT-1231, a pin with no access point, on nets
# that the round had not touched (top-eco-14 round 1); the base layout's full route from its guides took 72 minutes,
# as a round's incremental route took 70 to 80.
set eco_route_from_guides 1
# A round's first route is made round obstructions at the markers that the earlier routes of the chain left (1),
# since they recur on the unchanged nets' guides, or without them (0); flow/scripts/eco.tcl, eco_known_marker_keepouts
set eco_known_markers 1
# In the repair session of a round whose route left markers, each marker's box grown by this much (um) is kept free
# of wires on its layer and the routing layers next to it, so that the marked nets are routed round it
set eco_marker_keepout 1.0
# The core grid's via stack from its M2 rails to its M5 straps, lowest first, as pdngen names it
set eco_rail_stack {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
# Leaves with a port register of clk ahead of the port registers' mean by more than eco_port_early (ps, at the slow
# corner) get buffers in front of their registers until within eco_port_target, at most eco_port_max_stages; port
# registers more than eco_port_late after it move up their branch. Sign-off's bar is 5% of the period, 58.8 ps.
set eco_port_early 40.0
set eco_port_late 40.0
set eco_port_target 30.0
set eco_port_buffer BUFx4_ASAP7_75t_L
set eco_port_max_stages 8
# From this round on, hold is repaired and port skew and clock slew are judged on the last extraction, before edits
# leave nets unextracted (round 3's hold repair timed its changed clock nets without wires: -4.1 ps at FF after it);
# far clock sinks get a copy of their driver, and slew drivers are upsized to these sizes
set eco_extracted_round 4
set eco_slew_upsize_buffer BUFx12f
set eco_slew_upsize_inverter INVx11
# From this round on, round 4's driver copies become buffers at their loads, and hold repair comes last
set eco_unfold_round 5
