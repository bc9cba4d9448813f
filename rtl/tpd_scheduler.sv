module tpd_scheduler #(
    parameter int LANES = 2,
    parameter int LANE_LATENCY = 30
) (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,

    input  logic        config_load,
    input  logic        fill_pair,
    input  logic [3:0]  config_count,
    input  logic [31:0] config_alpha,
    input  logic [47:0] config_beta,
    input  logic        frame_complete,
    input  logic        frame_pair,
    output logic [1:0]  pair_full,

    output logic       issue_valid,
    output logic       issue_first,
    output logic       issue_pair,
    output logic       issue_soft,
    output logic       issue_set,
    output logic       issue_order,
    output logic       issue_part,
    output logic [7:0] issue_address,
    output logic [3:0] issue_alpha,
    output logic [5:0] issue_beta,

    input  logic       result_valid,
    input  logic       result_first,
    output logic [3:0] write_valid,
    output logic [3:0] write_order,
    output logic [3:0] write_part,
    output logic [7:0] write_address,

    output logic       deliver_valid,
    output logic [1:0] deliver_slot,
    output logic       deliver_last,
    output logic       deliver_sof,
    output logic       deliver_eof,
    output logic       deliver_rows,
    input  logic       slot_free,
    input  logic       words_waiting,

    output logic busy
);

    // a half-iteration's last write reaches the SRAM input registers
    // LANE_LATENCY + 5 cycles after its last read did (SRAM, pin-band, select
    // and crossbar registers, the lane, the write register), counted from the
    // issue register on both sides, so the next half-iteration of the frame
    // leaves that many read cycles idle
    localparam int DRAIN = LANE_LATENCY + 5;

    // the issue register loads a group's first beat; the lanes return its
    // first result RESULT_DELAY cycles later (address, SRAM, pin-band, select
    // and crossbar registers, then the lane)
    localparam int RESULT_DELAY = LANE_LATENCY + 5;

    // A group is LANES codewords. Group G works on stripe G / PARTS, the 16
    // tiles of four rows (or columns), and on part G % PARTS of each tile's
    // rows (or columns), so its lane j decodes codeword G * LANES + j.
    localparam int PARTS = 4 / LANES;
    localparam int GROUPS = 64 / LANES;
    localparam int GROUP_BITS = $clog2(GROUPS);

    // configuration of each channel pair, loaded when its frame starts
    // filling and read only once the pair is full
    logic [1:0][2:0]  pair_last;
    logic [1:0]       pair_rows;
    logic [1:0][31:0] pair_alpha;
    logic [1:0][47:0] pair_beta;
    logic [1:0]       config_clk;

    for (genvar p = 0; p < 2; p++) begin : pair_config
        tpd_clock_gate u_config_gate (
            .clk       (clk),
            .enable    (config_load && fill_pair == 1'(p)),
            .test_mode (test_mode),
            .gated_clk (config_clk[p])
        );

        logic [2:0]  last_register;
        logic        rows_register;
        logic [31:0] alpha_register;
        logic [47:0] beta_register;

        // the count is already clamped to 1..8, so its last half-iteration fits three bits
        always_ff @(posedge config_clk[p]) begin
            last_register <= 3'(config_count - 4'd1);
            rows_register <= config_count[0];
            alpha_register <= config_alpha;
            beta_register <= config_beta;
        end

        assign pair_last[p] = last_register;
        assign pair_rows[p] = rows_register;
        assign pair_alpha[p] = alpha_register;
        assign pair_beta[p] = beta_register;
    end

    // frame and half-iteration sequence
    logic       running;
    logic       draining;
    logic [5:0] drain_count;
    logic       decode_pair;
    logic [2:0] half;
    logic [GROUP_BITS-1:0] group;
    logic [3:0] stripe;
    logic       part;
    logic [3:0] beat;
    logic [2:0] credits;
    logic       credits_empty;
    logic [1:0] issue_slot;
    logic       final_half;
    logic       last_tile;
    logic       group_start;
    logic       stall;
    logic       issue;
    logic       half_done;
    logic       frame_done;
    logic       next_frame;
    logic       output_group;

    assign stripe = 4'(group / PARTS);
    assign part = 1'(group % PARTS);

    // final_half (half is the frame's last) and last_tile (last group, beat 15)
    // are registered with the counters. The last tile of a half-iteration is
    // always issued, since a stall waits only at beat 0 and the drain starts
    // only after it, so half_done and frame_done are flags, not the issue
    // decision, and the sequence registers do not wait for it.
    assign group_start = (beat == 4'd0);
    assign stall = group_start & final_half & credits_empty;
    assign issue = running & ~draining & ~stall;
    assign half_done = last_tile;
    assign frame_done = half_done & final_half;
    assign next_frame = pair_full[~decode_pair];
    assign output_group = issue & group_start & final_half;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            draining <= 1'b0;
            drain_count <= 6'd0;
            decode_pair <= 1'b0;
            half <= 3'd0;
            group <= '0;
            beat <= 4'd0;
            final_half <= 1'b0;
            last_tile <= 1'b0;
        end else begin
            if (!running) begin
                // the pair's configuration is loaded before the pair is full
                running <= pair_full[decode_pair];
                final_half <= (pair_last[decode_pair] == 3'd0);
            end else if (draining) begin
                drain_count <= drain_count - 6'd1;
                draining <= (drain_count != 6'd1);
            end else if (frame_done) begin
                // the next frame's first half-iteration writes only the set
                // that this one has finished reading, so it needs no drain
                half <= 3'd0;
                decode_pair <= ~decode_pair;
                running <= next_frame;
                final_half <= (pair_last[~decode_pair] == 3'd0);
            end else if (half_done) begin
                half <= half + 3'd1;
                draining <= 1'b1;
                drain_count <= 6'(DRAIN);
                final_half <= (3'(half + 3'd1) == pair_last[decode_pair]);
            end
            if (issue) begin
                beat <= beat + 4'd1;
                last_tile <= (group == GROUP_BITS'(GROUPS - 1)) & (beat == 4'd14);
                if (beat == 4'd15) begin
                    group <= group + 1'b1;
                end
            end
        end
    end

    // Copies of the pair and half-iteration counts select alpha and beta, so
    // that the 80 multiplexer selects hang on flops of their own. Each copy
    // counts from its own output, which keeps synthesis from merging it.
    logic       select_pair;
    logic [2:0] select_half;

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            select_pair <= 1'b0;
            select_half <= 3'd0;
        end else if (frame_done) begin
            select_pair <= ~select_pair;
            select_half <= 3'd0;
        end else if (half_done) begin
            select_half <= select_half + 3'd1;
        end
    end

    logic [31:0] decode_alpha;
    logic [47:0] decode_beta;

    assign decode_alpha = pair_alpha[select_pair];
    assign decode_beta = pair_beta[select_pair];

    // channel pairs: filled by the demapper, emptied by the last read of a frame
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pair_full <= 2'b00;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (frame_complete && frame_pair == 1'(p)) begin
                    pair_full[p] <= 1'b1;
                end else if (frame_done && decode_pair == 1'(p)) begin
                    pair_full[p] <= 1'b0;
                end
            end
        end
    end

    // output credits: one slot of LANES words for each group of the last half-iteration
    logic [2:0] credits_next;

    assign credits_next = credits - {2'b00, output_group} + {2'b00, slot_free};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            credits <= 3'd4;
            credits_empty <= 1'b0;
            issue_slot <= 2'd0;
        end else begin
            credits <= credits_next;
            credits_empty <= (credits_next == 3'd0);
            if (output_group) begin
                issue_slot <= issue_slot + 2'd1;
            end
        end
    end

    // issue register, the one source of every read address and lane control
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        issue_first <= group_start;
        issue_pair <= decode_pair;
        issue_soft <= (half != 3'd0);
        issue_set <= ~half[0];
        issue_order <= half[0];
        issue_part <= part;
        issue_address <= half[0] ? {beat, stripe} : {stripe, beat};
        issue_alpha <= decode_alpha[4*select_half +: 4];
        issue_beta <= decode_beta[6*select_half +: 6];
    end

    // groups in flight, from the issue register to the lanes' first result beat
    typedef struct packed {
        logic                  order;
        logic [GROUP_BITS-1:0] group;
        logic                  write;
        logic                  set;
        logic                  deliver;
        logic [1:0]            slot;
        logic                  rows;
    } group_info_t;

    group_info_t [3:0] queue;
    group_info_t       pushed;
    group_info_t       issue_info;
    group_info_t       head;
    logic [1:0]        queue_write;
    logic [1:0]        queue_read;
    logic [2:0]        queue_count;
    logic              push;
    logic              pop;

    assign push = issue_valid & issue_first;
    assign pushed.order = half[0];
    assign pushed.group = group;
    assign pushed.write = ~final_half;
    assign pushed.set = half[0];
    assign pushed.deliver = final_half;
    assign pushed.slot = issue_slot;
    assign pushed.rows = pair_rows[decode_pair];
    assign head = queue[queue_read];

    // the group's information joins the issue register, so that the queue
    // writes hang on the registered issue rather than on the issue decision
    always_ff @(posedge clk) begin
        issue_info <= pushed;
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_write] <= issue_info;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
        end
    end

    // group starts on their way through the read path and the lanes; the
    // last stage says that the lanes' first result beat of a group comes in
    // the next cycle, so that the write side can load its registers then
    logic [RESULT_DELAY-2:0] start_line;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            start_line <= '0;
        end else begin
            start_line <= {start_line[RESULT_DELAY-3:0], push};
        end
    end

    assign pop = start_line[RESULT_DELAY-2];

    // write side, registered in step with the lanes' result beats
    group_info_t result_info;
    group_info_t info_next;
    logic        result_active;
    logic [3:0]  result_beat;
    logic        active_next;
    logic [3:0]  beat_next;
    logic [3:0]  stripe_next;
    logic        part_next;

    always_comb begin
        if (pop) begin
            info_next = head;
            active_next = 1'b1;
            beat_next = 4'd0;
        end else begin
            info_next = result_info;
            active_next = result_active & (result_beat != 4'd15);
            beat_next = result_beat + 4'd1;
        end
        stripe_next = 4'(info_next.group / PARTS);
        part_next = 1'(info_next.group % PARTS);
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            result_info <= '0;
            result_active <= 1'b0;
            result_beat <= 4'd0;
            deliver_valid <= 1'b0;
        end else begin
            result_info <= info_next;
            result_active <= active_next;
            result_beat <= beat_next;
            deliver_valid <= active_next & info_next.deliver;
        end
    end

    // Each soft-value SRAM gets its own write select, order and part flops,
    // which sit beside its write data registers at the north or south edge.
    // The copies for the two SRAMs of a set are often equal and kept from
    // merging. With two lanes a row-order group holds two tile rows, which
    // fill one SRAM of the set, while a column-order group writes both under
    // the mask.
    for (genvar i = 0; i < 4; i++) begin : write_copy
        logic takes_group;

        assign takes_group = (info_next.set == 1'(i / 2)) && (LANES == 4 || info_next.order || part_next == 1'(i % 2));

        (* keep *)
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                write_valid[i] <= 1'b0;
            end else begin
                write_valid[i] <= active_next & info_next.write & takes_group;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            write_order[i] <= info_next.order;
            write_part[i] <= part_next;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= info_next.order ? {beat_next, stripe_next} : {stripe_next, beat_next};
        deliver_slot <= info_next.slot;
        deliver_last <= (beat_next == 4'd15);
        deliver_sof <= (info_next.group == '0);
        deliver_eof <= (info_next.group == GROUP_BITS'(GROUPS - 1));
        deliver_rows <= info_next.rows;
    end

    // the frame stays busy through its last result beats and until its
    // last word leaves the output
    assign busy = running | (queue_count != 3'd0) | result_active | words_waiting;

    // assertions wait for the first reset, because simulation may start from
    // any state; synthesis removes this flag with them
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    last_tile_issued : assert property (
        @(posedge clk) disable iff (!reset_n || !reset_seen)
        !last_tile || issue
    ) else $error("last tile of a half-iteration not issued");

    queue_overflow : assert property (
        @(posedge clk) disable iff (!reset_n || !reset_seen)
        !(push && !pop && queue_count == 3'd4)
    ) else $error("group queue overflow");

    queue_underflow : assert property (
        @(posedge clk) disable iff (!reset_n || !reset_seen)
        !(pop && queue_count == 3'd0)
    ) else $error("result beat with no group in flight");

    // the write side runs on its own count of the lane latency
    result_timing : assert property (
        @(posedge clk) disable iff (!reset_n || !reset_seen)
        result_valid == result_active && (result_first == (result_active && result_beat == 4'd0) || !result_valid)
    ) else $error("lane result beats differ from the write side's count");

endmodule
