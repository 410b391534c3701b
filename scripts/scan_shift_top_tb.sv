`timescale 1ns/1ps
// Scan shift through the top netlist and the partition netlist in each of its eight places
module scan_shift_top_tb;

    logic             clk = 1'b1;
    logic             scan_clk = 1'b1;
    logic             rst_n;
    logic [7:0]       event_valid;
    logic [7:0][55:0] event_data;
    wire  [7:0]       event_ready;
    wire  [7:0]       decision_valid;
    wire  [7:0][18:0] decision_data;
    logic [7:0]       decision_ready;
    logic [7:0]       scan_in;
    wire  [7:0]       scan_out;

    // The core clock keeps running, and the clock mux must hold it off in test mode
    always #0.5 clk = ~clk;
    always #5 scan_clk = ~scan_clk;

    // Functional inputs change at random in every cycle, which the chains must not see
    always @(negedge scan_clk) begin
        rst_n <= $random;
        for (int pipe = 0; pipe < 8; pipe++) begin
            event_valid[pipe] <= $random;
            event_data[pipe] <= {$random, $random};
            decision_ready[pipe] <= $random;
        end
    end

    wred_top dut (
        .pipe0_event_valid    (event_valid[0]),
        .pipe0_event_data     (event_data[0]),
        .pipe0_event_ready    (event_ready[0]),
        .pipe0_decision_valid (decision_valid[0]),
        .pipe0_decision_data  (decision_data[0]),
        .pipe0_decision_ready (decision_ready[0]),

        .pipe1_event_valid    (event_valid[1]),
        .pipe1_event_data     (event_data[1]),
        .pipe1_event_ready    (event_ready[1]),
        .pipe1_decision_valid (decision_valid[1]),
        .pipe1_decision_data  (decision_data[1]),
        .pipe1_decision_ready (decision_ready[1]),

        .pipe2_event_valid    (event_valid[2]),
        .pipe2_event_data     (event_data[2]),
        .pipe2_event_ready    (event_ready[2]),
        .pipe2_decision_valid (decision_valid[2]),
        .pipe2_decision_data  (decision_data[2]),
        .pipe2_decision_ready (decision_ready[2]),

        .pipe3_event_valid    (event_valid[3]),
        .pipe3_event_data     (event_data[3]),
        .pipe3_event_ready    (event_ready[3]),
        .pipe3_decision_valid (decision_valid[3]),
        .pipe3_decision_data  (decision_data[3]),
        .pipe3_decision_ready (decision_ready[3]),

        .pipe4_event_valid    (event_valid[4]),
        .pipe4_event_data     (event_data[4]),
        .pipe4_event_ready    (event_ready[4]),
        .pipe4_decision_valid (decision_valid[4]),
        .pipe4_decision_data  (decision_data[4]),
        .pipe4_decision_ready (decision_ready[4]),

        .pipe5_event_valid    (event_valid[5]),
        .pipe5_event_data     (event_data[5]),
        .pipe5_event_ready    (event_ready[5]),
        .pipe5_decision_valid (decision_valid[5]),
        .pipe5_decision_data  (decision_data[5]),
        .pipe5_decision_ready (decision_ready[5]),

        .pipe6_event_valid    (event_valid[6]),
        .pipe6_event_data     (event_data[6]),
        .pipe6_event_ready    (event_ready[6]),
        .pipe6_decision_valid (decision_valid[6]),
        .pipe6_decision_data  (decision_data[6]),
        .pipe6_decision_ready (decision_ready[6]),

        .pipe7_event_valid    (event_valid[7]),
        .pipe7_event_data     (event_data[7]),
        .pipe7_event_ready    (event_ready[7]),
        .pipe7_decision_valid (decision_valid[7]),
        .pipe7_decision_data  (decision_data[7]),
        .pipe7_decision_ready (decision_ready[7]),
        .clk         (clk),
        .scan_clk    (scan_clk),
        .rst_n       (rst_n),
        .test_mode   (1'b1),
        .scan_enable (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    scan_shift_checker #(
        .CHAINS (8)
    ) u_checker (
        .clock    (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
