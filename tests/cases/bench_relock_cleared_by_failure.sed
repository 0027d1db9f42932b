# Clears the relock wait at the loop restart of a failed switch, so the panel resumes before the loop locks
s/relock_wait <= \(.*\) || (relock_wait \&\& !locked);$/relock_wait <= \1 || (relock_wait \&\& !locked \&\& !(lock_restart \&\& seq_state == 3'd2));/
