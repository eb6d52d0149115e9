# The tree's repair left the launch inputs' hold to this stage (cts_repair.tcl), and the SDC
# written after the tree still carries that exception.
unset_path_exceptions -hold -from [get_ports {in_data[*] in_sb[*]}]
