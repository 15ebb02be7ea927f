// Checks of port values that the interface description fixes outside transfers
module trp_port_monitor (
    input logic        clk,
    input logic        axi_clk,
    input logic        rst_n,
    input logic        axi_rst_n,
    input logic        up_ready,
    input logic        lo_ready,
    input logic        s_axi_bvalid,
    input logic [1:0]  s_axi_bresp,
    input logic        s_axi_rvalid,
    input logic [31:0] s_axi_rdata,
    input logic [1:0]  s_axi_rresp
);

    // AXI responses read zero while their valid is low
    logic axi_started = 1'b0;

    always @(posedge axi_clk) begin
        if (axi_rst_n === 1'b0) begin
            axi_started <= 1'b1;
        end
        if (axi_started && axi_rst_n === 1'b1) begin
            if (s_axi_bvalid === 1'b0 && s_axi_bresp !== 2'b00) begin
                $error("bresp is %b while bvalid is low", s_axi_bresp);
            end
            if (s_axi_rvalid === 1'b0 && (s_axi_rdata !== 32'h0 || s_axi_rresp !== 2'b00)) begin
                $error("rdata %h rresp %b while rvalid is low", s_axi_rdata, s_axi_rresp);
            end
        end
    end

    // Reset sweep: ready rises 258 to 266 cycles after the core reset ends
    int since_release = -1;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            since_release <= 0;
        end else if (since_release >= 0) begin
            since_release <= since_release + 1;
            if (up_ready === 1'b1 || lo_ready === 1'b1) begin
                if (since_release < 258 || since_release > 266) begin
                    $error("ready rose %0d cycles after the core reset ended, not 258 to 266", since_release);
                end
                since_release <= -1;
            end
        end
    end

endmodule
