# LANE AND BAND COPIES
# Each lane registers its own copy of the plane selects, and each band its own
# copy of the load figure, so that no select or load net spans the strip. The
# copies are equal, and opt_merge would fold each set into one register.
select -assert-min 5 {xbar_lane*/c:$driver$sel_q*}
select -assert-min 4 {xbar_load*/c:$driver$plane_load*}
setattr -set keep 1 {xbar_lane*/c:$driver$sel_q*} {xbar_load*/c:$driver$plane_load*}
