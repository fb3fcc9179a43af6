# Cell padding, quanah_irc_narrow

# Keep a site free on each side of conb_1, whose layout breaks npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep a site free on each side of the small many-input cells that the crossbar
# and the datapath's muxes are built of. Without it global routing ended over
# capacity in the band's middle, among these cells, in runs N2 to N11, and the
# first run with it (N12) ended with no overflow.
set_placement_padding -masters {sky130_fd_sc_hd__a221oi_1 sky130_fd_sc_hd__o22ai_1 sky130_fd_sc_hd__a22oi_1
  sky130_fd_sc_hd__o221ai_1 sky130_fd_sc_hd__a222oi_1 sky130_fd_sc_hd__a2bb2oi_1 sky130_fd_sc_hd__o2bb2ai_1
  sky130_fd_sc_hd__a22o_1 sky130_fd_sc_hd__o22a_1} -left 1 -right 1
