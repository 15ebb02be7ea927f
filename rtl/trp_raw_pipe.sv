// Raw-line bus: two register stages, no reset
module trp_raw_pipe (
    input  logic        clk,
    input  logic [95:0] raw_in,
    output logic [95:0] raw_out
);

    logic [95:0] stage1;
    logic [95:0] stage2;

    always_ff @(posedge clk) begin
        stage1 <= raw_in;
        stage2 <= stage1;
    end

    assign raw_out = stage2;

endmodule
