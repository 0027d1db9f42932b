# A return kept through a failed switch goes on without waiting for the loop to lock again after the failure's restart
s/^    logic lock_current;$/    logic lock_current;\n    logic failure_resumes;/
s/^    assign lock_current = locked \&\& !lock_restart \&\& !nominal_loaded;$/    assign lock_current = (locked \&\& !lock_restart \&\& !nominal_loaded) || failure_resumes;/
s/^    \/\/ Lock held for the return$/    always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            failure_resumes <= 1'b0;\n        end else begin\n            failure_resumes <= (fail \&\& return_kept) || (failure_resumes \&\& !resume_done);\n        end\n    end\n\n&/
