`timescale 1ns / 1ps

module tpd_write_back_tb;

    // every code of the 10-bit stage input, in each of the four positions of a beat
    localparam int CODES = 1024;
    localparam int CODEWORDS = CODES;
    localparam int CYCLES_PER_CODEWORD = 40;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         write_valid = 1'b0;
    logic         write_bank = 1'b0;
    logic [3:0]   write_group = '0;
    logic [27:0]  write_data = '0;
    logic         result_valid = 1'b0;
    logic         result_bank = 1'b0;
    logic [5:0]   result_beta = '0;
    logic [23:0]  result_position = '0;
    logic [3:0]   result_pattern = '0;
    logic [8:0]   result_metric = '0;
    logic [39:0]  result_position_competitor = '0;
    logic [119:0] result_classes = '0;
    logic         request_bank;
    logic [3:0]   request_group;
    logic         read_valid;
    logic         read_bank;
    logic [3:0]   read_group;
    logic [27:0]  read_data;
    logic [5:0]   decode_magnitude;
    logic         out_valid;
    logic         out_first;
    logic [3:0]   out_decision;
    logic [23:0]  out_extrinsic;

    tpd_lane_buffer u_buffer (
        .clk              (clk),
        .test_mode        (1'b0),
        .write_valid      (write_valid),
        .write_bank       (write_bank),
        .write_group      (write_group),
        .write_data       (write_data),
        .decode_request   (1'b0),
        .decode_bank      (1'b0),
        .decode_position  (6'd0),
        .decode_magnitude (decode_magnitude),
        .emit_bank        (request_bank),
        .emit_group       (request_group),
        .emit_data        (read_data)
    );

    tpd_lane_emit dut (
        .clk                        (clk),
        .rst_n                      (rst_n),
        .test_mode                  (1'b0),
        .result_valid               (result_valid),
        .result_bank                (result_bank),
        .result_beta                (result_beta),
        .result_position            (result_position),
        .result_pattern             (result_pattern),
        .result_metric              (result_metric),
        .result_corrects            (1'b0),
        .result_error               (6'd0),
        .result_position_competitor (result_position_competitor),
        .result_error_competitor    (10'd0),
        .result_classes             (result_classes),
        .request_bank               (request_bank),
        .request_group              (request_group),
        .read_valid                 (read_valid),
        .read_bank                  (read_bank),
        .read_group                 (read_group),
        .read_data                  (read_data),
        .out_valid                  (out_valid),
        .out_first                  (out_first),
        .out_decision               (out_decision),
        .out_extrinsic              (out_extrinsic)
    );

    always #3.65 clk = ~clk;

    // the specification's write-back of the revision
    function automatic int rounded(int value);
        int magnitude;
        magnitude = ((value < 0 ? -value : value) + 1) / 2;
        if (magnitude > 31) begin
            magnitude = 31;
        end
        return value < 0 ? -magnitude : magnitude;
    endfunction

    // stimulus of each codeword
    int          stage_input [CODEWORDS][16][4];
    logic [27:0] soft_word [CODEWORDS][16];
    int          target_beat [CODEWORDS];
    logic [5:0]  beta_of [CODEWORDS];
    logic [8:0]  metric_of [CODEWORDS];
    logic [3:0]  pattern_of [CODEWORDS];
    logic [39:0] competitor_of [CODEWORDS];

    // An LRP entry at position 4c+k with a competitor gives the stage input
    // v - m, -v - m, m - v or v + m, by the sign of the soft input (magnitude m)
    // and whether the decision flips it, where v is the competitor's metric less
    // the decision's. The form is rotated so that every sum of the stage is used.
    task automatic prepare(int n);
        int value [4];
        int margin [4];
        int widest;
        target_beat[n] = n % 16;
        beta_of[n] = 6'((n * 7) % 64);
        widest = 0;
        for (int c = 0; c < 16; c++) begin
            for (int k = 0; k < 4; k++) begin
                logic sign;
                int magnitude;
                sign = 1'(((n * 13 + c * 5 + k * 3) >> 2) % 2);
                magnitude = (n * 11 + c * 7 + k * 29) % 64;
                soft_word[n][c][7*k +: 7] = {sign, 6'(magnitude)};
                stage_input[n][c][k] = sign ? -int'(beta_of[n]) : int'(beta_of[n]);
            end
        end
        for (int k = 0; k < 4; k++) begin
            bit found;
            value[k] = (n + 256 * k) % CODES - 512;
            found = 0;
            for (int step = 0; step < 4 && !found; step++) begin
                int form;
                form = (n + k + step) % 4;
                for (int offset = 0; offset < 64 && !found; offset++) begin
                    int magnitude;
                    int v;
                    logic sign;
                    logic flip;
                    magnitude = (n * 5 + k * 11 + offset) % 64;
                    sign = form[1];
                    flip = form[0];
                    case (form)
                        0: v = value[k] + magnitude;
                        1: v = -value[k] - magnitude;
                        2: v = magnitude - value[k];
                        default: v = value[k] - magnitude;
                    endcase
                    if (v >= 0 && v <= 511 && !(sign && magnitude == 0)) begin
                        found = 1;
                        margin[k] = v;
                        pattern_of[n][k] = flip;
                        soft_word[n][target_beat[n]][7*k +: 7] = {sign, 6'(magnitude)};
                        stage_input[n][target_beat[n]][k] = value[k];
                    end
                end
            end
            if (!found) begin
                $display("ERROR no input gives stage value %0d", value[k]);
                $finish(0);
            end
            if (margin[k] > widest) begin
                widest = margin[k];
            end
        end
        metric_of[n] = 9'((n * 37) % (512 - widest));
        for (int k = 0; k < 4; k++) begin
            competitor_of[n][10*k +: 10] = {1'b1, 9'(int'(metric_of[n]) + margin[k])};
        end
    endtask

    // soft inputs into the codeword's bank, then the decoded codeword for one cycle
    // Inputs change on the falling edge, so that the registers behind the clock
    // gates and those on the clock itself take the same values.
    task automatic drive(int n);
        for (int c = 0; c < 16; c++) begin
            @(negedge clk);
            write_valid <= 1'b1;
            write_bank <= 1'(n % 2);
            write_group <= 4'(c);
            write_data <= soft_word[n][c];
        end
        @(negedge clk);
        write_valid <= 1'b0;

        // LRP k sits at position k of the target beat, and every class there too
        result_valid <= 1'b1;
        result_bank <= 1'(n % 2);
        result_beta <= beta_of[n];
        result_pattern <= pattern_of[n];
        result_metric <= metric_of[n];
        result_position_competitor <= competitor_of[n];
        for (int k = 0; k < 4; k++) begin
            result_position[6*k +: 6] <= 6'(4 * target_beat[n] + k);
        end
        for (int i = 0; i < 8; i++) begin
            result_classes[15*i +: 15] <= {6'(4 * target_beat[n]), 9'(i * 61)};
        end
        @(negedge clk);
        result_valid <= 1'b0;
        repeat (CYCLES_PER_CODEWORD - 18) @(negedge clk);
    endtask

    // output check
    int passed = 0;
    int failed = 0;
    int shown = 0;
    int checked_codeword = 0;
    int checked_beat = 0;
    int seen [CODES];
    int positive_halves = 0;
    int negative_halves = 0;
    int saturated_high = 0;
    int saturated_low = 0;
    int lowest_written = 0;

    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            if (out_first) begin
                checked_beat = 0;
            end
            for (int k = 0; k < 4; k++) begin
                int value;
                int want;
                int got;
                value = stage_input[checked_codeword][checked_beat][k];
                want = rounded(value);
                got = int'($signed(out_extrinsic[6*k +: 6]));
                if (checked_beat == target_beat[checked_codeword]) begin
                    seen[value + 512]++;
                end
                if (got < lowest_written) begin
                    lowest_written = got;
                end
                if (value % 2 != 0 && value > 0 && value < 61) begin
                    positive_halves++;
                end
                if (value % 2 != 0 && value < 0 && value > -61) begin
                    negative_halves++;
                end
                if (value >= 61) begin
                    saturated_high++;
                end
                if (value <= -61) begin
                    saturated_low++;
                end
                if (got == want && got != -32) begin
                    passed++;
                end else begin
                    failed++;
                    if (shown < 20) begin
                        $display("ERROR codeword %0d beat %0d position %0d: stage input %0d written %0d, expected %0d",
                                 checked_codeword, checked_beat, k, value, got, want);
                        shown++;
                    end
                end
            end
            checked_beat++;
            if (checked_beat == 16) begin
                checked_codeword++;
            end
        end
    end

    initial begin
        int missing;
        for (int n = 0; n < CODEWORDS; n++) begin
            prepare(n);
        end
        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (2) @(negedge clk);
        for (int n = 0; n < CODEWORDS; n++) begin
            drive(n);
        end
        repeat (20) @(posedge clk);

        // every code reached the stage four times, once in each position
        missing = 0;
        for (int i = 0; i < CODES; i++) begin
            if (seen[i] != 4) begin
                missing++;
            end
        end
        if (checked_codeword != CODEWORDS || missing != 0) begin
            $display("ERROR %0d of %0d codewords seen, %0d stage codes not seen in all four positions",
                     checked_codeword, CODEWORDS, missing);
            failed++;
        end
        if (positive_halves == 0 || negative_halves == 0 || saturated_high == 0 || saturated_low == 0) begin
            $display("ERROR a class of stage input was never reached");
            failed++;
        end
        $display("stage inputs -512 to 511, halves %0d positive and %0d negative, saturated %0d high and %0d low",
                 positive_halves, negative_halves, saturated_high, saturated_low);
        $display("lowest written value %0d", lowest_written);
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    // watchdog
    initial begin
        #(7.3 * (CODEWORDS * CYCLES_PER_CODEWORD + 1000));
        $display("ERROR watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end

endmodule
