// Netlist bench: each reset reaching its points on both sides of a clock edge, judged at the ports
`timescale 1ns/1ps

`ifndef RESET_SPREAD_POINTS
`define RESET_SPREAD_POINTS 1
`endif

module reset_spread_tb;

    localparam int POINTS = `RESET_SPREAD_POINTS;

    localparam real CLK_PERIOD = 7.0;
    localparam real AXI_PERIOD = 14.0;
    localparam real FIRST_EDGE = 3.5;
    localparam real EARLY_NS = 0.3;
    localparam real LATE_NS = 0.05;
    localparam real DRIVE_NS = 1.0;
    localparam real SAMPLE_NS = 0.5;

    localparam int CORE = 0;
    localparam int AXI = 1;

    localparam int RESP_OKAY = 0;
    localparam int RESP_SLVERR = 2;
    localparam int RESP_ABANDONED = 8;
    localparam int RESP_HUNG = 9;
    localparam int AXI_TIMEOUT = 64;

    localparam int KIND_WRITE = 0;
    localparam int KIND_READ_CONFIG = 1;
    localparam int KIND_READ_COUNTER = 2;
    localparam int KINDS = 3;
    localparam int EDGES = 16;

    localparam logic [11:0] REG_STATUS = 12'h004;
    localparam logic [11:0] REG_PARAM = 12'h008;
    localparam logic [11:0] REG_UPPER_COUNT = 12'h040;
    localparam logic [11:0] REG_LOWER_COUNT = 12'h044;

    // Configuration registers: address, fields, reset value
    localparam int CONFIGS = 14;
    localparam logic [11:0] CONFIG_ADDRESS [CONFIGS] = '{
        12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
        12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h080, 12'h06C};
    localparam logic [31:0] CONFIG_FIELDS [CONFIGS] = '{
        32'h00FF_0FFF, 32'h0000_FFFF, 32'h003F_3F3F, 32'h0000_03FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
        32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h000F_FFFF, 32'h0000_0FFF, 32'hFFFF_FFFF,
        32'h0000_00FF, 32'h0000_00FF};
    localparam logic [31:0] CONFIG_RESET [CONFIGS] = '{
        32'h0002_0028, 32'h0000_0000, 32'h0008_0808, 32'h0000_03FF, 32'h0000_0200, 32'h0040_0100,
        32'h0000_0000, 32'h0000_0100, 32'h0000_FFFE, 32'h0000_0000, 32'h0000_0010, 32'h0010_0000,
        32'h0000_0000, 32'h0000_0000};
    localparam int MIN_WIDTH = 13;

    // Ports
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
    logic        s_axi_bready = 1'b0;
    logic        s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic [2:0]  s_axi_arprot = '0;
    logic        s_axi_rready = 1'b0;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;

    logic [POINTS-1:0] reset_spread_force = '0;
    logic [POINTS-1:0] reset_spread_value = '0;
    wire  [POINTS-1:0] reset_spread_net;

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

    // Clocks with aligned rising edges, both set in one process
    initial begin
        forever begin
            #(FIRST_EDGE);
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #(CLK_PERIOD - FIRST_EDGE);
            clk = 1'b0;
        end
    end

    // Points
    logic [7:0] point_flags [POINTS];
    logic [POINTS-1:0] in_domain [2];
    logic [POINTS-1:0] asserted [2];
    int domain_points [2];
    string domain_name [2] = '{"rst_n", "axi_rst_n"};

    int errors = 0;
    int violations [2] = '{0, 0};
    int trial_bad;
    int subsets_file;
    int trial;

    task automatic error(input string what);
        errors++;
        $display("ERROR %s", what);
    endtask

    // Configuration the bench believes is in the block
    logic [31:0] shadow [CONFIGS];
    bit          present [CONFIGS];

    function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    // AXI4-Lite master
    //
    // Inputs change 1 ns after an axi_clk edge and the outputs are sampled
    // 0.5 ns before the next one. The sample comes before any early point
    // acts, so a response counts as given once the ports showed it whole
    // before the reset began to arrive.
    bit access_open = 1'b0;
    bit response_extra = 1'b0;

    task automatic to_axi_drive();
        @(posedge axi_clk);
        #(DRIVE_NS);
    endtask

    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output int resp, output logic [31:0] rdata);
        bit address_go;
        bit data_go;
        bit response_go;
        bit reset_seen;
        logic [1:0] answer;
        logic [31:0] word;
        int waited;
        access_open = 1'b1;
        resp = RESP_HUNG;
        rdata = '0;
        if (write) begin
            s_axi_awaddr = address;
            s_axi_wdata = data;
            s_axi_wstrb = strobe;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
        end else begin
            s_axi_araddr = address;
            s_axi_arvalid = 1'b1;
        end
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        waited = 0;
        forever begin
            #(AXI_PERIOD - DRIVE_NS - SAMPLE_NS);
            reset_seen = axi_rst_n !== 1'b1;
            address_go = write ? s_axi_awvalid && s_axi_awready === 1'b1 : s_axi_arvalid && s_axi_arready === 1'b1;
            data_go = s_axi_wvalid && s_axi_wready === 1'b1;
            response_go = write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
            answer = write ? s_axi_bresp : s_axi_rresp;
            word = s_axi_rdata;
            if ((write ? s_axi_rvalid : s_axi_bvalid) === 1'b1) response_extra = 1'b1;
            #(SAMPLE_NS + DRIVE_NS);
            if (reset_seen) begin
                resp = RESP_ABANDONED;
                break;
            end
            if (address_go) begin
                s_axi_awvalid = 1'b0;
                s_axi_arvalid = 1'b0;
            end
            if (data_go) s_axi_wvalid = 1'b0;
            if (response_go && !s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid) begin
                resp = $isunknown(answer) ? RESP_HUNG : int'(answer);
                rdata = word;
                break;
            end
            waited++;
            if (waited > AXI_TIMEOUT) break;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        access_open = 1'b0;
    endtask

    // A response with no access open, or one of the wrong kind, appears from nothing
    always @(posedge axi_clk) begin
        if (axi_rst_n === 1'b1 && !access_open && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
            response_extra = 1'b1;
    end

    task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string why);
        int resp;
        logic [31:0] unused;
        to_axi_drive();
        access(1'b1, address, data, 4'hF, resp, unused);
        if (resp != RESP_OKAY) error($sformatf("%s: write of %08h to %03h ended with %0d", why, data, address, resp));
    endtask

    task automatic read_ok(input logic [11:0] address, output logic [31:0] value, input string why);
        int resp;
        to_axi_drive();
        access(1'b0, address, '0, 4'h0, resp, value);
        if (resp != RESP_OKAY) error($sformatf("%s: read of %03h ended with %0d", why, address, resp));
    endtask

    // Readiness after a reset: the bridge sees the core, and the sweep is over
    task automatic wait_ready(input string why);
        logic [31:0] value;
        int polls;
        polls = 0;
        do begin
            read_ok(REG_STATUS, value, why);
            polls++;
        end while (value[0] !== 1'b0 && polls < 64);
        if (value[0] !== 1'b0) error($sformatf("%s: STATUS still shows the core in reset", why));
        polls = 0;
        do begin
            read_ok(REG_PARAM, value, why);
            polls++;
        end while (value[8] !== 1'b0 && polls < 200);
        if (value[8] !== 1'b0) error($sformatf("%s: the reset sweep does not end", why));
    endtask

    // Resets
    task automatic assert_reset(input int domain, input logic level);
        if (domain == CORE) rst_n = level;
        else axi_rst_n = level;
    endtask

    // Six axi_clk cycles low, then released 5 ns after an edge, away from
    // the edges of both clocks
    task automatic hold_and_release(input int domain);
        repeat (6) @(posedge axi_clk);
        #(5.0);
        assert_reset(domain, 1'b1);
    endtask

    // Upper and lower descriptors, counted as the ports take them
    task automatic feed(input int upper, input int lower, output int taken_upper, output int taken_lower);
        int guard;
        taken_upper = 0;
        taken_lower = 0;
        guard = 0;
        @(posedge clk);
        #(DRIVE_NS);
        while ((taken_upper < upper || taken_lower < lower) && guard < 400) begin
            up_valid = taken_upper < upper;
            lo_valid = taken_lower < lower;
            up_data = {$urandom, $urandom};
            lo_data = {$urandom, $urandom};
            #(CLK_PERIOD - DRIVE_NS - SAMPLE_NS);
            if (up_valid && up_ready === 1'b1) taken_upper++;
            if (lo_valid && lo_ready === 1'b1) taken_lower++;
            #(SAMPLE_NS + DRIVE_NS);
            guard++;
        end
        up_valid = 1'b0;
        lo_valid = 1'b0;
    endtask

    // Asserted level of each point, taken with its reset held alone
    task automatic calibrate(input int domain);
        logic [POINTS-1:0] idle;
        int inert;
        int bad;
        idle = reset_spread_net;
        #(5.0);
        assert_reset(domain, 1'b0);
        #(1.0);
        asserted[domain] = reset_spread_net;
        hold_and_release(domain);
        inert = 0;
        bad = 0;
        for (int point = 0; point < POINTS; point++) begin
            if (!in_domain[domain][point]) continue;
            if ($isunknown(asserted[domain][point]) || $isunknown(idle[point])) begin
                bad++;
            end else if (point_flags[point][2] && (asserted[domain][point] !== point_flags[point][3]
                                                   || idle[point] === point_flags[point][3])) begin
                bad++;
            end else if (asserted[domain][point] === idle[point]) begin
                inert++;
            end
        end
        $display("CALIBRATION %s: %0d points, %0d unchanged by the reset, %0d at an unexpected level",
                 domain_name[domain], domain_points[domain], inert, bad);
        if (bad != 0) error($sformatf("%s: %0d points are unknown or not at their active level in reset",
                                      domain_name[domain], bad));
        wait_ready($sformatf("release after the calibration of %s", domain_name[domain]));
    endtask

    // The cut: early points at the edge less EARLY_NS, the reset itself just after the edge
    task automatic spread(input int domain, input real edge_time, input logic [POINTS-1:0] early);
        if (edge_time - EARLY_NS < $realtime) begin
            error($sformatf("the edge at %t has passed", edge_time));
            return;
        end
        #(edge_time - EARLY_NS - $realtime);
        reset_spread_value = asserted[domain];
        reset_spread_force = early;
        #(EARLY_NS + LATE_NS);
        assert_reset(domain, 1'b0);
        #(LATE_NS);
        reset_spread_force = '0;
    endtask

    // First axi_clk edge after the one at which the bridge raised a ready,
    // where it takes the access and sends it on
    bit access_done;

    task automatic send_edge(output real edge_time);
        wait (s_axi_awready === 1'b1 || s_axi_arready === 1'b1 || access_done);
        if (access_done) begin
            error($sformatf("trial %0d: the bridge never took the access", trial));
            edge_time = -1.0;
        end else begin
            edge_time = FIRST_EDGE + AXI_PERIOD * ($floor(($realtime - FIRST_EDGE) / AXI_PERIOD + 1.0e-6) + 1.0);
        end
    endtask

    function automatic logic [POINTS-1:0] draw_subset(input int domain, input int thousandths);
        logic [POINTS-1:0] early;
        early = '0;
        for (int point = 0; point < POINTS; point++)
            if (in_domain[domain][point] && $urandom_range(999) < thousandths) early[point] = 1'b1;
        return early;
    endfunction

    task automatic record_subset(input int domain, input logic [POINTS-1:0] early);
        $fwrite(subsets_file, "SUBSET %s %0d", domain_name[domain], trial);
        for (int point = 0; point < POINTS; point++)
            if (early[point]) $fwrite(subsets_file, " %0d", point);
        $fwrite(subsets_file, "\n");
    endtask

    string trial_text;

    task automatic violation(input int domain, input string what);
        violations[domain]++;
        trial_bad++;
        $display("VIOLATION %s trial %0d (%s): %s", domain_name[domain], trial, trial_text, what);
    endtask

    function automatic string kind_name(input int kind);
        case (kind)
            KIND_WRITE: return "write config";
            KIND_READ_CONFIG: return "read config";
            default: return "read counter";
        endcase
    endfunction

    // Every configuration register against what may be in it
    task automatic check_config(input int domain, input bit expect_reset, input int target,
                                input logic [31:0] applied, input bit may_apply, input bit must_apply);
        logic [31:0] value;
        logic [31:0] prior;
        for (int index = 0; index < CONFIGS; index++) begin
            if (!present[index]) continue;
            read_ok(CONFIG_ADDRESS[index], value, $sformatf("%s trial %0d readback", domain_name[domain], trial));
            prior = (expect_reset ? CONFIG_RESET[index] : shadow[index]) & CONFIG_FIELDS[index];
            if (index == target && may_apply && value === applied && (must_apply || !expect_reset)) begin
                if (applied !== prior) applied_count[domain]++;
                shadow[index] = value;
            end else if (value === prior && !(index == target && must_apply)) begin
                shadow[index] = value;
            end else if (index == target && may_apply) begin
                violation(domain, $sformatf("register %03h reads %08h, before %08h, the write gives %08h: bits %08h differ from the write",
                                            CONFIG_ADDRESS[index], value, prior, applied, value ^ applied));
                shadow[index] = value;
            end else begin
                violation(domain, $sformatf("register %03h reads %08h, before %08h, not addressed: bits %08h changed",
                                            CONFIG_ADDRESS[index], value, prior, value ^ prior));
                shadow[index] = value;
            end
        end
    endtask

    // Response latency: axi_clk cycles from the send edge to the edge that
    // raises the response, from one write and one read without a reset
    int latency = 0;

    task automatic measure_latency();
        int resp;
        logic [31:0] rdata;
        int cycles;
        real taken_time;
        real answer_time;
        for (int write = 1; write >= 0; write--) begin
            access_done = 1'b0;
            taken_time = 0.0;
            answer_time = 0.0;
            to_axi_drive();
            fork
                begin
                    access(write[0], CONFIG_ADDRESS[1], shadow[1], 4'hF, resp, rdata);
                    access_done = 1'b1;
                end
                begin
                    wait (s_axi_awready === 1'b1 || s_axi_arready === 1'b1 || access_done);
                    taken_time = $realtime;
                    wait (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1 || access_done);
                    answer_time = $realtime;
                end
            join
            if (resp != RESP_OKAY) error("latency: an access without a reset failed");
            cycles = $rtoi((answer_time - taken_time) / AXI_PERIOD + 0.5) - 1;
            if (cycles > latency) latency = cycles;
        end
        $display("CALIBRATION response %0d axi_clk cycles after the send edge", latency);
        if (latency < 1 || 2 * latency + 2 > EDGES) error($sformatf("latency of %0d cycles", latency));
    endtask

    // Trials
    int trials [2];
    int kind_count [2][KINDS];
    int edge_count [2][EDGES];
    int applied_count [2];
    int answered_count [2];
    int refused_count [2];

    task automatic run_trial(input int domain);
        int kind;
        int target;
        int offset;
        int thousandths;
        int resp;
        int counter_index;
        int taken_upper;
        int taken_lower;
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0] strobe;
        logic [31:0] applied;
        logic [31:0] before_word;
        logic [31:0] rdata;
        logic [31:0] value;
        logic [POINTS-1:0] early;
        real edge_time;
        trial_bad = 0;

        // Access and edge
        kind = $urandom_range(99) < 50 ? KIND_WRITE : ($urandom_range(99) < 60 ? KIND_READ_CONFIG : KIND_READ_COUNTER);
        do target = $urandom_range(CONFIGS - 1); while (!present[target]);
        // Edge of the cut, in cycles of the domain's clock after the send
        // edge, up to the edge that takes the response. Half the bridge's
        // trials take the send edge itself.
        if (domain == AXI) offset = $urandom_range(99) < 50 ? 0 : $urandom_range(latency + 1);
        else offset = $urandom_range(2 * latency + 1);
        data = $urandom;
        strobe = $urandom_range(99) < 70 ? 4'hF : 4'($urandom_range(15));
        counter_index = $urandom_range(1);
        address = kind == KIND_READ_COUNTER ? (counter_index == 0 ? REG_UPPER_COUNT : REG_LOWER_COUNT)
                                            : CONFIG_ADDRESS[target];

        // Subset: none and all first, then random densities
        if (trial == 0) thousandths = 0;
        else if (trial == 1) thousandths = 1000;
        else thousandths = $urandom_range(20, 980);
        early = draw_subset(domain, thousandths);

        // State before the access
        if (domain == CORE) begin
            for (int index = 0; index < CONFIGS; index++) begin
                if (!present[index]) continue;
                value = $urandom & CONFIG_FIELDS[index];
                write_ok(CONFIG_ADDRESS[index], value, "set-up");
                shadow[index] = value;
            end
            feed($urandom_range(1, 40), $urandom_range(1, 40), taken_upper, taken_lower);
        end else if ($urandom_range(1)) begin
            value = $urandom & CONFIG_FIELDS[target];
            write_ok(CONFIG_ADDRESS[target], value, "set-up");
            shadow[target] = value;
        end
        if (kind == KIND_READ_COUNTER) read_ok(address, before_word, "set-up");
        else before_word = shadow[target];
        applied = ((shadow[target] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe))) & CONFIG_FIELDS[target];

        trial_text = kind == KIND_WRITE
            ? $sformatf("write %03h data %08h strobe %h, before %08h", address, data, strobe, shadow[target])
            : $sformatf("%s %03h, before %08h", kind_name(kind), address, before_word);
        trial_text = $sformatf("%s, edge %0d, %0d of %0d points early", trial_text, offset,
                               $countones(early), domain_points[domain]);

        // Access with the reset spread across the chosen edge
        response_extra = 1'b0;
        access_done = 1'b0;
        to_axi_drive();
        fork
            begin
                access(kind == KIND_WRITE, address, data, strobe, resp, rdata);
                access_done = 1'b1;
            end
            begin
                send_edge(edge_time);
                edge_time += (domain == AXI ? AXI_PERIOD : CLK_PERIOD) * offset;
                if (edge_time > 0.0) spread(domain, edge_time, early);
            end
        join
        if (errors != 0) return;

        // Response
        if (resp == RESP_OKAY) answered_count[domain]++;
        if (resp == RESP_SLVERR) refused_count[domain]++;
        if (domain == CORE) begin
            if (resp == RESP_HUNG || resp == RESP_ABANDONED)
                violation(domain, $sformatf("no response (%0d)", resp));
            else if (resp != RESP_OKAY && resp != RESP_SLVERR)
                violation(domain, $sformatf("response %0d is neither OKAY nor SLVERR", resp));
            else if (kind != KIND_WRITE && resp == RESP_OKAY && rdata !== before_word)
                violation(domain, $sformatf("OKAY with %08h, bits %08h differ from the word before the reset",
                                            rdata, rdata ^ before_word));
        end else if (resp == RESP_OKAY && kind != KIND_WRITE && rdata !== before_word) begin
            violation(domain, $sformatf("OKAY with %08h before the reset, bits %08h differ", rdata, rdata ^ before_word));
        end else if (resp != RESP_OKAY && resp != RESP_ABANDONED) begin
            violation(domain, $sformatf("response %0d", resp));
        end

        // Release, then the whole configuration
        if (domain == CORE) begin
            repeat (12) @(posedge clk);
            #(2.0);
            assert_reset(CORE, 1'b1);
        end else begin
            hold_and_release(AXI);
        end
        wait_ready($sformatf("%s trial %0d release", domain_name[domain], trial));
        check_config(domain, domain == CORE, target, applied, kind == KIND_WRITE,
                     domain == AXI && kind == KIND_WRITE && resp == RESP_OKAY);
        if (domain == CORE) begin
            read_ok(REG_UPPER_COUNT, value, "counter readback");
            if (value !== 32'h0) violation(domain, $sformatf("UPPER_COUNT reads %08h after the reset", value));
            read_ok(REG_LOWER_COUNT, value, "counter readback");
            if (value !== 32'h0) violation(domain, $sformatf("LOWER_COUNT reads %08h after the reset", value));
        end

        // A later access must not meet a replay of the cut one
        value = $urandom & CONFIG_FIELDS[target];
        write_ok(CONFIG_ADDRESS[target], value, "after the cut");
        shadow[target] = value;
        read_ok(CONFIG_ADDRESS[target], rdata, "after the cut");
        if (rdata !== value)
            violation(domain, $sformatf("register %03h reads %08h after writing %08h", CONFIG_ADDRESS[target], rdata, value));
        if (response_extra) violation(domain, "a response with no access, or of the other kind");

        if (trial_bad != 0) record_subset(domain, early);
        kind_count[domain][kind]++;
        edge_count[domain][offset]++;
        trials[domain]++;
    endtask

    // Run
    int trials_wanted [2];
    real watchdog_ns = 0.0;
    int seed;
    string points_path;
    string subsets_path;

    initial begin : run
        logic [31:0] value;
        int taken_upper;
        int taken_lower;
        int kinds;
        string edges;
        $timeformat(-9, 2, " ns", 0);
        if (!$value$plusargs("points=%s", points_path)) points_path = "points.hex";
        if (!$value$plusargs("subsets=%s", subsets_path)) subsets_path = "subsets.txt";
        if (!$value$plusargs("trials_core=%d", trials_wanted[CORE])) trials_wanted[CORE] = 60;
        if (!$value$plusargs("trials_axi=%d", trials_wanted[AXI])) trials_wanted[AXI] = 100;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        watchdog_ns = 1.0e5 + 1.0e4 * (trials_wanted[CORE] + trials_wanted[AXI]);
        subsets_file = $fopen(subsets_path, "w");
        if (subsets_file == 0) begin
            $display("ERROR cannot write %s", subsets_path);
            $fatal(1, "RESET SPREAD FAIL");
        end

        // Points from the netlist
        for (int point = 0; point < POINTS; point++) point_flags[point] = 'x;
        $readmemh(points_path, point_flags);
        in_domain[CORE] = '0;
        in_domain[AXI] = '0;
        for (int point = 0; point < POINTS; point++) begin
            if ($isunknown(point_flags[point])) begin
                $display("ERROR %s has no entry for point %0d", points_path, point);
                $fatal(1, "RESET SPREAD FAIL");
            end
            in_domain[CORE][point] = point_flags[point][0];
            in_domain[AXI][point] = point_flags[point][1];
        end
        domain_points[CORE] = $countones(in_domain[CORE]);
        domain_points[AXI] = $countones(in_domain[AXI]);
        $display("POINTS %0d read, %0d of rst_n and %0d of axi_rst_n", POINTS, domain_points[CORE], domain_points[AXI]);

        // Both resets from time zero, released together
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        wait_ready("first release");

        // MIN_WIDTH exists from revision 1 on
        for (int index = 0; index < CONFIGS; index++) present[index] = 1'b1;
        write_ok(CONFIG_ADDRESS[MIN_WIDTH], 32'hA5, "probe");
        read_ok(CONFIG_ADDRESS[MIN_WIDTH], value, "probe");
        present[MIN_WIDTH] = value === 32'hA5;
        if (present[MIN_WIDTH]) write_ok(CONFIG_ADDRESS[MIN_WIDTH], 32'h0, "probe");
        $display("POINTS MIN_WIDTH %s", present[MIN_WIDTH] ? "present" : "absent");

        for (int domain = 0; domain < 2; domain++) begin
            trials[domain] = 0;
            for (int kind = 0; kind < KINDS; kind++) kind_count[domain][kind] = 0;
            for (int offset = 0; offset < EDGES; offset++) edge_count[domain][offset] = 0;
            applied_count[domain] = 0;
            answered_count[domain] = 0;
            refused_count[domain] = 0;
        end

        // Bridge reset alone, the configuration kept across it
        calibrate(AXI);
        feed(13, 22, taken_upper, taken_lower);
        for (int index = 0; index < CONFIGS; index++) begin
            if (!present[index]) continue;
            value = $urandom & CONFIG_FIELDS[index];
            write_ok(CONFIG_ADDRESS[index], value, "set-up");
            shadow[index] = value;
        end
        measure_latency();
        for (trial = 0; trial < trials_wanted[AXI] && errors == 0; trial++) run_trial(AXI);

        // Core reset alone
        calibrate(CORE);
        for (trial = 0; trial < trials_wanted[CORE] && errors == 0; trial++) run_trial(CORE);

        // Summary
        for (int domain = 1; domain >= 0; domain--) begin
            kinds = 0;
            for (int kind = 0; kind < KINDS; kind++) kinds += kind_count[domain][kind] != 0;
            edges = "";
            for (int offset = 0; offset < EDGES; offset++)
                if (edge_count[domain][offset] != 0)
                    edges = {edges, edges == "" ? "" : ", ", $sformatf("%0d at +%0d", edge_count[domain][offset], offset)};
            $display("SUMMARY %s: %0d subsets of %0d points, %0d access kinds (write config %0d, read config %0d, read counter %0d), edges after the send edge %s, %0d cut writes applied, %0d OKAY and %0d SLVERR, %0d violations",
                     domain_name[domain], trials[domain], domain_points[domain], kinds,
                     kind_count[domain][KIND_WRITE], kind_count[domain][KIND_READ_CONFIG],
                     kind_count[domain][KIND_READ_COUNTER], edges, applied_count[domain],
                     answered_count[domain], refused_count[domain], violations[domain]);
        end
        $fclose(subsets_file);
        if (errors != 0 || violations[CORE] != 0 || violations[AXI] != 0) begin
            $display("RESET SPREAD FAIL: %0d violations, %0d errors", violations[CORE] + violations[AXI], errors);
            $fatal(1, "reset spread check failed");
        end
        $display("RESET SPREAD PASS");
        $finish;
    end

    // Watchdog in simulated time, 10 us a trial
    initial begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        $display("ERROR watchdog: no verdict after %0.0f us of simulated time", watchdog_ns / 1000.0);
        $fatal(1, "watchdog");
    end

endmodule
