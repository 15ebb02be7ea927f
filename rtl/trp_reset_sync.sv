// Reset synchronizer: asynchronous assertion, release after two clock edges
module trp_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic       clear_n;
    logic [1:0] stages;

    // In test mode the raw reset must not clear the chain, so shifting is not disturbed
    assign clear_n = rst_n_in | scan_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    assign rst_n_out = stages[1] | scan_mode;

endmodule
