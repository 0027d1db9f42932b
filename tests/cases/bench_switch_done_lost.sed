# Switch done only for a switch that completes into self-refresh, not when video resumes after it
s/assign switch_done = (lock_done \&\& psr_request) || (resume_done \&\& switch_resume);/assign switch_done = lock_done \&\& psr_request;/
