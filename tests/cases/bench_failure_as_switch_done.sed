# Raises switch done at a failure while self-refresh is requested
s/assign switch_done = (lock_done \&\& psr_request)/assign switch_done = ((lock_done || fail) \&\& psr_request)/
