# ----------------------------------------------------------------------
# changes.txt : tracker rehearsal, epoch wrap into the invalidation hit
# ----------------------------------------------------------------------

# Inverted ALL term, gated by wrap_clear too
use      spare_g058_and2 AND2x2_ASAP7_75t_R
net      eco_tracker_not_all
connect  spare_g058_and2 A _044256_
connect  spare_g058_and2 B _025048_
connect  spare_g058_and2 Y eco_tracker_not_all

# Invalidation hit of the 24 entries
connect  _123240_ A2 eco_tracker_not_all
connect  _123313_ A2 eco_tracker_not_all
connect  _123317_ A2 eco_tracker_not_all
connect  _123318_ A2 eco_tracker_not_all
connect  _123321_ A2 eco_tracker_not_all
connect  _123325_ A2 eco_tracker_not_all
connect  _123326_ A2 eco_tracker_not_all
connect  _123329_ A2 eco_tracker_not_all
connect  _123330_ A2 eco_tracker_not_all
connect  _123334_ A2 eco_tracker_not_all
connect  _123337_ A2 eco_tracker_not_all
connect  _123668_ A2 eco_tracker_not_all
connect  _123671_ A2 eco_tracker_not_all
connect  _123675_ A2 eco_tracker_not_all
connect  _123837_ A2 eco_tracker_not_all
connect  _123845_ A2 eco_tracker_not_all
connect  _123848_ A2 eco_tracker_not_all
connect  _123853_ A2 eco_tracker_not_all
connect  _123857_ A2 eco_tracker_not_all
connect  _123860_ A2 eco_tracker_not_all
connect  _123862_ A2 eco_tracker_not_all
connect  _123864_ A2 eco_tracker_not_all
connect  _123869_ A2 eco_tracker_not_all
connect  _123873_ A2 eco_tracker_not_all
