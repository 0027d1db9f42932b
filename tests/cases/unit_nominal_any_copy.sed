# Every committed writer counts as one with a nominal length
s/^\( *\)assign nominal_busy = |(committed \& nominal_held);$/\1assign nominal_busy = copy_busy;/
