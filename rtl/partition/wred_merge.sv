// Decision merge at P7 and the decision output register at P8.
// A forced drop beats a random drop, and on a tie the higher level is reported. The
// accept signal for the engines is taken before the P7 register, so that each engine
// registers its own occupancy operand and the merged verdict needs no shared register.
module wred_merge (
    input  logic        clk,
    input  logic        reset,

    input  logic        p6_enqueue,
    input  logic        p6_dequeue,
    input  logic        p6_error,
    input  logic [1:0]  p6_color,
    input  logic [15:0] p6_tag,
    input  logic [3:1]  p6_forced,
    input  logic [3:1]  p6_random,

    output logic        commit_add,
    output logic        p7_accept,
    output logic [3:1]  p7_drop_level,
    output logic [3:0]  p7_drop_color,
    output logic        p7_dequeue,
    output logic        p7_error,

    output logic        decision_valid,
    output logic [18:0] decision_data
);

    // Worst verdict
    logic       any_forced;
    logic       any_random;
    logic       drop;
    logic [3:1] worst;
    logic [1:0] level;

    assign any_forced = |p6_forced;
    assign any_random = |p6_random;
    assign drop = p6_enqueue & (any_forced | any_random);
    assign worst = any_forced ? p6_forced : p6_random;
    assign commit_add = p6_enqueue & ~any_forced & ~any_random;

    always_comb begin
        if (worst[3]) begin
            level = 2'd3;
        end else if (worst[2]) begin
            level = 2'd2;
        end else if (worst[1]) begin
            level = 2'd1;
        end else begin
            level = 2'd0;
        end
    end

    // Verdict register
    logic        valid_p7;
    logic        drop_p7;
    logic [1:0]  level_p7;
    logic [15:0] tag_p7;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_p7 <= 1'b0;
        end else begin
            valid_p7 <= p6_enqueue | p6_dequeue | p6_error;
        end
    end

    always_ff @(posedge clk) begin
        drop_p7 <= drop | p6_error;
        level_p7 <= drop ? level : 2'd0;
        tag_p7 <= p6_tag;
    end

    // Counter events
    always_ff @(posedge clk) begin
        if (reset) begin
            p7_accept <= 1'b0;
            p7_drop_level <= 3'b000;
            p7_drop_color <= 4'b0000;
            p7_dequeue <= 1'b0;
            p7_error <= 1'b0;
        end else begin
            p7_accept <= commit_add;
            for (int number = 1; number <= 3; number++) begin
                p7_drop_level[number] <= drop & (level == 2'(number));
            end
            for (int color = 0; color < 4; color++) begin
                p7_drop_color[color] <= drop & (p6_color == 2'(color));
            end
            p7_dequeue <= p6_dequeue;
            p7_error <= p6_error;
        end
    end

    // Decision output
    always_ff @(posedge clk) begin
        if (reset) begin
            decision_valid <= 1'b0;
        end else begin
            decision_valid <= valid_p7;
        end
    end

    always_ff @(posedge clk) begin
        decision_data <= {tag_p7, drop_p7, level_p7};
    end

endmodule
