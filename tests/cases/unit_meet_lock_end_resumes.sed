# A locked switch always resumes the link, whatever psr_request says
s/^                    if (psr_request) begin$/                    if (1'b0) begin/
