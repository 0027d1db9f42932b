# A switch request in the cycle that link resume ends is lost
s/switch_pending <= switch_request || (switch_pending \&\& !enter_source_change);/switch_pending <= (switch_request \&\& !resume_done) || (switch_pending \&\& !enter_source_change);/
