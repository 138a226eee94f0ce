`timescale 1ns/1ps
module four_state_tb;

`ifndef CLK_PERIOD_NS
`define CLK_PERIOD_NS 7.27
`endif

    // SETTINGS
    localparam real PERIOD_NS = `CLK_PERIOD_NS;
    localparam real RING_PERIOD_NS = 40.0;
    localparam int TILES = 4;
    localparam int SAMPLES = 256;           // reset block length
    localparam int IDLE_CYCLES = 300;
    localparam int TAIL_CYCLES = 900;

    // CLOCKS
    // The outputs are sampled in the time step of each rising edge, just before it is driven, so
    // that the sample never races the registers behind the edge.
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    bit ring_edge_seen = 1'b0;               // the first ring_clk edge since checking began

    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            sample();
            clk = 1'b1;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    initial begin
        #(3.1);
        forever begin
            #(RING_PERIOD_NS / 2.0);
            sample();
            ring_clk = 1'b1;
            if (checking) ring_edge_seen = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b0;
        end
    end

    // From release 1.6 (RING_RESET_AT_EDGE) the ring takes ring_rst_n at the first ring_clk edge
    // after its fall, while ring_out drops at once (interface specification, section Resets). The
    // tiles' ring outputs are then checked from that edge on, every other output from the first edge.
`ifdef RING_RESET_AT_EDGE
    localparam bit RING_AT_EDGE = 1'b1;
