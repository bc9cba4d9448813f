module tpd_output #(
    parameter int LANES = 2
) (
    input  logic clk,
    input  logic reset_n,
    input  logic early_reset_n,
    input  logic test_mode,

    input  logic                  deliver_valid,
    input  logic [1:0]            deliver_slot,
    input  logic                  deliver_last,
    input  logic                  deliver_sof,
    input  logic                  deliver_eof,
    input  logic                  deliver_rows,
    input  logic [LANES-1:0][3:0] decision,
    output logic                  slot_free,
    output logic                  words_waiting,

    output logic        dec_valid,
    output logic        dec_sof,
    output logic        dec_eof,
    output logic        dec_rows,
    input  logic        dec_ready,
    output logic [63:0] dec_data,

    output logic [15:0] frames_decoded
);

    localparam int WORD_BITS = $clog2(LANES);

    // four slots of LANES words, one slot for each group of the last half-iteration
    logic [4*LANES-1:0][63:0] word;
    logic [3:0]               slot_clk;
    logic [3:0]               slot_shift;
    logic [3:0]               slot_filled;
    logic [3:0]               slot_sof;
    logic [3:0]               slot_eof;
    logic [3:0]               slot_rows;

    // each lane's decisions shift into its word, four positions a beat
    for (genvar s = 0; s < 4; s++) begin : slot
        assign slot_shift[s] = deliver_valid & (deliver_slot == 2'(s));

        tpd_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (slot_shift[s]),
            .test_mode (test_mode),
            .gated_clk (slot_clk[s])
        );

        for (genvar j = 0; j < LANES; j++) begin : lane
            logic [63:0] lane_word;

            always_ff @(posedge slot_clk[s]) begin
                lane_word <= {decision[j], lane_word[63:4]};
            end

            assign word[LANES*s+j] = lane_word;
        end
    end

    // read side: a word leaves the slots whenever the skid register is
    // empty, so that the slot pointers never wait for dec_ready
    logic [1:0]           read_slot;
    logic [WORD_BITS-1:0] read_word;
    logic                 head_ready;
    logic                 pop;
    logic                 head_done;
    logic [63:0]          head_data;
    logic                 head_sof;
    logic                 head_eof;
    logic                 head_rows;
    logic                 skid_valid;

    assign head_ready = slot_filled[read_slot];
    assign pop = head_ready & ~skid_valid;
    assign head_done = pop & (read_word == WORD_BITS'(LANES - 1));
    assign head_sof = slot_sof[read_slot] & (read_word == '0);
    assign head_eof = slot_eof[read_slot] & (read_word == WORD_BITS'(LANES - 1));
    assign head_rows = slot_rows[read_slot];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int s = 0; s < 4; s++) begin
                slot_filled[s] <= 1'b0;
                slot_sof[s] <= 1'b0;
                slot_eof[s] <= 1'b0;
                slot_rows[s] <= 1'b0;
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (slot_shift[s] && deliver_last) begin
                    slot_filled[s] <= 1'b1;
                    slot_sof[s] <= deliver_sof;
                    slot_eof[s] <= deliver_eof;
                    slot_rows[s] <= deliver_rows;
                end else if (head_done && read_slot == 2'(s)) begin
                    slot_filled[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_slot <= 2'd0;
            read_word <= '0;
            slot_free <= 1'b0;
        end else begin
            if (pop) begin
                read_word <= read_word + 1'b1;
            end
            if (head_done) begin
                read_slot <= read_slot + 2'd1;
            end
            slot_free <= head_done;
        end
    end

    // A one-hot copy of the read pointer selects the head word, so that the
    // 64-bit multiplexer hangs on flops of its own, 64 loads each, and not on
    // the pointer that the pop decision reads.
    logic [4*LANES-1:0] select_word;

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            select_word <= (4*LANES)'(1);
        end else if (pop) begin
            select_word <= {select_word[4*LANES-2:0], select_word[4*LANES-1]};
        end
    end

    always_comb begin
        head_data = 64'd0;
        for (int k = 0; k < 4*LANES; k++) begin
            head_data = head_data | (word[k] & {64{select_word[k]}});
        end
    end

    // skid register: keeps the popped word when the port register holds one
    // that is not taken in this cycle. Its data follow the head word while it
    // is empty, and the port registers load whenever they may, so that
    // neither waits for the pop decision.
    logic        port_load;
    logic        skid_held;
    logic [63:0] skid_data;
    logic        skid_sof;
    logic        skid_eof;
    logic        skid_rows;

    assign port_load = ~dec_valid | dec_ready;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= ~port_load & (skid_valid | pop);
        end
    end

    // a copy of skid_valid for the 130 data selects and enables; it follows
    // its own output, which keeps synthesis from merging it
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            skid_held <= 1'b0;
        end else begin
            skid_held <= ~port_load & (skid_held | pop);
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_held) begin
            skid_data <= head_data;
            skid_sof <= head_sof;
            skid_eof <= head_eof;
            skid_rows <= head_rows;
        end
    end

    // port registers: dec_ready only opens the clock gate of the word and
    // frame marks, and reaches dec_valid through two gates; the early reset
    // clears dec_valid through D, with no asynchronous reset on it. The frame
    // marks are low with no word, dec_rows keeps the frame's value and
    // dec_data is free then.
    logic port_clk;

    tpd_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (port_load),
        .test_mode (test_mode),
        .gated_clk (port_clk)
    );

    always_ff @(posedge clk) begin
        dec_valid <= early_reset_n & (~port_load | skid_valid | pop);
    end

    always_ff @(posedge port_clk or negedge reset_n) begin
        if (!reset_n) begin
            dec_sof <= 1'b0;
            dec_eof <= 1'b0;
            dec_rows <= 1'b0;
        end else begin
            dec_sof <= skid_held ? skid_sof : (pop & head_sof);
            dec_eof <= skid_held ? skid_eof : (pop & head_eof);
            if (skid_held || pop) begin
                dec_rows <= skid_held ? skid_rows : head_rows;
            end
        end
    end

    always_ff @(posedge port_clk) begin
        dec_data <= skid_held ? skid_data : head_data;
    end

    // a frame's words wait until its dec_eof transfer
    assign words_waiting = (slot_filled != 4'd0) | skid_valid | dec_valid;

    // frames decoded, counted a cycle after the dec_eof transfer
    logic eof_taken;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            eof_taken <= 1'b0;
            frames_decoded <= 16'd0;
        end else begin
            eof_taken <= dec_valid & dec_ready & dec_eof;
            if (eof_taken) begin
                frames_decoded <= frames_decoded + 16'd1;
            end
        end
    end

endmodule
