// The configuration endpoint decodes operations and keeps the registers and the holding register.
// An operation arrives with the empty slot that the top made and is held here while its
// slot runs down the pipeline, because the top sends the next one only after the response.
// It acts at the stage that uses its target (curves at P3, draws at P5, weights at P7,
// state and counters at P8) and answers in the cycle that the slot's decision would leave.
module wred_config_endpoint #(
    parameter int SUBSCRIBERS = 1024,
    parameter int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS)
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic        intake_hold,

    input  logic        config_request_valid,
    input  logic [50:0] config_request_data,

    output logic        config_slot,
    output logic [SUBSCRIBER_BITS-1:0] config_entry,
    output logic [2:1]  config_access,
    output logic [3:1]  config_write,

    input  logic        p2_config,
    input  logic        p3_config,
    input  logic        p4_config,
    input  logic        p6_config,
    input  logic        p7_config,

    output logic [3:1]  curve_access,
    output logic [3:1]  curve_write,
    output logic [7:0]  curve_index,
    input  logic [31:0] subscriber_curve,
    input  logic [31:0] vlan_curve,
    input  logic [27:0] port_curve,

    output logic [3:1]  seed_write,
    input  logic [15:0] subscriber_draw,
    input  logic [15:0] vlan_draw,
    input  logic [15:0] port_draw,

    output logic [11:0] weights,

    output logic [3:1]  occupancy_write,
    output logic [3:1]  average_write,
    output logic [3:1]  profile_write,
    input  logic [53:0] subscriber_word,
    input  logic [53:0] vlan_word,
    input  logic [51:0] port_word,

    output logic [11:0] counter_clear,
    output logic [3:0]  counter_select,
    output logic        p7_operation,
    input  logic [31:0] counter_value,

    output logic [31:0] config_data,

    output logic        config_response_valid,
    output logic [16:0] config_response_data
);

    // Input register
    logic        request_present;
    logic [50:0] request_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_present <= 1'b0;
        end else begin
            request_present <= config_request_valid & ~intake_hold;
        end
    end

    always_ff @(posedge clk) begin
        request_word <= config_request_data;
    end

    // Address decode
    logic        write;
    logic [1:0]  target;
    logic [1:0]  level;
    logic [3:1]  level_hit;
    logic [10:0] entry;
    logic [7:0]  field_hit;
    logic [7:0]  index;
    logic        entry_good;
    logic        state_error;
    logic        curve_error;
    logic        weights_hit;
    logic [3:1]  draw_hit;
    logic [7:0]  counter_offset;
    logic        counter_hit;
    logic        counter_high;
    logic        register_error;
    logic        error;

    assign write = request_word[50];
    assign target = request_word[49:48];
    assign level = request_word[47:46];
    assign entry = request_word[45:35];
    assign index = request_word[39:32];

    for (genvar number = 1; number <= 3; number++) begin : g_level
        assign level_hit[number] = level == 2'(number);
    end

    for (genvar number = 0; number < 8; number++) begin : g_field
        assign field_hit[number] = request_word[34:32] == 3'(number);
    end

    assign entry_good = (level_hit[1] & ({1'b0, entry} < 12'(SUBSCRIBERS)))
                      | (level_hit[2] & (entry[10:7] == 4'd0))
                      | (level_hit[3] & (entry[10:4] == 7'd0));
    assign state_error = ~entry_good | field_hit[6] | field_hit[7]
                       | (write & (field_hit[1] | field_hit[3] | field_hit[5]));
    assign curve_error = (level == 2'd0) | (level_hit[3] & (index[7:6] != 2'd0));

    assign weights_hit = index == 8'h01;
    assign draw_hit[1] = index == 8'h02;
    assign draw_hit[2] = index == 8'h03;
    assign draw_hit[3] = index == 8'h04;
    assign counter_offset = index - 8'h10;
    assign counter_hit = counter_offset < 8'd24;
    assign counter_high = index[0];
    assign register_error = ~(weights_hit | (|draw_hit) | counter_hit) | (write & counter_hit & counter_high);

    always_comb begin
        case (target)
            2'd0: error = register_error;
            2'd1: error = state_error;
            2'd2: error = curve_error;
            default: error = 1'b1;
        endcase
    end

    // Slot request toward intake
    logic state_target;

    assign state_target = (target == 2'd1) & ~error;
    assign config_slot = request_present;
    assign config_entry = entry[SUBSCRIBER_BITS-1:0];
    logic [3:1] state_access;

    assign state_access = {3{request_present & state_target & (field_hit[0] | field_hit[2] | field_hit[4])}} & level_hit;
    assign config_access = state_access[2:1];
    assign config_write = state_access & {3{write}};

    // Held operation
    logic        operation_clk;
    logic        op_error;
    logic        op_write;
    logic        op_state;
    logic        op_curve;
    logic [3:1]  op_level;
    logic [4:0]  op_field;
    logic        op_half;
    logic [7:0]  op_index;
    logic        op_weights;
    logic [3:1]  op_draw;
    logic        op_counter_low;
    logic        op_counter_high;
    logic [3:0]  op_counter;
    logic [31:0] op_data;

    clock_gate u_operation_gate (
        .clk         (clk),
        .enable      (request_present),
        .scan_enable (scan_enable),
        .gated_clk   (operation_clk)
    );

    always_ff @(posedge operation_clk) begin
        op_error <= error;
        op_write <= write;
        op_state <= state_target;
        op_curve <= (target == 2'd2) & ~error;
        op_level <= level_hit;
        op_field <= field_hit[4:0];
        op_half <= request_word[40];
        op_index <= index;
        op_weights <= (target == 2'd0) & ~error & weights_hit;
        op_draw <= {3{(target == 2'd0) & ~error}} & draw_hit;
        op_counter_low <= (target == 2'd0) & ~error & counter_hit & ~counter_high;
        op_counter_high <= (target == 2'd0) & ~error & counter_hit & counter_high;
        op_counter <= counter_offset[4:1];
        op_data <= request_word[31:0];
    end

    assign config_data = op_data;
    assign curve_index = op_index;

    // Curves at P3
    assign curve_access = {3{p2_config & op_curve & (op_write | ~op_half)}} & op_level;
    assign curve_write = curve_access & {3{op_write}};

    // Draws at P5
    assign seed_write = {3{p4_config & op_write}} & op_draw;

    // Weights at P7
    logic weights_clk;
    logic weights_load;

    assign weights_load = reset | (p6_config & op_weights & op_write);

    clock_gate u_weights_gate (
        .clk         (clk),
        .enable      (weights_load),
        .scan_enable (scan_enable),
        .gated_clk   (weights_clk)
    );

    always_ff @(posedge weights_clk) begin
        weights <= reset ? 12'd0 : op_data[11:0];
    end

    // State writes merge into the commit at P8
    assign occupancy_write = {3{p6_config & op_state & op_write & op_field[0]}} & op_level;
    assign average_write = {3{p6_config & op_state & op_write & op_field[2]}} & op_level;
    assign profile_write = {3{p6_config & op_state & op_write & op_field[4]}} & op_level;

    // Register reads
    logic        register_clk;
    logic        draw_read;
    logic        weights_read;
    logic [15:0] register_value;

    assign draw_read = p4_config & ~op_write & (|op_draw);
    assign weights_read = p6_config & ~op_write & op_weights;

    clock_gate u_register_gate (
        .clk         (clk),
        .enable      (draw_read | weights_read),
        .scan_enable (scan_enable),
        .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
        if (weights_read) begin
            register_value <= {4'd0, weights};
        end else if (op_draw[1]) begin
            register_value <= subscriber_draw;
        end else if (op_draw[2]) begin
            register_value <= vlan_draw;
        end else begin
            register_value <= port_draw;
        end
    end

    // Counters at P8
    assign counter_select = op_counter;
    assign p7_operation = p7_config & ~op_error;

    for (genvar number = 0; number < 12; number++) begin : g_clear
        assign counter_clear[number] = p7_config & op_counter_low & op_write & (op_counter == 4'(number));
    end

    // State word of the operation's level at P8
    logic [47:0] state_value;
    logic [5:0]  state_profile;

    always_comb begin
        if (op_level[1]) begin
            state_value = subscriber_word[47:0];
            state_profile = subscriber_word[53:48];
        end else if (op_level[2]) begin
            state_value = vlan_word[47:0];
            state_profile = vlan_word[53:48];
        end else begin
            state_value = port_word[47:0];
            state_profile = {2'd0, port_word[51:48]};
        end
    end

    // Holding register
    // A state entry is held as {average[27:16]} and {average[11:0], occupancy}, so that the
    // high reads of every kind of value find their bits in the same places.
    logic        hold_clk;
    logic        hold_curve;
    logic        hold_state;
    logic        hold_counter;
    logic [11:0] hold_upper;
    logic [31:0] hold;

    assign hold_curve = p3_config & op_curve & ~op_write & ~op_half;
    assign hold_state = p7_config & op_state & ~op_write & (op_field[0] | op_field[2]);
    assign hold_counter = p7_config & op_counter_low & ~op_write;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (reset | hold_curve | hold_state | hold_counter),
        .scan_enable (scan_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        if (reset) begin
            hold_upper <= 12'd0;
            hold <= 32'd0;
        end else if (hold_state) begin
            hold_upper <= state_value[47:36];
            hold <= state_value[31:0];
        end else if (hold_counter) begin
            hold_upper <= 12'd0;
            hold <= counter_value;
        end else if (op_level[1]) begin
            hold_upper <= 12'd0;
            hold <= subscriber_curve;
        end else if (op_level[2]) begin
            hold_upper <= 12'd0;
            hold <= vlan_curve;
        end else begin
            hold_upper <= 12'd0;
            hold <= {4'd0, port_curve};
        end
    end

    // Response
    logic [15:0] read_data;

    always_comb begin
        read_data = 16'd0;
        if (!op_write) begin
            if (op_state) begin
                if (op_field[0]) begin
                    read_data = state_value[15:0];
                end else if (op_field[1]) begin
                    read_data = {12'd0, hold[19:16]};
                end else if (op_field[2]) begin
                    read_data = state_value[35:20];
                end else if (op_field[3]) begin
                    read_data = {4'd0, hold_upper};
                end else if (op_field[4]) begin
                    read_data = {10'd0, state_profile};
                end
            end
            if (op_curve) begin
                read_data = op_half ? hold[31:16] : hold[15:0];
            end
            if (op_weights || (|op_draw)) begin
                read_data = register_value;
            end
            if (op_counter_low) begin
                read_data = counter_value[15:0];
            end
            if (op_counter_high) begin
                read_data = hold[31:16];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            config_response_valid <= 1'b0;
        end else begin
            config_response_valid <= p7_config;
        end
    end

    always_ff @(posedge clk) begin
        config_response_data <= {read_data, op_error};
    end

endmodule
