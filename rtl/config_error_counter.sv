// Eight-bit event counter that stops at 255
module config_error_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] increment,
    output logic [7:0] count
);

    logic [8:0] sum;

    assign sum = {1'b0, count} + {7'b0, increment};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 8'd0;
        end else if (increment != 2'd0) begin
            count <= sum[8] ? 8'hFF : sum[7:0];
        end
    end

endmodule
