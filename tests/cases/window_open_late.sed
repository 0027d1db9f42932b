# Opens the line window 8 groups before the predicted end of active video instead of 16, too late to refill the receiver before the blanking
s/^    parameter int OPEN_MARGIN = 16,$/    parameter int OPEN_MARGIN = 8,/
