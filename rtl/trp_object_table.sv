// Object table: a 256 x 64 FIFO on two macros, with its read data registered
// at the macro pins. Port A takes the ingress write and port B reads the next
// unread entry on request. An entry stays counted in the level until it is
// released, on the read itself (RELEASE_ON_READ) or, for the upper table, once
// no older object is live. A flush moves the read and release pointers to a
// given entry.
module trp_object_table #(
    parameter bit RELEASE_ON_READ = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        wr_en,
    input  logic [63:0] wr_data,

    input  logic        rd_en,
    output logic        rd_busy,
    output logic        rd_valid,
    output logic [63:0] rd_data,
    output logic [7:0]  rd_index,
    output logic        unread,

    input  logic        oldest_valid,
    input  logic [7:0]  oldest_index,
    input  logic        flush,
    input  logic [8:0]  flush_ptr,

    output logic [8:0]  wr_ptr,
    output logic [8:0]  rd_ptr,
    output logic [8:0]  level
);

    logic [7:0]  rd_addr;
    logic        rd_start;
    logic [31:0] ram_lo_rdata;
    logic [31:0] ram_hi_rdata;
    logic [31:0] ram_lo_unused;
    logic [31:0] ram_hi_unused;

    // Pointers
    assign rd_start = rd_en & ~flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= 9'd0;
        end else if (wr_en) begin
            wr_ptr <= wr_ptr + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ptr <= 9'd0;
        end else if (flush) begin
            rd_ptr <= flush_ptr;
        end else if (rd_start) begin
            rd_ptr <= rd_ptr + 9'd1;
        end
    end

    assign unread = wr_ptr != rd_ptr;

    // Release pointer
    // Objects leave the window out of order, so an entry is free only once
    // every older one has left. The oldest live object is the window's
    // slot 0, else the oldest read in flight, else the next unread entry.
    // Each has been read, so it lies 1 to 256 entries behind rd_ptr.
    logic [8:0] release_ptr;
    logic [8:0] release_next;
    logic       live_valid;
    logic [7:0] live_index;
    logic [7:0] live_gap;

    assign live_valid = oldest_valid | rd_busy | rd_valid;
    assign live_index = oldest_valid ? oldest_index : rd_valid ? rd_index : rd_addr;
    assign live_gap   = rd_ptr[7:0] - live_index - 8'd1;

    always_comb begin
        if (RELEASE_ON_READ || !live_valid) begin
            release_next = rd_ptr;
        end else begin
            release_next = rd_ptr - {1'b0, live_gap} - 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_ptr <= 9'd0;
        end else if (flush) begin
            release_ptr <= flush_ptr;
        end else begin
            release_ptr <= release_next;
        end
    end

    assign level = wr_ptr - release_ptr;

    // Macros
    trp_sram_2p u_ram_lo (
        .clk     (clk),
        .scan_en (scan_en),
        .a_en    (wr_en),
        .a_we    (1'b1),
        .a_addr  (wr_ptr[7:0]),
        .a_wdata (wr_data[31:0]),
        .a_wmask (32'hFFFF_FFFF),
        .a_rdata (ram_lo_unused),
        .b_en    (rd_start),
        .b_we    (1'b0),
        .b_addr  (rd_ptr[7:0]),
        .b_wdata (32'h0),
        .b_wmask (32'h0),
        .b_rdata (ram_lo_rdata)
    );

    trp_sram_2p u_ram_hi (
        .clk     (clk),
        .scan_en (scan_en),
        .a_en    (wr_en),
        .a_we    (1'b1),
        .a_addr  (wr_ptr[7:0]),
        .a_wdata (wr_data[63:32]),
        .a_wmask (32'hFFFF_FFFF),
        .a_rdata (ram_hi_unused),
        .b_en    (rd_start),
        .b_we    (1'b0),
        .b_addr  (rd_ptr[7:0]),
        .b_wdata (32'h0),
        .b_wmask (32'h0),
        .b_rdata (ram_hi_rdata)
    );

    // Read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_busy  <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            rd_busy  <= rd_start;
            rd_valid <= rd_busy & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        rd_addr  <= rd_ptr[7:0];
        rd_index <= rd_addr;
    end

    // The macro's clock-to-output takes most of the cycle, so its read data
    // goes straight into these flops, which are clocked only in the cycle
    // after a read starts.
    logic data_clk;

    trp_clock_gate u_data_gate (
        .clk     (clk),
        .en      (rd_busy),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        rd_data <= {ram_hi_rdata, ram_lo_rdata};
    end

endmodule
