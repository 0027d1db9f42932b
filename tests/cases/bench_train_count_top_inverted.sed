# Bit 15 of the training count read inverted wherever the count is used
s/train_count <= 16'd1)/(train_count ^ 16'h8000) <= 16'd1)/
s/train_count != 16'd0)/(train_count ^ 16'h8000) != 16'd0)/
s/train_count <= train_count - 16'd1;/train_count <= (train_count ^ 16'h8000) - 16'd1;/
