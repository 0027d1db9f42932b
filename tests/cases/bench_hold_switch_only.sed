# Only a switch request clears the hold after a failed switch
s/end else if (switch_request || psr_request) begin/end else if (switch_request) begin/
