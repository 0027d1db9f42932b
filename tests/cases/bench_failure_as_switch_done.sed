# Raises switch done at a failure while self-refresh is held, by CONTROL or by a return waiting for lock
s/assign switch_done = (lock_done \&\& psr_request)/assign switch_done = (lock_done \&\& psr_request) || (fail \&\& (psr_request || return_kept))/
