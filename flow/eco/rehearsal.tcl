# ==================================================================
# rehearsal.tcl    Pin edits of metal-only change 1, a rehearsal
# ==================================================================

# ------------------------------------------------------------------
# Metal revision 0x00 to 0x01
# ------------------------------------------------------------------

metal::disconnect {u_regs.u_revision.g_bit\[0\].g_low.u_tie} L
metal::connect spare_revision_tie_0 H {u_regs.revision\[0\]}

# ------------------------------------------------------------------
# ECO bit 0: ingress halted
# ------------------------------------------------------------------

# The flops of CTRL.EN and INIT_DONE give only QN, so a NOR2 of the two
# makes CTRL.EN and INIT_DONE, and the spare flop's QN reads its
# inverse one cycle late. Cluster c26 is the nearest to both flops and
# to the read multiplexer's input of bit 8.
set used_gate spare_c26_nor2
set used_flop spare_c26_ff0

metal::connect $used_gate A [metal::net_of {u_regs.ctrl_en$_SDFFE_PP0P_} QN]
metal::connect $used_gate B [metal::net_of {u_regs.init_done$_SDFFE_PN0P_} QN]
metal::connect $used_gate Y spare_eco_halted_next
metal::connect $used_flop D spare_eco_halted_next
metal::disconnect {u_regs.u_revision.g_bit\[8\].g_low.u_tie} L
metal::connect $used_flop QN {u_regs.revision\[8\]}
