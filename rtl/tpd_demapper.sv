module tpd_demapper (
    input  logic clk,
    input  logic reset_n,
    input  logic early_reset_n,
    input  logic test_mode,

    input  logic         slot_valid,
    input  logic         slot_sof,
    input  logic [191:0] slot_data,
    output logic         slot_ready,

    output logic       copy_start,
    input  logic       copy_pending,
    input  logic [3:0] llr_scale,
    input  logic [1:0] pair_full,
    output logic       config_load,
    output logic       fill_pair,
    output logic       frame_complete,
    output logic       frame_pair,

    output logic        write_valid,
    output logic [1:0]  write_sram,
    output logic [7:0]  write_address,
    output logic [15:0] write_data,
    output logic        write_high,

    output logic        in_frame,
    output logic [15:0] frames_dropped
);

    localparam logic [9:0] LAST_SYMBOL = 10'd819;

    typedef enum logic [1:0] {
        BETWEEN = 2'd0,
        HOLD    = 2'd1,
        FRAME   = 2'd2
    } state_t;

    state_t     state;
    state_t     next_state;
    logic       ready_q;
    logic [2:0] virtual_count;
    logic [9:0] symbol_count;
    logic [3:0] frame_scale;

    // input register: port pins straight into flops, held by its clock gate
    logic         capture_clk;
    logic         capture_enable;
    logic [191:0] capture_data;
    logic         capture_sof;
    logic         capture_valid;
    logic         capture_ready;
    logic         accepted;

    logic pass;
    logic pass_first;
    logic pass_last;
    logic release_hold;
    logic drop;

    assign accepted = capture_valid & capture_ready;

    // frame state
    always_comb begin
        next_state = state;
        pass = 1'b0;
        pass_first = 1'b0;
        release_hold = 1'b0;
        drop = 1'b0;
        copy_start = 1'b0;
        case (state)
            BETWEEN: begin
                if (accepted && capture_sof) begin
                    next_state = HOLD;
                    copy_start = 1'b1;
                end
            end
            HOLD: begin
                if (!copy_pending && !pair_full[fill_pair]) begin
                    next_state = FRAME;
                    release_hold = 1'b1;
                    pass = 1'b1;
                    pass_first = 1'b1;
                end
            end
            default: begin
                if (accepted) begin
                    pass = 1'b1;
                    if (capture_sof) begin
                        pass_first = 1'b1;
                        drop = 1'b1;
                    end else if (symbol_count == LAST_SYMBOL) begin
                        next_state = BETWEEN;
                    end
                end
            end
        endcase
    end

    assign pass_last = pass & ~pass_first & (symbol_count == LAST_SYMBOL);
    assign capture_enable = (next_state != HOLD);

    tpd_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture_enable),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_data <= slot_data;
    end

    always_ff @(posedge capture_clk or negedge reset_n) begin
        if (!reset_n) begin
            capture_sof <= 1'b0;
            capture_valid <= 1'b0;
            capture_ready <= 1'b0;
        end else begin
            capture_sof <= slot_sof;
            capture_valid <= slot_valid;
            capture_ready <= ready_q;
        end
    end

    // gearbox occupancy as the gearbox will see it five stages later
    function automatic logic [2:0] gearbox_step(input logic [2:0] count, input logic [2:0] added);
        logic [3:0] total;
        total = {1'b0, count} + {1'b0, added};
        if (total >= 4'd4) begin
            gearbox_step = 3'(total - 4'd4);
        end else begin
            gearbox_step = total[2:0];
        end
    endfunction

    logic [2:0] added;
    logic [2:0] base_count;
    logic [2:0] virtual_next;
    logic [9:0] count_next;
    logic       arriving;
    logic       room_next;
    logic       ready_next;

    always_comb begin
        added = 3'd0;
        if (pass) begin
            added = pass_last ? 3'd1 : 3'd5;
        end
        base_count = pass_first ? 3'd0 : virtual_count;
        virtual_next = gearbox_step(base_count, added);
        count_next = symbol_count;
        if (pass) begin
            count_next = pass_first ? 10'd1 : symbol_count + 10'd1;
        end

        // The symbol offered now is transferred at the coming edge, so
        // slot_ready's next value follows the slot_valid and slot_sof pins.
        // Outside a frame only a symbol with slot_sof lowers it, so that
        // symbol 0 is held alone. In a frame it falls only when the symbol
        // arriving leaves the gearbox no room for five more LLRs and is not
        // symbol 819.
        arriving = slot_valid & ready_q;
        room_next = (virtual_next <= 3'd2) | (count_next == LAST_SYMBOL);
        case (next_state)
            FRAME:   ready_next = ~arriving | room_next;
            BETWEEN: ready_next = ~(arriving & slot_sof);
            default: ready_next = 1'b0;
        endcase
    end

    // slot_ready is cleared through D by the early reset alone; an
    // asynchronous reset on this flop would hide that term
    always_ff @(posedge clk) begin
        ready_q <= early_reset_n & ready_next;
    end

    assign slot_ready = ready_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= BETWEEN;
            virtual_count <= 3'd0;
            symbol_count <= 10'd0;
            fill_pair <= 1'b0;
            frame_scale <= 4'd0;
            frames_dropped <= 16'd0;
        end else begin
            state <= next_state;
            virtual_count <= virtual_next;
            symbol_count <= count_next;
            if (pass_last) begin
                fill_pair <= ~fill_pair;
            end
            if (release_hold) begin
                frame_scale <= llr_scale;
            end
            if (drop) begin
                frames_dropped <= frames_dropped + 16'd1;
            end
        end
    end

    assign config_load = release_hold;
    assign in_frame = (state != BETWEEN);

    // symbol tags along the pipeline
    logic       s1_valid;
    logic       s1_first;
    logic       s1_last;
    logic       s1_pair;
    logic [3:0] s1_scale;
    logic       s2_valid;
    logic       s2_first;
    logic       s2_last;
    logic       s2_pair;
    logic [3:0] s2_scale;
    logic       s3_valid;
    logic       s3_first;
    logic       s3_last;
    logic       s3_pair;
    logic [3:0] s3_scale;
    logic       s4_valid;
    logic       s4_first;
    logic       s4_last;
    logic       s4_pair;
    logic       s5_valid;
    logic       s5_first;
    logic       s5_last;
    logic       s5_pair;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s1_valid <= pass;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_first <= pass_first;
        s1_last <= pass_last;
        s1_pair <= fill_pair;
        s1_scale <= release_hold ? llr_scale : frame_scale;
        s2_first <= s1_first;
        s2_last <= s1_last;
        s2_pair <= s1_pair;
        s2_scale <= s1_scale;
        s3_first <= s2_first;
        s3_last <= s2_last;
        s3_pair <= s2_pair;
        s3_scale <= s2_scale;
        s4_first <= s3_first;
        s4_last <= s3_last;
        s4_pair <= s3_pair;
        s5_first <= s4_first;
        s5_last <= s4_last;
        s5_pair <= s4_pair;
    end

    function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
        larger = (a > b) ? a : b;
    endfunction

    // maximum trees, levels 1 and 2
    logic [31:0][5:0] count_of;
    logic [15:0][5:0] pair_low;
    logic [7:0][5:0]  pair_even;
    logic [7:0][5:0]  pair_odd;
    logic [7:0][5:0]  quad_next;
    logic [3:0][5:0]  quad1_zero_next;
    logic [3:0][5:0]  quad1_one_next;
    logic [3:0][5:0]  quad0_zero_next;
    logic [3:0][5:0]  quad0_one_next;

    always_comb begin
        for (int k = 0; k < 32; k++) begin
            count_of[k] = capture_data[6*k +: 6];
        end

        // pairs over slot bit 0, and over slot bit 1 for symbol bit 0
        for (int i = 0; i < 16; i++) begin
            pair_low[i] = larger(count_of[2*i], count_of[2*i+1]);
        end
        for (int j = 0; j < 8; j++) begin
            pair_even[j] = larger(count_of[4*j], count_of[4*j+2]);
            pair_odd[j] = larger(count_of[4*j+1], count_of[4*j+3]);
        end

        // quads over slot bits 1:0 for symbol bits 2 to 4, over slot bits 2
        // and 0 for symbol bit 1, and over slot bits 2:1 for symbol bit 0
        for (int j = 0; j < 8; j++) begin
            quad_next[j] = larger(pair_low[2*j], pair_low[2*j+1]);
        end
        for (int m = 0; m < 4; m++) begin
            quad1_zero_next[m] = larger(pair_low[4*m], pair_low[4*m+2]);
            quad1_one_next[m] = larger(pair_low[4*m+1], pair_low[4*m+3]);
            quad0_zero_next[m] = larger(pair_even[2*m], pair_even[2*m+1]);
            quad0_one_next[m] = larger(pair_odd[2*m], pair_odd[2*m+1]);
        end
    end

    logic [7:0][5:0] quad;
    logic [3:0][5:0] quad1_zero;
    logic [3:0][5:0] quad1_one;
    logic [3:0][5:0] quad0_zero;
    logic [3:0][5:0] quad0_one;

    always_ff @(posedge clk) begin
        quad <= quad_next;
        quad1_zero <= quad1_zero_next;
        quad1_one <= quad1_one_next;
        quad0_zero <= quad0_zero_next;
        quad0_one <= quad0_one_next;
    end

    // levels 3 and 4
    logic [3:0][5:0] octet;
    logic [4:0][5:0] max_zero_next;
    logic [4:0][5:0] max_one_next;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            octet[m] = larger(quad[2*m], quad[2*m+1]);
        end
        max_zero_next[4] = larger(octet[0], octet[1]);
        max_one_next[4] = larger(octet[2], octet[3]);
        max_zero_next[3] = larger(octet[0], octet[2]);
        max_one_next[3] = larger(octet[1], octet[3]);
        max_zero_next[2] = larger(larger(quad[0], quad[2]), larger(quad[4], quad[6]));
        max_one_next[2] = larger(larger(quad[1], quad[3]), larger(quad[5], quad[7]));
        max_zero_next[1] = larger(larger(quad1_zero[0], quad1_zero[1]), larger(quad1_zero[2], quad1_zero[3]));
        max_one_next[1] = larger(larger(quad1_one[0], quad1_one[1]), larger(quad1_one[2], quad1_one[3]));
        max_zero_next[0] = larger(larger(quad0_zero[0], quad0_zero[1]), larger(quad0_zero[2], quad0_zero[3]));
        max_one_next[0] = larger(larger(quad0_one[0], quad0_one[1]), larger(quad0_one[2], quad0_one[3]));
    end

    logic [4:0][5:0] max_zero;
    logic [4:0][5:0] max_one;

    always_ff @(posedge clk) begin
        max_zero <= max_zero_next;
        max_one <= max_one_next;
    end

    // difference
    logic [4:0][6:0] difference;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 5; b++) begin
            difference[b] <= {1'b0, max_zero[b]} - {1'b0, max_one[b]};
        end
    end

    // scale
    logic signed [10:0] difference_wide [5];
    logic signed [10:0] scale_wide;
    logic [4:0][10:0]   product;

    assign scale_wide = $signed({7'd0, s3_scale});

    always_comb begin
        for (int b = 0; b < 5; b++) begin
            difference_wide[b] = 11'($signed(difference[b]));
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 5; b++) begin
            product[b] <= difference_wide[b] * scale_wide;
        end
    end

    // round and saturate
    logic signed [10:0] shifted [5];
    logic [4:0][3:0]    llr_next;

    always_comb begin
        for (int b = 0; b < 5; b++) begin
            shifted[b] = ($signed(product[b]) + 11'sd8) >>> 4;
            if (shifted[b] > 11'sd7) begin
                llr_next[b] = 4'd7;
            end else if (shifted[b] < -11'sd7) begin
                llr_next[b] = 4'b1001;
            end else begin
                llr_next[b] = shifted[b][3:0];
            end
        end
    end

    logic [4:0][3:0] llr;

    always_ff @(posedge clk) begin
        llr <= llr_next;
    end

    // gearbox: five LLRs a symbol in, one 4-LLR row segment a cycle out
    logic [3:0][3:0] held;
    logic [2:0]      held_count;
    logic [9:0]      segment;
    logic            held_pair;
    logic [4:0][3:0] incoming;
    logic [7:0][3:0] entry;
    logic [2:0]      gearbox_base;
    logic [3:0]      gearbox_total;
    logic [9:0]      segment_base;
    logic            segment_write;
    logic            segment_pair;

    always_comb begin
        // symbol bit 4 carries the lowest frame bit
        for (int j = 0; j < 5; j++) begin
            incoming[j] = llr[4-j];
        end
        gearbox_base = s5_first ? 3'd0 : held_count;
        if (!s5_valid) begin
            gearbox_total = {1'b0, held_count};
        end else if (s5_last) begin
            gearbox_total = {1'b0, gearbox_base} + 4'd1;
        end else begin
            gearbox_total = {1'b0, gearbox_base} + 4'd5;
        end
        for (int i = 0; i < 8; i++) begin
            entry[i] = 4'd0;
            if (i < 4 && 3'(i) < held_count && !(s5_valid && s5_first)) begin
                entry[i] = held[i];
            end
            for (int j = 0; j < 5; j++) begin
                if (s5_valid && i == int'(gearbox_base) + j) begin
                    entry[i] = incoming[j];
                end
            end
        end
        segment_write = (gearbox_total >= 4'd4);
        segment_base = (s5_valid && s5_first) ? 10'd0 : segment;
        segment_pair = s5_valid ? s5_pair : held_pair;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            held_count <= 3'd0;
            segment <= 10'd0;
        end else begin
            held_count <= segment_write ? 3'(gearbox_total - 4'd4) : gearbox_total[2:0];
            if (segment_write) begin
                segment <= segment_base + 10'd1;
            end else begin
                segment <= segment_base;
            end
        end
    end

    always_ff @(posedge clk) begin
        held_pair <= segment_pair;
        for (int i = 0; i < 4; i++) begin
            held[i] <= segment_write ? entry[i+4] : entry[i];
        end
    end

    // segment register: segment s is row s/16, columns 4(s%16) to 4(s%16)+3.
    // It drives the input registers of all four channel SRAMs, which lie
    // along the whole west column, so no logic follows it but their selects.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
            frame_complete <= 1'b0;
        end else begin
            write_valid <= segment_write;
            frame_complete <= segment_write & (segment_base == 10'd1023);
        end
    end

    always_ff @(posedge clk) begin
        write_sram <= {segment_pair, segment_base[5]};
        write_address <= {segment_base[9:6], segment_base[3:0]};
        write_data <= {entry[3], entry[2], entry[1], entry[0]};
        write_high <= segment_base[4];
        frame_pair <= segment_pair;
    end

endmodule
