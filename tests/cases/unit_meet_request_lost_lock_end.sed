# A switch request in the cycle that phase lock ends is lost
s/switch_pending <= switch_request || (switch_pending \&\& !enter_source_change);/switch_pending <= (switch_request \&\& !lock_done) || (switch_pending \&\& !enter_source_change);/
