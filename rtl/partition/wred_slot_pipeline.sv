// Slot flags and fields carried from intake to the merge
module wred_slot_pipeline (
    input  logic        clk,
    input  logic        reset,

    input  logic        p1_enqueue,
    input  logic        p1_dequeue,
    input  logic        p1_error,
    input  logic        p1_config,
    input  logic [1:0]  p1_color,
    input  logic [8:0]  p1_units,
    input  logic [15:0] p1_tag,
    input  logic [11:0] p1_distance,

    output logic        p2_enqueue,
    output logic [1:0]  p2_color,
    output logic        p2_config,
    output logic        p3_config,
    output logic        p4_enqueue,
    output logic        p4_config,
    output logic        p6_enqueue,
    output logic        p6_dequeue,
    output logic        p6_error,
    output logic        p6_config,
    output logic [1:0]  p6_color,
    output logic [8:0]  p6_units,
    output logic [15:0] p6_tag,
    output logic [11:0] p6_distance,
    output logic        p7_config
);

    logic        enqueue [2:6];
    logic        dequeue [2:6];
    logic        error [2:6];
    logic        config_slot [2:7];
    logic [1:0]  color [2:6];
    logic [8:0]  units [2:6];
    logic [15:0] tag [2:6];
    logic [11:0] distance [2:6];

    // Flags
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int stage = 2; stage <= 6; stage++) begin
                enqueue[stage] <= 1'b0;
                dequeue[stage] <= 1'b0;
                error[stage] <= 1'b0;
            end
            for (int stage = 2; stage <= 7; stage++) begin
                config_slot[stage] <= 1'b0;
            end
        end else begin
            enqueue[2] <= p1_enqueue;
            dequeue[2] <= p1_dequeue;
            error[2] <= p1_error;
            config_slot[2] <= p1_config;
            for (int stage = 3; stage <= 6; stage++) begin
                enqueue[stage] <= enqueue[stage - 1];
                dequeue[stage] <= dequeue[stage - 1];
                error[stage] <= error[stage - 1];
            end
            for (int stage = 3; stage <= 7; stage++) begin
                config_slot[stage] <= config_slot[stage - 1];
            end
        end
    end

    // Fields
    always_ff @(posedge clk) begin
        color[2] <= p1_color;
        units[2] <= p1_units;
        tag[2] <= p1_tag;
        distance[2] <= p1_distance;
        for (int stage = 3; stage <= 6; stage++) begin
            color[stage] <= color[stage - 1];
            units[stage] <= units[stage - 1];
            tag[stage] <= tag[stage - 1];
            distance[stage] <= distance[stage - 1];
        end
    end

    assign p2_enqueue = enqueue[2];
    assign p2_color = color[2];
    assign p2_config = config_slot[2];
    assign p3_config = config_slot[3];
    assign p4_enqueue = enqueue[4];
    assign p4_config = config_slot[4];
    assign p6_enqueue = enqueue[6];
    assign p6_dequeue = dequeue[6];
    assign p6_error = error[6];
    assign p6_config = config_slot[6];
    assign p6_color = color[6];
    assign p6_units = units[6];
    assign p6_tag = tag[6];
    assign p6_distance = distance[6];
    assign p7_config = config_slot[7];

endmodule
