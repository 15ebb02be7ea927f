// Track table: one 64-bit record per matched pair, written round robin over two macros (low
// word in u_ram_lo, high word in u_ram_hi) through port A, and read for the host through port
// B, both halves in one access. A host read that meets a write to its entry waits a cycle.
// After reset a sweep writes zero to every entry, and st_sweep_busy is high until it ends.
module trp_track_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        rec_valid,
    input  logic [63:0] rec_data,

    input  logic        trk_rd_req,
    input  logic [7:0]  trk_rd_index,
    output logic        trk_rd_done,
    output logic [63:0] trk_rd_data,

    output logic        ev_track,
    output logic        st_sweep_busy
);

    // Sweep after reset
    logic       sweep_armed;
    logic [7:0] sweep_index;
    logic       sweep_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_armed   <= 1'b0;
            st_sweep_busy <= 1'b1;
            sweep_index   <= '0;
        end else begin
            sweep_armed <= 1'b1;
            if (sweep_write) begin
                sweep_index <= sweep_index + 8'd1;
                if (sweep_index == 8'd255) begin
                    st_sweep_busy <= 1'b0;
                end
            end
        end
    end

    assign sweep_write = sweep_armed & st_sweep_busy;

    // Record write
    logic        a_en;
    logic [7:0]  a_addr;
    logic [63:0] a_wdata;
    logic [7:0]  write_index;

    assign a_en    = sweep_write | rec_valid;
    assign a_addr  = sweep_write ? sweep_index : write_index;
    assign a_wdata = sweep_write ? 64'd0 : rec_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            ev_track    <= 1'b0;
        end else begin
            ev_track <= rec_valid & ~sweep_write;
            if (rec_valid && !sweep_write) begin
                write_index <= write_index + 8'd1;
            end
        end
    end

    // Host read
    logic       read_pending;
    logic [7:0] read_index;
    logic       read_go;
    logic       read_step;

    assign read_go = read_pending & ~(a_en & (a_addr == read_index));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_index   <= '0;
            read_step    <= 1'b0;
            trk_rd_done  <= 1'b0;
        end else begin
            if (trk_rd_req) begin
                read_pending <= 1'b1;
                read_index   <= trk_rd_index;
            end else if (read_go) begin
                read_pending <= 1'b0;
            end
            read_step   <= read_go;
            trk_rd_done <= read_step;
        end
    end

    // Macros
    logic [63:0] b_rdata;
    logic [63:0] unused_a_rdata;

    trp_sram_2p u_ram_lo (
        .clk     (clk),
        .scan_en (scan_en),
        .a_en    (a_en),
        .a_we    (1'b1),
        .a_addr  (a_addr),
        .a_wdata (a_wdata[31:0]),
        .a_wmask ('1),
        .a_rdata (unused_a_rdata[31:0]),
        .b_en    (read_go),
        .b_we    (1'b0),
        .b_addr  (read_index),
        .b_wdata ('0),
        .b_wmask ('0),
        .b_rdata (b_rdata[31:0])
    );

    trp_sram_2p u_ram_hi (
        .clk     (clk),
        .scan_en (scan_en),
        .a_en    (a_en),
        .a_we    (1'b1),
        .a_addr  (a_addr),
        .a_wdata (a_wdata[63:32]),
        .a_wmask ('1),
        .a_rdata (unused_a_rdata[63:32]),
        .b_en    (read_go),
        .b_we    (1'b0),
        .b_addr  (read_index),
        .b_wdata ('0),
        .b_wmask ('0),
        .b_rdata (b_rdata[63:32])
    );

    // Read data straight from the macros, held until the next read
    logic data_clk;

    trp_clock_gate u_data_gate (
        .clk     (clk),
        .en      (read_step),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        trk_rd_data <= b_rdata;
    end

endmodule
