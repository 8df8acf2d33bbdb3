# FIRST LEVEL OF THE ZERO DETECT
# The threshold flops give QN, so each AND4 is 1 where its four threshold bits are 0. Each bit goes to the nearest
# free AND4 of the five modules around the flops, and one of the sixth. Bits 19 and 28 go west instead: their wires
# climb to M6 eastward, and a branch to an east module taps them there, which would change the M6 and V5 masks.
use_spare spare_x3_y6_and4a Y pn_zero_group0 [list \
    A [threshold_bit 6] B [threshold_bit 9] C [threshold_bit 14] D [threshold_bit 28]]
use_spare spare_x3_y5_and4a Y pn_zero_group1 [list \
    A [threshold_bit 18] B [threshold_bit 19] C [threshold_bit 22] D [threshold_bit 23]]
use_spare spare_x3_y5_and4b Y pn_zero_group2 [list \
    A [threshold_bit 7] B [threshold_bit 26] C [threshold_bit 29] D [threshold_bit 31]]
use_spare spare_x2_y6_and4b Y pn_zero_group3 [list \
    A [threshold_bit 3] B [threshold_bit 16] C [threshold_bit 17] D [threshold_bit 25]]
use_spare spare_x4_y7_and4a Y pn_zero_group4 [list \
    A [threshold_bit 0] B [threshold_bit 5] C [threshold_bit 15] D [threshold_bit 24]]
use_spare spare_x4_y7_and4b Y pn_zero_group5 [list \
    A [threshold_bit 1] B [threshold_bit 2] C [threshold_bit 4] D [threshold_bit 27]]
use_spare spare_x4_y5_and4a Y pn_zero_group6 [list \
    A [threshold_bit 10] B [threshold_bit 11] C [threshold_bit 20] D [threshold_bit 21]]
use_spare spare_x4_y5_and4b Y pn_zero_group7 [list \
    A [threshold_bit 8] B [threshold_bit 12] C [threshold_bit 13] D [threshold_bit 30]]

# SECOND LEVEL
# pn_threshold_on is 1 unless all 32 bits are 0.
use_spare spare_x3_y6_and4b Y pn_zero_west [list \
    A pn_zero_group0 B pn_zero_group1 C pn_zero_group2 D pn_zero_group3]
use_spare spare_x4_y6_and4a Y pn_zero_east [list \
    A pn_zero_group4 B pn_zero_group5 C pn_zero_group6 D pn_zero_group7]
use_spare spare_x4_y6_nand2 Y pn_threshold_on [list A pn_zero_west B pn_zero_east]

# GATED COMPARE
# A gate goes between the compare's last gate and the registers of pn_high_above and pn_low_at, so that both are 0
# for a threshold of 0. pn_high_equal is left alone, since its wire climbs to M6. The AND4 beside the compare serves
# as an AND2 with its other two inputs left on the tie, because the nearest AND2 lies 45 um round.
set above {u_framer.u_sched.pn_high_above$_DFF_P_}
use_spare spare_x4_y6_and4b Y pn_high_above_on [list A [pin_net $above D] B pn_threshold_on]
move_pin $above D pn_high_above_on

set low {u_framer.u_sched.pn_low_at$_DFF_P_}
use_spare spare_x4_y5_and2 Y pn_low_at_on [list A [pin_net $low D] B pn_threshold_on]
move_pin $low D pn_low_at_on
