// Event intake with its input register, decode and hazard tags.
// Each slot's subscriber, VLAN group and port are compared with the nine slots ahead of it,
// and the distance to the youngest one that commits the same entry is tagged per level
// (0 for none). The same nine-slot window gives the write-back keys when a slot is at P8.
module wred_intake #(
    parameter int SUBSCRIBERS = 1024,
    parameter int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS)
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       intake_hold,

    input  logic                       event_valid,
    input  logic [55:0]                event_data,

    input  logic                       config_slot,
    input  logic [SUBSCRIBER_BITS-1:0] config_entry,
    input  logic [2:1]                 config_access,
    input  logic [3:1]                 config_write,

    output logic [2:1]                 bank_read,
    output logic [SUBSCRIBER_BITS-1:0] subscriber_key,
    output logic [6:0]                 vlan_key,
    output logic [3:0]                 port_key,

    output logic                       p1_enqueue,
    output logic                       p1_dequeue,
    output logic                       p1_error,
    output logic                       p1_config,
    output logic [1:0]                 p1_color,
    output logic [8:0]                 p1_units,
    output logic [15:0]                p1_tag,
    output logic [3:0]                 p1_subscriber_distance,
    output logic [3:0]                 p1_vlan_distance,
    output logic [3:0]                 p1_port_distance,

    output logic [3:1]                 p6_write,
    output logic [3:1]                 p8_write,
    output logic [SUBSCRIBER_BITS-1:0] p8_subscriber_key,
    output logic [6:0]                 p8_vlan_key,
    output logic [3:0]                 p8_port_key
);

    // Input register
    logic        event_present;
    logic [55:0] event_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            event_present <= 1'b0;
        end else begin
            event_present <= event_valid & ~intake_hold;
        end
    end

    always_ff @(posedge clk) begin
        event_word <= event_data;
    end

    // Decode
    logic [1:0]  kind;
    logic [10:0] subscriber;
    logic [13:0] length;
    logic        event_slot;
    logic        event_good;
    logic        enqueue;
    logic        dequeue;
    logic        event_error;
    logic [8:0]  units;
    logic [3:1]  level_write;

    assign kind = event_word[55:54];
    assign subscriber = event_word[51:41];
    assign length = event_word[29:16];

    // A configuration operation owns its slot, so an event offered with it is not taken
    assign event_slot = event_present & ~config_slot;
    assign event_good = event_slot & ~kind[1] & ({1'b0, subscriber} < 12'(SUBSCRIBERS));
    assign event_error = event_slot & ~event_good;
    assign enqueue = event_good & kind[0];
    assign dequeue = event_good & ~kind[0];
    assign units = {1'b0, length[13:6]} + {8'd0, |length[5:0]};

    assign subscriber_key = config_slot ? config_entry : subscriber[SUBSCRIBER_BITS-1:0];
    assign vlan_key = config_slot ? config_entry[6:0] : event_word[40:34];
    assign port_key = config_slot ? config_entry[3:0] : event_word[33:30];

    assign bank_read = {2{event_good}} | config_access;
    assign level_write = {3{event_good}} | config_write;

    // Slot window
    logic [SUBSCRIBER_BITS-1:0] window_subscriber [1:9];
    logic [6:0]                 window_vlan [1:9];
    logic [3:0]                 window_port [1:9];
    logic [3:1]                 window_write [1:9];

    always_ff @(posedge clk) begin
        window_subscriber[1] <= subscriber_key;
        window_vlan[1] <= vlan_key;
        window_port[1] <= port_key;
        for (int distance = 2; distance <= 9; distance++) begin
            window_subscriber[distance] <= window_subscriber[distance - 1];
            window_vlan[distance] <= window_vlan[distance - 1];
            window_port[distance] <= window_port[distance - 1];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int distance = 1; distance <= 9; distance++) begin
                window_write[distance] <= 3'b000;
            end
        end else begin
            window_write[1] <= level_write;
            for (int distance = 2; distance <= 9; distance++) begin
                window_write[distance] <= window_write[distance - 1];
            end
        end
    end

    assign p6_write = window_write[6];
    assign p8_write = window_write[8];
    assign p8_subscriber_key = window_subscriber[8];
    assign p8_vlan_key = window_vlan[8];
    assign p8_port_key = window_port[8];

    // Hazard tags
    logic [9:1] subscriber_match;
    logic [9:1] vlan_match;
    logic [9:1] port_match;

    for (genvar distance = 1; distance <= 9; distance++) begin : g_match
        assign subscriber_match[distance] = window_write[distance][1] & (window_subscriber[distance] == subscriber_key);
        assign vlan_match[distance] = window_write[distance][2] & (window_vlan[distance] == vlan_key);
        assign port_match[distance] = window_write[distance][3] & (window_port[distance] == port_key);
    end

    function automatic logic [3:0] youngest(input logic [9:1] match);
        logic [3:0] found;
        found = 4'd0;
        for (int distance = 9; distance >= 1; distance--) begin
            if (match[distance]) begin
                found = 4'(distance);
            end
        end
        return found;
    endfunction

    // Slot register
    always_ff @(posedge clk) begin
        if (reset) begin
            p1_enqueue <= 1'b0;
            p1_dequeue <= 1'b0;
            p1_error <= 1'b0;
            p1_config <= 1'b0;
        end else begin
            p1_enqueue <= enqueue;
            p1_dequeue <= dequeue;
            p1_error <= event_error;
            p1_config <= config_slot;
        end
    end

    always_ff @(posedge clk) begin
        p1_color <= event_word[53:52];
        p1_units <= units;
        p1_tag <= event_word[15:0];
        p1_subscriber_distance <= youngest(subscriber_match);
        p1_vlan_distance <= youngest(vlan_match);
        p1_port_distance <= youngest(port_match);
    end

endmodule
