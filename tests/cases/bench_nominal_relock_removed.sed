s/assign psr_held = psr_request || (relock_wait \&\& !locked);/assign psr_held = psr_request;/
