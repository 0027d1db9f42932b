# A nominal length in a packet input's list is not seen
s/^\( *\)assign nominal_held = {|input1_nominal, |input0_nominal, sideband_changed\[LINE_NOM\]};$/\1assign nominal_held = {2'b00, sideband_changed[LINE_NOM]};/
