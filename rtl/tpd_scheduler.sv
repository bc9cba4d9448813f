module tpd_scheduler #(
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
    output logic [7:0] issue_address,
    output logic [3:0] issue_alpha,
    output logic [5:0] issue_beta,

    input  logic       result_valid,
    input  logic       result_first,
    output logic       write_valid,
    output logic       write_set,
    output logic       write_order,
    output logic [7:0] write_address,

    output logic       deliver_valid,
    output logic [1:0] deliver_slot,
    output logic       deliver_last,
    output logic       deliver_sof,
    output logic       deliver_eof,
    output logic       deliver_rows,
    input  logic       slot_free,

    output logic busy
);

    // a half-iteration's last write reaches the SRAM input registers
    // LANE_LATENCY + 5 cycles after its last read did (SRAM, pin-band, select
    // and crossbar registers, the lane, the write register), so the next
    // half-iteration of the frame leaves that many read cycles idle
    localparam int DRAIN = LANE_LATENCY + 5;

    // configuration of each channel pair, loaded when its frame starts
    // filling and read only once the pair is full
    logic [1:0][3:0]  pair_count;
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

        logic [3:0]  count_register;
        logic [31:0] alpha_register;
        logic [47:0] beta_register;

        always_ff @(posedge config_clk[p]) begin
            count_register <= config_count;
            alpha_register <= config_alpha;
            beta_register <= config_beta;
        end

        assign pair_count[p] = count_register;
        assign pair_alpha[p] = alpha_register;
        assign pair_beta[p] = beta_register;
    end

    // frame and half-iteration sequence
    logic       running;
    logic       draining;
    logic [5:0] drain_count;
    logic       decode_pair;
    logic [2:0] half;
    logic [3:0] group;
    logic [3:0] beat;
    logic [2:0] credits;
    logic [1:0] issue_slot;
    logic [2:0] last_half;
    logic       final_half;
    logic       group_start;
    logic       stall;
    logic       issue;
    logic       half_done;
    logic       frame_done;
    logic       next_frame;
    logic       output_group;
    logic       pop;

    logic [3:0]  decode_count;
    logic [31:0] decode_alpha;
    logic [47:0] decode_beta;

    assign decode_count = pair_count[decode_pair];
    assign decode_alpha = pair_alpha[decode_pair];
    assign decode_beta = pair_beta[decode_pair];
    assign last_half = 3'(decode_count - 4'd1);
    assign final_half = (half == last_half);
    assign group_start = (beat == 4'd0);
    assign stall = group_start & final_half & (credits == 3'd0);
    assign issue = running & ~draining & ~stall;
    assign half_done = issue & (group == 4'd15) & (beat == 4'd15);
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
            group <= 4'd0;
            beat <= 4'd0;
        end else begin
            if (!running) begin
                running <= pair_full[decode_pair];
            end else if (draining) begin
                drain_count <= drain_count - 6'd1;
                draining <= (drain_count != 6'd1);
            end else if (issue) begin
                beat <= beat + 4'd1;
                if (beat == 4'd15) begin
                    group <= group + 4'd1;
                end
                if (frame_done) begin
                    // the next frame's first half-iteration writes only the set
                    // that this one has finished reading, so it needs no drain
                    half <= 3'd0;
                    decode_pair <= ~decode_pair;
                    running <= next_frame;
                end else if (half_done) begin
                    half <= half + 3'd1;
                    draining <= 1'b1;
                    drain_count <= 6'(DRAIN);
                end
            end
        end
    end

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

    // output credits: one slot of four words for each group of the last half-iteration
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            credits <= 3'd4;
            issue_slot <= 2'd0;
        end else begin
            credits <= credits - {2'b00, output_group} + {2'b00, slot_free};
            if (output_group) begin
                issue_slot <= issue_slot + 2'd1;
            end
        end
    end

    // read side
    assign issue_valid = issue;
    assign issue_first = group_start;
    assign issue_pair = decode_pair;
    assign issue_soft = (half != 3'd0);
    assign issue_set = ~half[0];
    assign issue_order = half[0];
    assign issue_address = half[0] ? {beat, group} : {group, beat};
    assign issue_alpha = decode_alpha[4*half +: 4];
    assign issue_beta = decode_beta[6*half +: 6];

    // groups in flight, from issue to the lanes' first result beat
    typedef struct packed {
        logic       order;
        logic [3:0] group;
        logic       write;
        logic       set;
        logic       deliver;
        logic [1:0] slot;
        logic       rows;
    } group_info_t;

    group_info_t [3:0] queue;
    group_info_t       pushed;
    group_info_t       head;
    group_info_t       current;
    logic [1:0]        queue_write;
    logic [1:0]        queue_read;
    logic [2:0]        queue_count;
    logic              push;
    logic [3:0]        result_beat;
    logic [3:0]        current_beat;

    assign push = issue & group_start;
    assign pop = result_valid & result_first;
    assign pushed.order = half[0];
    assign pushed.group = group;
    assign pushed.write = ~final_half;
    assign pushed.set = half[0];
    assign pushed.deliver = final_half;
    assign pushed.slot = issue_slot;
    assign pushed.rows = decode_count[0];
    assign head = queue[queue_read];

    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_write] <= pushed;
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

    // write side, following the lanes' result beats
    group_info_t held;

    assign current = result_first ? head : held;
    assign current_beat = result_first ? 4'd0 : result_beat;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            held <= '0;
            result_beat <= 4'd0;
        end else if (result_valid) begin
            held <= current;
            result_beat <= current_beat + 4'd1;
        end
    end

    assign write_valid = result_valid & current.write;
    assign write_set = current.set;
    assign write_order = current.order;
    assign write_address = current.order ? {current_beat, current.group} : {current.group, current_beat};

    assign deliver_valid = result_valid & current.deliver;
    assign deliver_slot = current.slot;
    assign deliver_last = (current_beat == 4'd15);
    assign deliver_sof = (current.group == 4'd0);
    assign deliver_eof = (current.group == 4'd15);
    assign deliver_rows = current.rows;

    assign busy = running | (queue_count != 3'd0);

    queue_overflow : assert property (
        @(posedge clk) disable iff (!reset_n)
        !(push && !pop && queue_count == 3'd4)
    ) else $error("group queue overflow");

    queue_underflow : assert property (
        @(posedge clk) disable iff (!reset_n)
        !(pop && queue_count == 3'd0)
    ) else $error("result beat with no group in flight");

endmodule