`else
    localparam bit RING_AT_EDGE = 1'b0;
`endif

    function automatic bit tile_ring_output(int index);
        return index >= 4 && (index - 4) % 4 == 1;
    endfunction

    // DUT
    // Every register starts unknown, and every input is known from time zero.
    logic         rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;
    logic [63:0]  ant_tdata = '0;
    logic [127:0] ant_tuser = '0;
    logic [7:0]   ant_tvalid = '0;
    logic [7:0]   ant_tlast = '0;
    logic [7:0]   ant_tready;
    logic [63:0]  dump_tdata;
    logic [22:0]  dump_tuser;
    logic         dump_tvalid;
    logic         dump_tlast;
    logic         dump_tready = 1'b1;
    logic         ring_in = 1'b0;
    logic         ring_shift = 1'b0;
    logic         ring_update = 1'b0;
    logic         ring_out;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [4:0]   scan_in = '0;
    logic [4:0]   scan_out;

    xe_top dut (
        .clk         (clk),
        .ring_clk    (ring_clk),
        .rst_n       (rst_n),
        .ring_rst_n  (ring_rst_n),
        .ant_tdata   (ant_tdata),
        .ant_tuser   (ant_tuser),
        .ant_tvalid  (ant_tvalid),
        .ant_tlast   (ant_tlast),
        .ant_tready  (ant_tready),
        .dump_tdata  (dump_tdata),
        .dump_tuser  (dump_tuser),
        .dump_tvalid (dump_tvalid),
        .dump_tlast  (dump_tlast),
        .dump_tready (dump_tready),
        .ring_in     (ring_in),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .ring_out    (ring_out),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CONTROL OUTPUTS
    localparam int OUTPUTS = 4 + 4 * TILES;

    string names [OUTPUTS];
    logic [7:0] values [OUTPUTS];           // unused high bits stay 0
    int unknown [OUTPUTS];
    int first_unknown [OUTPUTS];
    int edges = 0;
    bit checking = 1'b0;

    initial begin
        names[0] = "ant_tready";
        names[1] = "dump_tvalid";
        names[2] = "dump_tlast";
        names[3] = "ring_out";
        for (int tile = 0; tile < TILES; tile++) begin
            names[4 + 4 * tile] = $sformatf("u_tile%0d.bus_out[83:80]", tile);
            names[5 + 4 * tile] = $sformatf("u_tile%0d.ring_out", tile);
            names[6 + 4 * tile] = $sformatf("u_tile%0d.ring_shift_out", tile);
            names[7 + 4 * tile] = $sformatf("u_tile%0d.ring_update_out", tile);
        end
        foreach (unknown[index]) begin
            unknown[index] = 0;
            first_unknown[index] = -1;
        end
    end

    always_comb begin
        values[0] = ant_tready;
        values[1] = {7'd0, dump_tvalid};
        values[2] = {7'd0, dump_tlast};
        values[3] = {7'd0, ring_out};
        values[4] = {4'd0, dut.u_tile0.bus_out[83:80]};
        values[5] = {7'd0, dut.u_tile0.ring_out};
        values[6] = {7'd0, dut.u_tile0.ring_shift_out};
        values[7] = {7'd0, dut.u_tile0.ring_update_out};
        values[8] = {4'd0, dut.u_tile1.bus_out[83:80]};
        values[9] = {7'd0, dut.u_tile1.ring_out};
        values[10] = {7'd0, dut.u_tile1.ring_shift_out};
        values[11] = {7'd0, dut.u_tile1.ring_update_out};
        values[12] = {4'd0, dut.u_tile2.bus_out[83:80]};
        values[13] = {7'd0, dut.u_tile2.ring_out};
        values[14] = {7'd0, dut.u_tile2.ring_shift_out};
        values[15] = {7'd0, dut.u_tile2.ring_update_out};
        values[16] = {4'd0, dut.u_tile3.bus_out[83:80]};
        values[17] = {7'd0, dut.u_tile3.ring_out};
        values[18] = {7'd0, dut.u_tile3.ring_shift_out};
        values[19] = {7'd0, dut.u_tile3.ring_update_out};
    end

    task automatic sample();
        if (!checking) return;
        edges++;
        foreach (values[index]) begin
            if (RING_AT_EDGE && !ring_edge_seen && tile_ring_output(index)) continue;
            if ($isunknown(values[index])) begin
                if (unknown[index] == 0) begin
                    first_unknown[index] = edges;
                    $display("%t  %s is %b", $realtime, names[index], values[index]);
                end
                unknown[index]++;
            end
        end
    endtask

    // ANTENNA TRAFFIC
    // One packet of the reset block length on every antenna, all with one spectrum index, so that
    // one block runs through the tiles and out of the dump port.
    int sent [8];
    int words = 0;
    int last_words = 0;

    task automatic send_block(input logic [15:0] index);
        foreach (sent[antenna]) sent[antenna] = 0;
        while (1) begin
            @(negedge clk);
            for (int antenna = 0; antenna < 8; antenna++) begin
                if (ant_tvalid[antenna] && ant_tready[antenna] === 1'b1) sent[antenna]++;
            end
            for (int antenna = 0; antenna < 8; antenna++) begin
                ant_tvalid[antenna] = sent[antenna] < SAMPLES;
                ant_tlast[antenna] = sent[antenna] == SAMPLES - 1;
                ant_tdata[8 * antenna +: 8] = 8'(($urandom % 256));
                ant_tuser[16 * antenna +: 16] = sent[antenna] == 0 ? index : 16'hffff;
            end
            if (ant_tvalid == '0) break;
        end
    endtask

    // A short stall now and then. A word counts at the rising edge that follows.
    always @(negedge clk) begin
        if (checking) dump_tready = ($urandom % 8) != 0;
        if (dump_tvalid === 1'b1 && dump_tready === 1'b1) begin
            words++;
            if (dump_tlast === 1'b1) last_words++;
        end
    end

    // RING TRAFFIC
    // After E6 a few bits are shifted in and an update is issued, which is refused with the L field
    // still 0.
    task automatic ring_traffic();
        repeat (8) @(negedge ring_clk);
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
            ring_in = bit_index[0] ^ bit_index[2];
            ring_shift = 1'b1;
            @(negedge ring_clk);
        end
        ring_shift = 1'b0;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
    endtask

    // SEQUENCE
    // Both resets fall ahead of the first clock edge. They act at once (the specification's Resets
    // section), so every edge from the first one is checked.
    initial begin
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        checking = 1'b1;
        repeat (24) @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        fork
            ring_traffic();
            begin
                repeat (IDLE_CYCLES) @(negedge clk);
                send_block(16'h0040);
            end
        join
        repeat (TAIL_CYCLES) @(negedge clk);

        report();
        $finish;
    end

    // REPORT
    int failures = 0;

    task automatic report();
        foreach (names[index]) begin
            if (unknown[index] == 0) begin
                $display("PASS  %s unknown at 0 of %0d edges", names[index], edges);
            end else begin
                $display("FAIL  %s unknown at %0d of %0d edges, first at edge %0d", names[index],
                    unknown[index], edges, first_unknown[index]);
                failures++;
            end
        end
        if (words == 72 && last_words == 1) begin
            $display("PASS  %s %0d words, %0d with dump_tlast", "traffic", words, last_words);
        end else begin
            $display("FAIL  %s %0d words, %0d with dump_tlast (72 and 1 expected)", "traffic", words,
                last_words);
            failures++;
        end
        if (failures == 0) begin
            $display("four-state: PASS");
        end else begin
            $error("four-state: FAIL, %0d items", failures);
        end
    endtask

endmodule
