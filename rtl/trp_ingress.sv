// Descriptor ingress of one view: pin register, table write and ready
module trp_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sweep_busy,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,

    input  logic [8:0]  table_level,
    output logic        wr_en,
    output logic [63:0] wr_data,
    output logic        ev_accept
);

    logic accept;
    logic room;

    assign accept = in_valid & in_ready;

    // Pin register. Nothing sits in front of the data flops. Their clock is
    // gated by the transfer, and the word is written only in the cycle after
    // one.
    logic data_clk;

    trp_clock_gate u_data_gate (
        .clk     (clk),
        .en      (accept),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        wr_data <= in_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= accept;
        end
    end

    assign ev_accept = wr_en;

    // Ready. It is one cycle behind the occupancy, so it must fall while the
    // table still has room for two words: the one being written and one more
    // that may be taken in the cycle ready falls.
    assign room = ({1'b0, table_level} + {9'd0, wr_en}) <= 10'd254;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= room & ~sweep_busy;
        end
    end

endmodule
