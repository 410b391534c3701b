// Campbell-WRED top: eight partitions, their edge pipelines and the configuration packet decoder
//
// Each pipe's streams pass through its own edge pipeline to its partition and back, with a fixed
// latency on the way in and a decision FIFO on the way out. Configuration packets on pipe 0 are
// taken out by the decoder and given a slot of their own in the partition that they name. Every
// register of the block, the partitions' included, runs on the output of the one clock mux.

module wred_top (
    input  logic        pipe0_event_valid,
    input  logic [55:0] pipe0_event_data,
    output logic        pipe0_event_ready,
    output logic        pipe0_decision_valid,
    output logic [18:0] pipe0_decision_data,
    input  logic        pipe0_decision_ready,

    input  logic        pipe1_event_valid,
    input  logic [55:0] pipe1_event_data,
    output logic        pipe1_event_ready,
    output logic        pipe1_decision_valid,
    output logic [18:0] pipe1_decision_data,
    input  logic        pipe1_decision_ready,

    input  logic        pipe2_event_valid,
    input  logic [55:0] pipe2_event_data,
    output logic        pipe2_event_ready,
    output logic        pipe2_decision_valid,
    output logic [18:0] pipe2_decision_data,
    input  logic        pipe2_decision_ready,

    input  logic        pipe3_event_valid,
    input  logic [55:0] pipe3_event_data,
    output logic        pipe3_event_ready,
    output logic        pipe3_decision_valid,
    output logic [18:0] pipe3_decision_data,
    input  logic        pipe3_decision_ready,

    input  logic        pipe4_event_valid,
    input  logic [55:0] pipe4_event_data,
    output logic        pipe4_event_ready,
    output logic        pipe4_decision_valid,
    output logic [18:0] pipe4_decision_data,
    input  logic        pipe4_decision_ready,

    input  logic        pipe5_event_valid,
    input  logic [55:0] pipe5_event_data,
    output logic        pipe5_event_ready,
    output logic        pipe5_decision_valid,
    output logic [18:0] pipe5_decision_data,
    input  logic        pipe5_decision_ready,

    input  logic        pipe6_event_valid,
    input  logic [55:0] pipe6_event_data,
    output logic        pipe6_event_ready,
    output logic        pipe6_decision_valid,
    output logic [18:0] pipe6_decision_data,
    input  logic        pipe6_decision_ready,

    input  logic        pipe7_event_valid,
    input  logic [55:0] pipe7_event_data,
    output logic        pipe7_event_ready,
    output logic        pipe7_decision_valid,
    output logic [18:0] pipe7_decision_data,
    input  logic        pipe7_decision_ready,

    input  logic        clk,
    input  logic        scan_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_enable,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic              clock;
    logic              west_rst_n;
    logic              edge_rst_n;
    logic [7:0]        event_valid;
    logic [7:0][55:0]  event_data;
    logic [7:0]        event_ready;
    logic [7:0]        decision_valid;
    logic [7:0][18:0]  decision_data;
    logic [7:0]        decision_ready;
    logic              pin_valid;
    logic [55:0]       pin_data;
    logic              intake_drop;
    logic [7:0]        ready_block;
    logic [7:0]        request_valid;
    logic [50:0]       request_data;
    logic [7:0]        response_valid;
    logic [7:0][16:0]  response_data;
    logic              inject_valid;
    logic [18:0]       inject_data;
    logic [7:0]        partition_rst_n;
    logic [7:0]        partition_event_valid;
    logic [7:0][55:0]  partition_event_data;
    logic [7:0]        partition_intake_hold;
    logic [7:0]        partition_decision_valid;
    logic [7:0][18:0]  partition_decision_data;
    logic [7:0]        partition_request_valid;
    logic [7:0][50:0]  partition_request_data;
    logic [7:0]        partition_response_valid;
    logic [7:0][16:0]  partition_response_data;
    logic [7:0][3:0]   partition_scan_out;

    // Pipe ports
    assign event_valid[0] = pipe0_event_valid;
    assign event_data[0] = pipe0_event_data;
    assign pipe0_event_ready = event_ready[0];
    assign pipe0_decision_valid = decision_valid[0];
    assign pipe0_decision_data = decision_data[0];
    assign decision_ready[0] = pipe0_decision_ready;

    assign event_valid[1] = pipe1_event_valid;
    assign event_data[1] = pipe1_event_data;
    assign pipe1_event_ready = event_ready[1];
    assign pipe1_decision_valid = decision_valid[1];
    assign pipe1_decision_data = decision_data[1];
    assign decision_ready[1] = pipe1_decision_ready;

    assign event_valid[2] = pipe2_event_valid;
    assign event_data[2] = pipe2_event_data;
    assign pipe2_event_ready = event_ready[2];
    assign pipe2_decision_valid = decision_valid[2];
    assign pipe2_decision_data = decision_data[2];
    assign decision_ready[2] = pipe2_decision_ready;

    assign event_valid[3] = pipe3_event_valid;
    assign event_data[3] = pipe3_event_data;
    assign pipe3_event_ready = event_ready[3];
    assign pipe3_decision_valid = decision_valid[3];
    assign pipe3_decision_data = decision_data[3];
    assign decision_ready[3] = pipe3_decision_ready;

    assign event_valid[4] = pipe4_event_valid;
    assign event_data[4] = pipe4_event_data;
    assign pipe4_event_ready = event_ready[4];
    assign pipe4_decision_valid = decision_valid[4];
    assign pipe4_decision_data = decision_data[4];
    assign decision_ready[4] = pipe4_decision_ready;

    assign event_valid[5] = pipe5_event_valid;
    assign event_data[5] = pipe5_event_data;
    assign pipe5_event_ready = event_ready[5];
    assign pipe5_decision_valid = decision_valid[5];
    assign pipe5_decision_data = decision_data[5];
    assign decision_ready[5] = pipe5_decision_ready;

    assign event_valid[6] = pipe6_event_valid;
    assign event_data[6] = pipe6_event_data;
    assign pipe6_event_ready = event_ready[6];
    assign pipe6_decision_valid = decision_valid[6];
    assign pipe6_decision_data = decision_data[6];
    assign decision_ready[6] = pipe6_decision_ready;

    assign event_valid[7] = pipe7_event_valid;
    assign event_data[7] = pipe7_event_data;
    assign pipe7_event_ready = event_ready[7];
    assign pipe7_decision_valid = decision_valid[7];
    assign pipe7_decision_data = decision_data[7];
    assign decision_ready[7] = pipe7_decision_ready;

    // Clock and reset
    clock_mux u_clock_mux (
        .functional_clock (clk),
        .scan_clock       (scan_clk),
        .test_mode        (test_mode),
        .clock            (clock)
    );

    reset_control u_reset_control (
        .clock      (clock),
        .rst_n      (rst_n),
        .west_rst_n (west_rst_n),
        .edge_rst_n (edge_rst_n)
    );

    // Configuration
    config_decoder u_config_decoder (
        .clock           (clock),
        .scan_enable     (scan_enable),
        .edge_rst_n      (edge_rst_n),
        .event_valid     (event_valid[0]),
        .event_kind      (event_data[0][55:54]),
        .event_ready     (event_ready[0]),
        .pin_valid       (pin_valid),
        .pin_data        (pin_data),
        .intake_drop     (intake_drop),
        .ready_block     (ready_block),
        .request_valid   (request_valid),
        .request_data    (request_data),
        .response_valid  (response_valid),
        .response_data   (response_data),
        .inject_valid    (inject_valid),
        .inject_data     (inject_data)
    );

    // Pipe 0
    pipe_edge u_edge_0 (
        .clock                    (clock),
        .scan_enable              (scan_enable),
        .rst_n                    (rst_n),
        .west_rst_n               (west_rst_n),
        .edge_rst_n               (edge_rst_n),
        .event_valid              (event_valid[0]),
        .event_data               (event_data[0]),
        .event_ready              (event_ready[0]),
        .decision_valid           (decision_valid[0]),
        .decision_data            (decision_data[0]),
        .decision_ready           (decision_ready[0]),
        .pin_valid                (pin_valid),
        .pin_data                 (pin_data),
        .intake_drop              (intake_drop),
        .ready_block              (ready_block[0]),
        .request_valid            (request_valid[0]),
        .request_data             (request_data),
        .response_valid           (response_valid[0]),
        .response_data            (response_data[0]),
        .inject_valid             (inject_valid),
        .inject_data              (inject_data),
        .partition_rst_n          (partition_rst_n[0]),
        .partition_event_valid    (partition_event_valid[0]),
        .partition_event_data     (partition_event_data[0]),
        .partition_intake_hold    (partition_intake_hold[0]),
        .partition_decision_valid (partition_decision_valid[0]),
        .partition_decision_data  (partition_decision_data[0]),
        .partition_request_valid  (partition_request_valid[0]),
        .partition_request_data   (partition_request_data[0]),
        .partition_response_valid (partition_response_valid[0]),
        .partition_response_data  (partition_response_data[0])
    );

    wred_partition u_partition_0 (
        .clk                   (clock),
        .rst_n                 (partition_rst_n[0]),
        .scan_enable           (scan_enable),
        .scan_in               ({partition_scan_out[0][2:0], scan_in[0]}),
        .scan_out              (partition_scan_out[0]),
        .event_valid           (partition_event_valid[0]),
        .event_data            (partition_event_data[0]),
        .intake_hold           (partition_intake_hold[0]),
        .decision_valid        (partition_decision_valid[0]),
        .decision_data         (partition_decision_data[0]),
        .config_request_valid  (partition_request_valid[0]),
        .config_request_data   (partition_request_data[0]),
        .config_response_valid (partition_response_valid[0]),
        .config_response_data  (partition_response_data[0])
    );

    // Pipe 1
    pipe_edge u_edge_1 (
        .clock                    (clock),
        .scan_enable              (scan_enable),
        .rst_n                    (rst_n),
        .west_rst_n               (west_rst_n),
        .edge_rst_n               (edge_rst_n),
        .event_valid              (event_valid[1]),
        .event_data               (event_data[1]),
        .event_ready              (event_ready[1]),
        .decision_valid           (decision_valid[1]),
        .decision_data            (decision_data[1]),
        .decision_ready           (decision_ready[1]),
        .pin_valid                (),
        .pin_data                 (),
        .intake_drop              (1'b0),
        .ready_block              (ready_block[1]),
        .request_valid            (request_valid[1]),
        .request_data             (request_data),
        .response_valid           (response_valid[1]),
        .response_data            (response_data[1]),
        .inject_valid             (1'b0),
        .inject_data              (19'd0),
        .partition_rst_n          (partition_rst_n[1]),
        .partition_event_valid    (partition_event_valid[1]),
        .partition_event_data     (partition_event_data[1]),
        .partition_intake_hold    (partition_intake_hold[1]),
        .partition_decision_valid (partition_decision_valid[1]),
        .partition_decision_data  (partition_decision_data[1]),
        .partition_request_valid  (partition_request_valid[1]),
        .partition_request_data   (partition_request_data[1]),
        .partition_response_valid (partition_response_valid[1]),
        .partition_response_data  (partition_response_data[1])
    );

    wred_partition u_partition_1 (
        .clk                   (clock),
        .rst_n                 (partition_rst_n[1]),
        .scan_enable           (scan_enable),
        .scan_in               ({partition_scan_out[1][2:0], scan_in[1]}),
        .scan_out              (partition_scan_out[1]),
        .event_valid           (partition_event_valid[1]),
        .event_data            (partition_event_data[1]),
        .intake_hold           (partition_intake_hold[1]),
        .decision_valid        (partition_decision_valid[1]),
        .decision_data         (partition_decision_data[1]),
        .config_request_valid  (partition_request_valid[1]),
        .config_request_data   (partition_request_data[1]),
        .config_response_valid (partition_response_valid[1]),
        .config_response_data  (partition_response_data[1])
    );

    // Pipe 2
    pipe_edge u_edge_2 (
        .clock                    (clock),
        .scan_enable              (scan_enable),
        .rst_n                    (rst_n),
        .west_rst_n               (west_rst_n),
        .edge_rst_n               (edge_rst_n),
        .event_valid              (event_valid[2]),
        .event_data               (event_data[2]),
        .event_ready              (event_ready[2]),
        .decision_valid           (decision_valid[2]),
        .decision_data            (decision_data[2]),
        .decision_ready           (decision_ready[2]),
        .pin_valid                (),
        .pin_data                 (),
        .intake_drop              (1'b0),
        .ready_block              (ready_block[2]),
        .request_valid            (request_valid[2]),
        .request_data             (request_data),
        .response_valid           (response_valid[2]),
        .response_data            (response_data[2]),
        .inject_valid             (1'b0),
        .inject_data              (19'd0),
        .partition_rst_n          (partition_rst_n[2]),
        .partition_event_valid    (partition_event_valid[2]),
        .partition_event_data     (partition_event_data[2]),
        .partition_intake_hold    (partition_intake_hold[2]),
        .partition_decision_valid (partition_decision_valid[2]),
        .partition_decision_data  (partition_decision_data[2]),
        .partition_request_valid  (partition_request_valid[2]),
        .partition_request_data   (partition_request_data[2]),
        .partition_response_valid (partition_response_valid[2]),
        .partition_response_data  (partition_response_data[2])
    );

    wred_partition u_partition_2 (
        .clk                   (clock),
        .rst_n                 (partition_rst_n[2]),
        .scan_enable           (scan_enable),
        .scan_in               ({partition_scan_out[2][2:0], scan_in[2]}),
        .scan_out              (partition_scan_out[2]),
        .event_valid           (partition_event_valid[2]),
        .event_data            (partition_event_data[2]),
        .intake_hold           (partition_intake_hold[2]),
        .decision_valid        (partition_decision_valid[2]),
        .decision_data         (partition_decision_data[2]),
        .config_request_valid  (partition_request_valid[2]),
        .config_request_data   (partition_request_data[2]),
        .config_response_valid (partition_response_valid[2]),
        .config_response_data  (partition_response_data[2])
    );

    // Pipe 3
    pipe_edge u_edge_3 (
        .clock                    (clock),
        .scan_enable              (scan_enable),
        .rst_n                    (rst_n),
        .west_rst_n               (west_rst_n),
        .edge_rst_n               (edge_rst_n),
        .event_valid              (event_valid[3]),
        .event_data               (event_data[3]),
        .event_ready              (event_ready[3]),
        .decision_valid           (decision_valid[3]),
        .decision_data            (decision_data[3]),
        .decision_ready           (decision_ready[3]),
        .pin_valid                (),
        .pin_data                 (),
        .intake_drop              (1'b0),
        .ready_block              (ready_block[3]),
        .request_valid            (request_valid[3]),
        .request_data             (request_data),
        .response_valid           (response_valid[3]),
        .response_data            (response_data[3]),
        .inject_valid             (1'b0),
        .inject_data              (19'd0),
        .partition_rst_n          (partition_rst_n[3]),
        .partition_event_valid    (partition_event_valid[3]),
        .partition_event_data     (partition_event_data[3]),
        .partition_intake_hold    (partition_intake_hold[3]),
        .partition_decision_valid (partition_decision_valid[3]),
        .partition_decision_data  (partition_decision_data[3]),
        .partition_request_valid  (partition_request_valid[3]),
        .partition_request_data   (partition_request_data[3]),
        .partition_response_valid (partition_response_valid[3]),
        .partition_response_data  (partition_response_data[3])
    );

    wred_partition u_partition_3 (
        .clk                   (clock),
        .rst_n                 (partition_rst_n[3]),
        .scan_enable           (scan_enable),
        .scan_in               ({partition_scan_out[3][2:0], scan_in[3]}),
        .scan_out              (partition_scan_out[3]),
        .event_valid           (partition_event_valid[3]),
        .event_data            (partition_event_data[3]),
        .intake_hold           (partition_intake_hold[3]),
        .decision_valid        (partition_decision_valid[3]),
        .decision_data         (partition_decision_data[3]),
        .config_request_valid  (partition_request_valid[3]),
        .config_request_data   (partition_request_data[3]),
        .config_response_valid (partition_response_valid[3]),
        .config_response_data  (partition_response_data[3])
    );

    // Pipe 4
    pipe_edge u_edge_4 (
        .clock                    (clock),
        .scan_enable              (scan_enable),
        .rst_n                    (rst_n),
        .west_rst_n               (west_rst_n),
        .edge_rst_n               (edge_rst_n),
        .event_valid              (event_valid[4]),
        .event_data               (event_data[4]),
        .event_ready              (event_ready[4]),
        .decision_valid           (decision_valid[4]),
        .decision_data            (decision_data[4]),
        .decision_ready           (decision_ready[4]),
        .pin_valid                (),
        .pin_data                 (),
        .intake_drop              (1'b0),
        .ready_block              (ready_block[4]),
        .request_valid            (request_valid[4]),
        .request_data             (request_data),
        .response_valid           (response_valid[4]),
        .response_data            (response_data[4]),
        .inject_valid             (1'b0),
        .inject_data              (19'd0),
        .partition_rst_n          (partition_rst_n[4]),
        .partition_event_valid    (partition_event_valid[4]),
        .partition_event_data     (partition_event_data[4]),
        .partition_intake_hold    (partition_intake_hold[4]),
        .partition_decision_valid (partition_decision_valid[4]),
        .partition_decision_data  (partition_decision_data[4]),
        .partition_request_valid  (partition_request_valid[4]),
        .partition_request_data   (partition_request_data[4]),
        .partition_response_valid (partition_response_valid[4]),
        .partition_response_data  (partition_response_data[4])
    );

    wred_partition u_partition_4 (
        .clk                   (clock),
        .rst_n                 (partition_rst_n[4]),
        .scan_enable           (scan_enable),
        .scan_in               ({partition_scan_out[4][2:0], scan_in[4]}),
        .scan_out              (partition_scan_out[4]),
        .event_valid           (partition_event_valid[4]),
        .event_data            (partition_event_data[4]),
        .intake_hold           (partition_intake_hold[4]),
        .decision_valid        (partition_decision_valid[4]),
        .decision_data         (partition_decision_data[4]),
        .config_request_valid  (partition_request_valid[4]),
        .config_request_data   (partition_request_data[4]),
        .config_response_valid (partition_response_valid[4]),
        .config_response_data  (partition_response_data[4])
    );

    // Pipe 5
    pipe_edge u_edge_5 (
        .clock                    (clock),
        .scan_enable              (scan_enable),
        .rst_n                    (rst_n),
        .west_rst_n               (west_rst_n),
        .edge_rst_n               (edge_rst_n),
        .event_valid              (event_valid[5]),
        .event_data               (event_data[5]),
        .event_ready              (event_ready[5]),
        .decision_valid           (decision_valid[5]),
        .decision_data            (decision_data[5]),
        .decision_ready           (decision_ready[5]),
        .pin_valid                (),
        .pin_data                 (),
        .intake_drop              (1'b0),
        .ready_block              (ready_block[5]),
        .request_valid            (request_valid[5]),
        .request_data             (request_data),
        .response_valid           (response_valid[5]),
        .response_data            (response_data[5]),
        .inject_valid             (1'b0),
        .inject_data              (19'd0),
        .partition_rst_n          (partition_rst_n[5]),
        .partition_event_valid    (partition_event_valid[5]),
        .partition_event_data     (partition_event_data[5]),
        .partition_intake_hold    (partition_intake_hold[5]),
        .partition_decision_valid (partition_decision_valid[5]),
        .partition_decision_data  (partition_decision_data[5]),
        .partition_request_valid  (partition_request_valid[5]),
        .partition_request_data   (partition_request_data[5]),
        .partition_response_valid (partition_response_valid[5]),
        .partition_response_data  (partition_response_data[5])
    );

    wred_partition u_partition_5 (
        .clk                   (clock),
        .rst_n                 (partition_rst_n[5]),
        .scan_enable           (scan_enable),
        .scan_in               ({partition_scan_out[5][2:0], scan_in[5]}),
        .scan_out              (partition_scan_out[5]),
        .event_valid           (partition_event_valid[5]),
        .event_data            (partition_event_data[5]),
        .intake_hold           (partition_intake_hold[5]),
        .decision_valid        (partition_decision_valid[5]),
        .decision_data         (partition_decision_data[5]),
        .config_request_valid  (partition_request_valid[5]),
        .config_request_data   (partition_request_data[5]),
        .config_response_valid (partition_response_valid[5]),
        .config_response_data  (partition_response_data[5])
    );

    // Pipe 6
    pipe_edge u_edge_6 (
        .clock                    (clock),
        .scan_enable              (scan_enable),
        .rst_n                    (rst_n),
        .west_rst_n               (west_rst_n),
        .edge_rst_n               (edge_rst_n),
        .event_valid              (event_valid[6]),
        .event_data               (event_data[6]),
        .event_ready              (event_ready[6]),
        .decision_valid           (decision_valid[6]),
        .decision_data            (decision_data[6]),
        .decision_ready           (decision_ready[6]),
        .pin_valid                (),
        .pin_data                 (),
        .intake_drop              (1'b0),
        .ready_block              (ready_block[6]),
        .request_valid            (request_valid[6]),
        .request_data             (request_data),
        .response_valid           (response_valid[6]),
        .response_data            (response_data[6]),
        .inject_valid             (1'b0),
        .inject_data              (19'd0),
        .partition_rst_n          (partition_rst_n[6]),
        .partition_event_valid    (partition_event_valid[6]),
        .partition_event_data     (partition_event_data[6]),
        .partition_intake_hold    (partition_intake_hold[6]),
        .partition_decision_valid (partition_decision_valid[6]),
        .partition_decision_data  (partition_decision_data[6]),
        .partition_request_valid  (partition_request_valid[6]),
        .partition_request_data   (partition_request_data[6]),
        .partition_response_valid (partition_response_valid[6]),
        .partition_response_data  (partition_response_data[6])
    );

    wred_partition u_partition_6 (
        .clk                   (clock),
        .rst_n                 (partition_rst_n[6]),
        .scan_enable           (scan_enable),
        .scan_in               ({partition_scan_out[6][2:0], scan_in[6]}),
        .scan_out              (partition_scan_out[6]),
        .event_valid           (partition_event_valid[6]),
        .event_data            (partition_event_data[6]),
        .intake_hold           (partition_intake_hold[6]),
        .decision_valid        (partition_decision_valid[6]),
        .decision_data         (partition_decision_data[6]),
        .config_request_valid  (partition_request_valid[6]),
        .config_request_data   (partition_request_data[6]),
        .config_response_valid (partition_response_valid[6]),
        .config_response_data  (partition_response_data[6])
    );

    // Pipe 7
    pipe_edge u_edge_7 (
        .clock                    (clock),
        .scan_enable              (scan_enable),
        .rst_n                    (rst_n),
        .west_rst_n               (west_rst_n),
        .edge_rst_n               (edge_rst_n),
        .event_valid              (event_valid[7]),
        .event_data               (event_data[7]),
        .event_ready              (event_ready[7]),
        .decision_valid           (decision_valid[7]),
        .decision_data            (decision_data[7]),
        .decision_ready           (decision_ready[7]),
        .pin_valid                (),
        .pin_data                 (),
        .intake_drop              (1'b0),
        .ready_block              (ready_block[7]),
        .request_valid            (request_valid[7]),
        .request_data             (request_data),
        .response_valid           (response_valid[7]),
        .response_data            (response_data[7]),
        .inject_valid             (1'b0),
        .inject_data              (19'd0),
        .partition_rst_n          (partition_rst_n[7]),
        .partition_event_valid    (partition_event_valid[7]),
        .partition_event_data     (partition_event_data[7]),
        .partition_intake_hold    (partition_intake_hold[7]),
        .partition_decision_valid (partition_decision_valid[7]),
        .partition_decision_data  (partition_decision_data[7]),
        .partition_request_valid  (partition_request_valid[7]),
        .partition_request_data   (partition_request_data[7]),
        .partition_response_valid (partition_response_valid[7]),
        .partition_response_data  (partition_response_data[7])
    );

    wred_partition u_partition_7 (
        .clk                   (clock),
        .rst_n                 (partition_rst_n[7]),
        .scan_enable           (scan_enable),
        .scan_in               ({partition_scan_out[7][2:0], scan_in[7]}),
        .scan_out              (partition_scan_out[7]),
        .event_valid           (partition_event_valid[7]),
        .event_data            (partition_event_data[7]),
        .intake_hold           (partition_intake_hold[7]),
        .decision_valid        (partition_decision_valid[7]),
        .decision_data         (partition_decision_data[7]),
        .config_request_valid  (partition_request_valid[7]),
        .config_request_data   (partition_request_data[7]),
        .config_response_valid (partition_response_valid[7]),
        .config_response_data  (partition_response_data[7])
    );

    // Scan chains
    assign scan_out[0] = partition_scan_out[0][3];
    assign scan_out[1] = partition_scan_out[1][3];
    assign scan_out[2] = partition_scan_out[2][3];
    assign scan_out[3] = partition_scan_out[3][3];
    assign scan_out[4] = partition_scan_out[4][3];
    assign scan_out[5] = partition_scan_out[5][3];
    assign scan_out[6] = partition_scan_out[6][3];
    assign scan_out[7] = partition_scan_out[7][3];

endmodule
