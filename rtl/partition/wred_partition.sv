// One pipe's admission pipeline, from the input register at P0 to the decision at P8.
// Every slot is read at P1 and written back at P10 at all three levels, and the engines
// forward the commits of the nine slots in between. Configuration operations take an empty
// slot of their own, and their responses leave in that slot's place.
module wred_partition #(
    parameter int SUBSCRIBERS = 1024
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,

    input  logic        event_valid,
    input  logic [55:0] event_data,
    output logic        intake_hold,
    output logic        decision_valid,
    output logic [18:0] decision_data,

    input  logic        config_request_valid,
    input  logic [50:0] config_request_data,
    output logic        config_response_valid,
    output logic [16:0] config_response_data
);

    localparam int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS);
    localparam int BANKS = SUBSCRIBERS / 128;

    // Scan chains are stitched by the flow
    assign scan_out = 4'd0;

    // Reset and sweep
    logic       reset;
    logic       sweeping;
    logic [7:0] sweep_index;

    wred_sweep u_sweep (
        .clk         (clk),
        .rst_n       (rst_n),
        .reset       (reset),
        .sweeping    (sweeping),
        .sweep_index (sweep_index),
        .intake_hold (intake_hold)
    );

    // Configuration endpoint
    logic        config_slot;
    logic [SUBSCRIBER_BITS-1:0] config_entry;
    logic [2:1]  config_access;
    logic [3:1]  config_write;
    logic [3:1]  curve_access;
    logic [3:1]  curve_write;
    logic [7:0]  curve_index;
    logic [3:1]  seed_write;
    logic [11:0] weights;
    logic [3:1]  occupancy_write;
    logic [3:1]  average_write;
    logic [3:1]  profile_write;
    logic [11:0] counter_clear;
    logic [3:0]  counter_select;
    logic        p7_operation;
    logic [31:0] counter_value;
    logic [31:0] config_data;

    logic [31:0] subscriber_curve;
    logic [31:0] vlan_curve;
    logic [27:0] port_curve;
    logic [15:0] subscriber_draw;
    logic [15:0] vlan_draw;
    logic [15:0] port_draw;
    logic [53:0] subscriber_current;
    logic [53:0] vlan_current;
    logic [51:0] port_current;

    logic p2_config;
    logic p3_config;
    logic p4_config;
    logic p6_config;
    logic p7_config;

    wred_config_endpoint #(
        .SUBSCRIBERS     (SUBSCRIBERS),
        .SUBSCRIBER_BITS (SUBSCRIBER_BITS)
    ) u_endpoint (
        .clk                   (clk),
        .reset                 (reset),
        .scan_enable           (scan_enable),
        .intake_hold           (intake_hold),
        .config_request_valid  (config_request_valid),
        .config_request_data   (config_request_data),
        .config_slot           (config_slot),
        .config_entry          (config_entry),
        .config_access         (config_access),
        .config_write          (config_write),
        .p2_config             (p2_config),
        .p3_config             (p3_config),
        .p4_config             (p4_config),
        .p6_config             (p6_config),
        .p7_config             (p7_config),
        .curve_access          (curve_access),
        .curve_write           (curve_write),
        .curve_index           (curve_index),
        .subscriber_curve      (subscriber_curve),
        .vlan_curve            (vlan_curve),
        .port_curve            (port_curve),
        .seed_write            (seed_write),
        .subscriber_draw       (subscriber_draw),
        .vlan_draw             (vlan_draw),
        .port_draw             (port_draw),
        .weights               (weights),
        .occupancy_write       (occupancy_write),
        .average_write         (average_write),
        .profile_write         (profile_write),
        .subscriber_word       (subscriber_current),
        .vlan_word             (vlan_current),
        .port_word             (port_current),
        .counter_clear         (counter_clear),
        .counter_select        (counter_select),
        .p7_operation          (p7_operation),
        .counter_value         (counter_value),
        .config_data           (config_data),
        .config_response_valid (config_response_valid),
        .config_response_data  (config_response_data)
    );

    // Intake
    logic [2:1]                 bank_read;
    logic [SUBSCRIBER_BITS-1:0] subscriber_key;
    logic [6:0]                 vlan_key;
    logic [3:0]                 port_key;

    logic        p1_enqueue;
    logic        p1_dequeue;
    logic        p1_error;
    logic        p1_config;
    logic [1:0]  p1_color;
    logic [8:0]  p1_units;
    logic [15:0] p1_tag;
    logic [3:0]  p1_subscriber_distance;
    logic [3:0]  p1_vlan_distance;
    logic [3:0]  p1_port_distance;

    logic [3:1]                 p6_write;
    logic [3:1]                 p8_write;
    logic [SUBSCRIBER_BITS-1:0] p8_subscriber_key;
    logic [6:0]                 p8_vlan_key;
    logic [3:0]                 p8_port_key;

    wred_intake #(
        .SUBSCRIBERS     (SUBSCRIBERS),
        .SUBSCRIBER_BITS (SUBSCRIBER_BITS)
    ) u_intake (
        .clk                    (clk),
        .reset                  (reset),
        .intake_hold            (intake_hold),
        .event_valid            (event_valid),
        .event_data             (event_data),
        .config_slot            (config_slot),
        .config_entry           (config_entry),
        .config_access          (config_access),
        .config_write           (config_write),
        .bank_read              (bank_read),
        .subscriber_key         (subscriber_key),
        .vlan_key               (vlan_key),
        .port_key               (port_key),
        .p1_enqueue             (p1_enqueue),
        .p1_dequeue             (p1_dequeue),
        .p1_error               (p1_error),
        .p1_config              (p1_config),
        .p1_color               (p1_color),
        .p1_units               (p1_units),
        .p1_tag                 (p1_tag),
        .p1_subscriber_distance (p1_subscriber_distance),
        .p1_vlan_distance       (p1_vlan_distance),
        .p1_port_distance       (p1_port_distance),
        .p6_write               (p6_write),
        .p8_write               (p8_write),
        .p8_subscriber_key      (p8_subscriber_key),
        .p8_vlan_key            (p8_vlan_key),
        .p8_port_key            (p8_port_key)
    );

    // Slot pipeline
    logic        p2_enqueue;
    logic [1:0]  p2_color;
    logic        p4_enqueue;
    logic        p6_enqueue;
    logic        p6_dequeue;
    logic        p6_error;
    logic [1:0]  p6_color;
    logic [8:0]  p6_units;
    logic [15:0] p6_tag;
    logic [11:0] p6_distance;

    wred_slot_pipeline u_slots (
        .clk         (clk),
        .reset       (reset),
        .p1_enqueue  (p1_enqueue),
        .p1_dequeue  (p1_dequeue),
        .p1_error    (p1_error),
        .p1_config   (p1_config),
        .p1_color    (p1_color),
        .p1_units    (p1_units),
        .p1_tag      (p1_tag),
        .p1_distance ({p1_port_distance, p1_vlan_distance, p1_subscriber_distance}),
        .p2_enqueue  (p2_enqueue),
        .p2_color    (p2_color),
        .p2_config   (p2_config),
        .p3_config   (p3_config),
        .p4_enqueue  (p4_enqueue),
        .p4_config   (p4_config),
        .p6_enqueue  (p6_enqueue),
        .p6_dequeue  (p6_dequeue),
        .p6_error    (p6_error),
        .p6_config   (p6_config),
        .p6_color    (p6_color),
        .p6_units    (p6_units),
        .p6_tag      (p6_tag),
        .p6_distance (p6_distance),
        .p7_config   (p7_config)
    );

    // State storage
    logic [53:0] subscriber_read;
    logic [53:0] vlan_read;
    logic [51:0] port_read;
    logic [53:0] subscriber_commit;
    logic [53:0] vlan_commit;
    logic [51:0] port_commit;

    wred_state_store #(
        .BANKS      (BANKS),
        .KEY_BITS   (SUBSCRIBER_BITS),
        .STATE_BITS (54)
    ) u_subscriber_store (
        .clk          (clk),
        .scan_enable  (scan_enable),
        .sweeping     (sweeping),
        .sweep_index  (sweep_index[6:0]),
        .read_enable  (bank_read[1]),
        .read_key     (subscriber_key),
        .read_word    (subscriber_read),
        .write_enable (p8_write[1]),
        .write_key    (p8_subscriber_key),
        .write_word   (subscriber_commit)
    );

    wred_state_store #(
        .BANKS      (1),
        .KEY_BITS   (7),
        .STATE_BITS (54)
    ) u_vlan_store (
        .clk          (clk),
        .scan_enable  (scan_enable),
        .sweeping     (sweeping),
        .sweep_index  (sweep_index[6:0]),
        .read_enable  (bank_read[2]),
        .read_key     (vlan_key),
        .read_word    (vlan_read),
        .write_enable (p8_write[2]),
        .write_key    (p8_vlan_key),
        .write_word   (vlan_commit)
    );

    wred_port_store #(
        .STATE_BITS (52)
    ) u_port_store (
        .clk          (clk),
        .scan_enable  (scan_enable),
        .sweeping     (sweeping),
        .read_key     (port_key),
        .read_word    (port_read),
        .write_enable (p8_write[3]),
        .write_key    (p8_port_key),
        .write_word   (port_commit)
    );

    // Level engines
    logic       commit_add;
    logic [3:1] p6_forced;
    logic [3:1] p6_random;
    logic [3:1] commit_clamp;

    wred_level_engine #(
        .PROFILE_BITS (6),
        .SCALE_BITS   (12),
        .DRAW_RESET   (16'hACE1)
    ) u_subscriber_engine (
        .clk             (clk),
        .reset           (reset),
        .sweeping        (sweeping),
        .sweep_index     (sweep_index),
        .read_word       (subscriber_read),
        .p2_enqueue      (p2_enqueue),
        .p2_color        (p2_color),
        .p4_enqueue      (p4_enqueue),
        .p6_write        (p6_write[1]),
        .p6_enqueue      (p6_enqueue),
        .p6_dequeue      (p6_dequeue),
        .p6_units        (p6_units),
        .p6_distance     (p6_distance[3:0]),
        .commit_add      (commit_add),
        .weight          (weights[3:0]),
        .curve_access    (curve_access[1]),
        .curve_write     (curve_write[1]),
        .curve_index     (curve_index),
        .seed_write      (seed_write[1]),
        .occupancy_write (occupancy_write[1]),
        .average_write   (average_write[1]),
        .profile_write   (profile_write[1]),
        .config_data     (config_data),
        .p6_forced       (p6_forced[1]),
        .p6_random       (p6_random[1]),
        .curve_word      (subscriber_curve),
        .draw            (subscriber_draw),
        .current_word    (subscriber_current),
        .commit_word     (subscriber_commit),
        .commit_clamp    (commit_clamp[1])
    );

    wred_level_engine #(
        .PROFILE_BITS (6),
        .SCALE_BITS   (12),
        .DRAW_RESET   (16'h5EED)
    ) u_vlan_engine (
        .clk             (clk),
        .reset           (reset),
        .sweeping        (sweeping),
        .sweep_index     (sweep_index),
        .read_word       (vlan_read),
        .p2_enqueue      (p2_enqueue),
        .p2_color        (p2_color),
        .p4_enqueue      (p4_enqueue),
        .p6_write        (p6_write[2]),
        .p6_enqueue      (p6_enqueue),
        .p6_dequeue      (p6_dequeue),
        .p6_units        (p6_units),
        .p6_distance     (p6_distance[7:4]),
        .commit_add      (commit_add),
        .weight          (weights[7:4]),
        .curve_access    (curve_access[2]),
        .curve_write     (curve_write[2]),
        .curve_index     (curve_index),
        .seed_write      (seed_write[2]),
        .occupancy_write (occupancy_write[2]),
        .average_write   (average_write[2]),
        .profile_write   (profile_write[2]),
        .config_data     (config_data),
        .p6_forced       (p6_forced[2]),
        .p6_random       (p6_random[2]),
        .curve_word      (vlan_curve),
        .draw            (vlan_draw),
        .current_word    (vlan_current),
        .commit_word     (vlan_commit),
        .commit_clamp    (commit_clamp[2])
    );

    wred_level_engine #(
        .PROFILE_BITS (4),
        .SCALE_BITS   (10),
        .DRAW_RESET   (16'hC0DE)
    ) u_port_engine (
        .clk             (clk),
        .reset           (reset),
        .sweeping        (sweeping),
        .sweep_index     (sweep_index[5:0]),
        .read_word       (port_read),
        .p2_enqueue      (p2_enqueue),
        .p2_color        (p2_color),
        .p4_enqueue      (p4_enqueue),
        .p6_write        (p6_write[3]),
        .p6_enqueue      (p6_enqueue),
        .p6_dequeue      (p6_dequeue),
        .p6_units        (p6_units),
        .p6_distance     (p6_distance[11:8]),
        .commit_add      (commit_add),
        .weight          (weights[11:8]),
        .curve_access    (curve_access[3]),
        .curve_write     (curve_write[3]),
        .curve_index     (curve_index[5:0]),
        .seed_write      (seed_write[3]),
        .occupancy_write (occupancy_write[3]),
        .average_write   (average_write[3]),
        .profile_write   (profile_write[3]),
        .config_data     (config_data[27:0]),
        .p6_forced       (p6_forced[3]),
        .p6_random       (p6_random[3]),
        .curve_word      (port_curve),
        .draw            (port_draw),
        .current_word    (port_current),
        .commit_word     (port_commit),
        .commit_clamp    (commit_clamp[3])
    );

    // Merge and decision
    logic       p7_accept;
    logic [3:1] p7_drop_level;
    logic [3:0] p7_drop_color;
    logic       p7_dequeue;
    logic       p7_error;

    wred_merge u_merge (
        .clk            (clk),
        .reset          (reset),
        .p6_enqueue     (p6_enqueue),
        .p6_dequeue     (p6_dequeue),
        .p6_error       (p6_error),
        .p6_color       (p6_color),
        .p6_tag         (p6_tag),
        .p6_forced      (p6_forced),
        .p6_random      (p6_random),
        .commit_add     (commit_add),
        .p7_accept      (p7_accept),
        .p7_drop_level  (p7_drop_level),
        .p7_drop_color  (p7_drop_color),
        .p7_dequeue     (p7_dequeue),
        .p7_error       (p7_error),
        .decision_valid (decision_valid),
        .decision_data  (decision_data)
    );

    // Counters
    wred_counters u_counters (
        .clk           (clk),
        .reset         (reset),
        .p7_accept     (p7_accept),
        .p7_drop_level (p7_drop_level),
        .p7_drop_color (p7_drop_color),
        .p7_dequeue    (p7_dequeue),
        .p7_error      (p7_error),
        .p7_operation  (p7_operation),
        .p8_clamp      (commit_clamp),
        .clear         (counter_clear),
        .select        (counter_select),
        .selected      (counter_value)
    );

endmodule
