# A switch's resume that meets psr_request at 1 raises no switch done
s/^    assign switch_done = (lock_done \&\& psr_request) || (resume_done \&\& switch_resume);$/    assign switch_done = (lock_done \&\& psr_request) || (resume_done \&\& switch_resume \&\& !psr_request);/
