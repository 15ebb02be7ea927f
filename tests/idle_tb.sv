// Netlist at rest after reset: switching activity of an idle block
`timescale 1ns/10ps

module idle_tb;

    localparam int RESET_CYCLES = 16;
    localparam int SETTLE_CYCLES = 512;
    localparam int WINDOW_CYCLES = 2000;

    // Idle inputs: no descriptor, no AXI access, raw lines and valve driver
    // held constant, test controls off
    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        axi_rst_n = 1'b0;
    logic        up_valid = 1'b0;
    logic [63:0] up_data = '0;
    logic        lo_valid = 1'b0;
    logic [63:0] lo_data = '0;
    logic [95:0] raw_in = '0;
    logic        valve_ready = 1'b1;
    logic        s_axi_awvalid = 1'b0;
    logic [11:0] s_axi_awaddr = '0;
    logic [2:0]  s_axi_awprot = '0;
    logic        s_axi_wvalid = 1'b0;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_bready = 1'b1;
    logic        s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic [2:0]  s_axi_arprot = '0;
    logic        s_axi_rready = 1'b1;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;

    wire         up_ready;
    wire         lo_ready;
    wire [95:0]  raw_out;
    wire         valve_valid;
    wire [31:0]  valve_data;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire [7:0]   scan_out;

    sitges_trp dut (.*);

    // Clocks, rising edges aligned, axi_clk at half the rate of clk
    // (+period_ns=7.0 for the 142.9 MHz grade)
    real period_ns = 6.5;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        $display("clk period %0.3f ns", period_ns);
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(period_ns / 2.0) axi_clk = 1'b1;
                forever #(period_ns) axi_clk = ~axi_clk;
            end
        join
    end

    // Reset, settle, window
    //
    // The settle time covers the reset synchronizers and the sweep of the
    // track table and calendar (256 cycles) that follows every core reset.
    // The window starts and ends on a falling edge of clk, so it holds whole
    // periods of both clocks, and the dump ends with the run.
    string dump_file;
    realtime window_start;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        $display("reset released at %t", $realtime);

        repeat (SETTLE_CYCLES) @(negedge clk);
        if (up_ready !== 1'b1 || lo_ready !== 1'b1 || valve_valid !== 1'b0)
            $error("block not idle after the settle time: up_ready %b, lo_ready %b, valve_valid %b",
                   up_ready, lo_ready, valve_valid);
        window_start = $realtime;
        if ($value$plusargs("activity=%s", dump_file)) begin
            $dumpfile(dump_file);
            $dumpvars(0, dut);
        end else begin
            $fatal(1, "no activity dump named, +activity=FILE is missing");
        end
        $display("window start %t", window_start);

        repeat (WINDOW_CYCLES) @(negedge clk);
        $display("window end %t (%0d clk cycles, %t)", $realtime, WINDOW_CYCLES,
                 $realtime - window_start);
        if (up_ready !== 1'b1 || lo_ready !== 1'b1 || valve_valid !== 1'b0)
            $error("block left idle in the window");
        $finish;
    end

endmodule
