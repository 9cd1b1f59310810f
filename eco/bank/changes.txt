# ----------------------------------------------------------------------
# changes.txt : bank rehearsal, double tag match in bank 2
# ----------------------------------------------------------------------

use      spare_g009_and2 AND2x2_ASAP7_75t_R
use      spare_g009_nand2_0 NAND2x1_ASAP7_75t_R
use      spare_g009_nor2_0 NOR2x1_ASAP7_75t_R
use      spare_g009_aoi21 AOI21x1_ASAP7_75t_R
use      spare_g009_nand2_1 NAND2x1_ASAP7_75t_R
use      spare_g009_dff SDFHx1_ASAP7_75t_R
use      spare_g009_inv1_0 INVx1_ASAP7_75t_R
use      spare_g009_or2 OR2x2_ASAP7_75t_R
use      spare_g009_nor2_1 NOR2x1_ASAP7_75t_R

net      eco_bank_hit0
net      eco_bank_not_hit01
net      eco_bank_hit2_hit01
net      eco_bank_not_hit3_hit2
net      eco_bank_double
net      eco_bank_double_n
net      eco_bank_double_q
net      eco_bank_miss
net      eco_bank_word_good

# Two or more ways hit, from the way terms of the hit compare
connect  spare_g009_and2 A _064296_
connect  spare_g009_and2 B _073424_
connect  spare_g009_and2 Y eco_bank_hit0
connect  spare_g009_nand2_0 A eco_bank_hit0
connect  spare_g009_nand2_0 B _073463_
connect  spare_g009_nand2_0 Y eco_bank_not_hit01
connect  spare_g009_nor2_0 A _081050_
connect  spare_g009_nor2_0 B _073464_
connect  spare_g009_nor2_0 Y eco_bank_hit2_hit01
connect  spare_g009_aoi21 A1 _073432_
connect  spare_g009_aoi21 A2 _081282_
connect  spare_g009_aoi21 B eco_bank_hit2_hit01
connect  spare_g009_aoi21 Y eco_bank_not_hit3_hit2
connect  spare_g009_nand2_1 A eco_bank_not_hit3_hit2
connect  spare_g009_nand2_1 B eco_bank_not_hit01
connect  spare_g009_nand2_1 Y eco_bank_double

# tc_double_q on the leaf of the clock tree that clocks u_bank2.tc_hit_q
connect  spare_g009_dff D eco_bank_double
connect  spare_g009_dff CLK clknet_leaf_435_core_clk
connect  spare_g009_dff QN eco_bank_double_n

# The syndrome's word error arrives late, so the double match joins the
# miss term of the lookup on its early side, the tag hit, and the valid-bit
# write through one NOR2 in place of the word error's inverter, whose input
# then goes to the tie net.
connect  spare_g009_inv1_0 A eco_bank_double_n
connect  spare_g009_inv1_0 Y eco_bank_double_q
connect  spare_g009_or2 A _025052_
connect  spare_g009_or2 B eco_bank_double_q
connect  spare_g009_or2 Y eco_bank_miss
connect  spare_g009_nor2_1 A _079185_
connect  spare_g009_nor2_1 B eco_bank_double_q
connect  spare_g009_nor2_1 Y eco_bank_word_good
connect  _148972_ B eco_bank_miss
connect  _148971_ A1 eco_bank_word_good
connect  _143333_ A spare_g009_tielo_net
