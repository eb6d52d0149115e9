# LANE AND BAND COPIES
# Each lane registers its own copy of the plane selects, and each band its own
# copy of the load figure and of the reject flags, so that no select, load or
# return net spans the strip. The copies are equal, and opt_merge would fold
# each set into one register.
select -assert-min 5 {xbar_lane*/c:$driver$sel_q*}
select -assert-min 4 {xbar_load*/c:$driver$plane_load*}
select -assert-min 1 {xbar_return*/c:$driver$reject_q*}
select -assert-min 1 {xbar_alloc*/c:$driver$reject_q*}
setattr -set keep 1 {xbar_lane*/c:$driver$sel_q*} {xbar_load*/c:$driver$plane_load*} \
  {xbar_return*/c:$driver$reject_q*} {xbar_alloc*/c:$driver$reject_q*}
