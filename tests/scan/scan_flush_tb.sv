`timescale 1ns/10ps

module scan_flush_tb;

    localparam real PERIOD = 40.0;
    localparam int MARGIN = 40;

    logic clk = 0;
    logic apb_pclk = 0;
    logic [7:0] scan_in = 0;
    wire [7:0] scan_out;

    molding_tpd dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .apb_pclk    (apb_pclk),
        .apb_presetn (1'b1),
        .slot_valid  (1'b0),
        .slot_ready  (),
        .slot_sof    (1'b0),
        .slot_data   (192'd0),
        .dec_valid   (),
        .dec_ready   (1'b1),
        .dec_data    (),
        .dec_sof     (),
        .dec_eof     (),
        .dec_rows    (),
        .pt_in       (144'd0),
        .pt_out      (),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (8'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // both test clocks in phase at the shift period
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) apb_pclk = ~apb_pclk;

    // 0011 repeated, with one inverted bit as a marker at a place of its own in each chain
    function automatic logic pattern(int chain, int cycle);
        return cycle[1] ^ (cycle == 8 + 3 * chain);
    endfunction

    int length [8];
    int inversions [8];
    int errors [8];
    int cycles;
    int total = 0;
    int longest = 0;
    int value;

    initial begin
        for (int chain = 0; chain < 8; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("SCAN FLUSH FAIL: no length for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
                $display("SCAN FLUSH FAIL: no inversions for chain %0d", chain);
                $finish;
            end
            inversions[chain] = value;
            longest = length[chain] > longest ? length[chain] : longest;
            errors[chain] = 0;
        end
        cycles = longest + MARGIN;

        // Before edge t, scan_out shows the bit shifted in at edge t - length.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < 8; chain++) begin
                logic expected;
                if (cycle < length[chain]) continue;
                expected = pattern(chain, cycle - length[chain]) ^ inversions[chain][0];
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < 4)
                        $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                    errors[chain]++;
                end
            end
            for (int chain = 0; chain < 8; chain++)
                scan_in[chain] = pattern(chain, cycle);
        end

        for (int chain = 0; chain < 8; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
                     cycles - length[chain], errors[chain]);
            total += errors[chain];
        end
        if (total == 0)
            $display("SCAN FLUSH PASS");
        else
            $display("SCAN FLUSH FAIL");
        $finish;
    end

endmodule
