// AXI4-Lite slave on axi_clk that forwards core-register accesses to the
// register file over a toggle handshake. One access is in flight at a time.
// STATUS is answered here, and core accesses are answered with SLVERR while
// our delayed view of hs_ok says the core is in reset or leaving it.
module trp_axi_bridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hs_ok,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        req_toggle,
    output logic        req_write,
    output logic [9:0]  req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_wstrb,
    input  logic        ack_toggle,
    input  logic [31:0] ack_rdata
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [9:0] ADDR_STATUS = 10'h001;

    typedef enum logic [2:0] {
        IDLE,
        TAKE,
        WAIT,
        WRITE_RESP,
        READ_RESP
    } state_t;

    state_t      state;
    logic        access_write;
    logic [9:0]  access_addr;
    logic [31:0] access_wdata;
    logic [3:0]  access_wstrb;
    logic        core_ok;
    logic        ack_copy;
    logic        send;
    logic        ack_seen;
    logic        finish;
    logic [1:0]  finish_resp;
    logic [31:0] finish_rdata;
    logic        unused_inputs;

    // Protection and byte offset are not decoded
    assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

    // Core view, one cycle behind the handshake reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ok <= 1'b0;
        end else begin
            core_ok <= hs_ok;
        end
    end

    // Access sequencing
    assign send     = (state == TAKE) && (access_addr != ADDR_STATUS) && core_ok;
    assign ack_seen = (state == WAIT) && hs_ok && (ack_toggle != ack_copy);

    always_comb begin
        finish       = 1'b0;
        finish_resp  = RESP_OKAY;
        finish_rdata = 32'h0;
        if (state == TAKE) begin
            if (access_addr == ADDR_STATUS) begin
                finish          = 1'b1;
                finish_rdata[0] = ~core_ok;
            end else if (!core_ok) begin
                finish      = 1'b1;
                finish_resp = RESP_SLVERR;
            end
        end else if (state == WAIT) begin
            if (ack_seen) begin
                finish       = 1'b1;
                finish_rdata = ack_rdata;
            end else if (!core_ok) begin
                finish      = 1'b1;
                finish_resp = RESP_SLVERR;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            access_write  <= 1'b0;
            access_addr   <= 10'h0;
            access_wdata  <= 32'h0;
            access_wstrb  <= 4'h0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_bresp   <= RESP_OKAY;
            s_axi_rvalid  <= 1'b0;
            s_axi_rdata   <= 32'h0;
            s_axi_rresp   <= RESP_OKAY;
        end else begin
            case (state)
                IDLE: begin
                    if (s_axi_awvalid && s_axi_wvalid) begin
                        state         <= TAKE;
                        access_write  <= 1'b1;
                        access_addr   <= s_axi_awaddr[11:2];
                        access_wdata  <= s_axi_wdata;
                        access_wstrb  <= s_axi_wstrb;
                        s_axi_awready <= 1'b1;
                        s_axi_wready  <= 1'b1;
                    end else if (s_axi_arvalid) begin
                        state         <= TAKE;
                        access_write  <= 1'b0;
                        access_addr   <= s_axi_araddr[11:2];
                        s_axi_arready <= 1'b1;
                    end
                end
                TAKE: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready  <= 1'b0;
                    s_axi_arready <= 1'b0;
                    if (!finish) begin
                        state <= WAIT;
                    end
                end
                WRITE_RESP: begin
                    if (s_axi_bready) begin
                        state        <= IDLE;
                        s_axi_bvalid <= 1'b0;
                        s_axi_bresp  <= RESP_OKAY;
                    end
                end
                READ_RESP: begin
                    if (s_axi_rready) begin
                        state        <= IDLE;
                        s_axi_rvalid <= 1'b0;
                        s_axi_rdata  <= 32'h0;
                        s_axi_rresp  <= RESP_OKAY;
                    end
                end
                default: begin
                end
            endcase

            if (finish) begin
                if (access_write) begin
                    state        <= WRITE_RESP;
                    s_axi_bvalid <= 1'b1;
                    s_axi_bresp  <= finish_resp;
                end else begin
                    state        <= READ_RESP;
                    s_axi_rvalid <= 1'b1;
                    s_axi_rdata  <= finish_rdata;
                    s_axi_rresp  <= finish_resp;
                end
            end
        end
    end

    // Request side of the handshake. These flops have no asynchronous reset.
    // They clear together with the register file's side while hs_ok is low,
    // so neither reset alone can leave the two toggles apart. The payload
    // loads in TAKE and the toggle flips at the next edge, from send_armed:
    // a reset that reaches only some flops before an edge can tear the
    // payload loaded there, but it clears send_armed before the next edge,
    // so a torn payload is never announced.
    logic send_armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_armed <= 1'b0;
        end else begin
            send_armed <= send & hs_ok;
        end
    end

    always_ff @(posedge clk) begin
        if (!hs_ok) begin
            req_toggle <= 1'b0;
            req_write  <= 1'b0;
            req_addr   <= 10'h0;
            req_wdata  <= 32'h0;
            req_wstrb  <= 4'h0;
            ack_copy   <= 1'b0;
        end else begin
            if (send) begin
                req_write <= access_write;
                req_addr  <= access_addr;
                req_wdata <= access_wdata;
                req_wstrb <= access_wstrb;
            end
            if (send_armed) begin
                req_toggle <= ~req_toggle;
            end
            ack_copy <= ack_toggle;
        end
    end

endmodule
