module tpd_lane_receive (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [15:0] in_channel,
    input  logic [23:0] in_extrinsic,
    input  logic [3:0]  in_alpha,
    input  logic [5:0]  in_beta,
    output logic        write_valid,
    output logic        write_bank,
    output logic [3:0]  write_group,
    output logic [27:0] write_data,
    output logic        capture,
    output logic        capture_bank,
    output logic [23:0] capture_position,
    output logic [23:0] capture_magnitude,
    output logic [23:0] capture_column,
    output logic [5:0]  capture_syndrome,
    output logic        capture_parity,
    output logic [5:0]  capture_beta
);

    // parity-check columns: alpha^i for positions 0 to 62, none for the parity position 63
    function automatic logic [383:0] column_table();
        logic [5:0] value;
        value = 6'd1;
        for (int i = 0; i < 64; i++) begin
            column_table[6*i +: 6] = (i == 63) ? 6'd0 : value;
            value = {value[4:0], 1'b0} ^ (value[5] ? 6'b000011 : 6'b000000);
        end
    endfunction

    localparam logic [383:0] COLUMN = column_table();

    // multiply by alpha^-count in GF(64) with g(x) = x^6 + x + 1
    function automatic logic [5:0] divide_by_alpha(input logic [5:0] value, input int count);
        logic [5:0] result;
        result = value;
        for (int i = 0; i < count; i++) begin
            result = {result[0], result[5:1] ^ {4'b0000, result[0]}};
        end
        return result;
    endfunction

    logic signed [5:0]  extrinsic_value [4];
    logic signed [10:0] product [4];

    logic              scaled_valid;
    logic              scaled_first;
    logic [15:0]       scaled_channel;
    logic signed [6:0] scaled_extrinsic [4];
    logic [5:0]        scaled_beta;

    logic [3:0]        beat_next;
    logic signed [7:0] soft_sum [4];
    logic [7:0]        soft_absolute [4];
    logic [3:0]        sign_next;
    logic [5:0]        magnitude_next [4];

    logic       soft_valid;
    logic       soft_first;
    logic [3:0] soft_beat;
    logic       soft_bank;
    logic [3:0] soft_sign;
    logic [5:0] soft_magnitude [4];
    logic [5:0] codeword_beta;

    logic       ahead [4][4];
    logic [1:0] rank [4];
    logic [5:0] beat_column [4];
    logic [5:0] sort_magnitude [4];
    logic [1:0] sort_lane [4];
    logic [5:0] sort_column [4];

    logic       sort_valid;
    logic       sort_first;
    logic [3:0] sort_beat;
    logic       sort_bank;
    logic [3:0] sort_sign;
    logic [5:0] sorted_magnitude [4];
    logic [1:0] sorted_lane [4];
    logic [5:0] sorted_column [4];

    logic [5:0] syndrome_sum;
    logic       parity_sum;
    logic [5:0] beat_columns;
    logic [5:0] syndrome_next;
    logic       parity_next;

    logic       list_clock;
    logic [5:0] list_magnitude [4];
    logic [5:0] list_position [4];
    logic [5:0] list_column [4];
    logic       new_first [4][4];
    logic       take_held;
    logic       take_new;
    logic [5:0] merged_magnitude [4];
    logic [5:0] merged_position [4];
    logic [5:0] merged_column [4];

    // alpha times the stored extrinsic, floored to whole LLR steps
    // The product is registered here, ahead of the add and the clamp, so that
    // the inputs from the transpose meet only the multiplier.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            extrinsic_value[k] = in_extrinsic[6*k +: 6];
            product[k] = 11'(extrinsic_value[k]) * $signed({7'd0, in_alpha});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        scaled_first <= in_first;
        scaled_channel <= in_channel;
        scaled_beta <= in_beta;
        for (int k = 0; k < 4; k++) begin
            scaled_extrinsic[k] <= 7'(product[k] >>> 3);
        end
    end

    // soft input y = clamp(c + (alpha * w >>> 3)), kept as sign and magnitude
    always_comb begin
        beat_next = scaled_first ? 4'd0 : soft_beat + 4'd1;
        for (int k = 0; k < 4; k++) begin
            soft_sum[k] = 8'($signed(scaled_channel[4*k +: 4])) + 8'(scaled_extrinsic[k]);
            sign_next[k] = soft_sum[k][7];
            soft_absolute[k] = sign_next[k] ? -soft_sum[k] : soft_sum[k];
            magnitude_next[k] = (soft_absolute[k] > 8'd63) ? 6'd63 : soft_absolute[k][5:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid <= 1'b0;
            soft_beat <= 4'd0;
            soft_bank <= 1'b0;
        end else begin
            soft_valid <= scaled_valid;
            if (scaled_valid) begin
                soft_beat <= beat_next;
                soft_bank <= soft_bank ^ scaled_first;
            end
        end
    end

    always_ff @(posedge clk) begin
        soft_first <= scaled_first;
        soft_sign <= sign_next;
        for (int k = 0; k < 4; k++) begin
            soft_magnitude[k] <= magnitude_next[k];
        end
    end

    // beta is held over the codeword, so take it with the last beat
    always_ff @(posedge clk) begin
        if (scaled_valid && beat_next == 4'd15) begin
            codeword_beta <= scaled_beta;
        end
    end

    // buffer write
    always_comb begin
        write_valid = soft_valid;
        write_bank = soft_bank;
        write_group = soft_beat;
        for (int k = 0; k < 4; k++) begin
            write_data[7*k +: 7] = {soft_sign[k], soft_magnitude[k]};
        end
    end

    // sort the beat's four pairs by magnitude, then position
    // All six compares run side by side, and each pair goes to the place given by
    // the number of pairs before it, so the sort is one compare deep. Each position
    // takes its parity-check column along, so that decode gets the columns with
    // the list.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            beat_column[k] = 6'd0;
            for (int c = 0; c < 16; c++) begin
                if (soft_beat == c[3:0]) begin
                    beat_column[k] = beat_column[k] | COLUMN[6*(4*c+k) +: 6];
                end
            end
        end
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i < j) begin
                    ahead[i][j] = soft_magnitude[i] <= soft_magnitude[j];
                end else begin
                    ahead[i][j] = soft_magnitude[i] < soft_magnitude[j];
                end
            end
        end
        for (int k = 0; k < 4; k++) begin
            rank[k] = 2'd0;
            for (int j = 0; j < 4; j++) begin
                if (j != k) begin
                    rank[k] = rank[k] + {1'b0, ahead[j][k]};
                end
            end
        end
        for (int r = 0; r < 4; r++) begin
            sort_magnitude[r] = 6'd0;
            sort_lane[r] = 2'd0;
            sort_column[r] = 6'd0;
            for (int k = 0; k < 4; k++) begin
                if (rank[k] == r[1:0]) begin
                    sort_magnitude[r] = sort_magnitude[r] | soft_magnitude[k];
                    sort_lane[r] = sort_lane[r] | k[1:0];
                    sort_column[r] = sort_column[r] | beat_column[k];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sort_valid <= 1'b0;
        end else begin
            sort_valid <= soft_valid;
        end
    end

    always_ff @(posedge clk) begin
        sort_first <= soft_first;
        sort_beat <= soft_beat;
        sort_bank <= soft_bank;
        sort_sign <= soft_sign;
        for (int k = 0; k < 4; k++) begin
            sorted_magnitude[k] <= sort_magnitude[k];
            sorted_lane[k] <= sort_lane[k];
            sorted_column[k] <= sort_column[k];
        end
    end

    // syndrome by Horner's rule, one beat of four positions a step
    // The sum ends as alpha^-60 times the syndrome, and alpha^60 = alpha^-3.
    // Position 63 is the overall parity bit and has no column. The sum runs
    // beside the merge, so that it is complete in the same cycle as the list.
    always_comb begin
        beat_columns = {2'b00, sort_sign[3] & (sort_beat != 4'd15), sort_sign[2:0]};
        syndrome_next = (sort_first ? 6'd0 : divide_by_alpha(syndrome_sum, 4)) ^ beat_columns;
        parity_next = (sort_first ? 1'b0 : parity_sum) ^ (^sort_sign);
    end

    always_ff @(posedge clk) begin
        if (sort_valid) begin
            syndrome_sum <= syndrome_next;
            parity_sum <= parity_next;
        end
    end

    // merge with the held list, the only loop of the receive stage
    // Entry r of the merged list is held entry i when exactly r - i new entries are
    // smaller, or new entry j when exactly r - j held entries are not larger. A held
    // entry wins on equal magnitude, and beat 0 starts an empty list.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                new_first[i][j] = sort_first || (sorted_magnitude[j] < list_magnitude[i]);
            end
        end
        for (int r = 0; r < 4; r++) begin
            merged_magnitude[r] = 6'd0;
            merged_position[r] = 6'd0;
            merged_column[r] = 6'd0;
            for (int i = 0; i <= r; i++) begin
                take_held = ((r == i) || new_first[i][(r-i-1) & 3]) && !new_first[i][r-i];
                if (take_held) begin
                    merged_magnitude[r] = merged_magnitude[r] | list_magnitude[i];
                    merged_position[r] = merged_position[r] | list_position[i];
                    merged_column[r] = merged_column[r] | list_column[i];
                end
            end
            for (int j = 0; j <= r; j++) begin
                take_new = ((r == j) || !new_first[(r-j-1) & 3][j]) && new_first[r-j][j];
                if (take_new) begin
                    merged_magnitude[r] = merged_magnitude[r] | sorted_magnitude[j];
                    merged_position[r] = merged_position[r] | {sort_beat, sorted_lane[j]};
                    merged_column[r] = merged_column[r] | sorted_column[j];
                end
            end
        end
    end

    tpd_clock_gate u_list_gate (
        .clk       (clk),
        .enable    (sort_valid),
        .test_mode (test_mode),
        .gated_clk (list_clock)
    );

    always_ff @(posedge list_clock) begin
        for (int r = 0; r < 4; r++) begin
            list_magnitude[r] <= merged_magnitude[r];
            list_position[r] <= merged_position[r];
            list_column[r] <= merged_column[r];
        end
    end

    // hand the finished list to decode with the last merge
    always_comb begin
        capture = sort_valid && (sort_beat == 4'd15);
        capture_bank = sort_bank;
        capture_syndrome = divide_by_alpha(syndrome_next, 3);
        capture_parity = parity_next;
        capture_beta = codeword_beta;
        for (int r = 0; r < 4; r++) begin
            capture_position[6*r +: 6] = merged_position[r];
            capture_magnitude[6*r +: 6] = merged_magnitude[r];
            capture_column[6*r +: 6] = merged_column[r];
        end
    end

endmodule
