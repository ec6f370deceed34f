# NINTH LOAD ON A RESET BRANCH
# The branch on smp_aligned's RESET_B drives eight pins, so the stage must
# refuse a spare flop's reset on it before routing.
spare_connect spare_g010_dfrbpq_1_0 RESET_B [[[find_pin {u_slot_timer.smp_aligned$_DFFE_PN0P_} RESET_B] getNet] getName]
