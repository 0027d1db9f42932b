# Self-refresh is left as soon as CONTROL asks for the return, without the wait for a restart on its way
s/assign resume_ready = return_asked \&\& lock_current \&\& (settle_count == RESUME_SETTLE);/assign resume_ready = return_asked \&\& lock_current;/
