`timescale 1ns/1ps

module faults_tb;

    localparam int FRAME_FILES = 10;
    localparam real RESET_LENGTH = 100.0;
    localparam real STATUS_AGE = 400.0;
    localparam int PACE_LIMIT = 1030;
    localparam int SETTLE_EDGES = 16;
    localparam int STUCK_EDGES = 64;
    localparam int SNAPSHOT_STEPS = 120;
    localparam real SNAPSHOT_SWEEP = 260.0;
    localparam real CORE_RESET_LENGTH = 3000.0;
    localparam real STALL_CYCLES = 3000.0;

    localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
    localparam logic [7:0] ADDRESS_STATUS = 8'h14;
    localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h18;

    // One half-iteration with llr_scale 6, the h1 vectors of tests/cases. Bit 12 switches the early stop off
    // where CONTROL has it and is reserved elsewhere, so the words are the same in every revision.
    localparam logic [31:0] ONE_HALF_ITERATION = 32'h0000_1601;

    // run settings
    string test_name = "";
    real clock_period = 7.30;
    real apb_period = 20.0;
    real apb_phase = 3.3;
    int lanes = 2;
    real watchdog_us = 0.0;

    // dut ports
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
    wire [143:0] pt_out;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [7:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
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
        .pt_in       (144'd0),
        .pt_out      (pt_out),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // misses by check, and the verdict
    int misses [string];
    string first_miss [string];
    string checks [$];

    function automatic void miss(string check, string message);
        if (!misses.exists(check)) begin
            misses[check] = 0;
            first_miss[check] = message;
            checks.push_back(check);
        end
        misses[check]++;
        if (misses[check] <= 5)
            $display("%t ERROR %s: %s", $realtime, check, message);
    endfunction

    function automatic void verdict(string summary);
        string failed = "";
        foreach (checks[i]) begin
            $display("MISSED %s: %0d times, first: %s", checks[i], misses[checks[i]], first_miss[checks[i]]);
            failed = {failed, i == 0 ? "" : ", ", $sformatf("%s (%0d)", checks[i], misses[checks[i]])};
        end
        if (checks.size() == 0)
            $display("PASS %s: %s", test_name, summary);
        else
            $display("FAIL %s: %s", test_name, failed);
        $finish;
    endfunction

    // vectors
    logic [191:0] file_slots [FRAME_FILES][820];
    logic [63:0] file_words [FRAME_FILES][64];
    logic [191:0] slot_buffer [820];
    logic [63:0] word_buffer [64];

    task automatic load_vectors();
        for (int f = 0; f < FRAME_FILES; f++) begin
            slot_buffer[819] = {6{32'hDEAD_BEEF}};
            word_buffer[63] = {2{32'hDEAD_BEEF}};
            $readmemh($sformatf("tests/cases/frame_%02d.slots.hex", f), slot_buffer);
            $readmemh($sformatf("tests/cases/frame_%02d.h1.dec.hex", f), word_buffer);
            if (slot_buffer[819] === {6{32'hDEAD_BEEF}} || word_buffer[63] === {2{32'hDEAD_BEEF}}) begin
                miss("vectors", $sformatf("frame_%02d.slots.hex or frame_%02d.h1.dec.hex missing or short", f, f));
                verdict("");
            end
            for (int m = 0; m < 820; m++)
                file_slots[f][m] = slot_buffer[m];
            for (int k = 0; k < 64; k++)
                file_words[f][k] = word_buffer[k];
        end
    endtask

    // front end: slot_valid follows a schedule of edges and never looks at slot_ready
    typedef struct {
        logic [191:0] data;
        bit sof;
        int index;
    } symbol_t;

    symbol_t offers [$];
    int offer_every = 0;
    int offer_phase = 0;
    longint edge_count = 0;

    always @(negedge clk) begin
        bit scheduled;
        scheduled = offer_every > 0 && offers.size() > 0 && (edge_count + 1) % offer_every == offer_phase;
        slot_valid = scheduled;
        slot_sof = scheduled && offers[0].sof;
        slot_data = scheduled ? offers[0].data : '0;
    end

    task automatic offer(int file, int first, int last, bit with_sof);
        for (int m = first; m <= last; m++) begin
            symbol_t item;
            item.data = file_slots[file][m];
            item.sof = with_sof && m == first;
            item.index = m;
            offers.push_back(item);
        end
    endtask

    // framer: dec_ready falls after word stall_word of a frame and stays low until released
    int stall_word = -1;
    bit stalled = 0;

    always @(negedge clk)
        dec_ready = !stalled;

    // slot port as the interface frames it
    bit in_frame = 0;
    int symbol = 0;
    bit ready_seen = 0;
    bit holding = 0;
    longint hold_start_edge = 0;
    longint hold_end_edge = 0;
    longint last_symbol_edge = -10;
    longint transfers = 0;
    real last_transfer_time = 0.0;
    int frames_taken = 0;
    int hold_edges [$];
    int pace_edges [$];

    // slot_ready checks that a test turns on
    bit watch_outside = 0;
    bit watch_gap = 0;

    // decoded frames
    class decoded_frame;
        logic [63:0] words [$];
        bit rows;
        bit rows_steady;
        longint sof_edge;
        longint eof_edge;
        real sof_time;
        real eof_time;

        function new();
            rows_steady = 1;
        endfunction
    endclass

    decoded_frame current = null;
    decoded_frame decoded [$];
    int stray_words = 0;

    always @(posedge clk) begin
        bit ready;
        edge_count++;
        ready = slot_ready === 1'b1;

        // core reset drops the frame in progress
        if (!rst_n) begin
            in_frame = 0;
            holding = 0;
            ready_seen = 0;
        end
        else if (ready)
            ready_seen = 1;

        // slot_ready outside a frame, and inside one with nothing arriving
        if (watch_outside && rst_n && ready_seen && !in_frame && !ready) begin
            if (edge_count == last_symbol_edge + 1)
                miss("ready after symbol 819",
                     $sformatf("slot_ready low at edge %0d, the first after the transfer of symbol 819", edge_count));
            else
                miss("ready outside a frame", $sformatf("slot_ready low at edge %0d outside a frame", edge_count));
        end
        if (watch_gap && !ready)
            miss("ready with nothing arriving",
                 $sformatf("slot_ready low at edge %0d after symbol %0d, nothing offered since", edge_count, symbol));

        // end of symbol 0's hold
        if (holding && ready) begin
            holding = 0;
            hold_end_edge = edge_count;
            hold_edges.push_back(int'(edge_count - hold_start_edge));
            if (edge_count == hold_start_edge + 1)
                miss("symbol 0 hold", $sformatf("slot_ready high at edge %0d, the edge after symbol 0", edge_count));
            else if ((edge_count - hold_start_edge) * clock_period < apb_period)
                miss("symbol 0 hold", $sformatf("symbol 0 held %0d edges, less than an apb_pclk cycle of the copy",
                                                edge_count - hold_start_edge));
        end

        // transfers
        if (slot_valid && ready && rst_n) begin
            transfers++;
            last_transfer_time = $realtime;
            void'(offers.pop_front());
            if (slot_sof && !in_frame) begin
                in_frame = 1;
                symbol = 0;
                holding = 1;
                hold_start_edge = edge_count;
            end
            else if (slot_sof)
                symbol = 0;
            else if (in_frame) begin
                symbol++;
                if (symbol == 819) begin
                    in_frame = 0;
                    last_symbol_edge = edge_count;
                    frames_taken++;
                    pace_edges.push_back(int'(edge_count - hold_end_edge));
                end
            end
        end

        // decoded port
        if (dec_valid === 1'b1 && dec_ready && rst_n) begin
            if (dec_sof === 1'b1) begin
                if (current != null)
                    miss("decoded frames", $sformatf("dec_sof after %0d words without dec_eof", current.words.size()));
                current = new();
                current.sof_edge = edge_count;
                current.sof_time = $realtime;
                current.rows = dec_rows;
            end
            if (current == null)
                stray_words++;
            else begin
                current.words.push_back(dec_data);
                if (dec_rows !== current.rows)
                    current.rows_steady = 0;
                if (current.words.size() - 1 == stall_word)
                    stalled = 1;
                if (dec_eof === 1'b1) begin
                    current.eof_edge = edge_count;
                    current.eof_time = $realtime;
                    decoded.push_back(current);
                    current = null;
                end
            end
        end
    end

    task automatic wait_until(real moment);
        if (moment > $realtime)
            #(moment - $realtime);
    endtask

    // one edge on, before the front end's next drive
    task automatic step();
        @(posedge clk);
        #(clock_period / 4.0);
    endtask

    task automatic wait_offers_taken(int limit, string what);
        int edges = 0;
        while (offers.size() > 0 && edges < limit) begin
            step();
            edges++;
        end
        if (offers.size() > 0)
            miss("symbols taken", $sformatf("%s: %0d symbols not taken in %0d edges", what, offers.size(), limit));
    endtask

    // Outside a frame, symbols without slot_sof are offered on every second edge in both phases, and then
    // symbol 0 in the phase given, which changes when it is not taken.
    task automatic offer_start(int file, int phase);
        int edges;
        offers.delete();
        for (int p = 0; p < 2; p++) begin
            offer(file, 1, 4, 0);
            offer_every = 2;
            offer_phase = p;
            edges = 0;
            while (offers.size() > 0 && edges < STUCK_EDGES) begin
                step();
                edges++;
            end
            if (offers.size() > 0)
                miss("every second edge outside a frame",
                     $sformatf("%0d of 4 symbols without slot_sof, offered on every second edge in phase %0d, %s",
                               offers.size(), p, $sformatf("not taken in %0d edges", STUCK_EDGES)));
            offers.delete();
        end

        offer(file, 0, 0, 1);
        offer_phase = phase;
        edges = 0;
        while (offers.size() > 0 && edges < 4 * STUCK_EDGES) begin
            step();
            edges++;
            if (edges % STUCK_EDGES == 0 && offers.size() > 0) begin
                miss("every second edge outside a frame",
                     $sformatf("symbol 0 offered on every second edge in phase %0d, not taken in %0d edges",
                               offer_phase, STUCK_EDGES));
                offer_phase = 1 - offer_phase;
            end
        end
    endtask

    // apb
    task automatic apb_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output real sampled);
        int waits = 0;
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        sampled = $realtime + apb_period / 2.0;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1 && waits < 40) begin
            @(negedge apb_pclk);
            sampled = $realtime - apb_period / 2.0;
            waits++;
        end
        read_data = apb_prdata;
        if (apb_pready !== 1'b1) begin
            miss("apb", $sformatf("access to %h never completes", address));
            read_data = 'x;
        end
        else if (apb_pslverr !== 1'b0)
            miss("apb", $sformatf("access to %h ends with apb_pslverr %b", address, apb_pslverr));
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(logic [7:0] address, logic [31:0] data);
        logic [31:0] ignored;
        real sampled;
        apb_access(1, address, data, ignored, sampled);
    endtask

    task automatic apb_read(logic [7:0] address, output logic [31:0] data, output real sampled);
        apb_access(0, address, '0, data, sampled);
    endtask

    task automatic reset_both();
        offers.delete();
        offer_every = 0;
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        repeat (6)
            @(posedge apb_pclk);
    endtask

    // a frame's words against the h1 vectors
    function automatic void compare_frame(decoded_frame frame, int file, string what);
        int wrong = 0;
        if (frame.words.size() != 64) begin
            miss("decoded words", $sformatf("%s: %0d words between dec_sof and dec_eof", what, frame.words.size()));
            return;
        end
        for (int k = 0; k < 64; k++)
            if (frame.words[k] !== file_words[file][k]) begin
                if (wrong == 0)
                    miss("decoded words", $sformatf("%s: word %0d is %h, frame_%02d.h1.dec.hex has %h", what, k,
                                                    frame.words[k], file, file_words[file][k]));
                wrong++;
            end
        if (frame.rows !== 1'b1 || !frame.rows_steady)
            miss("decoded words", $sformatf("%s: dec_rows not 1 in every word of a frame of one half-iteration",
                                            what));
    endfunction

    // slot_ready against a front end on a fixed schedule
    task automatic run_slot_ready();
        int edges;
        int base;
        int stuck;
        int span;
        int expected_span;

        watch_outside = 1;
        reset_both();

        // rise after the core reset, then high outside a frame
        edges = 0;
        while (slot_ready !== 1'b1 && edges < STUCK_EDGES) begin
            step();
            edges++;
        end
        if (slot_ready !== 1'b1)
            miss("ready after reset", $sformatf("slot_ready not high in %0d edges after rst_n", STUCK_EDGES));
        apb_write(ADDRESS_CONTROL, ONE_HALF_ITERATION);
        repeat (200)
            step();

        // first frame: symbols 1 to 40 on every edge, 41 and 42 on alternate edges, then nothing
        offer_start(0, 0);
        offer(0, 1, 40, 0);
        offer_every = 1;
        offer_phase = 0;
        wait_offers_taken(400, "symbols 1 to 40 offered on every edge");
        offer(0, 41, 42, 0);
        offer_every = 2;
        offer_phase = int'((edge_count + 1) % 2);
        wait_offers_taken(400, "symbols 41 and 42 offered on alternate edges");
        offer_every = 0;
        repeat (SETTLE_EDGES)
            step();
        watch_gap = 1;
        repeat (120)
            step();
        watch_gap = 0;

        // symbols 43 to 819 on every fourth edge, the phase moving on by one each quarter of them
        offer(0, 43, 819, 0);
        offer_every = 4;
        base = 0;
        stuck = 0;
        edges = 0;
        while (offers.size() > 0 && edges < 20000) begin
            longint taken_before;
            taken_before = transfers;
            offer_phase = (base + (offers[0].index - 43) * 4 / 777) % 4;
            step();
            edges++;
            stuck = transfers == taken_before ? stuck + 1 : 0;
            if (stuck >= STUCK_EDGES) begin
                miss("every fourth edge in a frame",
                     $sformatf("symbol %0d offered on every fourth edge in phase %0d, not taken in %0d edges",
                               offers[0].index, offer_phase, STUCK_EDGES));
                base++;
                stuck = 0;
            end
        end
        if (offers.size() > 0)
            miss("every fourth edge in a frame",
                 $sformatf("first frame incomplete after %0d edges, %0d symbols not taken", edges, offers.size()));
        offer_every = 0;
        repeat (100)
            step();

        // second frame at full rate, symbol 0 in the other phase
        offer_start(1, 1);
        offer(1, 1, 819, 0);
        offer_every = 1;
        offer_phase = 0;
        wait_offers_taken(2000, "symbols 1 to 819 offered on every edge");
        offer_every = 0;
        repeat (100)
            step();

        // both frames decoded, nothing lost
        edges = 0;
        while (decoded.size() < 2 && edges < 12000) begin
            step();
            edges++;
        end
        watch_outside = 0;
        foreach (hold_edges[i])
            $display("NOTE frame %0d: symbol 0 held %0d edges", i, hold_edges[i]);
        if (pace_edges.size() == 2)
            $display("NOTE frame 1: symbols 1 to 819 taken %0d edges after the end of the hold", pace_edges[1]);
        if (frames_taken != 2 || pace_edges.size() != 2 || hold_edges.size() != 2)
            miss("frames at the slot port", $sformatf("%0d frames complete at the slot port, 2 sent", frames_taken));
        else if (pace_edges[1] > PACE_LIMIT)
            miss("pace", $sformatf("symbols 1 to 819 at full rate taken %0d edges after the hold, at most %0d",
                                   pace_edges[1], PACE_LIMIT));
        if (decoded.size() != 2)
            miss("decoded frames", $sformatf("%0d frames decoded, 2 sent", decoded.size()));
        else begin
            compare_frame(decoded[0], 0, "first frame");
            compare_frame(decoded[1], 1, "second frame");
            span = int'(decoded[1].eof_edge - decoded[1].sof_edge);
            expected_span = 1024 / lanes - 16;
            if (span * 4 < expected_span * 3 || span * 4 > expected_span * 5)
                miss("lane count", $sformatf("64 words span %0d edges, about %0d with %0d lanes", span,
                                             expected_span, lanes));
        end
        if (stray_words != 0)
            miss("decoded frames", $sformatf("%0d words outside a frame", stray_words));

        if (pace_edges.size() == 2 && hold_edges.size() == 2)
            verdict($sformatf("holds %0d and %0d edges, full-rate pace %0d edges, 2 frames decoded, %0d lanes",
                              hold_edges[0], hold_edges[1], pace_edges[1], lanes));
        else
            verdict("");
    endtask

    // STATUS[0] with dec_ready stalled before the last words
    task automatic run_status_busy();
        int first_stall;
        int early [$];
        int judged_busy = 0;
        int judged_idle = 0;

        // twice the words that the output holds (four groups, the skid and the port register), and four more
        first_stall = 64 - 2 * (4 * lanes + 2) - 4;
        reset_both();
        apb_write(ADDRESS_CONTROL, ONE_HALF_ITERATION);

        for (int word = first_stall; word < 64; word++) begin
            int file;
            int frames_before;
            int edges;
            int stalled_low;
            int stalled_reads;
            int drain_low;
            int drain_reads;
            int idle_reads;
            bit waiting;
            real stall_time;
            real release_time;
            real sampled;
            real times [$];
            logic [31:0] values [$];
            logic [31:0] value;
            decoded_frame frame;

            file = (word - first_stall) % FRAME_FILES;
            frames_before = decoded.size();
            stall_word = word;
            offer(file, 0, 819, 1);
            offer_every = 1;
            offer_phase = 0;

            // stall after the word, then read STATUS for 3,000 cycles
            edges = 0;
            while (!stalled && edges < 12000) begin
                step();
                edges++;
            end
            if (!stalled) begin
                miss("decoded frames", $sformatf("word %0d of frame %0d never transferred", word, word - first_stall));
                verdict("");
            end
            stall_time = $realtime;
            while ($realtime < stall_time + STALL_CYCLES * clock_period) begin
                apb_read(ADDRESS_STATUS, value, sampled);
                times.push_back(sampled);
                values.push_back(value);
            end
            waiting = dec_valid === 1'b1;
            if (word < 63 && !waiting)
                miss("words waiting", $sformatf("dec_ready low after word %0d, but no word waits at the port", word));

            // release, and read on until the fall is due
            stall_word = -1;
            stalled = 0;
            release_time = $realtime;
            while (decoded.size() == frames_before && $realtime < release_time + 20000.0) begin
                apb_read(ADDRESS_STATUS, value, sampled);
                times.push_back(sampled);
                values.push_back(value);
            end
            if (decoded.size() == frames_before) begin
                miss("decoded frames", $sformatf("no dec_eof after the stall after word %0d", word));
                verdict("");
            end
            frame = decoded[$];
            while (times[$] < frame.eof_time + STATUS_AGE + 2.0 * apb_period) begin
                apb_read(ADDRESS_STATUS, value, sampled);
                times.push_back(sampled);
                values.push_back(value);
            end

            // reads before dec_eof show a busy core, reads well after it an idle one
            stalled_low = 0;
            stalled_reads = 0;
            drain_low = 0;
            drain_reads = 0;
            idle_reads = 0;
            foreach (times[i]) begin
                if (times[i] <= frame.eof_time && times[i] - STATUS_AGE >= frame.sof_time) begin
                    if (times[i] < release_time) begin
                        stalled_reads++;
                        stalled_low += values[i][0] !== 1'b1;
                    end
                    else begin
                        drain_reads++;
                        drain_low += values[i][0] !== 1'b1;
                    end
                end
                else if (times[i] >= frame.eof_time + STATUS_AGE + apb_period) begin
                    idle_reads++;
                    if (values[i][0] !== 1'b0)
                        miss("STATUS[0] after dec_eof",
                             $sformatf("stall after word %0d: STATUS %h %0.1f ns after dec_eof", word, values[i],
                                       times[i] - frame.eof_time));
                end
            end
            if (stalled_low > 0)
                miss("STATUS[0] while words wait", $sformatf("stall after word %0d: STATUS[0] 0 in %0d of %0d reads",
                                                             word, stalled_low, stalled_reads));
            if (drain_low > 0)
                miss("STATUS[0] before dec_eof",
                     $sformatf("stall after word %0d: STATUS[0] 0 in %0d of %0d reads after the release", word,
                               drain_low, drain_reads));
            if (stalled_low + drain_low > 0)
                early.push_back(word);
            if (word < 63 && stalled_reads == 0)
                miss("reads judged", $sformatf("stall after word %0d: no read of STATUS while words wait", word));
            if (idle_reads == 0)
                miss("reads judged", $sformatf("stall after word %0d: no read of STATUS after dec_eof", word));
            judged_busy += stalled_reads + drain_reads;
            judged_idle += idle_reads;
            compare_frame(frame, file, $sformatf("frame stalled after word %0d", word));
            offer_every = 0;
        end

        if (early.size() > 0) begin
            string list = "";
            foreach (early[i])
                list = {list, $sformatf(" %0d", early[i])};
            $display("NOTE STATUS[0] read 0 before dec_eof with stalls after %0d of %0d words:%s", early.size(),
                     64 - first_stall, list);
        end
        verdict($sformatf("stalls after words %0d to 63, %0d reads busy before dec_eof, %0d idle after it, %0d lanes",
                          first_stall, judged_busy, judged_idle, lanes));
    endtask

    function automatic longint common_multiple(longint a, longint b);
        longint x = a;
        longint y = b;
        while (y != 0) begin
            longint r = x % y;
            x = y;
            y = r;
        end
        return a / x * b;
    endfunction

    // a long core reset swept over a snapshot round trip, read inside the reset
    task automatic run_reset_snapshot();
        localparam logic [31:0] COUNT_BEFORE = 32'h0002_0000;
        localparam logic [31:0] STATUS_BEFORE = 32'h0000_0002;
        real read_times [3] = '{500.0, 700.0, 900.0};
        real common;
        real fall_offset = -1.0;
        int inside_reads = 0;
        int wrong_reads = 0;
        int wrong_falls = 0;

        // Each step starts where both clocks have the phases that they had at time 0, so that only the fall of
        // rst_n moves against the snapshot handshake from step to step.
        common = real'(common_multiple(longint'(clock_period * 1000.0 + 0.5), longint'(apb_period * 1000.0 + 0.5)))
                 / 1000.0;
        if (common > 20000.0)
            common = 0.0;

        for (int k = 0; k < SNAPSHOT_STEPS; k++) begin
            real start;
            real fall;
            real sampled;
            real at;
            logic [31:0] count;
            logic [31:0] status;
            int wrong = 0;

            if (common > 0.0) begin
                wait_until(common * $ceil(($realtime + 1.0) / common));
            end
            start = $realtime;
            reset_both();

            // two frames dropped and one in progress
            offer(0, 0, 4, 1);
            offer(1, 0, 0, 1);
            offer(2, 0, 0, 1);
            offer_every = 1;
            offer_phase = 0;
            wait_offers_taken(2000, "symbols before the reset");
            offer_every = 0;
            wait_until(last_transfer_time + 1200.0);
            apb_read(ADDRESS_FRAME_COUNT, count, sampled);
            apb_read(ADDRESS_STATUS, status, sampled);
            if (count !== COUNT_BEFORE || status !== STATUS_BEFORE) begin
                miss("values before the reset", $sformatf("step %0d: FRAME_COUNT %h and STATUS %h, expected %h and %h",
                                                          k, count, status, COUNT_BEFORE, STATUS_BEFORE));
                verdict("");
            end
            if (fall_offset < 0.0)
                fall_offset = 100.0 * $ceil(($realtime - start + 50.0) / 100.0);
            else if ($realtime - start > fall_offset) begin
                miss("step timing", $sformatf("step %0d reached its reset %0.1f ns late", k,
                                              $realtime - start - fall_offset));
                verdict("");
            end

            // rst_n alone, read at 0.5, 0.7 and 0.9 us into it
            fall = start + fall_offset + k * SNAPSHOT_SWEEP / SNAPSHOT_STEPS;
            wait_until(fall);
            rst_n = 1'b0;
            foreach (read_times[i]) begin
                wait_until(fall + read_times[i]);
                apb_read(ADDRESS_FRAME_COUNT, count, sampled);
                at = sampled - fall;
                apb_read(ADDRESS_STATUS, status, sampled);
                inside_reads += 2;
                wrong += (count !== COUNT_BEFORE) + (status !== STATUS_BEFORE);
                if (count !== COUNT_BEFORE || status !== STATUS_BEFORE)
                    miss("values inside the reset",
                         $sformatf("fall at +%0.2f ns: FRAME_COUNT %h and STATUS %h read %0.0f ns into the reset",
                                   fall - start - fall_offset, count, status, at));
            end
            wrong_falls += wrong > 0;
            wrong_reads += wrong;
            wait_until(fall + CORE_RESET_LENGTH);
            rst_n = 1'b1;

            // the first snapshots after the release show the cleared core
            #(1000.0);
            apb_read(ADDRESS_FRAME_COUNT, count, sampled);
            apb_read(ADDRESS_STATUS, status, sampled);
            if (count !== 32'h0 || status !== 32'h0)
                miss("values after the release",
                     $sformatf("step %0d: FRAME_COUNT %h and STATUS %h 1 us after the release, expected 0", k, count,
                               status));
        end

        if (inside_reads != 6 * SNAPSHOT_STEPS)
            miss("reads inside the reset", $sformatf("%0d reads, %0d planned", inside_reads, 6 * SNAPSHOT_STEPS));
        if (wrong_falls > 0)
            $display("NOTE %0d of %0d falls gave values from inside the reset in %0d of %0d reads", wrong_falls,
                     SNAPSHOT_STEPS, wrong_reads, inside_reads);
        verdict($sformatf("%0d falls over %0.0f ns, %0d reads inside the reset returned %h and %h", SNAPSHOT_STEPS,
                          SNAPSHOT_SWEEP, inside_reads, COUNT_BEFORE, STATUS_BEFORE));
    endtask

    // main
    initial begin
        real limit;
        $timeformat(-9, 2, " ns", 12);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("clk_ns=%f", clock_period));
        void'($value$plusargs("apb_ns=%f", apb_period));
        void'($value$plusargs("apb_phase_ns=%f", apb_phase));
        void'($value$plusargs("lanes=%d", lanes));
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        load_vectors();

        fork
            forever #(clock_period / 2.0) clk = ~clk;
            begin
                #(apb_phase);
                forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
            end
        join_none

        // watchdog, far beyond each test's own length
        limit = watchdog_us * 1000.0;
        if (limit <= 0.0)
            limit = test_name == "slot_ready" ? 400.0e3
                  : test_name == "status_busy" ? 120.0e3 * (16 + 8 * lanes)
                  : 15.0e3 * SNAPSHOT_STEPS;
        fork
            begin
                #(limit);
                miss("watchdog", $sformatf("%s still running after %0.0f ns", test_name, limit));
                verdict("");
            end
        join_none

        case (test_name)
            "slot_ready": run_slot_ready();
            "status_busy": run_status_busy();
            "reset_snapshot": run_reset_snapshot();
            default: begin
                miss("test name", $sformatf("no test named '%s'", test_name));
                verdict("");
            end
        endcase
    end

endmodule
