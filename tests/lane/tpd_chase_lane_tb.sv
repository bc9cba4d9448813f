`timescale 1ns / 1ps

module tpd_chase_lane_tb;

    // the lane's documented latency, input beat c to output beat c
    localparam int LANE_LATENCY = 34;

    localparam int CORNER_COUNT = 12;
    localparam int FRAME_COUNT = 128;
    localparam int RANDOM_COUNT = 256;
    localparam int CASE_COUNT = CORNER_COUNT + FRAME_COUNT + RANDOM_COUNT;
    localparam int PASS_COUNT = 4;
    localparam int BEAT_LIMIT = (PASS_COUNT + 1) * CASE_COUNT * 16;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        in_valid = 1'b0;
    logic        in_first = 1'b0;
    logic [15:0] in_channel = '0;
    logic [23:0] in_extrinsic = '0;
    logic [3:0]  in_alpha = '0;
    logic [5:0]  in_beta = '0;
    logic        out_valid;
    logic        out_first;
    logic [3:0]  out_decision;
    logic [23:0] out_extrinsic;

    logic [1099:0] corner_cases [CORNER_COUNT];
    logic [1099:0] frame_cases [FRAME_COUNT];
    logic [1099:0] random_cases [RANDOM_COUNT];
    logic [1099:0] cases [CASE_COUNT];

    // expected output beats in issue order
    int          expected_case [BEAT_LIMIT];
    int          expected_beat [BEAT_LIMIT];
    longint      expected_cycle [BEAT_LIMIT];
    int          issued = 0;
    int          checked = 0;
    longint      cycle = 0;
    int          drive_case = 0;
    int          drive_beat = 0;

    int          passed = 0;
    int          failed = 0;
    int          codeword_errors = 0;
    int          errors_shown = 0;
    int          resets = 0;
    bit          reset_acted = 0;
    bit          reset_held = 0;

    // output check
    int            check_case;
    int            check_beat;
    logic [1099:0] check_line;
    logic [3:0]    want_decision;
    logic [23:0]   want_extrinsic;
    bit            good;

    tpd_chase_lane dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .in_valid      (in_valid),
        .in_first      (in_first),
        .in_channel    (in_channel),
        .in_extrinsic  (in_extrinsic),
        .in_alpha      (in_alpha),
        .in_beta       (in_beta),
        .out_valid     (out_valid),
        .out_first     (out_first),
        .out_decision  (out_decision),
        .out_extrinsic (out_extrinsic)
    );

    always #3.65 clk = ~clk;

    // gap before codeword n of a pass: none, a pseudo-random 0 to 21 cycles, or short gaps
    function automatic int gap_before(int pass, int n);
        int value;
        if (pass == 0 || pass == 3) begin
            return 0;
        end
        value = (n * 1103515245 + 12345 + pass * 7919) & 32'h7fff_ffff;
        if (pass == 1) begin
            return (value >> 8) % 22;
        end
        return (value >> 8) % 3;
    endfunction

    // In the last pass, every seventh codeword is cut short by a reset after
    // 0 to 15 beats, so that resets meet every stage of the lane in flight.
    function automatic int beats_before_reset(int pass, int n);
        if (pass != 3 || n % 7 != 3) begin
            return 16;
        end
        return (n / 7) % 16;
    endfunction

    task automatic drive_codeword(int index, int beats = 16);
        logic [1099:0] line;
        line = cases[index];
        for (int c = 0; c < beats; c++) begin
            in_valid <= 1'b1;
            in_first <= (c == 0);
            in_channel <= line[844 + 16*c +: 16];
            in_extrinsic <= line[460 + 24*c +: 24];
            in_alpha <= line[459:456];
            in_beta <= line[453:448];
            drive_case <= index;
            drive_beat <= c;
            @(posedge clk);
        end
    endtask

    task automatic drive_idle(int cycles);
        for (int i = 0; i < cycles; i++) begin
            in_valid <= 1'b0;
            in_first <= 1'($urandom_range(0, 1));
            in_channel <= 16'($urandom());
            in_extrinsic <= 24'($urandom());
            in_alpha <= 4'($urandom());
            in_beta <= 6'($urandom());
            @(posedge clk);
        end
    endtask

    task automatic drive_reset(int cycles);
        rst_n <= 1'b0;
        drive_idle(cycles);
        rst_n <= 1'b1;
        resets++;
    endtask

    // one verdict per codeword, given at its last beat
    function automatic void finish_beat(int c, bit good);
        if (!good) begin
            codeword_errors++;
            errors_shown++;
        end
        if (c == 15) begin
            if (codeword_errors == 0) begin
                passed++;
            end else begin
                failed++;
            end
            codeword_errors = 0;
        end
    endfunction

    // Inputs and outputs are sampled on the same edge, so an output beat counts its
    // latency from the edge that took the input beat.
    // A reset drops every beat in flight, and no output may follow until new
    // input comes. Nothing is judged before the first reset has acted. The edge
    // that first sees the reset still sees the outputs from before it.
    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            if (reset_acted && reset_held && out_valid) begin
                $display("ERROR output beat during reset at cycle %0d", cycle);
                failed++;
            end
            reset_acted = 1;
            reset_held = 1;
            checked = issued;
            codeword_errors = 0;
        end else begin
            reset_held = 0;
        end
        if (rst_n && in_valid) begin
            expected_case[issued] = drive_case;
            expected_beat[issued] = drive_beat;
            expected_cycle[issued] = cycle + LANE_LATENCY;
            issued++;
        end
        if (rst_n && reset_acted && out_valid) begin
            if (checked >= issued) begin
                $display("ERROR unexpected output beat at cycle %0d", cycle);
                failed++;
            end else begin
                check_case = expected_case[checked];
                check_beat = expected_beat[checked];
                check_line = cases[check_case];
                want_decision = check_line[384 + 4*check_beat +: 4];
                want_extrinsic = check_line[24*check_beat +: 24];
                good = 1'b1;
                if (cycle != expected_cycle[checked]) begin
                    good = 1'b0;
                    if (errors_shown < 20) begin
                        $display("ERROR case %0d beat %0d at cycle %0d, expected cycle %0d", check_case, check_beat, cycle, expected_cycle[checked]);
                    end
                end
                if (out_first != (check_beat == 0)) begin
                    good = 1'b0;
                    if (errors_shown < 20) begin
                        $display("ERROR case %0d beat %0d out_first %0b", check_case, check_beat, out_first);
                    end
                end
                if (out_decision !== want_decision || out_extrinsic !== want_extrinsic) begin
                    good = 1'b0;
                    if (errors_shown < 20) begin
                        $display("ERROR case %0d beat %0d decision %h expected %h, extrinsic %h expected %h",
                                 check_case, check_beat, out_decision, want_decision, out_extrinsic, want_extrinsic);
                    end
                end
                finish_beat(check_beat, good);
                checked++;
            end
        end
        if (rst_n && checked < issued && expected_cycle[checked] < cycle) begin
            if (errors_shown < 20) begin
                $display("ERROR case %0d beat %0d missing at cycle %0d", expected_case[checked], expected_beat[checked], expected_cycle[checked]);
            end
            finish_beat(expected_beat[checked], 1'b0);
            checked++;
        end
    end

    initial begin
        $readmemh("tests/cases/lane/corner.hex", corner_cases);
        $readmemh("tests/cases/lane/frame_00.default.hex", frame_cases);
        $readmemh("tests/cases/lane/random.hex", random_cases);
        for (int i = 0; i < CORNER_COUNT; i++) begin
            cases[i] = corner_cases[i];
        end
        for (int i = 0; i < FRAME_COUNT; i++) begin
            cases[CORNER_COUNT + i] = frame_cases[i];
        end
        for (int i = 0; i < RANDOM_COUNT; i++) begin
            cases[CORNER_COUNT + FRAME_COUNT + i] = random_cases[i];
        end
        for (int i = 0; i < CASE_COUNT; i++) begin
            if ($isunknown(cases[i])) begin
                $display("ERROR case %0d was not read", i);
                $finish(0);
            end
        end

        if (dut.LANE_LATENCY != LANE_LATENCY) begin
            $display("ERROR lane documents LANE_LATENCY %0d, bench expects %0d", dut.LANE_LATENCY, LANE_LATENCY);
            failed++;
        end

        // from a random start, a few cycles run before the first reset
        if ($test$plusargs("late_reset")) begin
            rst_n = 1'b1;
            drive_idle(LANE_LATENCY + 5);
        end
        drive_reset(4);
        drive_idle(3);

        // back to back, long random gaps, short gaps, resets in mid-traffic
        for (int pass = 0; pass < PASS_COUNT; pass++) begin
            for (int n = 0; n < CASE_COUNT; n++) begin
                drive_idle(gap_before(pass, n));
                if (beats_before_reset(pass, n) < 16) begin
                    drive_codeword(n, beats_before_reset(pass, n));
                    drive_reset(1 + n % 5);
                end
                drive_codeword(n);
            end
        end
        drive_idle(LANE_LATENCY + 20);

        if (checked != issued) begin
            $display("ERROR %0d of %0d output beats seen", checked, issued);
            failed++;
        end
        $display("%0d resets", resets);
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    // watchdog
    initial begin
        #(7.3 * (BEAT_LIMIT * 3 + 10000));
        $display("ERROR watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end

endmodule
