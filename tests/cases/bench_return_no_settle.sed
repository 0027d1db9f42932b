# Self-refresh is left as soon as the loop reads locked, with no settle count for a restart that lands after the CONTROL write
s/assign resume_ready = return_asked && lock_current && (settle_count == RESUME_SETTLE);/assign resume_ready = return_asked \&\& lock_current;/
