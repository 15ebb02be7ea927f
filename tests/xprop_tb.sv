// Netlist from an unknown state: control outputs must be known from reset on
`timescale 1ns/10ps

module xprop_tb;

    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 400;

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

    // Clocks, axi_clk rising on every other clk rising edge
    initial forever #3.5 clk = ~clk;
    initial begin
        #3.5 axi_clk = 1'b1;
        forever #7.0 axi_clk = ~axi_clk;
    end

    // Control outputs
    wire [7:0] controls = {up_ready, lo_ready, valve_valid, s_axi_awready,
                           s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    string names [8] = '{"up_ready", "lo_ready", "valve_valid", "s_axi_awready",
                         "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
    int unknown [8] = '{default: 0};
    int samples = 0;
    bit watching = 1'b0;

    task automatic sample();
        samples++;
        for (int i = 0; i < 8; i++) begin
            if ($isunknown(controls[7 - i])) begin
                if (unknown[i] == 0)
                    $error("%s is %b at %0t", names[i], controls[7 - i], $realtime);
                unknown[i]++;
            end
        end
    endtask

    always @(negedge clk)
        if (watching)
            sample();

    // Resets are asserted from time 0, so every flop with a reset is cleared
    // before the first clock edge at 3.5 ns.
    initial begin
        $timeformat(-9, 1, " ns", 0);
        #1.0 watching = 1'b1;
        sample();

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;

        repeat (RUN_CYCLES) @(negedge clk);
        #1.0;
        for (int i = 0; i < 8; i++)
            $display("%s unknown in %0d of %0d samples, now %b", names[i], unknown[i], samples,
                     controls[7 - i]);
        if (unknown.sum() != 0)
            $error("control outputs unknown after reset");
        else
            $display("PASS: every control output known from reset on (%0d samples)", samples);
        $finish;
    end

endmodule
