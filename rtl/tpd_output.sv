module tpd_output (
    input  logic clk,
    input  logic reset_n,
    input  logic early_reset_n,
    input  logic test_mode,

    input  logic            deliver_valid,
    input  logic [1:0]      deliver_slot,
    input  logic            deliver_last,
    input  logic            deliver_sof,
    input  logic            deliver_eof,
    input  logic            deliver_rows,
    input  logic [3:0][3:0] decision,
    output logic            slot_free,

    output logic        dec_valid,
    output logic        dec_sof,
    output logic        dec_eof,
    output logic        dec_rows,
    input  logic        dec_ready,
    output logic [63:0] dec_data,

    output logic [15:0] frames_decoded
);

    // four slots of four words, one slot for each group of the last half-iteration
    logic [15:0][63:0] word;
    logic [3:0]        slot_clk;
    logic [3:0]        slot_shift;
    logic [3:0]        slot_filled;
    logic [3:0]        slot_sof;
    logic [3:0]        slot_eof;
    logic [3:0]        slot_rows;

    // each lane's decisions shift into its word, four positions a beat
    for (genvar s = 0; s < 4; s++) begin : slot
        assign slot_shift[s] = deliver_valid & (deliver_slot == 2'(s));

        tpd_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (slot_shift[s]),
            .test_mode (test_mode),
            .gated_clk (slot_clk[s])
        );

        for (genvar j = 0; j < 4; j++) begin : lane
            logic [63:0] lane_word;

            always_ff @(posedge slot_clk[s]) begin
                lane_word <= {decision[j], lane_word[63:4]};
            end

            assign word[4*s+j] = lane_word;
        end
    end

    // read side
    logic [1:0] read_slot;
    logic [1:0] read_word;
    logic       head_ready;
    logic       load;
    logic       take;
    logic       head_done;

    assign head_ready = slot_filled[read_slot];
    assign load = ~dec_valid | dec_ready;
    assign take = load & head_ready;
    assign head_done = take & (read_word == 2'd3);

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
            read_word <= 2'd0;
            slot_free <= 1'b0;
        end else begin
            if (take) begin
                read_word <= read_word + 2'd1;
            end
            if (head_done) begin
                read_slot <= read_slot + 2'd1;
            end
            slot_free <= head_done;
        end
    end

    // port registers; dec_ready only selects whether they load, and the
    // early reset clears dec_valid through D
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            dec_valid <= 1'b0;
            dec_sof <= 1'b0;
            dec_eof <= 1'b0;
            dec_rows <= 1'b0;
        end else begin
            dec_valid <= early_reset_n & (load ? head_ready : 1'b1);
            if (take) begin
                dec_sof <= slot_sof[read_slot] & (read_word == 2'd0);
                dec_eof <= slot_eof[read_slot] & (read_word == 2'd3);
                dec_rows <= slot_rows[read_slot];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            dec_data <= word[{read_slot, read_word}];
        end
    end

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
