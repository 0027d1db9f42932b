# Holds the relock wait until the next switch request instead of until the loop locks
s/relock_wait <= \(.*\) || (relock_wait \&\& !locked);$/relock_wait <= \1 || (relock_wait \&\& !switch_request);/
s/^    assign psr_held = psr_request || (relock_wait \&\& !locked);$/    assign psr_held = psr_request || relock_wait;/
