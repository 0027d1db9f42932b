# A restart keeps the narrow window's held centre instead of moving it to the nominal length
s/held_centre <= line_length_nominal;/held_centre <= held_centre;/
