# Input 1's list is copied by a copy it was not committed for
s/apply_valid = copy_set\[2\] && input1_valid\[e\];/apply_valid = (copy_set[2] || committed[2]) \&\& input1_valid[e];/
