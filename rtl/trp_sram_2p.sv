// Two-port 256 x 32 SRAM macro with its BIST pins tied off
module trp_sram_2p (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        a_en,
    input  logic        a_we,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_wdata,
    input  logic [31:0] a_wmask,
    output logic [31:0] a_rdata,

    input  logic        b_en,
    input  logic        b_we,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_wdata,
    input  logic [31:0] b_wmask,
    output logic [31:0] b_rdata
);

    // Shifting must never write a macro, so every enable is held low in scan.
    logic a_men;
    logic b_men;

    assign a_men = a_en & ~scan_en;
    assign b_men = b_en & ~scan_en;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_we),
        .A_REN       (~a_we),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_rdata),
        .A_BM        (a_wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0),
        .A_BIST_BM   (32'h0),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_we),
        .B_REN       (~b_we),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_rdata),
        .B_BM        (b_wmask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h00),
        .B_BIST_DIN  (32'h0),
        .B_BIST_BM   (32'h0)
    );

endmodule
