# A copy that loads a nominal length defers link resume's end once only
s/^\( *\)if (resume_frame && !nominal_busy && (!copy_busy || copy_deferred)) begin$/\1if (resume_frame \&\& (!copy_busy || copy_deferred)) begin/
