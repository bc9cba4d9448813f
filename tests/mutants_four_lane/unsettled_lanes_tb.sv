`timescale 1ns/1ps

module unsettled_lanes_tb;

    import tpd_reference::*;

    localparam int LANES = 4;
    localparam int DRAIN = 39;
    localparam int INTERVAL_SLACK = 3;
    localparam real RESET_LENGTH = 100.0;
    localparam int WATCHDOG_CYCLES = 40000;

    localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
    localparam logic [7:0] ADDRESS_ALPHA = 8'h08;

    // Count 8, LLR scale 8, early stop on. Alpha is 0 in half-iteration 3 alone,
    // so that its hard inputs are the channel's signs whatever the extrinsic values.
    localparam config_t SETTINGS = '{32'h0000_0808, 32'hFFEB_8030, 32'h120E_0A06, 32'h221E_1A16};

    // A clean frame, then one frame for each lane with a single weak error in row
    // 20 + lane. That row is unsettled in half-iterations 1 and 3 and every other
    // codeword is settled from half-iteration 2 on, so the frame stops after five
    // half-iterations, and after four if its lane never reports the row.
    localparam int FRAMES = 1 + LANES;
    localparam int ERROR_ROW = 20;
    localparam int ERROR_COLUMN = 37;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic apb_pclk = 1'b0;
    logic apb_presetn = 1'b0;
    logic slot_valid = 1'b0;
    logic slot_sof = 1'b0;
    wire slot_ready;
    logic [191:0] slot_data = '0;
    wire dec_valid;
    wire dec_sof;
    wire dec_eof;
    wire dec_rows;
    logic dec_ready = 1'b1;
    wire [63:0] dec_data;
    logic [143:0] pt_in = '0;
    wire [143:0] pt_out;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [7:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    molding_tpd dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .slot_valid  (slot_valid),
        .slot_sof    (slot_sof),
        .slot_ready  (slot_ready),
        .slot_data   (slot_data),
        .dec_valid   (dec_valid),
        .dec_sof     (dec_sof),
        .dec_eof     (dec_eof),
        .dec_rows    (dec_rows),
        .dec_ready   (dec_ready),
        .dec_data    (dec_data),
        .pt_in       (pt_in),
        .pt_out      (pt_out),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    real clock_period = 7.3;
    longint cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", clock_period));
        forever #(clock_period / 2.0) clk = ~clk;
    end

    always #10.0 apb_pclk = ~apb_pclk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // $finish ends the run only after the current time step, so the first
    // failure alone is printed and the verdict waits for it
    bit failing = 0;

    function automatic void fail(string message);
        if (!failing) begin
            $display("%t ERROR %s", $realtime, message);
            $display("BENCH FAIL");
        end
        failing = 1;
        $finish;
    endfunction

    // frames and what the reference model expects of them
    logic [191:0] slots [FRAMES][820];
    logic [63:0] expected_words [FRAMES][64];
    bit expected_rows [FRAMES];
    int expected_halves [FRAMES];

    // Each symbol bit gets a slot count difference of twice its LLR, which LLR
    // scale 8 demaps back exactly.
    function automatic void build_frame(int frame, int error_row);
        int llr [64][64];
        for (int r = 0; r < 64; r++)
            for (int c = 0; c < 64; c++)
                llr[r][c] = 7;
        if (error_row >= 0)
            llr[error_row][ERROR_COLUMN] = -1;

        for (int m = 0; m < 820; m++) begin
            logic [4:0] symbol;
            int difference [5];
            slots[frame][m] = '0;
            for (int j = 0; j < 5; j++) begin
                int n;
                int value;
                n = 5 * m + j;
                value = n < 4096 ? llr[n / 64][n % 64] : 0;
                symbol[4 - j] = value < 0;
                difference[4 - j] = 2 * (value < 0 ? -value : value);
            end
            slots[frame][m][6 * symbol +: 6] = 6'd63;
            for (int b = 0; b < 5; b++)
                slots[frame][m][6 * (symbol ^ 5'(1 << b)) +: 6] = 6'(63 - difference[b]);
            frame_slots[m] = slots[frame][m];
        end

        decode(SETTINGS);
        for (int n = 0; n < 4096; n++)
            if (channel[n / 64][n % 64] != llr[n / 64][n % 64])
                fail($sformatf("frame %0d bit %0d demaps to %0d, chosen %0d", frame, n, channel[n / 64][n % 64],
                               llr[n / 64][n % 64]));
        for (int k = 0; k < 64; k++)
            expected_words[frame][k] = frame_words[k];
        expected_rows[frame] = frame_rows;
        expected_halves[frame] = frame_halves;
    endfunction

    // APB write, with the transfer's state sampled between edges
    task automatic apb_write(logic [7:0] address, logic [31:0] data);
        bit ready;
        bit error;
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        do begin
            ready = apb_pready;
            error = apb_pslverr;
            @(negedge apb_pclk);
        end while (!ready);
        if (error)
            fail($sformatf("write to %h ends with pslverr", address));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    // slot port, frames back to back
    task automatic send_frames();
        bit ready;
        @(negedge clk);
        for (int f = 0; f < FRAMES; f++)
            for (int m = 0; m < 820; m++) begin
                slot_valid = 1'b1;
                slot_sof = m == 0;
                slot_data = slots[f][m];
                do begin
                    ready = slot_ready;
                    @(negedge clk);
                end while (!ready);
            end
        slot_valid = 1'b0;
        slot_sof = 1'b0;
    endtask

    // decoded port, sampled between edges with dec_ready high
    int frame_count = 0;
    int word_count = 0;
    longint sof_cycle [FRAMES];
    bit received_rows [FRAMES];
    logic [63:0] received_words [FRAMES][64];

    always @(negedge clk) begin
        if (rst_n && dec_valid) begin
            if (dec_sof) begin
                if (word_count != 0)
                    fail($sformatf("frame %0d ends after %0d words", frame_count, word_count));
                if (frame_count == FRAMES)
                    fail("more frames decoded than sent");
                sof_cycle[frame_count] = cycle;
                received_rows[frame_count] = dec_rows;
            end
            else if (word_count == 0)
                fail($sformatf("word without dec_sof at the start of frame %0d", frame_count));
            received_words[frame_count][word_count] = dec_data;
            word_count++;
            if (dec_eof != (word_count == 64))
                fail($sformatf("dec_eof %b at word %0d of frame %0d", dec_eof, word_count - 1, frame_count));
            if (word_count == 64) begin
                word_count = 0;
                frame_count++;
            end
        end
    end

    initial begin
        build_frame(0, -1);
        if (expected_halves[0] != 4)
            fail($sformatf("the clean frame decodes %0d half-iterations in the model, not 4", expected_halves[0]));
        for (int lane = 0; lane < LANES; lane++) begin
            build_frame(1 + lane, ERROR_ROW + lane);
            if (expected_halves[1 + lane] != 5)
                fail($sformatf("the frame for lane %0d decodes %0d half-iterations in the model, not 5", lane,
                               expected_halves[1 + lane]));
        end

        #(RESET_LENGTH);
        @(negedge clk);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        apb_write(ADDRESS_CONTROL, SETTINGS.control);
        apb_write(ADDRESS_ALPHA, SETTINGS.alpha);

        fork
            send_frames();
            begin
                while (frame_count < FRAMES && cycle < WATCHDOG_CYCLES)
                    @(negedge clk);
                if (frame_count < FRAMES)
                    fail($sformatf("%0d of %0d frames decoded after %0d cycles", frame_count, FRAMES, cycle));
            end
        join

        // Each interval between dec_sof transfers is the later frame's decoding
        // time, which its half-iterations give.
        for (int f = 0; f < FRAMES; f++) begin
            string name;
            name = f == 0 ? "the clean frame" : $sformatf("the frame for lane %0d", f - 1);
            for (int k = 0; k < 64; k++)
                if (received_words[f][k] !== expected_words[f][k])
                    fail($sformatf("%s: word %0d %h, expected %h", name, k, received_words[f][k],
                                   expected_words[f][k]));
            if (received_rows[f] !== expected_rows[f])
                fail($sformatf("%s ends with dec_rows %b, expected %b after %0d half-iterations", name,
                               received_rows[f], expected_rows[f], expected_halves[f]));
            if (f > 0) begin
                longint interval;
                int expected;
                interval = sof_cycle[f] - sof_cycle[f - 1];
                expected = expected_halves[f] * 1024 / LANES + (expected_halves[f] - 1) * DRAIN;
                if (interval < expected - INTERVAL_SLACK || interval > expected + INTERVAL_SLACK)
                    fail($sformatf("%s started %0d cycles after the one before, expected %0d for %0d half-iterations",
                                   name, interval, expected, expected_halves[f]));
                if (!failing)
                    $display("%s: %0d half-iterations, %0d cycles, dec_rows %b", name, expected_halves[f], interval,
                             received_rows[f]);
            end
        end
        if (!failing)
            $display("BENCH PASS");
        $finish;
    end

endmodule
